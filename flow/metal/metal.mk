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

# The spare base comes from its own build
$(SPARE_FINAL_RESULTS)/6_final.def:
	$(MAKE) --no-print-directory final ECO=spare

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
