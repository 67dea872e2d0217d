# Update sequences on the update units of releases 1.1 and 1.2

UPDATE_TEST := $(lastword $(MAKEFILE_LIST))

SHELL := bash
.SHELLFLAGS := -o pipefail -c

UPDATE_DIR ?= build/update_sequences
UPDATE_CPUS ?= 8
UPDATE_SEED ?= 1
UPDATE_SEQUENCES ?= 24576
UPDATE_TIMEOUT ?= 600
UPDATE_SIM := poppy sim --threads 1 --build-threads 1
UPDATE_VECTORS = $(abspath $(UPDATE_DIR))/vectors/sequences.txt
UPDATE_BENCH := $(CURDIR)/tests/update/update_sequences_tb.sv

# Patch levels of each release, on top of rtl/
UPDATE_PATCHES_1.1 := eco/rtl.patch
UPDATE_PATCHES_1.2 := eco/rtl.patch eco/timing.patch

.PHONY: update-sequences update-sequences-vectors update-sequences-unit update-sequences-broken

# ---------------------------------------------------------------------------
# Both releases, each in a folder of its own; both run before the target fails

update-sequences:
	rm -rf $(UPDATE_DIR) && mkdir -p $(UPDATE_DIR)
	$(MAKE) -f $(UPDATE_TEST) --no-print-directory update-sequences-vectors UPDATE_DIR=$(UPDATE_DIR)
	status=0; \
	$(foreach release,1.1 1.2,$(MAKE) -f $(UPDATE_TEST) --no-print-directory update-sequences-unit \
	  UPDATE_DIR=$(UPDATE_DIR) UNIT_NAME=release_$(release) UNIT_PATCHES="$(UPDATE_PATCHES_$(release))" || status=1;) \
	cat $(UPDATE_DIR)/release_*/result.txt; \
	exit $$status

update-sequences-vectors:
	taskset -c $(UPDATE_CPUS) python3 tests/update/gen_sequences.py --out $(UPDATE_DIR)/vectors \
	  --seed $(UPDATE_SEED) --sequences $(UPDATE_SEQUENCES) 2>&1 | tee $(UPDATE_DIR)/gen_sequences.log

# ---------------------------------------------------------------------------
# One unit: the RTL patched to the release in UNIT_NAME/rtl, or UNIT_FILE as given

UNIT_NAME ?= release_1.2
UNIT_PATCHES ?=
UNIT_FILE ?=
UNIT_DIR = $(abspath $(UPDATE_DIR))/$(UNIT_NAME)
UNIT_SOURCE = $(if $(UNIT_FILE),$(abspath $(UNIT_FILE)),$(UNIT_DIR)/rtl/bmc_update.sv)

update-sequences-unit:
	@test -f $(UPDATE_VECTORS) || { echo "update-sequences: FAIL, no sequences in $(UPDATE_VECTORS)"; exit 1; }
	rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)
ifeq ($(UNIT_FILE),)
	@test -n "$(UNIT_PATCHES)" || { echo "update-sequences: FAIL, no patches for $(UNIT_NAME)"; exit 1; }
	cp -r rtl $(UNIT_DIR)/
	cd $(UNIT_DIR) && for patch_file in $(UNIT_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch_file || exit 1; \
	done 2>&1 | tee patch.log
endif
	cd $(UNIT_DIR) && SECONDS=0 && status=0; \
	timeout $(UPDATE_TIMEOUT) taskset -c $(UPDATE_CPUS) $(UPDATE_SIM) $(UNIT_SOURCE) $(UPDATE_BENCH) \
	  --top update_sequences_tb --seed $(UPDATE_SEED) +sequences=$(UPDATE_VECTORS) 2>&1 | tee sim.log || status=1; \
	grep -q '^update_sequences: PASS' sim.log || status=1; \
	echo "update-sequences: $$( ((status)) && echo FAIL || echo PASS ) on $(UNIT_NAME) ($(UNIT_SOURCE)), seed $(UPDATE_SEED), $$SECONDS s" \
	  | tee result.txt; \
	exit $$status

# ---------------------------------------------------------------------------
# Release 1.2's unit with the STEP copy loaded only in UPDATE and reset, not
# in LOAD, so that the first term of an update after a STEP change shifts by
# the old STEP. The test must fail on it.

UPDATE_BROKEN_DIR ?= build/update_sequences_broken

update-sequences-broken:
	rm -rf $(UPDATE_BROKEN_DIR) && mkdir -p $(UPDATE_BROKEN_DIR)/release_1.2
	cp -r rtl $(UPDATE_BROKEN_DIR)/release_1.2/
	cd $(UPDATE_BROKEN_DIR)/release_1.2 && for patch_file in $(UPDATE_PATCHES_1.2); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch_file || exit 1; \
	done
	perl -pe 's/^(\s*)step_held <= step;/$$1if (update_active || core_reset) step_held <= step;/' \
	  $(UPDATE_BROKEN_DIR)/release_1.2/rtl/bmc_update.sv > $(UPDATE_BROKEN_DIR)/bmc_update.sv
	@if cmp -s $(UPDATE_BROKEN_DIR)/release_1.2/rtl/bmc_update.sv $(UPDATE_BROKEN_DIR)/bmc_update.sv; then \
	  echo "update-sequences-broken: FAIL, the STEP copy was not found"; exit 1; fi
	diff $(UPDATE_BROKEN_DIR)/release_1.2/rtl/bmc_update.sv $(UPDATE_BROKEN_DIR)/bmc_update.sv || true
	$(MAKE) -f $(UPDATE_TEST) --no-print-directory update-sequences-vectors UPDATE_DIR=$(UPDATE_BROKEN_DIR)
	if $(MAKE) -f $(UPDATE_TEST) --no-print-directory update-sequences-unit UPDATE_DIR=$(UPDATE_BROKEN_DIR) \
	  UNIT_NAME=run UNIT_FILE=$(UPDATE_BROKEN_DIR)/bmc_update.sv; then \
	  echo "update-sequences-broken: FAIL, the test passed on the broken unit"; exit 1; fi
	grep -q '^update_sequences: MISMATCH in update .*: next_coef term 0 phase' $(UPDATE_BROKEN_DIR)/run/sim.log
	grep -q '^update_sequences: FAIL, [1-9][0-9]* mismatches' $(UPDATE_BROKEN_DIR)/run/sim.log
	@echo "update-sequences-broken: PASS, the test failed on the unit whose STEP copy is not loaded in LOAD"
