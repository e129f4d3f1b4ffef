# Clock tree settings

# Detach the SRAM clock pins, build the register trees, then hang the SRAMs on an early branch and repair
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_sram_pins.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Keep the leaves within the kit's fanout limit of 8 and the register skew well inside 0.6 ns.
# CTS_ARGS replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so they are given here as flags.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 160 -max_skew 0.3
