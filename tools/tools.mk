# In-house tools of the flow

# Place and route, which runs the stock flow and every layout script
OPENROAD_EXE := $(shell command -v laypnr)
export OPENROAD_EXE

# Synthesis, run on tools/synth.tcl. SYNTH_DEFINES holds the defines of the level's design description, such as
# VENC_WINDOW_1024 for the four-SRAM window, and stays empty for the base channel.
SYNTH_EXE := $(shell command -v gatesyn)
SYNTH_DEFINES ?=
SYNTH_CMD = SYNTH_EXE=$(SYNTH_EXE) SYNTH_DEFINES="$(SYNTH_DEFINES)" tools/synth.sh

# Reference netlist for the equivalence check
SYNTH_REF_CMD = $(SYNTH_EXE) ref

# Equivalence check
EQUIV_EXE := $(shell command -v eqcheck)
EQUIV_CMD = tools/equiv.sh

# Simulation
SIM_EXE := $(shell command -v poppy)

# Four-state reset and scan-shift simulations of netlists
XPROP_CMD = tools/xprop.sh
SCAN_SIM_CMD = tools/scan_sim.sh

# Power-virus activity inside the channel
VIRUS_ACTIVITY_CMD = tools/virus_activity.sh

# Activity of the power workloads in windows of RTL and netlist runs
POWER_ACTIVITY_CMD = tools/power_activity.sh

# Clock gates closing in the idle channel
GATING_CHECK_CMD = tools/gating_check.sh

# March C- at the SRAMs' BIST pins in the BIST run
BIST_CHECK_CMD = tools/bist_check.sh

# One run of the testbench in the simulator
BENCH_RUN_CMD := tools/bench_run.sh

# One run of a unit testbench in the simulator
UNIT_SIM_CMD := tools/unit_sim.sh
