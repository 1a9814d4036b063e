# MUTANT PROOFS
# Each survivor's miter runs into build/mutant_proofs/, one sby process at a time.
.PHONY: mutant-proofs

mutant-proofs:
	bash tests/formal/mutants/run_proofs.sh
