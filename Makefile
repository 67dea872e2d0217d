# Scioto-BMC build

DESIGN := scioto_bmc
TERMS ?= 3
export FLOW_HOME ?= /opt/orfs/flow

# Layout builds go to build/flow, and those of another TERMS to a folder of their own
FLOW ?= build/flow$(if $(filter-out 3,$(TERMS)),/terms$(TERMS))
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SCRIPTS := constraints/func.sdc flow/setup.tcl flow/scan.tcl flow/clone.tcl \
  $(sort $(wildcard flow/$(DESIGN)/*.tcl))
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 8 -exit

.PHONY: synth floorplan global place flow-ci
.DEFAULT_GOAL := place

# ---------------------------------------------------------------------------
# Layout flow: synthesis, floorplan, power grid, scan, placement

include tools/tools.mk

synth: $(FLOW)/synth/$(DESIGN).v
floorplan: $(FLOW)/floorplan/$(DESIGN).def
global: $(FLOW)/global/$(DESIGN).def
place: $(FLOW)/place/$(DESIGN).def

# The flow as CI runs it: through global placement, with its checks
flow-ci:
	$(MAKE) global
	$(MAKE) check-design check-floorplan STAGE=global
	$(MAKE) eqcheck EQ_STAGE=global

# ---------------------------------------------------------------------------
# Checks and reports of a placed stage

STAGE ?= place
STAGE_DEF = $(FLOW)/$(STAGE)/$(DESIGN).def
CHECK_ENV = FLOW_DIR=$(FLOW) STAGE=$(STAGE)

.PHONY: check-design check-floorplan reports picture early

check-design: $(STAGE_DEF)
	$(CHECK_ENV) $(OPENROAD) scripts/check_design.tcl 2>&1 | tee $(FLOW)/$(STAGE)/check_design.log
	scripts/check_messages.sh $(FLOW)/$(STAGE)/check_design.log

check-floorplan: $(STAGE_DEF)
	$(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW)/$(STAGE)/check_floorplan.log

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
