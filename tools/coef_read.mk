# COEF read test on the calibration control of releases 1.2 to 1.4

COEF_READ_TEST := $(lastword $(MAKEFILE_LIST))

SHELL := bash
.SHELLFLAGS := -o pipefail -c

COEF_READ_DIR ?= build/coef_read
COEF_READ_CPUS ?= 8
COEF_READ_SEED ?= 1
COEF_READ_REPEATS ?= 8
COEF_READ_TIMEOUT ?= 600
COEF_READ_TERMS ?= 4
COEF_READ_SIM := poppy sim --threads 1 --build-threads 1
COEF_READ_BENCH := $(CURDIR)/tests/coef_read/coef_read_tb.sv
COEF_READ_UNITS := bmc_sync bmc_reg_handshake bmc_cal_control bmc_update bmc_coef_bank

COEF_READ_RELEASES := 1.2 1.3 1.4
COEF_READ_PATCHES_1.2 := eco/rtl.patch eco/timing.patch
COEF_READ_PATCHES_1.3 := eco/rtl.patch eco/timing.patch eco/timing13.patch
COEF_READ_PATCHES_1.4 := $(COEF_READ_PATCHES_1.3) eco/release14.patch

.PHONY: coef-read coef-read-rtl coef-read-run coef-read-broken coef-read-fault

# ---------------------------------------------------------------------------
# Each release at TERMS 4 and 3; all run before the target fails

coef-read:
	rm -rf $(COEF_READ_DIR)/release_* && mkdir -p $(COEF_READ_DIR)
	$(foreach release,$(COEF_READ_RELEASES),$(MAKE) -f $(COEF_READ_TEST) --no-print-directory coef-read-rtl \
	  COEF_READ_DIR=$(COEF_READ_DIR) COEF_READ_RELEASE=$(release) &&) true
	status=0; \
	$(foreach terms,4 3,$(foreach release,$(COEF_READ_RELEASES),$(MAKE) -f $(COEF_READ_TEST) --no-print-directory \
	  coef-read-run COEF_READ_DIR=$(COEF_READ_DIR) COEF_READ_TERMS=$(terms) \
	  COEF_READ_NAME=release_$(release)_terms$(terms) \
	  COEF_READ_RTL=$(COEF_READ_DIR)/release_$(release)/rtl || status=1;)) \
	cat $(COEF_READ_DIR)/release_*_terms*/result.txt; \
	exit $$status

# Patch one release into COEF_READ_DIR/release_N/rtl
COEF_READ_RELEASE ?= 1.3

coef-read-rtl:
	rm -rf $(COEF_READ_DIR)/release_$(COEF_READ_RELEASE) && mkdir -p $(COEF_READ_DIR)/release_$(COEF_READ_RELEASE)
	cp -r rtl $(COEF_READ_DIR)/release_$(COEF_READ_RELEASE)/
	cd $(COEF_READ_DIR)/release_$(COEF_READ_RELEASE) && for patch_file in $(COEF_READ_PATCHES_$(COEF_READ_RELEASE)); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch_file || exit 1; \
	done 2>&1 | tee patch.log

# ---------------------------------------------------------------------------
# One run: the units in COEF_READ_RTL, the calibration control replaced by
# COEF_READ_CONTROL if given

COEF_READ_NAME ?= release_1.3_terms4
COEF_READ_RTL ?= $(COEF_READ_DIR)/release_1.3/rtl
COEF_READ_CONTROL ?=
COEF_READ_RUN_DIR = $(abspath $(COEF_READ_DIR))/$(COEF_READ_NAME)
COEF_READ_SOURCES = $(foreach unit,$(COEF_READ_UNITS),$(if $(and $(COEF_READ_CONTROL),$(filter bmc_cal_control,$(unit))),$(abspath $(COEF_READ_CONTROL)),$(abspath $(COEF_READ_RTL))/$(unit).sv))

coef-read-run:
	@for source in $(COEF_READ_SOURCES); do \
	  test -f $$source || { echo "coef-read: FAIL, no $$source"; exit 1; }; \
	done
	rm -rf $(COEF_READ_RUN_DIR) && mkdir -p $(COEF_READ_RUN_DIR)
	cd $(COEF_READ_RUN_DIR) && SECONDS=0 && status=0; \
	timeout $(COEF_READ_TIMEOUT) taskset -c $(COEF_READ_CPUS) $(COEF_READ_SIM) $(COEF_READ_SOURCES) $(COEF_READ_BENCH) \
	  --top coef_read_tb -G TERMS=$(COEF_READ_TERMS) --seed $(COEF_READ_SEED) +repeats=$(COEF_READ_REPEATS) \
	  2>&1 | tee sim.log || status=1; \
	grep -q '^coef_read: PASS' sim.log || status=1; \
	echo "coef-read: $$( ((status)) && echo FAIL || echo PASS ) on $(COEF_READ_NAME), TERMS $(COEF_READ_TERMS), seed $(COEF_READ_SEED), $$SECONDS s" \
	  | tee result.txt; \
	exit $$status

# ---------------------------------------------------------------------------
# Release 1.3's calibration control with one fault put in at a time. The
# test must fail on each with a COEF mismatch.

COEF_READ_BROKEN_DIR ?= build/coef_read/broken
COEF_READ_FAULTS := at_once reset sign

# A COEF read is acknowledged at once, with the register that still holds
# the previous cycle's selection
COEF_READ_FAULT_EDIT_at_once = s/ && !coef_read;$$/;/
COEF_READ_FAULT_TEXT_at_once = a COEF read is acknowledged in the cycle of its request

# A core reset holds off the acknowledge of a COEF read already taken, so
# the read is taken again after the reset and returns the cleared bank
COEF_READ_FAULT_EDIT_reset = s/\|\| coef_pending\);/|| (coef_pending \&\& !core_reset));/
COEF_READ_FAULT_TEXT_reset = a core reset holds off the acknowledge of a COEF read already taken

# The coefficient is not sign-extended
COEF_READ_FAULT_EDIT_sign = s/\{\{22\{coef_held\[9\]\}\}, coef_held\}/{22\x27d0, coef_held}/
COEF_READ_FAULT_TEXT_sign = the coefficient is not sign-extended

COEF_READ_FAULT ?= at_once
COEF_READ_BROKEN_CONTROL = $(COEF_READ_BROKEN_DIR)/release_1.3/rtl/bmc_cal_control.sv

coef-read-broken:
	rm -rf $(COEF_READ_BROKEN_DIR) && mkdir -p $(COEF_READ_BROKEN_DIR)
	$(MAKE) -f $(COEF_READ_TEST) --no-print-directory coef-read-rtl COEF_READ_DIR=$(COEF_READ_BROKEN_DIR) COEF_READ_RELEASE=1.3
	$(foreach fault,$(COEF_READ_FAULTS),$(MAKE) -f $(COEF_READ_TEST) --no-print-directory coef-read-fault \
	  COEF_READ_BROKEN_DIR=$(COEF_READ_BROKEN_DIR) COEF_READ_FAULT=$(fault) &&) true
	@echo "coef-read-broken: PASS, the test failed on every fault ($(COEF_READ_FAULTS))"

coef-read-fault:
	perl -pe '$(COEF_READ_FAULT_EDIT_$(COEF_READ_FAULT))' $(COEF_READ_BROKEN_CONTROL) \
	  > $(COEF_READ_BROKEN_DIR)/$(COEF_READ_FAULT).sv
	@if cmp -s $(COEF_READ_BROKEN_CONTROL) $(COEF_READ_BROKEN_DIR)/$(COEF_READ_FAULT).sv; then \
	  echo "coef-read-broken: FAIL, the $(COEF_READ_FAULT) fault was not put in"; exit 1; fi
	diff $(COEF_READ_BROKEN_CONTROL) $(COEF_READ_BROKEN_DIR)/$(COEF_READ_FAULT).sv || true
	if $(MAKE) -f $(COEF_READ_TEST) --no-print-directory coef-read-run COEF_READ_DIR=$(COEF_READ_BROKEN_DIR) \
	  COEF_READ_NAME=$(COEF_READ_FAULT) COEF_READ_RTL=$(COEF_READ_BROKEN_DIR)/release_1.3/rtl \
	  COEF_READ_CONTROL=$(COEF_READ_BROKEN_DIR)/$(COEF_READ_FAULT).sv; then \
	  echo "coef-read-broken: FAIL, the test passed on the control in which $(COEF_READ_FAULT_TEXT_$(COEF_READ_FAULT))"; exit 1; fi
	@grep -q '^coef_read: MISMATCH .*COEF 0x' $(COEF_READ_BROKEN_DIR)/$(COEF_READ_FAULT)/sim.log || { \
	  echo "coef-read-broken: FAIL, no COEF mismatch in $(COEF_READ_BROKEN_DIR)/$(COEF_READ_FAULT)/sim.log"; exit 1; }
	@grep -q '^coef_read: FAIL, [1-9][0-9]* mismatches' $(COEF_READ_BROKEN_DIR)/$(COEF_READ_FAULT)/sim.log || { \
	  echo "coef-read-broken: FAIL, $(COEF_READ_BROKEN_DIR)/$(COEF_READ_FAULT)/sim.log ends without a count of mismatches"; exit 1; }
	@echo "coef-read-broken: the test failed on the control in which $(COEF_READ_FAULT_TEXT_$(COEF_READ_FAULT))"
