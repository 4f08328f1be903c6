=====================================
Berberis-SGU interface specification
=====================================

1. Overview
===========

The sparse-index gather unit (SGU) takes a compressed sparse row (CSR)
descriptor and the row pointers of a range of rows. It fetches the 32-bit
column indices of those rows, gathers the FP64 value at each index and returns
the values in element order on eight 64-bit lanes. This document specifies
what is seen at the ports and registers of the two levels, ``sgu_top`` and
``sgu_slice``. All numbers that a testbench needs are given here once.

Elements are numbered by their position *n* in the CSR column-index array.
Group *g* holds elements 8g to 8g+7. Element *n* always leaves on lane
n mod 8. Slot position *j* (0 to 3) of a group holds elements 8g+2j and
8g+2j+1.

2. Clocks and resets
====================

The unit has two clock domains. The table lists them.

============  ==========  ==============================  ==========================
Clock         Period      Reset (active low)              Domain contents
============  ==========  ==============================  ==========================
``clk``       909 ps      ``rst_n``                       everything but APB
              or 833 ps
``pclk``      10 ns       ``presetn``                     APB port, control registers
============  ==========  ==============================  ==========================

The core clock's period is 909 ps at the 1.1 GHz grade and 833 ps at the
1.2 GHz grade; one layout serves both, with the same ports, protocol and
latencies, and the slot read stays 5 cycles at the ports at either grade.
The two clocks are asynchronous. Each reset is asserted asynchronously and is
released inside ``sgu_top`` through a two-flop synchronizer in its own domain.
The APB side takes the core domain's reset, its assertion and its release,
through a further two-flop synchronizer clocked by ``pclk`` (section 7).
``rst_n`` must stay low for at least eight ``clk`` cycles and at least four
``pclk`` cycles. ``presetn`` must stay low for at least eight ``pclk``
cycles.

2.1 Core reset alone
--------------------

A core reset (``rst_n`` low) ends all traffic in flight. Descriptors, row
pointers, groups, index and value requests and returns, and lane elements in
flight are discarded. Counters and sticky status and error bits clear. The
control registers in the ``pclk`` domain keep their values. The far ends of
the memory ports share ``rst_n`` and discard their own traffic.

While the core domain is in reset, ``desc_ready``, ``rowptr_ready``,
``lane_valid``, ``idx_req_valid``, ``val_req_valid``, ``idx_rsp_credit`` and
``val_rsp_credit`` are low, so no port of the domain accepts or offers a
transfer. The first transfer after the release is accepted as in normal
operation.

2.2 APB reset alone
-------------------

An APB reset (``presetn`` low) returns the ``pclk`` registers to their reset
values. A running descriptor continues. While ``presetn`` is low
``apb_ready`` is low. An APB access that is open when ``presetn`` falls is
abandoned.

3. Top ports
============

Per-slice buses are packed with slice 0 in the low bits. The table lists the
ports of ``sgu_top`` by interface.

======================  =====  =====  ==========================================
Port                    Dir    Width  Description
======================  =====  =====  ==========================================
``clk``                 in     1      core clock
``rst_n``               in     1      core reset
``desc_valid``          in     1      descriptor offered
``desc_ready``          out    1      descriptor accepted when both high
``desc_data``           in     128    descriptor (section 4.1)
``rowptr_valid``        in     1      row-pointer beat offered
``rowptr_ready``        out    1      beat accepted when both high
``rowptr_data``         in     128    two 64-bit row pointers (section 4.2)
``rowptr_last``         in     1      final beat of a descriptor's pointers
``lane_valid``          out    8      element offered on lane i
``lane_ready``          in     8      element taken when both high
``lane_data``           out    512    FP64 value, lane i in bits 64i+63:64i
``lane_last``           out    8      element is the last of its row
``idx_req_valid``       out    4      index request, one bit a slice
``idx_req_ready``       in     4      request taken when both high
``idx_req_addr``        out    192    48-bit byte address a slice
``idx_req_len``         out    8      beats minus one, 2 bits a slice
``idx_req_tag``         out    20     5-bit tag a slice
``idx_rsp_valid``       in     4      index return beat
``idx_rsp_tag``         in     20     5-bit tag a slice
``idx_rsp_data``        in     256    64-bit beat a slice
``idx_rsp_credit``      out    4      one return credit, one bit a slice
``val_req_valid``       out    4      value request, one bit a slice
``val_req_ready``       in     4      request taken when both high
``val_req_addr``        out    192    48-bit byte address a slice
``val_req_len``         out    8      beats minus one, 2 bits a slice
``val_req_tag``         out    24     6-bit tag a slice
``val_rsp_valid``       in     4      value return beat
``val_rsp_tag``         in     24     6-bit tag a slice
``val_rsp_data``        in     512    128-bit beat a slice
``val_rsp_credit``      out    4      one return credit, one bit a slice
``pclk``                in     1      APB clock
``presetn``             in     1      APB reset
``apb_sel``             in     1      APB select
``apb_enable``          in     1      APB access phase
``apb_write``           in     1      1 for a write
``apb_addr``            in     12     byte address
``apb_wdata``           in     32     write data
``apb_strb``            in     4      write byte strobes
``apb_rdata``           out    32     read data
``apb_ready``           out    1      access completes
``apb_slverr``          out    1      access completes with an error
``scan_en``             in     1      scan shift enable
``scan_mode``           in     1      scan test mode (bypasses reset synchronizers)
``scan_in``             in     20     scan chain inputs
``scan_out``            out    20     scan chain outputs
======================  =====  =====  ==========================================

Every valid/ready channel follows the same rule. A transfer takes place at a
rising edge at which both valid and ready are high. Once valid is high it
stays high, with its payload unchanged, until the transfer. Ready may rise
and fall at any time and may wait for valid.

4. Descriptor and row pointers
==============================

4.1 Descriptor
--------------

A descriptor starts one gather. The table gives the fields of ``desc_data``.

=========  ==============  ============================================================
Bits       Field           Meaning
=========  ==============  ============================================================
47:0       ``index_base``  byte address of the column index of element 0
95:48      ``value_base``  byte address of the value of column 0
99:96      ``elem_size``   value size in bytes
111:100    ``first_row``   row number of the first row, used only in ``ERROR_ROW``
127:112    ``row_count``   number of rows R (0 to 65535)
=========  ==============  ============================================================

A descriptor is legal when ``index_base`` and ``value_base`` are 64-byte
aligned (bits 5:0 zero) and ``elem_size`` is 8. An illegal descriptor sets
``ERROR.BAD_DESC``, gathers nothing, and its row pointers are still consumed
and discarded up to and including the beat with ``rowptr_last``. The count
checks of section 4.3 do not apply to them, so an illegal descriptor sets
no other error bit. It is counted in ``DESCRIPTORS``.

``desc_ready`` is high only while no descriptor runs, ``CTRL.PAUSE`` is 0
and the core domain is out of reset. A descriptor runs from its acceptance
until its beat with ``rowptr_last`` has been read, its last element has left
its lane and all four slices are idle, so descriptors never overlap inside
the unit. A descriptor with R = 0, or with only empty rows, therefore keeps
``STATUS.BUSY`` set and ``desc_ready`` low until its beats come, and so does
a descriptor whose surplus beats rule 3 of section 4.3 discards.

``desc_ready`` follows ``CTRL.PAUSE`` from the third ``clk`` edge after the
``pclk`` edge at which the write to ``CTRL`` completes, or the fourth when
that edge falls within the synchronizer's setup time, in both directions. A
descriptor offered before then can still be taken.

4.2 Row pointers
----------------

A descriptor with R rows is followed on the row-pointer channel by R+1
pointers in ceil((R+1)/2) beats. ``rowptr_data[63:0]`` holds the first
pointer of a beat and ``rowptr_data[127:64]`` the second. ``rowptr_last``
marks the final beat of the descriptor, whose upper pointer is unused when
R+1 is odd. Row r holds elements P[r] to P[r+1]-1. A pointer is an element
number. Bits 63:40 of each pointer are ignored.

Row-pointer beats may arrive before their descriptor. They are buffered (512
pointers) and used in order. Once 512 pointers wait, ``rowptr_ready`` stays
low until their descriptor is accepted, so a source must offer the
descriptor without waiting for more of its beats to be taken. A source that
sends every beat before it offers the descriptor stops for good at 512 rows
or more.

4.3 Pointer errors
------------------

The walker applies these rules, in order, to each pointer that it reads.

1. A pointer smaller than its predecessor sets ``ERROR.DECREASING`` and is
   replaced by its predecessor, for the row that it ends and for the row that
   it starts. The row that it ends is empty. ``ERROR_ROW`` records
   ``first_row`` plus that row's index if ``ERROR.DECREASING`` was clear.
   Each pointer is compared with its predecessor as replaced, so with
   P = 10, 5, 7 the 7 is decreasing too. A descriptor's first pointer has
   no predecessor and is not compared with the previous descriptor's last
   pointer.
2. If ``rowptr_last`` arrives before R+1 pointers have been read, both
   pointers of that final beat are used, ``ERROR.COUNT`` is set and the
   descriptor ends after the rows that those pointers close.
3. If R+1 pointers have been read and the beat holding the last of them has
   no ``rowptr_last``, ``ERROR.COUNT`` is set and beats are discarded up to
   and including the next beat with ``rowptr_last``. The descriptor's R rows
   are gathered as normal.

A row-pointer beat is never shared between two descriptors.

5. Lane output
==============

Element n is delivered on lane n mod 8. On each lane the elements of a
descriptor leave in increasing element number. Lanes are independent: one
lane may run ahead of another while another lane is held by ``lane_ready``.
That distance is bounded by position. While a lane is held with an element
of group g waiting, every other lane takes its elements of the groups below
g + 10 and then waits for the held lane. The lanes numbered below the held
lane's pair (lanes 2j and 2j+1, where j is the held lane's slot position,
section 1) take their elements of the groups below g + 14. How many further
elements a lane takes therefore depends on where it stood when the hold
began: a lane that was behind the held lane takes more than 10, and a lane
that had already reached its bound takes none. A consumer that, before it
releases the held lane, waits on another lane for an element of group
g + 10 or later (g + 14 or later on the lanes below the held lane's pair)
deadlocks the unit.
``lane_last`` is high with the last element of every non-empty row. Empty
rows produce nothing on the lanes. Every element of every non-empty row of a
legal descriptor leaves exactly once. ``lane_data`` is the 64-bit word read
from ``value_base + 8 x index`` of that element, modulo 2^48.

6. Memory ports
===============

Each slice has an index port and a value port with the same form: a
valid/ready request and a credited return. The table gives the request and
return fields.

====================  =====  ======  ====================================================
Port (per slice)      Dir    Width   Meaning
====================  =====  ======  ====================================================
``*_req_valid``       out    1       request offered
``*_req_ready``       in     1       request taken when both high
``*_req_addr``        out    48      byte address of the first beat
``*_req_len``         out    2       number of beats minus one
``*_req_tag``         out    5, 6    tag of the request (index 5 bits, value 6 bits)
``*_rsp_valid``       in     1       return beat
``*_rsp_tag``         in     5, 6    tag of the request that the beat belongs to
``*_rsp_data``        in     64,128  beat data
``*_rsp_credit``      out    1       one return credit, a one-cycle pulse
====================  =====  ======  ====================================================

6.1 Requests
------------

An index request fetches the 32 bytes of column indices of one group. Its
address is ``index_base + 32 x g``, modulo 2^48, and its length is always 3
(four 8-byte beats). Beat k holds the bytes at ``addr + 8k``, with the
lower-addressed index in bits 31:0. Indices of elements outside the
descriptor's range are fetched with the group and ignored, and no value
request is made for them.

A value request fetches one to four 16-byte beats inside one 64-byte line.
Its address has bits 3:0 zero, and ``addr[5:4] + len`` is at most 3. Beat k
holds the bytes at ``addr + 16k``, with the lower-addressed value in bits
63:0. The slice merges a run of elements whose indices rise by one within a
64-byte line into one request. A run of m elements starting at index i takes
ceil((m + i mod 2) / 2) beats.

A slice issues at most one value request a cycle. A tag is not reused until
every beat of its request has returned. Index tags run from 0 to 31, value
tags from 0 to TRACKER_ENTRIES-1.

6.2 Returns and credits
-----------------------

The far end returns len+1 beats for each request, in address order, each
with the request's tag. Beats of different requests may interleave in any
order, and requests may be answered in any order.

Each return channel has a return buffer depth of 4 beats. The far end holds
a credit count that is 4 when it leaves reset. It sends a beat only while
its count is above zero, and a beat uses one credit. The slice pulses
``*_rsp_credit`` once for each beat that it has taken, at most once a cycle,
and grants no credit at reset. The credit count is therefore correct however
far apart the two ends leave reset. A slice takes every beat in the cycle
in which it arrives: a return never waits on the value buffer, because slots
are allocated before the request is issued.

A beat whose tag is not outstanding is dropped, returns its credit and sets
the slice's protocol error (``ERROR.PROTOCOL``).

7. Registers
============

The APB port follows the AMBA APB protocol with ``apb_strb`` and
``apb_slverr``. The table gives the register map.

=======  ===============  ======  ======  ===========  =================================================
Offset   Name             Access  Domain  Reset        Contents
=======  ===============  ======  ======  ===========  =================================================
0x000    ``ID``           RO      pclk    0x53470100   identification and metal revision (section 7.1)
0x004    ``CTRL``         RW      pclk    0x00000000   bit 0 ``PAUSE``: hold ``desc_ready`` low
0x008    ``SCRATCH``      RW      pclk    0x00000000   free for software
0x010    ``STATUS``       RO      clk     0x00000002   bit 0 ``BUSY`` (a descriptor runs), bit 1 ``IDLE`` (all slices idle)
0x014    ``ERROR``        RW1C    clk     0x00000000   bit 0 ``BAD_DESC``, bit 1 ``COUNT``, bit 2 ``DECREASING``, bit 3 ``PROTOCOL``
0x018    ``ELEMENTS``     RO      clk     0x00000000   elements delivered on the lanes, modulo 2^32
0x01C    ``DESCRIPTORS``  RO      clk     0x00000000   descriptors accepted, modulo 2^32
0x020    ``ERROR_ROW``    RO      clk     0x00000000   row of the first decreasing pointer, modulo 4096
=======  ===============  ======  ======  ===========  =================================================

``STATUS.IDLE`` is the AND of the slices' ``stat_idle`` (section 8), so it is
also low in the second cycle after any return beat, a dropped one included.
A ``STATUS`` read whose snapshot falls in that cycle returns 0x0 at rest.

``CTRL`` and ``SCRATCH`` take the byte strobes. A write of 1 to an ``ERROR``
bit clears it, under the strobes. A write to a read-only register is ignored
and completes without an error. Reserved bits read 0.

A ``pclk`` register completes in the first access cycle. A ``clk`` register
(offset 0x010 to 0x020) is read or written through a four-phase request and
acknowledge handshake between the domains and completes with wait states,
at most 12 ``pclk`` cycles after the access phase starts.

An access to an offset that the table does not list (unaligned offsets
included), or to a ``clk`` register while the APB side sees the core domain
in reset, completes in its first access cycle with ``apb_slverr`` high and
read data 0. The APB side sees the core reset from the second rising ``pclk``
edge after ``rst_n`` falls, and sees it end at the second rising ``pclk``
edge after ``rst_n`` rises. Either edge is one ``pclk`` edge later when
``rst_n`` changes within the synchronizer's setup time of the first edge.
Because of this, a core reset changes ``apb_ready``, ``apb_slverr`` and
``apb_rdata`` only after rising ``pclk`` edges.

An access to a ``clk`` register that is waiting when the core reset is seen
completes with ``apb_slverr`` high in the ``pclk`` cycle that follows that
edge, and both halves of the handshake return to idle. An access whose acknowledge arrived
before the reset was seen completes normally, with the value read before
the reset. The cycle in which it completes is free.

An access whose access phase starts at or after the edge at which the APB
side sees the core reset end is served normally, and one whose access phase
starts before that edge completes at once with ``apb_slverr``. The core
domain leaves reset, and ``desc_ready`` can rise, two ``clk`` edges after
``rst_n`` rises, so an access whose access phase starts at the first
``pclk`` edge after ``rst_n`` rises still completes with ``apb_slverr``.

7.1 Identification and metal revision
-------------------------------------

``ID[7:0]`` is the metal revision, and ``ID[31:8]`` identifies the block.
The table gives the fields of ``ID`` in release 1.4.

=====  ========  ============================================
Bits   Value     Set by
=====  ========  ============================================
31:8   0x534701  base layers
7:0    0x00      metal revision, one tie cell pair for each bit
=====  ========  ============================================

Each bit of the metal revision is driven by a tie-high and a tie-low cell
placed side by side. One of the two is connected to the bit and the output of
the other is left open. A metal revision sets a bit by moving its connection
to the other cell with metal and via changes alone. Only bits 7:0 may be
changed by a metal revision, because bits 31:8 are fixed by the base layers.

8. Slice ports
==============

The slice has the same index and value ports as one slice of the top
(section 6) and the ports in the table.

====================  =====  =====  ====================================================================================
Port                  Dir    Width  Description
====================  =====  =====  ====================================================================================
``clk``               in     1      core clock
``rst_n``             in     1      synchronized core reset from ``sgu_top``
``scan_en``           in     1      scan shift enable
``scan_in``           in     4      scan chain inputs
``scan_out``          out    4      scan chain outputs
``cfg_index_base``    in     48     descriptor field, static while a descriptor runs
``cfg_value_base``    in     48     descriptor field, static while a descriptor runs
``work_valid``        in     1      group offered
``work_ready``        out    1      group taken when both high
``work_group``        in     37     group number g (element number bits 39:3)
``work_mask``         in     8      bit k: element 8g+k is in the descriptor's range
``work_last``         in     8      bit k: element 8g+k ends a non-empty row
``head_valid``        out    1      one slot offered to the top
``head_pos``          out    2      slot position j in its group
``head_data``         out    128    the slot's two values, element 2j in bits 63:0
``head_mask``         out    2      element valid bits of the slot
``head_last``         out    2      row-end bits of the slot
``head_credit``       in     4      one head FIFO entry freed, bit j for position j
``stat_idle``         out    1      no group queued, in flight or buffered, and low in the second cycle after a return beat
``stat_error``        out    1      one-cycle pulse for each cycle in which a return beat is dropped on either port
====================  =====  =====  ====================================================================================

Groups are dealt to the slices in turn: within a descriptor, group g goes to
slice g mod 4, and the walker deals at most one group a cycle. A slice
sends all four slots of every group it receives, in group order and slot
position order, one slot a cycle, including slots whose ``head_mask`` is 0.
A lane skips an element whose mask bit is 0.

``head_valid`` is a single-cycle offer that the top always takes. The slice
starts with 2 credits for each slot position, spends one when it sends a
slot of that position, and gains one for each ``head_credit`` pulse.
``work_ready`` is driven from a register. ``head_valid``, ``head_pos``,
``head_data``, ``head_mask``, ``head_last``, the request outputs and the
credits are driven from registers.

8.1 Slice pipeline rules
------------------------

These rules hold inside the slice and were checked by the protocol models.

1. Element j of a value request whose first element has index parity a is
   taken from beat (j + a) div 2, half (j + a) mod 2, and written to the
   slot half that follows the request's first half by j. A request of m
   elements has ceil((m + a) / 2) beats, and a beat half outside the
   request's elements is not written.
2. A burst joins consecutive elements of one group only. An open burst is
   held for the next index word of its own group and is issued when an
   element does not extend it or the group ends.
3. A burst that finds no free tag or a full request register holds the
   expansion, with its index word kept.
4. The drain decides on arrival bits registered at the write edge, so a slot
   is read at the earliest in the cycle after its last write. A slot is
   allocated again at the earliest in the cycle after its drain, and a tag
   is issued again at the earliest in the cycle after its last beat.
5. A slot whose ``head_mask`` is 0 is sent without a read and uses its
   position's head credit like any other.
6. A beat that reaches a slice in reset is dropped without a credit.

8.2 Slice port budgets
----------------------

The slice is signed off alone against the external delays in the table,
counted from the mean clock arrival at its own registers, in both modes
unless the table says otherwise, at each grade. Inputs are driven by a BUFx4
(RVT) and outputs see 10 fF. The 833 ps budgets were derived again from the
top's need on release 1.1's layout (run 17): the top's budget in ps stays,
and the time that the top's registers and wires take outside the slice is
kept, with half the flat slack left at 833 ps on top of it.

===================================  ==========  ==========  ========  =============================================
Ports                                Max (ps),   Max (ps),   Min (ps)  Derivation
                                     909 ps      833 ps
===================================  ==========  ==========  ========  =============================================
``idx_``, ``val_`` inputs            385         385         -32       the top's 365 ps and its feed-through
``idx_``, ``val_`` outputs           385         385         0         the top's 365 ps and its feed-through
``work_`` inputs                     500         415         0         a top register and up to 200 um of wire
``head_credit``                      500         480         0         as ``work_``
``work_ready``                       650         645         0         read by the dealer in the same cycle
``head_`` outputs                    680         670         0         the top's crossbar and lane register
``cfg_`` inputs (func only)          350         310         0         static descriptor registers 250 um away
``rst_n``                            450         445         0         the top's reset synchronizer and tree
``stat_`` outputs                    455         465         0         the top's status logic
``scan_`` ports                      400         400         0         3,500 ps in shift mode
===================================  ==========  ==========  ========  =============================================

The memory-port inputs are padded for hold in the slice alone. The top's
feed-through is its port buffer and a straight stub, which its layout holds
as built and never pads. In the top's timing the slice registers are
clocked after the top's own reference register, so the fastest feed-through
reaches a slice pin before the slice's reference, by up to 29 ps in the
layouts of run 15. The minimum of -32 ps keeps 3 ps under that, and the
maximum is the top's 365 ps plus the slowest feed-through at SS (17 ps),
rounded up. Release 1.0 had a minimum of 0 ps there, and the top padded the
same inputs again.

9. Ordering and collisions
==========================

The table lists each place where two requests can meet on one address or
resource, with its outcome.

=====================================================  ================================================================
Case                                                   Outcome
=====================================================  ================================================================
Two elements of one group with the same index          each is fetched (or merged) and delivered; no deduplication
Slot read and slot write in one cycle                  never happens: a slot is read only in a later cycle than its last write
Value beat for slot s while slot s is being drained    never happens: a slot is allocated only after its drain
Tag reuse                                              a tag is issued again only after its last beat has been taken
Return beats of two tags                               any order and interleaving; each beat is placed by its own tag
Read and write of one row-pointer bank in one cycle    never happens: the staged pointer is written to the other bank
APB access to a ``clk`` register during a core reset   completes at once with ``apb_slverr`` from the edge at which the reset is seen (section 7)
APB access waiting when a core reset is seen           completes with ``apb_slverr``, or normally if the acknowledge came first; the handshake returns to idle
APB write to ``ERROR`` in the cycle an error is set    the error bit stays set
Descriptor offered while one runs                      waits: ``desc_ready`` stays low
=====================================================  ================================================================

10. Rates and latency
=====================

The table gives the sustained rates that the unit reaches and the value
latency up to which it holds them. The latency is counted at the ports, from
the edge at which a value request is taken to the edge at which its first
beat arrives, with every port returning in order at one fixed latency and
the lanes always ready. The index latency is hidden up to 121 cycles,
counted in the same way at the index ports.

=========================================================  =====================  =====================
Index pattern                                              Elements a cycle       Latency hidden
=========================================================  =====================  =====================
Scattered (no two neighbouring indices in one line)        4 (1 a slice)          44 cycles
Sequential, index parity equal to element parity,          8                      90 cycles
crossing 64-byte lines
Sequential, line-aligned (index equal to element number    8                      185 cycles
modulo 8)
Sequential, index parity opposite to element parity        6.4                    110 cycles
Rows shorter than 8 elements                               one row a cycle        as above
=========================================================  =====================  =====================

The slot-read interval is measured at the ports from the cycle in which the
value beat that completes a head slot is on ``val_rsp_*`` to the cycle in
which ``lane_valid`` of that slot's element rises. Without contention it is
5 cycles. It is at most 6 while every port returns in order at one fixed
latency and the lanes are always ready. Otherwise a slot can wait longer:
for an earlier slot of its lanes, since lanes deliver in element order, for
its lane while ``lane_ready`` is low, or for another slice's head entry when
the slices' return latencies differ, even with its own lane free.
