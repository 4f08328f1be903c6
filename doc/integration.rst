===============================
Berberis-SGU integration notes
===============================

1. Block
========

The sparse-index gather unit (``sgu_top``) is a hard block of about
330 x 165 um in ASAP7, placed once beside each vector core. It contains four
placed copies of the hardened slice (``sgu_slice``, 72 x 108 um) and 22 SRAM
macros. Its ports and registers are specified in the Berberis-SGU interface
specification, and its design in the Berberis-SGU specification. The block
has not been signed off yet.

2. Clocks and resets
====================

The block takes the core clock ``clk`` (909 ps) at its north-west corner,
where the core's clock spine ends, and the APB clock ``pclk`` (10 ns) on the
west edge. The two clocks are asynchronous. The block's own clock tree
inserts at most 600 ps at the slow corner, and the spine must be balanced to
it.

Both resets are active low and may be asserted asynchronously. They are
released inside the block through two-flop synchronizers. The table gives
the minimum lengths.

=============  ==========================================  ==========
Reset          Minimum low time                            In time
=============  ==========================================  ==========
``rst_n``      eight ``clk`` cycles and four ``pclk``      40 ns
               cycles
``presetn``    eight ``pclk`` cycles                       80 ns
=============  ==========================================  ==========

The far ends of the index and value ports must share ``rst_n`` with the
block. Each far end starts with 4 return credits when it leaves reset,
because the block grants no credit at reset. Either side may leave reset
first. What a reset of one domain alone does is given in the Berberis-SGU
interface specification, section 2.

3. Memory far ends
==================

Each slice has an index port and a value port at the south edge, each with a
valid/ready request and a credited return. The far end must follow these
rules:

* Return len+1 beats for each request, in address order, each with the
  request's tag. Beats of different requests may interleave, and requests
  may be answered in any order.
* Hold a credit count of at most 4, the return buffer depth. Send a beat
  only while the count is above zero, and add one for each
  ``*_rsp_credit`` pulse.
* Expect index requests of exactly 32 bytes (four beats) at
  ``index_base + 32 x g``. The whole group is read even when it is partial
  at the start or end of a descriptor, so the index array must be readable
  in aligned 32-byte groups around its range.
* Expect value requests of one to four 16-byte beats inside one 64-byte
  line. A lone element is fetched with its neighbour in the same 16 bytes,
  so the value array must be readable in aligned 16-byte pairs.
* Meet the port budget of 365 ps in each direction, counted from the mean
  clock arrival.

The block takes every beat in the cycle in which it arrives. A beat with a
tag that is not outstanding is dropped and sets ``ERROR.PROTOCOL``. The
latency that the block hides without losing rate depends on the index
pattern and is given in the Berberis-SGU interface specification, section
10.

4. Floorplan and pins
=====================

The slices stand in a row along the south edge, slice 0 westmost, each above
its own memory pins. The table gives the pins by edge.

=====  =============================================================  =====
Edge   Pins                                                           Count
=====  =============================================================  =====
North  ``clk`` and ``rst_n`` at the west corner, descriptor and row   799
       pointers in the west quarter, lanes in the middle half with
       lane 0 westmost
West   ``pclk``, ``presetn``, APB, scan                               129
South  ``idx_*`` and ``val_*`` of slice k, under slice k               1,288
=====  =============================================================  =====

The lanes, descriptor and row pointers face the core, and the lane outputs
are timed for a register file write port across the core (455 ps of
external delay). The descriptor and row-pointer inputs have 410 ps and APB
4 ns, all counted from the mean clock arrival.

5. Power
========

The block has one supply pair, ``VDD`` and ``VSS``. Over the block, M1 to M7
carry its signals and M8 and M9 its grid, which the chip grid joins on M9.
The slices have their power pins on M6 and are joined to the top grid inside
the block.

The block's static IR drop is at most 3% per rail below its M9 pins, shared
as 1.5% in the slice and 1.5% in the top. The drop of the chip grid above
those pins adds to it. Each two-port macro is taken at 2.5 mW and each
single-port macro at 3.5 mW, 57 mW for the 22 macros.

6. Scan
=======

Scan is full and muxed, with 20 chains on ``scan_in[19:0]`` and
``scan_out[19:0]``. The table gives the chains.

=============  ======  ==========================================
Bits           Clock   Contents
=============  ======  ==========================================
4k+3 to 4k     clk     slice k
18 to 16       clk     top logic
19             pclk    APB domain
=============  ======  ==========================================

Shift runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1.
``scan_mode`` bypasses the reset synchronizers. The scan flops (SDFH) have
only a QN output, so each chain inverts once per flop, and the pattern
generator must follow each chain's inversion parity.

7. Hand-off views
=================

The views are built by ``make views`` from the routed databases. The table
lists them.

=============================  ==================  ===========================
View                           Level               Form
=============================  ==================  ===========================
Abstract                       slice               LEF
Timing model                   slice               Liberty, SS, TT and FF
Layout                         slice, top          GDS
Netlist                        slice, top          Verilog
Parasitics                     slice, top          SPEF
Constraints                    slice, top          SDC, functional and shift
Rebank note                    unit                document
=============================  ==================  ===========================

8. Known limitations
====================

* The rate depends on the index pattern: eight elements a cycle for
  sequential indices of the same parity as the element number, 6.4 for the
  opposite parity, four for scattered indices, and one row a cycle for rows
  shorter than eight elements.
* Descriptors do not overlap. ``desc_ready`` stays low until the last element
  of the running descriptor has left its lane and all slices are idle.
* Back-pressure on one lane holds the next descriptor, because the running
  descriptor ends only when every lane has taken its elements.
* An illegal descriptor gathers nothing, and its row pointers are still
  consumed.
* Timing figures that rest on the SRAM macros are estimates, because the
  macros have typical timing only.
