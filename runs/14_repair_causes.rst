==========================================================
Run 14: the top's repair cells by the nets that they serve
==========================================================

Release 1.0's top places 31,334 cells (taps apart) from 16,295 synthesized.
This run classified every cell that a layout step added to it by the net or
path that the cell serves, on the routed database of the release build (run
12, repeated by run 13), with ``make repair-causes`` on a copy of that build.
A cell is given its kind by its name and the first stage whose DEF holds it,
and its class by walking its net through other added buffers to the original
driver and the original sinks.

Cells by kind and class
-----------------------

The table gives the added cells of each kind in each class. Placement
buffers are those that the timing-driven global placement put in (named
``rebuffer``), and setup cells are the rebuilt logic and the buffers of setup
repair.

=========  ======  =====  ========  =====  ======  ==========  ===  =====  ======
Kind       Config  Work   Crossbar  Lanes  Memory  Scan/reset  APB  Strip  Total
=========  ======  =====  ========  =====  ======  ==========  ===  =====  ======
Port            0      0         0    706   1,288          29   85      0   2,108
Slew          437  1,243       830    125       0       1,339   42    847   4,863
Placement     329  1,036       575    366       0         611   35    529   3,481
Setup          13     17       774      4       0          23    3    189   1,023
Hold            0    111        16  1,042   2,242         219   34    150   3,814
Tie             0      0         0      0       0           5    0     45      50
Total         779  2,407     2,195  2,243   3,530       2,226  199  1,760  15,339
=========  ======  =====  ========  =====  ======  ==========  ===  =====  ======

Configuration is the descriptor fields broadcast to the four slices, work
the dealer's groups and the slices' head and status nets, crossbar the slice
heads to the lane registers, lanes the lane, descriptor and row-pointer
ports, memory the feed-through of the memory ports below the slices, and
strip everything else in the north strip.

The nets that these cells serve are as follows (length is the half perimeter
from the original driver to its original sinks, slew the worst at the sinks
after repair).

==========  =====  ===========  ========  ===========  ========  =========
Class       Nets   Median (um)  Max (um)  Median fan.  Max fan.  Slew (ps)
==========  =====  ===========  ========  ===========  ========  =========
Config         96        259.5     266.7            4         4       59.1
Work          625        108.5     218.1           12        13       60.3
Crossbar    1,996         13.9     121.9            2       103       66.4
Lanes         922         19.2      81.9            1        40       59.9
Memory      1,288          6.5      11.2            1         1       41.6
Scan/reset     59        116.4     440.5            1     6,630       61.0
APB           166          4.4      43.8            1        36       61.1
Strip         949         10.3     203.7            4        83       83.6
==========  =====  ===========  ========  ===========  ========  =========

Causes
------

The slew cells came from the repair on global routes in the route stage. Its
log gives the limit that fired::

    [INFO RSZ-9914] 314 nets meet their limits too narrowly for what routing may add.
    [INFO RSZ-0037] Found 651 long wires.
    [INFO RSZ-9972] Found 5253 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 5345 buffers in 5056 nets.

Almost all of them are the router's noise cures for nets into or over the
slices, which no sign-off limit asks for. By the geometry, 2,141 of them sit
on nets with a slice pin, 97 on nets over a slice, 142 on nets longer than
the repair's own wire limit (174 um) and 2,483 on short nets of the strip and
the crossbar that neither touch nor cross a slice. The same repair, run again
on the same global routes with the noise cures off, inserted no buffer and
left no net over a slew, capacitance or fanout limit. The slews that remain
without any of these buffers were measured in run 15: at most 220 ps at the
strip's sinks and 207 ps at the slices' configuration pins, against the
libraries' 320 ps.

The placement buffers came from the timing-driven global placement, which
buffers and sizes the netlist as it spreads it (5,359 cells at the end of
that stage). They sit on the same long nets to the slices and the lanes, on
the reset and scan-enable trees, and in the crossbar, and 3,481 of them
stayed to the end. The scan-enable tree of 6,630 loads was built by them,
because port buffering passes by an input held by case analysis and the port
net is held as the port buffer leaves it.

Hold cells follow two causes. The memory feed-through carries 2,242 of them
because the slice pads its memory inputs against a 0 ps minimum counted from
its own reference, while the top counts from its own reference register, at
FF about 24 ps earlier than the slices' registers, so the top pads the same
bits again. The lane, descriptor and row-pointer inputs carry 1,042 against
their locked 0 ps minimum.

The picture shows where each class stands (generated by
``scripts/repair_map.py`` from this run's cell table).

.. image:: ../doc/images/sgu_top_repair_classes_r10.png

What was not checked
--------------------

The classes of unnamed gates are found from the named cells, ports and
slices that their cones reach, so the crossbar, lane and strip classes can
blur at their edges. Whether a net runs over a slice is judged from its pins'
bounding box, and the routed wires were checked for 400 nets only. The
router's count of 651 long wires uses its own measure, which the table does
not reproduce.
