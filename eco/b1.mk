# B1 respin sources

# Keep the folder fixed, because the B1 design descriptions name its files
B1_DIR       := build/b1
B1_SOURCE    := $(B1_DIR)/source
B1_PATCHES   := eco/b1-rtl.patch $(wildcard eco/b1-bench.patch)
B1_A0_FILES  := $(sort $(shell find rtl model tb tests -type f))

.PHONY: b1-source FORCE

b1-source: $(B1_DIR)/source.done

# Hash the file names as well, so that a new or removed file or bench patch rebuilds
$(B1_DIR)/source.sha: $(B1_A0_FILES) $(B1_PATCHES) eco/b1.mk FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(B1_A0_FILES) $(B1_PATCHES)'; cat $(filter-out FORCE,$^); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "b1: sources changed"; fi

# Patch a fresh copy and move it in place only when every patch applies without fuzz
$(B1_DIR)/source.done: $(B1_DIR)/source.sha
	@rm -rf $(B1_SOURCE) $(B1_SOURCE).new $@
	@mkdir -p $(B1_SOURCE).new
	cp -R rtl model tb tests $(B1_SOURCE).new/
	@for patch_file in $(B1_PATCHES); do \
	    echo "b1: applying $$patch_file"; \
	    patch -d $(B1_SOURCE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	        --reject-file=- < $$patch_file || { echo "b1: $$patch_file does not apply" >&2; exit 1; }; \
	done
	@mv $(B1_SOURCE).new $(B1_SOURCE)
	@touch $@
	@echo "b1: sources ready in $(B1_SOURCE)"

# B1 layout
#
# Each level's B1 database is its A0 database with a metal-only change made by
# a scripted ECO stage, which takes spare cells only. The quad comes first and
# the top follows on the B1 quad's views. Synthesis of the patched RTL gives the
# netlist that equivalence compares with the ECO's.
B1_BUILD    := $(BUILD)/b1
B1_QUAD_DIR := $(B1_BUILD)/$(QUAD)
B1_TOP_DIR  := $(B1_BUILD)/$(TOP)
B1_QUAD_RTL := $(addprefix $(B1_SOURCE)/,$(QUAD_RTL))
B1_TOP_RTL  := $(addprefix $(B1_SOURCE)/,$(TOP_RTL))
B1_QUAD_VIEWS := $(B1_QUAD_DIR)/views/$(QUAD).lef $(foreach corner,$(VIEW_CORNERS),$(B1_QUAD_DIR)/views/$(QUAD)_$(corner).lib)

.PHONY: b1-quad b1-top b1

b1-quad: $(B1_QUAD_DIR)/final.gds $(B1_QUAD_VIEWS) $(B1_QUAD_DIR)/synth.v
b1-top: $(B1_TOP_DIR)/final.gds $(B1_TOP_DIR)/synth.v $(B1_TOP_DIR)/views/$(TOP).lef \
        $(foreach corner,$(VIEW_CORNERS),$(B1_TOP_DIR)/views/$(TOP)_$(corner).lib)
b1: b1-quad b1-top

# Synthesis of the patched RTL, with A0's settings
$(B1_QUAD_DIR)/synth.sha: $(B1_DIR)/source.done $(B1_DIR)/source.sha $(QUAD_SDC) tools/synth.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SLOW_LIBS) $(DONT_USE) $(DONT_TOUCH) $(QUAD_PARAMETERS) $(SYNTH_UNITS))

$(B1_QUAD_DIR)/synth.v: $(B1_QUAD_DIR)/synth.sha
	SYNTH_TOP=$(QUAD) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_SOURCES="$(B1_QUAD_RTL)" \
	SYNTH_SDC=$(QUAD_SDC) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_DONT_TOUCH="$(DONT_TOUCH)" \
	SYNTH_PARAMETERS="$(QUAD_PARAMETERS)" SYNTH_UNITS=$(SYNTH_UNITS) THREADS=$(THREADS) \
	$(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

$(B1_TOP_DIR)/synth.sha: $(B1_DIR)/source.done $(B1_DIR)/source.sha $(TOP_SDC) tools/synth.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SLOW_LIBS) $(DONT_USE) $(DONT_TOUCH) $(SYNTH_UNITS))

$(B1_TOP_DIR)/synth.v: $(B1_TOP_DIR)/synth.sha
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_SOURCES="$(B1_TOP_RTL)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_DONT_TOUCH="$(DONT_TOUCH)" \
	SYNTH_BLACKBOXES=$(QUAD) SYNTH_UNITS=$(SYNTH_UNITS) THREADS=$(THREADS) \
	$(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

# The ECO stage on a level's A0 database: level, A0 folder, B1 folder, blocks' views, environment
define b1_eco
$(3)/final.sha: $(2)/final.odb flow/lib/metal_eco.tcl flow/$(1)/b1_eco.tcl $$(LEVEL_SDC_$(1)) $(4) $(LAYOUT_LIB) \
                flow/$(1)/setup.tcl flow/$(1)/eco.tcl FORCE
	$$(call stamp,$$(TOOL_VERSIONS) $$(DONT_TOUCH))

$(3)/final.odb: $(3)/final.sha
	LEVEL=$(1) BUILD_DIR=$(3) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DONT_TOUCH="$(DONT_TOUCH)" \
	SDC=$$(LEVEL_SDC_$(1)) START_DB=$(2)/final.odb ECO_CHANGE=flow/$(1)/b1_eco.tcl $(5) \
	$$(PNR_RUN) -log $(3)/b1.log flow/lib/metal_eco.tcl

$(3)/final.def $(3)/final.v $(3)/final.spef: $(3)/final.odb

$(3)/view.sdc: $$(LEVEL_SDC_$(1))
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(3)/views/views.sha: $(3)/final.odb $(3)/view.sdc $(4) $(LAYOUT_LIB) flow/lib/views.tcl FORCE
	$$(call stamp,$$(TOOL_VERSIONS))

$(3)/views/$(1)_%.lib: $(3)/views/views.sha
	LEVEL=$(1) BUILD_DIR=$(3) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DONT_TOUCH="$(DONT_TOUCH)" \
	SDC=$(3)/view.sdc CORNER=$$* VIEWS_DIR=$$(@D) $(5) \
	$$(PNR_RUN) -log $$(@D)/views_$$*.log flow/lib/views.tcl

$(3)/views/$(1).lef: $(3)/views/$(1)_SS.lib
endef
$(eval $(call b1_eco,$(QUAD),$(QUAD_DIR),$(B1_QUAD_DIR),,))
$(eval $(call b1_eco,$(TOP),$(TOP_DIR),$(B1_TOP_DIR),$(B1_QUAD_VIEWS),QUAD_DIR=$(B1_QUAD_DIR)/views))

# GDS of the B1 levels, the top with the B1 quad merged in
$(B1_QUAD_DIR)/final.gds: $(B1_QUAD_DIR)/final.odb flow/lib/gds.py
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=$(QUAD) -rd def_file=$(B1_QUAD_DIR)/final.def -rd out_file=$@ -rd tech=$(GDS_TECH) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS))" -rd cell_gds="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)"

$(B1_TOP_DIR)/final.gds: $(B1_TOP_DIR)/final.odb $(B1_QUAD_DIR)/final.gds $(B1_QUAD_DIR)/views/$(QUAD).lef flow/lib/gds.py
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=$(TOP) -rd def_file=$(B1_TOP_DIR)/final.def -rd out_file=$@ -rd tech=$(GDS_TECH) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(B1_QUAD_DIR)/views/$(QUAD).lef)" -rd cell_gds="$(CELL_GDS)" \
	    -rd block_gds="$(abspath $(B1_QUAD_DIR)/final.gds)" -rd allow_empty="$(GDS_ALLOW_EMPTY)"
