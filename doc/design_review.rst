Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and again
later from the same documents. Each row below is a case that was worked through and shown to fail on the plan
as it stood. The fix is in the specification and the RTL. The last column names the bench run
(``+test=NAME``), model test or layout run that covers the case, as described in the Verification document.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Freeze stopped counting and refresh together. After loading with freeze set and then clearing it, refresh
       rewrote about 63 rows from zero counts before the first decided bit returned (*D* = 2040).
     - serious
     - Counting enable and freeze are separate. Both resets leave counting off and freeze set. The start-up
       sequence waits *D* + 16 + 32,768 cycles before freeze is cleared.
     - ``startup``
   * - R2
     - Only a core reset cleared the counts, so after a change of scale refresh wrote LLRs from counts of the
       old address mapping for about 0.5 ms.
     - serious
     - Clear command per polarization, with the change sequence in the specification.
     - ``retune``
   * - R3
     - A polarization's thresholds and scale took six APB writes, each sent alone, so about 256 symbols were
       quantized on a mix of old and new values.
     - serious
     - Staging registers and a commit register; one update applied at a 64-cycle boundary; update pending in
       status; PSLVERR on a commit while pending.
     - ``retune``
   * - R4
     - Clock gates kept the synchronous reset from gated flops at power-on, and kept ``llr_data`` at its last
       value after a valid cycle.
     - serious
     - Every gate's enable includes the synchronized reset; S8 loads while S7 or S8 holds a data slot.
     - four-state reset simulation; every run (``llr_data`` zero when not valid)
   * - R5
     - An access that completed just after ``apb_presetn`` rose returned no error but was lost to the register's
       synchronous reset.
     - serious
     - PSLVERR on every access whose setup phase comes before A3; the first accepted access completes at A4.
     - ``reset_apb``
   * - R6
     - A core reset alone returned the core's configuration copy to reset values while the APB side still showed
       the old ones.
     - serious
     - The APB side resends the committed configuration when the core leaves reset; the core is not ready until
       it is applied.
     - ``reset_core``
   * - R7
     - Macro power at the strip's ends, fed from one bump per rail at the centre, used 1.9% of the supply before
       any standard cell.
     - serious
     - The grid is fed at the micro-bump array over the slice, with bumps of both rails over each end cluster.
     - sign-off drop check with those sources; hand calculation in the Physical design document
   * - R8
     - The plan's cell estimate reached 60 to 70% of the required 50,000 placed instances.
     - serious
     - None to the architecture. The first synthesis counts; the planned size is corrected to the measured count.
     - run record First synthesis and the cell count
   * - R9
     - Each slice took 583 ps of the neighbor path, so two slices together needed 1,166 ps of a 913 ps cycle.
     - minor
     - Transmit registers at the east and west edges; output delay 611 ps on the transmit ports.
     - sign-off timing, port budgets
   * - R10
     - Two confident bit-1 entries summed to -32 and saturated to -31, while bit-0 entries reached +30 only.
     - minor
     - Refresh writes -15 to +15; the sum saturates to -31 to +31.
     - ``saturation``
   * - R11
     - A load of one lane copy left its twin different until refresh, and for ever while frozen.
     - minor
     - The load mask names the four (p, segment) tables, each written into both lane copies.
     - ``load_refresh``
   * - R12
     - With 4 um pin channels the inner count stores run about 9 um under the delay line's ends, with 13.7 um
       between them.
     - minor
     - Checked at the first trial route; turned count stores are the alternative.
     - placement run, global route around the corridor
   * - R13
     - A macro clock offset of 60 ps at SS shrinks to about 33 ps at FF, which left about -2 ps of hold at the
       macro inputs.
     - minor
     - The macro clock branch arrives at least 45 ps before the feeding flops at FF.
     - clock-tree measurement script, sign-off hold at FF

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset alone, with *D* = 2040 and freeze clear, swept the counts and refresh then wrote zero LLRs
       into about 55 rows before any count returned.
     - serious
     - On a core reset the APB side sets freeze and clears counting enable in its staging and committed values
       before it resends them. Software repeats the start-up sequence from enabling counting.
     - ``reset_core``
   * - S2
     - A clear issued right after a commit let about 870 records quantized under the old thresholds, still in
       the delay line, be counted into the freshly cleared stores.
     - serious
     - The clear drains first: slots of that polarization are not counted from the boundary, the records made
       before it finish within *D* + 1 cycles, and the sweep starts *D* + 8 cycles after the boundary.
     - ``retune``; model test of the drain property
   * - S3
     - A staging write after a posted table load, or an APB reset, could change the row before the core had
       written it.
     - serious
     - Staging writes to the load registers end with PSLVERR while the load is pending, and the core copies the
       row when the request arrives, so an APB reset cannot reach it.
     - ``load_refresh``, ``reset_apb``
   * - S4
     - The last slice of the chip (63) needs the next cycle's symbol of slice 0 as its east neighbor, and slice 0
       needs the previous cycle's symbol of slice 63, so a plain ring gives two wrong windows in every 128
       symbols per polarization.
     - serious
     - The slice is unchanged. The Integration notes specify the end connections: carrier recovery drives
       slice 63's ``nbe_rx`` with slice 0's lane 0 sample of the same cycle, and slice 63's ``nbe_tx`` reaches
       slice 0's ``nbw_rx`` through one extra register.
     - ``neighbor`` (slice ports only); the chip connection is not tested here
   * - S5
     - The plan gave two lower limits for refreshed LLRs (-15 and -16), so two readings of one entry could differ.
     - minor
     - The refresh formula saturates to -15..15; -16 is reachable only by a table load.
     - ``saturation``; model test of the LLR formula

Closure review
--------------

The first four cases were found in the landed work before closure. The reset specification was then changed,
and a reviewer with no part in it worked the changed Resets and Clocks and modes sections through, with the
requirements alone beside them. Cases C5 to C10 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The delay line must stand turned (R90) in the 76 um strip. Its 24 nm M4 pins then lie on a horizontal
       edge under the LEF's M4 obstruction, where no via of the kit fits and a wrong-way M4 piece narrower than
       44 nm breaks the deck (268 routing markers). In a FinFET kit a memory's gates and fins run one way, so a
       real macro stands only in R0, MX, MY or R180, although the kit's abstract declares R90 symmetry.
     - serious
     - None within the plan: the outline and the memory list are requirements. The item stays open until the
       SRAM release gives a view of the 2048x39 with its long side horizontal and its pins on that edge.
     - layout runs pins-0 to pins-6, and pins-7 (upright in a trial core)
   * - C2
     - No test put a reset in each cycle of a transfer between the clocks, as the requirements ask. An APB
       reset while an update crosses to the core was listed as untested.
     - serious
     - Sweeps of the APB reset, the core reset and both, at minimum length, over every cycle of the update, load
       and clear handshakes, each followed by an access in the first cycle after the reset.
     - ``reset_apb``, ``reset_core``, ``reset_both``
   * - C3
     - The held data of a handshake stays at least one ``apb_pclk`` period after its request rises when an APB
       reset follows at once, and the core takes it within six core cycles. With ``core_clk`` at 10 ns the core
       would take data that the APB reset had already changed.
     - serious
     - The specification requires the ``apb_pclk`` period to be at least eight ``core_clk`` periods in mode
       ``func``, and the integration notes give the limits (APB clock at most 100 MHz, core clock at least
       800 MHz). The testbench asserts the ratio.
     - every bench run (the assertion, seen failing with the core clock at 2 ns)
   * - C4
     - An APB write whose setup phase came one edge before the APB reset took hold completed without PSLVERR,
       and the reset then lost it, so the port accepted a transfer while the logic behind it was in reset.
     - serious
     - The specification defines R1 to R3 and holds ``apb_pslverr`` high from R2, driven by the reset
       synchronizer's own output. An access completing at R3 ends with PSLVERR; one completing at R2 is
       performed and then reset.
     - ``reset_apb`` (writes completing at R2 and at R3)
   * - C5
     - Read edge-exclusively, the changed text let an access whose setup phase is at A2 complete at A3 without
       PSLVERR, because the hold-high ended at A2.
     - moderate
     - The text names every completing edge from R3 to A3, and says that the PSLVERR register resets to 1.
     - ``reset_apb`` (accesses with setup at A1 and A2)
   * - C6
     - The APB side sees a core reset two to three ``apb_pclk`` periods late. A load accepted in that window
       was neither refused nor specified, and a commit completing at the edge where the APB side first sees the
       reset met the forcing of freeze and counting enable with no stated priority.
     - serious
     - The specification names that edge (C), says that an access decided before C is accepted and a pending
       load or clear is dropped at C, and that the forcing wins over a commit or ``CONTROL`` write at C.
     - ``reset_core`` and ``reset_both`` (commands taken before the reset), and the window sweep of
       ``reset_core``: a load, a clear, a commit and a ``CONTROL`` write completing at every ``apb_pclk`` edge
       from the pin's fall to one edge after the latest C (Verification, Reset sweeps)
   * - C7
     - Whether the core takes a command whose write completes at R2 was left open, so neither the LLRs nor the
       status after the reset could be predicted.
     - moderate
     - At the stated ratio the core always takes it. It completes a load or clear, and applies an update at its
       boundary unless the resend replaces it first. Only the acknowledge is lost.
     - ``reset_apb``
   * - C8
     - The outcome of a commit and of status reads at A3 and A4 was not given.
     - moderate
     - The core's status synchronizers run through an APB reset, so status is right from A3. The resend is
       pending from A3, so a commit at A3 ends with PSLVERR.
     - ``reset_apb``
   * - C9
     - The integration notes allowed the APB clock up to 132 MHz, which the slice is not timed at.
     - moderate
     - The notes give 100 MHz as the APB clock's upper limit and 800 MHz as the core clock's lower limit.
     - the constraints of both modes (APB clock at 10 ns)
   * - C10
     - The six-cycle figure was stated, not derived, and rested on the core holding two updates, which the
       specification did not say.
     - minor
     - The figure is derived cycle by cycle, and the specification says that a later update taken before the
       waiting one's boundary replaces it.
     - ``reset_both`` (the resend replaces a commit completing at R2)

Review of LLR enable
--------------------

The change of release 1.1 (LLR enable) was reviewed before its RTL patch by a reader who had only the
requirements, the change request and the changed specification and interface. The last row was found later,
by the bench of the ECO's configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The threshold-change sequence let software load before the update of its first step was applied. A load
       and that update applied at one boundary *B* could write a row at *B* + 1, which slots *B* - 2 and
       *B* - 1, still enabled under the old thresholds, then read.
     - serious
     - Step 1 waits until status shows no update pending, so every load is written at a later boundary, to
       slots with LLR enable 0.
     - ``retune`` (release 1.1 change of scale, loads after the disabling update)
   * - E2
     - After a core reset, software resumed start-up at step 3 and set LLR enable over tables whose loading
       the reset had cut short, since a dropped load clears its pending bit as if its row had been written.
     - serious
     - Start-up names the restart step: step 2 after a core reset before the commit of step 3 or during steps
       1 to 3 of a threshold change, step 3 otherwise. No sticky record of the core reset was added to the
       slice, because the chip's reset control tells software of the reset, as release 1.0 already assumes, and
       the change stays within its request.
     - ``startup`` (a core reset after start-up, then the restart from step 3 with LLR enable 0 until its
       commit). The restart from step 2 is a rule for software and is not tested in the slice.
   * - E3
     - With a commit completed at R2, the core's LLR enable between an APB reset and the resend's boundary was
       described three ways.
     - moderate
     - The reset table gives it: the R2 commit applies at its boundary, and LLR enable is 0 from the resend's
       boundary.
     - ``reset_apb``, ``reset_both``
   * - E4
     - No recovery was given after an APB reset alone. Software that committed the reset-value thresholds with
       LLR enable set would mark LLRs from tables trained for other thresholds as valid.
     - moderate
     - Software commits again exactly its last configuration, or runs the threshold-change sequence.
     - ``reset_apb`` (re-enable after the resend)
   * - E5
     - For a change of one polarization, step 2 reloaded all four tables while step 4 cleared the counts of one.
     - moderate
     - Steps 2 and 4 name the tables and counts of each polarization whose thresholds or scale change.
     - ``retune``
   * - E6
     - Whether a commit whose setup phase is at edge C is accepted was not stated. The bench, reading the core
       as in reset from C, expected PSLVERR. The RTL, in both releases, accepts it, because the resend is
       pending only from the edge after C, while loads and clears decided at C are refused.
     - moderate
     - The specification states the RTL's behavior for both releases. The commit is accepted, its values, as
       forced at C, are committed, and the resend carries them. Nothing reaches the core otherwise.
     - window sweep of ``reset_core`` (commits at every edge around C)

Review of the tall derivative
-----------------------------

The plan of the tall derivative ``sdm_slice_tall`` was reviewed twice by readers who had no part in it: first
the plan's outline and sketch (T1 to T4), then the physical plan as written in the Physical design document,
section Tall derivative, against the requirements (T5 on).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The west edge is 172.8 um long with 165 pins, and in the strip's pin order about half of them faced a
       table, whose M1 to M4 obstruction takes an M4 pin and whose depth keeps the port register about 20 um
       from the edge.
     - serious
     - Side pins stand only between each lane's X pair at the north corner and Y pair at the south corner, at
       the same heights on both edges, so that the neighbor links line up. The floorplan check fails on a pin
       in front of a macro, on any edge of the derivative.
     - floorplan check of runs tall-0 to tall-4, and its case ``side_pin_facing_table``
   * - T2
     - Abutted slices meet each west edge with a neighbor's east edge, which carries only the 64 ``nbe_*``
       pins, so the APB and test pins of every slice but one have no route. The strip's integration notes had
       the same gap, and also placed slices 350 um apart with a 42.4 um channel.
     - serious
     - The Integration notes give the channel between slices for the APB and test wiring, for the strip and
       the derivative, and the neighbor link's remainder across it (941 - 28 - 302 - 583 = 28 ps at SS).
     - none in the slice; stated for chip integration
   * - T3
     - The power plan's hand figures used 15.4 mW of macro estimates, where the sign-off's analysis gives
       54.3 mW of 58.4 mW, and the array's phase changes from slice to slice. At the worst phase each rail
       has three bumps, and the first tall layout read 2.85% of drop on VDD.
     - serious
     - The grid is derived from the sign-off's power over a sweep of the bump phase: table pairs at both
       corners, M8 and M9 in 0.48 um straps at 1.04 um, M7 at 0.544 um, branch buffers on core M5 straps. The
       straps over the central column widen with the rest. The derivative is signed off at the worst phase.
     - phase sweeps of runs tall-1, tall-2 and tall-4; the sign-off drop check at the worst phase
   * - T4
     - The derivative's netlist keeps the top ``sdm_slice``, so its hand-off views and the strip's would be
       two cells of one name and different size.
     - serious
     - The derivative's views carry the name ``sdm_slice_tall`` (module, LEF macro, Liberty cell, GDS top
       cell, SPEF and SDC design). The hand-off check holds each view to the name.
     - ``make handoff RELEASE=tall`` and ``handoff-check``, with a fault case that keeps the old name
   * - T5
     - The plan's sweep of the bump phase sampled the band of x shifts from 18.8 to 31.2 um, in which only two
       columns land on the die, at its centre alone. A model of the mesh put the drop at a shift of 19 um near
       13.5 mV, which leaves the chip almost none of the 2% limit that the levels share.
     - serious
     - The sweep adds the shifts at which a column or a row just leaves the die. The worst, (18.8, 37.5) um,
       read 13.0 mV on VDD. M6 straps at 2.7 um over every macro bring it to 12.2 mV, and the derivative is
       signed off at the same sites with the rails swapped, (68.8, 37.5) um, 12.3 mV on VSS.
     - phase sweep of run tall-4 (22 phases), runs tall-5a and tall-5b, and the derivative's sign-off
   * - T6
     - The Integration notes did not mention the derivative, still joined the strip's links across a shared
       edge, and gave 281 ps for the link's wire where the budgets leave 28 ps, and the strip's insertion delay.
     - serious
     - The notes place slices of both outlines in a row with channels (350 um and 150 um pitches), give the
       28 ps for wire and skew, and have a section on the derivative with its outline, pins, bumps and clock.
     - none in the slice; stated for chip integration
   * - T7
     - The plan said each macro leads its registers by 50 ps at FF, where the extracted leads are 77 to 142 ps
       at FF and 161 to 231 ps at SS. Paths that end at a macro near the root lose that much.
     - minor
     - The plan gives the range and names the delay line's writes and the count stores' updates as the paths
       to watch.
     - ``make clock-report`` and the sign-off's slack check on the derivative
   * - T8
     - The plan gave 1.18 um between the top count store and the core's north edge, where the positions give
       1.464 um.
     - minor
     - Corrected in the plan.
     - floorplan check of the derivative

Review of the faster grade
--------------------------

The plan of the faster grade ``sdm_slice_tall_fast`` (release 1.1's function at 833 ps in the derivative's
slot) was reviewed by a reader who had no part in it, with the derivative's measured figures. The stage
budgets at 833 ps and the scaled drop were found right; five findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - At 1.2/1.0625 times the derivative's power the grade draws about 66.5 mW, and the derivative's grid
       would read about 13.9 mV, over the power plan's 12.6 mV (2% of 0.63 V), leaving the chip's grid almost
       none of the 2%. Strengthening the grid below M8 takes tracks that the timing work also needs.
     - serious
     - The grid is derived again before timing work, from the first layout's drop at the grade's power
       (13.1 to 13.7 mV at three of the derivative's worst phases, 65.2 mW): M7 at 1.8 um in place of
       2.7 um, M5 over the macros at 1.35 um, and M6 over the tables alone at 1.35 um. Denser M6 over the
       central column was tried and overflowed the global route (503 gcells), so it stays at 2.7 um there.
       The Physical design document states each layer's share, against the global route's overflow.
     - grid trials fast-g1 to fast-g5 and the phase sweep of run fast-2 (run record Faster grade); the
       sign-off drop check at the signed-off phase
   * - F2
     - Port budgets written as shares of the period (45.2%, 39.9%, 50.0% and 35.1%) give 38 to 54 ps less than
       the requirements' 425, 375, 470 and 330 ps, which stand for the neighbors' clock-to-output and wire and
       do not shrink with the period. A carrier-recovery output at 400 ps would then miss S1.
     - serious
     - The limits and the constraints keep the requirements' figures in picoseconds. Inside the slice that
       leaves 380, 430, 335 and 475 ps; the transmit side keeps 302 ps (output delay 833 - 330 = 503 ps), and
       the link between slices keeps 833 - 28 - 302 - 475 = 28 ps. The constraints derive the transmit delay
       from the period, and the Integration notes give the budgets.
     - the sign-off's port budget and slack checks of the grade
   * - F3
     - Shares rounded up exceed delays written as 425/941 of the period by about 0.3 ps, so the port checks
       would fail on constraints written from the ratios.
     - minor
     - Moot with F2: no budget is a share of the period.
     - none
   * - F4
     - Three wrong figures in the plan: 57 slices (the 128-symbol cycle and the pilot slot are built on 64),
       macro power scaled without rounding up (1.58 and 2.03 mW), and a cell ceiling that would pass a
       synthesis four times release 1.1's.
     - minor
     - Corrected in the plan: 64 slices, the macro figures rounded up (1.13, 1.59 and 2.04 mW), and the planned
       cells twice a synthesis estimate of about 22,000 (44,000).
     - none
   * - F5
     - The drop-in list named the macro sites, which neither the frozen table nor the floorplan check holds.
     - minor
     - The drop-in is the outline, pins, pin order and bump phase. The sign-off's frozen table holds the
       first three to the derivative's placed DEF, and the bump phase is a setting of the grade's flow; macro
       sites are free within the derivative's floorplan rules, which the floorplan check holds.
     - the sign-off's frozen check and the floorplan check of the grade

Review of the split delay line derivative
-----------------------------------------

The plan of the split derivative ``sdm_slice_split`` (release 1.1's function with the delay line on 20
``fakeram_512x8`` macros in four clock-gated banks, in release 1.1's slot) was reviewed before design work.
Its findings are S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the bank taken from ``address[10:9]``, the write pointer would stay 1,024 cycles in one bank, and
       the delay line's writes and their power would sit in that bank's five macros for as long.
     - serious
     - The bank is ``address[1:0]`` and the macro row ``address[10:2]``, so consecutive rows fall in different
       banks and each bank is accessed in two cycles of every eight.
     - the gate assertion of the unit test (``make split-ram-test``) and its ``bank_high_bits`` fault, the
       locked bench on the split RTL, the drop at the worst phase (run split-3)
   * - S2
     - A bank macro's supply stripes run across its 4.18 um width only, so it is reached only by an M5 strap
       inside its span, which the core's straps do not give every macro.
     - serious
     - Each bank macro has a macro grid of its own, with one VDD and one VSS M5 strap inside its span, and the
       pin channels are kept free of M5 straps.
     - the power grid stage's connectivity check on the first floorplan, and the sign-off's grid check
   * - S3
     - The plan's power left out the leakage of the idle macros.
     - minor
     - The plan counts it, 75.5 mW. The sign-off's power analysis reads 76.4 mW.
     - the sign-off's power analysis (run split-3)
   * - S4
     - The reset term of the clock-gate wrapper would open every bank gate in reset.
     - minor
     - The bank gates have no reset term. The delay line holds enable low in reset, so every gate stays
       closed.
     - the unit test's assertion that no gate is enabled and no macro clock pulses while enable is low, and
       its ``gate_in_reset`` fault

Two points of the plan are not followed, both found in the work. The plan has the bank gates take
``scan_en`` like every other gate. Their test enable is tied low instead, because the wrapper keeps the
2048x39 wrapper's module name and ports, which carry no scan enable, and the gates clock no flop, so no scan
chain needs them open in shift. The plan also keeps release 1.1's synthesis settings, but the split's
synthesis keeps the borders of the reset synchronizers (``sdm_reset_sync``). Without them synthesis merged
the synchronizers' test-mode bypass into the APB registers' logic as ``(test_mode | sync) & presetn``, where
``test_mode`` held at 0 no longer cut ``apb_presetn`` from the registers, and the sign-off's crossings check
found the raw reset at 761 APB registers (run split-2).

Review of the spare-cell base and metal-only ECO 2
--------------------------------------------------

One reviewer who had no part in the plan read the requirements and the whole plan of the spare-cell base
``sdm_slice_split_spare`` and of ECO 2 on it (release 1.2, sparse entries). The clusters of 15 cells of about
1.5 um² each, the 2% share of placed cells and the 20 um worst case on an unbroken grid were found right.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - Entry 2r (900 visits) is in stage b and entry 2r+1 (2 visits) in stage a when a commit sets freeze, or
       an APB reset alone resends it. The clock-gated stages hold, but a flag flop on the ungated tree that
       reloads from the stage's input in every cycle soon holds another entry's flag, and on unfreeze stage c
       writes zeros for the entry seen 900 times.
     - serious
     - The stage a flag loads with stage a (in the ECO through a spare AO22 on stage a's clock-gate enable).
       The stage b flag samples it in every cycle, which keeps it with stage b's entry, because stage b loads
       from stage a only in the cycle after stage a loads and holds otherwise. The RTL patch is written the
       same way.
     - the saturation run's refresh passes stopped by freeze, an APB reset's resend and a core reset while a
       mixed row is in conversion (Verification); the sign-off's comparison with the patched RTL (run eco2-2)
   * - SP2
     - The flag is high from core reset until the first refresh and for the rest of a row whose last entry
       was sparse. The row registers' synchronous reset also opens their clock gates, so a flag ORed into a
       shared reset branch clears all four finished rows before the table write when the last entry of a row
       (store (Y, q), entry 2r+1) is sparse. A force by gates needs one per bit, about 65 cells, not 40.
     - serious
     - The plan reads the loads of the reset nets behind the row data gates in the base netlist and moves only
       the data gates' pins to the forced nets, 31 of the 84 loads on 14 branches. The clock-gate enables and
       the other loads keep the reset. The gate force was not needed.
     - the saturation run's rows with a sparse entry at each of the eight conversion positions, the last
       included; the plan's simulation of its own operations; the sign-off's equivalence with the
       resynthesized netlist and with the patched RTL (run eco2-2)
   * - SP3
     - A flag flop holds state after ECO 2 with its scan enable and scan input tied low, so it is on no chain
       and the scan shift check, which walks the existing chains, does not notice.
     - minor
     - Each used spare flop joins the nearest ``core_clk`` chain ahead of the member nearest to it, takes its
       scan enable from that member, and the plan writes the new chain list. After run eco2-1 read +1.3 ps of
       hold at FF on the hop out of ``spare_c05_flop``, each of its two scan hops runs through a spare BUFx4f.
     - the scan shift check on ECO 2's layout with the plan's chain list (8 chains, run eco2-2)
   * - SP4
     - A cluster's TIELO drives about 30 inputs a few microns away. If the router joined them on M1, freeing an
       input would cut M1, which a frozen M1 forbids.
     - minor
     - M1 is not frozen. The frozen check of ECO 2 holds the wires of M8, M9 and V8 with the base layers,
       placement and clock tree. Tie nets are routed on M2 and above, the router's layers, so each reaches its
       pins by V1 from M2, and ``make spare-list`` fails on a tie net with wire on M1.
     - the frozen check of ECO 2 (run eco2-2); ``make spare-list`` on both layouts, no M1 on any tie net, and
       ``make spare-list-faults``
   * - SP5
     - The plan named release 1.0's placed DEF where the drop-in is release 1.1's slot, and started the
       utilization from 52.6% without its run.
     - minor
     - The base's ``[frozen]`` table holds outline, pins and pin order to release 1.0's placed DEF, which
       release 1.1 keeps, as the split derivative's does. The utilization starts from 52.56% at the split
       derivative's floorplan (run split-3) and the spares' 61.6 um² raise it to 52.83%.
     - the sign-off's frozen check of the base (run spare-1); the floorplan check

Four points of the plan are not followed, all found in the work. The plan estimated about 36 clusters for an
unbroken 20 um grid, but the macros cut the standard-cell area into pieces, and the 20 um rule needs 44 (Physical
design, Spare cells and metal-only ECO 2). The plan listed the spares' constant outputs for the structure check,
which finds no constant among them (it reports constant ports such as ``apb_pready``) and fails an entry that
matches nothing, so none is listed (run spare-0). The sparse cases are part of the saturation run rather than a
run of their own, because the sign-off allows at most 12 bench runs. The sign-off's random mutant draws put no
mutant in the new logic, so four faulted versions of refresh (release 1.1's conversion, the flag one stage
early, and limits of 8 and 2 visits) were run against the saturation run outside the sign-off, and each failed
it.

Review of the faster grade in the strip
---------------------------------------

One reviewer who had no part in the plan read the requirements and the plan of the faster grade in the strip
``sdm_slice_split_fast`` (release 1.2's function at 833 ps in release 1.1's slot), with release 1.2's measured
figures. Its findings are FS1 to FS5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FS1
     - The count-store update keeps +34 ps at 833 ps with the access derated from 218 ps to 240 ps. The kit's
       LVT cells slow by 34 to 40% from TT to SS, so at that factor the access is about 305 ps and the setup
       77 ps, and the update would miss by about 48 ps while the sign-off passed it.
     - serious
     - The grade's limits set the typical-view derate to 40%, and its constraints derate the macros by 40% on
       delays and checks (``macro_derate_percent``), 10% staying the default of every other level.
     - the grade's sign-off slack (+43.9 ps at SS, +12.3 ps hold at FF, run sfast-1) and the stage slack
       report at SS, where the count-store update keeps +51.4 ps (Physical design, Faster grade in the strip)
   * - FS2
     - A table load or clear meets a core reset before the APB side sees it at edge C, and at 12.0 core cycles
       per APB cycle the model could not place the reset sweeps, so the outcome at the grade's clock was
       untested.
     - serious as found; the specification already gives the outcome
     - None to the design (Rosalind-SDM slice specification, Core reset). The model places the three reset
       sweeps at 12.0 core cycles per APB cycle, including a load and a clear that meet a core reset before C.
     - the three reset sweeps of ``make sfast-bench-833`` (Verification, Faster grade in the strip)
   * - FS3
     - The stage slacks of the plan came from the split derivative, without release 1.2's refresh stages.
     - minor
     - The stage slack report has refresh stages a to c as classes of their own.
     - ``make sfast-stage-slack`` on run sfast-1: stage a +58.9 ps, stage b +42.9 ps, stage c +111.8 ps
   * - FS4
     - The bench self-test, which shows that the bench catches a planted error, was listed as a miss at 833 ps
       before any attempt.
     - minor
     - Its hand-written case is timed again from the two clock periods, as a bench patch applied to a copy;
       the locked bench is unchanged.
     - ``make sfast-bench-833`` (the self-test passes without the planted error) and
       ``make sfast-bench-833-faults`` (it fails with it)
   * - FS5
     - The sign-off's bench runs at 941 ps. Power taken from it would count the clocked macros at 941 ps, and a
       drop of about 11.9 mV would pass a grid that misses 12.6 mV at 833 ps.
     - minor
     - The sign-off's power takes its activity from the workload at 833 ps (``[power] workload``), on vectors
       that the model places for the grade's clock.
     - the sign-off's power, 85.6 mW at TT (run sfast-1), against the project's own power run at 833 ps
       (``make sfast-power-833``, run sfp-1)

Review of the integration check
-------------------------------

One reviewer who had no part in the plan read the plan of the integration check of the strip's current
releases (release 1.2 and the faster grade in the strip), with their measured figures. Its findings are IC1 to
IC5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IC1
     - The timing model writer sets derates aside, and the chip's 5% OCV does not reach a view's check arcs,
       so against flat timing a view reads high by about 18 ps on every input at SS, and at FF hold alike.
     - serious
     - The model runs carry what the chip applies. The view's script adds the slice's inside OCV to its arcs,
       taken from the layout at each corner by timing every port with and without the derates, less what the
       writer already carried, and the views read the sign-off's parasitics. The pair is also timed with OCV
       off in both runs.
     - ``make link-eco2``, ``make link-sfast``, ``make ports-eco2`` and ``make ports-sfast`` (Integration
       notes, Strip releases at the chip)
   * - IC2
     - The own drop run's 5% tolerance is as large as the window's margin to the sign-off's 14.0 mV.
     - minor as corrected
     - Each rail's window figure is corrected by the ratio of the sign-off's drop to the own run's at the
       whole workload, and a corrected figure at or over 14.0 mV is a listed miss of that release.
     - ``make drop-eco2``, ``make drop-sfast``
   * - IC3
     - The only failing rule compared model with flat, and both use the same channel, so a slow channel net
       lowers both and passes.
     - serious
     - Every flat link figure must be at least 0, and each flat setup figure at least 28 ps less the nominal
       channel delay.
     - ``make link-eco2-faults``, ``make link-sfast-faults`` (a channel net 50 times as slow fails both rules)
   * - IC4
     - A 5 ps tolerance on the view's error lets the chip time each link up to 5 ps optimistically.
     - serious
     - A view may read at most 1 ps above flat, on every link figure, every link bit and every port. An excess
       that the view's script cannot remove is stated per port group as a margin that the chip adds.
     - the ``-faults`` targets of the link and port checks (one setup arc 20 ps short fails both)
   * - IC5
     - The tall grade cannot take the strip grade's bench patch, and changing released runs in place changes
       their records.
     - serious
     - The tall grade's self-test is timed again by a patch of its own on release 1.1's bench, and the reset
       runs of minimum length are new runs. No sign-off configuration or recorded run changes.
     - ``make fast-selftest-833`` and ``make fast-selftest-833-faults``; ``make fast-reset-min-833`` and
       ``make sfast-reset-min-833``
