First synthesis and the cell count
==================================

The plan left the size uncertain by about a third and asked the first synthesis to count cells, because the
requirements name about 50,000 placed instances and the plan's own estimate (about 25,500 cells) does not reach
them with ``LANES`` at its upper limit of 2 (design review R8).

Run synth-0 was the first synthesis of the full RTL at ``LANES`` = 2, at SS with LVT first. It gave 17,977
cells with the 13 macros and 4,285 flops, 8.3% of them SLVT. A second run that kept the module boundaries (20,139
cells; the flat netlist is 11% smaller, mostly in the top's glue) gave the count by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - Measured (cells)
   * - input and window
     - 1,100
     - 788
   * - scale
     - 8,000
     - 2,757
   * - quantize
     - 4,500
     - 2,204
   * - tables, sum and output
     - 2,600
     - 3,680
   * - table write selection
     - 600
     - 315
   * - counted-symbol select and delay line
     - 700
     - 645
   * - count stores and clear
     - 2,500
     - 1,325
   * - refresh and log table
     - 2,500
     - 3,699
   * - APB staging, core copies, crossings
     - 3,000
     - 4,710
   * - flops
     - 2,750
     - 4,285

The multipliers and comparators, which the plan expected to dominate, came out at a third and a half of the
estimate, while the configuration copies and the refresh engine's captured counts came out larger. Run synth-1,
with the kit's full adder barred (Timing at placement, run place-2), gives 18,975 cells in the flat netlist,
of which the units with their own instance prefix are:

.. code-block:: text

   unit                            cells    flops
   u_config                         4173     1509
   u_scale                          3368      130
   u_refresh                        3176     1015
   (top)                            3112        0
   g_lane[*].u_table_*              1741      816
   u_lane_sum                        749      148
   total                           18988     4285

The placed and routed design (run back-2) has 23,828 standard cells besides taps, fill and decaps, about half
the requirements' figure. ``LANES`` stays at 2, the value within 1 to 2 nearest that figure, and the planned
size is the measured count, not padded. The sign-off's size check only bounds the netlist from above (1.5
times the limits' planned 50,000 cells), so it passes.
