# ============================================================================
# Makefile : build targets of the node fetcher
# ============================================================================

include tools/tools.mk

NETLIST  ?= build/synth/node_fetcher.v
SDC      ?= constraints/node_fetcher_func.sdc
LAYOUT   ?= build/layout
OPENROAD ?= openroad

export NETLIST SDC
export LAYOUT_DIR = $(abspath $(LAYOUT))

.PHONY: floorplan place picture check-floorplan
.PRECIOUS: $(LAYOUT)/%.odb $(LAYOUT)/%.inputs

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# A stage runs again only when the content of one of its inputs or the tool
# changes: its .inputs stamp is rewritten only then.
FLOW_COMMON = flow/settings.tcl flow/session.tcl $(SDC) $(wildcard $(dir $(SDC))*.sdc)

floorplan: $(LAYOUT)/pdn.odb
place:     $(LAYOUT)/placed.odb
picture:   $(LAYOUT)/placed.png

$(LAYOUT)/%.inputs: FORCE
	$(call CONTENT_STAMP,$(PNR_EXE) -version)

$(LAYOUT)/picture.inputs: FORCE
	$(call CONTENT_STAMP,$(OPENROAD) -version)

$(LAYOUT)/floorplan.inputs:    flow/floorplan.tcl    $(FLOW_COMMON) $(NETLIST)
$(LAYOUT)/pins.inputs:         flow/pins.tcl         $(FLOW_COMMON) $(LAYOUT)/floorplan.odb
$(LAYOUT)/pdn.inputs:          flow/pdn.tcl          $(FLOW_COMMON) $(LAYOUT)/pins.odb
$(LAYOUT)/scan_swap.inputs:    flow/scan_swap.tcl    $(FLOW_COMMON) $(LAYOUT)/pdn.odb
$(LAYOUT)/global_place.inputs: flow/global_place.tcl $(FLOW_COMMON) $(LAYOUT)/scan_swap.odb
$(LAYOUT)/scan_stitch.inputs:  flow/scan_stitch.tcl  $(FLOW_COMMON) $(LAYOUT)/global_place.odb
$(LAYOUT)/placed.inputs:       flow/detail_place.tcl $(FLOW_COMMON) $(LAYOUT)/scan_stitch.odb
$(LAYOUT)/picture.inputs:      flow/picture.tcl      flow/settings.tcl $(LAYOUT)/placed.def

$(LAYOUT)/%.odb: $(LAYOUT)/%.inputs
	@mkdir -p $(LAYOUT)/logs
	$(PNR) flow/$*.tcl > $(LAYOUT)/logs/$*.log 2>&1 || { tail -20 $(LAYOUT)/logs/$*.log; exit 1; }

$(LAYOUT)/placed.odb: $(LAYOUT)/placed.inputs
	@mkdir -p $(LAYOUT)/logs
	$(PNR) flow/detail_place.tcl > $(LAYOUT)/logs/detail_place.log 2>&1 || { tail -20 $(LAYOUT)/logs/detail_place.log; exit 1; }

$(LAYOUT)/placed.def: $(LAYOUT)/placed.odb

$(LAYOUT)/placed.png: $(LAYOUT)/picture.inputs
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LAYOUT)/logs/picture.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(LAYOUT)/placed.odb
	$(PNR) checks/floorplan_check.tcl
