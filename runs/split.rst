Split delay line derivative
===========================

These runs took release 1.1's function, with the delay line rebuilt from 20 ``fakeram_512x8`` in four
clock-gated banks, into release 1.1's own strip slot and closed it. Each is ``make split-layout`` into
``build/split`` on 8 threads, with the settings of the commit that the row names; trials with other grid
settings ran into folders of their own. Figures marked "layout" are the layout tool's own, at SS in functional
mode; the sign-off's figures are named as such. The drop figures come from the sign-off's power and drop checks
(``--only power,ir``) with the feed points of the phase named, by ``scripts/phase_sweep.py``.

Function
--------

The locked bench passed unchanged on the derivative's RTL (``--only lock,design,bench``): 16 of 16 items,
latency 8 and throughput 2. The coverage and mutant checks passed; two of the mutants drawn fell in the new
wrapper (``bank == b`` inverted, and stuck at 1), and the bench's ``neighbor`` run caught both. The one
survivor is release 1.1's (``'!hold'`` stuck at 1 in ``sdm_handshake_receive``). ``make split-ram-test``
passed (38,185 cycles, 72,240 compares of ``read_data``, 152,740 gate checks), and ``make
split-ram-test-faults`` saw it fail on each of its four bad wrappers.

First layouts (split-0 to split-2)
----------------------------------

The first floorplan stood the macros in R0 and MY with their clock pins at the north end of the row. The
clock tree stage stopped:

.. code-block:: text

   macro clock offset at FF after 6 delay buffers: -254.8 ps at least
   Error: cts.tcl, 116 the macro clock offset at FF stays under 50 ps

The four bank gates, the RTL's ``ICGx1``, each drove five macro clock pins from where placement had put
them, and the bank macros' clocks arrived 820 to 911 ps after the edge at SS, against 216 ps at the
registers. In run split-1 the macros stand flipped (R180 and MX), so that their clock, enable and address
pins lie at the south end of the row, and the clock tree stage sizes each gate to ``ICGx5`` and stands it
under the middle of its bank. The lead then reached 62.3 ps at FF after six delay buffers, and the layout
routed with no router marker and +36.1 ps of setup after the ECO stage. Its sign-off failed three checks:

.. code-block:: text

   FAIL  electrical   5 of 13 items passed
           fail capacitance/func/SS: 4 pins over; worst u_delay.u_ram.g_bank[0].u_gate.u_icg/GCLK 129.7 fF (at most 92.16)
   FAIL  sdc          21 of 23 items passed
           fail derate/func: u_delay.u_ram.g_bank[0].g_macro[0].u_macro ... derated 5%, with a typical view only
   ERROR record       0 of 1 items passed

Five clock pins of 25 fF load a gate beyond 92.16 fF, every ``ICG`` cell's limit, so the stage now puts a
``BUFx16f`` behind each gate. The macros' derate names the 512x8 as well. Run split-2 had both; routing added
10 ps to the register tree's 20 ps in split-1 (30.3 ps against the 30 ps limit), so the derivative builds its
register tree to 15 ps, and the clock report read 15.3 ps. Its sign-off then failed the crossings check:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed
           fail unlisted/func: 761 crossings with no [[crossing]] entry: apb_presetn (asynchronous) to
           u_config.u_apb_regs.write_accepted (apb_pclk)

Synthesis had merged the reset synchronizer's test-mode bypass into the APB registers' logic as
``(test_mode | sync) & apb_presetn``, in which ``test_mode`` held at 0 no longer cuts the reset pin from the
registers. The derivative's synthesis now keeps the borders of ``sdm_reset_sync``, where the bypass stays a
gate that the mode's constant closes (19,055 cells against 19,152).

Drop and grid (split-2, split-g1, split-g2)
-------------------------------------------

On split-2's layout the strip's grid read 10.0 mV at release 1.1's phase and 10.3 mV at a shift of 12.5 um in
y, but 15.6 mV (2.23%, VSS at the north-west table) at a shift of 25 um in y, where the 78.6 um die holds one
row of the 50 um array. The grid was derived again at the derivative's 76.4 mW in two trials on the final
netlist, each swept at release 1.1's row of bumps (y 0) and at the one-row phases (y 25), worst rail in mV:

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - Trial
     - Grid
     - y 0, worst
     - y 25, worst
     - layout setup
   * - split-2
     - the strip's
     - 10.3 (of two)
     - 15.6 (at x 0)
     -
   * - split-g1
     - M7 at 0.544 um and 2.7 um, M8 and M9 in 0.48 um straps at 1.04 um
     - 12.2 at x 37.5
     - 23.2 at x 12.5
     - +45.0 ps
   * - split-g2
     - split-g1, with M7 at 1.8 um, M5 over the macros and M6 over the tables at 1.35 um
     - 10.5 at x 37.5
     - 21.4 at x 12.5
     - +40.0 ps

Split-g2's grid went into the flow; its layout is run split-3's byte for byte. Global routing left 27 gcells
over capacity and the router no marker; the grid takes 11.0% of M5 (18.3% over the macros), 14.2% of M6 and
60.0% of M7 (``make split-grid-share``). At one-row phases the drop stays over both the power plan's 12.6 mV
and the sign-off's 2%: M8 and M9 already fill 92% of their tracks, and the far tables lie 80 um from their
rail's nearest bump. This target is missed (see Physical design, section Split delay line derivative, and the
README).

Final layout and sweep (split-3)
--------------------------------

Run split-3 is the committed flow. Its sweep at release 1.1's row of bumps, VDD then VSS in mV:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - x shift
     - y 0
     - x shift
     - y 0
   * - 0
     - 7.64, 7.75
     - 50
     - 8.77, 7.09
   * - 4
     - 10.5, 9.37
     - 54
     - 9.67, 10.8
   * - 12.5
     - 8.62, 7.84
     - 62.5
     - 8.35, 8.86
   * - 25
     - 9.71, 6.75
     - 75
     - 7.81, 8.88
   * - 37.5
     - 10.5, 8.44
     - 87.5
     - 8.56, 9.63
   * - 46
     - 11.4, 10.3
     - 96
     - 10.5, 10.5

The worst is 11.4 mV on VDD at (46, 0) um, where the west column is about to enter the die, at the branch
buffer beside the north-west tables; the derivative is signed off there. At y 12.5 and 37.5 the shifts 0 and
37.5 read 8.0 to 10.7 mV.

The first whole sign-off of split-3, at (37.5, 0) um, passed 30 checks and failed only ``record``, which had no
row yet: setup +50.6 ps at SS, hold +36.2 ps SS and +11.3 ps FF, shift +238.4 ps, 76.44 mW at TT, drop
10.5 mV (1.51%), 25,766 placed cells, DRC on 258 rules with no judged marker. Its own checks passed (``make
split-checks``): scan shift through 8 chains, reset xcheck, SLVT 3.0% in synthesis and 1.9% routed, the table
map with the delay line's row map. The clock report gives a ``core_clk`` skew of 24.2 ps at SS and 14.4 ps at
FF, and macro leads at FF of 69.9 to 86.6 ps at the 20 bank macros and 72.5 to 94.9 ps at the tables and
count stores. The hand-off views and their check passed (``make handoff handoff-check RELEASE=split``).

.. image:: split_layout.png

Sign-off at the worst phase (split-4)
-------------------------------------

Run split-4 is split-3's layout, unchanged, signed off at (46, 0) um with ``--record``, which wrote the
derivative's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  ir           2 of 2 items passed
           drop/VDD  1.6324 % (at most 2), 11.4 mV at macro_clock_branch_0 (40.338, 77.49)
           drop/VSS  1.4709 % (at most 2), 10.3 mV at macro_clock_branch_1 (18.846, 24.3)
   SIGNOFF PASS sdm_slice_split: 30 passed; not applicable: antenna, rebuilt, levels, record

The power and drop checks with ``[power] corner = "SS"`` in a trial configuration gave 75.74 mW and 11.2 mV on
VDD, 11.3 mV on VSS at that phase. The release run splitrel-1 of commit 5759d41 from a clean checkout (run record
Split derivative release run) rebuilt this layout byte for byte and gave the same figures.
