# Back-end stages: clock tree, routing, fill, GDS, pictures and sign-off

# The back end runs on six cores of its own, beside a place-and-route run of
# eight threads, so its tools are pinned.
BACKEND_CPUS ?= 9-14
BACKEND_THREADS ?= 6
PINNED := taskset -c $(BACKEND_CPUS)
ROUTER_SETTINGS ?= tools/router_settings.tcl
BACKEND_ROUTER := ROUTER_SETTINGS=$(ROUTER_SETTINGS) \
  $(PINNED) laypnr -threads $(BACKEND_THREADS) -no_splash -exit
BACKEND_OPENROAD := QT_QPA_PLATFORM=offscreen \
  $(PINNED) openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit
BACKEND_SCRIPTS := $(FUNC_SDC) flow/backend.tcl $(ROUTER_SETTINGS) \
  $(if $(FLOW_SETTINGS),$(sort $(wildcard $(dir $(FLOW_SETTINGS))*.tcl)))
PYTHON ?= python3

.PHONY: cts route finish gds pictures signoff-quick signoff-full

cts: $(FLOW)/cts/$(DESIGN).def
route: $(FLOW)/route/$(DESIGN).def
finish: $(FLOW)/final/$(DESIGN).def
gds: $(FLOW)/final/$(DESIGN).gds
pictures: $(FLOW)/pictures/final.png $(FLOW)/pictures/routing.png

# Clock trees and repair after them
$(FLOW)/cts/inputs.sha256: $(FLOW)/place/$(DESIGN).def $(BACKEND_SCRIPTS) flow/cts.tcl FORCE
	$(stamp)

$(FLOW)/cts/$(DESIGN).def: $(FLOW)/cts/inputs.sha256
	FLOW_DIR=$(FLOW) $(BACKEND_ROUTER) -log $(@D)/cts.log flow/cts.tcl > /dev/null

# Global and detailed routing
$(FLOW)/route/inputs.sha256: $(FLOW)/cts/$(DESIGN).def $(BACKEND_SCRIPTS) flow/route.tcl FORCE
	$(stamp)

$(FLOW)/route/$(DESIGN).def: $(FLOW)/route/inputs.sha256
	FLOW_DIR=$(FLOW) $(BACKEND_ROUTER) -log $(@D)/route.log flow/route.tcl > /dev/null

# Fill, final DEF and netlist
$(FLOW)/final/inputs.sha256: $(FLOW)/route/$(DESIGN).def $(BACKEND_SCRIPTS) flow/finish.tcl FORCE
	$(stamp)

$(FLOW)/final/$(DESIGN).def: $(FLOW)/final/inputs.sha256
	FLOW_DIR=$(FLOW) $(BACKEND_ROUTER) -log $(@D)/finish.log flow/finish.tcl > /dev/null

# GDS from the final DEF and the kit's cell layouts
$(FLOW)/final/$(DESIGN).gds: $(FLOW)/final/$(DESIGN).def scripts/merge_gds.py
	$(PINNED) $(PYTHON) scripts/merge_gds.py --def $< --out $@ 2>&1 | tee $(@D)/merge_gds.log

# Layout and routing pictures of the final DEF
$(FLOW)/pictures/final.png: $(FLOW)/final/$(DESIGN).def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(BACKEND_OPENROAD) scripts/layout_picture.tcl

$(FLOW)/pictures/routing.png: $(FLOW)/final/$(DESIGN).def scripts/congestion_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(BACKEND_OPENROAD) scripts/congestion_picture.tcl

# Sign-off of the final layout: slack and limits between layouts, and the
# whole run, which takes up to 40 minutes and 36 GB, alone
signoff-quick: $(FLOW)/final/$(DESIGN).gds
	$(PINNED) signoff run signoff/$(DESIGN).toml --only slack,electrical,clocks --out build/signoff-quick

signoff-full: $(FLOW)/final/$(DESIGN).gds
	$(PINNED) signoff run signoff/$(DESIGN).toml $(SIGNOFF_J) --out build/signoff-full

# Hand-off views: abstract, netlist, the GDS, a timing view and parasitics
# for each corner and the constraints of each mode, each in a session of its
# own. The mode constraints are copied once at the start, so that every
# session reads the same text while they are being edited. The router's own
# SDC of the final stage is left out, because it derates an SRAM library that
# the design does not use and an integrator's timer cannot find.
.PHONY: handoff
handoff: $(FLOW)/final/$(DESIGN).gds flow/handoff.tcl $(FUNC_SDC) constraints/shift.sdc
	mkdir -p $(FLOW)/handoff/inputs
	rm -f $(FLOW)/handoff/view.sdc $(FLOW)/handoff/$(DESIGN).sdc
	cp $(FUNC_SDC) $(FLOW)/handoff/inputs/func.sdc
	cp constraints/shift.sdc $(FLOW)/handoff/inputs/
	grep -v set_driving_cell $(FLOW)/handoff/inputs/func.sdc > $(FLOW)/handoff/inputs/view.sdc
	sha256sum $(FLOW)/handoff/inputs/*.sdc | tee $(FLOW)/handoff/inputs/sha256.txt
	for corner in SS TT FF; do \
	  FLOW_DIR=$(FLOW) VIEW_CORNER=$$corner $(BACKEND_ROUTER) -log $(FLOW)/handoff/$$corner.log flow/handoff.tcl > /dev/null || exit 1; \
	done
	for mode in func shift; do \
	  FLOW_DIR=$(FLOW) VIEW_CORNER=TT VIEW_MODE=$$mode $(BACKEND_ROUTER) -log $(FLOW)/handoff/$$mode.log flow/handoff.tcl > /dev/null || exit 1; \
	done
	cp $(FLOW)/final/$(DESIGN).gds $(FLOW)/handoff/
	ls -l $(FLOW)/handoff

# Crosstalk estimate of the routed stage, by the router's coupling model,
# which the sign-off command's timing does not have
.PHONY: crosstalk
crosstalk: $(FLOW)/route/$(DESIGN).def
	FLOW_DIR=$(FLOW) XTALK_STAGE=route $(BACKEND_ROUTER) -log $(FLOW)/route/crosstalk.log tools/crosstalk_estimate.tcl > /dev/null
	grep -A4 "^== route with coupling" $(FLOW)/route/crosstalk.log

# The same estimate on a final stage, which an ECO build has in place of a
# routing stage. The stage is not rebuilt here.
.PHONY: crosstalk-final
crosstalk-final:
	@test -f $(FLOW)/final/$(DESIGN).odb || { echo "crosstalk-final: FAIL, no final database in $(FLOW)"; exit 1; }
	FLOW_DIR=$(FLOW) XTALK_STAGE=final $(BACKEND_ROUTER) -log $(FLOW)/final/crosstalk.log tools/crosstalk_estimate.tcl > /dev/null
	grep -A4 "^== final with coupling" $(FLOW)/final/crosstalk.log
