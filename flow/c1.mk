# C1 layout

# C1 changes only the quad. Its database is C0's routed quad with the fillers
# taken out and N2's change copied in by the functional ECO stage. The top
# keeps C0's routed database, its netlist and its wires, and its GDS takes the
# C1 quad.
C1_QUAD_DIR   := $(C1_BUILD)/$(QUAD)
C1_TOP_DIR    := $(C1_BUILD)/$(TOP)
C1_START_DIR  := $(C1_BUILD)/$(QUAD)-start
C0_QUAD_DIR   := $(C0_BUILD)/$(QUAD)
C0_TOP_DIR    := $(C0_BUILD)/$(TOP)
C1_QUAD_VIEWS := $(C1_QUAD_DIR)/views/$(QUAD).lef $(foreach corner,$(VIEW_CORNERS),$(C1_QUAD_DIR)/views/$(QUAD)_$(corner).lib)
C1_TOP_VIEWS  := $(C1_TOP_DIR)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(C1_TOP_DIR)/views/$(TOP)_$(corner).lib)
C1_TOP_FILES  := $(foreach file,final.odb final.def final.v final.spef final.sdc synth.v,$(C1_TOP_DIR)/$(file))

.PHONY: c1 c1-quad c1-top c1-quad-layout c1-top-layout c1-pictures

# C0's routed quad and the synthesis of the C1 RTL come first, the synthesis
# in a make of its own with C1's sources
c1-quad: c1-source c0-quad
	$(C1_MAKE) quad-synth
	$(MAKE) --no-print-directory c1-quad-layout

c1-top: c1-quad c0-top
	$(MAKE) --no-print-directory c1-top-layout

c1: c1-top

c1-quad-layout: $(C1_QUAD_DIR)/final.gds $(C1_QUAD_VIEWS)
c1-top-layout: $(C1_TOP_DIR)/final.gds $(C1_TOP_VIEWS)
c1-pictures: runs/$(QUAD)_c1-route.png

# C0's routed quad before fillers
$(C1_START_DIR)/start.sha: $(C0_QUAD_DIR)/final.odb $(C0_QUAD_DIR)/final.spef flow/lib/unfill.tcl $(LAYOUT_LIB) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(C1_START_DIR)/eco.odb: $(C1_START_DIR)/start.sha
	$(call STAGE_ENV,$(QUAD)) BUILD_DIR=$(C1_START_DIR) START_DB=$(C0_QUAD_DIR)/final.odb \
	$(PNR_RUN) -log $(C1_START_DIR)/unfill.log flow/lib/unfill.tcl
	cp $(C0_QUAD_DIR)/final.spef $(C1_START_DIR)/eco.spef
	cp $(C0_QUAD_DIR)/final.v $(C1_START_DIR)/final.v

$(C1_START_DIR)/eco.def $(C1_START_DIR)/eco.spef $(C1_START_DIR)/final.v: $(C1_START_DIR)/eco.odb ;

# The quad's ECO stage, against C0's synthesized netlist and routed quad
$(C1_QUAD_DIR)/c1.patch.tcl: $(C1_QUAD_DIR)/synth.v $(C0_QUAD_DIR)/synth.v $(C1_START_DIR)/final.v scripts/eco_cones.py \
                             scripts/netlist.py flow/$(QUAD)/c1_eco.tcl flow/$(QUAD)/n2_eco.tcl
	@mkdir -p $(C1_QUAD_DIR)/reports
	python3 -B scripts/eco_cones.py --old $(C0_QUAD_DIR)/synth.v --new $(C1_QUAD_DIR)/synth.v --top $(QUAD) \
	    --database $(C1_START_DIR)/final.v --settings flow/$(QUAD)/n2_eco.tcl --prefix c1_ \
	    $(addprefix --lib ,$(N1_ECO_LIBS)) --patch $@.new --report $(C1_QUAD_DIR)/reports/c1.cones.txt
	mv $@.new $@

$(C1_QUAD_DIR)/final.sha: $(C1_QUAD_DIR)/c1.patch.tcl $(C1_START_DIR)/eco.odb $(C1_START_DIR)/eco.def $(C1_START_DIR)/eco.spef \
                          flow/lib/function_eco.tcl flow/$(QUAD)/c1_eco.tcl flow/$(QUAD)/n2_eco.tcl $(LEVEL_SDC_$(QUAD)) \
                          $(LAYOUT_LIB) flow/$(QUAD)/setup.tcl flow/$(QUAD)/eco.tcl flow/$(QUAD)/c0.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_TOUCH))

$(C1_QUAD_DIR)/final.odb: $(C1_QUAD_DIR)/final.sha
	$(call STAGE_ENV,$(QUAD)) BUILD_DIR=$(C1_QUAD_DIR) STEPPING=c0 SDC=$(LEVEL_SDC_$(QUAD)) START_DIR=$(C1_START_DIR) \
	ECO_NAME=c1 ECO_PATCH=$(C1_QUAD_DIR)/c1.patch.tcl \
	$(PNR_RUN) -log $(C1_QUAD_DIR)/c1.log flow/lib/function_eco.tcl

$(C1_QUAD_DIR)/final.def $(C1_QUAD_DIR)/final.v $(C1_QUAD_DIR)/final.spef $(C1_QUAD_DIR)/final.sdc: $(C1_QUAD_DIR)/final.odb ;

# The top's routed database is C0's
$(C1_TOP_DIR)/final.odb: $(C0_TOP_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(C0_TOP_DIR)/final.odb $(C0_TOP_DIR)/final.def $(C0_TOP_DIR)/final.v $(C0_TOP_DIR)/final.spef \
	    $(C0_TOP_DIR)/final.sdc $(C0_TOP_DIR)/synth.v $(@D)/

$(filter-out %/final.odb,$(C1_TOP_FILES)): $(C1_TOP_DIR)/final.odb ;

# Views of both levels, one corner a session, the top's on the C1 quad's views
define c1_views
$(2)/view.sdc: $$(LEVEL_SDC_$(1))
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(2)/views/views.sha: $(2)/final.odb $(2)/view.sdc $(3) $(LAYOUT_LIB) flow/lib/views.tcl FORCE
	$$(call stamp,$$(TOOL_VERSIONS))

$(2)/views/$(1)_%.lib: $(2)/views/views.sha
	$$(call STAGE_ENV,$(1)) BUILD_DIR=$(2) STEPPING=c0 SDC=$(2)/view.sdc CORNER=$$* VIEWS_DIR=$$(@D) $(4) \
	$$(PNR_RUN) -log $$(@D)/views_$$*.log flow/lib/views.tcl

$(2)/views/$(1).lef: $(2)/views/$(1)_SS.lib
$(2)/views/$(1)_TT.lib: | $(2)/views/$(1)_SS.lib
$(2)/views/$(1)_FF.lib: | $(2)/views/$(1)_TT.lib
endef
$(eval $(call c1_views,$(QUAD),$(C1_QUAD_DIR),,))
$(eval $(call c1_views,$(TOP),$(C1_TOP_DIR),$(C1_QUAD_VIEWS),QUAD_DIR=$(C1_QUAD_DIR)/views))

# GDS of the C1 levels, the top with the C1 quad merged in
$(C1_QUAD_DIR)/final.gds: $(C1_QUAD_DIR)/final.odb flow/lib/gds.py
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=$(QUAD) -rd def_file=$(C1_QUAD_DIR)/final.def -rd out_file=$@ -rd tech=$(GDS_TECH) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS))" -rd cell_gds="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)"

$(C1_TOP_DIR)/final.gds: $(C1_TOP_DIR)/final.odb $(C1_QUAD_DIR)/final.gds $(C1_QUAD_DIR)/views/$(QUAD).lef flow/lib/gds.py
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=$(TOP) -rd def_file=$(C1_TOP_DIR)/final.def -rd out_file=$@ -rd tech=$(GDS_TECH) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(C1_QUAD_DIR)/views/$(QUAD).lef)" -rd cell_gds="$(CELL_GDS)" \
	    -rd block_gds="$(abspath $(C1_QUAD_DIR)/final.gds)" -rd allow_empty="$(GDS_ALLOW_EMPTY)"

# Picture of the routed C1 quad, from its final DEF
runs/$(QUAD)_c1-route.png: $(C1_QUAD_DIR)/final.def flow/lib/picture.tcl
	LEVEL=$(QUAD) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen $(PICTURE) -exit -no_splash flow/lib/picture.tcl
