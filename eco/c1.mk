# C1 stepping sources

# C1 is C0 with N2's two quad mends: the receive domain leaves reset only after
# the quad's core side, and a two-byte training-set match outside a training
# group neither makes nor moves a flit boundary. Its sources are C0's with the
# N2 RTL patch on top, and its bench patch adds the runs of both faults to
# C0's bench.
C1_DIR      := build/c1
C1_SOURCE   := $(C1_DIR)/source
C1_PATCHES  := $(C0_PATCHES) eco/n2-rtl.patch $(wildcard eco/c1-bench.patch)

.PHONY: c1-source c1-synth

c1-source: $(C1_DIR)/source.done

# Hash the file names as well, so that a new or removed file or patch rebuilds
$(C1_DIR)/source.sha: $(C0_A0_FILES) $(C1_PATCHES) eco/c1.mk FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(C0_A0_FILES) $(C1_PATCHES)'; cat $(filter-out FORCE,$^); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "c1: sources changed"; fi

# Patch a fresh copy and move it in place only when every patch applies without fuzz
$(C1_DIR)/source.done: $(C1_DIR)/source.sha
	@rm -rf $(C1_SOURCE) $(C1_SOURCE).new $@
	@mkdir -p $(C1_SOURCE).new
	cp -R rtl model tb tests $(C1_SOURCE).new/
	@for patch_file in $(C1_PATCHES); do \
	    echo "c1: applying $$patch_file"; \
	    patch -d $(C1_SOURCE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	        --reject-file=- < $$patch_file || { echo "c1: $$patch_file does not apply" >&2; exit 1; }; \
	done
	@mv $(C1_SOURCE).new $(C1_SOURCE)
	@touch $@
	@echo "c1: sources ready in $(C1_SOURCE)"

# Synthesis of the patched RTL with C0's settings, which the ECO compares
# with C0's and the equivalence checks compare with the ECO's netlist
C1_BUILD    := $(BUILD)/c1
C1_QUAD_RTL := $(call c0_files,designs/$(QUAD)_c1.json)
C1_MAKE      = $(MAKE) --no-print-directory BUILD=$(C1_BUILD) STEPPING=c0 \
               QUAD_RTL="$(C1_QUAD_RTL)"

c1-synth: c1-source
	$(C1_MAKE) quad-synth
