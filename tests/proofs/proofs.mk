# Unit proofs: mutants 15, 30, 101, 105 and 112 of the mutant check cannot change an output, and the memory clock
# gates clock each macro in exactly the cycles that sample its chip enable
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

# Memory clock gate proofs on both wrappers, and their refutation on a copy with the gate enable a cycle late
GATE_PROOFS_DIR := build/gate_proofs
GATE_LATE_PATCH := tests/cases/memory_gate_late.patch

.PHONY: gate-proofs
gate-proofs:
	@if [ -L build ]; then mkdir -p "$$(readlink -f build)"; fi
	rm -rf $(GATE_PROOFS_DIR)/late
	mkdir -p $(GATE_PROOFS_DIR)/late/rtl
	cp rtl/ofu_sram_256x128.sv $(GATE_PROOFS_DIR)/late/rtl/
	patch -d $(GATE_PROOFS_DIR)/late -p1 --forward --no-backup-if-mismatch < $(GATE_LATE_PATCH)
	python3 tests/proofs/gate_run.py
