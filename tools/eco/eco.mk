# In-house tools of the ECO stages

# Netlist change of an ECO on a routed database, by the place-and-route tool's own netlist update
ECO_NETLIST_TCL := tools/eco_netlist.tcl

# One run of the testbench in the simulator
BENCH_RUN_CMD := tools/bench_run.sh
