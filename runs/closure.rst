Closure after the reset change
==============================

The reset specification changed after the frozen design's run (back-2): the APB side now holds PSLVERR from
the second edge at which its reset pin is sampled low, driven by the reset synchronizer's own output, and the
east edge's neighbor pins were put in the order of the west edge's, so that abutted slices face each link bit
for bit. The RTL change is a few gates in the APB side, and the outline, macros and grid are those of back-2.
This record follows the layout from the changed RTL to a closed sign-off, and adds the ECO stage on the way.

ECO stage, shown on back-2 (eco-0)
----------------------------------

The ECO stage was first run on the routed database of back-2, where it found nothing below its margins of
0 ps and passed the database on unchanged. With its hold margin raised to 12 ps, as a test of the repair path
in a scratch folder, it found 63 endpoints under the margin at FF and repaired them in 21 s:

.. code-block:: text

   eco: before, hold fast 8.0 ps
   [INFO RSZ-0032] Inserted 1033 hold buffers.
   eco: 1215 cells new, resized or moved, 2399 nets rerouted, router markers 190
   eco: after, nothing left to fix

Hold at FF rose from +8.0 to +14.0 ps and setup at SS stayed at +32.9 ps. Every one of the 25,846 signal nets
with two or more pins had wiring afterwards, and the router's 190 markers were those of the delay line.

First rebuild (back-3a)
-----------------------

The changed RTL was taken through synthesis, the layout and the ECO (which found nothing) and signed off with
``--record``. Timing closed with room (setup +63.6 ps at SS, hold +8.5 ps at FF), but a new check failed:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 83 s
           fail unlisted/func: 2115 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
           u_window.s2_valid (core_clk).

The netlist had changed shape around the core reset's test-mode bypass. Synthesis reads the flow constraints,
in which ``test_mode`` is left free so that one layout closes both modes. The new gate between ``test_mode`` and
the PSLVERR output gave a path from that input to the APB port with no budget in those constraints:

.. code-block:: text

   [FLOW-040] ... the clock of 10000 ps is missed by 4581 ps, at apb_pclk
   [FLOW-046] the latest path runs from test_mode to apb_pslverr

Synthesis relaxed the cones of ``test_mode`` for it and folded the core reset's bypass into the gates of the
reset tree, where the crossing check, which takes ``test_mode`` as 0 in mode ``func``, saw ``core_rst_n`` reach
every core flop. The path is false in both sign-off modes, which hold ``test_mode`` by case analysis, so the
flow constraints now declare it false, with that reason. Synthesis then reported the core clock missed by
9 ps by its estimate and the worst path at a neighbor port, as before the change.

Closure run (back-4)
--------------------

The second rebuild routed with setup +31.0 ps at SS and hold +3.2 ps at FF by the layout tool's own timing,
short of back-2's margins. The sign-off had read setup about 10 ps better and hold about 1 ps worse than that
timing in back-2 and back-3a, so the ECO margins were set to 36 ps for setup and 10 ps for hold:

.. code-block:: text

   eco: before, setup slow 30.98 ps
   eco: before, hold fast 3.17 ps
   eco: before, hold shift_fast 9.51 ps
   eco: 1139 cells new, resized or moved, 2250 nets rerouted, router markers 190
   eco: after, nothing left to fix

The repair resized 12 cells for setup, and 224 cells and 904 hold buffers for hold (0.6% of the cell area).
The whole sign-off of that layout, with ``--record``:

.. code-block:: text

   PASS  crossings    10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   OPEN  routing      5 of 9 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN sdm_slice (not signed off): 28 passed; open: routing; not applicable: frozen, antenna,
   rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - back-2
     - back-3a
     - back-4
   * - setup slack, func SS
     - +44.4 ps
     - +63.6 ps
     - +48.0 ps
   * - hold slack, func FF (shift alike)
     - +7.1 ps
     - +8.5 ps
     - +12.3 ps
   * - synthesized cells
     - 18,975
     - 19,377
     - 18,974
   * - placed standard cells
     - 23,828
     -
     - 24,288
   * - utilization
     - 54.5%
     -
     - 54.7%
   * - power at TT, workload (estimate)
     - 58.4 mW
     -
     - 58.4 mW
   * - static drop, worst rail (estimate)
     - 1.28%
     -
     - 1.28%
   * - clock skew at SS
     - 12.1 ps
     -
     - 20.0 ps
   * - sign-off routing markers
     - 268
     - 268
     - 268
   * - crossings
     - pass
     - fail
     - pass

Every check but routing passes, and routing keeps the same 268 markers at the turned delay line's pins (run
record Pin access of the turned delay line). The slack through the macros, the power and the drop rest on the
SRAMs' typical-only and abstract views and are estimates. DRC ran on 50 of the die's 248 windows, as the check
samples them. The bench and coverage figures of back-4 come from the bench as it stood while the reset sweeps
were being added, and the release run repeats them on the finished bench. The project's own checks (scan shift,
four-state reset, SLVT share, table map) were not part of this run.
