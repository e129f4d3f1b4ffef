# Simulator and equivalence checker in the checks of the merged sources

# One run of the testbench, with the port trace bound in
TRACE_BENCH_CMD := tools/bench_run.sh

# Equivalence of two versions of the RTL, each synthesized for the check
RTL_EQUIV_CMD := tools/equiv_rtl.sh
