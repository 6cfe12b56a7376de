# functional ECO 2 on the spare-cell base: sparse entries (release 1.2). Release 1.1's patched copy of the frozen
# sources gets the patches of eco/sparse_entries on top, in a copy of its own under build/eco2.

ECO2_PATCH_DIR = eco/sparse_entries
ECO2_DIR = build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(sort $(wildcard $(ECO2_PATCH_DIR)/*.patch))
ECO2_DESIGN = $(ECO2_PATCH_DIR)/design.json
ECO2_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_NETLIST = $(ECO2_SYNTH_DIR)/sdm_slice.synth.v
ECO2_CONFIG = signoff/sdm_slice_split_eco2.toml

.PHONY: eco2-sources eco2-cases eco2-model-test eco2-synth eco2-function eco2-ci

eco2-sources: $(ECO2_SRC)/stamp
eco2-cases: $(ECO2_SRC)/tests/cases/stamp

$(ECO2_DIR)/src.inputs: $(ECO1_BASE_FILES) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO2_DESIGN) FORCE
	$(call flow_inputs,$(filter-out FORCE,$^),)

# release 1.1's patches first, then ECO 2's
$(ECO2_SRC)/stamp: $(ECO2_DIR)/src.inputs
	rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	cp -r rtl model tb $(ECO2_SRC)/
	@for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO2_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@touch $@

$(ECO2_SRC)/tests/cases/stamp: $(ECO2_SRC)/stamp
	rm -rf $(@D)
	$(PYTHON) $(ECO2_SRC)/model/gen_cases.py --out $(@D)
	@touch $@

eco2-model-test: $(ECO2_SRC)/tests/cases/stamp
	$(PYTHON) -m pytest -q $(ECO2_SRC)/model/tests

# the reference netlist of the ECO: the patched RTL through the split derivative's synthesis and settings
eco2-synth: $(ECO2_SRC)/stamp
	$(MAKE) --no-print-directory $(ECO2_NETLIST) SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)" $(SPLIT_KIT) \
	  SYNTH_KEEP_MODULES="$(SPLIT_KEEP_MODULES)"

eco2-function: $(ECO2_SRC)/tests/cases/stamp
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/eco2_function

# what CI runs on the ECO's function: the patched model's tests, then lock, design description and bench
eco2-ci: eco2-model-test
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco2_ci

# the metal-only stage on the spare-cell base's routed database: the difference of the two netlists mapped onto
# spares (plan.txt, operations.txt, chains.txt), then the spares connected and the touched nets routed again
ECO2_BASE = build/spare
ECO2_LAYOUT = $(ECO2_DIR)/layout
# the core reset, as its synchronizer gives it (high out of reset)
ECO2_RESET = u_config.u_core_reset.stage2$$_DFF_P_

.PHONY: eco2-plan eco2-patch eco2-layout

eco2-plan: $(ECO2_DIR)/plan.txt

$(ECO2_DIR)/base.inputs: FORCE | $(ECO2_BASE)/eco.def
	$(call flow_inputs,$(ECO2_BASE)/eco.def,)

$(ECO2_DIR)/base.v: KIT_MACRO_LEFS := $(KIT_MACRO_LEFS) $(KIT_LEF_fakeram_512x8)
$(ECO2_DIR)/base.v: $(ECO2_DIR)/base.inputs
	$(call layout_verilog,$(ECO2_BASE)/eco.def,$@.new,$(ECO2_DIR)/base_netlist.log)
	mv $@.new $@

$(ECO2_DIR)/plan.inputs: flow/eco2_plan.py flow/eco1_cones.py $(FLOW_KIT_STAMP) FORCE | $(ECO2_DIR)/base.v eco2-synth
	$(call flow_inputs,$(filter-out FORCE,$^) $(ECO2_DIR)/base.v $(ECO2_BASE)/eco.def $(ECO2_BASE)/chains.txt \
	  $(ECO2_NETLIST),)

$(ECO2_DIR)/plan.txt $(ECO2_DIR)/operations.txt $(ECO2_DIR)/chains.txt &: $(ECO2_DIR)/plan.inputs
	@rm -f $(ECO2_DIR)/plan.txt $(ECO2_DIR)/operations.txt $(ECO2_DIR)/chains.txt
	$(PYTHON) flow/eco2_plan.py --base $(ECO2_DIR)/base.v --base-def $(ECO2_BASE)/eco.def --new $(ECO2_NETLIST) \
	  --chains $(ECO2_BASE)/chains.txt --reset-register '$(ECO2_RESET)' --lib $(FLOW_LIBS_SS) $(SPLIT_MACRO_LIBS_SS) --operations $(ECO2_DIR)/operations.txt \
	  --chains-out $(ECO2_DIR)/chains.txt --report $(ECO2_DIR)/plan.txt

# the spares connected and the touched nets routed again, in a copy of the base's routed database; the flow's
# repair stage never runs here, because it adds and resizes cells
ECO2_SETTINGS = FLOW_OUT=$(ECO2_LAYOUT) $(SPLIT_KIT)

eco2-patch: $(ECO2_DIR)/plan.txt
	$(MAKE) --no-print-directory $(ECO2_SETTINGS) $(ECO2_LAYOUT)/patch_layout.txt

$(ECO2_LAYOUT)/patch.inputs: flow/eco2_patch.tcl flow/scenes.tcl flow/stage_report.tcl flow/detail_route.tcl \
                             $(ECO2_DIR)/operations.txt $(ECO2_DIR)/chains.txt $(FLOW_BACKEND_SDC_FILES) $(FLOW_KIT_STAMP) FORCE
	$(call flow_inputs,$(filter-out FORCE,$^) $(ECO2_BASE)/eco.odb $(ECO2_BASE)/eco.spef,$(FLOW_ROUTING_LAYERS) \
	  $(FLOW_CLOCK_LAYERS) $(FLOW_ROUTE_ADJUSTMENT))

$(ECO2_LAYOUT)/patch_layout.txt: $(ECO2_LAYOUT)/patch.inputs
	@rm -f $@ $(foreach stage,final eco,$(foreach suffix,odb def spef,$(ECO2_LAYOUT)/$(stage).$(suffix))) \
	  $(ECO2_LAYOUT)/eco.gds $(ECO2_LAYOUT)/clock_report.txt
	ECO2_START=$(ECO2_BASE)/eco.odb ECO2_START_SPEF=$(ECO2_BASE)/eco.spef ECO2_OPERATIONS=$(ECO2_DIR)/operations.txt \
	  $(call layout_run,flow/eco2_patch.tcl,$(ECO2_LAYOUT)/patch.log) || { tail -20 $(ECO2_LAYOUT)/patch.log; exit 1; }
	cp $(ECO2_DIR)/chains.txt $(ECO2_LAYOUT)/chains.txt
	for suffix in odb def spef; do cp $(ECO2_LAYOUT)/final.$$suffix $(ECO2_LAYOUT)/eco.$$suffix || exit 1; done
	$(CHECK_WITHDRAWN) $(ECO2_LAYOUT)/eco.def

# the views that sign-off reads, from the patched database as it stands
eco2-layout: eco2-patch
	$(MAKE) --no-print-directory $(ECO2_SETTINGS) -o $(ECO2_LAYOUT)/eco.odb $(ECO2_LAYOUT)/eco.gds \
	  $(ECO2_LAYOUT)/clock_report.txt

# the views that hand-off and sign-off read, made by the stage above. Inside that stage's own make call the
# flow's rules make them.
ifneq ($(FLOW_OUT),$(ECO2_LAYOUT))
$(ECO2_LAYOUT)/eco.odb $(ECO2_LAYOUT)/eco.def $(ECO2_LAYOUT)/eco.gds $(ECO2_LAYOUT)/eco.spef: eco2-layout ;
endif

# constraints of the resynthesized netlist, for CI
.PHONY: eco2-early eco2-checks signoff-eco2

eco2-early: eco2-synth
	signoff run $(ECO2_CONFIG) --early $(ECO2_NETLIST) --out $(ECO2_DIR)/early

# the project's own checks on the ECO's netlist and layout, with the chains that the plan stitched
eco2-checks: $(ECO2_SRC)/stamp
	$(MAKE) --no-print-directory checks $(ECO2_SETTINGS) CHECKS_DIR=$(ECO2_DIR)/checks SYNTH_NETLIST=$(ECO2_NETLIST) \
	  RTL_FILES="$(ECO2_RTL_FILES)" XCHECK_DESIGN=$(ECO2_DESIGN)

signoff-eco2: eco2-layout $(ECO2_SRC)/tests/cases/stamp
	timeout $(SIGNOFF_TIMEOUT) signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS); \
	  status=$$?; $(MAKE) --no-print-directory eco2-checks || status=1; exit $$status

# the ECO's picture: the routed layout with the spare cells that it took off their tie nets ringed
.PHONY: eco2-picture
eco2-picture: doc/layout_eco2.png

$(ECO2_LAYOUT)/eco.png: KIT_MACRO_LEFS := $(KIT_MACRO_LEFS) $(KIT_LEF_fakeram_512x8)
$(ECO2_LAYOUT)/eco.png: flow/picture.tcl $(ECO2_LAYOUT)/eco.def
	FLOW_PICTURE_DEF=$(ECO2_LAYOUT)/eco.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -threads 4 -no_splash -exit flow/picture.tcl > $(ECO2_LAYOUT)/eco_picture.log

doc/layout_eco2.png: flow/eco1_picture.py $(ECO2_LAYOUT)/eco.png
	$(PYTHON) flow/eco1_picture.py --start-def $(ECO2_BASE)/eco.def --final-def $(ECO2_LAYOUT)/eco.def \
	  --rewired 'spare_*' --label "used by ECO 2" --picture $(ECO2_LAYOUT)/eco.png --resolution 0.2 --colors 64 --out $@

.PHONY: eco2-drc-draws
eco2-drc-draws: eco2-layout
	$(call drc_draws,$(ECO2_CONFIG),$(ECO2_LAYOUT))

# slack of the paths that the ECO touches, on the base and on the ECO (ps)
.PHONY: eco2-paths
eco2-paths: eco2-layout
	@mkdir -p $(ECO2_DIR)
	$(MAKE) --no-print-directory $(ECO2_SETTINGS) $(ECO2_DIR)/paths_base.txt $(ECO2_DIR)/paths_eco.txt
	@echo "base:" && cat $(ECO2_DIR)/paths_base.txt && echo "ECO 2:" && cat $(ECO2_DIR)/paths_eco.txt

$(ECO2_DIR)/paths_%.txt: scripts/eco_paths.tcl
	ECO_PATHS_DB=$(if $(filter base,$*),$(ECO2_BASE),$(ECO2_LAYOUT))/eco.odb \
	  ECO_PATHS_SPEF=$(if $(filter base,$*),$(ECO2_BASE),$(ECO2_LAYOUT))/eco.spef ECO_PATHS_OUT=$@.new \
	  $(call layout_run,scripts/eco_paths.tcl,$(ECO2_DIR)/paths_$*.log) || { tail -5 $(ECO2_DIR)/paths_$*.log; exit 1; }
	mv $@.new $@
