# VENC channel build

TOP := venc
NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
export FLOW_HOME PDK_ROOT

include tools/tools.mk
include tools/messages.mk
include tools/area.mk

# Grade of the channel: p50 builds level venc2 (1080p50, the core clock at 8.695 ns), p60 builds level venc2_p60
# (1080p60, 7.407 ns). Both come from one RTL, in one outline, each with its own constraints, flow settings,
# sign-off configuration and build folder. Grades w4 and w4_p60 build the derivative with the coefficient window in
# four 1024x64 SRAMs (levels venc2_w4 and venc2_w4_p60) from the same RTL with RTL_DEFINES set, in an outline of
# their own. Releases 1.0 to 2.0 build from their own commits (make release).
GRADE ?= p50
LEVEL_p50 := venc2
LEVEL_p60 := venc2_p60
LEVEL_w4 := venc2_w4
LEVEL_w4_p60 := venc2_w4_p60
LEVEL := $(LEVEL_$(GRADE))
ifeq ($(LEVEL),)
$(error GRADE is p50, p60, w4 or w4_p60, not $(GRADE))
endif
GRADE_BUILD := build/$(LEVEL)
GRADE_BUILD_p50 := build/venc2
GRADE_BUILD_p60 := build/venc2_p60
GRADE_BUILD_w4 := build/venc2_w4
GRADE_BUILD_w4_p60 := build/venc2_w4_p60
CLK_PERIOD_p50 := 8.695
CLK_PERIOD_p60 := 7.407
CLK_PERIOD_w4 := 8.695
CLK_PERIOD_w4_p60 := 7.407
CLK_PERIOD := $(CLK_PERIOD_$(GRADE))
GRADE_CONFIG_p50 := flow/p50/config.mk
GRADE_CONFIG_p60 := flow/p60/config.mk
GRADE_CONFIG_w4 := flow/w4/config.mk
GRADE_CONFIG_w4_p60 := flow/w4_p60/config.mk
GRADE_CONFIG := $(GRADE_CONFIG_$(GRADE))
DESIGN_p50 := design_venc2.json
DESIGN_p60 := design_venc2_p60.json
DESIGN_w4 := design_venc2_w4.json
DESIGN_w4_p60 := design_venc2_w4_p60.json
DESIGN := $(DESIGN_$(GRADE))

# Window plan: eight 512x64 SRAMs by default, four 1024x64 with VENC_WINDOW_1024. The simulation and synthesis
# scripts read RTL_DEFINES from the environment.
RTL_DEFINES_w4 := VENC_WINDOW_1024
RTL_DEFINES_w4_p60 := VENC_WINDOW_1024
RTL_DEFINES := $(RTL_DEFINES_$(GRADE))
export RTL_DEFINES
SYNTH_DEFINES := $(RTL_DEFINES)
WINDOW_SRAM := $(if $(RTL_DEFINES),RM_IHPSG13_1P_1024x64_c2_bm_bist,RM_IHPSG13_1P_512x64_c2_bm_bist)
SRAM_COUNT := $(if $(RTL_DEFINES),9,13)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := $(WINDOW_SRAM) RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
LEFS := $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

RTL := $(sort $(wildcard rtl/*.v))

# Constraints by mode; the flow times the functional clocks with the test inputs left free
MODES := func shift bist
SDC_DIR ?= constraints
SDC_PREFIX_p50 := $(SDC_DIR)/venc
SDC_PREFIX_p60 := $(SDC_DIR)/venc_p60
SDC_PREFIX_w4 := $(SDC_PREFIX_p50)
SDC_PREFIX_w4_p60 := $(SDC_PREFIX_p60)
SDC_func ?= $(SDC_PREFIX_$(GRADE))_func.sdc
SDC_shift ?= $(SDC_PREFIX_$(GRADE))_shift.sdc
SDC_bist ?= $(SDC_PREFIX_$(GRADE))_bist.sdc
FLOW_SDC ?= $(SDC_PREFIX_$(GRADE))_flow.sdc
SDC_SOURCES_p50 := $(filter-out $(SDC_DIR)/venc_p60_%,$(sort $(wildcard $(SDC_DIR)/*.sdc)))
SDC_SOURCES_p60 := $(sort $(wildcard $(SDC_DIR)/*.sdc))
SDC_SOURCES_w4 := $(SDC_SOURCES_p50)
SDC_SOURCES_w4_p60 := $(SDC_SOURCES_p60)
SDC_SOURCES := $(SDC_SOURCES_$(GRADE))

# Key each stage's build folder on the content of its inputs and of the stage before
BUILD := $(GRADE_BUILD)/flow
SYNTH_INPUTS := $(RTL) tools/synth.tcl $(SDC_SOURCES)
SYNTH_KEY := $(shell ($(if $(RTL_DEFINES),echo $(RTL_DEFINES);) cat $(SYNTH_INPUTS) /dev/null) | sha1sum | cut -c1-12)
CTS_INPUTS := flow/cts.mk flow/cts_sram_pins.tcl flow/cts.tcl
ROUTE_INPUTS := flow/route.mk flow/pre_route.tcl flow/spares.tcl flow/post_route.tcl flow/sram_antennas.tcl \
    flow/antennas.tcl flow/fill.tcl
FINAL_INPUTS := flow/views.tcl
GRADE_FLOW_INPUTS_p50 := $(sort $(wildcard flow/p50/*))
GRADE_FLOW_INPUTS_p60 := $(sort $(wildcard flow/p60/*))
GRADE_FLOW_INPUTS_w4 := $(sort $(wildcard flow/w4/*))
GRADE_FLOW_INPUTS_w4_p60 := $(sort $(wildcard flow/p60/* flow/w4/* flow/w4_p60/*))
LAYOUT_INPUTS := $(filter-out $(CTS_INPUTS) $(ROUTE_INPUTS) $(FINAL_INPUTS),$(sort $(wildcard flow/*.tcl flow/*.mk))) \
    $(GRADE_FLOW_INPUTS_$(GRADE)) tools/tools.mk $(SDC_SOURCES)
LAYOUT_KEY := $(shell (echo $(SYNTH_KEY); cat $(LAYOUT_INPUTS)) | sha1sum | cut -c1-12)
CTS_KEY := $(shell (echo $(LAYOUT_KEY); cat $(CTS_INPUTS)) | sha1sum | cut -c1-12)
ROUTE_KEY := $(shell (echo $(CTS_KEY); cat $(ROUTE_INPUTS)) | sha1sum | cut -c1-12)
FINAL_KEY := $(shell (echo $(ROUTE_KEY); cat $(FINAL_INPUTS)) | sha1sum | cut -c1-12)
SYNTH_DIR := $(BUILD)/synth-$(SYNTH_KEY)
WORK := $(abspath $(BUILD))/layout-$(LAYOUT_KEY)
RESULTS := $(WORK)/results/ihp-sg13g2/$(TOP)/base
REPORTS := $(WORK)/reports/ihp-sg13g2/$(TOP)/base
CTS_WORK := $(abspath $(BUILD))/cts-$(CTS_KEY)
CTS_RESULTS := $(CTS_WORK)/results/ihp-sg13g2/$(TOP)/base
ROUTE_WORK := $(abspath $(BUILD))/route-$(ROUTE_KEY)
ROUTE_RESULTS := $(ROUTE_WORK)/results/ihp-sg13g2/$(TOP)/base
FINAL_WORK := $(abspath $(BUILD))/final-$(FINAL_KEY)
FINAL_RESULTS := $(FINAL_WORK)/results/ihp-sg13g2/$(TOP)/base
HANDOFF_WORK := $(FINAL_WORK)/handoff

NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF := $(WORK)/$(TOP)_placed.def
PLACED_NETLIST := $(WORK)/$(TOP)_placed.v
SCAN_CHAINS := $(RESULTS)/scan_chains.txt
POWER_SOURCES := $(RESULTS)/power_sources.toml

# Sources of the simulations, and the folders of the final layout's views and checks
SIM_RTL := $(RTL)
BENCH := tb/venc_tb.sv
GATING_PROBE := tests/gating_probe.sv
OUT_BUILD := $(BUILD)
OUT_GRADE_BUILD := $(GRADE_BUILD)
CI_OUT := build/ci/$(LEVEL)

# Run the stock flow in one stage's folder
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) VENC_GRADE_CONFIG=$(abspath $(GRADE_CONFIG)) WORK_HOME=$(1) NUM_CORES=$(NUM_CORES) \
    OPENROAD_EXE=$(OPENROAD_EXE) \
    VENC_NETLIST=$(RESULTS)/1_2_yosys.v VENC_SDC=$(RESULTS)/1_2_yosys.sdc
ORFS = $(call orfs,$(WORK)) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Start a stage's folder from the results of the stage before
define stage_inputs
	@rm -rf $(1)
	@mkdir -p $(1)/results/ihp-sg13g2/$(TOP)/base
	cp $(2) $(1)/results/ihp-sg13g2/$(TOP)/base/
endef

.PHONY: all synth floorplan place equiv early check-floorplan check-floorplan-negative picture clean
.PHONY: cts route final clock-report clock-report-negative check-routed check-top-metal check-top-metal-negative
.PHONY: ir-maps ir-maps-negative em-check em-check-negative signoff signoff-timing check-power-sources congestion-picture

all: place equiv check-floorplan picture final clock-report check-routed check-spare-reach check-top-metal check-power-sources

# Synthesis, leaving scan flops, lockup latches, clock gates and diodes to the later steps
SYNTH_DONT_USE := sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 \
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

synth: $(NETLIST)

$(NETLIST): | $(SYNTH_INPUTS)
	@mkdir -p $(SYNTH_DIR)
	@echo "Synthesis into $(SYNTH_DIR)"
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) SYNTH_SDC=$(FLOW_SDC) SYNTH_RTL="$(RTL)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@grep "^summary: " $(SYNTH_DIR)/synth.log | cut -c10- || true
	@ln -sfn $(notdir $(SYNTH_DIR)) $(BUILD)/synth

# Area of each unit synthesized on its own, with the settings of the channel's synthesis and its ports at a
# quarter of the period. UNIT_RTL takes a trial copy of the sources, UNIT_AREA_DIR its own folder.
UNITS ?= venc_pixel_in venc_dct venc_analyzer venc_window venc_rate_ctrl venc_quant venc_rlc venc_vlc venc_packer \
    venc_out_fifo venc_regs venc_ahb venc_bist
UNIT_RTL ?= $(RTL)
UNIT_AREA_DIR ?= $(GRADE_BUILD)/unit-area
UNIT_THREADS ?= 3

.PHONY: unit-area
unit-area: $(UNIT_RTL) tools/unit_synth.tcl scripts/unit_synthesis.sdc
	UNITS="$(UNITS)" RTL="$(UNIT_RTL)" OUT=$(UNIT_AREA_DIR) PERIOD=$(CLK_PERIOD) THREADS=$(UNIT_THREADS) \
	LIBS="$(word 1,$(SLOW_LIBS))" TECH_LEF=$(TECH_LEF) DONT_USE="$(SYNTH_DONT_USE)" \
	$(UNIT_AREA_CMD)

# Area of each unit inside the whole channel: synthesis with the flow constraints, optimized across the unit
# borders and then grouped by unit, which lands within 0.2% of the flat synthesis
UNIT_AREA_CONTEXT_DIR ?= $(GRADE_BUILD)/unit-area-context

.PHONY: unit-area-context
unit-area-context: $(UNIT_RTL) tools/context_synth.tcl $(SDC_SOURCES)
	TOP=$(TOP) RTL="$(UNIT_RTL)" OUT=$(UNIT_AREA_CONTEXT_DIR) THREADS=$(UNIT_THREADS) LIBS="$(SLOW_LIBS)" \
	TECH_LEF=$(TECH_LEF) SDC=$(FLOW_SDC) DONT_USE="$(SYNTH_DONT_USE)" $(UNIT_AREA_CONTEXT_CMD)

# Floorplan, power grid and placement in the stock flow with the hooks in flow/
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	@mkdir -p $(RESULTS)
	cp $< $@

# Source the constraints where they stand, since they find their neighbours by their own path
$(RESULTS)/1_2_yosys.sdc: | $(SDC_SOURCES)
	@mkdir -p $(RESULTS)
	echo "source $(abspath $(FLOW_SDC))" > $@

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	@echo "Floorplan in $(WORK)"
	$(ORFS) floorplan

place: $(PLACED_DEF) $(REPORTS)/mode_timing.txt $(WORK)/place_checks.log
	@cat $(REPORTS)/mode_timing.txt
	@echo "Placed design: $(PLACED_DEF)"
	@echo "Scan chains: $(SCAN_CHAINS)"
	@echo "Power taps: $(POWER_SOURCES)"
	@ln -sfn $(notdir $(WORK)) $(BUILD)/latest

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	@echo "Placement in $(WORK)"
	$(ORFS) place

$(PLACED_DEF) $(PLACED_NETLIST) &: $(RESULTS)/3_place.odb
	OUT_DEF=$(PLACED_DEF) OUT_NETLIST=$(PLACED_NETLIST) IN_DB=$< \
	$(OPENROAD_EXE) -exit -no_init flow/write_views.tcl > $(WORK)/write_views.log 2>&1

# Constraints and setup slack of every mode at the slow corner after placement
SDC_flow := $(FLOW_SDC)
$(REPORTS)/mode_timing.txt: $(RESULTS)/3_place.odb
	@rm -f $@.tmp
	@$(foreach mode,flow $(MODES),echo "Timing of mode $(mode)" && \
	  MODE=$(mode) MODE_SDC=$(SDC_$(mode)) IN_DB=$< SLOW_LIBS="$(SLOW_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$@.tmp \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) flow/mode_timing.tcl > $(WORK)/mode_timing_$(mode).log 2>&1 \
	  || { tail -20 $(WORK)/mode_timing_$(mode).log; exit 1; };)
	@if grep -E "$(MISSING_OBJECT_MESSAGES)" $(WORK)/mode_timing_*.log; then \
	  echo "The constraints name objects that the design lacks"; exit 1; fi
	@mv $@.tmp $@

# Legal placement, fixed macros and connected supplies
$(WORK)/place_checks.log: $(RESULTS)/3_place.odb
	@IN_DB=$< $(OPENROAD_EXE) -exit -no_init flow/place_checks.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -1 $@

# Equivalence of the placed netlist with the RTL, scan held off
equiv: $(WORK)/equiv/pass

$(WORK)/equiv/pass: $(PLACED_NETLIST) $(NETLIST)
	WORK=$(WORK)/equiv TOP=$(TOP) RTL="$(RTL)" SYNTHESIZED=$(NETLIST) NETLIST=$(PLACED_NETLIST) STAGES=$(SYNTH_DIR)/stages \
	LIBS="$(SLOW_LIBS)" SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) THREADS=$(NUM_CORES) \
	$(EQUIV_CMD)
	@touch $@

# The derivative's netlist against a reference elaborated without the grade's defines, which gives eight 512x64
# window SRAMs, must be refused by the equivalence check itself
EQUIV_NEGATIVE := $(WORK)/equiv-negative
.PHONY: equiv-defines-negative

equiv-defines-negative: $(PLACED_NETLIST) $(NETLIST)
	@test -n "$(RTL_DEFINES)" || { echo "FAIL: grade $(GRADE) has no defines to leave out"; exit 1; }
	@mkdir -p $(EQUIV_NEGATIVE)
	@if RTL_DEFINES= WORK=$(EQUIV_NEGATIVE) TOP=$(TOP) RTL="$(RTL)" SYNTHESIZED=$(NETLIST) NETLIST=$(PLACED_NETLIST) \
	    STAGES=$(SYNTH_DIR)/stages LIBS="$(SLOW_LIBS) $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
	    SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) THREADS=$(NUM_CORES) $(EQUIV_CMD) > $(EQUIV_NEGATIVE)/run.log 2>&1; then \
	  echo "FAIL: the check passed the derivative's netlist against a reference without $(RTL_DEFINES)"; exit 1; \
	elif grep -q "^Equivalence check in .*/synthesis failed" $(EQUIV_NEGATIVE)/run.log; then \
	  tail -2 $(EQUIV_NEGATIVE)/run.log; \
	  echo "PASS: the check refused the derivative's netlist against a reference without $(RTL_DEFINES)"; \
	else tail -5 $(EQUIV_NEGATIVE)/run.log; echo "FAIL: the reference without $(RTL_DEFINES) was not compared"; exit 1; fi

# Constraints and taps before routing
early: $(PLACED_DEF)
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF)

# Floorplan and scan targets on the placed design. SPARE_MAP names the map of a layout's spare cells, one line per
# cell (instance, master, x and y in um, orientation, group), which the route stage writes; the placed design has
# no spares yet.
SPARE_MAP ?= $(FINAL_RESULTS)/spares.txt
SPARE_GROUPS ?= $(FINAL_RESULTS)/spare_groups.txt
CHECK_ENV = LEFS="$(LEFS)" SCAN_CHAINS=$(SCAN_CHAINS) FLOW_CONFIG=flow/config.mk GRADE_CONFIG=$(GRADE_CONFIG) \
    SPARE_MAP=

check-floorplan: $(PLACED_DEF)
	$(CHECK_ENV) DEF=$(PLACED_DEF) $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl

# A pin moved to the wrong edge must fail the check
check-floorplan-negative: $(PLACED_DEF)
	IN_DEF=$(PLACED_DEF) OUT_DEF=$(WORK)/moved_pin.def LEFS="$(LEFS)" \
	$(OPENROAD_EXE) -exit -no_init tests/cases/floorplan_moved_pin.tcl > $(WORK)/moved_pin.log 2>&1
	@if $(CHECK_ENV) DEF=$(WORK)/moved_pin.def $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl; then \
	  echo "FAIL: the check passed a pin on the wrong edge"; exit 1; \
	else \
	  echo "PASS: the check refused a pin on the wrong edge"; \
	fi

# FIFOs stacked in one column must fail the check, on that line
.PHONY: check-floorplan-stacked-negative
check-floorplan-stacked-negative: $(PLACED_DEF)
	IN_DEF=$(PLACED_DEF) OUT_DEF=$(WORK)/stacked_fifos.def LEFS="$(LEFS)" \
	$(OPENROAD_EXE) -exit -no_init tests/cases/floorplan_stacked_fifos.tcl > $(WORK)/stacked_fifos.log 2>&1 \
	  || { tail -20 $(WORK)/stacked_fifos.log; exit 1; }
	@grep "^Moved" $(WORK)/stacked_fifos.log
	@if $(CHECK_ENV) DEF=$(WORK)/stacked_fifos.def $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl \
	    > $(WORK)/stacked_fifos_check.log 2>&1; then \
	  echo "FAIL: the check passed FIFOs stacked in one column"; exit 1; \
	elif grep "^FAIL  both FIFOs stand in one column" $(WORK)/stacked_fifos_check.log; then \
	  echo "PASS: the check refused FIFOs stacked in one column"; \
	else \
	  grep "^FAIL" $(WORK)/stacked_fifos_check.log; echo "FAIL: the check failed, but not on the FIFO column"; exit 1; \
	fi

# The derivative's floorplan check must refuse fifo_lo moved west into the opening, and a window SRAM off its x,
# each on its own line
.PHONY: check-floorplan-w4-negative
check-floorplan-w4-negative: $(PLACED_DEF)
	@for case in fifo:"^FAIL  the FIFOs stand at" window:"^FAIL  the window SRAMs stand at"; do \
	  move=$${case%%:*}; line=$${case#*:}; \
	  MOVE=$$move IN_DEF=$(PLACED_DEF) OUT_DEF=$(WORK)/moved_$$move.def LEFS="$(LEFS)" \
	  $(OPENROAD_EXE) -exit -no_init tests/cases/floorplan_w4_moved.tcl > $(WORK)/moved_$$move.log 2>&1 \
	    || { tail -20 $(WORK)/moved_$$move.log; exit 1; }; \
	  grep "^Moved" $(WORK)/moved_$$move.log; \
	  if $(CHECK_ENV) DEF=$(WORK)/moved_$$move.def $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl \
	      > $(WORK)/moved_$${move}_check.log 2>&1; then \
	    echo "FAIL: the check passed the moved $$move SRAM"; exit 1; \
	  elif grep "$$line" $(WORK)/moved_$${move}_check.log; then \
	    echo "PASS: the check refused the moved $$move SRAM"; \
	  else \
	    grep "^FAIL" $(WORK)/moved_$${move}_check.log; echo "FAIL: the check failed, but not on the moved $$move SRAM"; exit 1; \
	  fi; \
	done

# Picture of the placed design
picture: doc/$(LEVEL)_layout.png

doc/$(LEVEL)_layout.png: $(PLACED_DEF) scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS)" DEF=$< IMAGE=$@ openroad -exit -no_init scripts/picture.tcl > $(WORK)/picture.log 2>&1

# Picture of the routed layout with the SRAMs named, for the README
.PHONY: picture-routed
picture-routed: doc/$(LEVEL)_routed.png

doc/$(LEVEL)_routed.png: $(FINAL_STAMP) scripts/picture_routed.py
	GDS=$(FINAL)/venc.gds DEF=$(FINAL)/venc.def IMAGE=$@ WIDTH=1100 SRAM_COUNT=$(SRAM_COUNT) \
	$(if $(SPARE_MAP),SPARE_GROUPS=$(SPARE_GROUPS)) \
	LAYER_PROPERTIES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp $(PYTHON_EXE) scripts/picture_routed.py

# Global-route congestion over the north band macros and the gaps between them, routed afresh by OpenROAD on the
# final placement
CONGESTION_PICTURE := runs/global-route-congestion.png

congestion-picture: $(FINAL_STAMP) scripts/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS)" DEF=$(FINAL)/venc.def IMAGE=$(CONGESTION_PICTURE) WIDTH=400 \
	AREA="1800 580 2560 940" openroad -exit -no_init -threads $(NUM_CORES) scripts/congestion_picture.tcl \
	  > $(FINAL_WORK)/congestion_picture.log 2>&1 || { tail -20 $(FINAL_WORK)/congestion_picture.log; exit 1; }
	@grep -A10 "GRT-0096" $(FINAL_WORK)/congestion_picture.log | tail -2

# Area study: global-route usage and capacity along the macros' pin edges, by depth from the edge, routed afresh with
# the flow's layers and adjustments. AREA_FINAL names the final views to read, a release build's for example.
AREA_FINAL ?= $(FINAL)
AREA_DEF ?= $(AREA_FINAL)/venc.def
AREA_DIR ?= $(GRADE_BUILD)/area
AREA_THREADS ?= 2
AREA_LEFS := $(LEFS) $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
AREA_REFERENCE ?= 800 300 1400 600

.PHONY: area-edge-congestion area-floorplan-trial
area-edge-congestion: scripts/area_edge_congestion.tcl
	@mkdir -p $(AREA_DIR)
	LEFS="$(AREA_LEFS)" DEF=$(AREA_DEF) OUT=$(abspath $(AREA_DIR))/edge_congestion.tsv REFERENCE="$(AREA_REFERENCE)" \
	$(OPENROAD_EXE) -exit -no_init -threads $(AREA_THREADS) scripts/area_edge_congestion.tcl \
	  > $(AREA_DIR)/edge_congestion.log 2>&1 || { tail -20 $(AREA_DIR)/edge_congestion.log; exit 1; }
	@grep -E "$(GLOBAL_ROUTE_MESSAGES)" $(AREA_DIR)/edge_congestion.log | tail -3
	@echo "Usage along the pin edges: $(AREA_DIR)/edge_congestion.tsv"

# Area study: a trial floorplan and global placement of the final netlist in a shorter outline. AREA_PLAN is rows
# (today's two window rows) or single_row (four 1024x64 SRAMs along the north edge, band macros along the south
# edge). The width and the margins stay those of flow/config.mk; AREA_CORE_HEIGHT sets the height.
AREA_PLAN ?= single_row
AREA_WINDOW_KEEP_OUT ?= 30
AREA_BAND_KEEP_OUT ?= 30
AREA_CORE_HEIGHT ?= 1141.56
AREA_PLACE_DENSITY ?= $(shell sed -n 's/^export PLACE_DENSITY = //p' flow/config.mk)
AREA_TRIAL_DIR ?= $(AREA_DIR)/trial-$(AREA_PLAN)-$(AREA_WINDOW_KEEP_OUT)-$(AREA_BAND_KEEP_OUT)-$(AREA_CORE_HEIGHT)
FLOW_CORE_AREA := $(shell sed -n 's/^export CORE_AREA = //p' flow/config.mk)
FLOW_DIE_AREA := $(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk)
AREA_CORE_TOP := $(shell awk 'BEGIN { printf "%.2f", $(word 2,$(FLOW_CORE_AREA)) + $(AREA_CORE_HEIGHT) }')
AREA_DIE_TOP := $(shell awk 'BEGIN { printf "%.2f", $(AREA_CORE_TOP) + $(word 4,$(FLOW_DIE_AREA)) - $(word 4,$(FLOW_CORE_AREA)) }')
AREA_LIBS := $(SLOW_LIBS) $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

area-floorplan-trial: scripts/area_trial_floorplan.tcl scripts/area_trial_single_row.tcl scripts/area_trial_pins.tcl \
    scripts/area_trial_picture.tcl
	@mkdir -p $(AREA_TRIAL_DIR)
	@echo "Trial of plan $(AREA_PLAN), core height $(AREA_CORE_HEIGHT) um, in $(AREA_TRIAL_DIR)"
	LEFS="$(AREA_LEFS)" LIBS="$(AREA_LIBS)" NETLIST=$(AREA_FINAL)/venc.v FLOW_DIR=flow SCRIPTS_DIR=scripts \
	PLAN=$(AREA_PLAN) WINDOW_KEEP_OUT=$(AREA_WINDOW_KEEP_OUT) BAND_KEEP_OUT=$(AREA_BAND_KEEP_OUT) \
	DIE_AREA="$(wordlist 1,3,$(FLOW_DIE_AREA)) $(AREA_DIE_TOP)" \
	CORE_AREA="$(wordlist 1,3,$(FLOW_CORE_AREA)) $(AREA_CORE_TOP)" \
	EDGE_BUS_WIDTH=$(shell sed -n 's/^export EDGE_BUS_WIDTH = //p' flow/config.mk) \
	PLACE_DENSITY=$(AREA_PLACE_DENSITY) PLACE=1 \
	RESULTS_DIR=$(abspath $(AREA_TRIAL_DIR)) OUT_DIR=$(abspath $(AREA_TRIAL_DIR)) \
	$(OPENROAD_EXE) -exit -no_init -threads $(AREA_THREADS) scripts/area_trial_floorplan.tcl \
	  > $(AREA_TRIAL_DIR)/trial.log 2>&1 || { tail -20 $(AREA_TRIAL_DIR)/trial.log; exit 1; }
	@grep -E "^(Placed|Core|Cells|Tap|Channel|Narrowed)" $(AREA_TRIAL_DIR)/trial.log
	QT_QPA_PLATFORM=offscreen LEFS="$(AREA_LEFS)" DEF=$(AREA_TRIAL_DIR)/placed.def IMAGE=$(AREA_TRIAL_DIR)/trial.png \
	WIDTH=1100 openroad -exit -no_init -threads $(AREA_THREADS) scripts/area_trial_picture.tcl \
	  > $(AREA_TRIAL_DIR)/picture.log 2>&1 || { tail -20 $(AREA_TRIAL_DIR)/picture.log; exit 1; }
	@echo "Picture: $(AREA_TRIAL_DIR)/trial.png"

# Clock trees, the early SRAM branch and repair at both corners
cts: $(CTS_RESULTS)/4_cts.odb
	@grep -A15 "SRAM branch balanced" $(CTS_WORK)/logs/ihp-sg13g2/$(TOP)/base/4_1_cts.log | head -16
	@echo "Clock trees: $(CTS_RESULTS)/4_cts.odb"

$(CTS_RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	@echo "Clock trees in $(CTS_WORK)"
	$(call stage_inputs,$(CTS_WORK),$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(RESULTS)/1_2_yosys.sdc)
	$(call orfs,$(CTS_WORK)) do-cts

# Global route, antenna repair, fill and detailed route
route: $(ROUTE_RESULTS)/5_route.odb
	@grep -E "$(GLOBAL_ROUTE_MESSAGES)" $(ROUTE_WORK)/logs/ihp-sg13g2/$(TOP)/base/5_1_grt.log | tail -3
	@grep -E "$(DETAILED_ROUTE_MESSAGES)" $(ROUTE_WORK)/logs/ihp-sg13g2/$(TOP)/base/5_2_route.log | tail -1
	@echo "Routed design: $(ROUTE_RESULTS)/5_route.odb"

$(ROUTE_RESULTS)/5_route.odb: $(CTS_RESULTS)/4_cts.odb
	@echo "Routing in $(ROUTE_WORK)"
	$(call stage_inputs,$(ROUTE_WORK),$(CTS_RESULTS)/4_cts.odb $(CTS_RESULTS)/4_cts.sdc $(RESULTS)/1_2_yosys.sdc)
	$(call orfs,$(ROUTE_WORK)) do-route

# Floorplan trial on the route stage's global route: worst paths by group, unit and plan item in the functional
# mode, and where the first and the last global route overflow against the macros. The routed floorplan check
# runs last and shows its failures without stopping the trial, since a trial netlist may miss the utilization band.
TRIAL_DIR := $(ROUTE_WORK)/trial
TRIAL_CONGESTION := $(addprefix $(ROUTE_WORK)/reports/ihp-sg13g2/$(TOP)/base/,congestion.rpt congestion_post_recover_power.rpt)

.PHONY: floorplan-trial
floorplan-trial: $(ROUTE_RESULTS)/5_route.odb scripts/floorplan_trial.tcl
	@mkdir -p $(TRIAL_DIR)
	SLOW_LIBS="$(SLOW_LIBS)" IN_DB=$(ROUTE_RESULTS)/5_1_grt.odb GUIDES=$(ROUTE_RESULTS)/route.guide MODE_SDC=$(SDC_func) \
	PLATFORM_DIR=$(PLATFORM_DIR) CONGESTION="$(TRIAL_CONGESTION)" OUT=$(TRIAL_DIR)/paths.txt \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/floorplan_trial.tcl > $(TRIAL_DIR)/trial.log 2>&1 \
	  || { tail -20 $(TRIAL_DIR)/trial.log; exit 1; }
	@echo "Trial figures: $(TRIAL_DIR)/paths.txt"
	OUT_DEF=$(TRIAL_DIR)/routed.def OUT_NETLIST=$(TRIAL_DIR)/routed.v IN_DB=$(ROUTE_RESULTS)/5_route.odb \
	$(OPENROAD_EXE) -exit -no_init flow/write_views.tcl > $(TRIAL_DIR)/write_views.log 2>&1
	-$(CHECK_ENV) STAGE=routed DEF=$(TRIAL_DIR)/routed.def $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl \
	  > $(TRIAL_DIR)/check_routed.log 2>&1
	@grep -E "^(FAIL|INFO)|utilization|CHECK" $(TRIAL_DIR)/check_routed.log

# Floorplan trial of the single window row, before the route stage: a global route in a folder of its own after the
# clock trees, its worst paths by unit and along the plan, the SRAM clock leads, and where the global route
# overflows against the macros. One picture of the placement shows the macros and keep-outs, another the cells by
# unit; scripts/unit_map.py stacks several layouts with DEFS and TITLES.
GRT_WORK := $(abspath $(BUILD))/grt-$(ROUTE_KEY)
GRT_RESULTS := $(GRT_WORK)/results/ihp-sg13g2/$(TOP)/base
GRT_TRIAL_DIR := $(GRT_WORK)/trial
GRT_CONGESTION := $(addprefix $(GRT_WORK)/reports/ihp-sg13g2/$(TOP)/base/,congestion.rpt congestion_post_recover_power.rpt)

$(GRT_RESULTS)/5_1_grt.odb: $(CTS_RESULTS)/4_cts.odb
	@echo "Global route of the trial in $(GRT_WORK)"
	$(call stage_inputs,$(GRT_WORK),$(CTS_RESULTS)/4_cts.odb $(CTS_RESULTS)/4_cts.sdc $(RESULTS)/1_2_yosys.sdc)
	$(call orfs,$(GRT_WORK)) do-5_1_grt

.PHONY: floorplan-trial-single-row
floorplan-trial-single-row: $(GRT_RESULTS)/5_1_grt.odb scripts/floorplan_trial_single_row.tcl
	@mkdir -p $(GRT_TRIAL_DIR)
	SLOW_LIBS="$(SLOW_LIBS)" IN_DB=$< GUIDES=$(GRT_RESULTS)/route.guide MODE_SDC=$(SDC_func) \
	PLATFORM_DIR=$(PLATFORM_DIR) CONGESTION="$(GRT_CONGESTION)" OUT=$(GRT_TRIAL_DIR)/paths.txt \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/floorplan_trial_single_row.tcl \
	  > $(GRT_TRIAL_DIR)/trial.log 2>&1 || { tail -20 $(GRT_TRIAL_DIR)/trial.log; exit 1; }
	@grep -E "$(GLOBAL_ROUTE_MESSAGES)" $(GRT_WORK)/logs/ihp-sg13g2/$(TOP)/base/5_1_grt.log | tail -3
	@echo "Trial figures: $(GRT_TRIAL_DIR)/paths.txt"
	OUT_DEF=$(GRT_TRIAL_DIR)/grt.def OUT_NETLIST=$(GRT_TRIAL_DIR)/grt.v IN_DB=$< \
	$(OPENROAD_EXE) -exit -no_init flow/write_views.tcl > $(GRT_TRIAL_DIR)/write_views.log 2>&1
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS)" DEF=$(GRT_TRIAL_DIR)/grt.def IMAGE=$(GRT_TRIAL_DIR)/trial.png WIDTH=1100 \
	openroad -exit -no_init -threads $(NUM_CORES) scripts/area_trial_picture.tcl > $(GRT_TRIAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(GRT_TRIAL_DIR)/picture.log; exit 1; }
	LEFS="$(LEFS)" DEFS=$(GRT_TRIAL_DIR)/grt.def IMAGE=$(GRT_TRIAL_DIR)/units.png $(PYTHON_EXE) scripts/unit_map.py
	-$(CHECK_ENV) SPARE_MAP=$(GRT_RESULTS)/spares.txt STAGE=routed DEF=$(GRT_TRIAL_DIR)/grt.def \
	$(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl > $(GRT_TRIAL_DIR)/check.log 2>&1
	@grep -E "^(FAIL|INFO)|utilization|CHECK" $(GRT_TRIAL_DIR)/check.log
	@echo "Pictures: $(GRT_TRIAL_DIR)/trial.png, $(GRT_TRIAL_DIR)/units.png"

# Final database, GDS and the hand-off views under stable names
FINAL := $(OUT_BUILD)/final
VIEW_CORNERS := slow typical fast
LIBS_slow := $(SLOW_LIBS)
LIBS_typical := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
FINAL_VIEWS := $(FINAL)/venc.def $(FINAL)/venc.gds $(FINAL)/venc.v $(FINAL)/venc.spef $(FINAL)/venc.sdc \
    $(FINAL)/venc.lef $(foreach corner,$(VIEW_CORNERS),$(FINAL)/venc_$(corner).lib)

# The stable names always hold the views of the current inputs: a stamp names the final stage's key
FINAL_STAMP := $(FINAL)/final-$(FINAL_KEY).stamp

final: $(FINAL_STAMP) $(FINAL)/venc.spef
	@ls -l $(FINAL_VIEWS)

$(FINAL_RESULTS)/6_final.gds: $(ROUTE_RESULTS)/5_route.odb
	@echo "Final database and GDS in $(FINAL_WORK)"
	$(call stage_inputs,$(FINAL_WORK),$(ROUTE_RESULTS)/5_route.odb $(ROUTE_RESULTS)/5_route.sdc $(RESULTS)/1_2_yosys.sdc \
	  $(ROUTE_RESULTS)/spares.txt $(ROUTE_RESULTS)/spare_groups.txt)
	$(call orfs,$(FINAL_WORK)) do-finish do-gds

# Write each timing view in a session of its own, since with several corners loaded every view gets the
# slow corner's clock-to-output
$(FINAL_WORK)/views.done: $(FINAL_RESULTS)/6_final.gds | $(FINAL_INPUTS)
	@mkdir -p $(FINAL_WORK)/views
	@$(foreach corner,$(VIEW_CORNERS),echo "Views at the $(corner) corner" && \
	  IN_DB=$(FINAL_RESULTS)/6_final.odb SPEF=$(FINAL_RESULTS)/6_final.spef CORNER=$(corner) LIBS="$(LIBS_$(corner))" \
	  MODE_SDC=$(SDC_func) PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(FINAL_WORK)/views TOP=$(TOP) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) flow/views.tcl > $(FINAL_WORK)/views_$(corner).log 2>&1 \
	  || { tail -20 $(FINAL_WORK)/views_$(corner).log; exit 1; };)
	@touch $@

$(FINAL_STAMP): $(FINAL_WORK)/views.done
	@rm -rf $(FINAL) && mkdir -p $(FINAL)
	cp $(FINAL_RESULTS)/6_final.def $(FINAL)/venc.def
	cp $(FINAL_RESULTS)/6_final.gds $(FINAL)/venc.gds
	cp $(FINAL_RESULTS)/6_final.v $(FINAL)/venc.v
	cp $(FINAL_WORK)/views/venc.sdc $(FINAL_WORK)/views/venc.lef $(FINAL_WORK)/views/venc_*.lib $(FINAL)/
	@echo "$(FINAL_WORK)" > $@

# Give the stable name the nominal extraction of the hand-off, which equals sign-off's. The router's own,
# 2.7% higher, stays in the final stage's results for the flow's views.
$(FINAL)/venc.spef: $(HANDOFF_WORK)/$(TOP)_typical.spef
	cp $< $@

# Clock skew, insertion delay and SRAM clock lead at every corner and mode of the final layout. They are read
# with the hand-off parasitics of each corner, or with sign-off's given as CLOCK_PARASITICS=FOLDER.
CLOCK_PARASITICS ?=
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typical := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
CLOCKS := $(FINAL_WORK)/clocks$(if $(CLOCK_PARASITICS),-signoff)
clock_spef = $(if $(CLOCK_PARASITICS),$(CLOCK_PARASITICS)/$(SIGNOFF_CORNER_$(1)).spef,$(HANDOFF_WORK)/$(TOP)_$(1).spef)
CLOCK_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(call clock_spef,$(corner)))
CLOCK_RUNS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(MODES),$(CLOCKS)/$(corner)_$(mode).txt))

clock-report: $(CLOCKS)/report.txt
	@cat $<

$(CLOCKS)/%.txt: $(FINAL_STAMP) $(CLOCK_SPEFS) scripts/clock_measure.tcl
	@mkdir -p $(CLOCKS)
	@echo "Clock measurement $*"
	@corner=$$(echo $* | cut -d_ -f1); mode=$$(echo $* | cut -d_ -f2); \
	case $$corner in \
	  slow) libs="$(LIBS_slow)"; spef=$(call clock_spef,slow);; \
	  typical) libs="$(LIBS_typical)"; spef=$(call clock_spef,typical);; \
	  fast) libs="$(LIBS_fast)"; spef=$(call clock_spef,fast);; \
	esac; \
	case $$mode in func) sdc=$(SDC_func);; shift) sdc=$(SDC_shift);; bist) sdc=$(SDC_bist);; esac; \
	LEFS="$(LEFS)" LIBS="$$libs" DEF=$(FINAL)/venc.def SPEF=$$spef MODE_SDC=$$sdc \
	CORNER=$$corner MODE=$$mode OUT=$@.tmp \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/clock_measure.tcl > $(CLOCKS)/$*.log 2>&1 \
	  || { tail -20 $(CLOCKS)/$*.log; exit 1; }
	@mv $@.tmp $@

# SRAMs with a lead window of their own, as the grade's flow settings give them to the clock script
SRAM_LEAD_WINDOWS := $(if $(GRADE_CONFIG),$(shell sed -n 's/^export SRAM_LEAD_WINDOWS = //p' $(GRADE_CONFIG)))

$(CLOCKS)/report.txt: $(CLOCK_RUNS) scripts/clock_report.tcl $(GRADE_CONFIG)
	@echo "Parasitics: $(CLOCK_SPEFS)" > $@.tmp
	SRAM_LEAD_WINDOWS="$(SRAM_LEAD_WINDOWS)" tclsh scripts/clock_report.tcl $(CLOCK_RUNS) >> $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@

# A tightened skew limit and a narrowed SRAM window must each fail the report, and so must the SRAMs with a window
# of their own when they are held to the common one
clock-report-negative: $(CLOCK_RUNS)
	@if CLOCK_SKEW_LIMIT=0.05 tclsh scripts/clock_report.tcl $(CLOCK_RUNS) | grep -E "FAIL|FAILED"; then \
	  echo "PASS: the report refused a skew over a 0.05 ns limit"; \
	else echo "FAIL: the report passed a skew over a 0.05 ns limit"; exit 1; fi
	@if SRAM_LEAD_WINDOWS="$(SRAM_LEAD_WINDOWS)" SRAM_LEAD_MIN=1.25 tclsh scripts/clock_report.tcl $(CLOCK_RUNS) \
	    | grep -E "FAIL|FAILED"; then \
	  echo "PASS: the report refused SRAM clock pins outside a window of 1.25 to 1.3 ns"; \
	else echo "FAIL: the report passed SRAM clock pins outside a window of 1.25 to 1.3 ns"; exit 1; fi
	@if [ -n "$(SRAM_LEAD_WINDOWS)" ]; then \
	  if tclsh scripts/clock_report.tcl $(CLOCK_RUNS) | grep -E "^FAIL .*SRAM clock pins"; then \
	    echo "PASS: the report refused $(SRAM_LEAD_WINDOWS) held to 0.8 to 1.3 ns"; \
	  else echo "FAIL: the report passed $(SRAM_LEAD_WINDOWS) held to 0.8 to 1.3 ns"; exit 1; fi; \
	fi

# Five worst setup paths of func at the slow corner and hold paths at the fast corner, on sign-off's parasitics
WORST_PATHS := $(FINAL_WORK)/worst_paths
.PHONY: worst-paths

worst-paths: $(FINAL_STAMP)
	@mkdir -p $(WORST_PATHS)
	@for run in slow:setup fast:hold; do \
	  corner=$${run%%:*}; check=$${run##*:}; \
	  case $$corner in slow) libs="$(LIBS_slow)"; spef=$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_slow).spef;; \
	    fast) libs="$(LIBS_fast)"; spef=$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_fast).spef;; esac; \
	  test -f $$spef || { echo "FAIL: no sign-off parasitics at $$spef"; exit 1; }; \
	  LEFS="$(LEFS)" LIBS="$$libs" DEF=$(FINAL)/venc.def SPEF=$$spef MODE_SDC=$(SDC_func) \
	  CORNER=$$corner MODE=func CHECK=$$check OUT=$(WORST_PATHS)/func_$${corner}_$$check.txt \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/worst_paths.tcl > $(WORST_PATHS)/func_$${corner}_$$check.log 2>&1 \
	    || { tail -20 $(WORST_PATHS)/func_$${corner}_$$check.log; exit 1; }; \
	  cat $(WORST_PATHS)/func_$${corner}_$$check.txt; \
	done

# Every endpoint under 1.5 ns of slack in each mode at the slow and fast corners, by unit and in a histogram, on
# a routed layout and its sign-off parasitics. ENDPOINT_DEF and ENDPOINT_PARASITICS take another layout, such
# as a released one timed with this grade's constraints.
ENDPOINT_DEF ?= $(FINAL)/venc.def
ENDPOINT_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
ENDPOINT_WORK ?= $(FINAL_WORK)/endpoints
ENDPOINT_RUNS := $(foreach mode,$(MODES),$(mode)_slow $(mode)_fast)
.PHONY: endpoint-slack

endpoint-slack: $(ENDPOINT_DEF)
	@mkdir -p $(ENDPOINT_WORK)
	@$(foreach run,$(ENDPOINT_RUNS),echo "Endpoints of mode $(call mode_of,$(run)) at the $(call corner_of,$(run)) corner" && \
	  LEFS="$(LEFS)" LIBS="$(LIBS_$(call corner_of,$(run)))" DEF=$(ENDPOINT_DEF) \
	  SPEF=$(ENDPOINT_PARASITICS)/$(SIGNOFF_CORNER_$(call corner_of,$(run))).spef MODE_SDC=$(SDC_$(call mode_of,$(run))) \
	  CORNER=$(call corner_of,$(run)) MODE=$(call mode_of,$(run)) SLACK_BELOW=1.5 OUT=$(ENDPOINT_WORK)/$(run).txt \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/endpoint_slack.tcl > $(ENDPOINT_WORK)/$(run).log 2>&1 \
	  || { tail -20 $(ENDPOINT_WORK)/$(run).log; exit 1; };)
	python3 scripts/endpoint_table.py --dir $(ENDPOINT_WORK) --runs $(ENDPOINT_RUNS) --period $(CLK_PERIOD) \
	  > $(ENDPOINT_WORK)/table.rst
	@head -30 $(ENDPOINT_WORK)/table.rst

# Floorplan, utilization and scan targets on the routed layout
check-routed: $(FINAL_STAMP)
	$(CHECK_ENV) SPARE_MAP=$(SPARE_MAP) STAGE=routed DEF=$(FINAL)/venc.def $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl

# Every output of each spare group must stay reachable on Metal1 to Metal4 with every routed net held
.PHONY: check-spare-reach check-spare-reach-negative
check-spare-reach: $(FINAL_STAMP)
	@mkdir -p $(FINAL_WORK)/spare_reach
	LEFS="$(LEFS)" DEF=$(FINAL)/venc.def OUT_DIR=$(FINAL_WORK)/spare_reach \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/check_spare_reach.tcl > $(FINAL_WORK)/spare_reach.log 2>&1 \
	  || { tail -20 $(FINAL_WORK)/spare_reach.log; exit 1; }
	@grep -q "SPARE REACH PASSED" $(FINAL_WORK)/spare_reach.log || { tail -20 $(FINAL_WORK)/spare_reach.log; exit 1; }
	@tail -1 $(FINAL_WORK)/spare_reach.log

# A group covered on Metal1 to Metal4 must fail it
check-spare-reach-negative: $(FINAL_STAMP)
	@mkdir -p $(FINAL_WORK)/spare_reach_negative
	IN_DEF=$(FINAL)/venc.def OUT_DEF=$(FINAL_WORK)/spare_reach_negative/blocked.def GROUP=g05 LEFS="$(LEFS)" \
	$(OPENROAD_EXE) -exit -no_init scripts/spare_reach_blocked.tcl > $(FINAL_WORK)/spare_reach_negative/blocked.log 2>&1 \
	  || { tail -20 $(FINAL_WORK)/spare_reach_negative/blocked.log; exit 1; }
	@if LEFS="$(LEFS)" DEF=$(FINAL_WORK)/spare_reach_negative/blocked.def OUT_DIR=$(FINAL_WORK)/spare_reach_negative \
	    $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/check_spare_reach.tcl \
	    > $(FINAL_WORK)/spare_reach_negative/check.log 2>&1; then \
	  echo "FAIL: the check passed a covered spare group"; exit 1; \
	elif grep -q "FLW-0991" $(FINAL_WORK)/spare_reach_negative/check.log; then \
	  echo "PASS: the check refused a covered spare group ($$(grep -m1 FLW-0991 $(FINAL_WORK)/spare_reach_negative/check.log))"; \
	else tail -5 $(FINAL_WORK)/spare_reach_negative/check.log; echo "FAIL: the check refused the copy for another reason"; exit 1; fi

# Bad copies of a spare layout (SPARE_DEF with its SPARE_MAP) must fail the routed check, each for its own reason: an
# unused spare flop's D on a signal net, a spare left out of the map, and groups beyond the spares' share
SPARE_DEF ?= $(FINAL)/venc.def
SPARE_NEGATIVE := build/spare-negative/$(LEVEL)
spare_refused = if $(CHECK_ENV) STAGE=routed DEF=$(1) SPARE_MAP=$(2) $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl \
	  > $(3) 2>&1; then echo "FAIL: the check passed $(strip $(4))"; exit 1; \
	elif grep -q "^FAIL  .*$(5)" $(3); then grep "^FAIL" $(3); echo "PASS: the check refused $(strip $(4))"; \
	else tail -20 $(3); echo "FAIL: the check did not refuse $(strip $(4)) for that reason"; exit 1; fi

.PHONY: check-spare-negative
check-spare-negative:
	@test -f "$(SPARE_DEF)" -a -f "$(SPARE_MAP)" || { echo "check-spare-negative needs SPARE_DEF and SPARE_MAP"; exit 1; }
	@mkdir -p $(SPARE_NEGATIVE)
	IN_DEF=$(SPARE_DEF) OUT_DEF=$(SPARE_NEGATIVE)/flop_untied.def LEFS="$(LEFS)" \
	$(OPENROAD_EXE) -exit -no_init tests/cases/spare_flop_untied.tcl > $(SPARE_NEGATIVE)/flop_untied.log 2>&1
	@grep "^Moved" $(SPARE_NEGATIVE)/flop_untied.log
	@$(call spare_refused,$(SPARE_NEGATIVE)/flop_untied.def,$(SPARE_MAP),$(SPARE_NEGATIVE)/flop_untied_check.log,\
	  an unused spare flop with D on a signal net,unused spare flops: .* off their tie nets)
	python3 tests/cases/spare_map_dropped.py $(SPARE_MAP) $(SPARE_NEGATIVE)/dropped.map
	@$(call spare_refused,$(SPARE_DEF),$(SPARE_NEGATIVE)/dropped.map,$(SPARE_NEGATIVE)/dropped_check.log,\
	  a spare missing from the map,spare cells of the layout are not in the map)
	IN_DEF=$(SPARE_DEF) IN_MAP=$(SPARE_MAP) OUT_DEF=$(SPARE_NEGATIVE)/added.def OUT_MAP=$(SPARE_NEGATIVE)/added.map \
	LEFS="$(LEFS)" $(OPENROAD_EXE) -exit -no_init tests/cases/spare_groups_added.tcl > $(SPARE_NEGATIVE)/added.log 2>&1
	@grep "^Adding\|^Placed" $(SPARE_NEGATIVE)/added.log
	@$(call spare_refused,$(SPARE_NEGATIVE)/added.def,$(SPARE_NEGATIVE)/added.map,$(SPARE_NEGATIVE)/added_check.log,\
	  spares beyond their share,spares take .* points of utilization)

# Nothing on TopVia2 or TopMetal2, which belong to the chip
check-top-metal: $(FINAL_STAMP)
	python3 scripts/check_top_metal.py $(FINAL)/venc.gds

check-top-metal-negative: $(FINAL_STAMP)
	python3 tests/cases/top_metal_planted.py $(FINAL)/venc.gds $(FINAL_WORK)/planted_top_metal.gds
	@if python3 scripts/check_top_metal.py $(FINAL_WORK)/planted_top_metal.gds; then \
	  echo "FAIL: the check passed a GDS with TopMetal2"; exit 1; \
	else echo "PASS: the check refused a GDS with TopMetal2"; fi

# The sign-off configuration's power sources must be the taps that the grid script placed
check-power-sources: $(RESULTS)/3_place.odb
	@grep '^sources\.' $(POWER_SOURCES) > $(WORK)/sources_grid.txt
	@grep '^sources\.' signoff/$(LEVEL).toml > $(WORK)/sources_signoff.txt
	@if diff $(WORK)/sources_grid.txt $(WORK)/sources_signoff.txt; then \
	  echo "PASS: the power sources of signoff/$(LEVEL).toml are the grid's taps"; \
	else echo "FAIL: copy the taps of $(POWER_SOURCES) into [power] of signoff/$(LEVEL).toml"; exit 1; fi

# Static IR drop maps of each rail from sign-off's drop data, at 1.2 times the power-virus power
SIGNOFF_OUT := build/signoff/$(LEVEL)
IR_MAPS := $(SIGNOFF_OUT)/ir_maps

ir-maps:
	python3 scripts/ir_maps.py --ir $(SIGNOFF_OUT)/ir --out $(IR_MAPS) --sources signoff/$(LEVEL).toml

# A drop file with one instance 25 mV below its rail, 30 mV at 1.2 times the power, must fail the maps
ir-maps-negative:
	python3 tests/cases/ir_drop_deepened.py $(SIGNOFF_OUT)/ir $(IR_MAPS)-negative/ir
	@if python3 scripts/ir_maps.py --ir $(IR_MAPS)-negative/ir --out $(IR_MAPS)-negative --sources signoff/$(LEVEL).toml; then \
	  echo "FAIL: the maps passed a 30 mV drop"; exit 1; \
	else echo "PASS: the maps refused a 30 mV drop"; fi

# Current density of every grid segment, via array and tap from sign-off's current files, at 1.2 times the
# power-virus power, against the kit's limits
EM_CHECK := $(SIGNOFF_OUT)/em_check
EM_CHECK_ARGS = --def $(FINAL)/venc.def --tech-lef $(TECH_LEF) --lefs $(filter-out $(TECH_LEF),$(LEFS)) \
    --sources signoff/$(LEVEL).toml --power-report $(SIGNOFF_OUT)/report.json

em-check:
	python3 scripts/em_check.py --ir $(SIGNOFF_OUT)/ir --out $(EM_CHECK) $(EM_CHECK_ARGS)

# The VDD currents at four times their value, and a VSS row cut short, must each fail the check
em-check-negative:
	python3 tests/cases/em_current_scaled.py $(SIGNOFF_OUT)/ir $(EM_CHECK)-negative/scaled VDD 4
	@python3 scripts/em_check.py --ir $(EM_CHECK)-negative/scaled --out $(EM_CHECK)-negative/scaled $(EM_CHECK_ARGS) \
	  > $(EM_CHECK)-negative/scaled.log; status=$$?; \
	grep -E "over its limit|more over|CHECK FAILED" $(EM_CHECK)-negative/scaled.log | head -6; \
	if [ $$status -ne 0 ] && grep -q "over its limit" $(EM_CHECK)-negative/scaled.log; then \
	  echo "PASS: the check refused the VDD currents at four times their value"; \
	else echo "FAIL: the check passed the VDD currents at four times their value"; exit 1; fi
	python3 tests/cases/em_current_broken.py $(SIGNOFF_OUT)/ir $(EM_CHECK)-negative/broken VSS
	@if python3 scripts/em_check.py --ir $(EM_CHECK)-negative/broken --out $(EM_CHECK)-negative/broken $(EM_CHECK_ARGS) \
	  > $(EM_CHECK)-negative/broken.log; then \
	  echo "FAIL: the check passed a current file with a row cut short"; exit 1; \
	else grep -A1 "^FAIL" $(EM_CHECK)-negative/broken.log; \
	  echo "PASS: the check refused a current file with a row cut short"; fi

# Timing sign-off of the routed layout alone
signoff-timing: $(FINAL_STAMP)
	signoff run signoff/$(LEVEL).toml -j $(NUM_CORES) --only slack,electrical,clocks --out build/signoff-timing/$(LEVEL)

# Simulations of the final netlist for sign-off. The scan-shift (scan-sim) and four-state (xprop-sim) targets
# add themselves here with SIGNOFF_SIMS += NAME.
SIGNOFF_SIMS =

# Kit models for the netlist simulations, with timing left out
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(foreach m,$(SRAMS),$(SRAM_DIR)/verilog/$(m).v)
SIM_THREADS ?= 2
SIM_ENV = CELL_MODELS="$(CELL_MODELS)" SRAM_MODELS="$(SRAM_MODELS)" SIM_EXE=$(SIM_EXE) THREADS=$(SIM_THREADS)

# Both resets at their minimum length from closed clock gates and unknown flops, after which no control output may be unknown
XPROP_NETLIST ?= $(NETLIST)
XPROP_WORK ?= $(SYNTH_DIR)/xprop
XPROP_ENV = $(SIM_ENV) NETLIST=$(XPROP_NETLIST) TB=tests/xprop_tb.sv

xprop-sim: $(XPROP_NETLIST) tests/xprop_tb.sv
	$(XPROP_ENV) WORK=$(XPROP_WORK) $(XPROP_CMD)

# A run that never applies the resets must fail
xprop-sim-negative: $(XPROP_NETLIST) tests/xprop_tb.sv
	@if $(XPROP_ENV) WORK=$(XPROP_WORK)-negative $(XPROP_CMD) +skip_reset; then \
	  echo "FAIL: the simulation passed a netlist that was never reset"; exit 1; \
	else echo "PASS: the simulation refused a netlist that was never reset"; fi

# A pattern through all eight chains in shift mode, back at each scan_out after exactly its chain's length
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_WORK ?= $(WORK)/scan_sim
SCAN_ENV = $(SIM_ENV) CHAINS=$(SCAN_CHAINS) TB=tests/scan_tb.sv

scan-sim: $(SCAN_NETLIST) tests/scan_tb.sv
	$(SCAN_ENV) NETLIST=$(SCAN_NETLIST) WORK=$(SCAN_WORK) $(SCAN_SIM_CMD)

# A copy of the netlist with one flop left out of a chain must fail
scan-sim-negative: $(SCAN_NETLIST) tests/scan_tb.sv
	@mkdir -p $(SCAN_WORK)-negative
	python3 tests/cases/scan_broken_chain.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_WORK)-negative/broken_chain.v
	@if $(SCAN_ENV) NETLIST=$(SCAN_WORK)-negative/broken_chain.v WORK=$(SCAN_WORK)-negative $(SCAN_SIM_CMD); then \
	  echo "FAIL: the simulation passed a chain with a flop left out"; exit 1; \
	else echo "PASS: the simulation refused a chain with a flop left out"; fi

SIGNOFF_SIMS += scan-sim xprop-sim
.PHONY: xprop-sim xprop-sim-negative scan-sim scan-sim-negative

# Power-virus window seen inside the channel: every SRAM, clock gate and unit request in every cycle, which the
# ports cannot show. Each SRAM of the window plan (13 or 9), both ports of the two FIFOs, 12 clock gates and 12 units
# report.
VIRUS_WORK ?= $(OUT_GRADE_BUILD)/virus_activity
VIRUS_PROBES := $(shell expr $(SRAM_COUNT) + 4 + 12 + 12)
VIRUS_ENV = $(SIM_ENV) TB=$(BENCH) PROBE=tests/virus_probe.sv RTL="$(SIM_RTL)" PROBES=$(VIRUS_PROBES)

virus-activity: $(SIM_RTL) $(BENCH) tests/virus_probe.sv
	$(VIRUS_ENV) WORK=$(VIRUS_WORK) $(VIRUS_ACTIVITY_CMD) +period_ns=$(CLK_PERIOD)

# The run with STRESS cleared halfway through the window must fail
virus-activity-negative: $(SIM_RTL) $(BENCH) tests/virus_probe.sv
	@if $(VIRUS_ENV) WORK=$(VIRUS_WORK)-negative $(VIRUS_ACTIVITY_CMD) +period_ns=$(CLK_PERIOD) +virus_stress_off; then \
	  echo "FAIL: the probe passed a window with STRESS cleared"; exit 1; \
	else echo "PASS: the probe refused a window with STRESS cleared"; fi

.PHONY: virus-activity virus-activity-negative

# Power of the final layout with sign-off's parasitics at the typical and slow corners, for the power virus, the
# sustained workload and an idle channel. Each workload runs on the RTL to find its window, then on the final
# netlist, without cell delays, to write the window's activity.
POWER_WORK := $(FINAL_WORK)/power
POWER_WORKLOADS := virus sustained idle
POWER_CORNERS := typical slow
POWER_THREADS := 4
POWER_MAX_UNANNOTATED_PCT := 1

# Windows in pixel beats taken from the run's start: frame 1's first beat to frame 2's for the virus, macroblock
# 32's to macroblock 96's for the sustained run. The idle window counts clk cycles.
POWER_TOP_virus := venc_tb
POWER_TOP_sustained := venc_tb
POWER_TOP_idle := power_idle_tb
POWER_ARGS_virus := +test=virus +power_from=8192 +power_to=16384 +period_ns=$(CLK_PERIOD)
POWER_ARGS_sustained := +test=sustained +power_from=8192 +power_to=24576 +period_ns=$(CLK_PERIOD)
POWER_ARGS_idle := +power_from=2000 +power_to=12000 +power_stop +period_ns=$(CLK_PERIOD)
POWER_BENCH_venc_tb := $(BENCH) tests/power_window.sv tests/power_bind.sv
POWER_BENCH_power_idle_tb := tests/power_idle_tb.sv tests/power_window.sv
POWER_PASS_venc_tb := BENCH PASS
POWER_PASS_power_idle_tb := POWER WINDOW PASS
POWER_BENCH_SOURCES := tests/power_window.sv tests/power_bind.sv tests/power_idle_tb.sv $(BENCH)
POWER_ENV = SIM_EXE=$(SIM_EXE) THREADS=$(POWER_THREADS) MODELS="$(CELL_MODELS) $(SRAM_MODELS)"

# The power is reported by OpenROAD, the engine of sign-off's power check. The router's own STA gives the scan
# flops' state-dependent internal power about 16 mW less on the virus at the typical corner.
POWER_EXE := openroad

# The STA passes no activity through an SRAM's clocked DOUT arcs, so the DOUT pins would keep none. The power
# reports therefore read copies of the SRAM Liberty with those arcs marked combinational, and with every
# power table as it is.
POWER_LIB_DIR := $(POWER_WORK)/lib
POWER_LIBS_typical := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach m,$(SRAMS),$(POWER_LIB_DIR)/$(m)_typ_1p20V_25C.lib)
POWER_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach m,$(SRAMS),$(POWER_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
POWER_REPORTS := $(foreach w,$(POWER_WORKLOADS),$(foreach c,$(POWER_CORNERS),$(POWER_WORK)/$(w)_$(c).txt))
POWER_TABLE := $(POWER_WORK)/power_table.rst

.PHONY: power-table power-table-negative

power-table: $(POWER_TABLE)

$(POWER_LIB_DIR)/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(POWER_LIB_DIR)
	sed 's/timing_type *: *rising_edge *;/timing_type : combinational ;/' $< > $@.tmp
	@test "$$(grep -c 'timing_type : combinational ;' $@.tmp)" -gt 0 || { echo "FAIL: no clocked arc in $<"; exit 1; }
	@mv $@.tmp $@

# Find each window on the RTL, where the whole testbench run must pass
$(POWER_WORK)/rtl_%/window.txt: $(SIM_RTL) $(POWER_BENCH_SOURCES) $(POWER_ACTIVITY_CMD)
	$(POWER_ENV) WORK=$(@D) SOURCES="$(POWER_BENCH_$(POWER_TOP_$*)) $(SIM_RTL)" TOP=$(POWER_TOP_$*) \
	PASS_LINE="$(POWER_PASS_$(POWER_TOP_$*))" $(POWER_ACTIVITY_CMD) $(POWER_ARGS_$*)
	@grep "^FIGURE power_" $(@D)/sim.log > $@.tmp
	@test $$(wc -l < $@.tmp) -eq 6 || { echo "FAIL: no window in $(@D)/sim.log"; exit 1; }
	@mv $@.tmp $@

# Write the window's activity on the final netlist, which must open and close the window at the RTL's times
$(POWER_WORK)/gate_%/activity.saif: $(POWER_WORK)/rtl_%/window.txt $(FINAL_STAMP)
	$(POWER_ENV) WORK=$(@D) SOURCES="$(POWER_BENCH_$(POWER_TOP_$*)) $(FINAL)/venc.v" TOP=$(POWER_TOP_$*) \
	PASS_LINE="POWER WINDOW PASS" SAIF=$@.tmp SAIF_SCOPE=$(POWER_TOP_$*).dut \
	FROM_NS=$$(awk '$$2 == "power_activity_from_ns" { print $$3 }' $<) \
	$(POWER_ACTIVITY_CMD) $(POWER_ARGS_$*) +power_stop \
	  +power_from_ns=$$(awk '$$2 == "power_from_ns" { print $$3 }' $<) \
	  +power_to_ns=$$(awk '$$2 == "power_to_ns" { print $$3 }' $<)
	@mv $@.tmp $@

# Give every cell pin the activity of its net
$(POWER_WORK)/gate_%/pins.saif: $(POWER_WORK)/gate_%/activity.saif scripts/saif_pins.py
	python3 scripts/saif_pins.py --saif $< --scope $(POWER_TOP_$*)/dut --def $(FINAL)/venc.def --out $@.tmp \
	  > $(@D)/pins.log || { cat $(@D)/pins.log; exit 1; }
	@cat $(@D)/pins.log
	@mv $@.tmp $@

# Clock network and port loads from the functional constraints, with the kit's SRAM Liberty, whose DOUT pins
# carry no clock
$(POWER_WORK)/setup/clock_cells.txt $(POWER_WORK)/setup/ports.sdc &: $(FINAL_STAMP) scripts/power_setup.tcl \
    $(SDC_SOURCES)
	@mkdir -p $(POWER_WORK)/setup
	LEFS="$(LEFS)" LIBS="$(LIBS_typical)" DEF=$(FINAL)/venc.def MODE_SDC=$(SDC_func) \
	OUT_CLOCKS=$(POWER_WORK)/setup/clock_cells.txt OUT_PORTS=$(POWER_WORK)/setup/ports.sdc \
	$(POWER_EXE) -exit -no_init -threads $(POWER_THREADS) scripts/power_setup.tcl > $(POWER_WORK)/setup/setup.log 2>&1 \
	  || { tail -20 $(POWER_WORK)/setup/setup.log; exit 1; }
	@grep -E "^(Clock network|Port drivers)" $(POWER_WORK)/setup/setup.log

# Power of one workload at one corner, as in virus_typical
POWER_REPORT_ENV = LEFS="$(LEFS)" DEF=$(FINAL)/venc.def MAX_UNANNOTATED_PCT=$(POWER_MAX_UNANNOTATED_PCT) \
    CLOCK_CELLS=$(POWER_WORK)/setup/clock_cells.txt PORTS_SDC=$(POWER_WORK)/setup/ports.sdc

define power_report
$(POWER_WORK)/%_$(1).txt: $(POWER_WORK)/gate_%/pins.saif $(POWER_WORK)/setup/clock_cells.txt \
    $(POWER_WORK)/setup/ports.sdc scripts/power_report.tcl $(POWER_LIBS_$(1))
	@echo "Power of $$* at the $(1) corner"
	@start=$$$$(date +%s); \
	$$(POWER_REPORT_ENV) WORKLOAD=$$* CORNER=$(1) LIBS="$(POWER_LIBS_$(1))" \
	SPEF=$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_$(1)).spef SAIF=$$< SAIF_SCOPE=$$(POWER_TOP_$$*)/dut OUT=$$@ \
	$(POWER_EXE) -exit -no_init -threads $(POWER_THREADS) scripts/power_report.tcl > $(POWER_WORK)/$$*_$(1).log 2>&1 \
	  || { tail -20 $(POWER_WORK)/$$*_$(1).log; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(POWER_WORK)/$$*_$(1).seconds
	@grep -E "^(Activity of|total|clock|macro) " $(POWER_WORK)/$$*_$(1).log
endef
$(foreach corner,$(POWER_CORNERS),$(eval $(call power_report,$(corner))))

# Keep each run's files, which make would otherwise take for intermediate ones
.SECONDARY: $(foreach w,$(POWER_WORKLOADS),$(POWER_WORK)/rtl_$(w)/window.txt $(POWER_WORK)/gate_$(w)/activity.saif \
    $(POWER_WORK)/gate_$(w)/pins.saif)

$(POWER_TABLE): $(POWER_REPORTS) scripts/power_table.py
	python3 scripts/power_table.py --work $(POWER_WORK) --workloads $(POWER_WORKLOADS) --corners $(POWER_CORNERS) \
	  --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with changes')" \
	  --layout $(notdir $(FINAL_WORK)) --out $@.tmp
	@mv $@.tmp $@

# An activity file with an empty window, one without a fiftieth of the cells, a missing activity file and a
# missing report must each fail
POWER_NEGATIVE := $(POWER_WORK)/negative

power-table-negative: $(POWER_TABLE)
	@rm -rf $(POWER_NEGATIVE) && mkdir -p $(POWER_NEGATIVE)
	python3 tests/cases/saif_window_emptied.py $(POWER_WORK)/gate_virus/activity.saif $(POWER_NEGATIVE)/empty.saif
	@if python3 scripts/saif_pins.py --saif $(POWER_NEGATIVE)/empty.saif --scope venc_tb/dut --def $(FINAL)/venc.def \
	    --out $(POWER_NEGATIVE)/empty_pins.saif; then \
	  echo "FAIL: the pin activity was written from an empty window"; exit 1; \
	else echo "PASS: no pin activity from an empty window"; fi
	python3 tests/cases/saif_cells_dropped.py $(POWER_WORK)/gate_virus/pins.saif 50 $(POWER_NEGATIVE)/dropped.saif
	@for case in dropped.saif missing.saif; do \
	  if $(POWER_REPORT_ENV) WORKLOAD=virus CORNER=typical LIBS="$(POWER_LIBS_typical)" \
	      SPEF=$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_typical).spef SAIF=$(POWER_NEGATIVE)/$$case \
	      SAIF_SCOPE=venc_tb/dut OUT=$(POWER_NEGATIVE)/$$case.txt \
	      $(POWER_EXE) -exit -no_init -threads $(POWER_THREADS) scripts/power_report.tcl > $(POWER_NEGATIVE)/$$case.log 2>&1; then \
	    echo "FAIL: the report gave a power from $$case"; exit 1; \
	  else grep "POWER REPORT FAIL" $(POWER_NEGATIVE)/$$case.log; echo "PASS: no power from $$case"; fi; \
	done
	@for file in $(foreach w,$(POWER_WORKLOADS),rtl_$(w)/window.txt rtl_$(w)/sim.log gate_$(w)/sim.log \
	    gate_$(w)/pins.log gate_$(w)/seconds.txt) $(notdir $(POWER_REPORTS)) $(notdir $(POWER_REPORTS:.txt=.seconds)); do \
	  mkdir -p $(POWER_NEGATIVE)/work/$$(dirname $$file) && cp $(POWER_WORK)/$$file $(POWER_NEGATIVE)/work/$$file; \
	done
	@rm $(POWER_NEGATIVE)/work/idle_slow.txt
	@if python3 scripts/power_table.py --work $(POWER_NEGATIVE)/work --workloads $(POWER_WORKLOADS) \
	    --corners $(POWER_CORNERS) --commit none --layout none --out $(POWER_NEGATIVE)/table.rst; then \
	  echo "FAIL: the table was written without the idle report at the slow corner"; exit 1; \
	else echo "PASS: no table without the idle report at the slow corner"; fi

# Clock gates closing in the idle channel, seen inside it: after the power-up reset, after the sustained run's last
# frame and after every idle period of the sustained and register runs. The register run clears STRESS while idle.
GATING_WORK ?= $(OUT_GRADE_BUILD)/gating_check
GATING_ENV = $(SIM_ENV) TB=$(BENCH) PROBE=$(GATING_PROBE) GATES=12 QUIET_CYCLES=100

# Each run with its number of quiet periods
GATING_RUNS ?= sustained:2 ahb:1 fifo_full:1 input_held:1

gating-check: $(SIM_RTL) $(BENCH) $(GATING_PROBE)
	$(GATING_ENV) RTL="$(SIM_RTL)" RUNS="$(GATING_RUNS)" WORK=$(GATING_WORK) $(GATING_CHECK_CMD) +period_ns=$(CLK_PERIOD)

# Copies of the RTL with the quantizer gate's test enable, the window's clock request or the quantizer's clock
# request at 1 must each fail the sustained run, and the copy with release 1.4's hold terms in the pixel input's
# clock request the INPUT_HELD run. Each change is given with its run.
GATING_NEGATIVE := $(GATING_WORK)-negative
GATING_CHANGES := quant_test_enable:sustained:2 window_request:sustained:2 quant_request:sustained:2 \
    pixel_hold_request:input_held:1

gating-check-negative: $(SIM_RTL) $(BENCH) $(GATING_PROBE) tests/cases/gating_mutants.py
	python3 tests/cases/gating_mutants.py $(patsubst %/,%,$(dir $(firstword $(SIM_RTL)))) $(GATING_NEGATIVE)
	@status=0; \
	for entry in $(GATING_CHANGES); do \
	  change=$${entry%%:*}; \
	  if $(GATING_ENV) RTL="$$(ls $(GATING_NEGATIVE)/$$change/*.v)" RUNS="$${entry#*:}" \
	      WORK=$(GATING_NEGATIVE)/$$change/sim $(GATING_CHECK_CMD) +period_ns=$(CLK_PERIOD); then \
	    echo "FAIL: the check passed the copy with $$change"; status=1; \
	  else echo "PASS: the check refused the copy with $$change"; fi; \
	done; \
	exit $$status

.PHONY: gating-check gating-check-negative

# March C- at every SRAM's BIST pins in the BIST run, seen inside the channel: each SRAM's reads and writes in the
# order, direction, addresses and backgrounds of the March, 10 reads and 10 writes per word, read data as written,
# no BIST_WEN or BIST_REN without BIST_MEN, the BIST pins low while BIST_EN is, and bist_done exactly at the run
# length from bist_start as the testbench counts it. The four-SRAM window gives 9 SRAMs and 20,488 cycles, the base
# channel 13 SRAMs and 10,248 cycles.
BIST_WORK ?= $(OUT_GRADE_BUILD)/bist_check
BIST_WINDOW_1024 := $(filter VENC_WINDOW_1024,$(RTL_DEFINES))
BIST_SRAMS := $(if $(BIST_WINDOW_1024),9,13)
BIST_CYCLES := $(if $(BIST_WINDOW_1024),20488,10248)
BIST_ENV = $(SIM_ENV) TB=$(BENCH) PROBE=tests/bist_probe.sv SRAMS=$(BIST_SRAMS)

bist-check: $(SIM_RTL) $(BENCH) tests/bist_probe.sv
	$(BIST_ENV) RTL="$(SIM_RTL)" WORK=$(BIST_WORK) $(BIST_CHECK_CMD) +period_ns=$(CLK_PERIOD) +bist_cycles=$(BIST_CYCLES)

# Copies of the RTL with one March fault each must fail: with the four-SRAM window the three survivors of its mutant
# draw (down elements cut to one word, the FIFO engine done after one access, the window's BIST_REN without the busy
# flag) and the survivor of its seed-3 draw (the window engine's checkerboard with its odd bits never flipped), in
# the base channel the table engine's down elements cut to one word. The testbench passes all five.
BIST_NEGATIVE := $(BIST_WORK)-negative
BIST_CHANGES := $(if $(BIST_WINDOW_1024),down_stuck_low fifo_final_stuck_high window_read_busy_stuck_high checkerboard_odd_stuck,\
    table_down_stuck_low)

bist-check-negative: $(SIM_RTL) $(BENCH) tests/bist_probe.sv tests/cases/bist_mutants.py
	python3 tests/cases/bist_mutants.py $(patsubst %/,%,$(dir $(firstword $(SIM_RTL)))) $(BIST_NEGATIVE) $(BIST_CHANGES)
	@status=0; \
	for change in $(BIST_CHANGES); do \
	  log=$(BIST_NEGATIVE)/$$change/check.log; \
	  if $(BIST_ENV) RTL="$$(ls $(BIST_NEGATIVE)/$$change/*.v)" WORK=$(BIST_NEGATIVE)/$$change/sim \
	      $(BIST_CHECK_CMD) +period_ns=$(CLK_PERIOD) +bist_cycles=$(BIST_CYCLES) > $$log; then \
	    echo "FAIL: the check passed the copy with $$change"; status=1; \
	  elif ! grep -q "^ERROR.*bist probe: " $$log; then \
	    tail -3 $$log; echo "FAIL: the copy with $$change failed, but not in the probe"; status=1; \
	  else \
	    grep -m2 "^ERROR.*bist probe: " $$log; grep -m1 "^ERROR.*bist probe: bist_done" $$log || true; \
	    echo "PASS: the check refused the copy with $$change (testbench: $$(tail -1 $(BIST_NEGATIVE)/$$change/sim/sim.log))"; \
	  fi; \
	done; \
	exit $$status

.PHONY: bist-check bist-check-negative

# Simulate the final netlist at sign-off
FINAL_SIM_ARGS = XPROP_NETLIST=$(FINAL)/venc.v XPROP_WORK=$(FINAL_WORK)/xprop \
    SCAN_NETLIST=$(FINAL)/venc.v SCAN_WORK=$(FINAL_WORK)/scan_sim

# Sign-off of the whole design from a clean build, then the project's own checks. Every check runs, and a
# missing simulation counts as a failure.
signoff: all
	@status=0; \
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_PARASITICS=$(SIGNOFF_OUT)/parasitics || status=1; \
	for target in ir-maps em-check check-routed check-top-metal check-power-sources $(SIGNOFF_SIMS); do \
	  $(MAKE) --no-print-directory $$target $(FINAL_SIM_ARGS) || status=1; \
	done; \
	for sim in scan-sim xprop-sim; do \
	  case " $(SIGNOFF_SIMS) " in *" $$sim "*) ;; \
	  *) echo "FAIL: there is no make $$sim yet, so the final netlist is not simulated"; status=1;; esac; \
	done; \
	exit $$status

# Hand-off views of the final layout under stable names: merged GDS, abstract, netlist, the parasitics of each
# corner, the resolved constraints of each mode, and a timing view of each mode at each corner
HANDOFF := $(OUT_GRADE_BUILD)/handoff
HANDOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/$(TOP)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(MODES),$(HANDOFF_WORK)/$(TOP)_$(mode).sdc)
VIEW_RUNS := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
HANDOFF_VIEWS := $(TOP).lef $(TOP).v $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef) \
    $(foreach mode,$(MODES),$(TOP)_$(mode).sdc) $(foreach run,$(VIEW_RUNS),$(TOP)_$(run).lib)
HANDOFF_STAMP := $(HANDOFF)/handoff-$(FINAL_KEY).stamp
FINAL_DB := $(FINAL_RESULTS)/6_final.odb
CORNER_LIBS = LIBS_slow="$(LIBS_slow)" LIBS_typical="$(LIBS_typical)" LIBS_fast="$(LIBS_fast)"
CORNER_SPEFS = $(foreach corner,$(VIEW_CORNERS),SPEF_$(corner)=$(HANDOFF_WORK)/$(TOP)_$(corner).spef)

# Mode and corner of a view's stem, as in shift_slow
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

# Ports that shift holds at 1 by case analysis and the shift views still time, at their 16 ns budget, so that
# the chip can time the enable and test mode through the views
FREE_PORTS_shift := scan_en test_mode

# Capacitance of sign-off's RC corners against the nominal extraction
RC_SCALE_slow := 1.12
RC_SCALE_fast := 0.88

handoff: $(HANDOFF_STAMP)
	@cat $(HANDOFF)/views.txt

# Extract in OpenROAD from the DEF, as sign-off does. The router's own extractor, with the same rules, gave
# 2.7% more capacitance than sign-off's and up to 29% more on a net.
EXTRACTION_EXE ?= openroad

$(HANDOFF_WORK)/$(TOP)_typical.spef: $(FINAL_STAMP) scripts/handoff_spef.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "Extraction of the final layout"
	@LEFS="$(LEFS)" DEF=$(FINAL)/$(TOP).def RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules OUT_SPEF=$@ \
	$(EXTRACTION_EXE) -exit -no_init -threads $(NUM_CORES) scripts/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }
	@grep -E "RCX-0440|RCX-0045" $(HANDOFF_WORK)/spef.log

$(HANDOFF_WORK)/$(TOP)_slow.spef $(HANDOFF_WORK)/$(TOP)_fast.spef: $(HANDOFF_WORK)/$(TOP)_%.spef: \
    $(HANDOFF_WORK)/$(TOP)_typical.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py $< $(RC_SCALE_$*) $@ $*

# Resolve each mode's constraints with all three corners loaded, so that one file serves them all
$(HANDOFF_WORK)/$(TOP)_%.sdc: $(HANDOFF_SPEFS) $(SDC_SOURCES) scripts/handoff_sdc.tcl
	@echo "Constraints of mode $*"
	@MODE=$* MODE_SDC=$(SDC_$*) IN_DB=$(FINAL_DB) $(CORNER_LIBS) $(CORNER_SPEFS) \
	OUT_SDC=$@ OUT_FIGURES=$(HANDOFF_WORK)/slack_$*.txt \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# Write each timing view in a session of its own, one mode at one corner, from that mode's resolved constraints,
# then put in the arcs written again for the bounded and freed ports and the leakage
$(HANDOFF_WORK)/$(TOP)_%.lib: $(HANDOFF_SPEFS) $(HANDOFF_SDCS) scripts/handoff_lib.tcl scripts/handoff_lib_merge.py
	@echo "Timing view of mode $(call mode_of,$*) at the $(call corner_of,$*) corner"
	@MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) TOP=$(TOP) LIBS="$(LIBS_$(call corner_of,$*))" \
	IN_DB=$(FINAL_DB) SPEF=$(HANDOFF_WORK)/$(TOP)_$(call corner_of,$*).spef \
	MODE_SDC=$(HANDOFF_WORK)/$(TOP)_$(call mode_of,$*).sdc FREE_PORTS="$(FREE_PORTS_$(call mode_of,$*))" OUT_LIB=$@ \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/handoff_lib.tcl > $(HANDOFF_WORK)/lib_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lib_$*.log; exit 1; }
	@python3 scripts/handoff_lib_merge.py $@.raw $@.merge $@.tmp >> $(HANDOFF_WORK)/lib_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lib_$*.log; exit 1; }
	@rm -f $@.raw*
	@mv $@.tmp $@
	@grep -E "^(Leakage|Bounded input|Timed|Replaced)" $(HANDOFF_WORK)/lib_$*.log

$(HANDOFF_WORK)/$(TOP).lef $(HANDOFF_WORK)/$(TOP).v &: $(FINAL_STAMP) scripts/handoff_layout_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "Abstract and netlist"
	@IN_DB=$(FINAL_DB) OUT_LEF=$(HANDOFF_WORK)/$(TOP).lef OUT_NETLIST=$(HANDOFF_WORK)/$(TOP).v \
	$(OPENROAD_EXE) -exit -no_init scripts/handoff_layout_views.tcl > $(HANDOFF_WORK)/layout_views.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/layout_views.log; exit 1; }

$(HANDOFF_STAMP): $(addprefix $(HANDOFF_WORK)/,$(HANDOFF_VIEWS))
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $^ $(HANDOFF)/
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/$(TOP).gds
	$(if $(SPARE_MAP),cp $(SPARE_MAP) $(HANDOFF)/$(TOP)_spares.txt)
	@{ echo "Views of layout $(notdir $(FINAL_WORK)) from commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with changes')"; \
	  cd $(HANDOFF) && ls -l $(TOP).* $(TOP)_* | awk '{printf "%-24s %12d bytes\n", $$9, $$5}'; } > $(HANDOFF)/views.txt
	@echo "$(FINAL_WORK)" > $@

# Read every view back: the GDS and abstract against the DEF, the netlist's connections against the DEF's, each
# SDC in the STA and against the slack of the mode's own constraints, the abstract and each timing view in
# a top against the flat layout in its mode at its corner, and the parasitics against sign-off's net by net
HANDOFF_CHECK := $(FINAL_WORK)/handoff-check
HANDOFF_CHECKS := gds lef netlist sdc timing spef
HANDOFF_LIB_DIR ?= $(HANDOFF)
HANDOFF_SDC_DIR ?= $(HANDOFF)
HANDOFF_NETLIST ?= $(HANDOFF)/$(TOP).v
HANDOFF_CHECK_RUNS ?= $(VIEW_RUNS)
HANDOFF_VIEWS_CHECK ?= $(HANDOFF_CHECK)/views

# Slack that a view may give a port above the flat layout's (optimistic) and below it (pessimistic). The
# writer's late clock-to-output arcs stand a few picoseconds above the flat paths, so the view is allowed more
# on the safe side.
PORT_TOLERANCE_OPTIMISTIC := 0.005
PORT_TOLERANCE_PESSIMISTIC := 0.010

SDC_TOLERANCE := 0.0005

# The unused spare flops have their clock pins tied low, so the STA reads them as unclocked registers. Exactly
# that many unclocked pins are accepted on a level with spares, and any other warning still fails.
SPARE_FLOPS = $(if $(SPARE_MAP),$(shell grep -c "_flop sg13g2_sdfrbpq_1 " $(SPARE_MAP) 2>/dev/null),0)
USED_SPARE_FLOPS = $(if $(MAP_TABLE),$(shell grep -cE "^spare_g[0-9]+_flop CLK " $(MAP_TABLE)),0)
UNCLOCKED_SPARES_WARNING = $(if $(SPARE_MAP),Warning: There are $(shell echo $$(($(SPARE_FLOPS) - $(USED_SPARE_FLOPS)))) unclocked register/latch pins.,no spare flops)
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Outputs that may have no arc in a mode: scan_out is held low outside shift
BARE_OUTPUTS_func := scan_out*
BARE_OUTPUTS_bist := scan_out*

# Ports that must have a setup slack in a mode, in the flat layout and in the views alike
TIMED_PORTS_func := rst_n hresetn bist_mode bist_start bist_done bist_fail scan_in* pix_tvalid pix_tready bs_tready ahb_sel
TIMED_PORTS_bist := $(TIMED_PORTS_func)
TIMED_PORTS_shift := scan_in* scan_out* scan_en test_mode rst_n bist_done bist_fail

.PHONY: handoff handoff-check handoff-check-negative handoff-check-spef-negative $(addprefix handoff-check-,$(HANDOFF_CHECKS))

handoff-check: $(HANDOFF_STAMP)
	@pass=0; fail=0; \
	for check in $(HANDOFF_CHECKS); do \
	  echo "== handoff-check-$$check"; \
	  if $(MAKE) --no-print-directory handoff-check-$$check; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "FAILED: handoff-check-$$check"; fi; \
	done; \
	echo "handoff-check: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

handoff-check-gds: $(HANDOFF_STAMP)
	python3 scripts/handoff_gds_check.py $(HANDOFF)/$(TOP).gds $(FINAL)/$(TOP).def $(TOP) $(KIT_GDS)
	python3 scripts/check_top_metal.py $(HANDOFF)/$(TOP).gds

handoff-check-lef: $(HANDOFF_STAMP)
	python3 scripts/handoff_lef_check.py $(HANDOFF)/$(TOP).lef $(FINAL)/$(TOP).def signoff/$(LEVEL).toml $(POWER_SOURCES)

$(HANDOFF_CHECK)/connections_def.txt: $(FINAL_STAMP) scripts/handoff_connectivity.tcl
	@mkdir -p $(HANDOFF_CHECK)
	@SOURCE=def LEFS="$(LEFS)" IN_FILE=$(FINAL)/$(TOP).def OUT=$@ \
	$(OPENROAD_EXE) -exit -no_init scripts/handoff_connectivity.tcl > $(HANDOFF_CHECK)/connections_def.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/connections_def.log; exit 1; }
	@tail -1 $(HANDOFF_CHECK)/connections_def.log

handoff-check-netlist: $(HANDOFF_CHECK)/connections_def.txt $(HANDOFF_STAMP)
	@SOURCE=verilog LEFS="$(LEFS)" LIBS="$(LIBS_slow)" TOP=$(TOP) IN_FILE=$(HANDOFF_NETLIST) \
	OUT=$(HANDOFF_CHECK)/connections_netlist.txt \
	$(OPENROAD_EXE) -exit -no_init scripts/handoff_connectivity.tcl > $(HANDOFF_CHECK)/connections_netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/connections_netlist.log; exit 1; }
	@tail -1 $(HANDOFF_CHECK)/connections_netlist.log
	@if diff $(HANDOFF_CHECK)/connections_def.txt $(HANDOFF_CHECK)/connections_netlist.txt > $(HANDOFF_CHECK)/connections.diff; then \
	  echo "PASS  $(HANDOFF_NETLIST) has the DEF's instances and connections"; \
	else head -6 $(HANDOFF_CHECK)/connections.diff; \
	  echo "FAIL  $(HANDOFF_NETLIST) differs from the DEF in $$(grep -c '^[<>]' $(HANDOFF_CHECK)/connections.diff) lines"; exit 1; fi

handoff-check-sdc: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	for mode in $(MODES); do \
	  sdc=$(HANDOFF_SDC_DIR)/$(TOP)_$$mode.sdc; \
	  case $$mode in func) own=$(SDC_func);; shift) own=$(SDC_shift);; bist) own=$(SDC_bist);; esac; \
	  python3 scripts/handoff_sdc_syntax.py $$sdc $$own || status=1; \
	  $(MAKE) --no-print-directory handoff-check-sdc-read SDC_READ_FILE=$$sdc SDC_READ_LOG=$(HANDOFF_CHECK)/sdc_read_$$mode.log \
	    || status=1; \
	  MODE=$$mode SDC=$$sdc FIGURES=$(HANDOFF_WORK)/slack_$$mode.txt TOLERANCE=$(SDC_TOLERANCE) IN_DB=$(FINAL_DB) \
	  $(CORNER_LIBS) $(CORNER_SPEFS) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/handoff_sdc_slack.tcl > $(HANDOFF_CHECK)/sdc_slack_$$mode.log 2>&1 \
	    || status=1; \
	  grep -E "^(PASS|FAIL)  |SDC SLACK|$(SDC_SLACK_ERRORS)" $(HANDOFF_CHECK)/sdc_slack_$$mode.log || { echo "FAIL  no slack comparison for $$mode"; status=1; }; \
	done; \
	exit $$status

# Read one SDC in the STA on the hand-off netlist. Any warning fails but that of the unused spare flops.
SDC_READ_FILE ?= $(HANDOFF_SDC_DIR)/$(TOP)_func.sdc
SDC_READ_NETLIST ?= $(HANDOFF_NETLIST)
SDC_READ_LOG ?= $(HANDOFF_CHECK)/sdc_read_func.log

handoff-check-sdc-read:
	@mkdir -p $(dir $(SDC_READ_LOG))
	@status=0; \
	LIBS="$(LIBS_slow)" NETLIST=$(SDC_READ_NETLIST) TOP=$(TOP) SDC=$(SDC_READ_FILE) \
	sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/handoff_sdc_read.tcl > $(SDC_READ_LOG) 2>&1 || status=1; \
	if grep -iE "warning|error" $(SDC_READ_LOG) | grep -vxF "$(UNCLOCKED_SPARES_WARNING)"; then \
	  echo "FAIL  the STA warned on $(SDC_READ_FILE)"; status=1; \
	elif ! grep -q "Read the constraints" $(SDC_READ_LOG); then \
	  echo "FAIL  the STA did not finish reading $(SDC_READ_FILE)"; status=1; \
	else echo "PASS  the STA read $(SDC_READ_FILE) without a warning"; fi; \
	exit $$status

# A small channel with four spare flops, one of them used by the mapping table: its netlist with the three
# unused clock pins tied low must pass, and with the used flop's clock tied low as well, or with its SDC naming
# a missing pin, must fail
SDC_SPARES_NEGATIVE := build/ci/$(LEVEL)/sdc-spares-negative
SDC_SPARES_READ = $(MAKE) --no-print-directory handoff-check-sdc-read SPARE_MAP=$(SDC_SPARES_NEGATIVE)/spares.txt \
    MAP_TABLE=$(SDC_SPARES_NEGATIVE)/map.txt

.PHONY: handoff-check-sdc-read handoff-check-sdc-spares-negative
handoff-check-sdc-spares-negative: tests/cases/sdc_spare_flops.py scripts/handoff_sdc_read.tcl
	@rm -rf $(SDC_SPARES_NEGATIVE)
	python3 tests/cases/sdc_spare_flops.py $(SDC_SPARES_NEGATIVE)
	@status=0; \
	if $(SDC_SPARES_READ) SDC_READ_NETLIST=$(SDC_SPARES_NEGATIVE)/venc.v SDC_READ_FILE=$(SDC_SPARES_NEGATIVE)/venc.sdc \
	    SDC_READ_LOG=$(SDC_SPARES_NEGATIVE)/clean.log > $(SDC_SPARES_NEGATIVE)/clean.out 2>&1; then \
	  echo "PASS: the check accepted three unused spare flops ($$(grep -m1 'unclocked' $(SDC_SPARES_NEGATIVE)/clean.log))"; \
	else echo "FAIL: the check refused the three unused spare flops"; cat $(SDC_SPARES_NEGATIVE)/clean.out; status=1; fi; \
	if $(SDC_SPARES_READ) SDC_READ_NETLIST=$(SDC_SPARES_NEGATIVE)/venc_one_more.v SDC_READ_FILE=$(SDC_SPARES_NEGATIVE)/venc.sdc \
	    SDC_READ_LOG=$(SDC_SPARES_NEGATIVE)/one_more.log > $(SDC_SPARES_NEGATIVE)/one_more.out 2>&1; then \
	  echo "FAIL: the check passed four unclocked spare flops"; status=1; \
	elif grep -q "^Warning: There are 4 unclocked" $(SDC_SPARES_NEGATIVE)/one_more.out; then \
	  echo "PASS: the check refused four unclocked spare flops ($$(grep -m1 '^Warning' $(SDC_SPARES_NEGATIVE)/one_more.out))"; \
	else echo "FAIL: the check refused four unclocked spare flops for another reason"; cat $(SDC_SPARES_NEGATIVE)/one_more.out; status=1; fi; \
	if $(SDC_SPARES_READ) SDC_READ_NETLIST=$(SDC_SPARES_NEGATIVE)/venc.v SDC_READ_FILE=$(SDC_SPARES_NEGATIVE)/venc_missing_pin.sdc \
	    SDC_READ_LOG=$(SDC_SPARES_NEGATIVE)/missing_pin.log > $(SDC_SPARES_NEGATIVE)/missing_pin.out 2>&1; then \
	  echo "FAIL: the check passed an SDC that names a missing pin beside the spare flops' warning"; status=1; \
	elif grep -q "not found" $(SDC_SPARES_NEGATIVE)/missing_pin.out && ! grep -q "unclocked" $(SDC_SPARES_NEGATIVE)/missing_pin.out; then \
	  echo "PASS: the check refused a missing pin beside the spare flops' warning ($$(grep -m1 'not found' $(SDC_SPARES_NEGATIVE)/missing_pin.out))"; \
	else echo "FAIL: the check refused the missing pin for another reason"; cat $(SDC_SPARES_NEGATIVE)/missing_pin.out; status=1; fi; \
	exit $$status

$(HANDOFF_CHECK)/$(TOP)_top.v: $(HANDOFF_STAMP) scripts/handoff_top.py
	@mkdir -p $(HANDOFF_CHECK)
	python3 scripts/handoff_top.py $(HANDOFF)/$(TOP).lef $(TOP) $(TOP)_top $@

# Port slack of the flat layout in one mode at one corner, the stem naming both as in func_slow
$(HANDOFF_CHECK)/ports_flat_%.txt: $(HANDOFF_STAMP) scripts/handoff_ports.tcl
	@mkdir -p $(HANDOFF_CHECK)
	@echo "Port slack of the flat layout in mode $(call mode_of,$*) at the $(call corner_of,$*) corner"
	@VIEW=flat CORNER=$(call corner_of,$*) LIBS="$(LIBS_$(call corner_of,$*))" IN_DB=$(FINAL_DB) \
	SPEF=$(HANDOFF)/$(TOP)_$(call corner_of,$*).spef MODE_SDC=$(HANDOFF)/$(TOP)_$(call mode_of,$*).sdc \
	FREE_PORTS="$(FREE_PORTS_$(call mode_of,$*))" OUT=$@.tmp \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/handoff_ports.tcl > $(HANDOFF_CHECK)/ports_flat_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/ports_flat_$*.log; exit 1; }
	@mv $@.tmp $@

# Port slack of one timing view in the top, with the same constraints. The top may warn that an output has no
# arc, which the comparison judges from the view itself, and that the mode ties the freed ports of the view,
# whose arcs the comparison times with the ties taken off. Any other warning fails.
comma := ,
tied_ports = $(subst $(eval) ,$(comma) ,$(addprefix u_$(TOP)/,$(FREE_PORTS_$(1))))
$(HANDOFF_VIEWS_CHECK)/ports_%.txt: $(HANDOFF_CHECK)/$(TOP)_top.v $(HANDOFF_STAMP) scripts/handoff_ports.tcl
	@mkdir -p $(HANDOFF_VIEWS_CHECK)
	@echo "Port slack of $(HANDOFF_LIB_DIR)/$(TOP)_$*.lib in the top"
	@VIEW=views CORNER=$(call corner_of,$*) TECH_LEF=$(TECH_LEF) BLOCK_LEF=$(HANDOFF)/$(TOP).lef \
	BLOCK_LIB=$(HANDOFF_LIB_DIR)/$(TOP)_$*.lib TOP_NETLIST=$(HANDOFF_CHECK)/$(TOP)_top.v TOP=$(TOP)_top \
	MODE_SDC=$(HANDOFF)/$(TOP)_$(call mode_of,$*).sdc FREE_PORTS="$(FREE_PORTS_$(call mode_of,$*))" OUT=$@.tmp \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/handoff_ports.tcl > $(HANDOFF_VIEWS_CHECK)/ports_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_VIEWS_CHECK)/ports_$*.log; exit 1; }
	@if grep -E "WARNING|ERROR" $(HANDOFF_VIEWS_CHECK)/ports_$*.log | grep -vE "$(CURRENT_DESIGN_WARNING)|$(NO_ARC_WARNING)" \
	  | grep -vE "$(TIED_PORT_WARNING).*: $(call tied_ports,$(call mode_of,$*))\.$$"; then \
	  echo "FAIL  the top warned on $(HANDOFF_LIB_DIR)/$(TOP)_$*.lib"; exit 1; fi
	@mv $@.tmp $@

# Every port's slack in the top within the tolerances of the flat layout's, in each mode at each corner, and
# clock-to-output falling from the slow to the typical to the fast view of each mode
handoff-check-timing: $(foreach run,$(HANDOFF_CHECK_RUNS),$(HANDOFF_CHECK)/ports_flat_$(run).txt $(HANDOFF_VIEWS_CHECK)/ports_$(run).txt)
	@status=0; \
	$(foreach run,$(HANDOFF_CHECK_RUNS),python3 scripts/handoff_compare_ports.py --run $(run) \
	  --flat $(HANDOFF_CHECK)/ports_flat_$(run).txt --model $(HANDOFF_VIEWS_CHECK)/ports_$(run).txt \
	  --view $(HANDOFF_LIB_DIR)/$(TOP)_$(run).lib --bare $(BARE_OUTPUTS_$(call mode_of,$(run))) \
	  --timed $(TIMED_PORTS_$(call mode_of,$(run))) \
	  --optimistic $(PORT_TOLERANCE_OPTIMISTIC) --pessimistic $(PORT_TOLERANCE_PESSIMISTIC) \
	  --table $(HANDOFF_VIEWS_CHECK)/slack_$(run).txt || status=1;) \
	$(foreach mode,$(MODES),echo "Clock-to-output of mode $(mode)"; python3 scripts/handoff_clock_to_output.py \
	  $(foreach corner,slow typical fast,$(HANDOFF_LIB_DIR)/$(TOP)_$(mode)_$(corner).lib) || status=1;) \
	exit $$status

# Each corner's parasitics against sign-off's extraction of the same corner, over the nets above 10 fF
HANDOFF_SPEF_DIR ?= $(HANDOFF)
SPEF_TABLES ?= $(HANDOFF_CHECK)/spef
SPEF_THRESHOLD_FF := 10
SPEF_TOLERANCE := 0.01
SPEF_CHECK_CORNERS ?= $(VIEW_CORNERS)

handoff-check-spef: $(HANDOFF_STAMP)
	@mkdir -p $(SPEF_TABLES)
	@$(if $(strip $(SPEF_CHECK_CORNERS)),,echo "FAIL  no corner to compare"; exit 1;) status=0; \
	$(foreach corner,$(SPEF_CHECK_CORNERS),python3 scripts/spef_compare.py \
	  $(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef $(HANDOFF_SPEF_DIR)/$(TOP)_$(corner).spef \
	  --threshold-ff $(SPEF_THRESHOLD_FF) --tolerance $(SPEF_TOLERANCE) --label $(corner) \
	  --table $(SPEF_TABLES)/$(corner).txt || status=1;) \
	exit $$status

# A copy of the typical parasitics with one net 2% larger must fail: the last read enable of the window, which has
# eight SRAMs or four
SPEF_NEGATIVE_NET := u_window.ws_ren[$(if $(RTL_DEFINES),3,7)]

handoff-check-spef-negative: $(HANDOFF_STAMP)
	@mkdir -p $(HANDOFF_NEGATIVE)/spef
	python3 tests/cases/spef_net_scaled.py $(HANDOFF)/$(TOP)_typical.spef "$(SPEF_NEGATIVE_NET)" 1.02 \
	  $(HANDOFF_NEGATIVE)/spef/$(TOP)_typical.spef
	@if $(MAKE) --no-print-directory handoff-check-spef HANDOFF_SPEF_DIR=$(HANDOFF_NEGATIVE)/spef \
	    SPEF_CHECK_CORNERS=typical SPEF_TABLES=$(HANDOFF_NEGATIVE)/spef; then \
	  echo "FAIL: the check passed parasitics with $(SPEF_NEGATIVE_NET) 2% larger"; exit 1; \
	else echo "PASS: the check refused parasitics with $(SPEF_NEGATIVE_NET) 2% larger"; fi

# Port slack of each interface against its budget, counted from the mean register arrival as specified. The
# stem is the mode and the corner, as in func_slow.
$(HANDOFF_CHECK)/ports_budget_%.txt: $(HANDOFF_STAMP) scripts/handoff_ports.tcl
	@mkdir -p $(HANDOFF_CHECK)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	VIEW=flat BUDGET_FROM=register CORNER=$$corner LIBS="$(LIBS_$(word 2,$(subst _, ,$*)))" IN_DB=$(FINAL_DB) \
	SPEF=$(HANDOFF)/$(TOP)_$$corner.spef MODE_SDC=$(HANDOFF)/$(TOP)_$$mode.sdc OUT=$@.tmp \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/handoff_ports.tcl > $(HANDOFF_CHECK)/ports_budget_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/ports_budget_$*.log; exit 1; }
	@mv $@.tmp $@

INTERFACE_SLACK := $(foreach run,func_slow func_fast shift_slow shift_fast,$(HANDOFF_CHECK)/ports_budget_$(run).txt)

.PHONY: handoff-interface-slack
handoff-interface-slack: $(INTERFACE_SLACK) scripts/handoff_interface_slack.py
	python3 scripts/handoff_interface_slack.py $(INTERFACE_SLACK)

# A func view with one setup arc removed, a shift view without the clock-to-output arcs of one scan_out, a bist
# view with the setup arc of bist_start 11 ps later, a shift view 6 ps optimistic at the setup of scan_in[3],
# an SDC naming a missing pin, a netlist without one tie cell and parasitics with one net scaled must each fail.
# The same shift view 8 ps pessimistic must pass.
HANDOFF_NEGATIVE := $(HANDOFF_CHECK)/negative
NEGATIVE_TIMING = $(MAKE) --no-print-directory handoff-check-timing HANDOFF_LIB_DIR=$(HANDOFF_NEGATIVE)/lib
MOVED_SLACK = python3 tests/cases/handoff_slack_moved.py $(HANDOFF)/$(TOP)_shift_slow.lib "scan_in[3]" setup \
  --flat $(HANDOFF_CHECK)/ports_flat_shift_slow.txt --model $(HANDOFF_VIEWS_CHECK)/ports_shift_slow.txt \
  --out $(HANDOFF_NEGATIVE)/lib/$(TOP)_shift_slow.lib

handoff-check-negative: $(HANDOFF_STAMP) $(HANDOFF_CHECK)/ports_flat_shift_slow.txt $(HANDOFF_VIEWS_CHECK)/ports_shift_slow.txt
	@rm -rf $(HANDOFF_NEGATIVE) && mkdir -p $(HANDOFF_NEGATIVE)/lib $(HANDOFF_NEGATIVE)/sdc
	@cp $(HANDOFF)/$(TOP)_*.lib $(HANDOFF_NEGATIVE)/lib/
	python3 tests/cases/handoff_arc_removed.py $(HANDOFF)/$(TOP)_func_slow.lib "pix_tdata[3]" setup_rising $(HANDOFF_NEGATIVE)/lib/$(TOP)_func_slow.lib
	@if $(NEGATIVE_TIMING) HANDOFF_VIEWS_CHECK=$(HANDOFF_NEGATIVE)/func HANDOFF_CHECK_RUNS=func_slow; then \
	  echo "FAIL: the check passed a func view without the setup arc of pix_tdata[3]"; exit 1; \
	else echo "PASS: the check refused a func view without the setup arc of pix_tdata[3]"; fi
	@cp $(HANDOFF)/$(TOP)_func_slow.lib $(HANDOFF_NEGATIVE)/lib/
	python3 tests/cases/handoff_arc_removed.py $(HANDOFF)/$(TOP)_shift_slow.lib "scan_out[3]" rising_edge $(HANDOFF_NEGATIVE)/lib/$(TOP)_shift_slow.lib
	@if $(NEGATIVE_TIMING) HANDOFF_VIEWS_CHECK=$(HANDOFF_NEGATIVE)/shift HANDOFF_CHECK_RUNS=shift_slow; then \
	  echo "FAIL: the check passed a shift view without the clock-to-output arcs of scan_out[3]"; exit 1; \
	else echo "PASS: the check refused a shift view without the clock-to-output arcs of scan_out[3]"; fi
	@cp $(HANDOFF)/$(TOP)_shift_slow.lib $(HANDOFF_NEGATIVE)/lib/
	python3 tests/cases/handoff_arc_shifted.py $(HANDOFF)/$(TOP)_bist_fast.lib bist_start setup_rising 0.011 $(HANDOFF_NEGATIVE)/lib/$(TOP)_bist_fast.lib
	@if $(NEGATIVE_TIMING) HANDOFF_VIEWS_CHECK=$(HANDOFF_NEGATIVE)/bist HANDOFF_CHECK_RUNS=bist_fast; then \
	  echo "FAIL: the check passed a bist view with the setup arc of bist_start 11 ps later"; exit 1; \
	else echo "PASS: the check refused a bist view with the setup arc of bist_start 11 ps later"; fi
	@cp $(HANDOFF)/$(TOP)_bist_fast.lib $(HANDOFF_NEGATIVE)/lib/
	$(MOVED_SLACK) 0.006
	@if $(NEGATIVE_TIMING) HANDOFF_VIEWS_CHECK=$(HANDOFF_NEGATIVE)/optimistic HANDOFF_CHECK_RUNS=shift_slow; then \
	  echo "FAIL: the check passed a shift view 6 ps optimistic at the setup of scan_in[3]"; exit 1; \
	else echo "PASS: the check refused a shift view 6 ps optimistic at the setup of scan_in[3]"; fi
	$(MOVED_SLACK) -0.008
	@if $(NEGATIVE_TIMING) HANDOFF_VIEWS_CHECK=$(HANDOFF_NEGATIVE)/pessimistic HANDOFF_CHECK_RUNS=shift_slow; then \
	  echo "PASS: the check accepted a shift view 8 ps pessimistic at the setup of scan_in[3]"; \
	else echo "FAIL: the check refused a shift view 8 ps pessimistic at the setup of scan_in[3]"; exit 1; fi
	@cp $(HANDOFF)/$(TOP)_shift_slow.lib $(HANDOFF_NEGATIVE)/lib/
	@cp $(HANDOFF)/$(TOP)_*.sdc $(HANDOFF_NEGATIVE)/sdc/
	python3 tests/cases/handoff_pin_renamed.py $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF_NEGATIVE)/sdc/$(TOP)_func.sdc
	@if $(MAKE) --no-print-directory handoff-check-sdc HANDOFF_SDC_DIR=$(HANDOFF_NEGATIVE)/sdc MODES=func; then \
	  echo "FAIL: the check passed an SDC that names a missing pin"; exit 1; \
	else echo "PASS: the check refused an SDC that names a missing pin"; fi
	python3 tests/cases/handoff_instance_removed.py $(HANDOFF)/$(TOP).v sg13g2_tiehi $(HANDOFF_NEGATIVE)/$(TOP).v
	@if $(MAKE) --no-print-directory handoff-check-netlist HANDOFF_NETLIST=$(HANDOFF_NEGATIVE)/$(TOP).v; then \
	  echo "FAIL: the check passed a netlist without one tie cell"; exit 1; \
	else echo "PASS: the check refused a netlist without one tie cell"; fi
	@$(MAKE) --no-print-directory handoff-check-spef-negative

# The kit's antenna deck made stricter at run time, so that a diode counts for a gate only where the layers up
# to the one checked already join them: a net that only a higher metal joins to its diode then shows. The copy is
# written into the build folder and never kept.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_WORK := $(FINAL_WORK)/antenna_strict
.PHONY: antenna-strict

antenna-strict: $(FINAL_STAMP)
	@mkdir -p $(ANTENNA_WORK)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_WORK)/strict.drc
	@test $$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_WORK)/strict.drc | grep -c '^>') -eq 4 \
	  || { echo "FAIL: the strict copy of the antenna deck did not take its four changes"; exit 1; }
	klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(abspath $(FINAL))/$(TOP).gds -rd topcell=$(TOP) \
	  -rd report=$(ANTENNA_WORK)/antenna.lyrdb > $(ANTENNA_WORK)/strict.log 2>&1 \
	  || { tail -20 $(ANTENNA_WORK)/strict.log; exit 1; }
	python3 scripts/antenna_markers.py $(ANTENNA_WORK)/antenna.lyrdb --label "strict antenna deck, $(LEVEL)"

# A report with one marker and a report with no rule must each fail the marker check
antenna-strict-negative:
	@mkdir -p $(ANTENNA_WORK)-negative
	python3 tests/cases/antenna_report_planted.py $(ANTENNA_WORK)-negative/marker.lyrdb $(ANTENNA_WORK)-negative/empty.lyrdb
	@for case in marker empty; do \
	  if python3 scripts/antenna_markers.py $(ANTENNA_WORK)-negative/$$case.lyrdb; then \
	    echo "FAIL: the check passed the $$case report"; exit 1; \
	  else echo "PASS: the check refused the $$case report"; fi; \
	done

.PHONY: antenna-strict-negative

# Standard-cell area of the level's final layout by kind and by unit, written to runs/area/. The parts must add up
# to sign-off's cell_area_um2 within AREA_TOLERANCE um2, as the exact sum of the cells' LEF areas. AREA_BUILD
# reads the layout, the synthesized netlist it was made from, the map of its spares and sign-off's report from
# another build folder of the grade, such as a release's.
AREA_BUILD ?= build
AREA_TOLERANCE := 0.01
area_input = $(patsubst build%,$(AREA_BUILD)%,$(patsubst $(CURDIR)/build%,build%,$(1)))
AREA_BREAKDOWN_DEF := $(call area_input,$(FINAL)/venc.def)
AREA_INPUTS = --lefs $(LEFS) --synthesized $(call area_input,$(NETLIST)) \
    $(if $(SPARE_MAP),--spares $(call area_input,$(SPARE_MAP))) --signoff $(call area_input,$(SIGNOFF_OUT)/report.json) \
    --flow-config flow/config.mk $(GRADE_CONFIG) --level $(LEVEL) --tolerance $(AREA_TOLERANCE)
AREA_TABLE := runs/area/$(LEVEL).rst
AREA_COMMAND = make area-breakdown GRADE=$(GRADE)$(if $(filter-out build,$(AREA_BUILD)), AREA_BUILD=$(AREA_BUILD))
.PHONY: area-breakdown area-breakdown-negative

area-breakdown: scripts/area_breakdown.py
	@mkdir -p $(dir $(AREA_TABLE))
	python3 scripts/area_breakdown.py --def $(AREA_BREAKDOWN_DEF) $(AREA_INPUTS) --command "$(AREA_COMMAND)" --out $(AREA_TABLE)

# A copy of the layout without its hold buffers must fail the sum
AREA_NEGATIVE := build/area-negative/$(LEVEL)

area-breakdown-negative: scripts/area_breakdown.py tests/cases/def_cells_dropped.py
	@mkdir -p $(AREA_NEGATIVE)
	python3 tests/cases/def_cells_dropped.py $(AREA_BREAKDOWN_DEF) '^hold[0-9]+$$' $(AREA_NEGATIVE)/venc.def
	@if python3 scripts/area_breakdown.py --def $(AREA_NEGATIVE)/venc.def $(AREA_INPUTS) \
	    --out $(AREA_NEGATIVE)/table.rst > $(AREA_NEGATIVE)/breakdown.log 2>&1; then \
	  echo "FAIL: the breakdown passed a layout without its hold buffers"; exit 1; \
	elif grep -q "^FAIL  the parts add up" $(AREA_NEGATIVE)/breakdown.log; then \
	  grep "^Parts add up\|^FAIL" $(AREA_NEGATIVE)/breakdown.log; \
	  echo "PASS: the breakdown refused a layout without its hold buffers"; \
	else tail -5 $(AREA_NEGATIVE)/breakdown.log; \
	  echo "FAIL: the breakdown did not refuse the layout for its sum"; exit 1; fi

# The abstracts of both grades of a product must be interchangeable: outline, pins and taps alike
ABSTRACT_GRADES_p50 := p50 p60
ABSTRACT_GRADES_p60 := p50 p60
ABSTRACT_GRADES_w4 := w4 w4_p60
ABSTRACT_GRADES_w4_p60 := w4 w4_p60
GRADE_ABSTRACTS := $(foreach grade,$(ABSTRACT_GRADES_$(GRADE)),$(GRADE_BUILD_$(grade))/handoff/$(TOP).lef)
.PHONY: handoff-check-grades handoff-check-grades-negative

handoff-check-grades:
	python3 scripts/compare_abstracts.py $(GRADE_ABSTRACTS)

# A copy of the second abstract with one tap moved 10 um must fail
handoff-check-grades-negative:
	@mkdir -p build/handoff-grades-negative
	python3 tests/cases/lef_tap_moved.py $(word 2,$(GRADE_ABSTRACTS)) build/handoff-grades-negative/$(TOP).lef
	@if python3 scripts/compare_abstracts.py $(word 1,$(GRADE_ABSTRACTS)) build/handoff-grades-negative/$(TOP).lef; then \
	  echo "FAIL: the comparison passed an abstract with a tap moved"; exit 1; \
	else echo "PASS: the comparison refused an abstract with a tap moved"; fi

# Continuous integration: the release table's commits first, since the checks against earlier releases read their
# sources from history, then one job for each grade, side by side, each running its own steps in turn. Each job
# runs with 4 threads, so that four jobs together keep to the machine's 15 cores. The output of each grade goes to
# build/ci/GRADE.log.
CI_FIRST := release-check release-check-negative
CI_STEPS_p50 := ci-function port-trace port-trace-negative equiv-release14 late-mutants virus-activity \
    virus-activity-negative gating-check gating-check-negative place equiv ci-early check-floorplan \
    check-floorplan-negative check-floorplan-stacked-negative handoff-check-sdc-spares-negative bist-check \
    bist-check-negative
CI_STEPS_p60 := ci-function gating-check place equiv ci-early check-floorplan
CI_STEPS_w4 := ci-function bank-plan bank-plan-negative virus-activity virus-activity-negative gating-check \
    gating-check-negative bist-check bist-check-negative place equiv equiv-defines-negative ci-early check-floorplan \
    check-floorplan-w4-negative \
    port-trace-base port-trace-w4 port-trace-w4-negative
CI_STEPS_w4_p60 := ci-function place equiv
CI_GRADES ?= p50 p60 w4 w4_p60
CI_CORES_p50 := 4
CI_CORES_p60 := 4
CI_CORES_w4 := 4
CI_CORES_w4_p60 := 4
CI_STEP_COUNT := $(words $(CI_FIRST) $(foreach grade,$(CI_GRADES),$(CI_STEPS_$(grade))))

# As with the releases, the recipe names make through a variable of its own, so that make -n ci only prints it
CI_MAKE ?= $(MAKE)

.PHONY: ci ci-function ci-design ci-early
ci:
	@MAKE="$(CI_MAKE)" CI_LOGS=build/ci CI_FIRST="p50=$(CI_FIRST)" CI_FIRST_CORES=$(CI_CORES_p50) \
	CI_STEP_COUNT=$(CI_STEP_COUNT) $(foreach grade,$(CI_GRADES),CI_CORES_$(grade)=$(CI_CORES_$(grade))) \
	scripts/ci.sh $(foreach grade,$(CI_GRADES),"$(grade)=$(CI_STEPS_$(grade))")

ci-function:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI_OUT)/function

# The sources and the bench's runs alone
ci-design:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_OUT)/design

ci-early: $(PLACED_DEF)
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF) -j $(NUM_CORES) --out $(CI_OUT)/early

clean:
	rm -rf $(BUILD)

# Releases rebuilt from their own commits. make release RELEASE=1.4 GRADE=p50 makes a work tree of the release's
# commit in build/release/1.4-p50/src with its own build folder beside it, runs that commit's sign-off with the
# release bars, and compares the keys of the results with the release table.
RELEASES ?= runs/releases.tsv
RELEASE ?=
RELEASE_DIR := build/release/$(RELEASE)-$(GRADE)
RELEASE_TREE := $(RELEASE_DIR)/src
RELEASE_KEYS_BUILD ?= $(RELEASE_DIR)/build
RELEASE_GRADE_ARGS_p50 :=
RELEASE_GRADE_ARGS_p60 := GRADE=p60
RELEASE_GRADE_ARGS_w4 := GRADE=w4
RELEASE_GRADE_ARGS_w4_p60 := GRADE=w4_p60
RELEASE_CHECK_DIR := build/release-check
RELEASE_UNSET = $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),-u $(name)))

.PHONY: release release-keys release-check release-check-negative

# The release's own make runs without this make's variables, exports and jobs, as from a fresh shell. An earlier
# tree of the same release and grade is removed first, so that every stage is built again. The recipe calls make
# through RELEASE_MAKE, because a line that names MAKE runs even under make -n, and without this make's flags the
# whole build would start.
RELEASE_MAKE ?= $(MAKE)

release:
	@test -n "$(RELEASE)" || { echo "FAIL: name a release, as in RELEASE=1.4"; exit 1; }
	@commit=$$(python3 scripts/release_keys.py commit $(RELEASES) $(RELEASE) $(GRADE)) || { echo "$$commit"; exit 1; }; \
	if [ -e $(RELEASE_TREE) ]; then git worktree remove --force $(RELEASE_TREE) || exit 1; fi; \
	git worktree prune && rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)/build $(RELEASE_DIR)/home || exit 1; \
	git worktree add --detach $(RELEASE_TREE) $$commit || exit 1; \
	ln -s ../build $(RELEASE_TREE)/build; \
	echo "Release $(RELEASE) $(GRADE): commit $$commit in $(RELEASE_TREE), build $(RELEASE_DIR)/build"; \
	echo "Lock in the work tree: $$(cd $(RELEASE_TREE) && signoff lock 2>&1 | tail -1)"; \
	echo "Sign-off started $$(date '+%Y-%m-%d %H:%M:%S'), log in $(RELEASE_DIR)/signoff.log"; \
	start=$$(date +%s); \
	(cd $(RELEASE_TREE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u OPENROAD_EXE $(RELEASE_UNSET) \
	  HOME=$(abspath $(RELEASE_DIR))/home $(RELEASE_MAKE) signoff SIGNOFF_ARGS=--release $(RELEASE_GRADE_ARGS_$(GRADE))) \
	  > $(RELEASE_DIR)/signoff.log 2>&1; \
	status=$$?; \
	echo "Sign-off ended $$(date '+%Y-%m-%d %H:%M:%S') with status $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)|^(PASS|FAIL|N/A) +lock " $(RELEASE_DIR)/signoff.log; \
	python3 scripts/release_keys.py compare $(RELEASES) $(RELEASE) $(GRADE) $(RELEASE_KEYS_BUILD) || status=1; \
	test $$status -eq 0

release-keys:
	python3 scripts/release_keys.py compare $(RELEASES) $(RELEASE) $(GRADE) $(RELEASE_KEYS_BUILD)

# Every commit of the table must be in the clone and an ancestor of HEAD. A shallow clone fetches its history
# first, and fails if a commit is still out of reach.
release-check:
	@python3 scripts/release_keys.py check $(RELEASES)
	@if [ "$$(git rev-parse --is-shallow-repository)" != false ]; then \
	  echo "The clone is shallow, fetching its history"; git fetch --unshallow || true; fi; \
	commits=$$(python3 scripts/release_keys.py commits $(RELEASES)) || exit 1; \
	total=0; missing=0; \
	for commit in $$commits; do \
	  total=$$((total + 1)); \
	  if git cat-file -e "$$commit^{commit}" 2>/dev/null && git merge-base --is-ancestor $$commit HEAD; then \
	    echo "PASS  $$commit $$(git log -1 --format=%cs $$commit)"; \
	  else echo "FAIL  $$commit is not reachable from HEAD in this clone"; missing=$$((missing + 1)); fi; \
	done; \
	test $$total -gt 0 || { echo "FAIL: the table names no commit"; exit 1; }; \
	echo "release-check: $$((total - missing)) of $$total commits reachable"; \
	test $$missing -eq 0

# The key comparison and the commit check on fixtures: a table that matches its files passes, and so does a GDS
# with other dates; a planted key, a missing or cut file, a changed shape, a malformed row and a commit that no
# clone holds must each be refused.
RELEASE_FIXTURE_CASES := none:pass dates:pass key:DIFFERS missing:MISSING shape:DIFFERS truncated:UNREAD row:TABLE

release-check-negative:
	@failed=0; \
	for case in $(RELEASE_FIXTURE_CASES); do \
	  plant=$${case%%:*}; expect=$${case#*:}; out=$(RELEASE_CHECK_DIR)/$$plant; \
	  python3 scripts/release_keys_fixture.py $$out --plant $$plant > /dev/null || { failed=$$((failed + 1)); continue; }; \
	  python3 scripts/release_keys.py compare $$out/releases.tsv 0.1 p50 $$out/build > $$out/compare.log 2>&1; \
	  status=$$?; \
	  if [ $$expect = pass ]; then \
	    if [ $$status -eq 0 ]; then echo "PASS: the comparison accepted the fixture ($$plant)"; \
	    else echo "FAIL: the comparison refused the good fixture ($$plant)"; cat $$out/compare.log; failed=$$((failed + 1)); fi; \
	  elif [ $$status -ne 0 ] && grep -q "^$$expect" $$out/compare.log; then \
	    echo "PASS: the comparison refused the fixture ($$plant): $$(grep -m1 "^$$expect" $$out/compare.log)"; \
	  else echo "FAIL: the comparison did not refuse the fixture ($$plant) with $$expect"; cat $$out/compare.log; \
	    failed=$$((failed + 1)); fi; \
	done; \
	out=$(RELEASE_CHECK_DIR)/key; \
	if $(MAKE) --no-print-directory release-keys RELEASES=$$out/releases.tsv RELEASE=0.1 GRADE=p50 \
	  RELEASE_KEYS_BUILD=$$out/build > $$out/make.log 2>&1; then \
	  echo "FAIL: make release-keys passed a planted key"; failed=$$((failed + 1)); \
	else echo "PASS: make release-keys refused a planted key"; fi; \
	out=$(RELEASE_CHECK_DIR)/commit; \
	python3 scripts/release_keys_fixture.py $$out --plant commit --table $(RELEASES) > /dev/null || failed=$$((failed + 1)); \
	if $(MAKE) --no-print-directory release-check RELEASES=$$out/releases.tsv > $$out/check.log 2>&1; then \
	  echo "FAIL: make release-check passed a commit that the clone lacks"; failed=$$((failed + 1)); \
	else echo "PASS: make release-check refused $$(grep -m1 '^FAIL' $$out/check.log)"; fi; \
	echo "release-check-negative: $$failed failed"; \
	test $$failed -eq 0


# Checks of the merged sources against release 1.4
include tools/sources.mk

SOURCE_CHECKS := build/sources/$(GRADE)
SOURCE_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SOURCE_SRAM_MODELS := $(foreach m,RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
    $(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(m).v)
SOURCE_JOBS ?= 3
SOURCE_SIM_ENV = CELL_MODELS="$(SOURCE_MODELS)" SRAM_MODELS="$(SOURCE_SRAM_MODELS)" SIM_EXE=$(SIM_EXE) THREADS=1

# Release 1.4's RTL: the RTL of its commit with the patches of releases 1.3 and 1.4, taken from git history
RELEASE14_COMMIT := a15a7f0
RELEASE14_PATCHES := eco/fifo_full_rtl.patch eco/input_held_rtl.patch
RELEASE14_SOURCES := build/sources/release-1.4
RELEASE14_RTL = $(sort $(wildcard $(RELEASE14_SOURCES)/rtl/*.v))

$(RELEASE14_SOURCES)/done:
	@rm -rf $(RELEASE14_SOURCES) && mkdir -p $(RELEASE14_SOURCES)
	git archive $(RELEASE14_COMMIT) rtl eco | tar -x -C $(RELEASE14_SOURCES)
	@for patch in $(RELEASE14_PATCHES); do \
	  (cd $(RELEASE14_SOURCES) && patch -p1 --no-backup-if-mismatch --forward < $$patch) || exit 1; \
	done
	@touch $@

.PHONY: release14-sources
release14-sources: $(RELEASE14_SOURCES)/done

# The merged RTL before the area recovery, which the equivalence check compares with release 1.4's
MERGED_COMMIT := a10fee5
MERGED_SOURCES := build/sources/merged

$(MERGED_SOURCES)/done:
	@rm -rf $(MERGED_SOURCES) && mkdir -p $(MERGED_SOURCES)
	git archive $(MERGED_COMMIT) rtl | tar -x -C $(MERGED_SOURCES)
	@touch $@

# The bench's runs, as the level's design description lists them
SOURCE_DESIGN_p50 := design_venc2.json
SOURCE_DESIGN_p60 := design_venc2_p60.json
SOURCE_DESIGN_w4 := design_venc2_w4.json
SOURCE_DESIGN_w4_p60 := design_venc2_w4_p60.json
SOURCE_RUNS := $(SOURCE_CHECKS)/runs.txt

$(SOURCE_RUNS): $(SOURCE_DESIGN_$(GRADE))
	@mkdir -p $(dir $@)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

# Bench runs that the changes since release 2.0 leave alone, in which rtl/ must still equal the released RTL in
# every cycle. The other runs differ on purpose, and the released RTL fails the bench in four of them. A transfer
# taken at the first or second hclk edge after hresetn rises is now served, where the released RTL answers it
# without wait states and loses it: test=ahb and test=reset check this, and the reset of both domains before
# +then=rate and after test mode in test=testmode is followed by a read of ID at such an edge. test=bist sets
# bist_mode in a running frame, where the released turnaround check fires, and test=fifo_full,then=input_held
# expects INPUT_HELD to stay clear while a new frame's first beat waits untaken.
RELEASED_RUNS := +test=smoke +test=sustained +test=virus +test=backpressure +test=rate +test=corners

# Port and boundary trace of those runs on release 1.4's RTL and on rtl/, equal in every cycle. The area recovery
# moves the rate controller's scale handshake, a unit boundary, so rtl/ is compared at the ports alone;
# PORT_TRACE_ARGS= compares the boundaries too, as for the merged RTL.
PORT_TRACE := $(SOURCE_CHECKS)/port_trace
PORT_TRACE_RUNS := $(PORT_TRACE)/runs.txt
PORT_TRACE_ARGS ?= --ports-only
PORT_TRACE_ENV = $(SOURCE_SIM_ENV) BENCH_RUN_CMD=$(TRACE_BENCH_CMD) TRACE=tests/port_trace.sv TB=$(BENCH) \
    PERIOD=$(CLK_PERIOD) JOBS=$(SOURCE_JOBS)

.PHONY: port-trace port-trace-negative
port-trace: $(RELEASE14_SOURCES)/done $(SOURCE_DESIGN_$(GRADE)) $(RTL) $(BENCH) tests/port_trace.sv
	@rm -rf $(PORT_TRACE) && mkdir -p $(PORT_TRACE)
	python3 scripts/design_sources.py $(SOURCE_DESIGN_$(GRADE)) runs $(addprefix --only=,$(RELEASED_RUNS)) \
	  > $(PORT_TRACE_RUNS)
	-@$(PORT_TRACE_ENV) scripts/port_trace.sh $(PORT_TRACE)/release-1.4 $(PORT_TRACE_RUNS) $(RELEASE14_RTL)
	-@$(PORT_TRACE_ENV) scripts/port_trace.sh $(PORT_TRACE)/rtl $(PORT_TRACE_RUNS) $(RTL)
	python3 scripts/port_trace_compare.py $(PORT_TRACE)/release-1.4 $(PORT_TRACE)/rtl --runs $(PORT_TRACE_RUNS) \
	  $(PORT_TRACE_ARGS)

# Copies of the traces of rtl/ with a port changed in one cycle, the last cycle cut and one run's trace lost must
# each be refused for that fault, compared as port-trace compares. A boundary is not planted, since rtl/ is
# compared with release 1.4 at the ports alone.
PORT_TRACE_CASES ?= port_bit last_cycle_cut trace_lost

port-trace-negative: tests/cases/port_trace_changed.py scripts/port_trace_planted.sh
	@test -d $(PORT_TRACE)/rtl || { echo "FAIL: run make port-trace first"; exit 1; }
	@rm -rf $(PORT_TRACE)-negative
	scripts/port_trace_planted.sh $(PORT_TRACE)/release-1.4 $(PORT_TRACE)/rtl $(PORT_TRACE)-negative \
	  "$(PORT_TRACE_CASES)" $(PORT_TRACE_ARGS)

# Release 2.0's RTL and design description, taken from git history
RELEASE20_COMMIT := 6b0679a
RELEASE20_SOURCES := build/sources/release-2.0
RELEASE20_DESIGN := $(RELEASE20_SOURCES)/design_venc2.json

$(RELEASE20_SOURCES)/done:
	@rm -rf $(RELEASE20_SOURCES) && mkdir -p $(RELEASE20_SOURCES)
	git archive $(RELEASE20_COMMIT) rtl design_venc2.json | tar -x -C $(RELEASE20_SOURCES)
	@touch $@

# Port and boundary traces of bench runs at both grades' periods, each level built as its design description says
# (files, macros, defines). The four-SRAM derivative must equal the base configuration of the same checkout in
# every cycle at the ports and at every unit boundary but the window's SRAM side, which the trace leaves out.
# The window's read data count where wrd_valid is high, since in other cycles they show the SRAMs' held output
# through the read multiplexer, whose lanes follow the bank plan. The datapath's contents are not specified while
# the memory BIST holds the channel, because the window drops reads under bist_hold. The boundaries are therefore
# left out from the first cycle with bist_hold high to the last cycle of the next core_rst. The packer's word and
# the FIFO's write data have no reset, so they stay left out until the next word is packed and written. The ports
# count in every cycle. The BIST run is compared up to the synchronized bist_start of the run that raises
# bist_done, which must rise exactly W4_BIST_DELAY cycles later with the same bist_fail. That run first sets
# bist_mode in a running frame without bist_start, and the span of this hold ends with the core reset after it.
# The base configuration must equal release 2.0's RTL in every cycle of the runs in RELEASED_RUNS.
LEVEL_TRACES := build/sources/level-trace
BASE_TRACES := $(LEVEL_TRACES)/base
W4_TRACES := $(LEVEL_TRACES)/w4
RELEASE20_TRACES := $(LEVEL_TRACES)/release-2.0
TRACE_PERIODS := $(CLK_PERIOD_p50) $(CLK_PERIOD_p60)
TRACE_JOBS ?= 4
BOUNDARY_TRACE := tests/boundary_trace.sv
W4_DESIGN ?= design_venc2_w4.json
W4_ROOT ?= .
BASE_DESIGN := design_venc2.json
W4_BIST_RUN := +test=bist
W4_BIST_DELAY := 10240
W4_HOLD_ARGS := --hold-span bist_hold=core_rst --stale word_data=word_valid --stale fifo_data=fifo_write
W4_COMPARE_ARGS := --qualify read_data=read_valid $(W4_HOLD_ARGS) --bist-run "$(W4_BIST_RUN)" \
    --bist-delay $(W4_BIST_DELAY)

# The grade's own defines are cleared, so that each level takes only those of its design description and the
# traces are the same whatever GRADE is given
LEVEL_TRACE_ENV = CELL_MODELS="$(SOURCE_MODELS)" SRAM_MODEL_DIR=$(SRAM_DIR)/verilog \
    SRAM_CORE_MODELS="$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" SIM_EXE=$(SIM_EXE) THREADS=1 \
    BENCH_RUN_CMD=$(TRACE_BENCH_CMD) TRACE=$(BOUNDARY_TRACE) TB=$(BENCH) JOBS=$(TRACE_JOBS) RTL_DEFINES=
LEVEL_TRACE_SCRIPTS := scripts/design_trace.sh scripts/design_sources.py scripts/port_trace.sh $(BOUNDARY_TRACE) \
    $(BENCH)

# Trace a design description at both periods: $(call trace_level,OUT,DESIGN,ROOT[,RUNS_DESIGN[,RUNS]]).
# RUNS_DESIGN gives the bench runs when they are not DESIGN's own, and RUNS picks some of them.
define trace_level
	@rm -rf $(1) && mkdir -p $(1)
	python3 scripts/design_sources.py $(if $(4),$(4),$(2)) runs $(addprefix --only=,$(5)) > $(1)/runs.txt
	@for period in $(TRACE_PERIODS); do \
	  $(LEVEL_TRACE_ENV) PERIOD=$$period scripts/design_trace.sh $(1)/$$period $(2) $(3) $(1)/runs.txt || true; \
	done
endef

# Compare a level's traces with a reference at both periods:
# $(call trace_compare,REFERENCE,OUT,RUNS_FILE,LABEL,OPTIONS)
define trace_compare
	@status=0; \
	for period in $(TRACE_PERIODS); do \
	  echo "== $$period ns"; \
	  python3 scripts/port_trace_compare.py $(1)/$$period $(2)/$$period --runs $(3) \
	    --label "$(4) at $$period ns" $(5) > $(2)/compare-$$period.log; \
	  result=$$?; cat $(2)/compare-$$period.log; \
	  test $$result -eq 0 || status=1; \
	done; \
	exit $$status
endef

# Release 2.0's RTL runs today's bench, which chains the rate_edge case after the framing run
$(RELEASE20_TRACES)/done: $(RELEASE20_SOURCES)/done $(LEVEL_TRACE_SCRIPTS) $(BASE_DESIGN)
	$(call trace_level,$(dir $@),$(RELEASE20_DESIGN),$(RELEASE20_SOURCES),$(BASE_DESIGN),$(RELEASED_RUNS))
	@test -z "$$(grep -l FAIL $(dir $@)*/*/verdict)" || { echo "FAIL: a bench run failed on release 2.0's RTL"; exit 1; }
	@touch $@

# The base configuration of this checkout, the reference of the derivative
$(BASE_TRACES)/done: $(BASE_DESIGN) $(RTL) $(LEVEL_TRACE_SCRIPTS)
	$(call trace_level,$(dir $@),$(BASE_DESIGN),.)
	@test -z "$$(grep -l FAIL $(dir $@)*/*/verdict)" || { echo "FAIL: a bench run failed on the base configuration"; exit 1; }
	@touch $@

.PHONY: port-trace-w4 port-trace-w4-negative port-trace-base
port-trace-w4: $(BASE_TRACES)/done $(W4_DESIGN) $(RTL) scripts/port_trace_compare.py
	$(call trace_level,$(W4_TRACES),$(W4_DESIGN),$(W4_ROOT))
	$(call trace_compare,$(BASE_TRACES),$(W4_TRACES),$(W4_TRACES)/runs.txt,the base configuration,$(W4_COMPARE_ARGS))

port-trace-base: $(RELEASE20_TRACES)/done $(BASE_TRACES)/done scripts/port_trace_compare.py
	$(call trace_compare,$(RELEASE20_TRACES),$(BASE_TRACES),$(RELEASE20_TRACES)/runs.txt,release 2.0,)

# A copy of the derivative whose window March stops at word 511 passes the bench, since the bench asks for no more
# than 10,240 cycles, and must be refused for its early bist_done. Copies of the derivative's traces with one fault
# each must be refused for that fault in the run that was changed: a port, a boundary or the read data with
# wrd_valid high changed in one cycle, the last cycle cut, a lost trace, bist_done one cycle late and bist_fail set.
# In test=fifo_full,then=input_held a boundary is changed in the cycle before the first BIST hold and in the cycle
# after its core reset, a port in the middle of the hold, the packer's word where it is next loaded, and bist_hold
# made to rise a cycle late.
W4_SHORT_PATCH ?= tests/window_march_511.patch
W4_NEGATIVE := $(LEVEL_TRACES)/w4-negative
W4_REFERENCE := $(BASE_TRACES)/$(CLK_PERIOD_p50)
W4_TRACE_CASES ?= port_bit boundary_bit read_data_bit last_cycle_cut trace_lost done_late fail_set hold_before \
    hold_after hold_port hold_load hold_late

port-trace-w4-negative: $(BASE_TRACES)/done $(W4_SHORT_PATCH) tests/cases/port_trace_changed.py \
    scripts/port_trace_planted.sh
	@test -d $(W4_TRACES)/$(CLK_PERIOD_p50) || { echo "FAIL: run make port-trace-w4 first"; exit 1; }
	@rm -rf $(W4_NEGATIVE) && mkdir -p $(W4_NEGATIVE)/copy
	cp -r $(W4_ROOT)/rtl $(W4_DESIGN) $(W4_NEGATIVE)/copy/
	cd $(W4_NEGATIVE)/copy && patch -p1 --no-backup-if-mismatch < $(abspath $(W4_SHORT_PATCH))
	@echo "$(W4_BIST_RUN)" > $(W4_NEGATIVE)/runs.txt
	@$(LEVEL_TRACE_ENV) PERIOD=$(CLK_PERIOD_p50) scripts/design_trace.sh $(W4_NEGATIVE)/march-511 \
	  $(W4_NEGATIVE)/copy/$(notdir $(W4_DESIGN)) $(W4_NEGATIVE)/copy $(W4_NEGATIVE)/runs.txt || true
	@status=0; \
	grep -h "bist_done after" $(W4_NEGATIVE)/march-511/*/sim.log | sed 's/^/march-511 bench: /'; \
	if python3 scripts/port_trace_compare.py $(W4_REFERENCE) $(W4_NEGATIVE)/march-511 \
	    --runs $(W4_NEGATIVE)/runs.txt $(W4_COMPARE_ARGS) > $(W4_NEGATIVE)/march-511.log; then \
	  echo "FAIL: the comparison passed the copy whose window March stops at word 511"; status=1; \
	elif grep -q "bist_done rises" $(W4_NEGATIVE)/march-511.log; then \
	  echo "PASS: the comparison refused the copy whose window March stops at word 511 ($$(grep -m1 'bist_done rises' $(W4_NEGATIVE)/march-511.log | sed 's/^ *//'))"; \
	else echo "FAIL: the comparison refused the copy whose window March stops at word 511 for another reason"; \
	  cat $(W4_NEGATIVE)/march-511.log; status=1; fi; \
	ALSO_RUN="$(W4_BIST_RUN)" scripts/port_trace_planted.sh $(W4_REFERENCE) \
	  $(W4_TRACES)/$(CLK_PERIOD_p50) $(W4_NEGATIVE)/planted "$(W4_TRACE_CASES)" $(W4_COMPARE_ARGS) || status=1; \
	exit $$status

# Mutants of the FIFO_FULL and INPUT_HELD logic, each killed by a run of the bench. Each copy runs the
# status bits' run first, then the bench's other runs until one fails. The unchanged RTL must pass that run.
# KNOWN_SURVIVORS may name mutants that must survive while every other one is killed; none is named.
LATE_MUTANTS := $(SOURCE_CHECKS)/late_mutants
LATE_MUTANT_RUN := +test=fifo_full +then=input_held
LATE_MUTANT_SURVIVORS :=
LATE_MUTANT_ENV = $(SOURCE_SIM_ENV) BENCH_RUN_CMD=$(TRACE_BENCH_CMD) TB=$(BENCH) PERIOD=$(CLK_PERIOD) \
    JOBS=$(SOURCE_JOBS) RUN_SECONDS=900 KNOWN_SURVIVORS="$(LATE_MUTANT_SURVIVORS)"

.PHONY: late-mutants
late-mutants: $(SOURCE_RUNS) $(RTL) $(BENCH) tests/cases/late_mutants.py scripts/mutant_runs.sh
	@rm -rf $(LATE_MUTANTS) && mkdir -p $(LATE_MUTANTS)
	@(echo "$(LATE_MUTANT_RUN)"; grep -vx -- "$(LATE_MUTANT_RUN)" $(SOURCE_RUNS)) > $(LATE_MUTANTS)/runs.txt
	$(SOURCE_SIM_ENV) TB=$(BENCH) RTL="$(RTL)" WORK=$(LATE_MUTANTS)/unchanged $(TRACE_BENCH_CMD) \
	  $(LATE_MUTANT_RUN) +period_ns=$(CLK_PERIOD)
	python3 tests/cases/late_mutants.py rtl $(LATE_MUTANTS)/copies > $(LATE_MUTANTS)/copies.log \
	  || { cat $(LATE_MUTANTS)/copies.log; exit 1; }
	@tail -1 $(LATE_MUTANTS)/copies.log
	@$(LATE_MUTANT_ENV) scripts/mutant_runs.sh $(LATE_MUTANTS)/copies $(LATE_MUTANTS)/runs $(LATE_MUTANTS)/runs.txt

# Equivalence of the merged RTL with release 1.4's RTL, scan held off. The area recovery drops registers, so
# rtl/ itself is compared with the merged RTL by the port trace and the unit proofs instead. The INPUT_HELD event flop of release 1.4 runs on the
# pixel input's gated clock, whose request holds the gate open for the hold and the event, while the merged flop
# runs on the ungated clock. Both copies take the pixel input's gate as a wire, so that the flop is compared on one
# clock; the other eleven gates stay cells. With the gate a cell in both the check found no proof in 15 minutes.
SOURCE_EQUIV := $(SOURCE_CHECKS)/equiv
SOURCE_EQUIV_GATES := u_cg_pixel
SOURCE_EQUIV_ENV = TOP=$(TOP) LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) SDC=$(FLOW_SDC) DONT_USE="$(SYNTH_DONT_USE)" \
    SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) THREADS=$(SOURCE_JOBS)

.PHONY: equiv-release14 equiv-release14-negative
equiv-release14: $(RELEASE14_SOURCES)/done $(MERGED_SOURCES)/done scripts/clock_gate_open.py
	python3 scripts/clock_gate_open.py $(RELEASE14_SOURCES)/rtl $(SOURCE_EQUIV)/release-1.4 $(SOURCE_EQUIV_GATES)
	python3 scripts/clock_gate_open.py $(MERGED_SOURCES)/rtl $(SOURCE_EQUIV)/rtl $(SOURCE_EQUIV_GATES)
	$(SOURCE_EQUIV_ENV) WORK=$(SOURCE_EQUIV)/proof GOLDEN_RTL="$$(ls $(SOURCE_EQUIV)/release-1.4/*.v)" \
	  CANDIDATE_RTL="$$(ls $(SOURCE_EQUIV)/rtl/*.v)" $(RTL_EQUIV_CMD)

# A copy of the merged RTL whose event flop no longer leaves out a new frame's held beat must be refused. The difference
# shows only through a STATUS read on hclk, and the checker found no trace of it within 15 minutes, so the
# refusal may be undecided; it must then name the event flop as the point that differs.
SOURCE_EQUIV_MUTANT := input_held.held_term_dropped

equiv-release14-negative: $(RELEASE14_SOURCES)/done $(MERGED_SOURCES)/done scripts/clock_gate_open.py tests/cases/late_mutants.py
	python3 tests/cases/late_mutants.py $(MERGED_SOURCES)/rtl $(SOURCE_EQUIV)-negative/copies > /dev/null
	python3 scripts/clock_gate_open.py $(RELEASE14_SOURCES)/rtl $(SOURCE_EQUIV)-negative/release-1.4 $(SOURCE_EQUIV_GATES)
	python3 scripts/clock_gate_open.py $(SOURCE_EQUIV)-negative/copies/$(SOURCE_EQUIV_MUTANT) \
	  $(SOURCE_EQUIV)-negative/mutant $(SOURCE_EQUIV_GATES)
	@if $(SOURCE_EQUIV_ENV) BUDGET_SECONDS=300 WORK=$(SOURCE_EQUIV)-negative/proof \
	    GOLDEN_RTL="$$(ls $(SOURCE_EQUIV)-negative/release-1.4/*.v)" CANDIDATE_RTL="$$(ls $(SOURCE_EQUIV)-negative/mutant/*.v)" \
	    $(RTL_EQUIV_CMD) > $(SOURCE_EQUIV)-negative/proof.log 2>&1; then \
	  echo "FAIL: the check passed the copy with $(SOURCE_EQUIV_MUTANT)"; exit 1; \
	fi; \
	log=$(SOURCE_EQUIV)-negative/proof/golden-candidate/run.log; \
	grep -h "Verdict" $$log | cut -c1-160; \
	if grep -q "Verdict: NOT EQUIVALENT" $$log || grep -q "suspect: u_pixel_in.st_input_held" $$log; then \
	  echo "PASS: the check refused the copy with $(SOURCE_EQUIV_MUTANT) at the event flop"; \
	else tail -5 $(SOURCE_EQUIV)-negative/proof.log; \
	  echo "FAIL: the check refused the copy with $(SOURCE_EQUIV_MUTANT) without naming the event flop"; exit 1; fi

# Bank plan of the four-SRAM window. The window's RTL with its define and the four wrappers is simulated: the read
# side gives the place of every zigzag position, the write side the place of every DCT pair at the SRAM pins, and
# a written block must read back in zigzag order. Every pair must fall in two banks, a block in 64 places and every
# group in one word of each bank.
BANK_PLAN := build/bank-plan
BANK_PLAN_FILES := rtl/venc_window.v rtl/venc_sram_sp1024x64.v
BANK_PLAN_MODELS := $(foreach m,RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(m).v)
BANK_PLAN_ENV = SIM_EXE=$(SIM_EXE) TOP=bank_plan_tb MODELS="$(BANK_PLAN_MODELS)" DEFINES=VENC_WINDOW_1024

.PHONY: bank-plan bank-plan-negative
bank-plan: tests/bank_plan_tb.sv $(BANK_PLAN_FILES) scripts/bank_plan.py
	@rm -rf $(BANK_PLAN)/rtl
	@$(BANK_PLAN_ENV) WORK=$(BANK_PLAN)/rtl FILES="tests/bank_plan_tb.sv $(BANK_PLAN_FILES)" $(UNIT_SIM_CMD); \
	status=$$?; python3 scripts/bank_plan.py $(BANK_PLAN)/rtl/sim.log || status=1; exit $$status

# A copy of the window with the plain rule, bank i[1] in every group, must be refused for its pairs in one bank
bank-plan-negative: tests/bank_plan_tb.sv $(BANK_PLAN_FILES) scripts/bank_plan.py
	@rm -rf $(BANK_PLAN)/plain && mkdir -p $(BANK_PLAN)/plain/rtl
	sed 's/split_group = (group == .*;/split_group = 0;/' rtl/venc_window.v > $(BANK_PLAN)/plain/rtl/venc_window.v
	@if cmp -s rtl/venc_window.v $(BANK_PLAN)/plain/rtl/venc_window.v; then \
	  echo "FAIL: the copy with the plain rule is the window itself"; exit 1; fi
	-@$(BANK_PLAN_ENV) WORK=$(BANK_PLAN)/plain FILES="tests/bank_plan_tb.sv $(BANK_PLAN)/plain/rtl/venc_window.v \
	  rtl/venc_sram_sp1024x64.v" $(UNIT_SIM_CMD)
	@if python3 scripts/bank_plan.py $(BANK_PLAN)/plain/sim.log > $(BANK_PLAN)/plain/check.log; then \
	  echo "FAIL: the check passed the plain rule"; exit 1; \
	elif grep -q "write pairs in one bank" $(BANK_PLAN)/plain/check.log; then \
	  echo "PASS: the check refused the plain rule ($$(grep -m1 "write pairs in one bank" $(BANK_PLAN)/plain/check.log \
	    | sed 's/^fault: //; s/:.*//'))"; \
	else cat $(BANK_PLAN)/plain/check.log; echo "FAIL: the check refused the plain rule for another reason"; exit 1; fi
