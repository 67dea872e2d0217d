# Scioto-BMC build

DESIGN := scioto_bmc
TERMS ?= 4
export FLOW_HOME ?= /opt/orfs/flow

# Layout builds go to build/flow, and those of another TERMS to a folder of their own
FLOW ?= build/flow$(if $(filter-out 4,$(TERMS)),/terms$(TERMS))

# Functional constraints and flow settings of the build. Speed grade 2 names
# its own.
FUNC_SDC ?= constraints/func.sdc
FLOW_SETTINGS ?=
export FUNC_SDC
ifneq ($(FLOW_SETTINGS),)
export FLOW_SETTINGS
endif
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SCRIPTS := $(FUNC_SDC) flow/setup.tcl flow/scan.tcl flow/clone.tcl \
  $(sort $(wildcard flow/$(DESIGN)/*.tcl)) $(if $(FLOW_SETTINGS),$(sort $(wildcard $(dir $(FLOW_SETTINGS))*.tcl)))
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 8 -exit

.PHONY: synth floorplan global place flow-ci
.DEFAULT_GOAL := place

# ---------------------------------------------------------------------------
# Layout flow: synthesis, floorplan, power grid, scan, placement

include tools/tools.mk
include tools/backend.mk
include tools/own_checks.mk
include tools/eco.mk
include tools/crosstalk.mk
include tools/update_test.mk
include tools/lockstep.mk
include tools/coef_read.mk
include tools/reg_reset.mk
include tests/proof/proof.mk
include tests/handoff/compare.mk
include tests/sg2/sg2.mk

synth: $(FLOW)/synth/$(DESIGN).v
floorplan: $(FLOW)/floorplan/$(DESIGN).def
global: $(FLOW)/global/$(DESIGN).def
place: $(FLOW)/place/$(DESIGN).def

# The flow as CI runs it: through detailed placement, with its checks
flow-ci:
	$(MAKE) place
	$(MAKE) check-design check-floorplan reports STAGE=place
	$(MAKE) equivalence EQ_STAGE=place

# ---------------------------------------------------------------------------
# Checks and reports of a placed stage

STAGE ?= place
STAGE_DEF = $(FLOW)/$(STAGE)/$(DESIGN).def
CHECK_ENV = FLOW_DIR=$(FLOW) STAGE=$(STAGE)

.PHONY: check-design check-floorplan check-floorplan-broken reports picture early

check-design: $(STAGE_DEF)
	$(CHECK_ENV) $(OPENROAD) scripts/check_design.tcl 2>&1 | tee $(FLOW)/$(STAGE)/check_design.log
	scripts/check_messages.sh $(FLOW)/$(STAGE)/check_design.log

# The floorplan check runs on four pinned CPUs
FLOORPLAN_CPUS ?= 0-3
FLOORPLAN_OPENROAD := QT_QPA_PLATFORM=offscreen taskset -c $(FLOORPLAN_CPUS) openroad -no_init -no_splash -threads 4 -exit

check-floorplan: $(STAGE_DEF)
	$(CHECK_ENV) $(FLOORPLAN_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW)/$(STAGE)/check_floorplan.log

# Bad copies of the final stage under build/checks/floorplan_broken, each of
# which the floorplan check must fail
check-floorplan-broken: $(FLOW)/final/$(DESIGN).def
	FLOW=$(FLOW) DESIGN=$(DESIGN) FLOORPLAN_CPUS=$(FLOORPLAN_CPUS) tests/floorplan/broken.sh

# Each report fails on its own limit; all three run before the target fails.
reports: $(STAGE_DEF)
	status=0; \
	for report in stages fanout area; do \
	  $(CHECK_ENV) $(OPENROAD) scripts/report_$$report.tcl 2>&1 | tee $(FLOW)/$(STAGE)/$$report.rpt || status=1; \
	done; \
	exit $$status

picture: $(STAGE_DEF)
	PICTURE_DEF=$(STAGE_DEF) PICTURE_PNG=$(FLOW)/pictures/$(STAGE).png $(OPENROAD) scripts/layout_picture.tcl

# Constraints and taps in every mode, before routing
early: $(FLOW)/place/$(DESIGN).def
	signoff run signoff/$(DESIGN).toml --early $(FLOW)/place/$(DESIGN).def --out build/signoff-early

# ---------------------------------------------------------------------------
# Model, vectors and the sign-off command's function checks

.PHONY: model excitation drift-study cases cases-check function ci signoff signoff-record

model:
	python3 model/check_model.py

# The calibration loop on named inputs, single-threaded, about two minutes
RULE ?= 1.0
excitation:
	python3 model/excitation.py --rule $(RULE)

# The cause of release 1.0's broadband drift and the fixes tried, 55 model
# runs of 1,000 iterations on twelve processes, about 20 minutes
drift-study:
	mkdir -p build/model
	python3 model/drift_study.py --jobs 12 --json build/model/drift_study.json | tee build/model/drift_study.txt
	python3 model/drift_study.py --part strong | tee build/model/drift_strong.txt
	python3 model/drift_study.py --part profile | tee build/model/drift_profile.txt

cases:
	python3 model/gen_cases.py

# Regenerate the vectors apart and hold the committed ones to them
cases-check:
	rm -rf build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# Release 1.1's testbench, patched in a copy beside the patched RTL
.PHONY: eco-sources eco-tb eco-cases-check eco-function
eco-sources: eco-rtl eco-tb
eco-tb: build/eco/tb/scioto_bmc_tb.sv

build/eco/tb/scioto_bmc_tb.sv: tb/scioto_bmc_tb.sv eco/tb.patch
	rm -rf build/eco/tb && mkdir -p build/eco/tb
	cp tb/scioto_bmc_tb.sv build/eco/tb/
	cd build/eco && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch

# Release 1.4's testbench: release 1.1's with the register-reset read test
.PHONY: eco-release14-tb
eco-release14-tb: build/eco_release14/tb/scioto_bmc_tb.sv

build/eco_release14/tb/scioto_bmc_tb.sv: tb/scioto_bmc_tb.sv eco/tb.patch eco/tb14.patch
	rm -rf build/eco_release14/tb && mkdir -p build/eco_release14/tb
	cp tb/scioto_bmc_tb.sv build/eco_release14/tb/
	cd build/eco_release14 && for patch_file in eco/tb.patch eco/tb14.patch; do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch_file || exit 1; \
	done

# Regenerate release 1.1's vectors apart and hold the committed ones to them
eco-cases-check:
	rm -rf build/eco/cases
	python3 model/gen_cases.py --rule 1.1 --out build/eco/cases
	diff -r build/eco/cases eco/cases

eco-function: eco-sources
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff-eco-function

# Release 1.2's RTL, with both patches, and release 1.1's testbench unchanged
.PHONY: eco-timing-sources eco-timing-function
eco-timing-sources: eco-timing-rtl eco-tb

eco-timing-function: eco-timing-sources
	signoff run signoff/$(DESIGN)_timing.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff-timing-function

# Everything that continuous integration runs
ci:
	scripts/run_ci.sh

# ---------------------------------------------------------------------------
# Sign-off of the two current releases, 1.4 for speed grade 1 and the speed
# grade 2 build, each in whole with the project's scripts, on lanes of six
# CPUs. Releases 1.0 to 1.3 are built again and held to the files that their
# own sign-off runs judged (runs/judged.sha256), so their layout checks are
# not repeated, and their function checks run on the last three CPUs. The
# grade is built beside the builds of speed grade 1, and its sign-off starts
# once both have ended, because its frozen-outline check and its abstract
# comparison read release 1.3's final layout, which the builds make. The
# sign-off command counts eight cores in each of the two
# lanes, more than a lane has, because it starts the testbench's long model
# builds only while a counted core is free, and with fewer they run one
# after another. Sixteen in all keeps the checks in flight near run 20's
# fifteen, which fitted in the machine's memory.
# Every step runs, each lane's output goes to a log of its own, and the
# target fails at the end if any of them failed.
SIGNOFF_LOGS := build/signoff-logs
SIGNOFF_JOBS ?=
SIGNOFF_J = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

# --record writes the current builds' figures to runs/signoff.csv, after a
# change that moves them
SIGNOFF_RECORD ?=
SIGNOFF_BUILT := -o gds -o eco -o eco-timing -o eco-timing13 -o eco-release14
SIGNOFF_LANES := release_1.4 speed_grade_2 older_releases
RELEASE14_CPUS ?= 0-5
SG2_CPUS ?= 6-11
OLDER_CPUS ?= 12-14

.PHONY: signoff signoff-all signoff-older judged-record rebuilt-check

signoff: eco-tb eco-release14-tb
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	lane() { \
	  cpus=$$1; name=$$2; shift 2; \
	  echo "signoff: $$name started at $$(date +%H:%M:%S) on CPUs $$cpus"; \
	  SECONDS=0; \
	  taskset -c $$cpus "$$@" BACKEND_CPUS=$$cpus FLOORPLAN_CPUS=$$cpus RISKS_CPUS=$$cpus XTALK_CLASSES_CPUS=$$cpus \
	    COMPARE_CPUS=$$cpus UPDATE_CPUS=$$cpus COEF_READ_CPUS=$$cpus > $(SIGNOFF_LOGS)/$$name.log 2>&1; \
	  result=$$?; \
	  echo "signoff: $$name ended at $$(date +%H:%M:%S) after $$((SECONDS / 60)) min with status $$result"; \
	  return $$result; \
	}; \
	lane $(SG2_CPUS) speed_grade_2_build $(MAKE) --no-print-directory sg2 sg2-sources & grade_build=$$!; \
	lane $(RELEASE14_CPUS) builds $(MAKE) --no-print-directory gds eco-release14 eco-sources eco-timing-sources \
	  eco-timing13-sources eco-release14-sources || status=1; \
	wait $$grade_build || status=1; \
	lane $(SG2_CPUS) speed_grade_2 $(MAKE) --no-print-directory signoff-sg2 SIGNOFF_JOBS=8 & grade=$$!; \
	lane $(RELEASE14_CPUS) release_1.4 $(MAKE) --no-print-directory signoff-release14 $(SIGNOFF_BUILT) \
	  SIGNOFF_JOBS=8 & current=$$!; \
	lane $(OLDER_CPUS) older_releases $(MAKE) --no-print-directory signoff-older $(SIGNOFF_BUILT) || status=1; \
	wait $$current || status=1; \
	wait $$grade || status=1; \
	for name in builds speed_grade_2_build $(SIGNOFF_LANES); do \
	  echo "== $$name"; \
	  grep -hE '^SIGNOFF |^[a-z0-9-]+: (PASS|FAIL|OPEN)' $(SIGNOFF_LOGS)/$$name.log; \
	done; \
	open=$$(cat $(SIGNOFF_LOGS)/*.log | grep -cE '^SIGNOFF OPEN|^[a-z0-9-]+: OPEN'); \
	echo "signoff: $$( ((status)) && echo FAIL || echo PASS )$$( ((open)) && echo ", with $$open verdicts open on signoff/pending"), logs in $(SIGNOFF_LOGS)"; \
	exit $$status

# Releases 1.0 to 1.3 rebuilt against the files that their sign-off runs
# judged, then the function checks of releases 1.0 to 1.3, one after the other
signoff-older:
	status=0; \
	$(MAKE) --no-print-directory rebuilt-check || status=1; \
	for config in $(DESIGN) $(DESIGN)_eco $(DESIGN)_timing $(DESIGN)_timing13; do \
	  $(PINNED) signoff run signoff/$$config.toml -j 12 --only lock,design,bench,coverage,mutants \
	    --out build/signoff-$$config-function 2>&1 | tail -12 || status=1; \
	done; \
	exit $$status

# Hold each layout's final DEF, GDS and netlists to the files that its
# release's sign-off judged
JUDGED := runs/judged.sha256
JUDGED_FLOWS ?= build/flow build/flow_eco build/flow_timing build/flow_timing13
JUDGED_FILES = $(foreach flow,$(JUDGED_FLOWS),$(flow)/final/$(DESIGN).def $(flow)/final/$(DESIGN).gds \
  $(flow)/final/$(DESIGN).v $(flow)/synth/$(DESIGN).v)

rebuilt-check:
	@status=0; \
	for file in $(JUDGED_FILES); do \
	  judged=$$(awk -v file=$$file '$$2 == file {print $$1}' $(JUDGED)); \
	  if [ -z "$$judged" ]; then echo "rebuilt-check: FAIL, $$file is not in $(JUDGED)"; status=1; continue; fi; \
	  if [ ! -f $$file ]; then echo "rebuilt-check: FAIL, $$file was not built"; status=1; continue; fi; \
	  built=$$(sha256sum $$file | cut -d' ' -f1); \
	  if [ "$$built" = "$$judged" ]; then echo "rebuilt-check: same  $$file  $${built:0:16}"; \
	  else echo "rebuilt-check: FAIL, $$file is $${built:0:16}, judged $${judged:0:16}"; status=1; fi; \
	done; \
	echo "rebuilt-check: $$( ((status)) && echo FAIL || echo PASS ) on $(JUDGED_FLOWS)"; \
	exit $$status

# Write the record from the layouts as built, once their sign-off runs passed
judged-record:
	{ echo "# Files that the sign-off runs of the releases judged: final DEF, GDS and"; \
	  echo "# netlist, and the synthesized netlist. Written by make judged-record."; \
	  sha256sum $(JUDGED_FILES); } > $(JUDGED)

# Whole sign-off of releases 1.0 to 1.3 and the project's own scripts on each
# layout. Release 1.0 is built first. Its sign-off then runs on one lane of
# CPUs while the three ECOs are built and their sources patched on the
# others, and the ECO releases follow on the three lanes.
signoff-all: gds
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	lane() { \
	  cpus=$$1; name=$$2; shift 2; \
	  echo "signoff-all: $$name started at $$(date +%H:%M:%S) on CPUs $$cpus"; \
	  $(MAKE) --no-print-directory "$$@" $(SIGNOFF_BUILT) BACKEND_CPUS=$$cpus FLOORPLAN_CPUS=$$cpus \
	    XTALK_CLASSES_CPUS=$$cpus SIGNOFF_JOBS=5 > $(SIGNOFF_LOGS)/$$name.log 2>&1; \
	  result=$$?; \
	  echo "signoff-all: $$name ended at $$(date +%H:%M:%S) with status $$result"; \
	  return $$result; \
	}; \
	lane 0-4 release_1.0 signoff-release10 & first=$$!; \
	$(MAKE) --no-print-directory eco-timing13 eco-sources eco-timing-sources eco-timing13-sources BACKEND_CPUS=5-14 \
	  > $(SIGNOFF_LOGS)/eco_builds.log 2>&1 || { status=1; echo "signoff-all: FAIL, the ECO builds; see $(SIGNOFF_LOGS)/eco_builds.log"; }; \
	lane 10-14 release_1.3 signoff-timing13 & fourth=$$!; \
	lane 5-9 release_1.1 signoff-eco & second=$$!; \
	wait $$first || status=1; \
	lane 0-4 release_1.2 signoff-timing & third=$$!; \
	wait $$second || status=1; \
	wait $$third || status=1; \
	wait $$fourth || status=1; \
	for name in release_1.0 release_1.1 release_1.2 release_1.3; do \
	  echo "== $$name"; \
	  grep -hE '^SIGNOFF |^[a-z-]+: (PASS|FAIL|OPEN)' $(SIGNOFF_LOGS)/$$name.log; \
	done; \
	echo "signoff-all: $$( ((status)) && echo FAIL || echo PASS ), logs in $(SIGNOFF_LOGS)"; \
	exit $$status

# Whole sign-off of release 1.0's routed layout and the project's scripts on it
.PHONY: signoff-release10
signoff-release10: gds
	status=0; \
	$(MAKE) signoff-full || status=1; \
	$(MAKE) lockup-links || status=1; \
	$(MAKE) power-breakdown risks || status=1; \
	$(MAKE) reports STAGE=final || status=1; \
	$(MAKE) check-floorplan STAGE=place || status=1; \
	$(MAKE) check-floorplan STAGE=final || status=1; \
	$(MAKE) scan-shift reset-xcheck reset-xcheck-netlist XCHECK_NETLIST=$(FLOW)/final/$(DESIGN).v || status=1; \
	exit $$status

# Whole sign-off of release 1.1, the ECO layout, and the same project
# scripts on it, with its checks under build/checks/eco
ECO_SIGNOFF := build/signoff-eco
ECO_CHECKS := build/checks/eco
ECO_FINAL := build/flow_eco/final/$(DESIGN)

.PHONY: signoff-eco signoff-eco-full signoff-eco-record
signoff-eco: eco
	status=0; \
	$(MAKE) signoff-eco-full || status=1; \
	$(MAKE) lockup-links LOCKUP_DEF=$(ECO_FINAL).def LOCKUP_SPEF=$(ECO_SIGNOFF)/parasitics \
	  LOCKUP_DIR=$(ECO_CHECKS)/lockup_links || status=1; \
	mkdir -p $(ECO_CHECKS); \
	python3 scripts/power_breakdown.py $(ECO_SIGNOFF) | tee $(ECO_CHECKS)/power_breakdown.rpt || status=1; \
	$(MAKE) risks LOCKUP_DEF=$(ECO_FINAL).def LOCKUP_SPEF=$(ECO_SIGNOFF)/parasitics RISKS_DIR=$(ECO_CHECKS)/risks \
	  RISK_CONGESTION=build/flow_eco/eco/congestion.rpt RISK_ROUTE_LOG=build/flow_eco/eco/eco.log || status=1; \
	$(MAKE) reports STAGE=final FLOW=build/flow_eco || status=1; \
	$(MAKE) check-floorplan STAGE=final FLOW=build/flow_eco || status=1; \
	$(MAKE) scan-shift reset-xcheck reset-xcheck-netlist FLOW=build/flow_eco CHECKS=$(ECO_CHECKS) \
	  SCAN_NETLIST=$(ECO_FINAL).v XCHECK_RTL=build/eco/rtl XCHECK_NETLIST=$(ECO_FINAL).v || status=1; \
	$(MAKE) crosstalk-final || status=1; \
	$(MAKE) crosstalk-final FLOW=build/flow_eco || status=1; \
	exit $$status

# Whole sign-off of release 1.2, the timing ECO on release 1.1's layout, the
# same project scripts on it, and the coupling estimate by class, which fails
# the target when any end misses. The estimates of releases 1.0 and 1.1 are
# reported beside it, and fail the target only when they cannot be made.
TIMING_SIGNOFF := build/signoff-timing
TIMING_CHECKS := build/checks/timing
TIMING_FINAL := $(TIMING_FLOW)/final/$(DESIGN)
XTALK_REPORT_ONLY = { $(MAKE) crosstalk-classes FLOW=$(1) > $(1)/final/crosstalk_classes.log 2>&1 \
  || grep -q "^crosstalk-classes: FAIL, [0-9]* ends miss" $(1)/final/crosstalk_classes.log; } \
  && grep "^crosstalk-classes" $(1)/final/crosstalk_classes.log

.PHONY: signoff-timing signoff-timing-full signoff-timing-record handoff-timing
signoff-timing: eco-timing
	status=0; \
	$(MAKE) signoff-timing-full || status=1; \
	$(MAKE) lockup-links LOCKUP_DEF=$(TIMING_FINAL).def LOCKUP_SPEF=$(TIMING_SIGNOFF)/parasitics \
	  LOCKUP_DIR=$(TIMING_CHECKS)/lockup_links || status=1; \
	mkdir -p $(TIMING_CHECKS); \
	python3 scripts/power_breakdown.py $(TIMING_SIGNOFF) | tee $(TIMING_CHECKS)/power_breakdown.rpt || status=1; \
	$(MAKE) risks LOCKUP_DEF=$(TIMING_FINAL).def LOCKUP_SPEF=$(TIMING_SIGNOFF)/parasitics \
	  RISKS_DIR=$(TIMING_CHECKS)/risks RISK_CONGESTION=$(TIMING_FLOW)/eco/congestion.rpt \
	  RISK_ROUTE_LOG=$(TIMING_FLOW)/eco/eco.log || status=1; \
	$(MAKE) reports STAGE=final FLOW=$(TIMING_FLOW) $(TIMING_ECO) || status=1; \
	$(MAKE) check-floorplan STAGE=final FLOW=$(TIMING_FLOW) $(TIMING_ECO) || status=1; \
	$(MAKE) scan-shift reset-xcheck reset-xcheck-netlist FLOW=$(TIMING_FLOW) $(TIMING_ECO) CHECKS=$(TIMING_CHECKS) \
	  SCAN_NETLIST=$(TIMING_FINAL).v XCHECK_RTL=build/eco_timing/rtl XCHECK_NETLIST=$(TIMING_FINAL).v || status=1; \
	exit $$status

# The coupling estimate of the newest release by class. A miss fails unless
# signoff/pending lists it under XTALK_KEY, and a listed row fails once
# nothing misses, so that it is taken out.
XTALK_NEWEST ?= $(RELEASE14_FLOW)
XTALK_KEY ?= crosstalk-classes
.PHONY: crosstalk-timing
crosstalk-timing:
	@log=$(XTALK_NEWEST)/final/crosstalk_classes.log; mkdir -p $(XTALK_NEWEST)/final; \
	listed=$$(grep -s '^$(XTALK_KEY) ' signoff/pending); \
	if $(MAKE) --no-print-directory crosstalk-classes FLOW=$(XTALK_NEWEST) > $$log 2>&1; then \
	  grep "^crosstalk-classes" $$log; \
	  if [ -n "$$listed" ]; then echo "crosstalk-timing: FAIL, nothing misses, so take the row out of signoff/pending"; exit 1; fi; \
	  echo "crosstalk-timing: PASS"; \
	elif grep -q "^crosstalk-classes: FAIL, [0-9]* ends miss" $$log && [ -n "$$listed" ]; then \
	  grep "^crosstalk-classes" $$log; \
	  echo "crosstalk-timing: OPEN, the miss is listed in signoff/pending: $$listed"; \
	else \
	  tail -20 $$log; echo "crosstalk-timing: FAIL, see $$log"; exit 1; \
	fi

signoff-timing-full: eco-timing eco-timing-sources
	$(PINNED) signoff run signoff/$(DESIGN)_timing.toml $(SIGNOFF_J) --out $(TIMING_SIGNOFF)

signoff-timing-record: eco-timing eco-timing-sources
	signoff run signoff/$(DESIGN)_timing.toml --record --out $(TIMING_SIGNOFF)

# Hand-off views of release 1.2, from the timing ECO's final database
handoff-timing: eco-timing
	$(MAKE) handoff check-handoff FLOW=$(TIMING_FLOW) $(TIMING_ECO) CHECKS=$(TIMING_CHECKS) \
	  -o $(TIMING_FLOW)/final/$(DESIGN).gds -o $(TIMING_FLOW)/final/$(DESIGN).def

# Whole sign-off of release 1.3, the second timing ECO, on release 1.2's
# layout, the same project scripts on it, and the coupling estimate by class,
# which fails the target when any end misses. The estimates of releases 1.0
# to 1.2 are reported beside it, and fail the target only when they cannot be
# made.
TIMING13_SIGNOFF := build/signoff-timing13
TIMING13_CHECKS := build/checks/timing13
TIMING13_FINAL := $(TIMING13_FLOW)/final/$(DESIGN)

.PHONY: signoff-timing13 signoff-timing13-full signoff-timing13-record handoff-timing13
.PHONY: eco-timing13-sources eco-timing13-function
signoff-timing13: eco-timing13
	status=0; \
	$(MAKE) signoff-timing13-full || status=1; \
	$(MAKE) handoff-compare-timing13 COMPARE_SIGNOFF=$(TIMING13_SIGNOFF) COMPARE_CPUS=$(BACKEND_CPUS) \
	  COMPARE_THREADS=$(BACKEND_THREADS) || status=1; \
	$(MAKE) lockup-links LOCKUP_DEF=$(TIMING13_FINAL).def LOCKUP_SPEF=$(TIMING13_SIGNOFF)/parasitics \
	  LOCKUP_DIR=$(TIMING13_CHECKS)/lockup_links || status=1; \
	mkdir -p $(TIMING13_CHECKS); \
	python3 scripts/power_breakdown.py $(TIMING13_SIGNOFF) | tee $(TIMING13_CHECKS)/power_breakdown.rpt || status=1; \
	$(MAKE) risks LOCKUP_DEF=$(TIMING13_FINAL).def LOCKUP_SPEF=$(TIMING13_SIGNOFF)/parasitics \
	  RISKS_DIR=$(TIMING13_CHECKS)/risks RISK_CONGESTION=$(TIMING13_FLOW)/eco/congestion.rpt \
	  RISK_ROUTE_LOG=$(TIMING13_FLOW)/eco/eco.log || status=1; \
	$(MAKE) reports STAGE=final FLOW=$(TIMING13_FLOW) $(TIMING13_ECO) || status=1; \
	$(MAKE) check-floorplan STAGE=final FLOW=$(TIMING13_FLOW) $(TIMING13_ECO) || status=1; \
	$(MAKE) scan-shift reset-xcheck reset-xcheck-netlist FLOW=$(TIMING13_FLOW) $(TIMING13_ECO) CHECKS=$(TIMING13_CHECKS) \
	  SCAN_NETLIST=$(TIMING13_FINAL).v XCHECK_RTL=build/eco_timing13/rtl XCHECK_NETLIST=$(TIMING13_FINAL).v || status=1; \
	$(call XTALK_REPORT_ONLY,build/flow) || status=1; \
	$(call XTALK_REPORT_ONLY,build/flow_eco) || status=1; \
	$(call XTALK_REPORT_ONLY,$(TIMING_FLOW)) || status=1; \
	$(MAKE) crosstalk-timing || status=1; \
	$(MAKE) update-sequences coef-read lockstep proof || status=1; \
	exit $$status

signoff-timing13-full: eco-timing13 eco-timing13-sources
	$(PINNED) signoff run signoff/$(DESIGN)_timing13.toml $(SIGNOFF_J) --out $(TIMING13_SIGNOFF)

signoff-timing13-record: eco-timing13 eco-timing13-sources
	signoff run signoff/$(DESIGN)_timing13.toml --record --out $(TIMING13_SIGNOFF)

# Release 1.3's RTL, with all three patches, and release 1.1's testbench
eco-timing13-sources: eco-timing13-rtl eco-tb

eco-timing13-function: eco-timing13-sources
	signoff run signoff/$(DESIGN)_timing13.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff-timing13-function

# Hand-off views of release 1.3, from its ECO's final database
handoff-timing13: eco-timing13
	$(MAKE) handoff check-handoff FLOW=$(TIMING13_FLOW) $(TIMING13_ECO) CHECKS=$(TIMING13_CHECKS) \
	  -o $(TIMING13_FLOW)/final/$(DESIGN).gds -o $(TIMING13_FLOW)/final/$(DESIGN).def

# Whole sign-off of release 1.4, the register-reset ECO on release 1.3's
# layout, and the same project scripts on it. The coupling estimates of
# releases 1.0 to 1.3 are reported beside it, and fail the target only when
# they cannot be made.
RELEASE14_SIGNOFF := build/signoff-release14
RELEASE14_CHECKS := build/checks/release14
RELEASE14_FINAL := $(RELEASE14_FLOW)/final/$(DESIGN)

.PHONY: signoff-release14 signoff-release14-full signoff-release14-record handoff-release14
.PHONY: eco-release14-sources eco-release14-function
signoff-release14: eco-release14
	status=0; \
	$(MAKE) signoff-release14-full || status=1; \
	$(MAKE) handoff-compare-release14 COMPARE_SIGNOFF=$(RELEASE14_SIGNOFF) COMPARE_CPUS=$(BACKEND_CPUS) \
	  COMPARE_THREADS=$(BACKEND_THREADS) || status=1; \
	$(MAKE) lockup-links LOCKUP_DEF=$(RELEASE14_FINAL).def LOCKUP_SPEF=$(RELEASE14_SIGNOFF)/parasitics \
	  LOCKUP_DIR=$(RELEASE14_CHECKS)/lockup_links || status=1; \
	mkdir -p $(RELEASE14_CHECKS); \
	python3 scripts/power_breakdown.py $(RELEASE14_SIGNOFF) | tee $(RELEASE14_CHECKS)/power_breakdown.rpt || status=1; \
	$(MAKE) risks LOCKUP_DEF=$(RELEASE14_FINAL).def LOCKUP_SPEF=$(RELEASE14_SIGNOFF)/parasitics \
	  RISKS_DIR=$(RELEASE14_CHECKS)/risks RISK_CONGESTION=$(RELEASE14_FLOW)/eco/congestion.rpt \
	  RISK_ROUTE_LOG=$(RELEASE14_FLOW)/eco/eco.log || status=1; \
	$(MAKE) reports STAGE=final FLOW=$(RELEASE14_FLOW) $(RELEASE14_ECO) || status=1; \
	$(MAKE) check-floorplan STAGE=final FLOW=$(RELEASE14_FLOW) $(RELEASE14_ECO) || status=1; \
	$(MAKE) scan-shift reset-xcheck reset-xcheck-netlist FLOW=$(RELEASE14_FLOW) $(RELEASE14_ECO) CHECKS=$(RELEASE14_CHECKS) \
	  SCAN_NETLIST=$(RELEASE14_FINAL).v XCHECK_RTL=build/eco_release14/rtl XCHECK_NETLIST=$(RELEASE14_FINAL).v || status=1; \
	$(call XTALK_REPORT_ONLY,build/flow) || status=1; \
	$(call XTALK_REPORT_ONLY,build/flow_eco) || status=1; \
	$(call XTALK_REPORT_ONLY,$(TIMING_FLOW)) || status=1; \
	$(call XTALK_REPORT_ONLY,$(TIMING13_FLOW)) || status=1; \
	$(MAKE) crosstalk-timing || status=1; \
	$(MAKE) update-sequences coef-read lockstep proof reg-reset-read reg-reset-read-broken || status=1; \
	exit $$status

signoff-release14-full: eco-release14 eco-release14-sources
	$(PINNED) signoff run signoff/$(DESIGN)_release14.toml $(SIGNOFF_J) $(SIGNOFF_RECORD) --out $(RELEASE14_SIGNOFF)

signoff-release14-record: eco-release14 eco-release14-sources
	signoff run signoff/$(DESIGN)_release14.toml --record --out $(RELEASE14_SIGNOFF)

# Release 1.4's RTL, with all four patches, and its testbench
eco-release14-sources: eco-release14-rtl eco-release14-tb

eco-release14-function: eco-release14-sources
	signoff run signoff/$(DESIGN)_release14.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff-release14-function

# Hand-off views of release 1.4, from its ECO's final database
handoff-release14: eco-release14
	$(MAKE) handoff check-handoff FLOW=$(RELEASE14_FLOW) $(RELEASE14_ECO) CHECKS=$(RELEASE14_CHECKS) \
	  -o $(RELEASE14_FLOW)/final/$(DESIGN).gds -o $(RELEASE14_FLOW)/final/$(DESIGN).def

# Hand-off views of release 1.1, from the ECO's final database, read back
# like release 1.0's. The final stage is made by the ECO, never by the flow's
# own rules in that folder.
.PHONY: handoff-eco
handoff-eco: eco
	$(MAKE) handoff check-handoff FLOW=build/flow_eco CHECKS=$(ECO_CHECKS) \
	  -o build/flow_eco/final/$(DESIGN).gds -o build/flow_eco/final/$(DESIGN).def

signoff-eco-full: eco eco-sources
	$(PINNED) signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_J) --out $(ECO_SIGNOFF)

signoff-eco-record: eco eco-sources
	signoff run signoff/$(DESIGN)_eco.toml --record --out $(ECO_SIGNOFF)

# Setup and hold of every chain link through a lockup latch in scan shift, at
# SS and FF, on the final DEF with the parasitics of the whole sign-off run
LOCKUP_DEF ?= $(FLOW)/final/$(DESIGN).def
LOCKUP_SPEF ?= build/signoff-full/parasitics
LOCKUP_DIR ?= build/checks/lockup_links

.PHONY: lockup-links lockup-links-broken
lockup-links:
	rm -rf $(LOCKUP_DIR) && mkdir -p $(LOCKUP_DIR)
	status=0; \
	for corner in SS FF; do \
	  LINK_CORNER=$$corner LINK_DEF=$(LOCKUP_DEF) LINK_SPEF=$(LOCKUP_SPEF)/$$corner.spef \
	    $(OPENROAD) scripts/report_lockup_links.tcl > $(LOCKUP_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -q "^lockup_links: $$corner, .* 0 failures" $(LOCKUP_DIR)/$$corner.log || status=1; \
	  grep "^scan_lockup\|^lockup_links" $(LOCKUP_DIR)/$$corner.log; \
	done; \
	echo "lockup-links: $$( ((status)) && echo FAIL || echo PASS ) on $(LOCKUP_DEF)"; \
	exit $$status

# Power of the whole run by kind of cell, an estimate with the SRAMs' views
.PHONY: power-breakdown risks risks-broken
power-breakdown:
	mkdir -p build/checks
	python3 scripts/power_breakdown.py build/signoff-full | tee build/checks/power_breakdown.rpt

# The specification's known risks on the routed layout: the worst sample port
# paths with their wire, and the cells, congestion and most used global-route
# edge in the SRAM channels. Each corner routes the final placement globally
# again, on four pinned CPUs.
RISKS_DIR ?= build/checks/risks
RISK_CONGESTION ?= $(FLOW)/route/congestion.rpt
RISK_ROUTE_LOG ?= $(FLOW)/route/route.log
RISKS_CPUS ?= 0-3
RISKS_OPENROAD := QT_QPA_PLATFORM=offscreen taskset -c $(RISKS_CPUS) openroad -no_init -no_splash -threads 4 -exit

risks:
	mkdir -p $(RISKS_DIR)
	for corner in SS FF; do \
	  echo "risks: $$corner corner on $(LOCKUP_DEF)"; \
	  RISK_CORNER=$$corner RISK_DEF=$(LOCKUP_DEF) RISK_SPEF=$(LOCKUP_SPEF)/$$corner.spef \
	    RISK_CONGESTION=$(RISK_CONGESTION) RISK_ROUTE_LOG=$(RISK_ROUTE_LOG) \
	    $(RISKS_OPENROAD) scripts/report_risks.tcl > $(RISKS_DIR)/$$corner.log 2>&1 \
	    || { grep "^report_risks: FAIL" $(RISKS_DIR)/$$corner.log || tail -5 $(RISKS_DIR)/$$corner.log; exit 1; }; \
	  grep -q "^report_risks: done" $(RISKS_DIR)/$$corner.log || exit 1; \
	  grep "^adc\|^ddc\|^channel" $(RISKS_DIR)/$$corner.log; \
	done

# Bad copies of the final DEF, each of which the risk report must fail
RISKS_BROKEN_DIR ?= build/checks/risks_broken
risks-broken:
	FLOW=$(FLOW) LOCKUP_DEF=$(LOCKUP_DEF) LOCKUP_SPEF=$(LOCKUP_SPEF) RISKS_BROKEN_DIR=$(RISKS_BROKEN_DIR) \
	  RISKS_CPUS=$(RISKS_CPUS) tests/risks/broken.sh

# Move one clk_reg lockup latch onto a clk_core leaf in a copy of the DEF; the
# latch then holds nothing past clk_core's edge, and the check must fail.
LOCKUP_BROKEN_DIR := build/checks/lockup_links_broken
lockup-links-broken:
	rm -rf $(LOCKUP_BROKEN_DIR) && mkdir -p $(LOCKUP_BROKEN_DIR)
	python3 tests/lockup/move_latch_clock.py $(LOCKUP_DEF) $(LOCKUP_BROKEN_DIR)/$(DESIGN).def \
	  | tee $(LOCKUP_BROKEN_DIR)/moved.txt
	if $(MAKE) --no-print-directory lockup-links LOCKUP_DEF=$(LOCKUP_BROKEN_DIR)/$(DESIGN).def \
	  LOCKUP_DIR=$(LOCKUP_BROKEN_DIR)/run; then \
	  echo "lockup-links-broken: FAIL, the check passed with a latch on the wrong clock"; exit 1; fi
	latch=$$(awk '{print $$2}' $(LOCKUP_BROKEN_DIR)/moved.txt); \
	grep -q "^$$latch *in  hold  FAIL" $(LOCKUP_BROKEN_DIR)/run/SS.log
	@echo "lockup-links-broken: PASS, the check failed on the moved latch"

# Renew runs/signoff.csv from a whole run, after a change that moves the figures
signoff-record: gds
	signoff run signoff/$(DESIGN).toml --record --out build/signoff-full

# ---------------------------------------------------------------------------
# Hand-off views

HANDOFF ?= $(FLOW)/handoff
HANDOFF_CHECK ?= $(CHECKS)/handoff
HANDOFF_PARTS ?= lef liberty sdc gds
HANDOFF_TIMEOUT ?= 900
HANDOFF_ENV = HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_CHECK) HANDOFF_DEF=$(FLOW)/final/$(DESIGN).def
HANDOFF_OPENROAD := QT_QPA_PLATFORM=offscreen taskset -c $(BACKEND_CPUS) openroad -no_init -no_splash -threads 1 -exit
HANDOFF_STA := taskset -c $(BACKEND_CPUS) sta -no_init -no_splash -threads 1 -exit

.PHONY: check-handoff check-handoff-broken

# Read each view back in a session of its own. A part passes only on its own
# PASS line, so that a crash or a time-out fails, and every part runs before
# the target fails.
check-handoff: $(FLOW)/final/$(DESIGN).def $(FLOW)/final/$(DESIGN).gds
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@status=0; failed=; \
	run() { \
	  log=$(HANDOFF_CHECK)/$$1.log; label=$$2; shift 2; \
	  timeout $(HANDOFF_TIMEOUT) "$$@" 2>&1 | tee $$log; \
	  grep -qx "$$label: PASS" $$log || { status=1; failed="$$failed $$label,"; }; \
	}; \
	for part in $(HANDOFF_PARTS); do \
	  case $$part in \
	    lef) run lef lef env $(HANDOFF_ENV) HANDOFF_PART=lef $(HANDOFF_OPENROAD) scripts/check_handoff.tcl ;; \
	    liberty) \
	      for corner in SS TT FF; do \
	        run liberty_$$corner "liberty $$corner" env $(HANDOFF_ENV) HANDOFF_PART=liberty HANDOFF_CORNER=$$corner \
	          $(HANDOFF_STA) scripts/check_handoff.tcl; \
	      done; \
	      run corners corners env $(HANDOFF_ENV) HANDOFF_PART=corners $(HANDOFF_STA) scripts/check_handoff.tcl ;; \
	    sdc) \
	      for mode in func shift; do \
	        run sdc_$$mode "sdc $$mode" env $(HANDOFF_ENV) HANDOFF_PART=sdc HANDOFF_MODE=$$mode \
	          $(HANDOFF_STA) scripts/check_handoff.tcl; \
	      done ;; \
	    gds) run gds gds taskset -c $(BACKEND_CPUS) $(PYTHON) scripts/check_handoff_gds.py \
	      --handoff $(HANDOFF) --final $(FLOW)/final/$(DESIGN).gds ;; \
	    *) echo "check-handoff: no part $$part"; status=1; failed="$$failed $$part," ;; \
	  esac; \
	done; \
	if ((status)); then result="FAIL, failed:$${failed%,}"; else result=PASS; fi; \
	echo "check-handoff: $$result on $(HANDOFF)" | tee $(HANDOFF_CHECK)/result.txt; \
	exit $$status

# Break one view at a time in copies, and require the check to fail on each
# with the expected message. The final stage is up to date by then, so the
# inner runs take it as it is.
check-handoff-broken: $(FLOW)/final/$(DESIGN).def $(FLOW)/final/$(DESIGN).gds
	HANDOFF=$(HANDOFF) HANDOFF_BROKEN=$(CHECKS)/handoff_broken PYTHON=$(PYTHON) tests/handoff/broken.sh \
	  FLOW=$(FLOW) BACKEND_CPUS=$(BACKEND_CPUS) \
	  -o $(FLOW)/final/$(DESIGN).def -o $(FLOW)/final/$(DESIGN).gds

# ---------------------------------------------------------------------------
# Speed grade 2: release 1.4's RTL with the grade's timing patch. The grade
# is laid out anew at 846.5 ps from release 1.3's RTL and its timing patch,
# with its own constraints, floorplan and router settings, and release 1.4's
# register-reset change is then made as an ECO on that layout, as for speed
# grade 1. Laid out anew from release 1.4's RTL, the grade missed the
# coupling estimate by 16.7 ps on the update's leak sum.
SG2_BASE_FLOW := build/flow_sg2_base
SG2_BASE_DIR := build/sg2_base
SG2_BASE_PATCH := eco/rtl.patch eco/timing.patch eco/timing13.patch eco/sg2.patch
SG2_SETTINGS := FUNC_SDC=constraints/sg2/func.sdc FLOW_SETTINGS=flow/sg2/settings.tcl \
  SYNTH_SCRIPT=tools/synth_sg2.tcl ROUTER_SETTINGS=tools/router_settings_sg2.tcl
SG2_BASE = FLOW=$(SG2_BASE_FLOW) $(SG2_SETTINGS) RTL="$$(echo $(SG2_BASE_DIR)/rtl/*.sv)"
SG2_FLOW := build/flow_sg2
SG2_DIR := build/sg2
SG2_PATCH := eco/rtl.patch eco/timing.patch eco/timing13.patch eco/release14.patch eco/sg2.patch
SG2_ECO := ECO_FLOW=$(SG2_FLOW) ECO_DIR=$(SG2_DIR) ECO_RELEASE=$(SG2_BASE_FLOW) ECO_PATCH="$(SG2_PATCH)" \
  ECO_REGISTERS=eco/release14_registers.txt ECO_PREFIX=eco14_ ECO_LABEL="speed grade 2 before release 1.4" \
  ECO_OPTIONS="$(RELEASE14_OPTIONS)" $(SG2_SETTINGS)
SG2 = FLOW=$(SG2_FLOW) $(SG2_ECO)
SG2_SIGNOFF := build/signoff-sg2
SG2_CHECKS := build/checks/sg2
SG2_FINAL := $(SG2_FLOW)/final/$(DESIGN)

.PHONY: sg2-rtl sg2-base-rtl sg2-sources sg2-place sg2-cts sg2-base sg2 sg2-function sg2-equivalence
.PHONY: signoff-sg2 signoff-sg2-full signoff-sg2-record handoff-sg2 crosstalk-sg2
sg2-rtl:
	$(MAKE) --no-print-directory eco-rtl $(SG2_ECO)

sg2-base-rtl:
	$(MAKE) --no-print-directory eco-rtl ECO_DIR=$(SG2_BASE_DIR) ECO_FLOW=$(SG2_BASE_FLOW) ECO_PATCH="$(SG2_BASE_PATCH)"

sg2-sources: sg2-rtl eco-release14-tb

sg2-place: sg2-base-rtl
	$(MAKE) --no-print-directory place $(SG2_BASE)

sg2-cts: sg2-place
	$(MAKE) --no-print-directory cts $(SG2_BASE)

sg2-base: sg2-cts
	$(MAKE) --no-print-directory gds $(SG2_BASE)

sg2: sg2-base
	$(MAKE) --no-print-directory eco $(SG2_ECO)

# The grade's RTL with release 1.1's testbench unchanged
sg2-function: sg2-sources
	signoff run signoff/$(DESIGN)_sg2.toml --only lock,design,bench,coverage,mutants --out build/signoff-sg2-function

# Equivalence of the grade's placed netlist, before the ECO, to its RTL
sg2-equivalence: sg2-place
	$(MAKE) --no-print-directory equivalence EQ_STAGE=place $(SG2_BASE)

# The coupling estimate of the grade by class. A miss fails unless
# signoff/pending lists it under its own key.
crosstalk-sg2:
	$(MAKE) --no-print-directory crosstalk-timing XTALK_NEWEST=$(SG2_FLOW) XTALK_KEY=crosstalk-classes-sg2 $(SG2)

# Whole sign-off of the grade and the project's scripts on its layout
signoff-sg2: sg2
	status=0; \
	$(MAKE) signoff-sg2-full || status=1; \
	$(MAKE) handoff-compare-sg2 COMPARE_SIGNOFF=$(SG2_SIGNOFF) COMPARE_CPUS=$(BACKEND_CPUS) \
	  COMPARE_THREADS=$(BACKEND_THREADS) || status=1; \
	$(MAKE) lef-compare-sg2 || status=1; \
	$(MAKE) lockup-links LOCKUP_DEF=$(SG2_FINAL).def LOCKUP_SPEF=$(SG2_SIGNOFF)/parasitics \
	  LOCKUP_DIR=$(SG2_CHECKS)/lockup_links || status=1; \
	mkdir -p $(SG2_CHECKS); \
	if grep -q '^$(DESIGN)_sg2:power' signoff/pending; then \
	  echo "power-breakdown: OPEN, the sign-off power check of the grade is listed in signoff/pending"; \
	else \
	  python3 scripts/power_breakdown.py $(SG2_SIGNOFF) | tee $(SG2_CHECKS)/power_breakdown.rpt || status=1; \
	fi; \
	$(MAKE) risks LOCKUP_DEF=$(SG2_FINAL).def LOCKUP_SPEF=$(SG2_SIGNOFF)/parasitics RISKS_DIR=$(SG2_CHECKS)/risks \
	  RISK_CONGESTION=$(SG2_FLOW)/eco/congestion.rpt RISK_ROUTE_LOG=$(SG2_FLOW)/eco/eco.log \
	  FUNC_SDC=constraints/sg2/func.sdc || status=1; \
	$(MAKE) reports STAGE=final $(SG2) || status=1; \
	$(MAKE) check-floorplan STAGE=place $(SG2_BASE) || status=1; \
	$(MAKE) check-floorplan STAGE=final $(SG2) || status=1; \
	$(MAKE) scan-shift reset-xcheck reset-xcheck-netlist $(SG2) CHECKS=$(SG2_CHECKS) \
	  SCAN_NETLIST=$(SG2_FINAL).v XCHECK_RTL=$(SG2_DIR)/rtl XCHECK_NETLIST=$(SG2_FINAL).v || status=1; \
	$(MAKE) crosstalk-sg2 || status=1; \
	$(MAKE) lockstep-pair LOCKSTEP_PAIR=sg2 LOCKSTEP_PAIR_CPUS=$(BACKEND_CPUS) || status=1; \
	exit $$status

signoff-sg2-full: sg2 sg2-sources
	$(PINNED) signoff run signoff/$(DESIGN)_sg2.toml $(SIGNOFF_J) $(SIGNOFF_RECORD) --out $(SG2_SIGNOFF)

signoff-sg2-record: sg2 sg2-sources
	signoff run signoff/$(DESIGN)_sg2.toml --record --out $(SG2_SIGNOFF)

# The grade's abstract against release 1.3's: outline, pins and pin shapes.
# Release 1.3's is written here from its final database, so that the check
# waits for no other lane.
.PHONY: lef-compare-sg2 lef-compare-sg2-broken
SG2_LEF_DIR := $(SG2_CHECKS)/lef
lef-compare-sg2:
	rm -rf $(SG2_LEF_DIR) && mkdir -p $(SG2_LEF_DIR)
	ABSTRACT_DB=$(TIMING13_FINAL).odb ABSTRACT_LEF=$(SG2_LEF_DIR)/release_1.3.lef \
	  $(BACKEND_ROUTER) -log $(SG2_LEF_DIR)/release_1.3.log scripts/write_abstract.tcl > /dev/null
	python3 scripts/compare_lef.py $(SG2_LEF_DIR)/release_1.3.lef $(SG2_FLOW)/handoff/$(DESIGN).lef \
	  | tee $(SG2_LEF_DIR)/compare.log

# Move one pin and grow the outline in copies of release 1.3's abstract; the
# comparison must fail on each
lef-compare-sg2-broken:
	@test -f $(SG2_LEF_DIR)/release_1.3.lef || { echo "lef-compare-sg2-broken: FAIL, run make lef-compare-sg2 first"; exit 1; }
	sed 's/^\(        RECT  0 \)1\.296 0\.084 1\.32 ;/\11.396 0.084 1.42 ;/' $(SG2_LEF_DIR)/release_1.3.lef > $(SG2_LEF_DIR)/moved.lef
	sed 's/^  SIZE 205.578 BY 129.33 ;/  SIZE 205.578 BY 130.33 ;/' $(SG2_LEF_DIR)/release_1.3.lef > $(SG2_LEF_DIR)/grown.lef
	@status=0; \
	for case in moved:'^compare_lef: FAIL pin adc_data\[0\] shapes' grown:'^compare_lef: FAIL SIZE 205.578 BY 130.33'; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if cmp -s $(SG2_LEF_DIR)/$$name.lef $(SG2_LEF_DIR)/release_1.3.lef; then \
	    echo "lef-compare-sg2-broken: FAIL, the $$name copy was not changed"; status=1; continue; fi; \
	  if python3 scripts/compare_lef.py $(SG2_LEF_DIR)/release_1.3.lef $(SG2_LEF_DIR)/$$name.lef > $(SG2_LEF_DIR)/$$name.log; then \
	    echo "lef-compare-sg2-broken: FAIL, the $$name copy passed"; status=1; \
	  elif grep -q "$$expected" $(SG2_LEF_DIR)/$$name.log; then \
	    echo "lef-compare-sg2-broken: $$name caught"; \
	  else echo "lef-compare-sg2-broken: FAIL, the $$name copy failed for another reason"; status=1; fi; \
	done; \
	echo "lef-compare-sg2-broken: $$( ((status)) && echo FAIL || echo PASS )"; exit $$status

# Hand-off views of the grade, from its final database
handoff-sg2: sg2
	$(MAKE) handoff check-handoff $(SG2) CHECKS=$(SG2_CHECKS) \
	  -o $(SG2_FLOW)/final/$(DESIGN).gds -o $(SG2_FLOW)/final/$(DESIGN).def
