# Rosalind-SDM slice

Rosalind-SDM is the lookup-table soft demapper and equalizer slice of a 1.6T coherent DSP. Each slice takes two
dual-polarization PS-64QAM symbols per core cycle from carrier recovery, forms a three-symbol window around
each, scales and quantizes it into two table addresses, and returns six 6-bit LLRs per symbol to the FEC
decoder eight cycles later. Its eight LLR tables, each on a 128x64 SRAM, adapt from the decoder's decided bits
through a 2048x39 delay line, four 256x64 count stores and a refresh engine. The block is built on ASAP7 at
941 ps (1.0625 GHz) at SS, and as a faster grade at 833 ps (1.2 GHz). The strip slot is 307.6 x 78.6 um.

![Release 1.2's routed strip, 307.6 x 78.6 um, with the 19 spare cells that ECO 2 uses ringed in red](doc/layout_eco2.png)

`make eco2-picture` drew it from ECO 2's routed DEF in run eco2-2, and again byte for byte in rel12-2.

## Levels

| Level | What it is | Verdict | Commit | Release run |
|---|---|---|---|---|
| `sdm_slice` | Release 1.0, the frozen design in the strip | SIGNOFF OPEN, routing at the turned delay line's pins | c887d85 | rel-1 |
| `sdm_slice_eco1` | Release 1.1, functional ECO 1 (LLR enable) on release 1.0 | SIGNOFF OPEN, the same item | 0b3e74d | rel11-1 |
| `sdm_slice_tall` | Tall derivative, release 1.1 upright in a tall slot | SIGNOFF PASS | 6533921 | tallrel-1 |
| `sdm_slice_tall_fast` | Faster grade, release 1.1 at 833 ps in the tall slot | SIGNOFF PASS | 765f00d | fastrel-1 |
| `sdm_slice_split` | Split derivative, release 1.1 in the strip with its delay line on 20 `fakeram_512x8` | SIGNOFF PASS | 5759d41 | splitrel-1 |
| `sdm_slice_split_spare` | Spare-cell base, the split derivative with 44 clusters of spare cells | SIGNOFF PASS | 0034dbd | rel12-2 |
| `sdm_slice_split_eco2` | Release 1.2, metal-only ECO 2 (sparse entries) on the spare-cell base | SIGNOFF PASS | 0034dbd | rel12-2 |
| `sdm_slice_split_fast` | Faster grade in the strip, release 1.2's function at 833 ps in release 1.1's slot | SIGNOFF PASS | 10337c6 | rel13-1 |

Release 1.2 is the strip's current signed-off release at 941 ps, and the faster grade in the strip its drop-in
at 833 ps. The release run rel14-1 of commit e30749b rebuilt all eight levels from a clean clone, and each gave
the verdict above. Timed flat across a routed channel, the neighbor links leave the chip a skew allowance of
82.6 ps (release 1.2) and 71.6 ps (the grade), and at the bench's measured window the worst drop is 11.4 and
12.2 mV, under the power plan's 12.6 mV (rel14-1; Integration notes, Strip releases at the chip). The [Release
notes](doc/release.rst) give every level's figures with their runs.

## Targets

Each figure names its run, and the commit where the run names one. Figures marked (est.) rest on the SRAMs'
typical-only timing views, derated by 10% (40% for the faster grade), or on their abstract power views and the
specification's macro estimates.

| Requirement | Target | Release 1.2 | Run, commit | `sdm_slice_split_fast` (rel13-1, 10337c6, unless a run is named) |
|---|---|---|---|---|
| Core clock, setup at SS | 941 ps (833 ps for `sdm_slice_split_fast`) | +53.3 ps | rel12-2, 0034dbd | +43.9 ps at 833 ps, with the macros derated 40% (est.) |
| Hold at SS and FF | met | +36.9 ps SS, +12.3 ps FF (est.) | rel12-2, 0034dbd | +36.6 ps SS, +12.3 ps FF (est.) |
| APB clock and scan shift | 10 ns | +202.4 ps | rel12-2, 0034dbd | +108.7 ps |
| Latency | 8 cycles, cycle-exact against the model | 8, every bench run cycle-exact | rel12-2, 0034dbd | 8, every bench run cycle-exact; the 12 runs also pass at 833 ps (sfb-6) |
| Throughput | 2 symbols per cycle | 2 (bench run `workload`) | rel12-2, 0034dbd | 2 (bench run `workload`) |
| Bench time | all runs under 40 s | 12 runs, 867,352 cycles, 19.8 s | eco2-2 | release 1.2's 12 runs at 941 ps, 25.2 s |
| SLVT share of cells | at most 32% | 1.5% routed, 3.2% in synthesis | rel12-2, 0034dbd | 6.7% routed, 8.1% in synthesis |
| Starting utilization | 52% | 52.8% at the base's floorplan, 55.8% routed | spare-1 | 53.0% at its floorplan (bound 53.5%, frozen slot), 56.6% routed |
| Outline | about 4:1 | core 305.424 x 76.410 um (4.00:1), release 1.1's die and pins; frozen check 0 changes in 10 items | rel12-2, 0034dbd | release 1.2's core, die and pins; frozen check 0 changes in 3 items |
| Static IR drop at bump phase (46, 0) um | at most 2% per rail | 1.53% VDD (10.7 mV), 1.46% VSS (est.) | VDD rel12-2, 0034dbd; VSS eco2-2 | 1.48% VDD (10.3 mV), 1.62% VSS (11.4 mV) (est.); at most 11.7 mV along the row (sfast-1) |
| Power at TT, workload | none set | 76.7 mW, macros 71.8 mW (est.) | rel12-2, 0034dbd | 85.6 mW at 833 ps, macros 80.7 mW (est.); 85.0 mW at SS (sfast-1); own run 85.7 mW (sfp-1) |
| Clock skew; macro lead at FF | flops within 30 ps; macros 45 ps early | 13.2 ps in the sign-off, 14.8 ps in the clock report; 86 to 108 ps | sign-off rel12-2, 0034dbd; clock report spare-1, eco2-2 within 0.1 ps | 18.7 ps in the sign-off, 18.6 ps in the clock report; 84 to 110 ps |
| Routing on M1 to M7 | clean | 0 router markers | rel12-2, 0034dbd | 0 router markers |
| DRC, LVS | no class beyond a stock block's | DRC passes in 50 of 248 windows (242,957 stock markers not judged) and in four more draws; LVS passes | rel12-2, 0034dbd; count eco2-2 | DRC passes in 50 of 248 windows (244,372 stock markers not judged) and in four more draws; LVS passes |
| Withdrawn 256x32 macro | build fails on any instance | checked on netlist, DEF and GDS; the faults check plants one | rel12-2, 0034dbd | checked on netlist, DEF and GDS; the faults check plants one |
| Size | about 50,000 placed instances | 26,685 placed standard cells and 32 macros (19,090 in synthesis), missed | spare-1; synthesis rel12-2, 0034dbd | 28,851 placed standard cells and 32 macros (19,604 in synthesis), missed |
| Coverage; mutants | 90%; 26 of 30 and 14 of 20 | 99.7% lines, 99.0% branches; 30 of 30, 19 of 20 | rel12-2, 0034dbd | 99.7% lines, 99.0% branches; 30 of 30, 19 of 20 |
| ECO 2: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; at most 58 | 0, 0, 0, 0; 55 | rel12-2, 0034dbd | not an ECO |

## Open

- Releases 1.0 and 1.1 are not signed off. The turned delay line's M4 pins admit no legal access in the strip
  (Release notes, Open items).
- Where a bump phase leaves one row of the 50 um array on the die, the split derivative's drop is over 12.6 mV
  and 2% (21.4 mV at best after three grids). It meets both along release 1.1's row of bumps, and the
  spare-cell base and release 1.2 share its grid (Integration notes, Split delay line derivative).
- The split derivative's bank gates have their test enable tied low, not on `scan_en` as planned (Release
  notes, Split delay line derivative).
- Size: about 25,000 placed standard cells in every level, against 50,000 placed instances, with `LANES` at
  its limit of 2 (Design review, R8).
- The sign-off's random draw put no mutant in ECO 2's new logic. Four wrong copies of the refresh engine
  failed the `saturation` run outside the sign-off (Verification, Release 1.2).
- ECO 2's early check stays open on the scan ports' bounds, a tool item (below).
- The faster grade in the strip fills its frozen slot to 53.01% at the floorplan, beyond the 1% around 52% of
  the other levels.
- By their Liberty views, the APB inputs' hold reads up to 12.6 ps high against the layout, so the chip adds a
  margin on them (Integration notes, Strip releases at the chip).
- At 833 ps the earlier runs' resets, start-up included, are under the specification's 40 ns. Runs with every
  reset at the minimum pass apart from them (Verification, Faster grade in the strip), and the tall grade's
  sign-off runs its reset sweeps at release 1.1's clock ratio only.
- The other weaknesses listed in Verification, Known weaknesses.

The Release notes and the rows of `signoff/pending` give the rest, and where the spare-cell base and release
1.2 depart from their plan.

## Building and sign-off

The project's sign-off is the installed `signoff` command, and only SIGNOFF PASS is signed off. The project
writes no copy or wrapper of its checks. Where the command cannot serve the design, a row of `signoff/pending`
whose reason starts with `tool:` says so and names what stands in for it. There is one. ECO 2's early check
judges the scan ports' `set_max_delay` bounds on its resynthesized netlist, which has no chains until layout.
The same bounds pass on stitched layouts, in the spare-cell base's early check in CI and in ECO 2's whole
sign-off.

The project needs the `signoff` command, OpenROAD, KLayout, Verilator, ImageMagick, Python 3.11 with pytest,
and the four tools whose versions and steps are listed in [Tools](tools/README.rst).

```sh
make ci                     # the test command, which .ci/run calls
make signoff                # every level from the RTL to GDS, the sign-off command, then the own checks
make handoff RELEASE=eco2   # release 1.2's hand-off views into build/handoff/sdm_slice_split_eco2/
make handoff RELEASE=sfast  # the faster grade in the strip's, into build/handoff/sdm_slice_split_fast/
make integration-check      # both strip releases as the chip uses them, the last step of make signoff
```

Every result is rebuilt from committed files, and `build/` may be a link to a cache folder. The full list of
targets is in [Make targets](doc/commands.rst).

## Documents

The documents are in reStructuredText:

- [Rosalind-SDM slice specification](doc/spec.rst) and [Rosalind-SDM slice interface](doc/interface.rst)
- [Physical design](doc/physical.rst) and [Integration notes](doc/integration.rst)
- [Verification](doc/verification.rst), [Design review](doc/design_review.rst) and [Table map](doc/table_map.rst)
- [Release notes](doc/release.rst), every level's verdict, changes and figures
- [Make targets](doc/commands.rst)

`runs/` holds the table of runs, the recorded sign-off figures and a record of each run that decided something.
