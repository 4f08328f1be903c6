# Berberis-SGU

Berberis-SGU is the sparse-index gather unit of an HPC vector processor, one per
vector core. It takes a CSR descriptor and a stream of row pointers, fetches the
32-bit column indices of the rows, gathers the FP64 value at each index and
returns the values in element order on eight 64-bit lanes. It is built for ASAP7
at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as four hardened gather slices
(`sgu_slice`) under a top (`sgu_top`), with 22 SRAM macros. Its two withdrawn
SRAM shapes are rebanked onto listed ones (see the rebank note in
`doc/rebank.rst`).

![sgu_top routed with its four slices (run 15)](doc/images/sgu_top_routed.png)

The picture is the routed top of run 15, drawn by `make pictures`
(`scripts/readme_picture.tcl`) from the final DEF with the slice abstract,
with the supply grid, fill and signal wires hidden. It shows the two
row-pointer RAMs in the north-west, the top's cells and clock tree in the
north strip, the four slices along the south edge with the channels between
them, and the clock trunk from the corner down the west edge and along the top
of the slice row. The routed slice is in `doc/images/sgu_slice_routed.png`.

**Status: signed off, release 1.1.** Release 1.1 is commit `b395bf5`. From a
clean checkout of it, `make signoff` gave SIGNOFF PASS at both levels and the
project's own checks passed, and `signoff run --release` passed at both
levels (run 16). Release 1.1 recovers the top's area at the causes of its
repair cells and pads each memory-port input for hold in the slice alone,
with the same RTL, clock, outlines and pins as release 1.0 (commit
`351bd42`). Releases are named by commit in the release table of
`runs/runs.rst`; the repository holds no tags. The RTL is frozen at commit
`e4b764c`.

## Targets

The figures come from run 15 in `runs/`, a build of commit `554e57e`, which
the release run 16 repeated, unless another run is named. Timing figures are
the sign-off's, with extracted parasitics and 5% OCV. Setup is at the slow
corner and hold at the fast one. Placed cells are counted as the sign-off
counts them, without taps and fill, with the count with taps beside it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 909 ps | setup +35.6 ps slice, +51.7 ps top, +37.7 ps flat | run 15 |
| Hold, every corner | 0 ps (release 1.1: +5 ps) | +7.6 ps slice, +8.2 ps top, +7.7 ps flat (FF) | run 15 |
| APB clock, scan shift | 10 ns | shift setup +328 ps at the top, +6.26 ns at the slice, hold as above | run 15 |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes | sdc check passes |
| Port budgets (descriptor, lanes, memory, APB) | 410, 455, 365 ps, 4 ns | met from the mean clock arrival; memory ports above +10 ps of hold at all three timings | run 15, port-timing |
| Insertion delay / skew, flat | 600 ps / 100 ps | 379 ps / 91.0 ps at SS, 234 / 62.0 ps at FF | run 15, flat check |
| Sustained rate, line-aligned sequential | 7.95 elements a cycle | 8.0 | bench run workload |
| Slot read to lane output | 6 cycles | 5 | bench run workload |
| Cells (planned about 100,000 placed) | slice 28,000, top 32,000 (ceilings) | slice 13,893, top 16,295 at synthesis; placed 16,647 slice, 22,135 top, 88,723 in all (98,310 with taps) | run 15 |
| Top area (release 1.1) | 25,000 placed cells, under 4,709 um2 | 22,135 cells, 3,952 um2 | run 15 |
| Hold buffers of the unit (release 1.1) | 6,300 | 4,660, the memory ports padded in the slice only | run 15 |
| SLVT share | 32% | slice 17.1%, top 12.3% of final cells | run 15, floorplan check |
| Slice utilization | 54% | 55.3% placed, 56.9% routed (core 72.1 x 108.0 um) | run 15 |
| Outline / channels | 8,200 and 58,500 um2 / 12 um | 74.3 x 110.2 um (8,185 um2), 333.9 x 175.0 um (58,425 um2, 1.91:1) / 10.8 um | run 15 |
| Pins | as release 1.0 | all 625 slice and 2,216 top pins | pin-check |
| Routing layers | slice M1-M6, top M1-M7, power M8-M9 | as limited; 0 router violations, DRC passes | run 15 |
| Static IR drop | 1.2% slice + 1.8% top, 3% a rail | 0.77% slice, 1.48% top, 2.25% in all | run 15 |
| Macros, no withdrawn shape | 22 | 4 x 5 fakeregfile_128x64 + 2 fakeram_256x64 | macro table check |
| Coverage / mutants | 90% / 26 of 30, 14 of 20 | lines 98.5-99.5%, branches 97.9-99.3% / 28 of 30, 18 of 20 at both levels | run 15 |
| Equivalence, LVS | proved / clean | proved, traced clean at both levels | run 15 |

## Open items

These stay open, each with its reason in the design review or the run record.

- Four release 1.0 figures were not all held in one layout, after the trials
  of run 15 (review L26): the slice's drop is 0.77% against 0.73%, the
  top's 1.48% against 1.47%, the flat insertion at SS starts at 288 ps
  against 273 ps, and the slice's placed utilization is 55.3% against 55.2%.
  All stay inside their limits, and the integration notes give the changes.
- The slice's maximum memory-port input delay stays 385 ps, 2 ps under the
  slowest feed-through measured at SS, and flat timing reads those inputs up
  to 19 ps later than the slice's own timing; every memory-port group keeps
  over 128 ps of setup (run 15).
- The router's noise cures are off and no crosstalk analysis was run; the
  sign-off has no noise check (review L18).
- The project's own port-group and flat timing leave registers behind clock
  gates untimed in shift mode; the sign-off times them (review L25).
- The top's Liberty view carries no bound for the two resets, which a Liberty
  arc cannot express; the integration notes ask the chip's timer to keep it
  (run 11).
- The Murphi pipeline model runs at a ring of one group of two words, and a
  run with the RTL's four words a group was stopped unfinished (review L5).
  Three of its testbench cases are held only in part (model notes, section 4).
- Timing figures that rest on the SRAM macros are estimates, because the
  macros have typical timing only.

## Use

The test command, which CI runs, is

    make ci

It runs the lock, design, bench, mutant and coverage checks of both levels,
synthesizes and places the slice, proves the placed slice equal to its RTL,
holds it to the floorplan and scan targets, shifts the scan chains, runs the
four-state simulation, and runs the early sign-off of both levels.
`make signoff` builds both levels to GDS from a clean checkout, ECO stage
included, builds the hand-off views, runs the sign-off of each level and the
project's own checks, and reports every failure. `make views` builds the
hand-off views of both levels in `build/handoff` with `manifest.txt`, and
`make commit-views` copies the small ones into `views/`. Other targets:
`make synth-slice synth-top place-slice place-top route-slice route-top
eco-slice eco-top final-slice final-top equiv-slice equiv-top flat-timing
port-timing pin-check repair-causes scan-shift four-state model-accuracy
macro-table eco-fault pictures model clean`. `make repair-causes` tables the
top's added cells by the nets that they serve and draws them on the
floorplan. `make model` runs the Murphi models (outside CI; it needs Debian's
`rumur`).

The project needs the installed `signoff` command, which is its sign-off: only
its SIGNOFF PASS counts as signed off. The tools that synthesize, place and
route, simulate and prove equivalence, with their versions and the steps they
run, are described in `tools/README.rst`. The layout scripts keep to
OpenROAD's commands and read the ASAP7 platform from `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, rebank note, integration notes, design review |
| `rtl/`, `models/` | RTL of both levels, wrappers, and the project's own macro models |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi models |
| `constraints/` | SDC of both levels by mode |
| `flow/`, `tools/` | layout stage scripts and settings, ECO stage and views; the tool layer and synthesis script |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/`, `tests/` | CI and the project's own checks; their damaged inputs |
| `views/` | LEF, Liberty and SDC of both levels, generated by `make commit-views` |
| `runs/` | run table, run records and `signoff.csv` |
