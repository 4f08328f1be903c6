# Berberis-SGU

Berberis-SGU is the sparse-index gather unit of an HPC vector processor, one per
vector core. It takes a CSR descriptor and a stream of row pointers, fetches the
32-bit column indices of the rows, gathers the FP64 value at each index and
returns the values in element order on eight 64-bit lanes. It is built for ASAP7
at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as four hardened gather slices
(`sgu_slice`) under a top (`sgu_top`), with 22 SRAM macros. Its two withdrawn
SRAM shapes are rebanked onto listed ones (see the rebank note in
`doc/rebank.rst`).

![sgu_top routed with its four slices (run 12)](doc/images/sgu_top_routed.png)

The picture is the routed top of run 12, drawn by `make pictures`
(`scripts/readme_picture.tcl`) from the final DEF with the slice abstract,
with the supply grid, fill and signal wires hidden. It shows the two
row-pointer RAMs in the north-west, the top's cells and clock tree in the
north strip, the four slices along the south edge with the channels between
them, and the clock trunk from the corner down the west edge and along the top
of the slice row. The routed slice is in `doc/images/sgu_slice_routed.png`.

**Status: signed off, release 1.0.** Release 1.0 is commit `351bd42`,
tagged `v1.0`. From a clean checkout of it, `make signoff` gave SIGNOFF PASS
at both levels and the project's own checks passed, and `signoff run
--release` passed at both levels (run 13). The release rebuilt the layout of
run 12 byte for byte, so the figures below stand for it. The RTL is frozen
at commit `e4b764c`.

## Targets

The figures come from run 12 in `runs/`, a build of commit `bb7daa6`, which
the release run 13 repeated exactly, unless another run is named. Timing
figures are the sign-off's, with extracted parasitics and 5% OCV. Setup is at
the slow corner and hold at the fast one.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 909 ps | setup +26.2 ps slice, +43.3 ps top, +16.7 ps flat | run 12 |
| Hold, every corner | 0 ps | +5.1 ps slice, +5.0 ps top, +5.7 ps flat (FF) | run 12 |
| APB clock, scan shift | 10 ns | shift setup +363 ps at the top, +6.3 ns at the slice, hold as above | run 12 |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes | sdc check passes |
| Port budgets (descriptor, lanes, memory, APB) | 410, 455, 365 ps, 4 ns | met from the mean clock arrival | run 12 (slack, clocks) |
| Insertion delay / skew, flat | 600 ps / 100 ps | 370 ps / 96.1 ps at SS, 230 / 65.1 ps at FF | run 12, flat check |
| Sustained rate, line-aligned sequential | 7.95 elements a cycle | 8.0 | bench run workload |
| Slot read to lane output | 6 cycles | 5 | bench run workload |
| Cells (planned about 100,000 placed) | slice 28,000, top 32,000 (ceilings) | slice 13,893, top 16,295 at synthesis; 109,013 placed in all | run 12 |
| SLVT share | 32% | slice 7.5%, top 10.9% of final cells | run 12, floorplan check |
| Slice utilization | 54% | 55.2% placed, 57.1% routed (core 72.1 x 108.0 um) | run 12 |
| Outline / channels | 8,200 and 58,500 um2 / 12 um | 74.3 x 110.2 um (8,185 um2), 333.9 x 175.0 um (58,425 um2, 1.91:1) / 10.8 um | run 12 |
| Routing layers | slice M1-M6, top M1-M7, power M8-M9 | as limited; 0 router violations, DRC passes | run 12 |
| Static IR drop | 1.2% slice + 1.8% top, 3% a rail | 0.73% slice, 1.47% top, 2.20% in all | run 12 |
| Macros, no withdrawn shape | 22 | 4 x 5 fakeregfile_128x64 + 2 fakeram_256x64 | macro table check |
| Coverage / mutants | 90% / 26 of 30, 14 of 20 | lines 98.5-99.5%, branches 97.9-99.3% / 28 of 30, 18 of 20 at both levels | run 12 |
| Equivalence, LVS | proved / clean | proved, traced clean at both levels | run 12 |

## Open items

These stay open, each with its reason in the design review or the run record.

- The flat skew of 96.1 ps at SS misses the aim of 70 ps set for this
  closure, though it meets the 100 ps limit. The 5% derates on 330 to 370 ps
  of shared insertion open about 50 ps by themselves (run 12, review L10).
- Hold at FF is +5.0 ps at the top and +5.1 ps in the slice, just above the
  5 ps margin that the flow repairs to. The memory-port inputs of the slices
  carry 2,242 hold buffers since the slices are clocked with the top, against
  the locked 0 ps minimum port budget (review L13).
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
scan-shift four-state model-accuracy macro-table eco-fault pictures model
clean`. `make model` runs the Murphi models (outside CI; it needs Debian's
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
