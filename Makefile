PYTHON ?= python3
THREADS ?= 4

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: kit synth equivalence check-withdrawn clean FORCE

# the design's sources as the sign-off configuration lists them, else every file in rtl/
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif

# run-time copy of the kit; the set-up redoes its work only when the installed platform or the script changes
build/kit/kit.mk: kit/setup_kit.py FORCE
	$(PYTHON) kit/setup_kit.py

kit: build/kit/kit.mk

-include build/kit/kit.mk

# the build stops on any instance of the withdrawn SRAM macro; call it on every netlist, DEF and GDS that it makes
CHECK_WITHDRAWN = $(PYTHON) scripts/check_withdrawn.py

include model/model.mk
-include flow/flow.mk
include tools/tools.mk
include scripts/checks.mk
-include split/unit.mk

synth: $(SYNTH_NETLIST)

check-withdrawn:
	$(CHECK_WITHDRAWN) $(wildcard $(SYNTH_NETLIST) build/layout/*.def build/layout/*.gds)

clean:
	rm -rf build/synth build/kit

FORCE:

# sign-off of the sources: lock, design description, bench, coverage (from RTL freeze on) and mutants
SIGNOFF_JOBS ?= $(THREADS)

signoff-function:
	signoff run signoff/sdm_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# the checks that CI runs on every landing; see the README
CI_STEPS = tools-check cases-check model-test signoff-function eco1-ci eco2-ci split-ram-test split-ram-test-faults \
  split-table-map-faults place equivalence early levels-early checks checks-faults

# the other levels' early checks, three at a time once their netlists are built
LEVELS_EARLY = tall-early fast-early split-early spare-early eco2-early sfast-early

levels-early:
	$(MAKE) --no-print-directory eco1-synth fast-synth split-synth eco2-synth sfast-synth
	$(MAKE) --no-print-directory -j3 --output-sync=target $(LEVELS_EARLY)

ci:
	scripts/run_steps.sh $(CI_STEPS)

.PHONY: signoff-function ci levels-early

-include flow/backend.mk
-include flow/handoff.mk
-include eco/eco.mk
-include eco/eco2.mk
-include flow/variant.mk
-include flow/tall.mk
-include flow/fast.mk
-include flow/split.mk
-include flow/spare.mk
-include flow/sfast.mk
-include flow/sfast_bench.mk
-include flow/sfast_power.mk
-include flow/drop.mk
-include flow/link.mk
-include flow/ports.mk
-include flow/integration.mk
