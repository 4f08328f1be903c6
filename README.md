# Berberis-SGU

Berberis-SGU is the sparse-index gather unit of an HPC vector processor, one per
vector core. It takes a CSR descriptor and a stream of row pointers, fetches the
32-bit column indices of the rows, gathers the FP64 value at each index and
returns the values in element order on eight 64-bit lanes. It is built for ASAP7
at 1.1 GHz (909 ps at SS, 0.63 V, 100 C), the requirements' grade, and signed
off on the same layout at a second grade of 1.2 GHz (833 ps), as four hardened
gather slices (`sgu_slice`) under a top (`sgu_top`), with 22 SRAM macros.
Its two withdrawn SRAM shapes are rebanked onto listed ones (see the rebank
note in `doc/rebank.rst`).

![sgu_top routed with its four slices (run 51)](doc/images/sgu_top_routed.png)

The picture is the routed top of run 51, drawn by `make pictures`
(`scripts/readme_picture.tcl`) from the final DEF with the slice abstract,
with the supply grid, fill and signal wires hidden. It shows the two
row-pointer RAMs in the north-west, the crossing region by the APB pins on
the west edge, the top's cells and clock tree in the north strip, the four
slices along the south edge with the channels between them, and the clock
trunk from the corner down the west edge and along the top of the slice
row. The routed slice is in `doc/images/sgu_slice_routed.png`, and the
spare groups of both levels in `doc/images/sgu_top_spares.png` and
`doc/images/sgu_slice_spares.png`.

**Status: signed off at both grades, release 1.4.** Release 1.4 is commit
`bcce864`: one layout, built with the flow at 833 ps, signed off at 909 ps
(the requirements' grade) and at 833 ps (the 1.2 GHz grade) at both levels.
From a clean checkout of it, `make signoff` gave SIGNOFF PASS for all four
runs and every own check passed, so it ended with exit status 0, and
`signoff run --release` passed for both grades at both levels on run 51's
build of that commit, whose final DEFs the clean checkout repeated byte for
byte (run 53).
Release 1.4 makes the block ready for changes made with metal and via
layers alone, with release 1.3's function, outlines, pins, macros and
grades (runs 48 to 53 in `runs/`):

- Spare cells: groups of 30 (4 scan flops, NAND2, NOR2, AOI22, OAI22,
  XOR2, inverters, buffers, hold-delay cells and a tie pair), 11 in each
  slice and 21 in the top, sited after global placement by the registers of
  the units that changes are likeliest to touch, three of them on each
  register set of the planned 16-bit `ERROR_ROW` change. The spare flops
  are stitched into the scan chains and clocked from the register tree.
- A metal revision: `ID[7:0]` comes from a tie-high and a tie-low cell a
  bit, side by side, in a wrapper of the APB registers (0x00 in this
  release, so `ID` still reads 0x53470100).
- A class stage between routing and the ECO, which takes every planned
  class step, so that the ECO repairs only what fails; `eco-clean` passes
  again (review L49), and every own check that reads a routed layout runs
  in each layout build (`make layout`).
- A trial of the next release's change, `ERROR_ROW` widened to 16 bits with
  the revision at 0x01, on a copy of the final layout (`make metal-trial`,
  run 52): 46 spare cells, the frozen-layout check, the equivalence proof,
  hold and skew all pass, and flat setup is unchanged.

Release 1.3 (commit `e2a53b7`), release 1.2 (commit `98c94a1`) and release
1.1 (commit `b395bf5`) stay buildable from their commits; releases are
named by commit in the release table of `runs/runs.rst`, and the repository
holds no tags. The project's pending list is empty at release 1.4: neither
grade has an open sign-off item.

## Targets

The figures come from run 51 in `runs/`, the build of release 1.4's commit
`bcce864`, which the release run 53 repeated on a clean checkout of that
commit with byte-identical final DEFs, unless another run is named. Timing
figures are the sign-off's, with extracted parasitics and 5% OCV; flat
figures are the project's flat timing of both levels (`make flat-timing`).
Setup is at the slow corner and hold at the fast one. Placed cells are
counted as the sign-off counts them, spares included, without taps and
fill, with the count with taps beside it. Where a figure differs by grade,
the 909 ps figure comes first.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 1.1 GHz grade | 909 ps | setup +104.6 ps slice, +107.0 ps top, +93.3 ps flat | run 51 |
| Core clock, slow corner, 1.2 GHz grade | 833 ps | setup +37.2 ps slice, +31.0 ps top, +17.3 ps flat | run 51 |
| Hold, every corner, both grades, both modes | +5 ps | +7.5 ps slice, +12.0 ps top, +7.5 ps flat (FF) | run 51 |
| APB clock, scan shift | 10 ns | shift setup +376.8 ps flat at 833 ps, +6.29 ns at the slice | run 51 |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes and grades | sdc check passes |
| Port budgets (descriptor, lanes, memory, APB) | 410, 455, 365 ps, 4 ns | met from the mean clock arrival at both grades | run 51, port-timing |
| Insertion delay / skew, flat | 600 ps / 100 ps | 386 ps / 93.0 ps at SS, 241 / 65.0 ps at FF | run 51, flat check |
| Port registers about their mean arrival | 5% of the period (41.7 ps at 833 ps) | spread 9.1 ps slice, 16.3 ps top | run 51 |
| Sustained rate, line-aligned sequential | 7.95 elements a cycle | 8.0 at both grades | bench run workload |
| Slot read to lane output | 6 cycles (5 promised) | 5 | bench run workload |
| Cells (planned about 100,000 placed) | slice 28,000, top 32,000 (ceilings) | slice 13,832, top 16,352 at synthesis; placed 17,484 slice, 23,202 top, 93,138 in all (102,725 with taps), of them 1,950 spares | run 51 |
| Slice area (1.2 GHz grade) | 3,145 um2 of cells | 3,067.4 um2 (3,023.5 without spares) | run 51 |
| Top area | 25,000 placed cells | 23,202 cells (27,965 with taps), 4,070.4 um2 | run 51 |
| Hold buffers of the unit | 6,300 | 5,088: 881 in each slice, 1,564 in the top | run 51, hold-budget |
| SLVT share | 32% | slice 15.7%, top 14.9% of placed cells | run 51, floorplan check |
| Slice utilization | 54% | 55.8% placed, 57.8% routed (core 72.1 x 108.0 um) | run 51 |
| Outline / channels | 8,200 and 58,500 um2 / 12 um | 74.3 x 110.2 um (8,185 um2), 333.9 x 175.0 um (58,425 um2, 1.91:1) / 10.8 um | run 51 |
| Pins | as release 1.0 | all 625 slice and 2,216 top pins, and both outlines | pin-check |
| Routing layers | slice M1-M6, top M1-M7, power M8-M9 | as limited; 0 router violations, DRC passes | run 51 |
| Static IR drop | 1.2% slice + 1.8% top, 3% a rail | at 833 ps 0.99% slice, 1.59% top; at 909 ps 0.91%, 1.49% | run 51 |
| Power, workload | reported | slice 49.50 / 52.81 mW, top 223.81 / 238.66 mW | run 51 |
| Macros, no withdrawn shape | 22 | 4 x 5 fakeregfile_128x64 + 2 fakeram_256x64 | macro table check |
| Coverage / mutants | 90% / 26 of 30, 14 of 20 | lines 98.5-99.5%, branches 98.0-99.3% / 28 of 30, 18 of 20 at both levels | run 51 |
| Equivalence, LVS | proved / clean | proved, traced clean at both levels | run 51 |
| Spare reach | top 25 um, slice 20 um | worst 22.7 um top, 17.8 um slice; 4 groups by the row number, 3 by the error row copy | run 51, spare-reach |
| Metal trial of the 16-bit `ERROR_ROW` | frozen, proved, hold +5 ps, skew 100 ps | pass, proved, +7.5 ps, 93.0 ps; setup +17.3 ps at 833 ps | run 52 |
| Coupled estimate (router, not a sign-off) | 0 ps setup and hold | setup slice -49.4 / -129.6 ps, top -83.5 / -177.7, flat -64.3 / -158.9; hold -13.3, -9.5, -14.9 ps | run 51, crosstalk |

## Open items

These stay open, each with its reason in the design review or the run record.

- The router's coupling-aware estimate (noise cures off, as required) reads
  negative slack at both levels, against the crosstalk work's bar of 0.
  Release 1.4 at 909 / 833 ps, setup: slice -49.4 / -129.6 ps, top
  -83.5 / -177.7 ps, flat -64.3 / -158.9 ps; hold -13.3, -9.5 and
  -14.9 ps (run 51). Release 1.3 read slice -19.2 / -100.7, top
  -67.8 / -149.4, flat -72.5 / -162.0 ps and hold -14.1, -13.9 and -14.6 ps
  (run 44). The slice reads about 30 ps worse than release 1.3 in one
  class of the drain (`head_slot_q` into `head_expected_q`) and the top
  28 ps worse at 833 ps in the lanes' own paths; both classes were under
  zero in release 1.3, the flat reading is better, and no cure was tried
  (run 51). This is the router's estimate, not the sign-off, which has no
  noise check.
- The metal trial (run 52) is held to its four checks alone. Its patch's
  own worst endpoints keep +21.4 and +27.0 ps at 833 ps in the trial's own
  timing, with margins set on this one layout; the fast libraries of that
  timing lack an XOR2 arc; and the router reported one loop that it does
  not count (review L55). The trial's full sign-off is left to the release
  that makes the change.
- The slice's static drop reads 0.99% at 833 ps, within its 1.2% share but
  0.21 points over release 1.3's, with 0.2 mW more power; the cause was not
  looked for (run 51). The drop was read on the final layouts only, not at
  placement.
- The layout stages time a gate's inputs that carry one signal as switching
  together, which the views and the sign-off do not; it makes only their
  hold repair pessimistic (review L54).
- The top's wires as aggressors of the slice's nets are not read: each
  level's parasitics see the other as a block. No top wire runs on M7 over
  a slice, and 8.6 to 8.7 um of M5 at each slice's pins (run 44, not read
  again).
- The slice's maximum memory-port input delay stays 385 ps, 2 ps under the
  slowest feed-through measured at SS (review L27).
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
the design and bench checks of the 1.2 GHz grade, checks the grade's design
files, synthesizes and places the slice, proves the placed slice equal to its RTL,
holds it to the floorplan and scan targets, shifts the scan chains, runs the
four-state simulation of the RTL and of both synthesized netlists, and
runs the early sign-off of both levels at both grades. `make layout` builds
both levels to GDS with the flow at 833 ps (`FLOW_PERIOD`), class and ECO
stages included, builds the hand-off views, and runs every own check that
reads a routed layout, the timing ones at both grades, writing a pass or
FAIL line for each to `build/layout_checks.txt`. `make signoff` does the
same, runs the sign-off of each level at each grade (`signoff run
signoff/LEVEL.toml -D grade=909` or `833`, runs named `LEVEL-GRADE`) and the
remaining own checks, and ends with the table and `make signoff exit
status N`. `make metal-trial` makes the next release's 16-bit `ERROR_ROW`
change on the spares of a copy of the final top in `build/metal_trial` and
runs its frozen-layout check, equivalence proof and flat timing;
`make spare-reach spare-tables spare-pictures` give the spares' reach,
tables and pictures. `make views` builds the
hand-off views of both levels in `build/handoff` with `manifest.txt`, and
`make commit-views` copies the small ones into `views/`. Other targets:
`make synth-slice synth-top place-slice place-top route-slice route-top
classes-slice classes-top eco-slice eco-top final-slice final-top equiv-slice equiv-top flat-timing
port-timing path-classes crosstalk grade-designs pin-check repair-causes
scan-shift four-state model-accuracy macro-table eco-fault pictures model
clean`. `make repair-causes` tables the
top's added cells by the nets that they serve and draws them on the
floorplan. `make path-classes GRADE=833` groups every endpoint's setup path
by class at the slice, the top with the slice views and flat, and `make
crosstalk GRADE=833` gives the router's coupling-aware estimate of both final
layouts. `make model` runs the Murphi models (outside CI; it needs Debian's
`rumur`).

The project needs the installed `signoff` command, which is its sign-off: only
its SIGNOFF PASS counts as signed off. The tools that synthesize, place and
route, simulate and prove equivalence, with their versions and the steps they
run, are described in `tools/README.rst`. The layout scripts keep to
OpenROAD's commands and read the ASAP7 platform from `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, rebank note, integration notes, design review, and the spare tables of run 51 (generated) |
| `rtl/`, `models/` | RTL of both levels, wrappers, and the project's own macro models |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi models |
| `constraints/` | SDC of both levels by mode, with the core period of the grade as a parameter |
| `flow/`, `tools/` | layout stage scripts and settings, spare cells, class and ECO stages, views and the metal change's ECO; the tool layer and synthesis script |
| `signoff/` | sign-off configurations, one file a level for both grades, their grade files, the metal trial's frozen-layout check and the locked limits |
| `designs/` | the slice's design file and the 1.2 GHz grade's generated design files |
| `scripts/`, `tests/` | CI and the project's own checks; their damaged inputs, and the changed RTL of the metal trial |
| `views/` | LEF, Liberty and the SDC of each mode and grade of both levels, generated by `make commit-views` |
| `runs/` | run table, run records and `signoff.csv` |
