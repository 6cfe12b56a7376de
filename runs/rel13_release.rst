Faster grade in the strip release run
=====================================

Run rel13-1 cloned commit 10337c6 into a clean folder beside the checkout, with an empty build folder, and
rebuilt all eight levels with ``make signoff``. The grade's sign-off rows were already in ``runs/signoff.csv``
(run sfast-2), so the one ``make signoff`` gave every level's verdict. Every command ended with exit status 0.

Commands
--------

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=12                                        exit 0   (5,828 s)
   make handoff handoff-check RELEASE=sfast THREADS=8                            exit 0   (57 s)
   make handoff-check-faults RELEASE=sfast THREADS=8                             exit 0   (4 s)
   make checks-faults THREADS=8                                                  exit 0   (9 s)
   make sfast-bench-833 THREADS=4                                                exit 0   (6 s)
   make sfast-bench-833-faults THREADS=4                                         exit 0   (3 s)
   make sfast-power-833 THREADS=4                                                exit 0   (38 s)
   make sfast-spare-list                                                         exit 0   (5 s)
   signoff run signoff/sdm_slice_split_fast.toml -j 8 --record (own --out)       exit 0   (1,028 s)  } side
   make sfast-drc-draws THREADS=4                                                exit 0   (1,012 s)  } by side

``make sfast-bench-833`` and ``make sfast-power-833`` took seconds because ``make signoff`` had already made the
vectors at 833 ps and the routed layout they read.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN sdm_slice (not signed off): 28 passed; open: routing
   SIGNOFF OPEN sdm_slice_eco1 (not signed off): 28 passed; open: routing
   SIGNOFF PASS sdm_slice_tall: 29 passed
   SIGNOFF PASS sdm_slice_tall_fast: 30 passed
   SIGNOFF PASS sdm_slice_split: 30 passed
   SIGNOFF PASS sdm_slice_split_spare: 30 passed
   SIGNOFF PASS sdm_slice_split_eco2: 30 passed
   SIGNOFF PASS sdm_slice_split_fast: 30 passed; not applicable: lock, antenna, rebuilt, levels

The record check passed 18 of 18 figures on each of the eight levels. Releases 1.0 and 1.1 stay open on the
routing item of their pending rows, as before, and the spare-cell base and release 1.2 now pass with no pending
row of their own. The own checks passed on every level. On the grade they gave scan shift through all eight
chains, the four-state reset check with no output unknown, SLVT 6.7% routed and 8.1% in synthesis, the table map
with the delay line's row map, the clock report (skew within 30 ps, every macro at least 45 ps ahead at FF) and
the spare list:

.. code-block:: text

   spare-list: 44 clusters, 660 cells, 0 used (0 pins); tie net wires on M2 in 44, M3 in 44, M4 in 13; 0 faults

The ``--record`` run on the grade passed 29 checks and wrote the grade's 16 figures again, equal to the committed
rows (the clone's ``runs/signoff.csv`` was unchanged). The four DRC draws passed (seeds 1 to 4). The hand-off
check passed the grade's eight views, and its faults failed on a Liberty view without a pin and on the unrenamed
GDS. ``make sfast-bench-833`` passed 12 of 12, its faults target failed every bad run and the planted self-test
error, and ``make sfast-power-833`` passed every group within 5% of the sign-off.

Figures
-------

From the grade's sign-off report in ``make signoff``, the same as sfast-2's:

.. code-block:: text

   setup/func/SS   0.043938 ns, cr_valid to u_input.u_capture_gate.u_icg/ENA
   hold/func/FF    0.012253 ns
   setup/shift/SS  0.108745 ns
   power           85.61 mW at TT, macros 80.70 mW
   drop/VDD        1.4771 % (at most 2), 10.3 mV at g_lane[0].u_table_x_i.u_ram.u_macro (9.44, 66.672)
   drop/VSS        1.6236 % (at most 2), 11.4 mV at g_lane[0].u_table_y_i.u_ram.u_macro (9.44, 11.52)
   clock skew      18.7 ps; placed standard cells 28,851; synthesized 19,604
   coverage        99.7% lines, 99.0% branches; mutants 30 of 30, control 19 of 20

Digests
-------

``sha256sum`` of the routed DEFs and synthesized netlists in rel13-1's build folder, first 16 digits:

.. code-block:: text

   b76590ed7998066a  build/layout/eco.def            release 1.0
   5aa184845ee2d8be  build/eco1/layout/eco.def       release 1.1
   f590a1597cfa614a  build/tall/eco.def              tall derivative
   730d915c068b60ad  build/fast/eco.def              faster grade
   5191166d5cbfc6ef  build/split/eco.def             split derivative
   befc85db0d5b99fd  build/spare/eco.def             spare-cell base
   6745c9187771eaed  build/eco2/layout/eco.def       release 1.2
   0cd04082b388a51b  build/sfast/eco.def             faster grade in the strip
   68ad854af1fa206c  build/synth/sdm_slice.synth.v   release 1.0
   5fcd2c3505ea57f5  build/eco1/synth/sdm_slice.synth.v
   e00a1569a919e857  build/fast/synth/sdm_slice.synth.v
   2c7922ab2c824bc9  build/split/synth/sdm_slice.synth.v
   5aabab217c61b878  build/eco2/synth/sdm_slice.synth.v
   8ee09dcaf359ed3d  build/sfast/synth/sdm_slice.synth.v

The seven earlier levels' digests equal those of rel12-2 (run record Release 1.2 run), so they were rebuilt byte
for byte, and the grade's equal those of the closure runs sfast-1 and sfast-2.

What failed or went unchecked
-----------------------------

- The release bars (``--release``) were not applied to any level.
- The phase sweep was not run again. The grade's layout is sfast-1's byte for byte, so its sweep (at worst
  11.7 mV along release 1.1's row) stands for it. The drop at phases with one row of bumps stays above 2%.
- The drop at the power of the bench's measured window (94.3 mW in run sfp-1) was not run.
- The early check of ECO 2's resynthesized netlist ran in CI, not here, and still judges the scan ports' bounds,
  as its tool item says.
