Integration notes
=================

These notes are for the chip team that places 64 slices (``LANES = 2``) between carrier recovery and the FEC
decoder. The slice's function is in the Rosalind-SDM slice specification and its ports and registers in the
Rosalind-SDM slice interface. The Table map gives each table entry's macro instance, row and half, and
``make check-table-map`` holds it to the RTL.

Hand-off views
--------------

``make handoff`` writes the views of release 1.1 into ``build/handoff/release-1.1/``, and ``make handoff
RELEASE=1.0`` those of release 1.0 into ``build/handoff/release-1.0/``. Each view is made from the routed
layout of its release: release 1.0's is the output of the ECO stage on the full layout, and release 1.1's is
that database with functional ECO 1 patched in (Physical design, Functional ECO 1). ``make handoff
RELEASE=tall`` writes the same views of the tall derivative into ``build/handoff/sdm_slice_tall/``, under the
cell name ``sdm_slice_tall`` in every view and file name, so that both outlines can stand in one library
(Tall derivative below).

.. list-table::
   :header-rows: 1
   :widths: 12 24 36 28

   * - View
     - File
     - Made from
     - Leaves out
   * - GDS
     - ``sdm_slice.gds``
     - the routed layout, streamed with the kit's cell layouts
     - the three fakeram masters, which stay empty cells (black boxes) until the SRAM layouts are merged
   * - LEF
     - ``sdm_slice.lef``
     - an abstract of the routed database, with M1 to M9 blocked over the whole outline
     - the interior, so nothing of the chip routes over the slice
   * - Liberty
     - ``sdm_slice_ss.lib``, ``sdm_slice_ff.lib``
     - a timing model of the routed database with the sign-off's parasitics of that corner and the functional
       constraints, one corner loaded in each session, with the slice's inside OCV added to its output arcs
       (Strip releases at the chip)
     - mode ``shift``, and the drivers of the inputs
   * - Netlist
     - ``sdm_slice.v``
     - the routed database
     - tap, fill and decap cells
   * - SPEF
     - ``sdm_slice.spef``
     - the layout flow's own parasitics, or else an extraction of the routed database with the kit's RC rules
     -
   * - SDC
     - ``sdm_slice.func.sdc``, ``sdm_slice.shift.sdc``
     - the constraints of each mode, read on the routed database at SS and FF with propagated clocks
     -

Each Liberty view is written in a session of its own because, with both corners loaded, every view took the
slow clock-to-output. Its constraints have the ``set_driving_cell`` lines removed, since the model would
otherwise count the driver into every arc from the clock port. ``make handoff-check`` confirms that every view
is present, names the slice and carries the ports of synthesis.

The SRAMs have typical-only timing views, which the constraints derate by 10% on delays and checks at every
corner, so every path through a macro is an estimate, in the Liberty views and in the chip's own timing of the
netlist. The GDS and LEF are not DRC-clean at the delay line's pins (see Open routing item).

Release 1.1
-----------

Release 1.1 (functional ECO 1) adds LLR enable, ``CONTROL`` bit 2, and sets the ``ID`` version to 2, so
software can read which release a slice is. Nothing else that the chip sees changes: the ports, pins, pin
order, outline, macro placement, clock tree and power grid are release 1.0's, and the sign-off's frozen check
holds release 1.1's layout to them. The port budgets, the slice chain, the clocks and the bump sites below
hold for both releases. The start-up and threshold-change sequences gain a step each (Resets and start-up
below), and ``llr_valid`` stays low from either reset until software has loaded the tables and committed LLR
enable, so the FEC decoder never takes LLRs read from rows that were not loaded.

Pins
----

Signal pins are on M5 on the north and south edges and on M4 on the west and east edges, spread evenly within
each group. Groups on the north and south edges run west to east, and those on the west and east edges south to
north. Spans are in the slice's own coordinates, read from the routed DEF of the release run rel-1, and the LEF
gives the exact positions.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Edge
     - Span (um)
     - Ports, in order
   * - north
     - x 43.6 to 111.0
     - ``cr_data[0]`` to ``cr_data[31]``
   * - north
     - x 153.2 to 154.4
     - ``cr_valid``, ``cr_pilot``, ``core_clk``, ``core_rst_n``
   * - north
     - x 196.6 to 267.9
     - ``cr_data[32]`` to ``cr_data[63]``
   * - south
     - x 84.4 to 142.8
     - ``llr_data[0]`` to ``llr_data[71]``
   * - south
     - x 143.6 to 164.0
     - ``llr_valid``, ``dec_bits[0]`` to ``dec_bits[23]``
   * - south
     - x 164.8 to 227.2
     - ``llr_data[72]`` to ``llr_data[143]``
   * - west
     - y 1.3 to 23.6
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``, ``apb_prdata[0]`` to
       ``[31]``, ``apb_pready``, ``apb_pslverr``
   * - west
     - y 24.0 to 54.5
     - ``nbw_rx[0]`` to ``[31]``, ``nbw_tx[0]`` to ``[31]``
   * - west
     - y 55.0 to 77.2
     - ``apb_pwdata[31]`` to ``[0]``, ``apb_paddr[11]`` to ``[0]``, ``apb_pwrite``, ``apb_penable``,
       ``apb_psel``, ``apb_presetn``, ``apb_pclk``
   * - east
     - y 24.0 to 54.5
     - ``nbe_tx[0]`` to ``[31]``, ``nbe_rx[0]`` to ``[31]``

The east edge lists transmit before receive, so a slice's ``nbe_tx[k]`` lies on the same M4 track as its east
neighbor's ``nbw_rx[k]``, and its ``nbe_rx[k]`` on the track of the neighbor's ``nbw_tx[k]``.

Slices are not abutted. A slice's west edge carries the APB and test pins (101 of them) as well as its
neighbor links, and a neighbor's east edge would cover them, so the slices stand in a row with a channel
between each two. The chip's APB and test wiring runs north and south in the channels, and each neighbor link
crosses its channel straight from one slice's track to the same track of the next. A pitch of 350 um, seven
bump pitches, leaves a channel of 42.4 um and keeps every slice at the bump phase of the drop figures (Power
below). The neighbor link's timing across the channel is in Slice chain.

Port budgets
------------

Budgets count from the mean clock arrival at the slice's registers. Every minimum delay is 0. The outside of
every input is driven by ``BUFx2_ASAP7_75t_L`` and every output carries 10 fF. The inside figure is the
period less the external delay and the 28 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 42 14 22 22

   * - Ports
     - Clock
     - External delay
     - Inside the slice
   * - ``cr_valid``, ``cr_pilot``, ``cr_data``
     - ``core_clk``
     - 425 ps (input)
     - 488 ps
   * - ``dec_bits``
     - ``core_clk``
     - 375 ps (input)
     - 538 ps
   * - ``llr_valid``, ``llr_data``
     - ``core_clk``
     - 470 ps (output)
     - 443 ps
   * - ``nbw_rx``, ``nbe_rx``
     - ``core_clk``
     - 330 ps (input)
     - 583 ps
   * - ``nbw_tx``, ``nbe_tx``
     - ``core_clk``
     - 611 ps (output)
     - 302 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``apb_pclk``
     - 5 ns (input)
     - 4,972 ps
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_pclk``
     - 5 ns (output)
     - 4,972 ps
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` (shift)
     - ``core_clk``
     - 5 ns
     - 4,972 ps
   * - ``scan_in[7]``, ``scan_out[7]`` (shift)
     - ``apb_pclk``
     - 5 ns
     - 4,972 ps
   * - ``core_rst_n``, ``apb_presetn``
     -
     - asynchronous
     -
   * - ``scan_en``, ``test_mode``
     -
     - static, low in mode ``func``
     -

Ports that carry nothing in a mode (the scan ports in ``func``, the functional ports in ``shift``) are only
bounded, to 941 ps.

Slice chain
-----------

Slices are placed west to east in symbol order. A slice's ``nbe_tx`` drives the east neighbor's ``nbw_rx``, and
its ``nbw_tx`` drives the west neighbor's ``nbe_rx``. Each link is a register-to-register path that must fit
one core cycle. The sending slice takes 302 ps inside, the receiving slice 583 ps inside, and the setup
uncertainty 28 ps, so 941 - 28 - 302 - 583 = 28 ps at SS are left for the wire across the channel and the
chip's clock skew between the two slices. The same figure holds for the tall derivative, whose port budgets
are the strip's, and for the faster grade at 833 ps, whose receiving side keeps 475 ps (Faster grade below).

The two ends of the chain are not a ring. In one chip cycle *n* the last slice (63) needs, as the next neighbor
of its lane 1, the lane 0 sample of slice 0 from cycle *n* + 1, and slice 0 needs, as the previous neighbor of
its lane 0, the lane 1 sample of slice 63 from cycle *n* - 1. So:

- carrier recovery drives slice 63's ``nbe_rx`` with the lane 0 sample that it drives onto slice 0's
  ``cr_data[31:0]`` in the same cycle, within the 330 ps input budget;
- slice 63's ``nbe_tx`` reaches slice 0's ``nbw_rx`` through one extra register on ``core_clk``.

A plain ring connection would give two wrong windows in every 128 symbols of each polarization. A core reset
of one slice alone reaches both neighbors through these links (Resets and start-up below).

The links of release 1.2 and of the faster grade in the strip were timed flat across a routed channel, and the
skew allowance between neighbors that they leave is given in Strip releases at the chip.

Clocks
------

``core_clk`` enters at the north edge, centre, and ``apb_pclk`` at the west edge. The two are asynchronous. The
slice is timed with ``apb_pclk`` at 100 MHz, which is its upper limit. In functional mode the period of
``apb_pclk`` must also be at least eight periods of ``core_clk``, so with the APB clock at 100 MHz the core
clock must run at 800 MHz or faster, bring-up included. The core takes a handshake's held data within six core
cycles, and after an APB reset the APB side holds that data for one ``apb_pclk`` period only. In mode
``shift`` both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.

The insertion delay of ``core_clk`` inside the slice is 295 ps at SS, and the port registers lie within 9.0 ps
of the mean arrival (release run rel-1; in release 1.1, 295 ps and 8.9 ps in the release run rel11-1). The chip's clock tree must deliver ``core_clk`` to neighboring slices with a
skew that fits the neighbor links above.

Resets and start-up
-------------------

Both resets are active low and asynchronous at the pins, pass through a two-flop synchronizer in their own
domain, and may be released in any order. In test mode the synchronizers are bypassed, so scan controls the
resets from the pins. The minimum lengths below hold with both clocks running (Rosalind-SDM slice
specification, Resets).

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Reset
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - 16 ``core_clk`` and 4 ``apb_pclk`` periods
     - the pipeline, the delay line's fill state, the count stores, refresh and the core's configuration, but
       not the tables
   * - ``apb_presetn``
     - 4 ``apb_pclk`` and 16 ``core_clk`` periods
     - every register and the pending commands of the APB side

The core becomes ready no earlier than cycle 256 after its reset is released. Software then follows the
start-up sequence (Rosalind-SDM slice specification, Start-up), which loads every row of the four tables,
commits the configuration with freeze set and counting enabled (and, from release 1.1, LLR enable set), waits
*D* + 16 + 32,768 core cycles, and then clears freeze. After a core reset alone the tables are kept, and the
sequence resumes at the commit. In release 1.1 it restarts from the loads instead when the core reset came
before that commit or during a threshold change, because a load that the reset dropped is not written. The
slice keeps no record of a core reset once the core is ready again, so software learns of it from the chip's
reset control.

A core reset of one slice sends zero samples to both neighbors until its core is ready again, about 300 core
cycles from the start of a reset of minimum length, and their edge lanes use them, marked valid and, with
counting enabled, counted. The chip
therefore resets the cores of all slices together, and resumes the start-up sequence on a slice only once it
and both its neighbors show the core ready. To reset one slice alone, the chip first commits freeze set and
counting enable and LLR enable clear to both neighbors and waits until each shows no update pending, and
commits their own configuration again once the reset slice shows the core ready. Release 1.0 has no LLR
enable, so there the neighbors' LLRs of that time stay marked valid.

In release 1.1 ``llr_valid`` is low after either reset until the commit that sets LLR enable is applied. A
change of thresholds or scale clears LLR enable first, reloads the tables of each changed polarization, and
then sets LLR enable again (Rosalind-SDM slice specification, Change of thresholds or scale); in release 1.0
the LLRs of that interval come from entries trained for the old thresholds.

Power
-----

The slice's grid ends in a mesh on M8 and M9, which is fed only at the chip's micro-bumps over the slice, and
the LEF gives its M9 straps as the supply pins. The drop figures hold for these 14 sites of the 50 um array,
in the slice's own coordinates (Physical design, Bumps):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Row y (um)
     - VDD at x (um)
     - VSS at x (um)
   * - 14.3
     - 3.8, 103.8, 203.8, 303.8
     - 53.8, 153.8, 253.8
   * - 64.3
     - 53.8, 153.8, 253.8
     - 3.8, 103.8, 203.8, 303.8

The pads of the outer columns reach over the east and west edges. A 50 um array meets every slice at this
phase only if the slices are placed at a whole number of bump pitches (a pitch of 350 um leaves a channel of
42.4 um). Any other phase needs a new drop analysis, because with the array moved by half a pitch the same grid
reads 13.4 mV on VDD, above the 12.6 mV (2% of 0.63 V) that the power plan allows.

The sign-off drop analysis of the release run rel-1, at the typical corner, gives 8.97 mV (1.28% of 0.70 V) on VSS and
1.23% on VDD, and that of release 1.1 in its release run rel11-1 the same. The slice thus uses 64% of the 2% limit on its worse rail and leaves 0.72% of the supply
(5.0 mV) to the chip's grid and bumps. This is an estimate, because the macros draw 54.3 of the 58.4 mW and
their power rests on the SRAMs' abstract views, typical-only Liberty with the specification's estimates added.

Tall derivative
---------------

``sdm_slice_tall`` is release 1.1's function, the same netlist, in a taller outline with every macro upright,
for a chip floorplan that has a slot of that shape. Its ports, registers, port budgets, clocks, resets,
start-up sequence and slice chain are those of release 1.1 above, and so is the Table map, whose instance
names the derivative keeps. Its views carry the cell name ``sdm_slice_tall``. The layout is described in the
Physical design document, section Tall derivative.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - die
     - 137.592 x 174.960 um, core 135.432 x 172.800 um inside a margin of 1.08 um
   * - insertion of ``core_clk`` at SS
     - 333.5 ps mean, the registers within 10.4 ps (``make clock-report`` on ``build/tall``)
   * - static drop at the worst bump phase
     - 12.3 mV on VSS (1.76% of 0.70 V), 9.6 mV on VDD (estimates, sign-off of run tall-5), leaving 0.24%
       of the supply to the chip's grid and bumps

The pins keep the strip's edges and order, with these spans in the derivative's own coordinates (routed DEF
of the derivative):

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Edge
     - Span (um)
     - Ports, in order
   * - north
     - x 19.3 to 44.8
     - ``cr_data[0]`` to ``cr_data[31]``
   * - north
     - x 68.4 to 72.8
     - ``cr_valid``, ``cr_pilot``, ``core_clk``, ``core_rst_n``
   * - north
     - x 92.8 to 118.3
     - ``cr_data[32]`` to ``cr_data[63]``
   * - south
     - x 19.1 to 45.0
     - ``llr_data[0]`` to ``llr_data[71]``
   * - south
     - x 67.8 to 73.5
     - ``llr_valid``, ``dec_bits[0]`` to ``dec_bits[23]``
   * - south
     - x 92.6 to 118.5
     - ``llr_data[72]`` to ``llr_data[143]``
   * - west
     - y 46.7 to 72.1
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
   * - west
     - y 72.6 to 103.9
     - ``nbw_rx[0]`` to ``[31]``, ``nbw_tx[0]`` to ``[31]``
   * - west
     - y 104.4 to 128.2
     - ``apb_pwdata[31]`` to ``[0]``, ``apb_paddr[11]`` to ``[0]``, ``apb_pwrite``, ``apb_penable``,
       ``apb_psel``, ``apb_presetn``, ``apb_pclk``
   * - east
     - y 72.6 to 103.9
     - ``nbe_tx[0]`` to ``[31]``, ``nbe_rx[0]`` to ``[31]``

The side pins stand only between the tables at the corners of each side edge, and ``nbe_tx[k]`` stands at the
height of ``nbw_rx[k]``. The derivatives stand in a row with a channel between each two for the APB and test
wiring, as the strips do, and each neighbor link crosses it straight, within the 28 ps of Slice chain. A pitch
of 150 um, three bump pitches, leaves a channel of 12.4 um and keeps every slice at one bump phase. The
derivative's grid is signed off at the worst of the bump phases swept (Physical design, Bumps and static
drop), a shift of 68.8 um in x and 37.5 um in y from the symmetric phase, which leaves each rail three bumps.
Every other phase swept read less, whatever the pitch puts under a slice. Its bumps, in its own coordinates at that phase:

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

The derivative has no open routing item: its delay line stands upright, and the router leaves no marker.

Faster grade
------------

``sdm_slice_tall_fast`` is release 1.1's function with ``core_clk`` at 833 ps (1.2 GHz, 153.6 GBd over 64
slices at two symbols per cycle), laid out in the tall derivative's slot. Its ports, registers, resets,
start-up sequence, slice chain and Table map are release 1.1's, as in the derivative. Its views carry the cell
name ``sdm_slice_tall_fast`` (``make handoff RELEASE=fast``, into ``build/handoff/sdm_slice_tall_fast/``). The
layout is described in the Physical design document, section Faster grade.

Its die and core, pin shapes, edges and order, and the bump phase at which it is signed off are the
derivative's, so a chip floorplan can take either in the same slot: the pin spans and the bump table of the
section above hold unchanged, and the sign-off holds the outline, pins and pin order to the derivative's
placed DEF. The channel between slices and the pitch of 150 um are the derivative's too.

The port budgets are the requirements' figures in picoseconds, as in every release, because they stand for
the neighbors' clock-to-output and wire, which do not shrink with the period. The inside figures therefore
shrink by the whole 108 ps:

.. list-table::
   :header-rows: 1
   :widths: 42 14 22 22

   * - Ports
     - Clock
     - External delay
     - Inside the slice
   * - ``cr_valid``, ``cr_pilot``, ``cr_data``
     - ``core_clk``
     - 425 ps (input)
     - 380 ps
   * - ``dec_bits``
     - ``core_clk``
     - 375 ps (input)
     - 430 ps
   * - ``llr_valid``, ``llr_data``
     - ``core_clk``
     - 470 ps (output)
     - 335 ps
   * - ``nbw_rx``, ``nbe_rx``
     - ``core_clk``
     - 330 ps (input)
     - 475 ps
   * - ``nbw_tx``, ``nbe_tx``
     - ``core_clk``
     - 503 ps (output)
     - 302 ps

The APB, scan, reset and test ports keep the budgets of Port budgets above, and the ports that carry nothing
in a mode are bounded to 833 ps. The neighbor link between two grades leaves 833 - 28 - 302 - 475 = 28 ps at
SS for the wire across the channel and the chip's clock skew, as between two derivatives; a grade must not
neighbor a slice with another clock. With ``apb_pclk`` at 100 MHz the rule of Clocks holds (10 ns is at least
eight periods of 833 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - insertion of ``core_clk`` at SS
     - 315.6 ps mean, the registers within 12.2 ps (``make clock-report`` on ``build/fast``)
   * - power, workload at 833 ps
     - 65.3 mW at TT, 64.7 mW at SS (estimates, sign-off power check)
   * - static drop at the signed-off bump phase (68.8, 37.5) um
     - 12.1 mV on VSS (1.72% of 0.70 V), 9.2 mV on VDD (estimates)

The sign-off counts each macro's own power view and adds the specification's estimate on top (61.2 mW of the
65.3 mW are the macros'), so power and drop are over-counted, and the drop is an estimate. The power plan
holds each rail to 12.6 mV (2% of 0.63 V); the sign-off's limit of 2% is judged at 0.70 V (14.0 mV). The drop
at each bump phase of the derivative's sweep and two more, in mV on each rail, and what it leaves to the
chip's grid and bumps:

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

Each cell gives VDD, then VSS. The worst, 12.1 mV, is at the signed-off phase; at every phase swept the grade
leaves at least 0.5 mV of the power plan's 12.6 mV, and 1.9 mV (0.27% of 0.70 V) of the sign-off's 2%, to
the chip's grid and bumps (run fast-2 and its sweep; the sign-off of fastrel-1 at the signed-off phase).

Split delay line derivative
---------------------------

``sdm_slice_split`` is release 1.1's function with the delay line's 2048 x 39 memory built from 20
``fakeram_512x8`` macros in four clock-gated banks, laid out in release 1.1's slot. Its die, core, pins, pin
order and bump phase are release 1.1's, and the sign-off's frozen check holds its outline, pins and pin order to
release 1.0's placed DEF, which release 1.1 keeps, so a chip floorplan can take either in the same slot. Its
ports, registers, port budgets, clocks, resets, start-up sequence and slice chain are those of release 1.1
above. ``make handoff RELEASE=split`` writes its views into ``build/handoff/sdm_slice_split/``, under the cell
name ``sdm_slice_split`` in every view and file name. The layout is described in the Physical design document,
section Split delay line derivative.

The derivative has 32 macros. The tables and count stores keep release 1.1's instance names and places, and
the Table map gives the delay line's rows on the bank macros in its section Split derivative delay line.

.. list-table::
   :header-rows: 1
   :widths: 18 18 40 24

   * - Macros
     - Master
     - Instances
     - Placement
   * - 8 tables
     - ``fakeram7_128x64``
     - ``g_lane[l].u_table_P_S.u_ram.u_macro`` (*l* 0 and 1, *P* ``x`` and ``y``, *S* ``i`` and ``q``)
     - release 1.1's
   * - 4 count stores
     - ``fakeram_256x64``
     - ``u_count_P_S.u_ram.u_macro``
     - release 1.1's
   * - 20 bank macros
     - ``fakeram_512x8``
     - ``u_delay.u_ram.g_bank[b].g_macro[m].u_macro`` (*b* 0 to 3, *m* 0 to 4)
     - one row at the north edge, x 84.186 to 223.406 um, y 35.448 to 77.448 um

``fakeram_512x8`` is not on the memory list, and the derivative does not use the list's ``fakeram7_2048x39``.
The chip needs the 512x8's views from the same SRAM release as the other macros, and the derivative's GDS holds
it as an empty cell, like the other fakeram masters, until the SRAM layouts are merged.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - insertion of ``core_clk`` at SS
     - 343.8 ps mean, 330.9 to 355.1 ps over the registers (clock report of ``build/split``, run split-3)
   * - power, workload at TT
     - 76.4 mW, 71.8 mW of it in the macros (estimates, sign-off power check); 75.7 mW at SS
   * - static drop at the signed-off bump phase (46, 0) um
     - 11.4 mV on VDD (1.63% of 0.70 V), 10.3 mV on VSS (estimates); at SS, 11.2 mV on VDD and 11.3 mV on VSS
   * - static drop at release 1.1's bump phase (0, 0) um
     - 7.64 mV on VDD, 7.75 mV on VSS (estimates)

The mean insertion is 49 ps longer than release 1.1's 295 ps, so where a derivative neighbors a release 1.1
slice the chip's clock tree must take up the difference to fit the 28 ps of Slice chain.

The drop was swept at release 1.1's row phase, the rows of the bump table in Power above, over x shifts of 0 to
96 um, in steps of 12.5 um and at the shifts where a column of bumps just leaves or is about to enter the die,
and the derivative is signed off at the worst of them, 46 um. There it leaves 2.6 mV (0.37% of 0.70 V) of the
sign-off's 2%, and 1.2 mV of the power plan's 12.6 mV, to the chip's grid and bumps. Each cell below gives
VDD, then VSS, in mV (the layout of run split-3 and its sweeps):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - x shift
     - y 0
     - y 25
   * - 0
     - 7.64, 7.75
     - 11.9, 9.69
   * - 4
     - 10.5, 9.37
     -
   * - 12.5
     - 8.62, 7.84
     - 21.4, 12.4
   * - 25
     - 9.71, 6.75
     - 16.7, 16.1
   * - 37.5
     - 10.5, 8.44
     - 12.9, 20.8
   * - 46
     - 11.4, 10.3
     -
   * - 50
     - 8.77, 7.09
     -
   * - 54
     - 9.67, 10.8
     -
   * - 62.5
     - 8.35, 8.86
     -
   * - 75
     - 7.81, 8.88
     -
   * - 87.5
     - 8.56, 9.63
     -
   * - 96
     - 10.5, 10.5
     -

Where the lower row of bumps lies about 28.6 to 50 um above the south edge, as at a y shift of 25 um, the 78.6
um die holds one row of the 50 um array, only seven bumps, three of them of one rail. At three of the four
phases swept there the drop exceeds both the power plan's 12.6 mV and the sign-off's 14.0 mV, and it reaches
21.4 mV on VDD and 20.8 mV on VSS. M8 and M9 already fill 92% of their tracks, and the far tables lie 80 um
from their rail's nearest bump. The chip must therefore place the derivative at release 1.1's row phase, which
release 1.1 needs as well, and the pitch of 350 um (Pins above) keeps every slice of the row at one phase.

The derivative has no open routing item: no macro stands turned, and the router leaves no marker.

Spare-cell base and release 1.2
-------------------------------

``sdm_slice_split_spare`` is the split derivative with 44 clusters of spare cells, and ``sdm_slice_split_eco2``
(release 1.2) is functional ECO 2 made on its routed layout in metal only. Both are drop-ins for release 1.1's
slot, with the split derivative's die, core, pins, pin order and bump phase. The base's frozen check holds its
outline, pins and pin order to release 1.0's placed DEF, which release 1.1 keeps, and that of release 1.2 holds
its ports, pins, pin order, outline, placement and clock tree to the base's routed layout. Their macros, port
budgets, clocks, resets, start-up sequence and slice chain are the split derivative's (Split delay line
derivative above). The base has release 1.1's function. Release 1.2 differs only in refresh, where an entry
seen fewer than four times converts to LLR 0 in all six bits, and in ``ID``, which reads version 3 (reset value
``0x5344_0203``) so that software can tell a release 1.2 slice from the others (Rosalind-SDM slice
specification, Release 1.2). The layouts are described in the Physical design document, section Spare cells
and metal-only ECO 2.

Spare cells
~~~~~~~~~~~

The base holds 44 clusters of 15 spare cells, 660 in all, placed so that every row site lies within 20 um of a
cluster's centre. Every cluster has the same cells, all in the ``_L`` flavour and named
``spare_cNN_<suffix>`` after cluster *NN*:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Cell
     - Per cluster
     - Suffix
   * - INVx2
     - 2
     - ``inv0``, ``inv1``
   * - NAND2xp5
     - 2
     - ``nand0``, ``nand1``
   * - NOR2xp33
     - 2
     - ``nor0``, ``nor1``
   * - AND2x2, OR2x2
     - 1 each
     - ``and``, ``or``
   * - AO22x1, AOI22xp5, OAI22xp5
     - 1 each
     - ``ao22``, ``aoi22``, ``oai22``
   * - BUFx4f
     - 1
     - ``buf``
   * - SDFHx1 (scan flop)
     - 1
     - ``flop``
   * - TIELOx1, TIEHIx1
     - 1 each
     - ``tielo``, ``tiehi``

A free spare has every input on its cluster's tie net ``spare_cNN_low``, driven by the cluster's TIELOx1, and
its output open. The spare flops are clocked from ``core_clk``'s ungated register tree and stand on no scan
chain until an ECO stitches them in. Tie nets are wired on M2 and above, so an ECO frees a tied input by a cut
on M2 or above and reaches the pin through V1.

``make spare-list`` prints each spare's cluster, master, position, free pins and used pins from the base's
routed DEF, and ``make spare-list SPARE_LIST_DEF=build/eco2/layout/eco.def`` does the same for release 1.2. It
also gives the layers of each tie net's wires, and fails if one has wire on M1. Release 1.2 uses 19 spares
(55 pins) in clusters c00, c04, c05, c14 and c15, and leaves 641 free, 42 of them flops.

Clock, power and drop
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - insertion of ``core_clk`` at SS
     - 365.1 ps mean, 358.8 to 373.6 ps over the registers (clock report of ``build/spare``, run spare-1;
       release 1.2's is the same to 0.1 ps)
   * - power, workload at TT
     - 76.7 mW, 71.8 mW of it in the macros (estimates, sign-off power check of runs spare-1 and eco2-2)
   * - static drop at the signed-off bump phase (46, 0) um
     - 10.7 mV on VDD (1.53% of 0.70 V), 10.2 mV on VSS (1.46%) (estimates, runs spare-1 and eco2-2)

The mean insertion is 21 ps longer than the split derivative's 343.8 ps and 70 ps longer than release 1.1's
295 ps, so where these slices neighbor another level the chip's clock tree must take up the difference to fit
the 28 ps of Slice chain. At the signed-off phase the drop leaves 3.3 mV (0.47% of 0.70 V) of the sign-off's 2%,
and 1.9 mV of the power plan's 12.6 mV, to the chip's grid and bumps. The grid and outline are the split
derivative's, so the phases with one row of bumps are a miss here too, and the chip must place both levels at
release 1.1's row phase.

Hand-off views
~~~~~~~~~~~~~~

``make handoff RELEASE=spare`` writes the base's views into ``build/handoff/sdm_slice_split_spare/`` and ``make
handoff RELEASE=eco2`` those of release 1.2 into ``build/handoff/sdm_slice_split_eco2/``, each under its cell
name in every view and file name. Both read the ``fakeram_512x8`` Liberty for their timing views, as the split
derivative's do. For release 1.2, ``make handoff-check RELEASE=eco2`` also holds the LEF equal, line by line, to
the base's once the cell name is replaced, so it needs the base's views built first. A chip floorplan made with
the base's abstract therefore takes release 1.2 unchanged. ``make handoff-check-faults RELEASE=eco2`` shows the
comparison failing on a copy of the LEF with one pin rectangle moved.

Faster grade in the strip
-------------------------

``sdm_slice_split_fast`` is release 1.2's function with ``core_clk`` at 833 ps (1.2 GHz, 153.6 GBd over 64
slices at two symbols per cycle), laid out in release 1.2's slot, which is release 1.1's. Its ports, registers,
resets, start-up sequence, slice chain and Table map are release 1.2's, and ``ID`` reads version 3 as in release
1.2. Its views carry the cell name ``sdm_slice_split_fast`` (``make handoff RELEASE=sfast``, into
``build/handoff/sdm_slice_split_fast/``). The layout is described in the Physical design document, section
Faster grade in the strip.

The grade is a drop-in for release 1.2. Its die and core, pin shapes, edges and order, and the bump phase at
which it is signed off, (46, 0) um, are release 1.1's, and the sign-off holds the outline, pins and pin order to
release 1.0's placed DEF. It carries the spare-cell base's spare plan (44 clusters, 660 cells, Spare cells above),
and ``make sfast-spare-list`` lists its spares, all free. Its macro sites, grid below M8 and clock tree are its
own.

The port budgets are the requirements' figures in picoseconds, as in the tall grade, so the inside figures shrink
by the whole 108 ps:

.. list-table::
   :header-rows: 1
   :widths: 42 14 22 22

   * - Ports
     - Clock
     - External delay
     - Inside the slice
   * - ``cr_valid``, ``cr_pilot``, ``cr_data``
     - ``core_clk``
     - 425 ps (input)
     - 380 ps
   * - ``dec_bits``
     - ``core_clk``
     - 375 ps (input)
     - 430 ps
   * - ``llr_valid``, ``llr_data``
     - ``core_clk``
     - 470 ps (output)
     - 335 ps
   * - ``nbw_rx``, ``nbe_rx``
     - ``core_clk``
     - 330 ps (input)
     - 475 ps
   * - ``nbw_tx``, ``nbe_tx``
     - ``core_clk``
     - 503 ps (output)
     - 302 ps

The APB, scan, reset and test ports keep the budgets of Port budgets above, and the ports that carry nothing in a
mode are bounded to 833 ps. The neighbor link between two grades leaves 833 - 28 - 302 - 475 = 28 ps at SS for
the wire across the channel and the chip's clock skew. A grade must not neighbor a slice with another clock.

The SRAMs have typical timing views only. The grade's constraints derate them by 40% on delays and checks, in
place of the 10% of every other level, and the hand-off's timing views are written from those constraints, so
that the macro paths inside the views at SS already carry the slower access. The mean insertion of ``core_clk``
at SS is 364.4 ps, within 1 ps of release 1.2's 365.1 ps, so a chip tree balanced for release 1.2 takes the grade
as it is.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - insertion of ``core_clk`` at SS
     - 364.4 ps mean, the registers within 18.6 ps (``make clock-report`` on ``build/sfast``, run sfast-1)
   * - power, workload at 833 ps
     - 85.6 mW at TT, 85.0 mW at SS, 80.7 mW of the TT figure in the macros (estimates, sign-off power check
       of run sfast-1 and a trial at SS)
   * - static drop at the signed-off bump phase (46, 0) um
     - 11.4 mV on VSS (1.62% of 0.70 V), 10.3 mV on VDD (1.48%) (estimates, run sfast-1)

The sign-off counts each macro's own power view and adds the specification's estimate on top, so power and drop
are over-counted, and the drop is an estimate. Along release 1.1's row of bumps the worst drop is 11.7 mV (1.67%
of 0.70 V) at the shifts of 4 and 96 um. At every phase of the row the grade leaves at least 0.9 mV of the power
plan's 12.6 mV (2% of 0.63 V), and 2.3 mV (0.33% of 0.70 V) of the sign-off's 2%, to the chip's grid and bumps
(Physical design, Faster grade in the strip, for the drop at each phase). The phases that leave one row of bumps
on the die are a miss, as for the split derivative, and the chip must place the grade at release 1.1's row phase,
which the slice pitch of 350 um does for every slice.

Strip releases at the chip
--------------------------

Release 1.2 (``sdm_slice_split_eco2``) and the faster grade in the strip (``sdm_slice_split_fast``) are the
blocks for the strip's slots. The figures below are the project's own checks of each as the chip will use it
(``make integration-check``, which ``make signoff`` runs), from run ic-1 on the layouts of release runs rel12-2
and rel13-1, which the release run rel14-1 of commit e30749b gave again byte for byte. The sign-off command
judges none of them.

Timing views
~~~~~~~~~~~~

The writer of the timing models sets derates aside. Its setup and hold arcs are taken from the derated session
and carry the slice's OCV, but its output arcs do not, so a view read the sending slice's clock-to-output
about 24 ps early at SS and late at hold. The Liberty views of both releases therefore carry the slice's
inside OCV on every output arc. The session times each port with the sign-off's derates and without, and adds
the difference less what the writer carried, late on the later group and early on the earlier one. The written
model and the added figures stay in ``model/`` beside the views (``CORNER.ocv.txt``). The views also read the
sign-off's parasitics of their corner, because with the layout flow's own extraction the core inputs read up
to 4.8 ps above flat at setup.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup arcs
     - Hold arcs
     - Output arcs, late
     - Output arcs, early
   * - SS
     - as written (23.2 ps of OCV)
     - as written (23.3 ps)
     - +23.9 ps (17 to 29)
     - -23.0 ps (16 to 28)
   * - FF
     - as written (13.2 ps)
     - as written (13.3 ps)
     - +13.6 ps (10 to 16)
     - -13.1 ps (10 to 15)

These are release 1.2's figures, and the grade's are within 1 ps. The clock pins' clock-tree groups keep the
nominal insertion, which a chip tree is balanced to. The chip must not derate the views, since they carry the
slice's own variation, and applies its OCV to its own cells and nets only.

Each port group of the Interface table was timed flat, on the signed-off netlist with the sign-off's parasitics
and the release's functional constraints, and by its view with the same external delays, driver and load.
On every port the view reads at most 1 ps above flat, except the hold of the inputs below. A Liberty pin holds
its whole net as one lumped capacitance, which the outside driver charges more slowly than the flat RC net, so
data reach the view's pin late and hold reads high. The excess grows with the pin's capacitance (0.45 ps/fF on
the APB inputs, whose nets run far into the slice). No change of the view's script removes it, so the chip adds
these margins to the hold of those inputs:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Inputs
     - Check
     - Release 1.2
     - Faster grade in the strip
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - hold at SS
     - 13 ps (excess 12.6 ps)
     - 11 ps (excess 10.4 ps)
   * - the same
     - hold at FF
     - 9 ps (8.6 ps)
     - 8 ps (7.1 ps)
   * - ``cr_valid``, ``cr_pilot``, ``cr_data``
     - hold at SS
     - 2 ps (1.1 ps)
     - none (0.3 ps at most)

Every output group reads 8 to 42 ps below flat with the added OCV. Flat timing of a lone slice credits the
clock path that the launching register shares with the reference register of the port budget, which a
receiving register in another block never shares.

Neighbor link across a channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two slices of one release were placed 350 um apart, west slice W at x = 0 and east slice E at 350 um. The router
joined the 64 link nets between their hand-off LEFs as straight M4 wires of 42.47 um, with no marker, and the
channel was extracted with the kit's rules (0.77 kOhm and 2.8 fF a net, one extraction for both corners, since
the rules have one corner). One ``core_clk`` port feeds both slices with the same arrival, so each figure is
what is left for the chip's skew between neighbors. Flat timing uses both signed-off netlists with the
sign-off's parasitics, its derates and the functional case settings, with 28 ps of setup and 10 ps of hold
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Link slack (ps)
     - SS setup W to E
     - SS setup E to W
     - SS hold W to E
     - SS hold E to W
     - FF hold W to E
     - FF hold E to W
   * - Release 1.2, flat
     - 504.9
     - 529.0
     - 183.9
     - 180.7
     - 82.6
     - 84.6
   * - by the views, less flat
     - -2.2
     - -2.8
     - -2.2
     - -2.3
     - -1.8
     - -1.8
   * - Faster grade, flat
     - 382.0
     - 329.8
     - 159.5
     - 159.7
     - 71.6
     - 74.6
   * - by the views, less flat
     - -2.6
     - -3.1
     - -2.5
     - -2.5
     - -1.9
     - -1.8

Every path runs from ``u_input`` (``nbe_tx`` or ``nbw_tx`` register) to ``u_window.s2_sample`` in the other
slice. The views read each link within 1 ps of flat or below it, on the figures and on each of the 32 bits. By
the views as the writer left them, the same links read 10.6 to 23.3 ps above flat, the missing output OCV.
Each setup figure is far above the 28 ps, less the nominal channel delay of 1.6 to 5.2 ps, that the port
budgets guarantee, because each side meets its inside budget with margin.

Any skew between the two slices helps one direction and hurts the other, so the chip's skew allowance between
neighbors is the smallest figure. This is the limit for the chip's clock tree at each neighbor pair:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Release
     - Skew allowance
     - Bound by
   * - ``sdm_slice_split_eco2``
     - 82.6 ps
     - hold at FF, W to E; the views read it 1.8 ps low
   * - ``sdm_slice_split_fast``
     - 71.6 ps
     - hold at FF, W to E; the views read it 1.9 ps low

The allowance holds for these layouts. A new layout of either release is only held to the port budgets, which
leave 28 ps at SS.

Drop at the measured window's power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off judges the drop at the power of the whole workload run, which includes the start-up before LLR
enable. Over the bench's measured window release 1.2 draws 83.3 mW against 76.7 mW (run e2p-1) and the grade
94.3 mW against 85.7 mW (run sfp-1). The project's own drop run solves the grid at the sign-off's feed points,
first at the whole run's activity, where every rail agreed with the sign-off within 0.1%, then at the window's,
and corrects each window figure by the ratio of the sign-off's drop to its own at the whole run:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Release, bump phase
     - VDD, whole run
     - VDD, window
     - VSS, whole run
     - VSS, window
   * - Release 1.2, (46, 0) um
     - 10.7 mV
     - 11.4 mV
     - 10.2 mV
     - 10.9 mV
   * - Faster grade, (46, 0) um
     - 10.3 mV
     - 11.2 mV
     - 11.4 mV
     - 11.9 mV
   * - Faster grade, (4, 0) um
     - 11.7 mV
     - 12.2 mV
     - 10.0 mV
     - 10.5 mV
   * - Faster grade, (96, 0) um
     - 11.7 mV
     - 12.2 mV
     - 9.9 mV
     - 10.5 mV

The drop grows by 4 to 7% over the window while the power grows by 9 to 10%, because the extra power is in the
logic and the worst nodes are at the table macros, whose power barely moves. Every window figure stays under
the power plan's 12.6 mV (2% of 0.63 V), so the chip's grid keeps at least 1.2 mV of it for release 1.2 and
0.4 mV for the grade, and at least 1.8 mV of the sign-off's 14.0 mV (2% of 0.70 V). Release 1.2 was run at its
signed-off phase, the worst of the split derivative's sweep, and its own sweep was not made. The grid is solved
by OpenROAD's analysis, since the layout tool's read 8.0% over the sign-off on VDD (Tools).

Open routing item
-----------------

The sign-off's routing check finds 268 markers on M4 (178 shorts, 78 metal spacing, 11 corner spacing and one
end-of-line keep-out), all along the south edge of the turned delay line (``u_delay.u_ram.u_macro``,
``fakeram7_2048x39``) at y = 57.1 um. They are the one open row of the sign-off's pending list
(``sdm_slice:routing:rules/*``). The macro's 24 nm M4 pins
lie inside its own M4 obstruction, and turned by R90 they can be joined only by a wrong-way M4 piece narrower
than the kit's 44 nm minimum (M4.W.5). The strip has no room to stand the 166.6 um macro upright. The attempts
are in the run record Pin access of the turned delay line.

For the chip this means:

- The slice's GDS and LEF are not DRC-clean at those pins, and a DRC of the merged chip will report them.
- The slice is not signed off (SIGNOFF OPEN), although every other check passes.
- The item closes only when the SRAM release provides a view of the 2048x39 with its pins on its long edge,
  after which the slice is laid out again and every view above is replaced.
