# N2 revision sources

# N2 is N1 with two mends in the quad: the receive domain leaves reset only
# after the quad's core side, and a two-byte training-set match outside a
# training group neither makes nor moves a flit boundary. Its sources are N1's
# with the N2 patches on top, and its bench patch adds the runs of both faults.
N2_DIR      := build/n2
N2_SOURCE   := $(N2_DIR)/source
N2_PATCHES  := $(N1_PATCHES) eco/n2-rtl.patch $(wildcard eco/n2-bench.patch)

.PHONY: n2-source n2-synth

n2-source: $(N2_DIR)/source.done

# Hash the file names as well, so that a new or removed file or patch rebuilds
$(N2_DIR)/source.sha: $(C0_A0_FILES) $(N2_PATCHES) eco/n2.mk FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(C0_A0_FILES) $(N2_PATCHES)'; cat $(filter-out FORCE,$^); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "n2: sources changed"; fi

# Patch a fresh copy and move it in place only when every patch applies without fuzz
$(N2_DIR)/source.done: $(N2_DIR)/source.sha
	@rm -rf $(N2_SOURCE) $(N2_SOURCE).new $@
	@mkdir -p $(N2_SOURCE).new
	cp -R rtl model tb tests $(N2_SOURCE).new/
	@for patch_file in $(N2_PATCHES); do \
	    echo "n2: applying $$patch_file"; \
	    patch -d $(N2_SOURCE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	        --reject-file=- < $$patch_file || { echo "n2: $$patch_file does not apply" >&2; exit 1; }; \
	done
	@mv $(N2_SOURCE).new $(N2_SOURCE)
	@touch $@
	@echo "n2: sources ready in $(N2_SOURCE)"

# Synthesis of the patched RTL with N0's settings, which the ECO compares
# with N1's and the equivalence checks compare with the ECO's netlist
N2_BUILD    := $(BUILD)/n2
N2_QUAD_RTL := $(call n1_files,designs/$(QUAD)_n2.json)
N2_MAKE      = $(MAKE) --no-print-directory BUILD=$(N2_BUILD) STEPPING=n0 \
               QUAD_RTL="$(N2_QUAD_RTL)"

n2-synth: n2-source
	$(N2_MAKE) quad-synth
