# Unbounded proofs of the update unit

PROOF_MK := $(lastword $(MAKEFILE_LIST))

SHELL := bash
.SHELLFLAGS := -o pipefail -c

PROOF_DIR ?= build/proof
PROOF_TIMEOUT ?= 1800
PROOF_RELEASE_TIMEOUT ?= 2400
PROOF_DEPTH ?= 12
PROOF_ENGINE ?= smtbmc yices

# Patch levels of each release, on top of rtl/
PROOF_PATCHES_1.1 := eco/rtl.patch
PROOF_PATCHES_1.2 := eco/rtl.patch eco/timing.patch
PROOF_PATCHES_1.3 := eco/rtl.patch eco/timing.patch eco/timing13.patch

# The reference that writes a held term's old values at once: release 1.2's
# unit with tests/proof/write_at_once.patch, or release 1.1's own unit
PROOF_REFERENCE_PATCHES_at_once := $(PROOF_PATCHES_1.2) tests/proof/write_at_once.patch
PROOF_REFERENCE_PATCHES_1.1 := $(PROOF_PATCHES_1.1)
PROOF_LABEL_at_once := the copy that keeps a held term at once
PROOF_LABEL_1.1 := release 1.1's unit

# The reference with release 1.2's stages takes the harness's stage lemmas,
# without which release 1.3's induction gave no answer in 30 minutes
PROOF_DEFINES_at_once := -D STAGE_LEMMAS
PROOF_DEFINES_1.1 :=

.PHONY: proof proof-1.2 proof-1.3 proof-one proof-broken proof-release-1.1

# ---------------------------------------------------------------------------
# Releases 1.2 and 1.3 against the reference, each on one of CPUs 0 and 1,
# about 14 minutes, most of it release 1.3's induction; both run before the
# target fails

proof:
	mkdir -p $(PROOF_DIR)
	SECONDS=0; status=0; \
	$(MAKE) -f $(PROOF_MK) --no-print-directory proof-one PROOF_UNIT=1.2 PROOF_CPUS=0 & first=$$!; \
	$(MAKE) -f $(PROOF_MK) --no-print-directory proof-one PROOF_UNIT=1.3 PROOF_CPUS=1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	cat $(PROOF_DIR)/release_1.2/result.txt $(PROOF_DIR)/release_1.3/result.txt; \
	echo "proof: $$( ((status)) && echo FAIL || echo PASS ), both units in $$SECONDS s"; \
	exit $$status

proof-1.2 proof-1.3:
	$(MAKE) -f $(PROOF_MK) --no-print-directory proof-one PROOF_UNIT=$(subst proof-,,$@)

# Release 1.2's unit against release 1.1's, whose arithmetic differs, with a
# limit of 40 minutes. Not part of the sign-off: it has given no answer
# within that limit.
proof-release-1.1:
	$(MAKE) -f $(PROOF_MK) --no-print-directory proof-one PROOF_UNIT=1.2 PROOF_REFERENCE=1.1 PROOF_NAME=release_1.2_against_1.1 \
	  PROOF_TIMEOUT=$(PROOF_RELEASE_TIMEOUT)

# ---------------------------------------------------------------------------
# One proof: the unit of release PROOF_UNIT as dut_bmc_update, the reference as
# ref_bmc_update, optionally with PROOF_FAULT put into the unit

PROOF_UNIT ?= 1.2
PROOF_REFERENCE ?= at_once
PROOF_FAULT ?=
PROOF_NAME ?= release_$(PROOF_UNIT)
PROOF_CPUS ?= 0
PROOF_WORK = $(PROOF_DIR)/$(PROOF_NAME)
PROOF_APPLY = for patch_file in $(2); do \
  patch -d $(1) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch_file || exit 1; done

proof-one:
	rm -rf $(PROOF_WORK) && mkdir -p $(PROOF_WORK)/unit $(PROOF_WORK)/reference
	@test -n "$(PROOF_PATCHES_$(PROOF_UNIT))" || { echo "proof: FAIL, no release $(PROOF_UNIT)" | tee $(PROOF_WORK)/result.txt; exit 1; }
	@test -n "$(PROOF_REFERENCE_PATCHES_$(PROOF_REFERENCE))" || { echo "proof: FAIL, no reference $(PROOF_REFERENCE)" | tee $(PROOF_WORK)/result.txt; exit 1; }
	cp -r rtl $(PROOF_WORK)/unit/ && cp -r rtl $(PROOF_WORK)/reference/
	{ $(call PROOF_APPLY,$(PROOF_WORK)/unit,$(PROOF_PATCHES_$(PROOF_UNIT))); \
	  $(call PROOF_APPLY,$(PROOF_WORK)/reference,$(PROOF_REFERENCE_PATCHES_$(PROOF_REFERENCE))); } 2>&1 | tee $(PROOF_WORK)/patch.log
ifneq ($(PROOF_FAULT),)
	cp $(PROOF_WORK)/unit/rtl/bmc_update.sv $(PROOF_WORK)/unfaulted.sv
	perl -0pi -e '$(PROOF_FAULT_EDIT_$(PROOF_FAULT))' $(PROOF_WORK)/unit/rtl/bmc_update.sv
	@if cmp -s $(PROOF_WORK)/unfaulted.sv $(PROOF_WORK)/unit/rtl/bmc_update.sv; then \
	  echo "proof: FAIL, the $(PROOF_FAULT) fault was not put in" | tee $(PROOF_WORK)/result.txt; exit 1; fi
	diff $(PROOF_WORK)/unfaulted.sv $(PROOF_WORK)/unit/rtl/bmc_update.sv || true
endif
	sed 's/\bmodule bmc_update\b/module dut_bmc_update/' $(PROOF_WORK)/unit/rtl/bmc_update.sv > $(PROOF_WORK)/dut_bmc_update.sv
	sed 's/\bmodule bmc_update\b/module ref_bmc_update/' $(PROOF_WORK)/reference/rtl/bmc_update.sv > $(PROOF_WORK)/ref_bmc_update.sv
	cp tests/proof/update_proof.sv $(PROOF_WORK)/
	sed -e 's/^mode prove$$/mode prove\ntimeout $(PROOF_TIMEOUT)/' -e 's/^depth 12$$/depth $(PROOF_DEPTH)/' \
	  -e 's/^smtbmc yices$$/$(PROOF_ENGINE)/' -e 's/^read_slang /read_slang $(PROOF_DEFINES_$(PROOF_REFERENCE)) /' \
	  tests/proof/update_proof.sby > $(PROOF_WORK)/update_proof.sby
	grep -q '^depth $(PROOF_DEPTH)$$' $(PROOF_WORK)/update_proof.sby
	cd $(PROOF_WORK) && SECONDS=0 && \
	timeout $$(( $(PROOF_TIMEOUT) + 300 )) taskset -c $(PROOF_CPUS) sby -f update_proof.sby 2>&1 | tee sby.log; \
	python3 $(CURDIR)/tests/proof/proof_result.py sby.log update_proof --label "release $(PROOF_UNIT)$(if $(PROOF_FAULT), with the $(PROOF_FAULT) fault,) against $(PROOF_LABEL_$(PROOF_REFERENCE))" \
	  --seconds $$SECONDS --limit $(PROOF_TIMEOUT) | tee result.txt

# ---------------------------------------------------------------------------
# Wrong versions of release 1.2's put-back, one on each of CPUs 0 to 3, about
# 10 minutes. Each must end with a counterexample; a pass or no answer fails
# the target.

PROOF_FAULTS := update_only none wrong_term late
PROOF_BROKEN_CPUS ?= 0 1 2 3

# A fault shows only after a whole LOAD and UPDATE, and the reset and LOAD
# after them, so the base case of these runs checks 28 steps
PROOF_FAULT_DEPTH ?= 28

# The put-back flag is loaded only in UPDATE, so a core reset can leave it set
PROOF_FAULT_EDIT_update_only = s/(\n\s*)restore <= apply && !term_fits;/$$1if (update_active) restore <= apply && !term_fits;/
# No held term is put back
PROOF_FAULT_EDIT_none = s/restore <= apply && !term_fits;/restore <= 1\x27b0;/
# The next term is put back instead of the held one
PROOF_FAULT_EDIT_wrong_term = s/term_restore <= term_apply;/term_restore <= term_apply + 2\x27d1;/
# The put-back comes one edge late, the last term's at the edge that loads the bank
PROOF_FAULT_EDIT_late = s/(\n\s*)logic        restore;/$$1logic        restore;$$1logic        restore_early;$$1logic [1:0]  term_early;/; \
  s/(\n\s*)restore <= apply && !term_fits;(\n\s*)term_restore <= term_apply;/$$1restore_early <= apply && !term_fits;$$2term_early <= term_apply;$$1restore <= restore_early;$$2term_restore <= term_early;/

proof-broken:
	mkdir -p $(PROOF_DIR)
	SECONDS=0; status=0; cpus=($(PROOF_BROKEN_CPUS)); index=0; pids=; \
	for fault in $(PROOF_FAULTS); do \
	  $(MAKE) -f $(PROOF_MK) --no-print-directory proof-one PROOF_UNIT=1.2 PROOF_FAULT=$$fault PROOF_NAME=fault_$$fault PROOF_DEPTH=$(PROOF_FAULT_DEPTH) \
	    PROOF_CPUS=$${cpus[index % $${#cpus[@]}]} > $(PROOF_DIR)/fault_$$fault.log 2>&1 & pids="$$pids $$!"; \
	  index=$$((index + 1)); \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	for fault in $(PROOF_FAULTS); do \
	  result=$$(cat $(PROOF_DIR)/fault_$$fault/result.txt 2>/dev/null); echo "$$fault: $$result"; \
	  grep -q '^proof: FAIL, .* counterexample' $(PROOF_DIR)/fault_$$fault/result.txt 2>/dev/null || { \
	    echo "proof-broken: FAIL, no counterexample for the $$fault fault, see $(PROOF_DIR)/fault_$$fault.log"; status=1; }; \
	done; \
	((status)) || echo "proof-broken: PASS, a counterexample for each of $(words $(PROOF_FAULTS)) faults, $$SECONDS s"; \
	exit $$status
