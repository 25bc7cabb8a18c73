# Hand-off views of one revision

# Revision and the build folder of its routed levels
HANDOFF_REV     ?= A0
HANDOFF_BUILD   ?= $(BUILD)
HANDOFF_DIR     := $(BUILD)/handoff/$(HANDOFF_REV)
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_QUAD    := $(HANDOFF_BUILD)/$(QUAD)
HANDOFF_TOP     := $(HANDOFF_BUILD)/$(TOP)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
KLAYOUT         ?= klayout
STA             ?= sta

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(QUAD).gds $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) \
                 $(HANDOFF_DIR)/$(QUAD).v $(HANDOFF_DIR)/$(TOP).v \
                 $(foreach level,$(QUAD) $(TOP),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).spef)) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP).$(mode).sdc)

.PHONY: handoff-views
handoff-views: $(HANDOFF_DIR)/SHA256SUMS
	@cd $(HANDOFF_DIR) && ls -lh $(notdir $(HANDOFF_VIEWS))

# The final stage writes its DEF, netlist and wires together with the
# database. N1's, N2's and C1's stage rules say so for their own levels.
$(foreach level,$(filter-out $(N1_BUILD)/% $(N2_BUILD)/% $(C1_BUILD)/%,$(HANDOFF_QUAD) $(HANDOFF_TOP)),$(eval $(level)/final.def $(level)/final.v $(level)/final.spef: $(level)/final.odb ;))

# GDS of both levels, the quads merged into the top
$(HANDOFF_DIR)/$(QUAD).gds: $(HANDOFF_QUAD)/final.gds flow/lib/handoff_gds.py
	@mkdir -p $(HANDOFF_LOGS)
	$(KLAYOUT) -zz -r flow/lib/handoff_gds.py -rd gds=$< -rd design=$(QUAD) -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	    2>&1 | tee $(HANDOFF_LOGS)/$(QUAD).gds.log
	cp $< $@

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_TOP)/final.gds flow/lib/handoff_gds.py
	@mkdir -p $(HANDOFF_LOGS)
	$(KLAYOUT) -zz -r flow/lib/handoff_gds.py -rd gds=$< -rd design=$(TOP) -rd blocks="$(QUAD):4" \
	    -rd allow_empty="$(GDS_ALLOW_EMPTY)" 2>&1 | tee $(HANDOFF_LOGS)/$(TOP).gds.log
	cp $< $@

# Abstract of the top, its pins and M9 supply straps checked against the routed layout
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_TOP)/views/$(TOP).lef $(HANDOFF_TOP)/final.def flow/lib/handoff_lef.py
	@mkdir -p $(HANDOFF_LOGS)
	python3 -B flow/lib/handoff_lef.py --lef $< --def $(HANDOFF_TOP)/final.def --design $(TOP) --supply-layer M9 \
	    | tee $(HANDOFF_LOGS)/$(TOP).lef.log
	cp $< $@

# Timing views, netlists and wires
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_TOP)/views/$(TOP)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.v: $(HANDOFF_BUILD)/%/final.v
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so every corner gets the same extraction
$(HANDOFF_DIR)/$(QUAD)_%.spef: $(HANDOFF_QUAD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_TOP)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Constraints of the top for each mode, written from the routed top with its
# clock tree and read back in a fresh timer session that sources nothing
HANDOFF_QUAD_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_QUAD)/views/$(QUAD)_$(corner).lib)

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/$(TOP).$(mode).sdc.sha)

$(HANDOFF_LOGS)/$(TOP).%.sdc.sha: constraints/$(TOP).%.sdc $(SDC_HELPERS)/sdc.tcl $(HANDOFF_TOP)/final.odb \
                                  $(HANDOFF_TOP)/final.spef $(HANDOFF_TOP)/final.v $(HANDOFF_QUAD_LIBS) \
                                  flow/lib/common.tcl flow/lib/corners.tcl flow/$(TOP)/setup.tcl flow/lib/port_delays.tcl \
                                  flow/lib/handoff_sdc.tcl flow/lib/handoff_sdc_check.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(HANDOFF_REV))

$(HANDOFF_DIR)/$(TOP).%.sdc: $(HANDOFF_LOGS)/$(TOP).%.sdc.sha
	rm -f $(HANDOFF_LOGS)/$(TOP).$*.sdc $(HANDOFF_LOGS)/$(TOP).$*.delays.tsv
	LEVEL=$(TOP) BUILD_DIR=$(HANDOFF_TOP) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) QUAD_DIR=$(HANDOFF_QUAD)/views \
	    MODE=$* SDC=constraints/$(TOP).$*.sdc REVISION=$(HANDOFF_REV) OUT=$(HANDOFF_LOGS)/$(TOP).$*.sdc \
	    RECORDS=$(HANDOFF_LOGS)/$(TOP).$*.delays.tsv \
	    $(PNR_RUN) -log $(HANDOFF_LOGS)/$(TOP).$*.sdc.log flow/lib/handoff_sdc.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) QUAD_VIEWS=$(HANDOFF_QUAD)/views LEVEL=$(TOP) NETLIST=$(HANDOFF_TOP)/final.v \
	    SDC=$(HANDOFF_LOGS)/$(TOP).$*.sdc ORIGINAL=$(HANDOFF_LOGS)/$(TOP).$*.delays.tsv \
	    $(STA) -no_init -exit flow/lib/handoff_sdc_check.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(TOP).$*.sdc.check.log \
	    | grep -v '^Warning'
	grep -q '^handoff PASS' $(HANDOFF_LOGS)/$(TOP).$*.sdc.check.log
	cp $(HANDOFF_LOGS)/$(TOP).$*.sdc $@

# Checksums of the delivered views
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $^) > $(@F)
