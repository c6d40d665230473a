# ============================================================================
# sim_netlist.mk : simulator command of the scan and reset checks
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
