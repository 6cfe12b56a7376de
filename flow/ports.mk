# port groups of one slice timed flat and by its hand-off views. The targets read the sign-off's outputs and the
# hand-off views as they stand, and build neither.

PORTS_RELEASES = eco2 sfast
PORTS_CELL_eco2 = sdm_slice_split_eco2
PORTS_CELL_sfast = sdm_slice_split_fast
PORTS_SDC_eco2 = constraints/sdm_slice.func.sdc
PORTS_SDC_sfast = constraints/sdm_slice_split_fast.func.sdc
# the netlists keep the layout's own module name
PORTS_MODULE = sdm_slice
PORTS_CORNERS = ss ff
PORTS_THREADS = 4
PORTS_TIMEOUT ?= 900

# A Liberty pin holds its net as one lumped capacitance, and the outside driver is slower into that than into
# the RC net of the flat run, so the data reach the view's pin later and hold reads high on the view. The excess
# grows with the pin's capacitance (0.45 ps/fF on the APB inputs, whose nets run far into the slice, and 0.2 ps/fF
# on the others). The chip adds these margins to the inputs' hold; each covers the group's worst port.
# GROUP:CORNER:CHECK:PS
PORTS_MARGINS_eco2 = cr:ss:hold:2 apb_in:ss:hold:13 apb_in:ff:hold:9
PORTS_MARGINS_sfast = apb_in:ss:hold:11 apb_in:ff:hold:8
PORTS_MARGIN_CAUSE = the outside driver into the view's lumped pin capacitance, slower than into the flat RC net

# plant: one neighbor input's setup lowered in the slow view
PORTS_PLANT_PIN ?= nbw_rx[0]
PORTS_PLANT_SETUP ?= 20

PORTS_LEFS = $(KIT_TECH_LEF) $(FLOW_CELL_LEFS) $(KIT_MACRO_LEFS) $(KIT_LEF_fakeram_512x8)
PORTS_LIBS_ss = $(filter-out $(KIT_LIB_SS_fakeram_512x8),$(FLOW_LIBS_SS)) $(KIT_LIB_SS_fakeram_512x8)
PORTS_LIBS_ff = $(filter-out $(KIT_LIB_FF_fakeram_512x8),$(FLOW_LIBS_FF)) $(KIT_LIB_FF_fakeram_512x8)
PORTS_CORNER_NAME_ss = SS
PORTS_CORNER_NAME_ff = FF

ports_out = build/ports/$(1)
ports_cell = $(PORTS_CELL_$(1))
ports_signoff = build/signoff/$(PORTS_CELL_$(1))
ports_handoff = build/handoff/$(PORTS_CELL_$(1))
# $(call ports_view,RELEASE,VIEWS,CORNER)
ports_view = $(call ports_handoff,$(1))/$(if $(filter written,$(2)),model/$(call ports_cell,$(1))_$(3).written.lib,$(call ports_cell,$(1))_$(3).lib)

# $(call ports_need,FILES,WHERE THEY COME FROM)
ports_need = @for file in $(1); do test -s $$file || { echo "ports: $$file is missing; $(2)"; exit 1; }; done

# $(call ports_flat,RELEASE,CORNER)
ports_flat = rm -rf $(call ports_out,$(1))/$(2) && mkdir -p $(call ports_out,$(1))/$(2) && \
  { PORTS_SIDE=flat PORTS_OUT=$(call ports_out,$(1))/$(2)/flat PORTS_LEFS="$(PORTS_LEFS)" PORTS_LIBS="$(PORTS_LIBS_$(2))" \
  PORTS_NETLIST=$(call ports_signoff,$(1))/layout/final.v PORTS_TOP=$(PORTS_MODULE) \
  PORTS_SPEF=$(call ports_signoff,$(1))/parasitics/$(PORTS_CORNER_NAME_$(2)).spef PORTS_SDC=$(PORTS_SDC_$(1)) \
  $(call layout_run,flow/port_timing.tcl,$(call ports_out,$(1))/$(2)/flat.log) \
  || { tail -5 $(call ports_out,$(1))/$(2)/flat.log; exit 1; }; } && \
  $(PYTHON) scripts/port_check.py constraints --sdc $(call ports_out,$(1))/$(2)/flat/constraints.sdc \
  --references $(call ports_out,$(1))/$(2)/flat/references.tsv --out $(call ports_out,$(1))/$(2)/view.sdc

# $(call ports_by_view,RELEASE,CORNER,NAME,LIBERTY)
ports_by_view = rm -rf $(call ports_out,$(1))/$(2)/$(3) && \
  { PORTS_SIDE=view PORTS_OUT=$(call ports_out,$(1))/$(2)/$(3) PORTS_CELL=$(call ports_cell,$(1)) \
  PORTS_LEFS="$(KIT_TECH_LEF) $(call ports_handoff,$(1))/$(call ports_cell,$(1)).lef" \
  PORTS_LIBS="$(PORTS_LIBS_$(2)) $(4)" PORTS_NETLIST=$(call ports_out,$(1))/top.v PORTS_TOP=ports_top \
  PORTS_SDC=$(call ports_out,$(1))/$(2)/view.sdc \
  $(call layout_run,flow/port_timing.tcl,$(call ports_out,$(1))/$(2)/$(3).log) \
  || { tail -5 $(call ports_out,$(1))/$(2)/$(3).log; exit 1; }; }

# $(call ports_compare,RELEASE,VIEWS,JUDGED)
ports_compare = $(PYTHON) scripts/port_check.py compare --dir $(call ports_out,$(1)) --cell $(call ports_cell,$(1)) \
  --views $(2) --judge $(3) $(addprefix --margin ,$(PORTS_MARGINS_$(1))) --margin-cause "$(PORTS_MARGIN_CAUSE)"

PORTS_TARGETS = $(addprefix ports-,$(PORTS_RELEASES))
PORTS_RUNS = $(addsuffix -run,$(PORTS_TARGETS))
PORTS_FAULTS = $(addsuffix -faults,$(PORTS_TARGETS))

.PHONY: $(PORTS_TARGETS) $(PORTS_RUNS) $(PORTS_FAULTS)

$(PORTS_TARGETS) $(PORTS_RUNS) $(PORTS_FAULTS): override LAYOUT_THREADS = $(PORTS_THREADS)
$(PORTS_TARGETS) $(PORTS_RUNS) $(PORTS_FAULTS): override LAYOUT_TIMEOUT = $(PORTS_TIMEOUT)

# one session a corner for the flat run, and one a corner for each kind of view
$(PORTS_RUNS): ports-%-run:
	$(call ports_need,$(addprefix $(call ports_signoff,$*)/,layout/final.v parasitics/SS.spef parasitics/FF.spef),\
	  the sign-off of $(call ports_cell,$*) writes it)
	$(call ports_need,$(call ports_handoff,$*)/$(call ports_cell,$*).lef $(foreach corner,$(PORTS_CORNERS),\
	  $(call ports_view,$*,written,$(corner)) $(call ports_view,$*,final,$(corner))),make handoff RELEASE=$* builds it)
	$(call ports_need,$(KIT_TECH_LEF) $(PORTS_LIBS_ss) $(PORTS_LIBS_ff),make kit sets up the kit)
	@mkdir -p $(call ports_out,$*)
	$(PYTHON) scripts/port_check.py top --netlist $(call ports_signoff,$*)/layout/final.v --module $(PORTS_MODULE) \
	  --cell $(call ports_cell,$*) --out $(call ports_out,$*)/top.v
	$(foreach corner,$(PORTS_CORNERS),$(call ports_flat,$*,$(corner)) && \
	  $(call ports_by_view,$*,$(corner),written,$(call ports_view,$*,written,$(corner))) && \
	  $(call ports_by_view,$*,$(corner),final,$(call ports_view,$*,final,$(corner))) &&) true

# the rule applies to the final views; the written ones stand beside them in the table
$(PORTS_TARGETS): ports-%: ports-%-run
	$(call ports_compare,$*,written final,final) > $(call ports_out,$*)/report.txt; \
	  status=$$?; cat $(call ports_out,$*)/report.txt; exit $$status

# the check on a slow view with one neighbor input's setup 20 ps short: it must fail on that group, and the pin's
# own slack must have moved by the planted amount
$(PORTS_FAULTS): ports-%-faults: ports-%-run
	rm -rf $(call ports_out,$*)/faults $(foreach corner,$(PORTS_CORNERS),$(call ports_out,$*)/$(corner)/planted)
	@mkdir -p $(call ports_out,$*)/faults
	$(PYTHON) scripts/port_check.py plant --lib $(call ports_view,$*,final,ss) --pin '$(PORTS_PLANT_PIN)' \
	  --by $(PORTS_PLANT_SETUP) --out $(call ports_out,$*)/faults/$(call ports_cell,$*)_ss.lib
	$(call ports_by_view,$*,ss,planted,$(call ports_out,$*)/faults/$(call ports_cell,$*)_ss.lib)
	$(call ports_by_view,$*,ff,planted,$(call ports_view,$*,final,ff))
	$(call ports_compare,$*,planted,planted) > $(call ports_out,$*)/faults/check.txt; \
	  status=$$?; cat $(call ports_out,$*)/faults/check.txt; test $$status -ne 0
	grep -q "^port check: FAIL nbw_rx ss setup: $(subst [,\[,$(subst ],\],$(PORTS_PLANT_PIN))) reads [0-9.]* ps above flat" \
	  $(call ports_out,$*)/faults/check.txt
	$(PYTHON) scripts/port_check.py shifted --dir $(call ports_out,$*) --corner ss --delay max --pin '$(PORTS_PLANT_PIN)' \
	  --from final --to planted --by $(PORTS_PLANT_SETUP)
	@echo "ports-$*-faults: the check failed on the planted view"
