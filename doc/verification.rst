Verification
============

The slice is verified against a reference model written in Python from the Rosalind-SDM slice specification
and the Rosalind-SDM slice interface. The model steps the core domain one ``core_clk`` cycle at a time and
evaluates every APB access of the APB domain. A scenario layer plays test scripts through both and writes, for
each bench run, the stimulus and the expected outputs into ``tests/cases/``. The testbench plays these files
against ``sdm_slice`` and checks ``llr_valid``, ``llr_data``, ``nbw_tx``, ``nbe_tx``, ``apb_prdata`` and
``apb_pslverr``. The bench never computes an expected value itself.

Reference model
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``model/arith.py``
     - scale, quantize, lane sum, log table and LLR conversion, count update and halving, row packing
   * - ``model/core.py``
     - core domain: slots, window, table reads and writes, counted symbol, delay line rules, count stores,
       sweeps, clear, refresh engine, configuration boundaries, core reset
   * - ``model/apb.py``
     - APB domain: register map, reset values, PSLVERR rules, pending and busy bits, commands to the core
   * - ``model/traffic.py``
     - stimulus: PS-64QAM samples with noise, steered samples, slot patterns, decided bits
   * - ``model/scenario.py``
     - bench time base, resets, APB operation timing, and the writer of the vector files
   * - ``model/gen_cases.py``
     - the scripts of the bench runs
   * - ``model/check_cases.py``
     - comparison of generated and committed vectors

The model keeps every table entry that has never been written as unknown, and generation stops if a data slot
would read one, so no unknown entry reaches a checked output. The model has no knowledge of the RTL. It
supports ``LANES`` = 1 and 2. The committed vectors are for ``LANES`` = 2, which is the only value the bench
builds, and ``python3 model/gen_cases.py --lanes 1 --out DIR`` writes the same runs for one lane.

Timing outside the model's control
----------------------------------

Three things are not fixed by the specification: the phase of ``apb_pclk`` against ``core_clk``, the latency
of the synchronizers, and the first APB edge of a poll that ends. The model treats each as a range and accepts
an outcome only when it is the same over the whole range.

* The phase is sampled at 65 points over one APB period, including the bench's own (first rising edge at 5 ns).
  Every APB operation is evaluated at each of them.
* A status bit changes as the interface states under its register table (Rosalind-SDM slice interface,
  Registers). The model holds the bit open from the cycle of its core event to 3 APB periods plus 4 core
  cycles later, the latest that the statement allows at any phase, and takes a core reset as seen by the APB
  side within 3 core cycles plus that time.
* A command applies at a boundary that begins after its completing edge, at the latest the first one that
  begins at least 6 core cycles after it (Rosalind-SDM slice specification, Configuration and commands). The
  model places each command write so that these are one boundary for every phase and fails where they are not.
  A table load may fall on either of two boundaries when no idle slot lies between them, because it is then
  written in the same cycle.
* For each sampled phase, R1 is the first rising edge of ``apb_pclk`` after ``apb_presetn`` falls and A1 the
  first after it rises. An access that completes at R2 is performed before the reset, and one that completes
  at R3 or later fails. Where R1 or A1 must be one edge for every phase, the run narrows the phase range and
  places the pin edge far enough from every sampled ``apb_pclk`` edge.
* A core reset takes hold somewhere in the four bench cycles from the one in which ``core_rst_n`` falls. A
  table write in those cycles is made whole or not at all, and the model keeps both outcomes of its entries
  until they are written again (see the ``A`` lines below).
* For the window sweep of ``reset_core`` the model takes edge C from the specification, as an ``apb_pclk``
  edge from two APB periods after the bench cycle in which ``core_rst_n`` falls to three periods and four
  bench cycles after it. That leaves one or two edges for each phase. The other core resets keep the wider
  bound above.

Where a status bit may still change while a read samples it, that bit is masked in the read's check. A poll
that has ended shows that every event its last read depended on has happened, so the model takes those events
as done for the accesses that follow. A write whose outcome would depend on such timing stops generation, and
the script is changed to wait. The window sweep is the one exception. A load, clear or commit there may end
with or without PSLVERR, and a ``CONTROL`` write may leave freeze and counting enable at either value, but
every outcome must leave the rest of the APB side the same. Such a write is marked ``x``, and the bits that it
leaves open are masked in reads until the register is written again. Two generated runs depend on the bench's
phase. ``reset_apb`` assumes rising
edges of ``apb_pclk`` within 2.5 ns of the nominal ones for its accesses at R1, R2, A1, A2 and A3, and
``reset_both`` assumes 0.5 ns for its accesses at A3. The files of each run say so. The hand-written run
``bench_selftest`` assumes the bench's own phase as well.

Vector format
-------------

Each bench run ``NAME`` has two files, ``tests/cases/NAME.core`` and ``tests/cases/NAME.apb``. Both begin with
the line ``# generated by model/gen_cases.py from the specification; do not edit`` and may hold further
comment lines. Numbers are hexadecimal without a prefix, except cycle numbers and counts, which are decimal.
Files in ``tests/cases/`` without that first line are written by hand and are not touched by the generator.

Bench cycle *k* is the ``core_clk`` period that begins at the *k*-th rising edge, counted from 0 at 0.4705 ns.
The bench drives the inputs of cycle *k* and checks its outputs at the falling edge inside cycle *k*. If
``core_rst_n`` is driven high in bench cycle *k*, core cycle 0 of the specification is bench cycle *k* + 2.
``apb_pclk`` starts low with its first rising edge at 5 ns. APB signals change at its falling edges.

Lines of ``NAME.core``, in order of cycle:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Line
     - Meaning
   * - ``S k valid pilot cr_data nbw_rx nbe_rx dec_bits``
     - drive these inputs from bench cycle *k* on
   * - ``R k core_rst_n apb_presetn``
     - drive the reset pins from bench cycle *k* on
   * - ``C k scan_en test_mode``
     - drive the test pins from bench cycle *k* on (both are low until the first such line)
   * - ``E k llr_valid llr_data``
     - expect these outputs in bench cycle *k*
   * - ``A k g v0 d0 v1 d1``
     - expect ``llr_valid`` *v0* and ``llr_data`` *d0* in bench cycle *k* if group *g* takes alternative 0, or
       *v1* and *d1* if it takes alternative 1
   * - ``N k g``
     - group *g* must have been rejected by bench cycle *k* (hand-written runs only)
   * - ``Z k n``
     - expect ``llr_valid`` low and ``llr_data`` zero in bench cycles *k* to *k* + *n* - 1
   * - ``X k nbw_tx nbe_tx``
     - expect these transmit outputs in every cycle from *k* until the next ``X`` line; ``X k - -`` stops the
       check
   * - ``M k name``
     - marker printed when the bench reaches cycle *k*
   * - ``F k name value``
     - the bench prints ``FIGURE name value`` at cycle *k*
   * - ``T k``
     - the run ends at bench cycle *k*

A group holds the two outcomes of one table write that a core reset may or may not have stopped. Alternative 0
is the tables without the write and alternative 1 with it. The bench fails unless one alternative has matched
on every ``A`` line of the group, so a row written in part fails both. The model writes an ``A`` line only for
a data slot whose two outcomes differ, and the script fails unless each group has one. Group numbers are
decimal and never reused in a run. An ``N`` line makes the rejection of its group the expected result, and the
bench then fails if the group has not been rejected by cycle *k*. With ``+verbose`` the bench prints the
cycle at which each group leaves one alternative.

Cycles that no ``E``, ``A`` or ``Z`` line covers are not checked. These are the first four cycles after power-on
and the four cycles from the bench cycle in which ``core_rst_n`` falls, because the synchronizer decides when the
output registers take the reset. A comment line in the file lists them. Every generated run ends with ``F k
cycles N``, the number of bench cycles it takes.

Lines of ``NAME.apb``, performed one at a time in order:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Line
     - Meaning
   * - ``W k addr data err``
     - write; *err* is the expected ``apb_pslverr`` (0, 1, or ``x`` for unchecked)
   * - ``R k addr data mask err``
     - read; check that ``apb_prdata`` and *mask* equals *data*, and ``apb_pslverr``
   * - ``P k addr data mask limit``
     - read back to back until ``apb_prdata`` and *mask* equals *data*, at most *limit* reads

The setup phase of an operation is sampled at the first rising edge of ``apb_pclk`` that lies in or after bench
cycle *k* and after the completing edge of the previous operation (*k* = 0: the edge after that completion).
Read data and PSLVERR are checked at the completing edge. The model guarantees that the setup phase of a line
with *k* > 0 comes within 16 core cycles of the start of cycle *k*, and the bench fails with ``late``
otherwise. A command written in a cycle whose core cycle is 8 modulo 64 applies 56 cycles later. Only the
window sweep of ``reset_core`` marks ``W`` lines ``x``, for the 21 accesses whose PSLVERR depends on where C
falls.

Bench checks
------------

Beside the lines of the files, the bench asserts at the ports that every period of ``apb_pclk`` lasts at least
eight periods of ``core_clk`` while ``test_mode`` is low, as Clocks and modes in the specification requires.
Both periods are measured between rising edges. With ``+period_ns=2`` the assertion fails at the second
rising edge of ``apb_pclk`` and the run ends with ``BENCH FAIL``. At the sign-off's 0.941 ns every run passes
it.

Bench runs
----------

Every generated run starts at power-on with both resets low for 45 cycles and ends its start-up with every
table row written. Where a run needs known table contents, it loads every row. Elsewhere, to stay within the
bench's time, the tables are filled by one refresh pass over the swept count stores, which writes LLR 0 into
every entry, and then refresh with counting on rewrites them from live counts as the run goes on. Traffic is
PS-64QAM with eight levels per axis, Maxwell-Boltzmann weights and Gaussian noise. The decided bits are those
of the symbol sent *D* cycles before, with a small error rate.

.. list-table::
   :header-rows: 1
   :widths: 14 9 57 20

   * - Run
     - Cycles
     - Content
     - Review finding
   * - ``workload``
     - 24,768
     - Start-up sequence: ready, every row loaded with its own random data, configuration committed with
       counting on and freeze set (*D* = 500), full-rate traffic with a pilot every 32 slots, freeze cleared
       after *D* + 16 + 2,048 cycles. The measured window of 4,096 cycles then runs with refresh live.
     - R7 (activity for power)
   * - ``startup``
     - 25,335
     - Every row loaded, counting on with freeze set through *D* + 16 + 1,024 cycles with no row rewritten,
       then refresh live. After a core reset the start-up sequence is repeated with freeze cleared one
       boundary after counting starts (*D* = 2,040), so rows are rewritten from empty stores before any
       decided bit returns. Reads of ``THRESH_Y_NEIGHBOR`` fill every APB edge at which the core reset can
       first be seen, and the register is read back after it, because that edge also clocks the staging
       registers.
     - R1
   * - ``reset_core``
     - 261,340
     - Core reset alone in traffic with counting and refresh live. In the first APB cycle after it, a commit
       (PSLVERR), status (update pending, not ready), ``CONTROL`` (freeze set, counting clear), a load and a
       clear (PSLVERR). The resend is applied at cycle 256, a data slot in that first ready cycle is checked,
       and the start-up is repeated from step 3. Then the core reset sweep: 349 resets at the offsets 0 to 348
       of a clear's transfer, with a load and a commit behind it, and four resets that meet the load's table
       write. Last, the window sweep: 100 resets, each met by a load, a clear, a commit or a ``CONTROL``
       write that completes at one of the ``apb_pclk`` edges from the fall of ``core_rst_n`` to one edge
       after the latest C (see Reset sweeps).
     - R6, S1, C6
   * - ``reset_apb``
     - 45,644
     - APB reset alone in traffic, three times. Accesses during reset and with setup at A1 and A2 fail and
       change nothing. Accesses at A3 and A4 are accepted. The reset-value update applies at its boundary
       while traffic runs. The third reset falls while a clear and a load that the core has taken are pending,
       and a stretch without idle slots keeps the load unwritten until after A3. The read at A3 shows load
       pending and clear busy, a load, a clear and a ``LOAD_INDEX`` write then end with PSLVERR, and status
       shows each command until the core has finished it. The loaded row is the one that the last 1,024 data
       slots read most often, and the model checks that data slots read it after the load. Then the APB reset
       sweep: 67 resets at every ``apb_pclk`` offset of a commit's, a load's and a clear's transfer, from the
       write completing at R3 to the acknowledge's fall.
     - R5, S3
   * - ``reset_both``
     - 258,415
     - Core reset alone, APB reset alone and both together, each at its minimum length of 43 cycles, from
       random traffic with counting and refresh live. The core reset alone is read over as in ``startup``,
       with ``SCALE_X``. Both resets from one cycle with the APB reset held 400 cycles longer, so the core
       stays not ready past cycle 256 until the first update is applied. An APB reset alone then meets a
       commit that completes at R2, and the resend replaces it in the core before their shared boundary. Then
       the sweep of both resets: 397 resets at the offsets 0 to 396 of a clear's transfer, with a load and a
       commit behind it, and four resets that meet the load's table write, each with its first access at A3.
     - R4, R6
   * - ``delay``
     - 12,148
     - *D* of 16, 17, 2,040, 2,039 and 301 in turn, each changed while counting and refresh run, so records
       that cross the boundary are discarded. A clear of X at *D* = 2,040 has the longest drain, and status
       shows clear busy in the second half of its sweep.
     -
   * - ``pilots``
     - 5,972
     - Pilot pairs and triples on both parities, a stretch with no pilots at full rate, invalid gaps, and
       random valid and pilot patterns, with counting and refresh live.
     -
   * - ``saturation``
     - 7,688
     - Steered samples drive five count entries past 511 bit-one counts and 1,023 visits, so they halve. The
       east neighbor puts lane 1 of X on the odd entry of the row that lane 0 reads. Refresh turns the X
       entries into -15 and 15. The decided bits of the Y entry are random, so its bit-one counts
       stay between 256 and 511 and refresh converts counts at the top of the log table. Loaded -16 entries
       then sum to -32 and are clamped to -31, and single-table loads show both lane copies written.
     - R10, R11, S5
   * - ``load_refresh``
     - 11,691
     - Loads that take the idle slot a refresh row is waiting for (the model checks that one happens), an
       empty-mask load, accesses while a load, update and clear are pending, address and range errors, and
       load, clear and commit while the core is not ready. Every unmapped address one bit away from a mapped
       one is written, and read where the mapped one has its own write rule, and each access ends with
       PSLVERR. A load is written in the access after a poll shows the previous one done, and a clear as
       soon as the previous one is certainly done, each followed by one that ends with PSLVERR.
     - R3, R11, S3
   * - ``neighbor``
     - 6,344
     - Neighbor ports and samples at their extremes and at random, scale 0, 1, 64, 200 and 255, unordered and
       extreme thresholds. Transmit outputs are checked in every cycle, as in every run.
     - R9 (function only), S4 (slice ports only)
   * - ``retune``
     - 8,807
     - A commit in traffic that changes thresholds exactly at its boundary and a commit while pending. The
       change-of-scale sequence with a clear of X, checked through the drain and the sweep while X is not
       counted. A clear of Y with refresh live, so that refresh reads the draining and half-swept store. A
       commit that changes *D* to an odd value and a clear applied at the same boundary. In the second half
       of each sweep, status shows clear busy and a further clear ends with PSLVERR.
     - R2, R3, S2

The twelfth run, ``bench_selftest``, is written by hand and takes 2,701 cycles. It checks the reset value of
every register, the field widths, the access errors, ``DELAY`` at both ends of its range, a load, a clear and
a commit with their pending bits, and the transmit registers around the first ready cycle. Because its tables
are never loaded, only pilot and invalid slots reach the ready core. It holds two groups of ``A`` lines over
idle outputs. Group 1 matches alternative 0 on both of its lines and must pass. Group 2 matches alternative 0
on its first line and only alternative 1 on its second, so no alternative holds throughout, and its ``N``
line requires the bench to reject it. At the end it resets the APB side with ``test_mode`` high, so the
synchronizer is bypassed: an access during the reset fails, and a write with its setup phase at the first
``apb_pclk`` edge after ``apb_presetn`` rises is accepted.

The runs take 670,853 cycles together, and all twelve took 14 to 18 s in Verilator on this machine, one after the
other. R8 has no bench run: the first synthesis's cell report covers it.

Reset sweeps
~~~~~~~~~~~~

Each sweep point is one reset of minimum length, 43 bench cycles (16 ``core_clk`` periods and just over four
``apb_pclk`` periods), started at an offset from the rise of a handshake's request, which is the completing
edge *T* of the command's write. The sweep covers every offset up to the fall of the acknowledge. That fall
cannot be seen at the ports, so the model takes the latest time that its timing allows. The core finishes at
the update's boundary, the load's table write or the clear's end *E*. The APB side then sees the acknowledge
and drops the request within 3 APB periods plus 4 core cycles, and the core drops the acknowledge within 4
core cycles more. A sweep ends at the largest such offset over its points.

Offsets of a core reset count ``core_clk`` cycles from the first rising edge after *T*. For both resets
together the finer clock is taken, so their offsets count ``core_clk`` cycles as well. Offsets of an APB reset
count ``apb_pclk`` cycles. At offset *j* the pin falls near the middle of the APB period that begins *j*
periods after *T*, so R1 comes *j* + 1 periods after *T*. The offsets -3, -2 and -1 put *T* at R3, R2 and
R1.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Reset
     - Run
     - Offsets
     - First access after the reset
   * - core alone
     - ``reset_core``
     - 0 to 348, and four at the load's table write
     - commit with its setup phase at the first ``apb_pclk`` edge after ``core_rst_n`` rises (PSLVERR)
   * - core alone, at C
     - ``reset_core``
     - -12 to 36 in steps of 2, for each of four accesses
     - status and ``CONTROL`` read after the latest C
   * - both together
     - ``reset_both``
     - 0 to 396, and four at the load's table write
     - write of ``SCALE_Y`` with its setup phase at A3, read back
   * - APB alone
     - ``reset_apb``
     - commit -3 to 10, load -3 to 9, clear -3 to 36
     - setup phase at A3: a write of ``SCALE_X``, read back, at even offsets, and a commit (PSLVERR) at odd
       offsets

A core reset point writes ``CLEAR`` for both polarizations, and where the reset comes late enough, a load of
the busiest table row six APB periods later and a commit twelve periods later, with status reads between them.
Six APB periods are a quarter cycle short of a boundary period, so the three commands wait about as long for
their boundaries, and one reset meets each transfer at its own offset. The load and the commit therefore see
every offset of their own transfers within the clear's sweep. The commits alternate between two
configurations that differ in both scales and in one centre threshold register of each polarization, so that
LLRs made with a mix of old and new fields match neither. Freeze is set and counting is off, so only loads
write the tables. The traffic carries a pilot every four slots, which fixes the cycle of the load's table
write.

The first access after a core reset alone is a commit at the first ``apb_pclk`` edge after ``core_rst_n``
rises. It must end with PSLVERR, because the reset has lasted longer than the APB side takes to see it, and
from then on the resend is pending until it is applied at cycle 256. A status read and a load (PSLVERR, the
core is not ready) follow. The core's own first cycle is cycle 256, and a data slot there is checked. After
both resets, the first access has its setup phase at A3 for the bench. In 46 of the 401 points
``apb_presetn`` rises within 0.5 ns of an ``apb_pclk`` edge, so A1 is not the same edge for every phase, and
the access is placed at the first edge that is A3 or A4 for every phase.

After each core reset point the bench checks:

* the LLRs of every data slot, which show whether the update applied at its boundary before the reset and,
  after the core is ready again, that it runs on the resend of the committed values;
* that the loaded row is read after the core is ready (the script fails otherwise), with the old contents
  where the reset came before the table write and the new ones where it came after;
* status, which reads ready with no bit pending through a poll, so that a lost acknowledge or a command left
  in the core shows as a poll that runs out.

Four more points in each run start the reset 0 to 3 cycles before the load's table write, where the model
does not know whether the write was made. Each gives a group of ``A`` lines, which data slots read until the
row is loaded again. A row written in part, or in only some of the eight tables, matches neither alternative.
The bench found the write made when the reset started 0, 1 or 2 cycles before it, and not made at 3.

The window sweep of ``reset_core`` meets edge C, at which the APB side first sees the core reset. Its offsets
count bench cycles from the one in which ``core_rst_n`` falls, and the write line of the access is placed at
that offset. At -12 the access completes just after the fall for every phase, and at 36 its setup phase is at
or after the latest C, so for the bench's phase the completing edges run from the first after the fall to one
edge after the latest C. The four accesses are a load of row 0 or 2 with new contents in every entry, a clear
of both polarizations, a commit whose staged configuration differs from the committed one only in freeze clear
and counting enable set, and a write of ``CONTROL`` with freeze clear and counting enable set. Each is swept
with 25 resets of minimum length.

Where the setup phase comes before the earliest C for every phase (offsets -12 to 10), the access is accepted.
Where it comes at or after the latest C (26 to 36), the load, the clear and the commit end with PSLVERR, and
the ``CONTROL`` write lands in staging and reads back as written. In between, the model does not fix the
outcome. The accesses are chosen so that every outcome gives the same LLRs and status, because a load or clear
is lost either way, and a commit sends only the committed values with freeze and counting enable, which C
forces. Only PSLVERR and the read-back of a ``CONTROL`` write are masked there. For the bench's phase, C is the
second edge after the fall, or the second or third, depending on where the fall lies in the APB period. The
commits at offsets 4 to 10 complete at the second edge, so the forcing is checked against a commit completing
at C where C falls there. For the ``CONTROL`` writes at offsets 8 and 10 the second edge is the only one left
for C, so the forcing over a ``CONTROL`` write completing at C is checked there.

Before the sweep, a frozen configuration is committed whose thresholds send nearly every window to rows 0, 2
and 4, and rows 0 to 7 of every table are loaded with nonzero entries. A refresh that the resend wrongly left
unfrozen would write row 0 from the swept stores within 32 cycles of ready, and a wrongly applied load would
change entries that nearly every data slot reads, so either shows in the LLRs at once. The script fails unless
data slots read row 0 from 32 cycles after ready, and the load's row after ready. After each window point
the bench checks:

* status after the latest C (update pending, not ready) and ``CONTROL`` (freeze set and counting clear, or
  the written value after a ``CONTROL`` write that follows C);
* the LLRs after the core is ready again, which show the committed thresholds and scale, no refresh write and
  the load's row unchanged;
* status through a poll that reads ready with no bit pending, so that a load or clear left pending shows as
  a poll that runs out.

Vectors made from a model that leaves the resend unfrozen, or that applies a load accepted before C once the
core is ready, fail at the first window point, and so does a ``CONTROL`` read-back that expects freeze clear at
offset 10.

An APB reset point sends one command from a run with refresh and counting live and a pilot every eight slots: a
commit of the second configuration, a load of the busiest row, or a clear of both polarizations. At offset -3 the
write completes at R3. It must end with PSLVERR and change nothing, so the core keeps the live configuration
until the reset values are applied, and the row keeps its contents. At -2 the write completes at R2 and at -1 at
R1, and from 0 on the reset follows it. Each of these writes is performed and the core takes the command. The
update is then applied at its boundary and followed by the reset values, or replaced by them at the same
boundary. The loaded row is read by data slots after its write (the script fails otherwise), and the clear drains
and sweeps the stores, which later refreshed rows show. After the first access, a status read shows load pending
and clear busy while the core still works on a command that it took, and a poll then shows every bit clear. The
live configuration is committed again before the next point. Against the RTL as it was before the APB side
refused accesses completing at R3, the three points at -3 fail with ``apb_pslverr`` low.

Figures
-------

The bench prints the figures that sign-off reads. In the run ``workload``, ``M k measure_start`` and
``M k measure_end`` mark the measured window. A pilot slot is a line symbol that the slice takes like any
other, so ``FIGURE symbols_per_cycle`` counts every slot in the window with ``cr_valid`` high whose outcome
8 cycles later was checked and correct (the expected LLRs for a data slot, ``llr_valid`` low for a pilot
slot). The count is multiplied by ``LANES`` and divided by the cycles of the window. The window carries a
pilot slot in every 32, as in service, and at full rate the figure is 2.0. ``FIGURE latency_cycles`` is the
shift that lines the outputs after the window's first data slot up with the expected ones. ``FIGURE cycles``
comes from the model's ``F`` line at the end of each run.

Coverage and mutants
--------------------

Sign-off measures coverage and draws mutants over all twelve runs, which took 14.8 s of simulation together
in the release run rel-1. With the reset sweeps the runs reach 99.7% of the RTL's lines and 99.0% of its
branches, and the default draw catches 29 of 30 and 19 of 20 (run rel-1). The other draws in the table below
were measured before the sweeps were added and have not been measured again. Three points are not reached.
Two are the ``default`` items of the staging and load staging write decoders, which no write strobe selects.
The third is the hold arm of the load staging registers, which gets a clock edge only when ``scan_en`` opens
their gate outside reset.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Draw
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - default
     - 29
     - 19
     - 2
   * - seed 2
     - 28
     - 19
     - 3
   * - seed 3
     - 28
     - 20
     - 2
   * - seed 4
     - 26
     - 18
     - 6
   * - seed 5
     - 30
     - 19
     - 1

The survivors below are those of these five draws. None of them can change an output in a run that keeps to
the interface, except the last two, which no run reaches.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Reason
   * - delay line write enable stuck at 1
     - Every odd cycle also writes the row that it reads. That row is written again before its next read, and
       after a change of *D* the fill count drops every row written before the change.
   * - clear accept without its hold
     - A second accept needs a new clear request while the core is busy. The APB side refuses a clear while
       the synchronized busy flag is high, after an APB reset too.
   * - boundary counter bit 5 inverted
     - The counter still reads 63 in the same cycles, and bit 5 feeds nothing else.
   * - bit 5 of the ``CLEAR`` write decode stuck at 0
     - The address that it adds is unmapped, so the access error blocks the write.
   * - acknowledge wait of the load request removed
     - The new request then ends after two APB cycles. The core still samples it, and load pending stays set
       through the core's busy flag.
   * - reset value of ``update_applied``, the refresh stage valid, the delay line address, a record address
       or the threshold registers
     - Each is loaded again within a cycle of reset, or before any slot that uses it.
   * - clear command flag set or toggled outside a clear
     - It adds at most a done pulse at the end of the sweep after core reset, when no clear is active.
   * - acknowledge wait of the update request removed
     - Update pending would clear before the update is applied. This shows only when a commit follows the
       poll that saw the previous update done, and the model cannot fix that commit's boundary for every
       phase of ``apb_pclk``, so no run makes one.
   * - halving in one count store taken with a decided bit of 0
     - It halves an entry one visit early. Halving keeps the ratio of the counts, and no run steers an entry
       so that the rounded LLR changes.

Model tests
-----------

The targets below are in ``model/model.mk``. ``make model-test`` runs the model's own tests with pytest
(``model/requirements.txt``) in a few seconds. They check hand-computed cases of scale, quantize, the log
table, the LLR formula, the count update and halving and the row packing, the latency of 8 cycles and the lane
sum on one slot, the transmit registers before and after ready, the delay-change discard rule on both sides of
its limit, the slot after a pilot, the refresh reads in the free cycles after each pilot with the write at the
next qualifying idle slot, the clear drain (after a clear, a store holds only counts of slots from *E* on), the
load taking a slot that refresh wanted, ``LANES`` = 1, the register map and its errors, the load pending and
clear busy bits that an APB reset keeps for commands the core has taken, the masking of a status bit in
flight, and the rule that a command written at 8 modulo 64 applies 56 cycles later. For the resets they check
that a write completing at R2 is performed and then reset while the next, completing at R3, fails, both on the
APB side alone and with the R2 edge that a run derives from the pin, that the acknowledge of an update
abandoned by an APB reset leaves the resend pending, and that a load written in the cycles after
``core_rst_n`` falls leaves two alternatives, which a data slot reading the row then carries, while one
written before stays certain. At edge C of a core reset they check that a load decided before C is accepted
and then dropped, that a write that may meet C leaves its PSLVERR open and masks the bits that it leaves
unknown until they are written again, that the forcing wins over a ``CONTROL`` write completing at C, and that
a commit of unknown staging stops generation.

``make cases`` rewrites ``tests/cases/``. ``make cases-check`` generates the vectors again into
``build/cases`` and fails on any difference from the committed files, a missing or extra generated file, or
an empty folder. A model test flips one output bit in a copy of the vectors and shows that the check fails.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the reading below, and the runs avoid the cases
whose outcome depends on it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Reading
   * - ``DELAY`` written with bits above 10:0
     - the range check applies to bits 10:0; the runs write no upper bits
   * - Outputs in the cycles after ``core_rst_n`` falls
     - not checked for four cycles. A table write in that span is made whole or not at all, and the runs
       that place one there check both outcomes.
   * - Access between the fall of ``core_rst_n`` and C
     - decided at its setup phase, so one whose setup phase comes before C is accepted even where it completes
       at C. A command written after the pin falls is lost with the reset.
   * - Acknowledge of an update that a core reset abandoned
     - clears nothing, as after an APB reset. Update pending follows the resend.
   * - Status bits while their event crosses the clocks
     - masked in reads for the interval given above

Not tested
----------

The bench does not check scan shift, the bypass of the core reset synchronizer, clock gating as such, or power,
which other checks cover. No run raises ``scan_en``, because in the netlist with scan flops it shifts the chains.
The reset sweeps use resets of minimum length only, change the reset pins only at falling edges of ``core_clk``,
and put the pin of an APB reset alone near the middle of an ``apb_pclk`` period, so no sweep point lets the
synchronizer decide R1. An APB reset while an update is on its way to the core is tested at every ``apb_pclk``
offset of a commit, and once where the resend replaces the commit in the core. The full warm-up of 32,768 cycles
in the start-up sequence is shortened to 1,024 or 2,048 cycles, which changes only how well the counts describe
the traffic. No run holds a pilot-free stretch long enough for a count store to starve refresh for a whole table
pass. Loads in the ``load_refresh`` and ``saturation`` runs write a few rows only, so most address bits of a load
are exercised in ``workload`` and ``startup``.

Release 1.1
-----------

The bench of release 1.1 (ECO 1, LLR enable) is that of release 1.0 with the model, the cases and the
self-test's vectors patched (``eco/llr_enable``). ``make eco1-cases`` applies the patches to a copy under
``build/eco1/src`` and generates its vectors there. The patched model shows a data slot with LLR enable 0 as
an idle one at *c* + 8 while it still counts it, and every run's start-up commits LLR enable after the loads.
The runs add:

- exact enable and disable edges in mid-traffic, with the data slots at *B* - 1 and *B* forced, so that the
  change shows between cycles *B* + 7 and *B* + 8 (13 edges over the runs; generation fails if an edge does
  not show);
- start-up with traffic during all 128 loads, and no ``llr_valid`` before the boundary of the enabling commit
  (``startup``);
- LLR enable across each reset: kept by the core after an APB reset alone until the resend's boundary, then 0
  (``reset_apb``); cleared at C against a ``CONTROL`` write or a commit there, with ``CONTROL`` read in the
  first cycle after the reset (``reset_core``); both resets (``reset_both``); each re-enabled at an exact edge;
- a load that waits for an idle slot while LLR enable is committed, and a change of scale by the release 1.1
  sequence (``retune``);
- ``ID`` and ``CONTROL`` readback (``load_refresh``, ``bench_selftest``).

The twelve runs take 861,143 cycles, and 29.4 s of RTL simulation together in the release run rel11-1
(release 1.0's: 14.7 s in the same run). In the sign-off run eco1-1 the bench passed 16 of 16 items, and coverage,
gate-level simulation and mutants passed, with 29 of 30 and 19 of 20 mutants caught. The two survivors are
the classes of release 1.0's table above. Drawn with seeds 2 to 5 the bars were also met, and no survivor was
in LLR enable logic. The patched model's tests run with ``make eco1-model-test`` (45 tests).

The window sweep of ``reset_core`` first failed on four commits whose setup phase is at edge C, which the RTL
of both releases accepts. The specification now states that behavior (design review E6). In release 1.1 the
resend after a core reset carries LLR enable 0, so the thresholds and scale that it carries no longer show at
the ports until software commits again, and the check of release 1.0 that LLRs follow the resent
configuration has no counterpart. The restart of start-up from step 2 after a core reset during loading is a
rule for software and is not tested.

Tall derivative
---------------

The derivative ``sdm_slice_tall`` has release 1.1's RTL, netlist, bench and cases, so its function is verified
as above. Its sign-off (run tall-5) ran the twelve runs on the RTL again (bench 16 of 16 items), coverage,
mutants (29 of 30 and 19 of 20 caught, the same two survivors) and the gate-level simulation of the
synthesized netlist and of the derivative's routed netlist, and proved the routed netlist equal to the
synthesized one and to the RTL (89 of 14,055 compare points rest on random cycles). The project's own checks
ran on the derivative's layout: scan shift through its eight chains, which are stitched again for its
placement, the four-state reset check, the SLVT share and the table map. What the layout adds is checked by
the sign-off's layout and timing checks, and the derivative shares the weaknesses below.

Faster grade
------------

The faster grade ``sdm_slice_tall_fast`` has release 1.1's RTL, bench and cases; only its netlist is new,
synthesized at 833 ps by the same script. Its sign-off (run fast-2, and again in the release run fastrel-1)
ran the twelve runs on the RTL (bench 16 of 16 items, at release 1.1's 941 ps, the design description's
clock), coverage (99.7% of lines, 99.0% of branches), mutants (29 of 30 and 19 of 20 caught, the same two
survivors as release 1.1), the gate-level simulation of the grade's synthesized and routed netlists, and
proved the routed netlist equal to the synthesized one and to the RTL (87 of 14,055 compare points rest on
random cycles). The project's own checks ran on its layout: scan shift through its eight chains, the
four-state reset check, the SLVT share and the table map.

The bench and its runs are unchanged, and the testbench is locked for this grade. The model writes the
vectors of the generated runs again with only its core period changed to 833 ps (``scripts/cases_at_period.py``,
which gives the bench's own workload vectors byte for byte at 941 ps), so that their APB transfers fall at the
grade's 12.0 core cycles to each APB cycle. The power check runs the workload of these vectors on the routed
netlist at 833 ps, where it passes with every output cycle-exact. Eight runs on these vectors also form the
extra bench of the grade's sign-off configuration: ``workload``, ``delay``, ``pilots``, ``saturation``,
``load_refresh``, ``neighbor``, ``retune`` and ``startup``. The sign-off runs an extra bench only in its
coverage and mutant checks, and both pass with the eight runs (``build/fast833/function``: coverage 3 of 3
items, mutants 2 of 2, with release 1.1's two survivors).

``make fast-bench-833`` runs the grade's bench at its own clock. The locked testbench is built once with release
1.1's RTL, and its twelve runs take a core period of 0.833 ns: the eight of the extra bench, on the vectors
that the model places for 833 ps, and four more. A run passes when the simulator exits with 0 and its log ends
with ``BENCH PASS`` and holds no error, mismatch or failed assertion. When the grade was released eight runs
passed, and the reset sweeps ``reset_core``, ``reset_apb`` and ``reset_both`` had no vectors, because the model
could not place them at 12.0 core cycles per APB cycle. The model now places them (Faster grade in the strip
below), and they pass on release 1.1's RTL (run sfb-5). ``bench_selftest`` fails with six errors, because its
hand-written case is timed for 941 ps. Its write meant for A2 has its setup phase at A3 and is accepted, as the
Rosalind-SDM slice interface allows, and its later accesses fall behind into the APB reset of the test-mode
step. It is a listed miss, so the target fails and is not part of ``make ci``. ``make
fast-bench-833-faults`` shows the verdict failing on a changed expected output, an empty vectors folder, a log
without ``BENCH PASS``, an error line ahead of ``BENCH PASS`` and a nonzero exit status.

The function is cycle-based, so the period alone changes no result of a run. The clock ratio does, on the APB
side. The sign-off's extra bench of the tall grade still runs its eight runs, so there the reset sweeps and
the window of edge C are verified at 10.6 core cycles per APB cycle, and at 12.0 only by ``make
fast-bench-833``. The grade shares the weaknesses below.

Split delay line derivative
---------------------------

The derivative ``sdm_slice_split`` has release 1.1's RTL, bench and cases with one source replaced: the delay
line's memory ``sdm_ram_2048x39`` (``split/rtl``), with the same module name and ports, builds the 2048 x 39
memory from 20 ``fakeram_512x8`` in four clock-gated banks (Table map, Split derivative delay line). The
locked bench passes unchanged on its RTL, 16 of 16 items with a latency of 8 cycles and 2 symbols per cycle
(``build/split_fn1``). Its sign-off (run split-3) ran the twelve runs on the RTL, coverage (99.7% of lines,
99.0% of branches), mutants (30 of 30 and 19 of 20 caught) and the gate-level simulation of the synthesized
and routed netlists, and proved the routed netlist equal to the synthesized one and to the RTL (90 of 14,412
compare points rest on random cycles). Two of the mutants drawn lie in the new wrapper, ``bank == b`` inverted
in a bank's gate enable and ``bank == b`` stuck at 1, and the bench catches both. The one survivor, ``!hold``
stuck at 1 in the clear's handshake receiver, is release 1.1's class "clear accept without its hold".

The sign-off simulates the banks with the project's behavioral model of ``fakeram_512x8``, which is read-first
like the project's other macro models. At a clock edge with ``ce_in`` asserted it returns the addressed word
on ``rd_out`` and, if ``we_in`` is asserted, then replaces that word with ``wd_in``. ``rd_out`` holds while
``ce_in`` is low. The kit's own model is not used, because it ORs a written word into the old one and makes
``rd_out`` unknown after a deselected edge.

The unit test of ``sdm_ram_2048x39`` (``make split-ram-test``) drives the split wrapper and the
``fakeram7_2048x39`` model with the same inputs. From the end of the initial fill on, it compares
``read_data`` by four-state equality twice in every cycle, once after the edge and once after the inputs
change. The stimulus covers the bank and macro-row boundaries near addresses 0, 512, 1024, 1536 and 2047, a
write followed by a read of the same row, 8,000 random cycles, and the delay line's pointer sequence for *D* of
16, 511, 512, 513, 1024 and 2040. Stretches with ``enable`` low stand for reset. At every edge the test asserts
that only the gate and macros of bank ``address[1:0]`` are enabled, and none while ``enable`` is low. Each
gated clock must pulse once for each access and never otherwise. Unknown inputs, ``test_enable``, timing and
the synthesized netlist are not covered. The test passes with 38,185 cycles, 738 of them with ``enable`` low,
72,240 compares of ``read_data``, 152,740 gate checks and 152,736 clock checks.

``make split-ram-test-faults`` runs the test on four wrong copies of the wrapper, and each fails for its own
reason:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Wrong copy
     - Failure
   * - bank taken from ``address[10:9]``
     - a gate enabled for another bank
   * - gate open in reset
     - a gate open while ``enable`` is low, and its clock pulsing
   * - read bank taken from the current address
     - ``read_data`` differs with ``enable`` high
   * - read bank registered also while ``enable`` is low
     - ``read_data`` differs with ``enable`` low

Both targets are in ``make ci``. The project's own checks ran on the derivative (``make split-checks``): the
four-state reset check on its RTL, which sees no output unknown in 1,024 core cycles after both resets, scan
shift through its eight chains (503, 503, 503, 504, 503, 503, 504 and 768 flops), the SLVT share and the table
map with the delay line's row map. The derivative shares the weaknesses below, and adds three:

- The unit test reproduces the delay line's pointer sequence in its stimulus and does not instantiate the
  delay line, so it would not follow a change there. The locked bench runs the wrapper inside the slice.
- The bank gates' ``test_enable`` is tied low, and no scan check tests it, because the gates clock no flop of
  the chains.
- Only two of the sign-off's mutant draws fell in the wrapper, both in the gate enables. The read bank
  register drew none, and two of the unit test's faults change it instead.

Spare-cell base
---------------

The spare-cell base ``sdm_slice_split_spare`` has the split derivative's RTL, bench, cases and netlist, and its
layout adds 44 clusters of 15 spare cells (Physical design, section Spare cells and metal-only ECO 2). The
spares have no function until an ECO connects them. Every input is tied low by its cluster's ``TIELOx1``, every
output is open, and each spare flop is clocked from the ungated register tree of ``core_clk`` and stays off the
scan chains. The sign-off of the base (run spare-1) ran the twelve runs on the RTL (bench 16 of 16 items),
coverage (99.7% of lines, 99.0% of branches), mutants (30 of 30 and 19 of 20 caught, with the split
derivative's one survivor) and the gate-level simulation of the synthesized and routed netlists. With the 44
spare flops present, it proved the routed netlist equal to the split derivative's synthesized netlist, and to
its RTL with 85 of 14,412 compare points resting on random cycles. The structure check passes with no spare
listed. It finds no constant output among the spares, and an ``[[allow]]`` entry that names them fails as
matching nothing, as it did in run spare-0.

The floorplan check of the base reads the placed DEF and the list of clusters that the floorplan stage writes,
and holds them to these rules:

- Every listed cluster exists with exactly its 15 cells of the right masters, each FIXED, in three abutting
  rows, centred at its listed place. No spare lies outside the list.
- Every spare input but the flop's clock is on its own cluster's tie net, which the cluster's ``TIELOx1``
  drives and which reaches only that cluster's spare inputs. Every spare output is open.
- Every spare flop's clock is on the ungated register tree of ``core_clk``, and no spare flop is on a scan
  chain.
- Every row site lies within 20 um (Manhattan) of a cluster centre.
- No spare lies in a macro's halo or in a placement blockage of the DEF.

The base's DEF passes, with its worst row site 19.98 um from a cluster centre. The check runs the split
derivative's 12 bad cases and 11 of its own (``tests/cases/floorplan_spare``), and fails on each for its own
reason:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad case
     - Failure
   * - a cell moved one site, off its neighbour
     - the cluster's cells do not abut
   * - a cell left PLACED
     - the cell is not FIXED
   * - a NOR2 in its regular-Vt flavour
     - the master is not the listed one
   * - a cluster moved into a pin channel
     - cells in the placement blockage
   * - a cluster moved two rows into a macro's halo
     - cells in the halo of the macro
   * - a cluster left out of the DEF and the list
     - sites beyond 20 um of every cluster centre
   * - a NAND2 input moved to the next cluster's tie net
     - the input is not on its own cluster's tie net
   * - a buffer's output joined to a net of the design
     - a spare output drives a net
   * - a flop clocked from a clock gate's output
     - the clock is not on the ungated register tree
   * - a flop clocked from its own tie net
     - the clock is not on the ungated register tree
   * - a flop put in place of the first flop of chain 0
     - a spare flop is on a scan chain

``make spare-list`` lists every spare of a routed DEF with its free and used pins, and the layers on which
each cluster's tie net is wired. The tie nets are routed on M2 and above, so that an ECO can free a tied input
by a cut above M1 (design review SP4). On the base the list reads 660 cells in 44 clusters, none used, with
tie net wiring on M2 in 44 clusters, on M3 in 44 and on M4 in 12, and none on M1. ``make spare-list-faults``
adds an M1 stub to the tie net of cluster c05 in a copy of the DEF, and the list then fails on that net. The
project's own checks passed on the base (``make spare-checks``): scan shift through its eight chains, the
four-state reset check, the SLVT share (1.5% routed, 3.0% in synthesis) and the table map.

Release 1.2
-----------

The bench of release 1.2 (ECO 2, sparse entries) is that of release 1.1 with the model, the cases and the
self-test's vectors patched again (``eco/sparse_entries``). ``make eco2-cases`` applies release 1.1's patches
and then these to a copy under ``build/eco2/src`` and generates its vectors there. The patched model converts
an entry whose visit count is below 4 to LLR 0 in all six bits, and ``bench_selftest`` expects the ``ID`` word
``0x5344_0203``. The sign-off allows at most twelve bench runs, so the sparse cases are appended to the
``saturation`` run. Here *t*\ :sub:`last` is the cycle of a row's last store read (Rosalind-SDM slice
specification, section Refresh). The cases add:

- rows at visit counts (0, 1, 3, 4, 4, 3, 1, 0) and (2, 5, 4, 0, 3, 8, 1, 7);
- eight rows, each with one sparse entry (1 to 3 visits) among dense ones (16 to 90 visits), which put the
  sparse entry at each conversion position from 0 to 7, position 7 being store (Y, q) entry 2\ *r* + 1, so
  that a flag that slips by one position shows;
- three refresh passes stopped while a row of dense and sparse entries is in conversion: by freeze at
  *t*\ :sub:`last` + 5, by the resend after an APB reset alone at *t*\ :sub:`last` + 11, and by a core reset
  that takes hold at *t*\ :sub:`last` + 4 to *t*\ :sub:`last` + 7;
- an ``ID`` read.

Every target row's entries are read back through the LLR outputs. The ``saturation`` run grows from 7,688 to
13,897 cycles, and the twelve runs take 867,352 cycles and 19.8 s of RTL simulation together in run eco2-2. In
that sign-off the bench passed 16 of 16 items with a latency of 8 cycles and 2 symbols per cycle, coverage
reached 99.7% of lines (781 of 783) and 99.0% of branches (300 of 303), and the draw caught 30 of 30 and 19 of
20 mutants. The survivor is release 1.1's class "clear accept without its hold". The gate-level simulation
passed on the synthesized netlist of the patched RTL and on the routed netlist of the ECO.

The patched model's tests run with ``make eco2-model-test`` (53 tests). Beside the ``ID`` reset value, they
check the conversion at visit counts 0 to 5 and at 1,023, that a freeze lands in the conversion of the
predicted row only, that the case generator stops on counts and rows that are not as planned, and that the
expected LLRs of the ``saturation`` run change when the visit limit is 0 (release 1.1's rule), 3 or 5.

The sign-off's random draw put no mutant in the new logic. Four wrong copies of ``sdm_refresh`` were therefore
simulated with the ``saturation`` run outside the sign-off, and each failed it: release 1.1's conversion, the
flag one stage early, and visit limits of 8 and 2.

The metal-only change is checked at three levels. ``make eco2-plan`` applies its own operations to the base's
netlist and shows by simulation that the result equals the synthesized netlist of the patched RTL at every
register and output, over 3 runs of 8,192 random register states. The sign-off then proves the routed ECO
equal to that netlist (243 of 243 outputs, 4,297 of 4,297 registers' next states). Against the patched RTL,
87 of 14,418 compare points rest on random cycles, and 64 random runs of 20,000 cycles show no difference
(run eco2-2). Both comparisons hold ``scan_en`` at 0, so the two spare flops stitched into chains 1 and 4 are
covered by the scan shift check. The project's own checks passed on the ECO (``make eco2-checks``): scan
shift through its eight chains with the stitched flops, the four-state reset check on the patched RTL, the
SLVT share (1.5% routed, 3.2% in synthesis) and the table map.

Release 1.2 shares the weaknesses below, and adds three:

- The four wrong copies of the refresh engine stand in for the mutants that the draw did not place in the new
  logic, and they ran outside the sign-off.
- The freeze and reset cases cannot be seen at the ports. An interrupted row is read and converted again
  before its write, and a core reset drops it, so these cases show only that the row written afterwards is
  right.
- The cycles at which the stops land rest on the model's idle-slot timing and on a core reset taking hold
  within four cycles of the pin's fall, which the case generator checks.

Known weaknesses
----------------

These were found by reasoning or by the unit benches written beside the RTL, or they limit what the runs show.

- ``LANES`` = 1 elaborates and its vectors generate, but the sign-off bench runs only the default ``LANES`` =
  2, because a bench may not override the top's parameters. The data path and adaptation units were run at
  ``LANES`` = 1 only in their own unit benches.
- A command that completes at R2 has its request up for one ``apb_pclk`` period only, and the core takes it
  only because of the clock ratio that the specification requires and the bench asserts. The runs show it
  at the bench's ratio of 10.6, not at the limit of eight.
- The acknowledge's fall, where each sweep ends, is not seen at the ports. The sweeps run to the latest fall
  that the model's bounds allow, so they are too long rather than too short, but an RTL whose acknowledge is
  slower than those bounds would not be swept to its end.
- A clear under a core reset shows only in status, because the core reset sweeps every count store. That a
  taken clear is applied whole is shown under the APB reset alone, with refresh live.
- Each of the four points at the load's table write produces one group. Which of them the write survives
  depends on the reset synchronizer and is read from the bench, not from the specification.
- C is known only to within an edge, so the window sweep leaves PSLVERR unchecked for a load, clear or
  commit whose setup phase may fall at C (offsets 12 to 24), and the read-back of a ``CONTROL`` write there.
  The forcing over a commit that completes at C is checked only where the bench's C is the earlier of its
  two possible edges. The window of C is the specification's, narrower than the bound that the other runs use.
- The counting enable of the resent configuration is not seen, because with freeze set counting changes no
  output and ``CONTROL`` reads the staged value.
- The synchronizers of the core's reset flag, ready and busy bits on the APB side have no reset of their own,
  so that the APB side cannot miss a core reset that overlaps its own.

Faster grade in the strip
-------------------------

The faster grade in the strip ``sdm_slice_split_fast`` has release 1.2's RTL and runs ``core_clk`` at 833 ps
beside ``apb_pclk`` at 10 ns, 12.0 core cycles to each APB cycle. Its bench is the locked testbench with its
twelve runs on release 1.2's RTL at a core period of 0.833 ns. The generated runs use vectors that the model
places for that period, and the self-test uses its hand-written case timed again for the grade's two clocks.

Vectors at 12.0 core cycles per APB cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/cases_at_period.py`` loads release 1.2's patched model with only its core period changed, so the
APB period in core cycles, the status lag, the sampled phases and the window of edge C follow from 0.833 ns.
The model now places all eleven generated runs at this period, the three reset sweeps included. Three places
in the sweep scripts had been fitted to 10.6 core cycles per APB cycle, and they now follow from the period.

- A core reset point writes the clear, then the load and the commit after status reads. The load follows by the
  fewest APB periods, six or more and even, whose span falls short of a whole number of boundaries by at most a
  quarter boundary, and the commit by as many again. That is six periods at 10.6 (63.8 cycles), as before, and
  ten at 12.0 (120.0 cycles, 8 short of two boundaries). Six periods at 12.0 span 72.0 cycles, and no write of
  the clear then left all three commands on one certain boundary each, close to their writes.
- ``reset_both`` holds one commit completing at R2 that the resend replaces in the core at their shared
  boundary. With the pin near the middle of an APB period, A3 comes five APB periods after R2, so the resend
  and the apply gap need 59.1 cycles at 10.6 and 66.0 at 12.0, more than a boundary. At 12.0 the point is left
  out, and the run's files say so in a comment line.
- ``reset_apb`` reads status while the core still works on a load and a clear that it took before an APB reset.
  The read has its setup phase at A3 or later for every sampled phase, which the fixed 23 cycles after the
  release miss at 12.0. The commit after that point waits until its first write cannot come late after the
  status poll before it.

Every vector file that the model wrote before is unchanged byte for byte: release 1.0's, 1.1's and 1.2's vectors
at 941 ps (``make cases-check``, ``make eco1-cases``, ``make eco2-cases``), and the runs that the model placed at
833 ps before, for the tall faster grade and for this one. Release 1.1's and 1.2's patches still apply to the
model without fuzz. The model's tests pass, 35 on release 1.0's model, 47 on release 1.1's and 55 on release
1.2's (``make model-test``, ``make eco1-model-test``, ``make eco2-model-test``). Two of them are new and check
the chain of a core reset point at both periods.

The reset sweeps at 833 ps cover these offsets, counted as in Reset sweeps above:

.. list-table::
   :header-rows: 1
   :widths: 22 16 31 31

   * - Reset
     - Run
     - Offsets at 833 ps
     - Offsets at 941 ps (release 1.2)
   * - core alone
     - ``reset_core``
     - 0 to 353, and four at the load's table write
     - 0 to 345, and four at the load's table write
   * - core alone, at C
     - ``reset_core``
     - -12 to 36 in steps of 2, for each of four accesses
     - the same
   * - both together
     - ``reset_both``
     - 0 to 402, and four at the load's table write
     - 0 to 396, four at the load's table write, and the shared commit at -2
   * - APB alone
     - ``reset_apb``
     - commit -3 to 9, load -3 to 9, clear -3 to 32
     - commit -3 to 10, load -3 to 9, clear -3 to 36

Load and clear against edge C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 12.0 core cycles per APB cycle, C falls 24 to 40 bench cycles after the bench cycle in which ``core_rst_n``
falls. The window sweep of ``reset_core`` writes a load and a clear at offsets -12 to 36. At offsets -12 to 12
the model expects them to be accepted, from 14 to 26 it leaves PSLVERR open, and from 28 on it expects PSLVERR.
At offsets 2 to 12, and at 0 for the bench's own phase, the pin has fallen before the access's setup phase, so
each of these loads and clears meets a core reset that the APB side has not yet seen. The status read after the
latest C expects ``0x2`` under a full mask, that is update pending with load pending and clear busy dropped. A
poll then waits for ready with no bit pending, and the LLRs show the load's row unchanged. The verbose run sfb-4
of ``reset_core`` shows, among others:

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 16 20

   * - Access
     - Pin falls
     - Write completes
     - PSLVERR
     - Status after C
   * - load at 0
     - 319,136
     - 319,152 (16 cycles later)
     - 0
     - ``0x2``
   * - load at 6
     - 320,952
     - 320,977 (25 cycles later)
     - 0
     - ``0x2``
   * - clear at 0
     - 333,765
     - 333,786 (21 cycles later)
     - 0
     - ``0x2``
   * - clear at 6
     - 335,365
     - 335,383 (18 cycles later)
     - 0
     - ``0x2``

The write's setup phase lies one APB period, 12.0 cycles, before its completing edge, so each of these is
decided before C. The RTL thus accepts a load or clear decided before C and drops it at C, as the
Rosalind-SDM slice specification (section Core reset) requires.

Self-test
~~~~~~~~~

The self-test's case is patched again for the grade by ``eco/fast_selftest/bench.patch``, which ``make
sfast-bench-833`` applies to a copy of release 1.2's patched bench in ``build/sfast_bench/src``. The locked
testbench and the cases of every other level are unchanged. At 941 ps the APB accesses end at 1,945 ns and the
APB reset of the test-mode step starts at 1,977 ns. At 833 ps the unpatched case starts that reset at
1,750 ns, while its accesses run until 1,925 ns, and the write meant for A2 has its setup phase at A3. The
patch keeps the core-side lines up to the ready cycle, which count core cycles, and places the APB lines from
the two clocks:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Line
     - At 941 ps
     - At 833 ps
     - Time at 833 ps
   * - both resets released
     - cycle 60
     - cycle 60
     - 50.8 ns, A1 at 55 ns
   * - read refused, setup at A1 less one period
     - ``R 50``
     - ``R 50``
     - setup at 45 ns
   * - write refused, setup at A2
     - ``W 79``
     - ``W 72``
     - setup at 65 ns
   * - ``apb_presetn`` low, test mode
     - cycle 2,100
     - cycle 2,372
     - 1,977 ns
   * - ``test_mode`` high
     - cycle 2,110
     - cycle 2,384
     - 1,987 ns
   * - read during the APB reset, refused
     - ``R 2150``
     - ``R 2429``
     - setup at 2,025 ns
   * - ``apb_presetn`` high
     - cycle 2,200
     - cycle 2,485
     - 2,071 ns
   * - write at the first edge after it, accepted
     - ``W 2201``
     - ``W 2486``
     - setup at 2,075 ns
   * - ``test_mode`` low
     - cycle 2,400
     - cycle 2,711
     - 2,259 ns
   * - end of the run, and the ``Z`` span to it
     - cycle 2,700
     - cycle 3,050
     - 2,542 ns

The test-mode step thus keeps its times in ns, and the accesses before it end at 1,875 ns. The case's planted
error is group 2, whose alternatives no output can match throughout. Its ``N`` line makes the rejection the
expected result, so the self-test passes when the bench rejects the group. Without the ``N`` line the same
case must fail.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Target
     - Runs
     - Time
   * - ``make sfast-bench-833``
     - the twelve runs from one build of the locked testbench with release 1.2's RTL and the patched
       self-test, judged as for the tall faster grade
     - 7.2 s with the vectors made (sfb-3), 2 min 7 s when the vectors are made again first (sfb-6)
   * - ``make sfast-bench-833-faults``
     - ``neighbor`` on the real vectors, ``pilots`` with one expected output changed, ``delay`` on an empty
       folder and the self-test without its ``N`` line, then the judge on copies of the ``neighbor`` log
       without ``BENCH PASS``, with an error line ahead of it and with an exit status of 1
     - 2.7 s (sfb-7)

The vectors are made by ``make build/sfast/cases_833/stamp``, four runs side by side, in about 2 minutes, of
which ``reset_core`` and ``reset_both`` take 100 s each. In sfb-7 only ``neighbor`` passed, ``pilots`` failed on
the changed output, ``delay`` on the missing file and the self-test with "no alternative of group 2 holds",
and the judge failed all three changed logs.

Results
~~~~~~~

All twelve runs pass at 833 ps on release 1.2's RTL in run sfb-6, as they did in sfb-1 and sfb-3 on the same
vectors:

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 22 24

   * - Run
     - Cycles
     - Result
     - LLR cycles checked
     - APB accesses checked
   * - ``workload``
     - 31,872
     - pass
     - 31,868
     - 532
   * - ``startup``
     - 32,567
     - pass
     - 32,559
     - 560
   * - ``reset_core``
     - 371,192
     - pass
     - 369,352
     - 10,020
   * - ``reset_apb``
     - 45,404
     - pass
     - 45,400
     - 895
   * - ``reset_both``
     - 341,094
     - pass
     - 339,450
     - 10,013
   * - ``delay``
     - 12,276
     - pass
     - 12,272
     - 31
   * - ``pilots``
     - 6,036
     - pass
     - 6,032
     - 18
   * - ``saturation``
     - 13,837
     - pass
     - 13,829
     - 50
   * - ``load_refresh``
     - 13,163
     - pass
     - 13,155
     - 302
   * - ``neighbor``
     - 6,472
     - pass
     - 6,468
     - 49
   * - ``retune``
     - 34,409
     - pass
     - 34,405
     - 578
   * - ``bench_selftest``
     - 3,051
     - pass
     - 3,044
     - 97

The runs take 911,373 cycles together. In run sfb-5 the tall faster grade's ``make fast-bench-833`` also found
vectors for its three reset sweeps, and release 1.1's RTL passed them. Its self-test still fails there, because
that target runs the case timed for 941 ps.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The model's reset of minimum length is 43 bench cycles, four ``apb_pclk`` periods at 941 ps but 35.8 ns at
  833 ps, short of the 40 ns that the specification requires. The runs placed at 833 ps before keep it, and
  every start-up reset at 833 ps lasts 46 cycles (38.3 ns), because their vectors must stay byte for byte the
  same. The sweeps use the same length, so at 833 ps they test resets shorter than the specification allows.
  Resets of exactly the minimum length are run apart from them (Resets of minimum length at 833 ps).
- The commit that the resend replaces in the core is not placed at 12.0 core cycles per APB cycle, as above.
- Only the RTL runs at 833 ps. Neither coverage, mutants nor the gate-level simulation ran with these runs, and
  the sign-off's bench of the grade still runs at 941 ps.
- The patched self-test is timed for 833 ps only and was not run at 941 ps. The tall grade's own patch is run
  at both clocks (Tall grade's self-test at 833 ps).
- As at 941 ps, the window sweep leaves PSLVERR unchecked where the setup phase may fall at C, here at offsets
  14 to 26.
- Neither target is in ``make ci``.

Resets of minimum length at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification holds each reset pin low for at least 16 ``core_clk`` periods and four ``apb_pclk`` periods
(40 ns). The bench drives the reset pins at falling edges of ``core_clk``, so a reset lasts a whole number of
core cycles, and the minimum at 833 ps is 49 cycles (40.8 ns), since 48 cycles last 39.98 ns.
``model/reset_min/gen_reset_min.py`` loads a release's own model with the core period, ``MINIMUM_RESET`` and
the single resets that open ``reset_core`` and ``reset_apb`` set to that minimum, and writes the three reset
runs again as ``reset_core_min``, ``reset_apb_min`` and ``reset_both_min``, with their own seeds. At 941 ps it
gives 43 cycles and rebuilds ``reset_both`` but for its name. Every reset in them lasts exactly 49 cycles, except
the start-up reset (52 cycles) and the one APB reset of ``reset_both`` that must outlast a core reset. The
script refuses a run with a reset under the minimum, and the check that it applies to a vector file fails on a
copy with one reset a cycle short and on every earlier run at 833 ps.

With the longer reset, a sweep point that loses its table load can leave a row with a write of uncertain
outcome, under which the model cannot place the next uncertain write. The script then places one certain load
of that row ahead of the point, as the model's own sweeps do, which adds 4 loads to ``reset_core_min`` and 12 to
``reset_both_min``. A note line in each vector file says so.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Run
     - Tall grade, release 1.1's RTL
     - Faster grade in the strip, release 1.2's RTL
   * - ``reset_core_min``
     - pass, 460 core resets of 49 cycles
     - pass, the same
   * - ``reset_apb_min``
     - pass, 65 APB resets of 49 cycles
     - pass, the same
   * - ``reset_both_min``
     - pass, 410 core and 409 APB resets of 49 cycles
     - pass, the same

These are ``make fast-reset-min-833`` and ``make sfast-reset-min-833`` in runs ic-1 and rel14-1. Every vector file written
before is unchanged.

Tall grade's self-test at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tall grade has release 1.1's function, so the strip grade's patch of the self-test, which expects ECO 2's
sparse-entry rule and ``ID`` version 3, does not apply to it. ``eco/tall_selftest/bench.patch`` times the
hand-written case again on a copy of release 1.1's bench, at cycles that hold at 941 ps and at 833 ps, with at
least 3.2 ns from every ``apb_pclk`` edge that matters. ``make fast-selftest-833`` passes it at both clocks, and
``make fast-selftest-833-faults`` fails it at 833 ps without its ``N`` line, on the planted group 2 (runs ic-1 and rel14-1).
``make fast-bench-833`` keeps the locked case and its listed miss, and the tall grade's sign-off configuration is
unchanged.

