# Register reset read test of releases 1.3 and 1.4

REG_RESET_TEST := $(lastword $(MAKEFILE_LIST))

SHELL := bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
REG_RESET_DIR ?= build/reg_reset
REG_RESET_CPUS ?= 11-14
REG_RESET_TIMEOUT ?= 600
REG_RESET_SIM := poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps
REG_RESET_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
REG_RESET_BENCH_PATCHES := eco/tb.patch eco/tb14.patch

REG_RESET_PATCHES_release_1.3 := eco/rtl.patch eco/timing.patch eco/timing13.patch
REG_RESET_PATCHES_release_1.3_sg2 := $(REG_RESET_PATCHES_release_1.3) eco/sg2.patch
REG_RESET_PATCHES_release_1.4 := $(REG_RESET_PATCHES_release_1.3) eco/release14.patch
REG_RESET_PATCHES_release_1.4_sg2 := $(REG_RESET_PATCHES_release_1.4) eco/sg2.patch

# The release 1.3 runs must end on the new check's data mismatch
REG_RESET_BROKEN_LINE := ^BENCH FAIL reset_reg: [0-9]+ errors, first: register reset read: CONTROL acknowledged at a( \+ [12])? with reg_rdata 00000000, expected 00091501$$
REG_RESET_COUNTS_LINE := reset_reg: register reset reads acknowledged [0-9]+ at a, [0-9]+ at a \+ 1, [0-9]+ at a \+ 2,

.PHONY: reg-reset-read reg-reset-read-broken reg-reset-sources reg-reset-run

# ---------------------------------------------------------------------------
# Release 1.4 at both speed grades, both run before the target fails

reg-reset-read:
	$(MAKE) -f $(REG_RESET_TEST) --no-print-directory reg-reset-sources REG_RESET_DIR=$(REG_RESET_DIR) \
	  REG_RESET_RELEASES="release_1.4 release_1.4_sg2"
	status=0; \
	$(MAKE) -f $(REG_RESET_TEST) --no-print-directory reg-reset-run REG_RESET_DIR=$(REG_RESET_DIR) \
	  REG_RESET_RELEASE=release_1.4 REG_RESET_PERIOD=0.8888 || status=1; \
	$(MAKE) -f $(REG_RESET_TEST) --no-print-directory reg-reset-run REG_RESET_DIR=$(REG_RESET_DIR) \
	  REG_RESET_RELEASE=release_1.4_sg2 REG_RESET_PERIOD=0.8465 || status=1; \
	cat $(REG_RESET_DIR)/release_1.4_0.8888/result.txt $(REG_RESET_DIR)/release_1.4_sg2_0.8465/result.txt; \
	if ((status)); then echo "reg-reset-read: FAIL"; else echo "reg-reset-read: PASS"; fi; \
	exit $$status

# Release 1.3, the defect's release, must fail on the new check at both grades
reg-reset-read-broken:
	$(MAKE) -f $(REG_RESET_TEST) --no-print-directory reg-reset-sources REG_RESET_DIR=$(REG_RESET_DIR) \
	  REG_RESET_RELEASES="release_1.3 release_1.3_sg2"
	status=0; \
	$(MAKE) -f $(REG_RESET_TEST) --no-print-directory reg-reset-run REG_RESET_DIR=$(REG_RESET_DIR) \
	  REG_RESET_RELEASE=release_1.3 REG_RESET_PERIOD=0.8888 REG_RESET_EXPECT=broken || status=1; \
	$(MAKE) -f $(REG_RESET_TEST) --no-print-directory reg-reset-run REG_RESET_DIR=$(REG_RESET_DIR) \
	  REG_RESET_RELEASE=release_1.3_sg2 REG_RESET_PERIOD=0.8465 REG_RESET_EXPECT=broken || status=1; \
	cat $(REG_RESET_DIR)/release_1.3_0.8888/result.txt $(REG_RESET_DIR)/release_1.3_sg2_0.8465/result.txt; \
	if ((status)); then echo "reg-reset-read-broken: FAIL"; else echo "reg-reset-read-broken: PASS, release 1.3 failed on the new check"; fi; \
	exit $$status

# ---------------------------------------------------------------------------
# Patch each release's RTL and the testbench into REG_RESET_DIR

REG_RESET_RELEASES ?= release_1.4

reg-reset-sources:
	$(foreach release,$(REG_RESET_RELEASES),$(if $(REG_RESET_PATCHES_$(release)),,$(error reg-reset: FAIL, no patches for $(release))))
	@command -v poppy > /dev/null || { echo "reg-reset: FAIL, the simulator poppy is not on PATH"; exit 1; }
	@for file in rtl/scioto_bmc.sv tb/scioto_bmc_tb.sv $(REG_RESET_CELLS) $(REG_RESET_BENCH_PATCHES) \
	    $(sort $(foreach release,$(REG_RESET_RELEASES),$(REG_RESET_PATCHES_$(release)))); do \
	  test -f $$file || { echo "reg-reset: FAIL, no $$file"; exit 1; }; \
	done
	@ls macros/*.sv > /dev/null || { echo "reg-reset: FAIL, no memory models in macros"; exit 1; }
	mkdir -p $(REG_RESET_DIR)
	rm -rf $(REG_RESET_DIR)/bench && mkdir -p $(REG_RESET_DIR)/bench/tb
	cp tb/scioto_bmc_tb.sv $(REG_RESET_DIR)/bench/tb/
	cd $(REG_RESET_DIR)/bench && for patch_file in $(REG_RESET_BENCH_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch_file || exit 1; \
	done 2>&1 | tee patch.log
	$(foreach release,$(REG_RESET_RELEASES),rm -rf $(REG_RESET_DIR)/$(release) && mkdir -p $(REG_RESET_DIR)/$(release) && \
	  cp -r rtl $(REG_RESET_DIR)/$(release)/ && \
	  (cd $(REG_RESET_DIR)/$(release) && for patch_file in $(REG_RESET_PATCHES_$(release)); do \
	    patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch_file || exit 1; \
	  done 2>&1 | tee patch.log) &&) true

# ---------------------------------------------------------------------------
# One build and run of +test=reset_reg. REG_RESET_EXPECT=broken requires the
# new check's failure instead of a pass.

REG_RESET_RELEASE ?= release_1.4
REG_RESET_PERIOD ?= 0.8888
REG_RESET_EXPECT ?= pass
REG_RESET_NAME = $(REG_RESET_RELEASE)_$(REG_RESET_PERIOD)
REG_RESET_RUN_DIR = $(abspath $(REG_RESET_DIR))/$(REG_RESET_NAME)
REG_RESET_SOURCES = $(wildcard $(CURDIR)/macros/*.sv) $(REG_RESET_CELLS) \
  $(sort $(wildcard $(abspath $(REG_RESET_DIR))/$(REG_RESET_RELEASE)/rtl/*.sv)) \
  $(abspath $(REG_RESET_DIR))/bench/tb/scioto_bmc_tb.sv

reg-reset-run:
	@test -f $(REG_RESET_DIR)/$(REG_RESET_RELEASE)/rtl/scioto_bmc.sv || { \
	  echo "reg-reset: FAIL, no $(REG_RESET_DIR)/$(REG_RESET_RELEASE)/rtl/scioto_bmc.sv"; exit 1; }
	@test -f $(REG_RESET_DIR)/bench/tb/scioto_bmc_tb.sv || { echo "reg-reset: FAIL, no patched testbench"; exit 1; }
	rm -rf $(REG_RESET_RUN_DIR) && mkdir -p $(REG_RESET_RUN_DIR)
	@echo "reg-reset: building and running +test=reset_reg on $(REG_RESET_RELEASE) at $(REG_RESET_PERIOD) ns"
	@SECONDS=0 && sim_status=0; \
	timeout $(REG_RESET_TIMEOUT) taskset -c $(REG_RESET_CPUS) $(REG_RESET_SIM) --top scioto_bmc_tb \
	  $(REG_RESET_SOURCES) +test=reset_reg +period_ns=$(REG_RESET_PERIOD) > $(REG_RESET_RUN_DIR)/sim.log 2>&1 \
	  || sim_status=$$?; \
	seconds=$$SECONDS; \
	log=$(REG_RESET_RUN_DIR)/sim.log; \
	grep -E '^BENCH|reset_reg: .*register reset' $$log; \
	last=$$(tail -n 1 $$log); \
	broken='$(REG_RESET_BROKEN_LINE)'; \
	counts=$$(grep -E '$(REG_RESET_COUNTS_LINE)' $$log | tail -n 1 | sed 's/^.*acknowledged //'); \
	numbers=($$(echo "$$counts" | sed -E 's/^([0-9]+) at a, ([0-9]+) at a \+ 1, ([0-9]+) at a \+ 2,.*$$/\1 \2 \3/')); \
	if ((sim_status == 124)); then verdict="FAIL, timed out after $(REG_RESET_TIMEOUT) s"; \
	elif ((sim_status)); then verdict="FAIL, the simulator exited with $$sim_status (build error or crash)"; \
	elif [[ -z $$counts || $${#numbers[@]} != 3 ]]; then verdict="FAIL, no count of acknowledges in $$log"; \
	elif ((numbers[0] == 0 || numbers[1] == 0 || numbers[2] == 0)); then verdict="FAIL, an edge got no acknowledge"; \
	elif [[ $(REG_RESET_EXPECT) == pass ]]; then \
	  if [[ $$last == "BENCH PASS" ]] && ! grep -q -E '^BENCH FAIL|^ERROR' $$log; then verdict=PASS; \
	  else verdict="FAIL, the run did not pass"; fi; \
	elif [[ $$last =~ $$broken ]] && ! grep -q '^BENCH PASS' $$log; then verdict="PASS, the new check failed as required"; \
	else verdict="FAIL, the run did not end on the new check's failure"; fi; \
	echo "reg-reset: $(REG_RESET_RELEASE) at $(REG_RESET_PERIOD) ns, $$verdict, acknowledged $${counts:-none}, $$seconds s" \
	  | tee $(REG_RESET_RUN_DIR)/result.txt; \
	[[ $$verdict == PASS* ]]
