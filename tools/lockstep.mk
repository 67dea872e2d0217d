# Lockstep simulation of releases 1.2 to 1.4 against release 1.1

LOCKSTEP_MK := $(lastword $(MAKEFILE_LIST))

SHELL := bash
.SHELLFLAGS := -o pipefail -c

LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_SEED ?= 1
LOCKSTEP_CYCLES ?= 20000000
LOCKSTEP_TIMEOUT ?= 900
LOCKSTEP_SIM := poppy sim --threads 2 --build-threads 2
LOCKSTEP_FILES := $(abspath $(sort $(wildcard macros/*.sv)) tests/lockstep/icg_model.sv)
LOCKSTEP_BENCH := $(abspath tests/lockstep/lockstep_tb.sv)
LOCKSTEP_COPY := python3 $(CURDIR)/tests/lockstep/copy_release.py --rtl $(CURDIR)/rtl

# Patch levels of each release, on top of rtl/
LOCKSTEP_PATCHES_1.1 := eco/rtl.patch
LOCKSTEP_PATCHES_1.2 := eco/rtl.patch eco/timing.patch
LOCKSTEP_PATCHES_1.3 := eco/rtl.patch eco/timing.patch eco/timing13.patch
LOCKSTEP_PATCHES_1.4 := eco/rtl.patch eco/timing.patch eco/timing13.patch eco/release14.patch
LOCKSTEP_PATCHES_sg2 := eco/rtl.patch eco/timing.patch eco/timing13.patch eco/release14.patch eco/sg2.patch

.PHONY: lockstep lockstep-1.2 lockstep-1.3 lockstep-1.4 lockstep-pair lockstep-broken

# ---------------------------------------------------------------------------
# The three pairs at once, each on two of CPUs 0 to 5, about three minutes;
# all run before the target fails

lockstep:
	mkdir -p $(LOCKSTEP_DIR)
	SECONDS=0; status=0; \
	$(MAKE) -f $(LOCKSTEP_MK) --no-print-directory lockstep-pair LOCKSTEP_PAIR=1.2 LOCKSTEP_PAIR_CPUS=0,1 & first=$$!; \
	$(MAKE) -f $(LOCKSTEP_MK) --no-print-directory lockstep-pair LOCKSTEP_PAIR=1.3 LOCKSTEP_PAIR_CPUS=2,3 & second=$$!; \
	$(MAKE) -f $(LOCKSTEP_MK) --no-print-directory lockstep-pair LOCKSTEP_PAIR=1.4 LOCKSTEP_PAIR_CPUS=4,5 & third=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	wait $$third || status=1; \
	cat $(LOCKSTEP_DIR)/release_1.2/result.txt $(LOCKSTEP_DIR)/release_1.3/result.txt $(LOCKSTEP_DIR)/release_1.4/result.txt; \
	echo "lockstep: $$( ((status)) && echo FAIL || echo PASS ), three pairs in $$SECONDS s"; \
	exit $$status

lockstep-1.2 lockstep-1.3 lockstep-1.4:
	$(MAKE) -f $(LOCKSTEP_MK) --no-print-directory lockstep-pair LOCKSTEP_PAIR=$(subst lockstep-,,$@)

# ---------------------------------------------------------------------------
# One pair: release 1.1 as ref_scioto_bmc and the release in LOCKSTEP_PAIR, or a
# broken copy of it, as dut_scioto_bmc

LOCKSTEP_PAIR ?= 1.2
LOCKSTEP_PAIR_NAME ?= release_$(LOCKSTEP_PAIR)
LOCKSTEP_PAIR_CPUS ?= 0,1
LOCKSTEP_PAIR_FAULT ?=
LOCKSTEP_PAIR_CYCLES ?= $(LOCKSTEP_CYCLES)
LOCKSTEP_PAIR_DIR = $(LOCKSTEP_DIR)/$(LOCKSTEP_PAIR_NAME)

lockstep-pair:
	rm -rf $(LOCKSTEP_PAIR_DIR) && mkdir -p $(LOCKSTEP_PAIR_DIR)
	@test -n "$(LOCKSTEP_PATCHES_$(LOCKSTEP_PAIR))" || { echo "lockstep: FAIL, no release $(LOCKSTEP_PAIR)" | tee $(LOCKSTEP_PAIR_DIR)/result.txt; exit 1; }
	$(LOCKSTEP_COPY) --prefix ref_ --out $(LOCKSTEP_PAIR_DIR)/ref $(addprefix --patch $(CURDIR)/,$(LOCKSTEP_PATCHES_1.1)) \
	  2>&1 | tee $(LOCKSTEP_PAIR_DIR)/copy.log
	$(LOCKSTEP_COPY) --prefix dut_ --out $(LOCKSTEP_PAIR_DIR)/dut $(addprefix --patch $(CURDIR)/,$(LOCKSTEP_PATCHES_$(LOCKSTEP_PAIR))) \
	  $(LOCKSTEP_FAULT_$(LOCKSTEP_PAIR_FAULT)) 2>&1 | tee -a $(LOCKSTEP_PAIR_DIR)/copy.log
	cd $(LOCKSTEP_PAIR_DIR) && SECONDS=0 && status=0; \
	timeout $(LOCKSTEP_TIMEOUT) taskset -c $(LOCKSTEP_PAIR_CPUS) $(LOCKSTEP_SIM) $(LOCKSTEP_FILES) ref/ref_*.sv dut/dut_*.sv \
	  $(LOCKSTEP_BENCH) --top lockstep_tb --seed $(LOCKSTEP_SEED) +seed=$(LOCKSTEP_SEED) +cycles=$(LOCKSTEP_PAIR_CYCLES) \
	  +pair=1.1/$(LOCKSTEP_PAIR_NAME) $(if $(filter 1.3 1.4 sg2,$(LOCKSTEP_PAIR)),+coef_ack_late) 2>&1 | tee sim.log || status=1; \
	grep -q '^lockstep [^ ]*: PASS' sim.log || status=1; \
	echo "lockstep: $$( ((status)) && echo FAIL || echo PASS ), release 1.1 against $(LOCKSTEP_PAIR_NAME), seed $(LOCKSTEP_SEED), $(LOCKSTEP_PAIR_CYCLES) cycles, $$SECONDS s" \
	  | tee result.txt; \
	exit $$status

# ---------------------------------------------------------------------------
# Release 1.2 with one fault at a time, each in a shorter run on two CPUs,
# about 30 s. The target fails if the lockstep run passes on any of them.

LOCKSTEP_BROKEN_DIR ?= build/lockstep/broken
LOCKSTEP_BROKEN_CYCLES ?= 3000000

# A held term's old values go to the next term, so the held term keeps its
# candidates and, after the last term, term 0 loses its update
LOCKSTEP_FAULT_term := --edit 'bmc_update.sv:s/term_restore <= term_apply;/term_restore <= term_apply + 2\x27d1;/'
# A COEF read returns the coefficient without its sign extension
LOCKSTEP_FAULT_sign := --edit 'bmc_cal_control.sv:s/coef_word = \{\{22\{coef\[\(t\*8\+k\)\*10 \+ 9\]\}\}/coef_word = {{22{1\x27b0}}/'

lockstep-broken:
	rm -rf $(LOCKSTEP_BROKEN_DIR) && mkdir -p $(LOCKSTEP_BROKEN_DIR)
	SECONDS=0; status=0; \
	$(MAKE) -f $(LOCKSTEP_MK) --no-print-directory lockstep-pair LOCKSTEP_DIR=$(LOCKSTEP_BROKEN_DIR) LOCKSTEP_PAIR=1.2 \
	  LOCKSTEP_PAIR_NAME=fault_term LOCKSTEP_PAIR_CPUS=0,1 LOCKSTEP_PAIR_CYCLES=$(LOCKSTEP_BROKEN_CYCLES) LOCKSTEP_PAIR_FAULT=term \
	  > $(LOCKSTEP_BROKEN_DIR)/fault_term.log 2>&1 & first=$$!; \
	$(MAKE) -f $(LOCKSTEP_MK) --no-print-directory lockstep-pair LOCKSTEP_DIR=$(LOCKSTEP_BROKEN_DIR) LOCKSTEP_PAIR=1.2 \
	  LOCKSTEP_PAIR_NAME=fault_sign LOCKSTEP_PAIR_CPUS=2,3 LOCKSTEP_PAIR_CYCLES=$(LOCKSTEP_BROKEN_CYCLES) LOCKSTEP_PAIR_FAULT=sign \
	  > $(LOCKSTEP_BROKEN_DIR)/fault_sign.log 2>&1 & second=$$!; \
	wait $$first && { echo "lockstep-broken: FAIL, the run passed with the wrong term put back"; status=1; }; \
	wait $$second && { echo "lockstep-broken: FAIL, the run passed with unsigned COEF reads"; status=1; }; \
	for fault in term sign; do \
	  grep -q '^copy_release: edited' $(LOCKSTEP_BROKEN_DIR)/fault_$$fault/copy.log || { \
	    echo "lockstep-broken: FAIL, the $$fault fault was not put in"; status=1; }; \
	  grep -m 3 'MISMATCH' $(LOCKSTEP_BROKEN_DIR)/fault_$$fault/sim.log || { \
	    echo "lockstep-broken: FAIL, no mismatch in $(LOCKSTEP_BROKEN_DIR)/fault_$$fault/sim.log"; status=1; }; \
	  grep '^lockstep [^ ]*: FAIL' $(LOCKSTEP_BROKEN_DIR)/fault_$$fault/sim.log || status=1; \
	done; \
	((status)) || echo "lockstep-broken: PASS, the run failed on both faults, $$SECONDS s"; \
	exit $$status
