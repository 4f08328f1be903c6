===============================================================
Run 12: clock trunk, scan order by clock leaf and the ECO stage
===============================================================

Run 09 signed off both levels with the tree builder's own clock tree from
the corner port. This run drew the plan's trunk, counted the hold buffers by
cause, added the ECO stage between routing and the final stage, and signed
both levels off again against the limits as they stand at RTL freeze (the
outline goals, the slice's 28,000 cells and IR shares of 1.2% and 1.8%). The
trials were built in a scratch build folder from the commits that led to
``ceae313``; the figures below come from the build of commit ``bb7daa6``,
whose layout is that of ``ceae313``. The RTL is that of run 09.

Clock structure
---------------

The first trial drew an H-tree of eight taps over the north strip and let
the tree builder build the leaves under the taps and the clock gates. The
builder does not balance the gated trees against the taps when it is given
the nets, and the tap branches came out 312 to 470 ps late on the estimated
wires. A second trial rooted the strip's tree at the middle of the strip;
the builder also rebuffered the port net ahead of the trunk until that net
was held, and the strip came out 380 ps against the slices' 267 ps. The
strip's tree is therefore built from a buffer beside the port, as in run 09,
and the trunk serves the slices alone: four BUFx12f over 216 um from the
port to a point above the middle of the slice row, and one level of an H to
the four slice clock pins, which arrive within 1 ps of each other.

The first balance took the slices' insertion from the range of their
Liberty clock-tree arcs and aligned the slice pins with the strip, so the
slices' registers came out 47 ps after the strip's and the flat skew was
126 ps. The slice's final view session now writes the clock arrival of its
earliest and latest register at SS (134.0 and 164.0 ps from its pin), which
the balance adds to the pin's arrival. The estimates before routing put the
strip's tree about 25 ps later than its extracted wires and the trunk about
7 ps later, so the ECO stage evens the branches out again on the extracted
wires. It added no buffer in this build, where the clock-tree stage had put
two delay buffers in front of the strip.

::

    clock balance: round 0 clkbuf_slices          centre  358.3 ps
    clock balance: round 0 clkbuf_strip           centre  289.6 ps
    clock balance: round 2 clkbuf_strip           centre  340.1 ps
    clock balance: clkbuf_strip has 2 delay buffers
    clock balance: clkbuf_slices          centre  346.2 ps, 0 delay buffers   (ECO, extracted)
    clock balance: clkbuf_strip           centre  341.5 ps, 0 delay buffers

Flat at SS, the top's registers are now clocked at 326 to 357 ps and the
slices' at 340 to 367 ps, with the slices' SRAMs up to 370 ps. The spread
without derates is 44 ps against 51 ps in run 09 (290.7 to 341.4 ps). The
flat check counts skew as the latest late arrival less the earliest early
one, with the 5% derates and without the common-path credit, and that gives
96.1 ps against 95.1 ps in run 09. The aim of 70 ps is not reached. What
limits it is the derates on the shared insertion: at 330 to 370 ps of
insertion they open the early and late arrivals of one register by about
50 ps, more than the 44 ps of spread. The slice's own insertion of 134 to
164 ps sets a floor under the insertion of the whole unit.

Hold by cause
-------------

``scripts/hold_classes.tcl`` puts each hold buffer in the class of the
shortest path through it. Run 09's largest class was the top's scan shift
paths, 1,995 buffers. Of the shift paths between two flops on one leaf of
the clock tree none had a hold buffer, while 1,701 of 4,818 between leaves
had one, because the derates and the skew between leaves exceed what the
SI input's hold leaves of the flop's clock-to-output at FF. The chains are
now reordered by clock leaf once the tree stands, which took the top's
class to 219 and the slice's from 315 to 223.

Hold buffers placed before routing were sized on estimated wires, on which
the trunk to the slices is up to 37 ps slower than it routes. A memory-port
input of slice 0 (``val_req_ready[0]``) carried five hold buffers and kept
66.9 ps of hold slack at FF once extracted, and its setup into the slice's
request clock gate failed by 15.8 ps in flat timing. The ECO stage of the
top therefore takes out the 4,180 hold buffers of the route stage and
repairs hold again on the extracted wires, which put back 3,814.

The memory-port inputs of the slices became the largest class. The port
budgets have a minimum delay of 0 ps from the mean clock arrival, and the
slices' registers, which run 09 clocked about 25 ps before the top's, are
now clocked with them. Each input bit then needs the hold time, the 8 ps of
hold uncertainty and the derates in delay. That is a cost of clocking the
levels together, and the locked port budgets leave no other cause to fix.
The table gives the classes of both levels.

==============================  ========  ========  ========  ========
Class                           Top 09    Top 12    Slice 09  Slice 12
==============================  ========  ========  ========  ========
Scan shift                      1,995     219       315       223
Memory-port inputs to slices    560       2,242     n/a       n/a
Memory ports of the level       2         0         497       500
Other ports                     829       1,042     136       136
Slice to top                    194       111       n/a       n/a
Within the level                93        166       301       310
APB                             32        34        n/a       n/a
Total                           3,705     3,814     1,249     1,169
==============================  ========  ========  ========  ========

ECO stage
---------

``flow/eco.tcl`` opens the routed database, extracts it and times both
corners, balances the clock branches of the top, repairs slew, capacitance,
setup and hold (the top after taking its hold buffers out), legalizes the
new and resized cells with the standing ones locked, removes the wires of
every net whose pins changed, routes those nets, checks the routing and
saves ``10_eco``. Its report of this build:

::

    sgu_top   routed         setup   24.0 ps, hold    8.4 ps; failing ends: setup 0, hold 0
    sgu_top   repaired       setup   44.4 ps, hold    5.7 ps; failing ends: setup 0, hold 0
    sgu_slice routed         setup   17.1 ps, hold   10.6 ps; failing ends: setup 0, hold 0
    sgu_slice eco: nothing to repair

``eco-clean`` requires that the clean slice comes out of the stage as
routed, and its DEF equals the routed one. ``eco-fault`` makes hold fail on
purpose in a copy of the routed slice: all 1,168 hold buffers are swapped to
SLVT (worst hold +4.2 ps) and the leaf clock buffer above the worst end to
RVT (-10.2 ps, 19 failing ends). The stage found and repaired it:

::

    damage: clock buffers clkbuf_leaf_1__05077_ swapped to RVT, worst hold slack -10.2 ps
    routed         setup   17.1 ps, hold  -10.2 ps; failing ends: setup 0, hold 19
    eco repair: 620 cells new, moved or resized, wires of 818 nets removed
    eco repair: detailed route left 0 violations
    repaired       setup   17.1 ps, hold   11.9 ps; failing ends: setup 0, hold 0

Sign-off
--------

Both levels were signed off whole on this build, the slice first, with
``--record``, which wrote their figures to ``runs/signoff.csv``:

::

    SIGNOFF PASS sgu_slice: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS sgu_top: 31 passed; not applicable: frozen, antenna, record

The goals pass: the outlines of 8,185 and 58,425 um2 against 8,200 and
58,500 um2, and the bench's 8.0 elements a cycle and 5-cycle slot reads.
The antenna check is not applicable at both levels, because the kit has no
antenna rules (the sign-off report's reason). The project's own checks ran
on the same build and passed: the floorplan and scan targets, the scan shift
through all 20 chains of the final netlists, the four-state runs, flat
timing in both modes at SS, TT and FF, the ECO checks and the view accuracy
check, each with its fault target failing as required.

The top's worst IR drop lies at the supply pins of slices 1 to 3, 10.3 mV
(1.47%) at slice 2, because the slices draw their current through the top's
M9 to M6 stacks. The top's own strip drops less. The picture is the top's VDD
drop map, drawn by ``scripts/ir_map.py`` from the node voltages of this
run's sign-off (blue 0 mV to red 10.3 mV, each slice and macro a square at
its supply node).

.. image:: ../doc/images/sgu_top_ir_VDD_r12.png

Before and after
----------------

The table compares the figures of run 09 with this run. Timing figures
are the sign-off's unless marked flat.

==================================  ======================  ======================
Figure                              Run 09                  Run 12
==================================  ======================  ======================
Setup at SS, slice / top / flat     +26.4 / +45.6 / +33.3   +26.2 / +43.3 / +16.7
Hold at FF, slice / top / flat      +7.0 / +4.6 / +4.5      +5.1 / +5.0 / +5.7
Flat skew at SS / TT / FF           95.1 / 66.7 / 53.4 ps   96.1 / 73.2 / 65.1 ps
Flat insertion at SS                246 to 341 ps           273 to 370 ps
Spread without derates at SS        51 ps                   44 ps
Hold buffers, slice / top           1,249 / 3,705           1,169 / 3,814
Placed cells, slice / top / unit    18,307 / 35,363 /       18,229 / 36,097 /
                                    108,591                 109,013
IR drop, slice / top / sum          0.79 / 1.47 / 2.26%     0.73 / 1.47 / 2.20%
Power, slice / top with slices      48.8 / 222.2 mW         48.8 / 222.6 mW
==================================  ======================  ======================

The IR sum is per rail against the unit's 3%, and VDD and VSS agree within
0.002%. Placed cells leave out fill and count the slice four times in the
unit (specification, section 10.2).

Worst paths
-----------

The worst paths of each level (sign-off) and of the flat check follow.

=========  ======  ===================================================  =======  ===============================================
Timing     Check   Start and end                                        Slack    What dominates
=========  ======  ===================================================  =======  ===============================================
slice      setup   ``u_tracker.free_tag_q[3]`` to ``free_tag_q[0]``      +26.2    the free-tag search over 48 entries
slice      hold    ``cfg_index_base[41]`` to a work-queue entry          +5.1     a 0 ps minimum budget at a short input path
top        setup   ``rowptr_valid`` to ``u_rowptr_buffer.occupancy_q``   +43.3    410 ps of input budget and an adder chain
top        hold    ``g_lane[6]`` spare data to ``g_lane[5]`` output      +5.0     a shift path between two gated leaves
                   data, scan input
flat SS    setup   ``rowptr_valid`` to ``u_rowptr_buffer.occupancy_q``   +16.7    the same path, from the unit's later mean
                                                                                  arrival (366 ps against the top's 337 ps)
flat SS    hold    ``u_desc_intake.index_base_q[19]`` to ``[5]``, scan   +23.0    the flop's own clock-to-output
flat FF    setup   ``rowptr_valid`` to ``u_rowptr_buffer.occupancy_q``   +213.2   the input budget
flat FF    hold    ``g_lane[6]`` spare data to ``g_lane[5]`` output      +5.7     35 ps between the two gated leaves (178.6 and
                   data, scan input                                               213.9 ps)
=========  ======  ===================================================  =======  ===============================================

What failed or went unchecked
-----------------------------

* The flat skew aim of 70 ps is not reached (96.1 ps at SS); its cause is
  given above.
* The memory-port hold class grew from 560 to 2,242 buffers, a cost of
  clocking the levels together against a 0 ps minimum port budget.
* Hold at FF is +5.0 ps at the top and +5.1 ps in the slice, just above the
  5 ps margin that the flow repairs to, and flat setup at SS fell from
  +33.3 to +16.7 ps because the unit's mean clock arrival, from which the
  port budgets count, moved later with the slices.
* The trunk trials were built in a scratch folder and are not reproduced by
  make; their figures are placement estimates from those builds.
* The levels' hold margins rest on the 5% derates and 8 ps of hold
  uncertainty alone. No crosstalk analysis was run.
