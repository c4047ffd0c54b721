# ==========================================================================
# mutant_proofs.mk    Equivalence proofs of surviving mutants
# ==========================================================================
#
#   make mutant_proofs

.PHONY: mutant_proofs

# Entries that must pass or fail gate the target, open ones are reported
mutant_proofs:
	PROOF_OUT=build/proofs PROOF_JOBS=4 scripts/mutant_proofs/run.sh
