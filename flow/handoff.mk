# views of the routed slice for chip integration

# release 1.1 (ECO 1) by default; RELEASE=1.0 builds the views of the frozen release, RELEASE=tall those of the
# tall derivative, RELEASE=fast those of the faster grade, RELEASE=split those of the split derivative,
# RELEASE=spare those of its spare-cell base, RELEASE=eco2 those of release 1.2 (ECO 2 on that base) and
# RELEASE=sfast those of the faster grade in the strip, each under its own cell name
RELEASE ?= 1.1
HANDOFF_CELL = sdm_slice
ifeq ($(RELEASE),1.0)
HANDOFF_LAYOUT ?= $(FLOW_OUT)
HANDOFF_NETLIST ?= $(SYNTH_NETLIST)
else ifeq ($(RELEASE),1.1)
HANDOFF_LAYOUT ?= build/eco1/layout
HANDOFF_NETLIST ?= build/eco1/synth/sdm_slice.synth.v
HANDOFF_SIGNOFF ?= build/signoff/sdm_slice_eco1
else ifeq ($(RELEASE),tall)
HANDOFF_CELL = sdm_slice_tall
HANDOFF_LAYOUT ?= build/tall
HANDOFF_NETLIST ?= build/eco1/synth/sdm_slice.synth.v
HANDOFF_DIR ?= build/handoff/$(HANDOFF_CELL)
else ifeq ($(RELEASE),fast)
HANDOFF_CELL = sdm_slice_tall_fast
HANDOFF_LAYOUT ?= build/fast
HANDOFF_NETLIST ?= build/fast/synth/sdm_slice.synth.v
HANDOFF_DIR ?= build/handoff/$(HANDOFF_CELL)
HANDOFF_CONSTRAINTS_TOP = constraints/sdm_slice_tall_fast
else ifeq ($(RELEASE),split)
HANDOFF_CELL = sdm_slice_split
HANDOFF_LAYOUT ?= build/split
HANDOFF_NETLIST ?= build/split/synth/sdm_slice.synth.v
HANDOFF_DIR ?= build/handoff/$(HANDOFF_CELL)
else ifeq ($(RELEASE),spare)
HANDOFF_CELL = sdm_slice_split_spare
HANDOFF_LAYOUT ?= build/spare
HANDOFF_NETLIST ?= build/split/synth/sdm_slice.synth.v
HANDOFF_DIR ?= build/handoff/$(HANDOFF_CELL)
else ifeq ($(RELEASE),eco2)
HANDOFF_CELL = sdm_slice_split_eco2
HANDOFF_LAYOUT ?= build/eco2/layout
HANDOFF_NETLIST ?= build/eco2/synth/sdm_slice.synth.v
HANDOFF_DIR ?= build/handoff/$(HANDOFF_CELL)
# a metal-only change keeps the base's abstract
HANDOFF_BASE_CELL = sdm_slice_split_spare
HANDOFF_BASE_LEF = build/handoff/$(HANDOFF_BASE_CELL)/$(HANDOFF_BASE_CELL).lef
else ifeq ($(RELEASE),sfast)
HANDOFF_CELL = sdm_slice_split_fast
HANDOFF_LAYOUT ?= build/sfast
HANDOFF_NETLIST ?= build/sfast/synth/sdm_slice.synth.v
HANDOFF_DIR ?= build/handoff/$(HANDOFF_CELL)
HANDOFF_CONSTRAINTS_TOP = constraints/sdm_slice_split_fast
else
$(error RELEASE is 1.0, 1.1, tall, fast, split, spare, eco2 or sfast)
endif
# the timing views of the split derivative and of the levels built on it read the bank macros' Liberty too
ifneq ($(filter split spare eco2 sfast,$(RELEASE)),)
KIT_MACRO_LIBS_SS := $(KIT_MACRO_LIBS_SS) $(KIT_LIB_SS_fakeram_512x8)
KIT_MACRO_LIBS_FF := $(KIT_MACRO_LIBS_FF) $(KIT_LIB_FF_fakeram_512x8)
endif
# the top constraint files of each mode: the faster grade has its own clock
HANDOFF_CONSTRAINTS_TOP ?= constraints/sdm_slice
HANDOFF_DIR ?= build/handoff/release-$(RELEASE)
# the sign-off's outputs of the release, whose parasitics the timing models read
HANDOFF_SIGNOFF ?= build/signoff/$(HANDOFF_CELL)
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_INPUTS = $(HANDOFF_DIR)/inputs
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_CELL),.gds .lef .v .spef _ss.lib _ff.lib .func.sdc .shift.sdc)
HANDOFF_CONSTRAINTS = $(wildcard constraints/*.tcl)

HANDOFF_LIBS_ss = $(FLOW_LIBS_SS)
HANDOFF_LIBS_ff = $(FLOW_LIBS_FF)

# the layout databases keep the design's name, so the views of a derivative are renamed in a copy, all but the
# timing models, which the layout tool names itself
ifeq ($(HANDOFF_CELL),sdm_slice)
HANDOFF_RENAME =
handoff_name = mv $@.new $@
else
HANDOFF_RENAME = scripts/rename_cell.py
handoff_name = $(if $(filter %.lib,$@),mv $@.new $@,$(GDS_PYTHON) $(HANDOFF_RENAME) --from sdm_slice --to $(HANDOFF_CELL) $@.new $@ && rm $@.new)
endif

# the layout's own parasitics when the router left them, else an extraction of the routed database
HANDOFF_FLOW_SPEF = $(wildcard $(HANDOFF_LAYOUT)/eco.spef)

# The views read the layout and the sign-off's outputs as they stand and build neither, so that the hand-off never
# lays the slice out again behind the signed-off layout. The input stamps still hash them, so a new layout or
# sign-off makes the views again.
HANDOFF_DB = $(HANDOFF_LAYOUT)/eco.odb
# $(call handoff_need,FILES,WHERE THEY COME FROM)
handoff_need = @for file in $(1); do test -s $$file || { echo "handoff: $$file is missing; $(2)"; exit 1; }; done

# the timing sessions of a derivative read the layout's own parasitics where there are, because the tool warns on
# a file that names another design than the database
HANDOFF_SESSION_SPEF = $(or $(if $(HANDOFF_RENAME),$(HANDOFF_FLOW_SPEF)),$(HANDOFF_DIR)/$(HANDOFF_CELL).spef)

.PHONY: handoff handoff-check handoff-check-faults
.NOTINTERMEDIATE: $(HANDOFF_INPUTS)/%.lib.inputs $(HANDOFF_INPUTS)/%.sdc.inputs

handoff: $(HANDOFF_VIEWS)

# the sessions keep to the hand-off's thread count, which their prerequisites don't inherit
$(HANDOFF_DIR)/%: private LAYOUT_THREADS = $(HANDOFF_THREADS)

# $(call handoff_run,VIEW,LOG,SETTINGS)
handoff_run = rm -f $@; HANDOFF_VIEW=$(1) HANDOFF_OUT=$@.new HANDOFF_DB=$(HANDOFF_DB) HANDOFF_CELL=$(HANDOFF_CELL) $(3) \
  $(call layout_run,flow/handoff.tcl,$(HANDOFF_DIR)/$(2)) || { tail -5 $(HANDOFF_DIR)/$(2); exit 1; }; \
  test -s $@.new || { echo "handoff: $(@F) was not written, see $(HANDOFF_DIR)/$(2)"; exit 1; }; $(handoff_name)

# layout
$(HANDOFF_INPUTS)/gds.inputs: $(HANDOFF_RENAME) FORCE
	$(call handoff_need,$(HANDOFF_LAYOUT)/eco.gds,the layout flow of release $(RELEASE) writes it)
	$(call flow_inputs,$(HANDOFF_LAYOUT)/eco.gds $(filter-out FORCE,$^),)

$(HANDOFF_DIR)/$(HANDOFF_CELL).gds: $(HANDOFF_INPUTS)/gds.inputs
	cp $(HANDOFF_LAYOUT)/eco.gds $@.new
	$(handoff_name)

$(HANDOFF_INPUTS)/lef.inputs: flow/handoff.tcl $(HANDOFF_RENAME) FORCE
	$(call handoff_need,$(HANDOFF_DB),the layout flow of release $(RELEASE) writes it)
	$(call flow_inputs,$(firstword $^) $(HANDOFF_DB) $(filter-out FORCE $(firstword $^),$^),)

$(HANDOFF_DIR)/$(HANDOFF_CELL).lef: $(HANDOFF_INPUTS)/lef.inputs
	$(call handoff_run,lef,lef.log)

# netlist and parasitics
$(HANDOFF_INPUTS)/netlist.inputs: flow/handoff.tcl $(HANDOFF_RENAME) FORCE
	$(call handoff_need,$(HANDOFF_DB),the layout flow of release $(RELEASE) writes it)
	$(call flow_inputs,$(firstword $^) $(HANDOFF_DB) $(filter-out FORCE $(firstword $^),$^),)

$(HANDOFF_DIR)/$(HANDOFF_CELL).v: $(HANDOFF_INPUTS)/netlist.inputs
	$(call handoff_run,netlist,netlist.log)

ifneq ($(HANDOFF_FLOW_SPEF),)
$(HANDOFF_INPUTS)/spef.inputs: $(HANDOFF_RENAME) FORCE
	$(call flow_inputs,$(HANDOFF_FLOW_SPEF) $(filter-out FORCE,$^),copy)

$(HANDOFF_DIR)/$(HANDOFF_CELL).spef: $(HANDOFF_INPUTS)/spef.inputs
	cp $(HANDOFF_FLOW_SPEF) $@.new
	$(handoff_name)
else
$(HANDOFF_INPUTS)/spef.inputs: flow/handoff.tcl $(KIT_PLATFORM_DIR)/rcx_patterns.rules $(HANDOFF_RENAME) FORCE
	$(call handoff_need,$(HANDOFF_DB),the layout flow of release $(RELEASE) writes it)
	$(call flow_inputs,$(firstword $^) $(HANDOFF_DB) $(filter-out FORCE $(firstword $^),$^),extract)

$(HANDOFF_DIR)/$(HANDOFF_CELL).spef: $(HANDOFF_INPUTS)/spef.inputs
	$(call handoff_run,spef,spef.log)
endif

# timing models from the functional constraints without the driving cell, which the model would otherwise
# count into every arc from the clock port. The copies stand in a folder of their own, since it is emptied
# whenever they are made again.
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/model/constraints/sdm_slice.func.sdc

$(HANDOFF_MODEL_SDC): $(HANDOFF_CONSTRAINTS_TOP).func.sdc $(HANDOFF_CONSTRAINTS)
	rm -rf $(@D)
	@mkdir -p $(@D)
	for file in $(HANDOFF_CONSTRAINTS); do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$$(basename $$file) || exit 1; done
	sed '/^[[:space:]]*set_driving_cell/d' $(HANDOFF_CONSTRAINTS_TOP).func.sdc > $@
	grep -n set_driving_cell $(@D)/*; test $$? -eq 1

# The models read the sign-off's parasitics of their corner, not the layout's own: the two extractions differ in
# wire capacitance by enough to move a port's slack by several ps against the sign-off, and the views are
# written after it.
HANDOFF_MODEL_SPEF_ss = $(HANDOFF_SIGNOFF)/parasitics/SS.spef
HANDOFF_MODEL_SPEF_ff = $(HANDOFF_SIGNOFF)/parasitics/FF.spef

$(HANDOFF_INPUTS)/%.lib.inputs: flow/handoff.tcl scripts/view_ocv.py $(HANDOFF_MODEL_SDC) $(HANDOFF_CONSTRAINTS) \
                                $(FLOW_KIT_STAMP) FORCE
	$(call handoff_need,$(HANDOFF_DB),the layout flow of release $(RELEASE) writes it)
	$(call handoff_need,$(HANDOFF_MODEL_SPEF_$*),the sign-off run that writes $(HANDOFF_SIGNOFF) makes it)
	$(call flow_inputs,$(firstword $^) $(HANDOFF_DB) $(HANDOFF_MODEL_SPEF_$*) $(filter-out FORCE $(firstword $^),$^),$*)

# The writer's own model of the corner stays in model/ as written. The session also times each port with the
# derates and without, and writes the model once more without them; scripts/view_ocv.py then adds to each arc
# what the derates change at its port less what the writer put in, and records it in model/CORNER.ocv.txt.
$(HANDOFF_DIR)/$(HANDOFF_CELL)_%.lib: $(HANDOFF_INPUTS)/%.lib.inputs
	rm -f $@ $(HANDOFF_DIR)/model/$(HANDOFF_CELL)_$*.written.lib $(addprefix $(HANDOFF_DIR)/model/$*,.nominal.lib .ports.tsv .ocv.txt)
	HANDOFF_VIEW=model HANDOFF_OUT=$(HANDOFF_DIR)/model/$(HANDOFF_CELL)_$*.written.lib HANDOFF_DB=$(HANDOFF_DB) \
	  HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	  HANDOFF_SPEF=$(HANDOFF_MODEL_SPEF_$*) HANDOFF_SDC=$(HANDOFF_MODEL_SDC) \
	  HANDOFF_NOMINAL=$(HANDOFF_DIR)/model/$*.nominal.lib HANDOFF_PORTS=$(HANDOFF_DIR)/model/$*.ports.tsv \
	  $(call layout_run,flow/handoff.tcl,$(HANDOFF_DIR)/$*.log) || { tail -5 $(HANDOFF_DIR)/$*.log; exit 1; }
	$(PYTHON) scripts/view_ocv.py --written $(HANDOFF_DIR)/model/$(HANDOFF_CELL)_$*.written.lib \
	  --nominal $(HANDOFF_DIR)/model/$*.nominal.lib --ports $(HANDOFF_DIR)/model/$*.ports.tsv \
	  --ocv $(HANDOFF_DIR)/model/$*.ocv.txt --out $@.new
	mv $@.new $@

# constraints of each mode, resolved against the routed tree
# (the parasitics are the hand-off's own view where the layout left none)
$(HANDOFF_INPUTS)/%.sdc.inputs: flow/handoff.tcl $(filter $(HANDOFF_DIR)/%,$(HANDOFF_SESSION_SPEF)) \
                                $(HANDOFF_CONSTRAINTS_TOP).%.sdc $(HANDOFF_CONSTRAINTS) $(FLOW_KIT_STAMP) $(HANDOFF_RENAME) FORCE
	$(call handoff_need,$(HANDOFF_DB) $(HANDOFF_SESSION_SPEF),the layout flow of release $(RELEASE) writes it)
	$(call flow_inputs,$(firstword $^) $(HANDOFF_DB) $(HANDOFF_SESSION_SPEF) \
	  $(filter-out FORCE $(firstword $^) $(HANDOFF_SESSION_SPEF),$^),$*)

$(HANDOFF_DIR)/$(HANDOFF_CELL).%.sdc: $(HANDOFF_INPUTS)/%.sdc.inputs
	$(call handoff_run,sdc,$*.log,HANDOFF_MODE=$* HANDOFF_LIBS="$(FLOW_LIBS_SS) $(FLOW_LIBS_FF)" \
	  HANDOFF_SPEF=$(HANDOFF_SESSION_SPEF) HANDOFF_SDC=$(HANDOFF_CONSTRAINTS_TOP).$*.sdc)

# every view is there, names the cell and carries the ports of the routed netlist, which are those of synthesis.
# The LEF of a metal-only ECO must also be its base's.
HANDOFF_CHECK = $(GDS_PYTHON) scripts/check_handoff.py check --dir $(HANDOFF_DIR) --cell $(HANDOFF_CELL) \
  --reference $(HANDOFF_NETLIST)

ifdef HANDOFF_BASE_LEF
HANDOFF_SAME_LEF = --same-lef-as $(HANDOFF_BASE_LEF) --lef-cell $(HANDOFF_BASE_CELL)

handoff-check handoff-check-faults: | $(HANDOFF_BASE_LEF)

$(HANDOFF_BASE_LEF):
	@echo "handoff: no $@ to compare the LEF with, build RELEASE=spare first"; exit 1

handoff-check:
	$(HANDOFF_CHECK) $(HANDOFF_SAME_LEF)
else
handoff-check:
	$(HANDOFF_CHECK)
endif

# the check on a Liberty view that lacks one pin, for a derivative on the layout's GDS copied unrenamed, and for an
# ECO on a LEF with one pin moved
handoff-check-faults:
	@mkdir -p $(HANDOFF_DIR)/faults
	$(GDS_PYTHON) scripts/check_handoff.py drop-pin --pin apb_pready --lib $(HANDOFF_DIR)/$(HANDOFF_CELL)_ss.lib \
	  --out $(HANDOFF_DIR)/faults/$(HANDOFF_CELL)_ss.lib
	$(HANDOFF_CHECK) \
	  --ss-lib $(HANDOFF_DIR)/faults/$(HANDOFF_CELL)_ss.lib \
	  > $(HANDOFF_DIR)/faults/check.txt; status=$$?; cat $(HANDOFF_DIR)/faults/check.txt; test $$status -ne 0
	grep -q "^handoff check: FAIL .*$(HANDOFF_CELL)_ss.lib.*apb_pready" $(HANDOFF_DIR)/faults/check.txt
ifneq ($(HANDOFF_CELL),sdm_slice)
	cp $(HANDOFF_LAYOUT)/eco.gds $(HANDOFF_DIR)/faults/$(HANDOFF_CELL).gds
	$(HANDOFF_CHECK) \
	  --gds $(HANDOFF_DIR)/faults/$(HANDOFF_CELL).gds \
	  > $(HANDOFF_DIR)/faults/name.txt; status=$$?; cat $(HANDOFF_DIR)/faults/name.txt; test $$status -ne 0
	grep -q "^handoff check: FAIL .*faults/$(HANDOFF_CELL).gds: top cells \['sdm_slice'\], not $(HANDOFF_CELL) alone" \
	  $(HANDOFF_DIR)/faults/name.txt
endif
ifdef HANDOFF_BASE_LEF
	$(GDS_PYTHON) scripts/check_handoff.py move-pin --pin apb_pready --dy 0.048 --lef $(HANDOFF_DIR)/$(HANDOFF_CELL).lef \
	  --out $(HANDOFF_DIR)/faults/$(HANDOFF_CELL).lef
	$(HANDOFF_CHECK) $(HANDOFF_SAME_LEF) --lef $(HANDOFF_DIR)/faults/$(HANDOFF_CELL).lef \
	  > $(HANDOFF_DIR)/faults/lef.txt; status=$$?; cat $(HANDOFF_DIR)/faults/lef.txt; test $$status -ne 0
	grep -q "^handoff check: FAIL .*faults/$(HANDOFF_CELL).lef against $(HANDOFF_BASE_LEF): line [0-9]* differs from the base: 'RECT " \
	  $(HANDOFF_DIR)/faults/lef.txt
	grep -q "^handoff check: FAIL, 1 of 8 views" $(HANDOFF_DIR)/faults/lef.txt
endif
	@echo "handoff-check-faults: the check failed on its bad input"
