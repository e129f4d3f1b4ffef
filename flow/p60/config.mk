# Layout settings of the 1080p60 grade, read after flow/config.mk. The grade shares the outline, pins, grid, taps,
# floorplan and clock-tree scripts; only the settings below differ.

P60_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Build the register tree from inverters and buffers of size 4 and up, with repeaters up to 240 um apart. With
# the common settings the grade's tree came out 37 levels deep and reached its latest register 3.05 ns after
# the clock port at the slow corner, over the 3.0 ns limit; this tree is 28 levels deep.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 240 -max_skew 0.3 \
    -buf_list "sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_8 sg13g2_buf_16"

# Keep 30% of each pin's capacitance limit free at repair, against 20% in the common settings, and repair the
# design once more after the timing repair of the global route, which takes no margin. That repair left a size-1
# rebuffer driving a 500 um net at 234 fF on the global route's estimate, under its 300 fF limit, and sign-off's
# slow-corner extraction put it at 300.3 fF.
export CAP_MARGIN = 30
export POST_GLOBAL_ROUTE_TCL = $(P60_SCRIPTS)/global_route_repair.tcl
