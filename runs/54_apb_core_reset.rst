==================================================================
Run 54: the APB side's core reset through a pclk synchronizer
==================================================================

The APB side took ``rst_n`` through a reset synchronizer whose output fell
as soon as ``rst_n`` did. A core reset that fell inside a ``pclk`` cycle
therefore moved ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` between
``pclk`` edges, and its fall reached the next state of ``state_q`` and
``request_q`` through different logic. A split there left ``request_q`` set
in IDLE, which kept the core's acknowledge high after the reset and hung
every later access to a ``clk`` register until ``presetn``.

The mending (commits ``2fcd87a`` to ``45761a7``):

- ``u_core_reset_pclk_sync`` is a plain two-flop synchronizer of ``rst_n``,
  so both edges of the core reset reach the APB side at ``pclk`` edges, two
  edges after ``rst_n`` changes.
- The APB state machine is one-hot, and the request to the core domain is
  its wait-acknowledge state, so no mixed state can exist. A waiting access
  ends with ``apb_slverr`` in the cycle in which the reset is seen.
- The snapshot holds through a core reset and is not captured again while
  the core is in reset, because the APB side may still take an acknowledged
  snapshot in the two ``pclk`` cycles before it sees the reset. Without the
  capture guard, reads whose acknowledge came first returned 0 in
  simulation (``ERROR_ROW`` 0x246, ``ELEMENTS`` 0xDC and ``ERROR`` 0x4
  expected).
- The bench run ``apb`` drops ``rst_n`` at 18 points inside accesses to the
  five ``clk`` registers, and the APB master fails any change of the APB
  outputs between ``pclk`` edges in every run.

Both levels were then built again from synthesis at 833 ps. The slice's
final DEF is byte for byte release 1.4's (MD5 ``5e47bf4c``), since its RTL
and flow did not change.

1. Bench
========

The table gives the run ``apb`` at 909 ps on the RTL before and after the
mending, with the new cases in both.

=====================================  ==========================  ==========================
Case                                   Release 1.4 RTL             Run 54 RTL
=====================================  ==========================  ==========================
Reset 1 ps to 2.2 ns into the access   passes (outputs move with   slverr after 3 cycles
                                       the master's own drive)
Reset 2.9 to 9.9 ns into the access    8 failures, outputs move    slverr after 3 cycles
                                       between edges
Reset in a later wait cycle            passes                      slverr after 4 cycles, or
                                                                   the value read before the
                                                                   reset after 5
Run verdict                            BENCH FAIL, 8 errors        BENCH PASS at 909 and 833 ps
=====================================  ==========================  ==========================

One failure line of the old RTL:

::

    BENCH FAIL cycle 8236: apb: apb_ready 0->1 apb_slverr 0->1 at 7486.600 ns, 3.300 ns after the last rising pclk edge, between edges

A first version took the synchronized ``core_rst_n`` into the ``pclk``
synchronizer. It released the APB side two ``clk`` edges later, and the run
``core_reset`` then failed its access in the first ``pclk`` cycle after the
release (``slverr 1, expected 0``), so the synchronizer takes ``rst_n``
itself. The interface specification, section 7, gives the edges at which
the APB side sees the reset start and end.

2. Layout
=========

The first top floorplan stopped in the constraint check. ``check_setup``
listed the synchronizer's first stage, which only the ``set_max_delay``
from the reset ports times, and wrote "There is 1 unconstrained endpoint."
in the singular, which the check did not read (commits ``2d35d33`` and
``f27eb5f``). With the ``set_max_delay`` removed from a copy of the
constraints, the stage stops on that endpoint:

::

    Error: floorplan.tcl, 44 check_setup found unconstrained or unclocked paths: unconstrained endpoint u_core_reset_pclk_sync.stage1_q$_DFF_P_/D

The first complete build met every own check but one: the flat timing at
833 ps read -2.7 ps on ``rowptr_valid`` into
``u_rowptr_buffer.occupancy_q[6]`` and -1.4 ps on ``lane_ready`` into
``u_core_regs.transfer_q[4]``, where the top alone read +10.9 ps. The top's
constraints refer the port delays to the register nearest the mean clock
arrival, 338.8 ps at SS over the top's own registers and 348.0 ps over the
unit's, and the ECO, judged on the top alone, had found nothing to repair.
The top's ECO now reads the constraints with the core ports referred to the
unit's mean arrival (``flow/unit_reference.tcl``, review L56, commit
``493323a``):

::

    unit reference: mean 351.4 ps over 25645 registers, top alone 338.8 ps
    routed         setup   -2.8 ps, hold   11.0 ps; failing ends: setup 2, hold 0; slew 0, capacitance 0, fanout 0
    repair: 71 cells added, 0 removed, 18 resized, 0 moved; 50 nets rerouted
    repaired       setup   14.0 ps, hold   11.0 ps; failing ends: setup 0, hold 0; slew 0, capacitance 0, fanout 0

The class stage rebuilt 1,362 hold cells in place of 887 and padded the
named hold classes with 321. Every own check of ``make layout`` passed
(27 lines in ``build/layout_checks.txt``), and the flat timing reads
+93.1 ps at 909 ps and +17.1 ps at 833 ps.

3. Results
==========

The table gives the sign-off's figures with release 1.4's (run 51).

===================================  =====================  =====================
Figure                               Run 51                 Run 54
===================================  =====================  =====================
Slice setup, 909 / 833 ps            +104.6 / +37.2 ps      +104.6 / +37.2 ps
Top setup, 909 / 833 ps              +107.0 / +31.0 ps      +105.0 / +29.0 ps
Slice / top hold                     +7.5 / +12.0 ps        +7.5 / +9.3 ps
Flat setup, 909 / 833 ps             +93.3 / +17.3 ps       +93.1 / +17.1 ps
Flat hold, FF                        +7.5 ps                +7.5 ps
Flat skew, SS / TT / FF              93.0 / 72.1 / 65.0 ps  91.7 / 72.1 / 63.6 ps
Port registers, spread slice / top   9.1 / 16.3 ps          9.1 / 18.1 ps
Top placed cells                     23,202                 23,667
Top spare groups                     21                     20
Unit hold cells                      5,088                  5,278
SLVT share, slice / top              15.7 / 14.9%           15.7 / 13.7%
IR drop at 833 ps, slice / top       0.99 / 1.59%           0.99 / 1.59%
Power, top, 909 / 833 ps             223.81 / 238.66 mW     223.99 / 238.86 mW
Mutants of the top, all / control    28 of 30 / 18 of 20    28 of 30 / 17 of 20
===================================  =====================  =====================

The top's scan chains hold 2,193, 2,192 and 2,192 flops, the first of them
inverting, and the APB chain 80, not inverting. The spare sites are placed
by the registers after global placement, and this placement gave 20 groups
at the top, all in reach (worst 22.6 um). The top's new mutant survivors
are listed in the design review, section 4. Survivor 91 is the
wait-release state, which the acknowledge's timing keeps from being
entered at either grade.

4. Coupled estimate
===================

The router's estimate (``make crosstalk``) reads as follows, with run 51's
in parentheses.

================  ==================  ==================  ==================
Reading (ps)      Slice               Top                 Flat
================  ==================  ==================  ==================
Setup, 909 ps     -49.4 (-49.4)       -90.6 (-83.5)       -98.1 (-64.3)
Setup, 833 ps     -129.6 (-129.6)     -191.8 (-177.7)     -188.5 (-158.9)
Hold              -13.3 (-13.3)       -23.2 (-9.5)        -17.5 (-14.9)
================  ==================  ==================  ==================

The top reads worse than release 1.4. Its worst hold is ``lane_ready[7]``
into ``g_lane[7].u_lane.output_valid_q`` (-23.2 ps). No cure was tried.

5. What was not run
===================

The metal trial does not fit this layout (run 55). The coupled classes and
the slice's IR reading were not looked into.
