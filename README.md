# Rosalind-SDM slice

Rosalind-SDM is the lookup-table soft demapper and equalizer slice of a 1.6T coherent DSP. Each slice takes two
dual-polarization PS-64QAM symbols per core cycle from carrier recovery, forms a three-symbol window around
each, scales and quantizes it into two table addresses, and returns six 6-bit LLRs per symbol to the FEC
decoder eight cycles later. Its eight LLR tables, each on a 128x64 SRAM that holds an even and an odd entry
per row, adapt from the decoder's decided bits through a 2048x39 delay line, four 256x64 count stores and a
refresh engine. The block is built on ASAP7 with the new SRAM release at 941 ps (1.0625 GHz) at SS.

![Routed slice, 307.6 x 78.6 um](doc/layout.png)

**Status: not signed off.** The last whole sign-off run (back-2, in the run record Full sign-off after RTL
freeze) passes every check but routing, which stays open in signoff/pending: the delay line must stand turned
in the 76 um strip, and its 24 nm M4 pins then cannot be reached within the kit's rules (three attempts in the
run record Pin access of the turned delay line). The rest of the hand-off goes on from that routed database.

## Targets and results

Figures are from run back-2 (the whole sign-off of the frozen design, whose figures the sign-off command
records in runs/) unless the row names another run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 941 ps | +44.4 ps worst slack | back-2 |
| Hold at SS and FF | met | +27.4 ps SS, +7.1 ps FF | back-2 |
| APB clock and scan shift | 10 ns | +234 ps (shift, SS) | back-2 |
| Latency, symbol in to LLRs out | 8 cycles | 8 | bench run workload, back-2 |
| Throughput | 2 symbols per cycle | 2.0 | bench run workload, back-2 |
| SLVT share of cells | at most 32% | 1.1% | back-2, `make check-vt` |
| Starting utilization | 52% | 52.0% at the floorplan, 54.5% routed | back-2 |
| Outline | about 4:1 | core 305.424 x 76.410 um (4.00:1) | back-2 |
| Static IR drop | at most 2% per rail | 1.28% (VSS), 1.23% (VDD) | back-2 |
| Clock skew, macro lead at FF | flops within 30 ps, macros 45 ps early | 12.1 ps, 70 to 86 ps | back-2, `make clock-report` |
| Routing on M1 to M7, DRC, LVS | clean | 268 router markers at the delay line pins; DRC and LVS pass | back-2 |
| Withdrawn 256x32 macro | build fails on any instance | fails, shown by a planted instance | back-2 faults check |
| Size | about 50,000 placed instances | 23,828 placed standard cells, 13 macros (18,975 in synthesis) | back-2 |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.7% lines, 99.0% branches; 29 of 30, 19 of 20 | back-2 |

The size target is not reached: the design at `LANES = 2`, its upper limit, is smaller than the requirements'
figure, and the planned size was corrected to the measured count rather than padded (design review R8).

## RTL freeze

The RTL was frozen at commit 8f994e7, after the first full pass called for no RTL change. The outline is the
one that 52% gives for that RTL's scanned netlist (standard cells 3,049.5 um², macros 9,085.2 um²): a core of
305.424 x 76.410 um and a die of 307.584 x 78.570 um (24,166.9 um²). The flow holds it through the setting
`FLOW_CORE_SIZE`, and the sign-off configuration holds the die area as a goal. A later RTL change needs a
reason from a report, a review or a failing test.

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
| `make route gds` | clock tree, routing, fill and GDS |
| `make signoff` | everything from the RTL to GDS, the sign-off command, then the project's own checks |
| `make checks` | scan shift through all eight chains, four-state reset check, SLVT share |
| `make clock-report` | insertion, skew and the macro lead at SS and FF |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC into `build/handoff/` |
| `make cases` | regenerates the bench vectors from the reference model |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files, and each stage runs
again only when the content of its inputs changes.

## Documents

The documents are in doc/, in reStructuredText:

- Rosalind-SDM slice specification: the pipeline, the adaptation rules, resets and clocking.
- Rosalind-SDM slice interface: ports, registers, errors and the outcome wherever requests meet.
- Physical design: floorplan, pins, the power plan with its hand IR-drop calculation, scan, clock tree and routing.
- Verification: the reference model, the bench runs and what each covers, and the known weaknesses.
- Design review: the review cases, their fixes and the runs that cover them.
- Integration notes and Table map: notes for chip integration and the map from table entries to macros.

runs/ holds the table of runs, the sign-off command's recorded figures and a record of each run that decided
something.
