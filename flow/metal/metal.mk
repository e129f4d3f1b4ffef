# Metal-only ECO on the spare base, read by the Makefile with ECO=metal

METAL_ENV = LEFS="$(LEFS)" LIBS="$(SLOW_LIBS)"
METAL_THREADS := $(NUM_CORES)
MAP_TABLE := flow/metal/map_$(GRADE).txt

# Patched copy of the RTL and bench: release 1.3's patches, then release 1.4's
$(METAL_SOURCE_DIR)/done: | $(RTL) tb/venc_tb.sv tests/gating_probe.sv $(METAL_PATCHES)
	@rm -rf $(METAL_SOURCE_DIR) && mkdir -p $(METAL_SOURCE_DIR)
	cp -r rtl tb $(METAL_SOURCE_DIR)/
	@mkdir -p $(METAL_SOURCE_DIR)/tests && cp tests/gating_probe.sv $(METAL_SOURCE_DIR)/tests/
	@for patch in $(METAL_PATCHES); do \
	  (cd $(METAL_SOURCE_DIR) && patch -p1 --no-backup-if-mismatch --forward < $(CURDIR)/$$patch) || exit 1; \
	done
	@touch $@

.PHONY: metal-sources
metal-sources: $(METAL_SOURCE_DIR)/done
	@ln -sfn $(notdir $(METAL_SOURCE_DIR)) $(METAL_SOURCES)
	@echo "Patched sources: $(METAL_SOURCES) -> $(METAL_SOURCE_DIR)"

$(METAL_RTL) $(METAL_BENCH) $(METAL_SOURCES)/tests/gating_probe.sv: metal-sources

# The sign-off of the sources and bench reads the patched copy
ci-function ci-design gating-check: metal-sources

# Synthesis of the patched RTL, the reference of the mapping's equivalence and of sign-off's
$(METAL_NETLIST): | $(METAL_SOURCE_DIR)/done
	@mkdir -p $(METAL_SYNTH_DIR)
	@echo "Synthesis of the patched RTL into $(METAL_SYNTH_DIR)"
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(METAL_SYNTH_DIR) SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_RTL="$(addprefix $(METAL_SOURCE_DIR)/,$(RTL))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_CMD) > $(METAL_SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(METAL_SYNTH_DIR)/synth.log; exit 1)
	@grep "^summary: " $(METAL_SYNTH_DIR)/synth.log | cut -c10- || true
	@ln -sfn $(notdir $(METAL_SYNTH_DIR)) $(METAL_BUILD)/synth

# The spare base and release 1.3's chains come from their own builds
$(SPARE_FINAL_RESULTS)/6_final.def:
	$(MAKE) --no-print-directory final ECO=spare

$(ECO_LEVEL_SCAN_CHAINS):
	$(MAKE) --no-print-directory final ECO=1

# The change mapped by the table onto named spare cells: the target connections and the mapped netlist
$(METAL_WORK)/target.def $(METAL_WORK)/mapped.v &: $(SPARE_FINAL_RESULTS)/6_final.def $(MAP_TABLE) flow/metal/map.tcl
	@mkdir -p $(METAL_WORK)
	@$(METAL_ENV) IN_DEF=$(SPARE_FINAL_RESULTS)/6_final.def MAP_TABLE=$(MAP_TABLE) OUT_DEF=$(METAL_WORK)/target.def \
	OUT_NETLIST=$(METAL_WORK)/mapped.v \
	$(OPENROAD_EXE) -exit -no_init flow/metal/map.tcl > $(METAL_WORK)/map.log 2>&1 \
	  || { tail -20 $(METAL_WORK)/map.log; exit 1; }
	@grep -E "^Metal-only change" $(METAL_WORK)/map.log

# Prove the mapped netlist equal to the synthesized patched RTL before any wire is drawn
.PHONY: metal-equiv
metal-equiv: $(METAL_WORK)/equiv/pass

$(METAL_WORK)/equiv/pass: $(METAL_WORK)/mapped.v $(METAL_NETLIST)
	WORK=$(METAL_WORK)/equiv TOP=$(TOP) RTL="$(METAL_RTL)" SYNTHESIZED=$(METAL_NETLIST) NETLIST=$(METAL_WORK)/mapped.v \
	STAGES=$(METAL_SYNTH_DIR)/stages LIBS="$(SLOW_LIBS)" SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) \
	THREADS=$(NUM_CORES) $(EQUIV_CMD)
	@touch $@

# Chains with the used spare flops
$(METAL_WORK)/scan_chains.txt: $(ECO_LEVEL_SCAN_CHAINS) $(MAP_TABLE) flow/metal/chains.py
	@mkdir -p $(METAL_WORK)
	python3 flow/metal/chains.py $(ECO_LEVEL_SCAN_CHAINS) $(MAP_TABLE) --out $@

# The mapped netlists of both grades are kept in eco/ as compressed copies, so that CI can prove them equal to
# the patched RTL without the layout. make checks that each copy is the one the mapping writes.
MAPPED_COPY := eco/mapped_$(GRADE).v.gz

.PHONY: metal-netlist-check metal-equiv-committed
metal-netlist-check: $(METAL_WORK)/mapped.v
	@if gzip -dc $(MAPPED_COPY) | cmp -s - $(METAL_WORK)/mapped.v; then \
	  echo "PASS: $(MAPPED_COPY) is the mapped netlist of $(notdir $(METAL_WORK))"; \
	else echo "FAIL: $(MAPPED_COPY) differs from $(METAL_WORK)/mapped.v; copy it with gzip -n"; exit 1; fi

METAL_CI_EQUIV := build/ci/$(LEVEL)/mapped-equiv

metal-equiv-committed: $(METAL_NETLIST) $(MAPPED_COPY)
	@rm -rf $(METAL_CI_EQUIV) && mkdir -p $(METAL_CI_EQUIV)
	gzip -dc $(MAPPED_COPY) > $(METAL_CI_EQUIV)/mapped.v
	WORK=$(METAL_CI_EQUIV)/equiv TOP=$(TOP) RTL="$(METAL_RTL)" SYNTHESIZED=$(METAL_NETLIST) \
	NETLIST=$(METAL_CI_EQUIV)/mapped.v STAGES=$(METAL_SYNTH_DIR)/stages LIBS="$(SLOW_LIBS)" SYNTH_EXE=$(SYNTH_EXE) \
	EQUIV_EXE=$(EQUIV_EXE) THREADS=$(NUM_CORES) $(EQUIV_CMD)

# Mutants of release 1.4's new logic: the run of the new bit must pass on the patched RTL and fail on every copy
# with one fault in the new logic
METAL_MUTANTS := $(METAL_BUILD)/mutants
METAL_MUTANT_RUN := +test=input_held +period_ns=$(CLK_PERIOD)
METAL_BENCH_ENV = $(SIM_ENV) TB=$(METAL_BENCH)

.PHONY: metal-mutants
metal-mutants: metal-sources tests/cases/held_mutants.py
	@rm -rf $(METAL_MUTANTS) && mkdir -p $(METAL_MUTANTS)
	$(METAL_BENCH_ENV) RTL="$(METAL_RTL)" WORK=$(METAL_MUTANTS)/patched $(BENCH_RUN_CMD) $(METAL_MUTANT_RUN)
	python3 tests/cases/held_mutants.py $(METAL_SOURCES)/rtl $(METAL_MUTANTS)/copies
	@status=0; count=0; \
	for copy in $(METAL_MUTANTS)/copies/*/; do \
	  name=$$(basename $$copy); count=$$((count + 1)); \
	  if $(METAL_BENCH_ENV) RTL="$$(ls $$copy*.v)" WORK=$(METAL_MUTANTS)/$$name $(BENCH_RUN_CMD) $(METAL_MUTANT_RUN) > /dev/null; then \
	    echo "SURVIVED: $$name"; status=1; \
	  else echo "KILLED: $$name ($$(grep -m1 'BENCH FAIL\|ERROR' $(METAL_MUTANTS)/$$name/sim.log | cut -c1-100))"; fi; \
	done; \
	test $$count -gt 0 || { echo "FAIL: no mutant was written"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "METAL MUTANTS PASS: $$count of $$count killed"; else echo "METAL MUTANTS FAIL"; fi; \
	exit $$status

# Prove the mapping before any wire is drawn, then take off the wiring that served only the pins that left each
# net, and plan a branch for each new pin
METAL_STEP_ENV = LEFS="$(LEFS)"

$(METAL_WORK)/pruned.def $(METAL_WORK)/routes.txt $(METAL_WORK)/prune.txt &: $(METAL_WORK)/target.def \
    $(METAL_WORK)/equiv/pass flow/metal/prune.py flow/metal/def_geometry.py
	$(METAL_STEP_ENV) python3 flow/metal/prune.py $(SPARE_FINAL_RESULTS)/6_final.def $(METAL_WORK)/target.def \
	  --out $(METAL_WORK)/pruned.def --report $(METAL_WORK)/prune.txt --nets $(METAL_WORK)/routes.txt --cuts $(METAL_WORK)/cuts.txt \
	  > $(METAL_WORK)/prune.log 2>&1 || { tail -20 $(METAL_WORK)/prune.log; exit 1; }
	@tail -3 $(METAL_WORK)/prune.log

# Route the branches and the new nets on Metal1 to Metal4, every other net held
$(METAL_WORK)/branched.def $(METAL_WORK)/branches.txt &: $(METAL_WORK)/pruned.def $(METAL_WORK)/routes.txt \
    flow/metal/branch.tcl
	@echo "Branch route in $(METAL_WORK)"
	@$(METAL_STEP_ENV) IN_DEF=$(METAL_WORK)/pruned.def NET_LIST=$(METAL_WORK)/routes.txt \
	OUT_DEF=$(METAL_WORK)/branched.def BRANCH_LIST=$(METAL_WORK)/branches.txt DRC_REPORT=$(METAL_WORK)/branch_drc.rpt \
	$(OPENROAD_EXE) -exit -no_init -threads $(METAL_THREADS) flow/metal/branch.tcl > $(METAL_WORK)/branch.log 2>&1 \
	  || { rm -f $(METAL_WORK)/branched.def $(METAL_WORK)/branches.txt; tail -20 $(METAL_WORK)/branch.log; exit 1; }
	@grep -E "^(Branch|Held)" $(METAL_WORK)/branch.log

$(METAL_WORK)/spliced.def: $(METAL_WORK)/branched.def $(METAL_WORK)/pruned.def flow/metal/splice.py
	$(METAL_STEP_ENV) python3 flow/metal/splice.py $(METAL_WORK)/pruned.def $(METAL_WORK)/branched.def \
	  --routes $(METAL_WORK)/routes.txt --branches $(METAL_WORK)/branches.txt --out $@

# Final database, netlist and the router's extraction, with no cell or fill changed
$(FINAL_RESULTS)/6_final.odb: $(METAL_WORK)/spliced.def $(METAL_WORK)/scan_chains.txt flow/metal/finish.tcl
	@mkdir -p $(FINAL_RESULTS)
	@$(METAL_ENV) IN_DEF=$< OUT_DIR=$(FINAL_RESULTS) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) flow/metal/finish.tcl > $(METAL_WORK)/finish.log 2>&1 \
	  || { tail -20 $(METAL_WORK)/finish.log; exit 1; }
	@grep -E "^Metal-only wiring" $(METAL_WORK)/finish.log

# GDS merged as the flow merges it
$(FINAL_RESULTS)/6_final.gds: $(FINAL_RESULTS)/6_final.odb
	@cp $(RESULTS)/1_2_yosys.sdc $(FINAL_RESULTS)/
	@mkdir -p $(METAL_WORK)/logs/ihp-sg13g2/$(TOP)/base $(METAL_WORK)/reports/ihp-sg13g2/$(TOP)/base
	$(call orfs,$(METAL_WORK)) do-gds > $(METAL_WORK)/gds.log 2>&1 || { tail -20 $(METAL_WORK)/gds.log; exit 1; }

# Wiring, rule and antenna checks of the spare base and of the result. The result may have no wiring fault that
# the spare base lacks, no rule violation and no antenna violation on a changed net.
.PHONY: metal-check
metal-check: $(FINAL_STAMP) flow/metal/check.tcl
	@for layout in start final; do \
	  def=$(FINAL)/venc.def; test $$layout = start && def=$(SPARE_FINAL_RESULTS)/6_final.def; \
	  log=$(METAL_WORK)/check_$$layout.log; \
	  $(METAL_STEP_ENV) IN_DEF=$$def NET_LIST=$(METAL_WORK)/prune.txt DRC_REPORT=$(METAL_WORK)/check_drc_$$layout.rpt \
	  $(OPENROAD_EXE) -exit -no_init -threads $(METAL_THREADS) flow/metal/check.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep "^Layout checks" $$log; \
	  grep -E "^[A-Z][A-Za-z]+ \S+ (Metal[1-5]|Via[1-4]|TopMetal1|TopVia1) \(" $$log | sort > $(METAL_WORK)/wiring_$$layout.txt; \
	done
	@new=$$(comm -13 $(METAL_WORK)/wiring_start.txt $(METAL_WORK)/wiring_final.txt | wc -l); \
	if [ $$new -eq 0 ] && grep -q "^Layout checks.* 0 rule violations, 0 antenna violations" $(METAL_WORK)/check_final.log; then \
	  echo "METAL CHECK PASS: no new wiring fault, no rule or antenna violation ($$(wc -l < $(METAL_WORK)/wiring_start.txt) faults of the spare base kept)"; \
	else comm -13 $(METAL_WORK)/wiring_start.txt $(METAL_WORK)/wiring_final.txt | head; \
	  echo "METAL CHECK FAIL: $$new new wiring faults; see $(METAL_WORK)/check_final.log"; exit 1; fi

# Each changed net kept its wiring and gained or lost branches only, and nothing else changed
.PHONY: metal-compare metal-compare-negative
metal-compare: $(FINAL_STAMP) scripts/metal_compare.py
	$(METAL_STEP_ENV) python3 scripts/metal_compare.py --start $(SPARE_FINAL_RESULTS)/6_final.def --final $(FINAL)/venc.def \
	  --report $(METAL_WORK)/compare.txt

# A changed net rerouted, a held net's wire moved and a fill cell moved must each fail the comparison
METAL_REROUTED_NET := u_pixel_in.frame_open
METAL_HELD_NET := u_window.ws_ren[7]
METAL_NEGATIVE := $(METAL_WORK)/negative

metal-compare-negative: $(FINAL_STAMP) scripts/metal_compare.py
	@mkdir -p $(METAL_NEGATIVE)
	python3 tests/cases/metal_net_rerouted.py $(SPARE_FINAL_RESULTS)/6_final.def $(FINAL)/venc.def '$(METAL_REROUTED_NET)' \
	  $(METAL_NEGATIVE)/rerouted.def
	python3 tests/cases/def_wire_moved.py $(FINAL)/venc.def '$(subst [,\[,$(subst ],\],$(METAL_HELD_NET)))' \
	  $(METAL_NEGATIVE)/held_moved.def
	python3 tests/cases/metal_fill_moved.py $(FINAL)/venc.def $(METAL_NEGATIVE)/fill_moved.def
	@status=0; for case in rerouted held_moved fill_moved; do \
	  log=$(METAL_NEGATIVE)/$$case.log; \
	  if $(METAL_STEP_ENV) python3 scripts/metal_compare.py --start $(SPARE_FINAL_RESULTS)/6_final.def \
	      --final $(METAL_NEGATIVE)/$$case.def > $$log 2>&1; then \
	    echo "FAIL: the comparison passed $$case"; status=1; \
	  elif grep -q "^METAL COMPARISON FAIL" $$log; then echo "PASS: $$case: $$(grep '^METAL COMPARISON' $$log)"; \
	  else echo "FAIL: the comparison did not run on $$case"; tail -5 $$log; status=1; fi; \
	done; exit $$status

# The used spare cells, as new cells for the report of the worst paths through them
$(METAL_WORK)/changes.txt: $(MAP_TABLE)
	@mkdir -p $(METAL_WORK)
	awk '$$1 ~ /^spare_/ && $$1 !~ /_diode/ { print "cell_added " $$1 }' $(MAP_TABLE) | sort -u > $@

# Worst setup path at the slow corner and hold path at the fast corner through each used spare cell, in every
# mode, on sign-off's parasitics
METAL_PATHS := $(METAL_WORK)/eco_paths
METAL_PATH_RUNS := $(foreach mode,$(MODES),$(mode)_slow $(mode)_fast)

.PHONY: eco-paths
eco-paths: $(FINAL_STAMP) $(METAL_WORK)/changes.txt
	@mkdir -p $(METAL_PATHS)
	@$(foreach run,$(METAL_PATH_RUNS),LEFS="$(LEFS)" LIBS="$(LIBS_$(call corner_of,$(run)))" DEF=$(FINAL)/venc.def \
	  SPEF=$(SIGNOFF_OUT)/parasitics/$(SIGNOFF_CORNER_$(call corner_of,$(run))).spef MODE_SDC=$(SDC_$(call mode_of,$(run))) \
	  CORNER=$(call corner_of,$(run)) MODE=$(call mode_of,$(run)) CHANGES=$(METAL_WORK)/changes.txt OUT=$(METAL_PATHS)/$(run).txt \
	  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) scripts/eco_paths.tcl > $(METAL_PATHS)/$(run).log 2>&1 \
	  || { tail -20 $(METAL_PATHS)/$(run).log; exit 1; };)
	@cat $(METAL_PATHS)/func_slow.txt $(METAL_PATHS)/func_fast.txt
