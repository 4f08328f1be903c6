===========================
Berberis-SGU specification
===========================

1. Design
=========

The sparse-index gather unit (SGU) serves one vector core of an HPC
processor. It takes a CSR descriptor and the row pointers of a range of rows,
fetches the 32-bit column indices of those rows, gathers the FP64 value at
each index and returns the values in element order on eight 64-bit lanes.
The unit is implemented in ASAP7 at a core clock of 1.1 GHz (909 ps), and the
same layout is signed off at a second speed grade of 1.2 GHz (833 ps), with
the same function, outlines, pins and macros (section 10 of the architecture
plan; release 1.2, kept by release 1.3). Two SRAM
shapes were withdrawn by the memory release, and the value buffer and the
row-pointer buffer were rebanked onto listed shapes without other change. The
ports and registers are specified in the Berberis-SGU interface
specification, which this document does not repeat.

The design has two levels. The slice is hardened once and placed four times
(``u_slice0`` to ``u_slice3``). The table gives the size of each level, with
the top's cells counted without the slices. The cell counts are those of the
synthesized netlists at RTL freeze, which replaced the planned 21,000 and
16,000.

=============  ======  ============================================  ========  ==============================
Level          Copies  Contents                                      Cells     Macros
=============  ======  ============================================  ========  ==============================
``sgu_slice``  4       index fetch and expansion, run merge,         13,900    5 ``fakeregfile_128x64``
                       tracker, value buffer, drain
``sgu_top``    1       APB, intake, row-pointer buffer, walker,      16,300    2 ``fakeram_256x64``
                       dealer, slice heads, crossbar, lanes
=============  ======  ============================================  ========  ==============================

The unit therefore holds about 72,000 synthesized cells and 22 macros, and
about 109,000 placed cells once scan, clock trees, repair buffers and taps
are counted (section 10.2). The slice parameter ``TRACKER_ENTRIES`` (written
T below) sets the number of value requests that a slice can have
outstanding. Its range is 32 to 48 and its value is 48, the largest, which
brings the slice nearest the planned 21,000 cells. It is a default of
``sgu_slice`` that is not overridden at instantiation. The slice's cell
ceiling at sign-off is 28,000, twice its synthesized count, and no logic is
added or removed for size (Berberis-SGU design review, rows R10 and L4).

2. Operation
============

2.1 Elements and groups
-----------------------

Group g holds elements 8g to 8g+7 and is dealt to slice g mod 4. A row end
inside a group does not split the group, so the dealing does not depend on
row lengths. The first and last groups of a descriptor can be partial, and
the element mask marks the elements in range.

2.2 Top
-------

An illegal descriptor gathers nothing, but its row pointers are still read
and discarded to keep the pointer stream in step with the descriptors.

The row-pointer buffer holds 512 pointers in two single-port banks, selected
by bit 0 of the pointer number. The two pointers of an incoming beat are
staged and written one a cycle, each into the bank that the walker is not
reading in that cycle. One read and one write a cycle are therefore
sustained.

The row walker reads one pointer a cycle, alternating banks, and turns each
pair of consecutive pointers into an element range. It handles one row a
cycle. It marks the last element of every non-empty row, and the mark leaves
with the element as ``lane_last``. The pointer error rules are those of the
Berberis-SGU interface specification, section 4.3. The dealer cuts the ranges
into groups and sends at most one group a cycle, with its element and row-end
masks, to the work queue of the slice that owns it.

Each slice head contains four two-entry FIFOs of 128-bit slots, one for each
slot position j (0 to 3), and a FIFO is bypassed when it is empty. Lanes 2j
and 2j+1 take position j of their next group g from slice g mod 4, so the
crossbar is a 4:1 mux of 64 bits for each lane, followed by the lane output
register beside the lane pins. An entry is freed when both of its lanes have
taken it.

The control registers sit in the ``pclk`` domain. The counters and the
sticky status and error bits change at the core rate and sit in the
``clk`` domain and are reached from APB through a request and acknowledge
handshake. All crossings go through a synchronizer wrapper.

2.3 Slice
---------

The slice is a pipeline from the work queue to the head port. The table
lists its stages.

===================  ============================================  ======================
Stage                Function                                      Rate
===================  ============================================  ======================
Work queue           holds groups (number, element mask, row-end   one group in four
                     mask) from the dealer                         cycles at full rate
Index request        requests the four index words (32 bytes) of   one a group
                     a group
Index buffer         one ``fakeregfile_128x64``, 32 groups of      64 bits a cycle
                     four words, filled by tag in any order
Expansion            reads one word (two indices) a cycle in       two elements a cycle
                     group order, forms value base + 8 x index
                     (48 bits)
Run merge and issue  extends the open burst while the next index   one request a cycle
                     is the previous plus one in the same 64-byte
                     line
Tracker              T entries: first slot and half, half of the   T outstanding
                     first element in its beat (address bit 3),
                     element count, beat count
Value return         writes each 128-bit beat into one slot or     one beat a cycle
                     two neighbouring slots
Value buffer         256 two-element slots in four                 one write and one read
                     ``fakeregfile_128x64``                        a cycle
Drain                reads the head slot once its expected         one slot a cycle
                     elements are in, sends it on ``head_``
===================  ============================================  ======================

Slots are allocated in group order, four to a group, so the drain order is
element order. A slot is allocated before the request that fills it is
issued, and a return beat does not wait for buffer space. The low and high
element macros have separate write addresses. A beat whose two elements fall
in neighbouring slots, as happens when the first element is odd, is therefore
written in one cycle. A slot is not read in the cycle in which it is
written.

Run merge decides on indices rather than addresses. With a 64-byte aligned
value base and 8-byte elements, two indices share a line when they agree
above bit 2. The previous index plus one is registered a cycle ahead, and the
one-cycle decision is an equality compare.

2.4 Slot-read latency
---------------------

The testbench sees only the ports. It measures from the cycle in which the
value beat that completes a head slot is on ``val_rsp_*`` to the cycle in
which ``lane_valid`` rises for that slot's elements. The interval contains
the slot read and bounds it from above. The top wires its memory ports to
the slice pins directly below them through buffers only, with no register on
the way. The table gives the clock edges counted from the cycle in which the
beat is on the port, without contention.

=====  ==================================================================
Edge   Event
=====  ==================================================================
1      beat captured in the slice input register
2      tag looked up, both halves written, slot valid bits set
3      slot read: address and enable into both macros of the bank
4      macro data, bank mux, slice ``head_`` register
5      head FIFO bypass and crossbar mux into the lane register
=====  ==================================================================

The interval is five cycles, one less than the limit of six stated in the
Berberis-SGU interface specification, section 10. The spare cycle absorbs
contention at the head FIFO and the lanes. No stage is kept in reserve on the
crossbar, because an added register there would use up that margin.

2.5 Rates and their limits
--------------------------

A slice issues one value request a cycle and its return port takes one beat
a cycle. A run of m elements that starts at index i needs
ceil((m + i mod 2) / 2) beats, so a run that starts at an odd index costs one
beat more. A group of eight sequential elements therefore needs four beats
when the index and the element number have the same parity, and five when
they differ (a run of 7 from an odd index needs 4 beats and the run of 1
that follows in the next line needs 1).

The hidden latency follows from the request rate. A slice keeps T requests
outstanding and hides as many cycles as it takes to issue T requests at
the rate that the pattern allows. The table derives the rate and hidden
latency of each pattern. Beats, requests and cycles are counted for one
group in one slice, and elements a cycle for the whole unit.

================================  =====  ========  ======  ========  =======
Index pattern                     Beats  Requests  Cycles  Elements  Latency
                                                           a cycle   hidden
================================  =====  ========  ======  ========  =======
Scattered                         8      8         8       4         T
Same parity, crossing lines       4      2         4       8         2T
Line-aligned (index = n mod 8)    4      1         4       8         4T
Opposite parity                   5      2         5       6.4       2.5T
================================  =====  ========  ======  ========  =======

The table's latency is the time that a tag may be held inside the slice's
loop: 48, 96, 192 and 120 cycles with T = 48. The index buffer holds 32
groups, which give 128 cycles at four cycles a group. Part of that time is
spent inside the slice, so less is hidden at the ports. Counted there, the
unit holds its rates up to 44, 90, 185 and 110 cycles of value latency and
121 cycles of index latency, and these are the guaranteed figures. At most
T x 8 = 384 elements are in flight against 512 slot halves, and the value
buffer does not limit issue.

The walker reads one pointer a cycle. Rows shorter than eight elements
therefore limit the unit to one row a cycle, and rows of length L < 8 give L
elements a cycle. The guaranteed rates are those of the Berberis-SGU
interface specification, section 10.

3. Memories and rebank
======================

The unit holds 22 macros. The table summarises them.

==================  =====  ========================  ============================  ==============
Memory              Level  Macro                     Count                         Bank select
==================  =====  ========================  ============================  ==============
Value buffer        slice  ``fakeregfile_128x64``    4 (low and high element,      slot bit 7
                                                     bank 0 and 1)
Index buffer        slice  ``fakeregfile_128x64``    1                             none
Row-pointer buffer  top    ``fakeram_256x64``        2                             pointer number
                                                                                   bit 0
==================  =====  ========================  ============================  ==============

The withdrawn shapes, their replacements and the measured slot-read latency
are given in the Berberis-SGU rebank note. No withdrawn shape is instanced,
and the kit's ``fakeram_256x128`` is not used. Each macro sits behind a
wrapper with a behavioural model written for the project, because the kit's register file
model has other ports. The macros have typical timing only, and the figures
in this document that rest on their timing are estimates.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The unit has two asynchronous clocks. The table gives them by mode.

==========  ==================  =============  ===================================
Clock       Functional period   Shift period   Source
==========  ==================  =============  ===================================
``clk``     909 ps (1.1 GHz     10 ns          north-west corner, end of the
            grade) or 833 ps                   core's clock spine
            (1.2 GHz grade)
``pclk``    10 ns               10 ns          west edge, with the APB port
==========  ==================  =============  ===================================

The core clock of the top is drawn as a trunk and two branches. From the
corner port a trunk of four BUFx12f buffers runs down the west edge and
east along the top of the slice row to a centre point above the middle of
the row, 216 um of routing. There one level of an H reaches the four slice
clock pins, which stand at the middle of each slice's north edge: a buffer
midway between slices 0 and 1 drives both their pins, and one between
slices 2 and 3 does the same. The registers, clock gates and row-pointer
RAMs of the north strip hang on one buffer beside the port, from which the
tree builder builds their tree with BUFx12f, BUFx8 and BUFx4 buffers and
balances the gated branches against the rest. The trunk and the slice
branch are held as drawn through the later stages.

The two branches are then evened out. A slice's registers are clocked
between about 140 and 170 ps after its clock pin at the slow corner, which
the slice's views give for each build. Delay buffers go in front of the
branch whose register arrivals are centred earlier, one for each 26 ps,
first on the estimated wires of the clock-tree stage and again on the
extracted wires of the ECO stage. SRAM clock pins at both levels are taken
off the tree while it is built and hung on a buffer of their own, fed at
the top from the net of the nearest ungated leaf and in the slice from the
net one level above it, where the register files would otherwise be the
latest pins of the unit (run 15).

The insertion delay at the slow corner is limited to 600 ps and the skew
over all registers of both levels to 100 ps. Both figures are measured on
the flat design at all corners, because the sign-off of each level sees only
the registers of that level. The skew is the latest late arrival less the
earliest early one, with the 5% derates and without the common-path credit,
so about 50 ps of it at the slow corner comes from the derates on a shared
path of some 330 ps. The table gives the built figures (run 15).

=======  ================  ==========
Corner   Insertion (ps)    Skew (ps)
=======  ================  ==========
SS       288 to 379        91.0
TT       215 to 285        70.0
FF       172 to 234        62.0
=======  ================  ==========

4.2 Resets
----------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, asserted asynchronously and released through two-flop
synchronizers in ``sgu_top``. The slices receive the synchronized core reset
on their ``rst_n`` pin through buffers only. The minimum lengths are:

* ``rst_n``: at least eight ``clk`` cycles and at least four ``pclk`` cycles
  (40 ns, which governs),
* ``presetn``: at least eight ``pclk`` cycles (80 ns).

Every register that is reset uses a synchronous reset, because the ASAP7
scan flops have no asynchronous reset. The clock-gate wrapper ORs the synchronized reset of its
domain into the enable, so that gated registers are clocked while the reset
is asserted. The eight-cycle minimum lets the reset pass the synchronizer
and reach all such registers.

The APB side takes ``rst_n`` through a plain two-flop synchronizer clocked
by ``pclk`` (``u_core_reset_pclk_sync``), for its assertion as well as its
release, so that no ``pclk`` register and no APB output sees an
unsynchronized signal. Its release comes two ``pclk`` edges after ``rst_n``
rises, well after the core domain's. The APB state machine is one-hot, and
its wait-acknowledge state is itself the request to the core domain. The
four-cycle ``pclk`` minimum on ``rst_n`` lets that synchronizer see every
core reset before the core domain can answer a request again. The APB side
may still take an acknowledge in the two ``pclk`` cycles before it sees the
reset, so the core reset leaves the register snapshot unchanged.

The effect of a reset of one domain alone is specified in the Berberis-SGU
interface specification, section 2.

4.3 Modes
---------

In the functional mode ``scan_en`` and ``scan_mode`` are 0. In the shift mode
both are 1, and ``scan_mode`` bypasses the reset synchronizers so that the
reset pins act directly during test.

5. Scan
=======

Scan is full and muxed. The functional registers are SDFH cells, which has
only a QN output, so each stage of a chain inverts. Clock gates are
``ICGx1`` cells behind the clock-gate wrapper, with ``scan_en`` on the test
enable, so gated registers shift. The flops of the reset synchronizers have
an asynchronous reset and are not scanned. No chain
mixes clocks or ends on a synchronizer's first stage. The table gives the 20
chains at the top ports.

===================  ======  ======  =========================================
Scan bits            Clock   Level   Chains
===================  ======  ======  =========================================
4k+3 to 4k           clk     slice   four chains of slice k, through its
                                     ``scan_in[3:0]`` and ``scan_out[3:0]``
18 to 16             clk     top     three chains of the top's own logic
19                   pclk    top     one chain of the APB domain
===================  ======  ======  =========================================

The chains are stitched by position after global placement. Once the
clock tree stands, the flops of each chain are taken leaf by leaf of the
tree, the latest leaf first, with the first and last stage and every
synchronizer pair kept in place. A shift path between two flops on one leaf
needs no hold buffer, and a step to the next leaf is clocked no later at
its capture than at its launch. The top's shift paths carry 76 hold buffers
and the slice's 60 (run 15). ``scan_en`` reaches the slices as a
buffer tree without registers. The chains shift at 100 MHz.

6. Floorplan
============

6.1 Slice
---------

The slice core area follows from the utilization target of 54%, counted as
cells, taps and macros over the core. The five macros measure 8.36 x 33.6 um
each (1,405 um2 together). The planned 21,000 cells at an average of about
0.13 um2 give about 2,800 um2 (an estimate until the first synthesis). The
core therefore needs (2,800 + 1,405) / 0.54, about 7,800 um2. The outline is
72 x 108 um (7,776 um2), which is 400 rows of 0.27 um. The height is set by
the west macro column, in which three macros take 100.8 um, leaving 7.2 um
for keep-outs.

The macros stand in two columns against the west and east edges, with their
pins facing the centre. The table gives the placement.

=========  ===========  =================================================
Column     Orientation  Macros, north to south
=========  ===========  =================================================
West       MY           value bank 0 low, value bank 1 low, index buffer
East       R0           value bank 0 high, value bank 1 high
=========  ===========  =================================================

The two columns take 16.7 um of the width and leave about 55 um of logic
between them. The index request and return logic sits at the south edge by
the memory pins. Expansion, run merge and the tracker sit in the middle, and
the write and drain logic sits between the value banks, with the head
register close to the north edge. The value-buffer read is registered right
after the bank mux, between the two columns.

The table gives the slice pins by edge.

======  =========================================================  =====
Edge    Pins                                                       Count
======  =========================================================  =====
North   ``clk`` (middle), ``work_*``, ``head_*``, ``cfg_*``,         293
        ``stat_*``
South   ``idx_*``, ``val_*``                                         322
======  =========================================================  =====

The remaining pins (``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``) are
placed where their top-level nets are shortest. The 322 south pins in 72 um
give a pitch of about 0.22 um, between four and five M5 tracks.

6.2 Top
-------

The top outline is about 330 x 165 um, close to 2:1. The slices stand in a
row against the south edge, slice 0 westmost, each above its memory pins.
The four slices take 4 x 72 = 288 um. Three plain channels of at most 12 um
take at most 36 um, so a width of 330 um leaves at least 6 um for the two
ends. The height is the slice height of 108 um plus a strip of about 55 um
across the north for the top logic, which leaves about 2 um at the south
edge.

The top's own logic is about 2,100 um2 of cells at the slice's average cell
size, and the two row-pointer macros (16.72 x 42 um) add 1,405 um2. This is
about a fifth of the north strip. The strip depth is set by the 42 um macros
and by the crossbar wiring rather than by area. The row-pointer banks sit at
the north-west by the descriptor and row-pointer pins. The APB block sits at
the west edge, each slice head above its slice, and the crossbar and lane
registers under the lane pins.

The worst crossbar path runs from the head of slice 3 to the lane 0 register
(or from slice 0 to lane 7), about 207 um across and 45 um up.

The table gives the top pins by edge.

======  ==============================================================  =====
Edge    Pins                                                            Count
======  ==============================================================  =====
North   ``clk`` and ``rst_n`` at the west corner, descriptor and row     799
        pointers in the west quarter, lanes in the middle half with
        lane 0 westmost
West    APB, scan                                                       129
South   ``idx_*`` and ``val_*`` of each slice, under that slice         1,288
======  ==============================================================  =====

The 536 lane pins in the middle half (165 um) and the 261 descriptor and
row-pointer pins in the west quarter both have a pitch of about 0.3 um.

6.3 Routing rules and regions
-----------------------------

Release 1.3 adds rules and one region for crosstalk to release 1.2's, each
on cells or nets that the router's coupled reading named (run records 20 to
44). The router's noise cures stay off, and no repair runs under its
coupling aim.

- Crossing region (top): the registers of both ends of every clk/pclk
  crossing and the logic between them stand in a region of 25.0 um from the
  core's west edge, spanning the APB pins in y with 2 um above and below
  (36 core registers, 250 cells). The bound of one core cycle is unchanged.
- Spacing rule ``victim_spacing``: twice the least spacing on M2 to M6 in
  the slice and M2 to M7 at the top, on every net over 20 um of span on a
  path within 100 ps of setup at SS or 20 ps of hold at FF, chosen on the
  global routes after their repair; the ECO measures the hold nets again
  by their drawn wires, and in the slice the setup nets too. A rule on
  every long net made the slice slower and is not used.
- Named hold classes: at the top ``lane_ready`` into the transfer counts
  and the row-pointer RAMs' inputs, in the slice the value buffer's
  register-file inputs. Nets over 10 um of their paths within 50 ps (top)
  or 40 ps (slice) of hold get the spacing rule, and the ECO pads the
  classes to that plain hold.
- Named setup classes (slice): the request address outputs, the status's
  idle flag and the work queue's ready flag, whose paths lie beyond the
  general limit. Every net over 20 um on up to 200 paths into each of their
  ends gets the spacing rule, on the global routes and on the drawn wires.
  The slice's setup repair keeps 40 ps past zero (20 ps before release
  1.3).
- Slice repeaters: no slice wire runs over 40 um unbuffered. The top has no
  length limit, since one of 60 um made its coupled setup worse.
- Clock: the clock port's net and the trunk's nets at twice the width and
  spacing, and the upper half of each tree's levels at twice the spacing.
  The router has no shielding command, so no net is shielded.

In run 44, the layout of release 1.3, the rules cover 409 slice nets (124
of them on the setup classes) and 330 top nets.

6.4 Spare cells
---------------

Release 1.4 adds spare cells, so that a change of function can be made with
metal and via layers alone. They stand in groups, each holding what one
register bit's change takes with its next-state, reset and read logic. The
table gives a group.

==================  ====================  =====  ==========
Kind                Cell                  Count  Area (um2)
==================  ====================  =====  ==========
Scan flop           SDFHx1_ASAP7_75t_R    4      1.458
NAND2               NAND2x1_ASAP7_75t_R   4      0.350
NOR2                NOR2x1_ASAP7_75t_R    4      0.350
AOI22               AOI22x1_ASAP7_75t_R   2      0.292
OAI22               OAI22x1_ASAP7_75t_R   2      0.292
XOR2                XOR2x1_ASAP7_75t_R    4      0.700
Inverter            INVx1_ASAP7_75t_R     4      0.175
Buffer              BUFx2_ASAP7_75t_R     2      0.146
Hold delay          HB1xp67, HB3xp67      2      0.146
Tie-high, tie-low   TIEHIx1, TIELOx1      2      0.087
Group                                     30     3.995
==================  ====================  =====  ==========

The flops are the register kind of the whole design, and the delay cells are
the two that the flow's hold repair uses most. Each name starts with
``spare_gNN_``, where NN numbers the group, followed by the kind and an
index (``spare_g03_nor2_1``); the ties drive the nets ``spare_gNN_high`` and
``spare_gNN_low``.

The groups are created after global placement, so that detailed placement
legalizes them with the rest. They are sited by a greedy cover of the
placed registers of the units that changes are likeliest to touch, at nine
tenths of the reach because legalizing moves them. A group sited inside a
placement region (the crossing region, a lane's region) joins it, because
the legalizer keeps every other cell out of a region. The table gives the
units and the reach.

=========  ===========================================================  ========  =========================
Level      Units                                                        Reach     Groups required nearby
=========  ===========================================================  ========  =========================
sgu_top    core and APB registers, row walker, descriptor intake,       25 um     3 on ``row_number_q``,
           dealer, the eight lanes and their heads                                3 on ``error_row_q``
sgu_slice  tracker, expansion, run merge, value return, drain, status,  20 um     none
           work queue
=========  ===========================================================  ========  =========================

Every gate's inputs are tied, NAND2 and OAI22 inputs high and the rest low,
so that each output is constant, and the outputs stay open. The gates and
ties are kept from repair. The flops stay free, because the tree builder
stops at a kept flop. Their data inputs are tied low, their scan enables
join ``scan_en``, the scan stitch orders them into the chains by location,
and their clock pins join the clock net of the nearest register, so that the
tree builder hangs them on a leaf beside their group. No clock pin is tied.
A change that uses a spare flop builds its synchronous reset from spare
gates, as section 4.2 requires.

The groups near the row walker and the core registers are sized from the
synthesized patch of the change that the next release plans, the 16-bit
``ERROR_ROW``. The patch takes 8 flops and 37 gates (run 50). Groups spread
over the two units left it one cell short in reach and 25 um apart, so
three groups are sited on the row walker's ``row_number_q`` and three on
the core registers' ``error_row_q``, where the change's new flops go. The
table compares the patch with three groups. Placed on run 51's layout with
its timing, the patch took 46 spare cells, all in reach (run 52).

==========  ==========  ==============  ==================
Kind        Row walker  Core registers  Three groups hold
==========  ==========  ==============  ==================
Scan flop   4           4               12
NAND2       7           0               12
NOR2        4           8               12
AOI22       1           0               6
OAI22       3           4               6
XOR2        1           0               12
Inverter    5           4               12
==========  ==========  ==============  ==================

Spares are counted in the sign-off's cells, area and utilization, and never
toward the planned size. ``make spare-tables`` gives each level's cells, area
and utilization with and without them, and those of run 54 are kept in
``doc/spares``. The table gives their totals.

=================================  ==============  ==============
Figure                             sgu_slice       sgu_top
=================================  ==============  ==============
Spare groups (cells)               11 (330)        20 (600)
Placed cells without / with        17,154 /        23,067 /
spares                             17,484          23,667
Cell area without / with spares    3,023.5 /       4,000.8 /
(um2)                              3,067.4         4,080.7
Utilization without / with         57.3 / 57.8%    68.1 / 68.2%
spares
=================================  ==============  ==============


6.5 Metal revision
------------------

``ID[7:0]`` is the metal revision (interface specification, section 7.1).
Each bit is driven by a tie-high and a tie-low cell of the wrapper
``u_apb_regs.u_metal_rev``, one of them connected. Both cells are kept
through synthesis and repair. After global placement the open tie of each
bit is moved beside its connected one, and after legalizing both are put in
abutting sites of one row and fixed, so that a metal change moves the bit
with a wire of about one cell width.

7. Power
========

The slice routes signals and power on M1 to M6 and has its power pins on M6.
The top routes signals on M1 to M7 and carries its grid on M8 and M9, joined
down to the slice straps. The static IR drop limit of 3% per rail is shared
as 1.2% in the slice and 1.8% in the top, because the drops of the two levels
add. The shares follow the drops measured at RTL freeze (0.79% and 1.47%,
run 09). At the slow corner supply of 0.63 V, 1.2% is about 7.6 mV and 1.8%
about 11.3 mV.

The IR drop analysis takes each macro at a fixed power. The table gives the
figures.

======================  ========  ======  ==========
Macro                   Power     Count   Total
======================  ========  ======  ==========
``fakeregfile_128x64``  2.5 mW    20      50 mW
``fakeram_256x64``      3.5 mW    2       7 mW
======================  ========  ======  ==========

Each slice therefore carries 12.5 mW of macro power. The cell power is taken
from the activity of the sustained workload run.

8. Timing
=========

8.1 Port budgets
----------------

The external delays are counted from the mean clock arrival at the port
registers, so the insertion delay does not consume them. The setup
uncertainty is 30 ps and the hold uncertainty 8 ps at both levels and both
grades. The external delays stay in picoseconds at the 1.2 GHz grade, so the
path inside loses the whole 76 ps. The table gives the external delay of
each top interface and the time left inside the top for the path to or from
its register at each grade.

================================  ==========  ===========  ===========
Interface                         External    Inside,      Inside,
                                              909 ps       833 ps
================================  ==========  ===========  ===========
Descriptor, row pointers (in)     410 ps      469 ps       393 ps
Lanes (out)                       455 ps      424 ps       348 ps
Index and value ports (each way)  365 ps      514 ps       438 ps
APB (each way)                    4 ns        5.97 ns      5.97 ns
================================  ==========  ===========  ===========

The slice's own budgets for its inner interfaces (``work_``, ``head_``,
``cfg_``, ``rst_n``, ``stat_``) are derived at each grade from the top's
need, as the functional constraints of the slice tabulate; at 833 ps they
were derived again from release 1.1's layout (run 17). The bound on the
clk and pclk crossings is one core cycle and the bound on the reset
assertion two, at either grade.

The memory ports pass through the top on buffers only. The time inside is
shared between the top's short wire and the slice's path to or from its
register. The slice registers its ``work_``, ``idx_`` and ``val_`` inputs
and drives ``head_``, ``idx_`` and ``val_`` from registers. The top drives
``work_`` from registers and takes ``head_`` straight into the crossbar.
``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` and the static
``cfg_`` bus are not registered at the slice boundary.

8.2 Known risks
---------------

The table gives each known timing risk and its answer.

=============================  ==============================================
Risk                           Answer
=============================  ==============================================
The value-buffer read carries  The read is registered right after the bank
the bank mux and the wire to   mux, between the bank columns. With a 10%
the far bank in one cycle,     derate on the typical-only macro the access is
218 ps of which is access.     240 ps, leaving 909 - 30 - 240 = 639 ps for the
                               address launch, the mux, the wire and setup
                               (an estimate), and 563 ps at 833 ps. No
                               endpoint of the read is within 150 ps of
                               failing at 833 ps (run 18).
Run detection has one cycle    The previous index plus one is precomputed, so
to extend the open burst, and  the decision is an equality compare.
issue cannot be deepened.
The crossbar spreads 512 bits  The path of about 250 um (section 6.2) runs
over the full width.           from the ``head_`` register through the FIFO
                               bypass and the 4:1 mux to the lane register,
                               buffered on the upper layers.
The clock must reach the far   The trunk runs on M5 and M6 with large
slice within the insertion     buffers, within the 300 ps of section 4.1.
limit.
=============================  ==============================================

SLVT cells are limited to 32% of the cells of each level. The first timing
target is slow-corner setup at placement within 45 ps (5%) of the period,
with scan flops, clock gates, 5% OCV and the uncertainty in.

9. Verification plan
====================

9.1 Testbench
-------------

The self-checking testbench of ``sgu_top`` follows the Berberis-SGU
interface specification, not the RTL. It compares each lane element, with
``lane_last``, against a reference model in order on each lane, and checks
all register reads. In every run the APB master fails any change of
``apb_ready``, ``apb_slverr`` or ``apb_rdata`` that falls neither on a rising
``pclk`` edge nor on the master's own drive. It runs in Verilator and in the
four-state simulator, in at most twelve runs that take under 40 s together.
The table lists the runs (``+test=`` argument) and the cases that each holds.

============  ================================================================
Run           Cases
============  ================================================================
workload      sustained run, elements a cycle and slot-read latency
              (section 9.2)
scattered     scattered indices held to the scattered rate, lone elements
              with both index parities, runs that start at an odd element in
              each slice, every run position, line offset and length in a
              group, a run across two index words whose second word returns
              20 cycles late, descriptors that end on a run with room left in
              its line, and every tracker entry in use at a value latency of
              4T
offset2       sequential indices equal to element number plus 2, at a value
              latency of about 2T, held to its rate
rows          rows of exactly eight elements and rows of zero and one
              element, each held to its rate, no rows, only empty rows, the
              last elements below 2^40, and groups that hold only element 7
              or only element 0 at every value ring position
mixed         runs and scattered indices of random parity, held to the rate
              that the model derives from the beat count of section 2.5, with
              bits 63:40 of the pointers set at random
backpressure  random ``lane_ready`` on each lane and random request ready,
              then one lane nearly stopped while the value rings stay full
              for more than one turn
memory        far ends that leave reset 25 cycles after the unit, reordered
              and late returns, beats of several tags interleaved, tight
              credits, and held returns, in which the far end withholds one
              value request until every other request has returned. The
              held returns are a ring-turn case, in which slice 0 runs on
              until its value ring is full, and a sweep of 544 one-slot
              descriptors that meets every ring position with each slot
              half held
errors        illegal descriptors, short and long pointer streams and
              decreasing pointers, each followed by a legal descriptor, and a
              stray index and value beat on each slice, with ``ERROR`` read
              over APB
apb           every register, reset values, strobes, write-one-to-clear,
              errors on unmapped addresses, ``CTRL.PAUSE`` holding a
              descriptor, counters against the testbench's count, access
              during a core reset, a core reset of four ``pclk`` cycles
              while a counter read waits, and 18 core resets that fall inside
              reads and writes of the ``clk`` registers, at ten points of the
              first access cycle and eight of later wait cycles, each
              followed by accesses after the release
core_reset    three core resets alone in mid-traffic with tags outstanding,
              each followed by a full descriptor, with a descriptor and an
              APB access in the first cycle after the release
apb_reset     APB reset alone in mid-traffic while a counter read waits, with
              an APB access in the first cycle after the release
random        random descriptors, index patterns, memory behaviour and lane
              back-pressure from a seed
============  ================================================================

In the scattered run the testbench also logs the value requests of the run
across two index words and of the descriptors that end on a run. Each run
of indices must leave in exactly one request that spans its beats. For
indices 6 and 7 that is one request of length 0 at beat 3 of the line.
These are the cases ``run_across_words`` and ``run_ends_descriptor`` of the
note Slice protocol models, section 4.

9.2 Sustained workload
----------------------

The workload run uses sequential, line-aligned indices (index equal to
element number), rows of at least 16 elements, lanes that are always ready
and a fixed value latency below 4T. Over a steady window of at least 2,000
cycles it reports ``FIGURE elements_per_cycle``, which must be at least
7.95. It also reports ``FIGURE slot_read_cycles``, the worst interval of
section 2.4 over the run, which must be at most 6. Its activity is used for
the power analysis.

9.3 Protocol models
-------------------

The tag, credit and slot rules of the memory ports are model-checked in
Murphi (``make model``, outside CI), at the smallest size at which requests
collide. The messages model covers tagged value requests, credited returns
through a return buffer of depth 4, interleaved beats, tag reuse and a core
reset, and treats a message that a state does not expect as an error. The
pipeline model follows the slice cycle by cycle with its word queue, run
merge, request queue, tracker, slot and head-credit tables and only the
stalls and bypasses of the RTL, on a ring of one group of two index words.
Together they check that a tag has one owner, that each element lands in its
slot half exactly once, that a run inside a line and a group leaves in one
request, that no slot is read early or reallocated before it is drained, and
that nothing deadlocks.

The pipeline model settles the burst rule. An open burst is held for the
next index word of its own group, however late, while that word's first
element exists and the line has room, and it never waits past the end of
its group or descriptor. The hold cannot deadlock, because a group takes
all four of its slots when its first word is read, so its later words never
wait on the value path. Each model keeps switches for faulty variants (the
former credit scheme, a tracker entry without address bit 3, a burst that
waits past its group, a burst issued in a cycle without a word, a drain
bypass) that must make it fail. The runs and their state counts are
recorded in the note Slice protocol models, section 3.

9.4 Implementation checks
-------------------------

The sign-off command checks the testbench on the RTL and the netlists,
coverage, mutants, equivalence, clock-domain crossings, timing in both modes
at the slow and fast corners with extracted parasitics, the port budgets,
the electrical limits, the layout, static IR drop, DRC and LVS. The project's
scripts cover the rest:

* a scan shift simulation through every chain at both levels,
* a four-state simulation in which no control output is unknown after reset,
  on the RTL, on the slice netlist in the top's RTL and on both synthesized
  netlists,
* flat timing across the hierarchy, with the insertion delay and skew of
  section 4.1,
* the floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers) and the SLVT share,
* the accuracy of the Liberty views of both levels against flat timing
  (``model-accuracy``, within 10 ps or 5% of the path),
* the ECO stage on the slice's class checkpoint with hold made to fail on
  purpose (``eco-fault``) and on the clean slice, which it must leave as
  its class stage left it (``eco-clean``),
* each register's distance to its nearest spare group by unit, with three
  groups by the row walker, the core registers and each register set of
  the planned ``ERROR_ROW`` change (``spare-reach``),
* the two tie cells of every metal revision bit in abutting sites of one
  row (``revision-pairs``),
* the hold cells of each level within their budgets (``hold-budget``),
* the worst setup and hold of every port group at the slice's own timing,
  the top's timing with the slice views and flat timing, at SS, TT and FF in
  both modes, with every memory-port group held to +5 ps of hold
  (``port-timing``),
* the pins of both abstracts against release 1.0's (``pin-check``),
* the macro table of the rebank note (``macro-table``).

Each of these scripts is required to fail on a damaged input: a copy of the
placed slice with its east macro column turned (``check-floorplan-fault``),
a netlist with one scan input rewired (``scan-shift-fault``), an RTL copy
without the APB state reset (``four-state-fault``), the top's parasitics
with every capacitance fifty times its value (``flat-timing-fault``) and a
slice view with every cell delay a fifth longer (``model-accuracy-fault``),
the top's parasitics fifty times heavier and a slice whose memory-port
minimum is 100 ps earlier (``port-timing-fault``), a top abstract with its
clock pin moved by one track (``pin-check-fault``), a withdrawn macro
shape (``macro-table-fault``), a top netlist without the tie of revision
bit 0 (``four-state-top-netlist-fault``), a slice without the spare group
that alone covers the most registers (``spare-reach-fault``), a top with one
revision tie moved 10 um (``revision-pairs-fault``) and the top's hold
cells counted as a slice's (``hold-budget-fault``).
Every check that reads a routed layout runs in each layout build
(``make layout``), which writes the result of each to
``build/layout_checks.txt``.
The sign-off configurations plant the first four as their own faults too.
CI runs the floorplan, scan shift and four-state checks with their faults.
The flat timing check runs at SS, TT and FF in both modes on the final
netlists and parasitics of both levels.

10. Status
==========

The RTL is frozen from commit ``e4b764c`` on. The one change that followed
is commit ``fcb5367``, two assertions in the slice that prove the descriptor
fields' two-cycle path; it changes no logic, and release 1.3 holds it.
After the freeze the layout scripts were completed for closure, with the
clock trunk of section 4.1, the scan order by clock leaf of section 5 and
the ECO stage, which repairs the routed database on extracted parasitics
before the final stage (run 12). Release 1.1 kept the RTL and recovered the
top's area at the causes of its repair cells (runs 14 and 15). Release 1.2
keeps the RTL too: the layout is built with the flow at 833 ps and signed off
at 909 and at 833 ps (runs 17 to 19). Release 1.3 keeps that layout's
outlines, pins, macros and grades and adds the crosstalk rules of section
6.3 (runs 20 to 47). Release 1.4 keeps the RTL's function and adds the
spare cells of section 6.4 and the metal revision of section 6.5, whose
wrapper is the one RTL change, with a class stage between routing and the
ECO, which now only repairs (runs 48 to 53). Release 1.5 takes the core
reset into the APB side through a ``pclk`` synchronizer (section 4.2), with
a new layout whose ECO times the top's ports against the unit's mean clock
arrival (runs 54 to 56). A later change of function is made with metal and
via layers on the spares, as ``make metal-trial`` makes the 16-bit
``ERROR_ROW`` change on a copy of release 1.4's final layout (run 52), and
is signed off with the frozen-layout check against it. On release 1.5's
layout the same patch does not fit the spares in reach (run 55).

10.1 Outlines at RTL freeze
---------------------------

The slice core is sized from the netlist after the scan swap. Its cells take
2,711 um2, the five macros 1,405 um2 and the taps about 56 um2, so 54%
utilization asks for about 7,720 um2. The macro column of three macros with
their keep-outs sets a height of 108.0 um (400 rows), which gives a core of
72.1 x 108.0 um (7,792 um2). With the 2.16 um margin on each side the slice
outline is 74.304 x 110.16 um (8,185 um2). Routed, with the clock tree and
hold buffers, the core is at 57.3% (run 44; release 1.2: 55.5% placed and
57.0% routed; release 1.1: 55.3% and 56.9%).

The top's width is four slices at a pitch of 85.104 um (the slice width and
one 10.8 um channel), 3 x 85.104 + 74.304 = 329.6 um. Its height is the
4.32 um of buffer rows under the slices, the slice height of 110.16 um and
the 55 um strip, which the row grid rounds to 170.6 um. With the margins the
top outline is 333.936 x 174.96 um (58,425 um2), an aspect ratio of 1.91:1.

The table gives the outlines.

=========  ======================  ======================  ===========
Level      Core (um)               Outline (um)            Area (um2)
=========  ======================  ======================  ===========
sgu_slice  72.144 x 108.0          74.304 x 110.16         8,185
sgu_top    329.616 x 170.64        333.936 x 174.96        58,425
=========  ======================  ======================  ===========


10.2 Placed cells
-----------------

The table gives the placed cells of each level by kind from the final
databases of run 54. Logic is the synthesized logic apart from flops and
clock gates, with the logic that setup repair rebuilt, and the repair kinds
are the buffers that each repair step added. Fill is not counted. The
figures come from ``make spare-tables``, which sorts the cells by the names
that ``scripts/hold_classes.tcl`` uses.

==================  =========  =========  ===========
Kind                sgu_slice  sgu_top    Unit
==================  =========  =========  ===========
Logic               9,109      9,810      46,246
Scan flops          4,712      6,581      25,429
Clock gates         159        51         687
Port buffers        613        2,166      4,618
Slew repair         969        748        4,624
Setup repair        579        1,305      3,621
Hold repair         881        1,754      5,278
Clock buffers       132        652        1,180
Spares              330        600        1,920
Placed cells        17,484     23,667     93,603
Taps                1,206      4,763      9,587
With taps           18,690     28,430     103,190
==================  =========  =========  ===========

The unit column counts the slice four times. Placed cells are counted as the
sign-off counts them, without taps and fill; this is the figure that the
plan's 100,000 placed cells is compared with, and the unit holds 93,603,
of them 1,920 spares, which do not count toward the plan. With taps it
holds 103,190. Release 1.4 held 93,138 and 102,725 (run 51), and release
1.3 91,611 and 101,198 (run 44). Slew repair counts the slice's repeaters on
wires over 40 um. Release 1.2 held 91,072 and 100,659 (run 18), with 5,953
hold buffers. Release 1.1 held 88,723 and 98,310 (run 15),
with 4,660 hold buffers in the unit; release 1.2's repair at 833 ps adds
setup repair and hold buffers. Release 1.0 held 99,426 and 109,013, with 31,334
and 36,097 in the top (run 12); run 14 gives the causes of the difference.
