# C1 own checks

# Every own check of C0, with C0's settings and spare rule, on C1's final
# databases, and the quad's pin check, where every C0 pin must stand with none
# added. Their rows in signoff/pending start with c1_.
OWN_CHECKS_C1 := $(OWN_CHECKS_C0) pins-held
C1_OWN_OUT    := $(BUILD)/own-checks-c1

# C1's top is C0's routed top, so the strip check routes C0's global-route
# placement, which is C1's too.
.PHONY: own-checks-c1
own-checks-c1: c1-source
	@echo "own checks of C1"
	$(MAKE) --no-print-directory own-checks BUILD=$(C1_BUILD) OWN_OUT=$(C1_OWN_OUT) \
	    OWN_CHECKS="$(OWN_CHECKS_C1)" FOUR_STATE_RTL=$(C1_SOURCE)/rtl OWN_KEY_PREFIX=c1_ SPARE_ARGS=--any-flop-taken \
	    PINS_HELD_DEF=$(C0_BUILD)/$(QUAD)/final.def PINS_NEW= STRIP_STAGE_DIR=$(C0_BUILD)/$(TOP)
