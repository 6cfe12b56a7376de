# the faster grade in the strip's bench at its own clock, with the self-test's case timed again in a copy

SFAST_BENCH_PATCH_DIR = eco/fast_selftest
SFAST_BENCH_PATCHES = $(sort $(wildcard $(SFAST_BENCH_PATCH_DIR)/*.patch))
SFAST_BENCH_DIR = build/sfast_bench
SFAST_BENCH_SRC = $(SFAST_BENCH_DIR)/src
SFAST_BENCH_SELFTEST = $(SFAST_BENCH_SRC)/tb/cases
SFAST_BENCH_PERIOD = 0.833
# the macros' models of every release, and the split delay line's
SFAST_BENCH_MODELS = $(FAST_BENCH_MODELS) $(shell $(PYTHON) -c 'import tomllib; print(" ".join(model for macro in \
  tomllib.load(open("$(SFAST_CONFIG)", "rb"))["macro"] for model in macro["model"]))')
SFAST_BENCH_FILES = tb/xcheck/ICGx1_ASAP7_75t_L.sv $(SFAST_BENCH_MODELS) $(ECO2_RTL_FILES) \
  $(SFAST_BENCH_SRC)/tb/sdm_slice_tb.sv
SFAST_BENCH_NEEDS = $(SFAST_CASES)/stamp $(SFAST_BENCH_SRC)/stamp $(SFAST_BENCH_DIR)/files.f

.PHONY: sfast-bench-833 sfast-bench-833-faults

# release 1.2's bench with the self-test's case patched again
$(SFAST_BENCH_SRC)/stamp: $(ECO2_SRC)/stamp $(SFAST_BENCH_PATCHES)
	rm -rf $(SFAST_BENCH_SRC)
	@mkdir -p $(SFAST_BENCH_SRC)
	cp -r $(ECO2_SRC)/tb $(SFAST_BENCH_SRC)/
	for patch in $(SFAST_BENCH_PATCHES); do patch -d $(SFAST_BENCH_SRC) -p1 --forward < $$patch || exit 1; done
	@touch $@

$(SFAST_BENCH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SFAST_BENCH_FILES) > $@

# the twelve runs from one build: the workload and the ten generated runs on the vectors for 833 ps, then the
# self-test
sfast-bench-833: $(SFAST_BENCH_NEEDS)
	@printf '+test=%s +cases=$(SFAST_CASES) +period_ns=$(SFAST_BENCH_PERIOD)\n' workload $(SFAST_BENCH_TESTS) \
	  > $(SFAST_BENCH_DIR)/plusargs.txt
	@echo '+test=bench_selftest +cases=$(SFAST_BENCH_SELFTEST) +period_ns=$(SFAST_BENCH_PERIOD)' \
	  >> $(SFAST_BENCH_DIR)/plusargs.txt
	$(call sim_rtl_runs,$(SFAST_BENCH_DIR)/files.f,$(FAST_BENCH_TOP),$(SFAST_BENCH_DIR)/plusargs.txt,$(SFAST_BENCH_DIR)/sim)
	$(PYTHON) $(FAST_BENCH_JUDGE) --runs $(SFAST_BENCH_DIR)/plusargs.txt --results $(SFAST_BENCH_DIR)/sim \
	  --logs $(SFAST_BENCH_DIR)/runs --unplaced $(SFAST_CASES)/unplaced.txt --title "sfast bench 833" \
	  > $(SFAST_BENCH_DIR)/verdict.txt; status=$$?; cat $(SFAST_BENCH_DIR)/verdict.txt; exit $$status

# bad inputs, each of which must fail for its own reason. One build runs neighbor on the real vectors, pilots
# with one expected output changed, delay on an empty folder and the self-test without its N line, so that its
# planted group 2 is a mismatch. The judge then reads copies of the neighbor log, as for the tall grade.
SFAST_BENCH_FAULTS = $(SFAST_BENCH_DIR)/faults

sfast-bench-833-faults: $(SFAST_BENCH_NEEDS)
	rm -rf $(SFAST_BENCH_FAULTS)
	@mkdir -p $(SFAST_BENCH_FAULTS)/changed $(SFAST_BENCH_FAULTS)/empty $(SFAST_BENCH_FAULTS)/planted \
	  $(SFAST_BENCH_FAULTS)/judge
	cp $(SFAST_CASES)/pilots.apb $(SFAST_BENCH_FAULTS)/changed/
	awk '$$1 == "X" && ++seen == 100 { $$3 = ($$3 == "00000000") ? "00000001" : "00000000" } 1' \
	  $(SFAST_CASES)/pilots.core > $(SFAST_BENCH_FAULTS)/changed/pilots.core
	! cmp -s $(SFAST_CASES)/pilots.core $(SFAST_BENCH_FAULTS)/changed/pilots.core
	cp $(SFAST_BENCH_SELFTEST)/bench_selftest.apb $(SFAST_BENCH_FAULTS)/planted/
	awk '$$1 != "N"' $(SFAST_BENCH_SELFTEST)/bench_selftest.core > $(SFAST_BENCH_FAULTS)/planted/bench_selftest.core
	! cmp -s $(SFAST_BENCH_SELFTEST)/bench_selftest.core $(SFAST_BENCH_FAULTS)/planted/bench_selftest.core
	@printf '%s\n' \
	  '+test=neighbor +cases=$(SFAST_CASES) +period_ns=$(SFAST_BENCH_PERIOD)' \
	  '+test=pilots +cases=$(SFAST_BENCH_FAULTS)/changed +period_ns=$(SFAST_BENCH_PERIOD)' \
	  '+test=delay +cases=$(SFAST_BENCH_FAULTS)/empty +period_ns=$(SFAST_BENCH_PERIOD)' \
	  '+test=bench_selftest +cases=$(SFAST_BENCH_FAULTS)/planted +period_ns=$(SFAST_BENCH_PERIOD)' \
	  > $(SFAST_BENCH_FAULTS)/plusargs.txt
	$(call sim_rtl_runs,$(SFAST_BENCH_DIR)/files.f,$(FAST_BENCH_TOP),$(SFAST_BENCH_FAULTS)/plusargs.txt,$(SFAST_BENCH_FAULTS)/sim)
	$(PYTHON) $(FAST_BENCH_JUDGE) --runs $(SFAST_BENCH_FAULTS)/plusargs.txt --results $(SFAST_BENCH_FAULTS)/sim \
	  --logs $(SFAST_BENCH_FAULTS)/runs --title "sfast bench faults" > $(SFAST_BENCH_FAULTS)/verdict.txt; \
	  status=$$?; cat $(SFAST_BENCH_FAULTS)/verdict.txt; test $$status -ne 0
	grep -q '^neighbor  *PASS  checked ' $(SFAST_BENCH_FAULTS)/verdict.txt
	grep -q '^pilots  *FAIL  mismatch: ' $(SFAST_BENCH_FAULTS)/verdict.txt
	grep -q '^delay  *FAIL  error: cannot open ' $(SFAST_BENCH_FAULTS)/verdict.txt
	grep -q '^bench_selftest  *FAIL  mismatch: cycle [0-9]* llr (line [0-9]*): no alternative of group 2 holds ' \
	  $(SFAST_BENCH_FAULTS)/verdict.txt
	grep -q '^sfast bench faults: 1 of 4 pass; misses: pilots, delay, bench_selftest$$' $(SFAST_BENCH_FAULTS)/verdict.txt
	$(call bench_judge_faults,$(SFAST_BENCH_FAULTS),sfast bench judge faults)
	@echo "sfast-bench-833-faults: the judge failed every bad run and the planted self-test, and passed the good one"

# every reset at the specification's minimum length at 833 ps, from release 1.2's model on its RTL
SFAST_RESET_MIN_DIR = build/reset_min_sfast
SFAST_RESET_MIN_FILES = $(filter-out $(SFAST_BENCH_SRC)/%,$(SFAST_BENCH_FILES)) $(ECO2_SRC)/tb/sdm_slice_tb.sv

.PHONY: sfast-reset-min-833 sfast-reset-min-833-faults

$(SFAST_RESET_MIN_DIR)/cases_833/stamp: $(RESET_MIN) $(ECO2_SRC)/stamp
	$(call reset_min_cases,$(ECO2_SRC)/model)

$(SFAST_RESET_MIN_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SFAST_RESET_MIN_FILES) > $@

sfast-reset-min-833: $(SFAST_RESET_MIN_DIR)/cases_833/stamp $(ECO2_SRC)/stamp $(SFAST_RESET_MIN_DIR)/files.f
	$(call reset_min_runs,$(SFAST_RESET_MIN_DIR),sfast reset min 833)

sfast-reset-min-833-faults: $(SFAST_RESET_MIN_DIR)/cases_833/stamp $(SFAST_CASES)/stamp $(ECO2_SRC)/tests/cases/stamp
	$(call reset_min_faults,$(SFAST_RESET_MIN_DIR),$(SFAST_CASES),$(ECO2_SRC)/tests/cases,$(ECO2_SRC)/model)
	@echo "sfast-reset-min-833-faults: the short resets and the changed model failed, the release's vectors passed"
