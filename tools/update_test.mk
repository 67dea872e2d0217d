# Update sequences on the update units of releases 1.1, 1.2 and 1.3

UPDATE_TEST := $(lastword $(MAKEFILE_LIST))

SHELL := bash
.SHELLFLAGS := -o pipefail -c

UPDATE_DIR ?= build/update_sequences
UPDATE_CPUS ?= 8
UPDATE_SEED ?= 1
UPDATE_SEQUENCES ?= 24576
UPDATE_TIMEOUT ?= 600
UPDATE_TERMS ?= 4
UPDATE_SIM := poppy sim --threads 1 --build-threads 1
UPDATE_VECTOR_DIR = $(abspath $(UPDATE_DIR))/vectors$(if $(filter-out 4,$(UPDATE_TERMS)),_terms$(UPDATE_TERMS))
UPDATE_VECTORS = $(UPDATE_VECTOR_DIR)/sequences.txt
UPDATE_BENCH := $(CURDIR)/tests/update/update_sequences_tb.sv

# Patch levels of each release, on top of rtl/
UPDATE_RELEASES := 1.1 1.2 1.3
UPDATE_PATCHES_1.1 := eco/rtl.patch
UPDATE_PATCHES_1.2 := eco/rtl.patch eco/timing.patch
UPDATE_PATCHES_1.3 := eco/rtl.patch eco/timing.patch eco/timing13.patch

.PHONY: update-sequences update-sequences-vectors update-sequences-unit update-sequences-broken update-sequences-fault

# ---------------------------------------------------------------------------
# Every release at TERMS 4 and 3, each in a folder of its own; all run
# before the target fails

update-sequences:
	rm -rf $(UPDATE_DIR) && mkdir -p $(UPDATE_DIR)
	$(foreach terms,4 3,$(MAKE) -f $(UPDATE_TEST) --no-print-directory update-sequences-vectors \
	  UPDATE_DIR=$(UPDATE_DIR) UPDATE_TERMS=$(terms) &&) true
	status=0; \
	$(foreach terms,4 3,$(foreach release,$(UPDATE_RELEASES),$(MAKE) -f $(UPDATE_TEST) --no-print-directory \
	  update-sequences-unit UPDATE_DIR=$(UPDATE_DIR) UPDATE_TERMS=$(terms) \
	  UNIT_NAME=release_$(release)$(if $(filter-out 4,$(terms)),_terms$(terms)) \
	  UNIT_PATCHES="$(UPDATE_PATCHES_$(release))" || status=1;)) \
	cat $(UPDATE_DIR)/release_*/result.txt; \
	exit $$status

update-sequences-vectors:
	mkdir -p $(UPDATE_VECTOR_DIR)
	taskset -c $(UPDATE_CPUS) python3 tests/update/gen_sequences.py --out $(UPDATE_VECTOR_DIR) \
	  --seed $(UPDATE_SEED) --sequences $(UPDATE_SEQUENCES) --terms $(UPDATE_TERMS) \
	  2>&1 | tee $(UPDATE_VECTOR_DIR)/gen_sequences.log

# ---------------------------------------------------------------------------
# One unit: the RTL patched to the release in UNIT_NAME/rtl, or UNIT_FILE as given

UNIT_NAME ?= release_1.3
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
	  --top update_sequences_tb -G TERMS=$(UPDATE_TERMS) --seed $(UPDATE_SEED) +sequences=$(UPDATE_VECTORS) \
	  2>&1 | tee sim.log || status=1; \
	grep -q '^update_sequences: PASS' sim.log || status=1; \
	echo "update-sequences: $$( ((status)) && echo FAIL || echo PASS ) on $(UNIT_NAME) ($(UNIT_SOURCE)), TERMS $(UPDATE_TERMS), seed $(UPDATE_SEED), $$SECONDS s" \
	  | tee result.txt; \
	exit $$status

# ---------------------------------------------------------------------------
# The units of releases 1.2 and 1.3 with one fault put in at a time. The
# test must fail on each, with a mismatch of the kind given.

UPDATE_BROKEN_DIR ?= build/update_sequences_broken
UPDATE_FAULTS := step restore select held apply

# The STEP copy is loaded only in UPDATE and reset, not in LOAD, so the first
# term of an update after a STEP change shifts by the old STEP
UPDATE_FAULT_RELEASE_step = 1.2
UPDATE_FAULT_EDIT_step = s/^(\s*)step_held <= step;/$$1if (update_active || core_reset) step_held <= step;/
UPDATE_FAULT_CHECK_step = MISMATCH in update .*: bank term 0 phase
UPDATE_FAULT_TEXT_step = the STEP copy is not loaded in LOAD

# The put-back flag is loaded only in UPDATE, so a put-back left pending by a
# core reset rewrites the held term in the profile loads that follow
UPDATE_FAULT_RELEASE_restore = 1.2
UPDATE_FAULT_EDIT_restore = s/^(\s*)restore <= apply && !term_fits;/$$1if (update_active) restore <= apply && !term_fits;/
UPDATE_FAULT_CHECK_restore = MISMATCH in load .*: bank term [0-3] phase
UPDATE_FAULT_TEXT_restore = the put-back flag is loaded only in UPDATE

# The read selects are loaded only in UPDATE and reset, not in LOAD, so a
# core reset of one cycle whose first edge falls on count 0 to 2 of UPDATE
# leaves them on a later term, and the next update reads that term first
UPDATE_FAULT_RELEASE_select = 1.3
UPDATE_FAULT_EDIT_select = s/^(\s*)(accumulator_select|coef_select)(\[k\]\[t\] <= )/$$1if (update_active || core_reset) $$2$$3/
UPDATE_FAULT_CHECK_select = MISMATCH in update .*: bank term 0 phase
UPDATE_FAULT_TEXT_select = the read selects are not loaded in LOAD

# A term is written whether it fits or not
UPDATE_FAULT_RELEASE_held = 1.3
UPDATE_FAULT_EDIT_held = s/else if \(apply_select\[t\] && term_fits\)/else if (apply_select[t])/
UPDATE_FAULT_CHECK_held = MISMATCH in update .*: bank term [0-3] phase
UPDATE_FAULT_TEXT_held = a held term is written

# The write select is decoded from count t + 1, one cycle early, so term t
# takes the candidates of term t - 1
UPDATE_FAULT_RELEASE_apply = 1.3
UPDATE_FAULT_EDIT_apply = s/\(count == 11\x27\(t \+ 2\)\)/(count == 11\x27(t + 1))/
UPDATE_FAULT_CHECK_apply = MISMATCH in update .*: bank term [0-3] phase
UPDATE_FAULT_TEXT_apply = the write select comes one cycle early

FAULT ?= step
UPDATE_BROKEN_UNIT = $(UPDATE_BROKEN_DIR)/release_$(UPDATE_FAULT_RELEASE_$(FAULT))/rtl/bmc_update.sv

update-sequences-broken:
	rm -rf $(UPDATE_BROKEN_DIR) && mkdir -p $(UPDATE_BROKEN_DIR)
	for release in 1.2 1.3; do \
	  mkdir -p $(UPDATE_BROKEN_DIR)/release_$$release && cp -r rtl $(UPDATE_BROKEN_DIR)/release_$$release/ || exit 1; \
	done
	cd $(UPDATE_BROKEN_DIR)/release_1.2 && for patch_file in $(UPDATE_PATCHES_1.2); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch_file || exit 1; \
	done
	cd $(UPDATE_BROKEN_DIR)/release_1.3 && for patch_file in $(UPDATE_PATCHES_1.3); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch_file || exit 1; \
	done
	$(MAKE) -f $(UPDATE_TEST) --no-print-directory update-sequences-vectors UPDATE_DIR=$(UPDATE_BROKEN_DIR) UPDATE_TERMS=4
	$(foreach fault,$(UPDATE_FAULTS),$(MAKE) -f $(UPDATE_TEST) --no-print-directory update-sequences-fault \
	  UPDATE_BROKEN_DIR=$(UPDATE_BROKEN_DIR) FAULT=$(fault) &&) true
	@echo "update-sequences-broken: PASS, the test failed on every fault ($(UPDATE_FAULTS))"

update-sequences-fault:
	perl -pe '$(UPDATE_FAULT_EDIT_$(FAULT))' $(UPDATE_BROKEN_UNIT) > $(UPDATE_BROKEN_DIR)/$(FAULT).sv
	@if cmp -s $(UPDATE_BROKEN_UNIT) $(UPDATE_BROKEN_DIR)/$(FAULT).sv; then \
	  echo "update-sequences-broken: FAIL, the $(FAULT) fault was not put in"; exit 1; fi
	diff $(UPDATE_BROKEN_UNIT) $(UPDATE_BROKEN_DIR)/$(FAULT).sv || true
	if $(MAKE) -f $(UPDATE_TEST) --no-print-directory update-sequences-unit UPDATE_DIR=$(UPDATE_BROKEN_DIR) \
	  UPDATE_TERMS=4 UNIT_NAME=$(FAULT) UNIT_FILE=$(UPDATE_BROKEN_DIR)/$(FAULT).sv; then \
	  echo "update-sequences-broken: FAIL, the test passed on release $(UPDATE_FAULT_RELEASE_$(FAULT))'s unit in which $(UPDATE_FAULT_TEXT_$(FAULT))"; exit 1; fi
	@grep -q '^update_sequences: $(UPDATE_FAULT_CHECK_$(FAULT))' $(UPDATE_BROKEN_DIR)/$(FAULT)/sim.log || { \
	  echo "update-sequences-broken: FAIL, no '$(UPDATE_FAULT_CHECK_$(FAULT))' in $(UPDATE_BROKEN_DIR)/$(FAULT)/sim.log"; exit 1; }
	@grep -q '^update_sequences: FAIL, [1-9][0-9]* mismatches' $(UPDATE_BROKEN_DIR)/$(FAULT)/sim.log || { \
	  echo "update-sequences-broken: FAIL, $(UPDATE_BROKEN_DIR)/$(FAULT)/sim.log ends without a count of mismatches"; exit 1; }
	@echo "update-sequences-broken: the test failed on release $(UPDATE_FAULT_RELEASE_$(FAULT))'s unit in which $(UPDATE_FAULT_TEXT_$(FAULT))"
