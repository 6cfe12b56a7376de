Release 1.0 run
===============

Run rel-1 is the release run of release 1.0, commit c887d85. It started from a fresh clone of that commit with
an empty build folder and the locked limits beside the checkout, and ran:

.. code-block:: text

   make signoff THREADS=8
   make handoff handoff-check THREADS=8
   make checks-faults THREADS=8
   signoff run signoff/sdm_slice.toml -j 8 --record

``make signoff`` rebuilt synthesis, the layout, the ECO stage and the GDS, ran the whole sign-off and then the
project's own checks. Every command ended with exit status 0, and the four took 20 minutes together on this
machine. The last wrote the figures of ``runs/signoff.csv``.

A rehearsal, rel-0, ran the first two commands on commit c7879d9, which differs from c887d85 only in that the
routing and ECO stages did not yet share their fill and detailed-route steps. It gave the same verdict and
figures, and the same routed DEF.

Result
------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  crossings    10 of 10 items passed
   PASS  slack        36 of 36 items passed
   OPEN  routing      5 of 9 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN sdm_slice (not signed off): 29 passed; open: routing; not applicable: frozen, antenna,
   rebuilt, levels
   scan shift: PASS, 8 chains
   reset xcheck: PASS, no output unknown in 1024 core cycles after both resets
   check_vt: PASS build/layout/eco.def: SLVT 0.8% of standard cells, at most 32%
   table map: PASS, 8 tables, row a[7:1], half a[0]
   handoff check: PASS, 8 views
   checks-faults: every check failed on its bad input

Routing is open with the 268 markers at the turned delay line's pins, the one row of ``signoff/pending`` (run
record Pin access of the turned delay line). The ECO stage repaired as in run back-4, and the routed DEF is
identical to that of back-4 byte for byte, so every layout figure of the closure record holds for this run.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Required
     - rel-1
   * - setup slack, func SS (est. through the macros)
     - >= 0
     - +48.0 ps
   * - hold slack, func SS / FF (est. through the macros)
     - >= 0
     - +35.8 ps / +12.3 ps
   * - setup slack, shift SS
     - >= 0
     - +242.9 ps
   * - core_clk insertion and skew at SS
     - skew 30 ps
     - 295 ps, 20.0 ps
   * - macro lead at FF (clock report)
     - 45 ps
     - 69.3 to 86.5 ps
   * - clock slew at TT
     - 60 ps
     - 31.3 ps
   * - static drop, VDD / VSS (est.)
     - 2%
     - 1.23% / 1.28% (8.97 mV)
   * - power at TT, workload (est.)
     -
     - 58.4 mW, macros 54.3 mW
   * - synthesized cells, placed standard cells
     -
     - 18,974, 24,288
   * - utilization (cells, taps and macros over the core)
     -
     - 54.7%
   * - SLVT share, synthesis / placed
     - 32%
     - 2.9% / 0.8%
   * - router markers
     - 0
     - 268 (open)
   * - DRC on 50 of 248 windows, LVS
     - pass
     - pass, pass
   * - latency, throughput (bench run ``workload``)
     - 8 cycles, 2 symbols
     - 8, 2
   * - bench cycles over twelve runs, RTL simulation
     - 40 s
     - 670,853, 14.8 s
   * - coverage, lines / branches
     - 90%
     - 99.7% / 99.0%
   * - mutants, all / control
     - 26 of 30 / 14 of 20
     - 29 of 30 / 19 of 20

The DRC check drew 50 of the die's 248 windows, and 74,315 markers in 13 rules that stock blocks break too were
not judged. LVS traced the GDS's metal and vias to the cells' pins, with the three SRAM masters as black boxes.
The slack through the macros, the power and the drop rest on the SRAMs' typical-only and abstract views and
are estimates. ``make checks-faults`` ended with every check failing on its bad input, the withdrawn macro
planted in the routed DEF and GDS included.
