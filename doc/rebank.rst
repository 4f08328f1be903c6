=========================
Berberis-SGU rebank note
=========================

1. Rebank
=========

The memory release withdrew two SRAM shapes that the gather unit used. Both
buffers are rebanked onto shapes that the ASAP7 kit lists, with their
capacity and their latency kept. The table gives each withdrawn shape and
its replacement.

.. list-table::
   :header-rows: 1
   :widths: 34 12 34 20

   * - Withdrawn shape
     - Level
     - Replacement
     - Bank select
   * - 256 x 128 two-port value buffer
     - each slice
     - four ``fakeregfile_128x64`` (low and high element, bank 0 and 1)
     - slot bit 7
   * - 512 x 64 single-port row-pointer buffer
     - top
     - two ``fakeram_256x64``
     - pointer number bit 0

No withdrawn shape is instanced anywhere in the design. The kit's
``fakeram_256x128`` is not used either, because it is single-port and cannot
take the value return's write and the drain's read in the same cycle. The
index buffer keeps its shape, one ``fakeregfile_128x64`` in each slice with
no bank select, and needs no change.

The macro count is five ``fakeregfile_128x64`` in each slice and two
``fakeram_256x64`` in the top, 22 in all. The macros have typical timing
only, so the timing figures below are estimates.

2. Value buffer
===============

The value buffer of a slice holds 256 slots of two FP64 elements. The four
replacement macros (8.36 x 33.6 um, one write and one read port each) hold
4 x 128 x 64 = 32,768 bits, the capacity of the withdrawn shape. Slot s lives
in bank s[7] at row s[6:0]. The table gives what each macro holds.

=======================  =======  ======================================
Macro                    Bank     Contents
=======================  =======  ======================================
value bank 0 low         0        element 2j of slots 0 to 127
value bank 0 high        0        element 2j+1 of slots 0 to 127
value bank 1 low         1        element 2j of slots 128 to 255
value bank 1 high        1        element 2j+1 of slots 128 to 255
=======================  =======  ======================================

The low and high macros have separate write addresses. A return beat whose
two elements fall in neighbouring slots, as happens when the first element
is odd, is therefore written in one cycle, even when the two slots lie in
different banks.

A slot read drives the address and enable into both macros of its bank. The
bank mux follows the macro outputs and the result is registered at once,
between the two macro columns. The bank mux and the wire from the far bank
are new in this cycle. The 218 ps access, taken with a 10% derate as 240 ps,
leaves 639 ps of the 909 ps period after the 30 ps setup uncertainty for the
address launch, the mux, the wire and setup, and 563 ps of the 833 ps period
of the 1.2 GHz grade. The number of cycles from the return port to the lanes
does not change at either grade: release 1.2 times the read at 833 ps with no
endpoint within 150 ps of failing (run 18), and in release 1.3 the read
keeps +44.2 ps at 833 ps in the router's estimate with coupling counted
twice (run 44), so no stage was added.

3. Row-pointer buffer
=====================

The row-pointer buffer in the top holds 512 pointers of 64 bits. The two
replacement macros (16.72 x 42 um, single-port) hold 256 pointers each.
Pointer p (counted modulo 512) lives in bank p[0] at row p[8:1].

The walker reads consecutive pointers, so its reads alternate between the
banks, one a cycle. The two pointers of an incoming beat are staged and
written one a cycle, each into the bank that the walker is not reading in
that cycle. One read and one write a cycle are sustained, as with the
withdrawn shape, and a bank never sees a read and a write in the same cycle.

4. Slot-read latency
====================

The slot-read latency is measured by the testbench at the ports, from the
cycle in which the value beat that completes a head slot is on ``val_rsp_*``
to the cycle in which ``lane_valid`` rises for that slot's elements. The
workload run reports the worst interval as ``FIGURE slot_read_cycles``. The
table gives the planned, required and measured figures.

==================================  ======================
Figure                              Cycles
==================================  ======================
Planned, without contention         5
Required                            at most 6
Measured, bench run workload        5
==================================  ======================

The measured figure is the testbench's ``FIGURE slot_read_cycles``, the
worst interval over 12,007 slots of the workload run. The sign-off bench
check of both levels reported 5 cycles and a sustained rate of 8.0 elements
a cycle on line-aligned sequential indices in run 12 and again in the
release run 13, on
the RTL frozen at commit ``e4b764c``, again at both grades in run 44
(release 1.3) on that RTL with the assertions of commit ``fcb5367``, and in
run 51 (release 1.4) with the metal revision's wrapper. The figures rest on the project's own
models of the register-file macros, which read in the cycle after the read
edge as the Liberty view states. The planned edges are given in the
Berberis-SGU specification, section 2.4.

5. Macros as placed
===================

The table lists the 22 macros of the unit from the final DEFs of run 15,
which are those of release 1.1 (run 16), with each slice's macros at their
place on the die. The places are those of release 1.0, and ``make
macro-table`` on the final DEFs of run 44 (release 1.3) and of run 51
(release 1.4) writes the same table. It is written by ``make macro-table``, which also checks that every macro is
of a listed shape and that no withdrawn shape is instanced. The check
passed, and it fails on a copy of the top in which one row-pointer RAM is
given the withdrawn 512 x 64 shape (``make macro-table-fault``).

==================================================  ======================  ================  ======  ==========================  =================
Instance                                            Master                  Location (um)     Orient  Bank                        Bank select
==================================================  ======================  ================  ======  ==========================  =================
``u_rowptr_buffer.u_lower_bank.u_macro``            ``fakeram_256x64``      23.760, 130.800   FN      row pointers, even          pointer bit 0 = 0
``u_rowptr_buffer.u_upper_bank.u_macro``            ``fakeram_256x64``      56.700, 130.800   FN      row pointers, odd           pointer bit 0 = 1
``u_slice0/u_value_buffer.u_low_bank1.u_macro``     ``fakeregfile_128x64``  3.240, 81.936     FN      value bank 1, element 2j    slot bit 7 = 1
``u_slice0/u_value_buffer.u_high_bank1.u_macro``    ``fakeregfile_128x64``  66.978, 81.936    N       value bank 1, element 2j+1  slot bit 7 = 1
``u_slice0/u_value_buffer.u_low_bank0.u_macro``     ``fakeregfile_128x64``  3.240, 44.736     FN      value bank 0, element 2j    slot bit 7 = 0
``u_slice0/u_value_buffer.u_high_bank0.u_macro``    ``fakeregfile_128x64``  66.978, 44.736    N       value bank 0, element 2j+1  slot bit 7 = 0
``u_slice0/u_index_buffer.u_index_buffer.u_macro``  ``fakeregfile_128x64``  3.240, 7.584      FN      index buffer                none
``u_slice1/u_value_buffer.u_low_bank1.u_macro``     ``fakeregfile_128x64``  88.344, 81.936    FN      value bank 1, element 2j    slot bit 7 = 1
``u_slice1/u_value_buffer.u_high_bank1.u_macro``    ``fakeregfile_128x64``  152.082, 81.936   N       value bank 1, element 2j+1  slot bit 7 = 1
``u_slice1/u_value_buffer.u_low_bank0.u_macro``     ``fakeregfile_128x64``  88.344, 44.736    FN      value bank 0, element 2j    slot bit 7 = 0
``u_slice1/u_value_buffer.u_high_bank0.u_macro``    ``fakeregfile_128x64``  152.082, 44.736   N       value bank 0, element 2j+1  slot bit 7 = 0
``u_slice1/u_index_buffer.u_index_buffer.u_macro``  ``fakeregfile_128x64``  88.344, 7.584     FN      index buffer                none
``u_slice2/u_value_buffer.u_low_bank1.u_macro``     ``fakeregfile_128x64``  173.448, 81.936   FN      value bank 1, element 2j    slot bit 7 = 1
``u_slice2/u_value_buffer.u_high_bank1.u_macro``    ``fakeregfile_128x64``  237.186, 81.936   N       value bank 1, element 2j+1  slot bit 7 = 1
``u_slice2/u_value_buffer.u_low_bank0.u_macro``     ``fakeregfile_128x64``  173.448, 44.736   FN      value bank 0, element 2j    slot bit 7 = 0
``u_slice2/u_value_buffer.u_high_bank0.u_macro``    ``fakeregfile_128x64``  237.186, 44.736   N       value bank 0, element 2j+1  slot bit 7 = 0
``u_slice2/u_index_buffer.u_index_buffer.u_macro``  ``fakeregfile_128x64``  173.448, 7.584    FN      index buffer                none
``u_slice3/u_value_buffer.u_low_bank1.u_macro``     ``fakeregfile_128x64``  258.552, 81.936   FN      value bank 1, element 2j    slot bit 7 = 1
``u_slice3/u_value_buffer.u_high_bank1.u_macro``    ``fakeregfile_128x64``  322.290, 81.936   N       value bank 1, element 2j+1  slot bit 7 = 1
``u_slice3/u_value_buffer.u_low_bank0.u_macro``     ``fakeregfile_128x64``  258.552, 44.736   FN      value bank 0, element 2j    slot bit 7 = 0
``u_slice3/u_value_buffer.u_high_bank0.u_macro``    ``fakeregfile_128x64``  322.290, 44.736   N       value bank 0, element 2j+1  slot bit 7 = 0
``u_slice3/u_index_buffer.u_index_buffer.u_macro``  ``fakeregfile_128x64``  258.552, 7.584    FN      index buffer                none
==================================================  ======================  ================  ======  ==========================  =================

The west column of each slice is mirrored (FN) and the east column is not
(N), so that all pins face the logic between the columns. The row-pointer
RAMs stand against the north edge of the top, mirrored, with their pins
facing east.
