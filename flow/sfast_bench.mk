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
# planted group 2 is a mismatch. The judge then reads copies of the neighbor log without its BENCH PASS, with an
# error line ahead of it and with an exit status of 1.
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
	grep -vx 'BENCH PASS' $(SFAST_BENCH_FAULTS)/sim/1.log > $(SFAST_BENCH_FAULTS)/judge/1.log
	sed '$$i error: a line ahead of the verdict' $(SFAST_BENCH_FAULTS)/sim/1.log > $(SFAST_BENCH_FAULTS)/judge/2.log
	cp $(SFAST_BENCH_FAULTS)/sim/1.log $(SFAST_BENCH_FAULTS)/judge/3.log
	echo 0 > $(SFAST_BENCH_FAULTS)/judge/1.status
	echo 0 > $(SFAST_BENCH_FAULTS)/judge/2.status
	echo 1 > $(SFAST_BENCH_FAULTS)/judge/3.status
	@printf '%s\n' '+test=no_pass_line' '+test=error_line' '+test=exit_status' > $(SFAST_BENCH_FAULTS)/judge/plusargs.txt
	$(PYTHON) $(FAST_BENCH_JUDGE) --runs $(SFAST_BENCH_FAULTS)/judge/plusargs.txt --results $(SFAST_BENCH_FAULTS)/judge \
	  --logs $(SFAST_BENCH_FAULTS)/judge/runs --title "sfast bench judge faults" > $(SFAST_BENCH_FAULTS)/judge.txt; \
	  status=$$?; cat $(SFAST_BENCH_FAULTS)/judge.txt; test $$status -ne 0
	grep -q '^no_pass_line  *FAIL  the log ends without BENCH PASS: checked ' $(SFAST_BENCH_FAULTS)/judge.txt
	grep -q '^error_line  *FAIL  error: a line ahead of the verdict$$' $(SFAST_BENCH_FAULTS)/judge.txt
	grep -q '^exit_status  *FAIL  simulator exit 1$$' $(SFAST_BENCH_FAULTS)/judge.txt
	grep -q '^sfast bench judge faults: 0 of 3 pass; ' $(SFAST_BENCH_FAULTS)/judge.txt
	@echo "sfast-bench-833-faults: the judge failed every bad run and the planted self-test, and passed the good one"
