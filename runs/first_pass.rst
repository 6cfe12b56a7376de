First pass to GDS
=================

These runs take the placed database through the clock tree (``flow/cts.tcl``), routing and fill
(``flow/route.tcl``) and the GDS stream (``flow/stream_gds.py``), and then run the whole sign-off on the routed
layout. Run back-0 started from the first placement (place-0 in the placement record) and went through sign-off
once as it came out. Run back-1 started from the repaired placement (place-4) and carries the fixes below. Both
keep the floorplan, pins and power grid of the Physical design document.

.. image:: first_pass.png
   :width: 100%

The picture shows back-1 after routing, with the supply mesh left out.

Clock tree
----------

The register tree of ``core_clk`` is built from the north centre with LVT buffers (BUFx4 to BUFx16f) under a
skew limit of 25 ps, and ``apb_pclk`` gets its own tree. The 13 macro clock pins are taken off the clock before
the tree is built. Afterwards they hang on a branch of their own: a BUFx16f at the clock pin, one repeater for
each end of the strip, and one BUFx16f beside each group of macros within 30 um of each other. That branch is
mostly wire, whose delay does not shrink at FF, while the register tree is mostly cells. Three BUFx4 ahead of
the register tree's root were therefore needed to reach the offset at FF. The stage adds them one at a time
until every macro leads its feeding registers by 50 ps at FF on the placement estimate.

The project's clock report (``scripts/clock_report.tcl``, ``make clock-report``) on the routed and extracted
back-1 layout gives:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion (ps)
     - Register skew (ps)
   * - ``core_clk``
     - SS
     - 307
     - 11.7
   * - ``core_clk``
     - FF
     - 180
     - 11.4
   * - ``apb_pclk``
     - SS
     - 202
     - 3.7
   * - ``apb_pclk``
     - FF
     - 124
     - 5.0

Every macro arrives 128 to 145 ps ahead of its feeding registers at SS and 71 to 86 ps ahead at FF. The FF
figure meets the 45 ps that covers the macros' 55 ps hold, and the SS figure is above the 85 to 100 ps of the
plan, because of the wire delay above. Setup into the macros keeps its margin, since no macro input path is
among the worst. Sign-off read 34 ps of clock slew at TT against the limit of 60 ps, and port registers within
5.3 ps of their mean arrival.

Stage results
-------------

WNS and hold are the worst of the functional mode at SS and FF, TNS is that of setup. The stage figures are
the layout tool's, on placement estimates, global routes or its own extraction, and the sign-off rows are the
command's.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Global route overflow
     - Router markers
   * - back-0
     - clock tree
     - 1.0
     - 0
     - 6.8
     -
     -
   * - back-0
     - routed
     - 6.5
     - 0
     - 4.7
     - 5 edges
     - 190
   * - back-0
     - sign-off
     - 15.1
     - 0
     - 2.5
     -
     - 268
   * - back-1
     - clock tree
     - 29.6
     - 0
     - 9.8
     -
     -
   * - back-1
     - global route
     - 3.6
     - 0
     - -8.7
     - 16 edges
     -
   * - back-1
     - routed
     - 26.8
     - 0
     - 9.5
     - 16 edges
     - 190
   * - back-1
     - sign-off
     - 37.7
     - 0
     - 9.0
     -
     - 268

The core is 23,078 um² in back-0 and 23,337 um² in back-1, at 54% utilization. Back-1 holds 23,538 placed
cells (3,477 um²), of which about 2,800 are hold buffers, most of them on scan paths at FF.

The worst setup path of back-1 at SS runs from ``u_refresh.convert_index[2]`` through a chain of eight
majority gates to ``u_refresh.a_zeros[49]``:

.. code-block:: text

     45   34.2069    0.0946    0.0766    0.5912 ^ rebuffer459/Y (BUFx5_ASAP7_75t_L)
      2    1.6928    0.0223    0.0587    0.8009 v u_refresh._4546_/Y (MAJx2_ASAP7_75t_R)
      1    1.0383    0.0163    0.0327    1.0781 v u_refresh._4602_/Y (MAJx2_ASAP7_75t_L)
                                         1.1523   data arrival time
                                         0.0377   slack (MET)

The worst hold path at FF is a scan input, from ``u_refresh.g_row[0].g_segment[1].g_entry[0].half[26]`` to the
SI pin of ``g_lane[0].u_table_x_q.s4_address[0]``, at 9.0 ps.

Congestion
----------

The first global routes of back-1 fall short on 6,861 gcell edges (13,025 tracks), which the router's later
rounds bring down to 16 edges of one track each. The tightest area lies at (76.4, 17.1) um, by the inner west
count store, at 99% of what detailed routing can fill. Routing runs on M2 to M7 with a layer adjustment of
0.25. Detailed routing leaves 190 markers, every one of them at the delay line, as below.

Sign-off, first pass
--------------------

The run of back-0 ended in ``SIGNOFF FAIL``, with 24 checks passed. The failing lines were:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 32 s
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": apb_pready
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   FAIL  electrical   12 of 13 items passed, 75 s
           fail port_buffers: 67 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], ...
   FAIL  routing      5 of 9 items passed, 356 s
           fail rules/Short/M4: 178 ... _4757_ and inst:u_delay.u_ram.u_macro at 75.258 56.604 um ...
           fail rules/Metal_Spacing/M4: 78 ... VDD and macro_clock_branch_4_net at 71.695 56.628 um ...
   FAIL  ir           1 of 2 items passed, 361 s
           fail drop/VDD: 2.428 % (at most 2), 17 mV at g_lane[1].u_table_y_i.u_ram.u_macro (296.902, 11.904)
   FAIL  mutants      2 of 4 items passed, 505 s
           fail pending/all: nothing fails under the pending row sdm_slice:mutants:all: remove the row
   ERROR record       0 of 1 items passed, 0 s

Fixes
-----

- The constant ``apb_pready`` and the unread ``apb_paddr[1:0]`` follow from the interface, so both are listed
  under ``[[allow]]`` with that reason.
- The clock tree stage now gives each input port that reaches logic a BUFx2 of its own at the pin, held with
  ``set_dont_touch`` because the later repairs would take it out again. 158 ports got one in back-1.
- The flow SDC leaves ``scan_en`` and ``test_mode`` free, and times ``test_mode`` from half a core cycle after
  the mean clock arrival into the APB registers under the one-cycle crossing bound. Those paths missed by
  144 ps, and setup repair spent its effort on them. From the clock tree on, the layout is therefore timed and
  repaired in both sign-off modes at once (``func`` and ``shift``, each at SS and FF), which also keeps the hold
  repair of the scan paths.
- A first back-1 sign-off found 7 pins over the 320 ps slew limit at SS (0.370 ns at ``rebuffer1123/A``), on
  nets that the layout tool's own extraction had well inside it. Design repair now keeps 20% of the slew and
  capacitance limits in hand, after the tree and again on the global routes, and the hold margin went from 8 to
  10 ps.
- The two mutants rows of the bench's pending list no longer matched a failure. That list has since been
  cleared, and mutants passes in back-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - back-0
     - back-1
   * - verdict
     - FAIL
     - OPEN
   * - setup slack, func at SS (ps)
     - 15.1
     - 37.7
   * - hold slack, func at FF (ps)
     - 2.5
     - 9.0
   * - hold slack, shift at FF (ps)
     - 7.9
     - 9.0
   * - ports without a buffer
     - 67
     - 0
   * - router markers
     - 268
     - 268
   * - static drop on VDD
     - 2.43%
     - 2.40%
   * - power (mW)
     - 58.7
     - 58.4

Open items
----------

The back-1 run ends in ``SIGNOFF OPEN`` with these items on the pending list:

- **Routing.** All 268 markers lie on M4 along the south edge of the delay line (y = 57.1 um). Turned by R90,
  its 24 nm M4 pins lie inside its own M4 obstruction and 24 nm from the ends of its M4 supply stripes, so a
  via or wire cannot reach them within the spacing rules. A route with the vias held inside the pins left the
  count unchanged. The floorplan
  has to stand the delay line upright, which needs a core taller than its 166.6 um, or arrange it otherwise.
- **Static drop.** VDD drops 2.40% against 2%, at the east Y table of lane 1 by the south-east corner. Each macro
  draws 3.0 mW from its Liberty clock energy, because its clock runs in every cycle, and the limits add
  15.4 mW for all 13 on top, so the macros take 54.3 of 58.4 mW against about 15 mW in the drop estimate of the
  Physical design document. The nearest VDD bump of the south row lies 70 um from that table. This needs a
  bump plan that feeds the corner, or macro power that matches the plan.
- **Record.** No run is recorded in ``runs/signoff.csv`` yet.

The timing of test_mode in the flow SDC, as above, still applies at placement. The macros have no layout in the kit, so the GDS holds
them as empty cells, which DRC and LVS take as their LEF pins, and every figure that involves them rests on
their typical-only Liberty. The ASAP7 DRC deck ran on 50 of the die's 248 windows.
