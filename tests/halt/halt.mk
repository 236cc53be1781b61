# Halt on error testbench: its runs on the RTL of design.json, and on copies with a broken halt

HALT_TOP := amber_ofu_halt_tb
HALT_TESTS := ctrl_while_error clear_before_disable reset_in_halt rearm_after_window
HALT_DIR := build/halt
HALT_BAD_DIR := build/halt_bad
HALT_BAD_PATCH := tests/cases/halt_first_beat.patch
HALT_FLAG_DIR := build/halt_flag_kept
HALT_FLAG_PATCH := tests/cases/halt_flag_kept.patch
HALT_OVERRIDE_DIR := build/halt_override
HALT_OVERRIDE_PATCH := tests/cases/halt_override_before_write.patch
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

# The runs on a patched copy of the RTL, each of which must fail with the given message
# $(1): folder, $(2): patch, $(3): tests, $(4): message (grep pattern), $(5): the broken copy
define halt_case
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(HALT_RTL_FILES) $(1)/rtl/
	patch -d $(1) -p1 --forward --no-backup-if-mismatch < $(2)
	$(call halt_file_list,$(1),$(addprefix $(1)/,$(HALT_RTL_FILES)))
	status=0; \
	for test in $(3); do \
	  $(call halt_run,$(1),$$test); \
	  if [ "$$(cat $(1)/$$test.status)" != 0 ] && grep -q '^BENCH FAIL' $(1)/$$test.log \
	    && grep -q '$(4)' $(1)/$$test.log; then \
	    grep -m1 '$(4)' $(1)/$$test.log; \
	    echo "halt bench case, $$test: failed as it must"; \
	  else \
	    tail -20 $(1)/$$test.log; echo "halt bench case, $$test: did not fail as it must on $(5)"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

.PHONY: halt-bench halt-bench-case halt-bench-flag-case halt-bench-override-case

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

# Every run must fail on a flag that lasts one cycle, with a first beat taken or offered while first beats are held.
halt-bench-case:
	$(call halt_case,$(HALT_BAD_DIR),$(HALT_BAD_PATCH),$(HALT_TESTS),ERROR .* while first beats are held,a loader that lets a first beat through)

# The flag that only ENABLE low clears: after CTRL = 1 between a drop and ENABLE low, then ERROR cleared and
# CTRL = 3, the next tile must stay out. Only clear_before_disable writes CTRL = 1 in that window.
halt-bench-flag-case:
	$(call halt_case,$(HALT_FLAG_DIR),$(HALT_FLAG_PATCH),clear_before_disable,ERROR .*first beat not taken .* after ERROR cleared and ENABLE set,a loader that keeps its halt flag with HALT_ON_ERROR clear)

# The override that reads HALT_ON_ERROR as before a write: CTRL = 3 written with ERROR set after CTRL = 1
# between a drop and ERROR sets ENABLE for one clk_ctrl cycle, and the interface rule must catch the
# first beat that it lets through.
halt-bench-override-case:
	$(call halt_case,$(HALT_OVERRIDE_DIR),$(HALT_OVERRIDE_PATCH),rearm_after_window,ERROR interface rule: first beat taken with HALT_ON_ERROR set,an ENABLE override that reads HALT_ON_ERROR as before a write)
