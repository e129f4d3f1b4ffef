# Layout settings of the four-SRAM window derivative, read after flow/config.mk

W4_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Window in four 1024-word SRAMs
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Outline: 267 rows of core at release 2.0's width, 56% of the placeable area for the 1080p60 grade's cells
export DIE_AREA = 0 0 3288.96 1031.94
export CORE_AREA = 9.6 11.34 3279.36 1020.60

# Single window row along the north edge, band macros along the south edge. TABLE_PLACE puts the quantizer and
# code tables along the south edge west of the opening (west) or in the band over the FIFOs (east).
export TABLE_PLACE = west
export MACRO_PLACEMENT_TCL = $(W4_SCRIPTS)/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(W4_SCRIPTS)/pins.tcl

# Setup repair after detailed placement, with the port buffers kept
export POST_DETAIL_PLACE_TCL = $(W4_SCRIPTS)/place_repair.tcl

# Spare groups: seven columns over the band in place of eight, which keeps the spares under half a point of the
# smaller placeable area
export SPARE_BAND_COLUMNS = 7
