# Halt on error testbench: its three runs on the RTL of design.json, and on a copy with a first beat let through

HALT_TOP := amber_ofu_halt_tb
HALT_TESTS := ctrl_while_error clear_before_disable reset_in_halt
HALT_DIR := build/halt
HALT_BAD_DIR := build/halt_bad
HALT_BAD_PATCH := tests/cases/halt_first_beat.patch
HALT_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# $(1): folder, $(2): RTL files
define halt_file_list
	@if [ -L build ]; then mkdir -p "$$(readlink -f build)"; fi
	mkdir -p $(1)
	test -n "$(strip $(2))"
	{ printf '%s\n' $(wildcard sim/*.sv) $(2); grep -v '^//' tests/halt/bench.f; } > $(1)/files.f
endef

# $(1): folder, $(2): test; the log's status is left in $(1)/$(2).status
define halt_run
	{ $(call run_simulation,$(1)/files.f,$(HALT_TOP),1ns/1ps,+test=$(2)) > $(1)/$(2).log 2>&1 \
	  && echo 0 || echo $$?; } > $(1)/$(2).status
endef

.PHONY: halt-bench halt-bench-case

halt-bench:
	$(call halt_file_list,$(HALT_DIR),$(HALT_RTL_FILES))
	status=0; \
	for test in $(HALT_TESTS); do \
	  $(call halt_run,$(HALT_DIR),$$test); \
	  if [ "$$(cat $(HALT_DIR)/$$test.status)" = 0 ] && tail -1 $(HALT_DIR)/$$test.log | grep -qx 'BENCH PASS'; then \
	    echo "halt bench, $$test: BENCH PASS"; \
	  else \
	    tail -20 $(HALT_DIR)/$$test.log; echo "halt bench, $$test: failed"; status=1; \
	  fi; \
	done; \
	exit $$status

# Every run must fail on the copy, with a first beat taken or offered while first beats are held.
halt-bench-case:
	rm -rf $(HALT_BAD_DIR)
	mkdir -p $(HALT_BAD_DIR)/rtl
	cp $(HALT_RTL_FILES) $(HALT_BAD_DIR)/rtl/
	patch -d $(HALT_BAD_DIR) -p1 --forward --no-backup-if-mismatch < $(HALT_BAD_PATCH)
	$(call halt_file_list,$(HALT_BAD_DIR),$(addprefix $(HALT_BAD_DIR)/,$(HALT_RTL_FILES)))
	status=0; \
	for test in $(HALT_TESTS); do \
	  $(call halt_run,$(HALT_BAD_DIR),$$test); \
	  if [ "$$(cat $(HALT_BAD_DIR)/$$test.status)" != 0 ] && grep -q '^BENCH FAIL' $(HALT_BAD_DIR)/$$test.log \
	    && grep -q 'ERROR .* while first beats are held' $(HALT_BAD_DIR)/$$test.log; then \
	    grep -m1 'ERROR .* while first beats are held' $(HALT_BAD_DIR)/$$test.log; \
	    echo "halt bench case, $$test: failed as it must"; \
	  else \
	    tail -20 $(HALT_BAD_DIR)/$$test.log; echo "halt bench case, $$test: passed a loader that lets a first beat through"; status=1; \
	  fi; \
	done; \
	exit $$status
