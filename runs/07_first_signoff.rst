==================================================
Run 07: first whole sign-off at both levels
==================================================

Both levels were carried through the new stages 8_clock_tree, 9_route and
10_final to GDS, and ``signoff run`` was made whole on each. The RTL was that
of commit ``f006590``; the layout stages were those of commit ``803fbb6``
before its M9 and port-buffer changes, with the top's M6 to M9 via stacks
cut to two columns to clear the V6 and V7 spacing rules.

The slice passed every check but two. ``structure`` failed on the unread
low bits of ``cfg_index_base`` and ``cfg_value_base``, which the alignment
of both bases leaves unread and which are now listed as allowed, and
``record`` needed a run with ``--record``.

The top failed three checks besides ``levels`` and ``record``.

::

    fail reset/rst_n: rst_n to g_head[0].u_head.g_position[0].u_fifo.credit_q:
    stage 1 of 2 (...credit_q) must feed one flip-flop of its own clock and
    nothing else, ... and 597 more
    fail VDD: 4.26% of the supply (limit 1.5%)
    fail VSS: 4.27% of the supply (limit 1.5%)

The reset crossing is the one of run 06. The drop is put down to the via stacks
between the slices' M6 pins and the M9 straps: with two columns of cuts a
stack and one M9 strap of each net every 21.6 um, a slice's 70 mA reached
its pins through too few cuts.

The table gives the figures.

======================  ==================  ======================
Figure                  sgu_slice           sgu_top
======================  ==================  ======================
Setup slack, SS         +21.4 ps            +57.6 ps
Hold slack, FF          +7.3 ps             +5.9 ps
Router violations, DRC  0, passes           0, passes
IR drop                 0.73%               4.27% (fails)
Utilization             57%                 n/a
Hold buffers            n/a                 about 3,800
======================  ==================  ======================

Fixes went into run 08: the kit-cell reset bypass and M9 straps at the
5.4 um pitch of the M6 straps.
