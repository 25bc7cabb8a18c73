# C0 against B1

# Each level's C0 RTL is synthesized from a copy of the patched sources, and
# the netlist is proved twice: against the C0 RTL it came from, and against
# B1's RTL with the new clock gates read as enables. Together the two proofs
# tie C0's RTL to B1's. The quad runs on both of its clocks and the top on
# the core clock, with the quads as boxes compared at their pins.
C0_EQUIV         := $(BUILD)/equiv_c0
C0_EQUIV_QUAD    := $(C0_EQUIV)/$(QUAD)
C0_EQUIV_TOP     := $(C0_EQUIV)/$(TOP)
C0_EQUIV_QUAD_RTL = $(patsubst $(C0_SOURCE)/%,$(C0_EQUIV_QUAD)/%,$(C0_QUAD_RTL))
C0_EQUIV_TOP_RTL  = $(patsubst $(C0_SOURCE)/%,$(C0_EQUIV_TOP)/%,$(C0_TOP_RTL))
C0_EQUIV_OPTIONS  = EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_CONSTANTS="scan_en=0" THREADS=$(THREADS)

.PHONY: c0-equiv c0-equiv-quad c0-equiv-top

c0-equiv: c0-equiv-quad c0-equiv-top

# Synthesize a level from its own copy of the C0 RTL, since make c0-source
# rewrites the shared copy whenever a patch changes
$(C0_EQUIV_QUAD)/synth.sha: $(C0_DIR)/source.done $(C0_DIR)/source.sha designs/$(QUAD)_c0.json $(QUAD_SDC) tools/synth.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SLOW_LIBS) $(DONT_USE) $(DONT_TOUCH) $(QUAD_PARAMETERS) $(SYNTH_UNITS))

$(C0_EQUIV_QUAD)/synth.v: $(C0_EQUIV_QUAD)/synth.sha
	rm -rf $(@D)/rtl $(@D)/stages
	cp -R $(C0_SOURCE)/rtl $(@D)/rtl
	SYNTH_TOP=$(QUAD) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_SOURCES="$(C0_EQUIV_QUAD_RTL)" \
	SYNTH_SDC=$(QUAD_SDC) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_DONT_TOUCH="$(DONT_TOUCH)" \
	SYNTH_PARAMETERS="$(QUAD_PARAMETERS)" SYNTH_UNITS=$(SYNTH_UNITS) THREADS=$(THREADS) \
	$(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

$(C0_EQUIV_TOP)/synth.sha: $(C0_DIR)/source.done $(C0_DIR)/source.sha designs/$(TOP)_c0.json $(TOP_SDC) tools/synth.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SLOW_LIBS) $(DONT_USE) $(DONT_TOUCH) $(SYNTH_UNITS))

$(C0_EQUIV_TOP)/synth.v: $(C0_EQUIV_TOP)/synth.sha
	rm -rf $(@D)/rtl $(@D)/stages
	cp -R $(C0_SOURCE)/rtl $(@D)/rtl
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_SOURCES="$(C0_EQUIV_TOP_RTL)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_DONT_TOUCH="$(DONT_TOUCH)" \
	SYNTH_BLACKBOXES=$(QUAD) SYNTH_UNITS=$(SYNTH_UNITS) THREADS=$(THREADS) \
	$(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

# Prove the quad against its C0 RTL, then against B1's. The quad keeps the
# looser rule for an x of the reference, because the hunter reads past the end
# of its window in a group that reset never selects. The top needs no such
# freedom and takes the strict rule.
c0-equiv-quad: b1-source c0-source $(C0_EQUIV_QUAD)/synth.v
	@echo "c0-equiv: $(QUAD) against its C0 RTL"
	EQUIV_TOP=$(QUAD) EQUIV_NETLIST=$(C0_EQUIV_QUAD)/synth.v EQUIV_STAGES=$(C0_EQUIV_QUAD)/stages \
	EQUIV_DIR=$(C0_EQUIV_QUAD)/c0 EQUIV_SOURCES="$(C0_EQUIV_QUAD_RTL)" \
	EQUIV_CLOCKS="core_clk rx_clk" $(C0_EQUIV_OPTIONS) $(EQUIV_RUN)
	@echo "c0-equiv: $(QUAD) against its B1 RTL"
	EQUIV_TOP=$(QUAD) EQUIV_NETLIST=$(C0_EQUIV_QUAD)/synth.v EQUIV_STAGES=$(C0_EQUIV_QUAD)/stages \
	EQUIV_DIR=$(C0_EQUIV_QUAD)/b1 EQUIV_SOURCES="$(B1_QUAD_RTL)" EQUIV_CLOCK_GATES=enables \
	EQUIV_CLOCKS="core_clk rx_clk" $(C0_EQUIV_OPTIONS) $(EQUIV_RUN)
	@echo "c0-equiv: $(QUAD) of C0 equals B1"

# Prove the top the same way, with the quads as boxes
c0-equiv-top: b1-source c0-source $(C0_EQUIV_TOP)/synth.v
	@echo "c0-equiv: $(TOP) against its C0 RTL"
	EQUIV_TOP=$(TOP) EQUIV_NETLIST=$(C0_EQUIV_TOP)/synth.v EQUIV_STAGES=$(C0_EQUIV_TOP)/stages \
	EQUIV_DIR=$(C0_EQUIV_TOP)/c0 EQUIV_SOURCES="$(C0_EQUIV_TOP_RTL)" \
	EQUIV_BLACKBOXES=$(QUAD) EQUIV_STRICT_X=1 EQUIV_CLOCKS=core_clk $(C0_EQUIV_OPTIONS) $(EQUIV_RUN)
	@echo "c0-equiv: $(TOP) against its B1 RTL"
	EQUIV_TOP=$(TOP) EQUIV_NETLIST=$(C0_EQUIV_TOP)/synth.v EQUIV_STAGES=$(C0_EQUIV_TOP)/stages \
	EQUIV_DIR=$(C0_EQUIV_TOP)/b1 EQUIV_SOURCES="$(B1_TOP_RTL)" EQUIV_CLOCK_GATES=enables \
	EQUIV_BLACKBOXES=$(QUAD) EQUIV_STRICT_X=1 EQUIV_CLOCKS=core_clk $(C0_EQUIV_OPTIONS) $(EQUIV_RUN)
	@echo "c0-equiv: $(TOP) of C0 equals B1"
