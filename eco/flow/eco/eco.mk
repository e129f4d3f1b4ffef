# ECO stages on the frozen routed database, read by the Makefile with ECO=1

ECO_LEFS := $(LEFS)
ECO_ENV = LEFS="$(ECO_LEFS)" LIBS="$(SLOW_LIBS)"
FILL_MASTERS := sg13g2_fill_1 sg13g2_fill_2

# Patched copy of the RTL and bench
$(ECO_SOURCE_DIR)/done: | $(RTL) tb/venc_tb.sv tests/gating_probe.sv $(ECO_PATCHES)
	@rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb $(ECO_SOURCE_DIR)/
	@mkdir -p $(ECO_SOURCE_DIR)/tests && cp tests/gating_probe.sv $(ECO_SOURCE_DIR)/tests/
	@for patch in $(ECO_PATCHES); do \
	  (cd $(ECO_SOURCE_DIR) && patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$$patch) || exit 1; \
	done
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SOURCE_DIR)/done
	@ln -sfn $(notdir $(ECO_SOURCE_DIR)) $(ECO_SOURCES)
	@echo "Patched sources: $(ECO_SOURCES) -> $(ECO_SOURCE_DIR)"

$(ECO_RTL) $(ECO_BENCH) $(ECO_SOURCES)/tests/gating_probe.sv: eco-sources

# Synthesis of the patched RTL, as for the frozen layout
$(ECO_NETLIST): | $(ECO_SOURCE_DIR)/done
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "Synthesis of the patched RTL into $(ECO_SYNTH_DIR)"
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_RTL="$(addprefix $(ECO_SOURCE_DIR)/,$(RTL))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_CMD) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	@grep "^summary: " $(ECO_SYNTH_DIR)/synth.log | cut -c10- || true
	@ln -sfn $(notdir $(ECO_SYNTH_DIR)) $(ECO_BUILD)/synth

# The frozen layout comes from the frozen build
$(FROZEN_FINAL_RESULTS)/6_final.def $(FROZEN_SCAN_CHAINS):
	$(MAKE) --no-print-directory final ECO=0

# Scan structure of the frozen layout on the patched netlist, with each new flop ahead of its neighbour
ECO_INSERT := u_out_fifo.st_fifo_full:u_out_fifo.st_frame_sent u_regs.fifo_full:u_regs.shortened

$(ECO_WORK)/target.v $(ECO_WORK)/scan_chains.txt &: $(ECO_NETLIST) $(FROZEN_SCAN_CHAINS)
	@mkdir -p $(ECO_WORK)
	python3 flow/eco/scan_netlist.py --netlist $(ECO_NETLIST) --chains $(FROZEN_SCAN_CHAINS) \
	  --insert $(ECO_INSERT) --out $(ECO_WORK)/target.v --out-chains $(ECO_WORK)/scan_chains.txt

# Changed cones into the frozen database, new cells into free sites beside their loads
$(ECO_WORK)/placed.def $(ECO_WORK)/cells.txt &: $(ECO_WORK)/target.v $(FROZEN_FINAL_RESULTS)/6_final.def
	@echo "ECO netlist and placement in $(ECO_WORK)"
	@$(ECO_ENV) START_DEF=$(FROZEN_FINAL_RESULTS)/6_final.def ECO_NETLIST_TCL=$(ECO_NETLIST_TCL) \
	ECO_TARGET=$(ECO_WORK)/target.v CELL_LIST=$(ECO_WORK)/cells.txt OUT_DEF=$(ECO_WORK)/placed.def \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) flow/eco/place.tcl > $(ECO_WORK)/place.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/place.log; exit 1; }
	@grep -E "^(ECO netlist|New cells|Moved)" $(ECO_WORK)/place.log

# Frozen wiring back on nets whose pins ended as they were
$(ECO_WORK)/restored.def $(ECO_WORK)/changed.txt &: $(ECO_WORK)/placed.def $(FROZEN_FINAL_RESULTS)/6_final.def
	python3 flow/eco/restore.py $(FROZEN_FINAL_RESULTS)/6_final.def $(ECO_WORK)/placed.def \
	  --out $(ECO_WORK)/restored.def --changed $(ECO_WORK)/changed.txt

# Changed nets routed with every other net held
$(ECO_WORK)/routed.def $(ECO_WORK)/nets.txt &: $(ECO_WORK)/restored.def $(ECO_WORK)/changed.txt $(ECO_WORK)/cells.txt
	@echo "ECO routing in $(ECO_WORK)"
	@$(ECO_ENV) IN_DEF=$(ECO_WORK)/restored.def CELL_LIST=$(ECO_WORK)/cells.txt NET_LIST=$(ECO_WORK)/nets.txt \
	CHANGED_NETS=$(ECO_WORK)/changed.txt \
	DRC_REPORT=$(ECO_WORK)/route_drc.rpt OUT_DEF=$(ECO_WORK)/routed.def \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) flow/eco/route.tcl > $(ECO_WORK)/route.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/route.log; exit 1; }
	@grep -E "^(Held|ECO route|Moving)" $(ECO_WORK)/route.log
	@test ! -s $(ECO_WORK)/route_drc.rpt || { echo "FAIL: the ECO route left violations"; head $(ECO_WORK)/route_drc.rpt; exit 1; }

$(ECO_WORK)/spliced.def: $(ECO_WORK)/routed.def $(ECO_WORK)/restored.def
	python3 flow/eco/splice.py $(ECO_WORK)/restored.def $(ECO_WORK)/routed.def --nets $(ECO_WORK)/nets.txt \
	  --cells $(ECO_WORK)/cells.txt --out $@

# Fill, final database, netlist and the router's extraction
$(FINAL_RESULTS)/6_final.odb: $(ECO_WORK)/spliced.def
	@mkdir -p $(FINAL_RESULTS)
	@$(ECO_ENV) IN_DEF=$< FILL_CELLS="$(FILL_MASTERS)" OUT_DIR=$(FINAL_RESULTS) \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) flow/eco/finish.tcl > $(ECO_WORK)/finish.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/finish.log; exit 1; }
	@grep -E "^ECO wiring" $(ECO_WORK)/finish.log

# GDS merged as the flow merges it
$(FINAL_RESULTS)/6_final.gds: $(FINAL_RESULTS)/6_final.odb
	@cp $(RESULTS)/1_2_yosys.sdc $(FINAL_RESULTS)/
	@mkdir -p $(ECO_WORK)/logs/ihp-sg13g2/$(TOP)/base $(ECO_WORK)/reports/ihp-sg13g2/$(TOP)/base
	$(call orfs,$(ECO_WORK)) do-gds > $(ECO_WORK)/gds.log 2>&1 || { tail -20 $(ECO_WORK)/gds.log; exit 1; }

# Only nets whose pins changed are rerouted, and nothing else of the frozen layout moves
.PHONY: eco-compare
eco-compare: $(FINAL_STAMP)
	python3 scripts/def_compare.py $(FROZEN_FINAL_RESULTS)/6_final.def $(FINAL)/venc.def --held \
	  --list $(FINAL_WORK)/changes.txt

# The sign-off of the sources and bench reads the patched copy
ci-function ci-design: eco-sources

# A copy of the ECO's DEF with one held net's wire moved by a track must fail the comparison
ECO_HELD_NET := u_window.ws_ren[7]

.PHONY: eco-compare-negative
eco-compare-negative: $(FINAL_STAMP)
	python3 tests/cases/def_wire_moved.py $(FINAL)/venc.def '$(subst [,\[,$(subst ],\],$(ECO_HELD_NET)))' \
	  $(FINAL_WORK)/held_net_moved.def
	@if python3 scripts/def_compare.py $(FROZEN_FINAL_RESULTS)/6_final.def $(FINAL_WORK)/held_net_moved.def --held \
	    > $(FINAL_WORK)/held_net_moved.log; then \
	  echo "FAIL: the comparison passed a held net with a wire moved"; exit 1; \
	else grep "DEF COMPARISON" $(FINAL_WORK)/held_net_moved.log; \
	  echo "PASS: the comparison refused a held net with a wire moved"; fi

# Mutants of the ECO's new logic: the run of the new bit must pass on the patched RTL and fail on every copy with
# one fault in the new logic
ECO_MUTANTS := $(ECO_BUILD)/mutants
ECO_MUTANT_RUN := +test=fifo_full +period_ns=$(CLK_PERIOD)
BENCH_ENV = $(SIM_ENV) TB=$(ECO_BENCH)

.PHONY: eco-mutants
eco-mutants: eco-sources tests/cases/eco_mutants.py
	@rm -rf $(ECO_MUTANTS) && mkdir -p $(ECO_MUTANTS)
	$(BENCH_ENV) RTL="$(ECO_RTL)" WORK=$(ECO_MUTANTS)/patched $(BENCH_RUN_CMD) $(ECO_MUTANT_RUN)
	python3 tests/cases/eco_mutants.py $(ECO_SOURCES)/rtl $(ECO_MUTANTS)/copies
	@status=0; count=0; \
	for copy in $(ECO_MUTANTS)/copies/*/; do \
	  name=$$(basename $$copy); count=$$((count + 1)); \
	  if $(BENCH_ENV) RTL="$$(ls $$copy*.v)" WORK=$(ECO_MUTANTS)/$$name $(BENCH_RUN_CMD) $(ECO_MUTANT_RUN) > /dev/null; then \
	    echo "SURVIVED: $$name"; status=1; \
	  else echo "KILLED: $$name ($$(grep -m1 'BENCH FAIL\|ERROR' $(ECO_MUTANTS)/$$name/sim.log | cut -c1-100))"; fi; \
	done; \
	test $$count -gt 0 || { echo "FAIL: no mutant was written"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "ECO MUTANTS PASS: $$count of $$count killed"; else echo "ECO MUTANTS FAIL"; fi; \
	exit $$status

# Worst setup path at the slow corner and hold path at the fast corner through each new cell, in every mode, on
# sign-off's parasitics
ECO_PATHS := $(FINAL_WORK)/eco_paths
ECO_PATH_RUNS := $(foreach mode,$(MODES),$(mode)_slow $(mode)_fast)

.PHONY: eco-paths
eco-paths: eco-compare
	@mkdir -p $(ECO_PATHS)
	@$(foreach run,$(ECO_PATH_RUNS),LEFS="$(LEFS)" LIBS="$(LIBS_$(call corner_of,$(run)))" DEF=$(FINAL)/venc.def \
	  SPEF=$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_$(call corner_of,$(run))).spef MODE_SDC=$(SDC_$(call mode_of,$(run))) \
	  CORNER=$(call corner_of,$(run)) MODE=$(call mode_of,$(run)) CHANGES=$(FINAL_WORK)/changes.txt OUT=$(ECO_PATHS)/$(run).txt \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/eco_paths.tcl > $(ECO_PATHS)/$(run).log 2>&1 \
	  || { tail -20 $(ECO_PATHS)/$(run).log; exit 1; };)
	@cat $(ECO_PATHS)/func_slow.txt $(ECO_PATHS)/func_fast.txt
