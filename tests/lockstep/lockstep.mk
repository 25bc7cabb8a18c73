# C0 lockstep bench

# Each run compares C0's outputs with B1's in every core_clk cycle. A source
# folder other than c0-source's goes in LOCKSTEP_C0_SOURCE, because c0-source
# empties its own.

LOCKSTEP_SIM        ?= tools/lockstep.sh
LOCKSTEP_DIR        ?= build/lockstep
LOCKSTEP_JOBS       ?= 4
LOCKSTEP_SEED       ?= 1
LOCKSTEP_B1_SOURCE  ?= build/b1/source
LOCKSTEP_C0_SOURCE  ?= build/c0/source
LOCKSTEP_RUN         = LOCKSTEP_SIM=$(LOCKSTEP_SIM) SIM=$(SIM) LOCKSTEP_DIR=$(LOCKSTEP_DIR) \
                       LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) LOCKSTEP_SEED=$(LOCKSTEP_SEED) \
                       B1_SOURCE=$(LOCKSTEP_B1_SOURCE) C0_SOURCE=$(LOCKSTEP_C0_SOURCE) tests/lockstep/run_lockstep.sh

.PHONY: c0-lockstep c0-lockstep-planted

c0-lockstep: b1-source c0-source
	@$(LOCKSTEP_RUN)

c0-lockstep-planted: b1-source c0-source
	@$(LOCKSTEP_RUN) --planted
