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

![sgu_top routed with its four slices (run 18)](doc/images/sgu_top_routed.png)

The picture is the routed top of run 18, drawn by `make pictures`
(`scripts/readme_picture.tcl`) from the final DEF with the slice abstract,
with the supply grid, fill and signal wires hidden. It shows the two
row-pointer RAMs in the north-west, the top's cells and clock tree in the
north strip, the four slices along the south edge with the channels between
them, and the clock trunk from the corner down the west edge and along the top
of the slice row. The routed slice is in `doc/images/sgu_slice_routed.png`.

**Status: signed off at both grades, release 1.2.** Release 1.2 is commit
`98c94a1`: one layout, built with the flow at 833 ps, signed off at 909 ps
(the requirements' grade) and at 833 ps (the 1.2 GHz grade) at both levels.
From a clean checkout of it, `make signoff` gave SIGNOFF PASS for all four
runs and the project's own checks passed, and `signoff run --release`
passed for both grades at both levels (run 19). The 1.2 GHz grade changes
no RTL, clock tree plan, outline, pin or macro: the flow aims at 833 ps, and
the slice's partition budgets are derived again at that period. Release 1.1
(commit `b395bf5`) stays buildable from its commit; releases are named by
commit in the release table of `runs/runs.rst`, and the repository holds no
tags. The RTL is frozen at commit `e4b764c`, which release 1.2 keeps. The
project's pending list was empty at release 1.2: neither grade had an open
sign-off item.

The flow at the head of the repository goes on from release 1.2 with the
crosstalk work (runs 20 to 38 in `runs/`): the descriptor fields on a
two-cycle path proved by assertions in the slice, a region for the clock
crossings, spacing rules on the long nets of near-critical paths, named
hold classes padded in the ECO at both levels, repeaters on slice wires
over 40 um, a clock trunk rule, skew limits above the tree builder's
reserve and a mended scan reorder, with release 1.0's outlines held. Its
layout (run 38) is **not a release**. Its coupled estimate is better than
release 1.2's at the top and flat at both grades and in hold at every
level, but the slice's coupled setup misses release 1.2's by 1.2 ps at
909 ps and 1.3 ps at 833 ps (review L46), so the release rule is not met
and release 1.2 stays current. Signed off without `--record` at both grades, both levels pass
every check but `record`, whose figures are release 1.2's, and the top's
`levels`, which follows the slice's open verdict (the two rows of
`signoff/pending`; run 38 in `runs/`). The figures below are release
1.2's.

## Targets

The figures come from run 18 in `runs/`, the build of the flow of commit
`98c94a1`, which the release run 19 repeated byte for byte on a clean
checkout of that commit, unless another run is named. Timing
figures are the sign-off's, with extracted parasitics and 5% OCV. Setup is at
the slow corner and hold at the fast one. Placed cells are counted as the
sign-off counts them, without taps and fill, with the count with taps beside
it. Where a figure differs by grade, the 909 ps figure comes first.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 1.1 GHz grade | 909 ps | setup +55.4 ps slice, +124.3 ps top, +105.0 ps flat | run 18 |
| Core clock, slow corner, 1.2 GHz grade | 833 ps | setup +19.4 ps slice, +48.3 ps top, +29.0 ps flat | run 18 |
| Hold, every corner, both grades, both modes | +5 ps | +5.8 ps slice, +7.8 ps top, +6.0 ps flat (FF) | run 18 |
| APB clock, scan shift | 10 ns | shift setup +144 ps at the top (833 ps crossings), +6.27 ns at the slice | run 18 |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes and grades | sdc check passes |
| Port budgets (descriptor, lanes, memory, APB) | 410, 455, 365 ps, 4 ns | met from the mean clock arrival at both grades; memory ports at 833 ps: setup over +32 ps, hold over +15 ps at all three timings | run 18, port-timing |
| Insertion delay / skew, flat | 600 ps / 100 ps | 378 ps / 99.9 ps at SS, 231 / 65.0 ps at FF | run 18, flat check |
| Port registers about their mean arrival | 5% of the period (41.7 ps at 833 ps) | 13.1 ps slice, 12.4 ps top | run 18 |
| Sustained rate, line-aligned sequential | 7.95 elements a cycle | 8.0 at both grades | bench run workload |
| Slot read to lane output | 6 cycles (5 promised) | 5 | bench run workload |
| Cells (planned about 100,000 placed) | slice 28,000, top 32,000 (ceilings) | slice 13,970, top 16,420 at synthesis; placed 16,918 slice, 23,400 top, 91,072 in all (100,659 with taps) | run 18 |
| Slice area (1.2 GHz grade) | 3,145 um2 of cells | 2,997.8 um2 | run 18 |
| Top area | 25,000 placed cells | 23,400 cells (28,163 with taps), 4,010 um2 | run 18 |
| Hold buffers of the unit | 6,300 | 5,953: 967 in each slice, 2,085 in the top | run 18 |
| SLVT share | 32% | slice 13.8%, top 13.5% of placed cells | run 18, floorplan check |
| Slice utilization | 54% | 55.5% placed, 57.0% routed (core 72.1 x 108.0 um) | run 18 |
| Outline / channels | 8,200 and 58,500 um2 / 12 um | 74.3 x 110.2 um (8,185 um2), 333.9 x 175.0 um (58,425 um2, 1.91:1) / 10.8 um | run 18 |
| Pins | as release 1.0 | all 625 slice and 2,216 top pins | pin-check |
| Routing layers | slice M1-M6, top M1-M7, power M8-M9 | as limited; 0 router violations, DRC passes | run 18 |
| Static IR drop | 1.2% slice + 1.8% top, 3% a rail | at 833 ps 0.78% slice, 1.58% top; at 909 ps 0.73%, 1.48% | run 18 |
| Power, workload | reported | slice 49.24 / 52.53 mW, top 236.90 mW at 833 ps, 222.18 mW at 909 ps (tables in run 18) | run 18 |
| Macros, no withdrawn shape | 22 | 4 x 5 fakeregfile_128x64 + 2 fakeram_256x64 | macro table check |
| Coverage / mutants | 90% / 26 of 30, 14 of 20 | lines 98.5-99.5%, branches 97.9-99.3% / 28 of 30, 18 of 20 at both levels | run 18 |
| Equivalence, LVS | proved / clean | proved, traced clean at both levels | run 18 |

## Open items

These stay open, each with its reason in the design review or the run record.

- The router's coupling-aware estimate (noise cures off, as required) reads
  negative slack at both levels. Release 1.2 at 909 / 833 ps, setup: slice
  -27.7 / -109.7 ps, top -121.5 / -208.1 ps, flat -118.1 / -209.8 ps; hold
  -19.9, -26.4 and -20.5 ps (run 20). The head's flow (run 38): slice
  -28.9 / -111.0 ps, top -55.3 / -139.7 ps, flat -63.5 / -152.6 ps; hold
  -13.6, -10.8 and -14.2 ps. The slice's worst classes at 833 ps lie
  within 6 ps of each other and move by 10 to 30 ps with each routing
  change; its worst path (slot pointer into the drain) has weak stages on
  loaded nets rather than one victim; sizing the classes in the ECO
  stalled and moved the top's reading by up to 89 ps (runs 35 to 39,
  review L44 to L46). The top's worst paths are single long nets
  driven by small cells; the cures tried are in the records of runs 21 and
  32 (review L38 to L42). This is the router's estimate, not the sign-off,
  which has no noise check.
- Two targets are met by a thin margin on this layout (review L31): the flat
  skew at SS is 99.9 ps against 100 ps, and the slice's hold at FF 5.8 ps
  against +5 ps.
- The unit's hold buffers rose from 4,660 to 5,953 in release 1.2, on the
  top's flop-to-flop shift hops (1,118 against 67). The cause was a scan
  reorder that stopped at the repair's inverter pairs (review L35); the
  head's flow mends it (5,626 hold cells in run 38 with the class
  padding), but release 1.2 keeps the old count.
- The drop was read on the final layouts only, not at placement; it stays
  inside its shares at 833 ps (0.78% and 1.58%).
- The slice's maximum memory-port input delay stays 385 ps, 2 ps under the
  slowest feed-through measured at SS (review L27); every memory-port group
  keeps over 32 ps of setup at 833 ps (run 18).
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
