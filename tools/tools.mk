# synthesis, equivalence and their tools; see tools/README.rst

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/sdm_slice.synth.v
SYNTH_SDC := constraints/sdm_slice.flow.sdc
SYNTH_TIMEOUT ?= 3600
# pinned, so that the netlist does not follow the thread count of the make call
SYNTH_THREADS ?= 8
# modules whose borders synthesis keeps, where logic may not be optimized across them
SYNTH_KEEP_MODULES ?=

export SYNTH_DIR SYNTH_SDC SYNTH_KEEP_MODULES KIT_PLATFORM_DIR KIT_MACRO_LIBS_SS

# the source list is rewritten only when it changes, so that an unchanged list rebuilds nothing; the scratch
# file is the shell's own, so that make calls that check the same netlist at once do not race
$(SYNTH_DIR)/sources.f: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; printf '%s\n' $(RTL_FILES) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# and so are the settings that the script reads
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; printf 'constraints %s\nkept modules %s\n' '$(SYNTH_SDC)' '$(SYNTH_KEEP_MODULES)' > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_DIR)/sources.f $(SYNTH_DIR)/settings.txt $(RTL_FILES) $(wildcard constraints/*) \
                  build/kit/kit.mk
	SYNTH_FILES=$(SYNTH_DIR)/sources.f SYNTH_THREADS=$(SYNTH_THREADS) \
	  timeout $(SYNTH_TIMEOUT) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt
	$(CHECK_WITHDRAWN) $@

empty :=
space := $(empty) $(empty)
comma := ,

# equivalence of the last netlist of the flow with the RTL, in functional mode
EQ_DIR := build/equiv
EQ_LAYOUT ?= $(or $(FLOW_OUT),build/layout)/placed.def
EQ_TIMEOUT ?= 3600
EQ_LIBS = $(realpath $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,$(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
          $(KIT_MACRO_LIBS_SS))
EQ_LEFS = $(KIT_TECH_LEF) $(foreach vt,L R SL,$(KIT_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_MACRO_LEFS)

$(EQ_DIR)/work/ref.v: $(SYNTH_DIR)/sources.f $(RTL_FILES) build/kit/kit.mk
	@mkdir -p $(@D)
	@echo 'eqcheck: reference from the RTL'
	@timeout $(EQ_TIMEOUT) gatesyn ref --top sdm_slice $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/work/findings.txt --threads $(THREADS) -o $@ $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

# the placement writes its DEF beside the database
$(or $(FLOW_OUT),build/layout)/placed.def: $(or $(FLOW_OUT),build/layout)/placed.odb ;

$(EQ_DIR)/layout.name: FORCE
	@mkdir -p $(@D)
	@echo '$(EQ_LAYOUT)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a DEF is written out as Verilog first; a Verilog netlist is taken as it is
$(EQ_DIR)/work/netlist.v: $(EQ_LAYOUT) $(EQ_DIR)/layout.name tools/layout_netlist.tcl tools/drop_ports.py
	@mkdir -p $(@D)
ifeq ($(suffix $(EQ_LAYOUT)),.def)
	EQ_LAYOUT=$(EQ_LAYOUT) EQ_LEFS="$(EQ_LEFS)" EQ_OUT=$(EQ_DIR)/work/layout.v \
	  timeout $(EQ_TIMEOUT) laypnr -threads $(THREADS) -no_splash -exit tools/layout_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
else
	cp $(EQ_LAYOUT) $(EQ_DIR)/work/layout.v
endif
	$(PYTHON) tools/drop_ports.py --port scan_out $(EQ_DIR)/work/layout.v $@

$(EQ_DIR)/job.yaml: tools/eqcheck.yaml $(EQ_DIR)/work/ref.v $(EQ_DIR)/work/netlist.v $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/work/stages
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/work/stages
	@sed -e 's|@LIBS@|[$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(EQ_LIBS))))]|' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@BUDGET@|$(EQ_TIMEOUT)|' tools/eqcheck.yaml > $@

equivalence: $(EQ_DIR)/job.yaml
	cd $(realpath $(EQ_DIR)) && timeout $$(( $(EQ_TIMEOUT) + 300 )) eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: FAIL (exit $$status), see $(EQ_DIR)/eqcheck.log"; exit 1; fi
	@echo "eqcheck: PASS $(EQ_LAYOUT) against the RTL"

# the proof of a functional ECO's endpoints, with registers paired by name
ECO1_PROOF_FILES = tools/eco_proof.py
ECO1_PROOF = $(PYTHON) tools/eco_proof.py --clock core_clk apb_pclk --threads $(THREADS) --budget 1800

# the four tools must be on the path; their versions go into the log
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@gatesyn --version | head -1
	@laypnr -version | head -1
	@poppy --version | head -1
	@eqcheck --version | head -1

.PHONY: tools-check
