Faster grade in the strip
=========================

These runs laid out and signed off the faster grade in the strip ``sdm_slice_split_fast``: release 1.2's sources
synthesized at 833 ps (``build/sfast/synth``, 19,636 cells with the 32 macros), in release 1.1's slot with the
split derivative's floorplan and the spare-cell base's spare plan. Every run uses the stage scripts through
``make sfast-layout`` into ``build/sfast``, or into a folder of its own for a grid trial, at 8 threads (the
trials at 4 and 6). The plan is in Physical design, section Faster grade in the strip.

Grid at 87 mW
-------------

The grid was settled on the first layout, before any timing work. All three trials share the netlist,
floorplan and placement settings, and differ only below M8. Their drop at (46, 0) um was taken by the sign-off's
power and drop checks with the feed points of that phase, at 85.6 to 85.8 mW:

.. list-table::
   :header-rows: 1
   :widths: 12 36 26 26

   * - Run
     - Grid below M8
     - Drop at (46, 0) um, VDD and VSS
     - Global route overflow, last pass
   * - sfast-g0
     - release 1.2's
     - 14.5 mV, 11.4 mV
     - 18 gcell edges
   * - sfast-g1
     - and M5 straps between the core's over 60 um at either end
     - 10.3 mV, 11.4 mV
     - 135 gcell edges
   * - sfast-g2
     - sfast-g1 and the core's M6 at 2.7 um
     - 9.81 mV, 10.9 mV
     - 628 gcell edges

With release 1.2's grid the VDD drop peaked at the west macro branch buffer:

.. code-block:: text

   sfast-g0  drop/VDD  2.076 % (at most 2), 14.5 mV at macro_clock_branch_0 (40.338, 77.49)
   sfast-g1  drop/VDD  1.4771 % (at most 2), 10.3 mV at g_lane[0].u_table_x_i.u_ram.u_macro (9.44, 66.672)
   sfast-g1  drop/VSS  1.6236 % (at most 2), 11.4 mV at g_lane[0].u_table_y_i.u_ram.u_macro (9.44, 11.52)

The branch buffers at the strip's ends draw more current than any other cell and stand farthest from the bumps.
The end straps give their rails more V2 to V5 stacks to the M6 straps above. Denser M6 over the whole core gained
0.5 mV more for nine points of M6 and four times the overflow, so sfast-g1's grid was kept (``SFAST_PDN_END_M5``).
Its layout is run sfast-1's. All three routed with no router marker. The phase sweep of sfast-1
(``make sfast-phase-sweep``) stays under 12.6 mV at every phase of release 1.1's row, at worst 11.7 mV at 4 and
96 um (Physical design, Faster grade in the strip, for the table).

Timing through the flow
-----------------------

Worst setup at SS in functional mode, in the layout tool, through the stages of sfast-1:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Stage
     - Setup
     - Worst path
   * - placement
     - -69.7 ps
     - ``u_scale.s3_sample[97]`` to ``u_count_select.record_address_i[4]`` (S3 to count select)
   * - clock tree
     - +6.0 ps
     - ``cr_pilot`` to the input capture gate's enable
   * - global route
     - -1.7 ps
     - ``cr_pilot`` to the input capture gate's enable
   * - routed, before the ECO stage
     - +34.2 ps
     - ``u_config.u_core_config.scale_y[2]`` to ``u_scale.s3_sample[84]``
   * - after the ECO stage
     - +36.6 ps
     - ``u_scale.s3_sample[18]`` to ``g_lane[0].u_table_x_i.s4_address[4]``

At placement the worst class was S3 to count select, at the plan's estimate of -68 ps. The repair after the clock
tree, with the macro branch's lead, took it positive, and the ECO stage repaired what stood below its 36 ps
margin. No change of macro site, placement guide or RTL was needed. The stage slack report of the routed layout
(``make sfast-stage-slack``) has every class positive, the count-store update at +51.4 ps with the 40% macro
derate and refresh stages a, b and c at +58.9, +42.9 and +111.8 ps. The sign-off reads the worst path 7.3 ps
better, +43.9 ps, from ``cr_valid`` to the capture gate's enable.

Sign-off
--------

Run sfast-1 signed off sfast-g1's layout without ``--record``. It passed 29 checks and failed two. The record
had no row yet, and gatesim failed 8 of its 24 items on ``cannot open build/eco2/src/tests/cases/...``, because
release 1.2's vector folder was being made again by the bench work at the same time. Its figures:

.. code-block:: text

   setup/func/SS   0.043938 ns (at least 0), cr_valid to u_input.u_capture_gate.u_icg/ENA
   hold/func/FF    0.012253 ns (at least 0), u_config.u_core_config.thresh_centre_x[35]$_DFF_P_/QN to
                   u_config.u_core_config.thresh_neighbor_x[15]$_DFF_P_/SI
   setup/shift/SS  0.10874 ns (at least 0), core_rst_n to g_lane[1].u_table_y_q.s6_entry[15]$_DFF_P_/D
   total           85.61 mW on the run +test=workload +cases=build/sfast/cases_833 +period_ns=0.833, mode func, corner TT
   drop/VSS        1.6236 % (at most 2), 11.4 mV at g_lane[0].u_table_y_i.u_ram.u_macro (9.44, 11.52)
   outline, pins, pin_order  0 changes

The power check with ``[power] corner = "SS"`` in a trial configuration gave 85.0 mW, 4.48 mW of it leakage
(4.17 mW at TT). The own checks on sfast-1 (``make sfast-checks``) passed: scan shift through all eight chains,
the four-state reset check on release 1.2's RTL, SLVT 6.7% routed and 8.1% in synthesis, the table map with the
delay line's row map, and the spare list (44 clusters, 660 cells, none used, tie nets on M2 and above). The clock
report passed with a register skew of 18.6 ps at SS and macro leads of 84 to 110 ps at FF.

Run sfast-2 signed off the same layout, rebuilt by ``make sfast-layout`` with no stage redone, with the three
reset sweeps and the other eight runs at 833 ps in the sign-off's extra bench and with ``--record``. Every check
passed, gatesim 24 of 24 items, and the record check wrote the grade's 16 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sdm_slice_split_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures equal sfast-1's: setup +43.9 ps at SS, hold +36.6 ps at SS and +12.3 ps at FF, shift +108.7 ps,
85.61 mW at TT and 11.4 mV on VSS at (46, 0) um.

Own power run
-------------

``make sfast-power-833`` ran the sign-off's workload (``[power] workload``) on run sfast-1's routed netlist,
written from its DEF, with the kit's cell models and the macro models, and the bench passed. The layout tool read
the dump of the netlist's nets with the routed database, its parasitics, the grade's functional constraints and the
TT views of cells and macros, and each of the 104,353 pins took its activity from the dump. The limits' estimates
of the 32 macros (21.20 mW) are added to the macros and the total. The run took about a minute on 4 threads.
Figures in mW at TT:

=========  ========  =====  ==========  ================  ===============
Group      Sign-off  sfp-1  Difference  Outputs unloaded  Measured window
=========  ========  =====  ==========  ================  ===============
Macros     80.70     80.71  +0.0%       80.71             81.17
Internal   57.87     57.88  +0.0%       57.88             62.14
Switching  2.36      2.45   +3.8%       2.38              6.79
Leakage    4.17      4.17   0.0%        4.17              4.16
Total      85.61     85.70  +0.1%       85.63             94.29
=========  ========  =====  ==========  ================  ===============

Switching is the one group more than 0.1% away. The constraints load each of the 251 outputs with 10 fF, and
without that load the run gives 2.38 mW, 0.9% above the sign-off. Over the bench's measured window (cycles 27,759
to 31,855) the block draws 94.3 mW, because the whole-run figure also averages the 25,071 cycles before the LLR
output is enabled. The netlist ran without delays, so glitches are not counted. The drop at the window's power,
the synthesized netlist and the other corners were not checked.

.. image:: sfast_layout.png
   :alt: the routed layout of sfast-1, 307.6 x 78.6 um

The picture is sfast-1's routed layout (``make runs/sfast_layout.png``).

Not run or not checked
----------------------

- The drop was judged on the power averaged over the whole workload. Over the bench's measured window the block
  draws 94.3 mW (run sfp-1), and at that power the worst phase would read about 12.9 mV, over the power plan's
  12.6 mV but inside the sign-off's 14.0 mV. The drop at the window's power was not run.
- The grid trials sfast-g0 and sfast-g2 were judged at (46, 0) um, and sfast-g0 also at 4, 54 and 96 um (11.8,
  11.9 and 11.7 mV at worst); only sfast-g1 was swept over the whole row.
