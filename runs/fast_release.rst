Faster grade release run
========================

Run fastrel-1 is the release run of the faster grade ``sdm_slice_tall_fast``, with releases 1.0 and 1.1 and
the tall derivative rebuilt beside it, at commit 765f00d. It started from a fresh clone of that commit with an
empty build folder and the locked limits beside the checkout, and ran, with every command's exit status 0:

.. code-block:: text

   make signoff THREADS=8                                              (2,902 s)
   make handoff handoff-check THREADS=8                                (18 s)
   make handoff handoff-check RELEASE=1.0 THREADS=8                    (13 s)
   make handoff handoff-check RELEASE=tall THREADS=8                   (31 s)
   make handoff handoff-check RELEASE=fast THREADS=8                   (39 s)
   make handoff-check-faults RELEASE=tall THREADS=8                    (6 s)
   make handoff-check-faults RELEASE=fast THREADS=8                    (6 s)
   make checks-faults THREADS=8                                        (17 s)
   signoff run signoff/sdm_slice_tall_fast.toml -j 6 --record          (1,002 s)
   make tall-drc-draws fast-drc-draws THREADS=4                        (1,397 s)

``make signoff`` rebuilt release 1.0 from the RTL and signed it off with the project's own checks, then ECO 1,
then the derivative, then the grade (its synthesis at 833 ps, its layout, its sign-off and ``make
fast-checks``). After it, three sequences ran side by side: the hand-off views and checks of all four, the
hand-off fault checks of the derivative and the grade (each failed on its two bad inputs: a Liberty view
without ``apb_pready``, a GDS whose top cell keeps the name ``sdm_slice``) and ``make checks-faults`` (each of
the project's own checks failed on its bad input); the grade's sign-off with ``--record``; and four more draws
of the drc check on the derivative and on the grade. The record run rewrote ``runs/signoff.csv``, which came
out identical to the committed one, whose ``sdm_slice_tall_fast`` rows come from run fast-2.

Reproduction
------------

The synthesized netlists of releases 1.0 and 1.1 and the routed DEFs of release 1.0, ECO 1 and the derivative
are byte for byte those of run tallrel-1, and their GDS equal to tallrel-1's in content (a comparison of
every cell, shape and instance; the files differ only in the dates that the stream writes). The grade's
synthesized netlist and routed DEF are byte for byte those of run fast-2 in the working checkout. The record
check passed 18 of 18 in each of the three earlier levels' sign-offs and 18 of 18 in the grade's.

Result
------

.. code-block:: text

   SIGNOFF OPEN sdm_slice (not signed off): 29 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF OPEN sdm_slice_eco1 (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_slice_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sdm_slice_tall_fast: 31 passed; not applicable: antenna, rebuilt, levels

From the grade's sign-off:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
           note: 242306 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  record       18 of 18 items passed
   setup/func/SS  pass 0.04404 ns, u_count_x_q.decided[5]$_DFFE_PP_/QN to u_count_x_q.u_ram.u_macro/wd_in[7]
   hold/func/FF   pass 0.012225 ns, u_count_x_i.read_pending$_DFF_P_/QN to u_delay.read_hold[24]$_DFFE_PP_/SI
   setup/shift/SS pass 0.13611 ns, core_rst_n to g_lane[1].u_table_x_q.s6_entry[15]$_DFF_P_/D
   total          pass 65.26 mW on the run +test=workload +cases=build/fast/cases_833 +period_ns=0.833, mode func, corner TT
   drop/VDD       pass 1.3146 % (at most 2), 9.2 mV at g_lane[0].u_table_y_i.u_ram.u_macro (9.44, 11.904)
   drop/VSS       pass 1.722 % (at most 2), 12.1 mV at g_lane[1].u_table_y_i.u_ram.u_macro (128.152, 11.52)
   scan shift: PASS, 8 chains
   reset xcheck: PASS, no output unknown in 1024 core cycles after both resets
   check_vt: PASS build/fast/synth/sdm_slice.synth.v: SLVT 7.8% of standard cells, at most 32%
   check_vt: PASS build/fast/eco.def: SLVT 4.8% of standard cells, at most 32%
   table map: PASS, 8 tables, row a[7:1], half a[0]
   handoff check: PASS, 8 views

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Tall derivative
     - Faster grade
   * - core clock
     - 941 ps
     - 941 ps
     - 941 ps
     - 833 ps
   * - setup at SS, func; shift
     - +48.0 ps; +242.9 ps
     - +46.9 ps; +242.1 ps
     - +49.1 ps; +189.9 ps
     - +44.0 ps; +136.1 ps
   * - hold at SS; FF
     - +35.8 ps; +12.3 ps
     - +35.8 ps; +12.3 ps
     - +36.5 ps; +12.3 ps
     - +33.8 ps; +12.2 ps
   * - static drop, worst rail; power at TT (est.)
     - 1.28%; 58.4 mW
     - 1.28%; 58.4 mW
     - 1.76% at the worst bump phase; 58.7 mW
     - 1.72% at the signed-off phase; 65.3 mW
   * - placed standard cells; utilization
     - 24,288; 54.7%
     - 24,584; 54.8%
     - 25,733; 55.0%
     - 25,531; 54.4%
   * - clock skew; insertion at SS
     - 20.0 ps; 295 ps
     - 20.0 ps; 295 ps
     - 10.5 ps; 333 ps
     - 12.2 ps; 316 ps
   * - bench, longest run; RTL simulation
     - 261,340 cycles; 15.7 s
     - 341,123 cycles; 20.7 s
     - 341,123 cycles; 17.3 s
     - 341,123 cycles; 18.6 s

DRC draws
---------

The drc check of each level draws 51 of the die's 252 windows of 10 um. ``make tall-drc-draws
fast-drc-draws`` ran it again on four more draws of each (``--seed`` 1 to 4, each with its own ``--out``):

.. list-table::
   :header-rows: 1
   :widths: 24 10 16 20 30

   * - Level
     - Seed
     - Result
     - Windows drawn
     - Markers in rules that stock blocks break too (not judged)
   * - tall derivative
     - none (in ``make signoff``)
     - pass
     - 51 of 252
     - 168,639 in 17
   * - faster grade
     - none (in ``make signoff``)
     - pass
     - 51 of 252
     - 242,306 in 17
   * - tall derivative
     - 1
     - pass
     - 51 of 252
     - 170,837 in 16
   * - tall derivative
     - 2
     - pass
     - 51 of 252
     - 167,295 in 17
   * - tall derivative
     - 3
     - pass
     - 51 of 252
     - 166,085 in 17
   * - tall derivative
     - 4
     - pass
     - 51 of 252
     - 167,884 in 17
   * - faster grade
     - 1
     - pass
     - 51 of 252
     - 243,777 in 17
   * - faster grade
     - 2
     - pass
     - 51 of 252
     - 242,920 in 17
   * - faster grade
     - 3
     - pass
     - 51 of 252
     - 243,323 in 17
   * - faster grade
     - 4
     - pass
     - 51 of 252
     - 242,737 in 17

Each draw ran the deck's 258 rules, judged every rule that stock blocks do not break, and passed: no judged
marker in any of the ten draws of the two levels. The draws may overlap, so the five draws of each level cover
at most 255 windows' worth of the die's 252, and the windows that no draw took were not checked by the deck.
Each folder is ``build/tall/drc_seed_N`` or ``build/fast/drc_seed_N``.

Not checked
-----------

Five draws of 51 windows each, which may overlap, leave part of each die unchecked by the deck. Timing through
the macros and the drop rest on the SRAMs' typical-only and abstract views, and the grade's drop holds at the
phases swept (run record Faster grade). The grade's bench runs at 941 ps; only its power workload runs at
833 ps.
