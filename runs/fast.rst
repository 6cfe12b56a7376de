Faster grade
============

These runs took release 1.1's function to the faster grade ``sdm_slice_tall_fast``: the core clock at 833 ps
in the tall derivative's slot. Each is ``make fast-layout`` with the settings named, the layout tool on 8
threads, into ``build/fast``; grid trials ran into folders of their own (``build/fastg_*``). Timing figures
marked "layout" are the layout tool's own, at SS in functional mode; the sign-off's figures are named as such.
The drop figures come from the sign-off's power and drop checks (``--only power,ir``) with the feed points of
the phase named, and are estimates, since the macros' power rests on their abstract views and the
specification's estimates.

Synthesis (fast-synth)
----------------------

``make fast-synth`` ran the same script on release 1.1's patched sources with the grade's flow constraints:
19,725 cells, 4,289 registers, 11,645.5 um² (19,423 cells and 11,626.3 um² at 941 ps), 7.8% SLVT (4.7% at
941 ps). The synthesis tool's estimate of the layout missed 833 ps by 9 ps on a path from an ``llr_data``
register to its pin, which the layout's port buffers take over. Its own worst paths began at ``test_mode``,
which the flow constraints leave free with half a core period of input delay and which each sign-off mode
holds by case analysis, so they are no design paths. The scale's product into S3 and S3 into count select
came next, within 0.3 ps of the clock.

First layout (fast-0, fast-1)
-----------------------------

Run fast-0 laid the netlist out with every setting of the derivative (floorplan, pins, bump phase, grid) and
only the constraints changed. It met the clock from placement on, with no router marker:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage (layout)
     - Setup at SS
     - Hold at FF
   * - placement, before and after repair
     - -12.7 ps, +27.7 ps
     -
   * - clock tree
     - +21.6 ps
     - +10.0 ps
   * - routed (1 gcell over in the global route, 0 markers)
     - +22.8 ps
     - +7.5 ps
   * - ECO stage (1,308 cells, 2,694 nets)
     - +35.5 ps
     -

The first whole sign-off of fast-0 (28 checks passed; the sign-off's setup slack +41.6 ps at SS, hold
+12.2 ps at FF) failed three:

- ``electrical``: ``apb_paddr[2]`` met three gates with no buffer. The clock tree stage had buffered the input,
  and its setup repair then took that buffer out and hung the gates on the port's net. The stage now buffers
  bare inputs again after the repair (one input in fast-2, none in the strip or the derivative, whose layouts
  stayed byte for byte those of tallrel-1).
- ``power`` and ``ir``: the workload ran at the design description's 941 ps. Run at 833 ps, the bench failed
  with "late: APB line 8 for cycle 430 starts at 375.000 ns, 19.7 cycles after it": the model places the APB
  transfers for 10.6 core cycles to each APB cycle, and at 833 ps there are 12.0. ``scripts/cases_at_period.py``
  now writes the workload's vectors from the model with only its core period changed (at 941 ps it gives the
  bench's vectors byte for byte), and the grade's power runs that workload at 833 ps.
- ``record``: no row yet, as for any new configuration.

Run fast-1 is fast-0 with the input buffer fix, the same otherwise. Its drop at the grade's power (65.2 mW):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Phase (um)
     - Worse rail
   * - (18.8, 37.5)
     - 13.7 mV on VDD at ``g_lane[1].u_table_y_i`` (1.96%)
   * - (18.8, 12.5)
     - 13.7 mV on VDD at ``g_lane[1].u_table_x_i`` (1.95%)
   * - (25, 37.5)
     - 13.1 mV on VDD at ``g_lane[1].u_table_y_i`` (1.87%)

Each is over the power plan's 12.6 mV, as design review F1 expected, so the grid was derived again before any
timing work.

Grid trials (fast-g1 to fast-g5)
--------------------------------

Each trial is the whole flow to the ECO stage with the grid settings named, on the same netlist, then the
sign-off's power and drop checks at two to four phases. The worst node was a lane 1 table in every run, where
the bumps lie farther from the east edge (x = 37.6 and 87.6 um on a die 137.6 um wide).

.. list-table::
   :header-rows: 1
   :widths: 9 33 10 10 10 10 9 9

   * - Run
     - Grid change
     - (18.8, 37.5)
     - (68.8, 37.5)
     - (18.8, 12.5)
     - (25, 37.5)
     - overflow
     - setup, ECO
   * - fast-1
     - none (the derivative's grid)
     - 13.7
     -
     - 13.7
     - 13.1
     - 1
     - +35.5
   * - fast-g1
     - M7 at 1.8 um (``0.544 0.096 1.8 0.9``)
     - 12.8
     - 12.9
     -
     -
     - 7
     - +33.7
   * - fast-g2
     - M5 over the macros at 1.35 um (``0.216 0.459 1.35 0.6``)
     - 13.2
     - 13.4
     -
     -
     - 1
     - +36.9
   * - fast-g3
     - fast-g1 and fast-g2
     - 12.2
     - 12.5
     - 12.2
     - 11.6
     - 1
     - +36.2
   * - fast-g4
     - fast-g3, M6 over every macro at 1.35 um
     - 11.3
     - 11.7
     - 11.3
     -
     - 503
     - +34.8
   * - fast-g5
     - fast-g3, M6 over the tables alone at 1.35 um
     - 11.8
     - 12.1
     - 11.7
     - 11.2
     - 3
     - +31.0

Drops are in mV on the worse rail, overflow is in gcell edges over capacity after the final global route, and
setup is the layout's after the ECO stage. fast-g4's overflow lay over the central column (tightest gcell
124% at (76.4, 79.8) um), where the wiring between the lanes crosses on M6, and cost 18 ps of routed setup
(+8.0 ps before the ECO stage). A first attempt at fast-g5 named the count stores' master for the tables'
grid by mistake, which put the dense M6 over the count stores: 384 gcells over, tightest at (84.4, 2.3) um
beside the column. That confirmed the cause, and the grid of the tables alone costs nothing.

fast-g5's worst setup paths, from ``make stage-slack`` (layout, SS), against fast-g3's:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - fast-g1
     - fast-g3
     - fast-g5
   * - scale, into S3
     - +38.1
     - +36.2
     - +35.9
   * - S3 to count select
     - +33.7
     - +36.8
     - +36.3
   * - into the count stores
     - +40.3
     - +42.2
     - +31.0
   * - into the delay line
     - +152.0
     - +149.9
     - +94.7
   * - S8 to the LLR pins
     - +121.7
     - +121.6
     - +78.7
   * - carrier recovery to S1
     - +84.6
     - +64.9
     - +82.4

The differences between trials are placement noise of a few picoseconds on the register paths, and the ECO
stage takes each to its margin; the classes that end at a macro or a pin move most.

With fast-g5's grid the floorplan check failed 48 flops' ``SE`` pins: the placement's repair had built part of
the scan enable tree from ``CKINVDC`` cells, which the check's tracer took for logic. It now counts them as
inverters (an odd number of inversions still fails; seen on a copy of the DEF with one buffer of that tree
turned into an inverter, 64 pins failed).

Final layout (fast-2)
---------------------

Run fast-2 is fast-g5's settings in ``flow/fast.mk``, byte for byte the trial's routed DEF:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage (layout)
     - Setup at SS
     - Hold at FF
   * - placement, before and after repair
     - -10.9 ps, +21.6 ps
     -
   * - clock tree
     - +17.8 ps
     - +10.0 ps
   * - routed (3 gcells over in the global route, 0 markers)
     - +22.6 ps
     - +6.9 ps
   * - ECO stage (1,198 cells, 2,361 nets)
     - +31.0 ps
     - +12.3 ps

The sign-off with ``--record`` on fast-2 (``signoff run signoff/sdm_slice_tall_fast.toml --record``, at the
grid of commit 4db8af3) wrote the grade's 16 figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
           note: 242306 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sdm_slice_tall_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

.. code-block:: text

   setup/func/SS  pass 0.04404 ns, u_count_x_q.decided[5]$_DFFE_PP_/QN to u_count_x_q.u_ram.u_macro/wd_in[7]
   hold/func/FF   pass 0.012225 ns, u_count_x_i.read_pending$_DFF_P_/QN to u_delay.read_hold[24]$_DFFE_PP_/SI
   setup/shift/SS pass 0.13611 ns, core_rst_n to g_lane[1].u_table_x_q.s6_entry[15]$_DFF_P_/D
   total          pass 65.26 mW on the run +test=workload +cases=build/fast/cases_833 +period_ns=0.833, mode func, corner TT
   drop/VDD       pass 1.3146 % (at most 2), 9.2 mV at g_lane[0].u_table_y_i.u_ram.u_macro (9.44, 11.904)
   drop/VSS       pass 1.722 % (at most 2), 12.1 mV at g_lane[1].u_table_y_i.u_ram.u_macro (128.152, 11.52)
   outline        pass 0 changes
   pins           pass 0 changes
   pin_order      pass 0 changes

The frozen check compared the grade's routed DEF against the derivative's placed DEF, another netlist's, and
found no change in the outline, the pin shapes or the pin order, so it holds the drop-in itself and the
floorplan check need not stand in. The worst setup path ends at a count store's write data, as the stage
report predicted, and the sign-off reads it 13 ps better than the layout tool. The power check at SS
(``[power] corner = "SS"`` in a trial configuration) gave 64.7 mW, 1.96 mW of it leakage (1.71 mW at TT).

The own checks on fast-2 (``make fast-checks``) passed: scan shift through all eight chains (seven of 503
flops on ``core_clk``, one of 768 on ``apb_pclk``), the four-state reset check on the patched RTL, SLVT 4.8%
placed and 7.8% in synthesis, and the table map. The clock report gives a ``core_clk`` skew of 12.2 ps at SS
and 15.8 ps at FF, and macro leads of 139 to 218 ps at SS and 63 to 134 ps at FF. ``make fast-early``, the CI
step, passed lock, placement (taps), exceptions, constrained and sdc on the placed DEF; its sdc check notes
that the design description's flow constraints are the strip's, which the grade's modes do not list.

Phase sweep
-----------

The drop of fast-2's layout at every phase of the derivative's sweep and at (68.8, 12.5) um, by the
sign-off's power and drop checks with the feed points of each phase (24 phases; four of them are those of
trial fast-g5, whose routed DEF is fast-2's byte for byte), VDD then VSS in mV:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - x shift
     - y 0
     - y 12.5
     - y 25
     - y 37.5
   * - 0
     - 7.24, 6.84
     - 7.19, 8.99
     - 7.48, 8.14
     - 7.93, 9.1
   * - 12.5
     - 7.33, 6.91
     - 7.26, 8.89
     - 7.53, 8.36
     - 8.2, 8.87
   * - 18.8
     -
     - 11.7, 9.31
     - 10.6, 8.82
     - 11.8, 9.3
   * - 25
     - 8.12, 8.31
     - 11.2, 9.57
     - 10.2, 9.18
     - 11.2, 9.55
   * - 31.2
     -
     - 10.6, 9.6
     - 9.71, 9.33
     - 10.6, 9.58
   * - 37.5
     - 7.57, 7.02
     - 10.0, 7.22
     - 9.15, 6.83
     - 10.0, 6.97
   * - 68.8
     -
     - 9.28, 11.9
     -
     - 9.2, 12.1

The worst is 12.1 mV on VSS at the signed-off phase (68.8, 37.5) um, then 11.9 mV on VSS at (68.8, 12.5) um
and 11.8 mV on VDD at (18.8, 37.5) um, all at a lane 1 table. Every phase stays under the power plan's
12.6 mV on both rails.

.. image:: fast_layout.png

The picture (``make fast-picture``, the grade at the right of the README's picture) shows the central
column's M6 at the derivative's 2.7 um, the denser M7 straps over the whole core, and the tables at the four
corners with their own M6.

Not checked
-----------

The phases between the points swept were not run. The DRC deck saw 51 of the die's 252 windows in each run,
and four more draws in the release run. The bench runs at release 1.1's 941 ps, and only the workload that
gives power runs at 833 ps (with vectors placed for that period), so the APB side is exercised at the grade's
clock ratio by that one run. Timing through the macros and the drop rest on the SRAMs' typical-only and
abstract views.
