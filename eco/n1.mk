# N1 revision sources

# N1 is N0 with the SKP drop threshold in a configuration register. Its sources
# are C0's with the N1 patches on top, and its bench patch adds the register's
# runs to copies of the locked bench and model.
N1_DIR      := build/n1
N1_SOURCE   := $(N1_DIR)/source
N1_PATCHES  := $(C0_PATCHES) eco/n1-rtl.patch $(wildcard eco/n1-bench.patch)

.PHONY: n1-source

n1-source: $(N1_DIR)/source.done

# Hash the file names as well, so that a new or removed file or patch rebuilds
$(N1_DIR)/source.sha: $(C0_A0_FILES) $(N1_PATCHES) eco/n1.mk FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(C0_A0_FILES) $(N1_PATCHES)'; cat $(filter-out FORCE,$^); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "n1: sources changed"; fi

# Patch a fresh copy and move it in place only when every patch applies without fuzz
$(N1_DIR)/source.done: $(N1_DIR)/source.sha
	@rm -rf $(N1_SOURCE) $(N1_SOURCE).new $@
	@mkdir -p $(N1_SOURCE).new
	cp -R rtl model tb tests $(N1_SOURCE).new/
	@for patch_file in $(N1_PATCHES); do \
	    echo "n1: applying $$patch_file"; \
	    patch -d $(N1_SOURCE).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	        --reject-file=- < $$patch_file || { echo "n1: $$patch_file does not apply" >&2; exit 1; }; \
	done
	@mv $(N1_SOURCE).new $(N1_SOURCE)
	@touch $@
	@echo "n1: sources ready in $(N1_SOURCE)"

# Synthesis of the patched RTL with N0's settings, which the equivalence
# checks compare with the ECO's netlists
N1_BUILD    := $(BUILD)/n1
n1_files     = $(filter-out %/rtl/models/% %/tb/%,$(call design_files,$(1)))
N1_QUAD_RTL := $(call n1_files,designs/$(QUAD)_n1.json)
N1_TOP_RTL  := $(call n1_files,designs/$(TOP)_n1.json)
N1_MAKE      = $(MAKE) --no-print-directory BUILD=$(N1_BUILD) STEPPING=n0 \
               QUAD_RTL="$(N1_QUAD_RTL)" TOP_RTL="$(N1_TOP_RTL)"

.PHONY: n1-synth

n1-synth: n1-source
	$(N1_MAKE) quad-synth top-synth
