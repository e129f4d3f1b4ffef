# Metal-only changes by branches, read by the Makefile

METAL_START ?= $(ECO_BUILD)/final/venc.def
METAL_TRIAL ?= tests/cases/metal_trial_$(GRADE).txt
METAL_WORK ?= $(abspath $(GRADE_BUILD))/metal/trial
METAL_THREADS := 4
METAL_ENV = LEFS="$(LEFS)"
METAL_SCRIPTS := flow/metal/def_geometry.py flow/metal/prune.py flow/metal/branch.tcl flow/metal/splice.py

$(METAL_START):
	@echo "FAIL: $@ is missing; the metal-only change starts from the ECO layout (make final ECO=1)"; exit 1

# Move the trial's pins between nets of the start
$(METAL_WORK)/target.def: $(METAL_START) $(METAL_TRIAL) tests/cases/metal_trial_change.py
	@mkdir -p $(METAL_WORK)
	python3 tests/cases/metal_trial_change.py $(METAL_START) $(METAL_TRIAL) $@

# Remove the branches of lost pins, and plan each new branch
$(METAL_WORK)/pruned.def $(METAL_WORK)/routes.txt $(METAL_WORK)/prune.txt &: $(METAL_WORK)/target.def $(METAL_SCRIPTS)
	@start=$$(date +%s); \
	$(METAL_ENV) python3 flow/metal/prune.py $(METAL_START) $< --out $(METAL_WORK)/pruned.def \
	  --report $(METAL_WORK)/prune.txt --nets $(METAL_WORK)/routes.txt; \
	status=$$?; echo "Prune: $$(( $$(date +%s) - start )) s"; exit $$status

# Route the branches and the new nets with every other net held
$(METAL_WORK)/branched.def $(METAL_WORK)/branches.txt &: $(METAL_WORK)/pruned.def $(METAL_WORK)/routes.txt
	@start=$$(date +%s); \
	$(METAL_ENV) IN_DEF=$(METAL_WORK)/pruned.def NET_LIST=$(METAL_WORK)/routes.txt \
	OUT_DEF=$(METAL_WORK)/branched.def BRANCH_LIST=$(METAL_WORK)/branches.txt DRC_REPORT=$(METAL_WORK)/branch_drc.rpt \
	$(OPENROAD_EXE) -exit -no_init -threads $(METAL_THREADS) flow/metal/branch.tcl > $(METAL_WORK)/branch.log 2>&1; \
	status=$$?; grep -E "^(Branch|Held)" $(METAL_WORK)/branch.log; \
	echo "Branch route: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { tail -20 $(METAL_WORK)/branch.log; exit 1; }

$(METAL_WORK)/final.def: $(METAL_WORK)/branched.def $(METAL_WORK)/pruned.def
	$(METAL_ENV) python3 flow/metal/splice.py $(METAL_WORK)/pruned.def $(METAL_WORK)/branched.def \
	  --routes $(METAL_WORK)/routes.txt --branches $(METAL_WORK)/branches.txt --out $@

# Check the wiring, rules and antennas of the start and of the result
.PHONY: metal-check
metal-check: $(METAL_WORK)/final.def flow/metal/check.tcl
	@for layout in start final; do \
	  def=$(METAL_WORK)/final.def; test $$layout = start && def=$(METAL_START); \
	  log=$(METAL_WORK)/check_$$layout.log; \
	  $(METAL_ENV) IN_DEF=$$def NET_LIST=$(METAL_WORK)/prune.txt DRC_REPORT=$(METAL_WORK)/check_drc_$$layout.rpt \
	  $(OPENROAD_EXE) -exit -no_init -threads $(METAL_THREADS) flow/metal/check.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep "^Layout checks" $$log; \
	done
	@grep -q "check_drc: 0 violations" $(METAL_WORK)/check_final.log && \
	  grep -q "^Layout checks.* 0 wiring faults, 0 rule violations, 0 antenna violations" $(METAL_WORK)/check_final.log \
	  && echo "METAL CHECK PASS: the spliced layout has no open, dead end, rule or antenna violation" \
	  || { echo "METAL CHECK FAIL: see $(METAL_WORK)/check_final.log"; exit 1; }

# Compare the result with the start
.PHONY: metal-compare
metal-compare: $(METAL_WORK)/final.def scripts/metal_compare.py
	$(METAL_ENV) python3 scripts/metal_compare.py --start $(METAL_START) --final $< --report $(METAL_WORK)/compare.txt

# Give the comparison a changed net rerouted, a held net's wire moved and a fill cell moved, each of which
# must fail
METAL_REROUTED_NET_p50 := u_rlc.g_entry\[0\].entry\[10\]
METAL_REROUTED_NET_p60 := _011243_
METAL_REROUTED_NET ?= $(METAL_REROUTED_NET_$(GRADE))
METAL_HELD_NET := u_window.ws_ren[7]
METAL_NEGATIVE := $(METAL_WORK)/negative

.PHONY: metal-compare-negative
metal-compare-negative: $(METAL_WORK)/final.def scripts/metal_compare.py
	@mkdir -p $(METAL_NEGATIVE)
	python3 tests/cases/metal_net_rerouted.py $(METAL_START) $< '$(METAL_REROUTED_NET)' \
	  $(METAL_NEGATIVE)/rerouted.def
	python3 tests/cases/def_wire_moved.py $< '$(subst [,\[,$(subst ],\],$(METAL_HELD_NET)))' \
	  $(METAL_NEGATIVE)/held_moved.def
	python3 tests/cases/metal_fill_moved.py $< $(METAL_NEGATIVE)/fill_moved.def
	@status=0; for case in rerouted held_moved fill_moved; do \
	  log=$(METAL_NEGATIVE)/$$case.log; \
	  if $(METAL_ENV) python3 scripts/metal_compare.py --start $(METAL_START) \
	      --final $(METAL_NEGATIVE)/$$case.def > $$log 2>&1; then \
	    echo "FAIL: the comparison passed $$case"; status=1; \
	  elif grep -q "^METAL COMPARISON FAIL" $$log; then echo "PASS: $$case: $$(grep '^METAL COMPARISON' $$log)"; \
	  else echo "FAIL: the comparison did not run on $$case"; tail -5 $$log; status=1; fi; \
	done; exit $$status

# Run the whole trial
.PHONY: metal-trial
metal-trial: metal-check metal-compare metal-compare-negative
