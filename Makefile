# Margay-RXA implementation flow

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build
PICTURE      ?= openroad
SDC_HELPERS  ?= /opt/signoff

QUAD := rxa_quad
TOP  := margay_rxa
QUAD_DIR := $(BUILD)/$(QUAD)
TOP_DIR  := $(BUILD)/$(TOP)

# RTL files from the design descriptions, without simulation models
design_files = $(filter-out rtl/models/% tb/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
QUAD_RTL ?= $(call design_files,designs/$(QUAD).json)
TOP_RTL  ?= $(call design_files,designs/$(TOP).json)
QUAD_SDC ?= constraints/$(QUAD).func.sdc
TOP_SDC  ?= constraints/$(TOP).func.sdc
QUAD_PARAMETERS ?=
SYNTH_UNITS ?= 0

# Slow corner, RVT first, macro last
NLDM := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(sort $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) \
             $(NLDM)/fakeregfile_64x64.lib
DONT_USE := DFFHQx4* SDF*
DONT_TOUCH := *u_icg *u_events_spare_tie

FLOW_LIB := flow/lib/common.tcl
STAGE_ENV = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DONT_TOUCH="$(DONT_TOUCH)"

# Rewrite a stamp only when the content of its inputs changes
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: all ci-flow quad quad-synth quad-floorplan quad-place quad-abstract \
        top top-synth top-floorplan top-place top-groute pictures clean FORCE

all: top-groute pictures
ci-flow: quad-place
quad: quad-abstract
top: top-groute

quad-synth: $(QUAD_DIR)/synth.v
quad-floorplan: $(QUAD_DIR)/floorplan.odb
quad-place: $(QUAD_DIR)/place.odb
quad-abstract: $(QUAD_DIR)/$(QUAD).lef
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/place.odb
top-groute: $(TOP_DIR)/groute.odb
pictures: $(QUAD_DIR)/place.png $(TOP_DIR)/place.png $(TOP_DIR)/congestion.png

# Synthesis
$(QUAD_DIR)/synth.sha: designs/$(QUAD).json $(QUAD_RTL) $(QUAD_SDC) tools/synth.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SLOW_LIBS) $(DONT_USE) $(DONT_TOUCH) $(QUAD_PARAMETERS) $(SYNTH_UNITS))

$(QUAD_DIR)/synth.v: $(QUAD_DIR)/synth.sha
	SYNTH_TOP=$(QUAD) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_SOURCES="$(QUAD_RTL)" \
	SYNTH_SDC=$(QUAD_SDC) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_DONT_TOUCH="$(DONT_TOUCH)" \
	SYNTH_PARAMETERS="$(QUAD_PARAMETERS)" SYNTH_UNITS=$(SYNTH_UNITS) THREADS=$(THREADS) \
	$(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

$(TOP_DIR)/synth.sha: designs/$(TOP).json $(TOP_RTL) $(TOP_SDC) tools/synth.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SLOW_LIBS) $(DONT_USE) $(DONT_TOUCH) $(SYNTH_UNITS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sha
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports SYNTH_SOURCES="$(TOP_RTL)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SDC_HELPERS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_DONT_TOUCH="$(DONT_TOUCH)" \
	SYNTH_BLACKBOXES=$(QUAD) SYNTH_UNITS=$(SYNTH_UNITS) THREADS=$(THREADS) \
	$(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

# Quad partition
$(QUAD_DIR)/floorplan.sha: $(QUAD_DIR)/synth.v $(QUAD_SDC) $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/plan.tcl \
                           flow/$(QUAD)/setup.tcl flow/$(QUAD)/floorplan.tcl flow/scan_replace.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_TOUCH))

$(QUAD_DIR)/floorplan.odb: $(QUAD_DIR)/floorplan.sha
	$(call STAGE_ENV,$(QUAD)) NETLIST=$(QUAD_DIR)/synth.v SDC=$(QUAD_SDC) \
	$(PNR_RUN) -log $(@D)/floorplan.log flow/lib/floorplan.tcl

$(QUAD_DIR)/place.sha: $(QUAD_DIR)/floorplan.odb $(QUAD_SDC) $(FLOW_LIB) flow/lib/place.tcl \
                       flow/$(QUAD)/setup.tcl flow/$(QUAD)/clock.tcl flow/$(QUAD)/eco.tcl flow/scan_stitch.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_TOUCH))

$(QUAD_DIR)/place.odb: $(QUAD_DIR)/place.sha
	$(call STAGE_ENV,$(QUAD)) SDC=$(QUAD_SDC) \
	$(PNR_RUN) -log $(@D)/place.log flow/lib/place.tcl

# Abstract and slow timing view of the placed quad, for the top
$(QUAD_DIR)/view.sdc: $(QUAD_SDC)
	grep -v '^ *set_driving_cell' $< > $@

$(QUAD_DIR)/abstract.sha: $(QUAD_DIR)/place.odb $(QUAD_DIR)/view.sdc $(FLOW_LIB) flow/lib/abstract.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_TOUCH))

$(QUAD_DIR)/$(QUAD).lef: $(QUAD_DIR)/abstract.sha
	$(call STAGE_ENV,$(QUAD)) SDC=$(QUAD_DIR)/view.sdc CORNER=SS \
	$(PNR_RUN) -log $(@D)/abstract.log flow/lib/abstract.tcl

$(QUAD_DIR)/$(QUAD)_SS.lib: $(QUAD_DIR)/$(QUAD).lef

# Top
TOP_BLOCK_VIEWS := $(QUAD_DIR)/$(QUAD).lef

$(TOP_DIR)/floorplan.sha: $(TOP_DIR)/synth.v $(TOP_SDC) $(TOP_BLOCK_VIEWS) $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/plan.tcl \
                          flow/$(TOP)/setup.tcl flow/$(TOP)/floorplan.tcl flow/scan_replace.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_TOUCH))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sha
	$(call STAGE_ENV,$(TOP)) NETLIST=$(TOP_DIR)/synth.v SDC=$(TOP_SDC) QUAD_DIR=$(QUAD_DIR) \
	$(PNR_RUN) -log $(@D)/floorplan.log flow/lib/floorplan.tcl

$(TOP_DIR)/place.sha: $(TOP_DIR)/floorplan.odb $(TOP_SDC) $(FLOW_LIB) flow/lib/place.tcl \
                      flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl flow/$(TOP)/eco.tcl flow/scan_stitch.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_TOUCH))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sha
	$(call STAGE_ENV,$(TOP)) SDC=$(TOP_SDC) QUAD_DIR=$(QUAD_DIR) \
	$(PNR_RUN) -log $(@D)/place.log flow/lib/place.tcl

$(TOP_DIR)/groute.sha: $(TOP_DIR)/place.odb $(TOP_SDC) $(FLOW_LIB) flow/lib/groute.tcl flow/$(TOP)/setup.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_TOUCH))

$(TOP_DIR)/groute.odb: $(TOP_DIR)/groute.sha
	$(call STAGE_ENV,$(TOP)) SDC=$(TOP_SDC) QUAD_DIR=$(QUAD_DIR) \
	$(PNR_RUN) -log $(@D)/groute.log flow/lib/groute.tcl

# Pictures, drawn from the DEF files. The top is too wide for its cells to show,
# so its placement is drawn as a density map.
CELL_LEFS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
$(QUAD_DIR)/place.png: $(QUAD_DIR)/place.odb flow/lib/picture.tcl
	LEVEL=$(QUAD) PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(QUAD_DIR)/place.def IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen $(PICTURE) -exit -no_splash flow/lib/picture.tcl

$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb flow/lib/layout_map.py
	python3 flow/lib/layout_map.py density $(TOP_DIR)/place.def $@ $(CELL_LEFS) $(TOP_BLOCK_VIEWS)

$(TOP_DIR)/congestion.png: $(TOP_DIR)/groute.odb flow/lib/layout_map.py
	python3 flow/lib/layout_map.py congestion $(TOP_DIR)/reports/groute.congestion.rpt $(TOP_DIR)/groute.def $@ \
	    $(CELL_LEFS) $(TOP_BLOCK_VIEWS)

clean:
	rm -rf $(QUAD_DIR) $(TOP_DIR)
