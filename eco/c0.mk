# C0 stepping sources

# C0 is B1's RTL with the power changes of the C0 patch, and runs B1's bench.
C0_DIR       := build/c0
C0_SOURCE    := $(C0_DIR)/source
C0_PATCHES   := eco/b1-rtl.patch eco/b1-bench.patch $(wildcard eco/c0-rtl.patch)
C0_A0_FILES  := $(sort $(shell find rtl model tb tests -type f))

.PHONY: c0-source

c0-source: $(C0_DIR)/source.done

# Hash the file names as well, so that a new or removed file or patch rebuilds
$(C0_DIR)/source.sha: $(C0_A0_FILES) $(C0_PATCHES) eco/c0.mk FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(C0_A0_FILES) $(C0_PATCHES)'; cat $(filter-out FORCE,$^); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "c0: sources changed"; fi

# Patch a fresh copy and move it in place only when every patch applies without fuzz
$(C0_DIR)/source.done: $(C0_DIR)/source.sha
	@rm -rf $(C0_SOURCE) $(C0_SOURCE).new $@
	@mkdir -p $(C0_SOURCE).new
	cp -R rtl model tb tests $(C0_SOURCE).new/
	@for patch_file in $(C0_PATCHES); do \
	    echo "c0: applying $$patch_file"; \
	    patch -d $(C0_SOURCE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	        --reject-file=- < $$patch_file || { echo "c0: $$patch_file does not apply" >&2; exit 1; }; \
	done
	@mv $(C0_SOURCE).new $(C0_SOURCE)
	@touch $@
	@echo "c0: sources ready in $(C0_SOURCE)"

# C0 layout
#
# C0 runs the whole flow from synthesis, with the same scripts as A0 and the
# settings of flow/LEVEL/c0.tcl on top, into a build folder of its own.
C0_BUILD    := $(BUILD)/c0
c0_files     = $(filter-out %/rtl/models/% %/tb/%,$(call design_files,$(1)))
C0_QUAD_RTL := $(call c0_files,designs/$(QUAD)_c0.json)
C0_TOP_RTL  := $(call c0_files,designs/$(TOP)_c0.json)
C0_MAKE      = $(MAKE) --no-print-directory BUILD=$(C0_BUILD) STEPPING=c0 \
               QUAD_RTL="$(C0_QUAD_RTL)" TOP_RTL="$(C0_TOP_RTL)"

.PHONY: c0 c0-quad c0-top c0-place

# Placement of both levels, where each logic idea is judged
c0-place: c0-source
	$(C0_MAKE) quad-place quad-views
	$(C0_MAKE) top-place

c0-quad: c0-source
	$(C0_MAKE) quad-handoff

c0-top: c0-quad
	$(C0_MAKE) top-handoff

c0: c0-top

# Own checks of C0 on its final databases, every check of A0's with the spare
# rule of C0, under which any one spare flop may be taken. Their rows in
# signoff/pending start with c0_.
OWN_CHECKS_C0 := scan-shift flat-timing slvt-share spare-cells b1-reserve strip-congestion four-state

.PHONY: own-checks-c0
own-checks-c0: c0-source
	@echo "own checks of C0"
	$(MAKE) --no-print-directory own-checks BUILD=$(C0_BUILD) OWN_OUT=$(BUILD)/own-checks-c0 \
	    OWN_CHECKS="$(OWN_CHECKS_C0)" FOUR_STATE_RTL=$(C0_SOURCE)/rtl OWN_KEY_PREFIX=c0_ SPARE_ARGS=--any-flop-taken

# Workload power of both levels at one stage, to judge a power idea before
# routing: make stage-power BUILD=build/c0 POWER_STAGE=place. The activity
# is that of a sign-off run's workload, release 1.0's A0 by default, taken at
# ports, registers and block pins.
POWER_STAGE    ?= cts
POWER_ACTIVITY ?= build/signoff
POWER_OUT      ?= $(BUILD)/power

.PHONY: stage-power
stage-power:
	@mkdir -p $(POWER_OUT)
	$(call STAGE_ENV,$(QUAD)) SDC=$(QUAD_SDC) STAGE=$(POWER_STAGE) \
	    ACTIVITY=$(POWER_ACTIVITY)/$(QUAD)/activity/activity.tcl OUT_DIR=$(POWER_OUT)/$(QUAD)-$(POWER_STAGE) \
	    $(PNR_RUN) -log $(POWER_OUT)/$(QUAD)-$(POWER_STAGE).log scripts/stage_power.tcl
	$(call STAGE_ENV,$(TOP)) SDC=$(TOP_SDC) STAGE=$(POWER_STAGE) QUAD_DIR=$(QUAD_DIR)/views \
	    ACTIVITY=$(POWER_ACTIVITY)/$(TOP)/activity/activity.tcl OUT_DIR=$(POWER_OUT)/$(TOP)-$(POWER_STAGE) \
	    $(PNR_RUN) -log $(POWER_OUT)/$(TOP)-$(POWER_STAGE).log scripts/stage_power.tcl
	python3 -B scripts/power_units.py --level $(QUAD) --instances $(POWER_OUT)/$(QUAD)-$(POWER_STAGE)/instances.tsv \
	    --netlist $(POWER_OUT)/$(QUAD)-$(POWER_STAGE)/netlist.v --def $(QUAD_DIR)/$(POWER_STAGE).def
	python3 -B scripts/power_units.py --level $(TOP) --instances $(POWER_OUT)/$(TOP)-$(POWER_STAGE)/instances.tsv \
	    --netlist $(POWER_OUT)/$(TOP)-$(POWER_STAGE)/netlist.v --def $(TOP_DIR)/$(POWER_STAGE).def \
	    --lef $(QUAD_DIR)/views/$(QUAD).lef
