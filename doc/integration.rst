===============================
Berberis-SGU integration notes
===============================

1. Block
========

The sparse-index gather unit (``sgu_top``) is a hard block of
333.936 x 174.96 um in ASAP7, placed once beside each vector core. It
contains four placed copies of the hardened slice (``sgu_slice``,
74.304 x 110.16 um) and 22 SRAM macros. Its ports and registers are
specified in the Berberis-SGU interface specification, and its design in the
Berberis-SGU specification. This note goes with release 1.5 (commit
``af2760e``), in which one layout is signed off at both levels at two
speed grades: 1.1 GHz (909 ps), the specification's grade, and 1.2 GHz
(833 ps) (run 54). Figures in sections 2 to 9 come from run 44 unless
another run is named. Section 14 gives what changed from release 1.4
(commit ``bcce864``) with release 1.5's figures, section 13 what changed
from release 1.3 (commit ``e2a53b7``), section 12 the block's crosstalk
reading and what changed from release 1.2 (commit ``98c94a1``), section 11
what an integrator sees change between the grades and from release 1.1
(commit ``b395bf5``), and section 10 what changed from release 1.0 to 1.1.

2. Clocks
=========

The block takes the core clock ``clk`` (909 ps at the 1.1 GHz grade, 833 ps
at the 1.2 GHz grade) on M5 at its north-west
corner, 3.324 um from the west edge, where the core's clock spine must end.
The APB clock ``pclk`` (10 ns) enters on the west edge. The two clocks are
asynchronous.

Inside the block a trunk runs from the ``clk`` pin to the middle of the slice
row, where one level of an H reaches the four slice clock pins. The strip's
registers hang on a tree built from a buffer beside the pin. The branches are
balanced so that the slices' registers and the top's are clocked together.
The table gives the insertion from the ``clk`` pin to the registers and SRAM
clock pins of both levels, measured flat with the 5% derates (run 44). The
skew is the latest late arrival less the earliest early one. The tree is the
same at both grades.

=======  ==================  ==========
Corner   Insertion (ps)      Skew (ps)
=======  ==================  ==========
SS       280 to 377          97.5
TT       209 to 285          76.7
FF       168 to 235          67.4
=======  ==================  ==========

The spine is balanced to the block as a single sink with a latency of about
320 ps at SS (the mean arrival at the block's registers). The Liberty views of the top carry the same insertion in their
arcs, so a chip-level timer that reads them needs no extra latency.

3. Port budgets
===============

Every data port is timed from the mean clock arrival at the block's
registers. Inputs are driven by a BUFx4 (RVT) and outputs see 10 fF. The
table gives the budgets that the block meets, as external delays. They are
the same in picoseconds at both grades.

====================================  ============  ============
Ports                                 Max (ps)      Min (ps)
====================================  ============  ============
``desc_*``, ``rowptr_*``              410           0
``lane_*``                            455           0
``idx_*``, ``val_*`` of each slice    365           0
``apb_*`` (``pclk``)                  4,000         0
``scan_*``                            200           0
====================================  ============  ============

The slice is signed off alone against budgets of its own, counted from the
mean clock arrival at its registers and given in the Berberis-SGU interface
specification, section 8.2, which gives them at each grade. Its memory-port
inputs have a maximum of 385 ps at both grades
and a minimum of -32 ps, because the slice pads them for hold and the top's
feed-through is only a port buffer and a stub (9.5 to 11.6 ps at FF, 16.0
to 21.6 ps at SS). Its other ports have a minimum of 0 ps.

The lane outputs are timed for a register file write port across the core.
The resets have bounds of their own: ``rst_n`` and ``presetn`` reach their
synchronizers within two core cycles, 1,818 ps at 909 ps and 1,666 ps at
833 ps, counted without clock latency; a path between ``clk`` and ``pclk``
is bounded to one core cycle. The Liberty
views cannot carry that bound (run 11), so the chip's timer must keep it as a
maximum delay on the two reset pins.

4. Memory far ends
==================

Each slice has an index port and a value port at the south edge, under that
slice, each with a valid/ready request and a credited return. The far end
must follow these rules:

* Return len+1 beats for each request, in address order, each with the
  request's tag. Beats of different requests may interleave, and requests
  may be answered in any order and after any delay.
* Hold a credit count of at most 4, the return buffer depth. Send a beat
  only while the count is above zero, and add one for each
  ``*_rsp_credit`` pulse.
* Reset its credit count to 4 on ``rst_n``. The block grants no credit at
  reset, and either side may leave reset first.
* Expect index requests of exactly 32 bytes (four beats) at
  ``index_base + 32 x g``. The whole group is read even when it is partial
  at the start or end of a descriptor, so the index array must be readable
  in aligned 32-byte groups around its range.
* Expect value requests of one to four 16-byte beats inside one 64-byte
  line. A lone element is fetched with its neighbour in the same 16 bytes,
  so the value array must be readable in aligned 16-byte pairs.

The block takes every beat in the cycle in which it arrives. A beat with a
tag that is not outstanding is dropped and sets ``ERROR.PROTOCOL``. The
latency that the block hides without losing rate depends on the index
pattern and is given in the Berberis-SGU interface specification, section
10.

5. Resets
=========

Both resets are active low and may be asserted asynchronously. Each is
released inside the block through a two-flop synchronizer of its own domain,
so the release may come in any order. The APB side takes the core reset,
both its assertion and its release, through a further two-flop ``pclk``
synchronizer, so the APB outputs change only after ``pclk`` edges. The table
gives what each reset does alone.

=============  =======================  =========================================  ==========================================
Reset          Minimum low time         What it does                               First access after it
=============  =======================  =========================================  ==========================================
``rst_n``      eight ``clk`` cycles     ends all traffic in flight, clears         accepted as in normal operation; ports
               and four ``pclk``        counters and status; ``pclk`` registers    are held off (ready, valid and credit low)
               cycles (40 ns)           keep their values                          while the domain is in reset
``presetn``    eight ``pclk`` cycles    returns the ``pclk`` registers to their    an APB access after the release is
               (80 ns)                  reset values; a running descriptor         answered normally; ``apb_ready`` is low
                                        continues                                  while ``presetn`` is low
=============  =======================  =========================================  ==========================================

The far ends of the index and value ports share ``rst_n`` with the block.
An APB access to a ``clk`` register that is waiting when the APB side sees
the core reset, two ``pclk`` edges after ``rst_n`` falls, ends with
``apb_slverr`` unless its acknowledge came first. The Berberis-SGU interface
specification, sections 2 and 7, gives the full rules.

6. Scan
=======

Scan is full and muxed, with 20 chains on ``scan_in[19:0]`` and
``scan_out[19:0]``. The table gives the chains.

=============  ======  ===============  =======  =========
Bits           Clock   Contents         Length   Inverts
=============  ======  ===============  =======  =========
4k+3 to 4k     clk     slice k          1,189    yes
16             clk     top logic        2,193    yes
17, 18         clk     top logic        2,192    no
19             pclk    APB domain       80       no
=============  ======  ===============  =======  =========

Shift runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1.
``scan_mode`` bypasses the reset synchronizers. The scan flops (SDFH) have
only a QN output, so each stage inverts, and a chain of odd length gives the
complement of its input. The chains are ordered by clock leaf inside the
block, which leaves their lengths and ends as listed. The chains hold the
spare flops: 11 in each slice chain and 80 over the top's three core
chains. A spare flop is clocked like the register nearest it, and in
release 1.5 no group's nearest register is in the ``pclk`` domain, so the
APB chain holds none (4 in release 1.4). A slice chain is of odd length and
inverts.

7. Power and layers
===================

The block has one supply pair, ``VDD`` and ``VSS``, with its pins as M9
straps across the block. Over the block, M1 to M7 carry its signals and M8
and M9 its grid. The slices have their power pins on M6 and are joined to
the top grid inside the block. The chip grid joins the block on M9.

The block's static IR drop is shared as 1.2% in the slice and 1.8% in the
top, 3% per rail below the block's M9 pins at 0.63 V. With ideal supplies
at those pins and the power of the 833 ps workload, the block drops 0.78% in
the slice and 1.58% in the top, 2.36% in all, worst at the supply pins of
slice 2; at 909 ps 0.73% and 1.49% (run 44). The chip's
grid must hold the block's M9 pins at the supply, and its own drop above
them comes on top of the block's. Each two-port macro
is taken at 2.5 mW and each single-port macro at 3.5 mW, 57 mW for the 22
macros. The block's power at the sustained workload is given in the README
of the release.

8. Hand-off views
=================

``make views`` builds the views of both levels from the final databases and
gathers them in ``build/handoff``, one folder a level, with ``manifest.txt``.
The manifest gives each file's level, view, corner or mode, size and
SHA-256, and the commit it was built from. A rebuild of the same commit
gives identical files. The table lists the views.

=====================  ====================  =========================================
View                   Levels                Form
=====================  ====================  =========================================
Layout                 slice, top            GDS; the top holds the four slices
Abstract               slice, top            LEF
Timing model           slice, top            Liberty at SS, TT and FF
Netlist                slice, top            Verilog
Parasitics             slice, top            SPEF, one file for all corners
Constraints            slice, top            SDC, functional and shift, at each
                                             grade (``*_MODE_909.sdc``,
                                             ``*_MODE_833.sdc``)
Rebank note            unit                  Berberis-SGU rebank note
=====================  ====================  =========================================

One SPEF serves every corner, because the kit's extraction rules hold a
single corner. The SDC files of a grade set the core period (``set
::core_period 909`` or ``833``) ahead of the project's constraints, which
derive the clock, the crossing and reset bounds and the slice's budgets
from it. They source the sign-off command's helper for the mean clock
arrival. One GDS, LEF, netlist, SPEF and Liberty set serves both grades. The register file and RAM macros have no layout and are
empty cells in the GDS. ``make commit-views`` copies the LEF, Liberty and SDC
files into ``views/``, where the sign-off compares them with each rebuild.

9. Known limitations
====================

* The rate depends on the index pattern: eight elements a cycle for
  sequential indices of the same parity as the element number, 6.4 for the
  opposite parity, four for scattered indices, and one row a cycle for rows
  shorter than eight elements.
* Descriptors do not overlap. ``desc_ready`` stays low until the running
  descriptor's beat with ``rowptr_last`` has been read, its last element has
  left its lane and all slices are idle.
* Back-pressure on one lane holds the next descriptor, because the running
  descriptor ends only when every lane has taken its elements.
* An illegal descriptor gathers nothing, and its row pointers are still
  consumed.
* Timing figures that rest on the SRAM macros are estimates, because the
  macros have typical timing only.
* The top's Liberty view is pessimistic by up to 7.5 ps on the hold of
  ``desc_valid`` at SS and carries no reset bound (run 11).

10. Changes from release 1.0
============================

Release 1.1 keeps the RTL, the clock, the outlines and every pin of both
levels where release 1.0 put them; the LEF views are unchanged. The table
lists what an integrator sees differently.

=====================================  ======================  ======================
Figure                                 Release 1.0 (run 12)    Release 1.1 (run 15)
=====================================  ======================  ======================
Flat insertion at SS                   273 to 370 ps           288 to 379 ps
Flat skew at SS, TT, FF                96.1, 73.2, 65.1 ps     91.0, 70.0, 62.0 ps
Slice memory-port minimum input delay  0 ps                    -32 ps
Static IR drop, slice and top          0.73%, 1.47%            0.77%, 1.48%
Power of the block                     222.6 mW                221.8 mW
Placed cells of the unit (with taps)   99,426 (109,013)        88,723 (98,310)
=====================================  ======================  ======================

The Liberty views of the top carry the later insertion in their arcs, so a
chip-level timer that reads them needs no other change. The block's mean
clock latency at SS, to which the spine is balanced, moves from 319 to
327 ps.

11. Speed grades and changes from release 1.1
=============================================

Release 1.2 is one layout with two speed grades. The RTL, the outlines, every
pin (the LEF views are unchanged from release 1.1), the macros, the ports'
protocol, the latencies and the port budgets in picoseconds are the same at
both. Between the grades an integrator sees the clock period, the bounds
that count core cycles, the power and the drop; from release 1.1 the layout
was rebuilt with its repairs aimed at 833 ps. The table gives both.

==========================================  ===================  ===================  ===================
Figure                                      Release 1.1          Release 1.2,         Release 1.2,
                                            (run 15)             909 ps (run 18)      833 ps (run 18)
==========================================  ===================  ===================  ===================
Core clock                                  909 ps               909 ps               833 ps
Setup at SS, slice / top / flat             +35.6 / +51.7 /      +55.4 / +124.3 /     +19.4 / +48.3 /
                                            +37.7 ps             +105.0 ps            +29.0 ps
Hold at FF, slice / top / flat              +7.6 / +8.2 /        +5.8 / +7.8 /        +5.8 / +7.8 /
                                            +7.7 ps              +6.0 ps              +6.0 ps
Clock-domain crossing bound                 909 ps               909 ps               833 ps
Reset assertion bound                       1,818 ps             1,818 ps             1,666 ps
Flat insertion at SS / skew                 288-379 / 91.0 ps    278-378 / 99.9 ps    278-378 / 99.9 ps
Block power, workload                       221.8 mW             222.2 mW             236.9 mW
Static IR drop, slice and top               0.77%, 1.48%         0.73%, 1.48%         0.78%, 1.58%
Placed cells of the unit (with taps)        88,723 (98,310)      91,072 (100,659)     same layout
Hold buffers of the unit                    4,660                5,953                same layout
==========================================  ===================  ===================  ===================

The flat setup of release 1.1 was read with the constraints before the
parasitics (run 18, section 3). The slice's budgets of its inner interfaces
differ by grade, as the interface specification's section 8.2 gives; an
integrator of the whole block sees only the top's budgets, which do not.
The block's mean clock latency at SS, to which the spine is balanced, is
315 ps (release 1.1: 327 ps). The router's coupling-aware estimate at
833 ps reads negative slack (README, open items); the chip's timer should
time the block's crosstalk.

12. Crosstalk and changes from release 1.2
==========================================

Release 1.3 keeps release 1.2's logic, outlines, pins (``make pin-check``
finds every pin and both outlines unchanged), macros, grades, port budgets,
resets and scan chains. Its layout adds the crosstalk cures of the
Berberis-SGU specification, section 6.3: spacing rules on named nets,
named hold and setup classes, repeaters on slice wires over 40 um, a region
for the clock crossings and a rule on the clock trunk. The descriptor
fields from the top's intake to the slices take two core cycles, proved by
assertions in the slice; that path is inside the block, and its ports'
budgets are unchanged. The table gives what an integrator sees change.

==========================================  ===================  ===================
Figure                                      Release 1.2          Release 1.3
                                            (run 18)             (run 44)
==========================================  ===================  ===================
Setup at SS, 909 ps, slice / top / flat     +55.4 / +124.3 /     +96.1 / +101.4 /
                                            +105.0 ps            +79.1 ps
Setup at SS, 833 ps, slice / top / flat     +19.4 / +48.3 /      +23.5 / +25.4 /
                                            +29.0 ps             +3.1 ps
Hold at FF, slice / top / flat              +5.8 / +7.8 /        +8.2 / +6.3 /
                                            +6.0 ps              +8.3 ps
Flat insertion at SS / skew                 278-378 / 99.9 ps    280-377 / 97.5 ps
Block power, workload, 909 / 833 ps         222.2 / 236.9 mW     222.7 / 237.4 mW
Static IR drop at 833 ps, slice and top     0.78%, 1.58%         0.78%, 1.58%
Placed cells of the unit (with taps)        91,072 (100,659)     91,611 (101,198)
Hold buffers of the unit                    5,953                5,030
==========================================  ===================  ===================

The block's crosstalk was not timed by the sign-off, which has no noise
check. The router's coupling-aware estimate (coupling counted once and
twice, noise cures off) reads, at setup at SS and hold at FF, func mode:

==========================  ===================  ===================
Reading (ps)                Release 1.2          Release 1.3
                            (run 20)             (run 44)
==========================  ===================  ===================
Setup, 909 ps, slice        -27.7                -19.2
Setup, 909 ps, top / flat   -121.5 / -118.1      -67.8 / -72.5
Setup, 833 ps, slice        -109.7               -100.7
Setup, 833 ps, top / flat   -208.1 / -209.8      -149.4 / -162.0
Hold, slice / top / flat    -19.9 / -26.4 /      -14.1 / -13.9 /
                            -20.5                -14.6
==========================  ===================  ===================

A chip timer with crosstalk will find failing paths inside the block at
both grades: in the slice the tracker's and the expansion's paths into the
value buffer and the drain, at the top the lane 7 valid flag into its port
and into the descriptor intake. In shift mode no register is left
unclocked, and setup keeps over 200 ps with coupling. The reading leaves
out the top's wires as aggressors of the slice's nets and the chip's wires
over the block: the top runs no wire on M7 over a slice and 8.6 to 8.7 um
of M5 at each slice's pins. The estimate is the router's, and the chip's
timer may read other figures.

13. Spare cells, metal revision and changes from release 1.3
=============================================================

Release 1.4 keeps release 1.3's logic, outlines, pins (``make pin-check``
finds every pin and both outlines unchanged), macros, grades, port budgets
and resets. It adds spare cells and a metal revision, so that a later
change of function can be made with metal and via layers alone on these
base layers. Each slice holds 11 groups of 30 spare cells and the top 21,
named ``spare_gNN_<kind>_<k>``, with their flops in the scan chains
(section 6). A metal-only change made by the project signs off against this
release's final layout with the sign-off's frozen-layout check. ``ID[7:0]``
is the metal revision (interface specification, section 7.1); it reads 0x00
in this release, so ``ID`` still reads 0x53470100.

The table gives what an integrator sees change.

==========================================  ===================  ===================
Figure                                      Release 1.3          Release 1.4
                                            (run 44)             (run 51)
==========================================  ===================  ===================
Setup at SS, 909 ps, slice / top / flat     +96.1 / +101.4 /     +104.6 / +107.0 /
                                            +79.1 ps             +93.3 ps
Setup at SS, 833 ps, slice / top / flat     +23.5 / +25.4 /      +37.2 / +31.0 /
                                            +3.1 ps              +17.3 ps
Hold at FF, slice / top / flat              +8.2 / +6.3 /        +7.5 / +12.0 /
                                            +8.3 ps              +7.5 ps
Flat insertion at SS / skew                 280-377 / 97.5 ps    293-386 / 93.0 ps
Block power, workload, 909 / 833 ps         222.7 / 237.4 mW     223.8 / 238.7 mW
Static IR drop at 833 ps, slice and top     0.78%, 1.58%         0.99%, 1.59%
Placed cells of the unit (with taps)        91,611 (101,198)     93,138 (102,725)
Spare cells of the unit                     none                 1,950
Hold buffers of the unit                    5,030                5,088
Scan chain lengths, slice / top core / APB  1,178 / 2,166,       1,189 / 2,193,
                                            2,166, 2,165 / 78    2,192, 2,192 / 82
==========================================  ===================  ===================

The spares add no function, and their gates' outputs are constant. A
chip-level test program must take the new chain lengths, and the slice
chains now invert. The router's coupling-aware estimate reads, at setup at
SS and hold at FF, func mode:

==========================  ===================  ===================
Reading (ps)                Release 1.3          Release 1.4
                            (run 44)             (run 51)
==========================  ===================  ===================
Setup, 909 ps, slice        -19.2                -49.4
Setup, 909 ps, top / flat   -67.8 / -72.5        -83.5 / -64.3
Setup, 833 ps, slice        -100.7               -129.6
Setup, 833 ps, top / flat   -149.4 / -162.0      -177.7 / -158.9
Hold, slice / top / flat    -14.1 / -13.9 /      -13.3 / -9.5 /
                            -14.6                -14.9
==========================  ===================  ===================

The slice reads about 30 ps worse than release 1.3 at both grades, in one
class of the drain (``head_slot_q`` into ``head_expected_q``), and the top
28 ps worse at 833 ps, in the lanes' own paths (lane 1's ``slice_q`` into
its ``output_data_q``). The flat readings are better than release 1.3's.
Plain setup, which the sign-off times, is better at every level and both
grades.


14. APB core reset and changes from release 1.4
===============================================

Release 1.5 keeps release 1.4's outlines, pins, macros, grades, port
budgets, resets and register map. The APB side now takes ``rst_n`` through
a two-flop ``pclk`` synchronizer, for its assertion as well as its release,
so that a core reset changes ``apb_ready``, ``apb_slverr`` and
``apb_rdata`` only after ``pclk`` edges (interface specification, section
7). An access to a ``clk`` register that waits when the APB side sees the
reset ends with ``apb_slverr`` and never leaves the handshake half set. The
slice's layout and views are release 1.4's. The top's layout is new, with 20
spare groups in place of 21.

The table gives what an integrator sees change.

==========================================  ===================  ===================
Figure                                      Release 1.4          Release 1.5
                                            (run 51)             (run 54)
==========================================  ===================  ===================
Setup at SS, 909 ps, slice / top / flat     +104.6 / +107.0 /    +104.6 / +105.0 /
                                            +93.3 ps             +93.1 ps
Setup at SS, 833 ps, slice / top / flat     +37.2 / +31.0 /      +37.2 / +29.0 /
                                            +17.3 ps             +17.1 ps
Hold at FF, slice / top / flat              +7.5 / +12.0 /       +7.5 / +9.3 /
                                            +7.5 ps              +7.5 ps
Flat insertion at SS / skew                 293-386 / 93.0 ps    297-389 / 91.7 ps
Block power, workload, 909 / 833 ps         223.8 / 238.7 mW     224.0 / 238.9 mW
Static IR drop at 833 ps, slice and top     0.99%, 1.59%         0.99%, 1.59%
Placed cells of the unit (with taps)        93,138 (102,725)     93,603 (103,190)
Spare cells of the unit                     1,950                1,920
Hold buffers of the unit                    5,088                5,278
Scan chain lengths, slice / top core / APB  1,189 / 2,193,       1,189 / 2,193,
                                            2,192, 2,192 / 82    2,192, 2,192 / 80
==========================================  ===================  ===================

A chip-level test program must take the APB chain's new length. The
router's coupling-aware estimate reads, at setup at SS and hold at FF,
func mode:

==========================  ===================  ===================
Reading (ps)                Release 1.4          Release 1.5
                            (run 51)             (run 54)
==========================  ===================  ===================
Setup, 909 ps, slice        -49.4                -49.4
Setup, 909 ps, top / flat   -83.5 / -64.3        -90.6 / -98.1
Setup, 833 ps, slice        -129.6               -129.6
Setup, 833 ps, top / flat   -177.7 / -158.9      -191.8 / -188.5
Hold, slice / top / flat    -13.3 / -9.5 /       -13.3 / -23.2 /
                            -14.9                -17.5
==========================  ===================  ===================

The top's new layout reads worse, with its worst hold on ``lane_ready`` into
the lanes' output valid. Plain setup and hold, which the sign-off times,
pass at every level and both grades.
