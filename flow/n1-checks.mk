# N1 own checks

# Every own check of N0, with N0's settings and spare rule, on N1's final
# databases, and the quad's pin check. Their rows in signoff/pending start
# with n1_.
OWN_CHECKS_N1 := $(OWN_CHECKS_N0) pins-held
N1_NEW_PINS   := $(foreach bit,0 1 2 3 4 5,t2q_skip_threshold[$(bit)])
PINS_HELD_DEF ?= $(N0_BUILD)/$(QUAD)/final.def
N1_OWN_OUT    := $(BUILD)/own-checks-n1

# N1's top has no global route stage, so the strip check routes its final
# database again, which holds N0's placement and the ECO's cells.
.PHONY: own-checks-n1 own-pins-held
own-checks-n1: n1-source
	@echo "own checks of N1"
	@mkdir -p $(N1_OWN_OUT)/strip/final
	ln -sfn $(abspath $(N1_BUILD)/$(TOP)/final.odb) $(N1_OWN_OUT)/strip/final/grt.odb
	$(MAKE) --no-print-directory own-checks BUILD=$(N1_BUILD) STEPPING=n0 OWN_OUT=$(N1_OWN_OUT) \
	    OWN_CHECKS="$(OWN_CHECKS_N1)" FOUR_STATE_RTL=$(N1_SOURCE)/rtl OWN_KEY_PREFIX=n1_ SPARE_ARGS=--any-flop-taken \
	    PINS_HELD_DEF=$(PINS_HELD_DEF) STRIP_STAGE_DIR=$(N1_OWN_OUT)/strip/final

# Hold every pin of N0's final quad in N1's quad, where only the threshold's
# six pins may be new
own-pins-held:
	python3 -B scripts/check_pins_held.py --held $(PINS_HELD_DEF) --def $(QUAD_DIR)/final.def \
	    $(foreach pin,$(N1_NEW_PINS),--new '$(pin)')
