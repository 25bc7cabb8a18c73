# N1 bench runs, planted faults, locked bench and lockstep

# The N1 bench is C0's copy of the locked bench with eco/n1-bench.patch, as make n1-source
# builds it. Its six SKIP_CFG runs follow the twelve locked ones.
N1_BENCH_DIR    ?= $(BUILD)/n1/bench
N1_LOCKED_DIR   ?= $(BUILD)/n1/locked-bench
N1_PLANTED_DIR  ?= $(BUILD)/n1/planted
N1_LOCKSTEP_DIR ?= $(BUILD)/n1/lockstep

.PHONY: n1-bench n1-planted n1-locked-bench n1-lockstep n1-lockstep-planted

n1-bench: n1-source
	BUILD_DIR=$(abspath $(N1_BENCH_DIR)) bash $(N1_SOURCE)/tests/run_bench.sh

# Every planted fault must fail each run that its patch lists
n1-planted: n1-source
	N1_SOURCE=$(N1_SOURCE) PLANTED_DIR=$(N1_PLANTED_DIR) tests/n1/run_planted.sh

# C0's copy of the locked bench, unchanged, on N1's RTL
n1-locked-bench: c0-source n1-source
	@rm -rf $(N1_LOCKED_DIR)
	@mkdir -p $(N1_LOCKED_DIR)
	cp -R $(N1_SOURCE)/rtl $(N1_LOCKED_DIR)/
	cp -R $(C0_SOURCE)/model $(C0_SOURCE)/tb $(C0_SOURCE)/tests $(N1_LOCKED_DIR)/
	BUILD_DIR=$(abspath $(N1_LOCKED_DIR))/build bash $(N1_LOCKED_DIR)/tests/run_bench.sh

# N1 against N0, which has C0's RTL, on every output in every core_clk cycle. The stimulus
# leaves SKIP_CFG at its reset value, and the shadow fails a run at any packet to 8'h0A.
N1_LOCKSTEP_RUN = LOCKSTEP_SIM=$(LOCKSTEP_SIM) SIM=$(SIM) LOCKSTEP_DIR=$(N1_LOCKSTEP_DIR) \
                  LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) LOCKSTEP_SEED=$(LOCKSTEP_SEED) \
                  N0_SOURCE=$(C0_SOURCE) N1_SOURCE=$(N1_SOURCE) tests/n1/run_lockstep.sh

n1-lockstep: c0-source n1-source
	@$(N1_LOCKSTEP_RUN)

# Both must be caught: a fault that changes a port, and the N1 bench's own runs on 8'h0A
n1-lockstep-planted: c0-source n1-source
	@$(N1_LOCKSTEP_RUN) --planted tests/n1/planted/reset-zero.patch
	@$(N1_LOCKSTEP_RUN) --touch
