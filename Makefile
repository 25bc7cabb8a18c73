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

FLOW_LIB := flow/lib/common.tcl $(PNR_HOOKS)
STAGE_ENV = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DONT_TOUCH="$(DONT_TOUCH)" \
            STEPPING=$(STEPPING)

# A later stepping (STEPPING=c0) adds the settings in flow/LEVEL/STEPPING.tcl to those of every stage.
# N0's settings start from C0's, so its stages also hash C0's file.
STEPPING ?=
stepping_file = $(if $(STEPPING),flow/$(1)/$(STEPPING).tcl $(if $(filter n0,$(STEPPING)),flow/$(1)/c0.tcl))

# Rewrite a stamp only when the content of its inputs changes
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(1)'; cat $(filter-out FORCE,$^); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $@ changed"; fi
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
                           flow/$(QUAD)/setup.tcl flow/$(QUAD)/floorplan.tcl flow/scan_replace.tcl \
                           $(call stepping_file,$(QUAD)) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_TOUCH))

$(QUAD_DIR)/floorplan.odb: $(QUAD_DIR)/floorplan.sha
	$(call STAGE_ENV,$(QUAD)) NETLIST=$(QUAD_DIR)/synth.v SDC=$(QUAD_SDC) \
	$(PNR_RUN) -log $(@D)/floorplan.log flow/lib/floorplan.tcl

$(QUAD_DIR)/place.sha: $(QUAD_DIR)/floorplan.odb $(QUAD_SDC) $(FLOW_LIB) flow/lib/place.tcl \
                       flow/$(QUAD)/setup.tcl flow/$(QUAD)/clock.tcl flow/$(QUAD)/eco.tcl flow/scan_stitch.tcl \
                       $(call stepping_file,$(QUAD)) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_TOUCH))

$(QUAD_DIR)/place.odb: $(QUAD_DIR)/place.sha
	$(call STAGE_ENV,$(QUAD)) SDC=$(QUAD_SDC) \
	$(PNR_RUN) -log $(@D)/place.log flow/lib/place.tcl

# Abstract and slow timing view of the placed quad, for the top
$(QUAD_DIR)/view.sdc: $(QUAD_SDC)
	@mkdir -p $(@D)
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
                          flow/$(TOP)/setup.tcl flow/$(TOP)/floorplan.tcl flow/scan_replace.tcl \
                          $(call stepping_file,$(TOP)) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_TOUCH))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sha
	$(call STAGE_ENV,$(TOP)) NETLIST=$(TOP_DIR)/synth.v SDC=$(TOP_SDC) QUAD_DIR=$(QUAD_DIR) \
	$(PNR_RUN) -log $(@D)/floorplan.log flow/lib/floorplan.tcl

$(TOP_DIR)/place.sha: $(TOP_DIR)/floorplan.odb $(TOP_SDC) $(FLOW_LIB) flow/lib/place.tcl \
                      flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl flow/$(TOP)/eco.tcl flow/scan_stitch.tcl \
                      $(call stepping_file,$(TOP)) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(DONT_TOUCH))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sha
	$(call STAGE_ENV,$(TOP)) SDC=$(TOP_SDC) QUAD_DIR=$(QUAD_DIR) \
	$(PNR_RUN) -log $(@D)/place.log flow/lib/place.tcl

$(TOP_DIR)/groute.sha: $(TOP_DIR)/place.odb $(TOP_SDC) $(FLOW_LIB) flow/lib/groute.tcl flow/$(TOP)/setup.tcl \
                       $(call stepping_file,$(TOP)) FORCE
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

# Continuous integration
#
# Every step prints "ci PASS step" or "ci FAIL step" at the start of a line, so that make -k ci goes on past a
# failure and .ci/run can count the verdicts. Steps that read the same build wait for it, and the others can run
# side by side under -j.

CI_OUT       ?= $(BUILD)/signoff-ci
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 2
CORNERS      := SS TT FF
QUAD_VIEWS   := $(QUAD_DIR)/$(QUAD).lef $(foreach corner,$(CORNERS),$(QUAD_DIR)/$(QUAD)_$(corner).lib)
comma        := ,

CI_STEPS := design-quad design-top mutants-quad mutants-top coverage-quad coverage-top \
            quad-place quad-views early-quad equiv-quad floorplan-quad \
            top-synth early-top top-place floorplan-top bench four-state \
            design-c0 mutants-quad-c0 mutants-top-c0 lockstep-c0 equiv-c0 n0-place floorplan-n0 \
            design-n1 mutants-quad-n1 mutants-top-n1 n1-quad floorplan-n1 gate-sim-n1 \
            design-n2 mutants-quad-n2 n2-faults n2-quad floorplan-n2 \
            design-c1 mutants-quad-c1 c1-faults c1-quad floorplan-c1

.PHONY: ci ci-steps ci-tools quad-views $(addprefix ci-,$(CI_STEPS))

ci: $(addprefix ci-,$(CI_STEPS))

ci-steps:
	@echo $(CI_STEPS)

ci-tools:
	@echo $(SYNTH) $(PNR) $(SIM) $(EQUIV)

# Run a step into its own log, then print the end of the log and the verdict with the step's time
define ci_step
	@mkdir -p $(CI_OUT)/logs
	@echo "ci: $(1) started at $$(date +%T)"; \
	start=$$(date +%s); \
	if { $(2); } > $(CI_OUT)/logs/$(1).log 2>&1 < /dev/null; then \
	    tail -n 15 $(CI_OUT)/logs/$(1).log; \
	    echo "ci PASS $(1) ($$(( $$(date +%s) - start )) s)"; \
	else \
	    tail -n 40 $(CI_OUT)/logs/$(1).log; \
	    echo "ci FAIL $(1) ($$(( $$(date +%s) - start )) s, log in $(CI_OUT)/logs/$(1).log)"; \
	    exit 1; \
	fi
endef

# The register file's view for sign-off carries no power of its own, because the specification fixes each
# macro's power, which sign-off adds to the view's. The kit's view has placeholder power tables.
MACRO_LIB := $(BUILD)/macro/fakeregfile_64x64.lib

$(MACRO_LIB): $(NLDM)/fakeregfile_64x64.lib scripts/macro_power_view.py
	@mkdir -p $(@D)
	python3 -B scripts/macro_power_view.py $< --out $@

quad_signoff = $(SIGNOFF) run -j $(SIGNOFF_JOBS) -D macro_lib=$(MACRO_LIB) signoff/$(QUAD).toml
# The top's checks in CI take the views of the placed quad
top_signoff = $(SIGNOFF) run -j $(SIGNOFF_JOBS) -D macro_lib=$(MACRO_LIB) -D quad=$(QUAD_DIR) -D quad_views=$(QUAD_DIR) \
              signoff/$(TOP).toml

# Timing views of the quad at the other corners
# Each corner has a session of its own, because with several corners loaded the fast view takes the slow
# clock-to-output. Every session also writes the abstract, so the sessions run one after another.
quad: quad-views
quad-views: $(QUAD_VIEWS)

$(QUAD_DIR)/$(QUAD)_TT.lib: $(QUAD_DIR)/abstract.sha | $(QUAD_DIR)/$(QUAD).lef
	$(call STAGE_ENV,$(QUAD)) SDC=$(QUAD_DIR)/view.sdc CORNER=TT \
	$(PNR_RUN) -log $(@D)/abstract_TT.log flow/lib/abstract.tcl

$(QUAD_DIR)/$(QUAD)_FF.lib: $(QUAD_DIR)/abstract.sha | $(QUAD_DIR)/$(QUAD)_TT.lib
	$(call STAGE_ENV,$(QUAD)) SDC=$(QUAD_DIR)/view.sdc CORNER=FF \
	$(PNR_RUN) -log $(@D)/abstract_FF.log flow/lib/abstract.tcl

# Sources and bench
ci-design-quad: $(MACRO_LIB)
	$(call ci_step,design-quad,$(quad_signoff) --only lock$(comma)design --out $(CI_OUT)/$(QUAD))

ci-design-top: $(MACRO_LIB)
	$(call ci_step,design-top,$(top_signoff) --only lock$(comma)design$(comma)bench --out $(CI_OUT)/$(TOP))

ci-mutants-quad: $(MACRO_LIB)
	$(call ci_step,mutants-quad,$(quad_signoff) --only mutants --out $(CI_OUT)/$(QUAD)-mutants)

ci-mutants-top: $(MACRO_LIB)
	$(call ci_step,mutants-top,$(top_signoff) --only mutants --out $(CI_OUT)/$(TOP)-mutants)

# Line and branch coverage of the bench, from RTL freeze on
ci-coverage-quad: $(MACRO_LIB)
	$(call ci_step,coverage-quad,$(quad_signoff) --only coverage --out $(CI_OUT)/$(QUAD)-coverage)

ci-coverage-top: $(MACRO_LIB)
	$(call ci_step,coverage-top,$(top_signoff) --only coverage --out $(CI_OUT)/$(TOP)-coverage)

ci-bench:
	$(call ci_step,bench,BUILD_DIR=$(BUILD)/bench tests/run_bench.sh)

# C0 sources and bench, its mutants, and its outputs and RTL against B1's
quad_c0_signoff = $(SIGNOFF) run -j $(SIGNOFF_JOBS) -D macro_lib=$(MACRO_LIB) signoff/$(QUAD)_c0.toml
top_c0_signoff  = $(SIGNOFF) run -j $(SIGNOFF_JOBS) -D macro_lib=$(MACRO_LIB) -D quad_views=$(QUAD_DIR) \
                  signoff/$(TOP)_c0.toml

ci-design-c0: ci-quad-views $(MACRO_LIB)
	$(call ci_step,design-c0,$(MAKE) --no-print-directory b1-source c0-source && \
	    $(quad_c0_signoff) --only lock$(comma)design --out $(CI_OUT)/$(QUAD)_c0 && \
	    $(top_c0_signoff) --only lock$(comma)design$(comma)bench --out $(CI_OUT)/$(TOP)_c0)

ci-mutants-quad-c0: ci-design-c0
	$(call ci_step,mutants-quad-c0,$(quad_c0_signoff) --only mutants --out $(CI_OUT)/$(QUAD)_c0-mutants)

ci-mutants-top-c0: ci-design-c0
	$(call ci_step,mutants-top-c0,$(top_c0_signoff) --only mutants --out $(CI_OUT)/$(TOP)_c0-mutants)

ci-lockstep-c0: ci-design-c0
	$(call ci_step,lockstep-c0,$(MAKE) --no-print-directory c0-lockstep)

# The lockstep bench and the proof both check the patched sources, so they run
# one after the other
ci-equiv-c0: ci-lockstep-c0
	$(call ci_step,equiv-c0,$(MAKE) --no-print-directory c0-equiv)

# N0's placement of both levels from C0's sources, and the floorplan check of
# each with N0's settings, the lane slots of the top included
ci-n0-place: ci-design-c0
	$(call ci_step,n0-place,$(MAKE) --no-print-directory n0-place)

ci-floorplan-n0: ci-n0-place
	$(call ci_step,floorplan-n0,LEVEL=$(QUAD) STEPPING=n0 DEF=$(N0_BUILD)/$(QUAD)/place.def PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) scripts/check_floorplan.tcl && \
	    LEVEL=$(TOP) STEPPING=n0 DEF=$(N0_BUILD)/$(TOP)/place.def PLATFORM_DIR=$(PLATFORM_DIR) QUAD_DIR=$(N0_BUILD)/$(QUAD) \
	    $(PNR_RUN) scripts/check_floorplan.tcl)

# N1 sources and bench, and its mutants. The top's source checks read none of
# the quad's views, so they run before the quad's ECO.
quad_n1_signoff = $(SIGNOFF) run -j $(SIGNOFF_JOBS) -D macro_lib=$(MACRO_LIB) signoff/$(QUAD)_n1.toml
top_n1_signoff  = $(SIGNOFF) run -j $(SIGNOFF_JOBS) -D macro_lib=$(MACRO_LIB) signoff/$(TOP)_n1.toml

ci-design-n1: $(MACRO_LIB)
	$(call ci_step,design-n1,$(MAKE) --no-print-directory n1-source && \
	    $(quad_n1_signoff) --only lock$(comma)design --out $(CI_OUT)/$(QUAD)_n1 && \
	    $(top_n1_signoff) --only lock$(comma)design$(comma)bench --out $(CI_OUT)/$(TOP)_n1)

ci-mutants-quad-n1: ci-design-n1
	$(call ci_step,mutants-quad-n1,$(quad_n1_signoff) --only mutants --out $(CI_OUT)/$(QUAD)_n1-mutants)

ci-mutants-top-n1: ci-design-n1
	$(call ci_step,mutants-top-n1,$(top_n1_signoff) --only mutants --out $(CI_OUT)/$(TOP)_n1-mutants)

# N0's routed quad, the N1 ECO on it, and the check that every N0 pin of the
# quad keeps its net, layer, shape and place. N0's quad is routed after its
# placement step, which builds the same folder.
ci-n1-quad: ci-n0-place ci-design-n1
	$(call ci_step,n1-quad,$(MAKE) --no-print-directory n0-quad && $(MAKE) --no-print-directory n1-quad)

ci-floorplan-n1: ci-n1-quad
	$(call ci_step,floorplan-n1,$(MAKE) --no-print-directory own-pins-held BUILD=$(N1_BUILD) \
	    PINS_HELD_DEF=$(N0_BUILD)/$(QUAD)/final.def)

# The simulator's gate-level run of N1's synthesized top, and its planted fault
ci-gate-sim-n1: ci-design-n1
	$(call ci_step,gate-sim-n1,$(MAKE) --no-print-directory n1-synth && \
	    $(MAKE) --no-print-directory gate-sim-n1-synth gate-sim-planted)

# N2 sources, bench and the quad's mutants, the runs of the two mended faults
# on N1's RTL and N2's, and the quad's ECO on N1's routed quad with every N1
# pin held
quad_n2_signoff = $(SIGNOFF) run -j $(SIGNOFF_JOBS) -D macro_lib=$(MACRO_LIB) signoff/$(QUAD)_n2.toml
top_n2_signoff  = $(SIGNOFF) run -j $(SIGNOFF_JOBS) -D macro_lib=$(MACRO_LIB) signoff/$(TOP)_n2.toml

ci-design-n2: $(MACRO_LIB)
	$(call ci_step,design-n2,$(MAKE) --no-print-directory n2-source && \
	    $(quad_n2_signoff) --only lock$(comma)design --out $(CI_OUT)/$(QUAD)_n2 && \
	    $(top_n2_signoff) --only lock$(comma)design$(comma)bench --out $(CI_OUT)/$(TOP)_n2)

ci-mutants-quad-n2: ci-design-n2
	$(call ci_step,mutants-quad-n2,$(quad_n2_signoff) --only mutants --out $(CI_OUT)/$(QUAD)_n2-mutants)

ci-n2-faults: ci-design-n2
	$(call ci_step,n2-faults,$(MAKE) --no-print-directory n2-faults)

ci-n2-quad: ci-n1-quad ci-design-n2
	$(call ci_step,n2-quad,$(MAKE) --no-print-directory n2-quad)

ci-floorplan-n2: ci-n2-quad
	$(call ci_step,floorplan-n2,$(MAKE) --no-print-directory own-pins-held BUILD=$(N2_BUILD) \
	    PINS_HELD_DEF=$(N1_BUILD)/$(QUAD)/final.def PINS_NEW=)

# C1 sources, bench and the quad's mutants, the runs of the two mended faults
# on C0's RTL and C1's, and the quad's ECO on C0's routed quad with every C0
# pin held
quad_c1_signoff = $(SIGNOFF) run -j $(SIGNOFF_JOBS) -D macro_lib=$(MACRO_LIB) signoff/$(QUAD)_c1.toml
top_c1_signoff  = $(SIGNOFF) run -j $(SIGNOFF_JOBS) -D macro_lib=$(MACRO_LIB) signoff/$(TOP)_c1.toml

ci-design-c1: ci-design-c0 $(MACRO_LIB)
	$(call ci_step,design-c1,$(MAKE) --no-print-directory c1-source && \
	    $(quad_c1_signoff) --only lock$(comma)design --out $(CI_OUT)/$(QUAD)_c1 && \
	    $(top_c1_signoff) --only lock$(comma)design$(comma)bench --out $(CI_OUT)/$(TOP)_c1)

ci-mutants-quad-c1: ci-design-c1
	$(call ci_step,mutants-quad-c1,$(quad_c1_signoff) --only mutants --out $(CI_OUT)/$(QUAD)_c1-mutants)

ci-c1-faults: ci-design-c1
	$(call ci_step,c1-faults,$(MAKE) --no-print-directory c1-faults)

ci-c1-quad: ci-design-c1
	$(call ci_step,c1-quad,$(MAKE) --no-print-directory c1-quad)

ci-floorplan-c1: ci-c1-quad
	$(call ci_step,floorplan-c1,$(MAKE) --no-print-directory own-pins-held BUILD=$(C1_BUILD) \
	    PINS_HELD_DEF=$(C0_BUILD)/$(QUAD)/final.def PINS_NEW=)

ci-four-state:
	$(call ci_step,four-state,BUILD_DIR=$(BUILD)/four_state tools/four_state.sh)

# Quad layout
ci-quad-place:
	$(call ci_step,quad-place,$(MAKE) --no-print-directory quad-place)

ci-quad-views: ci-quad-place
	$(call ci_step,quad-views,$(MAKE) --no-print-directory quad-views)

ci-early-quad: ci-quad-place $(MACRO_LIB)
	$(call ci_step,early-quad,$(quad_signoff) --early $(QUAD_DIR)/place.def --out $(CI_OUT)/$(QUAD)-early)

ci-equiv-quad: ci-quad-place
	$(call ci_step,equiv-quad,EQUIV_TOP=$(QUAD) EQUIV_NETLIST=$(QUAD_DIR)/place.v EQUIV_STAGES=$(QUAD_DIR)/stages \
	    EQUIV_DIR=$(QUAD_DIR)/equiv EQUIV_SOURCES="$(QUAD_RTL)" EQUIV_LIBS="$(SLOW_LIBS)" \
	    EQUIV_CLOCKS="core_clk rx_clk" EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVE_PORTS="scan_out" \
	    THREADS=$(THREADS) $(EQUIV_RUN))

ci-floorplan-quad: ci-quad-place
	$(call ci_step,floorplan-quad,LEVEL=$(QUAD) DEF=$(QUAD_DIR)/place.def PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(PNR_RUN) scripts/check_floorplan.tcl)

# Top layout, on the quad's views
ci-top-synth:
	$(call ci_step,top-synth,$(MAKE) --no-print-directory top-synth)

ci-early-top: ci-top-synth ci-quad-views $(MACRO_LIB)
	$(call ci_step,early-top,$(top_signoff) --early $(TOP_DIR)/synth.v --out $(CI_OUT)/$(TOP)-early)

ci-top-place: ci-top-synth ci-quad-views
	$(call ci_step,top-place,$(MAKE) --no-print-directory top-place)

ci-floorplan-top: ci-top-place
	$(call ci_step,floorplan-top,LEVEL=$(TOP) DEF=$(TOP_DIR)/place.def PLATFORM_DIR=$(PLATFORM_DIR) QUAD_DIR=$(QUAD_DIR) \
	    $(PNR_RUN) scripts/check_floorplan.tcl)

# Clock tree, routing and hand-off
#
# Each level goes on from its placement through spares, clock tree, global and
# detailed routing, a repair of the routed wires and the final database. The
# top takes the quad's views from the routed quad, one Liberty file a corner.

KLAYOUT         ?= klayout
GDS_TECH        := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fakeregfile_64x64
CELL_GDS        := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_CORNERS    := SS TT FF
LAYOUT_STAGES   := spares cts grt route eco final
LAYOUT_LIB      := $(FLOW_LIB) flow/lib/corners.tcl flow/lib/clock_report.tcl flow/lib/plan.tcl

QUAD_FINAL_VIEWS := $(QUAD_DIR)/views/$(QUAD).lef $(foreach corner,$(VIEW_CORNERS),$(QUAD_DIR)/views/$(QUAD)_$(corner).lib)
TOP_FINAL_VIEWS  := $(TOP_DIR)/views/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/views/$(TOP)_$(corner).lib)

LEVEL_SDC_$(QUAD)   := $(QUAD_SDC)
LEVEL_SDC_$(TOP)    := $(TOP_SDC)
LEVEL_BLOCKS_$(TOP) := $(QUAD_FINAL_VIEWS)
LEVEL_ENV_$(TOP)    := QUAD_DIR=$(QUAD_DIR)/views

.PHONY: quad-spares quad-cts quad-grt quad-route quad-eco quad-final quad-final-views quad-gds quad-handoff \
        top-spares top-cts top-grt top-route top-eco top-final top-final-views top-gds top-handoff handoff

$(foreach stage,$(LAYOUT_STAGES),$(eval quad-$(stage): $(QUAD_DIR)/$(stage).odb))
$(foreach stage,$(LAYOUT_STAGES),$(eval top-$(stage): $(TOP_DIR)/$(stage).odb))
quad-final-views: $(QUAD_FINAL_VIEWS)
top-final-views: $(TOP_FINAL_VIEWS)
quad-gds: $(QUAD_DIR)/final.gds
top-gds: $(TOP_DIR)/final.gds
quad-handoff: quad-gds quad-final-views
top-handoff: top-gds top-final-views

# One layout stage: level, stage, stage before
define layout_stage
$(BUILD)/$(1)/$(2).sha: $(BUILD)/$(1)/$(3).odb $$(LEVEL_SDC_$(1)) $$(LEVEL_BLOCKS_$(1)) $(LAYOUT_LIB) flow/lib/$(2).tcl \
                        flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl $$(call stepping_file,$(1)) FORCE
	$$(call stamp,$$(TOOL_VERSIONS) $$(DONT_TOUCH))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	$$(call STAGE_ENV,$(1)) SDC=$$(LEVEL_SDC_$(1)) $$(LEVEL_ENV_$(1)) \
	$$(PNR_RUN) -log $$(@D)/$(2).log flow/lib/$(2).tcl
endef
$(foreach level,$(QUAD) $(TOP),$(eval $(call layout_stage,$(level),spares,place)))
$(foreach level,$(QUAD) $(TOP),$(eval $(call layout_stage,$(level),cts,spares)))
$(foreach level,$(QUAD) $(TOP),$(eval $(call layout_stage,$(level),grt,cts)))
$(foreach level,$(QUAD) $(TOP),$(eval $(call layout_stage,$(level),route,grt)))
$(foreach level,$(QUAD) $(TOP),$(eval $(call layout_stage,$(level),eco,route)))
$(foreach level,$(QUAD) $(TOP),$(eval $(call layout_stage,$(level),final,eco)))

# Views of the routed levels, each corner in a session of its own, from
# constraints without driving cells
$(TOP_DIR)/view.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

define final_views
$(BUILD)/$(1)/views/views.sha: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/view.sdc $$(LEVEL_BLOCKS_$(1)) $(LAYOUT_LIB) \
                               flow/lib/views.tcl FORCE
	$$(call stamp,$$(TOOL_VERSIONS))

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/views/views.sha
	$$(call STAGE_ENV,$(1)) SDC=$(BUILD)/$(1)/view.sdc CORNER=$$* VIEWS_DIR=$$(@D) $$(LEVEL_ENV_$(1)) \
	$$(PNR_RUN) -log $$(@D)/views_$$*.log flow/lib/views.tcl

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views/$(1)_SS.lib
endef
$(foreach level,$(QUAD) $(TOP),$(eval $(call final_views,$(level))))

# GDS, merged from the DEF and the cells' layouts by KLayout. The register
# files have no layout and stay empty cells.
$(QUAD_DIR)/final.gds: $(QUAD_DIR)/final.odb flow/lib/gds.py
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=$(QUAD) -rd def_file=$(QUAD_DIR)/final.def -rd out_file=$@ -rd tech=$(GDS_TECH) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS))" -rd cell_gds="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)"

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(QUAD_DIR)/final.gds $(QUAD_DIR)/views/$(QUAD).lef flow/lib/gds.py
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd design=$(TOP) -rd def_file=$(TOP_DIR)/final.def -rd out_file=$@ -rd tech=$(GDS_TECH) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(QUAD_DIR)/views/$(QUAD).lef)" -rd cell_gds="$(CELL_GDS)" \
	    -rd block_gds="$(abspath $(QUAD_DIR)/final.gds)" -rd allow_empty="$(GDS_ALLOW_EMPTY)"

# Sign-off of every level and revision
#
# Builds A0, B1, C0, N0, N1, N2 and C1 of both levels to GDS and views. A0
# and B1 were signed off in release 1.0, C0 in release 1.1, N0 in release 1.2,
# N1 in release 1.3 and N2 in release 1.4. Their sign-off stands while their
# final netlists and DEF are those of their release (runs/release-1.*.sha256);
# where one differs, the configurations of that release run again. Then the
# sign-off command runs on C1: the quad first, then the top on that quad's
# views, whose levels check reads the quad's run. Then the project's own
# checks of every revision, whether or not its configurations ran. Each part
# runs even when one before it fails, and the target fails if any did. A run
# that ends open (every miss listed in signoff/pending) counts as run.
# SIGNOFF_CONFIGS names the configurations to run instead.
#
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv.
# SIGNOFF_RELEASE=--release (or any other word) then runs each configuration again with the
# release bars, into $(SIGNOFF_OUT)/release. A release run compares its
# figures with the record and can't write it, so with SIGNOFF_RECORD it waits
# for the run that does. Without it and with SIGNOFF_TOP_RUNS=4 it runs beside
# that run (a top's after its quad's first run, whose report it reads), and
# otherwise after it, as memory allows (below). make signoff-release runs the release
# runs alone, after make signoff. Each run's log is
# $(SIGNOFF_OUT)/logs/NAME.log, and its exit status NAME.status beside it.

SIGNOFF_OUT      ?= $(BUILD)/signoff
SIGNOFF_LOGS     := $(SIGNOFF_OUT)/logs
SIGNOFF_RECORD   ?=
SIGNOFF_RELEASE  ?=
SIGNOFF_PARALLEL ?= 4
RELEASE_CONFIGS  := $(QUAD) $(TOP) $(QUAD)_b1 $(TOP)_b1
C0_CONFIGS       := $(QUAD)_c0 $(TOP)_c0
N0_CONFIGS       := $(QUAD)_n0 $(TOP)_n0
N1_CONFIGS       := $(QUAD)_n1 $(TOP)_n1
N2_CONFIGS       := $(QUAD)_n2 $(TOP)_n2
C1_CONFIGS       := $(QUAD)_c1 $(TOP)_c1
ALL_CONFIGS      := $(RELEASE_CONFIGS) $(C0_CONFIGS) $(N0_CONFIGS) $(N1_CONFIGS) $(N2_CONFIGS) $(C1_CONFIGS)
SIGNOFF_CONFIGS  ?= $(C1_CONFIGS)
SIGNOFF_RUNS      = $(SIGNOFF_CONFIGS) $(if $(SIGNOFF_RELEASE),$(addsuffix -release,$(SIGNOFF_CONFIGS)))
OWN_CHECK_TARGETS := own-checks own-checks-b1 own-checks-c0 own-checks-n0 own-checks-n1 own-checks-n2 own-checks-c1
RELEASE_HASHES   := runs/release-1.0.sha256
C0_HASHES        := runs/release-1.1.sha256
N0_HASHES        := runs/release-1.2.sha256
N1_HASHES        := runs/release-1.3.sha256
N2_HASHES        := runs/release-1.4.sha256
C1_HASHES        := runs/release-1.5.sha256

# Supply feed points of the top under the chip's bump array, at the alignment
# of the array to the block that gives the largest drop (runs/supply-grid.rst)
BUMP_OFFSET ?= 20 0

signoff/$(TOP).bumps.toml: scripts/bump_sources.py flow/$(TOP)/setup.tcl flow/$(TOP)/floorplan.tcl
	python3 -B scripts/bump_sources.py --setup flow/$(TOP)/setup.tcl --floorplan flow/$(TOP)/floorplan.tcl \
	    --offset-x $(word 1,$(BUMP_OFFSET)) --offset-y $(word 2,$(BUMP_OFFSET)) --out $@

# N0's outline under the same array, at its own worst alignment (runs/n0-floorplan.rst)
N0_BUMP_OFFSET ?= 0 20

signoff/$(TOP)_n0.bumps.toml: scripts/bump_sources.py flow/$(TOP)/setup.tcl flow/$(TOP)/n0.tcl flow/$(TOP)/floorplan.tcl
	python3 -B scripts/bump_sources.py --setup flow/$(TOP)/setup.tcl --setup flow/$(TOP)/n0.tcl \
	    --floorplan flow/$(TOP)/floorplan.tcl \
	    --offset-x $(word 1,$(N0_BUMP_OFFSET)) --offset-y $(word 2,$(N0_BUMP_OFFSET)) --out $@

# N1's outline, which is N0's, under the same array. Its alignment is set apart
# from N0's, because the quads' current decides which one gives the largest drop.
N1_BUMP_OFFSET ?= 20 20

signoff/$(TOP)_n1.bumps.toml: scripts/bump_sources.py flow/$(TOP)/setup.tcl flow/$(TOP)/n0.tcl flow/$(TOP)/floorplan.tcl
	python3 -B scripts/bump_sources.py --setup flow/$(TOP)/setup.tcl --setup flow/$(TOP)/n0.tcl \
	    --floorplan flow/$(TOP)/floorplan.tcl \
	    --offset-x $(word 1,$(N1_BUMP_OFFSET)) --offset-y $(word 2,$(N1_BUMP_OFFSET)) --out $@

# Folders of each configuration
SIGNOFF_ARGS_$(QUAD)    = -D quad=$(QUAD_DIR)
SIGNOFF_ARGS_$(TOP)     = -D quad=$(QUAD_DIR) -D quad_views=$(QUAD_DIR)/views -D top=$(TOP_DIR) \
                           -D quad_report=$(SIGNOFF_OUT)/$(QUAD)
SIGNOFF_ARGS_$(QUAD)_b1 = -D a0=$(QUAD_DIR) -D b1=$(B1_QUAD_DIR)
SIGNOFF_ARGS_$(TOP)_b1  = -D a0=$(TOP_DIR) -D b1=$(B1_TOP_DIR) -D quad=$(B1_QUAD_DIR) \
                           -D quad_report=$(SIGNOFF_OUT)/$(QUAD)_b1
SIGNOFF_ARGS_$(QUAD)_c0 = -D a0=$(QUAD_DIR) -D quad=$(C0_BUILD)/$(QUAD)
SIGNOFF_ARGS_$(TOP)_c0  = -D a0=$(TOP_DIR) -D quad=$(C0_BUILD)/$(QUAD) -D quad_views=$(C0_BUILD)/$(QUAD)/views \
                           -D top=$(C0_BUILD)/$(TOP) -D quad_report=$(SIGNOFF_OUT)/$(QUAD)_c0
SIGNOFF_ARGS_$(QUAD)_n0 = -D a0=$(QUAD_DIR) -D quad=$(N0_BUILD)/$(QUAD)
SIGNOFF_ARGS_$(TOP)_n0  = -D a0=$(TOP_DIR) -D quad=$(N0_BUILD)/$(QUAD) -D quad_views=$(N0_BUILD)/$(QUAD)/views \
                           -D top=$(N0_BUILD)/$(TOP) -D quad_report=$(SIGNOFF_OUT)/$(QUAD)_n0
SIGNOFF_ARGS_$(QUAD)_n1 = -D n0=$(N0_BUILD)/$(QUAD) -D quad=$(N1_BUILD)/$(QUAD)
SIGNOFF_ARGS_$(TOP)_n1  = -D n0=$(N0_BUILD)/$(TOP) -D quad=$(N1_BUILD)/$(QUAD) -D quad_views=$(N1_BUILD)/$(QUAD)/views \
                           -D top=$(N1_BUILD)/$(TOP) -D quad_report=$(SIGNOFF_OUT)/$(QUAD)_n1
SIGNOFF_ARGS_$(QUAD)_n2 = -D start=$(N2_START_DIR) -D quad=$(N2_BUILD)/$(QUAD)
SIGNOFF_ARGS_$(TOP)_n2  = -D quad=$(N2_BUILD)/$(QUAD) -D quad_views=$(N2_BUILD)/$(QUAD)/views \
                           -D top=$(N2_BUILD)/$(TOP) -D quad_report=$(SIGNOFF_OUT)/$(QUAD)_n2
SIGNOFF_ARGS_$(QUAD)_c1 = -D start=$(C1_START_DIR) -D quad=$(C1_BUILD)/$(QUAD)
SIGNOFF_ARGS_$(TOP)_c1  = -D a0=$(TOP_DIR) -D quad=$(C1_BUILD)/$(QUAD) -D quad_views=$(C1_BUILD)/$(QUAD)/views \
                           -D top=$(C1_BUILD)/$(TOP) -D quad_report=$(SIGNOFF_OUT)/$(QUAD)_c1

# Print each run's verdict, and fail if a run failed
define signoff_verdicts
@status=0; \
for run in $(1); do \
    verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/$$run.log 2>/dev/null | cut -c1-160); \
    if [ "$$(cat $(SIGNOFF_LOGS)/$$run.status 2>/dev/null)" != 0 ]; then status=1; fi; \
    echo "signoff $$run: $${verdict:-no verdict}"; \
done; \
exit $$status
endef

.PHONY: signoff signoff-release signoff-verdicts
signoff: quad-handoff top-handoff b1 c0 n0 n1 n2 c1 signoff/$(TOP).bumps.toml signoff/$(TOP)_n0.bumps.toml \
         signoff/$(TOP)_n1.bumps.toml $(MACRO_LIB)
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.status
	@status=0; configs="$(SIGNOFF_CONFIGS)"; \
	if $(MAKE) --no-print-directory release-check-c0 > $(SIGNOFF_LOGS)/release-check-c0.log 2>&1; then \
	    echo "signoff: C0 equals release 1.1, whose sign-off stands"; \
	else \
	    echo "signoff: C0 differs from release 1.1, so it is signed off again"; \
	    grep -v ': OK$$' $(SIGNOFF_LOGS)/release-check-c0.log; \
	    configs="$(C0_CONFIGS) $$configs"; \
	fi; \
	if $(MAKE) --no-print-directory release-check-n0 > $(SIGNOFF_LOGS)/release-check-n0.log 2>&1; then \
	    echo "signoff: N0 equals release 1.2, whose sign-off stands"; \
	else \
	    echo "signoff: N0 differs from release 1.2, so it is signed off again"; \
	    grep -v ': OK$$' $(SIGNOFF_LOGS)/release-check-n0.log; \
	    configs="$(N0_CONFIGS) $$configs"; \
	fi; \
	if $(MAKE) --no-print-directory release-check-n1 > $(SIGNOFF_LOGS)/release-check-n1.log 2>&1; then \
	    echo "signoff: N1 equals release 1.3, whose sign-off record stands"; \
	else \
	    echo "signoff: N1 differs from release 1.3, so it is signed off again"; \
	    grep -v ': OK$$' $(SIGNOFF_LOGS)/release-check-n1.log; \
	    configs="$(N1_CONFIGS) $$configs"; \
	fi; \
	if $(MAKE) --no-print-directory release-check-n2 > $(SIGNOFF_LOGS)/release-check-n2.log 2>&1; then \
	    echo "signoff: N2 equals release 1.4, whose sign-off record stands"; \
	else \
	    echo "signoff: N2 differs from release 1.4, so it is signed off again"; \
	    grep -v ': OK$$' $(SIGNOFF_LOGS)/release-check-n2.log; \
	    configs="$(N2_CONFIGS) $$configs"; \
	fi; \
	if $(MAKE) --no-print-directory release-check-a0 > $(SIGNOFF_LOGS)/release-check.log 2>&1; then \
	    echo "signoff: A0 and B1 equal release 1.0, whose sign-off stands"; \
	else \
	    echo "signoff: A0 or B1 differs from release 1.0, so both are signed off again"; \
	    grep -v ': OK$$' $(SIGNOFF_LOGS)/release-check.log; \
	    configs="$(RELEASE_CONFIGS) $$configs"; \
	fi; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) SIGNOFF_CONFIGS="$$configs" signoff-runs; \
	$(MAKE) --no-print-directory SIGNOFF_CONFIGS="$$configs" signoff-verdicts || status=1; \
	for checks in $(OWN_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$checks || { echo "signoff: $$checks failed"; status=1; }; \
	done; \
	exit $$status

# Compare A0's and B1's final netlists and DEF with those of release 1.0, C0's
# with those of release 1.1, N0's with release 1.2's, N1's with release 1.3's,
# N2's with release 1.4's and C1's with release 1.5's. The build of each
# release's commit from a clean clone wrote its list with make release-hashes
# or release-hashes-REVISION.
.PHONY: release-check release-check-a0 release-check-c0 release-check-n0 release-check-n1 release-check-n2 \
        release-check-c1 release-hashes release-hashes-c0 release-hashes-n0 release-hashes-n1 release-hashes-n2 \
        release-hashes-c1 signoff-runs
RELEASE_FILES  = $(foreach level,$(QUAD_DIR) $(TOP_DIR) $(B1_QUAD_DIR) $(B1_TOP_DIR),$(level)/final.v $(level)/final.def)
C0_FILES       = $(foreach level,$(C0_BUILD)/$(QUAD) $(C0_BUILD)/$(TOP),$(level)/final.v $(level)/final.def)
N0_FILES       = $(foreach level,$(N0_BUILD)/$(QUAD) $(N0_BUILD)/$(TOP),$(level)/final.v $(level)/final.def)
N1_FILES       = $(foreach level,$(N1_BUILD)/$(QUAD) $(N1_BUILD)/$(TOP),$(level)/final.v $(level)/final.def)
N2_FILES       = $(foreach level,$(N2_BUILD)/$(QUAD) $(N2_BUILD)/$(TOP),$(level)/final.v $(level)/final.def)
C1_FILES       = $(foreach level,$(C1_BUILD)/$(QUAD) $(C1_BUILD)/$(TOP),$(level)/final.v $(level)/final.def)

release-check: release-check-a0 release-check-c0 release-check-n0 release-check-n1 release-check-n2 release-check-c1

release-check-a0:
	sha256sum --check $(RELEASE_HASHES)

release-check-c0:
	sha256sum --check $(C0_HASHES)

release-hashes: quad-handoff top-handoff b1
	sha256sum $(RELEASE_FILES) > $(RELEASE_HASHES)

release-check-n0:
	sha256sum --check $(N0_HASHES)

release-hashes-c0: c0
	sha256sum $(C0_FILES) > $(C0_HASHES)

release-hashes-n0: n0
	sha256sum $(N0_FILES) > $(N0_HASHES)

release-check-n1:
	sha256sum --check $(N1_HASHES)

release-hashes-n1: n1
	sha256sum $(N1_FILES) > $(N1_HASHES)

release-check-n2:
	sha256sum --check $(N2_HASHES)

release-hashes-n2: n2
	sha256sum $(N2_FILES) > $(N2_HASHES)

release-check-c1:
	sha256sum --check $(C1_HASHES)

release-hashes-c1: c1
	sha256sum $(C1_FILES) > $(C1_HASHES)

signoff-runs: $(foreach run,$(SIGNOFF_RUNS),$(SIGNOFF_LOGS)/$(run).status)

signoff-verdicts:
	$(call signoff_verdicts,$(SIGNOFF_RUNS))

# The release runs alone, on the build and reports of an earlier make signoff
signoff-release:
	@rm -f $(SIGNOFF_LOGS)/*-release.status
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_LOGS)/$(config)-release.status)
	$(call signoff_verdicts,$(addsuffix -release,$(SIGNOFF_CONFIGS)))

# One sign-off run: name, configuration, flags, output folder. Its status file
# is written when it ends, pass or fail, so that the others go on.
define signoff_run
$(SIGNOFF_LOGS)/$(1).status:
	@mkdir -p $$(@D)
	@echo "signoff: $(1) started at $$$$(date +%T)"
	@$$(SIGNOFF) run -j $$(SIGNOFF_JOBS) $(3) -D macro_lib=$$(MACRO_LIB) $$(SIGNOFF_ARGS_$(2)) signoff/$(2).toml \
	    --out $(4) > $(SIGNOFF_LOGS)/$(1).log 2>&1 < /dev/null; \
	echo $$$$? > $$@; \
	echo "signoff: $(1) ended at $$$$(date +%T): $$$$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log | cut -c1-160)"
endef
$(foreach config,$(ALL_CONFIGS),$(eval $(call signoff_run,$(config),$(config),$(SIGNOFF_RECORD),$(SIGNOFF_OUT)/$(config))))
$(foreach config,$(ALL_CONFIGS),$(eval $(call signoff_run,$(config)-release,$(config),--release,\
    $(SIGNOFF_OUT)/release/$(config))))

# Each top reads the run of its own quad, its release run too. A release run
# follows the run that records its configuration's figures. Without
# SIGNOFF_RECORD the figures it compares with are the committed ones, so it
# can run beside its configuration's first run, but that puts four top runs
# side by side: in one such run, on 15 cores and 47 GB, the kernel killed two
# of them for memory (the sign-off command held 7.6 and 8.9 GB in each), so
# that needs SIGNOFF_TOP_RUNS=4 and more memory. By default a release run
# follows its configuration's first run, and two tops run at a time.
SIGNOFF_TOP_RUNS ?= 2
$(SIGNOFF_LOGS)/$(TOP).status: $(SIGNOFF_LOGS)/$(QUAD).status
$(SIGNOFF_LOGS)/$(TOP)_b1.status: $(SIGNOFF_LOGS)/$(QUAD)_b1.status
$(SIGNOFF_LOGS)/$(TOP)-release.status: $(SIGNOFF_LOGS)/$(QUAD).status
$(SIGNOFF_LOGS)/$(TOP)_b1-release.status: $(SIGNOFF_LOGS)/$(QUAD)_b1.status
$(SIGNOFF_LOGS)/$(TOP)_c0.status: $(SIGNOFF_LOGS)/$(QUAD)_c0.status
$(SIGNOFF_LOGS)/$(TOP)_c0-release.status: $(SIGNOFF_LOGS)/$(QUAD)_c0.status
$(SIGNOFF_LOGS)/$(TOP)_n0.status: $(SIGNOFF_LOGS)/$(QUAD)_n0.status
$(SIGNOFF_LOGS)/$(TOP)_n0-release.status: $(SIGNOFF_LOGS)/$(QUAD)_n0.status
$(SIGNOFF_LOGS)/$(TOP)_n1.status: $(SIGNOFF_LOGS)/$(QUAD)_n1.status
$(SIGNOFF_LOGS)/$(TOP)_n1-release.status: $(SIGNOFF_LOGS)/$(QUAD)_n1.status
$(SIGNOFF_LOGS)/$(TOP)_n2.status: $(SIGNOFF_LOGS)/$(QUAD)_n2.status
$(SIGNOFF_LOGS)/$(TOP)_n2-release.status: $(SIGNOFF_LOGS)/$(QUAD)_n2.status
$(SIGNOFF_LOGS)/$(TOP)_c1.status: $(SIGNOFF_LOGS)/$(QUAD)_c1.status
$(SIGNOFF_LOGS)/$(TOP)_c1-release.status: $(SIGNOFF_LOGS)/$(QUAD)_c1.status
ifneq ($(strip $(SIGNOFF_RECORD))$(filter-out 4,$(SIGNOFF_TOP_RUNS)),)
$(foreach config,$(ALL_CONFIGS),$(eval $(SIGNOFF_LOGS)/$(config)-release.status: $(SIGNOFF_LOGS)/$(config).status))
endif

# The own checks of B1 on its final databases: the scan shift, flat timing,
# the spare cells that the changes left free, with A0's bars, and the
# four-state check of the patched RTL. Their rows in signoff/pending start
# with b1_.
OWN_CHECKS_B1 := scan-shift flat-timing spare-cells four-state
FOUR_STATE_RTL ?= rtl

.PHONY: own-checks-b1
own-checks-b1: b1-source
	@echo "own checks of B1"
	$(MAKE) --no-print-directory own-checks BUILD=$(B1_BUILD) OWN_OUT=$(BUILD)/own-checks-b1 \
	    OWN_CHECKS="$(OWN_CHECKS_B1)" FOUR_STATE_RTL=$(B1_SOURCE)/rtl OWN_KEY_PREFIX=b1_ SPARE_ARGS=--left

# Own target checks
#
# The project's own checks of what sign-off does not measure, on the final
# databases of both levels. Each check reads what the flow left and runs no
# stage. own-checks prints a verdict for each and fails while a check fails
# without a row in signoff/pending, or passes and still has one. A check that
# fails with its row (OWN_KEY_PREFIX and the check's name, dashes as
# underscores) is open, as in sign-off.

OWN_OUT     ?= $(BUILD)/own-checks
OWN_CHECKS  := scan-shift flat-timing slvt-share spare-cells b1-reserve strip-congestion four-state
TT_LIBS     := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                 $(firstword $(sort $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))))
OWN_TIMEOUT := timeout 1800
OWN_KEY_PREFIX ?=
SPARE_ARGS  ?=
QUAD_BLOCK  := $(QUAD) $(QUAD_DIR)/final.v $(QUAD_DIR)/final.spef $(QUAD_SDC)
TIMING_ENV   = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(LEVEL_SDC_$(1)) NETLIST=$(BUILD)/$(1)/final.v SPEF=$(BUILD)/$(1)/final.spef

.PHONY: xbar-paths own-checks $(addprefix own-,$(OWN_CHECKS)) own-scan-shift-quad own-scan-shift-top own-flat-timing-quad \
        own-spare-cells-quad own-spare-cells-top own-floorplan-top

own-checks:
	@mkdir -p $(OWN_OUT)/logs
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    key=$(OWN_KEY_PREFIX)$${check//-/_}; \
	    echo "own: $$check started at $$(date +%T)"; \
	    if $(MAKE) --no-print-directory -k own-$$check > $(OWN_OUT)/logs/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	    grep -E 'PASS|FAIL' $(OWN_OUT)/logs/$$check.log | tail -n 12; \
	    if [ $$verdict = PASS ] && grep -q "^$$key " signoff/pending; then \
	        echo "own FAIL $$check: it passes, so its row in signoff/pending must go"; failed=1; \
	    elif [ $$verdict = PASS ]; then \
	        echo "own PASS $$check"; \
	    elif grep -q "^$$key " signoff/pending; then \
	        echo "own OPEN $$check: it fails and is listed in signoff/pending as $$key"; \
	    else \
	        echo "own FAIL $$check (log in $(OWN_OUT)/logs/$$check.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Four-state reset check of the top's RTL, which the layout does not change
# but which belongs to every sign-off run
own-four-state:
	SIM=$(SIM) RTL_DIR=$(FOUR_STATE_RTL) BUILD_DIR=$(OWN_OUT)/four_state tools/four_state.sh

# Scan shift through every chain of each level's final netlist, the top with
# the quads' netlists below it. The cells are modelled from their Liberty. The
# shift runs even where the trace finds a fault, so that both are reported.
$(OWN_OUT)/scan/cells.v: $(TT_LIBS)
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

SCAN_MODELS = $(OWN_OUT)/scan/cells.v $(OWN_OUT)/scan/$(1)/stubs.v tb/models/ICGx1_ASAP7_75t_R.v rtl/models/fakeregfile_64x64.v

own-scan-shift: own-scan-shift-quad own-scan-shift-top

own-scan-shift-quad: $(OWN_OUT)/scan/cells.v
	@mkdir -p $(OWN_OUT)/scan/$(QUAD)
	@rm -f $(OWN_OUT)/scan/$(QUAD)/chains.txt
	@status=0; \
	python3 -B scripts/scan_chains.py --netlist $(QUAD_DIR)/final.v --top $(QUAD) --clocks core_clk,rx_clk \
	    --chains $(OWN_OUT)/scan/$(QUAD)/chains.txt --stubs $(OWN_OUT)/scan/$(QUAD)/stubs.v || status=1; \
	SIM=$(SIM) SCAN_BENCH=tests/scan/$(QUAD)_scan_tb.sv SCAN_TOP=$(QUAD)_scan_tb SCAN_CHAINS=$(OWN_OUT)/scan/$(QUAD)/chains.txt \
	    SCAN_DIR=$(OWN_OUT)/scan/$(QUAD) SCAN_MODELS="$(call SCAN_MODELS,$(QUAD)) $(QUAD_DIR)/final.v" \
	    tools/scan_shift.sh || status=1; \
	exit $$status

own-scan-shift-top: $(OWN_OUT)/scan/cells.v
	@mkdir -p $(OWN_OUT)/scan/$(TOP)
	@rm -f $(OWN_OUT)/scan/$(TOP)/chains.txt
	@status=0; \
	python3 -B scripts/scan_chains.py --netlist $(TOP_DIR)/final.v --top $(TOP) --block $(QUAD_DIR)/final.v \
	    --clocks core_clk,rxclk_q0,rxclk_q1,rxclk_q2,rxclk_q3 \
	    --chains $(OWN_OUT)/scan/$(TOP)/chains.txt --stubs $(OWN_OUT)/scan/$(TOP)/stubs.v || status=1; \
	SIM=$(SIM) SCAN_BENCH=tests/scan/$(TOP)_scan_tb.sv SCAN_TOP=$(TOP)_scan_tb SCAN_CHAINS=$(OWN_OUT)/scan/$(TOP)/chains.txt \
	    SCAN_DIR=$(OWN_OUT)/scan/$(TOP) SCAN_MODELS="$(call SCAN_MODELS,$(TOP)) $(QUAD_DIR)/final.v $(TOP_DIR)/final.v" \
	    tools/scan_shift.sh || status=1; \
	exit $$status

# Flat timing of the top with the quads' own netlists and wires, one session
# a corner. The quad alone runs the same script without blocks.
own-flat-timing:
	@mkdir -p $(OWN_OUT)/flat
	@status=0; for corner in SS FF; do \
	    $(call TIMING_ENV,$(TOP)) LEVEL=$(TOP) BLOCKS="$(QUAD_BLOCK)" CORNER=$$corner OUT_DIR=$(OWN_OUT)/flat/$(TOP) \
	    $(OWN_TIMEOUT) $(PNR_RUN) -log $(OWN_OUT)/flat/$(TOP)-$$corner.log scripts/flat_timing.tcl || status=1; \
	done; exit $$status

own-flat-timing-quad:
	@mkdir -p $(OWN_OUT)/flat
	@status=0; for corner in SS FF; do \
	    $(call TIMING_ENV,$(QUAD)) LEVEL=$(QUAD) CORNER=$$corner OUT_DIR=$(OWN_OUT)/flat/$(QUAD) \
	    $(OWN_TIMEOUT) $(PNR_RUN) -log $(OWN_OUT)/flat/$(QUAD)-$$corner.log scripts/flat_timing.tcl || status=1; \
	done; exit $$status

# Threshold mix and spare cells of each level
own-slvt-share:
	python3 -B scripts/slvt_share.py --def $(QUAD_DIR)/final.def --copies 4 --def $(TOP_DIR)/final.def --copies 1 \
	    $(addprefix --lef ,$(CELL_LEFS) $(QUAD_DIR)/views/$(QUAD).lef)

own-spare-cells: own-spare-cells-quad own-spare-cells-top

own-spare-cells-quad:
	python3 -B scripts/spare_cells.py $(SPARE_ARGS) --def $(QUAD_DIR)/final.def --netlist $(QUAD_DIR)/final.v $(addprefix --lef ,$(CELL_LEFS))

own-spare-cells-top:
	python3 -B scripts/spare_cells.py $(SPARE_ARGS) --def $(TOP_DIR)/final.def --netlist $(TOP_DIR)/final.v --block $(QUAD_DIR)/final.v \
	    $(addprefix --lef ,$(CELL_LEFS) $(QUAD_DIR)/views/$(QUAD).lef)

# Setup reserve of the first respin change, at the slow corner in the quad
own-b1-reserve:
	@mkdir -p $(OWN_OUT)/b1_reserve
	$(call TIMING_ENV,$(QUAD)) LEVEL=$(QUAD) CORNER=SS OUT_DIR=$(OWN_OUT)/b1_reserve \
	    $(OWN_TIMEOUT) $(PNR_RUN) -log $(OWN_OUT)/b1_reserve/b1_reserve.log scripts/b1_reserve.tcl

# Overflow of a global route of the top's placement at the full track count.
# STRIP_STAGE_DIR holds the placement to route as grt.odb.
STRIP_STAGE_DIR ?= $(TOP_DIR)

own-strip-congestion:
	@mkdir -p $(OWN_OUT)/strip
	rm -f $(OWN_OUT)/strip/congestion.rpt $(OWN_OUT)/strip/routed
	LEVEL=$(TOP) BUILD_DIR=$(STRIP_STAGE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DONT_TOUCH="$(DONT_TOUCH)" \
	    SDC=$(TOP_SDC) QUAD_DIR=$(QUAD_DIR)/views OUT_DIR=$(OWN_OUT)/strip \
	    $(OWN_TIMEOUT) $(PNR_RUN) -log $(OWN_OUT)/strip/strip_route.log scripts/strip_route.tcl
	python3 -B scripts/strip_congestion.py --report $(OWN_OUT)/strip/congestion.rpt --before $(STRIP_STAGE_DIR)/grt.odb \
	    --after $(OWN_OUT)/strip/routed

# Setup slack from each quad's gathered word to the crossbar register at the
# strip's centre, at placement unless XBAR_STAGE names another stage
XBAR_STAGE ?= place
xbar-paths:
	$(call STAGE_ENV,$(TOP)) SDC=$(TOP_SDC) QUAD_DIR=$(QUAD_DIR) STAGE=$(XBAR_STAGE) \
	    $(PNR_RUN) -log $(TOP_DIR)/xbar_paths.log scripts/xbar_paths.tcl

# Floorplan and scan targets of the top's final layout, with the lane slots
# of the stepping's settings where it has them
own-floorplan-top:
	LEVEL=$(TOP) STEPPING=$(STEPPING) DEF=$(TOP_DIR)/final.def PLATFORM_DIR=$(PLATFORM_DIR) QUAD_DIR=$(QUAD_DIR)/views \
	    $(OWN_TIMEOUT) $(PNR_RUN) scripts/check_floorplan.tcl

# B1 respin: patched sources, metal-only ECO stages and their sign-off
include eco/b1.mk

# C0 stepping: B1 with the power changes, built beside A0 and B1
include eco/c0.mk
include eco/c0-equiv.mk
include flow/n0.mk
include eco/n1.mk
include eco/n2.mk
include eco/c1.mk
include flow/n1.mk
include flow/n2.mk
include flow/c1.mk
include flow/n1-checks.mk
include flow/n2-checks.mk
include flow/c1-checks.mk
include tests/lockstep/lockstep.mk
include tests/mutants/proofs.mk
include tests/n1/n1.mk
include tests/n2/n2.mk

# Hand-off views of A0, B1, C0, N0, N1, N2 and C1, each revision into a folder of its own
include flow/handoff.mk

handoff: quad-handoff top-handoff b1 c0 n0 n1 n2 c1
	$(MAKE) --no-print-directory handoff-views HANDOFF_REV=A0
	$(MAKE) --no-print-directory handoff-views HANDOFF_REV=B1 HANDOFF_BUILD=$(B1_BUILD)
	$(MAKE) --no-print-directory handoff-views HANDOFF_REV=C0 HANDOFF_BUILD=$(C0_BUILD)
	$(MAKE) --no-print-directory handoff-views HANDOFF_REV=N0 HANDOFF_BUILD=$(N0_BUILD)
	$(MAKE) --no-print-directory handoff-views HANDOFF_REV=N1 HANDOFF_BUILD=$(N1_BUILD)
	$(MAKE) --no-print-directory handoff-views HANDOFF_REV=N2 HANDOFF_BUILD=$(N2_BUILD)
	$(MAKE) --no-print-directory handoff-views HANDOFF_REV=C1 HANDOFF_BUILD=$(C1_BUILD)
