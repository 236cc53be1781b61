# Loader assertions from a random start state: quiet before the first reset, each firing after it on a broken copy

LOADER_DIR := build/loader_checks
LOADER_TOP := ofu_loader_checks_tb
LOADER_BENCH := tests/loader/ofu_loader_checks_tb.sv
LOADER_SEEDS := 1 2 3 4 5 6 7 8
LOADER_GRANT := ofu_loader: bank write granted with nothing pending
LOADER_OVERFLOW := ofu_loader: pair queue overflow
LOADER_HIGH := ofu_loader: current beat while its previous high word is pending

# $(1): folder, $(2): RTL files, $(3): bench
define loader_copy
	mkdir -p $(1)
	printf '%s\n' $(wildcard sim/*.sv) $(2) $(3) > $(1)/files.f
endef

# $(1): folder, $(2): RTL patch
define loader_patched_copy
	mkdir -p $(1)/rtl
	cp $(RTL_FILES) $(1)/rtl/
	patch -d $(1) -p1 --forward --no-backup-if-mismatch < $(2)
	$(call loader_copy,$(1),$(addprefix $(1)/,$(RTL_FILES)),$(LOADER_BENCH))
endef

# $(1): folder, $(2): test, $(3): seed, $(4): what the run must show (quiet, early or a message)
define loader_run
	{ $(call run_simulation,$(1)/files.f,$(LOADER_TOP),1ns/1ps,+test=$(2) $(call simulation_random_start,$(3),$(TOP))) \
	  > $(1)/$(2)_$(3).log 2>&1 && echo 0 || echo $$?; } > $(1)/$(2)_$(3).status; \
	python3 tests/loader/check_run.py $(1)/$(2)_$(3).log "$$(cat $(1)/$(2)_$(3).status)" '$(4)'
endef

.PHONY: loader-assertion-case

loader-assertion-case:
	@if [ -L build ]; then mkdir -p "$$(readlink -f build)"; fi
	rm -rf $(LOADER_DIR)
	test -n "$(strip $(RTL_FILES))"
	$(call loader_copy,$(LOADER_DIR)/rtl,$(RTL_FILES),$(LOADER_BENCH))
	mkdir -p $(LOADER_DIR)/unheld/tests/loader
	cp $(LOADER_BENCH) $(LOADER_DIR)/unheld/tests/loader/
	patch -d $(LOADER_DIR)/unheld -p1 --forward --no-backup-if-mismatch < tests/cases/loader_unheld.patch
	$(call loader_copy,$(LOADER_DIR)/unheld,$(RTL_FILES),$(LOADER_DIR)/unheld/$(LOADER_BENCH))
	$(call loader_patched_copy,$(LOADER_DIR)/pair_room,tests/cases/loader_pair_room.patch)
	$(call loader_patched_copy,$(LOADER_DIR)/ready_twice,tests/cases/loader_ready_twice.patch)
	status=0; \
	for seed in $(LOADER_SEEDS); do \
	  $(call loader_run,$(LOADER_DIR)/rtl,quiet,$$seed,quiet) || status=1; \
	done; \
	early=0; \
	for seed in $(LOADER_SEEDS); do \
	  $(call loader_run,$(LOADER_DIR)/unheld,quiet,$$seed,early) && early=1; \
	done; \
	if [ $$early = 0 ]; then \
	  echo "loader assertion case: no seed fires them before reset without the hold"; status=1; \
	fi; \
	$(call loader_run,$(LOADER_DIR)/rtl,grant,1,$(LOADER_GRANT)) || status=1; \
	$(call loader_run,$(LOADER_DIR)/pair_room,pair_overflow,1,$(LOADER_OVERFLOW)) || status=1; \
	$(call loader_run,$(LOADER_DIR)/ready_twice,ready_twice,1,$(LOADER_HIGH)) || status=1; \
	exit $$status
