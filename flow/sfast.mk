# the faster grade in the strip sdm_slice_split_fast: release 1.2's sources synthesized again with the core clock
# at 833 ps, laid out in release 1.1's slot with the split derivative's floorplan and the spare-cell base's spare
# plan. The flow's own stage scripts build it under build/sfast.

SFAST_OUT = build/sfast
SFAST_SYNTH_DIR = $(SFAST_OUT)/synth
SFAST_NETLIST = $(SFAST_SYNTH_DIR)/sdm_slice.synth.v
SFAST_CONSTRAINTS = constraints/sdm_slice_split_fast
SFAST_DESIGN = $(ECO2_DESIGN)
SFAST_RTL = $(ECO2_RTL_FILES)
SFAST_KIT = $(SPLIT_KIT)
SFAST_SYNTH = sfast-synth
SFAST_CONFIG = signoff/sdm_slice_split_fast.toml

.PHONY: sfast-synth

# release 1.2's patched sources through the same synthesis script and settings, with the grade's constraints
sfast-synth: $(ECO2_SRC)/stamp
	$(MAKE) --no-print-directory $(SFAST_NETLIST) SYNTH_DIR=$(SFAST_SYNTH_DIR) RTL_FILES="$(SFAST_RTL)" $(SFAST_KIT) \
	  SYNTH_KEEP_MODULES="$(SPLIT_KEEP_MODULES)" SYNTH_SDC=$(SFAST_CONSTRAINTS).flow.sdc

# release 1.2's slot, floorplan and spare plan, signed off at release 1.1's worst bump phase
SFAST_BUMP_SHIFT = $(SPLIT_BUMP_SHIFT)
SFAST_SPARES = $(SPARE_GRID)

# the grid at the grade's 87 mW (Physical design, section Faster grade in the strip): the split derivative's,
# with M5 straps between the core's over the 60 um at either end of the strip, where the drop peaks
SFAST_PDN_END_M5 = 60 0.12 0.072 5.4 3.0
SFAST_PDN_M6 =
SFAST_SETTINGS = FLOW_OUT=$(SFAST_OUT) FLOW_NETLIST=$(SFAST_NETLIST) FLOW_DELAY_LINE=banks $(SFAST_KIT) \
  FLOW_SDC=$(SFAST_CONSTRAINTS).flow.sdc FLOW_FUNC_SDC=$(SFAST_CONSTRAINTS).func.sdc \
  FLOW_SHIFT_SDC=$(SFAST_CONSTRAINTS).shift.sdc \
  FLOW_BUMP_SHIFT="$(SFAST_BUMP_SHIFT)" FLOW_PDN_BANK_M5="$(SPLIT_PDN_BANK_M5)" FLOW_CLOCK_SKEW=$(SPLIT_CLOCK_SKEW) \
  FLOW_PDN_M7="$(SPLIT_PDN_M7)" FLOW_PDN_M8_M9="$(SPLIT_PDN_M8_M9)" FLOW_PDN_MACRO_M5="$(SPLIT_PDN_MACRO_M5)" \
  FLOW_PDN_TABLE_M6="$(SPLIT_PDN_TABLE_M6)" FLOW_PDN_M6="$(SFAST_PDN_M6)" FLOW_PDN_END_M5="$(SFAST_PDN_END_M5)" \
  FLOW_SPARES=$(SFAST_SPARES) FLOW_UTILIZATION_MAX=$(SFAST_UTILIZATION_MAX) \
  FLOW_FLOORPLAN_CASES="tests/cases/floorplan_split tests/cases/floorplan_spare tests/cases/floorplan_sfast"
# The slot is release 1.1's, frozen, so the netlist at 833 ps sets the utilization: 53.01% against the 52%
# within 1% of every other level. The floorplan check holds the grade to at most 53.5%.
SFAST_UTILIZATION_MAX = 53.5
# every phase of release 1.1's row of bumps: quarter-pitch steps over two pitches, since a shift of one pitch swaps
# the rails, and the shifts at which a column of bumps has just left the die at either end
SFAST_PHASES = 0:0 4:0 12.5:0 25:0 37.5:0 46:0 50:0 54:0 62.5:0 75:0 87.5:0 96:0
SFAST_SOURCES = signoff/sfast.toml
# the workload that gives the sign-off's power, with its APB transfers placed for the grade's core clock, release
# 1.2's bench cases, and release 1.0's placed DEF, to which the frozen check holds the outline and pins
SFAST_CASES = $(SFAST_OUT)/cases_833
SFAST_SIGNOFF_NEEDS = $(SFAST_CASES)/stamp $(ECO2_SRC)/tests/cases/stamp place

# the spares of the routed layout, as the spare-cell base lists its own, among the grade's own checks
SFAST_MORE_CHECKS = sfast-spare-list
.PHONY: sfast-spare-list
sfast-spare-list:
	$(MAKE) --no-print-directory spare-list SPARE_LIST_DEF=$(SFAST_OUT)/eco.def SPARE_LIST_CLUSTERS=$(SFAST_OUT)/spares.txt

$(eval $(call variant_rules,sfast,SFAST))

# the run record's picture of the grade's routed layout
runs/sfast_layout.png: $(SFAST_OUT)/eco.png
	convert $< -resize 1000x -colors 64 -depth 8 -strip $@

# the workload alone first, as power reads it; a test that the model cannot place at 833 ps is named in
# unplaced.txt
SFAST_BENCH_TESTS = startup reset_core reset_apb reset_both delay pilots saturation load_refresh neighbor retune

$(SFAST_CASES)/stamp: scripts/cases_at_period.py $(ECO2_SRC)/stamp
	rm -rf $(@D)
	$(PYTHON) scripts/cases_at_period.py --model $(ECO2_SRC)/model --core-ns 0.833 -- --out $(@D) workload
	$(PYTHON) scripts/cases_at_period.py --model $(ECO2_SRC)/model --core-ns 0.833 --unplaced $(@D)/unplaced.txt -- \
	  --out $(@D) $(SFAST_BENCH_TESTS)
	@touch $@
