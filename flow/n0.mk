# N0 derivative: C0 in the outline of the 640 um port

# N0 is built from C0's sources, the B1 RTL with the C0 patch, and runs their
# bench. Its flow is C0's with the settings of flow/LEVEL/n0.tcl on top, into
# a build folder of its own.
N0_BUILD := $(BUILD)/n0
N0_MAKE   = $(MAKE) --no-print-directory BUILD=$(N0_BUILD) STEPPING=n0 \
            QUAD_RTL="$(C0_QUAD_RTL)" TOP_RTL="$(C0_TOP_RTL)"

.PHONY: n0 n0-quad n0-top n0-place n0-groute

# Placement of both levels and the top's global route, where each floorplan idea is judged
n0-place: c0-source
	$(N0_MAKE) quad-place quad-views
	$(N0_MAKE) top-place

n0-groute: n0-place
	$(N0_MAKE) top-groute

n0-quad: c0-source
	$(N0_MAKE) quad-handoff

n0-top: n0-quad
	$(N0_MAKE) top-handoff

n0: n0-top

# Own checks of N0 on its final databases: every check of C0's, with C0's
# spare rule, and the top's floorplan check, which holds each lane's pins in
# its slot of the PHY row. Their rows in signoff/pending start with n0_.
OWN_CHECKS_N0 := $(OWN_CHECKS_C0) floorplan-top

.PHONY: own-checks-n0
own-checks-n0: c0-source
	@echo "own checks of N0"
	$(MAKE) --no-print-directory own-checks BUILD=$(N0_BUILD) STEPPING=n0 OWN_OUT=$(BUILD)/own-checks-n0 \
	    OWN_CHECKS="$(OWN_CHECKS_N0)" FOUR_STATE_RTL=$(C0_SOURCE)/rtl OWN_KEY_PREFIX=n0_ SPARE_ARGS=--any-flop-taken
