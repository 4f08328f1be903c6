=============================================================
Run 19: release 1.2 from a clean checkout, at both grades
=============================================================

Commit ``98c94a1`` holds the flow at 833 ps, the rebuilt views with the
constraints of each grade, and the ``signoff run --record`` figures of the
four runs of run 18 (slice first at each grade). It was cloned into a fresh
folder with an empty build folder, and ``make -j2 PNR_THREADS=6 signoff``
was run, changing nothing. It synthesized and laid out both levels to GDS
with the flow at 833 ps and the ECO stage, built the hand-off views, signed
off each level at 909 ps and at 833 ps, slice first at each grade, and ran
the project's own checks, with flat timing and the port groups at both
grades. It ended with exit code 0 in 75 minutes. The release bars
were then applied to the same build with ``signoff run --release`` for both
grades at both levels, slice first at each grade.

::

    SIGNOFF PASS sgu_slice-909: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS sgu_top-909: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS sgu_slice-833: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS sgu_top-833: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS sgu_slice-909: 31 passed; not applicable: frozen, antenna, levels   (--release)
    SIGNOFF PASS sgu_slice-833: 31 passed; not applicable: frozen, antenna, levels   (--release)
    SIGNOFF PASS sgu_top-909: 32 passed; not applicable: frozen, antenna            (--release)
    SIGNOFF PASS sgu_top-833: 32 passed; not applicable: frozen, antenna            (--release)

The two slice runs with ``--release`` wrote to folders of their own, so that
each top's levels check read the slice's whole run of ``make signoff``.

The ``lock``, ``rebuilt``, ``levels``, ``goals``, ``faults`` and ``record``
checks ran and passed in each run: the committed views of both grades equal
the rebuilt ones, each top's sign-off found the slice's whole run of its own
grade on the same GDS and RTL, the planted faults each failed their check,
and the record check held the main figures to those of run 18 in
``runs/signoff.csv``. The 833 ps runs report ``period_ns`` 0.833 with the
target met, and their bench and power workload ran at 833 ps. The project's
pending list is empty.

The final DEFs of both levels are byte for byte those of run 18, and the
top's SS Liberty view is the same file, so the figures of run 18 stand for
the release, and the README's table gives them.

The project's own checks all passed on this build: the floorplan and scan
targets of both levels, the scan shift through all 20 chains of the final
netlists, the four-state runs of the RTL and the netlist, the design files
of the 1.2 GHz grade, flat timing in both modes at SS, TT and FF at 909 and
833 ps (skew 99.9, 76.0 and 65.0 ps), the ECO stage on the clean slice and
on its damaged copy, the view accuracy, the macro table, the pins of both
abstracts against release 1.0's, and the port groups at the three timings
at both grades. Each fault target failed as required. CI on a clean clone of
the release commit passed (19 passed, 0 failed).

What was not run: no noise analysis by the sign-off (the router's
coupling-aware estimate of run 18 is the only crosstalk figure, and it is
negative), no IR analysis at placement (the drop was read on the final
layouts), and no timing of the SRAM macros beyond their typical-only views,
so the figures that rest on them are estimates. The antenna check is not
applicable at both levels, because the kit has no antenna rules. The release
is named by its commit in the release table of the run records; the
repository holds no tag.
