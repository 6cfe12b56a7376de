# physical flow after placement: clock tree, routing, GDS, clock report and sign-off

FLOW_LIBS_FF = $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,$(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_*.lib*))) \
               $(KIT_MACRO_LIBS_FF)

# from the clock tree on, the layout is timed and repaired in both sign-off modes at once
FLOW_FUNC_SDC ?= constraints/sdm_slice.func.sdc
FLOW_SHIFT_SDC ?= constraints/sdm_slice.shift.sdc
FLOW_BACKEND_SDC_FILES = $(wildcard constraints/*.tcl) $(FLOW_FUNC_SDC) $(FLOW_SHIFT_SDC)

# clock tree
FLOW_CLOCK_SKEW ?= 25
FLOW_MACRO_OFFSET_FAST ?= 50
# 1 puts each macro branch buffer on a core M5 strap (the tall outline)
FLOW_BRANCH_UNDER_STRAP ?= 0
FLOW_SETUP_MARGIN ?= 10
FLOW_HOLD_MARGIN ?= 10

# routing
FLOW_ROUTE_ADJUSTMENT ?= 0.25

# ECO on the routed layout: what is below these margins (ps) is repaired. The sign-off reads setup about 10 ps
# better and hold about 1 ps worse than the layout tool's own timing of the same routed layout, so these keep
# the sign-off's slack at +44 ps setup and +7 ps hold or more.
FLOW_ECO_SETUP_MARGIN ?= 36
FLOW_ECO_HOLD_MARGIN ?= 10

# clock report limits
CLOCK_REPORT_SKEW_PS ?= 30
CLOCK_REPORT_OFFSET_FF_PS ?= 45

GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_TIMEOUT ?= 3600

export FLOW_LIBS_FF FLOW_FUNC_SDC FLOW_SHIFT_SDC FLOW_CLOCK_SKEW FLOW_MACRO_OFFSET_FAST FLOW_BRANCH_UNDER_STRAP FLOW_SETUP_MARGIN FLOW_HOLD_MARGIN FLOW_ROUTE_ADJUSTMENT
export FLOW_ECO_SETUP_MARGIN FLOW_ECO_HOLD_MARGIN

.PHONY: cts route eco gds clock-report route-picture signoff stage-slack grid-share

cts: $(FLOW_OUT)/cts.odb
route: $(FLOW_OUT)/final.odb
eco: $(FLOW_OUT)/eco.odb
gds: $(FLOW_OUT)/eco.gds
clock-report: $(FLOW_OUT)/clock_report.txt

# clock tree, early macro branch and repair at both corners
$(FLOW_OUT)/cts.inputs: flow/cts.tcl flow/scenes.tcl flow/macro_branch.tcl flow/clock_measure.tcl flow/stage_report.tcl \
                        $(FLOW_BACKEND_SDC_FILES) $(FLOW_OUT)/placed.odb FORCE
	$(call flow_inputs,$(filter-out FORCE,$^),$(FLOW_CLOCK_SKEW) $(FLOW_MACRO_OFFSET_FAST) $(FLOW_SETUP_MARGIN) $(FLOW_HOLD_MARGIN) \
	  $(FLOW_BRANCH_UNDER_STRAP))

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.inputs
	@rm -f $@ $(@:.odb=.def)
	$(call layout_run,flow/cts.tcl,$(FLOW_OUT)/cts.log)
	@cat $(FLOW_OUT)/cts_timing.txt
	$(CHECK_WITHDRAWN) $(@:.odb=.def)

# global and detailed routing, fill; final.def is written beside the database
$(FLOW_OUT)/final.inputs: flow/route.tcl flow/detail_route.tcl flow/scenes.tcl flow/stage_report.tcl $(FLOW_BACKEND_SDC_FILES) \
                          $(FLOW_OUT)/cts.odb FORCE
	$(call flow_inputs,$(filter-out FORCE,$^),$(FLOW_ROUTING_LAYERS) $(FLOW_CLOCK_LAYERS) $(FLOW_ROUTE_ADJUSTMENT) \
	  $(FLOW_SETUP_MARGIN) $(FLOW_HOLD_MARGIN))

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/final.inputs
	@rm -f $@ $(@:.odb=.def) $(@:.odb=.spef)
	$(call layout_run,flow/route.tcl,$(FLOW_OUT)/route.log)
	@cat $(FLOW_OUT)/routed_timing.txt $(FLOW_OUT)/route_summary.txt
	$(CHECK_WITHDRAWN) $(@:.odb=.def)

$(FLOW_OUT)/final.def $(FLOW_OUT)/final.spef: $(FLOW_OUT)/final.odb ;

# ECO: timing, slew and capacitance on the extracted routed layout, repaired with the touched nets rerouted.
# Where nothing is left to fix, the routed database passes on unchanged.
$(FLOW_OUT)/eco.inputs: flow/eco.tcl flow/detail_route.tcl flow/scenes.tcl flow/stage_report.tcl $(FLOW_BACKEND_SDC_FILES) $(FLOW_OUT)/final.odb \
                        $(FLOW_OUT)/final.spef FORCE
	$(call flow_inputs,$(filter-out FORCE,$^),$(FLOW_ECO_SETUP_MARGIN) $(FLOW_ECO_HOLD_MARGIN) $(FLOW_ROUTING_LAYERS) \
	  $(FLOW_CLOCK_LAYERS) $(FLOW_ROUTE_ADJUSTMENT))

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.inputs
	@rm -f $@ $(@:.odb=.def) $(@:.odb=.spef) $(@:.odb=.txt)
	$(call layout_run,flow/eco.tcl,$(FLOW_OUT)/eco.log)
	@grep -qx 'changed [01]' $(@:.odb=.txt) || { echo "eco: no verdict in $(@:.odb=.txt)"; exit 1; }
	@if grep -qx 'changed 0' $(@:.odb=.txt); then \
	  for suffix in def spef odb; do cp $(FLOW_OUT)/final.$$suffix $(FLOW_OUT)/eco.$$suffix || exit 1; done; fi
	@cat $(@:.odb=.txt)
	$(CHECK_WITHDRAWN) $(@:.odb=.def)

$(FLOW_OUT)/eco.def $(FLOW_OUT)/eco.spef $(FLOW_OUT)/eco.txt: $(FLOW_OUT)/eco.odb ;

# the fakeram macros have no layout in the kit, so they stay empty cells, taken as their LEF pins
$(FLOW_OUT)/%.gds: flow/stream_gds.py $(FLOW_OUT)/%.def
	$(GDS_PYTHON) flow/stream_gds.py --def $(FLOW_OUT)/$*.def --tech $(KIT_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_TECH_LEF) $(FLOW_CELL_LEFS) $(KIT_MACRO_LEFS) \
	  --gds $(foreach vt,L R SL,$(KIT_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --black-box 'fakeram*' --out $@.new
	mv $@.new $@
	$(CHECK_WITHDRAWN) $@

# skew, insertion delay and macro offset at SS and FF on the extracted layout
$(FLOW_OUT)/clock_report.txt: scripts/clock_report.tcl flow/clock_measure.tcl flow/scenes.tcl $(FLOW_BACKEND_SDC_FILES) \
                              $(FLOW_OUT)/eco.odb
	CLOCK_REPORT_DB=$(FLOW_OUT)/eco.odb CLOCK_REPORT_SPEF=$(FLOW_OUT)/eco.spef CLOCK_REPORT_OUT=$@.new \
	  CLOCK_REPORT_SKEW_PS=$(CLOCK_REPORT_SKEW_PS) CLOCK_REPORT_OFFSET_FF_PS=$(CLOCK_REPORT_OFFSET_FF_PS) \
	  $(call layout_run,scripts/clock_report.tcl,$(FLOW_OUT)/clock_report.log) || { tail -5 $(FLOW_OUT)/clock_report.log; exit 1; }
	mv $@.new $@
	@tail -1 $@

# worst setup slack of each class of path that the plan budgets, a report for the physical plan and run records
stage-slack: $(FLOW_OUT)/stage_slack.txt

$(FLOW_OUT)/stage_slack.txt: scripts/stage_slack.tcl flow/scenes.tcl $(FLOW_BACKEND_SDC_FILES) $(FLOW_OUT)/eco.odb
	STAGE_SLACK_DB=$(FLOW_OUT)/eco.odb STAGE_SLACK_SPEF=$(FLOW_OUT)/eco.spef STAGE_SLACK_OUT=$@.new \
	  $(call layout_run,scripts/stage_slack.tcl,$(FLOW_OUT)/stage_slack.log) || { tail -5 $(FLOW_OUT)/stage_slack.log; exit 1; }
	mv $@.new $@

# the share of M5 to M7 that the supply straps take, over the core, the macros and the cells (a report)
grid-share: $(FLOW_OUT)/eco.def
	$(PYTHON) scripts/grid_share.py $(FLOW_OUT)/eco.def --lef $(KIT_MACRO_LEFS) --core $$(awk \
	  '/^core_width_um/ {w = $$2} /^core_height_um/ {h = $$2} /^die_width_um/ {dw = $$2} /^die_height_um/ {dh = $$2} \
	   END {m = (dw - w) / 2; n = (dh - h) / 2; print m, n, m + w, n + h}' $(FLOW_OUT)/outline.txt)

route-picture: $(FLOW_OUT)/eco.png

$(FLOW_OUT)/eco.png: flow/picture.tcl $(FLOW_OUT)/eco.def
	FLOW_PICTURE_DEF=$(FLOW_OUT)/eco.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -threads 4 -no_splash -exit flow/picture.tcl > $(FLOW_OUT)/eco_picture.log

# the whole sign-off: the command on the routed GDS of release 1.0, the project's own checks, then the same
# for ECO 1, which is patched into that layout, the tall derivative, the faster grade, the split derivative, its
# spare-cell base, ECO 2, which is patched into the base's layout, and the faster grade in the strip; then the
# integration check of the strip's two current releases, and its planted faults
signoff: $(FLOW_OUT)/eco.gds $(FLOW_OUT)/clock_report.txt check-floorplan
	timeout $(SIGNOFF_TIMEOUT) signoff run signoff/sdm_slice.toml -j $(SIGNOFF_JOBS); \
	  status=$$?; $(MAKE) --no-print-directory checks || status=1; \
	  $(MAKE) --no-print-directory signoff-eco1 || status=1; $(MAKE) --no-print-directory signoff-tall || status=1; \
	  $(MAKE) --no-print-directory signoff-fast || status=1; $(MAKE) --no-print-directory signoff-split || status=1; \
	  $(MAKE) --no-print-directory signoff-spare || status=1; $(MAKE) --no-print-directory signoff-eco2 || status=1; \
	  $(MAKE) --no-print-directory signoff-sfast || status=1; \
	  $(MAKE) --no-print-directory integration-check || status=1; \
	  $(MAKE) --no-print-directory integration-faults || status=1; exit $$status
