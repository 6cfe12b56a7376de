# the faster grade sdm_slice_tall_fast: release 1.1's function, synthesized again with the core clock at 833 ps,
# in the tall derivative's slot (its core, pins and bump phase). The flow's own stage scripts build it under
# build/fast, driven by these settings.

FAST_OUT = build/fast
FAST_SYNTH_DIR = build/fast/synth
FAST_NETLIST = $(FAST_SYNTH_DIR)/sdm_slice.synth.v
FAST_CONSTRAINTS = constraints/sdm_slice_tall_fast
# the derivative's core, which its placed DEF gives and the sign-off's frozen table holds
FAST_CORE_SIZE = 135.432 172.8
FAST_BUMP_SHIFT = $(TALL_BUMP_SHIFT)
# the grid at the grade's power (Physical design, section Faster grade): M7 at 1.8 um in place of 2.7 um, M5
# over the macros at 1.35 um in place of 2.7 um, and M6 over the tables alone at 1.35 um
FAST_PDN_M7 = 0.544 0.096 1.8 0.9
FAST_PDN_M8_M9 = $(TALL_PDN_M8_M9)
FAST_PDN_MACRO_M5 = 0.216 0.459 1.35 0.6
FAST_PDN_MACRO_M6 = $(TALL_PDN_MACRO_M6)
FAST_PDN_TABLE_M6 = 0.288 0.387 1.35 0.513
FAST_SETTINGS = FLOW_OUT=$(FAST_OUT) FLOW_NETLIST=$(FAST_NETLIST) FLOW_OUTLINE=tall FLOW_CORE_SIZE="$(FAST_CORE_SIZE)" \
  FLOW_SDC=$(FAST_CONSTRAINTS).flow.sdc FLOW_FUNC_SDC=$(FAST_CONSTRAINTS).func.sdc \
  FLOW_SHIFT_SDC=$(FAST_CONSTRAINTS).shift.sdc \
  FLOW_BUMP_SHIFT="$(FAST_BUMP_SHIFT)" FLOW_PDN_M7="$(FAST_PDN_M7)" FLOW_PDN_M8_M9="$(FAST_PDN_M8_M9)" \
  FLOW_PDN_MACRO_M5="$(FAST_PDN_MACRO_M5)" FLOW_PDN_MACRO_M6="$(FAST_PDN_MACRO_M6)" \
  FLOW_PDN_TABLE_M6="$(FAST_PDN_TABLE_M6)" \
  FLOW_BRANCH_UNDER_STRAP=1 FLOW_FLOORPLAN_CASES=tests/cases/floorplan_tall
FAST_SOURCES = signoff/fast.toml
# the workload that gives the sign-off's power, with its APB transfers placed for the grade's core clock
FAST_CASES = $(FAST_OUT)/cases_833
# and the derivative's placed DEF, to which the frozen check holds the outline and pins
FAST_SIGNOFF_NEEDS = $(FAST_CASES)/stamp tall-place
FAST_SYNTH = fast-synth
FAST_CONFIG = signoff/sdm_slice_tall_fast.toml

.PHONY: fast-synth

# the patched RTL through the same synthesis script, with the grade's clock as the only changed setting
fast-synth: $(ECO1_SRC)/stamp
	$(MAKE) --no-print-directory $(FAST_NETLIST) SYNTH_DIR=$(FAST_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)" \
	  SYNTH_SDC=$(FAST_CONSTRAINTS).flow.sdc

$(FAST_CASES)/stamp: scripts/cases_at_period.py $(ECO1_SRC)/stamp
	rm -rf $(@D)
	$(PYTHON) scripts/cases_at_period.py --model $(ECO1_SRC)/model --core-ns 0.833 -- --out $(@D) workload
	@touch $@

$(eval $(call variant_rules,fast,FAST))

.PHONY: tall-picture fast-picture

# the README's picture: release 1.1's routed strip with ECO 1's cells ringed, then the routed derivative and the
# routed grade beside it at the same scale (the strip's picture is 1000 pixels for its 307.584 um die)
tall-picture fast-picture: doc/layouts.png

doc/layouts.png: doc/layout_eco1.png $(TALL_OUT)/eco.png $(FAST_OUT)/eco.png
	width=$$(python3 -c 'print(round(1000 / 307.584 * 137.592))'); \
	convert $< -size 40x1 xc:black \( $(TALL_OUT)/eco.png -resize $${width}x \) -size 40x1 xc:black \
	  \( $(FAST_OUT)/eco.png -resize $${width}x \) -background black -gravity south +append -resize 1000x -depth 8 -strip $@

# the run record's picture of the grade's routed layout
runs/fast_layout.png: $(FAST_OUT)/eco.png
	convert $< -resize 400x -colors 64 -depth 8 -strip $@
