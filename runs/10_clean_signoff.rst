==============================================
Run 10: make signoff from a clean checkout
==============================================

Commit ``6fe1f5a`` was cloned into an empty folder, with the build folder a
plain folder and an empty HOME, and ``make signoff`` was run. It built both
levels to GDS, signed each off whole and ran the project's own checks in 20
minutes, and ended with exit code 0.

::

    SIGNOFF PASS sgu_slice: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults
    SIGNOFF PASS sgu_top: 29 passed; not applicable: lock, frozen, antenna,
    rebuilt, faults

The ``record`` check held both runs' main figures to those of run 09 and
passed, and the final DEFs of both levels are identical to those of run 09.
The GDS files differ only in the time stamp of their header. ``lock`` had
no locked copy to compare with outside the project's working folder, so it
was not applicable here; it passes in the working folder.

The own checks all passed: the floorplan and scan targets of both levels,
the scan shift through all 20 chains of the final netlists, the four-state
runs of the RTL and the netlists, and flat timing in both modes at SS, TT
and FF with the figures of run 09. The fault targets of the floorplan, scan
shift and four-state checks failed as required. The flat timing fault
target joined ``make signoff`` after this commit and was run on the build of
run 09.
