# ============================================================================
# Makefile : build targets of the node fetcher
# ============================================================================

include tools/tools.mk

NETLIST  ?= build/synth/node_fetcher.v
SDC      ?= constraints/node_fetcher_func.sdc
LAYOUT   ?= build/layout
OPENROAD ?= openroad

export NETLIST SDC FLOW_GRADE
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
FLOW_COMMON = flow/settings.tcl flow/session.tcl $(SDC) $(wildcard $(dir $(SDC))*.sdc) $(if $(FLOW_GRADE),flow/grade_$(FLOW_GRADE).tcl)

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
$(LAYOUT)/spares.inputs:       flow/spares.tcl       $(FLOW_COMMON) $(LAYOUT)/global_place.odb
$(LAYOUT)/scan_stitch.inputs:  flow/scan_stitch.tcl  $(FLOW_COMMON) $(LAYOUT)/spares.odb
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
$(LAYOUT)/cts.def: $(LAYOUT)/cts.odb flow/write_def.tcl
	STAGE_DB=$< STAGE_DEF=$@ $(PNR) flow/write_def.tcl > $(LAYOUT)/logs/cts_def.log 2>&1 || { tail -20 $(LAYOUT)/logs/cts_def.log; exit 1; }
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

$(HANDOFF)/%.sdc: $(SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(LAYOUT)/placed.odb
	$(PNR) checks/floorplan_check.tcl

check-final: $(LAYOUT)/final.def
	CHECK_STAGE=final $(PNR) checks/floorplan_check.tcl

# Worst setup path of each class at placement, after the tree, on global
# routes and on extracted wires
PATH_CLASS_STAGES = placed:placement cts:tree global_route:global final:extracted

.PHONY: report-path-classes
report-path-classes: $(LAYOUT)/final.odb
	for stage in $(PATH_CLASS_STAGES); do \
	    STAGE_DB=$(LAYOUT)/$${stage%%:*}.odb WIRES=$${stage##*:} REPORT=$(LAYOUT)/reports/path_classes_$${stage%%:*}.rpt \
	        $(PNR) checks/path_classes.tcl > $(LAYOUT)/logs/path_classes_$${stage%%:*}.log 2>&1 \
	        || { tail -20 $(LAYOUT)/logs/path_classes_$${stage%%:*}.log; exit 1; }; \
	done
	head -50 $(LAYOUT)/reports/path_classes_*.rpt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The project's own checks first, then the sign-off command on the layout
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
# SIGNOFF_RUN=true runs every own check and equivalence run of make signoff
# without the sign-off command, so that they can run beside its whole runs
SIGNOFF_RUN  ?= signoff run

.PHONY: signoff check-final
signoff: $(LAYOUT)/final.gds handoff
	$(MAKE) check-final check-scan check-reset check-rate-rtl check-simulators-rtl
	$(SIGNOFF_RUN) signoff/node_fetcher.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) equiv-final
	$(MAKE) signoff-eco
	$(MAKE) signoff-metal
	$(MAKE) signoff-1ghz

# The revision's own checks run on its netlist, chains and RTL
signoff-eco: eco-tree eco-gds eco-handoff build/eco/synth/node_fetcher.v
	$(MAKE) $(ECO_KEEP) LAYOUT=$(ECO_LAYOUT) HANDOFF=$(ECO_HANDOFF) CHECKS_DIR=$(ECO_DIR)/checks \
	    CHECK_RTL="$(ECO_RTL)" CHECK_BENCH=$(ECO_TREE)/tb/node_fetcher_tb.sv CHECK_DESIGN=$(ECO_TREE)/design.json \
	    check-final check-scan check-reset check-rate-rtl check-simulators-rtl
	$(PYTHON) checks/eco_rules.py --base $(LAYOUT)/final.def --revision $(ECO_LAYOUT)/final.def --reports $(ECO_LAYOUT)/reports
	$(SIGNOFF_RUN) signoff/node_fetcher_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) equiv-eco_a equiv-eco_b

# The metal revision's own checks, and its clock nets against the base's
signoff-metal: metal-tree metal-gds metal-handoff build/metal/synth/node_fetcher.v
	$(MAKE) $(METAL_KEEP) LAYOUT=$(METAL_LAYOUT) HANDOFF=$(METAL_HANDOFF) CHECKS_DIR=$(METAL_DIR)/checks \
	    CHECK_RTL="$(METAL_RTL)" CHECK_BENCH=$(METAL_TREE)/tb/node_fetcher_tb.sv CHECK_DESIGN=$(METAL_TREE)/design.json \
	    check-final check-scan check-reset check-rate-rtl check-simulators-rtl
	$(MAKE) check-clock-wiring
	$(SIGNOFF_RUN) signoff/node_fetcher_metal.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) equiv-metal

.PHONY: signoff-metal check-clock-wiring

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
# The ECO patches are applied, A then B, to a copy of the tree. Each ECO is a
# script on the routed database before it, with the cells between its taps
# synthesized from eco/; the revision is then filled and written out like
# the base.
ECO_DIR     = build/eco
ECO_TREE    = $(ECO_DIR)/tree
ECO_LAYOUT  = $(ECO_DIR)/layout
ECO_HANDOFF = $(ECO_DIR)/handoff
ECO_PATCHES = eco/eco_a.patch eco/eco_b.patch
METAL_TREE  = build/metal/tree
ECO_RTL     = $(addprefix $(ECO_TREE)/,$(RTL_FILES))
ECO_ENV     = LAYOUT_DIR=$(abspath $(ECO_LAYOUT))
ECO_KEEP    = -o $(abspath $(ECO_LAYOUT))/final.odb -o $(abspath $(ECO_LAYOUT))/final.def \
              -o $(ECO_LAYOUT)/final.odb -o $(ECO_LAYOUT)/final.def

.PHONY: eco-tree metal-tree eco eco-gds eco-handoff eco-picture signoff-eco

eco-tree: $(ECO_TREE)/applied
metal-tree: $(METAL_TREE)/applied
eco: $(ECO_LAYOUT)/final.odb

# $(call ECO_APPLY,TREE,PATCHES) copies the tree and applies the patches
define ECO_APPLY
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb model doc design.json $(1)/
	for patch in $(2); do \
	    patch -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) eco/tree_design.py $(1)
	@touch $(1)/applied
endef

ECO_TREE_INPUTS = eco/tree_design.py $(RTL_FILES) design.json tb/node_fetcher_tb.sv $(wildcard model/*.py) $(wildcard doc/*.rst)

$(ECO_TREE)/applied: $(ECO_PATCHES) $(ECO_TREE_INPUTS)
	$(call ECO_APPLY,$(ECO_TREE),$(ECO_PATCHES))

$(ECO_DIR)/tree_a/applied: eco/eco_a.patch $(ECO_TREE_INPUTS)
	$(call ECO_APPLY,$(ECO_DIR)/tree_a,eco/eco_a.patch)

# The metal revision is ECO B alone and keeps the base's fixed tie priority,
# so its design description builds the bench with NF_FIXED_TIE_PRIORITY.
$(METAL_TREE)/applied: eco/eco_b.patch $(ECO_TREE_INPUTS)
	$(call ECO_APPLY,$(METAL_TREE),eco/eco_b.patch)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["defines"] = ["NF_FIXED_TIE_PRIORITY"]; \
	    open(sys.argv[1], "w").write(json.dumps(design, indent=2) + "\n")' $(METAL_TREE)/design.json || { rm -f $@; exit 1; }

# The revision's own stages, left out when its layout is made as LAYOUT
ifneq ($(abspath $(LAYOUT)),$(abspath $(ECO_LAYOUT)))
$(ECO_LAYOUT)/eco_a.inputs: flow/eco_a.tcl flow/eco.tcl $(FLOW_COMMON) $(LAYOUT)/final.odb $(ECO_DIR)/patch/merge_tie_logic.v FORCE
	$(call CONTENT_STAMP,$(PNR_EXE) -version)

$(ECO_LAYOUT)/eco_b.inputs: flow/eco_b.tcl flow/eco.tcl $(FLOW_COMMON) $(ECO_LAYOUT)/eco_a.odb $(ECO_DIR)/patch/request_cap_logic.v FORCE
	$(call CONTENT_STAMP,$(PNR_EXE) -version)

$(ECO_LAYOUT)/final.inputs: flow/fill.tcl $(FLOW_COMMON) $(ECO_LAYOUT)/eco_b.odb FORCE
	$(call CONTENT_STAMP,$(PNR_EXE) -version)

$(ECO_LAYOUT)/eco_a.odb: $(ECO_LAYOUT)/eco_a.inputs
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	cp $(LAYOUT)/reports/scan_swap.rpt $(ECO_LAYOUT)/reports/
	ECO_START_DB=$(LAYOUT)/final.odb ECO_START_CHAINS=$(LAYOUT)/reports/scan_chains.rpt ECO_TAPS=$(LAYOUT)/reports/eco_taps.txt \
	ECO_PATCH_NETLIST=$(ECO_DIR)/patch/merge_tie_logic.v $(ECO_ENV) \
	    $(PNR) flow/eco_a.tcl > $(ECO_LAYOUT)/logs/eco_a.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/eco_a.log; exit 1; }

$(ECO_LAYOUT)/eco_b.odb: $(ECO_LAYOUT)/eco_b.inputs
	@mkdir -p $(ECO_LAYOUT)/logs
	ECO_START_DB=$(ECO_LAYOUT)/eco_a.odb ECO_START_CHAINS=$(ECO_LAYOUT)/reports/scan_chains.rpt \
	ECO_PATCH_NETLIST=$(ECO_DIR)/patch/request_cap_logic.v $(ECO_ENV) \
	    $(PNR) flow/eco_b.tcl > $(ECO_LAYOUT)/logs/eco_b.log 2>&1 || { tail -20 $(ECO_LAYOUT)/logs/eco_b.log; exit 1; }

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.inputs
	FILL_START=eco_b $(ECO_ENV) $(PNR) flow/fill.tcl > $(ECO_LAYOUT)/logs/fill.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/logs/fill.log; exit 1; }

endif

eco-gds eco-handoff eco-picture: $(ECO_LAYOUT)/final.odb
	$(MAKE) $(ECO_KEEP) LAYOUT=$(ECO_LAYOUT) HANDOFF=$(ECO_HANDOFF) $(subst eco-,,$@)

# ----------------------------------------------------------------------------
# Metal revision
# ----------------------------------------------------------------------------
# ECO B alone, wired into the base's spare cells on the base's routed
# database. Only the changed nets are routed, in a session where every other
# net is held as special wiring, on the layers named here; their wiring is
# then spliced into the patched layout, whose other nets keep theirs.
METAL_DIR        = build/metal
METAL_LAYOUT     = $(METAL_DIR)/layout
METAL_HANDOFF    = $(METAL_DIR)/handoff
METAL_PATCH      = $(METAL_DIR)/patch/request_cap_logic.v
METAL_ROUTING    = M1-M4
METAL_LAYERS     = M1,V1,M2,V2,M3,V3,M4
METAL_ENV        = LAYOUT_DIR=$(abspath $(METAL_LAYOUT))
METAL_KEEP       = -o $(abspath $(METAL_LAYOUT))/final.odb -o $(abspath $(METAL_LAYOUT))/final.def \
                   -o $(METAL_LAYOUT)/final.odb -o $(METAL_LAYOUT)/final.def

.PHONY: metal metal-gds metal-handoff metal-picture

metal: $(METAL_LAYOUT)/final.odb

ifneq ($(abspath $(LAYOUT)),$(abspath $(METAL_LAYOUT)))
$(METAL_LAYOUT)/metal.inputs: flow/metal.tcl flow/eco.tcl $(FLOW_COMMON) $(LAYOUT)/final.odb $(METAL_PATCH) FORCE
	$(call CONTENT_STAMP,$(PNR_EXE) -version)

$(METAL_LAYOUT)/metal.def: $(METAL_LAYOUT)/metal.inputs
	@mkdir -p $(METAL_LAYOUT)/logs $(METAL_LAYOUT)/reports
	cp $(LAYOUT)/reports/scan_chains.rpt $(LAYOUT)/reports/scan_swap.rpt $(METAL_LAYOUT)/reports/
	METAL_START_DB=$(LAYOUT)/final.odb METAL_PATCH_NETLIST=$(METAL_PATCH) $(METAL_ENV) \
	    $(PNR) flow/metal.tcl > $(METAL_LAYOUT)/logs/metal.log 2>&1 || { tail -20 $(METAL_LAYOUT)/logs/metal.log; exit 1; }

$(METAL_LAYOUT)/final.def: $(METAL_LAYOUT)/metal.def flow/metal_route.py flow/metal_route.tcl flow/settings.tcl
	$(PYTHON) flow/metal_route.py hold --def $(METAL_LAYOUT)/metal.def --nets $(METAL_LAYOUT)/reports/metal_nets.txt \
	    --out $(METAL_LAYOUT)/scratch.def
	METAL_SCRATCH_DEF=$(abspath $(METAL_LAYOUT))/scratch.def METAL_ROUTED_DEF=$(abspath $(METAL_LAYOUT))/routed.def \
	METAL_LAYERS=$(METAL_ROUTING) $(METAL_ENV) \
	    $(PNR) flow/metal_route.tcl > $(METAL_LAYOUT)/logs/metal_route.log 2>&1 || { tail -20 $(METAL_LAYOUT)/logs/metal_route.log; exit 1; }
	$(PYTHON) flow/metal_route.py splice --def $(METAL_LAYOUT)/metal.def --routed $(METAL_LAYOUT)/routed.def \
	    --nets $(METAL_LAYOUT)/reports/metal_nets.txt --layers $(METAL_LAYERS) --out $@ \
	    --report $(METAL_LAYOUT)/reports/metal_route.rpt

$(METAL_LAYOUT)/final.odb: $(METAL_LAYOUT)/final.def flow/metal_final.tcl
	$(METAL_ENV) $(PNR) flow/metal_final.tcl > $(METAL_LAYOUT)/logs/final.log 2>&1 \
	    || { tail -20 $(METAL_LAYOUT)/logs/final.log; exit 1; }
endif

metal-gds metal-handoff metal-picture: $(METAL_LAYOUT)/final.odb
	$(MAKE) $(METAL_KEEP) LAYOUT=$(METAL_LAYOUT) HANDOFF=$(METAL_HANDOFF) $(subst metal-,,$@)

$(METAL_HANDOFF)/$(DESIGN_TOP).v: $(METAL_LAYOUT)/final.odb
	$(MAKE) metal-handoff

check-clock-wiring: $(METAL_LAYOUT)/final.odb
	$(PYTHON) checks/clock_wiring.py --base $(LAYOUT)/final.def --revision $(METAL_LAYOUT)/final.def

# Pictures of the spare clusters in the placed base and of the metal
# revision's changed nets, drawn by KLayout from the DEFs
.PHONY: spare-pictures
spare-pictures: $(LAYOUT)/placed.def $(METAL_LAYOUT)/final.def
	printf '%s\n' $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	    > $(METAL_LAYOUT)/picture_lefs.txt
	$(GDS_PYTHON) flow/spare_picture.py $(LAYOUT)/placed.def $(METAL_LAYOUT)/picture_lefs.txt $(LAYOUT)/spares.png
	$(GDS_PYTHON) flow/spare_picture.py $(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/picture_lefs.txt \
	    $(METAL_LAYOUT)/changed_nets.png $(METAL_LAYOUT)/reports/metal_nets.txt

# ----------------------------------------------------------------------------
# 1 GHz grade
# ----------------------------------------------------------------------------
# The next stepping's RTL, with both ECOs and the grade's own patch, built
# from synthesis as a layout of its own in the base's outline, pins, macros
# and grid, with the grade's constraints and settings.
GRADE_DIR     = build/ghz
GRADE_TREE    = $(GRADE_DIR)/tree
GRADE_LAYOUT  = $(GRADE_DIR)/layout
GRADE_HANDOFF = $(GRADE_DIR)/handoff
GRADE_SDC_DIR = constraints/grade_1ghz
GRADE_PATCHES = $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))
GRADE_RTL     = $(addprefix $(GRADE_TREE)/,$(RTL_FILES))
GRADE_MAKE    = $(MAKE) LAYOUT=$(GRADE_LAYOUT) HANDOFF=$(GRADE_HANDOFF) NETLIST=$(GRADE_SYNTH)/$(DESIGN_TOP).v \
                SDC=$(GRADE_SDC_DIR)/node_fetcher_func.sdc SDC_DIR=$(GRADE_SDC_DIR) FLOW_GRADE=1ghz

.PHONY: grade-check-floorplan grade-cts-def grade-report-path-classes check-grade-floorplan grade-tree grade-final grade-place grade-cts grade-route grade-final grade-gds grade-handoff grade-picture signoff-1ghz

grade-tree: $(GRADE_TREE)/applied

$(GRADE_TREE)/applied: $(GRADE_PATCHES) $(ECO_TREE_INPUTS)
	$(call ECO_APPLY,$(GRADE_TREE),$(GRADE_PATCHES))

grade-place grade-cts grade-route grade-gds grade-handoff grade-picture grade-report-path-classes: $(GRADE_SYNTH)/$(DESIGN_TOP).v
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

grade-final: $(GRADE_SYNTH)/$(DESIGN_TOP).v
	$(GRADE_MAKE) $(GRADE_LAYOUT)/final.odb

grade-check-floorplan: $(GRADE_SYNTH)/$(DESIGN_TOP).v
	$(GRADE_MAKE) check-floorplan

grade-cts-def: $(GRADE_SYNTH)/$(DESIGN_TOP).v
	$(GRADE_MAKE) $(GRADE_LAYOUT)/cts.def

# The grade's own checks run on its netlist, chains and RTL
signoff-1ghz: grade-tree grade-gds grade-handoff
	$(GRADE_MAKE) CHECKS_DIR=$(GRADE_DIR)/checks \
	    CHECK_RTL="$(GRADE_RTL)" CHECK_BENCH=$(GRADE_TREE)/tb/node_fetcher_tb.sv CHECK_DESIGN=$(GRADE_TREE)/design.json \
	    check-final check-scan check-reset check-rate-rtl check-simulators-rtl
	$(MAKE) check-grade-floorplan check-ring-phase
	$(SIGNOFF_RUN) signoff/node_fetcher_1ghz.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) equiv-1ghz

# Macro places, the supply grid and the pins' shapes against the base's
check-grade-floorplan: $(LAYOUT)/final.def $(GRADE_LAYOUT)/final.def
	$(PYTHON) checks/eco_rules.py --base $(LAYOUT)/final.def --revision $(GRADE_LAYOUT)/final.def --floorplan-only

# ----------------------------------------------------------------------------
# Two-port derivative
# ----------------------------------------------------------------------------
# The 1 GHz part with its line buffer in sixteen two-port register files, a
# product of its own with its own outline. Its tree takes the grade's patches
# and then its own; its register file and tie cell models stand beside them.
TWO_PORT_DIR     = build/2p
TWO_PORT_TREE    = $(TWO_PORT_DIR)/tree
TWO_PORT_PATCHES = $(GRADE_PATCHES) two_port/two_port.patch
TWO_PORT_FILES   = $(filter-out rtl/nf_line_ram.sv,$(RTL_FILES)) rtl/nf_line_regfile.sv rtl/nf_tie_high.sv
TWO_PORT_RTL     = $(addprefix $(TWO_PORT_TREE)/,$(TWO_PORT_FILES))
TWO_PORT_MODELS  = $(MACRO_MODELS) two_port/fakeregfile_64x64.sv two_port/TIEHIx1_ASAP7_75t_L.sv
TWO_PORT_CHECK_TREE = CHECKS_DIR=$(TWO_PORT_DIR)/checks CHECK_RTL="$(TWO_PORT_RTL)" \
                      CHECK_BENCH=$(TWO_PORT_TREE)/tb/node_fetcher_tb.sv CHECK_DESIGN=$(TWO_PORT_TREE)/design.json \
                      MACRO_MODELS="$(TWO_PORT_MODELS)"

.PHONY: two-port-tree check-two-port-rtl check-rate-listed-2p

two-port-tree: $(TWO_PORT_TREE)/applied

# The tree's design description must list exactly the sources named here
$(TWO_PORT_TREE)/applied: $(TWO_PORT_PATCHES) $(ECO_TREE_INPUTS)
	$(call ECO_APPLY,$(TWO_PORT_TREE),$(TWO_PORT_PATCHES))
	$(PYTHON) -c 'import json, sys; listed = json.load(open(sys.argv[1]))["files"]; named = sys.argv[2].split(); \
	    sys.exit(0 if sorted(listed) == sorted(named) else "design.json lists " + " ".join(sorted(set(listed) ^ set(named))))' \
	    $(TWO_PORT_TREE)/design.json "$(TWO_PORT_RTL)" || { rm -f $@; exit 1; }

$(TWO_PORT_RTL): $(TWO_PORT_TREE)/applied ;

# The derivative's own function checks on its RTL. Its two-port line buffer
# removes the burst losses, so the listed seeds and burst cases must pass
# here. The one-ray line and capacity cases stay listed misses of the
# derivative too, and check-rate-listed-2p runs them with the rest.
check-two-port-rtl: $(TWO_PORT_TREE)/applied
	$(MAKE) --no-print-directory $(TWO_PORT_CHECK_TREE) RATE_LISTED_TESTS="rate_miss rate_burst" \
	    check-reset-rtl check-rate-rtl check-rate-listed-rtl \
	    check-simulators-rtl check-ring-phase-rtl check-line-collision-rtl

check-rate-listed-2p: $(TWO_PORT_TREE)/applied
	$(MAKE) --no-print-directory $(TWO_PORT_CHECK_TREE) check-rate-listed-rtl

# ----------------------------------------------------------------------------
# Own checks and models
# ----------------------------------------------------------------------------
include checks/checks.mk
include formal/model.mk

$(ECO_LAYOUT)/eco_a.v: $(ECO_LAYOUT)/eco_a.odb ;
$(ECO_LAYOUT)/eco_b.v: $(ECO_LAYOUT)/eco_b.odb ;
