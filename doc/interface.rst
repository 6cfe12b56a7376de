Rosalind-SDM slice interface
============================

This document specifies what is seen at the ports and registers of ``sdm_slice``, fully enough to verify
from. The function behind it is given in the Rosalind-SDM slice specification. Widths are given for
``LANES = 2``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Edge
     - Budget (func)
     - Function
   * - ``core_clk``
     - in
     - north
     -
     - core clock, 941 ps
   * - ``core_rst_n``
     - in
     - north
     - asynchronous
     - core reset, active low
   * - ``cr_valid``
     - in
     - north
     - 425 ps
     - slot carries symbols
   * - ``cr_pilot``
     - in
     - north
     - 425 ps
     - slot is a pilot slot (with ``cr_valid``)
   * - ``cr_data[63:0]``
     - in
     - north
     - 425 ps
     - symbol (p, l) in bits 32l+16p+15 : 32l+16p, I low byte, Q high byte
   * - ``nbw_rx[31:0]``
     - in
     - west
     - 330 ps
     - west slice's lane 1 samples, X in 15:0, Y in 31:16
   * - ``nbw_tx[31:0]``
     - out
     - west
     - 611 ps
     - own lane 0 samples of the previous slot
   * - ``nbe_rx[31:0]``
     - in
     - east
     - 330 ps
     - east slice's lane 0 samples
   * - ``nbe_tx[31:0]``
     - out
     - east
     - 611 ps
     - own lane 1 samples of the previous slot (lane 0 at ``LANES`` = 1)
   * - ``dec_bits[23:0]``
     - in
     - south
     - 375 ps
     - decided bit n of symbol (p, l) of slot c - D in bit 12l+6p+n
   * - ``llr_valid``
     - out
     - south
     - 470 ps
     - slot c - 8 was a data slot (from release 1.1, one to which LLR enable 1 applied)
   * - ``llr_data[143:0]``
     - out
     - south
     - 470 ps
     - LLR n of symbol (p, l) in bits 72l+36p+6n+5 : 72l+36p+6n; zero when ``llr_valid`` is low
   * - ``apb_pclk``
     - in
     - west
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_presetn``
     - in
     - west
     - asynchronous
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - west
     - 5 ns
     - APB requester signals
   * - ``apb_prdata[31:0]``, ``apb_pslverr``
     - out
     - west
     - 5 ns
     - APB completer signals, registered; ``apb_pslverr`` is also held high while the APB side is in reset
   * - ``apb_pready``
     - out
     - west
     - 5 ns
     - tied high: no wait states
   * - ``scan_en``, ``test_mode``
     - in
     - west
     - static
     - scan shift enable and test mode, low in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - west
     - 50% (shift)
     - scan chains 0 to 6 on ``core_clk``, chain 7 on ``apb_pclk``; ``scan_out`` is low before stitching

The output delay of ``nbw_tx`` and ``nbe_tx`` is 611 ps, tighter than the neighbor budget of 330 ps, so that
the path from one slice's transmit register to the next slice's S2 fits one cycle. The outside of every port
is driven by ``BUFx2_ASAP7_75t_L`` and every output carries 10 fF. Budgets count from the mean clock arrival
at the registers.

Registers
---------

APB accesses have no wait states. Addresses are byte addresses; ``apb_paddr[1:0]`` is ignored. Bits not listed
read as zero and are ignored on write. An access ends with PSLVERR, and changes nothing, in the cases listed
under Errors.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 20 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5344_0203
     - 31:16 0x5344, 15:8 ``LANES``, 7:0 version, 1 in release 1.0 (reset 0x5344_0201), 2 in release 1.1
       (reset 0x5344_0202) and 3 from release 1.2
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0000
     - 0 core ready, 1 update pending, 2 load pending, 3 clear busy
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x0000_0002
     - 0 counting enable, 1 freeze, 2 LLR enable from release 1.1 (staging)
   * - 0x00C
     - ``DELAY``
     - RW
     - 0x0000_0040
     - 10:0 round trip *D*, 16 to 2040 (staging)
   * - 0x010
     - ``COMMIT``
     - WO
     -
     - any write sends the staged configuration
   * - 0x014
     - ``CLEAR``
     - WO
     -
     - 0 clear X counts, 1 clear Y counts
   * - 0x018
     - ``LOAD``
     - WO
     -
     - any write sends the staged table row
   * - 0x01C
     - ``LOAD_INDEX``
     - RW
     - 0x0000_0000
     - 6:0 row, 8 table (X, i), 9 table (X, q), 10 table (Y, i), 11 table (Y, q)
   * - 0x020
     - ``LOAD_DATA0``
     - RW
     - 0x0000_0000
     - 31:0 row bits 31:0
   * - 0x024
     - ``LOAD_DATA1``
     - RW
     - 0x0000_0000
     - 27:0 row bits 59:32
   * - 0x040
     - ``SCALE_X``
     - RW
     - 0x0000_0020
     - 7:0 scale of X (staging)
   * - 0x044 to 0x050
     - ``THRESH_X_CENTRE0`` to ``3``
     - RW
     - see below
     - register *k*: *tc*\ [4k+j] in bits 8j+7 : 8j (register 3 has *j* = 0..2)
   * - 0x054
     - ``THRESH_X_NEIGHBOR``
     - RW
     - 0x0040_00C0
     - *tn*\ [j] in bits 8j+7 : 8j, *j* = 0..2
   * - 0x060 to 0x074
     - Y registers
     - RW
     -
     - as 0x040 to 0x054, for Y

The centre thresholds reset to *tc*\ [j] = -112 + 16j (registers 0xC0B0_A090, 0x00F0_E0D0, 0x4030_2010 and
0x0070_6050 for each polarization), and the neighbor thresholds to -64, 0 and 64. Reads of configuration
registers return the staged values. ``COMMIT``, ``CLEAR`` and ``LOAD`` read as zero.

A STATUS bit changes at a rising edge of ``apb_pclk``, no earlier than the second edge after its core event and
no later than the third edge after the event plus four core cycles. A read returns the bits as they stand at
its setup phase. The core events are the boundary at which an update is applied (ready, update pending), the
write of a loaded row (load pending), the end *E* of a clear (clear busy) and the core's reset taking hold
(any bit). Update pending is set by a commit and by the APB side's own resend after either reset (at A3 after
an APB reset), and cleared when the core's acknowledge arrives. Load pending and clear busy are set by their
commands and cleared in the same way. They also show a command that the core took before an APB reset, until
the core has finished it, so that a new command cannot meet it. Only bits 10:0 of a ``DELAY`` write are range
checked; the upper bits are ignored.

Errors
~~~~~~

Whether an access is accepted is decided in its setup phase (the rising edge of ``apb_pclk`` at which
``apb_psel`` is high and ``apb_penable`` low). An accepted write takes effect at the edge at which it
completes. An access ends with PSLVERR in these cases:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - completes at R3 or later, with its setup phase before A3 (APB side in reset, see Resets in the
       specification)
     - PSLVERR on every access, nothing changes
   * - address not in the map, or a write to ``ID`` or ``STATUS``
     - PSLVERR
   * - ``DELAY`` written with a value outside 16 to 2040
     - PSLVERR, the register keeps its value
   * - ``COMMIT`` while update pending
     - PSLVERR, nothing is sent
   * - ``LOAD`` while load pending or while the core is not ready (STATUS bit 0 clear at the setup phase, or
       from edge C of a core reset, see Core reset in the specification)
     - PSLVERR
   * - ``LOAD_INDEX``, ``LOAD_DATA0`` or ``LOAD_DATA1`` written while load pending
     - PSLVERR, the staged row is kept for the pending load
   * - ``CLEAR`` while clear busy, while the core is not ready (STATUS bit 0 clear at the setup phase, or from
       edge C of a core reset), or with both mask bits zero
     - PSLVERR

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Table load and refresh write ready for the same idle slot
     - The load takes the idle slot; the refresh row is written in the next idle slot that qualifies.
   * - Table load with an empty mask
     - Accepted; it takes an idle slot and writes nothing.
   * - Load, clear or commit while the previous one of its kind is pending
     - PSLVERR; the previous one is unaffected.
   * - Staging write while a commit is pending
     - Accepted; the pending update carries the values committed earlier.
   * - Commit that lands during traffic
     - Applies to every slot from boundary *B* on. *B* is a boundary that begins after the completing APB edge,
       at the latest the first one that begins at least 6 core cycles after it (see Configuration and commands
       in the specification). No slot uses a mix.
   * - Commit and clear applied at the same boundary
     - The clear uses the *D* of the new configuration.
   * - *D* changed while counting
     - Records of slots before the boundary whose count read would fall at or after it are discarded. Slots from
       the boundary on are counted with the new *D*.
   * - Count update and refresh read on one store in one cycle
     - Cannot happen: refresh reads only in free cycles.
   * - Clear while counting
     - Counts made before the boundary drain into the store, the sweep then clears it; slots of that
       polarization are not counted from the boundary to the end of the clear.
   * - Pilot slots back to back
     - Each is idle. The slot after each pilot slot is not counted, so two pilots in a row leave three slots
       uncounted, of both parities.
   * - Pilot slot missing from a frame
     - Nothing breaks. Refresh then waits for a free cycle and an idle slot, which may be many frames away at
       full rate.
   * - Invalid gaps
     - Each invalid slot is idle; its candidate is not counted; the slot after it may be counted.
   * - Any access while the APB side is in reset
     - PSLVERR, no change.
   * - An access in flight when ``apb_presetn`` falls
     - Performed as usual if it completes at R2 or earlier, and its write is then reset with the rest. If it
       completes at R3, it ends with PSLVERR and changes nothing.
   * - Load or clear while the core is in reset or not ready
     - PSLVERR.
   * - Commit while the core is in reset
     - PSLVERR from the edge after C, because the APB side's resend is pending. The committed values are sent
       when the core leaves reset, with freeze set and counting enable clear (from release 1.1 also LLR enable
       clear). A commit decided at C is accepted and its values go with the resend (see Core reset in the
       specification).
   * - Core reset while a load or clear is pending
     - The command is dropped; its pending bit clears.
   * - APB reset while a load or clear is pending
     - The APB side forgets it. If the core had taken it, the core completes it, and load pending or clear busy
       reads 1 until then.
   * - APB reset while an update is on its way to the core
     - If the core had taken it, it is applied at its boundary, and the reset-value update sent at A3 follows it.
       If both fall on one boundary, only the reset values are seen.
   * - ``CONTROL`` written while the core is in reset
     - The write lands in staging. Freeze and counting enable (from release 1.1 also LLR enable) are forced
       once, when the APB side first sees the core in reset.
   * - Commit that changes LLR enable during traffic (from release 1.1)
     - Slots from boundary *B* on have the new value and slot *B* - 1 the old one, so the change shows at the
       ports between cycles *B* + 7 and *B* + 8.
   * - Commit that sets LLR enable while a table load is pending (from release 1.1)
     - Both go ahead independently. A slot from the update's boundary on may read a row that the load has not
       yet written, so software waits until load pending reads 0 before it commits LLR enable.
   * - Slot to which LLR enable 0 applies (from release 1.1)
     - ``llr_valid`` low and ``llr_data`` zero eight cycles later. The slot is still counted and is not idle
       for refresh or table loads.
   * - ``dec_bits`` in a cycle that carries no counted symbol's bits
     - Ignored.
