==============================================================
Run 48: one spare group planted in release 1.3's slice
==============================================================

Before the spares were built into both levels, one group was planted in a
copy of the slice and carried to the sign-off's logic and timing checks, to
see whether the spares need an entry in the sign-off configuration. The
copy holds release 1.3's slice RTL and constraints, which release 1.4 does
not change, with the flow of release 1.4 (spare cells after global
placement, the class stage and the repair-only ECO). The group count was
limited to one (``SPARE_GROUP_LIMIT=1``, a setting for this trial alone),
and the slice was built from synthesis to its final stage and views at
833 ps.

The group, ``spare_g00``, was sited at (43.2, 82.8) um by the drain's
registers with its 30 cells. Its four flops were clocked from the clock
net, stitched into the chains by location, and hung by the tree builder on
``clknet_leaf_40_clk`` beside the group.

::

    spare cells: 3420 registers, 1 groups
    spare cells: spare_g00 at (43.2, 82.8) um, 30 cells, clocked from clk, nearest register u_drain.stage_pos_q\[1\]$_SDFFE_PP0P_
    SDFHx1_ASAP7_75t_R spare_g00_flop_0 (.CLK(clknet_leaf_40_clk),

1. Sign-off checks
==================

The sign-off of the slice at 833 ps was run with ``--only structure,equiv,
rtl,constrained,clocks``. Every check passed, with no entry added to the
configuration: the gates' constant outputs and the tied inputs need no
structure entry, the spare flops are constrained registers, and the clock
checks count them with the rest.

::

    PASS  structure    7 of 7 items passed, 18 s
    PASS  equiv        6 of 6 items passed, 28 s
    PASS  rtl          6 of 6 items passed, 34 s
    PASS  constrained  19 of 19 items passed, 300 s
    PASS  clocks       10 of 10 items passed, 300 s
    SIGNOFF PARTIAL sgu_slice-833 (not signed off): 5 passed

The class stage padded the slice's hold from +4.9 ps as routed to +8.9 ps,
and the ECO found nothing to repair.

2. What was not run
===================

The other sign-off checks were not run on the copy, since it is a trial and
not a release; the whole build with every group (run 49) runs them. The
copy was not kept.
