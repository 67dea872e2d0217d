# Functional ECO on the released layout

ECO_FLOW ?= build/flow_eco
ECO_DIR ?= build/eco
ECO_RELEASE ?= build/flow
ECO_PATCH ?= eco/rtl.patch
ECO_REGISTERS ?= eco/registers.txt
ECO_PREFIX ?= eco_
ECO_SETTINGS ?= tools/eco_settings.tcl
ECO_LABEL ?= release 1.0

# Release 1.2, the timing ECO on release 1.1's final database, with its
# settings passed to a make of its own
TIMING_FLOW := build/flow_timing
TIMING_ECO := ECO_FLOW=$(TIMING_FLOW) ECO_DIR=build/eco_timing ECO_RELEASE=$(ECO_FLOW) \
  ECO_PATCH="eco/rtl.patch eco/timing.patch" ECO_REGISTERS=eco/timing_registers.txt \
  SYNTH_SCRIPT=tools/synth_timing.tcl ECO_PREFIX=eco12_ ECO_LABEL="release 1.1" ECO_OPTIONS="ECO_CLOCK_LEAVES=1 ECO_STITCH=near \
  ECO_RESTITCH=u_update.first_phase* ECO_COUPLED=1"

.PHONY: eco-timing eco-timing-rtl eco-timing-synth
eco-timing: eco
	$(MAKE) --no-print-directory eco $(TIMING_ECO)
eco-timing-rtl:
	$(MAKE) --no-print-directory eco-rtl $(TIMING_ECO)
eco-timing-synth:
	$(MAKE) --no-print-directory eco-synth $(TIMING_ECO)

# Release 1.3, the second timing ECO, on release 1.2's final database
TIMING13_FLOW := build/flow_timing13
# Paths within 10 ps of setup and 5 ps of hold under the coupling estimate
# are opened for repair, those from the ADC and register inputs included in
# the routed rounds, and setup repair aims at the same 10 ps. No clock leaf
# takes new registers beyond 45 sinks: leaf 4 of the update clock at 48
# sinks gave 61.3 ps of clock slew at TT even on a BUFx16f.
TIMING13_OPTIONS ?= ECO_CLOCK_LEAVES=1 ECO_STITCH=near ECO_COUPLED=1 ECO_SETUP_MARGIN=10 ECO_HOLD_OPEN_MARGIN=5 \
  ECO_OPEN_PORTS=1 ECO_CLOCK_LEAF_SINKS=45
TIMING13_ECO := ECO_FLOW=$(TIMING13_FLOW) ECO_DIR=build/eco_timing13 ECO_RELEASE=$(TIMING_FLOW) \
  ECO_PATCH="eco/rtl.patch eco/timing.patch eco/timing13.patch" ECO_REGISTERS=eco/timing13_registers.txt \
  SYNTH_SCRIPT=tools/synth_timing.tcl ECO_PREFIX=eco13_ ECO_LABEL="release 1.2" ECO_OPTIONS="$(TIMING13_OPTIONS)"

.PHONY: eco-timing13 eco-timing13-rtl eco-timing13-synth
eco-timing13: eco-timing
	$(MAKE) --no-print-directory eco $(TIMING13_ECO)
eco-timing13-rtl:
	$(MAKE) --no-print-directory eco-rtl $(TIMING13_ECO)
eco-timing13-synth:
	$(MAKE) --no-print-directory eco-synth $(TIMING13_ECO)

# Release 1.4, the register-reset repair on release 1.3's final database.
# Only the handshake's read data changes, and repair opens the release's
# cells only on paths that miss under the coupling estimate.
RELEASE14_FLOW := build/flow_release14
RELEASE14_OPTIONS ?= ECO_COUPLED=1 ECO_OPEN_CHANGED=1 ECO_SHIFT_HOLD=15
RELEASE14_ECO := ECO_FLOW=$(RELEASE14_FLOW) ECO_DIR=build/eco_release14 ECO_RELEASE=$(TIMING13_FLOW) \
  ECO_PATCH="eco/rtl.patch eco/timing.patch eco/timing13.patch eco/release14.patch" \
  ECO_REGISTERS=eco/release14_registers.txt SYNTH_SCRIPT=tools/synth_timing.tcl ECO_PREFIX=eco14_ \
  ECO_LABEL="release 1.3" ECO_OPTIONS="$(RELEASE14_OPTIONS)"

.PHONY: eco-release14 eco-release14-rtl eco-release14-synth
eco-release14: eco-timing13
	$(MAKE) --no-print-directory eco $(RELEASE14_ECO)
eco-release14-rtl:
	$(MAKE) --no-print-directory eco-rtl $(RELEASE14_ECO)
eco-release14-synth:
	$(MAKE) --no-print-directory eco-synth $(RELEASE14_ECO)

.PHONY: eco-rtl eco-synth eco eco-registers-broken

ifneq ($(abspath $(FLOW)),$(abspath $(ECO_FLOW)))

eco-rtl: $(ECO_DIR)/rtl.log
eco-synth: $(ECO_FLOW)/synth/$(DESIGN).v
eco: $(ECO_FLOW)/final/$(DESIGN).gds

# Patched copy of the RTL, with each patch applied in turn
$(ECO_DIR)/inputs.sha256: $(RTL) $(ECO_PATCH) FORCE
	$(stamp)

$(ECO_DIR)/rtl.log: $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_DIR)/rtl && mkdir -p $(ECO_DIR)/rtl
	cp $(RTL) $(ECO_DIR)/rtl/
	rm -f $(ECO_DIR)/rtl.log.new
	for patch in $(ECO_PATCH); do \
	  (cd $(ECO_DIR) && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$$patch) 2>&1 \
	    | tee -a $(ECO_DIR)/rtl.log.new || exit 1; \
	done
	mv $(ECO_DIR)/rtl.log.new $@

# Synthesis of the patched RTL by the flow's own rule, which reruns only when
# the copied RTL's content changes. The shell lists the copy, because make
# may hold an old listing of the folder.
$(ECO_FLOW)/synth/$(DESIGN).v: $(ECO_DIR)/rtl.log FORCE
	$(PINNED) $(MAKE) --no-print-directory synth FLOW=$(ECO_FLOW) RTL="$$(echo $(ECO_DIR)/rtl/*.sv)"

# The release is named by absolute paths, so that make never runs the flow's
# own rules on it.
ECO_INPUTS := $(abspath $(ECO_RELEASE)/synth/$(DESIGN).v $(ECO_RELEASE)/final/$(DESIGN).odb \
  $(ECO_RELEASE)/floorplan/outline.txt)
ECO_SCRIPTS := flow/eco.tcl flow/scan.tcl constraints/shift.sdc $(ECO_SETTINGS) scripts/eco_cones.py $(BACKEND_SCRIPTS)

# The ECO on a copy of the release's final database, in one router session.
# The repair settings are named here and stamped with the other inputs, so
# that a trial settings file never stands in unrecorded, and the commit of
# the scripts is noted beside the summary.
# The floorplan check reads the outline from the floorplan stage, which the
# ECO keeps, so the release's record of it is copied. The session records
# the scan chains itself.
$(ECO_FLOW)/eco/inputs.sha256: $(ECO_FLOW)/synth/$(DESIGN).v $(ECO_INPUTS) $(ECO_REGISTERS) $(ECO_SCRIPTS) FORCE
	@mkdir -p $(@D)
	@{ echo "TERMS $(TERMS)"; echo "options $(ECO_PREFIX) $(ECO_LABEL) $(ECO_OPTIONS)"; \
	  sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi

$(ECO_FLOW)/eco/summary.txt: $(ECO_FLOW)/eco/inputs.sha256
	rm -f $@
	mkdir -p $(ECO_FLOW)/floorplan
	cp $(abspath $(ECO_RELEASE)/floorplan/outline.txt) $(ECO_FLOW)/floorplan/
	{ git describe --always --dirty 2>/dev/null || echo "not a git checkout"; } > $(@D)/source.txt
	FLOW_DIR=$(ECO_FLOW) ECO_RELEASE=$(abspath $(ECO_RELEASE)) ECO_REGISTERS=$(ECO_REGISTERS) \
	  ECO_SETTINGS=$(ECO_SETTINGS) \
	  ECO_PREFIX=$(ECO_PREFIX) ECO_LABEL="$(ECO_LABEL)" $(ECO_OPTIONS) \
	  $(BACKEND_ROUTER) -log $(@D)/eco.log flow/eco.tcl > /dev/null
	@test -f $@ || { echo "eco: FAIL, no summary; see $(@D)/eco.log"; exit 1; }

# GDS of the ECO's final DEF, as the flow's gds rule makes it
$(ECO_FLOW)/final/$(DESIGN).gds: $(ECO_FLOW)/eco/summary.txt scripts/merge_gds.py
	$(PINNED) $(PYTHON) scripts/merge_gds.py --def $(ECO_FLOW)/final/$(DESIGN).def --out $@ 2>&1 | tee $(@D)/merge_gds.log
	cat $<

# Two bad copies of the register list, each of which the comparison must
# refuse: one without its last pattern, whose registers then change
# unlisted, and one with a pattern that matches no register
ECO_BROKEN := $(ECO_DIR)/registers_broken
ECO_LEFS := $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x128 fakeram7_256x32 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)
ECO_CONES = $(PINNED) $(PYTHON) scripts/eco_cones.py --old $(abspath $(ECO_RELEASE)/synth/$(DESIGN).v) \
  --new $(ECO_FLOW)/synth/$(DESIGN).v --lef $(ECO_LEFS) --liberty $(LIBERTY)

eco-registers-broken: $(ECO_FLOW)/synth/$(DESIGN).v
	rm -rf $(ECO_BROKEN) && mkdir -p $(ECO_BROKEN)
	last=$$(grep -v '^\s*#' $(ECO_REGISTERS) | grep . | tail -1); \
	grep -vxF -e "$$last" $(ECO_REGISTERS) > $(ECO_BROKEN)/short.txt; \
	echo "eco-registers-broken: without $$last"
	{ cat $(ECO_REGISTERS); echo 'u_update.no_such_register*'; } > $(ECO_BROKEN)/extra.txt
	for list in short extra; do \
	  if $(ECO_CONES) --registers $(ECO_BROKEN)/$$list.txt --work $(ECO_BROKEN)/$$list \
	    --out $(ECO_BROKEN)/$$list/cones.tcl > $(ECO_BROKEN)/$$list.log 2>&1; then \
	    echo "eco-registers-broken: FAIL, the comparison took $$list.txt"; exit 1; fi; \
	  grep "^eco_cones: FAIL" $(ECO_BROKEN)/$$list.log; \
	done
	grep -q "^eco_cones: FAIL, .* not listed" $(ECO_BROKEN)/short.log
	grep -q "^eco_cones: FAIL, pattern u_update.no_such_register\* .* matches no register" $(ECO_BROKEN)/extra.log
	@echo "eco-registers-broken: PASS, the comparison refused both lists"

else

# The ECO build holds a synthesis and a final stage, and the records of the
# others that the checks read. A check of its final stage waits on the ECO's
# summary, because the flow's own rules would build every stage again in this
# folder from the unpatched RTL.
override STAGE_DEF = $(if $(filter final,$(STAGE)),$(ECO_FLOW)/eco/summary.txt,$(FLOW)/$(STAGE)/$(DESIGN).def)

eco-rtl eco-synth eco eco-registers-broken:
	@echo "$@: run it with the release's FLOW, not FLOW=$(FLOW)"; exit 1

endif
