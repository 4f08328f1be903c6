=============================================================
Run 56: release 1.5 from a clean checkout, at both grades
=============================================================

Commit ``af2760e`` holds the flow of run 54, its views and the ``signoff
run --record`` figures of its four runs, with the pending list empty. It
was cloned into a fresh folder with an empty build folder, changing
nothing, and ``make -j2 PNR_THREADS=4 signoff`` synthesized and laid out
both levels to GDS with the flow at 833 ps, the class stage and the ECO,
built the hand-off views, ran every own check that reads a routed layout,
signed off each level at 909 ps and at 833 ps, slice first at each grade,
and ran the remaining own checks. It ended with exit status 0 in 97
minutes, beside the release bars' runs and a CI run.

The final DEFs of both levels in the clone are byte for byte those of run
54 (slice ``5e47bf4c``, top ``203625c5`` by MD5), so the release bars were
applied with ``signoff run --release`` to run 54's build of the same
commit, for both grades at both levels, slice first at each grade.

::

    SIGNOFF PASS sgu_slice-909: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS sgu_top-909: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS sgu_slice-833: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS sgu_top-833: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS sgu_slice-909: 31 passed; not applicable: frozen, antenna, levels   (--release)
    SIGNOFF PASS sgu_top-909: 32 passed; not applicable: frozen, antenna            (--release)
    SIGNOFF PASS sgu_slice-833: 31 passed; not applicable: frozen, antenna, levels   (--release)
    SIGNOFF PASS sgu_top-833: 32 passed; not applicable: frozen, antenna            (--release)

The ``lock``, ``rebuilt``, ``goals``, ``faults`` and ``record`` checks ran
and passed in each run of the clone, and ``levels`` in each top's. The
project's pending list is empty. The figures of run 54 stand for the
release, and the README's table gives them.

1. Own checks
=============

The clone's ``make signoff`` ended with this table:

::

    pass eco-clean
    pass eco-fault
    pass check-floorplan-slice
    pass check-floorplan-top
    pass check-floorplan-fault
    pass scan-shift
    pass four-state-netlist
    pass four-state-top-netlist
    pass four-state-top-netlist-fault
    pass flat-timing-fault
    pass macro-table
    pass macro-table-fault
    pass pin-check
    pass pin-check-fault
    pass hold-budget
    pass hold-budget-fault
    pass spare-reach
    pass spare-reach-fault
    pass revision-pairs
    pass revision-pairs-fault
    pass model-accuracy
    pass model-accuracy-fault
    pass port-timing-fault
    pass flat-timing GRADE=909
    pass port-timing GRADE=909
    pass flat-timing GRADE=833
    pass port-timing GRADE=833
    pass four-state
    pass four-state-fault
    pass grade-designs
    pass grade-designs-fault
    make signoff exit status 0

CI (``.ci/run``) passed on a clean checkout of commit ``af2760e`` with an
empty HOME: 21 steps, none failed, in 9 minutes 44 seconds, beside the
release runs.
