# N1 layout

# Each level's N1 database is N0's routed database before fillers, with the
# change of the N1 RTL copied in by a scripted ECO stage. A generator compares
# N0's and N1's synthesized netlists, checks the level's list of changed
# registers, and writes the cones of their inputs as a patch for the stage.
# The quad comes first, and the top follows on the N1 quad's views and GDS.
N1_QUAD_DIR   := $(N1_BUILD)/$(QUAD)
N1_TOP_DIR    := $(N1_BUILD)/$(TOP)
N1_QUAD_VIEWS := $(N1_QUAD_DIR)/views/$(QUAD).lef $(foreach corner,$(VIEW_CORNERS),$(N1_QUAD_DIR)/views/$(QUAD)_$(corner).lib)
N1_TOP_VIEWS  := $(N1_TOP_DIR)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(N1_TOP_DIR)/views/$(TOP)_$(corner).lib)
N1_ECO_LIBS   := $(filter-out %fakeregfile_64x64.lib,$(SLOW_LIBS)) $(NLDM)/fakeregfile_64x64.lib

.PHONY: n1 n1-quad n1-top n1-quad-layout n1-top-layout n1-pictures

# N0's routed levels and the synthesis of the N1 RTL come first, the
# synthesis in a make of its own with N1's sources
n1-quad: n1-source n0-quad
	$(N1_MAKE) quad-synth
	$(MAKE) --no-print-directory n1-quad-layout

n1-top: n1-quad n0-top
	$(N1_MAKE) top-synth
	$(MAKE) --no-print-directory n1-top-layout

n1: n1-top

n1-quad-layout: $(N1_QUAD_DIR)/final.gds $(N1_QUAD_VIEWS)
n1-top-layout: $(N1_TOP_DIR)/final.gds $(N1_TOP_VIEWS)
n1-pictures: runs/$(QUAD)_n1-route.png runs/$(TOP)_n1-routed.png

# The ECO stage of a level: level, N0 folder, N1 folder, blocks' views, environment
define n1_eco
$(3)/n1.patch.tcl: $(3)/synth.v $(2)/synth.v $(2)/final.v scripts/eco_cones.py scripts/netlist.py flow/$(1)/n1_eco.tcl \
                   $(4)
	@mkdir -p $(3)/reports
	python3 -B scripts/eco_cones.py --old $(2)/synth.v --new $(3)/synth.v --top $(1) --database $(2)/final.v \
	    --settings flow/$(1)/n1_eco.tcl --prefix n1_ $$(addprefix --lib ,$$(N1_ECO_LIBS)) \
	    $$(addprefix --block ,$$(filter %/synth.v,$(4))) --patch $$@.new --report $(3)/reports/n1.cones.txt
	mv $$@.new $$@

$(3)/final.sha: $(3)/n1.patch.tcl $(2)/eco.odb $(2)/eco.def $(2)/eco.spef flow/lib/function_eco.tcl flow/$(1)/n1_eco.tcl \
                $$(LEVEL_SDC_$(1)) $(4) $(LAYOUT_LIB) flow/$(1)/setup.tcl flow/$(1)/eco.tcl $$(call stepping_file,$(1)) FORCE
	$$(call stamp,$$(TOOL_VERSIONS) $$(DONT_TOUCH))

$(3)/final.odb: $(3)/final.sha
	$$(call STAGE_ENV,$(1)) BUILD_DIR=$(3) STEPPING=n0 SDC=$$(LEVEL_SDC_$(1)) START_DIR=$(2) ECO_NAME=n1 ECO_PATCH=$(3)/n1.patch.tcl $(5) \
	$$(PNR_RUN) -log $(3)/n1.log flow/lib/function_eco.tcl

$(3)/final.def $(3)/final.v $(3)/final.spef $(3)/final.sdc: $(3)/final.odb ;

$(3)/view.sdc: $$(LEVEL_SDC_$(1))
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(3)/views/views.sha: $(3)/final.odb $(3)/view.sdc $(4) $(LAYOUT_LIB) flow/lib/views.tcl FORCE
	$$(call stamp,$$(TOOL_VERSIONS))

$(3)/views/$(1)_%.lib: $(3)/views/views.sha
	$$(call STAGE_ENV,$(1)) BUILD_DIR=$(3) STEPPING=n0 SDC=$(3)/view.sdc CORNER=$$* VIEWS_DIR=$$(@D) $(5) \
	$$(PNR_RUN) -log $$(@D)/views_$$*.log flow/lib/views.tcl

$(3)/views/$(1).lef: $(3)/views/$(1)_SS.lib
endef
$(eval $(call n1_eco,$(QUAD),$(N0_BUILD)/$(QUAD),$(N1_QUAD_DIR),,))
$(eval $(call n1_eco,$(TOP),$(N0_BUILD)/$(TOP),$(N1_TOP_DIR),$(N1_QUAD_VIEWS) $(N1_QUAD_DIR)/synth.v,QUAD_DIR=$(N1_QUAD_DIR)/views))

# One corner a session, one after another, because every session writes the abstract
$(N1_QUAD_DIR)/views/$(QUAD)_TT.lib: | $(N1_QUAD_DIR)/views/$(QUAD)_SS.lib
$(N1_QUAD_DIR)/views/$(QUAD)_FF.lib: | $(N1_QUAD_DIR)/views/$(QUAD)_TT.lib
$(N1_TOP_DIR)/views/$(TOP)_TT.lib: | $(N1_TOP_DIR)/views/$(TOP)_SS.lib
$(N1_TOP_DIR)/views/$(TOP)_FF.lib: | $(N1_TOP_DIR)/views/$(TOP)_TT.lib

# GDS of the N1 levels, the top with the N1 quad merged in
$(N1_QUAD_DIR)/final.gds: $(N1_QUAD_DIR)/final.odb flow/lib/gds.py
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=$(QUAD) -rd def_file=$(N1_QUAD_DIR)/final.def -rd out_file=$@ -rd tech=$(GDS_TECH) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS))" -rd cell_gds="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)"

$(N1_TOP_DIR)/final.gds: $(N1_TOP_DIR)/final.odb $(N1_QUAD_DIR)/final.gds $(N1_QUAD_DIR)/views/$(QUAD).lef flow/lib/gds.py
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=$(TOP) -rd def_file=$(N1_TOP_DIR)/final.def -rd out_file=$@ -rd tech=$(GDS_TECH) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(N1_QUAD_DIR)/views/$(QUAD).lef)" -rd cell_gds="$(CELL_GDS)" \
	    -rd block_gds="$(abspath $(N1_QUAD_DIR)/final.gds)" -rd allow_empty="$(GDS_ALLOW_EMPTY)"

# Pictures of the routed N1 levels, from their final DEF
runs/$(QUAD)_n1-route.png: $(N1_QUAD_DIR)/final.def flow/lib/picture.tcl
	LEVEL=$(QUAD) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen $(PICTURE) -exit -no_splash flow/lib/picture.tcl

runs/$(TOP)_n1-routed.png: $(N1_TOP_DIR)/final.def $(N1_QUAD_DIR)/views/$(QUAD).lef flow/lib/picture.tcl
	LEVEL=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ BLOCK_LEFS=$(N1_QUAD_DIR)/views/$(QUAD).lef \
	QT_QPA_PLATFORM=offscreen $(PICTURE) -exit -no_splash flow/lib/picture.tcl
