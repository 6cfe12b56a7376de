ECO 1: LLR enable
=================

Run eco1-1 is the sign-off of ECO 1 (release 1.1, LLR enable) on release 1.0's routed database, from commit
c81442b. The layout was made by the trial run eco1-0 of the same scripts (``make eco1-layout``), which the
sign-off then read unchanged. In the same session the sign-off of release 1.0 ran again on its own layout
(``build/signoff/rel10_check``) after its configuration was split into an included file, and gave the figures
of rel-1 with its record check passing (18 of 18).

What the patch changes
----------------------

The RTL patch adds CONTROL bit 2 (staged and committed on the APB side, cleared at edge C with counting
enable), ID version 2, a pending and an applied copy in the core that load with the thresholds, and gates the
valid bit of S4 with it. The model and case patch implements the same in the reference model and sets LLR
enable in every run's start-up. Eight registers changed: the four new ones, ``prdata[0]`` to ``prdata[2]`` and
``u_lane_sum.s4_valid``. Sixteen registers that synthesis restructured (fourteen ``s7_llr`` bits and one
refresh counter) were proved equal and left alone.

Stage report
------------

.. code-block:: text

   stage       added  removed  resized  moved  rerouted
   patch         192       33        0      0       377
   repair                                           367
   total         329       33       46      0

   chain  clock      before  after
   3      core_clk      502    504
   7      apb_pclk      766    768

   scene        setup before  hold before  setup after  hold after  (ps)
   slow                 34.8         25.1         37.1        37.3
   fast                196.3          6.0        196.3        12.5

The patch adds the 190 cells of the plan and two input buffers, for ``apb_paddr[4]`` and ``apb_penable``,
which the new cones reached only through inverters. Without them the electrical check failed the ports'
buffer rule in the first try. The worst hold paths before repair were the scan hops into and out of the new
flops. The detailed router's own report still counted 190 markers, as in release 1.0. The sign-off's routing
check counts the same shapes at the delay line's pins as 268 markers, because it splits them by rule (178
shorts, 78 metal spacing, 11 corner spacing, one end-of-line keep-out).

Sign-off
--------

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  slack        36 of 36 items passed
   OPEN  routing      5 of 9 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        11 of 11 items passed
   SIGNOFF OPEN sdm_slice_eco1 (not signed off): 28 passed; open: routing; not applicable: antenna, rebuilt,
   levels, faults, record
   scan shift: PASS, 8 chains
   reset xcheck: PASS, no output unknown in 1024 core cycles after both resets
   check_vt: PASS build/eco1/layout/eco.def: SLVT 0.8% of standard cells, at most 32%
   table map: PASS, 8 tables, row a[7:1], half a[0]

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (rel-1)
     - ECO 1 (eco1-1)
   * - setup at SS, func
     - +48.0 ps
     - +46.9 ps
   * - hold at SS and FF
     - +35.8 ps, +12.3 ps
     - +35.8 ps, +12.3 ps
   * - setup at SS, shift
     - +242.9 ps
     - +242.1 ps
   * - placed standard cells
     - 24,288
     - 24,584
   * - cells added, removed, resized, moved
     -
     - 329, 33, 46, 0 (goals 380, 41, none, 0)
   * - nets routed again
     -
     - 837 (goal 1,520)
   * - markers at the delay line's pins, by the sign-off's routing check (the router's own report: 190)
     - 268
     - 268, the same line for line
   * - static drop, power
     - 1.28%, 58.4 mW (est.)
     - 1.28%, 58.4 mW (est.)
   * - mutants (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The record check had no figures of ``sdm_slice_eco1`` to compare; this run wrote them with ``--record``.

What failed or went unchecked
-----------------------------

The first bench of the ECO failed in ``reset_core``: a commit whose setup phase is at edge C completed
without PSLVERR where the model expected it. The RTL of release 1.0 does the same. The specification had not
said which, and now states the RTL's behavior (design review E6). A first layout try left two ports driving
logic without a buffer. A make rule of the ECO stage at first called itself without end. The [frozen] start is
the routed DEF, because the sign-off's reader does not take the layout tool's database. The release run of
release 1.1 from a clean checkout, with its hand-off views, is in the run record Release 1.1 run (rel11-1),
which rebuilt this layout byte for byte.
