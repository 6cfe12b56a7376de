Full sign-off after RTL freeze
==============================

This run rebuilt the layout from the frozen RTL and outline (``make route gds clock-report``, run back-2), with
the power grid of the drop record (Static IR drop) and the bump feed points of the seven-column array, and then
ran the whole sign-off with ``--record``. Its figures are the ones in ``runs/signoff.csv``.

Result
------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 73 s
   PASS  ir           2 of 2 items passed, 344 s
   OPEN  routing      5 of 9 items passed, 374 s
           fail rules/Short/M4: 178 ... inst:u_delay.u_ram.u_macro and macro_clock_branch_4_net at 72.331 57.132 um
   PASS  drc          3 of 3 items passed, 441 s
   PASS  mutants      2 of 2 items passed, 484 s
   SIGNOFF FAIL sdm_slice (not signed off): 28 passed; failed: record; open: routing

The record check failed only because the pending list still held its row from before the first recorded run.
That row is removed, so the verdict of the same layout is SIGNOFF OPEN, with the turned delay line's pin access
as the one open item (record Pin access of the turned delay line).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / FF
     - +44.4 ps / +214.6 ps
   * - hold slack, func SS / FF (shift alike)
     - +27.4 ps / +7.1 ps
   * - core_clk insertion and skew at SS
     - 310 ps, 12.0 ps
   * - port registers against their mean arrival
     - 5.4 ps
   * - clock slew at TT
     - 34 ps (limit 60)
   * - power at TT, workload
     - 58.4 mW, of which macros 54.3 mW
   * - static drop, worst rail
     - 8.97 mV, 1.28% (VSS)
   * - placed standard cells (fill, taps and decaps aside)
     - 23,828, SLVT 1.1%
   * - utilization, cells, taps and macros over the core
     - 54.5%
   * - router markers
     - 268, all at the delay line's pins
   * - coverage, lines and branches
     - 99.7%, 99.0%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20

Not run here: the scan shift simulation and the four-state reset check are the project's own and run in
``make checks`` (both passed on this layout's netlists). DRC ran on 50 of the die's 248 windows, as the command
samples them.

Clean checkout
--------------

``make signoff`` was then run in a fresh clone with an empty build folder. It rebuilt synthesis, the layout
and the GDS, and the sign-off gave the same figures within the record's 2% (the record check passed 18 of 18):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN sdm_slice (not signed off): 28 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, levels
   scan shift: PASS, 8 chains
   reset xcheck: PASS, no output unknown in 1024 core cycles after both resets
   check_vt: PASS build/layout/final.def: SLVT 1.1% of standard cells, at most 32%

The lock check had nothing to compare there, because that clone had no locked limits beside it; it passes in
the working checkout.
