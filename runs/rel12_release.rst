Release 1.2 run
===============

This record covers two release runs of the spare-cell base ``sdm_slice_split_spare`` and release 1.2
(``sdm_slice_split_eco2``). Each began from a fresh clone with an empty build folder and the locked limits
beside the checkout, and rebuilt all seven levels with ``make signoff``. Run rel12-1, of commit dbab94c, found a
fault in ECO 2's rules and was then cut off. Run rel12-2, of commit 0034dbd, is the release run.

Run rel12-1 (commit dbab94c)
----------------------------

``make signoff THREADS=8`` gave release 1.0 and ECO 1 SIGNOFF OPEN on their routing item, and SIGNOFF PASS for
the tall derivative, the faster grade and the split derivative. The spare-cell base failed only ``record``, since
``runs/signoff.csv`` had no rows for it yet. ECO 2 stopped in make after 4,884 s. The rule for its base netlist
named its first prerequisite, the stage's input record, as the DEF to read, where it had to name the base's
routed DEF. In the build folders of the earlier sessions that rule had run only while the right file came
first. Commit 0034dbd makes the rule name ``eco.def`` of the base. It also makes ECO 2's views for hand-off come
from ECO 2's layout stage.

The DEFs of releases 1.0 and 1.1, the tall derivative, the faster grade and the split derivative, placed and
routed, were byte for byte those of splitrel-1. The hand-off of the base, its check and its faults check, ``make
checks-faults``, ``make spare-list`` and ``make spare-list-faults`` passed. The base's sign-off with
``--record`` gave SIGNOFF PASS. The run's machine was then shut down while ECO 2 was being built again at commit
0034dbd. Its build folder and logs were lost with it, so no figure of rel12-1 appears in the tables below.

Run rel12-2 (commit 0034dbd)
----------------------------

It ran these commands, one after the other unless marked, in the fresh clone:

.. code-block:: text

   make signoff THREADS=8                                                  exit 2   (5,117 s)
   make handoff handoff-check RELEASE=spare, then handoff-check-faults     exit 0   (58 s)
   make handoff handoff-check RELEASE=eco2, then handoff-check-faults      exit 0   (107 s)
   make checks-faults THREADS=8                                            exit 0   (10 s)
   make spare-list spare-list-faults THREADS=8                             exit 0   (9 s)
   signoff run signoff/sdm_slice_split_spare.toml -j 6 --record            exit 0   (1,034 s)   } side by side
   signoff run signoff/sdm_slice_split_eco2.toml -j 6 --record             exit 0   (893 s)     } with the
   make spare-drc-draws THREADS=4                                          exit 2   (22 s)      } draws
   make eco2-drc-draws THREADS=4                                           exit 0   (900 s)     }
   make eco2-picture THREADS=8                                             exit 0   (94 s)
   make eco2-paths THREADS=8                                               exit 0   (96 s)
   make spare-list SPARE_LIST_DEF=build/eco2/layout/eco.def                exit 0   (4 s)

The two ``--record`` runs each had an ``--out`` of their own. The clone was then moved to commit 8b05ad9 with
``git pull``. That commit adds the rows that those runs wrote to ``runs/signoff.csv``, and 9d021a2 before it
changes only where the floorplan check writes its faulted copies. No stage's input changed, and make rebuilt
nothing. Three more runs went side by side on the same build:

.. code-block:: text

   make spare-drc-draws THREADS=4                                          exit 0   (1,091 s)
   signoff run signoff/sdm_slice_split_spare.toml -j 5 (own --out)         exit 0   (1,398 s)
   signoff run signoff/sdm_slice_split_eco2.toml -j 5 (own --out)          exit 0   (1,436 s)

``make signoff`` exits 2 because a level fails. Here the spare-cell base and ECO 2 failed ``record`` only, as
``runs/signoff.csv`` had no rows for them before the ``--record`` runs. Every other check of theirs passed, and
each level's own checks passed.

The first ``make spare-drc-draws`` stopped in the floorplan check before any draw. It ran at the same time as
``make eco2-drc-draws``, and both called the base's floorplan check. That check wrote its faulted copies into
one folder beside the DEF, so one call read a copy that the other was still writing (``no DIEAREA in
spare_cell_not_fixed.def``). Commit 9d021a2 gives each call a scratch folder of its own. Two calls at once on
the same inputs then caught all 23 cases each. The draws were run again alone, after the records.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF OPEN sdm_slice (not signed off): 29 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF OPEN sdm_slice_eco1 (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_slice_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sdm_slice_tall_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sdm_slice_split: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL sdm_slice_split_spare (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL sdm_slice_split_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

   --record (commit 0034dbd):
   SIGNOFF PASS sdm_slice_split_spare: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS sdm_slice_split_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

   with the records (commit 8b05ad9):
   SIGNOFF PASS sdm_slice_split_spare: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sdm_slice_split_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The first five levels' ``record`` passed 18 of 18 figures each in ``make signoff``, and so did the two new
levels' in the runs with the records, so each level gave its recorded figures again.

Figures
-------

From the sign-off reports of ``make signoff`` in rel12-2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare-cell base
     - Release 1.2 (ECO 2)
   * - setup at SS, func; shift
     - +53.3 ps; +202.4 ps
     - +53.3 ps; +202.4 ps
   * - hold at SS; FF
     - +36.9 ps; +12.3 ps
     - +36.9 ps; +12.3 ps
   * - register skew of ``core_clk`` (sign-off)
     - 13.2 ps
     - 13.2 ps
   * - power at TT (workload); macros
     - 76.66 mW; 71.78 mW
     - 76.66 mW; 71.78 mW
   * - static drop at (46, 0) um
     - 10.69 mV (1.53%)
     - 10.69 mV (1.53%)
   * - synthesized cells; wire length
     - 19,023; 323,998 um
     - 19,090; 324,420 um
   * - cells added, removed, moved, resized; nets routed again
     - not bounded
     - 0, 0, 0, 0; 55 (goal at most 58)
   * - frozen check
     - 3 of 3
     - 10 of 10
   * - coverage, lines and branches; mutants, all and control
     - 99.7%, 99.0%; 100%, 95%
     - 99.7%, 99.0%; 100%, 95%

These are the figures of runs spare-1 and eco2-2 (run records Spare-cell base and ECO 2). The own checks
passed on both layouts: scan shift through 8 chains (ECO 2's chain list has the two stitched spare flops), the
reset xcheck, SLVT 1.5% routed (3.0% and 3.2% in synthesis), the table map with the delay line's row map, and
the clock report (skew within 30 ps, every macro at least 45 ps ahead at FF). ``make spare-list`` listed 44
clusters and 660 cells on the base with no spare used and tie nets on M2 to M4 only. On ECO 2's DEF it listed 19
used spares with 55 pins, and no fault. ``make spare-list-faults`` caught its stub of M1 on
``spare_c05_low``.

``make eco2-paths`` on the two routed layouts, in ps:

.. code-block:: text

   group                                setup SS (base, ECO 2)   hold FF (base, ECO 2)
   stage a registers (entry select)        51.82    51.23          24.96    24.94
   row registers (stage c)                140.46   135.51          63.94    64.04
   prdata[0] (version bit)               3933.86  3916.63          41.15    41.15
   spare flops' data                     untimed    27.66        untimed    37.41
   spare flops' scan input               untimed   750.61        untimed    20.59

``make eco2-picture`` drew ``doc/layout_eco2.png`` byte for byte as committed.

Hand-off
--------

``make handoff RELEASE=spare`` and ``RELEASE=eco2`` built eight views each, under the cell names
``sdm_slice_split_spare`` and ``sdm_slice_split_eco2``. The hand-off check passed on both, and ECO 2's LEF
equals the base's apart from the cell name. ``make handoff-check-faults`` saw the check fail on each bad input:
a Liberty view without ``apb_pready`` and a GDS with a wrong top cell for the base, and the wrong top cell and a
LEF with one pin moved for ECO 2. ``make checks-faults`` saw every own check fail on its bad input.

DRC draws
---------

The drc check of each level with ``--seed N``, each in a folder of its own. Each draw takes 50 of the die's 248
windows, so the DRC is judged on samples, not on the whole die. The sign-off's own draw (no seed) passed in
``make signoff`` too.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Result
     - Markers in rules that stock blocks break too (not judged)
   * - ``sdm_slice_split_eco2``
     - 1
     - PASS
     - 246,613
   * - ``sdm_slice_split_eco2``
     - 2
     - PASS
     - 244,307
   * - ``sdm_slice_split_eco2``
     - 3
     - PASS
     - 242,444
   * - ``sdm_slice_split_eco2``
     - 4
     - PASS
     - 245,236
   * - ``sdm_slice_split_spare``
     - 1
     - PASS
     - 246,600
   * - ``sdm_slice_split_spare``
     - 2
     - PASS
     - 244,311
   * - ``sdm_slice_split_spare``
     - 3
     - PASS
     - 242,435
   * - ``sdm_slice_split_spare``
     - 4
     - PASS
     - 245,216

Digests
-------

``sha256sum`` of the routed DEFs and synthesized netlists in rel12-2's build folder, first 16 digits, so that
a later run can be compared without this machine:

.. code-block:: text

   b76590ed7998066a  build/layout/eco.def            release 1.0
   5aa184845ee2d8be  build/eco1/layout/eco.def       release 1.1
   f590a1597cfa614a  build/tall/eco.def              tall derivative
   730d915c068b60ad  build/fast/eco.def              faster grade
   5191166d5cbfc6ef  build/split/eco.def             split derivative
   befc85db0d5b99fd  build/spare/eco.def             spare-cell base
   6745c9187771eaed  build/eco2/layout/eco.def       release 1.2
   68ad854af1fa206c  build/synth/sdm_slice.synth.v   release 1.0
   5fcd2c3505ea57f5  build/eco1/synth/sdm_slice.synth.v
   e00a1569a919e857  build/fast/synth/sdm_slice.synth.v
   2c7922ab2c824bc9  build/split/synth/sdm_slice.synth.v
   5aabab217c61b878  build/eco2/synth/sdm_slice.synth.v

The earlier release runs' build folders are gone from this machine, so the five earlier levels' layouts were
compared with those runs by the sign-off's record (18 of 18 figures each), not byte for byte. The GDS files
carry a date in their header and are left out.

What failed or went unchecked
-----------------------------

- ``make signoff`` failed ``record`` on the two new levels before their rows existed, as above. The release
  bars (``--release``) were not applied to any level.
- The first DRC draws of the base failed at the race in the floorplan check, and were run again.
- The sweep of bump phases was not run again, since the base's grid and outline are the split derivative's.
  The drop above 2% at phases with one row of bumps stands.
- The early check of ECO 2's resynthesized netlist is not part of this run. In this session it still judged
  the scan ports' bounds and left them open on the pending row, as its tool item says.
