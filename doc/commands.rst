Make targets
============

The slice and each of its levels are built from the committed RTL, constraints and scripts by make, and signed
off by the installed ``signoff`` command. Results go into ``build/``, which may be a link to a cache folder.
Each layout stage runs again only when the content of its inputs changes. ``THREADS`` sets the thread count
of a call (4 by default). The tools that take each step, and their versions, are listed in
`Tools <../tools/README.rst>`_.

Checks
------

``make ci`` is the test command, and ``.ci/run`` calls it with ``THREADS=8``. It runs its steps in turn, goes
on after a failure, and ends with the count of passed and failed steps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make ci``
     - The checks of every landing.
   * - ``make levels-early``
     - Part of ``make ci``. The early sign-off and floorplan check of the tall derivative, the faster grade,
       the split derivative, the spare-cell base and the faster grade in the strip on their placed DEFs, and of
       ECO 2 on its resynthesized netlist, three at a time.
   * - ``make eco2-ci``
     - Part of ``make ci``. The patched model's tests (``make eco2-model-test``), then the lock, design and
       bench checks on release 1.2's patched RTL.
   * - ``make checks``
     - The project's own checks: scan shift through all eight chains, the four-state reset check, the SLVT
       share and the table map against the RTL.
   * - ``make checks-faults``
     - Each of the project's own checks on a bad input, the withdrawn macro planted in the layout among them.
   * - ``make clock-report``
     - Insertion, skew and the macro lead at SS and FF.
   * - ``make cases``
     - The bench vectors, generated again from the reference model.

Release 1.0 and the whole sign-off
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make synth``
     - Synthesis into ``build/synth/``, with the cell count by unit.
   * - ``make place``
     - Floorplan, scan swap, power grid, placement and chain stitching into ``build/layout/``.
   * - ``make route eco gds``
     - Clock tree, routing and fill, the ECO stage, and the GDS of its output.
   * - ``make layout-picture``
     - ``doc/layout.png``, release 1.0's routed layout.
   * - ``make signoff``
     - Everything from the RTL to GDS, the sign-off command, then the project's own checks, for every level in
       turn: release 1.0, ECO 1, the tall derivative, the faster grade, the split derivative, the spare-cell
       base, ECO 2 and the faster grade in the strip. It exits non-zero if any level does not pass.

Release 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make eco1-layout``
     - ECO 1. The patched copy, its synthesis, the cones patched into release 1.0's routed database, repair and
       GDS, into ``build/eco1/``.
   * - ``make eco1-picture``
     - ``doc/layout_eco1.png``, ECO 1's routed layout with the cells that it added ringed.

Tall derivative and faster grade
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make tall-layout``
     - The tall derivative. Release 1.1's netlist through every layout stage into ``build/tall/``, with its
       floorplan check.
   * - ``make signoff-tall``
     - The sign-off of ``sdm_slice_tall``, then the own checks on its layout (``make tall-checks``).
   * - ``make tall-sources``
     - Writes ``signoff/tall.toml``, the derivative's bump feed points at its worst phase, from the power grid
       stage.
   * - ``make fast-layout``
     - The faster grade. Release 1.1's sources synthesized at 833 ps (``make fast-synth``, into
       ``build/fast/synth/``) through every layout stage into ``build/fast/``, in the derivative's slot, with
       its floorplan check.
   * - ``make signoff-fast``
     - The sign-off of ``sdm_slice_tall_fast``, then the own checks on its layout (``make fast-checks``).
   * - ``make fast-sources``
     - Writes ``signoff/fast.toml``, the grade's bump feed points at the derivative's phase.
   * - ``make fast-stage-slack``, ``make fast-grid-share``
     - Reports of the worst setup slack of each budgeted class of path, and of the share of M5 to M7 that the
       grid takes. The ``tall-`` and ``split-`` targets report the same for those levels.
   * - ``make fast-bench-833``
     - The faster grade's twelve bench runs at 833 ps, with their verdicts. Four misses are listed.

Split derivative
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make split-layout``
     - The split derivative. Release 1.1's sources with the banked delay line (``make split-synth``, into
       ``build/split/synth/``) through every layout stage into ``build/split/``, in release 1.1's slot, with
       its floorplan check.
   * - ``make signoff-split``
     - The sign-off of ``sdm_slice_split``, then the own checks on its layout (``make split-checks``).
   * - ``make split-sources``
     - Writes ``signoff/split.toml``, the split derivative's feed points at its signed-off phase.
   * - ``make split-phase-sweep``
     - The sign-off's drop at a list of bump phases. ``make tall-phase-sweep`` and ``make fast-phase-sweep``
       sweep the other two variants.
   * - ``make split-ram-test``, ``make split-ram-test-faults``
     - The unit test of the banked delay line against a plain 2048x39, and the same test on four bad wrappers.
   * - ``make split-picture``
     - ``doc/layouts.png``, release 1.1, the split derivative, the tall derivative and the faster grade, every
       outline at one scale.

Spare-cell base and release 1.2
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make spare-layout``
     - The spare-cell base. The split derivative's netlist with 44 clusters of spares fixed at the floorplan,
       through every layout stage into ``build/spare/``, with its floorplan check and the spare cases.
   * - ``make spare-list``, ``make spare-list-faults``
     - Every spare of the base's routed DEF, with its free and used pins and the layers of its cluster's tie
       net. ``SPARE_LIST_DEF`` names another DEF, such as ECO 2's. The faults target runs the list on a copy
       with an M1 wire on a tie net, where it must fail.
   * - ``make signoff-spare``
     - The sign-off of ``sdm_slice_split_spare``, then the own checks on its layout (``make spare-checks``).
   * - ``make eco2-plan``
     - ECO 2's plan, in ``build/eco2/plan.txt``. The base's netlist and the new one are simulated from the same
       random register states, their difference is mapped onto spares of the base, and the patched base is
       simulated against the new netlist.
   * - ``make eco2-layout``
     - ECO 2 in metal only. The spares are connected and the touched nets routed again in a copy of the base's
       routed database, into ``build/eco2/layout/``.
   * - ``make eco2-paths``
     - The setup slack at SS and the hold slack at FF of each group of paths that ECO 2 touches, on the base
       and on the ECO.
   * - ``make eco2-picture``
     - ``doc/layout_eco2.png``, ECO 2's routed layout with the spares that it uses ringed.
   * - ``make signoff-eco2``
     - The sign-off of ``sdm_slice_split_eco2``, then the own checks on its netlist and layout
       (``make eco2-checks``).

Faster grade in the strip
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make sfast-layout``
     - The faster grade in the strip. Release 1.2's sources synthesized at 833 ps (``make sfast-synth``,
       ``build/sfast/synth/``) through every layout stage into ``build/sfast/``, with the floorplan check and
       the split and spare cases.
   * - ``make signoff-sfast``
     - The sign-off of ``sdm_slice_split_fast``, then the own checks on its layout (``make sfast-checks``),
       the spare list among them (``make sfast-spare-list``).
   * - ``make sfast-sources``, ``make sfast-phase-sweep``
     - The grade's feed points at (46, 0) um (``signoff/sfast.toml``), and the sign-off's drop at every phase
       of release 1.1's row of bumps.
   * - ``make sfast-stage-slack``, ``make sfast-grid-share``
     - The worst setup slack of each budgeted class of path, refresh stages a to c included, and the share of
       M5 to M7 that the grid takes.
   * - ``make sfast-bench-833``, ``make sfast-bench-833-faults``
     - The twelve runs at 833 ps on release 1.2's RTL, with the self-test's copy timed for 833 ps, and the
       judge and the planted self-test error shown failing.
   * - ``make sfast-power-833``
     - The project's own power at TT on the routed netlist, with the workload at 833 ps, against the
       sign-off's figures.
   * - ``make sfast-early``
     - Part of ``make levels-early``: the early sign-off and the floorplan check on the placed DEF.

Integration check
-----------------

``make signoff`` ends with ``make integration-check`` and ``make integration-faults``. They read the layouts,
the sign-off's outputs and the hand-off views of release 1.2 and the faster grade in the strip, and start
neither the flow nor a sign-off. Each check's output is in ``build/link/``, ``build/ports/``, ``build/drop/``
and the bench folders named below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make integration-views``
     - The hand-off views of the spare-cell base, release 1.2 and the faster grade in the strip, with the
       hand-off check and its faults.
   * - ``make link-eco2``, ``make link-sfast``
     - Two slices of one release 350 um apart, with the 64 link nets routed and extracted across the channel,
       timed flat and by the views at SS setup, SS hold and FF hold, and judged by the link rules
       (Integration notes, Slice chain). ``LINK_VIEWS=written`` times the views as the writer left them.
   * - ``make link-eco2-written``, ``make link-sfast-written``
     - The same pair by the written views, which must fail the rule on the view's error.
   * - ``make ports-eco2``, ``make ports-sfast``
     - One slice timed flat and by its views at every port group, written and final views side by side.
   * - ``make eco2-power-941``
     - Release 1.2's own power at TT on its routed netlist at 941 ps, as ``make sfast-power-833`` is the
       grade's.
   * - ``make drop-eco2``, ``make drop-sfast``
     - The static drop at the whole workload's and the measured window's activity, at the signed-off phase
       and, for the grade, at the two worst phases of its sweep. ``DROP_GRID=layout`` solves it with the
       layout tool instead.
   * - ``make fast-reset-min-833``, ``make sfast-reset-min-833``
     - The three reset runs with every reset at the specification's minimum length at 833 ps, on release
       1.1's and release 1.2's RTL.
   * - ``make fast-selftest-833``
     - The tall grade's self-test with its case timed again for both clocks, at 833 ps and 941 ps.
   * - ``make integration-faults``
     - The ``-faults`` target of each check above: a channel net made slow and a view with one setup arc
       20 ps short for the link, the same view for the port groups, a high sign-off figure, a scaled window
       and a missing report for the drop, short resets and a changed model for the reset runs, and the
       planted self-test error. Each must fail for its own reason.

DRC draws
---------

``make tall-drc-draws``, ``fast-drc-draws``, ``split-drc-draws``, ``spare-drc-draws``, ``eco2-drc-draws`` and
``sfast-drc-draws``
run the sign-off's drc check of that level on four more draws of windows, seeds 1 to 4, each in a folder of
its own.

Hand-off
--------

``make handoff`` writes the GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode of one level.
``RELEASE`` selects the level. Releases 1.0 and 1.1 keep the cell name ``sdm_slice``, and every other level's
views carry the level's name as cell name. ``make handoff-check`` confirms the views, and
``make handoff-check-faults`` shows the check failing on bad views.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - ``RELEASE``
     - Level
     - Folder
   * - ``1.1`` (default)
     - release 1.1
     - ``build/handoff/release-1.1/``
   * - ``1.0``
     - release 1.0
     - ``build/handoff/release-1.0/``
   * - ``tall``
     - tall derivative
     - ``build/handoff/sdm_slice_tall/``
   * - ``fast``
     - faster grade
     - ``build/handoff/sdm_slice_tall_fast/``
   * - ``split``
     - split derivative
     - ``build/handoff/sdm_slice_split/``
   * - ``spare``
     - spare-cell base
     - ``build/handoff/sdm_slice_split_spare/``
   * - ``eco2``
     - release 1.2
     - ``build/handoff/sdm_slice_split_eco2/``
   * - ``sfast``
     - faster grade in the strip
     - ``build/handoff/sdm_slice_split_fast/``

The hand-off check holds release 1.2's LEF equal to the spare-cell base's but for the cell name. The Liberty
views read the sign-off's parasitics, so ``make handoff`` needs the level's sign-off run, and it never lays out
or signs off the level itself.
