# the split delay line derivative sdm_slice_split: release 1.1's function in release 1.1's strip slot, with the
# delay line on 20 fakeram_512x8 in four clock-gated banks. The flow's own stage scripts build it under
# build/split, driven by these settings.

SPLIT_OUT = build/split
SPLIT_DESIGN = split/design.json
SPLIT_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SPLIT_DESIGN)"))["files"]))')
SPLIT_SYNTH_DIR = $(SPLIT_OUT)/synth
SPLIT_NETLIST = $(SPLIT_SYNTH_DIR)/sdm_slice.synth.v

# the memory list and the banks' macro. The floorplan reads the 2048x39's view for the slot that sets release
# 1.1's north pin spans; no instance of it is made.
SPLIT_MACRO_LEFS = $(KIT_MACRO_LEFS) $(KIT_LEF_fakeram_512x8)
SPLIT_MACRO_LIBS_SS = $(KIT_MACRO_LIBS_SS) $(KIT_LIB_SS_fakeram_512x8)
SPLIT_MACRO_LIBS_FF = $(KIT_MACRO_LIBS_FF) $(KIT_LIB_FF_fakeram_512x8)
SPLIT_KIT = KIT_MACRO_LEFS="$(SPLIT_MACRO_LEFS)" KIT_MACRO_LIBS_SS="$(SPLIT_MACRO_LIBS_SS)" \
  KIT_MACRO_LIBS_FF="$(SPLIT_MACRO_LIBS_FF)"

.PHONY: split-synth

# release 1.1's patched sources with the banked wrapper, through the same synthesis script and settings. The
# reset synchronizers keep their borders: optimized into the APB registers, their test-mode bypass became
# logic in which test_mode held at 0 no longer cut the reset pin from the registers, and the sign-off's
# crossing search then found the raw reset at 761 of them.
SPLIT_KEEP_MODULES = sdm_reset_sync

split-synth: $(ECO1_SRC)/stamp
	$(MAKE) --no-print-directory $(SPLIT_NETLIST) SYNTH_DIR=$(SPLIT_SYNTH_DIR) RTL_FILES="$(SPLIT_RTL)" $(SPLIT_KIT) \
	  SYNTH_KEEP_MODULES="$(SPLIT_KEEP_MODULES)"

# the worst phase that the sweep found at release 1.1's row of bumps: 46 um east of the symmetric phase, where the
# west column is about to enter the die
SPLIT_BUMP_SHIFT = 46 0
# one VDD and one VSS M5 strap inside each bank macro's 4.18 um span, 0.9 um from either side (a pitch of
# 4.4 um draws the pair once)
SPLIT_PDN_BANK_M5 = 0.216 1.948 4.4 0.9
# the register tree is built to 15 ps, not 25 ps: around the row of banks at the clock pin, routing added 10 ps
# to the tree's 20 ps and passed the 30 ps that the registers may differ by
SPLIT_CLOCK_SKEW = 15
# the grid at the derivative's 76.4 mW (Physical design, section Split delay line derivative): M7 at 0.544 um
# and 1.8 um, M8 and M9 in 0.48 um straps at 1.04 um, M5 over the macros and M6 over the tables at 1.35 um
SPLIT_PDN_M7 = 0.544 0.096 1.8 0.9
SPLIT_PDN_M8_M9 = 0.48 0.04 1.04 0.3
SPLIT_PDN_MACRO_M5 = 0.216 0.459 1.35 0.6
SPLIT_PDN_TABLE_M6 = 0.288 0.387 1.35 0.513
SPLIT_SETTINGS = FLOW_OUT=$(SPLIT_OUT) FLOW_NETLIST=$(SPLIT_NETLIST) FLOW_DELAY_LINE=banks $(SPLIT_KIT) \
  FLOW_BUMP_SHIFT="$(SPLIT_BUMP_SHIFT)" FLOW_PDN_BANK_M5="$(SPLIT_PDN_BANK_M5)" FLOW_CLOCK_SKEW=$(SPLIT_CLOCK_SKEW) \
  FLOW_PDN_M7="$(SPLIT_PDN_M7)" FLOW_PDN_M8_M9="$(SPLIT_PDN_M8_M9)" FLOW_PDN_MACRO_M5="$(SPLIT_PDN_MACRO_M5)" \
  FLOW_PDN_TABLE_M6="$(SPLIT_PDN_TABLE_M6)" \
  FLOW_FLOORPLAN_CASES=tests/cases/floorplan_split
SPLIT_SOURCES = signoff/split.toml
SPLIT_SYNTH = split-synth
SPLIT_CONFIG = signoff/sdm_slice_split.toml
# release 1.0's placed DEF, whose outline and pins release 1.1 keeps, for the frozen check
SPLIT_SIGNOFF_NEEDS = place

$(eval $(call variant_rules,split,SPLIT))

.PHONY: tall-picture fast-picture split-picture

# the README's picture, every outline at one scale (the strip's picture is 1000 pixels for its 307.584 um die):
# release 1.1's routed strip with ECO 1's cells ringed over the routed split derivative, then the routed tall
# derivative and the routed faster grade
tall-picture fast-picture split-picture: doc/layouts.png

doc/layouts.png: doc/layout_eco1.png $(SPLIT_OUT)/eco.png $(TALL_OUT)/eco.png $(FAST_OUT)/eco.png
	width=$$(python3 -c 'print(round(1000 / 307.584 * 137.592))'); \
	convert \( $< -size 1x40 xc:black \( $(SPLIT_OUT)/eco.png -resize 1000x \) -background black -append \) \
	  -size 40x1 xc:black \( $(TALL_OUT)/eco.png -resize $${width}x \) -size 40x1 xc:black \
	  \( $(FAST_OUT)/eco.png -resize $${width}x \) -background black -gravity south +append -resize 1400x -depth 8 \
	  -strip $@

# the run record's picture of the split derivative's routed layout
runs/split_layout.png: $(SPLIT_OUT)/eco.png
	convert $< -resize 1000x -colors 64 -depth 8 -strip $@
