# physical flow: floorplan, scan, power grid and global placement

-include build/kit/kit.mk
-include tools/layout.mk

FLOW_OUT ?= build/layout
FLOW_NETLIST ?= build/synth/sdm_slice.synth.v
FLOW_SDC ?= constraints/sdm_slice.flow.sdc
FLOW_SDC_FILES ?= $(wildcard constraints/*.tcl) $(FLOW_SDC)
FLOW_TURN_COUNT_STORES ?= 0
# the delay line lies turned (R90) along the north edge, or stands upright (R0) in a trial core whose height
# FLOW_CORE_SIZE sets
FLOW_DELAY_LINE ?= turned

# the strip (about 4:1) or the tall outline with every macro upright
FLOW_OUTLINE ?= strip

# outline frozen at RTL freeze (core width and height in um, 52.0% of the netlist of that commit)
FLOW_CORE_SIZE ?= 305.424 76.410
FLOW_ROUTING_LAYERS ?= M2-M7
FLOW_CLOCK_LAYERS ?= M4-M7
FLOW_PLACE_DENSITY ?= 0.60
# pitch in um of the spare-cell clusters' grid; empty for no spares
FLOW_SPARES ?=
# shift of the bump array from its symmetric phase, x and y in um; empty keeps the symmetric phase
FLOW_BUMP_SHIFT ?=
# top straps (width, spacing, pitch and offset in um); empty keeps the strip's
FLOW_PDN_M7 ?=
FLOW_PDN_M8_M9 ?=
FLOW_PDN_MACRO_M5 ?=
FLOW_PDN_MACRO_M6 ?=
# M6 straps over the tables alone; empty gives them those of the other macros
FLOW_PDN_TABLE_M6 ?=
# the core's M6 straps; empty keeps the strip's
FLOW_PDN_M6 ?=
# more M5 straps at both ends of the strip (span, then width, spacing, pitch and offset in um); empty for none
FLOW_PDN_END_M5 ?=
# the M5 strap pair inside each delay line bank macro (width, spacing, pitch and offset in um)
FLOW_PDN_BANK_M5 ?=

FLOW_CELL_LEFS = $(foreach vt,L R SL,$(KIT_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_LIBS_SS = $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,$(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
               $(KIT_MACRO_LIBS_SS)
FLOW_KIT_STAMP = build/kit/stamp.json

export FLOW_OUT FLOW_OUTLINE FLOW_SPARES FLOW_NETLIST FLOW_SDC FLOW_TURN_COUNT_STORES FLOW_DELAY_LINE FLOW_CORE_SIZE FLOW_BUMP_SHIFT FLOW_PDN_M7 FLOW_PDN_M8_M9 FLOW_PDN_MACRO_M5 FLOW_PDN_MACRO_M6 FLOW_PDN_TABLE_M6 FLOW_PDN_BANK_M5 FLOW_PDN_M6 FLOW_PDN_END_M5 FLOW_ROUTING_LAYERS FLOW_CLOCK_LAYERS FLOW_PLACE_DENSITY
export FLOW_CELL_LEFS FLOW_LIBS_SS KIT_PLATFORM_DIR KIT_TECH_LEF KIT_MACRO_LEFS

$(FLOW_KIT_STAMP): build/kit/kit.mk ;

# a stage runs again only when the content of its inputs or settings changes
# $(call flow_inputs,FILES,SETTINGS)
# (the scratch file is the shell's own, so that two make calls that check the same stage at once do not race)
define flow_inputs
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(1) > $$new && echo '$(2)' >> $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# the floorplan check's upper bound on utilization (percent) for a level whose outline is another level's frozen
# slot; empty holds the level to 52% within 1%
FLOW_UTILIZATION_MAX ?=

# bad inputs that the floorplan check must catch, for each outline
FLOW_FLOORPLAN_CASES ?= tests/cases/floorplan

.PHONY: floorplan place layout-picture check-floorplan early flow-clean FORCE

floorplan: $(FLOW_OUT)/floorplan.odb
place: $(FLOW_OUT)/placed.odb check-floorplan

# floorplan, macros, rows and pins
$(FLOW_OUT)/floorplan.inputs: flow/floorplan.tcl flow/pins.tcl flow/scan_cells.tcl flow/spares.tcl $(FLOW_NETLIST) \
                              $(FLOW_KIT_STAMP) FORCE
	$(call flow_inputs,$(filter-out FORCE,$^),$(FLOW_TURN_COUNT_STORES) $(FLOW_DELAY_LINE) $(FLOW_CORE_SIZE) $(FLOW_OUTLINE)$(if \
	  $(FLOW_SPARES), spares $(FLOW_SPARES)))

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.inputs
	@rm -f $@ $(@:.odb=.def)
	$(call layout_run,flow/floorplan.tcl,$(FLOW_OUT)/floorplan.log)

# scan flops
$(FLOW_OUT)/swapped.inputs: flow/scan_swap.tcl flow/scan_cells.tcl $(FLOW_OUT)/floorplan.odb FORCE
	$(call flow_inputs,$(filter-out FORCE,$^),)

$(FLOW_OUT)/swapped.odb: $(FLOW_OUT)/swapped.inputs
	@rm -f $@ $(@:.odb=.def)
	$(call layout_run,flow/scan_swap.tcl,$(FLOW_OUT)/swapped.log)

# power grid
$(FLOW_OUT)/pdn.inputs: flow/pdn.tcl flow/bumps.tcl $(FLOW_OUT)/swapped.odb FORCE
	$(call flow_inputs,$(filter-out FORCE,$^),$(FLOW_BUMP_SHIFT) $(FLOW_PDN_M7) $(FLOW_PDN_M8_M9) \
	  $(FLOW_PDN_MACRO_M5) $(FLOW_PDN_MACRO_M6)$(if $(FLOW_PDN_TABLE_M6), tables $(FLOW_PDN_TABLE_M6))$(if $(FLOW_PDN_BANK_M5), banks $(FLOW_PDN_BANK_M5))$(if \
	  $(FLOW_PDN_M6), m6 $(FLOW_PDN_M6))$(if $(FLOW_PDN_END_M5), ends $(FLOW_PDN_END_M5)))

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/pdn.inputs
	@rm -f $@ $(@:.odb=.def)
	$(call layout_run,flow/pdn.tcl,$(FLOW_OUT)/pdn.log)

# global placement, scan stitching and the placement reports
$(FLOW_OUT)/placed.inputs: flow/place.tcl flow/scan_stitch.tcl flow/scan_cells.tcl $(FLOW_SDC_FILES) $(FLOW_OUT)/pdn.odb FORCE
	$(call flow_inputs,$(filter-out FORCE,$^),$(FLOW_ROUTING_LAYERS) $(FLOW_CLOCK_LAYERS) $(FLOW_PLACE_DENSITY))

$(FLOW_OUT)/placed.odb: $(FLOW_OUT)/placed.inputs
	@rm -f $@ $(@:.odb=.def)
	$(call layout_run,flow/place.tcl,$(FLOW_OUT)/place.log)

check-floorplan: $(FLOW_OUT)/placed.odb
	python3 scripts/check_floorplan.py --def $(FLOW_OUT)/placed.def --outline $(FLOW_OUT)/outline.txt \
	  --chains $(FLOW_OUT)/chains.txt --flow flow/flow.mk --lef $(KIT_TECH_LEF) $(FLOW_CELL_LEFS) $(KIT_MACRO_LEFS) \
	  --cases $(FLOW_FLOORPLAN_CASES)$(if $(FLOW_SPARES), --spares $(FLOW_OUT)/spares.txt)$(if \
	  $(FLOW_UTILIZATION_MAX), --utilization-max $(FLOW_UTILIZATION_MAX))

early: $(FLOW_OUT)/placed.odb
	signoff run signoff/sdm_slice.toml --early $(FLOW_OUT)/placed.def --out $(FLOW_OUT)/early

# picture of the placed design
layout-picture: doc/layout.png

# the README's picture is the routed layout, scaled to 1000 pixels wide
doc/layout.png: $(FLOW_OUT)/eco.png
	convert $< -resize 1000x $@

flow-clean:
	rm -f $(FLOW_OUT)/*.inputs $(FLOW_OUT)/*.odb $(FLOW_OUT)/*.def
