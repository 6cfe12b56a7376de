Withdrawn 256x32 macro
======================

The SRAM release withdrew ``fakeram7_256x32``. The kit set-up removes it from the run-time copy of the kit, and
``scripts/check_withdrawn.py`` stops the build on any instance of it in every netlist, DEF and GDS that the
flow writes (after synthesis, the clock tree, routing, the ECO stage and each GDS). Two fault runs show that
the build does stop.

In the netlist
--------------

The sign-off's ``faults`` check applies ``tests/faults/withdrawn_macro.patch`` to a copy of the project and runs
``make synth`` there. The patch turns the LLR table wrapper back to the withdrawn macro, so synthesis writes
eight instances of it, one for each table. In run back-4 the build stopped at the first check after synthesis:

.. code-block:: text

   check_withdrawn: FAIL withdrawn macro: build/synth/sdm_slice.synth.v:38275: instance
     \g_lane[1].u_table_y_q.u_ram.u_macro of fakeram7_256x32 in module sdm_slice
   ... (eight instances, one line each)
   make: *** [tools/tools.mk:20: build/synth/sdm_slice.synth.v] Error 1

   PASS  faults       1 of 1 items passed
           pass withdrawn_macro the command exited with 2 and printed 'FAIL withdrawn macro'

In the layout
-------------

``make check-withdrawn-faults``, a step of ``make checks-faults``, plants one instance
(``u_planted_withdrawn``) with ``scripts/plant_withdrawn.py`` in a copy of the layout's DEF and in a copy of
its GDS, where it adds a cell of that name and a reference to it in the top cell. It passes only when the check
fails on each copy with the instance named. On the routed layout of back-4:

.. code-block:: text

   check_withdrawn: FAIL withdrawn macro: build/checks/faults/withdrawn/layout.def:1405: instance
     u_planted_withdrawn of fakeram7_256x32
   check_withdrawn: FAIL withdrawn macro: build/checks/faults/withdrawn/layout.gds: cell fakeram7_256x32
   check_withdrawn: FAIL withdrawn macro: build/checks/faults/withdrawn/layout.gds: reference in cell
     sdm_slice fakeram7_256x32
   check-withdrawn-faults: the build stops on the planted instance in the DEF and in the GDS

In CI the layout stops at placement, so the DEF is the placed one and the GDS is a layout of one top cell that
holds the planted instance alone. The same check passes on every netlist, DEF and GDS of the real build.
