# Hand-off timing views against sign-off timing

# The layout's own sign-off configuration, e.g. signoff/scioto_bmc_timing13.toml
# for build/flow_timing13 and signoff/scioto_bmc_release14.toml for
# build/flow_release14
COMPARE_CONFIG ?= signoff/$(DESIGN)$(patsubst flow%,%,$(notdir $(FLOW))).toml
COMPARE_DIR ?= build/handoff_compare/$(notdir $(FLOW))
COMPARE_CPUS ?= 4-5
COMPARE_THREADS ?= 2
COMPARE_TOLERANCE ?= 3
COMPARE_CORNERS ?= SS FF
COMPARE_VIEWS ?= $(if $(filter build/flow_timing,$(FLOW)),handoff-timing,$(if $(filter build/flow_timing13,$(FLOW)),handoff-timing13,$(if $(filter build/flow_release14,$(FLOW)),handoff-release14,$(if $(filter build/flow_sg2,$(FLOW)),handoff-sg2))))
COMPARE_SIGNOFF ?= $(COMPARE_DIR)/signoff

# Write bits 31 and 30 are read by no register, as the sign-off
# configuration allows, so neither side has an arc for them
COMPARE_NO_PATH ?= reg_wdata[30] reg_wdata[31]

COMPARE := taskset -c $(COMPARE_CPUS) $(PYTHON) scripts/compare_handoff_timing.py --flow $(FLOW) \
  --signoff $(COMPARE_SIGNOFF) --tolerance $(COMPARE_TOLERANCE) --threads $(COMPARE_THREADS) --sdc $(FUNC_SDC) \
  --no-path $(foreach port,$(COMPARE_NO_PATH),'$(port)')

.PHONY: handoff-compare handoff-compare-signoff handoff-compare-views handoff-compare-broken
.PHONY: handoff-compare-timing13 handoff-compare-release14

# Sign-off's slack checks give the parasitics and the Liberty files. They run
# again only when the final DEF or the configuration is newer than their
# last run, and they empty their output folder first, so they run only into
# this comparison's own folder. A folder given as COMPARE_SIGNOFF, such as a
# whole sign-off run's, is read as it stands and must be current. The layout
# is never rebuilt here.
COMPARE_OWN_SIGNOFF := $(COMPARE_DIR)/signoff
COMPARE_STAMP := $(COMPARE_SIGNOFF)/timing/func/SS/sta.tcl

handoff-compare-signoff:
	@test -f $(FLOW)/final/$(DESIGN).def || { echo "handoff-compare: FAIL, no final DEF in $(FLOW)"; exit 1; }
	@grep -q '^flow = "$(FLOW)"' $(COMPARE_CONFIG) || { echo "handoff-compare: FAIL, $(COMPARE_CONFIG) does not time $(FLOW)"; exit 1; }
	mkdir -p $(COMPARE_DIR)
	if [[ ! -f $(COMPARE_STAMP) || $(FLOW)/final/$(DESIGN).def -nt $(COMPARE_STAMP) || $(COMPARE_CONFIG) -nt $(COMPARE_STAMP) ]]; then \
	  if [[ "$(abspath $(COMPARE_SIGNOFF))" != "$(abspath $(COMPARE_OWN_SIGNOFF))" ]]; then \
	    echo "handoff-compare: FAIL, $(COMPARE_SIGNOFF) has no slack run as new as $(FLOW)/final/$(DESIGN).def and $(COMPARE_CONFIG)"; \
	    exit 1; \
	  fi; \
	  taskset -c $(COMPARE_CPUS) signoff run $(COMPARE_CONFIG) --only slack -j $(COMPARE_THREADS) \
	    --out $(COMPARE_SIGNOFF) 2>&1 | tee $(COMPARE_DIR)/signoff.log; \
	fi

# Build the views from the layout as it stands, so that they come from the
# same final database that sign-off times, and time them with the sign-off's
# parasitics. The readback goes to this folder.
handoff-compare-views: handoff-compare-signoff
	@test -n "$(COMPARE_VIEWS)" || { echo "handoff-compare-views: FAIL, no view target for $(FLOW); give COMPARE_VIEWS"; exit 1; }
	$(MAKE) $(COMPARE_VIEWS) -o eco-timing -o eco-timing13 -o eco-release14 -o sg2 BACKEND_CPUS=$(COMPARE_CPUS) \
	  BACKEND_THREADS=$(COMPARE_THREADS) HANDOFF_CHECK=$(abspath $(COMPARE_DIR))/check_handoff \
	  VIEW_PARASITICS=$(abspath $(COMPARE_SIGNOFF))/parasitics

handoff-compare: handoff-compare-signoff
	$(COMPARE) --out $(COMPARE_DIR)/compare --corners $(COMPARE_CORNERS) 2>&1 | tee $(COMPARE_DIR)/compare.log; \
	exit $${PIPESTATUS[0]}

# Release 1.3's views, written again from its final database as it stands,
# against its sign-off timing. Point COMPARE_SIGNOFF at a whole sign-off run
# of release 1.3 to take that run's parasitics.
handoff-compare-timing13:
	$(MAKE) handoff-compare-views FLOW=build/flow_timing13
	$(MAKE) handoff-compare FLOW=build/flow_timing13

# Release 1.4's views, the same way
handoff-compare-release14:
	$(MAKE) handoff-compare-views FLOW=build/flow_release14
	$(MAKE) handoff-compare FLOW=build/flow_release14

# The same for speed grade 2, with its own constraints
.PHONY: handoff-compare-sg2
handoff-compare-sg2:
	$(MAKE) handoff-compare-views FLOW=build/flow_sg2 FUNC_SDC=constraints/sg2/func.sdc
	$(MAKE) handoff-compare FLOW=build/flow_sg2 FUNC_SDC=constraints/sg2/func.sdc

# Break copies of the SS view, and require the comparison to fail on each with
# the expected line. The copies are compared with the block timing of the last
# handoff-compare run, which the script accepts only for the same inputs.
COMPARE_BROKEN := $(COMPARE_DIR)/broken
COMPARE_CASES := shifted missing derated parasitics

handoff-compare-broken:
	@test -f $(COMPARE_DIR)/compare/SS/sta.log || { echo "handoff-compare-broken: FAIL, run make handoff-compare first"; exit 1; }
	rm -rf $(COMPARE_BROKEN)
	for case in $(COMPARE_CASES); do \
	  mkdir -p $(COMPARE_BROKEN)/$$case; \
	  ln -s $(abspath $(FLOW)/handoff)/$(DESIGN)_SS.lib $(abspath $(FLOW)/handoff)/$(DESIGN)_SS.spef $(COMPARE_BROKEN)/$$case/; \
	done
	@# Shift the setup table of adc_valid for a rising input by 10 ps
	rm $(COMPARE_BROKEN)/shifted/$(DESIGN)_SS.lib
	perl -0pe 's{(pin\("adc_valid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\()(.*?)(\);)}{my ($$head, $$table, $$tail) = ($$1, $$2, $$3); $$head . ($$table =~ s/-?\d+(?:\.\d+)?/$$&+10/ger) . $$tail}se' \
	  $(FLOW)/handoff/$(DESIGN)_SS.lib > $(COMPARE_BROKEN)/shifted/$(DESIGN)_SS.lib
	@# Rename pin reg_ack, which leaves the port without arcs
	rm $(COMPARE_BROKEN)/missing/$(DESIGN)_SS.lib
	sed 's/pin("reg_ack")/pin("reg_ack_spare")/' $(FLOW)/handoff/$(DESIGN)_SS.lib > $(COMPARE_BROKEN)/missing/$(DESIGN)_SS.lib
	@# Scale every late clock-to-output table by the 1.05 derate, as a view
	@# that carried the derate would, so that the top level derates it twice
	rm $(COMPARE_BROKEN)/derated/$(DESIGN)_SS.lib
	perl -0pe 's#^      timing\(\) \{\n.*?^      \}\n#my $$g = $$&; if ($$g =~ /timing_type : rising_edge;/ && $$g !~ /sdf_cond/) { $$g =~ s!(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)!my ($$head, $$table, $$tail) = ($$1, $$2, $$3); $$head . ($$table =~ s/-?\d+(?:\.\d+)?/sprintf("%.2f", $$& * 1.05)/ger) . $$tail!gse } $$g#gmse' \
	  $(FLOW)/handoff/$(DESIGN)_SS.lib > $(COMPARE_BROKEN)/derated/$(DESIGN)_SS.lib
	@# Stand in other parasitics for the sign-off's, as a view written from the
	@# router's own extraction would have
	rm $(COMPARE_BROKEN)/parasitics/$(DESIGN)_SS.spef
	sed '1,20s/^\*DATE .*/*DATE "another extraction"/' $(FLOW)/handoff/$(DESIGN)_SS.spef > $(COMPARE_BROKEN)/parasitics/$(DESIGN)_SS.spef
	@status=0; \
	check() { \
	  case=$$1; file=$$2; expected=$$3; log=$(COMPARE_BROKEN)/$$case/compare.log; \
	  if cmp -s $(FLOW)/handoff/$$file $(COMPARE_BROKEN)/$$case/$$file; then \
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
	check shifted $(DESIGN)_SS.lib '^SS +adc_valid +setup +rise .* FAIL$$'; \
	check missing $(DESIGN)_SS.lib '^compare_handoff_timing: FAIL SS reg_ack: no pin in the view$$'; \
	check derated $(DESIGN)_SS.lib '^SS +ddc_valid +clock-to-output max +rise .* FAIL$$'; \
	check parasitics $(DESIGN)_SS.spef "^compare_handoff_timing: FAIL SS: .* is not the sign-off's .*, so the view was not timed with the sign-off's parasitics$$"; \
	if ((status)); then echo "handoff-compare-broken: FAIL"; else echo "handoff-compare-broken: PASS"; fi; \
	exit $$status
