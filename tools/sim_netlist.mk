# ============================================================================
# sim_netlist.mk : simulator commands of the checks and the bench
# ============================================================================

SIM_THREADS = 4
SIM_SEED    = 1

# $(call SIM_RUN,FILE_LIST,TOP,INCLUDE_DIRS) compiles and runs the files of
# FILE_LIST in four states, with TOP as the root. Files without a time unit
# take the testbenches' 1ns/1ps.
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps \
          $(addprefix -I ,$(3)) -f $(1) --top $(2)

# Netlists run without the cells' timing
SIM_NETLIST_OPTIONS = -nospecify

# ----------------------------------------------------------------------------
# Testbench in both simulators
# ----------------------------------------------------------------------------
# The plusargs of a run follow each run command.

# $(call BENCH_SIM_RUN,FILE_LIST,TOP) compiles and runs a testbench in four states
BENCH_SIM_RUN = $(call SIM_RUN,$(1),$(2),)

VERILATOR      = verilator
VERILATOR_JOBS = 4

# $(call VERILATOR_BUILD,FILE_LIST,TOP,DIR) builds DIR/bench as the sign-off
# bench check does, where warnings stop nothing
VERILATOR_BUILD = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(VERILATOR_JOBS) \
                  -f $(1) --top-module $(2) -Mdir $(3) -o bench

# $(call VERILATOR_RUN,DIR) runs that build
VERILATOR_RUN = $(1)/bench
