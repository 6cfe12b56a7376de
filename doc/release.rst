Release notes
=============

Integration check of the strip's current releases
-------------------------------------------------

**Commit e30749b, in the release run rel14-1** from a clean clone (see the run record Integration check of the
strip's current releases). No design, RTL, layout, limit, sign-off configuration or verdict changed, and every
level was rebuilt byte for byte with its recorded verdict. ``make signoff`` now ends with the project's own
checks of release 1.2 and the faster grade in the strip as the chip will use them (Integration notes, Strip
releases at the chip).

What changed for the chip:

- The Liberty views of every level read the sign-off's parasitics of their corner and carry the slice's inside
  OCV on their output arcs, about 24 ps at SS and 13 ps at FF, late and early. The chip must not derate them.
  ``make handoff`` needs the level's sign-off run, and no longer lays out or signs off the level itself.
- By the views, the APB inputs' hold reads up to 12.6 ps high against the layout, so the chip adds a hold margin
  of 13 ps at SS and 9 ps at FF on them for release 1.2, 11 and 8 ps for the grade, and 2 ps at SS on the
  carrier inputs of release 1.2.
- The skew allowance between neighbors is 82.6 ps for release 1.2 and 71.6 ps for the grade, both bound by hold
  at FF, from flat timing across a routed 42.4 um channel. The views read each link within 1 ps of flat or
  below it.
- At the power of the bench's measured window the worst drop is 11.4 mV (release 1.2, VDD at (46, 0) um) and
  12.2 mV (the grade, VDD at the shifts of 4 and 96 um), under the power plan's 12.6 mV.

What changed in verification:

- Runs with every reset at the specification's minimum length at 833 ps (49 core cycles) pass on both faster
  grades. The earlier runs at 833 ps keep their shorter resets.
- The tall grade's self-test, timed again by a patch of its own, passes at 833 ps and 941 ps and fails with its
  planted error.

Open points:

- The drop at the window's power of release 1.2 was run at its signed-off phase only, which the split
  derivative's sweep found the worst, and not swept on its own layout.
- The flat port timing of a lone slice picks other reference registers for the port budgets in the layout tool
  than in the sign-off, so its flat figures differ from the sign-off's by -1.0 to +2.3 ps on inputs and read 5
  to 29 ps lower on outputs. Views and flat are compared in the same tool.
- ECO 2's early 'tool:' row was tried again with the sign-off command 1.6d and stands.

Faster grade in the strip
-------------------------

**Commit 10337c6, signed off: SIGNOFF PASS** (30 checks with the record), in the release run rel13-1
from a clean clone (see the run record Faster grade in the strip release run). The faster grade in the strip
``sdm_slice_split_fast`` is release 1.2's function with the core clock at 833 ps (1.2 GHz, 153.6 GBd over 64
slices), synthesized again from release 1.2's sources by the same script, and laid out in release 1.2's slot,
which is release 1.1's. Its die, core, pins, pin order and bump phase are release 1.1's, which its frozen check
holds to release 1.0's placed DEF, so that a chip floorplan can take it in place of release 1.2. It carries the
spare-cell base's spare plan, so that it too can take a metal-only ECO. The same stage scripts build it (``make
sfast-layout``), driven by the settings in ``flow/sfast.mk`` (Physical design, Faster grade in the strip). No
RTL change was needed, and every other level was rebuilt beside it and gave its recorded figures.

What changed from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Clock: ``core_clk`` at 833 ps. The port budgets stay the requirements' figures in picoseconds, so the inside
  budgets shrink by 108 ps, and the neighbor link keeps 28 ps (Integration notes, Faster grade in the strip).
- Constraints: the SRAMs' typical views are derated by 40% on delays and checks, not 10%, in the sign-off and in
  the hand-off's timing views.
- Netlist: 19,636 cells with the 32 macros in synthesis (19,090 at 941 ps), 28,851 placed standard cells. The
  utilization at the floorplan is 53.01%, which the floorplan check holds to at most 53.5% for this level.
- Grid: more M5 straps over the 60 um at either end of the strip. The worst drop along release 1.1's row of bumps
  is 11.7 mV.
- Software sees no change. ``ID`` reads version 3, as in release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Faster grade in the strip (rel13-1)
   * - setup at SS, func at 833 ps; shift
     - >= 0
     - +43.9 ps; +108.7 ps
   * - hold at SS and FF (est. through the macros, derated 40%)
     - >= 0
     - +36.6 ps, +12.3 ps
   * - clock skew at SS, macro lead at FF
     - 30 ps, 45 ps
     - 18.7 ps, 84 to 110 ps
   * - static drop at the signed-off bump phase (46, 0) um; worst along release 1.1's row (est.)
     - 2% (the power plan: 12.6 mV)
     - 1.62% (11.4 mV, VSS); 1.67% (11.7 mV, VDD, sfast-1's sweep)
   * - power, workload at 833 ps (est.)
     -
     - 85.6 mW at TT, 85.0 mW at SS (sfast-1)
   * - core area; utilization at the floorplan, routed
     - 24,160 to 24,175 um² of die; 52%
     - 24,166.9 um² of die; 53.0%, 56.6%
   * - synthesized cells; placed standard cells
     - 40,000 planned
     - 19,604; 28,851
   * - SLVT share of placed cells; in synthesis
     - 32%
     - 6.7%; 8.1%
   * - router markers
     - 0
     - 0
   * - DRC (50 of 248 windows, and four more draws), LVS
     - pass
     - pass, pass
   * - latency and throughput (bench run ``workload``)
     - 8 cycles, 2 symbols
     - 8, 2
   * - coverage; mutants
     - 90%; 26/30, 14/20
     - 99.7%, 99.0%; 30/30, 19/20

Its hand-off views are in ``build/handoff/sdm_slice_split_fast/`` (``make handoff RELEASE=sfast``), under the cell
name ``sdm_slice_split_fast``. The twelve bench runs also pass at 833 ps (``make sfast-bench-833``), and the
project's own power run at 833 ps gives 85.70 mW against the sign-off's 85.61 mW (``make sfast-power-833``).

Open points:

- The utilization at the floorplan, 53.01%, is outside the 1% around 52% that holds every level sized from its
  own netlist, because the slot is frozen.
- The drop is judged on the power averaged over the workload. Over the bench's measured window the block draws
  94.3 mW, at which the worst phase would read about 12.9 mV, over the power plan's 12.6 mV but inside the
  sign-off's 2% at 0.70 V. That drop was not run.
- At 833 ps the model's shortest reset is 35.8 ns, under the 40 ns of the specification, so the reset sweeps at
  the grade's clock test resets shorter than the minimum (Verification, Faster grade in the strip).
- Bump phases with one row, the size and the other open points of release 1.2 stand.

Release 1.2
-----------

**Commit 0034dbd, signed off: SIGNOFF PASS**, with the spare-cell base below, in the release run rel12-2 from a
clean clone (see the run record Release 1.2 run). That run made the sign-off of all seven levels, the hand-off
views, the sign-off records and the DRC draws. Its ``--record`` run passed 30 checks with nothing pending, and
wrote the records that commit 8b05ad9 adds. On the same build at that commit, the sign-off passed 31 checks
with the record compared. The commits after 0034dbd add those records, documents, and a scratch folder of its
own for each call of the floorplan check.
Release 1.2 of the slice (``sdm_slice_split_eco2``) is functional ECO 2, sparse entries, made in metal only on
the routed layout of the spare-cell base. The RTL, model and bench changes are patches in
``eco/sparse_entries``. The figures below are those of the runs spare-1 and eco2-2, which rel12-2 gave again.

What changed for software
~~~~~~~~~~~~~~~~~~~~~~~~~

- Refresh converts an entry whose visit count is below 4 to LLR 0 in all six bits, whatever its bit-one counts
  (Rosalind-SDM slice specification, Refresh). An entry seen 4 times or more converts as in release 1.1.
- ``ID`` reads version 3 (reset value ``0x5344_0203``).

Nothing else changes for software. The registers and their fields, the start-up and threshold-change sequences,
LLR enable, the latency of 8 cycles, the throughput and the cycles of refresh reads and writes are release
1.1's.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

- ECO 2 is metal-only on the spare-cell base. It connects 19 of the base's 660 spare cells and routes 55 nets
  again (the plan's 53, and two neighbours whose wires the router reshaped), and no cell is added, removed,
  moved or resized. The sign-off bounds the nets routed again at 58, the plan's 53 plus 10%,
  because the detailed router also reshapes the wires of a few neighbouring nets.
- Only the metal layers M1 to M7 and the vias between them change. The sign-off's frozen check holds the wires
  of M8, M9 and V8 to the base's routed layout, and with them the ports, pins, pin order, outline, placement,
  clock tree and every base layer, so no base layer mask changes.
- The two spare flops that ECO 2 uses join scan chains 1 and 4, each through two spare buffers, and each of
  those chains grows by one flop.
- Die, core, pins, pin order, bump phase and the LEF are the base's, which are the split derivative's. The
  hand-off views are in ``build/handoff/sdm_slice_split_eco2/`` (``make handoff RELEASE=eco2``), under the cell
  name ``sdm_slice_split_eco2``, and the hand-off check holds the LEF equal to the base's apart from the cell
  name.

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Spare-cell base (spare-1)
     - Release 1.2 (eco2-2)
   * - setup at SS, func; shift
     - >= 0
     - +53.3 ps; +202.4 ps
     - +53.3 ps; +202.4 ps
   * - hold at SS and FF (est. through the macros)
     - >= 0
     - +36.9 ps, +12.3 ps
     - +36.9 ps, +12.3 ps
   * - register skew of ``core_clk`` at SS (clock report), macro lead at FF
     - 30 ps, 45 ps
     - 14.8 ps, at least 45 ps
     - 14.8 ps, at least 45 ps
   * - static drop at the signed-off bump phase (46, 0) um, VDD; VSS (est.)
     - 2% (the power plan: 12.6 mV)
     - 1.53% (10.7 mV); 1.46% (10.2 mV)
     - 1.53% (10.7 mV); 1.46% (10.2 mV)
   * - power, workload at TT (est.)
     -
     - 76.7 mW
     - 76.7 mW
   * - core area; utilization at the floorplan, routed
     - 23,200 to 23,800 um²; 52%
     - 23,337.4 um²; 52.8%, 55.8%
     - 23,337.4 um²; 52.8%, 55.8%
   * - synthesized cells; placed standard cells
     -
     - 19,023; 26,685
     - 19,090; 26,685
   * - SLVT share of placed cells; in synthesis
     - 32%
     - 1.5%; 3.0%
     - 1.5%; 3.2%
   * - cells added, removed, moved, resized; nets routed again
     - 0; 58
     - not bounded
     - 0, 0, 0, 0; 55
   * - frozen check
     - 0 changes
     - pass (outline, pins, pin order)
     - pass (ports, pins, pin order, outline, placement, base layers, clock tree, M8, M9, V8)
   * - router markers
     - 0
     - 0
     - 0
   * - DRC (50 of 248 windows), LVS
     - pass
     - pass, pass
     - pass, pass
   * - own checks (scan shift, reset xcheck, SLVT, table map)
     - pass
     - pass
     - pass
   * - latency and throughput (bench run ``workload``)
     - 8 cycles, 2 symbols
     - 8, 2
     - 8, 2
   * - coverage; mutants
     - 90%; 26/30, 14/20
     - 99.7%, 99.0%; 30/30, 19/20
     - 99.7%, 99.0%; 30/30, 19/20

Open points:

- The sparse cases run in the saturation run, not in a run of their own, because the sign-off allows at most
  12 bench runs.
- The sign-off's random mutant draws put no mutant in the new logic. Four faulted versions of refresh failed
  the saturation run outside the sign-off instead.
- The freeze and reset cases of a row in conversion cannot show a wrong flag at the ports, because an
  interrupted row is read and converted again before its write, and a core reset drops it. The Verification
  document gives these weaknesses with the rest.
- Bump phases with one row: the grid and outline are the split derivative's, so the chip must keep release
  1.1's row phase.
- Size: 26,685 placed standard cells and 32 macros, against the requirements' figure of about 50,000 placed
  instances.
- A tool item. ECO 2's early check on its resynthesized netlist (``make eco2-early``, in CI) judges whether the
  scan ports' ``set_max_delay`` bounds match a path, though the sign-off command's help says that an
  unstitched netlist's are not judged, and that netlist has no chains until layout. The row of
  ``signoff/pending`` for it starts with ``tool:``. The same constraints are judged on a stitched layout in CI
  by the spare-cell base's early check (``make spare-early``), and on ECO 2's routed layout by its whole
  sign-off, where they pass. Run again with ``signoff`` 1.6d at commit 0034dbd, the early check gave the same
  result.

Spare-cell base
---------------

**Commit 0034dbd, signed off: SIGNOFF PASS** (31 checks with the record at 8b05ad9), with release 1.2, in the
release run rel12-2 (see the run record Release 1.2 run). The spare-cell base ``sdm_slice_split_spare`` is the split derivative with 44 clusters of 15
spare cells placed and fixed at the floorplan, for ECOs made in metal only. It is a release of the split
derivative in its own right. Its function, ports, registers and ``ID`` version 2 are release 1.1's, its netlist
is the split derivative's synthesis, and its die, core, pins, pin order, macros, grid, clock plan and bump phase
are the split derivative's, which its frozen check holds to release 1.0's placed DEF. ``make spare-layout``
builds it from the settings in ``flow/spare.mk`` (Physical design, Spare cells and metal-only ECO 2), and its
figures are in the table of Release 1.2 above.

What changed from the split derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Floorplan: 44 clusters of two INVx2, two NAND2xp5, two NOR2xp33, an AND2x2, an OR2x2, an AO22x1, an
  AOI22xp5, an OAI22xp5, a BUFx4f, an SDFHx1, a TIELOx1 and a TIEHIx1, every row site within 20 um of a
  cluster. The 660 cells raise the utilization at the floorplan from 52.56% to 52.83%.
- The spares' inputs are tied low by their cluster's TIELOx1 and their outputs are open. Each spare flop is
  clocked from ``core_clk``'s ungated register tree and stands on no scan chain.
- Layout: placement, clock tree and routing are made again around the fixed spares, to 26,685 placed standard
  cells. ``make spare-list`` lists the spares, their free pins and the layers of their tie nets.

Its hand-off views are in ``build/handoff/sdm_slice_split_spare/`` (``make handoff RELEASE=spare``), under the
cell name ``sdm_slice_split_spare``. The Integration notes give the spare plan for the chip team.

Open points:

- The plan estimated about 36 clusters, and the 20 um rule needs 44, because the macros cut the standard-cell
  area into pieces.
- No constant output of a spare is listed for the structure check, which finds none among them and fails an
  entry that matches nothing.
- Bump phases with one row and the size are as for release 1.2 above.

Split delay line derivative
---------------------------

**Commit 5759d41, signed off: SIGNOFF PASS**, 31 checks passed and nothing pending, in its release run
splitrel-1 from a clean checkout (run record Split derivative release run), which also rebuilt releases 1.0 and
1.1, the tall derivative and the faster grade byte for byte with their recorded figures. The
derivative ``sdm_slice_split`` is release 1.1's function with the delay line's memory on 20 ``fakeram_512x8``
in four clock-gated banks, laid out in release 1.1's slot: the same die, core, pins, pin order and bump phase,
which its sign-off holds to release 1.0's placed DEF, so that a chip floorplan can take either. No macro stands
turned, so the router leaves no marker, and the open routing item of releases 1.0 and 1.1 does not arise.
Releases 1.0 and 1.1, the tall derivative and the faster grade stay as they are. The same stage scripts build
it (``make split-layout``), driven by the settings in ``flow/split.mk`` (Physical design, Split delay line
derivative). Run split-3 passed every check of the sign-off but the record check, which had no row yet; run
split-4, the same layout signed off at the worst phase of release 1.1's row of bumps with ``--record``, wrote
that row.

What changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the delay line's implementation changes. The function, ports, registers and the Table map's tables and
count stores are release 1.1's.

- RTL: one file replaces release 1.1's 2048x39 wrapper, with the same module name and ports. It places the
  2048 x 39 memory on 20 ``fakeram_512x8`` in four banks of five, the bank on ``address[1:0]`` and the macro
  row on ``address[10:2]``, with bit 39 written 0. Each bank has a clock gate enabled only for an access to it,
  with ``test_enable`` tied low, and the registered bank of the last access selects ``read_data``.
- Synthesis: the same script and settings with the 512x8's views, and the reset synchronizers keep their
  borders. Optimized into the APB registers' logic, their test-mode bypass no longer cut ``apb_presetn`` from
  the registers with ``test_mode`` held low, and the sign-off's crossings check found the raw reset at 761 of
  them (run split-2).
- Layout: the 20 macros stand in one row at the north edge in place of the turned ``fakeram7_2048x39``. Each
  bank gate is sized up and drives a buffer to its five macros, the register clock tree is built to 15 ps, and
  the grid is made denser for the derivative's power. The drop is signed off at the bump shift (46, 0) um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Split derivative (splitrel-1)
   * - setup at SS, func; shift
     - >= 0
     - +50.6 ps; +238.4 ps
   * - hold at SS and FF (est. through the macros)
     - >= 0
     - +36.2 ps, +11.3 ps
   * - clock skew at SS, macro lead at FF
     - 30 ps, 45 ps
     - 24.2 ps, 70 to 95 ps
   * - static drop at the signed-off bump phase (46, 0) um; at release 1.1's phase (est.)
     - 2% (the power plan: 12.6 mV)
     - 1.63% (11.4 mV, VDD); 1.11% (7.75 mV, VSS) in the sweep of split-3
   * - power, workload at TT; at SS (est.)
     -
     - 76.4 mW; 75.7 mW in split-4
   * - core area; utilization at the floorplan, placed
     - 23,200 to 23,800 um²; 52%
     - 23,337.4 um²; 52.6%, 55.6%
   * - synthesized cells; placed standard cells
     -
     - 19,023; 25,766
   * - SLVT share of placed cells; in synthesis
     - 32%
     - 1.9%; 3.0%
   * - router markers
     - 0
     - 0
   * - DRC (50 of 248 windows), LVS
     - pass
     - pass, pass
   * - own checks (scan shift, reset xcheck, SLVT, table map), hand-off check
     - pass
     - pass
   * - latency and throughput (bench run ``workload``)
     - 8 cycles, 2 symbols
     - 8, 2
   * - coverage; mutants
     - 90%; 26/30, 14/20
     - 99.7%, 99.0%; 30/30, 19/20

Its hand-off views are in ``build/handoff/sdm_slice_split/`` (``make handoff RELEASE=split``), each under the
cell name ``sdm_slice_split``, and ``make handoff-check RELEASE=split`` passes on its eight views. Besides the
memory list the chip needs the SRAM release's ``fakeram_512x8``. The Integration notes give its macros, its
drop at each bump phase swept and the share left to the chip's grid.

Open points:

- Bump phases with one row: where the 78.6 um die holds one row of the 50 um array, the drop reaches 21.4 mV,
  over 12.6 mV and the sign-off's 2%, so the chip must keep release 1.1's row phase, as release 1.1 must.
- Size: 25,766 placed standard cells and 32 macros, against the requirements' figure of about 50,000 placed
  instances.
- The known weaknesses of the verification are release 1.1's, and the derivative adds three (Verification,
  Split delay line derivative). The unit test reproduces the delay line's pointers rather than instantiating
  the delay line, only two of the sign-off's mutant draws fell in the wrapper, and no scan check tests the bank
  gates' ``test_enable``.
- The bank gates' ``test_enable`` is tied low rather than taking ``scan_en`` like the slice's other clock
  gates, because the wrapper keeps the ports of the 2048x39, which carry no scan enable, and the gates clock no
  flops.

Faster grade
------------

**Signed off (SIGNOFF PASS).** The faster grade ``sdm_slice_tall_fast`` is release 1.1's function with the
core clock at 833 ps (1.2 GHz, 153.6 GBd over 64 slices), synthesized again from release 1.1's sources by
the same script with the clock as its only changed setting, and laid out in the tall derivative's slot: the
same die, core, pins, pin order and bump phase, which its sign-off holds to the derivative's placed DEF, so
that a chip floorplan can take either. Releases 1.0, 1.1 and the derivative stay as they are, and
``make signoff`` rebuilds them byte for byte beside it. The same stage scripts build it
(``make fast-layout``), driven by the settings in ``flow/fast.mk`` (Physical design, Faster grade). No RTL
change was needed.

The grade is commit 765f00d. Its release run fastrel-1 (run record Faster grade release run) started from a
clean checkout of that commit and ran ``make signoff THREADS=8``, which rebuilt and signed off release 1.0,
ECO 1, the derivative and the grade with the own checks of each, then the hand-off views and checks of all
four, the hand-off fault checks of the derivative and the grade, ``make checks-faults``, the grade's sign-off
with ``--record`` and four more DRC draws of the derivative and the grade. Every command ended with exit
status 0. The sign-off of ``sdm_slice_tall_fast`` gives SIGNOFF PASS with 31 checks passed, the record check
among them, and nothing pending. Releases 1.0, 1.1 and the derivative were rebuilt byte for byte and gave their recorded figures. The
figures below are those of fastrel-1, equal to those of the closure run fast-2 (run record Faster grade).

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Faster grade (fastrel-1)
   * - setup at SS, func at 833 ps; shift
     - >= 0
     - +44.0 ps; +136.1 ps
   * - hold at SS and FF (est. through the macros)
     - >= 0
     - +33.8 ps, +12.2 ps
   * - clock skew at SS, macro lead at FF
     - 30 ps, 45 ps
     - 12.2 ps, 63 to 134 ps
   * - static drop at the signed-off bump phase (68.8, 37.5) um; worst of the phases swept (est.)
     - 2% (the power plan: 12.6 mV)
     - 1.72% (12.1 mV, VSS); the same, 24 phases swept
   * - power, workload at 833 ps (est.)
     -
     - 65.3 mW at TT, 64.7 mW at SS
   * - core area; utilization at the floorplan, placed
     - 23,200 to 23,800 um²; 52%
     - 23,402.6 um²; 52.1%, 54.4%
   * - synthesized cells; placed standard cells
     - 44,000 planned
     - 19,712; 25,531
   * - SLVT share of placed cells; in synthesis
     - 32%
     - 4.8%; 7.8%
   * - router markers
     - 0
     - 0
   * - DRC (51 of 252 windows, and four more draws), LVS
     - pass
     - pass, pass
   * - latency and throughput (bench run ``workload``)
     - 8 cycles, 2 symbols
     - 8, 2
   * - coverage; mutants
     - 90%; 26/30, 14/20
     - 99.7%, 99.0%; 29/30, 19/20

Its hand-off views are in ``build/handoff/sdm_slice_tall_fast/`` (``make handoff RELEASE=fast``), each under
the cell name ``sdm_slice_tall_fast``. The Integration notes give its port budgets at 833 ps, the neighbor
link's 28 ps, and its drop at each bump phase with the share left to the chip's grid. The function, and so
every weakness of the verification, is release 1.1's. In fastrel-1 the bench ran at 941 ps, and only the
workload that gives power ran at the grade's clock. The grade's bench now also runs at 833 ps: eight runs
form the extra bench of its sign-off, and ``make fast-bench-833`` runs all twelve. The three reset sweeps had no
vectors then and were listed misses. The model has placed them since the faster grade in the strip, and they
pass (run sfb-5), which leaves ``bench_selftest`` the one miss (Verification, Faster grade). The drop is an estimate and holds at
the phases swept.

Tall derivative
---------------

**Signed off (SIGNOFF PASS).** The derivative ``sdm_slice_tall`` is release 1.1's function, the netlist that
ECO 1 synthesizes, laid out in a core of 135.432 x 172.800 um with every macro upright, for a chip floorplan
that can give the slice a taller slot. It does not replace the strip: releases 1.0 and 1.1 stay as they are,
and ``make signoff`` rebuilds them byte for byte beside it. The same stage scripts build it
(``make tall-layout``), driven by the settings in ``flow/tall.mk`` (Physical design, Tall derivative).

The derivative is commit 6533921. Its release run tallrel-1 (run record Tall derivative release run) started
from a clean checkout of that commit and ran ``make signoff THREADS=8``, which rebuilt and signed off release
1.0, ECO 1 and the derivative with the own checks of each, then the hand-off views and checks of all three,
``make checks-faults`` and the derivative's sign-off with ``--record``. Every command ended with exit status 0.
The sign-off of ``sdm_slice_tall`` gives SIGNOFF PASS with 30 checks passed, the record check among them, and
nothing pending. Releases 1.0 and 1.1 were rebuilt byte for byte and gave their recorded figures. The figures
below are those of tallrel-1, equal to those of the closure run tall-5 (run record Tall derivative).

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Tall derivative (tallrel-1)
   * - setup at SS, func; shift
     - >= 0
     - +49.1 ps; +189.9 ps
   * - hold at SS and FF (est. through the macros)
     - >= 0
     - +36.5 ps, +12.3 ps
   * - clock skew at SS, macro lead at FF
     - 30 ps, 45 ps
     - 10.4 ps, 77 to 142 ps
   * - static drop at the worst bump phase; power at TT (est.)
     - 2%
     - 1.76% (12.3 mV, VSS); 58.7 mW
   * - core area; utilization at the floorplan, placed
     - 23,200 to 23,800 um²; 52%
     - 23,402.6 um²; 52.0%, 55.0%
   * - synthesized cells; placed standard cells
     -
     - 19,410; 25,733
   * - SLVT share of placed cells
     - 32%
     - 2.8%
   * - router markers
     - 0
     - 0
   * - DRC (51 of 252 windows), LVS
     - pass
     - pass, pass
   * - latency and throughput (bench run ``workload``)
     - 8 cycles, 2 symbols
     - 8, 2
   * - coverage; mutants
     - 90%; 26/30, 14/20
     - 99.7%, 99.0%; 29/30, 19/20

Its hand-off views are in ``build/handoff/sdm_slice_tall/`` (``make handoff RELEASE=tall``), each under the
cell name ``sdm_slice_tall``. The Integration notes give its outline, pins, bumps and the channel between
slices. The function, and so every weakness of the verification, is release 1.1's. The drop figure is an
estimate and holds at the worst of the bump phases swept, which leaves 0.24% of the supply to the chip.

Release 1.1
-----------

**Not signed off.** Release 1.1 of ``sdm_slice`` is commit 0b3e74d: functional ECO 1 on release 1.0, LLR
enable (``CONTROL`` bit 2, ``ID`` version 2). LLR enable keeps ``llr_valid`` low until software has loaded the
tables and committed it, and is 0 after either reset, so the FEC decoder never takes LLRs read from rows that
were not loaded. The specification and interface describe both releases. The RTL, model and bench changes are
patches in ``eco/llr_enable``, and the layout is release 1.0's routed database with the changed registers'
cones patched in, every start cell held (Physical design, Functional ECO 1).

Its release run rel11-1 (run record Release 1.1 run) started from a clean checkout of commit 0b3e74d with an
empty build folder and ran ``make signoff THREADS=8``, ``make handoff handoff-check`` for release 1.1 and for
release 1.0, ``make checks-faults`` and the sign-off of ``sdm_slice_eco1`` with ``--record``. Every command
ended with exit status 0. The sign-off of ``sdm_slice_eco1`` gives SIGNOFF OPEN with routing at the delay
line's pins the only open item, as in release 1.0: frozen (ports, pins, pin order, outline, placement, clock
tree), equivalence, crossings and the ECO's goals pass. In the same run the sign-off of ``sdm_slice`` on
release 1.0's rebuilt layout gave rel-1's figures, and both record checks passed 18 of 18.

What changed from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``CONTROL`` bit 2, LLR enable: staged, reset 0, sent with a commit and applied from the update's boundary
  like the thresholds. A data slot to which it is 0 gives ``llr_valid`` low and ``llr_data`` zero at *c* + 8,
  like an idle slot, and is otherwise still a data slot (counted, sent to the neighbors). Cleared at C after a
  core reset, together with counting enable.
- In release 1.1 ``ID`` reads version 2 (reset value ``0x5344_0202``).
- The start-up and threshold-change sequences set LLR enable after the loads; a commit decided at edge C is
  accepted and goes with the resend (specified for both releases, design review E6).
- Layout: 329 cells added, 33 removed, 46 resized, none moved, 837 nets routed again. Scan chains 3 and 7 grow
  from 502 to 504 and from 766 to 768 flops. Ports, pins, outline, macros, placement, clock tree and power grid
  are release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Release 1.0 (rel-1)
     - Release 1.1 (rel11-1)
   * - setup at SS, func; shift
     - >= 0
     - +48.0 ps; +242.9 ps
     - +46.9 ps; +242.1 ps
   * - hold at SS and FF (est. through the macros)
     - >= 0
     - +35.8 ps, +12.3 ps
     - +35.8 ps, +12.3 ps
   * - clock skew at SS, macro lead at FF
     - 30 ps, 45 ps
     - 20.0 ps, 69 to 87 ps
     - 20.0 ps, 69 to 87 ps
   * - static drop, worst rail; power at TT (est.)
     - 2%
     - 1.28%; 58.4 mW
     - 1.28%; 58.4 mW
   * - synthesized cells; placed standard cells, utilization
     -
     - 18,974; 24,288, 54.7%
     - 19,410; 24,584, 54.8%
   * - SLVT share of placed cells
     - 32%
     - 0.8%
     - 0.8%
   * - router markers
     - 0
     - 268 (open)
     - 268 (open), the same line for line
   * - DRC (50 of 248 windows), LVS
     - pass
     - pass, pass
     - pass, pass
   * - own checks (scan shift, reset xcheck, SLVT, table map), hand-off check
     - pass
     - pass
     - pass
   * - latency and throughput (bench run ``workload``)
     - 8 cycles, 2 symbols
     - 8, 2
     - 8, 2
   * - bench: twelve runs, RTL simulation
     - 40 s
     - 670,853 cycles, 14.7 s
     - 861,143 cycles, 29.4 s
   * - coverage; mutants
     - 90%; 26/30, 14/20
     - 99.7%, 99.0%; 29/30, 19/20
     - 99.7%, 99.0%; 29/30, 19/20

Release 1.1's hand-off views are in ``build/handoff/release-1.1/`` (``make handoff``), and release 1.0's in
``build/handoff/release-1.0/`` (``make handoff RELEASE=1.0``); the hand-off check passed on both in rel11-1.
They are made as the Hand-off views section below says, from each release's routed database. Release 1.1
leaves open what release 1.0 does (Open items below), and adds two weaknesses of the verification: the restart
of start-up from the loads after a core reset is a rule for software and is not tested, and the thresholds
that the resend carries after a core reset no longer show at the ports, because LLR enable is 0 until
software commits again.

Release 1.0
-----------

**Not signed off.** Release 1.0 of ``sdm_slice`` is commit c887d85. Its release run (rel-1, run record
Release 1.0 run) gives SIGNOFF OPEN: every check of the sign-off command passes except routing, which is open
at the pins of the turned delay line. The release bars of the sign-off command (``--release``) are not
claimed, because an item is open. The project's own checks pass.

The release holds the RTL and testbench, the reference model and its vectors, the constraints of modes
``func`` and ``shift``, the synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO
scripts, the sign-off configuration, the documents in ``doc/`` and the run records in ``runs/``. ``make
signoff`` rebuilds the layout from the RTL and signs it off, and ``make handoff`` writes the hand-off views.

The RTL was frozen at commit 8f994e7, after the first full pass called for no RTL change. The outline is the
one that 52% gives for that RTL's scanned netlist (run place-4: standard cells 3,049.5 um², macros
9,085.2 um²), a core of 305.424 x 76.410 um and a die of 307.584 x 78.570 um (24,166.9 um²). The flow holds
it through the setting ``FLOW_CORE_SIZE``, and the locked limits hold the die area as a goal. The reset change
of the closure review (Design review, C4) changed a few gates of the APB side after the freeze, and the outline
stayed as it was.

Results of the release run
--------------------------

The release run rel-1 started from a clean checkout of commit c887d85 with an empty build folder, and ran
``make signoff THREADS=8`` and then ``make handoff handoff-check THREADS=8``. Both ended with exit status 0.
Its routed layout is byte for byte that of the closure run back-4 (run record Closure after the reset change).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Required
     - rel-1
   * - setup slack, func SS (est. through the macros)
     - >= 0
     - +48.0 ps
   * - hold slack, func SS and FF (est. through the macros)
     - >= 0
     - +35.8 ps, +12.3 ps
   * - setup slack, shift SS
     - >= 0
     - +242.9 ps
   * - clock skew at SS, macro lead at FF
     - 30 ps, 45 ps
     - 20.0 ps, 69 to 87 ps
   * - static drop, worst rail (est.)
     - 2%
     - 1.28% (VSS)
   * - power at TT, workload (est.)
     -
     - 58.4 mW
   * - placed standard cells, utilization
     -
     - 24,288, 54.7%
   * - SLVT share of placed cells
     - 32%
     - 0.8%
   * - router markers
     - 0
     - 268, all at the delay line's pins (open)
   * - DRC (50 of 248 windows), LVS
     - pass
     - pass, pass
   * - project's own checks (scan shift, reset xcheck, SLVT, table map), hand-off check
     - pass
     - pass
   * - latency and throughput (bench run ``workload``)
     - 8 cycles, 2 symbols
     - 8, 2
   * - coverage, mutants
     - 90%; 26/30, 14/20
     - 99.7%, 99.0%; 29/30, 19/20

Figures marked (est.) rest on the SRAMs' typical-only timing views, derated by 10%, or on their abstract power
views with the specification's macro estimates added.

The two measured results of the requirements:

- The build fails on any instance of the withdrawn ``fakeram7_256x32``. The sign-off's faults check plants it
  in the RTL of a copy of the project, and synthesis then stops with ``check_withdrawn: FAIL withdrawn macro``
  naming each of the eight instances. ``make checks-faults`` plants one instance in a copy of the routed DEF
  and of the GDS, and the same check stops on each (run record Withdrawn 256x32 macro).
- The testbench shows the slice cycle-exact against the reference model at the original latency of eight
  cycles. Each of the twelve bench runs compares ``llr_valid`` and ``llr_data`` with the model in every
  checked cycle, together with ``nbw_tx``, ``nbe_tx`` and every APB read and PSLVERR. The run ``workload``
  prints ``latency_cycles 8`` and ``symbols_per_cycle 2``, which the sign-off reports as
  ``bench_latency_cycles`` and ``bench_symbols_per_cycle``.

Hand-off views
--------------

``make handoff`` writes GDS, LEF, Liberty at SS and FF, the routed netlist, SPEF and the SDC of each mode into
``build/handoff/release-1.1/``, or with ``RELEASE=1.0`` into ``build/handoff/release-1.0/``, and ``make
handoff-check`` confirms them. (In release 1.0's own commit the target wrote release 1.0's views into
``build/handoff/``.) The Integration notes give, for each view, what
it was made from and what it leaves out. In short: the GDS holds the three fakeram masters as empty cells, the
Liberty views are written one corner a session from constraints without ``set_driving_cell``, every timing
arc through a macro is an estimate, and the GDS and LEF are not DRC-clean at the delay line's pins.

Open items
----------

The sign-off's pending list (``signoff/pending``) has one row:

``sdm_slice:routing:rules/*``: 268 router markers on M4 (178 shorts, 78 metal spacing, 11 corner spacing, 1 end-of-line keep-out), all on the south edge of the turned delay line (fakeram7_2048x39). In a FinFET kit a memory's gates and fins run one way, so a real macro stands only in R0, MX, MY or R180. The kit's abstract declares R90 symmetry, but turned by R90 its 24 nm M4 pins, under the LEF's blanket M4 obstruction, admit no access within the technology LEF and the deck: no kit via fits inside a pin, and a wrong-way M4 piece narrower than 44 nm breaks M4.W.5. The outline (about 4:1 at 52%) and the memory list are requirements, so the macro must stand turned in the 76 um strip. Upright in a trial core 172.8 um tall (run pins-7, not the design) the same netlist routes with no marker. The best turned attempt, escape stubs, passes routing, and the drc check then counted 64 M4.W.5 markers in the 50 of the die's 248 windows that it drew. The way out is a view of the 2048x39 from the SRAM release with its long side horizontal and its pins on that edge, which the project cannot make. This is not a fault of the sign-off command, which reads the kit correctly. Record: "Pin access of the turned delay line".


Other open points:

- Size: the design has 24,288 placed standard cells and 13 macros, against the requirements' figure of about
  50,000 placed instances. ``LANES`` is at its upper limit of 2, and the planned size was corrected to the
  measured count (design review R8).
- The known weaknesses of the verification, as the Verification document lists them:

- ``LANES`` = 1 is not in the sign-off bench, because a bench may not override the top's parameters; the data
  path and adaptation units ran at ``LANES`` = 1 in their own unit benches only.
- A command that completes at R2 is taken only because of the required clock ratio; the runs show it at the
  bench's ratio of 10.6, not at the limit of eight.
- The acknowledge's fall, where each reset sweep ends, is not seen at the ports, so the sweeps run to the
  latest fall that the model's bounds allow.
- A clear under a core reset shows only in status.
- Which of the four reset points at a table write the write survives is read from the bench, not from the
  specification.
- Where the APB side's first sight of a core reset (C) decides an access's outcome, PSLVERR is not checked,
  and the counting enable of the resent configuration is not seen.
- The APB side's synchronizers of the core's status bits have no reset of their own, by design.

Targets by level
----------------

The tables below give every level's figures against the requirements, except those of release 1.2, which the
Release 1.2 section above gives. Each column names the run that gave its figures, and a cell
names another run where its figure comes from one.

.. figure:: layouts.png
   :width: 100%

   Top left, release 1.1, the routed strip of 307.6 x 78.6 um, with the 329 cells of ECO 1 ringed in red.
   Bottom left, the split derivative in the same slot, its delay line in a row of 20 macros at the north edge.
   Right, the tall derivative, 137.6 x 175.0 um, and the faster grade in the same slot. All are drawn at one
   scale.

``make split-picture`` drew it from the routed DEFs of release 1.1 (``make eco1-picture``, byte for byte that
of run rel11-1), the split derivative (run split-3, byte for byte that of splitrel-1), the tall derivative
(tallrel-1) and the faster grade (fastrel-1). Release 1.0's picture is ``doc/layout.png``
(``make layout-picture``).

Figures marked (est.) rest on the SRAMs' typical-only timing views, derated by 10%, or on their abstract power
views, to which the specification's macro estimates are added.

Releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are from its release run rel11-1 of commit 0b3e74d, which rebuilt and signed off release
1.0 and then release 1.1 from a clean checkout with the project's own checks, and then made the hand-off views
of both. Release 1.0's figures are those of its own release run rel-1 of commit c887d85, which rel11-1 gave
again with release 1.0's layout byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 18 18 32 32

   * - Requirement
     - Target
     - Release 1.0 (rel-1)
     - Release 1.1 (rel11-1)
   * - core clock, setup at SS
     - 941 ps
     - +48.0 ps (est. through the macros)
     - +46.9 ps (est. through the macros)
   * - hold at SS and FF
     - met
     - +35.8 ps SS, +12.3 ps FF (est. through the macros)
     - +35.8 ps SS, +12.3 ps FF (est. through the macros)
   * - APB clock and scan shift, setup at SS
     - 10 ns
     - +242.9 ps
     - +242.1 ps
   * - latency, symbol in to LLRs out
     - 8 cycles, cycle-exact against the reference model
     - 8, every run cycle-exact
     - 8 (``bench_latency_cycles``), every run cycle-exact
   * - throughput
     - 2 symbols per cycle
     - 2
     - 2 (``bench_symbols_per_cycle``, bench run ``workload``)
   * - SLVT share of cells
     - at most 32%
     - 0.8% placed, 2.9% in synthesis
     - 0.8% placed, 4.7% in synthesis (``make checks``)
   * - starting utilization
     - 52%
     - 52.0% at the floorplan, 54.7% routed
     - 52.0% at release 1.0's floorplan, 54.8% routed
   * - outline
     - about 4:1
     - core 305.424 x 76.410 um (4.00:1)
     - release 1.0's core, held by the frozen check
   * - static IR drop
     - at most 2% per rail
     - 1.28% VSS, 1.23% VDD (est.)
     - 1.28% VSS, 1.23% VDD (est.)
   * - power at TT, workload
     - none set
     - 58.4 mW, macros 54.3 mW (est.)
     - 58.4 mW, macros 54.3 mW (est.)
   * - clock skew, macro lead at FF
     - flops within 30 ps, macros 45 ps early
     - 20.0 ps; 69 to 87 ps
     - 20.0 ps; 69 to 87 ps (``make clock-report``)
   * - routing on M1 to M7
     - clean
     - 268 router markers, all at the delay line's pins (open)
     - the same 268 markers, line for line (open)
   * - DRC, LVS
     - no class beyond a stock block's
     - DRC passes in the 50 of the die's 248 windows that the check drew (74,315 markers in rules that stock
       blocks break too are not judged). LVS passes by metal tracing, the SRAMs as black boxes.
     - DRC passes in the same 50 windows (74,560 markers in 13 such rules not judged). LVS passes by metal
       tracing.
   * - withdrawn 256x32 macro
     - build fails on any instance
     - Fails on an instance planted in the RTL (the sign-off's faults check of rel-1 and rel11-1), in the DEF
       and in the GDS (``make checks-faults`` of rel11-1). Run record Withdrawn 256x32 macro.
     - The same check runs on the ECO's netlist, DEFs and GDS, and is shown failing on release 1.0's files.
   * - size
     - about 50,000 placed instances
     - 24,288 placed standard cells and 13 macros (18,974 in synthesis)
     - 24,584 placed standard cells and 13 macros (19,410 in synthesis)
   * - coverage; mutants
     - 90%; 26 of 30 and 14 of 20
     - 99.7% lines, 99.0% branches; 29 of 30, 19 of 20
     - 99.7% lines, 99.0% branches; 29 of 30, 19 of 20
   * - ECO 1: cells added, removed, moved; nets routed again
     - 380, 41, 0; 1,520
     -
     - 329, 33, 0; 837
   * - bench, twelve runs
     - all runs under 40 s
     - 670,853 cycles, 14.7 s
     - 861,143 cycles, 29.4 s

The derivatives and the spare-cell base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tall derivative's figures are from its release run tallrel-1 of commit 6533921, the faster grade's from
fastrel-1 of commit 765f00d and the split derivative's from splitrel-1 of commit 5759d41. Each of these runs
also gave every earlier level's figures again. The faster grade's core clock is 833 ps, and every other
requirement stands as written. The split derivative's power at SS and its sweep of bump phases come from runs
split-3 and split-4 on the same layout. The spare-cell base's figures are from its sign-off run spare-1, which
the release run rel12-2 of commit 0034dbd gave again when it rebuilt all seven levels from a clean checkout
(run record Release 1.2 run).

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - Requirement
     - Target
     - Tall derivative (tallrel-1)
     - Faster grade (fastrel-1)
     - Split derivative (splitrel-1)
     - Spare-cell base (spare-1)
   * - core clock, setup at SS
     - 941 ps, the grade 833 ps
     - +49.1 ps
     - +44.0 ps at 833 ps
     - +50.6 ps
     - +53.3 ps
   * - hold at SS and FF
     - met
     - +36.5 ps SS, +12.3 ps FF
     - +33.8 ps SS, +12.2 ps FF
     - +36.2 ps SS, +11.3 ps FF
     - +36.9 ps SS, +12.3 ps FF
   * - APB clock and scan shift, setup at SS
     - 10 ns
     - +189.9 ps
     - +136.1 ps
     - +238.4 ps
     - +202.4 ps
   * - latency
     - 8 cycles, cycle-exact
     - 8, every run cycle-exact
     - 8, every run cycle-exact
     - 8, every run cycle-exact
     - 8, every run cycle-exact
   * - throughput
     - 2 symbols per cycle
     - 2
     - 2
     - 2
     - 2
   * - SLVT share of cells
     - at most 32%
     - 2.8% placed, 4.7% in synthesis
     - 4.8% placed, 7.8% in synthesis
     - 1.9% placed, 3.0% in synthesis
     - 1.5% placed, 3.0% in synthesis
   * - starting utilization
     - 52%
     - 52.0% at its floorplan, 55.0% routed
     - 52.1% at its floorplan, 54.4% routed
     - 52.6% at its floorplan, 55.6% routed
     - 52.8% at its floorplan with the spares, 55.8% routed
   * - outline
     - about 4:1
     - core 135.432 x 172.800 um, 23,402.6 um² (goal 23,200 to 23,800 um²), every macro upright
     - the derivative's core, outline, pins and pin order, held by the frozen check against its placed DEF
     - release 1.1's die, core, pins and pin order, held by the frozen check; 32 macros upright
     - release 1.1's die, core, pins and pin order, held by the frozen check
   * - static IR drop
     - at most 2% per rail
     - 1.76% VSS, 1.37% VDD at the worst bump phase swept (est.)
     - 1.72% VSS, 1.31% VDD at the signed-off phase, the worst of 24 phases swept in fast-2 (est.)
     - 1.63% VDD at the signed-off phase (46, 0) um, the worst of release 1.1's row of bumps in split-3 (est.);
       over 2% at phases with one row of bumps on the die (open)
     - 1.53% VDD, 1.46% VSS at (46, 0) um (est.); over 2% at phases with one row of bumps, as the split
       derivative (open)
   * - power at TT, workload
     - none set
     - 58.7 mW, macros 54.3 mW (est.)
     - 65.3 mW at 833 ps, macros 61.2 mW (est.); 64.7 mW at SS
     - 76.4 mW, macros 71.8 mW (est.); 75.7 mW at SS in split-4
     - 76.7 mW, macros 71.8 mW (est.)
   * - clock skew, macro lead at FF
     - flops within 30 ps, macros 45 ps early
     - 10.4 ps; 77 to 142 ps
     - 12.2 ps; 63 to 134 ps
     - 24.2 ps; 70 to 95 ps at all 32 macros
     - 14.8 ps; 86 to 108 ps at all 32 macros
   * - routing on M1 to M7
     - clean
     - 0 markers
     - 0 markers
     - 0 markers
     - 0 markers
   * - DRC, LVS
     - no class beyond a stock block's
     - DRC passes in 51 of 252 windows (168,639 stock markers not judged); LVS passes
     - DRC passes in 51 of 252 windows (242,306 stock markers not judged) and in four more draws; LVS passes
     - DRC passes in 50 of 248 windows (243,421 stock markers not judged) and in four more draws; LVS passes
     - DRC passes in 50 of 248 windows (242,956 stock markers not judged), and in four more draws in rel12-2;
       LVS passes
   * - withdrawn 256x32 macro
     - build fails on any instance
     - the same checks on its netlist, DEFs and GDS; its faults check plants one in the RTL
     - the same checks on its netlist, DEFs and GDS; its faults check plants one in the RTL
     - the same checks on its netlist, DEFs and GDS; its faults check plants one in the RTL
     - the same checks on its netlist, DEFs and GDS; its faults check plants one in the RTL
   * - size
     - about 50,000 placed instances
     - 25,733 placed standard cells and 13 macros (19,410 in synthesis)
     - 25,531 placed standard cells and 13 macros (19,712 in synthesis)
     - 25,766 placed standard cells and 32 macros (19,023 in synthesis)
     - 26,685 placed standard cells, 660 of them spares, and 32 macros (19,023 in synthesis)
   * - coverage; mutants
     - 90%; 26 of 30 and 14 of 20
     - 99.7% lines, 99.0% branches; 29 of 30, 19 of 20
     - 99.7% lines, 99.0% branches; 29 of 30, 19 of 20
     - 99.7% lines, 99.0% branches; 30 of 30, 19 of 20
     - 99.7% lines, 99.0% branches; 30 of 30, 19 of 20
   * - bench, twelve runs
     - all runs under 40 s
     - release 1.1's, 19.8 s
     - release 1.1's, 18.6 s
     - release 1.1's on its RTL, 15.8 s
     - release 1.1's on the split derivative's RTL, 21.3 s
