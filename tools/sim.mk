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

# one build of a testbench for many runs, each line of RUN_LIST (blank and comment lines aside) the plusargs of
# one run. Run N, counted from 1, leaves FOLDER/N.log (output, then errors) and FOLDER/N.status. A run cut off
# without an exit status gets 124 and a last line saying so, and a run that never started leaves no files.
# $(call sim_rtl_runs,FILE_LIST,TOP,RUN_LIST,FOLDER)
sim_rtl_runs = rm -rf $(4) && mkdir -p $(4) && grep -v -e '^[[:space:]]*$$' -e '^[[:space:]]*\#' $(3) > $(4)/runs.txt; \
  timeout $(SIM_TIMEOUT) poppy batch --plain -f $(1) --top $(2) --threads 1 -j $(THREADS) --timescale 1ns/1ps \
    --timeout $(SIM_TIMEOUT) --lanes $(4)/runs.txt --out $(4)/batch > $(4)/batch.log 2>&1; \
  if test -f $(4)/batch/records.txt; then \
    while read -r row record; do \
      run=$(4)/$$((row + 1)); \
      cat $(4)/batch/rows/$$row/stdout $(4)/batch/rows/$$row/stderr > $$run.log; \
      case "$$record" in \
        "V EXIT status="*) echo "$${record\#V EXIT status=}" > $$run.status ;; \
        *) echo "simulator: the run ended without an exit status ($$record)" >> $$run.log; echo 124 > $$run.status ;; \
      esac; \
    done < $(4)/batch/records.txt; \
  else \
    tail -20 $(4)/batch.log; \
  fi
