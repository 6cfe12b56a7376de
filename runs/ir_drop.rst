Static IR drop
==============

The first full sign-off of the routed slice (back-1 in the record First pass to GDS) failed the drop check on
VDD. These runs found the cause, tried changes to the grid and the bump plan on the routed back-1 layout, and
then took the chosen grid through the whole layout flow again (run pdn-1). Every drop figure is the sign-off's
power and drop check (``--only power,ir``), which works at the typical corner (0.70 V, 14.0 mV for 2%). The
power plan holds each rail to 12.6 mV, 2% of 0.63 V.

Starting point
--------------

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 199 s
           fail drop/VDD: 2.3953 % (at most 2), 16.8 mV at g_lane[1].u_table_y_i.u_ram.u_macro (298.144, 11.904)

VSS passed at 13.5 mV, above 12.6 mV. The feed points in the sign-off configuration came from an earlier
outline, with the bump columns from x = 28.2 um. The power grid stage of the current outline puts them from
28.8 um and loses three VDD points at the edge of one pad, and with its own list VSS fails too (trial grid-0
below: 14.2 mV, 2.03%).

Cause
-----

The power was 58.4 mW, of which the macros drew 54.3 mW. Each macro's Liberty view gives about 3.0 mW for its
clock in every cycle, and the specification's estimates come on top, against about 15 mW in the first hand
calculation. At that load two faults showed.

The bump array put each rail over only one corner of each end cluster. With six columns from 28.8 to 278.8 um,
every corner table had its own rail's bumps 55 um or more away, and the four corner tables were the four
worst places of the two rails (drop at the table pins in mV, grid-0):

.. list-table::
   :header-rows: 1

   * - Rail
     - North-west
     - North-east
     - South-west
     - South-east
   * - VDD
     - 14.3
     - 9.0
     - 9.0
     - 16.8
   * - VSS
     - 8.0
     - 12.8
     - 14.2
     - 7.3

Under each table the V5 vias carried most of the drop. The current map of back-1 gives, for
``g_lane[1].u_table_y_i``:

.. code-block:: text

   M4-M5    n=   84 total=5.703 mA peak=0.243 mA
   M5-M6    n=   12 total=4.564 mA peak=0.740 mA
   M6-M7    n=   12 total=4.233 mA peak=0.604 mA

A 0.12 um M5 strap takes two V5 cuts (5.9 ohm) under an M6 strap, so the worst of the twelve V5 vias alone
dropped 4.4 mV. The V6 vias (four cuts, 2.05 ohm) dropped 1.2 mV.

Trials
------

Each trial rebuilt the supply wiring of the routed back-1 layout with a changed power grid script, wrote a new
feed point list and ran the power and drop check. Signal wiring was left as it was, so these trials judge the
drop only.

.. list-table::
   :header-rows: 1
   :widths: 10 16 44 15 15

   * - Trial
     - Bump columns
     - Grid
     - VDD (mV)
     - VSS (mV)
   * - grid-0
     - 6, from 28.8 um
     - as back-1
     - 16.8
     - 14.2
   * - grid-1
     - 7, from 3.8 um
     - as back-1
     - 12.6
     - 11.7
   * - grid-2
     - 7
     - M5 over the upright macros 0.216 um at 2.7 um
     - 10.4
     - 9.89
   * - grid-3
     - 7
     - grid-2, M8 and M9 1.7 um wide
     - 10.6
     - 9.53
   * - grid-4
     - 7
     - grid-2, M6 over the upright macros at 2.7 um
     - 9.56
     - 9.55
   * - grid-5
     - 7
     - grid-2, M7 at 2.7 um
     - 8.64
     - 8.96
   * - grid-6
     - 7
     - grid-4 and grid-5
     - 8.70
     - 8.30
   * - grid-7
     - 6, from 28.8 um
     - grid-5
     - 13.4
     - 11.4

The bump phase gave the largest step. With a column on the die's centre line the array has seven columns, and
the outer two stand 3.8 um inside the edges, so each end cluster has a VDD bump over one corner table and a VSS
bump over the other. The far rail of each corner is then 44 to 53 um away. The M5 straps over the macros gave
four V5 cuts at twice as many crossings. At ``g_lane[1].u_table_x_i`` the worst V5 via went from 0.79 mA on
two cuts (4.7 mV) in back-1 to 0.48 mA on four (1.4 mV) in pdn-1. M7 carries little signal wiring (9,300 um
against 83,000 um on M6 in back-1), so doubling its straps was cheap, and it added both V6 vias and conduction
along the height of the strip.

Wider M8 and M9 straps (grid-3) changed little, because at 5.4 um they are already near the 1.0 um spacing
that their width needs, and they moved the feed points. More M6 over the macros (grid-4, grid-6) gained under
1 mV on the most used signal layer, so it was left out. Grid-7 shows that the new grid alone, under the old
phase, would still read 13.4 mV.

Fix
---

The power grid script now takes, along each axis, the symmetric phase of the bump array that puts more site
centres inside the die, which gives seven columns from 3.8 um, and it adds grid-5's straps: M5 of 0.216 um at
2.7 um over the tables and count stores, joined to M4 and M6, and M7 at 2.7 um. The stage writes the new feed
points (57 on each rail) into ``power_sources.toml`` beside the database. The Physical design document gives
the new hand calculation (9.3 mV at the north-east tables) and the measured loads.

Run pdn-1
---------

Pdn-1 ran the whole flow on the netlist of back-1 with the new grid, from the floorplan to the GDS. The outline,
cell count and chains came out as before, and the floorplan check passed.

.. code-block:: text

   PASS  power        4 of 4 items passed, 112 s
   FAIL  ir           2 of 3 items passed, 197 s
           fail pending/drop/VDD: nothing fails under the pending row sdm_slice:ir:drop/VDD: remove the row

The passed items of the drop check, from its report:

.. code-block:: text

   drop/VDD  pass  1.2343 % (at most 2), 8.64 mV at macro_clock_branch_2 (287.982, 77.49)
   drop/VSS  pass  1.2807 % (at most 2), 8.96 mV at g_lane[0].u_table_y_i.u_ram.u_macro (9.44, 11.52)

.. list-table::
   :header-rows: 1

   * - Figure
     - back-1
     - pdn-1
   * - power (mW)
     - 58.4
     - 58.4
   * - drop on VDD
     - 16.8 mV, 2.40%
     - 8.64 mV, 1.23%
   * - drop on VSS
     - 13.5 mV, 1.92%
     - 8.96 mV, 1.28%
   * - bumps, feed points on each rail
     - 12, 54
     - 14, 57
   * - global route overflow (gcell edges)
     - 16
     - 8
   * - router markers
     - 190
     - 190
   * - router markers away from the delay line
     - 0
     - 0
   * - setup slack, func at SS, routed (ps)
     - 26.8
     - 32.9
   * - hold slack, func at FF, routed (ps)
     - 9.5
     - 8.0
   * - utilization
     - 54%
     - 55%

All 190 router markers of pdn-1 lie on M4 along the south edge of the delay line (y = 57.1 um), the same set as
in back-1, and the sign-off's routing check finds the same 268 markers there and nothing elsewhere. The three
gcells that stay one track over after the repair on the global routes lie by the inner count stores, at
(79.5, 4.3) and (227.4, 11.7) um. Slack figures are the layout tool's own, on its extraction.

The sign-off's grid and DRC checks passed on pdn-1:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 70 s
   OPEN  routing      5 of 9 items passed, 290 s
   PASS  drc          3 of 3 items passed, 477 s
           note: the deck ran on 50 of the die's 248 windows; --seed draws others
           note: 74509 markers lie in 14 rules that stock blocks break too, and are not judged

The unjudged markers rose from 46,381 in back-1. Almost all of the rise is in V7.M8.AUX.2 (28,113 to 56,156),
whose markers lie at the grid's V7 vias in back-1 too and doubled with the M7 straps. V4.M5.AUX.2 fell by 498
and V5.M6.AUX.2 rose by 495 with the new M5 straps over the macros.

Open items
----------

The pending row for the VDD drop no longer matches a failure and must be removed, and the feed points of
``power_sources.toml`` replace those of the sign-off configuration. Timing, LVS, antennas and the rest of the
sign-off were not run on pdn-1, and the DRC deck saw only its sampled windows. The drop figures rest on
typical-only macro views and on the specification's macro estimates, so they are estimates, and they hold only
for the bump phase above.
