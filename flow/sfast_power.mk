# the project's own power of the faster grade in the strip at TT, beside the sign-off's. It reads the layout and
# vectors of build/sfast as they stand and never starts the flow.

SFAST_POWER_DIR = build/sfast_power
SFAST_POWER_NAME = sfp-1
SFAST_POWER_TOP = sdm_slice_power_tb
SFAST_POWER_SCOPE = $(SFAST_POWER_TOP)/bench/dut
SFAST_POWER_BENCH = $(ECO2_SRC)/tb/sdm_slice_tb.sv tb/power/sdm_slice_power_tb.sv
SFAST_POWER_LIMITS = signoff/sdm_slice_split_fast.limits.toml
SFAST_POWER_WORKLOAD = $(shell $(PYTHON) -c 'import tomllib; \
  print(tomllib.load(open("$(SFAST_CONFIG)", "rb"))["power"]["workload"])')
SFAST_POWER_NEEDS = $(SFAST_OUT)/eco.def $(SFAST_OUT)/eco.odb $(SFAST_OUT)/eco.spef $(SFAST_CASES)/stamp \
  $(ECO2_SRC)/stamp build/kit/kit.mk

# the kit's macro views are copies renamed for each corner, so TT reads the platform's typical views themselves
SFAST_POWER_LIBS = $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,$(wildcard \
  $(KIT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_*.lib*))) \
  $(addprefix $(KIT_PLATFORM_DIR)/lib/NLDM/,$(notdir $(SPLIT_MACRO_LIBS_SS)))

# the sign-off's figures of run sfast-1 (mW at TT), and how far a group may stand from them
SFAST_POWER_SIGNOFF = macros=80.70 internal=57.87 switching=2.36 leakage=4.17 total=85.61
SFAST_POWER_TOLERANCE = 5

.PHONY: sfast-power-833 sfast-power-cells

$(SFAST_POWER_DIR)/layout.v: KIT_MACRO_LEFS := $(KIT_MACRO_LEFS) $(KIT_LEF_fakeram_512x8)
$(SFAST_POWER_DIR)/layout.v: FORCE
	$(call checks_need,$(SFAST_POWER_NEEDS))
	@mkdir -p $(@D)
	$(call layout_verilog,$(SFAST_OUT)/eco.def,$@,$(SFAST_POWER_DIR)/netlist.log)

# cell models, by the checks' own rule
sfast-power-cells:
	$(MAKE) --no-print-directory $(SFAST_POWER_DIR)/cells/stamp CHECKS_DIR=$(SFAST_POWER_DIR)

$(SFAST_POWER_DIR)/dut.vcd: $(SFAST_POWER_DIR)/layout.v sfast-power-cells
	@printf '%s\n' $(SFAST_POWER_DIR)/cells/*.v $(CHECKS_MACRO_MODELS) $< $(SFAST_POWER_BENCH) \
	  > $(SFAST_POWER_DIR)/files.f
	@printf '%s\n' $(SFAST_POWER_WORKLOAD) +vcd=$@ > $(SFAST_POWER_DIR)/plusargs.f
	$(call sim_netlist,$(SFAST_POWER_DIR)/files.f,$(SFAST_POWER_TOP),$(SFAST_POWER_DIR)/sim.log,$(SFAST_POWER_DIR)/plusargs.f); \
	  status=$$?; tail -4 $(SFAST_POWER_DIR)/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(SFAST_POWER_DIR)/sim.log; then \
	    echo "sfast-power-833: the workload failed on the routed netlist (exit $$status), see $(SFAST_POWER_DIR)/sim.log"; \
	    rm -f $@; exit 1; \
	  fi

$(SFAST_POWER_DIR)/power.json: LAYOUT_THREADS = $(THREADS)
$(SFAST_POWER_DIR)/power.json: scripts/power_833.tcl scripts/power_833.py $(SFAST_POWER_DIR)/dut.vcd
	$(PYTHON) scripts/power_833.py window --workload '$(SFAST_POWER_WORKLOAD)' --vcd $(SFAST_POWER_DIR)/dut.vcd \
	  > $(SFAST_POWER_DIR)/window.txt
	POWER_LIBS="$(SFAST_POWER_LIBS)" POWER_DB=$(SFAST_OUT)/eco.odb POWER_SDC=$(SFAST_CONSTRAINTS).func.sdc \
	  POWER_SPEF=$(SFAST_OUT)/eco.spef POWER_VCD=$(SFAST_POWER_DIR)/dut.vcd POWER_SCOPE=$(SFAST_POWER_SCOPE) \
	  POWER_WINDOW="$$(cat $(SFAST_POWER_DIR)/window.txt)" POWER_OUT=$(SFAST_POWER_DIR) \
	  $(call layout_run,scripts/power_833.tcl,$(SFAST_POWER_DIR)/power.log) \
	  || { tail -20 $(SFAST_POWER_DIR)/power.log; exit 1; }

sfast-power-833: $(SFAST_POWER_DIR)/power.json
	$(PYTHON) scripts/power_833.py compare --dir $(SFAST_POWER_DIR) --limits $(SFAST_POWER_LIMITS) \
	  --signoff $(SFAST_POWER_SIGNOFF) --tolerance $(SFAST_POWER_TOLERANCE) --name $(SFAST_POWER_NAME) \
	  > $(SFAST_POWER_DIR)/figures.txt; status=$$?; cat $(SFAST_POWER_DIR)/figures.txt; exit $$status
