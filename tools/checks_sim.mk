# =============================================================================
# checks_sim.mk : simulator commands of the own checks
# =============================================================================

SIM_EXE ?= poppy

# The check runners fill in {files}, {top} and {seed}, and put the run's
# plusargs in place of {plusargs}. Besides --threads 1, the simulator keeps a
# helper thread and build processes busy on other cores unless --repeat holds
# the whole run to one CPU.
CHECK_SIM_COMMON  = $(SIM_EXE) sim -f {files} --top {top} --seed {seed} --timescale 1ns/1ps \
                    --threads 1 --build-threads 1 --repeat +define+FUNCTIONAL

CHECK_SIM_RTL     = $(CHECK_SIM_COMMON) {plusargs}

# Netlists run from unknown state on the kit's cell models, without delays or
# timing checks.
CHECK_SIM_NETLIST = $(CHECK_SIM_COMMON) -nospecify {plusargs}
