==========================================
Run 16: release 1.1 from a clean checkout
==========================================

A first clean run of commit ``f3dd5a9``, the commit that recorded run 15's
figures, signed off both levels (SIGNOFF PASS, slice 31 and top 32 checks)
and rebuilt run 15's layout, but ``make signoff`` ended with exit code 1:
the damaged abstract of ``pin-check-fault`` had its clock pin's direction
line changed instead of its shape, because the pattern ``RECT`` also matched
``DIRECTION``, so the pin check passed it. Every other own check passed.
Commit ``b395bf5`` mends the pattern and changes nothing else, and it is the
release.

Commit ``b395bf5`` was cloned into a fresh folder with an empty build folder,
and ``make -j2 PNR_THREADS=6 signoff`` was run. It synthesized and laid out
both levels to GDS with the ECO stage, built the hand-off views, signed off
each level whole, slice first, and ran the project's own checks. It ended
with exit code 0 in 49 minutes. The release bars were then applied to
both levels, slice first, with ``signoff run --release`` on the same build.

::

    SIGNOFF PASS sgu_slice: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS sgu_top: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS sgu_slice: 31 passed; not applicable: frozen, antenna, levels   (--release)
    SIGNOFF PASS sgu_top: 32 passed; not applicable: frozen, antenna            (--release)

The ``lock``, ``rebuilt``, ``levels``, ``goals``, ``faults`` and ``record``
checks ran and passed. The committed views equal the rebuilt ones, the top's
sign-off found the slice's whole run on the same GDS and RTL, the planted
faults each failed their check, and the record check held the main figures
to those of run 15 in ``runs/signoff.csv``.

The final DEFs of both levels are byte for byte those of run 15, so the
figures of run 15 stand for the release, and the README's table gives them.

The project's own checks all passed on this build: the floorplan and scan
targets of both levels, the scan shift through all 20 chains of the final
netlists, the four-state runs of the RTL and the netlist, flat timing in
both modes at SS, TT and FF (skew 91.0, 70.0 and 62.0 ps), the ECO stage on
the clean slice and on its damaged copy, the view accuracy, the macro table,
the pins of both abstracts against release 1.0's, and the port groups at
the three timings. Each fault target failed as required.

What was not run: no crosstalk analysis, and no timing of the SRAM macros
beyond their typical-only views, so the figures that rest on them are
estimates. The antenna check is not applicable at both levels, because the
kit has no antenna rules. The release is named by its commit in the release
table of the run records; the repository holds no tag.
