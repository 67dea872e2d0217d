# Crosstalk classes of a final stage

XTALK_CLASSES_MAKEFILE := $(firstword $(MAKEFILE_LIST))
XTALK_CLASSES_CPUS ?= 6-7
XTALK_CLASSES_THREADS ?= 2
XTALK_CLASSES_WORK ?= $(FLOW)/final/crosstalk_classes
XTALK_CLASSES_BROKEN ?= $(FLOW)/final/crosstalk_classes_broken
ROUTER_SETTINGS ?= tools/router_settings.tcl
PYTHON ?= python3
XTALK_CLASSES_PINNED := taskset -c $(XTALK_CLASSES_CPUS)
XTALK_CLASSES_ROUTER := ROUTER_SETTINGS=$(ROUTER_SETTINGS) \
  $(XTALK_CLASSES_PINNED) laypnr -threads $(XTALK_CLASSES_THREADS) -no_splash -exit
XTALK_CLASSES_REPORT := $(XTALK_CLASSES_PINNED) $(PYTHON) scripts/crosstalk_classes.py report

.PHONY: crosstalk-classes crosstalk-classes-broken

# Ends that miss under the coupling estimate, by class, with the worst path
# of each class, and the cause of every end that misses or is within the
# margin. The stage is not rebuilt here.
crosstalk-classes:
	@test -f $(FLOW)/final/$(DESIGN).odb || { echo "crosstalk-classes: FAIL, no final database in $(FLOW)"; exit 1; }
	rm -rf $(XTALK_CLASSES_WORK) $(FLOW)/final/crosstalk_classes.rpt $(FLOW)/final/crosstalk_classes.tsv \
	  $(FLOW)/final/crosstalk_classes_ends.tsv
	mkdir -p $(XTALK_CLASSES_WORK)
	FLOW_DIR=$(FLOW) XTALK_CLASSES_WORK=$(XTALK_CLASSES_WORK) XTALK_CLASSES_PYTHON=$(PYTHON) \
	  $(XTALK_CLASSES_ROUTER) -log $(XTALK_CLASSES_WORK)/router.log tools/crosstalk_classes.tcl > /dev/null || \
	  { grep -E '^(crosstalk-classes|Error|\[ERROR)' $(XTALK_CLASSES_WORK)/router.log; \
	    echo "crosstalk-classes: FAIL, the router session stopped; see $(XTALK_CLASSES_WORK)/router.log"; exit 1; }
	grep '^crosstalk-classes' $(XTALK_CLASSES_WORK)/router.log
	$(XTALK_CLASSES_REPORT) --work $(XTALK_CLASSES_WORK) --flow $(FLOW) \
	  --rpt $(FLOW)/final/crosstalk_classes.rpt --tsv $(FLOW)/final/crosstalk_classes.tsv \
	  --ends-tsv $(FLOW)/final/crosstalk_classes_ends.tsv

# Bad inputs, each of which the target must fail: a folder without a final
# database, and copies of the last run's files with a line that does not
# parse, with no summary of the sides, without the wire lengths, with an end
# outside the margin, with a row's path report cut short, and without the
# load counts of the nets
crosstalk-classes-broken:
	@test -f $(XTALK_CLASSES_WORK)/ends.tsv || { echo "crosstalk-classes-broken: FAIL, no run in $(XTALK_CLASSES_WORK)"; exit 1; }
	@test -f $(XTALK_CLASSES_WORK)/rows/1.coupled.rpt || \
	  { echo "crosstalk-classes-broken: FAIL, the run in $(XTALK_CLASSES_WORK) has no row to break"; exit 1; }
	rm -rf $(XTALK_CLASSES_BROKEN)
	mkdir -p $(XTALK_CLASSES_BROKEN)/no_database
	for case in unparsed empty unmeasured outside unreported uncounted; do \
	  cp -r $(XTALK_CLASSES_WORK) $(XTALK_CLASSES_BROKEN)/$$case || exit 1; \
	done
	printf 'setup\tslow\tbroken line\n' >> $(XTALK_CLASSES_BROKEN)/unparsed/ends.tsv
	head -1 $(XTALK_CLASSES_WORK)/sides.tsv > $(XTALK_CLASSES_BROKEN)/empty/sides.tsv
	rm $(XTALK_CLASSES_BROKEN)/unmeasured/wire_length.txt
	printf 'setup\tslow\tbroken/D\tDFFHQNx1_ASAP7_75t_L\tbroken/CLK\tDFFHQNx1_ASAP7_75t_L\t50.000\n' \
	  >> $(XTALK_CLASSES_BROKEN)/outside/near.tsv
	head -20 $(XTALK_CLASSES_WORK)/rows/1.coupled.rpt > $(XTALK_CLASSES_BROKEN)/unreported/rows/1.coupled.rpt
	head -1 $(XTALK_CLASSES_WORK)/nets.tsv > $(XTALK_CLASSES_BROKEN)/uncounted/nets.tsv
	@echo "crosstalk-classes-broken: no_database"
	if $(MAKE) --no-print-directory -f $(XTALK_CLASSES_MAKEFILE) crosstalk-classes \
	  FLOW=$(XTALK_CLASSES_BROKEN)/no_database > $(XTALK_CLASSES_BROKEN)/no_database.log 2>&1; then \
	  echo "crosstalk-classes-broken: FAIL, a folder without a database passed"; exit 1; fi
	grep '^crosstalk-classes: FAIL, no final database' $(XTALK_CLASSES_BROKEN)/no_database.log
	for item in "unparsed:unparsed line" "empty:no summary" "unmeasured:missing" "outside:not within the" \
	  "unreported:no data arrival time" "uncounted:no load count"; do \
	  case=$${item%%:*}; message=$${item#*:}; \
	  echo "crosstalk-classes-broken: $$case"; \
	  if $(XTALK_CLASSES_REPORT) --work $(XTALK_CLASSES_BROKEN)/$$case --flow $(FLOW) \
	    --rpt $(XTALK_CLASSES_BROKEN)/$$case.rpt --tsv $(XTALK_CLASSES_BROKEN)/$$case.tsv \
	    --ends-tsv $(XTALK_CLASSES_BROKEN)/$$case.ends.tsv > $(XTALK_CLASSES_BROKEN)/$$case.log 2>&1; then \
	    echo "crosstalk-classes-broken: FAIL, the $$case copy passed"; exit 1; fi; \
	  grep "^crosstalk-classes: FAIL, .*$$message" $(XTALK_CLASSES_BROKEN)/$$case.log || \
	    { echo "crosstalk-classes-broken: FAIL, the $$case copy failed for another reason"; exit 1; }; \
	done
	@echo "crosstalk-classes-broken: PASS, all seven bad inputs failed"
