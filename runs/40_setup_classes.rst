================================================================
Runs 40 to 46: the slice's setup classes beyond the rule's limit
================================================================

Run 38's layout was better than release 1.2's in the router's coupled
estimate at the top, flat and in hold, but not in the slice's setup
(section 8 of the record of runs 32 to 39). Runs 40 to 46 cure the slice's
setup classes that the general rule never reached, and run 44 is the
layout that meets the release rule. Each run was built from the stage that
changed in a scratch copy of the working tree, both levels to the final
stage and the views, and read with ``make crosstalk`` at both grades. Run
44's flow is commit ``448caaf``; built again from that commit in the
repository's own build folder, it gave run 44's final DEFs of both levels
byte for byte.

1. Cause
========

Run 38's reading at 833 ps put four slice classes within 6 ps of each
other, and two of them on paths that the general rule cannot reach, since
it rules nets only on paths within 100 ps of plain setup:

- the request address outputs (``idx_out``, -109.7 ps over 10 of 52 ends,
  +70.3 ps at the first coupling factor): the nets from the length
  repeaters to the port buffers run 30 um side by side on M5
  (``net5243``, 30.7 um, 61% of its capacitance coupled, its largest
  aggressor the next bit's net);
- the flags that gather the units' state, the work queue's ready flag
  (``u_index_request -> u_work_queue``, -107.1 ps over 2 of 4 ends) and,
  in the builds after it, the status's idle flag (-60 to -155 ps from one
  build to the next). Their victims are single 2-pin repeater nets of 38
  to 40 um on M4 with 45% coupled (``net4959`` of run 40: 13.6 um between
  its pins, drawn 37.9 um), on branches that are not the worst path of
  their end in plain timing.

The other two, the return data into the value buffer (-105.0 ps over 335
of 547 ends) and the expansion into the drain (-111.0 ps over 149 of 960
ends), lie on paths with about 20 ps of plain slack, whose nets already
had the rule.

2. What each run changed
========================

A setup class is named by its ends (pins or ports) in the level's
settings. Every net over the class span on the class's paths gets the
spacing rule on the global routes (measured by its span) and again in the
ECO on the drawn wires (``flow/coupling_rules.tcl``). No coupling figure
enters a repair; the classes are named in ``flow/sgu_slice.tcl``.

=====  ===============================================================
Run    Change against run 38
=====  ===============================================================
40     class ``idx_req_*`` (worst path of each end); setup margin 40 ps
41     as run 40, setup margin 30 ps
42     as run 40, setup margin 20 ps (run 38's)
43     classes ``idx_req_*``, the idle flag and the ready flag, worst path
       of each end; setup margin 50 ps. With margins of 40 and 30 ps the
       two flags' worst plain paths ruled no further net, and the
       layouts were those of runs 40 and 41 byte for byte.
44     the three classes, up to 200 paths into each end; setup margin
       40 ps (``448caaf``)
45     as run 44, setup margin 30 ps
46     as run 44, class span 10 um in place of 20 um
=====  ===============================================================

The route stage ruled 84 class nets in run 40 and 120 in run 44, and the
ECO 4 more in run 44 (379 ends).

3. Figures
==========

The router's estimate in ps, func mode, setup at SS and hold at FF, worst
of each level. Release 1.2 is run 20.

=====  =======  =======  =======  =======  =======  =======  =====  =====  =====
Run    Slice    Top      Flat     Slice    Top      Flat     Hold   Hold   Hold
       909      909      909      833      833      833      slice  top    flat
=====  =======  =======  =======  =======  =======  =======  =====  =====  =====
1.2    -27.7    -121.5   -118.1   -109.7   -208.1   -209.8   -19.9  -26.4  -20.5
38     -28.9    -55.3    -63.5    -111.0   -139.7   -152.6   -13.6  -10.8  -14.2
40     -41.6    -92.1    -72.3    -127.1   -197.8   -186.5   -10.5  -12.4  -15.9
41     -43.2    -173.7   -163.7   -125.4   -258.8   -258.6   -18.4  -10.2  -19.1
42     -54.0    -145.5   -161.6   -155.1   -231.3   -250.5   -12.1  -22.0  -22.6
43     -32.5    -111.5   -108.0   -118.1   -209.0   -200.5   -14.7  -18.4  -15.3
44     -19.2    -67.8    -72.5    -100.7   -149.4   -162.0   -14.1  -13.9  -14.6
45     -29.0    -129.2   -125.8   -109.3   -220.7   -220.7   -20.6  -13.0  -21.3
46     -17.7    -129.0   -102.9   -97.9    -226.0   -197.0   -12.5  -18.1  -18.3
=====  =======  =======  =======  =======  =======  =======  =====  =====  =====

What the runs show:

- The class rule cures its class: ``idx_out`` went from -109.7 ps to
  -41.8, -5.3 and -12.7 ps in runs 40 to 42.
- The larger setup margin lifts the slice's large classes: the return
  data into the value buffer read -65.3 ps at 40 ps (run 40) and
  -125.4 ps at 20 ps (run 42), the expansion into the drain -104.1 and
  -111.8 ps. It does not raise the final plain setup (18.9 to 19.1 ps at
  833 ps in runs 40 and 44 against 21.0 ps in run 38), since the ECO
  repairs on the drawn wires only where the margin is missed.
- In runs 40 and 41 the worst slice class was the idle flag (-127.1 and
  -125.4 ps at 833 ps, one end). Its victims lay on branches other than
  its worst plain path, so a class of one path per end found them only
  from run 44 on.
- The top's reading moves with every slice change, by up to 90 ps, through
  the slice views and the top's own placement, which starts again from
  them (runs 41, 42, 45 and 46). Run 44 is the one build of the seven
  whose reading is better than release 1.2's at every level and grade.

4. Run 44
=========

Plain, run 44 reads setup +84.9 / +93.9 / +78.3 ps at 909 ps and
+18.9 / +17.9 / +2.3 ps at 833 ps (slice, top, flat), and hold +8.3, +6.7
and +8.3 ps. Shift reads over 200 ps of setup with coupling at every level
and the same hold as func (the top -13.2 ps); no register is unclocked.
The coupled clock spread at SS is 51.6 ps in the slice, 89.9 ps at the top
and 97.5 ps flat. Hold cells (``make hold-budget``): slice 936 of 1,000,
top 1,286 of 2,300, unit 5,030 of 6,300. ``make pin-check`` passes on the
abstracts (626 slice and 2,217 top pin shapes).

The worst classes with coupling in run 44, func mode:

======  ======  ========================================  =======  =========  ========
Level   Grade   Class                                     WNS      TNS        Fail/ends
======  ======  ========================================  =======  =========  ========
slice   909     ``u_tracker->u_value_buffer`` (SS)        -19.2    -77.7      6/352
slice   909     ``u_expansion->u_drain`` (SS)             -13.0    -30.4      4/369
top     909     lane_out (SS)                             -67.8    -67.8      1/105
top     909     ``g_lane->u_desc_intake`` (SS)            -64.7    -118.9     2/2
flat    909     lane_out (SS)                             -72.5    -72.5      1/145
slice   833     ``u_tracker->u_value_buffer`` (SS)        -100.7   -6,689.4   193/376
slice   833     ``u_expansion->u_drain`` (SS)             -93.8    -3,271.1   130/878
slice   833     ``u_drain->u_drain`` (SS)                 -81.0    -230.6     3/6
top     833     lane_out (SS)                             -149.4   -433.3     12/528
top     833     ``g_lane->u_desc_intake`` (SS)            -148.5   -286.4     2/2
flat    833     lane_out (SS)                             -162.0   -550.7     17/528
slice   both    ``u_tracker->u_value_buffer`` (FF)        -14.1    -44.4      6/38
top     both    desc_in (FF)                              -13.9    -154.6     56/173
flat    both    ``slice:u_tracker->u_value_buffer`` (FF)  -14.6    -190.6     24/352
======  ======  ========================================  =======  =========  ========

The slice's worst setup victim at 833 ps is ``net6758`` on the tracker's
path into the value buffer's write data (9.6 fF of wire, 63% coupled); the
top's worst is the lane 7 valid flag into the port and into the descriptor
intake's ready flag (``net17359``, 22.0 fF, 50% coupled). The reports are
``build/crosstalk/909`` and ``build/crosstalk/833`` of run 44's build.

5. Run 44's sign-off and its figures against run 18
===================================================

Run 44's views were committed (``108c453``), the pending list was emptied,
and the four sign-off runs were made with ``--record``, slice first at each
grade, on the build of ``448caaf``. Each reached SIGNOFF PASS: the slices
with 30 checks passed, the tops with 31, ``record`` not applicable while
its figures are written (``e2a53b7``). A first slice run at 909 ps, made
while the pending list still held its row, failed ``record`` on that row
alone and was made again.

The table compares run 44 with run 18, the layout of release 1.2. Sign-off
figures are the sign-off's; flat figures are ``make flat-timing``; coupled
figures are ``make crosstalk`` (run 20 for release 1.2).

==========================================  ====================  ====================
Figure                                      Run 18 (release 1.2)  Run 44
==========================================  ====================  ====================
Sign-off setup, 909 ps, slice / top         +55.4 / +124.3 ps     +96.1 / +101.4 ps
Sign-off setup, 833 ps, slice / top         +19.4 / +48.3 ps      +23.5 / +25.4 ps
Sign-off hold, slice / top                  +5.8 / +7.8 ps        +8.2 / +6.3 ps
Flat setup, 909 / 833 ps                    +105.0 / +29.0 ps     +79.1 / +3.1 ps
Flat hold (FF)                              +6.0 ps               +8.3 ps
Coupled setup, 909 ps, slice / top / flat   -27.7 / -121.5 /      -19.2 / -67.8 /
                                            -118.1 ps             -72.5 ps
Coupled setup, 833 ps, slice / top / flat   -109.7 / -208.1 /     -100.7 / -149.4 /
                                            -209.8 ps             -162.0 ps
Coupled hold, slice / top / flat            -19.9 / -26.4 /       -14.1 / -13.9 /
                                            -20.5 ps              -14.6 ps
Flat insertion at SS / skew                 278-378 / 99.9 ps     280-377 / 97.5 ps
Flat skew at TT / FF                        76.0 / 65.0 ps        76.7 / 67.4 ps
Coupled clock spread, slice / top / flat    not read              51.6 / 89.9 /
                                                                  97.5 ps
Hold cells, slice / top / unit              967 / 2,085 / 5,953   936 / 1,286 / 5,030
Placed cells, slice / top                   16,918 / 23,400       17,280 / 22,491
Placed cells with taps, unit                100,659               101,198
Cell area, slice / top                      2,997.8 / 4,010 um2   3,023.7 / 3,957.1 um2
SLVT share at placement, slice / top        13.8 / 13.5%          15.6 / 13.4%
IR drop at 833 ps, slice / top              0.78 / 1.58%          0.78 / 1.58%
IR drop at 909 ps, slice / top              0.73 / 1.48%          0.73 / 1.49%
Power, 833 ps, slice / top                  52.53 / 236.90 mW     52.60 / 237.41 mW
Congestion at global route, slice / top     not kept              21.7 / 11.0%, no
                                                                  overflow
==========================================  ====================  ====================

Run 44's wire length in the slice is 138,031 um (M2 20,503, M3 45,974,
M4 26,510, M5 38,006, M6 7,038 um) and at the top 341,892 um (M2 58,230,
M3 69,905, M4 91,698, M5 44,428, M6 63,579, M7 14,053 um); run 18's by
layer was not kept. Added cells by cure class in run 44: the class
padding 136 hold buffers a slice and 296 at the top; the rules on 409
slice nets (124 on the setup classes) and 330 top nets add no cell; the
slice's repeaters on wires over 40 um are part of its 941 slew repair
cells and were not counted apart. ``make pin-check`` passes on the
abstracts, ``make hold-budget`` keeps every level within its budget, and
``make macro-table`` writes release 1.0's table.

Run 44's pictures, drawn by ``make pictures`` from its final DEFs, are
the routed top with the slice abstract (``doc/images/sgu_top_routed_r44.png``),
the routed slice (``doc/images/sgu_slice_routed_r44.png``) and the top's VDD
drop map at 833 ps (``doc/images/sgu_top_ir_VDD_r44.png``, worst 11.08 mV at
slice 2).

.. image:: ../doc/images/sgu_top_routed_r44.png

.. image:: ../doc/images/sgu_slice_routed_r44.png

.. image:: ../doc/images/sgu_top_ir_VDD_r44.png

6. Verdict
==========

Run 44's coupled estimate is better than release 1.2's at the slice, the
top and flat, at both grades, in setup and in hold, and every sign-off
run of both grades passes. That is the release rule of the crosstalk work,
so run 44's layout is release 1.3 (``e2a53b7``, run 47). The coupled bars
of 0 are not met: the slice's classes lie 80 to 100 ps under zero at
833 ps, and the top's and the flat reading 150 to 162 ps. Flat skew at SS
is 97.5 ps, within the requirements' 100 ps but over the work's aim of
95 ps. The other targets of the work are met (README).
