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

HANDOFF ?= build/handoff
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: floorplan place picture check-floorplan cts route gds handoff
.PRECIOUS: $(LAYOUT)/%.odb $(LAYOUT)/%.inputs

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# A stage runs again only when the content of one of its inputs or the tool
# changes: its .inputs stamp is rewritten only then.
FLOW_COMMON = flow/settings.tcl flow/session.tcl $(SDC) $(wildcard $(dir $(SDC))*.sdc)

floorplan: $(LAYOUT)/pdn.odb
place:     $(LAYOUT)/placed.odb
picture:   $(LAYOUT)/placed.png $(LAYOUT)/final.png
cts:       $(LAYOUT)/cts.odb
route:     $(LAYOUT)/final.def
gds:       $(LAYOUT)/final.gds

$(LAYOUT)/%.inputs: FORCE
	$(call CONTENT_STAMP,$(PNR_EXE) -version)

$(LAYOUT)/%_picture.inputs: FORCE
	$(call CONTENT_STAMP,$(OPENROAD) -version)

$(LAYOUT)/floorplan.inputs:    flow/floorplan.tcl    $(FLOW_COMMON) $(NETLIST)
$(LAYOUT)/pins.inputs:         flow/pins.tcl         $(FLOW_COMMON) $(LAYOUT)/floorplan.odb
$(LAYOUT)/pdn.inputs:          flow/pdn.tcl          $(FLOW_COMMON) $(LAYOUT)/pins.odb
$(LAYOUT)/scan_swap.inputs:    flow/scan_swap.tcl    $(FLOW_COMMON) $(LAYOUT)/pdn.odb
$(LAYOUT)/global_place.inputs: flow/global_place.tcl $(FLOW_COMMON) $(LAYOUT)/scan_swap.odb
$(LAYOUT)/scan_stitch.inputs:  flow/scan_stitch.tcl  $(FLOW_COMMON) $(LAYOUT)/global_place.odb
$(LAYOUT)/placed.inputs:       flow/detail_place.tcl $(FLOW_COMMON) $(LAYOUT)/scan_stitch.odb
$(LAYOUT)/cts.inputs:          flow/cts.tcl          $(FLOW_COMMON) $(LAYOUT)/placed.odb
$(LAYOUT)/global_route.inputs: flow/global_route.tcl $(FLOW_COMMON) $(LAYOUT)/cts.odb
$(LAYOUT)/detail_route.inputs: flow/detail_route.tcl $(FLOW_COMMON) $(LAYOUT)/global_route.odb
$(LAYOUT)/final.inputs:        flow/fill.tcl         $(FLOW_COMMON) $(LAYOUT)/detail_route.odb

$(LAYOUT)/placed_picture.inputs: flow/picture.tcl flow/settings.tcl $(LAYOUT)/placed.def
$(LAYOUT)/final_picture.inputs:  flow/picture.tcl flow/settings.tcl $(LAYOUT)/final.def
$(LAYOUT)/gds.inputs:            flow/gds.py $(LAYOUT)/final.def FORCE
	$(call CONTENT_STAMP,$(GDS_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)')

$(LAYOUT)/%.odb: $(LAYOUT)/%.inputs
	@mkdir -p $(LAYOUT)/logs
	$(PNR) flow/$*.tcl > $(LAYOUT)/logs/$*.log 2>&1 || { tail -20 $(LAYOUT)/logs/$*.log; exit 1; }

$(LAYOUT)/placed.odb: $(LAYOUT)/placed.inputs
	@mkdir -p $(LAYOUT)/logs
	$(PNR) flow/detail_place.tcl > $(LAYOUT)/logs/detail_place.log 2>&1 || { tail -20 $(LAYOUT)/logs/detail_place.log; exit 1; }

$(LAYOUT)/final.odb: $(LAYOUT)/final.inputs
	@mkdir -p $(LAYOUT)/logs
	$(PNR) flow/fill.tcl > $(LAYOUT)/logs/fill.log 2>&1 || { tail -20 $(LAYOUT)/logs/fill.log; exit 1; }

$(LAYOUT)/placed.def: $(LAYOUT)/placed.odb
$(LAYOUT)/final.def:  $(LAYOUT)/final.odb

$(LAYOUT)/%.png: $(LAYOUT)/%_picture.inputs
	PICTURE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LAYOUT)/logs/$*_picture.log 2>&1

# The cells' layouts are merged with the routed design by KLayout
$(LAYOUT)/final.gds: $(LAYOUT)/gds.inputs
	$(GDS_PYTHON) flow/gds.py $(LAYOUT) > $(LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(LAYOUT)/logs/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each timing view and its parasitics come from a session of one corner: with
# both loaded, the fast view would take the slow corner's clock to output.
HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).v \
                $(foreach corner,SS FF,$(HANDOFF)/$(DESIGN_TOP)_$(corner).lib $(HANDOFF)/$(DESIGN_TOP)_$(corner).spef) \
                $(addprefix $(HANDOFF)/,$(notdir $(SDC_FILES)))

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/handoff.inputs: flow/handoff.tcl flow/settings.tcl flow/session.tcl $(SDC_FILES) $(LAYOUT)/final.odb FORCE
	$(call CONTENT_STAMP,$(PNR_EXE) -version)

$(HANDOFF)/$(DESIGN_TOP).lef $(HANDOFF)/$(DESIGN_TOP).v &: $(HANDOFF)/handoff.inputs
	VIEW=abstract HANDOFF_DIR=$(abspath $(HANDOFF)) $(PNR) flow/handoff.tcl > $(HANDOFF)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF)/abstract.log; exit 1; }

$(HANDOFF)/$(DESIGN_TOP)_%.lib $(HANDOFF)/$(DESIGN_TOP)_%.spef &: $(HANDOFF)/handoff.inputs
	VIEW=$* HANDOFF_DIR=$(abspath $(HANDOFF)) $(PNR) flow/handoff.tcl > $(HANDOFF)/$*.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$*.log; exit 1; }

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(LAYOUT)/placed.odb
	$(PNR) checks/floorplan_check.tcl

check-final: $(LAYOUT)/final.def
	CHECK_STAGE=final $(PNR) checks/floorplan_check.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The project's own checks first, then the sign-off command on the layout
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

.PHONY: signoff check-final
signoff: $(LAYOUT)/final.gds handoff
	$(MAKE) check-final check-scan check-reset
	signoff run signoff/node_fetcher.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Own checks and models
# ----------------------------------------------------------------------------
include checks/checks.mk
include formal/model.mk
