# ============================================================================
# checks.mk : scan, reset, rate and simulator agreement checks
# ============================================================================

include tools/sim_netlist.mk

CHECKS_DIR       ?= build/checks
CHECK_NETLIST    ?= $(HANDOFF)/$(DESIGN_TOP).v
CHECK_CHAINS     ?= $(LAYOUT)/reports/scan_chains.rpt
CHECK_RTL        ?= $(RTL_FILES)
CHECK_DESIGN     ?= design.json
KIT_CELL_MODELS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SCAN_CHAINS      = 24
CLOCK_GATE_MODEL = tb/cells/ICGx1_ASAP7_75t_L.sv
MACRO_MODELS     = $(wildcard tb/macros/*.sv)

.PHONY: check-scan check-reset check-reset-rtl check-reset-netlist

# $(call NETLIST_CELLS,NETLIST,DIR) writes the netlist's cell models to DIR.
# A netlist older than the routed layout is refused, as it may not be its own.
define NETLIST_CELLS
	@test -f $(1) || { echo "no netlist $(1)"; exit 1; }
	@test ! $(LAYOUT)/final.def -nt $(1) || { echo "$(1) is older than $(LAYOUT)/final.def"; exit 1; }
	@mkdir -p $(2)
	$(PYTHON) checks/scan_shift/cell_models.py --kit-models $(KIT_CELL_MODELS) \
	    --clock-gate $(CLOCK_GATE_MODEL) --output $(2)/cells.v $(1)
endef

# The bench's defines from CHECK_DESIGN, as lines of a file list
BENCH_DEFINES = $(shell $(PYTHON) -c 'import json, sys; \
    print(" ".join("+define+" + name for name in json.load(open(sys.argv[1]))["bench"].get("defines") or []))' $(CHECK_DESIGN))

# The core clock's period from CHECK_DESIGN, its first clock
CHECK_PERIOD = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(CHECK_DESIGN))

# Refuses a run without a period, which the bench would take as 1.111 ns
define PERIOD_KNOWN
	@test -n "$(CHECK_PERIOD)" || { echo "no clock period in $(CHECK_DESIGN)"; exit 1; }
endef

# $(call SIM_CHECK,DIR,TOP,PASS_WORD,INCLUDE_DIRS,OPTIONS) runs DIR/files.f and
# passes only on the bench's pass line
define SIM_CHECK
	$(call SIM_RUN,$(1)/files.f,$(2),$(4)) $(5) > $(1)/sim.log 2>&1 \
	    || { grep -v ': warning: ' $(1)/sim.log | tail -40; exit 1; }
	@grep -q '^$(3)' $(1)/sim.log || { tail -20 $(1)/sim.log; echo "no $(3) in $(1)/sim.log"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Scan shift on the final netlist
# ----------------------------------------------------------------------------
SCAN_DIR = $(CHECKS_DIR)/scan_shift

check-scan:
	@test -f $(CHECK_CHAINS) || { echo "no chain report $(CHECK_CHAINS)"; exit 1; }
	$(call NETLIST_CELLS,$(CHECK_NETLIST),$(SCAN_DIR))
	$(PYTHON) checks/scan_shift/scan_chains.py --netlist $(CHECK_NETLIST) --report $(CHECK_CHAINS) \
	    --cells $(SCAN_DIR)/cells.v --chains $(SCAN_CHAINS) --output $(SCAN_DIR)/chains.svh > $(SCAN_DIR)/chains.txt
	printf '%s\n' $(SCAN_DIR)/cells.v $(CLOCK_GATE_MODEL) $(MACRO_MODELS) $(CHECK_NETLIST) \
	    checks/scan_shift/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(call SIM_CHECK,$(SCAN_DIR),scan_shift_tb,SCAN PASS,$(SCAN_DIR),$(SIM_NETLIST_OPTIONS))
	@grep -E '^chain +[0-9]+ +length|^SCAN' $(SCAN_DIR)/sim.log

# ----------------------------------------------------------------------------
# Reset states of the RTL and the final netlist
# ----------------------------------------------------------------------------
RESET_DIR = $(CHECKS_DIR)/reset_states

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	@mkdir -p $(RESET_DIR)/rtl
	printf '%s\n' $(CHECK_RTL) $(CLOCK_GATE_MODEL) $(MACRO_MODELS) \
	    checks/reset_states/reset_states_tb.sv > $(RESET_DIR)/rtl/files.f
	$(call SIM_CHECK,$(RESET_DIR)/rtl,reset_states_tb,RESET PASS,,)
	@grep '^RESET' $(RESET_DIR)/rtl/sim.log

check-reset-netlist:
	$(call NETLIST_CELLS,$(CHECK_NETLIST),$(RESET_DIR)/netlist)
	printf '%s\n' $(RESET_DIR)/netlist/cells.v $(CLOCK_GATE_MODEL) $(MACRO_MODELS) $(CHECK_NETLIST) \
	    checks/reset_states/reset_states_tb.sv > $(RESET_DIR)/netlist/files.f
	$(call SIM_CHECK,$(RESET_DIR)/netlist,reset_states_tb,RESET PASS,,$(SIM_NETLIST_OPTIONS))
	@grep '^RESET' $(RESET_DIR)/netlist/sim.log

# ----------------------------------------------------------------------------
# Pair rate over the workload seeds
# ----------------------------------------------------------------------------
# The testbench's rate_scan run repeats the workload after a core reset at
# every seed of its range and passes only when no seed loses a pair in the
# steady state. check-rate-rtl scans CHECK_RTL with CHECK_BENCH at the
# period of CHECK_DESIGN, and check-rate scans the base, the ECO revision,
# the metal revision and the 1 GHz grade.
RATE_DIR     = $(CHECKS_DIR)/rate
CHECK_BENCH ?= tb/node_fetcher_tb.sv
RATE_ARGS    = +test=rate_scan +seed_first=1 +seed_last=400 +period_ns=$(CHECK_PERIOD)
RATE_SUMMARY = RATE SCAN seeds 1 to 400: run=400 with_loss=0 lost_pairs=0

.PHONY: check-rate check-rate-rtl check-rate-eco check-rate-metal check-rate-1ghz

check-rate: check-rate-rtl check-rate-eco check-rate-metal check-rate-1ghz

check-rate-rtl:
	$(PERIOD_KNOWN)
	@mkdir -p $(RATE_DIR)
	printf '%s\n' $(BENCH_DEFINES) $(CHECK_RTL) $(CLOCK_GATE_MODEL) $(MACRO_MODELS) $(CHECK_BENCH) > $(RATE_DIR)/files.f
	$(call SIM_CHECK,$(RATE_DIR),node_fetcher_tb,BENCH PASS,,$(RATE_ARGS))
	@grep -q '^$(RATE_SUMMARY) ' $(RATE_DIR)/sim.log \
	    || { echo "no '$(RATE_SUMMARY)' in $(RATE_DIR)/sim.log"; exit 1; }
	@grep -E '^RATE (LOSS|SCAN)' $(RATE_DIR)/sim.log

# The revision's patched tree, with its own bench
check-rate-eco: $(ECO_TREE)/applied
	$(MAKE) --no-print-directory CHECKS_DIR=$(ECO_DIR)/checks CHECK_RTL="$(ECO_RTL)" \
	    CHECK_BENCH=$(ECO_TREE)/tb/node_fetcher_tb.sv check-rate-rtl

# The metal revision's tree, whose bench takes the defines of its design
# description
METAL_CHECK_TREE = CHECKS_DIR=$(METAL_DIR)/checks CHECK_RTL="$(addprefix $(METAL_TREE)/,$(RTL_FILES))" \
                   CHECK_BENCH=$(METAL_TREE)/tb/node_fetcher_tb.sv CHECK_DESIGN=$(METAL_TREE)/design.json

check-rate-metal: $(METAL_TREE)/applied
	$(MAKE) --no-print-directory $(METAL_CHECK_TREE) check-rate-rtl

# The grade's tree, at the 1.0 ns period of its design description
GRADE_CHECK_TREE = CHECKS_DIR=$(GRADE_DIR)/checks CHECK_RTL="$(GRADE_RTL)" \
                   CHECK_BENCH=$(GRADE_TREE)/tb/node_fetcher_tb.sv CHECK_DESIGN=$(GRADE_TREE)/design.json

check-rate-1ghz: $(GRADE_TREE)/applied
	$(MAKE) --no-print-directory $(GRADE_CHECK_TREE) check-rate-rtl

# ----------------------------------------------------------------------------
# Listed rate misses
# ----------------------------------------------------------------------------
# rate_miss runs the workload seeds that lose pairs and rate_burst the
# directed burst cases (design review V-4 and V-5). rate_ones runs generations
# of four rays a line that open with stretches of one-ray lines, and capacity
# counts the rays taken with the pair output stalled against the 2,048
# waiting rays of the requirements. All fail while their figures are missed,
# so they stay out of check-rate. Each run passes only with its bench pass
# line and a summary of no lost pair or no ray short, and every revision runs
# even when another fails.
RATE_LISTED_DIR   = $(CHECKS_DIR)/rate_listed
RATE_LISTED_TESTS = rate_miss rate_burst rate_ones capacity

.PHONY: check-rate-listed check-rate-listed-rtl check-rate-listed-eco check-rate-listed-metal check-rate-listed-1ghz

check-rate-listed:
	@status=0; \
	$(MAKE) --no-print-directory check-rate-listed-rtl || status=1; \
	$(MAKE) --no-print-directory check-rate-listed-eco || status=1; \
	$(MAKE) --no-print-directory check-rate-listed-metal || status=1; \
	$(MAKE) --no-print-directory check-rate-listed-1ghz || status=1; \
	exit $$status

check-rate-listed-rtl:
	$(PERIOD_KNOWN)
	@mkdir -p $(RATE_LISTED_DIR)
	printf '%s\n' $(BENCH_DEFINES) $(CHECK_RTL) $(CLOCK_GATE_MODEL) $(MACRO_MODELS) $(CHECK_BENCH) > $(RATE_LISTED_DIR)/files.f
	@status=0; \
	for test in $(RATE_LISTED_TESTS); do \
	    log=$(RATE_LISTED_DIR)/$$test.log; \
	    $(call SIM_RUN,$(RATE_LISTED_DIR)/files.f,node_fetcher_tb,) +test=$$test +period_ns=$(CHECK_PERIOD) > $$log 2>&1; \
	    grep -E '^RATE (LOSS|MISS|BURST|ONES)|^BURST case=[0-9]+ late_line|^ONES case=[0-9]+ latency|^CAPACITY|^ERROR|^BENCH' $$log; \
	    if ! grep -q '^BENCH PASS' $$log || ! grep -qE '^(RATE (MISS|BURST|ONES) .* lost_pairs|CAPACITY .* short)=0$$' $$log; then \
	        echo "$$test fails in $$log"; status=1; \
	    fi; \
	done; \
	exit $$status

check-rate-listed-eco: $(ECO_TREE)/applied
	$(MAKE) --no-print-directory CHECKS_DIR=$(ECO_DIR)/checks CHECK_RTL="$(ECO_RTL)" \
	    CHECK_BENCH=$(ECO_TREE)/tb/node_fetcher_tb.sv check-rate-listed-rtl

check-rate-listed-metal: $(METAL_TREE)/applied
	$(MAKE) --no-print-directory $(METAL_CHECK_TREE) check-rate-listed-rtl

check-rate-listed-1ghz: $(GRADE_TREE)/applied
	$(MAKE) --no-print-directory $(GRADE_CHECK_TREE) check-rate-listed-rtl

# ----------------------------------------------------------------------------
# Hold delay cells of the final layout
# ----------------------------------------------------------------------------
# The target of release 1.2, a quarter of run R12's count, is not met and is
# listed. The check stays out of make signoff until it passes.
.PHONY: check-hold-cells

check-hold-cells: $(LAYOUT)/final.odb
	$(PNR) checks/hold_cells.tcl

# ----------------------------------------------------------------------------
# Testbench runs in both simulators
# ----------------------------------------------------------------------------
# Every run of design.json and the listed and rate runs must print the same
# SUMMARY line and verdict in the four-state simulator as in Verilator, which
# the sign-off bench check uses. check-simulators-rtl compares the runs of
# CHECK_DESIGN, and check-simulators those of the base, the metal revision and
# the 1 GHz grade.
SIMULATORS_DIR = $(CHECKS_DIR)/simulators
BENCH_TOP     := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

.PHONY: check-simulators check-simulators-rtl check-simulators-metal check-simulators-1ghz
check-simulators: check-simulators-rtl check-simulators-metal check-simulators-1ghz

check-simulators-rtl:
	rm -rf $(SIMULATORS_DIR)
	mkdir -p $(SIMULATORS_DIR)
	printf '%s\n' $(BENCH_DEFINES) $(CHECK_RTL) $(CLOCK_GATE_MODEL) $(MACRO_MODELS) $(CHECK_BENCH) > $(SIMULATORS_DIR)/files.f
	$(call VERILATOR_BUILD,$(SIMULATORS_DIR)/files.f,$(BENCH_TOP),$(SIMULATORS_DIR)/verilator_build) \
	    > $(SIMULATORS_DIR)/verilator_build.log 2>&1 || { tail -20 $(SIMULATORS_DIR)/verilator_build.log; exit 1; }
	$(PYTHON) checks/compare_simulators.py --design $(CHECK_DESIGN) --logs $(SIMULATORS_DIR) --run +test=rate_miss --run +test=rate_scan --run +test=rate_burst \
	    --run +test=rate_ones --run +test=capacity \
	    --simulator simulator '$(call BENCH_SIM_RUN,$(SIMULATORS_DIR)/files.f,$(BENCH_TOP))' \
	    --simulator verilator '$(call VERILATOR_RUN,$(SIMULATORS_DIR)/verilator_build)' \
	    > $(SIMULATORS_DIR)/compare.txt 2>&1; status=$$?; cat $(SIMULATORS_DIR)/compare.txt; exit $$status

check-simulators-metal: $(METAL_TREE)/applied
	$(MAKE) --no-print-directory $(METAL_CHECK_TREE) check-simulators-rtl

check-simulators-1ghz: $(GRADE_TREE)/applied
	$(MAKE) --no-print-directory $(GRADE_CHECK_TREE) check-simulators-rtl

# ----------------------------------------------------------------------------
# Ring clock phases of the crossing tests
# ----------------------------------------------------------------------------
# The probe, bound into the bench, notes for every ring_clk rising edge the
# time to the next rising edge of clk. The runs are the tests that cross
# between the domains and reset the ring. Each must reach at least 100
# distinct phases, the fewest that can span the core period in 10 ps steps,
# and together they must leave no gap over 10 ps, so that any window as wide
# as the grade's 33 ps setup uncertainty holds three reached phases.
# check-ring-phase runs them on the grade's tree.
RING_PHASE_DIR   = $(CHECKS_DIR)/ring_phase
RING_PHASE_PROBE = checks/ring_phase/ring_phase_probe.sv
RING_PHASE_TESTS = ring ring_reset core_reset cap random
RING_PHASE_LEAST = 100
RING_PHASE_STEP  = 10

.PHONY: check-ring-phase check-ring-phase-rtl

check-ring-phase: $(GRADE_TREE)/applied
	$(MAKE) --no-print-directory $(GRADE_CHECK_TREE) check-ring-phase-rtl

check-ring-phase-rtl:
	$(PERIOD_KNOWN)
	rm -rf $(RING_PHASE_DIR)
	mkdir -p $(RING_PHASE_DIR)
	printf '%s\n' $(BENCH_DEFINES) $(CHECK_RTL) $(CLOCK_GATE_MODEL) $(MACRO_MODELS) $(CHECK_BENCH) $(RING_PHASE_PROBE) \
	    > $(RING_PHASE_DIR)/files.f
	@status=0; \
	for test in $(RING_PHASE_TESTS); do \
	    log=$(RING_PHASE_DIR)/$$test.log; \
	    $(call SIM_RUN,$(RING_PHASE_DIR)/files.f,node_fetcher_tb,) +test=$$test +period_ns=$(CHECK_PERIOD) > $$log 2>&1 \
	        || { echo "$$test stops with an error in $$log"; status=1; }; \
	done; \
	$(PYTHON) checks/ring_phase/ring_phase.py --period-ns $(CHECK_PERIOD) --least $(RING_PHASE_LEAST) --step-ps $(RING_PHASE_STEP) \
	    $(foreach test,$(RING_PHASE_TESTS),$(RING_PHASE_DIR)/$(test).log) > $(RING_PHASE_DIR)/phases.txt 2>&1 || status=1; \
	cat $(RING_PHASE_DIR)/phases.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Line return against the last pair of the line before
# ----------------------------------------------------------------------------
# The directed cases return line n 0 to 4 cycles before the last pair of line
# n-1 leaves, with the pairing path quiet, in a return burst or reading a
# backlog from the line buffer, and check the data of every pair. The
# two-port line buffer's register file model is listed with the other macro
# models, so the bench also runs on RTL built from it. check-regfile-model
# tests that model on its own, in both simulators. Verilator has no unknown
# values, so it runs the data checks only.
LINE_COLLISION_DIR     = $(CHECKS_DIR)/line_collision
REGFILE_MODEL          = two_port/fakeregfile_64x64.sv
REGFILE_MODEL_DIR      = $(CHECKS_DIR)/regfile_model

# The model is listed once, also where MACRO_MODELS already holds it
LINE_COLLISION_MACROS ?= $(filter-out $(REGFILE_MODEL),$(MACRO_MODELS)) $(REGFILE_MODEL)

.PHONY: check-line-collision-rtl check-regfile-model

check-line-collision-rtl:
	$(PERIOD_KNOWN)
	@mkdir -p $(LINE_COLLISION_DIR)
	printf '%s\n' $(CHECK_RTL) $(CLOCK_GATE_MODEL) $(LINE_COLLISION_MACROS) \
	    checks/line_collision/line_collision_tb.sv > $(LINE_COLLISION_DIR)/files.f
	$(call SIM_CHECK,$(LINE_COLLISION_DIR),line_collision_tb,COLLISION PASS,,+period_ns=$(CHECK_PERIOD))
	@grep -E '^(CASE|COLLISION)' $(LINE_COLLISION_DIR)/sim.log

check-regfile-model:
	rm -rf $(REGFILE_MODEL_DIR)
	mkdir -p $(REGFILE_MODEL_DIR)
	printf '%s\n' $(CLOCK_GATE_MODEL) $(REGFILE_MODEL) \
	    checks/line_collision/regfile_model_tb.sv > $(REGFILE_MODEL_DIR)/files.f
	$(call SIM_CHECK,$(REGFILE_MODEL_DIR),regfile_model_tb,REGFILE PASS,,)
	$(call VERILATOR_BUILD,$(REGFILE_MODEL_DIR)/files.f,regfile_model_tb,$(REGFILE_MODEL_DIR)/verilator_build) \
	    > $(REGFILE_MODEL_DIR)/verilator_build.log 2>&1 || { tail -20 $(REGFILE_MODEL_DIR)/verilator_build.log; exit 1; }
	$(call VERILATOR_RUN,$(REGFILE_MODEL_DIR)/verilator_build) > $(REGFILE_MODEL_DIR)/verilator.log 2>&1 \
	    || { tail -20 $(REGFILE_MODEL_DIR)/verilator.log; exit 1; }
	@grep -q '^REGFILE PASS' $(REGFILE_MODEL_DIR)/verilator.log \
	    || { tail -20 $(REGFILE_MODEL_DIR)/verilator.log; echo "no REGFILE PASS in $(REGFILE_MODEL_DIR)/verilator.log"; exit 1; }
	@grep '^REGFILE' $(REGFILE_MODEL_DIR)/sim.log $(REGFILE_MODEL_DIR)/verilator.log
