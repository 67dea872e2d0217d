# Own checks: scan shift and four-state reset

OWN_CHECKS := $(lastword $(MAKEFILE_LIST))
DESIGN ?= scioto_bmc
TERMS ?= 4
FLOW ?= build/flow
FLOW_HOME ?= /opt/orfs/flow

SHELL := bash
.SHELLFLAGS := -o pipefail -c

CHECKS := build/checks
CHECK_SIM := poppy sim --threads 2 --build-threads 2 -nospecify
CHECK_SEED ?= 1
CHECK_TIMEOUT ?= 1800
CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(abspath $(sort $(wildcard macros/*.sv)))
DESIGN_FILES = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: scan-shift scan-shift-broken reset-xcheck reset-xcheck-netlist reset-xcheck-r3

# ---------------------------------------------------------------------------
# Scan shift through every chain of the latest stitched netlist

SCAN_STAGES := final route cts place global
SCAN_NETLIST ?= $(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),$(FLOW)/$(stage)/$(DESIGN).v)))
SCAN_FLOW_LOG ?= $(FLOW)/global/global.log
SCAN_DIR ?= $(CHECKS)/scan_shift
SCAN_REFERENCE ?=
SCAN_BREAK ?= swap

# Copy the netlist first, because the flow may rewrite it during the run
scan-shift:
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@test -n "$(SCAN_NETLIST)" || { echo "scan-shift: FAIL, no stitched netlist in $(FLOW)" | tee $(SCAN_DIR)/result.txt; exit 1; }
	cp $(SCAN_NETLIST) $(SCAN_DIR)/$(DESIGN).v
	cd $(SCAN_DIR) && SECONDS=0 && status=0; \
	python3 $(CURDIR)/tests/scan/scan_chains.py $(DESIGN).v --header scan_chains.svh --report chains.rpt \
	  --flow-log $(abspath $(SCAN_FLOW_LOG)) $(if $(SCAN_REFERENCE),--reference $(abspath $(SCAN_REFERENCE))) \
	  2>&1 | tee chains.log || status=1; \
	python3 $(CURDIR)/tests/scan/cell_models.py $(DESIGN).v --cells $(CELL_DIR) --out cells.v --list sim.f \
	  2>&1 | tee -a chains.log || status=1; \
	printf '%s\n' $(MACRO_MODELS) $(DESIGN).v $(CURDIR)/tests/scan/scan_shift_tb.sv >> sim.f; \
	timeout $(CHECK_TIMEOUT) $(CHECK_SIM) -f sim.f +incdir+. --top scan_shift_tb --seed $(CHECK_SEED) +seed=$(CHECK_SEED) \
	  2>&1 | tee sim.log || status=1; \
	grep -q '^scan_shift: PASS' sim.log || status=1; \
	echo "scan-shift: $$( ((status)) && echo FAIL || echo PASS ) on $(SCAN_NETLIST), seed $(CHECK_SEED), $$SECONDS s" | tee result.txt; \
	exit $$status

# Break chain 3 in a copy of the netlist; the check must fail on it, both in
# the tracer and in the simulation against the chains of the good netlist.
SCAN_BROKEN_DIR := $(CHECKS)/scan_shift_broken

scan-shift-broken:
	rm -rf $(SCAN_BROKEN_DIR) && mkdir -p $(SCAN_BROKEN_DIR)/reference
	@test -n "$(SCAN_NETLIST)" || { echo "scan-shift-broken: FAIL, no stitched netlist in $(FLOW)"; exit 1; }
	cp $(SCAN_NETLIST) $(SCAN_BROKEN_DIR)/reference/$(DESIGN).v
	python3 tests/scan/scan_chains.py $(SCAN_BROKEN_DIR)/reference/$(DESIGN).v --break $(SCAN_BREAK) \
	  --break-out $(SCAN_BROKEN_DIR)/broken/$(DESIGN).v
	if $(MAKE) -f $(OWN_CHECKS) --no-print-directory FLOW=$(FLOW) DESIGN=$(DESIGN) TERMS=$(TERMS) scan-shift SCAN_DIR=$(SCAN_BROKEN_DIR)/run \
	  SCAN_NETLIST=$(SCAN_BROKEN_DIR)/broken/$(DESIGN).v SCAN_REFERENCE=$(SCAN_BROKEN_DIR)/reference/$(DESIGN).v; then \
	  echo "scan-shift-broken: FAIL, the check passed on a broken chain"; exit 1; fi
	grep -q '^scan_chains: ERROR chain' $(SCAN_BROKEN_DIR)/run/chains.log
	grep -q '^scan_shift: chain 3 differs first' $(SCAN_BROKEN_DIR)/run/sim.log
	@echo "scan-shift-broken: PASS, the check failed on chain 3 of the broken copy"

# ---------------------------------------------------------------------------
# Four-state reset check, on the RTL or on a netlist

XCHECK_DIR ?= $(CHECKS)/reset_xcheck
XCHECK_RTL ?= rtl
XCHECK_NETLIST ?= $(FLOW)/synth/$(DESIGN).v

reset-xcheck:
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(MACRO_MODELS) \
	  $(abspath $(addprefix $(XCHECK_RTL)/,$(DESIGN_FILES))) $(CURDIR)/tests/xcheck/reset_xcheck_tb.sv > $(XCHECK_DIR)/sim.f
	cd $(XCHECK_DIR) && SECONDS=0 && status=0; \
	timeout $(CHECK_TIMEOUT) $(CHECK_SIM) -f sim.f --top reset_xcheck_tb -G TERMS=$(TERMS) \
	  --seed $(CHECK_SEED) +seed=$(CHECK_SEED) 2>&1 | tee sim.log || status=1; \
	grep -q '^reset_xcheck: PASS' sim.log || status=1; \
	echo "reset-xcheck: $$( ((status)) && echo FAIL || echo PASS ) on the RTL in $(XCHECK_RTL), TERMS $(TERMS), seed $(CHECK_SEED), $$SECONDS s" | tee result.txt; \
	exit $$status

XCHECK_NETLIST_DIR := $(CHECKS)/reset_xcheck_netlist

reset-xcheck-netlist:
	rm -rf $(XCHECK_NETLIST_DIR) && mkdir -p $(XCHECK_NETLIST_DIR)
	@test -f "$(XCHECK_NETLIST)" || { echo "reset-xcheck-netlist: FAIL, no netlist at $(XCHECK_NETLIST)" | tee $(XCHECK_NETLIST_DIR)/result.txt; exit 1; }
	cp $(XCHECK_NETLIST) $(XCHECK_NETLIST_DIR)/$(DESIGN).v
	cd $(XCHECK_NETLIST_DIR) && SECONDS=0 && status=0; \
	python3 $(CURDIR)/tests/xcheck/netlist_probes.py $(DESIGN).v --out netlist_probes.svh || status=1; \
	python3 $(CURDIR)/tests/scan/cell_models.py $(DESIGN).v --cells $(CELL_DIR) --out cells.v --list sim.f || status=1; \
	printf '%s\n' $(MACRO_MODELS) $(DESIGN).v $(CURDIR)/tests/xcheck/reset_xcheck_tb.sv >> sim.f; \
	timeout $(CHECK_TIMEOUT) $(CHECK_SIM) -f sim.f +incdir+. +define+NETLIST --top reset_xcheck_tb -G TERMS=$(TERMS) \
	  --seed $(CHECK_SEED) +seed=$(CHECK_SEED) 2>&1 | tee sim.log || status=1; \
	grep -q '^reset_xcheck: PASS' sim.log || status=1; \
	echo "reset-xcheck-netlist: $$( ((status)) && echo FAIL || echo PASS ) on $(XCHECK_NETLIST), TERMS $(TERMS), seed $(CHECK_SEED), $$SECONDS s" | tee result.txt; \
	exit $$status

# Take the core reset out of the capture gate's enable in a copy of the RTL;
# the check must fail on it with unknown SRAM controls.
R3_DIR := $(CHECKS)/reset_xcheck_r3

reset-xcheck-r3:
	rm -rf $(R3_DIR) && mkdir -p $(R3_DIR)/rtl
	cp rtl/*.sv $(R3_DIR)/rtl/
	perl -0pi -e 's/(u_capture_gate \(\s*\.clk\s*\(clk_core\),\s*\.enable\s*\(capture_active) \| core_reset\)/$$1)/' \
	  $(R3_DIR)/rtl/$(DESIGN).sv
	@if cmp -s rtl/$(DESIGN).sv $(R3_DIR)/rtl/$(DESIGN).sv; then \
	  echo "reset-xcheck-r3: FAIL, the capture gate's enable was not found"; exit 1; fi
	diff rtl/$(DESIGN).sv $(R3_DIR)/rtl/$(DESIGN).sv || true
	if $(MAKE) -f $(OWN_CHECKS) --no-print-directory FLOW=$(FLOW) DESIGN=$(DESIGN) TERMS=$(TERMS) reset-xcheck \
	  XCHECK_DIR=$(R3_DIR)/run XCHECK_RTL=$(R3_DIR)/rtl; then \
	  echo "reset-xcheck-r3: FAIL, the check passed without the capture gate's reset"; exit 1; fi
	grep -q '^reset_xcheck: u_hist_0 we_in is unknown' $(R3_DIR)/run/sim.log
	@echo "reset-xcheck-r3: PASS, the check failed on the copy without the capture gate's reset"
