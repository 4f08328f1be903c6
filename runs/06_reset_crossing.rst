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

The reset synchronizer's output is ``scan_mode ? rst_n : stage2``. Because
``stage2`` is cleared asynchronously by ``rst_n``, it is low whenever the
pin is, and synthesis folded the multiplexer into one OA222 cell whose
functional-mode value is ``rst_n AND stage2``. The raw reset therefore
reaches the synchronous reset logic of about 600 top registers and clock
gates in functional mode without passing the synchronizer, although the RTL
routes it through the two flops. ``presetn``, whose synchronizer was not
folded, reaches only its two flops.

Trial
-----

The bypass was written with kit cells (an inverter and an AO22) that
synthesis keeps. The synthesis estimate then timed ``rst_n`` through the
bypass of the pclk-side core reset synchronizer to ``apb_rdata`` against the
4 ns APB output budget, since it does not carry the scan_mode case analysis
through that cell, and reported the clock missed by 131 ps, with the
dealer's group counter falling from -6 to -72 ps. The trial was not kept.

Status
------

The item stays open in the pending list. The next attempt removes the scan
bypass from the pclk-side copy of the core reset, which only reports the
core's reset to the APB side, and keeps the kit-cell bypass on the two
resets that the plan bypasses. The crossings of the APB handshake, the
unread pointer bits and the clock-gate enables are listed in the top's
sign-off configuration and pass.
