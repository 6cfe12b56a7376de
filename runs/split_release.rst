Split derivative release run
============================

Run splitrel-1 is the release run of the split derivative ``sdm_slice_split``, with releases 1.0 and 1.1, the
tall derivative and the faster grade rebuilt beside it, at commit 5759d41. It started from a fresh clone of
that commit with an empty build folder and the locked limits beside the checkout, and ran, with every
command's exit status 0:

.. code-block:: text

   make signoff THREADS=8                                              (3,724 s)
   make handoff handoff-check RELEASE=1.1 THREADS=8                    (17 s)
   make handoff handoff-check RELEASE=1.0 THREADS=8                    (12 s)
   make handoff handoff-check RELEASE=tall THREADS=8                   (24 s)
   make handoff handoff-check RELEASE=fast THREADS=8                   (24 s)
   make handoff handoff-check RELEASE=split THREADS=8                  (32 s)
   make handoff-check-faults RELEASE=tall, fast, split THREADS=8       (5, 4, 4 s)
   make checks-faults THREADS=8                                        (9 s)
   make split-ram-test split-ram-test-faults split-table-map-faults    (3 s)
   signoff run signoff/sdm_slice_split.toml -j 6 --record              (740 s)
   make split-drc-draws THREADS=4                                      (577 s)

``make signoff`` rebuilt release 1.0 from the RTL and signed it off with the project's own checks, then ECO 1,
the tall derivative, the faster grade and the split derivative (its synthesis, its layout, its sign-off and
``make split-checks``). After it the hand-off views and checks of all five ran beside the split derivative's
sign-off with ``--record``, which rewrote ``runs/signoff.csv`` identical to the committed one (its
``sdm_slice_split`` rows come from run split-4); then four more draws of the drc check on the split derivative.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN sdm_slice (not signed off): 29 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF OPEN sdm_slice_eco1 (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_slice_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sdm_slice_tall_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS sdm_slice_split: 31 passed; not applicable: antenna, rebuilt, levels

The split derivative's figures are split-4's: setup +50.6 ps at SS, hold +36.2 ps SS and +11.3 ps FF, shift
+238.4 ps, 76.44 mW at TT, drop 11.4 mV on VDD (1.63%) and 10.3 mV on VSS at the signed-off phase (46, 0) um,
25,766 placed standard cells, 19,023 cells in synthesis, bench 15.8 s, record 18 of 18. Its own checks passed:
scan shift through 8 chains, reset xcheck, SLVT 3.0% in synthesis and 1.9% routed, the table map with the delay
line's row map, and the clock report (skew within 30 ps, every macro at least 45 ps ahead at FF). The other
levels gave their recorded figures, record 18 of 18 each.

Reproduction
------------

Every layout is byte for byte that of the earlier runs: the DEFs of releases 1.0 and 1.1, the tall derivative
and the faster grade are those of fastrel-1, their GDS equal in content (compared by layout, since the GDS
header carries a date), and the split derivative's DEF, GDS and netlist are those of run split-3. The
synthesized netlists of release 1.0, ECO 1 and the faster grade are fastrel-1's.

DRC draws
---------

The drc check of ``sdm_slice_split`` with ``--seed N``, each in a folder of its own (``make split-drc-draws``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Seed
     - Result
     - Windows drawn
     - Markers in rules that stock blocks break too (not judged)
   * - 1
     - PASS
     - 50 of 248
     - 245,743
   * - 2
     - PASS
     - 50 of 248
     - 245,313
   * - 3
     - PASS
     - 50 of 248
     - 243,402
   * - 4
     - PASS
     - 50 of 248
     - 245,857

The sign-off's own draw in ``make signoff`` passed as well (50 of 248 windows, 243,421 markers not judged).
Each draw takes 50 of the die's 248 windows, so the DRC is judged on samples, not on the whole die.
