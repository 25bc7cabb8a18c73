# N2 own checks

# Every own check of N1 on N2's final databases. The quad's pins must be N1's
# with none added, and the top's gate simulation runs N1's top netlists over
# the N2 quads' RTL. Their rows in signoff/pending start with n2_.
OWN_CHECKS_N2 := $(OWN_CHECKS_N0) pins-held gate-sim
N2_OWN_OUT    := $(BUILD)/own-checks-n2

# N2's top is N1's routed top, so the strip check routes its final database
# again, as N1's does.
.PHONY: own-checks-n2
own-checks-n2: n2-source
	@echo "own checks of N2"
	@mkdir -p $(N2_OWN_OUT)/strip/final
	ln -sfn $(abspath $(N2_BUILD)/$(TOP)/final.odb) $(N2_OWN_OUT)/strip/final/grt.odb
	$(MAKE) --no-print-directory own-checks BUILD=$(N2_BUILD) STEPPING=n0 OWN_OUT=$(N2_OWN_OUT) \
	    OWN_CHECKS="$(OWN_CHECKS_N2)" FOUR_STATE_RTL=$(N2_SOURCE)/rtl OWN_KEY_PREFIX=n2_ SPARE_ARGS=--any-flop-taken \
	    PINS_HELD_DEF=$(N1_BUILD)/$(QUAD)/final.def PINS_NEW= STRIP_STAGE_DIR=$(N2_OWN_OUT)/strip/final \
	    GATE_SIM_DESIGN=designs/$(TOP)_n2.json
