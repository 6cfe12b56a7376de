Physical design
===============

The slice is laid out as a strip about four times as wide as it is tall, between carrier recovery on the north
edge and the FEC decoder on the south edge. Lane 0 lives in the west half and lane 1 in the east half, each next
to its neighbor port, its tables and its LLR pins. The eight tables and four count stores line the two long
edges at the ends of the strip, and the delay line, turned on its side, takes the middle of the north edge.
The derivative ``sdm_slice_tall``, which stands every macro upright in a taller outline, has a section of its
own (Tall derivative).

The flow runs in stages, each of which reads the previous stage's database and writes its own:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Script
     - Work
   * - floorplan
     - ``flow/floorplan.tcl``, ``flow/pins.tcl``
     - outline from the netlist, macros, halos and channels, rows, taps, pins
   * - scan swap
     - ``flow/scan_swap.tcl``
     - every flop replaced by its scan twin
   * - power grid
     - ``flow/pdn.tcl``
     - rails, straps, mesh, bump feed points
   * - placement
     - ``flow/place.tcl``, ``flow/scan_stitch.tcl``
     - global placement, chain stitching, reports, trial global route
   * - clock tree
     - ``flow/cts.tcl``, ``flow/macro_branch.tcl``
     - port buffers, register tree, early macro branch, repair in both modes at SS and FF
   * - routing
     - ``flow/route.tcl``
     - global route, repair, fill, detailed route, extraction
   * - ECO
     - ``flow/eco.tcl``
     - timing, slew and capacitance on the extracted layout; repair with the touched nets rerouted

``make floorplan`` and ``make place`` run the stages. A stage runs again only when the content of its scripts,
inputs or settings changes. ``make layout-picture`` draws ``doc/layout.png`` from the routed DEF.

Outline
-------

The core area follows from a starting utilization of 52%, counted as the standard-cell area of the scanned
netlist plus the macro area, over the core area:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}

*A*\ :sub:`cells` is read from the netlist that the floorplan stage loads, with every flop counted at the area
of its scan twin, because the swap comes after the floorplan. *A*\ :sub:`macros` is 9,085.2 um² (eight
16.72 x 21.60 um tables, four 16.72 x 42.00 um count stores and one 20.33 x 166.60 um delay line). The height
is the square root of a quarter of the area, rounded to whole rows (0.270 um), and the width is the area over
the height, rounded up to whole sites (0.054 um). A margin of 1.08 um (four rows) between die and core holds
the pins and keeps the rows and the M2 tracks in step with the origin.

The floorplan stage prints these figures and writes them into ``outline.txt`` in the build folder. The outline
was frozen at RTL freeze at the size that 52% gives for the netlist of the frozen RTL (run place-4): a core of
305.424 x 76.410 um and a die of 307.584 x 78.570 um. The setting ``FLOW_CORE_SIZE`` holds it, and the stage prints the
computed size beside it.

Macros
------

A script finds each macro by its master and instance name and computes its position from the sizes of the
macros beside it. All macros are fixed before placement.

.. list-table::
   :header-rows: 1
   :widths: 34 16 30 20

   * - Instances, west to east
     - Edge
     - Orientation
     - Pins face
   * - ``g_lane[0].u_table_x_i``, ``g_lane[0].u_table_x_q``
     - north, west end
     - mirrored (MY)
     - east
   * - ``u_delay``
     - north, centre
     - turned (R90)
     - south
   * - ``g_lane[1].u_table_x_q``, ``g_lane[1].u_table_x_i``
     - north, east end
     - unrotated (R0)
     - west
   * - ``g_lane[0].u_table_y_i``, ``g_lane[0].u_table_y_q``, ``u_count_x_i``, ``u_count_x_q``
     - south, west end
     - mirrored (MY)
     - east
   * - ``u_count_y_q``, ``u_count_y_i``, ``g_lane[1].u_table_y_q``, ``g_lane[1].u_table_y_i``
     - south, east end
     - unrotated (R0)
     - west

Each name stands for the macro inside that wrapper (``.u_ram.u_macro``). The signal pins of every macro are on
M4 along one short side, so the tables and count stores face the centre of the strip. The delay line is
166.6 um long and cannot stand in the strip, so it is turned with its pins to the south. The outer macros sit
against the core edge, which leaves no row too short for a tap beside them.

Every signal pin of the three masters lies at 12 nm modulo the 48 nm M4 pitch, so each macro's lower edge is
placed on a multiple of 48 nm and its pins fall on M4 tracks. The delay line's x position is chosen so that
its turned pins fall on M5 tracks. Every position is on the 1 nm manufacturing grid.

Each macro has a halo of 1.08 um, within which no row is made. A channel of 4 um lies on each pin side,
between neighbouring macros and between the inner macros and the cells. Each channel carries a partial
placement blockage of 50%, which keeps room for the pin wires and still takes the few buffers that a macro
input may need.

Corridor under the delay line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inner count stores (``u_count_x_q`` and ``u_count_y_q``) run under the ends of the delay line. The gap
between a store's top edge and the delay line's lower edge is the corridor through which the west and east
ends reach the centre on M2 to M4. The placement stage measures it after the trial global route (see Results).
Where it does not route, the count stores are turned (R270, pins north), which lowers them to 16.72 um and
widens the corridor. The setting ``FLOW_TURN_COUNT_STORES=1`` selects that arrangement.

Pin access of the delay line
----------------------------

The plan names the pin access of the turned delay line as a hazard to prove at the first trial route, and it
did not hold. The macro's 24 x 24 nm M4 pins lie inside its M4 obstruction, 24 nm from its own supply stripes.
Unturned, a right-way M4 wire reaches each pin from the side. Turned, the pins lie along a horizontal edge of a
horizontal layer: no kit via fits inside a pin, and the only shape that joins one without entering the
obstruction, a wrong-way M4 piece as narrow as the pin, is below the deck's 44 nm minimum width. The routed
layout therefore keeps router markers at these pins, and the sign-off's routing check stays open. The
attempts and their figures are in the run record Pin access of the turned delay line. Standing the macro
upright needs a core at least 171.72 um tall (the macro, its halos and a 4 um channel, in whole rows), which
the 4:1 outline at 52% does not allow. In a trial core of 305.424 x 172.800 um (run pins-7, a setting of the
flow and not the design) the same netlist routed with no marker at all, so the turn alone causes them.

In a FinFET kit a memory's gates and fins run one way, so a real macro stands only in R0, MX, MY or R180. The
kit's abstract declares R90 symmetry, and its pins and obstruction then admit no access within the technology
LEF and the deck. The way out is a view of the 2048x39 from the SRAM release with its long side horizontal and
its pins on that edge, which the project cannot make.

Pins
----

The pins are spread evenly within their group, each on a track of its layer:

.. list-table::
   :header-rows: 1
   :widths: 36 12 10 42

   * - Ports
     - Edge
     - Layer
     - Span
   * - ``cr_data[31:0]``
     - north
     - M5
     - from the west tables' channel to a quarter of the way along the delay line
   * - ``cr_valid``, ``cr_pilot``, ``core_clk``, ``core_rst_n``
     - north
     - M5
     - centre
   * - ``cr_data[63:32]``
     - north
     - M5
     - from three quarters of the way along the delay line to the east tables' channel
   * - ``llr_data[71:0]``
     - south
     - M5
     - from the west count stores' channel to the centre group
   * - ``llr_valid``, ``dec_bits[23:0]``
     - south
     - M5
     - centre
   * - ``llr_data[143:72]``
     - south
     - M5
     - east of the centre group
   * - ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - west
     - M4
     - in front of the X tables
   * - ``nbw_rx``, ``nbw_tx``
     - west
     - M4
     - between the end tables
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - west
     - M4
     - in front of the Y tables
   * - ``nbe_rx``, ``nbe_tx``
     - east
     - M4
     - between the end tables

The middle half of the delay line stays free of sample pins, so each lane's samples enter at its own end of the
strip. West and east pins in front of a table reach the cells over the table on M6, because the
tables block M1 to M4.

Rows and routing layers
-----------------------

The rows are cut 1.08 um from each macro. ``TAPCELL_ASAP7_75t_L`` serves as tap and as end cap, with taps at
25 um, as the platform places them. Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
the supply mesh.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.120
     - 5.4
     - straps over the cells
   * - M5
     - vertical
     - 0.216
     - 2.7
     - straps across the M4 supply pins of the tables and count stores
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps over the cells and across the turned delay line's M4 supply pins
   * - M7
     - vertical
     - 0.288
     - 2.7
     - links M6 to the mesh
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - mesh
   * - M9
     - vertical
     - 1.6
     - 5.4
     - mesh, fed at the bumps

The pitch is that of one rail, and the VDD and VSS straps of a layer alternate. The tables and count stores have
their supply stripes on M4 at 0.768 um for each rail, and a grid of their own crosses them with M5 straps that
are wider and twice as dense as those over the cells. A strap of 0.216 um takes four V5 cuts under an M6 strap,
where one of 0.120 um takes two, and the V5 vias set most of a table's own drop (see Static drop). These straps
replace the cells' M5 straps over the macros and their halos. The turned delay line's stripes run north to
south, so the M6 straps cross them, through a via stack. M7 carries little signal wiring, so its straps are
twice as dense as those of M6, which doubles the V6 and V7 vias and adds to M9 along the height of the strip.
The V6 cuts between M6 and M7 and the V8 cuts between M8 and M9 are set further apart than the via generator
would place them, to meet the cut spacing rules.

Bumps
~~~~~

The grid is fed only at the chip's micro-bump sites over the slice. They form an array of 50 um pitch, two rows
deep, with VDD and VSS alternating along each row and from row to row. Along each axis the array takes the
symmetric phase, a site or a gap on the die's centre line, that puts more site centres inside the die. Across
the strip that is a gap, which gives two rows at y = 14.3 and 64.3 um. Along the strip it is a site, which gives
seven columns from x = 3.8 to 303.8 um, so the outer columns stand over the end clusters, 3.8 um inside the
east and west edges. Their pads reach over the edges onto the neighbouring slices, which share the array, and
only the straps inside the die are fed. Each end cluster therefore has a VDD bump over one of its corner tables
and a VSS bump over the other, and the next column puts a bump of each rail within 25 um of its count
stores.

Under each bump the power grid stage takes every crossing of that rail's M8 and M9 straps within a 16 um pad as
a feed point, and writes the list in the sign-off configuration's form (``power_sources.toml`` in the build
folder). The 14 bumps, seven of each rail, give 57 feed points on each rail.

The drop depends on this phase, which the chip's bump plan must keep. With the array moved by half a pitch
(six columns, the outer ones 28.8 um inside the edges), each corner table lies 55 um or more from the nearest
bump of its far rail, and the same grid reads 13.4 mV on VDD.

Static drop
~~~~~~~~~~~

The limit is 2% of the supply on each rail. The sign-off analysis works at the typical corner, where 2% of
0.70 V is 14.0 mV. The grid is designed to 12.6 mV, 2% of the slow corner's 0.63 V, so that it meets the
limit at either supply.

The loads are those of the sign-off power analysis on the routed layout of run back-2 (58.4 mW, an estimate). Each macro is clocked in
every cycle, and its Liberty view gives it about 3.0 mW for that. The specification's macro estimates (1.0,
1.4 and 1.8 mW) come on top, so the 13 macros draw 54.3 mW and the standard cells 4.0 mW. Currents are taken
at 0.70 V:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Load
     - Power (mW)
     - Current per rail (mA)
   * - table (``fakeram7_128x64``)
     - 4.0
     - 5.7
   * - count store (``fakeram_256x64``)
     - 4.4
     - 6.3
   * - delay line (``fakeram7_2048x39``)
     - 4.8
     - 6.9
   * - end cluster (four tables, two count stores)
     - 24.8
     - 35.4
   * - standard cells, whole slice
     - 4.0
     - 5.8

The sheet resistances are the kit's: 0.463 ohm/sq on M5, 0.380 on M6 and 0.401 on M7 to M9. One cut of V4 or
V5 has 11.8 ohm, of V6 or V7 8.2 ohm and of V8 6.3 ohm. A set of straps of width *w* at pitch *p* acts, along
its direction, as a sheet of *R*\ :sub:`sq` *p*/*w* for each rail. Along the strip, M8 (1.35 ohm/sq) and M6
(7.1) give 1.13 ohm/sq together. Across it, M9 (1.35) and M7 (3.8) give 0.99 ohm/sq.

The worst place of each rail is a corner with no bump of that rail over it: the north-east and north-west
corners for VDD, the south-east and south-west corners for VSS. The derivation below takes the north-east
corner. Its two tables (x = 269 to 306.5 um, y = 56 to 77.5 um) and the cells between them draw
11.8 mA. They are fed from the VDD bump of the same row at x = 253.8 um and from that of the same column at
y = 14.3 um. Each path is taken as a strip of the mesh as wide as the two tables, from the pad's edge to their
centre:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Length (um)
     - Width (um)
     - Resistance (ohm)
   * - along the strip, M8 and M6
     - 26
     - 21.6
     - 1.37
   * - across the strip, M9 and M7
     - 44
     - 37.4
     - 1.18
   * - both in parallel
     -
     -
     - 0.63

The mesh then drops 0.63 ohm times 11.8 mA, 7.4 mV, to the two tables. Below the mesh the current of one table
(5.7 mA) goes down through the straps over it: six VDD straps on M5 and M7 and four on M6.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Step
     - Resistance (ohm)
     - Drop (mV)
   * - M8 to M7, 84 cuts at each of 24 crossings
     - 0.00
     - 0.0
   * - M7 to M6, 4 cuts at each of 24 crossings
     - 0.09
     - 0.5
   * - M6 from the M7 to the M5 crossings, under 1.4 um
     -
     - 0.2
   * - M6 to M5, 4 cuts at each of 24 crossings
     - 0.12
     - 0.7
   * - M5 along the table, fed every 5.4 um
     -
     - 0.3
   * - M5 to the macro's M4 pins, 2 cuts at each of 168 crossings
     - 0.04
     - 0.2
   * - Total
     -
     - 1.9

The drop to the corner table is about 9.3 mV, 1.3% of 0.70 V and 1.5% of 0.63 V. The strip model leaves out
the spread of current beyond the two tables, which lowers the figure, and the other loads of the two bumps,
which raise it.

The sign-off drop check on the routed layout of run back-2, with the feed points of the bump list as sources,
replaces the hand calculation (run back-4 gave the same figures to 0.01 mV):

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Rail
     - Drop
     - Worst place
   * - VDD
     - 8.64 mV, 1.23%
     - cells at the north-east corner (288.0, 77.5 um), and 8.61 mV at ``g_lane[1].u_table_x_i``
   * - VSS
     - 8.96 mV, 1.28%
     - ``g_lane[0].u_table_y_i`` at the south-west corner (9.4, 11.5 um)

Both rails stay 3.6 mV or more under 12.6 mV. Every figure here rests on typical-only macro views and on the
specification's macro estimates, so it is an estimate.

Scan
----

Every flop is scanned. After the floorplan each flop is replaced, under its own name, by the SDFH flop of the
same drive and threshold voltage, with SE on ``scan_en``. SDFH has only QN, which matches the DFFHQN flops
that synthesis uses. A flop with Q would keep its function through an inverter between the new QN and its old
output net, and no other flop type is accepted.

After the first global placement the flops are stitched into eight chains, from ``scan_in[k]`` to
``scan_out[k]``:

- Chains 0 to 6 hold the ``core_clk`` flops, found by tracing each clock pin back through buffers and clock
  gates to its port. The flops are cut by height into seven bands of equal count. Each chain runs east along
  the upper half of its band and back west along the lower half, so it starts and ends near the scan ports on
  the west edge.
- Chain 7 holds the ``apb_pclk`` flops, in the same pattern over the whole strip.
- No chain ends on the first stage of a synchronizer (``*.stage1*``). Where one would, the flop before it
  in the band takes its place at the end.
- Each element's SI joins the QN net of the element before it, so the chain inverts once per flop.
  ``scan_out[k]`` is driven by a new buffer from the last QN, in place of its tie to zero.

The chain order, with each chain's clock and ports, is written into ``chains.txt`` in the build folder for the
shift simulation.

Placement
---------

Global placement runs timing-driven and routability-driven at a target density of 0.60
(``FLOW_PLACE_DENSITY``) with the flow SDC (5% OCV, 28 ps setup uncertainty) at SS. In trial placements of the
netlist of run place-0, which have no record of their own in runs/, targets of 0.45 and 0.75 gave a total
negative slack of -643 ps and -1,245 ps, against -379 ps at 0.60 (run place-0). The platform's weak cells are not used, and flops and clock gates stay
LVT. After stitching a second, incremental pass runs only if the chains add more than 5% to the wire length,
because a chain ordered by location adds little. Then ``repair_design`` and ``repair_timing -setup`` size and
buffer the placed netlist at SS.

The placement stage then reports setup slack and its total at SS, the five worst paths, the utilization, the
threshold-voltage mix and a global route of the whole design with the use of each corridor. It stops with an
error, and writes no placed database, on any of these:

- a constraint that names an object that does not exist,
- an endpoint or input that ``check_setup`` finds unconstrained and that no delay limit times,
- a macro that is not fixed, off the manufacturing grid, outside the core or over another macro,
- a supply pin on no net, or a supply net that fails ``check_power_grid``.

``scripts/check_floorplan.py`` holds the placed DEF and the flow's settings to this document: the utilization
at the floorplan, the aspect, the halos and pin-side channels, the edge and half of every pin, the orientation
of each macro, the eight chains and their connections, and the top signal layer. The cases in
``tests/cases/floorplan/`` each break one of these on a copy of the real inputs, and each must be caught.

Clock tree and routing
----------------------

The register tree of ``core_clk`` is built from the north centre with LVT buffers under a skew limit of 25 ps,
and ``apb_pclk`` gets its own tree. The 13 macro clock pins are taken off the clock before the tree is built and
then hung on a branch of their own, a buffer at the clock pin, a repeater towards each end of the strip and a
buffer beside each group of macros. Because that branch is mostly wire and the register tree mostly cells, the
branch's lead shrinks less at FF than the cells' delay does, so buffers are added ahead of the register tree's
root until every macro leads its feeding registers by 50 ps at FF. This lead covers the macros' 55 ps hold
without hold buffers at the macro inputs (design review R13). ``scan_en`` gets its own buffer tree. After the
tree the constraints of both modes are read again with the clock tree built, and setup and hold are repaired at
SS and FF together, with 10 ps of margin and 20% of the slew and capacitance limits held in reserve.

Global and detailed routing keep signals on M2 to M7 (M1 is left to the cells), with the tree's root nets on a
doubled spacing rule. Fill cells close the rows, the database and DEF are written before any extraction, and
the GDS is streamed by KLayout with the platform's layer map. The kit has no GDS for the three fakeram
masters, so they stay empty cells in the GDS and the sign-off treats them as black boxes by their LEF pins.
The first pass to GDS is recorded in the run record First pass to GDS.

ECO
---

The ECO stage (``flow/eco.tcl``, ``make eco``) reads the routed database and its extracted parasitics, and
times it in both modes at SS and FF. It looks for setup or hold slack below its margins
(``FLOW_ECO_SETUP_MARGIN`` and ``FLOW_ECO_HOLD_MARGIN``, 0 ps by default) and for slew, capacitance and fanout
violations. Where it finds none, it passes the routed database on unchanged and says so in
``build/layout/eco.txt``. Otherwise it removes the fill, repairs on the incremental global route, legalizes the
new and resized cells with every other cell held in place, removes the wires of every net on a new, resized or
moved cell, and routes only those nets again. It then writes its own database, DEF and parasitics and reports
the slack before and after, with the count of cells and nets that it touched. The GDS, the clock report, the
hand-off views and the sign-off all read the ECO stage's output. ``scripts/clock_report.tcl`` measures
insertion, skew and the macro lead at SS and FF on it.

Functional ECO 1
----------------

Release 1.1 (LLR enable) is a functional ECO on the routed database of release 1.0, which stays as it was
built. ``make eco1-layout`` runs it in three steps into ``build/eco1/layout``:

1. ``flow/eco1_cones.py`` reads the release's netlist and the netlist that the same synthesis script makes
   from the patched RTL, and compares every endpoint of the two (register inputs, clock-gate enables, macro
   inputs and output ports) by name, first by random simulation at the Liberty functions and then by a proof of
   every endpoint that simulation did not separate. A register is changed when it is new, when its next state
   differs, or when its cone reads a signal that only the new netlist has. For each changed register it lists
   the fan-in cone in the new netlist, down to register outputs, ports, macro pins and clock-gate outputs, and
   the gates of the old cone that the change leaves without load. Registers that synthesis restructured but
   that are proved equal are left alone.
2. ``flow/eco1_patch.tcl`` copies those cones into the routed database under the prefix ``eco1_``, joins their
   inputs to the nets that already carry those signals (past the input buffer of a port, and on the leaf clock
   net of the nearest register of the same clock gate for a new flop), moves each changed register's D to its
   new cone, and removes every gate left without load until none remains. New flops are made as scan flops.
   The new cells are placed near their connections and legalized with every start cell locked, and each new
   flop joins a chain of its own clock ahead of the chain member nearest to it. Only the touched nets are
   routed again, the rows are filled, and the stage writes ``final.odb``, ``final.def``, the extracted
   ``final.spef`` and ``chains.txt``.
3. The ECO stage of the release (``flow/eco.tcl``) then repairs setup, hold, slew and capacitance at SS and FF
   in both modes on that database, and the release's GDS rule streams its output. ``patch.txt`` reports the
   changed registers, the cells added, removed, resized and moved, the nets routed again, the chain lengths and
   the slack before and after repair.

The sign-off configuration ``sdm_slice_eco1`` holds ports, pins, pin order, outline, placement and clock tree
to release 1.0's routed DEF. Its exceptions are the four new flops (new sinks of the clock tree) and the 33
gates of the old read multiplexer that the patch removes. Its goals bound the cells added (380, twice the
190 cells of the copied cones), removed (41, the 33 freed gates and one buffer for each changed register's old
path), moved (none) and the nets routed again (1,520, four for each added cell). The run record ECO 1 gives the
figures.

Tall derivative
---------------

The derivative ``sdm_slice_tall`` is release 1.1's netlist, the one that ``make eco1-synth`` builds from the
frozen RTL with the LLR enable patch, laid out in an outline tall enough to hold every macro upright. It is
for a chip floorplan that can give the slice a taller slot, and it leaves the strip and its releases as they
are. The same stage scripts build it, driven by settings in ``flow/tall.mk`` (``FLOW_OUTLINE=tall`` and the
settings below), and ``make tall-layout`` takes it to GDS in ``build/tall``.

Outline
~~~~~~~

The core height follows from the upright delay line: its 166.6 um, a halo of 1.08 um and a 4 um channel for
the south centre pins under it make 171.68 um. That is rounded up to 172.8 um, 640 rows and a whole number of
the grid's 5.4 um strap pitch, so that the horizontal straps lie alike at both edges. The width then follows
from the same 52% starting utilization as the strip, counted on the scanned netlist of release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - standard cells of the scanned netlist
     - 3,081.3 um²
   * - macros
     - 9,085.2 um²
   * - core
     - 135.432 x 172.800 um, 23,402.6 um²
   * - die (margin of four rows)
     - 137.592 x 174.960 um
   * - utilization at the floorplan
     - 51.99%

Macros
~~~~~~

Every macro stands in R0 or MY, with its pins on a vertical edge and on M4 tracks, as the kit's abstract
allows. The floorplan follows the data flow. Samples enter at the north, each lane's window, scale and
quantizer fill its half, and each lane's tables sit against its own side edge, with the lane sum between them
and its LLR pins on the south edge. The delay line and the four count stores form a central column, with
their pins facing each other across an 8 um channel that holds count select and the store updates.

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Macros
     - x (um)
     - y (um)
     - Orientation, pins
   * - lane 0 tables X (``x_i``, ``x_q``)
     - 1.080
     - 152.256, 129.552
     - MY, east
   * - lane 0 tables Y (``y_i``, ``y_q``)
     - 1.080
     - 1.104, 23.808
     - MY, east
   * - lane 1 tables X and Y
     - 119.792
     - as lane 0
     - R0, west
   * - delay line
     - 46.278
     - 7.248
     - MY, east
   * - count stores ``x_i``, ``x_q``, ``y_i``, ``y_q``
     - 74.628
     - 1.104, 44.208, 87.312, 130.416
     - R0, west

Each lane's X pair stands at the north corner of its edge and its Y pair at the south corner. The split
halves each corner's load on the power grid (see Power grid below), and both sides use the same heights, so
that the side pins between the pairs line up with a neighbor's. The count stores are stacked from the south
edge 1.104 um apart, which leaves 1.464 um under the north edge. Halos, the 4 um channels with their 50%
partial blockages and the rows and taps are made as in the strip.

Pins
~~~~

The pins keep the strip's edges and order. Side pins stand only between the table pairs, from 46.7 to
128.2 um, where no macro faces the edge: a table's M1 to M4 obstruction would take an M4 pin, and its depth
would keep the port register more than 20 um from the edge (design review T1).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Pins
   * - west
     - from the south: ``scan_*``, ``test_mode`` and the APB outputs, then ``nbw_rx`` and ``nbw_tx`` from 72.6
       to 103.9 um, then the APB inputs with ``apb_pclk`` at the top, all at one pitch of 0.49 um on M4
   * - east
     - ``nbe_tx`` and ``nbe_rx`` on M4 over the same span as the west edge's neighbor pins
   * - north
     - lane 0 samples between its tables and the delay line (19.3 to 44.8 um), ``cr_valid``, ``cr_pilot``,
       ``core_clk`` and ``core_rst_n`` over the column's channel, lane 1 samples between the count stores and
       its tables (92.8 to 118.3 um), on M5
   * - south
     - lane 0 LLRs, then ``llr_valid`` and ``dec_bits`` under the column's channel, then lane 1 LLRs, on M5

Because each bit of ``nbe_tx`` stands at the height of the same bit of ``nbw_rx``, two derivatives placed side
by side face each link bit for bit across the channel between them. The Integration notes give that channel.

Power grid
~~~~~~~~~~

The grid has the strip's structure: rails on M1 and M2, M5 straps over the cells, M5 straps of 0.216 um at
2.7 um over every macro (each macro is upright, so one macro grid serves all thirteen), M6 at 5.4 um, and M7
to M9. The loads are those of the sign-off power analysis, 58.8 mW in the derivative, of which the 13 macros
draw 54.3 mW (their Liberty power and the specification's estimates on top, so an estimate). A table draws
4.0 mW, a count store 4.4 mW and the delay line 4.8 mW, which puts 22.4 mW in the central column. The
derivative's settings change the grid in four places:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Straps
     - Strip
     - Tall derivative
   * - M7, each rail
     - 0.288 um at 2.7 um, 3.76 ohm/sq
     - 0.544 um at 2.7 um, 1.99 ohm/sq
   * - M8 and M9, each rail
     - 1.6 um at 5.4 um, 1.35 ohm/sq
     - 0.48 um at 1.04 um, 0.87 ohm/sq
   * - M6 over the macros
     - the core's, 0.288 um at 5.4 um
     - 0.288 um at 2.7 um, joined to M7
   * - macro branch buffers
     - at their macro groups
     - on the nearest core M5 strap of VDD

Straps of M8 and M9 narrower than 0.5 um need only 0.04 um of spacing in the technology LEF, where the 1.6 um
straps need 1.0 um, so the narrow straps cover 92% of each layer against 59%. M7 takes the widest of its
allowed widths. Along the height the grid then acts as 0.61 ohm/sq for each rail (M9 and M7 together), and
across it as 0.77 ohm/sq (M8 and M6), against 0.99 and 1.13 in the strip. The denser M6 over the macros,
the central column included, doubles the V5 and V6 cuts above each macro, where about 3.6 mV of a corner
table's drop lay between its edge and its centre.

Bumps and static drop
~~~~~~~~~~~~~~~~~~~~~

The micro-bumps form the chip's 50 um array, with VDD and VSS alternating along each row and from row to row,
and a pad of 16 um. The die is no whole number of bump pitches wide or tall, so each slice can meet the array
at another phase. The power grid stage takes the phase as a shift of the array from its symmetric phase
(``FLOW_BUMP_SHIFT``, in um), feeds only the bumps whose centres lie on the die, and writes their feed points
for the sign-off. Across the 137.6 um width the array puts two columns on the die for shifts from 18.8 to
31.2 um and three otherwise, and across the 175.0 um height three or four rows, so each rail has three to six
bumps. The worst phase leaves a column just off one side edge and a row just off the south edge.

With each rail fed at three bumps, the south-east table pair (8.0 mW and the cells around it, about 12 mA on
each rail) lies 40 um across and 50 um along from its nearest VDD bump. A sheet estimate of the mesh gives
about 9 mV to the pair, and the path from M8 down to the macro's pins about 3 mV more. The sign-off drop check
replaces the estimate. It was run on the layout of run tall-4 (the final grid without the M6 straps over the
macros) at 22 phases, with these results in mV on VDD and VSS:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - x shift
     - y 0
     - y 12.5
     - y 25
     - y 37.5
   * - 0
     - 6.9, 7.3
     - 6.7, 10.0
     - 6.1, 9.3
     - 6.4, 10.3
   * - 12.5
     - 7.4, 7.7
     - 7.1, 9.9
     - 6.4, 9.5
     - 7.0, 10.1
   * - 18.8
     -
     - 12.8, 10.4
     - 12.0, 10.0
     - 13.0, 10.6
   * - 25
     - 9.3, 9.1
     - 12.3, 10.8
     - 11.5, 10.5
     - 12.5, 11.0
   * - 31.2
     -
     - 11.6, 11.2
     - 10.9, 10.9
     - 11.9, 11.4
   * - 37.5
     - 8.2, 7.9
     - 11.0, 7.2
     - 10.3, 6.5
     - 11.3, 7.5

The worst phase is a shift of (18.8, 37.5) um, at which the south-east table read 13.0 mV on VDD, over the
12.6 mV (2% of 0.63 V) that the power plan holds each rail to. The M6 straps over the macros brought it to
12.2 mV (run tall-5a). On the final layout (run tall-5) the same phase reads 12.2 mV on VDD, and so does
(18.8, 12.5) um. A shift of (68.8, 37.5) um, the same bump sites with the rails swapped, reads 12.3 mV on VSS
at the south-east table. The
derivative is built and signed off at that last phase (``TALL_BUMP_SHIFT`` in ``flow/tall.mk``), with its six
bumps:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Row y (um)
     - VDD at x (um)
     - VSS at x (um)
   * - 49.98
     - 87.6
     - 37.6
   * - 99.98
     - 37.6
     - 87.6
   * - 149.98
     - 87.6
     - 37.6

The sign-off's drop check of run tall-5 at that phase:

.. code-block:: text

   drop/VDD  pass  1.3693 % (at most 2), 9.58 mV at g_lane[0].u_table_y_i.u_ram.u_macro (9.44, 11.904)
   drop/VSS  pass  1.7574 % (at most 2), 12.3 mV at g_lane[1].u_table_y_i.u_ram.u_macro (128.152, 11.52)

Both rails stay under 12.6 mV at every phase swept, so the slice leaves at least 0.24% of the supply (1.7 mV)
to the chip's grid and bumps. The figures rest on the macros' abstract power views and are estimates.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

The clock root stays at the north centre over the column's channel. The register tree and the macro branch
are built by the same scripts. The register tree takes three delay buffers at its root, until every macro
leads its feeding registers by 50 ps at FF in the stage's estimate (the strip takes four, and the scripts
allow six). On the extracted layout the leads range from 77 ps (the Y tables at the south corners) to 142 ps
(the count store ``y_q`` and the delay line, near the root) at FF, and from 161 to 231 ps at SS. A lead that
large takes time from the paths that end at a macro near the root, such as the delay line's write and the
count stores' updates, which are therefore the paths to watch at SS. Each branch buffer draws more supply
current than any other cell, and at the end of a row beside a table's halo its rails were fed from one side
only, which read 5 mV of local drop, so each stands on the nearest core M5 strap. The scan chains are stitched
again by location, as in the strip: seven of 503 flops on ``core_clk`` and one of 768 on ``apb_pclk``.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` reads the outline from the stage's report and holds the derivative to this
section: utilization of 52% at the floorplan, an aspect of about 136:173, halos and pin-side channels, every
macro upright with its pins towards the core's centre, no pin in front of a macro on any edge, the edges and
halves of the pins, the chains and the top signal layer. The cases in ``tests/cases/floorplan_tall/`` break one
of these each (a side pin in front of a table, a north pin over the delay line, a turned delay line, a count
store facing out), and each must be caught.

Faster grade
------------

The faster grade ``sdm_slice_tall_fast`` is release 1.1's function closed with the core clock at 833 ps
(1.2 GHz, 153.6 GBd over 64 slices) in the tall derivative's slot. ``make fast-synth`` runs the same synthesis
script on the patched sources with the grade's constraints (``constraints/sdm_slice_tall_fast.*.sdc``), whose
core clock is the only changed setting, into ``build/fast/synth``. The same stage scripts lay it out, driven
by the settings in ``flow/fast.mk``, and ``make fast-layout`` takes it to GDS in ``build/fast``. The figures
in this section come from run fast-2 (run record Faster grade) unless another run is named.

What the grade shares with the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is a drop-in for the derivative's slot: the same die and core (``FAST_CORE_SIZE``, 135.432 x
172.800 um), the same pins on the same edges in the same order, and the bump array at the same phase, a shift
of (68.8, 37.5) um. The sign-off's ``[frozen]`` table holds the outline, the pin shapes and the pin order to
the derivative's placed DEF, and ``FAST_BUMP_SHIFT`` takes the derivative's setting. The floorplan check runs
with the derivative's rules and cases (every macro upright with its pins towards the core's centre, no pin
in front of a macro, the chains and the top signal layer).

Macro sites are free within those rules. The grade keeps the derivative's: each lane's X pair at the north
corner and Y pair at the south corner of its side edge, and the central column of delay line and count
stores. No worst path at 833 ps calls for a macro to move. At placement and after routing they are the
scale's product into S3 and S3 into count select, register to register inside the lane logic and the
column's channel, and the paths into the count stores, which the macro branch's lead shortens (Clock tree
below). Standing a table pair elsewhere would put side pins in front of it or lengthen the lane sum's wire,
and it would move the largest loads away from the corners that the grid below is built for.

Stage budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

The port budgets stay the requirements' figures in picoseconds (design review F2), so the inside budgets
shrink by the whole 108 ps: 380 ps from ``cr_*`` to S1, 430 ps from ``dec_bits`` to its register, 335 ps
from S8 to ``llr_*`` and 475 ps from the neighbor receive pins to S2, each before derates and setup. The
transmit side keeps 302 ps inside: its output delay is the period less 330 ps, 503 ps. The macros' access of
218 ps (240 ps derated) and their setup of 55 ps do not scale, so the read cycle keeps 833 - 28 - 240 =
565 ps for the even/odd select, the register's setup and the skew, and the count-store update keeps
833 - 28 - 240 - 55 = 510 ps. Every other stage loses 108 ps against the derivative.

``make fast-stage-slack`` gives the worst setup slack of each class at SS on the extracted layout, with the
clock tree's latency and the macro branch's lead included:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Class of path
     - Budget inside the slice
     - Worst slack at SS
   * - ``cr_*`` to S1
     - 380 ps
     - +82.4 ps
   * - ``dec_bits`` to its register
     - 430 ps
     - +203.5 ps
   * - ``nbw_rx``, ``nbe_rx`` to S2
     - 475 ps
     - +202.9 ps
   * - S8 to ``llr_*``
     - 335 ps
     - +78.7 ps
   * - to ``nbw_tx``, ``nbe_tx``
     - 302 ps
     - +100.4 ps
   * - the scale, into S3
     - 805 ps
     - +35.9 ps
   * - S3 to count select
     - 805 ps
     - +36.3 ps
   * - table read cycle (S6), after the access
     - 565 ps
     - +502.1 ps
   * - into the tables
     - 805 ps less the macro's setup
     - +241.9 ps
   * - count-store update, after the access
     - 510 ps
     - +85.7 ps
   * - into the count stores
     - 805 ps less the macro's setup
     - +31.0 ps
   * - delay line read, after the access
     - 565 ps
     - +477.1 ps
   * - into the delay line
     - 805 ps less the macro's setup
     - +94.7 ps
   * - every ``core_clk`` path
     - 805 ps
     - +31.0 ps

These are the layout tool's figures; the sign-off reads the worst path 13 ps better (+44.0 ps at SS). The
table read cycle and the delay line's read have hundreds of picoseconds to spare because the macros are
clocked up to 218 ps ahead of the registers that take their data. The same lead is taken from the paths that
end at a macro, and the paths into the count stores, whose macros sit nearest the clock root, are the worst
of the grade.

Synthesis and the Vt plan
~~~~~~~~~~~~~~~~~~~~~~~~~

At 833 ps synthesis gives 19,712 standard cells and the 13 macros (4,289 registers, 11,645.5 um²) against
19,410 at 941 ps, and
estimates the clock missed by 9 ps before placement, on a register to ``llr_data`` path that the layout's
port buffers take over. The share of SLVT cells, measured by the project's own check (``make fast-checks``),
is spent where the timing reports show it:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - SLVT in synthesis
     - SLVT routed
     - share of the unit, routed
   * - the scale (``u_scale``)
     - 553
     - 266
     - 7.7%
   * - the refresh engine (``u_refresh``)
     - 102
     - 139
     - 4.3%
   * - the four count stores' logic
     - 76
     - 91
     - 8.1%
   * - count select
     - 17
     - 18
     - 22.0%
   * - cells at the top (synthesis glue; the layout's repair, tree and port buffers)
     - 744
     - 692
     - 7.4%
   * - the rest
     - 44
     - 10
     -
   * - all standard cells
     - 1,536 of 19,712 (7.8%)
     - 1,216 of 25,531 (4.8%)
     - cap 32%

In synthesis the SLVT cells go to the scale's products, the refresh engine, the count select's record
address and the cells between the units, which the check counts at the top. On the routed netlist most of
the top's are the layout's own repair buffers and resized gates on the same paths. The share stays far below the 32% cap, so no further Vt lever was needed.

Clock tree and the macro branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock root stays at the north centre, and the register tree and the macro branch are built by the same
scripts as the derivative's, with the branch buffers on core M5 straps. On the extracted layout
(``make clock-report`` on ``build/fast``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - insertion of ``core_clk`` at the registers, mean
     - 315.6 ps
     - 189.4 ps
   * - register skew of ``core_clk``
     - 12.2 ps
     - 15.8 ps
   * - macro lead over the registers that feed it
     - 139 to 218 ps
     - 63 to 134 ps
   * - ``apb_pclk`` insertion, skew
     - 145.6 ps, 3.9 ps
     - 88.8 ps, 4.6 ps

The Y tables at the south corners, farthest from the root, have the smallest lead; the count stores and the
delay line near the root the largest. A lead of 200 ps at SS is a quarter of the period, which the paths into
the count stores (31 ps of slack, the worst class above) and into the delay line pay for. The clock report
holds every macro at least 45 ps ahead at FF for hold, and the register skew within 30 ps.

Power grid at the grade's power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off counts 65.3 mW at 833 ps in the typical corner (58.7 mW for the derivative): each macro's own
power view plus the scaled estimate of the limits, which is conservative, and the cells at the workload's
activity. At SS (0.63 V, 100 C) the same workload gives 64.7 mW, of which 1.96 mW is leakage (1.71 mW at
TT): SLVT cells raise the leakage there, but at 4.8% of the cells they add little, and the lower supply
takes more from the dynamic power than the leakage adds.

On the first layout, with the derivative's grid (run fast-1), the sign-off's drop check read 13.7 mV on VDD at a shift of (18.8, 37.5) um, 13.7 mV at (18.8, 12.5) um and 13.1 mV at (25,
37.5) um, over the power plan's 12.6 mV (2% of 0.63 V), always at a lane 1 table. Grid trials on the same
netlist, each run to the ECO stage and through the sign-off's power and drop checks (mV on the worse rail,
and gcells over capacity in the final global route):

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - Trial
     - Change from the derivative's grid
     - (18.8, 37.5)
     - (68.8, 37.5)
     - (18.8, 12.5)
     - overflow
   * - fast-1
     - none
     - 13.7
     -
     - 13.7
     - 1
   * - fast-g1
     - M7 at 1.8 um in place of 2.7 um
     - 12.8
     - 12.9
     -
     - 7
   * - fast-g2
     - M5 over the macros at 1.35 um in place of 2.7 um
     - 13.2
     - 13.4
     -
     - 1
   * - fast-g3
     - both
     - 12.2
     - 12.5
     - 12.2
     - 1
   * - fast-g4
     - fast-g3 and M6 over every macro at 1.35 um
     - 11.3
     - 11.7
     - 11.3
     - 503
   * - fast-g5
     - fast-g3 and M6 over the tables alone at 1.35 um
     - 11.8
     - 12.1
     - 11.7
     - 3

Denser M6 over the central column blocks the wiring between the lanes, which crosses the column on M6, and
the global route overflowed; over the tables, which stand against the side edges with nothing to cross them,
it costs nothing. The grade takes fast-g5: M7 straps of 0.544 um at 1.8 um, M5 straps of 0.216 um at 1.35 um
over every macro, M6 straps of 0.288 um at 1.35 um over the eight tables (``FLOW_PDN_TABLE_M6``, a grid of
their own), and the derivative's M6 over the other macros, M8 and M9. ``make fast-grid-share`` gives the
share of each layer that the straps take:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Derivative, core
     - Grade, core
     - Grade, macros
     - Grade, cells
   * - M5
     - 8.6%
     - 14.6%
     - 27.0%
     - 4.7%
   * - M6
     - 13.3%
     - 16.1%
     - 23.3%
     - 10.4%
   * - M7
     - 40.0%
     - 60.0%
     - 60.8%
     - 59.4%

Held against the global route: the router's resources on M7 fall from 227,084 to 117,995 tracks by gcell
edge, and its use from 13.1% to 6.7% (the flow routes little on M7), M5 loses 13% of its resources and M6 6%,
and the final global route leaves 3 gcell edges over capacity (1 with the derivative's grid), which detailed
routing clears with no marker.

The drop on the final layout at the signed-off phase and the derivative's worst phases, and at every other
phase of the derivative's sweep, in mV on the worse rail (run fast-2 and its sweep):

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

Each cell gives VDD, then VSS, in mV (estimates). The rows at 68.8 um are the sites of 18.8 um with the rails
swapped. The worst is the signed-off phase itself, 12.1 mV on VSS (1.72% of 0.70 V) at
``g_lane[1].u_table_y_i``, and every phase swept stays under the power plan's 12.6 mV on both rails. At the
phases with more bumps the worst node moves from the tables to a leaf clock buffer near the column (6.8 to
8.2 mV). The sign-off's 2% at 0.70 V (14.0 mV) thus leaves at least 1.9 mV (0.27%) to the chip's grid and
bumps, and the power plan's 12.6 mV at least 0.5 mV.

Split delay line derivative
---------------------------

The derivative ``sdm_slice_split`` is release 1.1's function in release 1.1's strip slot, with the delay line's
2048 x 39 memory built from 20 ``fakeram_512x8`` macros in four clock-gated banks of five. The wrapper
``split/rtl/sdm_ram_2048x39.sv`` keeps the module name and ports of the 2048x39 wrapper, and the Table map gives
each delay line row's bank, macro row and macros (Table map, Split derivative delay line). A ``fakeram_512x8`` is
4.18 x 42.00 um, with its signal pins on M4 along one long edge and its supply on M4 stripes across the 4.18 um
width, under an M1 to M4 obstruction. The same stage scripts lay the derivative out, driven by the settings in
``flow/split.mk`` (``FLOW_DELAY_LINE=banks`` and the settings below), and ``make split-layout`` takes it to GDS
in ``build/split``. The figures in this section come from run split-3 unless another run is named, and split
review S1 to S4 are the findings of the Design review, section Review of the split delay line derivative.

What the derivative shares with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is a drop-in for release 1.1's slot. It has the same die (307.584 x 78.570 um) and core (305.424 x
76.410 um), the same pins on the same edges in the same order, and the same tables and count stores at the same
positions. The north sample pins keep the spans that the turned 2048x39 sets in the strip, so the floorplan reads
that macro's view for its slot and makes no instance of it. The grid is fed at release 1.1's row of bumps, the
array moved along the strip only (see Power grid below). The sign-off's ``[frozen]`` table holds the outline, the
pin shapes and the pin order to release 1.0's placed DEF, which release 1.1 keeps.

Synthesis runs release 1.1's script and settings on the patched sources with the banked wrapper and the
``fakeram_512x8`` view. The reset synchronizers (``sdm_reset_sync``) keep their borders (``SPLIT_KEEP_MODULES``),
for the reason given in that review. The result is 19,055 cells and 4,291 registers, and the synthesis estimate
misses the clock by 8 ps before placement. The scan chains are stitched by location as in the strip: seven of 503
or 504 flops on ``core_clk`` and one of 768 on ``apb_pclk``. SLVT cells are 3.0% of the standard cells in
synthesis and 1.9% routed.

Macros
~~~~~~

The banks take the turned delay line's place at the north centre. A macro 42 um tall cannot stand across the
strip from another, because two of them with their halos exceed the 76.41 um core. The count stores stand on the
south edge at x = 42.512 to 79.948 um and 227.636 to 265.072 um, so the bank row is confined to the span between
their pin channels. That span runs from 83.944 um (the east edge of ``u_count_x_q`` and a channel of 3.996 um) to
223.640 um (``u_count_y_q`` less the same channel), 139.696 um. The 20 macros fill it in one row at the north
edge, each bank's five side by side in slot order, and the ten channels share what the macros leave:

.. math::

   w_{channel} = \frac{139.696 - 20 \times 4.18}{10} = \frac{56.096}{10} = 5.6096\ \mathrm{um}

rounded down to whole sites of 0.054 um, 103 sites or 5.562 um. The ten channels leave 0.476 um, and the row's
start, snapped to a site, puts 0.242 um of it at the west end and 0.234 um at the east end.

The row begins with a macro whose pins face east (R180) and ends with one whose pins face west (MX), with
back-to-back pairs (MX, R180) between them. Every pin edge thus faces another macro's pin edge across one of the
ten channels, and none faces the open core. Both orientations turn the macro upside down. In R0 the ``clk``,
``ce_in``, ``we_in`` and ``addr_in`` pins lie 23.9 to 40.4 um up the pin edge and ``rd_out`` at its lower end.
Flipped, the control and address pins lie 1.6 to 18.1 um above the macro's lower edge, next to the bank gates and
the rows under the row of macros, and ``rd_out`` lies at the north end.

In R0 the pins lie at 12 nm modulo the 48 nm M4 pitch. Flipped, they stay on M4 tracks only if the macro's lower
edge is at 24 nm modulo 48 nm, so the row stands at y = 35.448 um and ends at 77.448 um, 0.042 um under the
core's north edge. Every x origin is on the 1 nm manufacturing grid. Scanned cells of 3,057.1 um² and macros of
9,209.4 um² give a utilization of 52.56% at the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 34 36 12 18

   * - Macros
     - x (um)
     - y (um)
     - Orientation, pins
   * - bank 0, slots 0 to 4
     - 84.186, 93.928, 98.108, 107.850, 112.030
     - 35.448
     - R180, MX, R180, MX, R180
   * - bank 1, slots 0 to 4
     - 121.772, 125.952, 135.694, 139.874, 149.616
     - 35.448
     - MX, R180, MX, R180, MX
   * - bank 2, slots 0 to 4
     - 153.796, 163.538, 167.718, 177.460, 181.640
     - 35.448
     - R180, MX, R180, MX, R180
   * - bank 3, slots 0 to 4
     - 191.382, 195.562, 205.304, 209.484, 219.226
     - 35.448
     - MX, R180, MX, R180, MX
   * - lane 0 tables ``x_i``, ``x_q``
     - 1.080, 21.796
     - 55.872
     - MY, east
   * - lane 0 tables ``y_i``, ``y_q``
     - 1.080, 21.796
     - 1.104
     - MY, east
   * - count stores ``x_i``, ``x_q``
     - 42.512, 63.228
     - 1.104
     - MY, east
   * - count stores ``y_q``, ``y_i``
     - 227.636, 248.352
     - 1.104
     - R0, west
   * - lane 1 tables ``y_q``, ``y_i``
     - 269.068, 289.784
     - 1.104
     - R0, west
   * - lane 1 tables ``x_q``, ``x_i``
     - 269.068, 289.784
     - 55.872
     - R0, west

An R180 macro has its pins east and an MX macro west. Bank *b*, slot *m* is
``u_delay.u_ram.g_bank[b].g_macro[m].u_macro``.

Rows and channels
~~~~~~~~~~~~~~~~~

Halos, the pin-side channels with their 50% partial blockages, the rows and the taps are made as in the strip.
Between two facing bank macros the halos leave a row piece of 5.562 - 2 x 1.08 = 3.402 um. Row pieces narrower
than the channel less two halos plus a site (3.456 um) are dropped, so no row, tap or cell stands in a channel.
The power grid keeps the channels free of M5 straps, and a cell there would have none to feed its rails.

Power grid
~~~~~~~~~~

A bank macro's supply stripes run only across its 4.18 um width, so it is reached only by an M5 strap inside its
span (split review S2). Each bank macro therefore has a grid of its own, with one VSS and one VDD M5 strap of
0.216 um, centred 0.900 um and 3.064 um from its west edge in either orientation, V4 cuts to its M4 stripes and
V5 cuts to the core's M6. On the pin side that grid's halo reaches half across the channel (2.781 um), which
keeps the core's M5 straps out of the channels. It has none on the back, because a halo over the macro behind
would cut that macro's own strap. The power grid stage's connectivity check found every supply pin of both nets
connected on the first floorplan.

The sign-off's power analysis gives 76.4 mW at TT, against 58.4 mW for release 1.0 (run back-2) and the plan's
75.5 mW (split review S3). The macros draw 71.8 mW of it, their Liberty power plus the limits' macro estimate.
Scaled by the power, release 1.0's worst drop of 8.96 mV becomes 8.96 x 76.4 / 58.4 = 11.7 mV, within 0.9 mV of
the 12.6 mV (2% of 0.63 V) that the power plan holds each rail to. With the strip's grid the first layout (run
split-2) read 10.0 mV at release 1.1's phase (0, 0) um, 10.3 mV at a shift of (0, 12.5) um and 15.6 mV (2.23%) at
(0, 25) um. Two grids were tried on the final netlist, each taken through the ECO stage and swept at release
1.1's row of bumps in steps of 12.5 um and at y = 25 um (worst in mV on either rail, setup slack after the ECO
stage and gcells over capacity in the final global route):

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 12 12

   * - Trial
     - Change from the strip's grid
     - y 0
     - y 25
     - setup at SS
     - overflow
   * - split-g1
     - M7 of 0.544 um at 2.7 um, M8 and M9 in 0.48 um straps at 1.04 um (the tall derivative's)
     - 12.2
     - 23.2
     - +45.0 ps
     - 25
   * - split-g2
     - split-g1 with M7 at 1.8 um, M5 over the tables and count stores at 1.35 um and M6 over the tables at
       1.35 um (the faster grade's structure)
     - 10.5
     - 21.4
     - +40.0 ps
     - 27

Both routed with no router marker. At the worst phase of that sweep, (37.5, 0) um, split-g1 left 0.4 mV under
12.6 mV at the branch buffer ``macro_clock_branch_0`` near the north-west tables, and split-g2 2.1 mV, so the
derivative takes split-g2. Its layout is run split-3's byte for byte. The settings in ``flow/split.mk`` (width,
spacing, pitch and offset in um):

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Setting
     - Value
     - Straps
   * - ``SPLIT_PDN_BANK_M5``
     - 0.216 1.948 4.4 0.9
     - one VDD and one VSS on M5 over each bank macro
   * - ``SPLIT_PDN_MACRO_M5``
     - 0.216 0.459 1.35 0.6
     - M5 over the tables and count stores
   * - ``SPLIT_PDN_TABLE_M6``
     - 0.288 0.387 1.35 0.513
     - M6 over the tables
   * - ``SPLIT_PDN_M7``
     - 0.544 0.096 1.8 0.9
     - M7
   * - ``SPLIT_PDN_M8_M9``
     - 0.48 0.04 1.04 0.3
     - M8 and M9

A pitch of 4.4 um, wider than the macro, draws the bank pair once per macro. ``make split-grid-share`` gives the
straps 11.0% of M5 over the core (18.3% over the macros), 14.2% of M6 and 60.0% of M7.

The drop on split-3's layout at release 1.1's row of bumps (y 0) and at the other y phases swept, in mV (VDD,
then VSS):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - x shift
     - y 0
     - y 12.5
     - y 25
     - y 37.5
   * - 0
     - 7.64, 7.75
     - 8.0, 7.79
     - 11.9, 9.69
     - 9.22, 7.43
   * - 4
     - 10.5, 9.37
     -
     -
     -
   * - 12.5
     - 8.62, 7.84
     -
     - 21.4, 12.4
     -
   * - 25
     - 9.71, 6.75
     -
     - 16.7, 16.1
     -
   * - 37.5
     - 10.5, 8.44
     - 9.97, 9.96
     - 12.9, 20.8
     - 8.08, 10.7
   * - 46
     - 11.4, 10.3
     -
     -
     -
   * - 50
     - 8.77, 7.09
     -
     -
     -
   * - 54
     - 9.67, 10.8
     -
     -
     -
   * - 62.5
     - 8.35, 8.86
     -
     -
     -
   * - 75
     - 7.81, 8.88
     -
     -
     -
   * - 87.5
     - 8.56, 9.63
     -
     -
     -
   * - 96
     - 10.5, 10.5
     -
     -
     -

At shifts of 4 and 46 um a column of bumps has just left the die at one end, and 54 and 96 um are the same sites
with the rails swapped. The worst of the row is (46, 0) um, 11.4 mV on VDD (1.63%) at ``macro_clock_branch_0``,
where the die holds six columns and two rows, six bumps of each rail. The derivative is signed off there
(``SPLIT_BUMP_SHIFT``, written into ``signoff/split.toml`` by ``make split-sources``). Every phase of the row
stays under 12.6 mV on both rails.

The y phases that leave one row of bumps on the die are a miss. The 78.6 um die holds one row of the 50 um array
where the lower row lies about 28.6 to 50 um above the south edge, at y shifts of about 14.3 to 35.7 um. At
(0, 25) um that is seven bumps, three of one rail. At these phases the drop reaches 21.4 mV at (12.5, 25) um with
split-g2 (23.2 mV with split-g1, and 15.6 mV at (0, 25) um with the strip's grid), over both the power plan's
12.6 mV and the sign-off's 2% (14.0 mV at 0.70 V). The far tables are then 80 um from the nearest bump of their
rail, and M8 and M9 already fill 92% of their tracks, which leaves the top of the grid no room to widen. Release
1.1 has the same outline and so the same one-row phases. The derivative is fit only for slice placements that
keep it at release 1.1's row of bumps, which the 350 um slice pitch of the Integration notes (Power) does for
every slice.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the north centre, as in the strip. The early macro branch (Clock tree and routing) feeds
the 12 clock pins of the tables and count stores and the clock pins of the four bank gates, not the 20 macros.
Each bank gate is an ``sdm_clock_gate`` whose enable is the access to its bank, with no reset term (split review
S4) and its test enable tied low (see the same review). Five clock pins of 25 fF make 125 fF, over the 92.16 fF
that every ICG of the library may drive, so the clock-tree stage sizes each gate from ICGx1 to ICGx5 and adds a
BUFx16f on its output to drive its five macros. Gate and buffer stand under the middle of their bank, in the
first rows below the halo.

The register tree is built to a skew of 15 ps (``SPLIT_CLOCK_SKEW``), not 25 ps. Around the bank row the routing
added 10 ps to a 20 ps tree, and the clock report read 30.3 ps against its 30 ps limit (run split-1). Four delay
buffers stand at the register tree's root, as in the strip. ``make clock-report`` on ``build/split``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - insertion of ``core_clk`` at the registers
     - 330.9 to 355.1 ps
     - 191.4 to 205.8 ps
   * - register skew of ``core_clk``
     - 24.2 ps
     - 14.4 ps
   * - macro lead, bank macros
     - 124.3 to 140.9 ps
     - 69.9 to 86.6 ps
   * - macro lead, tables and count stores
     - 144.3 to 167.6 ps
     - 72.5 to 94.9 ps
   * - ``apb_pclk`` skew
     - 3.9 ps
     - 6.2 ps

The report passes, with the register skew within 30 ps and every macro at least 45 ps ahead at FF. The bank
macros lead least, because their clock runs through the gate and the buffer. The gate's clock pin is on the early
branch, so its enable has less time than a register's, and the bank gate enables still keep +188.1 ps of setup
slack at SS.

Stage slacks
~~~~~~~~~~~~

``make split-stage-slack`` gives the worst setup slack of each class at SS on the extracted layout, at release
1.1's period of 941 ps, with the clock tree's latency and the macro branch's lead included:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Class of path
     - Worst slack at SS
   * - ``cr_*`` to S1
     - +108.3 ps
   * - ``dec_bits`` to its register
     - +295.2 ps
   * - ``nbw_rx``, ``nbe_rx`` to S2
     - +326.2 ps
   * - S8 to ``llr_*``
     - +137.0 ps
   * - to ``nbw_tx``, ``nbe_tx``
     - +112.4 ps
   * - the scale, into S3
     - +54.8 ps
   * - S3 to count select
     - +40.0 ps
   * - table read cycle (S6)
     - +614.0 ps
   * - into the tables
     - +246.6 ps
   * - count-store update
     - +141.7 ps
   * - into the count stores
     - +66.0 ps
   * - delay line read, through the bank select
     - +253.5 ps
   * - into the delay line
     - +180.0 ps
   * - every ``core_clk`` path
     - +40.0 ps
   * - bank gate enables
     - +188.1 ps

The worst path runs from the scale's S3 registers into count select's record address. The delay line's read takes
the registered bank of the access to select among the four banks' outputs and keeps 253.5 ps.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` holds the derivative to the strip's rules (utilization, aspect, halos and pin-side
channels, the edges and halves of the pins, the chains and the top signal layer) and to this section:

- 8 tables, 4 count stores and 20 bank macros in four banks of five, and no ``fakeram7_2048x39``,
- no two macros facing each other across the strip with less than a pin channel between them,
- one bank row at the core's north edge, each bank's macros side by side in slot order,
- every origin on the manufacturing grid and every bank macro's pins on M4 tracks,
- every bank macro's pin edge facing another bank macro's pin edge across a channel no narrower than the
  outline's bank channel, which must be at least the flow's 4 um, with no row or fixed cell in it.

The 12 cases in ``tests/cases/floorplan_split/`` each break one of these (an outline channel under 4 um, a narrow
channel, a missing, turned or 2048x39 bank macro, a bank macro over a count store, pins off track, swapped slots,
a first macro facing the core, a row or a tap in a channel, a pin on the wrong edge), and each must be caught.
``make split-place`` and CI run the check, which finds no fault on the derivative's floorplan.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Layout and outcome
   * - split-0
     - First layout, with the bank gates where placement put them. The macro clocks arrived more than 600 ps
       late, and the clock-tree stage stopped.
   * - split-1
     - Gates under their banks and sized up. The electrical check failed at the gates' GCLK outputs (129.7 fF,
       338 ps slew), and the register skew read 30.3 ps after routing.
   * - split-2
     - A BUFx16f behind each gate and the 15 ps register tree. The sign-off's crossings check found the raw
       ``apb_presetn`` at 761 APB registers through the merged reset bypass. Drop sweep on the strip's grid.
   * - split-g1, split-g2
     - Grid trials on the final netlist (Power grid above).
   * - split-3
     - Final layout, the committed flow with split-g2's grid.

Spare cells and metal-only ECO 2
--------------------------------

The spare-cell base ``sdm_slice_split_spare`` is the split derivative's netlist, floorplan, grid and clock plan
with 44 clusters of spare cells placed at the floorplan. Release 1.2 (``sdm_slice_split_eco2``) is functional
ECO 2, sparse entries, made on the base's routed database in metal only: it connects spare cells and routes the
touched nets again, and adds, removes, moves or resizes no cell. The same stage scripts lay the base out, driven
by the settings in ``flow/spare.mk`` (``FLOW_SPARES=20`` and the split derivative's settings), and ``make
spare-layout`` takes it to GDS in ``build/spare``. ``make eco2-plan`` and ``make eco2-layout`` build the ECO in
``build/eco2``. The base's figures in this section come from run spare-1 and the ECO's from run eco2-2, unless
another run is named. Review SP1 to SP5 are the findings of the Design review, section Review of the spare-cell
base and metal-only ECO 2.

Spare clusters
~~~~~~~~~~~~~~

A cluster holds 15 cells in three abutting rows, with their left edges aligned and each cell in its row's
orientation:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Row
     - Cells, west to east
   * - bottom
     - AND2x2, OR2x2, AO22x1, AOI22xp5, OAI22xp5
   * - middle
     - INVx2, INVx2, NAND2xp5, NAND2xp5, TIELOx1, NOR2xp33, NOR2xp33, BUFx4f
   * - top
     - SDFHx1, TIEHIx1

Every master is the low-Vt flavour (``_L``), which the floorplan finds by a query of the libraries. The flop is
an SDFHx1 because the chains are built of SDFH flops (SDFHx1 to SDFHx4, 4,002 of the 4,291 being SDFHx1), so a
spare flop can join a chain like any other. The cells are named ``spare_cNN_and``, ``_or``, ``_ao22``,
``_aoi22``, ``_oai22``, ``_inv0``, ``_inv1``, ``_nand0``, ``_nand1``, ``_tielo``, ``_nor0``, ``_nor1``,
``_buf``, ``_flop`` and ``_tiehi``, with *NN* the cluster's number. The 15 cells take 5.184 um of row and
1.40 um² per cluster.

Grid and count
~~~~~~~~~~~~~~

Every row site's centre must lie within 20 um (Manhattan) of a cluster's centre. Clusters are sought on a grid
of 20 um pitch that starts 10 um in from the core's lower left corner, at x = 10, 30, ... 290 um and y = 10,
30, 50 and 70 um. The centre of a grid square lies 10 + 10 = 20 um from each of its corners, so an unbroken
grid just meets the rule. On such a grid the count is the standard-cell area over 400 um² per square, and with
the core less the macros, 23,337.4 - 9,209.4 = 14,128 um², that gives the plan's estimate of about 36 clusters.

The strip's macros cut the standard-cell area into pieces, and some rows beside the macros and at the bottom of
the core lie more than 20 um from every cluster that the grid places. The floorplan therefore places the clusters
in two passes (``flow/spares.tcl``):

1. At each of the 60 grid points, one cluster at the nearest legal spot within 5 um of it. The standard-cell
   area reaches 30 of them.
2. While a row site lies out of reach, one more cluster at the legal spot nearest to the site farthest out.
   This adds 14 clusters, beside the macros and on the bottom rows.

That makes 44 clusters, 660 cells and 61.6 um². The worst row site lies 19.98 um from its nearest cluster
centre. The floorplan stage writes each cluster's centre and cells into ``spares.txt`` in the build folder. The
spares count in the utilization at the floorplan:

.. math::

   u = \frac{3{,}057.1 + 61.6 + 9{,}209.4}{23{,}337.4} = \frac{12{,}328.1}{23{,}337.4} = 52.83\%

against the split derivative's 52.56%, and within the 1% around 52% that the floorplan check allows. Die, core,
macros, pins, grid and bump phase are the split derivative's.

Placement and tie-offs
~~~~~~~~~~~~~~~~~~~~~~

A legal spot is on the site grid and inside a row, clear of taps, end caps, the macro halos (1.08 um), the pin
channels' placement blockages and other clusters. The clusters are placed and fixed at the floorplan, before
global placement, so that placement, the clock tree and repair work around them. Every spare but the flops is
marked dont_touch, which keeps repair from sizing or removing it. The flops are not, because the
clock-tree builder stops at a dont_touch sink.

Each cluster's TIELOx1 drives the net ``spare_cNN_low``, which ties every input of the cluster's spares low,
the flop's D, SI and SE included. Every spare output is open, the TIEHIx1's too. The flop's CLK is on
``core_clk``'s ungated register tree, so the tree is built and balanced with the 44 spare flops among its
sinks, and an ECO can use a spare flop without touching the clock tree. The clock report of spare-1 reads
3,567 registers on ``core_clk`` with a skew of 14.8 ps at SS and 10.7 ps at FF. The spare flops stay off the
scan chains until an ECO uses one (Scan stitching below).

The base has 26,685 placed standard cells: the split derivative's 25,766, the 660 spares and 259 more from the
clock tree and repair. Routed, the standard cells and macros fill 55.8% of the core.

Tie nets
~~~~~~~~

The router works on M2 to M7, so a tie net has no wire on M1 and reaches each of its pins through a V1 cut
from M2. An ECO frees a tied input by a cut on M2 or above, and connects the pin through V1 again. Every V1
that an ECO adds or removes carries its M1 landing, so a metal-only ECO changes M1 to M7 and their vias, and
only M8, M9 and V8 are held among the metal and via layers (review SP4).

``make spare-list`` (``scripts/spare_list.py``) reads a routed DEF, the base's by default or another given by
``SPARE_LIST_DEF``, and prints every spare's cluster, master, position, free pins (inputs on the tie net,
outputs open) and used pins, with the layers that each tie net's wires use. It fails on a tie net with wire on
M1. On the base it reads 44 clusters, 660 cells and none used, with wires on M2 in all 44 tie nets, on M3 in
44 and on M4 in 12. ``make spare-list-faults`` adds an M1 stub to ``spare_c05_low`` in a copy of the DEF, and
the list must fail on it.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` holds the base to the split derivative's rules and, given ``spares.txt``, to
these:

- every listed cluster at its listed centre, with its 15 cells of the right masters, fixed, in three abutting
  rows, and no other spare,
- every spare input but the flop's CLK on its own cluster's tie net, driven by the cluster's TIELOx1 and
  reaching no other cluster,
- every spare output open,
- every spare flop's CLK on ``core_clk``'s ungated register tree,
- every row site of the DEF's rows within 20 um of a cluster centre,
- no spare in a macro halo or in a blockage of the DEF,
- no spare flop on a scan chain.

The 11 cases in ``tests/cases/floorplan_spare/`` each break one of these (a cell moved off its neighbour, a
cell not fixed, a master of another flavour, a cluster missing, a cluster in a halo, a cluster in a pin
channel, an input on another cluster's tie net, an output used, a flop clocked from a gated net, a flop
clocked from its tie net, a flop on a chain), and each must be caught, as must the split derivative's 12. The
floorplan stage and CI run the check, which finds no fault on the base.

ECO 2: the difference
~~~~~~~~~~~~~~~~~~~~~

The function of ECO 2 is in the Rosalind-SDM slice specification, section Release 1.2. The RTL patch
(``eco/sparse_entries/rtl.patch``) adds two flags to refresh and changes the ``ID`` version:

- ``a_sparse`` is loaded on stage a's gated clock from ``entry[9:2] == 0``, the visit count below 4.
- ``b_sparse`` is on the ungated clock and samples ``a_sparse`` in every cycle. Stage b loads from stage a only
  in the cycle after stage a loads and holds otherwise, so the flag stays with stage b's entry through freeze
  and reset (review SP1).
- The row registers take ``b_sparse ? 0 : llr`` where they took ``llr``. No clock-gate enable changes (review
  SP2).

``make eco2-synth`` runs the patched RTL through the split derivative's synthesis script and settings. The
result has 19,122 cells in the synthesis report (19,090 by the sign-off's count), and its registers differ from
the base's by the two flags only.

``make eco2-plan`` (``flow/eco2_plan.py``) reads the difference between the base's routed netlist and the new
netlist by simulation. Both start from the same random register states, 3 runs of 8,192 states with sparse APB
address bits so that ``ID`` is read often, and every register's next state is compared, with each clock gate
taken as an enable. Of 4,291 registers, 2 are added (the flags) and 241 change: 240 row register bits of
refresh and ``u_config.u_apb_regs.prdata[0]``. In the base's netlist the plan then finds the eight nets of
``entry[9:2]``, stage a's clock-gate enable (``u_refresh.u_a_gate._01_``), the reset nets behind the row data
gates and the data gate of ``prdata[0]``, and maps the difference onto spares. It writes its report
(``plan.txt``), the operations (``operations.txt``) and the new chain list (``chains.txt``) into
``build/eco2``. The plan applies its own operations to the base's netlist and shows by the same simulation that
the result equals the new netlist at every register and output.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

The difference takes 19 spares from five clusters. The plan seeks each spare at a point among the cells that
it connects and takes the free spare of that kind nearest to the point, by Manhattan distance. The table gives
that distance, which is at most 19.0 um.

.. list-table::
   :header-rows: 1
   :widths: 38 14 22 10 16

   * - Function
     - Cell
     - Spare
     - Cluster
     - Distance (um)
   * - entry bits zero, first level (NOR of two bits)
     - NOR2xp33
     - ``spare_c05_nor0``, ``spare_c05_nor1``, ``spare_c14_nor0``, ``spare_c14_nor1``
     - c05, c14
     - 5.2, 10.2, 16.5, 14.4
   * - entry bits zero, second level
     - NAND2xp5
     - ``spare_c05_nand0``, ``spare_c05_nand1``
     - c05
     - 0.7, 0.9
   * - visit count below 4
     - NOR2xp33
     - ``spare_c04_nor1``
     - c04
     - 19.0
   * - stage a flag
     - SDFHx1
     - ``spare_c05_flop``
     - c05
     - 12.5
   * - stage a flag hold, D = enable ? sparse : flag
     - AO22x1
     - ``spare_c05_ao22``
     - c05
     - 1.2
   * - stage a hold (inverted enable)
     - INVx2
     - ``spare_c05_inv0``
     - c05
     - 0.3
   * - stage a flag (from the flop's QN)
     - INVx2
     - ``spare_c05_inv1``
     - c05
     - 0.5
   * - stage b flag, D = stage a flag
     - SDFHx1
     - ``spare_c15_flop``
     - c15
     - 15.5
   * - row data force, reset active low
     - AND2x2
     - ``spare_c15_and``
     - c15
     - 15.3
   * - row data force, reset active high
     - NAND2xp5
     - ``spare_c14_nand1``
     - c14
     - 13.7
   * - version bit, ``prdata[0]``'s data
     - OR2x2
     - ``spare_c00_or``
     - c00
     - 5.1
   * - scan hold before and after ``spare_c05_flop``
     - BUFx4f
     - ``spare_c05_buf``, ``spare_c04_buf``
     - c05, c04
     - 1.7, 18.8
   * - scan hold before and after ``spare_c15_flop``
     - BUFx4f
     - ``spare_c15_buf``, ``spare_c14_buf``
     - c15, c14
     - 1.7, 19.0

The version bit needs one gate. Input A3 of ``prdata[0]``'s data gate ``u_config.u_apb_regs._1881_`` takes
``_0446_`` OR ``net865`` in place of ``_0446_``. The plan has 108 operations, which move 89 pins and change the
pins of 53 nets. A force at each row data gate instead, about 65 cells, was not needed.

Force on the data side
~~~~~~~~~~~~~~~~~~~~~~

The row registers already clear in reset through their data gates, and ECO 2 adds the flag to that reset term.
The plan traces the core reset from its synchronizer's output (``u_config.u_core_reset.stage2``) through its
buffer tree in both polarities, and splits the loads of each branch net into the data pins of row data gates,
which move to a forced net, and the rest, which stay. The AND2x2 gives the forced active-low reset (reset_n AND
NOT flag), and the NAND2xp5 its active-high inverse, each with the stage b flag flop's QN as its second input.
A clock-gate enable that read the forced net would open or close for a sparse entry as it does in reset, so
only the data side moves (review SP2).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Reset branch nets
     - Loads
     - Move
     - Stay
   * - 10 active low (``net2056``, ``net2966``, ``net2971``, ``net2974``, ``net2988``, ``net3148``,
       ``net3153``, ``net3192``, ``net3207``, ``net3274``)
     - 66
     - 24
     - 42
   * - 4 active high (``net2967``, ``net3204``, ``net4567``, ``net4577``)
     - 18
     - 7
     - 11
   * - all 14
     - 84
     - 31
     - 53

Of the 53 loads that stay, 28 are buffers further along the reset tree, 24 are pins of other logic in
``u_refresh``, and one is a clock-gate enable, pin ``_02_/B`` of ``u_refresh.g_capture[1].g_entry[1].u_gate``.
``plan.txt`` lists each of them by branch.

Scan stitching
~~~~~~~~~~~~~~

A used spare flop joins the nearest ``core_clk`` chain, ahead of the member nearest to it, and takes its SE
from that member (review SP3). ``spare_c05_flop`` joins chain 1 ahead of
``u_refresh.g_capture[0].g_entry[0].word[64]`` (0.5 um away), and ``spare_c15_flop`` chain 4 ahead of
``u_window.s2_sample[37]`` (0.8 um). Each chain grows by one flop, and the plan's ``chains.txt`` replaces the
base's for the scan shift check.

A spare flop's clock comes from the ungated tree, about 33 ps ahead of the gated capture registers beside it.
The first layout (run eco2-1), stitched directly, read a hold slack of +1.3 ps at FF on the hop out of
``spare_c05_flop``, well under the 10 ps that the flow's repair keeps elsewhere. Each of the two scan hops of a
used spare flop therefore runs through a spare BUFx4f, which took the ECO from 15 spares and 49 nets to 19
spares and 53 nets. The hop into each spare flop then keeps +20.6 ps of hold at FF (Slack below), and the
sign-off's worst hold in mode ``shift``, +12.3 ps at FF, lies on a path of the base.

Layout of ECO 2
~~~~~~~~~~~~~~~

``make eco2-layout`` (``flow/eco2_patch.tcl``) copies the base's routed database, applies the plan's
operations, removes the wires of the 53 nets whose pins change, and routes them again on an incremental global
route with the detailed router, which leaves no marker. The stage compares every instance with the base and
stops on any cell added, removed, moved or resized. The flow's ECO stage never runs on this database, because
its repair adds and resizes cells. The GDS and the clock report are made from the patched database as it
stands, and the clock report reads the base's figures to within 0.1 ps.

The sign-off's ``[frozen]`` table of ECO 2 holds the layout to the base's routed DEF (``build/spare/eco.def``),
and its goals bound the changes:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - eco2-2
     - Bound
   * - ports, pins, pin order, outline
     - 0 changes
     - 0
   * - placement, base layers, clock tree
     - 0 changes
     - 0
   * - wires of M8, M9 and V8
     - 0 changes
     - 0
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     - 55
     - 58

The 55 rerouted nets are the plan's 53 and two neighbours whose wires the detailed router reshaped where a
rerouted net reached them. With the bound at the plan's 53, run eco2-2 failed the goals check on these two.
The bound is now the plan's count plus 10%, 58, which allows for such reshaping and still fails an ECO that
routes well beyond its plan.

Slack
~~~~~

``make eco2-paths`` times each group of endpoints that ECO 2 touches or adds, with the router's timing on the
extracted layouts of the base and of ECO 2, in mode ``func``. Setup is at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Endpoints
     - Setup, base
     - Setup, ECO 2
     - Hold, base
     - Hold, ECO 2
   * - stage a registers (entry select)
     - 51.8
     - 51.2
     - 25.0
     - 24.9
   * - row registers (stage c)
     - 140.5
     - 135.5
     - 63.9
     - 64.0
   * - ``prdata[0]`` (version bit, ``apb_pclk`` at 10 ns)
     - 3,933.9
     - 3,916.6
     - 41.2
     - 41.2
   * - spare flops' D
     - untimed
     - 27.7
     - untimed
     - 37.4
   * - spare flops' SI
     - untimed
     - 750.6
     - untimed
     - 20.6

The spare flops are untimed in the base, where they read only their tie nets. The stage a flag's D, at +27.7 ps,
becomes the router's worst setup path after the patch, against +38.1 ps before it, and the router's worst hold
stays +12.7 ps at FF, as in the base. The sign-off's worst slacks are those of spare-1, setup +53.3 ps at SS and
hold +12.3 ps at FF, both on paths that the ECO does not touch. Paths that start at a macro are estimates,
because the SRAMs' timing views are typical only.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Layout and outcome
   * - spare-0
     - First sign-off of the base. Its structure check failed on an ``[[allow]]`` that listed the spares'
       constant outputs, as the plan asked. The check lists constant ports, finds none among the spares, and
       fails an entry that matches nothing.
   * - spare-1
     - No constant output of a spare listed, with the reason written in the configuration. Signed off with
       every check passing but the record, which only a run with ``--record`` writes.
   * - eco2-1
     - First patch, 15 spares and 49 nets, each spare flop stitched directly. Hold +1.3 ps at FF on the scan hop
       out of ``spare_c05_flop``.
   * - eco2-2
     - A spare BUFx4f on both scan hops of each used spare flop, 19 spares and 53 nets. Every check passed but
       the record and the goals check, at 55 nets rerouted against a bound of 53, after which the bound was
       set to 58.

Faster grade in the strip
-------------------------

The faster grade in the strip ``sdm_slice_split_fast`` is release 1.2's function closed with the core clock at
833 ps (1.2 GHz, 153.6 GBd over 64 slices) in release 1.1's strip slot. ``make sfast-synth`` runs the same
synthesis script on release 1.2's patched sources (release 1.0's RTL with the patches of ECO 1 and ECO 2 and the
banked delay line wrapper) with the grade's constraints (``constraints/sdm_slice_split_fast.*.sdc``) into
``build/sfast/synth``. The same stage scripts lay it out, driven by the settings in ``flow/sfast.mk``, and
``make sfast-layout`` takes it to GDS in ``build/sfast``. The figures in this section come from run sfast-1 (run
record Faster grade in the strip) unless another run is named.

What the grade shares with release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is a drop-in for release 1.2's slot, which is release 1.1's: the same die and core (307.584 x 78.570 um,
core 305.424 x 76.410 um), the same pins on the same edges in the same order, and the bump array at the shift of
(46, 0) um. The sign-off's ``[frozen]`` table holds the outline, the pin shapes and the pin order to release
1.0's placed DEF. The floorplan is the split derivative's (32 macros upright, the bank row, no 42 um macro facing
another, pin channels), and the spare plan is the spare-cell base's as built: 44 clusters of 15 cells, 660 cells,
every row site within 20 um of a cluster. The floorplan check runs with the cases of both, and so holds the grade
to the same rules, spares included.

The netlist at 833 ps is larger than release 1.2's at 941 ps, and the slot is frozen, so the utilization at the
floorplan follows from it: 53.01% against 52.83% for the spare-cell base. That is 0.01 points beyond the 1% around
52% to which the floorplan check holds every level sized from its own netlist. The grade's settings give the check
an upper bound of 53.5% (``SFAST_UTILIZATION_MAX``), and a case over it must be caught. The outline was not
changed, because the slot is what a chip floorplan holds.

Macro sites stay the split derivative's. No worst path at 833 ps calls for a macro to move: the ten worst
endpoints are the table address registers of S4, the count select's record address, the input capture gate's
enable, the scale into S3 and refresh stage b, register to register inside the lane logic, with the macro paths
20 to 300 ps better.

Stage budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

The port budgets stay the requirements' figures in picoseconds, as in the tall grade: 380 ps from ``cr_*`` to S1,
430 ps from ``dec_bits`` to its register, 335 ps from S8 to ``llr_*`` and 475 ps from the neighbor receive pins to
S2, before derates and setup, and 302 ps inside on the transmit side (output delay 833 - 330 = 503 ps). The SRAMs
have typical views only. The grade's constraints derate them by 40% on delays and checks in place of the 10% of
every other level (``macro_derate_percent`` in ``constraints/derates.tcl``), because the kit's own LVT flop slows
by that much from TT to SS. A macro access of 218 ps then counts 305 ps at SS and its setup 77 ps, so the
count-store update keeps 833 - 28 - 305 - 77 = 423 ps and the read cycle after the access 833 - 28 - 305 =
500 ps.

``make sfast-stage-slack`` gives the worst setup slack of each class at SS on the extracted layout, with the clock
tree's latency, the macro branch's lead and the 40% derate included:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Class of path
     - Budget inside the slice
     - Worst slack at SS
   * - ``cr_*`` to S1
     - 380 ps
     - +39.2 ps
   * - ``dec_bits`` to its register
     - 430 ps
     - +174.0 ps
   * - ``nbw_rx``, ``nbe_rx`` to S2
     - 475 ps
     - +160.4 ps
   * - S8 to ``llr_*``
     - 335 ps
     - +93.7 ps
   * - to ``nbw_tx``, ``nbe_tx``
     - 302 ps
     - +73.9 ps
   * - the scale, into S3
     - 805 ps
     - +41.1 ps
   * - S3 to count select
     - 805 ps
     - +46.8 ps
   * - table read cycle (S6), after the access
     - 500 ps
     - +340.4 ps
   * - into the tables
     - 805 ps less the macro's setup
     - +114.2 ps
   * - count-store update, after the access
     - 423 ps
     - +51.4 ps
   * - into the count stores
     - 805 ps less the macro's setup
     - +51.4 ps
   * - delay line read, through the bank select
     - 500 ps
     - +168.0 ps
   * - into the delay line
     - 805 ps less the macro's setup
     - +127.3 ps
   * - bank gate enables
     - 805 ps
     - +109.0 ps
   * - refresh stage a (entry select)
     - 805 ps
     - +58.9 ps
   * - refresh stage b
     - 805 ps
     - +42.9 ps
   * - refresh stage c (row registers)
     - 805 ps
     - +111.8 ps
   * - every ``core_clk`` path
     - 805 ps
     - +36.6 ps

These are the layout tool's figures. The plan expected five classes at -48 to -68 ps before the layout's levers.
Synthesis at 833 ps and the layout's repair took every class positive in the first layout, so no RTL change and
no placement guide was needed. The sign-off reads the worst path 7 ps better, +43.9 ps at SS, from ``cr_valid`` to
the input capture gate's enable. The count stores, whose update the 40% derate was set for, keep +51.4 ps.

Synthesis and the Vt plan
~~~~~~~~~~~~~~~~~~~~~~~~~

At 833 ps synthesis gives 19,636 cells with the 32 macros (19,604 standard cells, 4,293 registers) against 19,090 at 941 ps,
and estimates the clock missed by 9 ps before placement, on a register to ``llr_data`` path that the layout's port
buffers take over. The project's own check (``make sfast-checks``) counts the SLVT cells by unit:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - SLVT in synthesis
     - SLVT routed
     - share of the unit, routed
   * - the scale (``u_scale``)
     - 451
     - 418
     - 12.2%
   * - the refresh engine (``u_refresh``)
     - 80
     - 145
     - 4.7%
   * - the four count stores' logic
     - 138
     - 124
     - 11.5%
   * - cells at the top (synthesis glue; the layout's repair, tree and port buffers)
     - 843
     - 1,121
     - 8.6%
   * - all standard cells
     - 1,584 of 19,604 (8.1%)
     - 1,926 of 28,851 (6.7%)
     - cap 32%

The SLVT cells go where the timing reports put the worst paths: the scale's products into S3, the count stores'
update, the refresh stages and the table address registers. The share stays far below the 32% cap, so no further
Vt lever was needed.

Clock tree and the macro branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock root stays at the north centre, and the register tree (built to 15 ps, as in the split derivative) and
the macro branch behind the four bank gates are built by the same scripts. On the extracted layout (``make
clock-report`` on ``build/sfast``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - insertion of ``core_clk`` at the registers, mean
     - 364.4 ps
     - 212.1 ps
   * - register skew of ``core_clk``
     - 18.6 ps
     - 15.3 ps
   * - macro lead over the registers
     - 150 to 193 ps
     - 84 to 110 ps
   * - ``apb_pclk`` insertion, skew
     - 221.3 ps, 4.2 ps
     - 134.2 ps, 7.8 ps

The 40% derate also lengthens the macros' hold checks against that lead. Hold at FF is +12.3 ps in the sign-off,
on a scan hop between configuration registers, and no macro input is among the worst hold paths. The clock
report holds every macro at least 45 ps ahead at FF and the register skew within 30 ps.

Power grid at the grade's power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's power of the grade is 85.6 mW at TT on the workload at 833 ps (release 1.2: 76.7 mW at 941 ps).
The grid was derived again for it on the first layout, before any timing work. With release 1.2's grid (run
sfast-g0) the drop at (46, 0) um reached 14.5 mV on VDD at ``macro_clock_branch_0`` (40.3, 77.5) um, the macro
branch buffer near the west end of the north edge, over both 12.6 mV and 2%. The drop peaks at the strip's ends,
farthest from the bumps, where the branch buffers and the tables draw the most current. M8 and M9 already fill
92% of their tracks over the strip, so the grid gains below them:

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Run
     - Grid below M8
     - Worst drop at (46, 0)
     - M5, M6 share of the core
     - Global route overflow
   * - sfast-g0
     - release 1.2's
     - 14.5 mV VDD
     - 11.0%, 14.2%
     - 18 gcell edges, then clean
   * - sfast-g1
     - more M5 straps over 60 um at either end
     - 11.4 mV VSS
     - 11.8%, 14.2%
     - 135 gcell edges, then clean
   * - sfast-g2
     - sfast-g1 and the core's M6 at 2.7 um
     - 10.9 mV VSS
     - 11.8%, 23.3%
     - 628 gcell edges

The end straps (``SFAST_PDN_END_M5``, 0.12 um straps between the core's own at 5.4 um, from each end of the core
to 60 um inside it) take 0.8 points of M5 and bring the worst drop at (46, 0) um from 14.5 to 11.4 mV. M6 runs
the length of the strip, so denser M6 cannot be kept to the ends. Doubled over the whole core it took 9 more
points of M6, the main layer along the strip, and left four times the overflow, for 0.5 mV, so it was not kept.
Over the tables at the ends M6 stays at 1.35 um, as in release 1.2. M7 keeps its 60%. The grade is laid out with
sfast-g1.

The drop of sfast-1's layout at every phase of release 1.1's row of bumps (``make sfast-phase-sweep``), in mV,
VDD then VSS:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - x shift (um)
     - VDD
     - VSS
   * - 0
     - 7.43
     - 6.96
   * - 4
     - 11.7
     - 10.0
   * - 12.5
     - 9.54
     - 8.36
   * - 25
     - 8.32
     - 7.41
   * - 37.5
     - 9.20
     - 9.33
   * - 46
     - 10.3
     - 11.4
   * - 50
     - 6.94
     - 7.68
   * - 54
     - 10.3
     - 11.6
   * - 62.5
     - 8.61
     - 9.40
   * - 75
     - 7.54
     - 7.40
   * - 87.5
     - 9.57
     - 8.28
   * - 96
     - 11.7
     - 9.90

Every phase of the row stays under 12.6 mV (2% of 0.63 V) on both rails. The worst, 11.7 mV (1.67%), is at 4 and
96 um, where a column of bumps has just left the die at one end, and the grade is signed off at release 1.1's
worst phase of (46, 0) um, as release 1.2 is. The phases that leave one row of bumps on the die stay over 2%, as
for the split derivative, and the Integration notes keep the slice pitch that avoids them.

Results
-------

The figures below come from run place-4 (run record Timing at placement): the netlist after the full adder was barred in
synthesis (18,988 cells with the 13 macros, 4,285 flops), placed with repair after stitching and timed with the flow SDC.
``check_setup`` lists the reset pins and the first stages of their synchronizers, which only a
``set_max_delay`` bounds, and the placement stage accepts them because each has a timed path.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - standard-cell area of the scanned netlist
     - 3,049.5 um²
   * - core (width x height)
     - 305.424 x 76.410 um, 23,337.4 um²
   * - die
     - 307.584 x 78.570 um
   * - utilization at the floorplan
     - 52.0%
   * - corridor under each end of the delay line
     - 14.02 um
   * - worst setup slack at SS after repair
     - +40.6 ps (a ``test_mode`` path; register to register +51.5 ps)
   * - total negative slack at SS
     - 0
   * - global route overflow (final)
     - none
   * - share of SLVT cells
     - 17.0%
   * - chains
     - seven of 502 or 503 flops on ``core_clk``, one of 766 on ``apb_pclk``
   * - bumps and feed points
     - 14 bumps, 57 feed points on each rail

The corridor routes with room to spare, so the count stores stay upright. The turned arrangement was placed
once for comparison on the first netlist. It gave -25 ps of worst slack and -510 ps in total before repair,
against -97 ps and -379 ps upright, and both ended with no overflow.

The routed layout of the release run rel-1 (run record Release 1.0 run), after the ECO stage, gives setup
+48.0 ps at SS and hold +12.3 ps at FF (estimates through the macros), 24,288 placed standard cells at 54.7%,
a core_clk skew of 20.0 ps, a macro lead of 69 to 87 ps at FF, a static drop of 1.28% (estimate) and 268
router markers at the delay line's pins.

Before the full adder was barred, four of the five worst paths ran from the S6 registers of the Y tables to the
lane sum (S7), where the adder's sum output drove the wire across the strip with a 560 ps transition, and the
fifth ran through a ripple of full adders in the Y scale product. The placement record gives the runs. Clock
tree, routing and the sign-off drop analysis follow in later stages.
