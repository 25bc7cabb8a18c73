# N2 bench runs and the faults that they catch

# The N2 bench is N1's copy of the locked bench with eco/n2-bench.patch, as make n2-source
# builds it. Its four fault runs follow the nineteen runs of N1's bench.
N2_BENCH_DIR   ?= $(N2_DIR)/bench
N2_FAULTS_DIR  ?= $(N2_DIR)/faults
N2_FAULTS_JOBS ?= 6

.PHONY: n2-bench n2-faults

n2-bench: n2-source
	BUILD_DIR=$(abspath $(N2_BENCH_DIR)) bash $(N2_SOURCE)/tests/run_bench.sh

# Every fault run must fail on N1's RTL and pass on N2's
n2-faults: n1-source n2-source
	N1_SOURCE=$(N1_SOURCE) N2_SOURCE=$(N2_SOURCE) FAULTS_DIR=$(N2_FAULTS_DIR) FAULTS_JOBS=$(N2_FAULTS_JOBS) \
	    tests/n2/run_faults.sh
