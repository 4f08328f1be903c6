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

![sgu_top routed with its four slices (run 44)](doc/images/sgu_top_routed.png)

The picture is the routed top of run 44, drawn by `make pictures`
(`scripts/readme_picture.tcl`) from the final DEF with the slice abstract,
with the supply grid, fill and signal wires hidden. It shows the two
row-pointer RAMs in the north-west, the crossing region by the APB pins on
the west edge, the top's cells and clock tree in the north strip, the four
slices along the south edge with the channels between them, and the clock
trunk from the corner down the west edge and along the top of the slice
row. The routed slice is in `doc/images/sgu_slice_routed.png`.

**Status: signed off at both grades, release 1.3.** Release 1.3 is commit
`e2a53b7`: one layout, built with the flow at 833 ps, signed off at 909 ps
(the requirements' grade) and at 833 ps (the 1.2 GHz grade) at both levels.
From a clean checkout of it, `make signoff` gave SIGNOFF PASS for all four
runs, and `signoff run --release` passed for both grades at both levels
(run 47). Of the project's own checks all passed but one, `eco-clean`,
which asks the ECO stage to leave a clean slice as routed; since run 37
the ECO pads and rules the slice's named classes on every build by design,
so `make signoff` ended with exit status 2 on that check alone (open
items, review L49). Release 1.3 is the crosstalk
work on release 1.2's block (runs 20 to 47 in `runs/`): the descriptor
fields on a two-cycle path proved by assertions in the slice (commit
`fcb5367`, the one RTL change since the freeze at `e4b764c`, which changes
no logic), a region for the clock crossings, spacing rules on the long nets
of near-critical paths and of named setup classes, named hold classes
padded in the ECO at both levels, repeaters on slice wires over 40 um, a
clock trunk rule, skew limits above the tree builder's reserve and a mended
scan reorder, with the outlines, pins, macros and grades of release 1.2.
The router's coupled estimate of its layout is better than release 1.2's at
every level and both grades, but still negative (open items). Release 1.2
(commit `98c94a1`) and release 1.1 (commit `b395bf5`) stay buildable from
their commits; releases are named by commit in the release table of
`runs/runs.rst`, and the repository holds no tags. The project's pending
list is empty at release 1.3: neither grade has an open sign-off item.

## Targets

The figures come from run 44 in `runs/`, the build of the flow of commit
`e2a53b7`, which the release run 47 repeated on a clean checkout of that
commit, unless another run is named. Timing figures are the sign-off's,
with extracted parasitics and 5% OCV; flat figures are the project's flat
timing of both levels (`make flat-timing`). Setup is at the slow corner and
hold at the fast one. Placed cells are counted as the sign-off counts them,
without taps and fill, with the count with taps beside it. Where a figure
differs by grade, the 909 ps figure comes first.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 1.1 GHz grade | 909 ps | setup +96.1 ps slice, +101.4 ps top, +79.1 ps flat | run 44 |
| Core clock, slow corner, 1.2 GHz grade | 833 ps | setup +23.5 ps slice, +25.4 ps top, +3.1 ps flat | run 44 |
| Hold, every corner, both grades, both modes | +5 ps | +8.2 ps slice, +6.3 ps top, +8.3 ps flat (FF) | run 44 |
| APB clock, scan shift | 10 ns | shift setup +373 ps flat at 833 ps, +6.27 ns at the slice | run 44 |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes and grades | sdc check passes |
| Port budgets (descriptor, lanes, memory, APB) | 410, 455, 365 ps, 4 ns | met from the mean clock arrival at both grades | run 44, port-timing |
| Insertion delay / skew, flat | 600 ps / 100 ps | 377 ps / 97.5 ps at SS, 235 / 67.4 ps at FF | run 44, flat check |
| Port registers about their mean arrival | 5% of the period (41.7 ps at 833 ps) | spread 8.5 ps slice, 17.6 ps top | run 44 |
| Sustained rate, line-aligned sequential | 7.95 elements a cycle | 8.0 at both grades | bench run workload |
| Slot read to lane output | 6 cycles (5 promised) | 5 | bench run workload |
| Cells (planned about 100,000 placed) | slice 28,000, top 32,000 (ceilings) | slice 13,832, top 16,420 at synthesis; placed 17,280 slice, 22,491 top, 91,611 in all (101,198 with taps) | run 44 |
| Slice area (1.2 GHz grade) | 3,145 um2 of cells | 3,023.7 um2 | run 44 |
| Top area | 25,000 placed cells | 22,491 cells (27,254 with taps), 3,957 um2 | run 44 |
| Hold buffers of the unit | 6,300 | 5,030: 936 in each slice, 1,286 in the top | run 44, hold-budget |
| SLVT share | 32% | slice 15.6%, top 13.4% of placed cells | run 44, floorplan check |
| Slice utilization | 54% | 55.2% placed, 57.3% routed (core 72.1 x 108.0 um) | run 44 |
| Outline / channels | 8,200 and 58,500 um2 / 12 um | 74.3 x 110.2 um (8,185 um2), 333.9 x 175.0 um (58,425 um2, 1.91:1) / 10.8 um | run 44 |
| Pins | as release 1.0 | all 625 slice and 2,216 top pins, and both outlines | pin-check |
| Routing layers | slice M1-M6, top M1-M7, power M8-M9 | as limited; 0 router violations, DRC passes | run 44 |
| Static IR drop | 1.2% slice + 1.8% top, 3% a rail | at 833 ps 0.78% slice, 1.58% top; at 909 ps 0.73%, 1.49% | run 44 |
| Power, workload | reported | slice 49.31 / 52.60 mW, top 222.67 / 237.41 mW | run 44 |
| Macros, no withdrawn shape | 22 | 4 x 5 fakeregfile_128x64 + 2 fakeram_256x64 | macro table check |
| Coverage / mutants | 90% / 26 of 30, 14 of 20 | lines 98.5-99.5%, branches 97.9-99.3% / 28 of 30, 18 of 20 at both levels | run 44 |
| Equivalence, LVS | proved / clean | proved, traced clean at both levels | run 44 |
| Coupled estimate (router, not a sign-off) | 0 ps setup and hold | setup slice -19.2 / -100.7 ps, top -67.8 / -149.4, flat -72.5 / -162.0; hold -14.1, -13.9, -14.6 ps | run 44, crosstalk |

## Open items

These stay open, each with its reason in the design review or the run record.

- The router's coupling-aware estimate (noise cures off, as required) reads
  negative slack at both levels, against the crosstalk work's bar of 0.
  Release 1.3 at 909 / 833 ps, setup: slice -19.2 / -100.7 ps, top
  -67.8 / -149.4 ps, flat -72.5 / -162.0 ps; hold -14.1, -13.9 and
  -14.6 ps (run 44). Release 1.2 read slice -27.7 / -109.7, top
  -121.5 / -208.1, flat -118.1 / -209.8 ps and hold -19.9, -26.4 and
  -20.5 ps (run 20). The slice's worst classes at 833 ps (the tracker and
  the expansion into the value buffer and the drain) lie 80 to 100 ps under
  zero on paths with about 20 ps of plain slack; the top's worst is the
  lane 7 valid flag into its port and into the descriptor intake. The top's
  reading moves by up to 90 ps with every change of the slice (review L46
  to L48; runs 21 to 46). This is the router's estimate, not the sign-off,
  which has no noise check.
- Flat skew at SS is 97.5 ps: within the requirements' 100 ps, but over the
  crosstalk work's aim of 95 ps (the coupled reading, 97.5 ps, is within
  its 100 ps). Flat setup at 833 ps is +3.1 ps, a thin margin.
- The own check `eco-clean` fails: it still asks that the ECO stage leave
  the clean slice's routed DEF unchanged, while the ECO has padded and ruled
  the slice's named hold and setup classes on every build since run 37 (136
  hold buffers added, 24 cells resized or moved and 160 nets ruled in run 44, no
  standing cell removed). The check was not run on the layouts of runs 37
  to 46 before the release run 47 found it; it stays in and fails until it
  is restated for the class steps (review L49).
- The top's wires as aggressors of the slice's nets are not read: each
  level's parasitics see the other as a block. No top wire runs on M7 over
  a slice, and 8.6 to 8.7 um of M5 at each slice's pins (run 44).
- The drop was read on the final layouts only, not at placement; it stays
  inside its shares at 833 ps (0.78% and 1.58%).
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
four-state simulation, and runs the early sign-off of both levels at both
grades. `make signoff` builds both levels to GDS from a clean checkout, ECO
stage included, with the flow at 833 ps (`FLOW_PERIOD`), builds the hand-off
views, runs the sign-off of each level at each grade (`signoff run
signoff/LEVEL.toml -D grade=909` or `833`, runs named `LEVEL-GRADE`) and the
project's own checks, the timing ones at both grades (`GRADE=909` or `833`),
and reports every failure. `make views` builds the
hand-off views of both levels in `build/handoff` with `manifest.txt`, and
`make commit-views` copies the small ones into `views/`. Other targets:
`make synth-slice synth-top place-slice place-top route-slice route-top
eco-slice eco-top final-slice final-top equiv-slice equiv-top flat-timing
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
| `doc/` | specification, interface specification, rebank note, integration notes, design review |
| `rtl/`, `models/` | RTL of both levels, wrappers, and the project's own macro models |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi models |
| `constraints/` | SDC of both levels by mode, with the core period of the grade as a parameter |
| `flow/`, `tools/` | layout stage scripts and settings, ECO stage and views; the tool layer and synthesis script |
| `signoff/` | sign-off configurations, one file a level for both grades, their grade files and the locked limits |
| `designs/` | the slice's design file and the 1.2 GHz grade's generated design files |
| `scripts/`, `tests/` | CI and the project's own checks; their damaged inputs |
| `views/` | LEF, Liberty and the SDC of each mode and grade of both levels, generated by `make commit-views` |
| `runs/` | run table, run records and `signoff.csv` |
