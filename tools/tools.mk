# ============================================================================
# tools.mk : tool commands for synthesis, equivalence, layout and simulation
# ============================================================================

# Keep the including Makefile's first target as the default
TOOLS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

GATESYN     = gatesyn
EQCHECK     = eqcheck
PNR_EXE     = laypnr
PNR_THREADS = 4
PNR         = $(PNR_EXE) -exit -no_init -no_splash -threads $(PNR_THREADS)
SIM         = poppy
PYTHON      = python3

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

DESIGN_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_DIR    ?= constraints
SDC_FILES  := $(wildcard $(SDC_DIR)/*.sdc)

# Rewrites a stamp of its inputs' checksums only when one of them changed, so
# that targets behind it are rebuilt by content, not by date.
define CONTENT_STAMP
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

.PHONY: synth
synth: $(SYNTH_DIR)/checked $(SYNTH_DIR)/units/cells_by_unit.txt

$(SYNTH_DIR)/synth.inputs: tools/synth.tcl design.json $(RTL_FILES) $(SDC_FILES) FORCE
	$(call CONTENT_STAMP,$(GATESYN) --version)

$(SYNTH_NETLIST) $(SYNTH_DIR)/liberty.txt &: $(SYNTH_DIR)/synth.inputs
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) -files $(SYNTH_DIR)/files.txt > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_NETLIST); exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

# A second build keeps every module's border, only to count cells by unit
$(SYNTH_DIR)/units/cells_by_unit.txt: $(SYNTH_DIR)/synth.inputs
	mkdir -p $(SYNTH_DIR)/units
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/units/files.txt
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR)/units -files $(SYNTH_DIR)/units/files.txt -units \
	    > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/units/synth.log; exit 1; }

# Each of the 28 head compares keeps an equal net that logic reads, and SLVT
# cells stay within a quarter of all cells.
$(SYNTH_DIR)/checked: $(SYNTH_NETLIST) tools/equal_nets.py
	$(PYTHON) tools/equal_nets.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/equal_nets.txt || { cat $(SYNTH_DIR)/equal_nets.txt; exit 1; }
	@head -1 $(SYNTH_DIR)/equal_nets.txt
	@cat $(SYNTH_DIR)/vt.txt
	@awk '$$1 == "SLVT" && $$3 + 0 > 25 { print "SLVT share " $$3 " is over 25%"; bad = 1 } END { exit bad }' $(SYNTH_DIR)/vt.txt
	@touch $@

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------
# $(call EQUIV_NETLIST,NAME,NETLIST,HELD_INPUTS,DROPPED_OUTPUTS[,RTL,SYNTH_DIR[,REGISTER_MAP]])
# defines the target equiv-NAME, against the design's RTL unless an ECO's RTL
# and its synthesis are named. Held inputs are NAME=VALUE words (scan_en=0 once chains are
# stitched); dropped outputs leave both designs, as scan_out does once the
# chains drive it. eqcheck refuses symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs in in/.
#
# eqcheck pairs registers by name, and searched for 12 minutes without an
# answer when the 14 flops of ECO B had spare names. The register map, lines
# of NETLIST_INSTANCE RTL_REGISTER, names each such flop after its register in
# the netlist under proof. Only names change, so a wrong pair can cost the
# proof but never pass a wrong netlist.
#
# The base's spare cells drive nothing that the proof observes with scan_en
# at 0, but eqcheck found no partner for the free-running spare flops and
# ended without an answer. strip_spares.py takes every unused spare out of
# the netlist under proof and ties the scan inputs that they fed low.
#
# A clock gate in front of mapped flops has no partner in an RTL that loads
# them by an enable, and the check ended without an answer. With a map,
# single.v therefore also has each such gate folded into a mux on its flops'
# data, and the second job proves the gate equal to the mux.
#
# The tree builder copies clock gates, and eqcheck pairs no copy with the
# RTL's gate. A netlist with copies is proved in two jobs: job.yaml proves
# single.v, the netlist with each copy joined to its original, against the
# RTL, and copies.yaml proves the netlist against single.v. Only the second
# lets the first edge of each clock pass unseen (EQ_SETTLE_TICKS), since a
# copy may power up open while its original is shut.

EQ_DIR          = build/eq
# Hold repair also places RVT delay cells, which synthesis does not use
EQ_RVT_DELAYS   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
EQ_LIBERTY      = $(shell cat $(SYNTH_DIR)/liberty.txt) $(EQ_RVT_DELAYS)
EQ_WALL_S       = 3600
EQ_THREADS      = 4
EQ_CLOCKS       = clk ring_clk
EQ_IGNORED      = TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL
EQ_SETTLE_TICKS = 1

define EQUIV_NETLIST
.PHONY: equiv-$(1)
equiv-$(1): $(EQ_DIR)/$(1)/passed

$(EQ_DIR)/$(1)/eq.inputs: $(2) $(or $(5),$(RTL_FILES)) design.json $(SYNTH_DIR)/liberty.txt tools/eqcheck/job.py \
                          tools/eqcheck/drop_ports.py tools/eqcheck/join_gate_copies.py \
                          tools/eqcheck/name_registers.py tools/eqcheck/fold_gates.py tools/eqcheck/strip_spares.py $(7) FORCE
	$$(call CONTENT_STAMP,$(GATESYN) --version; $(EQCHECK) --version; echo $(3) $(4) $(EQ_WALL_S) $(EQ_SETTLE_TICKS))

$(EQ_DIR)/$(1)/passed: $(EQ_DIR)/$(1)/eq.inputs
	rm -rf $(EQ_DIR)/$(1)/in $(EQ_DIR)/$(1)/work $$@
	mkdir -p $(EQ_DIR)/$(1)/in $(EQ_DIR)/$(1)/work
	$(GATESYN) ref --top $(DESIGN_TOP) $$(addprefix --lib ,$$(shell cat $(SYNTH_DIR)/liberty.txt)) \
	    $(addprefix --remove-port ,$(4)) --findings $(EQ_DIR)/$(1)/in/reference.findings \
	    -o $(EQ_DIR)/$(1)/in/reference.v $(or $(5),$(RTL_FILES)) > $(EQ_DIR)/$(1)/reference.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/$(1)/reference.log; exit 1; }
	$(if $(4),$(PYTHON) tools/eqcheck/drop_ports.py --top $(DESIGN_TOP) $(addprefix --port ,$(4)) $(2) $(EQ_DIR)/$(1)/in/netlist.v,cp $(2) $(EQ_DIR)/$(1)/in/netlist.v)
	$(if $(7),$(PYTHON) tools/eqcheck/name_registers.py --map $(7) --reference $(EQ_DIR)/$(1)/in/reference.v \
	    $(EQ_DIR)/$(1)/in/netlist.v $(EQ_DIR)/$(1)/in/netlist.v)
	$(PYTHON) tools/eqcheck/strip_spares.py --top $(DESIGN_TOP) $(EQ_DIR)/$(1)/in/netlist.v $(EQ_DIR)/$(1)/in/netlist.v
	cp -r $(or $(6),$(SYNTH_DIR))/hints $(EQ_DIR)/$(1)/in/hints
	$(PYTHON) tools/eqcheck/join_gate_copies.py $(EQ_DIR)/$(1)/in/netlist.v $(EQ_DIR)/$(1)/in/single.v
	$(if $(7),$(PYTHON) tools/eqcheck/fold_gates.py --map $(7) $(EQ_DIR)/$(1)/in/single.v $(EQ_DIR)/$(1)/in/single.v)
	$(PYTHON) tools/eqcheck/job.py --top $(DESIGN_TOP) --reference in/reference.v --netlist in/single.v \
	    --findings $(EQ_DIR)/$(1)/in/reference.findings $$(addprefix --lib ,$$(EQ_LIBERTY)) \
	    $(addprefix --clock ,$(EQ_CLOCKS)) $(addprefix --hold ,$(3)) --hints in/hints \
	    $(addprefix --ignore ,$(EQ_IGNORED)) \
	    --wall $(EQ_WALL_S) --threads $(EQ_THREADS) --report work/report.json --log work/eqcheck.log \
	    -o $(EQ_DIR)/$(1)/job.yaml
	$(PYTHON) tools/eqcheck/job.py --top $(DESIGN_TOP) --reference in/single.v --cells --boxes in/reference.v.boxes \
	    --netlist in/netlist.v $$(addprefix --lib ,$$(EQ_LIBERTY)) \
	    $(addprefix --clock ,$(EQ_CLOCKS)) $(addprefix --hold ,$(3)) $(addprefix --ignore ,$(EQ_IGNORED)) \
	    --settle $(EQ_SETTLE_TICKS) --wall $(EQ_WALL_S) --threads $(EQ_THREADS) \
	    --report work/copies_report.json --log work/copies.log -o $(EQ_DIR)/$(1)/copies.yaml
	cd "$$$$(readlink -f $(EQ_DIR)/$(1))" && $(EQCHECK) --config job.yaml > work/eqcheck.out 2>&1 \
	    || { tail -20 work/eqcheck.out; exit 1; }
	@grep Verdict $(EQ_DIR)/$(1)/work/eqcheck.out
	cd "$$$$(readlink -f $(EQ_DIR)/$(1))" && if cmp -s in/single.v in/netlist.v; then \
	    echo "no copies of clock gates: the netlist itself was proved"; \
	else \
	    $(EQCHECK) --config copies.yaml > work/copies.out 2>&1 || { tail -20 work/copies.out; exit 1; }; \
	    grep Verdict work/copies.out; \
	fi
	@touch $$@
endef

PLACED_NETLIST = build/layout/placed.v
FINAL_NETLIST  = build/handoff/$(DESIGN_TOP).v

$(eval $(call EQUIV_NETLIST,synth,$(SYNTH_NETLIST),,))
$(eval $(call EQUIV_NETLIST,placed,$(PLACED_NETLIST),scan_en=0,scan_out))
$(eval $(call EQUIV_NETLIST,final,$(FINAL_NETLIST),scan_en=0,scan_out))

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
# The patched RTL is synthesized whole for the equivalence of each ECO, and
# the cells between an ECO's taps are synthesized alone, timed by their own
# constraints.
ECO_SYNTH_A = build/eco/synth_a
ECO_SYNTH   = build/eco/synth
ECO_RTL_A   = $(addprefix build/eco/tree_a/,$(RTL_FILES))
ECO_RTL_AB  = $(addprefix build/eco/tree/,$(RTL_FILES))
PATCH_DONT_USE = '*x1p*_ASAP7*' '*xp*_ASAP7*' 'SDF*' 'ICG*' 'DFF*' '*_ASAP7_75t_R'

$(ECO_SYNTH_A)/node_fetcher.v: build/eco/tree_a/applied tools/synth.tcl $(SDC_FILES)
	mkdir -p $(ECO_SYNTH_A)
	printf '%s\n' $(ECO_RTL_A) > $(ECO_SYNTH_A)/files.txt
	$(GATESYN) tools/synth.tcl $(ECO_SYNTH_A) -files $(ECO_SYNTH_A)/files.txt > $(ECO_SYNTH_A)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_A)/synth.log; rm -f $@; exit 1; }

$(ECO_SYNTH)/node_fetcher.v: build/eco/tree/applied tools/synth.tcl $(SDC_FILES)
	mkdir -p $(ECO_SYNTH)
	printf '%s\n' $(ECO_RTL_AB) > $(ECO_SYNTH)/files.txt
	$(GATESYN) tools/synth.tcl $(ECO_SYNTH) -files $(ECO_SYNTH)/files.txt > $(ECO_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH)/synth.log; rm -f $@; exit 1; }

# ECO B alone, for the metal revision
METAL_SYNTH = build/metal/synth

$(METAL_SYNTH)/node_fetcher.v: build/metal/tree/applied tools/synth.tcl $(SDC_FILES)
	mkdir -p $(METAL_SYNTH)
	printf '%s\n' $(METAL_RTL) > $(METAL_SYNTH)/files.txt
	$(GATESYN) tools/synth.tcl $(METAL_SYNTH) -files $(METAL_SYNTH)/files.txt > $(METAL_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(METAL_SYNTH)/synth.log; rm -f $@; exit 1; }

# The 1 GHz grade's RTL, synthesized with the 900 MHz constraints, so that
# the netlist keeps the area that the fixed outline was drawn for
GRADE_SYNTH = build/ghz/synth

$(GRADE_SYNTH)/node_fetcher.v: build/ghz/tree/applied tools/synth.tcl constraints/node_fetcher_func.sdc constraints/node_fetcher_clocks.sdc
	mkdir -p $(GRADE_SYNTH)
	printf '%s\n' $(addprefix build/ghz/tree/,$(RTL_FILES)) > $(GRADE_SYNTH)/files.txt
	$(GATESYN) tools/synth.tcl $(GRADE_SYNTH) -files $(GRADE_SYNTH)/files.txt > $(GRADE_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(GRADE_SYNTH)/synth.log; rm -f $@; exit 1; }

# The two-port derivative's RTL, synthesized like the grade's with the
# 900 MHz constraints; its outline is drawn from this netlist
TWO_PORT_SYNTH = build/2p/synth

$(TWO_PORT_SYNTH)/node_fetcher.v: build/2p/tree/applied tools/synth.tcl constraints/node_fetcher_func.sdc constraints/node_fetcher_clocks.sdc
	mkdir -p $(TWO_PORT_SYNTH)
	printf '%s\n' $(TWO_PORT_RTL) > $(TWO_PORT_SYNTH)/files.txt
	$(GATESYN) tools/synth.tcl $(TWO_PORT_SYNTH) -files $(TWO_PORT_SYNTH)/files.txt > $(TWO_PORT_SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(TWO_PORT_SYNTH)/synth.log; rm -f $@; exit 1; }

build/eco/patch/%.v: eco/%.sv eco/%.sdc $(SYNTH_DIR)/liberty.txt
	mkdir -p build/eco/patch
	$(GATESYN) --top $* $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/liberty.txt)) --sdc eco/$*.sdc \
	    --threads 4 $(addprefix --dont-use ,$(PATCH_DONT_USE)) --same-polarity -o $@ eco/$*.sv \
	    > build/eco/patch/$*.log 2>&1 || { tail -20 build/eco/patch/$*.log; rm -f $@; exit 1; }

# Each ECO netlist is proved with the hints of its own RTL's synthesis. With
# the base's hints eqcheck found no register relation on the ECO netlists of
# the RTL of commit 1b13531 (INCONCLUSIVE, exit 2).
$(eval $(call EQUIV_NETLIST,eco_a,build/eco/layout/eco_a.v,scan_en=0,scan_out,$(ECO_RTL_A),$(ECO_SYNTH_A)))
$(eval $(call EQUIV_NETLIST,eco_b,build/eco/layout/eco_b.v,scan_en=0,scan_out,$(ECO_RTL_AB),$(ECO_SYNTH)))
$(ECO_RTL_A): build/eco/tree_a/applied ;
$(ECO_RTL_AB): build/eco/tree/applied ;
$(EQ_DIR)/eco_a/eq.inputs: $(ECO_SYNTH_A)/node_fetcher.v
$(EQ_DIR)/eco_b/eq.inputs: $(ECO_SYNTH)/node_fetcher.v

# The metal revision keeps the spare flops' names, and its ECO script maps them
METAL_RTL          = $(addprefix build/metal/tree/,$(RTL_FILES))
METAL_REGISTER_MAP = build/metal/layout/reports/spare_registers.txt
$(eval $(call EQUIV_NETLIST,metal,build/metal/handoff/$(DESIGN_TOP).v,scan_en=0,scan_out,$(METAL_RTL),,$(METAL_REGISTER_MAP)))
$(METAL_REGISTER_MAP): build/metal/layout/metal.def ;
$(METAL_RTL): build/metal/tree/applied ;
$(EQ_DIR)/metal/eq.inputs: $(METAL_SYNTH)/node_fetcher.v

# ----------------------------------------------------------------------------
# Metal revision
# ----------------------------------------------------------------------------
# ECO B's cells for the metal revision are synthesized into the spare types
# of the pool's ECO B clusters alone, which the layout settings name.
SPARE_TYPES = $(shell printf 'source flow/settings.tcl\nputs [lsort -unique [concat {*}[lmap {name kind anchor offset} $$spare_clusters {dict keys $$spare_mix($$kind)}]]]\n' | tclsh)

build/metal/patch/%.v: eco/%.sv eco/%.sdc flow/settings.tcl tools/spare_dont_use.py $(SYNTH_DIR)/liberty.txt
	mkdir -p build/metal/patch
	$(PYTHON) tools/spare_dont_use.py $(shell cat $(SYNTH_DIR)/liberty.txt) --types $(SPARE_TYPES) > build/metal/patch/dont_use.txt
	$(GATESYN) --top $* $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/liberty.txt)) --sdc eco/$*.sdc \
	    --threads 4 $$(cat build/metal/patch/dont_use.txt) --same-polarity -o $@ eco/$*.sv \
	    > build/metal/patch/$*.log 2>&1 || { tail -20 build/metal/patch/$*.log; rm -f $@; exit 1; }

# The grade's final netlist against its own patched RTL, with its synthesis's hints
GRADE_EQ_RTL = $(addprefix build/ghz/tree/,$(RTL_FILES))
$(eval $(call EQUIV_NETLIST,1ghz,build/ghz/handoff/$(DESIGN_TOP).v,scan_en=0,scan_out,$(GRADE_EQ_RTL),$(GRADE_SYNTH)))
$(GRADE_EQ_RTL): build/ghz/tree/applied ;
$(EQ_DIR)/1ghz/eq.inputs: $(GRADE_SYNTH)/node_fetcher.v

.DEFAULT_GOAL := $(TOOLS_DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# Tool presence
# ----------------------------------------------------------------------------
# A missing tool fails here, before any step that needs it
.PHONY: check-tools
check-tools:
	@for tool in signoff $(GATESYN) $(PNR_EXE) $(EQCHECK) $(SIM) openroad $(PYTHON); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	    echo "found $$tool"; \
	done
