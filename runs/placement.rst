Timing at placement
===================

These runs judge setup at SS after global placement and scan stitching, with the flow SDC (5% OCV, 28 ps setup
uncertainty), scan flops and clock gates in place, ideal clocks and wires estimated from the placement. The aim
at this stage is a worst slack no worse than -47 ps, which is 5% of the 941 ps period. Every run starts from the
same RTL and the same floorplan scripts, and each one changed one thing.

Starting point
--------------

The committed flow placed the netlist with no repair after placement and reported -97.0 ps of worst slack and
-379.1 ps in total (run place-0). Four of the five worst paths run from the S6 registers of the Y tables to the
lane sum (S7):

.. code-block:: text

        3    9.1  122.9  104.4  104.4 ^ g_lane[0].u_table_y_i.s6_entry[25]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    1.9   90.2   63.4  270.6 ^ u_lane_sum._0684_/CON (FAx1_ASAP7_75t_R)
        1   11.9  560.4  437.0  707.6 v u_lane_sum._0685_/SN (FAx1_ASAP7_75t_R)
        1    1.7  133.1  112.1  819.7 ^ rebuffer847/Y (INVx1_ASAP7_75t_R)
                                 -97.0   slack (VIOLATED)

The sum bits are formed next to the tables (x = 40 um), while the saturation and the S7 register sit by the
LLR pins (x = 91 um). The sum output of a full adder drives the 45 um between them with a 560 ps transition.
The kit has the full adder in one size only, so nothing after synthesis can grow it, and the flow ran no
repair after placement that would have buffered the wire. The fifth path runs from the core copy of the Y
scale through a ripple of about ten full adders in a scale product to S3, 17 ps short. A third group, 9 ps
short, runs from ``test_mode`` into the synchronous resets of the S6 registers.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Full adder
     - Repair after placement
     - Worst slack (ps)
     - Total (ps)
     - Worst register-to-register path (ps)
     - Cell area (um²)
   * - place-0
     - used
     - none
     - -97.0
     - -379.1
     - -97.0, Y table S6 to lane sum S7
     - 2,915
   * - place-1
     - used
     - design and setup
     - 16.6
     - 0
     - 16.6, X scale copy to S3
     - 2,915
   * - place-2
     - barred
     - none
     - -37.7
     - -927.9
     - -1.5, S3 to count select
     - 3,050
   * - place-3
     - barred
     - none, density 0.70
     - -29.1
     - -34.0
     - -29.1, S3 to count select
     - 3,050
   * - place-4
     - barred
     - design and setup
     - 40.6
     - 0
     - 51.5, S3 to count select
     - 3,050

Cell area is that of the scanned netlist before placement. Run place-4 is the committed flow.

Repair after placement (place-1) alone closes the stage. It buffers the adder's long wire and resizes cells,
and leaves 16.6 ps on the scale's carry chain, which is then the worst path.

Barring the full adder in synthesis (place-2) removes both causes before any repair. The S6 to S7 paths gain
407 ps (to 310 ps of slack) and the scale copy to S3 paths reach 45 ps. What remains negative is almost all
``test_mode`` paths into synchronous resets. The adders built from
gates cost 4.6% of cell area (2,915 to 3,050 um²) and about 1,000 cells, and the core grows from 23,078 to
23,337 um² because the outline follows the netlist at 52% utilization.

A target density of 0.70 (place-3) was tried on the same netlist, to see whether packing the logic closer
shortens the scale and quantize paths. It helped the ``test_mode`` paths and made S3 to count select 28 ps
worse, and its tightest routing spot went from 127% to 131% of what detailed routing can fill. The density
stays at 0.60.

With both changes (place-4) the flow reports:

.. code-block:: text

    setup before repair: worst -37.7 ps, total -927.9 ps
    setup: worst 40.6 ps, total 0.0 ps
    cells: 20584, SLVT 17.0%, RVT 42.8%, LVT 40.2%

The worst endpoints are now ``test_mode`` paths into synchronous resets across the strip. They exist only in
the flow SDC, which leaves ``test_mode`` free with the scan budget of 470 ps against the functional clock. The
constraints of the functional mode hold ``test_mode`` at 0, and in shift the clock period is 10 ns. The worst
register-to-register path has 51.5 ps, the lane sum 330 ps, the scale copy to S3 55 ps, and the S2 to S3 scale
path 71 ps.

Threshold voltages and registers
--------------------------------

After repair 17.0% of the cells are SLVT, against the limit of 32%. Every flop is an LVT ``SDFH`` and every
clock gate an LVT ``ICGx1``. No change to the threshold voltages was needed.

The port registers were not moved. With the repair every port path keeps at least 127 ps at this stage (the
transmit ports to the neighbour slices are the closest), although the transmit and S1 registers still lie 35
to 65 um from their pins on average. The RTL is unchanged, so the testbench was not run again.

Checks and what is open
-----------------------

On run place-4 the placed DEF passes the equivalence check against the RTL, the floorplan check and its cases,
and the early sign-off run (lock, placement, exceptions, constrained, sdc). The final trial global route has no
overflow.

Hold was not judged here. With ideal clocks the worst hold is -1.6 ps, from ``scan_in[0]`` to the first scan
input of its chain, which the clock tree stage repairs. No clock tree or routing has run on this placement,
so every slack above rests on placement estimates.
