=====================================================
Run 17: release 1.1's layout timed at 833 ps by class
=====================================================

Run 17 builds nothing. It times release 1.1's routed databases (the build
of run 15, which release run 16 repeated byte for byte) with the core clock
at 833 ps, to find which path classes of the 1.2 GHz grade go to the layout
and which to the RTL (architecture, section 10.2).

1. Method
=========

``make path-classes GRADE=833`` (``scripts/path_classes.tcl``) times the
slice alone, the top with the slice's SS Liberty view, and the flat design,
in functional mode at SS with the extracted parasitics of each level. Every
endpoint with a setup slack under 150 ps keeps its worst path, and each path
goes to the first class whose start and end patterns it matches; a path
that no named class takes goes to a class named after the modules of its
start and end. A flat class with the prefix ``slice:`` ends inside a slice.
The slice was timed with its 909 ps partition budgets, since the 833 ps
ones were derived from this run (section 3).

2. Failing classes
==================

Worst slack and total negative slack in ps; ends is the number of endpoints
of the class within 150 ps of failing.

======  ===============================  =======  =======  =======  =====  ===============================================
Level   Class                            WNS      TNS      Failing  Ends   Worst path
======  ===============================  =======  =======  =======  =====  ===============================================
slice   cfg_address_sums                 -43.5    -2152.2  100      160    cfg_index_base[5] to a work-queue entry
slice   rst_n                            -31.1    -214.6   10       837    rst_n to ``u_value_return.return_tag_q[1]``
slice   cfg_other                        -27.9    -259.0   20       38     cfg_value_base[6] to run merge's address
slice   tracker_free_tag                 -22.5    -39.0    2        7      ``free_tag_q[5]`` to ``free_tag_q[0]``
slice   u_expansion->u_drain             -14.7    -33.5    3        131    ``value_group_q[1]`` to ``head_row_end_q[1]``
slice   run_merge                        -10.0    -10.0    1        76     rst_n to ``u_run_merge.sent_q``
top     rowptr_occupancy                 -24.3    -52.8    3        13     rowptr_valid to ``occupancy_q[6]``
top     top_to_slice                     -23.0    -24.8    3        632    core reset synchronizer to ``u_slice2/rst_n``
top     g_head->g_lane                   -7.2     -11.6    3        904    head FIFO valid to a lane's output clock gate
top     lane_ready                       -5.8     -5.8     1        18     lane_ready[7] to a lane's spare clock gate
top     desc_in                          -4.5     -13.6    4        98     desc_valid to ``u_row_walker.row_number_q[5]``
flat    rowptr_occupancy                 -32.5    -77.4    3        13     as at the top
flat    core reset to slice registers    -24.0    -131.8   7        34     ``stage2_q`` to ``u_slice2/u_value_return``
flat    slice:tracker_free_tag           -22.5    -156.0   8        28     as in the slice
flat    slice:u_expansion->u_drain       -14.7    -134.0   12       710    as in the slice
flat    lane_ready                       -14.0    -14.0    1        20     as at the top
flat    desc_in                          -12.8    -70.5    8        116    as at the top
flat    core reset to index buffer       -12.1    -16.3    2        161    ``stage2_q`` to ``u_slice2/u_index_buffer``
flat    g_head->g_lane                   -7.2     -11.6    3        902    as at the top
flat    slice:run_merge                  -2.8     -3.9     3        356    core reset to ``u_slice2/u_run_merge.sent_q``
flat    slice:u_desc_intake->u_work_q.   -2.3     -2.3     1        556    descriptor register to a work-queue entry
======  ===============================  =======  =======  =======  =====  ===============================================

The classes of section 10.2 that do not fail: the slice's head outputs
(+0.8 ps against the 680 ps budget), the top's crossbar from the slices'
``head_`` pins to the lane registers (+58.1 ps), the lane outputs (+25.0 ps
at the top, +33.2 ps flat), and the value-buffer read from the register file
macros to the drain, which has no endpoint within 150 ps. The report is
``build/classes/833/classes.rpt`` of that run; its worst paths are in the
logs beside it.

3. Decision
===========

Every failing class misses by at most 43.5 ps, and each is a class that the
layout at 909 ps had no reason to make faster: the repair stopped at the
909 ps clock. None needs a stage or a split: the descriptor fields pass flat
at -2.3 ps, which shows that their slice budget of 350 ps, not their logic,
makes the slice's -43.5 ps; the free-tag search is 22.5 ps short on a
layout whose repair aimed at 909 ps; the reset and the row-pointer valid are
buffer trees and port logic. So every class goes to the layout first, with
the flow constrained at 833 ps, and the RTL stays as it is unless that
build leaves a class that cannot fit (run 18).

The slice's partition budgets were derived again at 833 ps from this run
(``make port-timing`` with the slice's inner interfaces timed from the top,
at 909 and 833 ps). For each group, the top's need is the slice's budget
plus the slice's own slack less the flat slack at 909 ps: the time that the
top's registers and wires take outside the slice. The budget at 833 ps is
that need plus half of the flat slack left at 833 ps, rounded up to 5 ps,
and the need alone where the flat path fails. The memory ports keep the top's
365 ps plus 20 ps, and the scan ports their wire budget.

=================  ======  ==========  ===============  ======
Group              909 ps  Top's need  Flat at 833 ps   833 ps
=================  ======  ==========  ===============  ======
``work_`` inputs   500     272         +287.2           415
``work_ready``     650     614         +65.4            645
``head_`` outputs  680     665         +16.3            670
``head_credit``    500     315         +329.2           480
``cfg_``           350     309         -2.3             310
``rst_n``          450     443         -24.0            445
``stat_``          455     393         +141.3           465
=================  ======  ==========  ===============  ======
