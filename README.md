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

![sgu_top routed with its four slices (run 54)](doc/images/sgu_top_routed.png)

The picture is the routed top of run 54, drawn by `make pictures`
(`scripts/readme_picture.tcl`) from the final DEF with the slice abstract,
with the supply grid, fill and signal wires hidden. It shows the two
row-pointer RAMs in the north-west, the crossing region by the APB pins on
the west edge, the top's cells and clock tree in the north strip, the four
slices along the south edge with the channels between them, and the clock
trunk from the corner down the west edge and along the top of the slice
row. The routed slice is in `doc/images/sgu_slice_routed.png`, and the
spare groups of both levels in `doc/images/sgu_top_spares.png` and
`doc/images/sgu_slice_spares.png`.

**Status: signed off at both grades, release 1.5.** Release 1.5 is commit
`af2760e`: one layout, built with the flow at 833 ps, signed off at
909 ps (the requirements' grade) and at 833 ps (the 1.2 GHz grade) at both
levels, with SIGNOFF PASS for all four runs and every own check passed
(run 54). From a clean checkout of it, `make signoff` gave SIGNOFF PASS for
all four runs and every own check passed, so it ended with exit status 0,
and `signoff run --release` passed for both grades at both levels on run
54's build of that commit, whose final DEFs the clean checkout repeated byte
for byte (run 56).
Release 1.5 keeps release 1.4's outlines, pins, macros and grades and
mends how the APB side sees a core reset (runs 54 to 56 in `runs/`):

- The APB side takes `rst_n` through a plain two-flop `pclk` synchronizer,
  for its assertion as well as its release, so a core reset moves
  `apb_ready`, `apb_slverr` and `apb_rdata` only after `pclk` edges, and an
  access waiting at a core reset ends with `apb_slverr` in the cycle in
  which the reset is seen. The APB state machine is one-hot, and its
  wait-acknowledge state is the request to the core domain, so the
  handshake cannot be left half set. The interface specification, section
  7, gives the edges at which the APB side sees a core reset start and end.
- The bench run `apb` drops `rst_n` at 18 points inside accesses to the
  `clk` registers, and the APB master fails any change of the APB outputs
  between `pclk` edges in every run. The run fails on release 1.4's RTL.
- A new layout of the top. Its ECO times the top's ports against the
  unit's mean clock arrival, as the flat timing does (review L56). The
  slice's layout is release 1.4's, byte for byte.
- The interface specification states the latency hidden at the ports, the
  slot-read bound's conditions, the lane bound, `stat_idle`, `stat_error`,
  `CTRL.PAUSE`'s delay and the descriptor's end as the design behaves.

Each slice holds 11 groups of spare cells and the top 20, and `ID[7:0]` is
the metal revision (0x00, so `ID` reads 0x53470100). The trial of the 16-bit
`ERROR_ROW` change on the spares (`make metal-trial`) runs at commit
`bcce864`, on release 1.4's layout (run 52). On release 1.5's layout its
patch does not fit the spares in reach (run 55); the trial stays in the
tree, outside the build and CI.

Release 1.4 (commit `bcce864`), release 1.3 (commit `e2a53b7`), release 1.2
(commit `98c94a1`) and release 1.1 (commit `b395bf5`) stay buildable from
their commits; releases are named by commit in the release table of
`runs/runs.rst`, and the repository holds no tags. The project's pending
list is empty at release 1.5: neither grade has an open sign-off item.

## Targets

The figures come from run 54 in `runs/`, the build of release 1.5's commit
`af2760e`, unless another run is named. Timing figures are the sign-off's,
with extracted parasitics and 5% OCV; flat figures are the project's flat
timing of both levels (`make flat-timing`).
Setup is at the slow corner and hold at the fast one. Placed cells are
counted as the sign-off counts them, spares included, without taps and
fill, with the count with taps beside it. Where a figure differs by grade,
the 909 ps figure comes first.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 1.1 GHz grade | 909 ps | setup +104.6 ps slice, +105.0 ps top, +93.1 ps flat | run 54 |
| Core clock, slow corner, 1.2 GHz grade | 833 ps | setup +37.2 ps slice, +29.0 ps top, +17.1 ps flat | run 54 |
| Hold, every corner, both grades, both modes | +5 ps | +7.5 ps slice, +9.3 ps top, +7.5 ps flat (FF) | run 54 |
| APB clock, scan shift | 10 ns | shift setup +306.0 ps flat at 833 ps, +6.29 ns at the slice | run 54 |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes and grades | sdc check passes |
| Port budgets (descriptor, lanes, memory, APB) | 410, 455, 365 ps, 4 ns | met from the mean clock arrival at both grades | run 54, port-timing |
| Insertion delay / skew, flat | 600 ps / 100 ps | 389 ps / 91.7 ps at SS, 243 / 63.6 ps at FF | run 54, flat check |
| Port registers about their mean arrival | 5% of the period (41.7 ps at 833 ps) | spread 9.1 ps slice, 18.1 ps top | run 54 |
| Sustained rate, line-aligned sequential | 7.95 elements a cycle | 8.0 at both grades | bench run workload |
| Slot read to lane output | 6 cycles (5 promised) | 5 | bench run workload |
| Cells (planned about 100,000 placed) | slice 28,000, top 32,000 (ceilings) | slice 13,832, top 16,523 at synthesis; placed 17,484 slice, 23,667 top, 93,603 in all (103,190 with taps), of them 1,920 spares | run 54 |
| Slice area (1.2 GHz grade) | 3,145 um2 of cells | 3,067.4 um2 (3,023.5 without spares) | run 54 |
| Top area | 25,000 placed cells | 23,667 cells (28,430 with taps), 4,080.7 um2 | run 54 |
| Hold buffers of the unit | 6,300 | 5,278: 881 in each slice, 1,754 in the top | run 54, hold-budget |
| SLVT share | 32% | slice 15.7%, top 13.7% of placed cells | run 54, floorplan check |
| Slice utilization | 54% | 55.8% placed, 57.8% routed (core 72.1 x 108.0 um) | run 54 |
| Outline / channels | 8,200 and 58,500 um2 / 12 um | 74.3 x 110.2 um (8,185 um2), 333.9 x 175.0 um (58,425 um2, 1.91:1) / 10.8 um | run 54 |
| Pins | as release 1.0 | all 625 slice and 2,216 top pins, and both outlines | pin-check |
| Routing layers | slice M1-M6, top M1-M7, power M8-M9 | as limited; 0 router violations, DRC passes | run 54 |
| Static IR drop | 1.2% slice + 1.8% top, 3% a rail | at 833 ps 0.99% slice, 1.59% top; at 909 ps 0.91%, 1.49% | run 54 |
| Power, workload | reported | slice 49.50 / 52.81 mW, top 223.99 / 238.86 mW | run 54 |
| Macros, no withdrawn shape | 22 | 4 x 5 fakeregfile_128x64 + 2 fakeram_256x64 | macro table check |
| Coverage / mutants | 90% / 26 of 30, 14 of 20 | lines 98.9-99.5%, branches 98.3-99.3% / 28 of 30 at both levels, 18 of 20 slice, 17 of 20 top | run 54 |
| Equivalence, LVS | proved / clean | proved, traced clean at both levels | run 54 |
| Spare reach | top 25 um, slice 20 um | worst 22.6 um top, 17.8 um slice; 5 groups by the row number, 3 by the error row copy | run 54, spare-reach |
| Metal trial of the 16-bit `ERROR_ROW` | frozen, proved, hold +5 ps, skew 100 ps | on release 1.4's layout: pass, proved, +7.5 ps, 93.0 ps; on release 1.5's: the patch does not fit | runs 52, 55 |
| Coupled estimate (router, not a sign-off) | 0 ps setup and hold | setup slice -49.4 / -129.6 ps, top -90.6 / -191.8, flat -98.1 / -188.5; hold -13.3, -23.2, -17.5 ps | run 54, crosstalk |

## Open items

These stay open, each with its reason in the design review or the run record.

- The router's coupling-aware estimate (noise cures off, as required) reads
  negative slack at both levels, against the crosstalk work's bar of 0.
  Release 1.5 at 909 / 833 ps, setup: slice -49.4 / -129.6 ps, top
  -90.6 / -191.8 ps, flat -98.1 / -188.5 ps; hold -13.3, -23.2 and
  -17.5 ps (run 54). Release 1.4 read the same at the slice, top
  -83.5 / -177.7, flat -64.3 / -158.9 ps and hold -9.5 and -14.9 ps at the
  top and flat (run 51). The top's new layout reads worse; its worst hold is
  `lane_ready[7]` into lane 7's `output_valid_q`. No cure was tried. This
  is the router's estimate, not the sign-off, which has no noise check.
- The metal trial of the 16-bit `ERROR_ROW` change passes only on release
  1.4's layout (run 52), where it is held to its four checks alone (review
  L55). On release 1.5's layout its patch takes 54 cells with 17 NOR2 and
  finds no free NOR2 in reach of the core registers, so it does not fit
  (run 55, review L57). The spare plan was not changed in this release.
- The APB state machine's wait-release state, which waits for the previous
  acknowledge to fall, is never entered at either grade, because the
  acknowledge falls three `clk` edges after the request before the next
  access phase can start; top mutant 91 survives for that reason (review,
  section 4). It keeps the handshake correct for a slower core clock.
- The interface specification's latency hidden at the ports (section 10),
  the lane bound (section 5) and `CTRL.PAUSE`'s delay (section 4.1) are
  stated as measured outside the bench; no bench run holds them.
- The slice's static drop reads 0.99% at 833 ps, within its 1.2% share but
  0.21 points over release 1.3's, with 0.2 mW more power; the cause was not
  looked for (runs 51 and 54). The drop was read on the final layouts only,
  not at placement.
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
runs its frozen-layout check, equivalence proof and flat timing; it passes
at commit `bcce864` and stops at its patch plan on this release's layout
(run 55);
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
| `doc/` | specification, interface specification, rebank note, integration notes, design review, and the spare tables of run 54 (generated) |
| `rtl/`, `models/` | RTL of both levels, wrappers, and the project's own macro models |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi models |
| `constraints/` | SDC of both levels by mode, with the core period of the grade as a parameter |
| `flow/`, `tools/` | layout stage scripts and settings, spare cells, class and ECO stages, views and the metal change's ECO; the tool layer and synthesis script |
| `signoff/` | sign-off configurations, one file a level for both grades, their grade files, the metal trial's frozen-layout check and the locked limits |
| `designs/` | the slice's design file and the 1.2 GHz grade's generated design files |
| `scripts/`, `tests/` | CI and the project's own checks; their damaged inputs, and the changed RTL of the metal trial |
| `views/` | LEF, Liberty and the SDC of each mode and grade of both levels, generated by `make commit-views` |
| `runs/` | run table, run records and `signoff.csv` |
