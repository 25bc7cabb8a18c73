# N2 bench runs and the faults that they catch

# The N2 bench is N1's copy of the locked bench with eco/n2-bench.patch, as make n2-source
# builds it. Its four fault runs follow the nineteen runs of N1's bench. C1's bench is C0's
# copy with eco/c1-bench.patch, which adds the same four runs after C0's twelve.
N2_BENCH_DIR   ?= $(N2_DIR)/bench
N2_FAULTS_DIR  ?= $(N2_DIR)/faults
N2_FAULTS_JOBS ?= 6
C1_BENCH_DIR   ?= $(C1_DIR)/bench
C1_FAULTS_DIR  ?= $(C1_DIR)/faults

.PHONY: n2-bench n2-faults c1-bench c1-faults

n2-bench: n2-source
	BUILD_DIR=$(abspath $(N2_BENCH_DIR)) bash $(N2_SOURCE)/tests/run_bench.sh

c1-bench: c1-source
	BUILD_DIR=$(abspath $(C1_BENCH_DIR)) bash $(C1_SOURCE)/tests/run_bench.sh

# Every fault run must fail on N1's RTL and pass on N2's
n2-faults: n1-source n2-source
	OLD_SOURCE=$(N1_SOURCE) NEW_SOURCE=$(N2_SOURCE) OLD_NAME=N1 NEW_NAME=N2 FAULTS_TAG=n2-faults \
	    FAULTS_DIR=$(N2_FAULTS_DIR) FAULTS_JOBS=$(N2_FAULTS_JOBS) tests/n2/run_faults.sh

# and on C0's RTL and C1's
c1-faults: c0-source c1-source
	OLD_SOURCE=$(C0_SOURCE) NEW_SOURCE=$(C1_SOURCE) OLD_NAME=C0 NEW_NAME=C1 FAULTS_TAG=c1-faults \
	    FAULTS_DIR=$(C1_FAULTS_DIR) FAULTS_JOBS=$(N2_FAULTS_JOBS) tests/n2/run_faults.sh
