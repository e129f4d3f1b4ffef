# Trial of the branch method on the ECO layout of a grade, read by the Makefile

TRIAL_START ?= $(ECO_BUILD)/final/venc.def
METAL_TRIAL ?= tests/cases/metal_trial_$(GRADE).txt
TRIAL_WORK ?= $(abspath $(GRADE_BUILD))/metal/trial
TRIAL_THREADS := 4
TRIAL_ENV = LEFS="$(LEFS)"
TRIAL_SCRIPTS := flow/metal/def_geometry.py flow/metal/prune.py flow/metal/branch.tcl flow/metal/splice.py

$(TRIAL_START):
	@echo "FAIL: $@ is missing; the metal-only change starts from the ECO layout (make final ECO=1)"; exit 1

# Move the trial's pins between nets of the start
$(TRIAL_WORK)/target.def: $(TRIAL_START) $(METAL_TRIAL) tests/cases/metal_trial_change.py
	@mkdir -p $(TRIAL_WORK)
	python3 tests/cases/metal_trial_change.py $(TRIAL_START) $(METAL_TRIAL) $@

# Remove the branches of lost pins, and plan each new branch
$(TRIAL_WORK)/pruned.def $(TRIAL_WORK)/routes.txt $(TRIAL_WORK)/prune.txt &: $(TRIAL_WORK)/target.def $(TRIAL_SCRIPTS)
	@start=$$(date +%s); \
	$(TRIAL_ENV) python3 flow/metal/prune.py $(TRIAL_START) $< --out $(TRIAL_WORK)/pruned.def \
	  --report $(TRIAL_WORK)/prune.txt --nets $(TRIAL_WORK)/routes.txt; \
	status=$$?; echo "Prune: $$(( $$(date +%s) - start )) s"; exit $$status

# Route the branches and the new nets with every other net held
$(TRIAL_WORK)/branched.def $(TRIAL_WORK)/branches.txt &: $(TRIAL_WORK)/pruned.def $(TRIAL_WORK)/routes.txt
	@start=$$(date +%s); \
	$(TRIAL_ENV) IN_DEF=$(TRIAL_WORK)/pruned.def NET_LIST=$(TRIAL_WORK)/routes.txt \
	OUT_DEF=$(TRIAL_WORK)/branched.def BRANCH_LIST=$(TRIAL_WORK)/branches.txt DRC_REPORT=$(TRIAL_WORK)/branch_drc.rpt \
	$(OPENROAD_EXE) -exit -no_init -threads $(TRIAL_THREADS) flow/metal/branch.tcl > $(TRIAL_WORK)/branch.log 2>&1; \
	status=$$?; grep -E "^(Branch|Held)" $(TRIAL_WORK)/branch.log; \
	echo "Branch route: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { tail -20 $(TRIAL_WORK)/branch.log; exit 1; }

$(TRIAL_WORK)/final.def: $(TRIAL_WORK)/branched.def $(TRIAL_WORK)/pruned.def
	$(TRIAL_ENV) python3 flow/metal/splice.py $(TRIAL_WORK)/pruned.def $(TRIAL_WORK)/branched.def \
	  --routes $(TRIAL_WORK)/routes.txt --branches $(TRIAL_WORK)/branches.txt --out $@

# Check the wiring, rules and antennas of the start and of the result
.PHONY: trial-check
trial-check: $(TRIAL_WORK)/final.def flow/metal/check.tcl
	@for layout in start final; do \
	  def=$(TRIAL_WORK)/final.def; test $$layout = start && def=$(TRIAL_START); \
	  log=$(TRIAL_WORK)/check_$$layout.log; \
	  $(TRIAL_ENV) IN_DEF=$$def NET_LIST=$(TRIAL_WORK)/prune.txt DRC_REPORT=$(TRIAL_WORK)/check_drc_$$layout.rpt \
	  $(OPENROAD_EXE) -exit -no_init -threads $(TRIAL_THREADS) flow/metal/check.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep "^Layout checks" $$log; \
	done
	@grep -q "check_drc: 0 violations" $(TRIAL_WORK)/check_final.log && \
	  grep -q "^Layout checks.* 0 wiring faults, 0 rule violations, 0 antenna violations" $(TRIAL_WORK)/check_final.log \
	  && echo "METAL CHECK PASS: the spliced layout has no open, dead end, rule or antenna violation" \
	  || { echo "METAL CHECK FAIL: see $(TRIAL_WORK)/check_final.log"; exit 1; }

# Compare the result with the start
.PHONY: trial-compare
trial-compare: $(TRIAL_WORK)/final.def scripts/metal_compare.py
	$(TRIAL_ENV) python3 scripts/metal_compare.py --start $(TRIAL_START) --final $< --report $(TRIAL_WORK)/compare.txt

# Give the comparison a changed net rerouted, a held net's wire moved and a fill cell moved, each of which
# must fail
TRIAL_REROUTED_NET_p50 := u_rlc.g_entry\[0\].entry\[10\]
TRIAL_REROUTED_NET_p60 := _011243_
TRIAL_REROUTED_NET ?= $(TRIAL_REROUTED_NET_$(GRADE))
TRIAL_HELD_NET := u_window.ws_ren[7]
TRIAL_NEGATIVE := $(TRIAL_WORK)/negative

.PHONY: trial-compare-negative
trial-compare-negative: $(TRIAL_WORK)/final.def scripts/metal_compare.py
	@mkdir -p $(TRIAL_NEGATIVE)
	python3 tests/cases/metal_net_rerouted.py $(TRIAL_START) $< '$(TRIAL_REROUTED_NET)' \
	  $(TRIAL_NEGATIVE)/rerouted.def
	python3 tests/cases/def_wire_moved.py $< '$(subst [,\[,$(subst ],\],$(TRIAL_HELD_NET)))' \
	  $(TRIAL_NEGATIVE)/held_moved.def
	python3 tests/cases/metal_fill_moved.py $< $(TRIAL_NEGATIVE)/fill_moved.def
	@status=0; for case in rerouted held_moved fill_moved; do \
	  log=$(TRIAL_NEGATIVE)/$$case.log; \
	  if $(TRIAL_ENV) python3 scripts/metal_compare.py --start $(TRIAL_START) \
	      --final $(TRIAL_NEGATIVE)/$$case.def > $$log 2>&1; then \
	    echo "FAIL: the comparison passed $$case"; status=1; \
	  elif grep -q "^METAL COMPARISON FAIL" $$log; then echo "PASS: $$case: $$(grep '^METAL COMPARISON' $$log)"; \
	  else echo "FAIL: the comparison did not run on $$case"; tail -5 $$log; status=1; fi; \
	done; exit $$status

# Run the whole trial
.PHONY: metal-trial
metal-trial: trial-check trial-compare trial-compare-negative
