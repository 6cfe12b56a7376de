Rosalind-SDM slice specification
================================

The slice is the lookup-table soft demapper and equalizer of a 1.6T coherent DSP. Each slice takes
``LANES`` dual-polarization PS-64QAM symbols per core cycle from carrier recovery and returns six LLRs for
each symbol to the FEC decoder, eight core cycles later. Its lookup tables adapt from the decoder's decided
bits. The DSP runs 64 slices side by side at ``LANES = 2`` (136 GBd), or 128 at ``LANES = 1``.

The block is built on ASAP7 and closed at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C. The top module and
sign-off level is ``sdm_slice``. Ports and registers are listed in the Interface specification. This
document gives the function, the timing of every internal event that can be seen at the ports, the
floorplan and the clocking.

Release 1.0 is the design as frozen and routed. Release 1.1 is a functional ECO on it that adds LLR enable, a
field of the configuration that keeps ``llr_valid`` low until software has loaded the tables. Release 1.2 is a
second functional ECO, after which refresh converts sparse entries to LLR 0 (see Release 1.2). The sections that
a change touches say from which release it holds, and everything else applies to all three releases. The
version field of the ``ID`` register is 1 in release 1.0, 2 in release 1.1 and 3 from release 1.2.

Everything below is written for ``LANES = 2``. At ``LANES = 1`` there is one lane (lane 0), four tables,
``cr_data[31:0]``, ``dec_bits[11:0]`` and ``llr_data[71:0]``, and lane 0 takes its next neighbor from
``nbe_rx``.

Terms
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Term
     - Meaning
   * - cycle *c*
     - The core cycle that begins at rising edge *c* of ``core_clk``, counted from core reset (see Resets).
       An input driven in cycle *c* is sampled at the end of cycle *c*.
   * - slot *c*
     - What ``cr_valid``, ``cr_pilot`` and ``cr_data`` carry in cycle *c*.
   * - data slot
     - A slot with ``cr_valid`` high and ``cr_pilot`` low, in which the core is ready.
   * - pilot slot
     - A slot with ``cr_valid`` and ``cr_pilot`` high, in which the core is ready.
   * - idle slot
     - Every slot that is not a data slot (pilot slots, invalid cycles, and every slot before the core is
       ready).
   * - *p*, *l*, *s*
     - Polarization (X = 0, Y = 1), lane (0, 1) and segment (0 = in-phase, written ``i``; 1 = quadrature,
       written ``q``).
   * - boundary
     - A cycle whose number is a multiple of 64. Configuration updates and commands from the APB side take
       effect at boundaries.
   * - *D*
     - The round trip: the decided bits of slot *c* arrive on ``dec_bits`` in cycle *c* + *D*.

Data path
---------

Samples
~~~~~~~

Each sample is an 8-bit signed in-phase part *I* and an 8-bit signed quadrature part *Q*. Symbol (*p*, *l*)
of a slot is ``cr_data[32l+16p+15 : 32l+16p]``, with *I* in the low byte and *Q* in the high byte. The
neighbor ports carry one lane's samples in the same order, X in bits 15:0 and Y in bits 31:16.

The 128 symbols of a chip cycle are spread over the slices in order. Lane 0 is the earlier symbol of the pair.
The window of a symbol is its previous neighbor, the symbol and its next neighbor. Lane 0 takes its previous
neighbor from ``nbw_rx`` (the west slice's lane 1) and lane 1 takes its next neighbor from ``nbe_rx`` (the
east slice's lane 0).

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Stage
     - Loaded at the end of
     - Work in that cycle
   * - S1
     - *c*
     - capture of ``cr_*`` at the north edge; transmit registers capture lane 0 and lane 1
   * - S2
     - *c* + 1
     - window assembly with ``nbw_rx`` and ``nbe_rx`` of cycle *c* + 1
   * - S3
     - *c* + 2
     - scale
   * - S4
     - *c* + 3
     - quantize to table addresses, registered at each table
   * - macro
     - *c* + 4
     - address, write enable and write data into the table
   * - S6
     - *c* + 5
     - table access and even/odd select, registered at the table
   * - S7
     - *c* + 6
     - lane sum and saturation
   * - S8
     - *c* + 7
     - output register at the south edge

The LLRs of slot *c* are on ``llr_valid`` and ``llr_data`` in cycle *c* + 8. For an idle slot
``llr_valid`` is low and ``llr_data`` is zero in that cycle. From release 1.1 the same holds for a data slot
to which LLR enable 0 applies (see LLR enable). Such a slot is otherwise a data slot: it is counted, its
samples go to the neighbors, and refresh and table loads cannot use it.

The transmit registers drive ``nbw_tx`` (lane 0) and ``nbe_tx`` (lane 1) in cycle *c* + 1 with the samples of
slot *c* whatever ``cr_valid`` and ``cr_pilot`` are, and with zero when slot *c* came before the core was
ready. A neighbor slice's ``nbw_tx`` or ``nbe_tx`` of cycle *c* + 1 is therefore the sample that this slice's
S2 needs in cycle *c* + 1.

Window and scale
~~~~~~~~~~~~~~~~

For polarization *p* the four samples of cycle *c* + 1 are *W* (``nbw_rx``), *A* (lane 0 of slot *c*), *B*
(lane 1 of slot *c*) and *E* (``nbe_rx``). The window of lane 0 is (*W*, *A*, *B*) and that of lane 1 is
(*A*, *B*, *E*).

Each part *x* of each of the four samples is scaled by the polarization's scale *k* (8-bit unsigned, 32
stands for 1.0)::

    y = clamp(floor(x * k / 32), -128, 127)

Quantize
~~~~~~~~

Each polarization has fifteen 8-bit signed thresholds for the centre sample, *tc*\ [0..14], and three for the
neighbors, *tn*\ [0..2]. For segment *s* of the window (*u*, *v*, *w*) of symbol (*p*, *l*), with *u*, *v*
and *w* the scaled parts of that segment::

    qu = number of j in 0..2  with u >= tn[j]
    qv = number of j in 0..14 with v >= tc[j]
    qw = number of j in 0..2  with w >= tn[j]
    a  = 64*qu + 4*qv + qw

The thresholds need not be in order. The address *a* (8 bits) indexes the table of (*p*, *l*, *s*).

Tables
~~~~~~

There are eight tables, one for each (*p*, *l*, *s*). Each lives on one ``fakeram7_128x64`` macro. An entry
is six 5-bit two's-complement LLRs, LLR *n* in bits 5n+4 : 5n. Row *r* of a macro holds entry 2r in bits
29:0 and entry 2r+1 in bits 59:30; bits 63:60 are written as zero. Entry *a* is therefore in row a[7:1],
half a[0]. The table map in the Integration notes names the macro of each table.

The two lane copies of a (*p*, *s*) table always receive the same writes, because each macro gives one read
per cycle and both lanes read in the same cycle. Writes come from the APB table load and the refresh engine,
and are made only in the macro cycle *c* + 4 of an idle slot *c*. A read for a data slot sees every write made
in an earlier cycle.

Lane sum
~~~~~~~~

For symbol (*p*, *l*) and each bit *n* in 0..5::

    LLR[n] = clamp(Tp,l,i[ai][n] + Tp,l,q[aq][n], -31, 31)

The result is a 6-bit two's-complement value in ``llr_data[72l+36p+6n+5 : 72l+36p+6n]``. A positive LLR
favours a zero bit. Refreshed entries lie in -15..15, so the clamp acts only on loaded entries of -16.

Adaptation path
---------------

Counted symbol
~~~~~~~~~~~~~~

In each cycle one symbol position is a candidate for counting: in slot *c* it is *p* = *c* mod 2 and
*l* = (*c* div 2) mod 2 (at ``LANES = 1``, *l* = 0). Slot *c*'s candidate is counted only if all of these
hold:

- slot *c* is a data slot and slot *c* - 1 is not a pilot slot;
- counting enable is set in the configuration that applies to slot *c*;
- polarization *p* is not under a clear for slot *c* (see Count stores).

A counted symbol becomes a record: its lane and the addresses *ai* and *aq* of its two segments. Its decided
bits *b*\ [0..5] are ``dec_bits[12l+6p+5 : 12l+6p]`` in cycle *c* + *D*, where *D* is the round trip that
applies to slot *c*. Decided bits in other cycles are not used.

Delay line
~~~~~~~~~~

The records wait for their decided bits in the ``fakeram7_2048x39`` macro. A row holds the record of an X
slot in bits 17:0 and that of the following Y slot in bits 35:18 (bit 17 or 35 valid, bit 16 or 34 lane,
then *aq* and *ai*); bits 38:36 are zero. Rows are written on even cycles and read on odd cycles through
11-bit pointers whose distance follows *D*. *D* may be set from 16 to 2040.

A record is discarded, and accesses no count store, if an update that changes *D* is applied at a boundary
*B* with *c* < *B* <= *c* + *D* + 1, where *D* is the old value. Rows that were not written since reset read
as not valid.

Count stores
~~~~~~~~~~~~

Each (*p*, *s*) has a ``fakeram_256x64`` count store. Entry *a* holds a 10-bit visit count *v* in bits 9:0
and six 9-bit bit-one counts *o*\ [n] in bits 10+9n+8 : 10+9n.

The record of a counted slot *c* updates entry *ai* of store (*p*, i) and entry *aq* of store (*p*, q). Both
stores read the entry in cycle *c* + *D* + 1 and write it in cycle *c* + *D* + 2 ("in cycle *t*" means that
the macro samples the access at the end of cycle *t*)::

    v' = v + 1
    o'[n] = o[n] + b[n]
    if v' > 1023 or o'[n] > 511 for any n:
        v' = floor(v' / 2);  o'[n] = floor(o'[n] / 2) for every n

A count therefore never clamps, and *o*\ [n] <= *v* always holds. The next record of the same polarization
reads two cycles later and sees the written value.

After a core reset the four stores are swept to zero, entry *k* in cycle *k* for *k* = 0..255. The core does
not become ready before cycle 256, so no record meets the sweep.

A clear command for polarization *p*, applied at boundary *B* with *D* the round trip that applies from *B*,
acts as follows. Slots of polarization *p* from *B* to *E* - 1 are not counted, with *E* = *B* + *D* + 264.
Records counted before *B* finish their updates by cycle *B* + *D* + 1. The sweep then writes zero into entry
*k* of both stores of *p* in cycle *B* + *D* + 8 + *k*, for *k* = 0..255. The clear ends at *E*. Because
records made under the old thresholds drain into the stores before the sweep, the cleared stores hold only
counts of symbols that were quantized under the configuration in effect from *B*.

Refresh
~~~~~~~

The refresh engine converts counts into table rows. It works on one row *r* at a time (*r* is 0 after core
reset). For row *r* it reads entries 2r and 2r+1 of each of the four count stores. A store is free in cycle
*t* if no count update reads or writes it in *t* and no sweep writes it in *t*. Starting at the row's start
cycle, each store reads entry 2r in its first free cycle and entry 2r+1 in its next free cycle. A read in
cycle *t* sees every write of an earlier cycle.

Let *t*\ :sub:`last` be the cycle of the last of the eight reads. The four converted rows are written into all
eight tables (row *r* of store (*p*, *s*) into tables (*p*, 0, *s*) and (*p*, 1, *s*)) in the macro cycle
*w* = *m* + 4 of the first idle slot *m* with *w* >= *t*\ :sub:`last` + 16 that a table load does not take.
Then *r* becomes *r* + 1 (modulo 128) and the next row starts in cycle *w* + 1.

Each LLR is computed from an entry's counts through a log table. For an integer *n* in 0..1023 let
*x* = 2n + 1, *e* the position of the leading one of *x* (0..10), and *f* the five bits of *x* that follow the
leading one, with zeros appended where fewer than five follow. Then::

    L(n) = 32*e + T[f]
    T[0..31] = 0 1 3 4 5 7 8 9 10 11 13 14 15 16 17 18 19 20 21 22 22 23 24 25 26 27 27 28 29 30 31 31
    d = L(v - o[n]) - L(o[n])
    LLR[n] = clamp(floor((d + 8) / 16), -15, 15)

*T*\ [f] is round(32 * log2(1 + f/32)), so the LLR is close to round(2 * (log2(v - o + 0.5) - log2(o + 0.5))).
The gain of 2 is fixed. Refreshed entries lie in -15..15, so the strongest zero and the strongest one carry
the same weight.

From release 1.2 an entry whose visit count *v* is below 4 is converted to LLR 0 in all six bits, whatever its
bit-one counts. An entry with *v* of 4 or more is converted as above.

Freeze and counting
~~~~~~~~~~~~~~~~~~~

Counting enable and freeze are separate fields of the configuration. Counting enable decides whether slots are
counted. Freeze stops the refresh engine. In every cycle in which freeze is set, or the core is not ready, the
engine is held at the start of row *r*: reads made for an unwritten row are dropped, and no refresh write is
decided. A refresh write in cycle *w* needs freeze clear in cycle *w* - 1. When freeze clears at boundary
*B*, row *r* starts in cycle *B*. Freeze does not stop counting, so counts build up while the tables keep
their contents.

After either reset counting enable is clear and freeze is set.

LLR enable
~~~~~~~~~~

From release 1.1 the configuration has a third control field, LLR enable (``CONTROL`` bit 2). For a data slot
*c* to which LLR enable 0 applies, ``llr_valid`` is low and ``llr_data`` is zero in cycle *c* + 8, exactly as
for an idle slot. LLR enable applies to slots as the thresholds do: the value of an update applied at
boundary *B* applies to every slot from *B* on, and slot *B* - 1 still has the earlier value. Counting,
refresh, table loads, clears, the transmit ports and the latency do not depend on it.

Either reset leaves LLR enable 0 on the APB side at once. In the core it is 0 from a core reset, and after an
APB reset alone from the boundary of the APB side's resend. No LLR is therefore marked valid after power-on
until software has loaded the tables and committed LLR enable (see Start-up).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - APB side (staging and committed)
     - Core, and what ``llr_valid`` shows
   * - APB reset alone
     - 0 from the reset, like every register.
     - The core keeps its value, or takes that of a commit completed at R2 or earlier at that commit's
       boundary, until the resend sent at A3 is applied. From the resend's boundary LLR enable is 0.
   * - Core reset alone
     - Cleared at C in both staging and committed values, together with counting enable, and this wins over a
       commit or ``CONTROL`` write that completes at C.
     - 0 from the reset. The resend carries 0, so ``llr_valid`` stays low until software commits LLR enable
       again.
   * - Both resets
     - 0
     - 0, as after power-on.

In release 1.0 ``CONTROL`` bit 2 is not implemented (it reads as zero and is ignored on write), and every data
slot gives valid LLRs.

Release 1.2
~~~~~~~~~~~

Release 1.2 changes only the conversion of sparse entries in refresh (see Refresh) and the version field of
the ``ID`` register. An entry seen one to three times would otherwise give LLRs as strong as 3 to 6, more
confidence than so few symbols carry, and the decoder does better with an erasure. Counting, table loads,
clears, LLR enable, the latency of 8 cycles and the throughput are unchanged, and so are the cycles of refresh
reads and writes.

Configuration and commands
--------------------------

The configuration is the thresholds and scale of each polarization, *D*, counting enable, freeze and (from
release 1.1) LLR enable. Software
writes it into staging registers on the APB side and sends it with the commit register, so the data path
never runs on a mix of old and new values. A commit, a table load and a clear are posted: the write ends at
once and the command reaches the core through a request and acknowledge handshake with held data.

Let *T* be the rising edge of ``apb_pclk`` at which the write completes. The core applies an update or command
at a boundary *B* from cycle 256 on that begins after *T*, at the latest the first such one that begins at
least 6 core cycles after *T*. Software and the testbench time a write so that no boundary begins within 6 core
cycles after *T* when the exact cycle matters.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Applied at *B*
     - Effect
   * - update
     - Thresholds, scale, *D*, counting enable and LLR enable apply to every slot from *B* on; freeze applies
       in every cycle from *B* on. A change of *D* discards records as the Delay line section says.
   * - table load
     - The staged row is written into the masked (*p*, *s*) tables, both lane copies, in the macro cycle of
       the first idle slot *m* with *m* + 3 >= *B*. That idle slot is then not available to refresh.
   * - clear
     - As the Count stores section says, for each polarization in the mask.

The update stays pending until it is applied, the load until its row is written, and the clear until *E*.
Status shows each as pending until the acknowledge has crossed back to the APB side.

Start-up
~~~~~~~~

After power-on, with both resets released:

1. Wait until status shows the core ready.
2. Load every row of the four (*p*, *s*) tables, and wait until status shows no load pending.
3. Write thresholds, scale and *D*, keep freeze set, set counting enable and LLR enable, and commit.
4. Wait *D* + 16 cycles plus 32,768 cycles (about 64 visits per entry on average), so that the counts
   describe the traffic.
5. Clear freeze and commit.

From release 1.1 ``llr_valid`` is low for every slot before the boundary at which the update of step 3 is
applied. After a core reset that came before the commit of step 3, or during steps 1 to 3 of a threshold
change, software restarts from step 2, because a load that the reset dropped clears its pending bit as if its
row had been written. After any other core reset it restarts from step 3. The slice keeps no record of a core
reset once the core is ready again, so software learns of it from the chip's reset control. In release 1.0 step
3 has no LLR enable, and ``llr_valid`` follows the data slots from the boundary at which the core becomes
ready, so that LLRs read from rows not yet loaded are marked valid until step 2 ends.

Change of thresholds or scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1:

1. Write the new thresholds or scale with freeze set and LLR enable clear, commit, and wait until status
   shows no update pending. ``llr_valid`` is low from the boundary at which this update is applied, and every
   later load is written at a later boundary.
2. Load every row of the two tables of each polarization whose thresholds or scale change, with entries for
   the new values, and wait until status shows no load pending.
3. Set LLR enable and commit.
4. Clear the counts of each polarization whose thresholds or scale change, and wait until status shows the
   clear done.
5. Wait 32,768 cycles.
6. Clear freeze and commit.

Release 1.0 has steps 1 (without LLR enable and the wait), 4, 5 and 6, and its LLRs between steps 1 and 6
come from entries trained for the old thresholds.

Resets
------

Core reset
~~~~~~~~~~

``core_rst_n`` is active low and asynchronous at the pin. It passes through a two-flop synchronizer on
``core_clk``, and every functional flop of the core takes a synchronous reset from it. It must stay low for
at least 16 ``core_clk`` periods and 4 ``apb_pclk`` periods, with both clocks running, so that the core's
pipeline and handshakes are cleared and the APB side sees the reset.

Cycle 0 begins at the second rising edge of ``core_clk`` at which ``core_rst_n`` is sampled high. The core
applies no update or command before cycle 256, so the first slot that it can take is slot 256.

A core reset alone clears the pipeline, the delay line's fill state, the count stores (by the sweep), the
refresh engine (*r* = 0) and the core's copy of the configuration. The tables keep their contents. The APB side
sees the reset through a synchronized flag, at an edge C of ``apb_pclk`` two to three ``apb_pclk`` periods
after the core's reset takes hold. For the APB side the core is in reset from C on. An access decided before C
is accepted as usual. A load or clear decided at C ends with PSLVERR, because the core is not ready. A commit
decided at C is accepted, because the resend is pending only from the edge after C. It completes at C + 1,
takes the staged values, as forced at C, into the committed ones and sends nothing, so the resend carries them.
At C the APB side drops a pending table load or clear (the command is lost, including one accepted just before
C), sets freeze and clears counting enable (from release 1.1 also LLR enable) in both its staging and committed
values, which wins over a commit or ``CONTROL`` write that completes at C, and sends the committed
configuration again when the core leaves reset. The core is ready from the boundary at which that update is
applied, and never before cycle 256. Software then repeats the start-up sequence from step 3 (from release 1.1,
from the step that Start-up gives). Setting freeze keeps the tables as they were, because a refresh from empty
stores would write zero LLRs.

Until the core is ready, ``cr_*`` and ``dec_bits`` are ignored, nothing is counted or refreshed, ``llr_valid``
is low, and a table load or clear ends with PSLVERR.

APB reset
~~~~~~~~~

``apb_presetn`` is active low and asynchronous at the pin. It passes through a two-flop synchronizer on
``apb_pclk``, and every functional flop of the APB side takes a synchronous reset from it. It must stay low for
at least 4 ``apb_pclk`` periods and 16 ``core_clk`` periods.

Let R1 be the first rising edge of ``apb_pclk`` at which ``apb_presetn`` is sampled low, and R2, R3 the
following ones. Let A1 be the first rising edge at which it is sampled high, and A2, A3 the following ones. The
APB side is in reset from R2 to A2, and its flops take the reset at every edge from R3 to A2. Every access that
completes at an edge from R3 to A3 ends with PSLVERR and changes nothing: ``apb_pslverr`` is held high in the
periods after R2 up to A2, and its register resets to 1, so an access whose setup phase is at A2 still ends
with PSLVERR at A3. An access that completes at R2 or earlier is performed as usual, and the reset then returns
what it wrote to the reset value. The first access that can be accepted has its setup phase at A3 and
completes at A4. Because the pin is asynchronous, R1 and A1 are each known to within one edge only.

A commit, load or clear that completes at R2 or earlier raises its request at that edge, and the request stays
up for at least one ``apb_pclk`` period, so at the ratio of Clocks and modes the core always takes it. The
core completes a load or clear that it took, and applies an update at its boundary unless the resend replaces
it first. Only the acknowledge is lost. The synchronizers of the
core's status bits (ready, load busy, clear busy and the core reset flag) keep running through an APB reset,
so status reads correctly from A3. The resend is pending from A3, so a commit whose setup phase is at A3 ends
with PSLVERR, and update pending reads 1 until the resend's acknowledge has crossed back.

An APB reset alone returns every register to its reset value and drops pending commands on the APB side. At
A3 the APB side sends the reset-value configuration to the core as one update; the core applies it like any
other (with *T* = A3). A table load or clear that the core has already taken is completed in the core.
From release 1.1 the resend carries LLR enable 0, so ``llr_valid`` is low for every slot from its boundary
until software commits LLR enable again. Slots before that boundary keep the core's earlier configuration,
LLR enable included. The tables are unchanged meanwhile, because the resend sets freeze and clears counting
enable. Software then commits again exactly the configuration that it last committed before the reset,
LLR enable included, or runs the threshold-change sequence from step 1. Committing other thresholds or scale
with LLR enable set would mark LLRs valid from tables trained for the old ones.

Both resets
~~~~~~~~~~~

Each domain sees the other's reset state through a synchronized flag. A handshake whose other side is in
reset is abandoned and started afresh. When both resets end, the core becomes ready at the boundary at which
the APB side's first update is applied, and never before cycle 256. From release 1.1 LLR enable is 0 on
both sides, as after power-on.

In test mode (``test_mode`` high) each reset synchronizer is bypassed, so that scan controls the reset from
the pin, and ``apb_pslverr`` follows only its register.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func
     - Period in shift
   * - core_clk
     - ``core_clk``
     - 941 ps
     - 10 ns
   * - apb_pclk
     - ``apb_pclk``
     - 10 ns
     - 10 ns

The two clocks are asynchronous, and in mode ``func`` the period of ``apb_pclk`` must be at least eight
periods of ``core_clk``. The core takes the held data of a handshake at most six core cycles after the request
rises: up to one cycle until the first synchronizer stage samples it, one more for the second stage, one to
accept, and up to three more when the request meets the three cycles in which an earlier update is applied.
That happens only after an APB reset, when the resend arrives while an update taken before the reset waits for
its boundary. The core keeps one update that waits for its boundary, and a later one that it takes before
that boundary replaces it. The APB side keeps the held data for at least one ``apb_pclk`` period after the
request rises, even when an APB reset follows at once. The two spare core cycles of the ratio cover the skew
between the request's path into its synchronizer and the held data's shortest path, which have no hold
relation across the clocks. The testbench asserts the ratio. Mode ``shift`` sends no commands.

Setup uncertainty is 28 ps and hold uncertainty 10 ps for both in both modes,
with 5% OCV; the macros' views are typical-only and are derated by 10%. Setup closes at SS and hold at SS and
FF. Mode ``func`` holds ``scan_en`` and ``test_mode`` low. Mode ``shift`` runs both clocks at 100 MHz with
``scan_en`` and ``test_mode`` high.

Only these cross between the domains: two-flop synchronizers for single bits (the reset flags, ready and
status bits, handshake requests and acknowledges), the held data of the configuration, table-load and clear
handshakes (stable while the request is up), and the reset synchronizers.

Clock gates are the kit's ICG cells behind ``sdm_clock_gate``, with SE on ``scan_en``. The data path stages
are gated by valid, the adaptation path by freeze and activity, and the register banks by write. Each gate's
enable includes its domain's synchronized reset, so that gated flops see clock edges while reset is asserted.

Floorplan and physical design
-----------------------------

The floorplan, pin plan, power plan and clock tree are given in the Physical design document, with the
figures derived from the measured netlist.

Verification
------------

The reference model in ``model/`` implements this specification at the ports, cycle by cycle, for ``LANES``
1 and 2. It generates the testbench's stimulus and expected outputs into ``tests/cases/``. The testbench
compares ``llr_valid`` and ``llr_data`` in every checked cycle, at exactly eight cycles after the slot.
