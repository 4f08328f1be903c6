=================================================================
Run 15: buffering planned at its causes, one hold budget a port
=================================================================

Run 14 found the top's repair cells in three causes: the placer's own
buffering, the router's noise cures on nets into or over the slices, and
memory-port inputs padded for hold at both levels. This run removed each at
its cause in the same design, clock, outlines, pins and limits, and signed
both levels off again. The trials were built in scratch folders from the
commits from ``85a1e85`` to ``cdf8e84``. The figures below come from the build
of commit ``554e57e`` (the layout of ``cdf8e84``), signed off with
``--record`` at both levels, slice first (``f3dd5a9``).

Fixes
-----

The placer now keeps the netlist, the noise cures are off and repair keeps
10% under the slew and capacitance limits at the top, since the slice
views' input tables end at 311 ps. Without the placer's buffers the scan
enables had no tree: their port nets are held behind port buffers that the
port buffering leaves out under case analysis, and the first trial's ECO
report showed every one of the top's 6,631 scan-enable pins over the slew
limit (129 ns). Each scan enable now gets a port buffer of its own ahead of
repair, which then builds its tree. The pins of both levels are placed from
a table of release 1.0's layout, and ``make pin-check`` finds all 625 slice
and 2,216 top pins where release 1.0 put them.

Hold repair pads with the kit's HB delay cells, one of which gives the
delay of two or three BUFx2 in less area. In the trials with BUFx2 the unit
carried 9,089 hold buffers, and the next build with HB cells needed 6,507. The slice repairs hold first on the global routes, because buffers
sized on placement estimates padded its memory-port inputs about 20 ps past
the margin at FF.

The memory-port inputs are padded in the slice alone. The top holds each
memory port's buffer net as the stub that it is, so it cannot pad them, and
the slice's minimum input delay there is derived from the feed-through as
built. With a minimum of -25 ps the top's sign-off still met one pin of
slice 0 by only 3.5 ps at FF, since in that layout the top's timing clocked
the slices' registers 29 ps after its own reference register. The minimum
is now -32 ps. The feed-through measures 9.5 to 11.6 ps at FF and 16.0 to
21.6 ps at SS in this build.

The slice's setup came out between 17 and 29 ps at sign-off from one
placement to the next with its setup repaired 10 ps past zero, always on
the address sums from ``cfg_`` into the work queue, so the slice now repairs
it 20 ps past zero. The slice's register file clocks were the latest pins
of the unit, 22 ps after the slice's latest register, and a trial reached
104.9 ps of flat skew. They now hang one level above the nearest leaf. The
top repairs hold to 7 ps, because sign-off's extraction reads hold up to
about 3 ps below the router's.

Trials
------

The table gives the trials that decided something, each on a full build of
both levels or of the slice alone.

=====  ==============================================  ===================================================
Trial  Change                                          Result
=====  ==============================================  ===================================================
1      pins from table, no placer buffers, noise       top 23,544 cells; scan enables unbuffered, 6,631
       cures off, 10% margins                          pins over the slew limit
2      scan-enable port buffers, slice minimum         unit hold buffers 9,089 (memory-port class 863 a
       -20 ps, slice hold on global routes             slice); the slice at 58% utilization
3      HB delay cells for hold                         unit hold buffers 6,507
4      scan chains by leaf, latest leaf first          top scan class 1,024, unchanged; it varied from 76
                                                       to 1,339 with the top's tree in later builds
5      slice margins 0% slew, 10 ps setup              slice setup +17.5 to +28.7 ps from one placement to
                                                       the next
6      register files one level up the slice's tree    flat skew 104.9 to 84.4 ps; slice setup +18.9 ps
7      slice setup margin 20 ps                        slice setup +35.0 ps, 57.08% routed, drop 0.789%
8      BUFx4 or BUFx8 at the register files            drop 0.731% with BUFx4, but flat skew 111.4 ps and
                                                       slice hold +2.6 ps; 0.784% with BUFx8
9      slice hold margin 7 or 8 ps                     no gain; kept at 5 ps
10     slice minimum -32 ps, top hold margin 7 ps      the build below
11     slice maximum 400 ps                            netlist and layout changed, insertion 302 to 390 ps;
                                                       not kept
=====  ==============================================  ===================================================

Results
-------

Both levels pass their whole sign-off::

    SIGNOFF PASS sgu_slice: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS sgu_top: 31 passed; not applicable: frozen, antenna, record

The table compares this build with run 12, which release 1.0 repeated.
Placed cells are given as the sign-off counts them, without taps and fill,
and with taps. The unit counts the slice four times.

=======================================  ===================  ===================
Figure                                   Run 12               Run 15
=======================================  ===================  ===================
Slice placed cells (with taps)           17,023 (18,229)      16,647 (17,853)
Top placed cells (with taps)             31,334 (36,097)      22,135 (26,898)
Unit placed cells (with taps)            99,426 (109,013)     88,723 (98,310)
Slice cell area                          3,012.7 um2          2,995.7 um2
Top cell area                            4,709.1 um2          3,952.4 um2
Slice utilization, placed and routed     55.2%, 57.1%         55.3%, 56.9%
Unit hold buffers                        8,490                4,660
Setup at SS: slice, top, flat            +26.2, +43.3, +16.7  +35.6, +51.7, +37.7
Hold at FF: slice, top, flat             +5.1, +5.0, +5.7     +7.6, +8.2, +7.7
Flat skew at SS, TT, FF                  96.1, 73.2, 65.1     91.0, 70.0, 62.0
Flat insertion at SS                     273 to 370 ps        287.6 to 378.6 ps
IR drop: slice, top                      0.731%, 1.472%       0.769%, 1.478%
Wire length: slice, top                  131,655, 312,479 um  139,354, 353,322 um
=======================================  ===================  ===================

Each level keeps hold of at least +7.6 ps at every corner and in both modes.
The placed cells of each level by kind are as follows (hold classes
script, run 12 against run 15).

===============  =========  =========  =========  =========
Kind             Slice 12   Slice 15   Top 12     Top 15
===============  =========  =========  =========  =========
Logic            9,050      9,254      8,843      9,464
Scan flops       4,712      4,712      6,581      6,581
Clock gates      159        159        51         51
Port buffers     612        613        2,108      2,166
Slew repair      0          338        4,863      778
Setup repair     1,188      501        4,504      1,532
Hold repair      1,169      925        3,814      960
Clock buffers    133        145        570        603
Taps             1,206      1,206      4,763      4,763
===============  =========  =========  =========  =========

The top's added cells by class (``make repair-causes``) are as follows.

=========  ======  ====  ========  =====  ======  ==========  ===  =====  =====
Kind       Config  Work  Crossbar  Lanes  Memory  Scan/reset  APB  Strip  Total
=========  ======  ====  ========  =====  ======  ==========  ===  =====  =====
Port            0     0         0    749   1,288          44   85      0  2,166
Slew           58   201       147      5       0         278    3     86    778
Placement       0     0         0      0       0           0    0      0      0
Setup         160   383       259     12       2         368    0    348  1,532
Hold            0   279         0    488       0          76   35     82    960
Tie             0     0         0      0       0           4    0     45     49
Total         218   863       406  1,254   1,290         770  123    561  5,485
=========  ======  ====  ========  =====  ======  ==========  ===  =====  =====

Of the 778 slew cells, 402 are on nets with a slice pin, 5 on nets over a
slice, 51 on long wires and 320 on short nets of the strip. The worst slew
that remains at a class's sinks is 312 ps on the work and head nets, under
the libraries' 320 ps and inside the slice views' tables.

The hold buffers by class are as follows.

========================  =========  =========  =========  =========
Class                     Slice 12   Slice 15   Top 12     Top 15
========================  =========  =========  =========  =========
Memory port               500        526        2,242      0
Other ports               136        223        1,042      488
Scan shift                223        60         219        76
Within the level          310        116        166        82
Slice to top              n/a        n/a        111        279
APB                       n/a        n/a        34         35
Unit total                8,490                 4,660
========================  =========  =========  =========  =========

The memory-port groups were timed at the three timings by ``make
port-timing``. The table gives the worst setup at SS and hold at FF in the
functional mode; shift mode is within 3 ps of these on hold.

================  ===================  =================  ==================
Group             Slice (setup, hold)  Top (setup, hold)  Flat (setup, hold)
================  ===================  =================  ==================
``idx_`` inputs   210.0, 10.6          200.1, 21.5        191.0, 32.4
``idx_`` outputs  165.9, 52.0          129.9, 72.6        138.1, 61.7
``val_`` inputs   147.5, 13.9          137.9, 24.6        128.8, 35.5
``val_`` outputs  213.0, 48.6          130.5, 69.2        138.7, 58.3
================  ===================  =================  ==================

In run 12 the same groups had hold of 10.8 and 8.4 ps on the slice's
inputs with a 0 ps minimum and the top's padding behind them.

The power of each level at the sustained workload is as follows (mW, the
top's macros include the four slices' own runs).

==========  =========  =========  ========  =====  ======  ======
Level, run  Internal   Switching  Leakage   Clock  Macros  Total
==========  =========  =========  ========  =====  ======  ======
Slice, 12   33.12      2.55       0.663     1.66   42.81   48.84
Slice, 15   33.25      2.64       0.680     1.85   42.81   49.06
Top, 12     13.94      5.99       0.328     2.28   208.53  222.60
Top, 15     12.61      5.68       0.303     2.41   209.44  221.85
==========  =========  =========  ========  =====  ======  ======

Worst paths
-----------

=====  ======  =====================================================================  ==========
Level  Check   Path                                                                   Slack (ps)
=====  ======  =====================================================================  ==========
slice  SS max  ``cfg_index_base[5]`` to ``u_work_queue.g_entry[2].stored_q[57]``      +35.6
slice  FF min  ``u_value_return.return_tag_q[4]`` to ``u_tracker.outstanding_q[30]``  +7.6
top    SS max  ``rowptr_valid`` to ``u_rowptr_buffer.occupancy_q[6]``                 +51.7
top    FF min  ``scan_in[3]`` to the pin of ``u_slice0``                              +8.2
flat   SS max  ``rowptr_valid`` to ``u_rowptr_buffer.occupancy_q[6]``                 +37.7
flat   FF min  a path into ``u_slice2/u_tracker.outstanding_q[30]/SI``                +7.7
=====  ======  =====================================================================  ==========

The top's worst supply drop is 10.34 mV (1.48%) at the supply pins of
slice 2, as in run 12; its VDD drop map is ``doc/images/sgu_top_ir_VDD_r15.png``.
The routed top is shown below with its supply grid, fill and signal wires
hidden, and after it the classes of its added cells.

.. image:: ../doc/images/sgu_top_routed_r15.png

.. image:: ../doc/images/sgu_top_repair_classes.png

Missed and unchecked
--------------------

Four of release 1.0's figures were not held in one layout. The slice's
supply drop is 0.769% against 0.731%: it follows the register file clock
buffer at the slice's north edge, and of the three cells tried there the one
that met the drop (BUFx4) broke the flat skew limit. The top's drop is
1.478% against 1.472%. The unit's insertion at SS runs from 287.6 to
378.6 ps, 14.6 ps later at its start than release 1.0, because the slices'
clock pins arrive later through the trunk and the strip is balanced to them.
The slice's placed utilization is 55.3% against 55.2% (2 um2 more). All stay
inside their limits (1.2% and 1.8% of drop, 600 ps of insertion).

The slice's maximum memory-port input delay stays 385 ps, though the
slowest feed-through measures 21.6 ps at SS (386.6 ps), and flat timing
reads those inputs up to 19 ps later than the slice's own timing. Every
memory-port group keeps over 128 ps of setup at all three timings. A trial
with 400 ps changed the netlist and moved the insertion further (trial 11),
so it was not kept.

The project's own port-group and flat timing leave registers behind clock
gates untimed in shift mode, because the timer passes no rising edge through
a clock gate whose scan enable is held at 1 (review L25). Sign-off times
them. No crosstalk analysis was run, now that the router's noise cures are
off; sign-off has no noise check.
