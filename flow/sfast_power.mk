# the project's own power of a routed level at TT, beside the sign-off's. It reads the layout and vectors as they
# stand and never starts the flow.

POWER_TOP = sdm_slice_power_tb
POWER_SCOPE = $(POWER_TOP)/bench/dut
POWER_BENCH = $(ECO2_SRC)/tb/sdm_slice_tb.sv tb/power/sdm_slice_power_tb.sv
POWER_TOLERANCE = 5

# the kit's macro views are copies renamed for each corner, so TT reads the platform's typical views themselves
POWER_LIBS = $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,$(wildcard \
  $(KIT_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_*.lib*))) \
  $(addprefix $(KIT_PLATFORM_DIR)/lib/NLDM/,$(notdir $(SPLIT_MACRO_LIBS_SS)))

# the plusargs of the run that gives the sign-off's power
# $(call power_workload,CONFIG)
power_workload = $(shell $(PYTHON) scripts/power_833.py workload --config $(1))

# A level sets NAME_DIR, NAME_RUN (the run's name), NAME_LAYOUT (the folder of eco.def, eco.odb and eco.spef),
# NAME_SDC, NAME_CONFIG (its sign-off configuration, for the workload), NAME_LIMITS, NAME_SIGNOFF (the sign-off's
# figures in mW, GROUP=MW) and NAME_NEEDS (files that must exist), then calls
#   $(eval $(call power_rules,TARGET,NAME))
define power_rules
.PHONY: $(1) $(1)-cells

$(2)_WORKLOAD = $$(call power_workload,$$($(2)_CONFIG))
$(2)_CASES = $$(patsubst +cases=%,%,$$(filter +cases=%,$$($(2)_WORKLOAD)))
$(2)_TEST = $$(patsubst +test=%,%,$$(filter +test=%,$$($(2)_WORKLOAD)))

# the netlist is replaced only when the layout changes, so that an unchanged layout keeps its dump
$$($(2)_DIR)/layout.v: KIT_MACRO_LEFS := $$(KIT_MACRO_LEFS) $$(KIT_LEF_fakeram_512x8)
$$($(2)_DIR)/layout.v: FORCE
	$$(call checks_need,$$($(2)_NEEDS))
	$$(PYTHON) scripts/power_833.py workload --config $$($(2)_CONFIG)
	@mkdir -p $$(@D)
	$$(call layout_verilog,$$($(2)_LAYOUT)/eco.def,$$@.new,$$($(2)_DIR)/netlist.log)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# cell models, by the checks' own rule
$(1)-cells:
	$$(MAKE) --no-print-directory $$($(2)_DIR)/cells/stamp CHECKS_DIR=$$($(2)_DIR)

$$($(2)_DIR)/sim.inputs: FORCE | $(1)-cells
	$$(call flow_inputs,$$(wildcard $$($(2)_DIR)/cells/*.v) $$(CHECKS_MACRO_MODELS) $$(POWER_BENCH) \
	  $$(wildcard $$($(2)_CASES)/$$($(2)_TEST).*),$$($(2)_WORKLOAD))

$$($(2)_DIR)/dut.vcd: $$($(2)_DIR)/layout.v $$($(2)_DIR)/sim.inputs
	@printf '%s\n' $$($(2)_DIR)/cells/*.v $$(CHECKS_MACRO_MODELS) $$< $$(POWER_BENCH) > $$($(2)_DIR)/files.f
	@printf '%s\n' $$($(2)_WORKLOAD) +vcd=$$@ > $$($(2)_DIR)/plusargs.f
	$$(call sim_netlist,$$($(2)_DIR)/files.f,$$(POWER_TOP),$$($(2)_DIR)/sim.log,$$($(2)_DIR)/plusargs.f); \
	  status=$$$$?; tail -4 $$($(2)_DIR)/sim.log; \
	  if [ $$$$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$($(2)_DIR)/sim.log; then \
	    echo "$(1): the workload failed on the routed netlist (exit $$$$status), see $$($(2)_DIR)/sim.log"; \
	    rm -f $$@; exit 1; \
	  fi

# power by group and by instance, over the whole run and over the bench's measured window
$$($(2)_DIR)/power.json: LAYOUT_THREADS = $$(THREADS)
$$($(2)_DIR)/power.json: scripts/power_833.tcl scripts/power_833.py $$($(2)_DIR)/dut.vcd
	$$(PYTHON) scripts/power_833.py window --workload '$$($(2)_WORKLOAD)' --vcd $$($(2)_DIR)/dut.vcd \
	  > $$($(2)_DIR)/window.txt
	POWER_LIBS="$$(POWER_LIBS)" POWER_DB=$$($(2)_LAYOUT)/eco.odb POWER_SDC=$$($(2)_SDC) \
	  POWER_SPEF=$$($(2)_LAYOUT)/eco.spef POWER_VCD=$$($(2)_DIR)/dut.vcd POWER_SCOPE=$$(POWER_SCOPE) \
	  POWER_WINDOW="$$$$(cat $$($(2)_DIR)/window.txt)" POWER_OUT=$$($(2)_DIR) \
	  $$(call layout_run,scripts/power_833.tcl,$$($(2)_DIR)/power.log) \
	  || { tail -20 $$($(2)_DIR)/power.log; exit 1; }

$(1): $$($(2)_DIR)/power.json
	$$(PYTHON) scripts/power_833.py compare --dir $$($(2)_DIR) --limits $$($(2)_LIMITS) \
	  --signoff $$($(2)_SIGNOFF) --tolerance $$(POWER_TOLERANCE) --name $$($(2)_RUN) \
	  > $$($(2)_DIR)/figures.txt; status=$$$$?; cat $$($(2)_DIR)/figures.txt; exit $$$$status
endef

# the faster grade in the strip at 833 ps, with the sign-off's figures of run sfast-1 (mW at TT)
SFAST_POWER_DIR = build/sfast_power
SFAST_POWER_RUN = sfp-1
SFAST_POWER_LAYOUT = $(SFAST_OUT)
SFAST_POWER_SDC = $(SFAST_CONSTRAINTS).func.sdc
SFAST_POWER_CONFIG = $(SFAST_CONFIG)
SFAST_POWER_LIMITS = signoff/sdm_slice_split_fast.limits.toml
SFAST_POWER_SIGNOFF = macros=80.70 internal=57.87 switching=2.36 leakage=4.17 total=85.61
SFAST_POWER_NEEDS = $(SFAST_OUT)/eco.def $(SFAST_OUT)/eco.odb $(SFAST_OUT)/eco.spef $(SFAST_CASES)/stamp \
  $(ECO2_SRC)/stamp build/kit/kit.mk

$(eval $(call power_rules,sfast-power-833,SFAST_POWER))
