# functional ECO 1 on release 1.0: LLR enable. The frozen sources stay as they are; the ECO's patches are applied
# to a copy under build/, which is synthesized with the same script and settings and then patched into the
# routed database of release 1.0.

ECO1_PATCH_DIR = eco/llr_enable
ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard $(ECO1_PATCH_DIR)/*.patch))
ECO1_DESIGN = $(ECO1_PATCH_DIR)/design.json
ECO1_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
ECO1_BASE_FILES = $(sort $(wildcard rtl/*.sv model/*.py model/*.txt model/tests/*.py tb/*.sv tb/*/*.sv))
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST = $(ECO1_SYNTH_DIR)/sdm_slice.synth.v

.PHONY: eco1-sources eco1-cases eco1-model-test eco1-synth eco1-function

eco1-sources: $(ECO1_SRC)/stamp
eco1-cases: $(ECO1_SRC)/tests/cases/stamp

# the copy is made again only when the content of the frozen sources or of a patch changes
$(ECO1_DIR)/src.inputs: $(ECO1_BASE_FILES) $(ECO1_PATCHES) $(ECO1_DESIGN) FORCE
	$(call flow_inputs,$(filter-out FORCE,$^),)

$(ECO1_SRC)/stamp: $(ECO1_DIR)/src.inputs
	rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@touch $@

# vectors of the patched model, written into the copy
$(ECO1_SRC)/tests/cases/stamp: $(ECO1_SRC)/stamp
	rm -rf $(@D)
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py --out $(@D)
	@touch $@

# the model's tests read the generated cases too
eco1-model-test: $(ECO1_SRC)/tests/cases/stamp
	$(PYTHON) -m pytest -q $(ECO1_SRC)/model/tests

# the patched RTL through the same synthesis script and settings
eco1-synth: $(ECO1_SRC)/stamp
	$(MAKE) --no-print-directory $(ECO1_SYNTH_NETLIST) SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)"

eco1-function: $(ECO1_SRC)/tests/cases/stamp
	signoff run signoff/sdm_slice_eco1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/eco1_function

# layout of ECO 1: the changed registers' cones from the new netlist patched into a copy of release 1.0's routed
# database, then the repair stage and the GDS of the flow with FLOW_OUT on the copy
ECO1_START_NETLIST = build/synth/sdm_slice.synth.v
ECO1_START_DB = build/layout/eco.odb
ECO1_START_DEF = build/layout/eco.def
ECO1_START_CHAINS = build/layout/chains.txt
ECO1_LAYOUT = $(ECO1_DIR)/layout
ECO1_PREFIX = eco1_

.PHONY: eco1-plan eco1-patch eco1-layout eco1-scan-shift

eco1-plan: $(ECO1_DIR)/plan.txt
	@cat $<

eco1-patch: $(ECO1_LAYOUT)/patch_layout.txt

# changed registers and their cones, from the two netlists alone. The start files are hashed but are no
# prerequisites, so that this stage never rebuilds the release's netlist or layout.
$(ECO1_DIR)/cones.inputs: flow/eco1_cones.py $(ECO1_PROOF_FILES) $(FLOW_KIT_STAMP) FORCE | $(ECO1_START_NETLIST) eco1-synth
	$(call flow_inputs,$(filter-out FORCE,$^) $(ECO1_START_NETLIST) $(ECO1_SYNTH_NETLIST),$(ECO1_PREFIX))

$(ECO1_DIR)/plan.txt $(ECO1_DIR)/cones.txt &: $(ECO1_DIR)/cones.inputs
	@rm -f $(ECO1_DIR)/plan.txt $(ECO1_DIR)/cones.txt
	$(PYTHON) flow/eco1_cones.py plan --old $(ECO1_START_NETLIST) --new $(ECO1_SYNTH_NETLIST) --lib $(FLOW_LIBS_SS) \
	  --prefix $(ECO1_PREFIX) --work $(ECO1_DIR)/proof --plan $(ECO1_DIR)/plan.txt --patch $(ECO1_DIR)/cones.txt \
	  --proof "$(ECO1_PROOF)"

# the cones placed, stitched and routed into the copy: final.odb, final.def, final.spef and chains.txt
$(ECO1_LAYOUT)/patch.inputs: flow/eco1_patch.tcl flow/scan_cells.tcl flow/scenes.tcl flow/detail_route.tcl $(ECO1_DIR)/cones.txt \
                             $(FLOW_KIT_STAMP) FORCE | $(ECO1_START_DB)
	$(call flow_inputs,$(filter-out FORCE,$^) $(ECO1_START_DB) $(ECO1_START_CHAINS),$(FLOW_ROUTING_LAYERS) $(FLOW_CLOCK_LAYERS) \
	  $(FLOW_ROUTE_ADJUSTMENT))

$(ECO1_LAYOUT)/patch_layout.txt: $(ECO1_LAYOUT)/patch.inputs
	@rm -f $@ $(foreach file,final.odb final.def final.spef chains.txt,$(ECO1_LAYOUT)/$(file))
	ECO1_START=$(ECO1_START_DB) ECO1_PATCH=$(ECO1_DIR)/cones.txt ECO1_CHAINS=$(ECO1_START_CHAINS) FLOW_OUT=$(ECO1_LAYOUT) \
	  $(call layout_run,flow/eco1_patch.tcl,$(ECO1_LAYOUT)/patch.log) || { tail -20 $(ECO1_LAYOUT)/patch.log; exit 1; }
	$(CHECK_WITHDRAWN) $(ECO1_LAYOUT)/final.def

# final.odb stands as made by the patch, so the flow's own route rule must not remake it
eco1-layout: $(ECO1_LAYOUT)/patch_layout.txt
	$(MAKE) --no-print-directory FLOW_OUT=$(ECO1_LAYOUT) -o $(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/eco.gds \
	  $(ECO1_LAYOUT)/clock_report.txt
	$(MAKE) --no-print-directory FLOW_OUT=$(ECO1_LAYOUT) -o $(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/patch.txt

$(ECO1_LAYOUT)/patch.txt: flow/eco1_cones.py $(ECO1_DIR)/plan.txt $(ECO1_LAYOUT)/patch_layout.txt $(ECO1_LAYOUT)/eco.txt \
                          $(ECO1_LAYOUT)/eco.def
	$(PYTHON) flow/eco1_cones.py report --plan $(ECO1_DIR)/plan.txt --layout $(ECO1_LAYOUT)/patch_layout.txt \
	  --repair $(ECO1_LAYOUT)/eco.txt --start-def $(ECO1_START_DEF) --final-def $(ECO1_LAYOUT)/eco.def \
	  --timing-before $(ECO1_LAYOUT)/eco_before_timing.txt --timing-after $(ECO1_LAYOUT)/eco_after_timing.txt --out $@

eco1-scan-shift:
	$(MAKE) --no-print-directory scan-shift FLOW_OUT=$(ECO1_LAYOUT) CHECKS_DIR=$(ECO1_DIR)/checks

# the views that hand-off and sign-off read, made by the stage above. Inside that stage's own make call the
# flow's rules make them.
ifneq ($(FLOW_OUT),$(ECO1_LAYOUT))
$(ECO1_LAYOUT)/eco.odb $(ECO1_LAYOUT)/eco.def $(ECO1_LAYOUT)/eco.gds $(ECO1_LAYOUT)/eco.spef: eco1-layout ;
endif

# the project's own checks on the ECO's netlist and layout
.PHONY: eco1-checks eco1-ci signoff-eco1

eco1-checks: $(ECO1_SRC)/stamp
	$(MAKE) --no-print-directory checks FLOW_OUT=$(ECO1_LAYOUT) CHECKS_DIR=$(ECO1_DIR)/checks \
	  SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST) RTL_FILES="$(ECO1_RTL_FILES)" XCHECK_DESIGN=$(ECO1_DESIGN)

# what CI runs on the ECO: the patched model's tests, then lock, design description and bench
eco1-ci: eco1-model-test
	signoff run signoff/sdm_slice_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco1_ci

# the whole sign-off of ECO 1, then the project's own checks on its layout
signoff-eco1: eco1-layout $(ECO1_SRC)/tests/cases/stamp
	timeout $(SIGNOFF_TIMEOUT) signoff run signoff/sdm_slice_eco1.toml -j $(SIGNOFF_JOBS); \
	  status=$$?; $(MAKE) --no-print-directory eco1-checks || status=1; exit $$status

# picture of ECO 1's routed layout with the cells that it added marked, drawn like the README's picture of
# release 1.0 (flow/picture.tcl saves at 0.2 um per pixel)
.PHONY: eco1-picture
eco1-picture: doc/layout_eco1.png

$(ECO1_LAYOUT)/eco.png: flow/picture.tcl $(ECO1_LAYOUT)/eco.def
	FLOW_PICTURE_DEF=$(ECO1_LAYOUT)/eco.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -threads 4 -no_splash -exit flow/picture.tcl > $(ECO1_LAYOUT)/eco_picture.log

doc/layout_eco1.png: flow/eco1_picture.py $(ECO1_LAYOUT)/eco.png
	$(PYTHON) flow/eco1_picture.py --start-def $(ECO1_START_DEF) --final-def $(ECO1_LAYOUT)/eco.def \
	  --picture $(ECO1_LAYOUT)/eco.png --resolution 0.2 --out $@
