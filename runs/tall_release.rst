Tall derivative release run
===========================

Run tallrel-1 is the release run of the tall derivative ``sdm_slice_tall``, with releases 1.0 and 1.1 rebuilt
beside it, at commit 6533921. It started from a fresh clone of that commit with an empty build folder and the
locked limits beside the checkout, and ran, with every command's exit status 0:

.. code-block:: text

   make signoff THREADS=8                                    (2,332 s)
   make handoff handoff-check THREADS=8                      (16 s)
   make handoff handoff-check RELEASE=1.0 THREADS=8          (12 s)
   make handoff handoff-check RELEASE=tall THREADS=8         (22 s)
   make handoff-check-faults RELEASE=tall THREADS=8          (3 s)
   make checks-faults THREADS=8                              (8 s)
   signoff run signoff/sdm_slice_tall.toml -j 8 --record     (640 s)

``make signoff`` rebuilt release 1.0 from the RTL and signed it off with the project's own checks, then ECO 1,
then the derivative (its layout from release 1.1's netlist, its sign-off and ``make tall-checks``). The
hand-off views of all three were built and checked, the derivative's hand-off check failed on its two bad
inputs (a Liberty view without ``apb_pready``, a GDS whose top cell keeps the name ``sdm_slice``), and each of
the project's own checks failed on its bad input. The last command rewrote ``runs/signoff.csv``, which came
out identical to the committed one, whose ``sdm_slice_tall`` rows come from run tall-5.

Reproduction
------------

The routed DEFs were compared byte for byte:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layout
     - Compared with
   * - release 1.0, ``build/layout/eco.def``
     - the build of commit ffd6d63's scripts in the working checkout earlier that day: identical. Those
       scripts are commit 0b3e74d's, which reproduced rel-1 byte for byte in run rel11-1.
   * - release 1.1, ``build/eco1/layout/eco.def``
     - a fresh clone of commit ffd6d63 built with ``make eco1-layout``: identical, and so is its synthesized
       netlist. Run rel11-1 showed the same scripts to reproduce eco1-0. The ECO planner's proof now runs in the equivalence tool and gave the same plan.
   * - derivative, ``build/tall/eco.def``
     - run tall-5's in the working checkout: identical.

The GDS files differ from those builds only in the time that the stream writes into their header. The record
check passed 18 of 18 in each of the three sign-offs.

Result
------

.. code-block:: text

   SIGNOFF OPEN sdm_slice (not signed off): 29 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF OPEN sdm_slice_eco1 (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sdm_slice_tall: 30 passed; not applicable: frozen, antenna, rebuilt, levels

From the derivative's sign-off:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
           note: 168639 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  record       18 of 18 items passed
   drop/VDD  pass  1.3693 % (at most 2), 9.58 mV at g_lane[0].u_table_y_i.u_ram.u_macro (9.44, 11.904)
   drop/VSS  pass  1.7574 % (at most 2), 12.3 mV at g_lane[1].u_table_y_i.u_ram.u_macro (128.152, 11.52)
   scan shift: PASS, 8 chains
   reset xcheck: PASS, no output unknown in 1024 core cycles after both resets
   check_vt: PASS build/tall/eco.def: SLVT 2.8% of standard cells, at most 32%
   table map: PASS, 8 tables, row a[7:1], half a[0]

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Tall derivative
   * - setup at SS, func; shift
     - +48.0 ps; +242.9 ps
     - +46.9 ps; +242.1 ps
     - +49.1 ps; +189.9 ps
   * - hold at SS; FF
     - +35.8 ps; +12.3 ps
     - +35.8 ps; +12.3 ps
     - +36.5 ps; +12.3 ps
   * - static drop, worst rail; power at TT (est.)
     - 1.28%; 58.4 mW
     - 1.28%; 58.4 mW
     - 1.76% at the worst bump phase; 58.7 mW
   * - placed standard cells; utilization
     - 24,288; 54.7%
     - 24,584; 54.8%
     - 25,733; 55.0%
   * - clock skew; insertion at SS
     - 20.0 ps; 295 ps
     - 20.0 ps; 295 ps
     - 10.5 ps; 333 ps
   * - bench, longest run; RTL simulation
     - 261,340 cycles; 17.2 s
     - 341,123 cycles; 25.9 s
     - 341,123 cycles; 19.8 s

Not checked
-----------

The DRC deck drew 51 of the derivative's 252 windows. Timing through the macros and the drop rest on the
SRAMs' typical-only and abstract views, and the drop holds at the worst of the bump phases swept.
