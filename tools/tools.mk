# Team tools and the rules that run them

SYNTHESIS := gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
ROUTER := laypnr -threads 8 -no_splash -exit
EQUIVALENCE := eqcheck

SHELL := bash
.SHELLFLAGS := -o pipefail -c

NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach ram,fakeram_256x128 fakeram7_256x32 fakeram_256x64,$(NLDM)/$(ram).lib)

# Rewrite a stage's stamp only when the content of its inputs changes, so
# that a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo "TERMS $(TERMS)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis, from a copy of the RTL that the equivalence check reads too
$(FLOW)/synth/inputs.sha256: $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) FORCE
	$(stamp)

$(FLOW)/synth/$(DESIGN).v: $(FLOW)/synth/inputs.sha256
	rm -rf $(@D)/rtl $(@D)/stages
	mkdir -p $(@D)/rtl
	cp $(RTL) $(@D)/rtl/
	$(SYNTHESIS) --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT) $(TERMS) $(@D) 2>&1 | tee $(@D)/synth.log

# Layout stages
$(FLOW)/floorplan/inputs.sha256: $(FLOW)/synth/$(DESIGN).v $(FLOW_SCRIPTS) flow/floorplan.tcl FORCE
	$(stamp)

$(FLOW)/floorplan/$(DESIGN).def: $(FLOW)/floorplan/inputs.sha256
	FLOW_DIR=$(FLOW) $(ROUTER) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null

$(FLOW)/global/inputs.sha256: $(FLOW)/floorplan/$(DESIGN).def $(FLOW_SCRIPTS) flow/global_place.tcl FORCE
	$(stamp)

$(FLOW)/global/$(DESIGN).def: $(FLOW)/global/inputs.sha256
	FLOW_DIR=$(FLOW) $(ROUTER) -log $(@D)/global.log flow/global_place.tcl > /dev/null

$(FLOW)/place/inputs.sha256: $(FLOW)/global/$(DESIGN).def $(FLOW_SCRIPTS) flow/place.tcl FORCE
	$(stamp)

$(FLOW)/place/$(DESIGN).def: $(FLOW)/place/inputs.sha256
	FLOW_DIR=$(FLOW) $(ROUTER) -log $(@D)/place.log flow/place.tcl > /dev/null

# Worst paths of a placed stage by the router's own timing, for judging a
# layout before it is routed
.PHONY: placed-paths
placed-paths: $(FLOW)/$(STAGE)/$(DESIGN).def
	FLOW_DIR=$(FLOW) STAGE=$(STAGE) $(ROUTER) -log $(FLOW)/$(STAGE)/paths.log scripts/report_paths.tcl > /dev/null
	grep -A3 "^report_paths\|^worst slack\|^tns" $(FLOW)/$(STAGE)/paths.log | head -20

# Equivalence of a stage's netlist to the RTL that synthesis read, in two
# proofs. The netlist from just before the register copies is proved against
# the RTL, and the stage's netlist against that one, with hints that pair
# every copy with its source. The check refuses paths through links and
# inputs in its own folder, so each proof runs in the real folder with its
# inputs one level below. The scan outputs are taken off both designs and the
# taps off the netlists. The netlist before the copies has open scan inputs,
# which are tied low, because scan_en is held low in both proofs.
EQ_STAGE ?= place
EQ_DIR = $(realpath $(FLOW))/eqcheck/$(EQ_STAGE)
EQ_STRIP := s/,\s*scan_out\);/);/; s/\boutput \[7:0\] scan_out;/wire [7:0] scan_out;/; s/^\s*TAPCELL_ASAP7_75t_\w+ \S+ \(\);\n//mg
EQ_TIE := s/(\bSDFHx\d+_ASAP7_75t_\w+\s+\S+\s+\()(?![^;]*\.SI\()/$$1.SI(1'"'"'b0),\n    /g

.PHONY: equivalence
equivalence: $(FLOW)/$(EQ_STAGE)/$(DESIGN).def
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/rtl/in $(EQ_DIR)/copies/in/copies
	cp -r $(FLOW)/synth/stages $(EQ_DIR)/rtl/in/stages
	$(SYNTHESIS) ref --top $(DESIGN) -G TERMS=$(TERMS) $(addprefix --lib ,$(LIBERTY)) \
	  --remove-port scan_out --findings $(EQ_DIR)/rtl/in/findings.txt \
	  -o $(EQ_DIR)/rtl/in/ref.v $(sort $(wildcard $(FLOW)/synth/rtl/*.sv)) 2>&1 | tee $(EQ_DIR)/ref.log
	perl -0pe '$(EQ_STRIP); $(EQ_TIE)' $(FLOW)/global/before_clone.v > $(EQ_DIR)/rtl/in/netlist.v
	cp $(EQ_DIR)/rtl/in/netlist.v $(EQ_DIR)/copies/in/single.v
	cp $(EQ_DIR)/rtl/in/ref.v.boxes $(EQ_DIR)/copies/in/
	perl -0pe '$(EQ_STRIP)' $(FLOW)/$(EQ_STAGE)/$(DESIGN).v > $(EQ_DIR)/copies/in/netlist.v
	tools/copy_hints.pl $(EQ_DIR)/copies/in/netlist.v > $(EQ_DIR)/copies/in/copies/hints.lec
	tools/eqcheck_job.sh rtl $(DESIGN) $(LIBERTY) > $(EQ_DIR)/rtl/job.yaml
	tools/eqcheck_job.sh copies $(DESIGN) $(LIBERTY) > $(EQ_DIR)/copies/job.yaml
	@echo "eqcheck: RTL against the netlist before the register copies"
	cd $(EQ_DIR)/rtl && $(EQUIVALENCE) --config job.yaml 2>&1 | tee run.log
	@echo "eqcheck: netlist before the copies against $(EQ_STAGE)"
	cd $(EQ_DIR)/copies && $(EQUIVALENCE) --config job.yaml 2>&1 | tee run.log
