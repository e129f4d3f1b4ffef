# Layout settings of the channel

export DESIGN_NAME = venc
export DESIGN_NICKNAME = venc
export PLATFORM = ihp-sg13g2

# Netlist and constraints come from the top-level Makefile
export VERILOG_FILES = $(VENC_NETLIST)
export SDC_FILE = $(VENC_SDC)

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# SRAM views, both timing corners
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Hooks read variables of other stages
export KEEP_VARS = 1
export SKIP_REPORT_METRICS = 1

# Outline: 288 rows of core, 56% of the placeable area for the planned 957,000 um2 of cells after routing
export DIE_AREA = 0 0 3288.96 1111.32
export CORE_AREA = 9.6 11.34 3279.36 1099.98

# Floorplan
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_taps.tcl
export EDGE_BUS_WIDTH = 24

# Pins and scan chains
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Placement and repair
export DONT_USE_CELLS = sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Tie cells serve this many pins each from the placement repair on, with their nets held so that later repair keeps them
export TIE_GROUP_SIZE = 16

# Leave a fifth of each capacitance and slew limit for the detours of detailed routing
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Clock tree and routing
include $(FLOW_SCRIPTS)/cts.mk
include $(FLOW_SCRIPTS)/route.mk

# The grade's own settings, read last so that they replace the ones above
ifneq ($(strip $(VENC_GRADE_CONFIG)),)
include $(VENC_GRADE_CONFIG)
endif
