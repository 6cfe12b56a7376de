Spare-cell base
===============

These runs laid out and signed off the spare-cell base ``sdm_slice_split_spare``: the split derivative's
netlist (``build/split/synth``, 19,023 cells), floorplan, grid and clock plan, with clusters of spare cells
fixed at the floorplan for later metal-only changes. Both runs use the layout of ``make spare-layout`` in
``build/spare``. Run spare-1 signed spare-0's layout off again, unchanged, after a change to the sign-off
configuration alone. The layout tool's figures below are from the extracted layout. The plan behind the
clusters is in Physical design, section Spare cells and metal-only ECO 2.

Spare plan at the floorplan
---------------------------

The floorplan stage placed one cluster at the nearest legal spot within 5 um of each point of a 20 um grid
that the standard-cell area reaches (30 clusters), then 14 more at the sites farthest out of reach, beside the
macros and in the bottom rows, until every row site lay within 20 um of a cluster centre. The plan had
estimated about 36 clusters for an unbroken grid, but the strip's macros cut the standard-cell area into
pieces. The stage's outline report:

.. code-block:: text

   cell_area_um2 3118.7
   macro_area_um2 9209.4
   core_area_um2 23337.4
   utilization_pct 52.83
   spare_clusters 44
   spare_cells 660
   spare_area_um2 61.6

The 660 spares add 0.27 points to the split derivative's 52.56% at the floorplan. The floorplan check passed
on the placed DEF, with the worst row site 19.98 um from its nearest cluster centre, and caught each of its 11
spare cases and the split derivative's 12. On the routed DEF, ``make spare-list`` reads:

.. code-block:: text

   spare-list: 44 clusters, 660 cells, 0 used (0 pins); tie net wires on M2 in 44, M3 in 44, M4 in 12; 0 faults

``make spare-list-faults`` adds an M1 stub to ``spare_c05_low`` in a copy of that DEF, and the list then
fails:

.. code-block:: text

   FAIL spare_c05_low has wiring on M1, where no cut above the pin can free an input
   spare-list: 44 clusters, 660 cells, 0 used (0 pins); tie net wires on M1 in 1, M2 in 44, M3 in 44, M4 in 12; 1 faults

Layout
------

Global routing left 11 gcells over capacity and the router no marker. Before the ECO stage the layout read
-0.43 ps of hold at FF. The stage made 1,153 cells new, resized or moved and routed 2,264 nets again, and
after it the layout read +38.1 ps of setup at SS and +12.7 ps of hold at FF. The register tree of
``core_clk`` carries the 44 spare flops with the design's 3,523 registers:

.. code-block:: text

   clock      corner registers  min (ps) mean (ps)  max (ps) skew (ps)
   core_clk   slow        3567     358.8     365.1     373.6      14.8
   core_clk   fast        3567     206.1     211.0     216.9      10.7
   apb_pclk   slow         768     190.8     193.1     195.2       4.4
   apb_pclk   fast         768     114.4     117.9     122.1       7.7

   PASS skew within 30 ps, every macro at least 45 ps ahead at FF

The macros lead the registers by 85.7 to 108.4 ps at FF. The own checks passed (``make spare-checks``):

.. code-block:: text

   scan shift: PASS, 8 chains
   reset xcheck: PASS, no output unknown in 1024 core cycles after both resets
   check_vt: PASS build/split/synth/sdm_slice.synth.v: SLVT 3.0% of standard cells, at most 32%
   check_vt: PASS build/spare/eco.def: SLVT 1.5% of standard cells, at most 32%
   table map: PASS, 8 tables, row a[7:1], half a[0], delay line in 4 banks r[1:0] of 5 fakeram_512x8, macro row r[10:2]

.. image:: spare_layout.png

Structure failure (spare-0)
---------------------------

The configuration of spare-0 listed the spares' outputs as constant outputs for the structure check, as the
plan had it. The first whole sign-off at (46, 0) um passed 29 checks and failed two:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 39 s
           fail listed: 1 [[allow]] names that match no finding: constant_output spare_*
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sdm_slice_split_spare: run once with --record, and commit it

The check reports constant ports, such as ``apb_pready``, and finds no constant output among the spares,
whose outputs are open. An entry that matches nothing is itself a failure, so the configuration now lists
none for the spares and says why. Nothing else changed.

Sign-off (spare-1)
------------------

Run spare-1 is spare-0's layout signed off with that configuration. It passed 30 checks, and ``record`` failed
only for want of a recorded row, which the release run writes with ``--record``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 114 s
   PASS  rtl          7 of 7 items passed, 346 s
           note: not a full proof: 85 of 14412 compare points rest on 20000 random cycles
   PASS  structure    7 of 7 items passed, 45 s
   PASS  frozen       3 of 3 items passed, 58 s
   PASS  ir           2 of 2 items passed, 806 s
           drop/VDD  1.5267 % (at most 2), 10.7 mV at hold8817 (40.257, 76.95)
           drop/VSS  1.4557 % (at most 2), 10.2 mV at g_lane[0].u_table_y_i.u_ram.u_macro (9.44, 11.52)
   PASS  slack        36 of 36 items passed, 126 s
           setup/func/SS  0.053291 ns (at least 0), u_window.s2_sample[105]$_DFF_P_/QN to u_scale.s3_sample[105]$_DFF_P_/D
           hold/func/FF  0.012287 ns (at least 0), u_refresh.b_log_ones[32]$_DFF_P_/QN to u_refresh.b_log_zeros[32]$_DFF_P_/SI
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

Against the split derivative:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Split derivative (split-3, split-4)
     - Spare-cell base (spare-1)
   * - utilization at the floorplan, routed
     - 52.56%, 55.6%
     - 52.83%, 55.8%
   * - placed standard cells
     - 25,766
     - 26,685, of them 660 spares
   * - global route overflow, router markers
     - 27 gcells, 0
     - 11 gcells, 0
   * - ECO stage: cells new, resized or moved; nets routed again
     - 1,226; 2,381
     - 1,153; 2,264
   * - layout setup at SS, hold at FF, after the ECO stage
     - +40.0 ps, +12.3 ps
     - +38.1 ps, +12.7 ps
   * - sign-off setup at SS, func
     - +50.6 ps
     - +53.3 ps
   * - sign-off hold at SS and FF
     - +36.2 ps, +11.3 ps
     - +36.9 ps, +12.3 ps
   * - sign-off setup at SS, shift
     - +238.4 ps
     - +202.4 ps
   * - ``core_clk`` registers, skew at SS and FF (clock report)
     - 3,523; 24.2 ps, 14.4 ps
     - 3,567; 14.8 ps, 10.7 ps
   * - macro lead at FF
     - 69.9 to 94.9 ps
     - 85.7 to 108.4 ps
   * - power at TT (est.)
     - 76.44 mW
     - 76.66 mW
   * - drop at (46, 0) um (est.)
     - 11.4 mV VDD (1.63%)
     - 10.7 mV VDD (1.53%)
   * - wire length
     - 327,180 um
     - 323,998 um

What failed or went unchecked
-----------------------------

The structure check failed in spare-0, as above. Neither run was made with ``--record``, so ``record`` failed
in both. The sweep of bump phases was not made again on the base, whose grid and outline are the split
derivative's. The drop over 2% at phases with one row of bumps therefore stands for the base as well. The DRC
ran on the 50 windows of the default draw only. Further draws and the record were made in the release run
rel12-2 of commit 0034dbd (run record Release 1.2 run), which gave spare-1's figures again.
