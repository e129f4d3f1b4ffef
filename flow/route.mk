# Routing settings

# Repair antennas after global routing with a margin, in the hook, in place of the stock repair
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antennas.tcl

# Fill the rows before detailed routing with plain fill cells, since the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/fill.tcl

# Place the spare groups and then the antenna diodes at the SRAM pins before global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_route.tcl

# Spare groups at the units where status and control changes fall, named by region, and over the rest of the band.
# The pixel input's sample registers stand by the window SRAMs, away from its control, so they leave its centre alone.
export SPARE_REGIONS = pixel=u_pixel_in bank=u_regs,u_ahb output=u_packer,u_out_fifo
export SPARE_LEAVE_OUT = sample
export SPARE_REGION_GRID = 3
export SPARE_REGION_PITCH = 100
export SPARE_BAND_COLUMNS = 8
export SPARE_BAND_CLEARANCE = 250 200
export SPARE_BLOCK_WIDTH = 16
export SPARE_PADDING = 2
export SPARE_MOST_DISPLACEMENT = 200 60
export SPARE_MOST_SPAN = 50
export SPARE_ANCHOR_STEP = 40
