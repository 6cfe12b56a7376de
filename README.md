# Rosalind-SDM slice

Rosalind-SDM is the lookup-table soft demapper and equalizer slice of a 1.6T coherent DSP. Each slice takes two
dual-polarization PS-64QAM symbols per core cycle from carrier recovery, forms a three-symbol window around
each, scales and quantizes it into two table addresses, and returns six 6-bit LLRs per symbol to the FEC
decoder eight cycles later. Its eight LLR tables, each on a 128x64 SRAM that holds an even and an odd entry
per row, adapt from the decoder's decided bits through a 2048x39 delay line, four 256x64 count stores and a
refresh engine. The block is built on ASAP7 with the new SRAM release at 941 ps (1.0625 GHz) at SS.

![Routed slice, 307.6 x 78.6 um](doc/layout.png)

**Release 1.0 is commit c887d85, not signed off.** Its release run rel-1 (run record Release 1.0 run) gives
SIGNOFF OPEN: every check passes except routing, which stays open in signoff/pending. The delay line must
stand turned in the 76 um strip, and its 24 nm M4 pins then cannot be reached within the kit's technology LEF
and deck. In a FinFET kit a memory's gates and fins run one way, so a real macro stands only in R0, MX, MY or
R180. The kit's abstract declares R90 symmetry, but its pins under a blanket M4 obstruction then admit no
access. Upright in a
trial core (run pins-7, not the design) the same netlist routes with no marker. The item closes only with a
view of the 2048x39 from the SRAM release with its long side horizontal and its pins on that edge (run record
Pin access of the turned delay line). The release bars of the sign-off command are not claimed.

**Release 1.1 (ECO 1, LLR enable) is in progress, not signed off and not yet released.** It adds `CONTROL` bit 2,
which keeps `llr_valid` low until software has loaded the tables. Its patches are in `eco/llr_enable`, and
its layout is release 1.0's routed database with the changed registers' cones patched in. Its sign-off run
eco1-1 (commit c81442b, run record ECO 1) gives SIGNOFF OPEN with the same routing item the only one open:
frozen, equivalence and crossings pass, setup +46.9 ps at SS, hold +35.8 ps at SS and +12.3 ps at FF. No
release run from a clean checkout of release 1.1 has been made, and its hand-off views were not built.

## Targets and results

Figures are from run rel-1, the release run of commit c887d85 from a clean checkout (`make signoff` with the
project's own checks, then `make handoff`), unless the row names another run. Its layout is byte for byte that
of the closure run back-4. Figures marked (est.) rest on the SRAMs' typical-only timing views (derated
by 10%) or on their abstract power views, to which the specification's macro estimates are added, and are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 941 ps | +48.0 ps worst slack (est. through the macros) | rel-1 |
| Hold at SS and FF | met | +35.8 ps SS, +12.3 ps FF (est. through the macros) | rel-1 |
| APB clock and scan shift | 10 ns | +242.9 ps (shift, SS) | rel-1 |
| Latency, symbol in to LLRs out | 8 cycles, cycle-exact against the reference model | 8 (`bench_latency_cycles`), every run cycle-exact | bench run `workload` of rel-1 |
| Throughput | 2 symbols per cycle | 2 (`bench_symbols_per_cycle`) | bench run `workload` of rel-1 |
| SLVT share of cells | at most 32% | 0.8% placed, 2.9% in synthesis | rel-1, `make check-vt` |
| Starting utilization | 52% | 52.0% at the floorplan, 54.7% routed | rel-1 |
| Outline | about 4:1 | core 305.424 x 76.410 um (4.00:1) | rel-1 |
| Static IR drop | at most 2% per rail | 1.28% VSS, 1.23% VDD (est.) | rel-1 |
| Power at TT, workload | | 58.4 mW, macros 54.3 mW (est.) | rel-1 |
| Clock skew, macro lead at FF | flops within 30 ps, macros 45 ps early | 20.0 ps; 69 to 87 ps | rel-1, `make clock-report` |
| Routing on M1 to M7 | clean | 268 router markers, all at the delay line's pins (open) | rel-1 |
| DRC, LVS | no class beyond a stock block's | DRC passes in the 50 of the die's 248 windows that the check drew (74,315 markers in 13 rules that stock blocks break too are not judged); LVS passes by metal tracing, the SRAMs as black boxes | rel-1 |
| Withdrawn 256x32 macro | build fails on any instance | fails on an instance planted in the RTL (netlist), in the DEF and in the GDS | faults check of rel-1; `make checks-faults` of back-4 and of CI; run record Withdrawn 256x32 macro |
| Size | about 50,000 placed instances | 24,288 placed standard cells and 13 macros (18,974 in synthesis) | rel-1 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.7% lines, 99.0% branches; 29 of 30, 19 of 20 | rel-1 |

The size target is not reached: the design at `LANES = 2`, its upper limit, is smaller than the requirements'
figure, and the planned size was corrected to the measured count rather than padded (design review R8).

The testbench plays twelve runs generated from the reference model and compares `llr_valid` and `llr_data` in
every checked cycle at exactly eight cycles after the slot, together with the transmit ports and every APB
read and PSLVERR (Verification, Bench runs). The `workload` run prints the latency and throughput figures.

## Closed and open

Closed in the last work: resets in each cycle of a transfer between the clocks (sweeps in the runs
`reset_apb`, `reset_core` and `reset_both`), the APB port's refusal from the edge at which its reset takes
hold, the clock ratio that the held data needs (stated and asserted), an ECO stage on the routed database, the
table map's check against the RTL, and the neighbor pins in an order that lets slices abut. Open: routing at
the delay line's pins (above), the size against the requirements' figure, and the weaknesses that the
Verification document lists. The items of signoff/pending and the release notes (doc/release.rst) give the
rest.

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
'tool:' says so; there is none at present.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing; this is the test command, and `.ci/run` calls it |
| `make synth` | synthesis into `build/synth/`, with the cell count by unit |
| `make place` | floorplan, scan swap, power grid, placement and chain stitching into `build/layout/` |
| `make route eco gds` | clock tree, routing and fill, the ECO stage, and the GDS of its output |
| `make signoff` | everything from the RTL to GDS, the sign-off command, then the project's own checks, for release 1.0 and then for ECO 1 |
| `make eco1-layout` | ECO 1: the patched copy, its synthesis, the cones patched into release 1.0's routed database, repair and GDS into `build/eco1/` |
| `make checks` | scan shift through all eight chains, four-state reset check, SLVT share, table map against the RTL |
| `make checks-faults` | each of the project's own checks on a bad input, including the withdrawn macro planted in the layout |
| `make clock-report` | insertion, skew and the macro lead at SS and FF |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of each mode of release 1.1 into `build/handoff/release-1.1/`; `RELEASE=1.0` builds release 1.0's |
| `make cases` | regenerates the bench vectors from the reference model |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files, and each layout stage
runs again only when the content of its inputs changes.

## Documents

The documents are in doc/, in reStructuredText:

- Rosalind-SDM slice specification: the pipeline, the adaptation rules, resets and clocking.
- Rosalind-SDM slice interface: ports, registers, errors and the outcome wherever requests meet.
- Physical design: floorplan, pins, the power plan with its hand IR-drop calculation, scan, clock tree,
  routing and the ECO stage.
- Verification: the reference model, the bench runs and what each covers, and the known weaknesses.
- Design review: the review cases, their fixes and the runs that cover them.
- Integration notes and Table map: notes for chip integration and the map from table entries to macros.
- Release notes: what releases 1.0 and 1.1 sign off and what they leave open.

runs/ holds the table of runs, the sign-off command's recorded figures and a record of each run that decided
something.
