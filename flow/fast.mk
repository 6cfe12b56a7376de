# the faster grade sdm_slice_tall_fast: release 1.1's function, synthesized again with the core clock at 833 ps,
# in the tall derivative's slot (its core, pins and bump phase). The flow's own stage scripts build it under
# build/fast, driven by these settings.

FAST_OUT = build/fast
FAST_SYNTH_DIR = build/fast/synth
FAST_NETLIST = $(FAST_SYNTH_DIR)/sdm_slice.synth.v
FAST_CONSTRAINTS = constraints/sdm_slice_tall_fast
# the derivative's core, which its placed DEF gives and the sign-off's frozen table holds
FAST_CORE_SIZE = 135.432 172.8
FAST_BUMP_SHIFT = $(TALL_BUMP_SHIFT)
# the grid at the grade's power (Physical design, section Faster grade): M7 at 1.8 um in place of 2.7 um, M5
# over the macros at 1.35 um in place of 2.7 um, and M6 over the tables alone at 1.35 um
FAST_PDN_M7 = 0.544 0.096 1.8 0.9
FAST_PDN_M8_M9 = $(TALL_PDN_M8_M9)
FAST_PDN_MACRO_M5 = 0.216 0.459 1.35 0.6
FAST_PDN_MACRO_M6 = $(TALL_PDN_MACRO_M6)
FAST_PDN_TABLE_M6 = 0.288 0.387 1.35 0.513
FAST_SETTINGS = FLOW_OUT=$(FAST_OUT) FLOW_NETLIST=$(FAST_NETLIST) FLOW_OUTLINE=tall FLOW_CORE_SIZE="$(FAST_CORE_SIZE)" \
  FLOW_SDC=$(FAST_CONSTRAINTS).flow.sdc FLOW_FUNC_SDC=$(FAST_CONSTRAINTS).func.sdc \
  FLOW_SHIFT_SDC=$(FAST_CONSTRAINTS).shift.sdc \
  FLOW_BUMP_SHIFT="$(FAST_BUMP_SHIFT)" FLOW_PDN_M7="$(FAST_PDN_M7)" FLOW_PDN_M8_M9="$(FAST_PDN_M8_M9)" \
  FLOW_PDN_MACRO_M5="$(FAST_PDN_MACRO_M5)" FLOW_PDN_MACRO_M6="$(FAST_PDN_MACRO_M6)" \
  FLOW_PDN_TABLE_M6="$(FAST_PDN_TABLE_M6)" \
  FLOW_BRANCH_UNDER_STRAP=1 FLOW_FLOORPLAN_CASES=tests/cases/floorplan_tall
FAST_SOURCES = signoff/fast.toml
# the workload that gives the sign-off's power, with its APB transfers placed for the grade's core clock
FAST_CASES = $(FAST_OUT)/cases_833
# and the derivative's placed DEF, to which the frozen check holds the outline and pins
FAST_SIGNOFF_NEEDS = $(FAST_CASES)/stamp tall-place
FAST_SYNTH = fast-synth
FAST_CONFIG = signoff/sdm_slice_tall_fast.toml

.PHONY: fast-synth

# the patched RTL through the same synthesis script, with the grade's clock as the only changed setting
fast-synth: $(ECO1_SRC)/stamp
	$(MAKE) --no-print-directory $(FAST_NETLIST) SYNTH_DIR=$(FAST_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)" \
	  SYNTH_SDC=$(FAST_CONSTRAINTS).flow.sdc

# the workload alone first, as power reads it. a test that the model cannot place at 833 ps is named in
# unplaced.txt, and its run in the extra bench then fails for want of vectors
FAST_BENCH_TESTS = startup reset_core reset_apb reset_both delay pilots saturation load_refresh neighbor retune

$(FAST_CASES)/stamp: scripts/cases_at_period.py $(ECO1_SRC)/stamp
	rm -rf $(@D)
	$(PYTHON) scripts/cases_at_period.py --model $(ECO1_SRC)/model --core-ns 0.833 -- --out $(@D) workload
	$(PYTHON) scripts/cases_at_period.py --model $(ECO1_SRC)/model --core-ns 0.833 --unplaced $(@D)/unplaced.txt -- \
	  --out $(@D) $(FAST_BENCH_TESTS)
	@touch $@

# the locked bench's twelve runs at 833 ps from one build: the extra bench's eight, the three reset sweeps, and
# the self-test, whose hand-written case is timed for 941 ps. The target fails while the self-test misses, so it
# stays out of make ci.
FAST_BENCH_DIR = build/fast833
FAST_BENCH_TOP = sdm_slice_tb
FAST_BENCH = $(ECO1_SRC)/tb/sdm_slice_tb.sv
FAST_BENCH_JUDGE = scripts/bench_runs.py
# the macros' models that the sign-off names, and the clock gate's model of the reset check in place of the kit's
FAST_BENCH_MODELS = $(shell $(PYTHON) -c 'import tomllib; print(" ".join(model for macro in \
  tomllib.load(open("signoff/sdm_slice.common.toml", "rb"))["macro"] for model in macro["model"]))')
FAST_BENCH_FILES = tb/xcheck/ICGx1_ASAP7_75t_L.sv $(FAST_BENCH_MODELS) $(ECO1_RTL_FILES) $(FAST_BENCH)

.PHONY: fast-bench-833 fast-bench-833-faults

$(FAST_BENCH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(FAST_BENCH_FILES) > $@

fast-bench-833: $(FAST_CASES)/stamp $(ECO1_SRC)/stamp $(FAST_BENCH_DIR)/files.f
	@printf '%s\n' \
	  '+test=workload +cases=$(FAST_CASES) +period_ns=0.833' \
	  '+test=delay +cases=$(FAST_CASES) +period_ns=0.833' \
	  '+test=pilots +cases=$(FAST_CASES) +period_ns=0.833' \
	  '+test=saturation +cases=$(FAST_CASES) +period_ns=0.833' \
	  '+test=load_refresh +cases=$(FAST_CASES) +period_ns=0.833' \
	  '+test=neighbor +cases=$(FAST_CASES) +period_ns=0.833' \
	  '+test=retune +cases=$(FAST_CASES) +period_ns=0.833' \
	  '+test=startup +cases=$(FAST_CASES) +period_ns=0.833' \
	  '+test=reset_core +cases=$(FAST_CASES) +period_ns=0.833' \
	  '+test=reset_apb +cases=$(FAST_CASES) +period_ns=0.833' \
	  '+test=reset_both +cases=$(FAST_CASES) +period_ns=0.833' \
	  '+test=bench_selftest +cases=$(ECO1_SRC)/tb/cases +period_ns=0.833' \
	  > $(FAST_BENCH_DIR)/plusargs.txt
	$(call sim_rtl_runs,$(FAST_BENCH_DIR)/files.f,$(FAST_BENCH_TOP),$(FAST_BENCH_DIR)/plusargs.txt,$(FAST_BENCH_DIR)/sim)
	$(PYTHON) $(FAST_BENCH_JUDGE) --runs $(FAST_BENCH_DIR)/plusargs.txt --results $(FAST_BENCH_DIR)/sim \
	  --logs $(FAST_BENCH_DIR)/runs --unplaced $(FAST_CASES)/unplaced.txt --title "fast bench 833" \
	  > $(FAST_BENCH_DIR)/verdict.txt; status=$$?; cat $(FAST_BENCH_DIR)/verdict.txt; exit $$status

# the judge on bad input. One build runs neighbor on the real vectors, pilots on a copy with one expected output
# changed and delay on an empty folder; the judge then reads copies of the neighbor log without its BENCH PASS,
# with an error line ahead of it and with an exit status of 1. Only the neighbor run may pass.
FAST_BENCH_FAULTS = $(FAST_BENCH_DIR)/faults

fast-bench-833-faults: $(FAST_CASES)/stamp $(ECO1_SRC)/stamp $(FAST_BENCH_DIR)/files.f
	rm -rf $(FAST_BENCH_FAULTS)
	@mkdir -p $(FAST_BENCH_FAULTS)/changed $(FAST_BENCH_FAULTS)/empty $(FAST_BENCH_FAULTS)/judge
	cp $(FAST_CASES)/pilots.apb $(FAST_BENCH_FAULTS)/changed/
	awk '$$1 == "X" && ++seen == 100 { $$3 = ($$3 == "00000000") ? "00000001" : "00000000" } 1' \
	  $(FAST_CASES)/pilots.core > $(FAST_BENCH_FAULTS)/changed/pilots.core
	! cmp -s $(FAST_CASES)/pilots.core $(FAST_BENCH_FAULTS)/changed/pilots.core
	@printf '%s\n' \
	  '+test=neighbor +cases=$(FAST_CASES) +period_ns=0.833' \
	  '+test=pilots +cases=$(FAST_BENCH_FAULTS)/changed +period_ns=0.833' \
	  '+test=delay +cases=$(FAST_BENCH_FAULTS)/empty +period_ns=0.833' \
	  > $(FAST_BENCH_FAULTS)/plusargs.txt
	$(call sim_rtl_runs,$(FAST_BENCH_DIR)/files.f,$(FAST_BENCH_TOP),$(FAST_BENCH_FAULTS)/plusargs.txt,$(FAST_BENCH_FAULTS)/sim)
	$(PYTHON) $(FAST_BENCH_JUDGE) --runs $(FAST_BENCH_FAULTS)/plusargs.txt --results $(FAST_BENCH_FAULTS)/sim \
	  --logs $(FAST_BENCH_FAULTS)/runs --title "fast bench faults" > $(FAST_BENCH_FAULTS)/verdict.txt; \
	  status=$$?; cat $(FAST_BENCH_FAULTS)/verdict.txt; test $$status -ne 0
	grep -q '^neighbor  *PASS  checked ' $(FAST_BENCH_FAULTS)/verdict.txt
	grep -q '^pilots  *FAIL  mismatch: ' $(FAST_BENCH_FAULTS)/verdict.txt
	grep -q '^delay  *FAIL  error: cannot open ' $(FAST_BENCH_FAULTS)/verdict.txt
	grep -q '^fast bench faults: 1 of 3 pass; misses: pilots, delay$$' $(FAST_BENCH_FAULTS)/verdict.txt
	grep -vx 'BENCH PASS' $(FAST_BENCH_FAULTS)/sim/1.log > $(FAST_BENCH_FAULTS)/judge/1.log
	sed '$$i error: a line ahead of the verdict' $(FAST_BENCH_FAULTS)/sim/1.log > $(FAST_BENCH_FAULTS)/judge/2.log
	cp $(FAST_BENCH_FAULTS)/sim/1.log $(FAST_BENCH_FAULTS)/judge/3.log
	echo 0 > $(FAST_BENCH_FAULTS)/judge/1.status
	echo 0 > $(FAST_BENCH_FAULTS)/judge/2.status
	echo 1 > $(FAST_BENCH_FAULTS)/judge/3.status
	@printf '%s\n' '+test=no_pass_line' '+test=error_line' '+test=exit_status' > $(FAST_BENCH_FAULTS)/judge/plusargs.txt
	$(PYTHON) $(FAST_BENCH_JUDGE) --runs $(FAST_BENCH_FAULTS)/judge/plusargs.txt --results $(FAST_BENCH_FAULTS)/judge \
	  --logs $(FAST_BENCH_FAULTS)/judge/runs --title "fast bench judge faults" > $(FAST_BENCH_FAULTS)/judge.txt; \
	  status=$$?; cat $(FAST_BENCH_FAULTS)/judge.txt; test $$status -ne 0
	grep -q '^no_pass_line  *FAIL  the log ends without BENCH PASS: checked ' $(FAST_BENCH_FAULTS)/judge.txt
	grep -q '^error_line  *FAIL  error: a line ahead of the verdict$$' $(FAST_BENCH_FAULTS)/judge.txt
	grep -q '^exit_status  *FAIL  simulator exit 1$$' $(FAST_BENCH_FAULTS)/judge.txt
	grep -q '^fast bench judge faults: 0 of 3 pass; ' $(FAST_BENCH_FAULTS)/judge.txt
	@echo "fast-bench-833-faults: the judge failed every bad run and passed the good one"

$(eval $(call variant_rules,fast,FAST))

# the run record's picture of the grade's routed layout
runs/fast_layout.png: $(FAST_OUT)/eco.png
	convert $< -resize 400x -colors 64 -depth 8 -strip $@
