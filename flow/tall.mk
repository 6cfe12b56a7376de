# the tall derivative sdm_slice_tall: release 1.1's netlist, the one that ECO 1 builds, in a tall outline with
# every macro upright. The flow's own stage scripts build it under build/tall, driven by these settings.

TALL_OUT = build/tall
TALL_NETLIST = $(ECO1_SYNTH_NETLIST)
TALL_BUMP_SHIFT = 68.8 37.5
TALL_PDN_M7 = 0.544 0.096 2.7 1.35
TALL_PDN_M8_M9 = 0.48 0.04 1.04 0.3
TALL_PDN_MACRO_M6 = 0.288 1.062 2.7 0.513
TALL_SETTINGS = FLOW_OUT=$(TALL_OUT) FLOW_NETLIST=$(TALL_NETLIST) FLOW_OUTLINE=tall FLOW_CORE_SIZE= \
  FLOW_BUMP_SHIFT="$(TALL_BUMP_SHIFT)" FLOW_PDN_M7="$(TALL_PDN_M7)" FLOW_PDN_M8_M9="$(TALL_PDN_M8_M9)" \
  FLOW_PDN_MACRO_M6="$(TALL_PDN_MACRO_M6)" \
  FLOW_BRANCH_UNDER_STRAP=1 FLOW_FLOORPLAN_CASES=tests/cases/floorplan_tall
TALL_SOURCES = signoff/tall.toml

TALL_SYNTH = eco1-synth
TALL_CONFIG = signoff/sdm_slice_tall.toml

$(eval $(call variant_rules,tall,TALL))

.PHONY: tall-picture

# the README's picture: release 1.1's routed strip with ECO 1's cells ringed, and the routed derivative beside
# it at the same scale (the strip's picture is 1000 pixels for its 307.584 um die)
tall-picture: doc/layouts.png

doc/layouts.png: doc/layout_eco1.png $(TALL_OUT)/eco.png
	convert $< -size 40x1 xc:black \( $(TALL_OUT)/eco.png -resize $$(python3 -c 'print(round(1000 / 307.584 * 137.592))')x \) \
	  -background black -gravity south +append -resize 1000x -depth 8 -strip $@
