# Berberis-SGU

Berberis-SGU is the sparse-index gather unit of an HPC vector processor, one per
vector core. It takes a CSR descriptor and a stream of row pointers, fetches the
32-bit column indices of the rows, gathers the FP64 value at each index and
returns the values in element order on eight 64-bit lanes. It is built for ASAP7
at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as four hardened gather slices
(`sgu_slice`) under a top (`sgu_top`), with 22 SRAM macros. Its two withdrawn
SRAM shapes are rebanked onto listed ones (see the rebank note in
`doc/rebank.rst`).

![sgu_top placed with its four slices (run 02)](doc/images/sgu_top_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at 909 ps
with positive slack. The clock trees, routing, GDS and the full sign-off run
are not done yet, so every target that needs them is open.

## Targets

The figures come from run 05 in `runs/`, a build of commit `b3f8860` from a
clean checkout, unless another run is named. Placement figures use placement
parasitics and ideal clocks.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 909 ps | slice WNS +54.3 ps, top WNS +61.5 ps after placement | run 05 (commit `b3f8860`) |
| APB clock, scan shift | 10 ns | constrained, not yet timed after placement | constraints |
| Setup / hold uncertainty | 30 / 8 ps | in the constraints of both modes | early sign-off passes |
| Port budgets (descriptor, lanes, memory, APB) | 410, 455, 365 ps, 4 ns | constrained from the mean clock arrival | early sign-off passes |
| Insertion delay / skew | 600 ps / 100 ps | open: no clock tree yet | |
| Sustained rate, line-aligned sequential | 7.95 elements a cycle | 8.0 | bench run workload |
| Slot read to lane output | 6 cycles | 5 | bench run workload |
| Cells (planned about 100,000) | slice 42,000, top 32,000 (ceilings) | slice 13,898, top 16,439, unit 72,031 | run 05 |
| SLVT share | 32% | slice 3.6%, top 1.3% (synthesis) | run 05 |
| Slice utilization | 54% | 55% (74.3 x 110.2 um) | run 05 |
| Outline / channels | about 2:1 / 12 um | 333.9 x 175.0 um (1.91) / 10.8 um | run 05 |
| Routing layers | slice M1-M6, top M1-M7, power M8-M9 | settings M2-M6 and M2-M7; no route yet | floorplan check |
| Static IR drop | 1.5% slice + 1.5% top | open: not measured | |
| Macros, no withdrawn shape | 22 | 4 x 5 fakeregfile_128x64 + 2 fakeram_256x64 | floorplan check |
| Equivalence of the placed slice | proved | proved, scan held off | run 05 |

## Open items

- Clock trees, routing, fill, GDS, the slice abstract from the routed slice,
  and a whole sign-off run at each level.
- The slice's mutant score (22 of 30, bar 26) is listed in `signoff/pending`.
- The own checks that need a routed design (flat timing across the hierarchy,
  insertion and skew, IR drop per level) are not written yet.
- RTL freeze has not been declared.

## Use

The test command, which CI runs, is

    make ci

It runs the lock, design, bench and mutant checks of both levels, synthesizes
and places the slice, proves the placed slice equal to its RTL, holds it to the
floorplan and scan targets, and runs the early sign-off of both levels. Other
targets: `make synth-slice synth-top place-slice place-top equiv-slice
equiv-top views model signoff clean`. `make model` runs the Murphi models
(outside CI; it needs Debian's `rumur`).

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
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | CI and the project's own checks |
| `runs/` | run table and run records |
