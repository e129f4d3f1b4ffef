# Spare base on release 1.3's ECO layout, read by the Makefile with ECO=spare

SPARE_ENV = LEFS="$(LEFS)" LIBS="$(SLOW_LIBS)"
SPARE_THREADS := 4

# Release 1.3's ECO layout and its parasitics come from its own build
$(ECO_FINAL_RESULTS)/6_final.def $(ECO_LEVEL_SCAN_CHAINS) $(ECO_HANDOFF_SLOW_SPEF):
	$(MAKE) --no-print-directory final $(ECO_HANDOFF_SLOW_SPEF) ECO=1

# Cells of the ten worst setup paths, which the groups keep a site away from
$(SPARE_WORK)/critical.txt: $(ECO_FINAL_RESULTS)/6_final.def $(ECO_HANDOFF_SLOW_SPEF)
	@mkdir -p $(SPARE_WORK)
	@$(SPARE_ENV) IN_DEF=$(ECO_FINAL_RESULTS)/6_final.def SPEF=$(ECO_HANDOFF_SLOW_SPEF) MODE_SDC=$(SDC_func) OUT=$@.tmp \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) flow/spare/critical.tcl > $(SPARE_WORK)/critical.log 2>&1 \
	  || { tail -20 $(SPARE_WORK)/critical.log; exit 1; }
	@grep "^Worst setup" $(SPARE_WORK)/critical.log
	@mv $@.tmp $@

# Groups into fill space, then a trial route of every pin of every group and the tie route, each with every
# other net held. A group that either route cannot serve is placed again away from the refused cells, for up to
# four rounds.
SPARE_ROUTE = $(SPARE_ENV) IN_DEF=$(SPARE_WORK)/placed.def ROUTE_MODE=$(1) DRC_REPORT=$(SPARE_WORK)/$(1)_$$round.rpt \
    REFUSED=$(SPARE_WORK)/refused_$(1)_$$round.txt OUT_DEF=$(SPARE_WORK)/$(1)_$$round.def \
    $(OPENROAD_EXE) -exit -no_init -threads $(SPARE_THREADS) flow/spare/route.tcl > $(SPARE_WORK)/$(1)_$$round.log 2>&1

$(SPARE_WORK)/placed.def $(SPARE_WORK)/spares.txt $(SPARE_WORK)/ties.def &: $(ECO_FINAL_RESULTS)/6_final.def \
    $(SPARE_WORK)/critical.txt
	@echo "Spare groups in $(SPARE_WORK)"
	@cd $(SPARE_WORK) && rm -f refused.txt placed.def ties.def && touch refused.txt
	@for round in 1 2 3 4; do \
	  python3 flow/spare/place.py $(ECO_FINAL_RESULTS)/6_final.def --lefs $(LEFS) --critical $(SPARE_WORK)/critical.txt \
	    --avoid $(SPARE_WORK)/refused.txt --out $(SPARE_WORK)/placed.def --map $(SPARE_WORK)/spares.txt \
	    --groups $(SPARE_WORK)/groups.txt > $(SPARE_WORK)/place_$$round.log || { cat $(SPARE_WORK)/place_$$round.log; exit 1; }; \
	  grep "^Spare groups" $(SPARE_WORK)/place_$$round.log; \
	  $(call SPARE_ROUTE,trial) & \
	  $(call SPARE_ROUTE,ties); ties=$$?; wait $$!; trial=$$?; \
	  test $$trial -eq 0 -a $$ties -eq 0 || { tail -5 $(SPARE_WORK)/trial_$$round.log $(SPARE_WORK)/ties_$$round.log; exit 1; }; \
	  grep -h "^Spare .* route:" $(SPARE_WORK)/trial_$$round.log $(SPARE_WORK)/ties_$$round.log; \
	  if [ ! -s $(SPARE_WORK)/refused_trial_$$round.txt ] && [ ! -s $(SPARE_WORK)/refused_ties_$$round.txt ]; then \
	    cp $(SPARE_WORK)/ties_$$round.def $(SPARE_WORK)/ties.def; exit 0; fi; \
	  cat $(SPARE_WORK)/refused_trial_$$round.txt $(SPARE_WORK)/refused_ties_$$round.txt >> $(SPARE_WORK)/refused.txt; \
	done; \
	echo "FAIL: spare groups still refused after four rounds"; exit 1

$(SPARE_WORK)/spliced.def: $(SPARE_WORK)/placed.def $(SPARE_WORK)/ties.def
	python3 flow/spare/splice.py $(SPARE_WORK)/placed.def $(SPARE_WORK)/ties.def --out $@

# Fill of the groups' sites, final database, netlist and the router's extraction
$(FINAL_RESULTS)/6_final.odb: $(SPARE_WORK)/spliced.def
	@mkdir -p $(FINAL_RESULTS)
	@$(SPARE_ENV) IN_DEF=$< FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" OUT_DIR=$(FINAL_RESULTS) \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) flow/spare/finish.tcl > $(SPARE_WORK)/finish.log 2>&1 \
	  || { tail -20 $(SPARE_WORK)/finish.log; exit 1; }
	@grep -E "^Spare (base|cells)" $(SPARE_WORK)/finish.log
	@cp $(SPARE_WORK)/spares.txt $(FINAL_WORK)/spares_map.txt

# GDS merged as the flow merges it
$(FINAL_RESULTS)/6_final.gds: $(FINAL_RESULTS)/6_final.odb
	@cp $(RESULTS)/1_2_yosys.sdc $(FINAL_RESULTS)/
	@mkdir -p $(SPARE_WORK)/logs/ihp-sg13g2/$(TOP)/base $(SPARE_WORK)/reports/ihp-sg13g2/$(TOP)/base
	$(call orfs,$(SPARE_WORK)) do-gds > $(SPARE_WORK)/gds.log 2>&1 || { tail -20 $(SPARE_WORK)/gds.log; exit 1; }

# Only the tie nets are new wiring, and nothing of release 1.3's layout moves
.PHONY: spare-compare
spare-compare: $(FINAL_STAMP)
	python3 scripts/def_compare.py $(ECO_FINAL_RESULTS)/6_final.def $(FINAL)/venc.def --held \
	  --list $(FINAL_WORK)/changes.txt
