===========================================
Runs 21 to 31: cures of the coupled classes
===========================================

Runs 21 to 31 are the trial builds of the crosstalk work. Each put the cures
that the last reading justified into one build of the flow at 833 ps, and
each was read with ``make crosstalk`` at both grades. They were built in a
scratch copy of the working tree, so none of them is a commit of its own.
Commit ``0dc8f17`` keeps the flow of run 29, whose views it holds.

1. What each run changed
========================

Run 21 took all the cures of run 20 at once: the descriptor fields on a
two-cycle path (the assertions in the slice, commit ``fcb5367``), the region
of the clk/pclk crossings by the APB pins, twice the least spacing on nets
over 20 um of paths within 100 ps of setup or 20 ps of hold, the clock trunk
at twice the width and spacing, and the tree's upper levels at twice the
spacing. The descriptor and crossing classes left the list, but the rules
went onto the nets before the repair on the global routes, whose buffers
renamed most of them, so that only 18 of the ruled nets over 8 fF reached
the final layout (their coupled share fell to 10%, against 48% on the
others). The region held every register of ``u_core_regs``, which drew the
lanes' ``lane_ready`` registers to the west edge.

Run 22 put the rules on the nets after the repair and routed every net
again, took only the crossing paths' core registers into the region, and
raised the tree's skew limit to 60 ps at the top and 45 ps in the slice.
The tree builder keeps 50 ps (35 ps in the slice) of the limit back for
legalizing and routing, so the 40 ps of release 1.2 bounded nothing
(CTS-0911) and left the strip's tree at 92 ps with skew on purpose; with
60 ps it spends none, and flat skew fell from 99.8 to 85.3 ps.

Run 23 gave the rule to every slice net over 30 um as well (1,136 nets).
The slice's coupled setup at 909 ps fell from -37.3 to -70.1 ps, and its
plain setup at 833 ps from +13.8 to +5.7 ps, so that rule was dropped. Its
top was not finished.

Run 24 cut every slice wire over 40 um with a repeater, and cut top wires
over 60 um, and mended the scan reorder (review L35). The slice met the
coupled bar at 909 ps (+3.9 ps), and its hold cells fell from 967 to 749.
The top's length buffers and the repair's INVx1 chains on the dealer's
outputs read -290.5 ps with coupling, so the top's limit was taken out.

Runs 25 and 26 kept the slice of run 24 and tried the top without a length
limit, with a slew margin of 10% or 25% (run 25) and a setup margin of
15 ps or 30 ps (run 26). Without a setup margin the flat row-pointer valid
read -2.2 ps at 833 ps; 15 ps gave the best coupled setup at every level,
and 30 ps the best hold but 100.4 ps of flat skew. Run 27 added the hold
rules on the routed wires of the top's ECO, measured by span, which ruled
two nets and changed nothing. Run 29 measured them by their drawn wires
and routed the ruled nets again after the ECO's route, which again found
two nets, because the top's coupled hold victims sit on paths with up to
37 ps of plain hold slack. Run 30 took the ECO's hold limit to 70 ps: 1,706
nets were ruled and routed again, and the router left 32,703 violations.
Run 31 took the route stage's hold limit to 70 ps on the global routes
(1,585 nets): the top's plain setup at 833 ps fell to -30.3 ps. Neither was
kept.

2. Figures
==========

The router's estimate in ps, func mode, setup at SS and hold at FF, and the
flat clock spread at SS. Plain is the setup without the aim at 833 ps.

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  =====
Run    Slice   Slice   Top     Top     Flat    Flat    Top     Flat    Top     Flat    Skew
       909     hold    909     hold    909     hold    833     833     plain   plain
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  =====
20     -27.7   -19.9   -121.5  -26.4   -118.1  -20.5   -208.1  -209.8  +42.3   +29.5   99.8
21     -28.5   -21.1   -83.2   -26.9   -87.7   -21.7   -172.8  -176.5  -2.8    -16.8   103.8
22     -37.3   -20.4   -55.7   -27.2   -76.9   -22.6   -138.4  -163.7  +16.4   +13.8   85.3
23     -70.1   -18.5   \-      \-      \-      \-      \-      \-      \-      \-      \-
24     +3.9    -13.3   -290.5  -31.1   -272.9  -28.2   -377.6  -363.9  -0.2    -4.1    86.9
25a    +3.9    -13.3   -80.2   -25.8   -71.5   -20.3   -170.2  -161.2  +4.1    -2.2    85.8
25b    +3.9    -13.3   -148.3  -22.7   -114.5  -21.2   -241.3  -219.5  +40.4   +26.9   90.4
26a    +3.9    -13.3   -65.3   -29.3   -47.0   -23.6   -156.1  -141.2  +25.3   +23.6   80.7
26b    +3.9    -13.3   -81.0   -24.7   -55.0   -17.7   -182.0  -148.5  +40.3   +22.0   100.4
27     +3.9    -13.3   -65.3   -29.3   -47.0   -23.6   -156.1  -141.2  +25.3   +23.6   80.7
29     +3.9    -13.3   -65.3   -29.3   -47.0   -23.6   -156.1  -141.2  +25.3   +23.6   80.7
31     +3.9    -13.3   \-      \-      \-      \-      -484.2  -423.0  -30.3   -30.3   98.3
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  =====

The slice at 833 ps read -76.5 ps from run 24 on (run 20: -109.7 ps). The
top's coupled figures move by 50 to 100 ps between builds that differ in a
margin, because the worst path of the estimate is a single long net driven
by a small cell, and the repair's choice of that cell follows the plain
slack.

3. What did not work
====================

A rule on every long net made the slice slower, because the ruled nets
took longer routes and the unruled ones were packed closer. A length limit
at the top buffered nets by length alone with BUFx2 cells, which the
estimate reads worse than the wire. A setup margin of 30 ps helped hold but
moved the strip's clock balance, and flat skew rose to 100.4 ps. The rules
at the top's ECO found two nets, because the hold victims there are
detours: ``lane_ready[5]`` reaches ``u_core_regs.transfer_q[5]`` over 62 um
of wire between pins a few microns apart.

4. Sign-off of run 29
=====================

The slice of run 29 (the same as runs 24 to 31) was signed off at both
grades: every check passed but ``rebuilt`` and ``record``, since its views
and figures were not yet committed (setup +97.6 ps at 909 ps and +31.6 ps
at 833 ps, hold +8.1 ps, cell area 3,024.2 um2, power 49.36 and 52.65 mW).
The top's sign-off at 909 ps with the views committed passed every check
up to ``gatesim`` when the session ended (lock, rebuilt, size, structure,
design, equivalence, placement, grid, crossings, LVS, parasitics,
electrical, slack, corners, power, RTL, IR, macros, bench, routing,
coverage, clocks, exceptions, constraints, SDC, gate simulation); the rest
of it, the top at 833 ps, ``make signoff`` from a clean checkout and the
``--record`` figures were not run.

5. Verdict
==========

Against release 1.2, run 29's coupled setup is better at every level and
both grades, and the slice's hold too (-13.3 against -19.9 ps), but the
top's hold (-29.3 against -26.4 ps) and the flat hold (-23.6 against
-20.5 ps) are worse, and the top's coupled setup stays negative. The
release rule of the plan therefore keeps release 1.2 current, and run 29's
layout is not a release.
