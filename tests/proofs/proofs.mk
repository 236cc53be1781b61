# Unit proofs that mutants 15, 30, 101 and 105 of the mutant check cannot change an output
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PROOFS_DIR := build/proofs
PROOFS_JOBS := 4

.PHONY: mutant-proofs
mutant-proofs:
	@if [ -L build ]; then mkdir -p "$$(readlink -f build)"; fi
	rm -rf $(PROOFS_DIR)/src
	python3 tests/proofs/derive.py rtl $(PROOFS_DIR)/src
	python3 tests/proofs/run.py $(PROOFS_JOBS)
