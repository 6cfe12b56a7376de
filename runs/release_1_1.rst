Release 1.1 run
===============

Run rel11-1 is the release run of release 1.1 (functional ECO 1, LLR enable), commit 0b3e74d. It started
from a fresh clone of that commit with an empty build folder and the locked limits beside the checkout, and
ran, with every command's exit status 0:

.. code-block:: text

   make signoff THREADS=8                                    (1,462 s)
   make handoff handoff-check THREADS=8                      (24 s)
   make handoff handoff-check RELEASE=1.0 THREADS=8          (18 s)
   make checks-faults THREADS=8                              (12 s)
   signoff run signoff/sdm_slice_eco1.toml -j 8 --record     (803 s)

``make signoff`` rebuilt release 1.0 from the RTL (synthesis, layout, ECO stage, GDS), ran the sign-off of
``sdm_slice`` and the project's own checks on release 1.0's layout, then built ECO 1 from the patches in
``eco/llr_enable`` (patched copy, synthesis with the same script and settings, the cones patched into release
1.0's routed database, repair, GDS), ran the sign-off of ``sdm_slice_eco1`` and the own checks on the ECO's
layout. The hand-off views of both releases were built and checked, each of the project's own checks failed
on its bad input, and the last command wrote the sign-off figures of ``sdm_slice_eco1`` again. The rewritten
``runs/signoff.csv`` was identical to the committed one, whose ``sdm_slice_eco1`` rows come from run eco1-1.

Reproduction
------------

Release 1.0's routed DEF (``build/layout/eco.def``) is byte for byte that of rel-1, and its sign-off gives
rel-1's figures, with the record check at 18 of 18. ECO 1's synthesized netlist and routed DEF
(``build/eco1/layout/eco.def``) are byte for byte those of eco1-0, the layout that eco1-1 signed off, and the
record check of ``sdm_slice_eco1`` passed 18 of 18 against eco1-1's figures. The two GDS files of ECO 1 differ
only because the stream carries the time at which it was written. Release 1.1's hand-off LEF, netlist and
Liberty views at SS and FF are byte for byte those that ``make handoff`` made from the working checkout's
build of the same layout earlier that day; the other views were not compared.

Result
------

Sign-off of ``sdm_slice`` (release 1.0), from ``make signoff``:

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  slack        36 of 36 items passed
   OPEN  routing      5 of 9 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN sdm_slice (not signed off): 29 passed; open: routing; not applicable: frozen, antenna,
   rebuilt, levels

Sign-off of ``sdm_slice_eco1`` (release 1.1), from ``make signoff``, and the own checks on its layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  bench        16 of 16 items passed
   OPEN  routing      5 of 9 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN sdm_slice_eco1 (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt,
   levels, faults
   scan shift: PASS, 8 chains
   reset xcheck: PASS, no output unknown in 1024 core cycles after both resets
   check_vt: PASS build/eco1/synth/sdm_slice.synth.v: SLVT 4.7% of standard cells, at most 32%
   check_vt: PASS build/eco1/layout/eco.def: SLVT 0.8% of standard cells, at most 32%
   table map: PASS, 8 tables, row a[7:1], half a[0]
   handoff check: PASS, 8 views

The run with ``--record`` gave the same checks, with 28 passed, because the record check does not apply to a
run that writes the record. Routing is open in both configurations with the same 268 markers at the turned
delay line's pins (run record Pin access of the turned delay line), each under its own row of
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Figure
     - Required
     - Release 1.0 (rel11-1, as rel-1)
     - Release 1.1 (rel11-1)
   * - setup slack, func SS (est. through the macros)
     - >= 0
     - +48.0 ps
     - +46.9 ps
   * - hold slack, func SS / FF (est. through the macros)
     - >= 0
     - +35.8 ps / +12.3 ps
     - +35.8 ps / +12.3 ps
   * - setup slack, shift SS
     - >= 0
     - +242.9 ps
     - +242.1 ps
   * - core_clk insertion and skew at SS
     - skew 30 ps
     - 295 ps, 20.0 ps
     - 295 ps, 20.0 ps
   * - macro lead at FF (clock report)
     - 45 ps
     - 69.3 to 86.5 ps
     - 69.2 to 86.5 ps
   * - static drop, VDD / VSS (est.)
     - 2%
     - 1.23% / 1.28%
     - 1.23% / 1.28% (8.97 mV)
   * - power at TT, workload (est.)
     -
     - 58.4 mW
     - 58.4 mW, macros 54.3 mW
   * - synthesized cells, placed standard cells
     -
     - 18,974, 24,288
     - 19,410, 24,584
   * - utilization, routed
     -
     - 54.7%
     - 54.8%
   * - SLVT share, synthesis / placed
     - 32%
     - 2.9% / 0.8%
     - 4.7% / 0.8%
   * - cells added, removed, moved; nets rerouted (ECO goals)
     - 380, 41, 0; 1,520
     -
     - 329, 33, 0; 837
   * - router markers
     - 0
     - 268 (open)
     - 268 (open), the same line for line
   * - DRC on 50 of 248 windows, LVS
     - pass
     - pass, pass
     - pass, pass
   * - latency, throughput (bench run ``workload``)
     - 8 cycles, 2 symbols
     - 8, 2
     - 8, 2
   * - bench: runs, cycles, RTL simulation
     - 40 s
     - 12, 670,853, 14.7 s
     - 12, 861,143, 29.4 s
   * - coverage, lines / branches
     - 90%
     - 99.7% / 99.0%
     - 99.7% / 99.0%
   * - mutants, all / control
     - 26 of 30 / 14 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

The DRC check drew 50 of the die's 248 windows; in release 1.1, 74,560 markers in 13 rules that stock blocks
break too were not judged (release 1.0: 74,315). LVS traced the GDS's metal and vias to the cells' pins, with
the three SRAM masters as black boxes. The slack through the macros, the power and the drop rest on the SRAMs'
typical-only and abstract views and are estimates. The RTL simulation times are the sign-off's figures of this
run on this machine, with no other job running beside the ``--record`` run.

What was not run
----------------

The release bars of the sign-off command (``--release``) were not run, because routing is open. Equivalence of
the ECO's netlist is the sign-off's: it compared only with ``scan_en`` = 0, did not compare the scan outputs,
and rested 128 of 14,055 compare points on 20,000 random cycles rather than a proof (the check's own notes).
