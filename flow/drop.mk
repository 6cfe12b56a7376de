# static drop of release 1.2 and of the faster grade in the strip at the power of the bench's measured window, by
# the project's own grid analysis at the sign-off's feed points. It reads the layouts, the dumps of the own power
# runs and the sign-off's reports as they stand, and never starts the flow or a sign-off.

DROP_THREADS = 4
# the TT corner's supply, at which the sign-off judges its share of the drop
DROP_SUPPLY = 0.70
DROP_PLAN_MV = $(PHASE_SWEEP_TARGET_MV)
DROP_TOLERANCE = 5
# each feed point is the crossing of the rail's 0.48 um M8 and M9 straps under a bump
DROP_SOURCE_UM = 0.48
DROP_LEFS = $(KIT_TECH_LEF) $(foreach vt,L R SL,$(KIT_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SPLIT_MACRO_LEFS)
DROP_LAYERS = M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

# The grid is solved by OpenROAD's analyze_power_grid from the DEF, the solver that the sign-off runs. The layout
# tool's own solver meets each M1 to M2 via array at one node of the rail, and read VDD 8.0% over the sign-off at
# the faster grade's signed-off phase, beyond the 5% that the check allows. make drop-NAME DROP_GRID=layout runs
# it again, into a folder of its own.
DROP_GRID ?= open
DROP_FOLDER = $(if $(filter layout,$(DROP_GRID)),_layout_tool)
drop_grid_run = $(if $(filter layout,$(DROP_GRID)),$(call layout_run,flow/drop.tcl,$(1)),\
  timeout $(LAYOUT_TIMEOUT) openroad -threads $(DROP_THREADS) -no_splash -exit flow/drop.tcl > $(1) 2>&1)

# the sign-off's report and feed points at a phase: the level's own sign-off at its signed-off phase, else the
# run of its phase sweep
# $(call drop_report,NAME,PHASE) and $(call drop_sources,NAME,PHASE)
drop_report = $(if $(filter $(2),$($(1)_SIGNED)),$($(1)_SIGNOFF),$($(1)_SWEEP)/$(subst :,_,$(2)))/report.json
drop_sources = $(if $(filter $(2),$($(1)_SIGNED)),$($(1)_SOURCES),$($(1)_SWEEP)/$(subst :,_,$(2)).feed/$(DROP_FEED))
DROP_FEED = power_sources.toml

# the judge's PHASE=REPORT list, with another report in place of the signed-off phase's if one is given
# $(call drop_reports,NAME[,REPORT])
drop_phase_report = $(or $(and $(filter $(2),$($(1)_SIGNED)),$(3)),$(call drop_report,$(1),$(2)))
drop_reports = $(foreach phase,$($(1)_PHASES),$(phase)=$(call drop_phase_report,$(1),$(phase),$(2)))

# the sign-off's bound on the drop, in percent of the supply
# $(call drop_limit_pct,LIMITS)
drop_limit_pct = $(shell $(PYTHON) -c 'import tomllib; \
  print(tomllib.load(open("$(1)", "rb"))["limits"]["ir_drop_pct"])')

# release 1.2's own power at 941 ps, with the sign-off's figures of run eco2-2 (mW at TT)
ECO2_POWER_DIR = build/eco2_power
ECO2_POWER_RUN = e2p-1
ECO2_POWER_LAYOUT = $(ECO2_LAYOUT)
ECO2_POWER_SDC = constraints/sdm_slice.func.sdc
ECO2_POWER_CONFIG = $(ECO2_CONFIG)
ECO2_POWER_LIMITS = signoff/sdm_slice_split_eco2.limits.toml
ECO2_POWER_SIGNOFF = macros=71.78 internal=51.50 switching=2.40 leakage=4.15 total=76.66
ECO2_POWER_NEEDS = $(ECO2_LAYOUT)/eco.def $(ECO2_LAYOUT)/eco.odb $(ECO2_LAYOUT)/eco.spef \
  $(ECO2_SRC)/tests/cases/stamp $(ECO2_SRC)/stamp build/kit/kit.mk

$(eval $(call power_rules,eco2-power-941,ECO2_POWER))

# A level sets NAME_POWER (its power target), NAME_POWER_DIR, NAME_LAYOUT, NAME_LIMITS, NAME_SIGNOFF (the sign-off's
# folder), NAME_SOURCES (its feed points), NAME_SIGNED (its signed-off phase), NAME_PHASES and NAME_SWEEP (the
# phase sweep's folder, for the other phases), then calls
#   $(eval $(call drop_rules,name,NAME))
define drop_rules
.PHONY: drop-$(1) drop-$(1)-faults

$(2)_DIR = build/drop/$(1)$$(DROP_FOLDER)
$(2)_PAIRS = $$(foreach phase,$$($(2)_PHASES),$$(phase)=$$(call drop_sources,$(2),$$(phase)))
$(2)_JUDGE = $$(PYTHON) scripts/drop_window.py judge --phases $$($(2)_PHASES) --layout $$($(2)_LAYOUT)/eco.def \
	  --supply $$(DROP_SUPPLY) --limit-pct $$(call drop_limit_pct,$$($(2)_LIMITS)) --plan $$(DROP_PLAN_MV) \
	  --tolerance $$(DROP_TOLERANCE) --power $$($(2)_DIR)/power.txt --name drop-$(1)

drop-$(1): LAYOUT_THREADS = $$(DROP_THREADS)
drop-$(1): THREADS = $$(DROP_THREADS)
drop-$(1): $$($(2)_POWER)
	$$(call checks_need,$$($(2)_LAYOUT)/eco.def $$($(2)_LAYOUT)/eco.odb $$($(2)_SIGNOFF)/report.json $$($(2)_SOURCES))
	rm -rf $$($(2)_DIR)
	@mkdir -p $$($(2)_DIR)
	for pair in $$($(2)_PAIRS); do \
	  phase=$$$${pair%%=*}; folder=$$($(2)_DIR)/feed/$$$${phase%%:*}_$$$${phase#*:}; mkdir -p $$$$folder; \
	  FLOW_BUMP_SHIFT="$$$${phase%%:*} $$$${phase#*:}" FLOW_PHASE_OUT=$$$$folder FLOW_PHASE_DB=$$($(2)_LAYOUT)/eco.odb \
	    $$(call layout_run,flow/phase_sources.tcl,$$$$folder/layout.log) || { tail -20 $$$$folder/layout.log; exit 1; }; \
	  $$(PYTHON) scripts/drop_window.py feed --sources $$$$folder/power_sources.toml --same-as $$$${pair#*=} \
	    --size $$(DROP_SOURCE_UM) --supply $$(DROP_SUPPLY) --out $$$$folder || exit 1; \
	done
	$$(PYTHON) scripts/drop_window.py power --power-dir $$($(2)_POWER_DIR) --limits $$($(2)_LIMITS) --out $$($(2)_DIR)
	$$(PYTHON) scripts/drop_window.py resistance --rc $$(KIT_PLATFORM_DIR)/setRC.tcl --lef $$(KIT_TECH_LEF) \
	  --layers $$(DROP_LAYERS) --same-as M8=M7 M9=M7 > $$($(2)_DIR)/resistance.txt
	DROP_LEFS="$$(DROP_LEFS)" DROP_DEF=$$($(2)_LAYOUT)/eco.def DROP_DIR=$$($(2)_DIR) DROP_GRID_DIR=$$($(2)_DIR)/grid \
	  DROP_PHASES="$$(subst :,_,$$($(2)_PHASES))" DROP_SUPPLY=$$(DROP_SUPPLY) \
	  DROP_RESISTANCE="$$$$(cat $$($(2)_DIR)/resistance.txt)" \
	  $$(call drop_grid_run,$$($(2)_DIR)/grid.log) || { tail -20 $$($(2)_DIR)/grid.log; exit 1; }
	$$(PYTHON) scripts/drop_window.py worst --grid $$($(2)_DIR)/grid --phases $$($(2)_PHASES) --supply $$(DROP_SUPPLY) \
	  > $$($(2)_DIR)/own.csv || { cat $$($(2)_DIR)/own.csv; exit 1; }
	$$($(2)_JUDGE) --own $$($(2)_DIR)/own.csv --signoff $$(call drop_reports,$(2)) --out $$($(2)_DIR)/drop.txt

# the judge on planted inputs: the sign-off's VDD drop at the signed-off phase 10% high, the own window figures
# scaled by 1.3, and no report at all; each must fail for its own reason, and the kept inputs give drop.txt again
$(2)_FAULTS = $$($(2)_DIR)/faults

drop-$(1)-faults:
	test -f $$($(2)_DIR)/own.csv || { echo "drop-$(1): no $$($(2)_DIR)/own.csv; run make drop-$(1)"; exit 1; }
	rm -rf $$($(2)_FAULTS)
	@mkdir -p $$($(2)_FAULTS)
	jq '.checks.ir.items |= map(if .name == "drop/VDD" then .text |= (capture("^(?<pct>[0-9.]+)(?<rest>.*)$$$$") \
	  | "\((.pct | tonumber) * 1.1)\(.rest)") else . end)' $$(call drop_report,$(2),$$($(2)_SIGNED)) \
	  > $$($(2)_FAULTS)/high_signoff.json
	$$($(2)_JUDGE) --own $$($(2)_DIR)/own.csv --signoff $$(call drop_reports,$(2),$$($(2)_FAULTS)/high_signoff.json) \
	  --out $$($(2)_FAULTS)/high_signoff.txt > /dev/null; test $$$$? -ne 0
	grep -Eq '^drop-$(1): FAIL .*VDD at $$($(2)_SIGNED) -[0-9.]+% from the sign-off' $$($(2)_FAULTS)/high_signoff.txt
	awk -F, -v OFS=, 'NR > 1 && $$$$2 == "window" { $$$$4 = sprintf("%.3f", $$$$4 * 1.3) } 1' $$($(2)_DIR)/own.csv \
	  > $$($(2)_FAULTS)/scaled.csv
	$$($(2)_JUDGE) --own $$($(2)_FAULTS)/scaled.csv --signoff $$(call drop_reports,$(2)) \
	  --out $$($(2)_FAULTS)/scaled.txt > /dev/null; test $$$$? -ne 0
	grep -Eq '^V(DD|SS) .* window .*MISS, at or over' $$($(2)_FAULTS)/scaled.txt
	grep -Eq '^drop-$(1): FAIL .*mV at the window.s power' $$($(2)_FAULTS)/scaled.txt
	$$($(2)_JUDGE) --own $$($(2)_DIR)/own.csv --signoff $$(call drop_reports,$(2),$$($(2)_FAULTS)/none.json) \
	  > $$($(2)_FAULTS)/no_report.txt; test $$$$? -ne 0
	grep -q '^drop_window: FAIL no sign-off report at $$($(2)_SIGNED)' $$($(2)_FAULTS)/no_report.txt
	$$($(2)_JUDGE) --own $$($(2)_DIR)/own.csv --signoff $$(call drop_reports,$(2)) --out $$($(2)_FAULTS)/kept.txt \
	  > /dev/null; cmp $$($(2)_FAULTS)/kept.txt $$($(2)_DIR)/drop.txt
	@cat $$($(2)_FAULTS)/high_signoff.txt $$($(2)_FAULTS)/scaled.txt $$($(2)_FAULTS)/no_report.txt
	@echo "drop-$(1)-faults: the judge failed the high sign-off figure, the scaled window and the missing report," \
	  "and gave drop.txt again on the kept inputs"
endef

# release 1.2 at its signed-off phase, which the split derivative's sweep found the worst of release 1.1's row
ECO2_DROP_POWER = eco2-power-941
ECO2_DROP_POWER_DIR = $(ECO2_POWER_DIR)
ECO2_DROP_LAYOUT = $(ECO2_LAYOUT)
ECO2_DROP_LIMITS = $(ECO2_POWER_LIMITS)
ECO2_DROP_SIGNOFF = build/signoff/sdm_slice_split_eco2
ECO2_DROP_SOURCES = $(SPARE_SOURCES)
ECO2_DROP_SIGNED = $(word 1,$(SPARE_BUMP_SHIFT)):$(word 2,$(SPARE_BUMP_SHIFT))
ECO2_DROP_PHASES = $(ECO2_DROP_SIGNED)
ECO2_DROP_SWEEP =

$(eval $(call drop_rules,eco2,ECO2_DROP))

# the faster grade at its signed-off phase and at the two worst of its sweep of release 1.1's row
SFAST_DROP_POWER = sfast-power-833
SFAST_DROP_POWER_DIR = $(SFAST_POWER_DIR)
SFAST_DROP_LAYOUT = $(SFAST_OUT)
SFAST_DROP_LIMITS = $(SFAST_POWER_LIMITS)
SFAST_DROP_SIGNOFF = build/signoff/sdm_slice_split_fast
SFAST_DROP_SOURCES = $(SFAST_SOURCES)
SFAST_DROP_SIGNED = $(word 1,$(SFAST_BUMP_SHIFT)):$(word 2,$(SFAST_BUMP_SHIFT))
SFAST_DROP_PHASES = $(SFAST_DROP_SIGNED) 4:0 96:0
SFAST_DROP_SWEEP = $(SFAST_SWEEP)

$(eval $(call drop_rules,sfast,SFAST_DROP))
