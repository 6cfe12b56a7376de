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

eco1-model-test: $(ECO1_SRC)/stamp
	$(PYTHON) -m pytest -q $(ECO1_SRC)/model/tests

# the patched RTL through the same synthesis script and settings
eco1-synth: $(ECO1_SRC)/stamp
	$(MAKE) --no-print-directory $(ECO1_SYNTH_NETLIST) SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)"

eco1-function: $(ECO1_SRC)/tests/cases/stamp
	signoff run signoff/sdm_slice_eco1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/eco1_function
