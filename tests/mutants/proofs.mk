# Formal proofs of the equivalent mutants of C0

# Each proof runs the model checker on C0's sources from make c0-source. The
# lane proof takes about six minutes and the others under a minute.
MUTANT_PROOFS        := front-tags read-rule lane mutant-01 mutant-01-exact mutant-96 mutant-98
MUTANT_PROOF_CHECKS  := front-tags-planted read-rule-planted lane-planted read-planted \
                        mutant-01-unassumed mutant-01-exact-unassumed mutant-96-unassumed mutant-98-caught
MUTANT_PROOF_DIR     ?= $(BUILD)/mutant-proofs
MUTANT_PROOF_SOURCE  ?= $(C0_SOURCE)
MUTANT_PROOF_ENV      = MUTANT_C0_SOURCE=$(MUTANT_PROOF_SOURCE) MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR)

.PHONY: mutant-proofs mutant-proofs-planted

# Pass only when every proof closes. A counterexample, a timeout or a run
# that cannot start fails the target.
mutant-proofs: c0-source
	@failed=""; \
	for proof in $(MUTANT_PROOFS); do \
	    $(MUTANT_PROOF_ENV) tests/mutants/prove/run_proof.sh $$proof || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: FAIL, not proved:$$failed"; exit 1; fi; \
	echo "mutant-proofs: PASS, $(words $(MUTANT_PROOFS)) of $(words $(MUTANT_PROOFS)) proved"

# Run each proof on a bad input, which must end with a counterexample
mutant-proofs-planted: c0-source
	@missed=""; \
	for check in $(MUTANT_PROOF_CHECKS); do \
	    $(MUTANT_PROOF_ENV) tests/mutants/prove/run_proof.sh $$check; \
	    [ $$? -eq 1 ] || missed="$$missed $$check"; \
	done; \
	if [ -n "$$missed" ]; then echo "mutant-proofs-planted: FAIL, no counterexample from:$$missed"; exit 1; fi; \
	echo "mutant-proofs-planted: PASS, $(words $(MUTANT_PROOF_CHECKS)) of $(words $(MUTANT_PROOF_CHECKS)) bad inputs ended with a counterexample"
