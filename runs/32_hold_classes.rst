==============================================================
Runs 32 to 39: named hold classes and the held outline
==============================================================

Runs 32 and 33 take the layout of run 29 and change only the top's ECO
stage, so that the slice of both is run 29's byte for byte. They were built
in scratch copies of the working tree from the route stage on, and read
with ``make crosstalk`` at both grades. Commit ``6b6f064`` holds the flow of
run 32; its build in the repository's own build folder gave the same final
DEFs of both levels byte for byte. Run 34 signed run 32's layout off,
run 35 built it again with release 1.0's outline, and runs 37 and 38 cure
what the reading of run 35 named (sections 5 to 9); run 39 was a
trial that was not kept (section 11). Run 37's flow, built
again from its commit in the repository's own build folder, gave run 37's
coupled readings to the tenth of a picosecond. The number 36 is not used.

1. Cause
========

Run 29's coupled hold at FF was worse than release 1.2's at the top
(-29.3 against -26.4 ps) and flat (-23.6 against -20.5 ps). Two classes
held the worst figures, and their paths had more plain hold than the ECO's
rule limit of 20 ps, so no rule reached them:

- ``lane_ready`` into ``u_core_regs.transfer_q``: -29.3 ps at the top over
  10 of 40 ends. The transfer counts are crossing registers and stand in
  the crossing region by the APB pins, so the net from the lane logic's
  gate to them runs 40 to 114 um (``_10631_``: 62.7 um between pins 60 um
  apart, 49% of its capacitance coupled). Their plain hold is 27.8 to
  45.7 ps at FF. This is a long net by placement, not a detour as run 21's
  record took it to be.
- the row-pointer buffer's macro inputs: -24.0 ps at the top over 67 of 381
  ends, -22.0 ps flat. The address bits from the hold buffers to the RAM run
  side by side on M5 for about 18 um (``_07866_`` beside ``_07867_``: 60%
  of the victim's capacitance coupled, 2.0 fF from the neighbour). Their
  plain hold is 14.8 to 26.9 ps.

2. What each run changed
========================

Both runs add a step to the top's ECO after its hold repair. Every net over
10 um on a path into a class endpoint within 50 ps of plain hold at FF,
measured by its span or its drawn wire, gets the spacing rule
(``victim_spacing``, twice the least spacing on M2 to M7), and those nets
are routed again: 110 ends within the limit, 50 nets ruled, no router
violation. Run 33 stops there. Run 32 then pads the two classes alone: a
hold uncertainty of 51 ps on the clock pins of their registers and RAMs
(the clock's 8 ps and 43 ps more) lasts for one hold repair, which with its
margin of 7 ps takes every class endpoint to a plain hold of at least 50 ps,
and is taken off before the stage saves. It added 298 delay cells, which
were legalized with the standing cells locked and routed clean. The 50 ps
follow from the 45 to 70 ps by which the classes' coupled hold fell short
of their plain hold in run 29. No coupling figure enters the repair: the
classes and the margin are named in ``flow/sgu_top.tcl``.

3. Figures
==========

The router's estimate in ps, func mode, setup at SS and hold at FF, worst of
each level. Release 1.2 is run 20. The slice is run 29's in runs 29, 32 and
33.

================  ========  ========  ========  ========  ========  ========
Reading           Slice     Top       Flat      Slice     Top       Flat
                  909       909       909       833       833       833
================  ========  ========  ========  ========  ========  ========
Setup, 1.2        -27.7     -121.5    -118.1    -109.7    -208.1    -209.8
Setup, run 29     +3.9      -65.3     -47.0     -76.5     -156.1    -141.2
Setup, run 33     +3.9      -64.7     -44.9     \-        \-        \-
Setup, run 32     +3.9      -70.6     -45.4     -76.5     -156.9    -141.2
Hold, 1.2         -19.9     -26.4     -20.5     -19.9     -26.4     -20.5
Hold, run 29      -13.3     -29.3     -23.6     -13.3     -29.3     -23.6
Hold, run 33      -13.3     -29.3     -24.5     \-        \-        \-
Hold, run 32      -13.3     -9.8      -14.2     -13.3     -9.8      -14.2
================  ========  ========  ========  ========  ========  ========

Plain, run 32 reads setup +75.3 / +94.7 / +94.7 ps at 909 ps and
+9.3 / +18.7 / +18.7 ps at 833 ps (slice, top, flat), and hold +8.3, +9.7
and +8.3 ps. Shift mode gives the same hold within 1 ps, and over 245 ps
of setup with coupling at every level. No register is unclocked in shift.
The clock spread with coupling is 52.7 ps in the slice at SS, 80.7 ps at
the top and flat. Skew and insertion do not move with coupling in the
estimate.

The rules alone (run 33) lowered the victims' coupled share, from 60% to
21% on the worst address net and from 49% to 23% on the worst
``lane_ready`` net, but left the classes' worst paths where they were: the
lane_ready class read -29.3 ps and the row-pointer class -23.9 ps. The
padding (run 32) took the lane_ready class to -7.1 ps over 2 of 40 ends and
the row-pointer class out of the failing list at FF.

The padding has a cost in setup. The row-pointer class at SS now fails with
coupling at 909 ps: -70.6 ps over 34 of 118 ends, from
``u_rowptr_buffer.commit_beat_q[4]`` to the upper RAM's ``addr_in[1]``
(plain setup of that class stays positive, and the top's plain setup is
+94.7 ps). That makes the top's coupled setup at 909 ps 5.3 ps worse than
run 29's, still 50.9 ps better than release 1.2's.

The failing classes with coupling after run 32, worst first, at 909 ps:

======  ======  ========================================  =======  ========  ========
Level   Corner  Class                                     WNS      TNS       Fail/ends
======  ======  ========================================  =======  ========  ========
top     SS      row-pointer reads into the RAMs           -70.6    -718.2    34/118
top     SS      top_to_slice (dealer to slice 3)          -65.4    -102.3    2/23
top     SS      ``g_lane->u_desc_intake``                 -57.2    -101.5    2/2
top     SS      ``u_row_walker->u_row_walker``            -53.0    -53.0     1/1
flat    SS      ``u_dealer->u_desc_intake``               -45.4    -78.1     2/2
flat    FF      head_to_top                               -14.2    -664.7    158/5418
flat    FF      ``slice:u_tracker->u_value_buffer``       -13.9    -221.2    32/420
slice   FF      ``u_tracker->u_value_buffer``             -13.3    -51.0     7/47
top     FF      head_to_top                               -9.8     -152.7    55/4746
top     FF      lane_ready                                -7.1     -10.3     2/40
======  ======  ========================================  =======  ========  ========

The flat time that the top takes to each slice pin group at 833 ps, the
worst slice, with coupling, against the slice's budget (release 1.2 in
brackets): ``work_`` inputs 714.7 ps against 415 (603.0), descriptor fields
968.9 against 310 (677.8; these now have two core cycles, which the
one-cycle budget leaves out), ``head_`` outputs 812.3 against 670 (895.5),
status 555.2 against 465 (693.5), ``head_credit`` 413.0 against 480
(536.5), ``work_ready`` 637.8 against 645 (710.2), reset 452.2 against 445
(398.9). The groups over budget stay open with the coupled bars.

4. Verdict
==========

Run 32's coupled estimate is better than release 1.2's at every level and
both grades, in setup and in hold, so the release rule of the plan allows
release 1.3 on its layout once every sign-off passes (run 34). The bars of
at least 0 ps with coupling stay unmet at the top and flat in setup at both
grades and in hold, and in the slice in hold at both grades and in setup
at 833 ps; the
attempts and what limits each are in runs 21 to 33 (review L39 to L42).
The top's hold cells are 1,696 of 2,300, the unit's 4,692 of 6,300
(``make hold-budget``).

The reports are ``build/crosstalk/909`` and ``build/crosstalk/833`` of run
32's build.

5. Run 34: sign-off of run 32's layout
======================================

Run 32's layout was signed off with its views committed (``02827bf``) and
``--record``, slice first at each grade. The slice passed at both grades
(setup +97.6 and +31.6 ps, hold +8.1 ps, cell area 3,024.2 um2), and the top
passed at 833 ps (setup +26.4 ps, hold +9.5 ps, 22,668 placed cells). The
top at 909 ps failed one check, ``faults``: the two descriptor faults look
for the slice's assertion messages in the output of the four-state run, and
the script printed only its own verdict lines, although the assertions
fired. The script now prints the simulator's error lines too (``2d36d5e``),
and the faults check alone then passed at 909 ps (5 of 5).

The run also showed that the layout was not release 1.2's outline: the
slice's die was 73.872 x 110.16 um (8,137.7 um2) and the top's
332.208 x 174.96 um (58,123.1 um2). The slice's core followed the netlist,
from which the descriptor multicycle path took 138 cells, so it came out a
track narrower, and the top's width follows the slice's. The pin check
passed, since no pin stands on the east edges, and the sign-off's area
goals passed, since both are smaller. The outline is a hand-off view, so
run 34 is not a release; the flow now holds the slice's core at release
1.0's 72.144 x 108.0 um (``10e699d``, review L43), and run 35 builds the
layout again.

6. Run 35: the layout again with the held outline
=================================================

Run 35 is the flow of ``10e699d``: run 32's, with the slice's core held at
72.144 x 108.0 um. The slice is 74.304 x 110.16 um and the top
333.936 x 174.96 um again, and ``make pin-check`` passes on its abstracts.
The wider core changes the slice's placement from the start, so every
figure moves; the route stage ruled 165 slice nets and the top's 253.

================  ========  ========  ========  ========  ========  ========
Reading           Slice     Top       Flat      Slice     Top       Flat
                  909       909       909       833       833       833
================  ========  ========  ========  ========  ========  ========
Setup, 1.2        -27.7     -121.5    -118.1    -109.7    -208.1    -209.8
Setup, run 35     -10.7     -100.1    -85.9     -92.9     -205.5    -168.9
Hold, 1.2         -19.9     -26.4     -20.5     -19.9     -26.4     -20.5
Hold, run 35      -24.9     -16.9     -25.4     -24.9     -16.9     -25.4
================  ========  ========  ========  ========  ========  ========

Setup is better than release 1.2's at every level and grade, but hold with
coupling is worse in the slice and flat. The slice's worst hold class is
the value buffer's register-file inputs: the return data, the drain's read
enables and the tracker's write enables fall 35 to 45 ps short of their
plain hold with coupling. Hold cells: slice 819, top 2,032, unit 5,308
(``make hold-budget``).

7. Run 37: the slice's named hold class
=======================================

Run 37 (``944091a``) names that class in the slice as run 32 named the
top's: nets over 10 um on paths within 40 ps of plain hold into the value
buffer's macros get the spacing rule (95 ends, 178 nets), and a hold
uncertainty of 43 ps on the macros' clock pins pads the class alone for one
hold repair (157 hold buffers). The class step now runs when the ECO has
nothing else to repair, which is the slice's case. The 40 ps, less than the
top's 50 ps, keep the slice within its 1,000 hold cells.

================  ========  ========  ========  ========  ========  ========
Reading           Slice     Top       Flat      Slice     Top       Flat
                  909       909       909       833       833       833
================  ========  ========  ========  ========  ========  ========
Setup, 1.2        -27.7     -121.5    -118.1    -109.7    -208.1    -209.8
Setup, run 37     -25.4     -97.1     -83.8     -121.1    -196.1    -175.6
Hold, 1.2         -19.9     -26.4     -20.5     -19.9     -26.4     -20.5
Hold, run 37      -12.8     -11.0     -13.8     -12.8     -11.0     -13.8
================  ========  ========  ========  ========  ========  ========

Plain, run 37 reads setup +84.1 / +106.4 / +97.7 ps at 909 ps and
+18.1 / +30.4 / +21.7 ps at 833 ps (slice, top, flat), and hold +8.6,
+9.9 and +8.6 ps. Shift reads the same hold except flat (-15.6 ps), and
over 200 ps of setup with coupling at every level; no register is
unclocked. The coupled clock spread at SS is 53.5 ps in the slice, 80.8 ps
at the top and 87.9 ps flat. Hold cells: slice 976 of 1,000, top 1,598 of
2,300, unit 5,502 of 6,300.

Hold with coupling is now better than release 1.2's at every level. The
slice's setup at 833 ps is not: -121.1 ps against -109.7 ps. Its worst class
is ``u_index_request -> u_work_queue`` (2 of 4 ends, from
``allocate_pointer_q[3]`` to ``u_work_queue.ready_q``), and four more
classes lie between -87 and -107 ps: the return data into the value
buffer (-106.9 ps, 400 of 605 ends), the expansion into the drain
(-100.2 ps), the drain's own head registers (-95.2 ps) and the tracker into
the value buffer (-87.7 ps). The padding changed no placement before the
ECO, yet moved this reading by 28 ps against run 35: at 833 ps the slice's
coupled setup follows the routes of a few long nets, and several of its
victims are nets over 20 um without the rule (``net5343``, 60.9 um, 52% of
its capacitance coupled; ``net5423``, 83.8 um; ``net4521``, 48.9 um). They
were added or drawn by the repairs after the route stage chose its nets.

8. Run 38: the slice's setup victims on the drawn wires
=======================================================

Run 38 (``69d143a``) measures the slice's setup paths again in the ECO, on
the drawn wires, as the ECO already measured the hold paths: nets over
20 um on paths within 100 ps of plain setup at SS that have no rule get
it, and are routed again. The step now runs whether or not the ECO had
anything to repair. At the top the order of the steps is unchanged, and
the top names hold alone. Rules: the slice's route stage ruled 165 nets,
its ECO 29 more (1,127 setup ends within 100 ps) and its hold class 176;
the top's route stage 201, its ECO 5 and its hold classes 52. The class
padding added 143 hold buffers in the slice and 339 at the top.

================  ========  ========  ========  ========  ========  ========
Reading           Slice     Top       Flat      Slice     Top       Flat
                  909       909       909       833       833       833
================  ========  ========  ========  ========  ========  ========
Setup, 1.2        -27.7     -121.5    -118.1    -109.7    -208.1    -209.8
Setup, run 38     -28.9     -55.3     -63.5     -111.0    -139.7    -152.6
Hold, 1.2         -19.9     -26.4     -20.5     -19.9     -26.4     -20.5
Hold, run 38      -13.6     -10.8     -14.2     -13.6     -10.8     -14.2
================  ========  ========  ========  ========  ========  ========

Plain, run 38 reads setup +92.0 / +96.9 / +89.7 ps at 909 ps and
+21.0 / +20.9 / +13.7 ps at 833 ps (slice, top, flat), and hold +8.6,
+11.1 and +8.6 ps. Shift reads the same hold, and over 200 ps of setup
with coupling at every level; no register is unclocked. The coupled clock
spread at SS is 56.5 ps in the slice, 82.2 ps at the top and 90.2 ps flat.
Hold cells: slice 962 of 1,000, top 1,778 of 2,300, unit 5,626 of 6,300.
``make pin-check`` passes on the abstracts.

The top and the flat design gain 42 to 66 ps of coupled setup over run 37
and stay better than release 1.2's by 55 to 66 ps; hold stays better at
every level. The slice's coupled setup misses release 1.2's by 1.2 ps at
909 ps and by 1.3 ps at 833 ps. Its worst class at both grades is now the
expansion's slot pointer into the drain's arrival registers
(``u_expansion.slot_pointer_q[2]`` to ``u_drain.next_arrived_q[1]``:
-111.0 ps over 149 of 960 ends at 833 ps). That path has no single victim:
its twelve stages include weak cells on loaded nets (an OR2x2 at 93 ps, an
OA332x1 at 97 ps, a BUFx2 at 116 ps into the 32-pin slot net, 21% of
whose 17 fF is coupled, and an AO33x2 at 118 ps), and the coupling adds a
little to each. Three more classes lie within 5 ps of the bar at 833 ps:
the request address outputs (-109.7 ps), ``u_index_request ->
u_work_queue`` (-107.1 ps) and the return data into the value buffer
(-105.0 ps).

The worst classes with coupling in run 38, func mode:

======  ======  ========================================  =======  =========  ========
Level   Grade   Class                                     WNS      TNS        Fail/ends
======  ======  ========================================  =======  =========  ========
slice   909     ``u_expansion->u_drain`` (SS)             -28.9    -107.3     8/428
slice   909     return_to_values (SS)                     -23.2    -355.4     46/487
top     909     top_to_slice (SS)                         -55.3    -144.2     4/29
flat    909     head_to_top (SS)                          -63.5    -315.6     10/451
slice   833     ``u_expansion->u_drain`` (SS)             -111.0   -4,369.5   149/960
slice   833     idx_out (SS)                              -109.7   -254.1     10/52
top     833     ``u_dealer->u_dealer`` (SS)               -139.7   -13,399.9  265/317
flat    833     head_to_top (SS)                          -152.6   -9,712.1   272/726
slice   both    return_to_values (FF)                     -13.6    -194.0     36/256
flat    both    ``slice:return_to_values`` (FF)           -14.2    -847.2     160/1024
======  ======  ========================================  =======  =========  ========

The reports are ``build/crosstalk/909`` and ``build/crosstalk/833`` of run
38's build.

9. Verdict
==========

Runs 35, 37 and 38 are three attempts on the held outline, each at a cause
that the reading before it named: the outline itself, the slice's hold
class, and the slice's unmeasured setup victims. Run 38 is the best of
them and is the head of the flow. Its coupled estimate is better than
release 1.2's at the top and flat at both grades and in hold at every
level, but not in the slice's setup, which misses by 1.2 and 1.3 ps. The
release rule asks for better at every level, so there is no release 1.3
on it, and release 1.2 (``98c94a1``) stays current.

What limits the slice at 833 ps is the spread of its worst classes: four
classes lie within 6 ps of each other around -105 to -111 ps, the worst
path of the first has no single victim, and each routing change moves one
of them by 10 to 30 ps (run 35 to run 37: -92.9 to -121.1 ps from the
ECO's padding alone). Sizing on the classes' weak stages was tried after
the sign-off in run 39 (section 11) and did not help; the other three
classes must hold while any cure for the first is made.

10. Run 38's sign-off
=====================

Run 38's layout, with its views committed (``bc111ff``), was signed off at
both grades without ``--record``, slice first at each grade. Each slice
run passed 30 checks and left ``record`` open; each top run passed 30 and
left ``record`` and ``levels`` open. ``record`` compares with the figures
of release 1.2 in ``runs/signoff.csv``, and ``levels`` reads the slice's
open verdict; both are the rows of ``signoff/pending``. No other check
failed, the faults check passed 5 of 5 at the top at both grades, and no
run reached SIGNOFF PASS, so nothing here is signed off.

==========================  ==============  ==============
Figure                      Slice           Top
==========================  ==============  ==============
Setup, 909 / 833 ps (SS)    +107.7 / +36.8  +99.4 / +23.4
Hold (FF)                   +8.5            +10.9
Cell area                   3,042.4 um2     3,986.5 um2
Placed cells                17,318          22,924
Die                         8,185.3 um2     58,425 um2
IR drop, 909 / 833 ps       0.73 / 0.78%    1.49 / 1.59%
Power, 909 / 833 ps (mW)    49.50 / 52.80   223.62 / 238.46
==========================  ==============  ==============

The dies are release 1.0's again. The slice's cell area stays under its
3,145 um2 and the top's placed cells under 25,000; the hold cells are in
section 8.

11. Run 39: sizing the slice's setup classes, not kept
=======================================================

Run 39 was a trial on run 38's flow in a scratch copy of the working tree,
not committed. It named three setup classes in the slice (the drain's
arrival registers, the work queue's ready flag and the value buffer's
arrival flags) and let the ECO size their paths alone, cell sizes and
threshold flavours only, under a setup uncertainty of 90 ps on their
clock pins (60 ps over the clock's), with the repair's own margin at 0,
then repaired hold.

The repair resized 10 cells and stopped: its worst end was the output
``head_mask[1]`` at -37.9 ps, since the pin uncertainty also counts on
paths that the class registers launch, and the port's net is held as the
port buffer left it, so no move could mend it and every further step was
taken back. A first build with a 70 ps uncertainty and the repair's usual
20 ps margin stopped the same way at -17.9 ps, after 9 cells.

================  ========  ========  ========  ========  ========  ========
Reading           Slice     Top       Flat      Slice     Top       Flat
                  909       909       909       833       833       833
================  ========  ========  ========  ========  ========  ========
Setup, 1.2        -27.7     -121.5    -118.1    -109.7    -208.1    -209.8
Setup, run 38     -28.9     -55.3     -63.5     -111.0    -139.7    -152.6
Setup, run 39     -27.4     -142.5    -99.2     -124.2    -228.6    -202.2
Hold, 1.2         -19.9     -26.4     -20.5     -19.9     -26.4     -20.5
Hold, run 39      -12.8     -18.7     -14.9     -12.8     -18.7     -14.9
================  ========  ========  ========  ========  ========  ========

Ten resized cells in the slice moved the slice's reading by 1.5 to 13 ps
and the top's by 74 to 89 ps, through the slice views and the top's own
placement, which starts again from them. The top's worst class at 833 ps
became the dealer's work outputs into slice 3 (-228.6 ps). Run 39 is worse
than run 38 and is not kept; run 38 stays the head. A class cure at the
ends alone needs a repair that can be held to those ends, and the top's
reading has to be taken again for every slice change.
