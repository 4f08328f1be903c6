================================================================
Run 51: release 1.4's layout, with spares sited on the change
================================================================

Both levels were built again from synthesis at 833 ps with the fixes of
run 49 and the spare plan of run 50: three groups on
``u_row_walker.row_number_q`` and three on ``u_core_regs.error_row_q``,
groups in a placement region joined to it, the revision ties abutted and
fixed after legalizing, and the timing views written with each gate input
timed alone (commits ``c054465`` to ``0b126f0``). The slice holds 11 groups
and the top 21. Every own check of ``make layout`` passed, and the four
sign-off runs gave SIGNOFF PASS with ``--record`` (commit ``bcce864``).

1. Stages
=========

Global routing of the top ended without overflow after three extra passes,
and the router left no violation at either level. At the top the class
stage ran the routed clock balance (both branches within their centre),
rebuilt the hold cells and then ruled and padded the classes. The ECO found
nothing to repair at either level.

::

    rebuild    hold cells                   1268     1032        0      0      0         0
    ruled      named hold                      0        0        0      0     49        49
    padded     named hold                    296        0        0      0      0         0
    routed         setup   25.7 ps, hold   13.8 ps; failing ends: setup 0, hold 0; slew 0, capacitance 0, fanout 0
    eco: nothing to repair

The slice's views changed with the view setting, and the top, which is
laid out against them, was built again from its floorplan (08:09). This
run's figures are of that top.

2. View accuracy
================

The view accuracy check failed on the first views of this build, as in run
49, on one row:

::

    top    SS  rowptr  in   hold       61.0              73.6            -12.6             6.5  FAIL

The router times inputs of one gate that carry one signal as switching
together. The row-pointer buffer's AO33 muxes take a select and its
complement, and on early edges the router's delay of ``_16675_`` was
18.1 ps against 26.0 ps with the setting off and 26.0 ps in flat timing,
which made ``occupancy_q[6]`` the worst hold endpoint of ``rowptr_valid``
in the view writer. The view sessions now turn the setting off (review
L54), and the check passes all 100 rows; the row reads -0.2 ps.

3. Results
==========

The table gives the sign-off's figures with release 1.3's (run 44).

===================================  =====================  =====================
Figure                               Run 44                 Run 51
===================================  =====================  =====================
Slice setup, 909 / 833 ps            +96.1 / +23.5 ps       +104.6 / +37.2 ps
Top setup, 909 / 833 ps              +101.4 / +25.4 ps      +107.0 / +31.0 ps
Slice / top hold                     +8.2 / +6.3 ps         +7.5 / +12.0 ps
Flat setup, 909 / 833 ps             +79.1 / +3.1 ps        +93.3 / +17.3 ps
Flat hold, FF                        +8.3 ps                +7.5 ps
Flat skew, SS / TT / FF              97.5 / 76.7 / 67.4 ps  93.0 / 72.1 / 65.0 ps
Port registers, spread slice / top   8.5 / 17.6 ps          9.1 / 16.3 ps
Slice cell area                      3,023.7 um2            3,067.4 um2
Top placed cells                     22,491                 23,202
Unit hold cells                      5,030                  5,088
SLVT share, slice / top              15.6 / 13.4%           15.7 / 14.9%
IR drop at 833 ps, slice / top       0.78 / 1.58%           0.99 / 1.59%
Power, slice, 909 / 833 ps           49.31 / 52.60 mW       49.50 / 52.81 mW
Power, top, 909 / 833 ps             222.67 / 237.41 mW     223.81 / 238.66 mW
===================================  =====================  =====================

The area and cell figures hold the spares: 43.9 um2 and 330 cells in the
slice, 84.1 um2 and 630 cells at the top. Without them the slice has
3,023.5 um2 and the top 22,572 placed cells. The slice's IR drop reads
0.21 points higher than run 44's, though its power rose by 0.2 mW; the
cause was not looked for, and the drop stays within its 1.2% share.

4. Own checks
=============

``make layout`` wrote this table to ``build/layout_checks.txt``:

::

    pass eco-clean                     pass hold-budget
    pass eco-fault                     pass hold-budget-fault
    pass check-floorplan-slice         pass spare-reach
    pass check-floorplan-top           pass spare-reach-fault
    pass check-floorplan-fault         pass revision-pairs
    pass scan-shift                    pass revision-pairs-fault
    pass four-state-netlist            pass model-accuracy
    pass four-state-top-netlist        pass model-accuracy-fault
    pass four-state-top-netlist-fault  pass port-timing-fault
    pass flat-timing-fault             pass flat-timing GRADE=909
    pass macro-table                   pass port-timing GRADE=909
    pass macro-table-fault             pass flat-timing GRADE=833
    pass pin-check                     pass port-timing GRADE=833
    pass pin-check-fault

``spare-reach`` found every register within reach, with the worst APB
register at 16.2 um, and its fault removed group 02, the only group in
reach of 234 slice registers. ``make signoff`` was not run on this build;
the release run 53 runs it.

5. Coupled estimate
===================

The router's estimate (``make crosstalk``) reads as follows, with run 44's
in parentheses.

================  ==================  ==================  ==================
Reading (ps)      Slice               Top                 Flat
================  ==================  ==================  ==================
Setup, 909 ps     -49.4 (-19.2)       -83.5 (-67.8)       -64.3 (-72.5)
Setup, 833 ps     -129.6 (-100.7)     -177.7 (-149.4)     -158.9 (-162.0)
Hold              -13.3 (-14.1)       -9.5 (-13.9)        -14.9 (-14.6)
================  ==================  ==================  ==================

The slice reads 30.2 and 28.9 ps worse than release 1.3, in the class
``u_drain->u_drain`` (``head_slot_q[7]`` into ``head_expected_q[1]``,
-49.4 and -129.6 ps), and the top 28.3 ps worse at 833 ps, in the class
``g_lane->g_lane`` (lane 1's ``slice_q[2]`` into ``output_data_q[18]``,
-177.7 ps). Both classes were already under zero in release 1.3, and the
flat reading is better. It stays an analysis, not a bar, and no cure was
tried.

6. What was not run
===================

The cause of the slice's higher IR reading and a cure for the two coupled
classes were not looked for.
