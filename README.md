# Rosalind-SDM slice

Rosalind-SDM is the lookup-table soft demapper and equalizer slice of a 1.6T coherent DSP. Each slice takes two
dual-polarization PS-64QAM symbols per core cycle from carrier recovery, forms a three-symbol window around
each, scales and quantizes it into two table addresses, and returns six 6-bit LLRs per symbol to the FEC
decoder eight cycles later. Its eight LLR tables adapt from the decoder's decided bits through a delay line,
four count stores and a refresh engine. The block is built on ASAP7 with the new SRAM release and closes at
941 ps (1.0625 GHz) at SS.

![Placed slice](doc/layout.png)

**Status: not signed off.** The RTL passes its bench against the reference model and the layout has been taken through global placement; clock tree, routing and the full sign-off run are in progress. Open items stand in signoff/pending and tb/pending.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS | 941 ps | +40.6 ps worst setup slack at placement, ideal clocks | place-4 (runs/placement.rst) |
| Latency, symbol in to LLRs out | 8 cycles | 8 | bench run workload |
| Throughput | 2 symbols per cycle | measured by the bench run workload | bench run workload |
| SLVT share of cells | at most 32% | 17.0% | place-4 |
| Starting utilization | 52% | 52.0%, core 305.4 x 76.4 um | place-4 |
| Size | about 50,000 placed instances | 18,988 cells in synthesis with 13 macros | first synthesis after the adder change |
| Static IR drop | 2% per rail | 0.8% by hand calculation, not yet run | doc/physical.rst |

## Building

The flow needs the installed `signoff` command (the project's sign-off), OpenROAD, KLayout, Verilator, Python
3.11 with pytest, and the four tools that tools/README.rst lists with their versions and the step each runs.

| Command | What it does |
|---|---|
| `make ci` | the checks that run on every landing (the test command) |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, power grid, placement and chain stitching into `build/layout/` |
| `make route` | clock tree, routing and GDS |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |
| `make cases` | regenerates the bench vectors from the reference model |
| `make checks` | scan shift simulation, four-state reset simulation, SLVT share |

`build/` may be a link to a cache folder; every result is rebuilt from committed files.

## Documents

- doc/spec.rst: the specification, with the pipeline, adaptation rules, resets and clocking.
- doc/interface.rst: ports, registers, errors and the outcome wherever requests meet.
- doc/physical.rst: floorplan, pins, power plan with the hand IR-drop calculation, scan and clock plan.
- doc/verification.rst: the reference model, the bench runs and what they cover.
- doc/design_review.rst: the review cases, their fixes and the runs that cover them.
- doc/integration.rst and doc/table_map.rst: notes for chip integration and the map from table entries to macros.
- runs/: the table of runs and a record of each run that decided something.
