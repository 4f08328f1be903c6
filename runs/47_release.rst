=============================================================
Run 47: release 1.3 from a clean checkout, at both grades
=============================================================

Commit ``e2a53b7`` holds the flow of run 44 (``448caaf``), the rebuilt
views of both levels (``108c453``) and the ``signoff run --record``
figures of run 44's four runs, slice first at each grade, with the pending
list emptied. It was cloned twice into fresh folders with empty build
folders, changing nothing.

In the first, ``make -j2 PNR_THREADS=4 signoff`` synthesized and laid out
both levels to GDS with the flow at 833 ps and the ECO stage, built the
hand-off views, signed off each level at 909 ps and at 833 ps, slice first
at each grade, and ran the project's own checks, with flat timing and the
port groups at both grades. It took 91 minutes beside the second clone's
runs and a CI run, and ended with exit status 2, on one own check alone
(section 2).

In the second, the same make targets built both levels and their views,
and the release bars were applied with ``signoff run --release`` for both
grades at both levels, slice first at each grade. The first top runs of
this clone ended unfinished, without a verdict, when their processes were
stopped with the shell that had started them, after 13 checks had passed
and none had failed; they were made again from the start on the same
build.

::

    SIGNOFF PASS sgu_slice-909: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS sgu_top-909: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS sgu_slice-833: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS sgu_top-833: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS sgu_slice-909: 31 passed; not applicable: frozen, antenna, levels   (--release)
    SIGNOFF PASS sgu_slice-833: 31 passed; not applicable: frozen, antenna, levels   (--release)
    SIGNOFF PASS sgu_top-909: 32 passed; not applicable: frozen, antenna            (--release)
    SIGNOFF PASS sgu_top-833: 32 passed; not applicable: frozen, antenna            (--release)

The ``lock``, ``rebuilt``, ``goals``, ``faults`` and ``record`` checks ran
and passed in each run of ``make signoff``, and ``levels`` in each top's: the committed views
of both grades equal the rebuilt ones, each top's sign-off found the
slice's whole run of its own grade on the same GDS and RTL, the planted
faults each failed their check, and the record check held the main figures
to those of run 44 in ``runs/signoff.csv``. The project's pending list is
empty.

The final DEFs of both levels in both clones are byte for byte those of
run 44, so the figures of run 44 (run 40's record, sections 4 and 5)
stand for the release, and the README's table gives them. The hand-off
manifests differ from run 44's only in the commit that they name.

1. Own checks
=============

The project's own checks of ``make signoff`` passed on this build but
one: the floorplan and scan targets of both levels, the scan shift
through all 20 chains of the final netlists, the four-state runs of the
RTL and the netlist, the ECO stage on a damaged copy of the slice, the
view accuracy (100 rows within 10 ps and 5%), the macro table, the pins and
outlines of both abstracts against release 1.0's, the design files of the
1.2 GHz grade, flat timing in both modes at SS, TT and FF at 909 and
833 ps (skew 97.5, 76.7 and 67.4 ps), and the port groups at the three
timings at both grades. Each fault target failed as required.

2. What failed
==============

``eco-clean`` failed: "the ECO stage changed the clean slice's DEF". The
check asks that the ECO leave a clean slice's routed DEF unchanged. The
slice's ECO found nothing to repair, as the check's first part requires,
but since run 37 the ECO rules and pads the slice's named classes on every
build by design: in run 44 it added 136 hold buffers (the value buffer's
hold class), resized or moved 24 cells and ruled 160 nets, and removed no
cell. The check was not run between run 37 and this run, since CI does not
hold it, so the failure was first seen here. It stays in and fails, and is
listed in the README and as review L49; restating it for the class steps
is left open. No sign-off check failed.

3. What was not run
===================

No noise analysis by the sign-off (the router's coupling-aware estimate of
run 44 is the only crosstalk figure, and it is negative: run 40's record),
no IR analysis at placement (the drop was read on the final layouts), and
no timing of the SRAM macros beyond their typical-only views, so the
figures that rest on them are estimates. The antenna check is not
applicable at both levels, because the kit has no antenna rules. CI on a
clean clone of the release commit passed (19 passed, 0 failed). The
release is named by its commit in the release table of the run records;
the repository holds no tag.
