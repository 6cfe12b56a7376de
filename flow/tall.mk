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
