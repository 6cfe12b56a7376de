# Rosalind-SDM slice

Rosalind-SDM is the lookup-table soft demapper and equalizer slice of a 1.6T coherent DSP. Each slice takes two
dual-polarization PS-64QAM symbols per core cycle from carrier recovery, forms a three-symbol window around
each, scales and quantizes it into two table addresses, and returns six 6-bit LLRs per symbol to the FEC
decoder eight cycles later. Its eight LLR tables, each on a 128x64 SRAM that holds an even and an odd entry
per row, adapt from the decoder's decided bits through a 2048x39 delay line, four 256x64 count stores and a
refresh engine. The block is built on ASAP7 with the new SRAM release at 941 ps (1.0625 GHz) at SS, and as a
faster grade at 833 ps (1.2 GHz).

![Top left: release 1.1, routed strip of 307.6 x 78.6 um, with the 329 cells of ECO 1 ringed in red. Bottom left: the split derivative in the same slot, its delay line in a row of 20 macros at the north edge. Right: the tall derivative, 137.6 x 175.0 um, and the faster grade in the same slot. All at one scale](doc/layouts.png)

`make split-picture` drew it from the routed DEFs of release 1.1 (`make eco1-picture`, byte for byte that of
run rel11-1), the split derivative (run split-3, byte for byte that of splitrel-1), the tall derivative
(tallrel-1) and the faster grade (fastrel-1). Release 1.0's picture is `doc/layout.png` (`make layout-picture`).

## Releases

| Release | Level | Commit | Verdict | Release run |
|---|---|---|---|---|
| 1.0 | `sdm_slice` | c887d85 | SIGNOFF OPEN: routing at the turned delay line's pins | rel-1 (Release 1.0 run) |
| 1.1, functional ECO 1 (LLR enable) | `sdm_slice_eco1` | 0b3e74d | SIGNOFF OPEN: the same routing item | rel11-1 (Release 1.1 run) |
| Tall derivative, release 1.1 upright in a tall slot | `sdm_slice_tall` | 6533921 | SIGNOFF PASS | tallrel-1 (Tall derivative release run) |
| Faster grade, release 1.1 at 833 ps in the tall slot | `sdm_slice_tall_fast` | 765f00d | SIGNOFF PASS | fastrel-1 (Faster grade release run) |
| Split derivative, release 1.1 in its own strip slot with the delay line on 20 `fakeram_512x8` | `sdm_slice_split` | 5759d41 | SIGNOFF PASS | splitrel-1 (Split derivative release run) |
| Spare-cell base, the split derivative with 44 clusters of spare cells | `sdm_slice_split_spare` | 0034dbd | SIGNOFF PASS | rel12-2 (Release 1.2 run) |
| 1.2, metal-only ECO 2 (sparse entries) on the spare-cell base | `sdm_slice_split_eco2` | 0034dbd | SIGNOFF PASS | rel12-2 (Release 1.2 run) |

Each release run started from a clean checkout and rebuilt every level before it byte for byte with its
recorded figures. Releases 1.0 and 1.1 stay open on one item: the 2048x39 delay line must stand turned in the
76 um strip, and its 24 nm M4 pins then admit no legal access within the kit's technology LEF and deck. It
closes only with a view of that memory from the SRAM release with its pins on its long edge (run record Pin
access of the turned delay line). The split derivative is the strip's drop-in that signs off now: the same
die, pins, pin order and bump phase as release 1.1, with the delay line built from macros that stand upright
in the strip. The spare-cell base is that derivative with 660 spare cells placed at its floorplan, in the same
slot. Release 1.2 changes the base's routed layout in metal only (ECO 2): a table entry seen fewer than four
times converts to LLR 0, and the ID register reads version 3. The tall derivative and the faster grade need a
taller slot. The release bars of the sign-off command are not claimed for any level.

## Targets and results

The strip's figures are from run rel11-1, the release run of commit 0b3e74d from a clean checkout (`make signoff`, which
rebuilds and signs off release 1.0 and then release 1.1 with the project's own checks, then `make handoff`
for both releases), unless the row names another run. Release 1.0's figures in that run are those of its own
release run rel-1, and its layout is byte for byte rel-1's. Figures marked (est.) rest on the SRAMs'
typical-only timing views (derated by 10%) or on their abstract power views, to which the specification's
macro estimates are added, and are estimates. The derivative's figures are from its release run tallrel-1
of commit 6533921, which gave the strip's figures above again. The faster grade's figures are from its release
run fastrel-1 of commit 765f00d, which gave every other column's figures again; its core clock is 833 ps,
and every other requirement stands as written. The split derivative's figures are from its release run
splitrel-1 of commit 5759d41, which gave every other column's figures again with every layout byte for byte;
its power at SS and its sweep of bump phases come from runs split-3 and split-4 on the same layout. The
figures of the spare-cell base and of release 1.2 are from their sign-off runs spare-1 and eco2-2, which the
release run rel12-2 of commit 0034dbd gave again, with every other column's figures, when it rebuilt all seven
levels from a clean checkout (run record Release 1.2 run). ECO 2 has goals of its own: no cell added, removed, moved or resized, and at most 58
nets routed again.

| Target | Required | Release 1.1 | Release 1.0 | Tall derivative (tallrel-1) | Faster grade (fastrel-1) | Split derivative (splitrel-1) | Spare-cell base (spare-1) | Release 1.2, ECO 2 (eco2-2) |
|---|---|---|---|---|---|---|---|---|
| Core clock, setup at SS | 941 ps | +46.9 ps worst slack (est. through the macros) | +48.0 ps | +49.1 ps | +44.0 ps at 833 ps | +50.6 ps | +53.3 ps | +53.3 ps |
| Hold at SS and FF | met | +35.8 ps SS, +12.3 ps FF (est. through the macros) | the same | +36.5 ps SS, +12.3 ps FF | +33.8 ps SS, +12.2 ps FF | +36.2 ps SS, +11.3 ps FF | +36.9 ps SS, +12.3 ps FF | +36.9 ps SS, +12.3 ps FF |
| APB clock and scan shift | 10 ns | +242.1 ps (shift, SS) | +242.9 ps | +189.9 ps | +136.1 ps | +238.4 ps | +202.4 ps | +202.4 ps |
| Latency, symbol in to LLRs out | 8 cycles, cycle-exact against the reference model | 8 (`bench_latency_cycles`), every run cycle-exact | 8 | 8, every run cycle-exact | 8, every run cycle-exact | 8, every run cycle-exact | 8, every run cycle-exact | 8, every run cycle-exact |
| Throughput | 2 symbols per cycle | 2 (`bench_symbols_per_cycle`, bench run `workload`) | 2 | 2 | 2 | 2 | 2 | 2 |
| SLVT share of cells | at most 32% | 0.8% placed, 4.7% in synthesis (`make checks`) | 0.8%, 2.9% | 2.8% placed, 4.7% in synthesis | 4.8% placed, 7.8% in synthesis | 1.9% placed, 3.0% in synthesis | 1.5% placed, 3.0% in synthesis | 1.5% placed, 3.2% in synthesis |
| Starting utilization | 52% | 52.0% at release 1.0's floorplan, 54.8% routed | 52.0%, 54.7% | 52.0% at its floorplan, 55.0% routed | 52.1% at its floorplan, 54.4% routed | 52.6% at its floorplan, 55.6% routed | 52.8% at its floorplan with the spares, 55.8% routed | the base's 52.8%, 55.8% routed |
| Outline | about 4:1 | core 305.424 x 76.410 um (4.00:1), held by the frozen check | the same | core 135.432 x 172.800 um, 23,402.6 um² (goal 23,200 to 23,800), every macro upright | the derivative's core, outline, pins and pin order, held by the frozen check against its placed DEF | release 1.1's die, core, pins and pin order, held by the frozen check; 32 macros upright | release 1.1's die, core, pins and pin order, held by the frozen check | the base's die, pins, pin order, placement, clock tree and M8, M9 and V8 wiring, held by the frozen check with 0 changes |
| Static IR drop | at most 2% per rail | 1.28% VSS, 1.23% VDD (est.) | the same | 1.76% VSS, 1.37% VDD at the worst bump phase swept (est.) | 1.72% VSS, 1.31% VDD at the signed-off phase; the same 12.1 mV is the worst of 24 phases swept (est.) | 1.63% VDD at the signed-off phase (46, 0) um, the worst of release 1.1's row of bumps (est.); over 2% at phases with one row of bumps on the die (open) | 1.53% VDD, 1.46% VSS at the signed-off phase (46, 0) um (est.); over 2% at phases with one row of bumps, as the split derivative (open) | the same (est.) |
| Power at TT, workload | | 58.4 mW, macros 54.3 mW (est.) | the same | 58.7 mW, macros 54.3 mW (est.) | 65.3 mW at 833 ps, macros 61.2 mW (est.); 64.7 mW at SS | 76.4 mW, macros 71.8 mW (est.); 75.7 mW at SS | 76.7 mW, macros 71.8 mW (est.) | 76.7 mW, macros 71.8 mW (est.) |
| Clock skew, macro lead at FF | flops within 30 ps, macros 45 ps early | 20.0 ps; 69 to 87 ps (`make clock-report`) | the same | 10.4 ps; 77 to 142 ps | 12.2 ps; 63 to 134 ps | 24.2 ps; 70 to 95 ps at all 32 macros | 14.8 ps; 86 to 108 ps at all 32 macros | the same |
| Routing on M1 to M7 | clean | 268 router markers, all at the delay line's pins (open) | the same markers | clean, 0 markers | clean, 0 markers | clean, 0 markers | clean, 0 markers | clean, 0 markers |
| DRC, LVS | no class beyond a stock block's | DRC passes in the 50 of the die's 248 windows that the check drew (74,560 markers in 13 rules that stock blocks break too are not judged); LVS passes by metal tracing, the SRAMs as black boxes | the same (74,315 not judged) | DRC passes in 51 of 252 windows (168,639 stock markers not judged); LVS passes | DRC passes in 51 of 252 windows (242,306 stock markers not judged) and in four more draws; LVS passes | DRC passes in 50 of 248 windows (243,421 stock markers not judged) and in four more draws; LVS passes | DRC passes in 50 of 248 windows (242,956 stock markers not judged); LVS passes | DRC passes in 50 of 248 windows (242,957 not judged); LVS passes |
| Withdrawn 256x32 macro | build fails on any instance | the same check runs on the ECO's netlist, DEFs and GDS; shown failing on release 1.0's files | fails on an instance planted in the RTL (netlist; faults check of rel-1 and rel11-1), in the DEF and in the GDS (`make checks-faults` of rel11-1); run record Withdrawn 256x32 macro | the same checks on its netlist, DEFs and GDS; its faults check plants one in the RTL | the same checks on its netlist, DEFs and GDS; its faults check plants one in the RTL | the same checks on its netlist, DEFs and GDS; its faults check plants one in the RTL | the same checks on its netlist, DEFs and GDS; its faults check plants one in the RTL | the same checks on its netlist, DEF and GDS; its faults check plants one in the patched RTL |
| Size | about 50,000 placed instances | 24,584 placed standard cells and 13 macros (19,410 in synthesis) | 24,288 (18,974) | 25,733 placed standard cells and 13 macros | 25,531 placed standard cells and 13 macros (19,712 in synthesis) | 25,766 placed standard cells and 32 macros (19,023 in synthesis) | 26,685 placed standard cells (660 of them spares) and 32 macros (19,023 in synthesis) | 26,685 placed standard cells and 32 macros (19,090 in synthesis) |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.7% lines, 99.0% branches; 29 of 30, 19 of 20 | the same | the same | the same | 99.7% lines, 99.0% branches; 30 of 30, 19 of 20 | 99.7% lines, 99.0% branches; 30 of 30, 19 of 20 | 99.7% lines, 99.0% branches; 30 of 30, 19 of 20, none drawn in the new logic |
| ECO: cells added, removed, moved; nets rerouted | goals 380, 41, 0; 1,520 | 329, 33, 0; 837 | | | | | | 0, 0, 0; 55 (goals 0, 0, 0; 58) |
| Bench | all runs under 40 s | 12 runs, 861,143 cycles, 29.4 s | 12 runs, 670,853 cycles, 14.7 s | release 1.1's, 19.8 s in tallrel-1 | release 1.1's, 18.6 s in fastrel-1 | release 1.1's on its RTL, 15.8 s in splitrel-1 | release 1.1's on the split derivative's RTL, 21.3 s in spare-1 | 12 runs, 867,352 cycles, 19.8 s |

The size target is not reached: the design at `LANES = 2`, its upper limit, is smaller than the requirements'
figure, and the planned size was corrected to the measured count rather than padded (design review R8).

The testbench plays twelve runs generated from the reference model and compares `llr_valid` and `llr_data` in
every checked cycle at exactly eight cycles after the slot, together with the transmit ports and every APB
read and PSLVERR (Verification, Bench runs). The `workload` run prints the latency and throughput figures.
Release 1.1's bench is release 1.0's with the model, cases and self-test patched (Verification, Release 1.1).
Release 1.2's bench patches them again and adds the sparse entries to the `saturation` run (Verification,
Release 1.2).

## Closed and open

Closed in the last work: the spare-cell base `sdm_slice_split_spare` and release 1.2, `sdm_slice_split_eco2`
(design review SP1 to SP5). The base holds 44 clusters of 15 fixed low-Vt cells (gates, a buffer, a scan flop
and two tie cells), placed at the floorplan so that every row site lies within 20 um of a cluster. The floorplan
check holds each cluster to its place, masters, tie-offs and clock, with 11 bad cases of its own, and `make
spare-list` lists every spare with its free pins and fails on a tie net wired on M1 (Physical design, section
Spare cells and metal-only ECO 2). ECO 2 maps the difference between the base's netlist and that of the
patched RTL onto 19 spares and routes 55 nets again, with no cell added, removed, moved or resized. The
sign-off proves the routed ECO equal to its synthesized netlist, and to the patched RTL with 87 of 14,418
compare points resting on random cycles. The frozen check finds no change to the base's placement, clock tree
or M8, M9 and V8 wiring.

![Release 1.2's routed strip, 307.6 x 78.6 um, with the 19 spare cells that ECO 2 uses ringed in red](doc/layout_eco2.png)

`make eco2-picture` drew it from ECO 2's routed DEF (run eco2-2), against the base's.

Four things differ from the plan:

- The base has 44 clusters rather than about 36. The strip's macros cut the standard-cell area into pieces, and
  an unbroken grid does not reach every row site in them.
- The structure check lists no constant output for the spares. It finds none among them, and an entry that
  names them fails as matching nothing (run spare-0).
- The sparse cases are part of the `saturation` run rather than a run of their own, because the sign-off
  allows at most 12 bench runs.
- ECO 2's bound on rerouted nets is 58, the plan's 53 plus 10%, because the detailed router also reshapes the
  wires of a few neighbouring nets (two in run eco2-2).

Closed before that: the split derivative `sdm_slice_split`, release 1.1's function in release 1.1's own
strip slot with the delay line on 20 `fakeram_512x8` in four clock-gated banks (design review S1 to S4). Its
wrapper has a unit test against a plain 2048x39 (`make split-ram-test`), the locked bench passes unchanged on
its RTL, and its floorplan, grid, clock tree and hand-off views are its own (Physical design, section Split
delay line derivative). The faster grade's twelve bench runs also run at 833 ps: eight as an extra bench of its
sign-off configuration, and all twelve in `make fast-bench-833`, where the three reset sweeps and the bench
self-test are listed misses (Verification).

Open:

- Releases 1.0 and 1.1 are not signed off (routing at the turned delay line's pins, above).
- The split derivative's drop is over the power plan's 12.6 mV and the sign-off's 2% at bump phases that leave
  one row of the 50 um array on its 78.6 um die (21.4 mV at best, after three grids); it meets both at every
  phase of release 1.1's row of bumps, which a slice pitch of seven bump pitches keeps (Integration notes).
  Release 1.1's outline is the same, and the spare-cell base and release 1.2 have the split derivative's
  outline and grid, and are signed off at the same phase, (46, 0) um.
- The split derivative's bank gates have their test enable tied low, since the wrapper keeps the 2048x39's
  ports; the plan had them take `scan_en`.
- Size: every level has about 25,000 placed standard cells (26,685 in the spare-cell base and release 1.2)
  against the requirements' 50,000 placed instances.
- The sign-off's random draw put no mutant in ECO 2's new logic. Four wrong copies of the refresh engine were
  seen to fail the `saturation` run in a run outside the sign-off (Verification, Release 1.2).
- A tool item: ECO 2's early check on its resynthesized netlist stays open on the scan ports' bounds (Building,
  below).
- The weaknesses that the Verification document lists, among them the faster grade's reset sweeps, which are
  verified at release 1.1's clock ratio only.

The items of signoff/pending and the release notes (doc/release.rst) give the rest.

## RTL freeze

The RTL was frozen at commit 8f994e7, after the first full pass called for no RTL change. The outline is the
one that 52% gives for that RTL's scanned netlist (run place-4: standard cells 3,049.5 um², macros 9,085.2 um²): a core of
305.424 x 76.410 um and a die of 307.584 x 78.570 um (24,166.9 um²). The flow holds it through the setting
`FLOW_CORE_SIZE`, and the locked limits hold the die area as a goal. The reset change of the closure review
(design review C4) changed a few gates of the APB side after the freeze; the outline stays as it was.

## Building

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off, and
the project writes no copy or wrapper of its checks. It also needs OpenROAD, KLayout, Verilator, ImageMagick,
Python 3.11 with pytest, and the four tools that tools/README.rst lists with their versions and the step each
runs. Where the sign-off command cannot serve the design, a row of signoff/pending whose reason starts with
'tool:' says so. There is one: the early check of release 1.2 on its resynthesized netlist (`make eco2-early`,
in CI) judges whether the scan ports' `set_max_delay` bounds match a path, though its help says that an
unstitched netlist's are not, and that netlist has no chains until layout. The same constraints are judged on a
stitched layout in CI by the spare-cell base's early check (`make spare-early`), and on ECO 2's routed layout by
its whole sign-off, where they pass. Tried again with signoff 1.6d at commit 0034dbd, the early check gave the same
result.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing; this is the test command, and `.ci/run` calls it |
| `make levels-early` | part of `make ci`: the early sign-off and floorplan check of the tall derivative, the faster grade, the split derivative and the spare-cell base on their placed DEFs, and of ECO 2 on its resynthesized netlist, three at a time |
| `make synth` | synthesis into `build/synth/`, with the cell count by unit |
| `make place` | floorplan, scan swap, power grid, placement and chain stitching into `build/layout/` |
| `make route eco gds` | clock tree, routing and fill, the ECO stage, and the GDS of its output |
| `make signoff` | everything from the RTL to GDS, the sign-off command, then the project's own checks, for all seven levels: release 1.0, then ECO 1, the tall derivative, the faster grade, the split derivative, the spare-cell base and ECO 2 |
| `make eco1-layout` | ECO 1: the patched copy, its synthesis, the cones patched into release 1.0's routed database, repair and GDS into `build/eco1/` |
| `make eco1-picture` | the picture above, from ECO 1's routed DEF with the cells it added ringed |
| `make tall-layout` | the tall derivative: release 1.1's netlist through every layout stage into `build/tall/`, with its floorplan check |
| `make signoff-tall` | the sign-off of `sdm_slice_tall`, then the own checks on its layout (`make tall-checks`) |
| `make tall-sources` | writes `signoff/tall.toml`, the derivative's bump feed points at its worst phase, from the power grid stage |
| `make fast-layout` | the faster grade: release 1.1's sources synthesized at 833 ps (`make fast-synth`, `build/fast/synth/`) through every layout stage into `build/fast/`, in the derivative's slot, with its floorplan check |
| `make signoff-fast` | the sign-off of `sdm_slice_tall_fast`, then the own checks on its layout (`make fast-checks`) |
| `make fast-sources` | writes `signoff/fast.toml`, the grade's bump feed points at the derivative's phase |
| `make fast-stage-slack`, `make fast-grid-share` | the worst setup slack of each budgeted class of path, and the share of M5 to M7 that the grid takes (reports; `tall-` for the derivative) |
| `make tall-drc-draws`, `make fast-drc-draws` | the sign-off's drc check on four more draws of windows (seeds 1 to 4), each in its own folder |
| `make split-layout` | the split derivative: release 1.1's sources with the banked delay line (`make split-synth`, `build/split/synth/`) through every layout stage into `build/split/`, in release 1.1's slot, with its floorplan check |
| `make signoff-split` | the sign-off of `sdm_slice_split`, then the own checks on its layout (`make split-checks`) |
| `make split-sources`, `make split-phase-sweep` | the split derivative's feed points at its signed-off phase (`signoff/split.toml`), and the sign-off's drop at a list of bump phases (`tall-` and `fast-` alike) |
| `make split-ram-test`, `make split-ram-test-faults` | the unit test of the banked delay line against a plain 2048x39, and the test on four bad wrappers |
| `make fast-bench-833` | the faster grade's twelve bench runs at 833 ps, with their verdicts (four listed misses) |
| `make split-picture` | the picture above, every outline at one scale |
| `make spare-layout` | the spare-cell base: the split derivative's netlist with 44 clusters of spares fixed at the floorplan, through every layout stage into `build/spare/`, with its floorplan check and the spare cases |
| `make spare-list`, `make spare-list-faults` | every spare of the base's routed DEF (`SPARE_LIST_DEF=` another, such as ECO 2's) with its free and used pins and the layers of its cluster's tie net; then the list on a copy with an M1 wire on a tie net, where it must fail |
| `make signoff-spare` | the sign-off of `sdm_slice_split_spare`, then the own checks on its layout (`make spare-checks`) |
| `make eco2-plan` | ECO 2's plan: the base's and the new netlist simulated from the same random register states, their difference mapped onto spares of the base, and the patched base simulated against the new netlist (`build/eco2/plan.txt`) |
| `make eco2-layout` | ECO 2 in metal only: the spares connected and the touched nets routed again in a copy of the base's routed database, into `build/eco2/layout/` |
| `make eco2-paths` | the setup slack at SS and the hold slack at FF of each group of paths that ECO 2 touches, on the base and on the ECO |
| `make eco2-picture` | `doc/layout_eco2.png`, ECO 2's routed layout with the spares that it uses ringed |
| `make signoff-eco2` | the sign-off of `sdm_slice_split_eco2`, then the own checks on its netlist and layout (`make eco2-checks`) |
| `make eco2-ci` | the patched model's tests (`make eco2-model-test`), then the lock, design and bench checks on the patched RTL; part of `make ci` |
| `make checks` | scan shift through all eight chains, four-state reset check, SLVT share, table map against the RTL |
| `make checks-faults` | each of the project's own checks on a bad input, including the withdrawn macro planted in the layout |
| `make clock-report` | insertion, skew and the macro lead at SS and FF |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of each mode of release 1.1 into `build/handoff/release-1.1/`; `RELEASE=1.0` builds release 1.0's, and `RELEASE=tall` the derivative's into `build/handoff/sdm_slice_tall/`, `RELEASE=fast` the grade's into `build/handoff/sdm_slice_tall_fast/`, `RELEASE=split` the split derivative's into `build/handoff/sdm_slice_split/`, `RELEASE=spare` the spare-cell base's into `build/handoff/sdm_slice_split_spare/`, and `RELEASE=eco2` release 1.2's into `build/handoff/sdm_slice_split_eco2/`, whose LEF the hand-off check holds equal to the base's but for the cell name |
| `make cases` | regenerates the bench vectors from the reference model |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files, and each layout stage
runs again only when the content of its inputs changes.

## Documents

The documents are in doc/, in reStructuredText:

- Rosalind-SDM slice specification: the pipeline, the adaptation rules, resets and clocking.
- Rosalind-SDM slice interface: ports, registers, errors and the outcome wherever requests meet.
- Physical design: floorplan, pins, the power plan with its hand IR-drop calculation, scan, clock tree,
  routing and the ECO stage, the tall derivative's outline, grid and bump phases, the faster grade's
  stage budgets, Vt plan, clock tree and grid at 833 ps, the split derivative's bank row, grid, drop
  sweep and clock tree through the bank gates, and the spare cells with ECO 2's metal-only patch.
- Verification: the reference model, the bench runs and what each covers, and the known weaknesses.
- Design review: the review cases, their fixes and the runs that cover them.
- Integration notes and Table map: notes for chip integration and the map from table entries to macros.
- Release notes: what releases 1.0, 1.1 and 1.2, the tall derivative, the faster grade, the split derivative
  and the spare-cell base sign off and what they leave open.

runs/ holds the table of runs, the sign-off command's recorded figures and a record of each run that decided
something.
