# neighbor links across the channel between two slices of one release. The targets read the sign-off's outputs and
# the hand-off views as they stand, and build neither.

LINK_RELEASES = eco2 sfast
LINK_CELL_eco2 = sdm_slice_split_eco2
LINK_CELL_sfast = sdm_slice_split_fast
LINK_SDC_eco2 = constraints/sdm_slice.func.sdc
LINK_SDC_sfast = constraints/sdm_slice_split_fast.func.sdc
# the netlists keep the layout's own module name
LINK_MODULE = sdm_slice

# the model reads the views as the layout tool wrote them (written) or as handed off (final)
LINK_VIEWS ?= final
LINK_VIEW_ROOT ?= build/handoff
LINK_PITCH ?= 350
LINK_MAX_LENGTH ?= 60
LINK_THREADS = 4
LINK_TIMEOUT ?= 900

# plants: one W to E link net with this many times its resistance and capacitance, and the same bit's setup
# lowered in the slow view
LINK_PLANT_BIT ?= 7
LINK_PLANT_FACTOR ?= 50
LINK_PLANT_SETUP ?= 20

LINK_LIBS_ss = $(filter-out $(KIT_LIB_SS_fakeram_512x8),$(FLOW_LIBS_SS)) $(KIT_LIB_SS_fakeram_512x8)
LINK_LIBS_ff = $(filter-out $(KIT_LIB_FF_fakeram_512x8),$(FLOW_LIBS_FF)) $(KIT_LIB_FF_fakeram_512x8)

link_out = build/link/$(1)
link_cell = $(LINK_CELL_$(1))
link_signoff = build/signoff/$(LINK_CELL_$(1))
link_inputs = $(addprefix $(call link_signoff,$(1))/,layout/final.v parasitics/SS.spef parasitics/FF.spef)
link_lef = build/handoff/$(LINK_CELL_$(1))/$(LINK_CELL_$(1)).lef
# $(call link_view,RELEASE,CORNER)
link_view = $(LINK_VIEW_ROOT)/$(LINK_CELL_$(1))/$(if $(filter written,$(LINK_VIEWS)),model/$(LINK_CELL_$(1))_$(2).written.lib,$(LINK_CELL_$(1))_$(2).lib)
link_table = build/link/$(1)/link$(if $(filter final,$(LINK_VIEWS)),,_$(LINK_VIEWS)).txt

# a number that the release's constraints set, else the files that they source
link_setting = $(firstword $(foreach file,$(2),$(shell sed -n 's/^[[:space:]]*set $(1) \([0-9.]*\)[[:space:]]*$$/\1/p' $(file))))
link_period = $(call link_setting,core_function_period,$(LINK_SDC_$(1)))
link_macro_derate = $(call link_setting,macro_derate_percent,$(LINK_SDC_$(1)) constraints/derates.tcl)

# $(call link_need,FILES,WHERE THEY COME FROM)
link_need = @for file in $(1); do test -s $$file || { echo "link: $$file is missing; $(2)"; exit 1; }; done

# $(call link_timing,RELEASE,VIEW,CORNER,OUT,CHANNEL SPEF,VIEW LIBERTY)
link_timing = LINK_DIR=$(call link_out,$(1)) LINK_OUT=$(4) LINK_VIEW=$(2) LINK_CORNER=$(3) \
  LINK_LIBS="$(if $(filter flat,$(2)),$(LINK_LIBS_$(3)),$(6))" LINK_CELL=$(call link_cell,$(1)) \
  LINK_NETLIST=$(call link_signoff,$(1))/layout/final.v \
  LINK_SLICE_SPEF=$(call link_signoff,$(1))/parasitics/$(if $(filter ss,$(3)),SS,FF).spef \
  LINK_CHANNEL_SPEF=$(5) LINK_PERIOD=$(call link_period,$(1)) LINK_MACRO_DERATE=$(call link_macro_derate,$(1)) \
  $(call layout_run,flow/link_timing.tcl,$(4).log) || { tail -5 $(4).log; exit 1; }

# $(call link_check,RELEASE,OUT,FLAT SS,MODEL SS) with the other sessions of the release's own run
link_check = $(PYTHON) scripts/link_check.py --release $(1) --cell $(call link_cell,$(1)) \
  --period $(call link_period,$(1)) --macro-derate $(call link_macro_derate,$(1)) --views $(LINK_VIEWS) \
  --view-files $(call link_view,$(1),ss) $(call link_view,$(1),ff) \
  --route $(call link_out,$(1))/route.txt --channel-spef $(call link_out,$(1))/channel.spef \
  --flat-ss $(3)/figures.txt --flat-ff $(call link_out,$(1))/flat_ff/figures.txt \
  --model-ss $(4)/figures.txt --model-ff $(call link_out,$(1))/model_$(LINK_VIEWS)_ff/figures.txt \
  --max-length $(LINK_MAX_LENGTH) --out $(2)

LINK_TARGETS = $(addprefix link-,$(LINK_RELEASES))
LINK_RUNS = $(addsuffix -run,$(LINK_TARGETS))
LINK_FAULTS = $(addsuffix -faults,$(LINK_TARGETS))

.PHONY: $(LINK_TARGETS) $(LINK_RUNS) $(LINK_FAULTS)

# runs repeat exactly only at one thread count
$(LINK_TARGETS) $(LINK_RUNS) $(LINK_FAULTS): override LAYOUT_THREADS = $(LINK_THREADS)
$(LINK_TARGETS) $(LINK_RUNS) $(LINK_FAULTS): override LAYOUT_TIMEOUT = $(LINK_TIMEOUT)

# pair fixture, channel route and extraction, then one session for each view and corner
$(LINK_RUNS): link-%-run:
	@test "$(filter $(LINK_VIEWS),written final)" = "$(LINK_VIEWS)" || { echo "link: LINK_VIEWS is written or final"; exit 1; }
	@test -n "$(call link_period,$*)" || { echo "link: no core_function_period in $(LINK_SDC_$*)"; exit 1; }
	$(call link_need,$(call link_inputs,$*),the sign-off of $(call link_cell,$*) writes it)
	$(call link_need,$(call link_lef,$*),make handoff RELEASE=$* builds it)
	$(call link_need,$(call link_view,$*,ss) $(call link_view,$*,ff),it is one of the $(LINK_VIEWS) views)
	$(call link_need,$(KIT_TECH_LEF) $(LINK_LIBS_ss) $(LINK_LIBS_ff),make kit sets up the kit)
	rm -rf $(call link_out,$*)/flat_ss $(call link_out,$*)/flat_ff $(call link_out,$*)/model_$(LINK_VIEWS)_ss \
	  $(call link_out,$*)/model_$(LINK_VIEWS)_ff
	$(PYTHON) scripts/link_pair.py --lef $(call link_lef,$*) --cell $(call link_cell,$*) --module $(LINK_MODULE) \
	  --netlist $(call link_signoff,$*)/layout/final.v --pitch $(LINK_PITCH) --out $(call link_out,$*)
	rm -f $(call link_out,$*)/route.txt $(call link_out,$*)/channel.spef
	LINK_DIR=$(call link_out,$*) LINK_LEF=$(call link_lef,$*) \
	  $(call layout_run,flow/link_route.tcl,$(call link_out,$*)/route.log) || { tail -5 $(call link_out,$*)/route.log; exit 1; }
	$(call link_need,$(call link_out,$*)/route.txt $(call link_out,$*)/channel.spef,the route session wrote nothing)
	$(call link_timing,$*,flat,ss,$(call link_out,$*)/flat_ss,$(call link_out,$*)/channel.spef)
	$(call link_timing,$*,flat,ff,$(call link_out,$*)/flat_ff,$(call link_out,$*)/channel.spef)
	$(call link_timing,$*,model,ss,$(call link_out,$*)/model_$(LINK_VIEWS)_ss,$(call link_out,$*)/channel.spef,\
	  $(call link_view,$*,ss))
	$(call link_timing,$*,model,ff,$(call link_out,$*)/model_$(LINK_VIEWS)_ff,$(call link_out,$*)/channel.spef,\
	  $(call link_view,$*,ff))

# the rules; a failing rule fails the target and its table stays
$(LINK_TARGETS): link-%: link-%-run
	$(call link_check,$*,$(call link_table,$*),$(call link_out,$*)/flat_ss,$(call link_out,$*)/model_$(LINK_VIEWS)_ss)

# the check on a channel net that is far too slow, and on a view whose setup on one link bit reads 20 ps short.
# The written views already fail the rule of model minus flat, so the plant in the view must also move that bit's
# figure by its own amount against the real inputs.
$(LINK_FAULTS): link-%-faults: link-%-run
	rm -rf $(call link_out,$*)/faults
	@mkdir -p $(call link_out,$*)/faults
	$(call link_check,$*,$(call link_out,$*)/faults/baseline.txt,$(call link_out,$*)/flat_ss,\
	  $(call link_out,$*)/model_$(LINK_VIEWS)_ss) > /dev/null || true
	$(PYTHON) scripts/link_plant.py channel --spef $(call link_out,$*)/channel.spef --net 'west_to_east[$(LINK_PLANT_BIT)]' \
	  --factor $(LINK_PLANT_FACTOR) --out $(call link_out,$*)/faults/channel.spef
	$(call link_timing,$*,flat,ss,$(call link_out,$*)/faults/flat_ss,$(call link_out,$*)/faults/channel.spef)
	$(call link_check,$*,$(call link_out,$*)/faults/channel.txt,$(call link_out,$*)/faults/flat_ss,\
	  $(call link_out,$*)/model_$(LINK_VIEWS)_ss) > $(call link_out,$*)/faults/channel.log; \
	  status=$$?; cat $(call link_out,$*)/faults/channel.log; test $$status -ne 0
	grep -q "^FAIL flat ss setup west_to_east: -[0-9.]* ps, at least 0 (bit $(LINK_PLANT_BIT)," \
	  $(call link_out,$*)/faults/channel.txt
	$(PYTHON) scripts/link_plant.py view --lib $(call link_view,$*,ss) --pin 'nbw_rx[$(LINK_PLANT_BIT)]' \
	  --by $(LINK_PLANT_SETUP) --out $(call link_out,$*)/faults/$(call link_cell,$*)_ss.lib
	$(call link_timing,$*,model,ss,$(call link_out,$*)/faults/model_ss,$(call link_out,$*)/channel.spef,\
	  $(call link_out,$*)/faults/$(call link_cell,$*)_ss.lib)
	$(call link_check,$*,$(call link_out,$*)/faults/view.txt,$(call link_out,$*)/flat_ss,\
	  $(call link_out,$*)/faults/model_ss) > $(call link_out,$*)/faults/view.log; \
	  status=$$?; cat $(call link_out,$*)/faults/view.log; test $$status -ne 0
	grep -q "^FAIL model minus flat bit by bit, ss setup west_to_east: " $(call link_out,$*)/faults/view.txt
	$(PYTHON) scripts/link_plant.py seen --baseline $(call link_out,$*)/faults/baseline.txt \
	  --planted $(call link_out,$*)/faults/view.txt --figure "ss setup west_to_east" --bit $(LINK_PLANT_BIT) \
	  --shift $(LINK_PLANT_SETUP)
	@echo "link-$*-faults: the check failed on the planted channel net and on the planted view"
