# N2 layout

# N2 changes only the quad. Its database is N1's routed quad with the fillers
# taken out and the change of the N2 RTL copied in by the functional ECO
# stage, as for N1. The top keeps N1's routed database, its netlist and its
# wires, and its GDS takes the N2 quad.
N2_QUAD_DIR   := $(N2_BUILD)/$(QUAD)
N2_TOP_DIR    := $(N2_BUILD)/$(TOP)
N2_START_DIR  := $(N2_BUILD)/$(QUAD)-start
N2_QUAD_VIEWS := $(N2_QUAD_DIR)/views/$(QUAD).lef $(foreach corner,$(VIEW_CORNERS),$(N2_QUAD_DIR)/views/$(QUAD)_$(corner).lib)
N2_TOP_VIEWS  := $(N2_TOP_DIR)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(N2_TOP_DIR)/views/$(TOP)_$(corner).lib)
N2_TOP_FILES  := $(foreach file,final.odb final.def final.v final.spef final.sdc synth.v,$(N2_TOP_DIR)/$(file))

.PHONY: n2 n2-quad n2-top n2-quad-layout n2-top-layout n2-pictures

# N1's routed quad and the synthesis of the N2 RTL come first, the synthesis
# in a make of its own with N2's sources
n2-quad: n2-source n1-quad
	$(N2_MAKE) quad-synth
	$(MAKE) --no-print-directory n2-quad-layout

n2-top: n2-quad n1-top
	$(MAKE) --no-print-directory n2-top-layout

n2: n2-top

n2-quad-layout: $(N2_QUAD_DIR)/final.gds $(N2_QUAD_VIEWS)
n2-top-layout: $(N2_TOP_DIR)/final.gds $(N2_TOP_VIEWS)
n2-pictures: runs/$(QUAD)_n2-route.png

# N1's routed quad before fillers
$(N2_START_DIR)/start.sha: $(N1_QUAD_DIR)/final.odb $(N1_QUAD_DIR)/final.spef flow/lib/unfill.tcl $(LAYOUT_LIB) FORCE
	$(call stamp,$(TOOL_VERSIONS))

$(N2_START_DIR)/eco.odb: $(N2_START_DIR)/start.sha
	$(call STAGE_ENV,$(QUAD)) BUILD_DIR=$(N2_START_DIR) START_DB=$(N1_QUAD_DIR)/final.odb \
	$(PNR_RUN) -log $(N2_START_DIR)/unfill.log flow/lib/unfill.tcl
	cp $(N1_QUAD_DIR)/final.spef $(N2_START_DIR)/eco.spef
	cp $(N1_QUAD_DIR)/final.v $(N2_START_DIR)/final.v

$(N2_START_DIR)/eco.def $(N2_START_DIR)/eco.spef $(N2_START_DIR)/final.v: $(N2_START_DIR)/eco.odb ;

# The quad's ECO stage, against N1's synthesized netlist and routed quad
$(N2_QUAD_DIR)/n2.patch.tcl: $(N2_QUAD_DIR)/synth.v $(N1_QUAD_DIR)/synth.v $(N2_START_DIR)/final.v scripts/eco_cones.py \
                             scripts/netlist.py flow/$(QUAD)/n2_eco.tcl
	@mkdir -p $(N2_QUAD_DIR)/reports
	python3 -B scripts/eco_cones.py --old $(N1_QUAD_DIR)/synth.v --new $(N2_QUAD_DIR)/synth.v --top $(QUAD) \
	    --database $(N2_START_DIR)/final.v --settings flow/$(QUAD)/n2_eco.tcl --prefix n2_ \
	    $(addprefix --lib ,$(N1_ECO_LIBS)) --patch $@.new --report $(N2_QUAD_DIR)/reports/n2.cones.txt
	mv $@.new $@

$(N2_QUAD_DIR)/final.sha: $(N2_QUAD_DIR)/n2.patch.tcl $(N2_START_DIR)/eco.odb $(N2_START_DIR)/eco.def $(N2_START_DIR)/eco.spef \
                          flow/lib/function_eco.tcl flow/$(QUAD)/n2_eco.tcl $(LEVEL_SDC_$(QUAD)) $(LAYOUT_LIB) \
                          flow/$(QUAD)/setup.tcl flow/$(QUAD)/eco.tcl $(call stepping_file,$(QUAD)) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_TOUCH))

$(N2_QUAD_DIR)/final.odb: $(N2_QUAD_DIR)/final.sha
	$(call STAGE_ENV,$(QUAD)) BUILD_DIR=$(N2_QUAD_DIR) STEPPING=n0 SDC=$(LEVEL_SDC_$(QUAD)) START_DIR=$(N2_START_DIR) \
	ECO_NAME=n2 ECO_PATCH=$(N2_QUAD_DIR)/n2.patch.tcl \
	$(PNR_RUN) -log $(N2_QUAD_DIR)/n2.log flow/lib/function_eco.tcl

$(N2_QUAD_DIR)/final.def $(N2_QUAD_DIR)/final.v $(N2_QUAD_DIR)/final.spef $(N2_QUAD_DIR)/final.sdc: $(N2_QUAD_DIR)/final.odb ;

# The top's routed database is N1's
$(N2_TOP_DIR)/final.odb: $(N1_TOP_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(N1_TOP_DIR)/final.odb $(N1_TOP_DIR)/final.def $(N1_TOP_DIR)/final.v $(N1_TOP_DIR)/final.spef \
	    $(N1_TOP_DIR)/final.sdc $(N1_TOP_DIR)/synth.v $(@D)/

$(filter-out %/final.odb,$(N2_TOP_FILES)): $(N2_TOP_DIR)/final.odb ;

# Views of both levels, one corner a session, the top's on the N2 quad's views
define n2_views
$(2)/view.sdc: $$(LEVEL_SDC_$(1))
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(2)/views/views.sha: $(2)/final.odb $(2)/view.sdc $(3) $(LAYOUT_LIB) flow/lib/views.tcl FORCE
	$$(call stamp,$$(TOOL_VERSIONS))

$(2)/views/$(1)_%.lib: $(2)/views/views.sha
	$$(call STAGE_ENV,$(1)) BUILD_DIR=$(2) STEPPING=n0 SDC=$(2)/view.sdc CORNER=$$* VIEWS_DIR=$$(@D) $(4) \
	$$(PNR_RUN) -log $$(@D)/views_$$*.log flow/lib/views.tcl

$(2)/views/$(1).lef: $(2)/views/$(1)_SS.lib
$(2)/views/$(1)_TT.lib: | $(2)/views/$(1)_SS.lib
$(2)/views/$(1)_FF.lib: | $(2)/views/$(1)_TT.lib
endef
$(eval $(call n2_views,$(QUAD),$(N2_QUAD_DIR),,))
$(eval $(call n2_views,$(TOP),$(N2_TOP_DIR),$(N2_QUAD_VIEWS),QUAD_DIR=$(N2_QUAD_DIR)/views))

# GDS of the N2 levels, the top with the N2 quad merged in
$(N2_QUAD_DIR)/final.gds: $(N2_QUAD_DIR)/final.odb flow/lib/gds.py
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=$(QUAD) -rd def_file=$(N2_QUAD_DIR)/final.def -rd out_file=$@ -rd tech=$(GDS_TECH) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS))" -rd cell_gds="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)"

$(N2_TOP_DIR)/final.gds: $(N2_TOP_DIR)/final.odb $(N2_QUAD_DIR)/final.gds $(N2_QUAD_DIR)/views/$(QUAD).lef flow/lib/gds.py
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=$(TOP) -rd def_file=$(N2_TOP_DIR)/final.def -rd out_file=$@ -rd tech=$(GDS_TECH) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(N2_QUAD_DIR)/views/$(QUAD).lef)" -rd cell_gds="$(CELL_GDS)" \
	    -rd block_gds="$(abspath $(N2_QUAD_DIR)/final.gds)" -rd allow_empty="$(GDS_ALLOW_EMPTY)"

# Picture of the routed N2 quad, from its final DEF
runs/$(QUAD)_n2-route.png: $(N2_QUAD_DIR)/final.def flow/lib/picture.tcl
	LEVEL=$(QUAD) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen $(PICTURE) -exit -no_splash flow/lib/picture.tcl
