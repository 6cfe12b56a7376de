# simulator of the project's own checks, and the layout tool's DEF to Verilog; see tools/README.rst

SIM_TIMEOUT ?= 1800

# both leave the exit status to the caller, which judges it together with the bench's own lines
# $(call sim_rtl,FILE_LIST,TOP,LOG)
sim_rtl = timeout $(SIM_TIMEOUT) poppy sim -f $(1) --top $(2) --threads $(THREADS) --timescale 1ns/1ps > $(3) 2>&1

# a netlist runs from an unknown start with the kit's cell models, without their timing
# $(call sim_netlist,FILE_LIST,TOP,LOG,PLUSARG_FILE)
sim_netlist = timeout $(SIM_TIMEOUT) poppy sim -f $(1) -f $(4) --top $(2) --threads $(THREADS) --timescale 1ns/1ps \
  -nospecify > $(3) 2>&1

# taps, fill and decaps are left out, as for the equivalence check
# $(call layout_verilog,DEF,NETLIST,LOG)
layout_verilog = EQ_LAYOUT=$(1) EQ_LEFS="$(EQ_LEFS)" EQ_OUT=$(2) \
  timeout $(SIM_TIMEOUT) laypnr -threads $(THREADS) -no_splash -exit tools/layout_netlist.tcl > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }
