# the project's own checks beside sign-off

include tools/sim.mk

CHECKS_DIR ?= build/checks
CHECKS_LAYOUT_DIR = $(or $(FLOW_OUT),build/layout)
CHECKS_LAYOUT ?= $(firstword $(wildcard $(CHECKS_LAYOUT_DIR)/eco.def) $(CHECKS_LAYOUT_DIR)/placed.def)
CHECKS_CHAINS ?= $(CHECKS_LAYOUT_DIR)/chains.txt
CHECKS_CELLS = $(CHECKS_DIR)/cells
CHECKS_MACRO_MODELS = $(sort $(wildcard tb/macros/*.sv))
SCAN_DIR = $(CHECKS_DIR)/scan
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_DESIGN ?= design.json
XCHECK_FAULT = tests/faults/reset_output_gate.patch
VT_FAULT = tests/cases/vt/slvt_over_limit.def
TABLE_MAP = doc/table_map.rst
TABLE_MAP_FAULTS = $(CHECKS_DIR)/faults/table_map

.PHONY: checks scan-shift reset-xcheck check-vt check-table-map checks-faults check-table-map-faults \
  check-withdrawn-faults split-table-map split-table-map-faults

checks: scan-shift reset-xcheck check-vt check-table-map

# cell models
# the kit gives RVT models only, so the LVT and SLVT ones are made by renaming the cells
$(CHECKS_CELLS)/stamp: build/kit/kit.mk
	rm -rf $(@D)
	@mkdir -p $(@D)
	@models="$(wildcard $(KIT_PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)"; \
	  test -n "$$models" || { echo "checks: no cell models in $(KIT_PLATFORM_DIR)/verilog/stdcell"; exit 1; }; \
	  for vt in L R SL; do \
	    for model in $$models; do \
	      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/") \
	        || exit 1; \
	    done; \
	  done
	@touch $@

# the checks judge the last synthesis and layout as they stand and never start the flow, so a missing input
# fails here; the layout netlist is written again on every call, which takes about a second
checks_need = @for file in $(1); do test -f $$file || { echo "checks: $$file is missing, build it first"; exit 1; }; done

$(SCAN_DIR)/layout.v: FORCE
	$(call checks_need,$(CHECKS_LAYOUT) $(CHECKS_CHAINS) build/kit/kit.mk)
	@mkdir -p $(@D)
	$(call layout_verilog,$(CHECKS_LAYOUT),$@,$(SCAN_DIR)/netlist.log)

# scan shift through every chain
# $(call scan_shift_run,NETLIST,FOLDER,PREFIX), where a PREFIX of - lets a failure pass on to the next line
define scan_shift_run
	@mkdir -p $(2)
	$(PYTHON) scripts/scan_shift.py prepare --chains $(CHECKS_CHAINS) --netlist $(1) --out $(2)/plusargs.f
	@printf '%s\n' $(CHECKS_CELLS)/*.v $(CHECKS_MACRO_MODELS) $(1) tb/scan/sdm_scan_tb.sv > $(2)/files.f
	$(3)$(call sim_netlist,$(2)/files.f,sdm_scan_tb,$(2)/sim.log,$(2)/plusargs.f); \
	  $(PYTHON) scripts/scan_shift.py judge --chains $(CHECKS_CHAINS) --log $(2)/sim.log --status $$? > $(2)/verdict.txt; \
	  status=$$?; cat $(2)/verdict.txt; exit $$status
endef

scan-shift: $(SCAN_DIR)/layout.v $(CHECKS_CELLS)/stamp
	$(call scan_shift_run,$(SCAN_DIR)/layout.v,$(SCAN_DIR))

# four-state reset of the RTL
# $(call reset_xcheck_run,PATCH,FOLDER,PREFIX)
define reset_xcheck_run
	@mkdir -p $(2)
	$(PYTHON) scripts/reset_xcheck.py files --design $(XCHECK_DESIGN) $(if $(1),--patch $(1) --work $(2)/sources) \
	  --out $(2)/files.f
	$(3)$(call sim_rtl,$(2)/files.f,sdm_reset_xcheck_tb,$(2)/sim.log); \
	  $(PYTHON) scripts/reset_xcheck.py judge --log $(2)/sim.log --status $$? > $(2)/verdict.txt; \
	  status=$$?; cat $(2)/verdict.txt; exit $$status
endef

reset-xcheck: $(XCHECK_DESIGN) $(RTL_FILES)
	$(call reset_xcheck_run,,$(XCHECK_DIR))

# SLVT share of the synthesized netlist and of the last layout
check-vt:
	$(call checks_need,$(SYNTH_NETLIST))
	$(PYTHON) scripts/check_vt.py --units $(SYNTH_NETLIST) $(wildcard $(CHECKS_LAYOUT))

# table map against the table instances, load mask and entry halves of the RTL
check-table-map: $(TABLE_MAP) $(RTL_FILES)
	$(PYTHON) scripts/check_table_map.py --map $(TABLE_MAP) $(RTL_FILES)

# one wrong example entry and one wrong load mask bit, each in a copy of the map
check-table-map-faults: $(TABLE_MAP) $(RTL_FILES)
	@mkdir -p $(TABLE_MAP_FAULTS)
	sed '/^   \* - 0x5B (91)$$/{n;s/- 45$$/- 44/}' $(TABLE_MAP) > $(TABLE_MAP_FAULTS)/entry_row.rst
	sed '/^   \* - Y, 1, q$$/{n;n;s/- 3$$/- 2/}' $(TABLE_MAP) > $(TABLE_MAP_FAULTS)/mask_bit.rst
	for fault in entry_row mask_bit; do \
	  $(PYTHON) scripts/check_table_map.py --map $(TABLE_MAP_FAULTS)/$$fault.rst $(RTL_FILES) > $(TABLE_MAP_FAULTS)/$$fault.txt; \
	  status=$$?; cat $(TABLE_MAP_FAULTS)/$$fault.txt; test $$status -ne 0 || exit 1; \
	done
	grep -q '^table map: FAIL entry 0x5B (91): row 44' $(TABLE_MAP_FAULTS)/entry_row.txt
	grep -q '^table map: FAIL table (Y, 1, q): load mask bit 2' $(TABLE_MAP_FAULTS)/mask_bit.txt
	@echo "check-table-map-faults: the check failed on each wrong entry"

# the map on the split derivative's RTL, where the delay line is in banks
SPLIT_TABLE_MAP_FAULTS = $(CHECKS_DIR)/faults/split_table_map

split-table-map:
	$(MAKE) --no-print-directory eco1-sources
	$(PYTHON) scripts/check_table_map.py --map $(TABLE_MAP) $(SPLIT_RTL)

# a wrong bank rule and a wrong example row of the split delay line, each in a copy of the map
split-table-map-faults:
	$(MAKE) --no-print-directory eco1-sources
	@mkdir -p $(SPLIT_TABLE_MAP_FAULTS)
	sed 's/lies in bank ``r\[1:0\]``/lies in bank ``r[2:1]``/' $(TABLE_MAP) > $(SPLIT_TABLE_MAP_FAULTS)/bank_rule.rst
	sed '/^   \* - 511$$/{n;n;s/- 127$$/- 128/}' $(TABLE_MAP) > $(SPLIT_TABLE_MAP_FAULTS)/example_row.rst
	for fault in bank_rule example_row; do \
	  $(PYTHON) scripts/check_table_map.py --map $(SPLIT_TABLE_MAP_FAULTS)/$$fault.rst $(SPLIT_RTL) \
	    > $(SPLIT_TABLE_MAP_FAULTS)/$$fault.txt; \
	  status=$$?; cat $(SPLIT_TABLE_MAP_FAULTS)/$$fault.txt; test $$status -ne 0 || exit 1; \
	done
	grep -q '^table map: FAIL split delay line bank: r\[2:1\] in the map, the RTL gives r\[1:0\]' \
	  $(SPLIT_TABLE_MAP_FAULTS)/bank_rule.txt
	grep -q '^table map: FAIL delay line row 511: bank 3, macro row 128' $(SPLIT_TABLE_MAP_FAULTS)/example_row.txt
	@echo "split-table-map-faults: the check failed on each wrong entry of the split delay line"

# one planted instance of the withdrawn macro in a copy of the layout's DEF and of its GDS (a GDS of one top
# cell where the layout has none yet), each of which must stop the build
WITHDRAWN_FAULTS = $(CHECKS_DIR)/faults/withdrawn
CHECKS_GDS = $(wildcard $(CHECKS_LAYOUT_DIR)/eco.gds)

check-withdrawn-faults:
	$(call checks_need,$(CHECKS_LAYOUT))
	@mkdir -p $(WITHDRAWN_FAULTS)
	$(GDS_PYTHON) scripts/plant_withdrawn.py --def $(CHECKS_LAYOUT) --out $(WITHDRAWN_FAULTS)/layout.def
	$(GDS_PYTHON) scripts/plant_withdrawn.py $(if $(CHECKS_GDS),--gds $(CHECKS_GDS)) --out $(WITHDRAWN_FAULTS)/layout.gds
	for file in layout.def layout.gds; do \
	  $(CHECK_WITHDRAWN) $(WITHDRAWN_FAULTS)/$$file > $(WITHDRAWN_FAULTS)/$$file.txt; status=$$?; \
	  cat $(WITHDRAWN_FAULTS)/$$file.txt; test $$status -ne 0 || exit 1; \
	  grep -q '^check_withdrawn: FAIL withdrawn macro: .*fakeram7_256x32' $(WITHDRAWN_FAULTS)/$$file.txt || exit 1; \
	done
	@echo "check-withdrawn-faults: the build stops on the planted instance in the DEF and in the GDS"

# each check on a bad input, where it must fail for the expected reason
checks-faults: check-table-map-faults check-withdrawn-faults $(SCAN_DIR)/layout.v $(CHECKS_CELLS)/stamp
	@mkdir -p $(CHECKS_DIR)/faults
	$(PYTHON) scripts/scan_shift.py swap --chains $(CHECKS_CHAINS) --netlist $(SCAN_DIR)/layout.v \
	  --first 0:100 --second 0:300 --out $(CHECKS_DIR)/faults/broken_chain.v
	$(call scan_shift_run,$(CHECKS_DIR)/faults/broken_chain.v,$(CHECKS_DIR)/faults/scan,-)
	grep -q '^chain 0: FAIL' $(CHECKS_DIR)/faults/scan/verdict.txt
	grep -q '^scan shift: FAIL' $(CHECKS_DIR)/faults/scan/verdict.txt
	$(call reset_xcheck_run,$(XCHECK_FAULT),$(CHECKS_DIR)/faults/xcheck,-)
	grep -q '^reset xcheck: FAIL, simulator exit [0-9]*, [1-9]' $(CHECKS_DIR)/faults/xcheck/verdict.txt
	-$(PYTHON) scripts/check_vt.py $(VT_FAULT) > $(CHECKS_DIR)/faults/vt.txt; status=$$?; cat $(CHECKS_DIR)/faults/vt.txt; \
	  exit $$status
	grep -q '^check_vt: FAIL .*SLVT 40.0%' $(CHECKS_DIR)/faults/vt.txt
	@echo "checks-faults: every check failed on its bad input"
