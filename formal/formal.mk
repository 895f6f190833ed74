# Proofs for the surviving mutants

FORMAL_OUT ?= build/formal

.PHONY: mutant-proof

# Prove both sides of the harvest port at COALESCE_DEPTH 2 and the commit
# tracker's free slots, and run the fault cases. It takes about seven
# minutes, so CI leaves it out.
mutant-proof:
	python3 formal/run_proofs.py $(FORMAL_OUT)
