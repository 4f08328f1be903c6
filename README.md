# Berberis-SGU

Berberis-SGU is the sparse-index gather unit of an HPC vector processor, one per
vector core. It takes a CSR descriptor and a stream of row pointers, fetches the
32-bit column indices of the rows, gathers the FP64 value at each index and
returns the values in element order on eight 64-bit lanes. It is built for ASAP7
at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as four hardened gather slices
(`sgu_slice`) under a top (`sgu_top`), with 22 SRAM macros. Its two withdrawn
SRAM shapes are rebanked onto listed ones (see the rebank note in
`doc/rebank.rst`).

![sgu_top routed with its four slices (run 09)](doc/images/sgu_top_routed.png)

The picture is the routed top of run 09, drawn by `scripts/readme_picture.tcl`
from the final DEF with the slice abstract. The dense pattern is the M8 and
M9 grid over the slices.

**Status: signed off.** A whole sign-off run of each level gave SIGNOFF PASS
(run 09, commit `e4b764c`), and the project's own checks pass on the same
build. `make signoff` from a clean checkout repeated it (run 10, commit
`6fe1f5a`). The RTL is frozen at commit `e4b764c`.

## Targets

The figures come from run 09 in `runs/`, a build of commit `e4b764c`,
unless another run is named. Timing figures are the sign-off's, with
extracted parasitics and 5% OCV. Setup is at the slow corner and hold at the
fast one.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 909 ps | setup +26.4 ps slice, +45.6 ps top, +33.3 ps flat | run 09 |
| Hold, every corner | 0 ps | +7.0 ps slice, +4.6 ps top, +4.5 ps flat (FF) | run 09 |
| APB clock, scan shift | 10 ns | shift setup +340 ps at the top, +6.3 ns at the slice, hold as above | run 09 |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes | sdc check passes |
| Port budgets (descriptor, lanes, memory, APB) | 410, 455, 365 ps, 4 ns | met from the mean clock arrival | run 09 (slack, clocks) |
| Insertion delay / skew, flat | 600 ps / 100 ps | 341 ps / 95.1 ps at SS, 209 / 53.4 ps at FF | run 09, flat check |
| Sustained rate, line-aligned sequential | 7.95 elements a cycle | 8.0 | bench run workload |
| Slot read to lane output | 6 cycles | 5 | bench run workload |
| Cells (planned about 100,000) | slice 42,000, top 32,000 (ceilings) | slice 13,893, top 16,295 at synthesis; 71,837 placed logic cells in all | run 09 |
| SLVT share | 32% | slice 6.6%, top 11.5% of final cells | run 09 |
| Slice utilization | 54% | 55.2% placed, 57.1% routed (core 72.1 x 108.0 um) | run 09 |
| Outline / channels | about 2:1 / 12 um | 333.9 x 175.0 um (1.91:1, 58,425 um2) / 10.8 um | run 09 |
| Routing layers | slice M1-M6, top M1-M7, power M8-M9 | as limited; 0 router violations, DRC passes | run 09 |
| Static IR drop | 1.5% slice + 1.5% top | 0.79% slice, 1.47% top | run 09 |
| Macros, no withdrawn shape | 22 | 4 x 5 fakeregfile_128x64 + 2 fakeram_256x64 | floorplan check |
| Coverage / mutants | 90% / 26 of 30, 14 of 20 | lines 98.5-99.5%, branches 97.9-99.3% / 27-28 of 30, 18 of 20 | run 09 |
| Equivalence, LVS | proved / clean | proved, traced clean at both levels | run 09 |

## Open items

- The top's IR drop (1.47% against 1.5%) and the flat clock skew at the slow
  corner (95.1 ps against 100 ps) leave little margin, and flat hold at the
  fast corner (+4.5 ps) is just under the 5 ps margin the flow repairs to.
- The top's clock tree is the tree builder's from the corner port, not the
  trunk that the plan drew (design review, finding L10).
- The unit has 71,837 logic cells against the planned 100,000, because the
  slice synthesizes to 13,893 cells with `TRACKER_ENTRIES` at its largest
  value of 48 (see the design review, finding L4).
- Slice mutant 29 survives, and the Murphi pipeline model does not hold an
  open burst the way the RTL does (design review, finding L5).

## Use

The test command, which CI runs, is

    make ci

It runs the lock, design, bench, mutant and coverage checks of both levels,
synthesizes and places the slice, proves the placed slice equal to its RTL,
holds it to the floorplan and scan targets, shifts the scan chains, runs the
four-state simulation, and runs the early sign-off of both levels.
`make signoff` builds both levels to GDS from a clean checkout, runs the
sign-off of each level and the project's own checks, and reports every
failure. Other targets: `make synth-slice synth-top place-slice place-top
route-slice route-top final-slice final-top views-slice equiv-slice equiv-top
flat-timing scan-shift four-state model clean`. `make model` runs the Murphi
models (outside CI; it needs Debian's `rumur`).

The hand-off views are in `build/sgu_top/10_final/` and
`build/sgu_slice/10_final/` (GDS, DEF, netlists, SPEF, SDC) and in
`build/sgu_slice/views/` (LEF and Liberty at SS, TT and FF).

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
| `flow/`, `tools/` | layout stage scripts and settings; the tool layer and synthesis script |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | CI and the project's own checks |
| `runs/` | run table and run records |
