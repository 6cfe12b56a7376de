# the tall derivative sdm_slice_tall: release 1.1's netlist, the one that ECO 1 builds, in a tall outline with
# every macro upright. The flow's own stage scripts build it under build/tall, driven by these settings.

TALL_OUT = build/tall
TALL_NETLIST = $(ECO1_SYNTH_NETLIST)
TALL_BUMP_SHIFT = 0 0
TALL_SETTINGS = FLOW_OUT=$(TALL_OUT) FLOW_NETLIST=$(TALL_NETLIST) FLOW_OUTLINE=tall FLOW_CORE_SIZE= \
  FLOW_BUMP_SHIFT="$(TALL_BUMP_SHIFT)" FLOW_FLOORPLAN_CASES=tests/cases/floorplan_tall

.PHONY: tall-place tall-layout

tall-place: eco1-synth
	$(MAKE) --no-print-directory $(TALL_SETTINGS) place

tall-layout: eco1-synth
	$(MAKE) --no-print-directory $(TALL_SETTINGS) $(TALL_OUT)/eco.gds $(TALL_OUT)/clock_report.txt check-floorplan
