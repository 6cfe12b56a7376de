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
# stays out of make ci. make fast-selftest-833 runs the self-test with its case timed again.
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

# the judge on copies of the first run's log in a faults folder: without its BENCH PASS, with an error line ahead
# of it and with an exit status of 1, each of which must fail for its own reason
# $(call bench_judge_faults,FAULTS_FOLDER,TITLE)
define bench_judge_faults
@mkdir -p $(1)/judge
grep -vx 'BENCH PASS' $(1)/sim/1.log > $(1)/judge/1.log
sed '$$i error: a line ahead of the verdict' $(1)/sim/1.log > $(1)/judge/2.log
cp $(1)/sim/1.log $(1)/judge/3.log
echo 0 > $(1)/judge/1.status
echo 0 > $(1)/judge/2.status
echo 1 > $(1)/judge/3.status
@printf '%s\n' '+test=no_pass_line' '+test=error_line' '+test=exit_status' > $(1)/judge/plusargs.txt
$(PYTHON) $(FAST_BENCH_JUDGE) --runs $(1)/judge/plusargs.txt --results $(1)/judge --logs $(1)/judge/runs \
  --title "$(2)" > $(1)/judge.txt; status=$$?; cat $(1)/judge.txt; test $$status -ne 0
grep -q '^no_pass_line  *FAIL  the log ends without BENCH PASS: checked ' $(1)/judge.txt
grep -q '^error_line  *FAIL  error: a line ahead of the verdict$$' $(1)/judge.txt
grep -q '^exit_status  *FAIL  simulator exit 1$$' $(1)/judge.txt
grep -q '^$(2): 0 of 3 pass; ' $(1)/judge.txt
endef

# the judge on bad input. One build runs neighbor on the real vectors, pilots on a copy with one expected output
# changed and delay on an empty folder; the judge then reads copies of the neighbor log. Only the neighbor run
# may pass.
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
	$(call bench_judge_faults,$(FAST_BENCH_FAULTS),fast bench judge faults)
	@echo "fast-bench-833-faults: the judge failed every bad run and passed the good one"

# the self-test's case timed again in a copy of release 1.1's bench, so that it holds at 833 ps as at 941 ps
FAST_SELFTEST_PATCHES = $(sort $(wildcard eco/tall_selftest/*.patch))
FAST_SELFTEST_DIR = $(FAST_BENCH_DIR)/selftest
FAST_SELFTEST_SRC = $(FAST_SELFTEST_DIR)/src
FAST_SELFTEST_CASES = $(FAST_SELFTEST_SRC)/tb/cases
FAST_SELFTEST_FILES = $(filter-out $(FAST_BENCH),$(FAST_BENCH_FILES)) $(FAST_SELFTEST_SRC)/tb/sdm_slice_tb.sv
FAST_SELFTEST_NEEDS = $(FAST_SELFTEST_SRC)/stamp $(ECO1_SRC)/stamp $(FAST_SELFTEST_DIR)/files.f

.PHONY: fast-selftest-833 fast-selftest-833-faults

$(FAST_SELFTEST_SRC)/stamp: $(ECO1_SRC)/stamp $(FAST_SELFTEST_PATCHES)
	rm -rf $(FAST_SELFTEST_SRC)
	@mkdir -p $(FAST_SELFTEST_SRC)
	cp -r $(ECO1_SRC)/tb $(FAST_SELFTEST_SRC)/
	for patch in $(FAST_SELFTEST_PATCHES); do patch -d $(FAST_SELFTEST_SRC) -p1 --forward < $$patch || exit 1; done
	@touch $@

$(FAST_SELFTEST_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(FAST_SELFTEST_FILES) > $@

# the patched self-test at the grade's clock, then at release 1.1's, one build each since the judge takes a test
# once a run list
fast-selftest-833: $(FAST_SELFTEST_NEEDS)
	@echo '+test=bench_selftest +cases=$(FAST_SELFTEST_CASES) +period_ns=0.833' > $(FAST_SELFTEST_DIR)/plusargs.txt
	@echo '+test=bench_selftest +cases=$(FAST_SELFTEST_CASES) +period_ns=0.941' > $(FAST_SELFTEST_DIR)/plusargs_941.txt
	$(call sim_rtl_runs,$(FAST_SELFTEST_DIR)/files.f,$(FAST_BENCH_TOP),$(FAST_SELFTEST_DIR)/plusargs.txt,$(FAST_SELFTEST_DIR)/sim)
	$(call sim_rtl_runs,$(FAST_SELFTEST_DIR)/files.f,$(FAST_BENCH_TOP),$(FAST_SELFTEST_DIR)/plusargs_941.txt,$(FAST_SELFTEST_DIR)/sim_941)
	$(PYTHON) $(FAST_BENCH_JUDGE) --runs $(FAST_SELFTEST_DIR)/plusargs.txt --results $(FAST_SELFTEST_DIR)/sim \
	  --logs $(FAST_SELFTEST_DIR)/runs --title "fast selftest 833" > $(FAST_SELFTEST_DIR)/verdict.txt; \
	  status=$$?; cat $(FAST_SELFTEST_DIR)/verdict.txt; \
	  $(PYTHON) $(FAST_BENCH_JUDGE) --runs $(FAST_SELFTEST_DIR)/plusargs_941.txt --results $(FAST_SELFTEST_DIR)/sim_941 \
	  --logs $(FAST_SELFTEST_DIR)/runs_941 --title "fast selftest 941" > $(FAST_SELFTEST_DIR)/verdict_941.txt \
	  || status=1; cat $(FAST_SELFTEST_DIR)/verdict_941.txt; exit $$status

# the patched case without its N line, so that its planted group 2 is a mismatch at 833 ps
FAST_SELFTEST_FAULTS = $(FAST_SELFTEST_DIR)/faults

fast-selftest-833-faults: $(FAST_SELFTEST_NEEDS)
	rm -rf $(FAST_SELFTEST_FAULTS)
	@mkdir -p $(FAST_SELFTEST_FAULTS)/planted
	cp $(FAST_SELFTEST_CASES)/bench_selftest.apb $(FAST_SELFTEST_FAULTS)/planted/
	awk '$$1 != "N"' $(FAST_SELFTEST_CASES)/bench_selftest.core > $(FAST_SELFTEST_FAULTS)/planted/bench_selftest.core
	! cmp -s $(FAST_SELFTEST_CASES)/bench_selftest.core $(FAST_SELFTEST_FAULTS)/planted/bench_selftest.core
	@echo '+test=bench_selftest +cases=$(FAST_SELFTEST_FAULTS)/planted +period_ns=0.833' > $(FAST_SELFTEST_FAULTS)/plusargs.txt
	$(call sim_rtl_runs,$(FAST_SELFTEST_DIR)/files.f,$(FAST_BENCH_TOP),$(FAST_SELFTEST_FAULTS)/plusargs.txt,$(FAST_SELFTEST_FAULTS)/sim)
	$(PYTHON) $(FAST_BENCH_JUDGE) --runs $(FAST_SELFTEST_FAULTS)/plusargs.txt --results $(FAST_SELFTEST_FAULTS)/sim \
	  --logs $(FAST_SELFTEST_FAULTS)/runs --title "fast selftest faults" > $(FAST_SELFTEST_FAULTS)/verdict.txt; \
	  status=$$?; cat $(FAST_SELFTEST_FAULTS)/verdict.txt; test $$status -ne 0
	grep -q '^bench_selftest  *FAIL  mismatch: cycle [0-9]* llr (line [0-9]*): no alternative of group 2 holds ' \
	  $(FAST_SELFTEST_FAULTS)/verdict.txt
	grep -q '^fast selftest faults: 0 of 1 pass; misses: bench_selftest$$' $(FAST_SELFTEST_FAULTS)/verdict.txt
	@echo "fast-selftest-833-faults: the planted group 2 failed the self-test"

# every reset at the specification's minimum length for the core clock of 833 ps, in runs of their own for each
# faster grade. The bench drives the reset pins at falling edges of core_clk only, so a reset lasts a whole
# number of core cycles: 49 (40.817 ns), since 48 would fall 16 ps short of the 40 ns of four apb_pclk periods.
RESET_MIN = model/reset_min/gen_reset_min.py
RESET_MIN_TESTS = reset_core_min reset_apb_min reset_both_min

# the runs written by the grade's model, in the rule of FOLDER/cases_833/stamp
# $(call reset_min_cases,MODEL_FOLDER)
define reset_min_cases
rm -rf $(@D)
$(PYTHON) $(RESET_MIN) write --model $(1) --core-ns 0.833 --out $(@D) --unplaced $(@D)/unplaced.txt
@touch $@
endef

# the three runs from one build, judged as the bench's others; a run that the model cannot place fails
# $(call reset_min_runs,FOLDER,TITLE)
define reset_min_runs
@printf '+test=%s +cases=$(1)/cases_833 +period_ns=0.833\n' $(RESET_MIN_TESTS) > $(1)/plusargs.txt
$(call sim_rtl_runs,$(1)/files.f,$(FAST_BENCH_TOP),$(1)/plusargs.txt,$(1)/sim)
$(PYTHON) $(FAST_BENCH_JUDGE) --runs $(1)/plusargs.txt --results $(1)/sim --logs $(1)/runs \
  --unplaced $(1)/cases_833/unplaced.txt --title "$(2)" > $(1)/verdict.txt; status=$$?; cat $(1)/verdict.txt; \
  exit $$status
endef

# the length check on bad input: a copy of reset_core_min with its first reset after power-on a cycle short, and
# the grade's reset sweeps at 833 ps, whose resets of 43 and 48 core cycles fall under 40 ns. The release's own
# vectors pass at 941 ps, where 43 core cycles is the minimum. A model without the line that the writer changes
# must stop it.
# $(call reset_min_faults,FOLDER,CASES_833,CASES_941,MODEL_FOLDER)
define reset_min_faults
rm -rf $(1)/faults
@mkdir -p $(1)/faults
cp -r $(4) $(1)/faults/model
sed -i 's/^    length = 48$$/    length = 47/' $(1)/faults/model/gen_cases.py
! $(PYTHON) $(RESET_MIN) write --model $(1)/faults/model --core-ns 0.833 --out $(1)/faults/cases \
  --unplaced $(1)/faults/unplaced.txt reset_apb 2> $(1)/faults/model.txt
cat $(1)/faults/model.txt
grep -q "gen_cases.py run reset_apb has no single line 'length = 48'$$" $(1)/faults/model.txt
awk '$$1 == "R" && ++seen == 4 { $$2 = $$2 - 1 } 1' $(1)/cases_833/reset_core_min.core > $(1)/faults/reset_core_min.core
! cmp -s $(1)/cases_833/reset_core_min.core $(1)/faults/reset_core_min.core
$(PYTHON) $(RESET_MIN) check --core-ns 0.833 $(1)/faults/reset_core_min.core > $(1)/faults/short.txt; \
  status=$$?; cat $(1)/faults/short.txt; test $$status -ne 0
grep -q 'reset_core_min.core: FAIL core reset at cycle [0-9]* lasts 48 cycles (39.984 ns), under the minimum of 49 ' \
  $(1)/faults/short.txt
$(PYTHON) $(RESET_MIN) check --core-ns 0.833 $(addprefix $(2)/,reset_core.core reset_apb.core reset_both.core) \
  > $(1)/faults/sweeps.txt; status=$$?; cat $(1)/faults/sweeps.txt; test $$status -ne 0
grep -q 'reset_core.core: FAIL core reset at cycle [0-9]* lasts 43 cycles (35.819 ns), ' $(1)/faults/sweeps.txt
grep -q 'reset_apb.core: FAIL APB reset at cycle [0-9]* lasts 48 cycles (39.984 ns), ' $(1)/faults/sweeps.txt
grep -q 'reset_both.core: FAIL APB reset at cycle [0-9]* lasts 43 cycles (35.819 ns), ' $(1)/faults/sweeps.txt
grep -q '^reset lengths at 0.833 ns: FAIL, minimum 49 core cycles (40.817 ns)$$' $(1)/faults/sweeps.txt
$(PYTHON) $(RESET_MIN) check --core-ns 0.941 $(addprefix $(3)/,reset_core.core reset_apb.core reset_both.core) \
  > $(1)/faults/release.txt; status=$$?; cat $(1)/faults/release.txt; exit $$status
grep -q '^reset lengths at 0.941 ns: PASS, minimum 43 core cycles (40.463 ns)$$' $(1)/faults/release.txt
endef

FAST_RESET_MIN_DIR = build/reset_min_fast

.PHONY: fast-reset-min-833 fast-reset-min-833-faults

$(FAST_RESET_MIN_DIR)/cases_833/stamp: $(RESET_MIN) $(ECO1_SRC)/stamp
	$(call reset_min_cases,$(ECO1_SRC)/model)

$(FAST_RESET_MIN_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(FAST_BENCH_FILES) > $@

fast-reset-min-833: $(FAST_RESET_MIN_DIR)/cases_833/stamp $(ECO1_SRC)/stamp $(FAST_RESET_MIN_DIR)/files.f
	$(call reset_min_runs,$(FAST_RESET_MIN_DIR),fast reset min 833)

fast-reset-min-833-faults: $(FAST_RESET_MIN_DIR)/cases_833/stamp $(FAST_CASES)/stamp $(ECO1_SRC)/tests/cases/stamp
	$(call reset_min_faults,$(FAST_RESET_MIN_DIR),$(FAST_CASES),$(ECO1_SRC)/tests/cases,$(ECO1_SRC)/model)
	@echo "fast-reset-min-833-faults: the short resets and the changed model failed, the release's vectors passed"

$(eval $(call variant_rules,fast,FAST))

# the run record's picture of the grade's routed layout
runs/fast_layout.png: $(FAST_OUT)/eco.png
	convert $< -resize 400x -colors 64 -depth 8 -strip $@
