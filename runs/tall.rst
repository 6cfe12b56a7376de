Tall derivative
===============

These runs took release 1.1's netlist into the tall outline of ``sdm_slice_tall`` and closed it. Each is
``make tall-layout`` (from run tall-1 on) with the settings that the table gives, on 8 threads, into
``build/tall``; trials with other settings ran into folders of their own. The drop figures come from the
sign-off's power and drop checks (``--only power,ir``) with the feed points of the phase named, and are
estimates, since the macros' power rests on their abstract views.

First floorplan (tall-0)
------------------------

The first floorplan stacked each lane's four tables from the south corner of its side edge, with the side
pins above them, and the delay line and count stores in the central column:

.. image:: tall_first_placement.png

The outline came out at 135.432 x 172.800 um (23,402.6 um², 51.99%), and the floorplan check passed with
its four new cases caught. Placement gave +18.1 ps of setup at SS by the layout tool's estimate, and the trial
global route left no gcell over capacity. The picture shows most of the logic in the west half, next to the
APB pins and lane 0, and the 8 um channel between the delay line and the count stores filled with count
select and the store updates.

Clock tree and first drop (tall-1, tall-2)
------------------------------------------

The clock tree stage stopped in run tall-1's first attempt:

.. code-block:: text

   macro clock offset at FF after 4 delay buffers: 47.4 ps at least
   Error: cts.tcl, 74 the macro clock offset at FF stays under 50 ps

The tables at the south corners lie 170 um from the clock root at the north centre, against 76 um in the
strip, so the macro branch reaches them later while the register tree is shorter. The stage now allows six
delay buffers ahead of the register tree (the strip still stops at four). Tall-1 then routed with no router
marker and +35.0 ps of setup after the ECO stage. Its drop, swept over six phases of the bump array, was
worst at a shift of (25, 25) um, where each rail has three bumps: 2.85% on VDD at the south-east table.

Run tall-2 split each lane's tables into an X pair at the north corner and a Y pair at the south corner, which
halves each corner's load. Over eight phases the worst fell to 2.49% on VDD at (25, 25) um.

Grid (tall-3a, tall-3b, tall-4)
-------------------------------

At (25, 25) um, on tall-2's floorplan:

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Run
     - Change
     - VDD
     - VSS
   * - tall-2
     - none
     - 2.49%
     - 2.22%
   * - tall-3a
     - M7 at 0.544 um, M8 and M9 in 0.48 um straps at 1.04 um
     - 1.98%
     - 1.86%
   * - tall-3b
     - M7 at 0.544 um, M8 and M9 at 2.0 um and 6.0 um
     - 2.08%
     - 1.92%
   * - tall-4
     - tall-3a, with the macro branch buffers on core M5 straps
     - 1.64%
     - 1.49%

In tall-3a the worst node was ``macro_clock_branch_2`` at the end of a row beside a table's halo, 13.9 mV
against 8.4 to 8.7 mV for the cells next to it. The nearest core M5 strap lay 3 um away on one side only.
The sign-off's DRC check on tall-3a's GDS passed (51 of 252 windows drawn, 167,307 markers in 17 rules that
stock blocks break too), so the narrow M8 and M9 straps raise no judged rule.

Phase sweep (tall-4)
--------------------

Tall-4's layout was checked at 22 phases: every shift from 0 to 37.5 um in steps of 12.5 um on both axes, and
the shifts of 18.8 and 31.2 um in x, at which a column just leaves the die, with y at 12.5, 25 and 37.5 um.
The table in the Physical design document, section Bumps and static drop, gives every result. The worst was
(18.8, 37.5) um, 13.0 mV (1.86%) on VDD at ``g_lane[1].u_table_y_i``, over the power plan's 12.6 mV. There
the table's centre read 3.6 mV below its own west edge, so the drop above the macro was next:

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Run
     - Change, at (18.8, 37.5) um
     - VDD
     - routed setup, SS
   * - tall-4
     - none
     - 13.0 mV
     - +110.3 ps
   * - tall-5a
     - M6 at 0.288 um and 2.7 um over the macros, joined to M7
     - 12.2 mV
     - +46.6 ps
   * - tall-5b
     - M5 at 0.216 um and 1.35 um over the macros
     - 12.5 mV
     - +20.6 ps

The setup figures are the layout tool's after detailed routing, before the ECO stage, which brought each to
its margin. Tall-5a's straps went into the flow.

Sign-off (tall-5)
-----------------

The first whole sign-off, on tall-4's layout, failed two checks: ``electrical``, because ``apb_pslverr`` was
driven by an AO21 gate straight from the pin, and ``record``, which had no row yet. The clock tree stage now
puts a buffer at every output that a logic gate drives (none in the strip, whose layout is unchanged). A
second attempt found the GDS older than the DEF: make had kept the old date of ``eco.def``, which had no
recipe. The LVS check caught it, the run was stopped, and the routed and ECO views now have an empty recipe.

Run tall-5 is the committed flow at the phase (18.8, 37.5) um: no router marker, nothing left for the ECO
stage after 1,227 cells and 2,483 nets, and the whole sign-off with ``--record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
           note: 168639 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS sdm_slice_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. code-block:: text

   setup/func/SS  pass 0.049085 ns, u_config.u_core_config.scale_x[2]$_DFF_P_/QN to u_scale.s3_sample[62]$_DFF_P_/D
   hold/func/FF   pass 0.012348 ns, u_config.u_apb_regs.committed_thresh_centre_y[67]$_DFFE_PP_/QN to ...[30]$_DFFE_PP_/SI
   drop/VDD       pass 1.7497 % (at most 2), 12.2 mV at g_lane[1].u_table_y_i.u_ram.u_macro (128.152, 11.904)
   drop/VSS       pass 1.4036 % (at most 2), 9.83 mV at g_lane[0].u_table_y_i.u_ram.u_macro (9.44, 11.52)
   core_area_um2  pass 23402.6 (goal 23200 to 23800)

The same layout at two more phases: (18.8, 12.5) um read 12.2 mV on VDD, and (68.8, 37.5) um, the same bump
sites with the rails swapped, 1.76% (12.3 mV) on VSS and 1.37% on VDD. The derivative's feed points moved to
that phase, which changes no layout file, and the sign-off of the release run is made there.

The own checks on tall-5 (``make tall-checks``) passed: scan shift through all eight chains (seven of 503 flops
on ``core_clk``, one of 768 on ``apb_pclk``), the four-state reset check on the patched RTL, SLVT 2.8% placed
and 4.7% in synthesis, and the table map. The clock report gives a ``core_clk`` skew of 10.4 ps at SS and
macro leads of 77 to 142 ps at FF.

Not checked
-----------

The phases between the points swept were not run. The DRC deck saw 51 of the die's 252 windows in each
run. Timing through the macros and the drop rest on the SRAMs' typical-only and abstract views.
