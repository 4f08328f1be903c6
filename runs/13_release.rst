==========================================
Run 13: release 1.0 from a clean checkout
==========================================

Commit ``351bd42`` was cloned into a fresh folder with an empty build
folder, and ``make -j2 PNR_THREADS=6 signoff`` was run. It synthesized and
laid out both levels to GDS with the ECO stage, built the hand-off views,
signed off each level whole, slice first, and ran the project's own checks.
It ended with exit code 0 in 37 minutes, with CI running beside it for the
first ten. The release bars were then applied to both levels, slice first,
with ``signoff run --release`` on the same build.

::

    SIGNOFF PASS sgu_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS sgu_top: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS sgu_slice: 31 passed; not applicable: frozen, antenna, levels   (--release)
    SIGNOFF PASS sgu_top: 32 passed; not applicable: frozen, antenna            (--release)

The ``lock``, ``rebuilt``, ``levels``, ``goals``, ``faults`` and ``record``
checks ran and passed. The committed views equal the rebuilt ones, the
top's sign-off found the slice's whole run on the same GDS and RTL, and the
planted faults of the project's own checks (turned macro column, broken
scan chains, removed APB reset, heavy parasitics) each failed their check.
The record check held the main figures to those of run 12 in
``runs/signoff.csv``, and they are the same. The sign-off command refuses
``--record`` together with ``--release``, so the file keeps run 12's
figures, which this run repeated exactly.

The final DEFs and the GDS files of both levels are byte for byte those of
run 12, and the hand-off manifests agree on every file's size and SHA-256.
The GDS files now carry no time stamp. The figures of run 12 therefore stand
for the release, and the README's table gives them.

The project's own checks all passed on this build: the floorplan and scan
targets of both levels, the scan shift through all 20 chains of the final
netlists, the four-state runs of the RTL and the netlist, flat timing in
both modes at SS, TT and FF (skew 96.1, 73.2 and 65.1 ps), the ECO stage on
the clean slice and on its damaged copy, the view accuracy (100 rows, four
reset rows listed) and the macro table (22 macros, no withdrawn shape). Each
fault target failed as required.

What was not run: no crosstalk analysis, and no timing of the SRAM macros
beyond their typical-only views, so the figures that rest on them are
estimates. The release's antenna check is not applicable at both levels,
because the kit has no antenna rules. The release is named by its commit in
the release table of the run records; the repository holds no tag.
