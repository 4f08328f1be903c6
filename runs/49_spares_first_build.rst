=================================================================
Run 49: first build with spares, the class stage and the revision
=================================================================

Both levels were built from synthesis at 833 ps with the flow of commits
``d3d057e`` to ``07164b1``: the class stage between routing and the ECO,
the repair-only ECO, the spare-cell groups after global placement and the
metal revision's tie pairs. The slice took 11 groups and the top 19 (330
and 570 cells). ``make layout`` then ran the own checks that read a routed
layout. Four of them failed, and each failure changed the flow (run 51).

1. Stages
=========

The class stage and the ECO reported as follows at the slice. The ECO found
nothing to repair, so ``eco-clean`` passed, as it had not since the class
steps entered the ECO in run 37.

::

    routed         setup   22.1 ps, hold    7.2 ps; failing ends: setup 0, hold 0; slew 0, capacitance 0, fanout 0
    padded         setup   22.1 ps, hold    7.5 ps; failing ends: setup 0, hold 0; slew 0, capacitance 0, fanout 0
    ruled      general (setup, hold)           0        0        0      0     21        23
    ruled      named hold                      0        0        0      0    135       135
    padded     named hold                    148        0       13      0      0        21
    eco: nothing to repair

Global routing of the top ended without overflow, and the router left no
violation at either level.

2. What failed
==============

The table gives the own checks that failed, with their causes.

==================  ====================================================  ==========
Check               Cause                                                 Review
==================  ====================================================  ==========
spare-reach         group 09, sited in the crossing region, was pushed     L50
                    6.5 um out of it, and 4 APB registers lay 25.6 um
                    from it
spare-reach-fault   the group nearest the tracker was covered twice        L51
                    over, so its removal left every register in reach
revision-pairs      bit 5's ties were a row and 1.0 um apart after         L52
                    legalizing
model-accuracy      the top's SS view read the hold of ``rowptr_valid``    L54
                    8.2 ps and the FF view that of ``desc`` 4.8 ps more
                    pessimistic than flat timing
==================  ====================================================  ==========

::

    FAIL u_apb_regs: u_apb_regs.scratch_q[30]$_SDFFE_PP0P_ at 25.6 um from group 09, reach 25.0 um, 4 of 76 registers out of reach
    the spare reach check passed a slice with a group removed
    FAIL bit 5: ties 1.026 um apart in x and 0.270 um in y, over 1.0 um in one row
    top    SS  rowptr  in   hold       71.9              80.2             -8.2             4.4  FAIL

The other checks passed: ``eco-clean``, ``eco-fault``, the floorplan checks
of both levels and their fault, the scan shift, the four-state run of the
slice netlist, ``flat-timing-fault``, the macro table, the pin check, the
hold budget (slice 881, top 1,552, unit 5,076 hold cells), their faults and
``revision-pairs-fault``.

The trial of the planned change (run 50) was made on a copy of this top's
final layout. Its flat timing of the release copy read a skew of 103.4 ps
at SS, over the 100 ps bar, between ``g_lane[5].u_lane.slice_q[1]``
(281.7 ps) and a drain register of ``u_slice0`` (385.1 ps).

3. Fixes
========

A group sited in a placement region joins it, spare-reach-fault removes the
group that alone covers the most registers, and the revision ties are put
in abutting sites and fixed after legalizing. Two first tries of the last
fix stopped the top's detailed placement: the odb placement status for a
fixed cell is FIRM, not FIXED, and two fixed ties were put on one site
(DPL-0033), because the connected ties were fixed one pair at a time. The
run 50 trial also moved three groups onto each register set of the change.
The view accuracy failure was traced on run 51's build (review L54).

4. What was not run
===================

Flat timing and the port groups at both grades, and the sign-off, were not
run on this build, because the top was rebuilt with the fixes while the
checks were still running.
