# Routing settings

# Repair antennas after global routing with a margin, in the hook, in place of the stock repair
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antennas.tcl

# Fill the rows before detailed routing with plain fill cells, since the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/fill.tcl

# Put antenna diodes at the SRAM pins before global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/sram_antennas.tcl
