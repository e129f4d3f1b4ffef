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
# the spare base lacks, no rule violation and no antenna violation on a changed net. Every wiring fault that the
# router counts must be read as a line, so that a fault of a kind or on a layer that the pattern misses fails.
METAL_CHECK_START := $(SPARE_FINAL_RESULTS)/6_final.def
METAL_CHECK_FINAL := $(FINAL)/venc.def
METAL_CHECK_NETS := $(METAL_WORK)/prune.txt
METAL_CHECK_DIR := $(METAL_WORK)

.PHONY: metal-check metal-check-layouts
metal-check: $(FINAL_STAMP)
	@$(MAKE) --no-print-directory metal-check-layouts

metal-check-layouts: flow/metal/check.tcl
	@mkdir -p $(METAL_CHECK_DIR)
	@for layout in start final; do \
	  def=$(METAL_CHECK_FINAL); test $$layout = start && def=$(METAL_CHECK_START); \
	  log=$(METAL_CHECK_DIR)/check_$$layout.log; \
	  $(METAL_STEP_ENV) IN_DEF=$$def NET_LIST=$(METAL_CHECK_NETS) DRC_REPORT=$(METAL_CHECK_DIR)/check_drc_$$layout.rpt \
	  $(OPENROAD_EXE) -exit -no_init -threads $(METAL_THREADS) flow/metal/check.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep "^Layout checks" $$log; \
	  grep -E '$(WIRING_FAULT_LINES)' $$log | sort > $(METAL_CHECK_DIR)/wiring_$$layout.txt; \
	  counted=$$(sed -n 's/^Layout checks of .*: \([0-9]*\) wiring faults, .*/\1/p' $$log); \
	  read=$$(wc -l < $(METAL_CHECK_DIR)/wiring_$$layout.txt); \
	  if [ "$$counted" != "$$read" ]; then \
	    echo "METAL CHECK FAIL: the router counted $$counted wiring faults on the $$layout layout, and $$read were read; see $$log"; \
	    exit 1; fi; \
	done
	@new=$$(comm -13 $(METAL_CHECK_DIR)/wiring_start.txt $(METAL_CHECK_DIR)/wiring_final.txt | wc -l); \
	if [ $$new -eq 0 ] && grep -q "^Layout checks.* 0 rule violations, 0 antenna violations" $(METAL_CHECK_DIR)/check_final.log; then \
	  echo "METAL CHECK PASS: no new wiring fault, no rule or antenna violation ($$(wc -l < $(METAL_CHECK_DIR)/wiring_start.txt) faults of the spare base kept)"; \
	else comm -13 $(METAL_CHECK_DIR)/wiring_start.txt $(METAL_CHECK_DIR)/wiring_final.txt | head; \
	  echo "METAL CHECK FAIL: $$new new wiring faults; see $(METAL_CHECK_DIR)/check_final.log"; exit 1; fi

# Planted faults in an excerpt of the 1080p50 grade's spare base and metal-only layout around spare groups g09
# and g10, whose tie ring on spare_g09_lo is a wiring fault of the spare base. Each case names the kinds of new
# wiring fault and the rule and antenna counts that its refusal must show. The tie and the wire off the die
# cannot stand alone, so their cases name what comes with them. A TopMetal2 fault with the earlier pattern,
# which read layers up to TopMetal1 only, must fail on the count. The unplanted excerpt must pass.
METAL_CHECK_EXCERPT := tests/cases/metal_check_p50
METAL_CHECK_BOX := 1625 635 1735 680
METAL_CHECK_NEGATIVE := build/ci/$(LEVEL)/metal-check-negative
METAL_CHECK_CASES := open:Open:0:0 dead_end:DeadEnd:0:0 loop:Loop:0:0 overlap:Overlap:0:0 \
    loose_patch:LoosePatch:0:0 tie:DeadEnd,Open,Tie:0:0 off_die:DeadEnd,OffDie:1:0 top_metal:DeadEnd:0:0 \
    spacing:-:1:0 antenna:-:0:1
METAL_CHECK_EARLIER_LINES := ^[A-Z][A-Za-z]+ \S+ (Metal[1-5]|Via[1-4]|TopMetal1|TopVia1) \(
METAL_CHECK_CASE = $(MAKE) --no-print-directory metal-check-layouts METAL_THREADS=2 \
    METAL_CHECK_START=$(METAL_CHECK_EXCERPT)/start.def METAL_CHECK_NETS=$(METAL_CHECK_EXCERPT)/nets.txt

.PHONY: metal-check-negative metal-check-excerpt
metal-check-negative: tests/cases/metal_check_planted.py
	@rm -rf $(METAL_CHECK_NEGATIVE) && mkdir -p $(METAL_CHECK_NEGATIVE)
	python3 tests/cases/metal_check_planted.py $(METAL_CHECK_EXCERPT)/final.def $(METAL_CHECK_NEGATIVE)
	@status=0; \
	dir=$(METAL_CHECK_NEGATIVE)/clean.check; \
	if $(METAL_CHECK_CASE) METAL_CHECK_FINAL=$(METAL_CHECK_NEGATIVE)/clean.def METAL_CHECK_DIR=$$dir > $$dir.log 2>&1; then \
	  echo "PASS: the check accepted the unplanted excerpt: $$(grep '^METAL CHECK' $$dir.log)"; \
	else echo "FAIL: the check refused the unplanted excerpt"; tail -5 $$dir.log; status=1; fi; \
	for spec in $(METAL_CHECK_CASES); do \
	  case=$${spec%%:*}; expected=$${spec#*:}; dir=$(METAL_CHECK_NEGATIVE)/$$case.check; \
	  if $(METAL_CHECK_CASE) METAL_CHECK_FINAL=$(METAL_CHECK_NEGATIVE)/$$case.def METAL_CHECK_DIR=$$dir > $$dir.log 2>&1; then \
	    echo "FAIL: the check passed $$case"; status=1; continue; fi; \
	  if ! grep -q "^METAL CHECK FAIL" $$dir.log; then echo "FAIL: the check did not run on $$case"; tail -5 $$dir.log; status=1; continue; fi; \
	  kinds=$$(comm -13 $$dir/wiring_start.txt $$dir/wiring_final.txt | awk '{ print $$1 }' | sort -u | paste -sd, -); \
	  counts=$$(sed -n 's/^Layout checks of .*, \([0-9]*\) rule violations, \([0-9]*\) antenna violations .*/\1:\2/p' $$dir/check_final.log); \
	  if [ "$${kinds:--}:$$counts" = "$$expected" ]; then \
	    echo "PASS: the check refused $$case (new wiring faults $${kinds:-none}, rule and antenna violations $$counts)"; \
	  else echo "FAIL: the check refused $$case with new wiring faults $${kinds:-none} and rule and antenna violations $$counts, not $$expected"; \
	    status=1; fi; \
	done; \
	dir=$(METAL_CHECK_NEGATIVE)/top_metal_earlier.check; \
	if $(METAL_CHECK_CASE) METAL_CHECK_FINAL=$(METAL_CHECK_NEGATIVE)/top_metal.def METAL_CHECK_DIR=$$dir \
	    WIRING_FAULT_LINES='$(METAL_CHECK_EARLIER_LINES)' > $$dir.log 2>&1; then \
	  echo "FAIL: the check with the earlier pattern passed top_metal"; status=1; \
	elif grep -q "^METAL CHECK FAIL: the router counted" $$dir.log; then \
	  echo "PASS: the check with the earlier pattern refused top_metal on the count: $$(grep '^METAL CHECK FAIL' $$dir.log | cut -d';' -f1)"; \
	else echo "FAIL: the check with the earlier pattern did not refuse top_metal on the count"; tail -5 $$dir.log; status=1; fi; \
	exit $$status

# Cut the excerpt again from the layouts of the grade
metal-check-excerpt: $(FINAL_STAMP) tests/cases/metal_check_excerpt.py
	@test $(GRADE) = p50 || { echo "FAIL: the excerpt is cut from the 1080p50 grade's layouts"; exit 1; }
	$(METAL_STEP_ENV) python3 tests/cases/metal_check_excerpt.py $(SPARE_FINAL_RESULTS)/6_final.def $(FINAL)/venc.def \
	  $(METAL_WORK)/prune.txt --box $(METAL_CHECK_BOX) --out $(METAL_CHECK_EXCERPT)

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
