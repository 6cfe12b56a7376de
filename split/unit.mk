# unit test of the split delay line's 2048x39 memory against the plain macro's model

SPLIT_UNIT_DIR = build/split/unit
SPLIT_RAM = split/rtl/sdm_ram_2048x39.sv
SPLIT_RAM_MODELS = tb/macros/fakeram_512x8.sv tb/macros/fakeram7_2048x39.sv tb/xcheck/ICGx1_ASAP7_75t_L.sv \
  rtl/sdm_clock_gate.sv
SPLIT_RAM_BENCH = split/tests/sdm_ram_2048x39_tb.sv

.PHONY: split-ram-test split-ram-test-faults

# a pass needs the bench's UNIT PASS, a simulator exit of 0, and no failure or error line in the log
# $(call split_ram_run,WRAPPER,FOLDER,PREFIX), where a PREFIX of - lets a failure pass on to the next line
define split_ram_run
	@mkdir -p $(2)
	@for file in $(SPLIT_RAM_MODELS) $(1) $(SPLIT_RAM_BENCH); do \
	  test -f $$file || { echo "split ram test: FAIL, $$file is missing" | tee $(2)/verdict.txt; exit 1; }; \
	done
	@printf '%s\n' $(SPLIT_RAM_MODELS) $(1) $(SPLIT_RAM_BENCH) > $(2)/files.f
	$(3)$(call sim_rtl,$(2)/files.f,sdm_ram_2048x39_tb,$(2)/sim.log); status=$$?; \
	  summary=$$(grep -m1 '^unit: ' $(2)/sim.log); \
	  if test $$status -eq 0 && grep -qx 'UNIT PASS' $(2)/sim.log \
	      && ! grep -qiE 'UNIT FAIL|^%?(error|fatal)' $(2)/sim.log; then \
	    echo "split ram test: PASS, $${summary#unit: }" > $(2)/verdict.txt; \
	  else \
	    reason=$$(grep -m1 'UNIT FAIL' $(2)/sim.log || echo "no verdict from the bench"); \
	    echo "split ram test: FAIL, simulator exit $$status, $$reason, see $(2)/sim.log" > $(2)/verdict.txt; \
	    status=1; \
	  fi; \
	  cat $(2)/verdict.txt; exit $$status
endef

split-ram-test:
	$(call split_ram_run,$(SPLIT_RAM),$(SPLIT_UNIT_DIR))

# each bad copy of the wrapper must fail, and for its own reason
# $(call split_ram_fault,NAME)
define split_ram_fault
	@mkdir -p $(SPLIT_UNIT_DIR)/faults/$(1)
	patch -s -o - $(SPLIT_RAM) split/tests/faults/$(1).patch > $(SPLIT_UNIT_DIR)/faults/$(1)/sdm_ram_2048x39.sv
	$(call split_ram_run,$(SPLIT_UNIT_DIR)/faults/$(1)/sdm_ram_2048x39.sv,$(SPLIT_UNIT_DIR)/faults/$(1),-)
endef

split-ram-test-faults:
	$(call split_ram_fault,bank_high_bits)
	$(call split_ram_fault,gate_in_reset)
	$(call split_ram_fault,read_bank_current)
	$(call split_ram_fault,read_bank_always)
	grep -q '^split ram test: FAIL, .*UNIT FAIL gate of bank [0-9] is ' $(SPLIT_UNIT_DIR)/faults/bank_high_bits/verdict.txt
	grep -q '^split ram test: FAIL, .*UNIT FAIL gate of bank [0-9] open while enable is low, ' \
	  $(SPLIT_UNIT_DIR)/faults/gate_in_reset/verdict.txt
	grep -q 'gate of bank [0-9] open while enable is low, cycle [0-9]*: its clock pulsed' \
	  $(SPLIT_UNIT_DIR)/faults/gate_in_reset/sim.log
	grep -q '^split ram test: FAIL, .*UNIT FAIL read_data .*, end of cycle .*, enable 1, see ' \
	  $(SPLIT_UNIT_DIR)/faults/read_bank_current/verdict.txt
	grep -q '^split ram test: FAIL, .*UNIT FAIL read_data .*, enable 0, see ' $(SPLIT_UNIT_DIR)/faults/read_bank_always/verdict.txt
	@echo "split-ram-test-faults: the unit test failed on each bad copy for the expected reason"
