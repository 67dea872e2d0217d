# Hand-off timing views against sign-off timing

# The layout's own sign-off configuration, e.g. signoff/scioto_bmc_timing.toml
# for build/flow_timing and signoff/scioto_bmc_timing13.toml for
# build/flow_timing13
COMPARE_CONFIG ?= signoff/$(DESIGN)$(patsubst flow%,%,$(notdir $(FLOW))).toml
COMPARE_DIR ?= build/handoff_compare/$(notdir $(FLOW))
COMPARE_CPUS ?= 4-5
COMPARE_THREADS ?= 2
COMPARE_TOLERANCE ?= 3
COMPARE_CORNERS ?= SS FF
COMPARE_VIEWS ?= $(if $(filter build/flow_timing,$(FLOW)),handoff-timing,$(if $(filter build/flow_timing13,$(FLOW)),handoff-timing13))
COMPARE_SIGNOFF ?= $(COMPARE_DIR)/signoff

# Write bits 31 and 30 are read by no register, as the sign-off
# configuration allows, so neither side has an arc for them
COMPARE_NO_PATH ?= reg_wdata[30] reg_wdata[31]

COMPARE := taskset -c $(COMPARE_CPUS) $(PYTHON) scripts/compare_handoff_timing.py --flow $(FLOW) \
  --signoff $(COMPARE_SIGNOFF) --tolerance $(COMPARE_TOLERANCE) --threads $(COMPARE_THREADS) \
  --no-path $(foreach port,$(COMPARE_NO_PATH),'$(port)')

.PHONY: handoff-compare handoff-compare-views handoff-compare-broken

# Build the views from the layout as it stands, so that they come from the
# same final database that sign-off times. The readback goes to this folder.
handoff-compare-views:
	@test -n "$(COMPARE_VIEWS)" || { echo "handoff-compare-views: FAIL, no view target for $(FLOW); give COMPARE_VIEWS"; exit 1; }
	$(MAKE) $(COMPARE_VIEWS) -o eco-timing -o eco-timing13 BACKEND_CPUS=$(COMPARE_CPUS) \
	  BACKEND_THREADS=$(COMPARE_THREADS) HANDOFF_CHECK=$(abspath $(COMPARE_DIR))/check_handoff

# Sign-off's slack checks give the parasitics and the Liberty files. They run
# again only when the final DEF or the configuration is newer than their
# last run, and they empty their output folder first, so they have one of
# their own. The layout is never rebuilt here.
COMPARE_STAMP := $(COMPARE_SIGNOFF)/timing/func/SS/sta.tcl

handoff-compare:
	@test -f $(FLOW)/final/$(DESIGN).def || { echo "handoff-compare: FAIL, no final DEF in $(FLOW)"; exit 1; }
	@grep -q '^flow = "$(FLOW)"' $(COMPARE_CONFIG) || { echo "handoff-compare: FAIL, $(COMPARE_CONFIG) does not time $(FLOW)"; exit 1; }
	mkdir -p $(COMPARE_DIR)
	if [[ ! -f $(COMPARE_STAMP) || $(FLOW)/final/$(DESIGN).def -nt $(COMPARE_STAMP) || $(COMPARE_CONFIG) -nt $(COMPARE_STAMP) ]]; then \
	  taskset -c $(COMPARE_CPUS) signoff run $(COMPARE_CONFIG) --only slack -j $(COMPARE_THREADS) \
	    --out $(COMPARE_SIGNOFF) 2>&1 | tee $(COMPARE_DIR)/signoff.log; \
	fi
	$(COMPARE) --out $(COMPARE_DIR)/compare --corners $(COMPARE_CORNERS) 2>&1 | tee $(COMPARE_DIR)/compare.log; \
	exit $${PIPESTATUS[0]}

# Break copies of the SS view, and require the comparison to fail on each with
# the expected line. The copies are compared with the timing of the last
# handoff-compare run, which the script accepts only for the same inputs.
COMPARE_BROKEN := $(COMPARE_DIR)/broken

handoff-compare-broken:
	@test -f $(COMPARE_DIR)/compare/SS/sta.log || { echo "handoff-compare-broken: FAIL, run make handoff-compare first"; exit 1; }
	rm -rf $(COMPARE_BROKEN) && mkdir -p $(COMPARE_BROKEN)/shifted $(COMPARE_BROKEN)/missing
	@# Shift the setup table of adc_valid for a rising input by 10 ps
	perl -0pe 's{(pin\("adc_valid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\()(.*?)(\);)}{my ($$head, $$table, $$tail) = ($$1, $$2, $$3); $$head . ($$table =~ s/-?\d+(?:\.\d+)?/$$&+10/ger) . $$tail}se' \
	  $(FLOW)/handoff/$(DESIGN)_SS.lib > $(COMPARE_BROKEN)/shifted/$(DESIGN)_SS.lib
	@# Rename pin reg_ack, which leaves the port without arcs
	sed 's/pin("reg_ack")/pin("reg_ack_spare")/' $(FLOW)/handoff/$(DESIGN)_SS.lib > $(COMPARE_BROKEN)/missing/$(DESIGN)_SS.lib
	@status=0; \
	check() { \
	  case=$$1; expected=$$2; log=$(COMPARE_BROKEN)/$$case/compare.log; \
	  if cmp -s $(FLOW)/handoff/$(DESIGN)_SS.lib $(COMPARE_BROKEN)/$$case/$(DESIGN)_SS.lib; then \
	    echo "handoff-compare-broken: FAIL, the $$case copy was not changed"; status=1; return; \
	  fi; \
	  echo "handoff-compare-broken: comparing the $$case copy"; \
	  if $(COMPARE) --out $(COMPARE_BROKEN)/$$case --corners SS --handoff $(COMPARE_BROKEN)/$$case \
	      --timing-from $(COMPARE_DIR)/compare > $$log 2>&1; then \
	    echo "handoff-compare-broken: FAIL, the $$case copy passed"; status=1; \
	  elif grep -Eq "$$expected" $$log; then \
	    echo "handoff-compare-broken: $$case caught:"; grep -E "$$expected" $$log; \
	  else \
	    echo "handoff-compare-broken: FAIL, the $$case copy failed without the line '$$expected'; see $$log"; status=1; \
	  fi; \
	}; \
	check shifted '^SS +adc_valid +setup +rise .* FAIL$$'; \
	check missing '^compare_handoff_timing: FAIL SS reg_ack: no pin in the view$$'; \
	if ((status)); then echo "handoff-compare-broken: FAIL"; else echo "handoff-compare-broken: PASS"; fi; \
	exit $$status
