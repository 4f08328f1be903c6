===========================================================
Run 06: the core reset crossing at the top (open)
===========================================================

A whole sign-off run of the routed top failed the crossings check on the
core reset, besides items that later runs mend.

::

    fail reset/rst_n: rst_n to g_head[0].u_head.g_position[0].u_fifo.credit_q:
    stage 1 of 2 (...credit_q) must feed one flip-flop of its own clock and
    nothing else, ... and 597 more

Cause
-----

The reset synchronizer's output is ``scan_mode ? rst_n : stage2``. Synthesis
maps this multiplexer to one OA222 cell that also carries the consensus term
of its two data inputs, ``(rst_n OR stage2)``. With ``scan_mode`` held at 0
the select terms are constant, but the consensus term is not, so the raw
reset keeps a timing arc into ``core_rst_n`` and on to the synchronous reset
logic of about 600 top registers and clock gates. ``presetn`` reaches only
its two flops, because the clear arcs of the synchronizer flops are not
timed and its multiplexer feeds no register through such a term.

Trials
------

The bypass was written with kept kit cells (an inverter and an AO22), which
have no consensus term. The synthesis estimate then timed ``rst_n`` through
the AO22 to ``apb_rdata`` against the 4 ns APB output budget, because it
carries no case analysis through a kept cell, and reported the clock missed
by 131 ps. Disabling that arc in the synthesis script did not change the
estimate. Passing the pin through a kept buffer left the OA222 in place. A
kept module for the bypass made the estimate worse (2.7 ns at ``pclk``).
None of the trials was kept.

Status
------

The item stays open. The next attempt keeps the kit-cell bypass and checks
after placement, where the timer does apply the case analysis, whether the
estimate's false path costs any real slack, before it is taken into the
RTL. The crossings of the APB handshake, the
unread pointer bits and the clock-gate enables are listed in the top's
sign-off configuration and pass.
