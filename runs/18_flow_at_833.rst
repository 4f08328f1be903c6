=====================================================
Run 18: one layout built at 833 ps, signed off twice
=====================================================

Run 18 is the first attempt at the 1.2 GHz grade, and the one kept. It
changes no RTL: run 17 found every failing class within 44 ps and none whose
logic depth or wire shows that it cannot fit, so each goes to the layout.

1. What changed
===============

- The flow reads the constraints at 833 ps (``FLOW_PERIOD``), so that
  synthesis, placement, the tree, every repair and the ECO stage aim at the
  new grade. Every class of run 17 is repaired where it arises, by the
  sizing, buffering and threshold choices of those steps: the descriptor
  fields into the address sums, the free-tag search, the reset tree of the
  slice and of the top, the row-pointer valid into the occupancy, the lane
  ready inputs and the head FIFO into the lanes' clock gates.
- The slice's partition budgets at 833 ps are those derived in run 17 from
  the top's need, in both modes and in the 833 ps sign-off configuration.
- The detailed route of the slice left three end-of-line violations on two
  nets over a register file macro after the router's own rounds; the route
  stage now destroys the wires of the nets named in the violations and runs
  the router again, up to twice. One round closed them.
- The constraints, sign-off configurations and design files take the period
  as a parameter, and the layout is signed off at 909 ps and at 833 ps with
  no rebuild.

The build was made in a scratch copy with the flow at 833 ps, and signed off
there at both grades; the flow change landed only after both grades passed
at both levels on it.

2. Results
==========

All four sign-off runs of the layout pass: ``sgu_slice-909``,
``sgu_slice-833``, ``sgu_top-909`` and ``sgu_top-833`` (SIGNOFF PASS, 30 and
31 checks; the record check was not applicable until ``--record`` wrote the
figures). The table compares the layout with release 1.1's (run 15), at
both grades. Release 1.1's figures at 833 ps are those of run 17 on its
layout. The memory-port rows give the ``idx_in`` and ``val_in`` groups. Sign-off figures unless named: setup at SS, hold at FF; flat figures
from ``make flat-timing`` with the parasitics read first (section 3), which
puts release 1.1's flat setup at 909 ps at +43.5 ps where run 15 read
+37.7 ps; memory-port groups from ``make port-timing``.

============================================  =========================  =========================
Figure                                        Release 1.1 (run 15)       Run 18
============================================  =========================  =========================
Setup, slice, 909 / 833 ps                    +35.6 / -43.5 ps           +55.4 / +19.4 ps
Setup, top, 909 / 833 ps                      +51.7 / -24.3 ps           +124.3 / +48.3 ps
Setup, flat, 909 / 833 ps                     +43.5 / -32.5 ps           +105.0 / +29.0 ps
Hold at FF, slice / top / flat                +7.6 / +8.2 / +7.7 ps      +5.8 / +7.8 / +6.0 ps
Hold at SS / TT, slice; top                   +22.3 / +14.1; +32.5 /     +17.7 / +9.6; +28.0 /
                                              +18.7 ps                   +15.9 ps
Hold, flat shift at SS / TT / FF              as func or better          +23.2 / +14.9 / +8.2 ps
Classes at 833 ps (worst)                     -43.5 ps, ``cfg_``, slice  +16.5 ps (same class)
Memory ports, 909 ps, setup SS / hold FF      slice 210.0/10.6,          slice 187.4/16.7,
                                              147.5/13.9; top 200.1/     123.5/15.3; top 188.5/
                                              21.5, 137.9/24.6; flat     24.2, 126.0/22.8; flat
                                              191.0/32.4, 128.8/35.5     170.5/35.8, 108.1/34.3
Memory ports, 833 ps, setup SS                not timed                  slice 111.4, 47.5; top
                                                                         112.5, 50.0; flat 94.5,
                                                                         32.1; hold as at 909 ps
Flat skew, SS / TT / FF                       91.0 / 70.0 / 62.0 ps      99.9 / 76.0 / 65.0 ps
Flat insertion at SS                          287.6 to 378.6 ps          277.8 to 377.7 ps
Port-register spread, slice / top             10.7 / 20.9 ps             13.1 / 12.4 ps
IR drop, slice / top, 909 ps                  0.769% / 1.478%            0.731% / 1.484%
IR drop, slice / top, 833 ps                  not run                    0.777% / 1.583%
Cell area, slice / top                        2,995.7 / 3,952.4 um2      2,997.8 / 4,010.1 um2
Placed cells, slice / top                     16,647 / 22,135            16,918 / 23,400
Placed cells with taps, slice / top           17,853 / 26,898            18,124 / 28,163
Placed cells of the unit (with taps)          88,723 (98,310)            91,072 (100,659)
Hold buffers, slice / top / unit              925 / 960 / 4,660          967 / 2,085 / 5,953
SLVT share at placement, slice / top          17.1% / 12.3%              13.8% / 13.5%
Wire length, slice / top                      139,354 / 353,322 um       135,065 / 318,973 um
Slice utilization, placed / routed            55.3% / 56.9%              55.5% / 57.0%
============================================  =========================  =========================

An excerpt of the 833 ps sign-off of the top (``signoff run
signoff/sgu_top.toml -D grade=833 --record``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  levels       1 of 1 items passed
    figures: bench_elements_per_cycle=8 bench_slot_read_cycles=5 synth_cells=16420
      die_area_um2=58425 cell_area_um2=4010.1 wire_length_um=3.1897e+05 power_mw=236.9
      period_ns=0.833 setup_slack_ns=0.04831 hold_slack_ns=0.00778
    SIGNOFF PASS sgu_top-833: 31 passed; not applicable: frozen, antenna, record

Power of each level at each grade, from the bench's workload at the
grade's period, in mW:

====================  ==========  ==========  ==========  ==========
Part                  slice 909   slice 833   top 909     top 833
====================  ==========  ==========  ==========  ==========
Internal              33.40       36.45       12.62       13.75
Switching             2.65        2.88        5.28        5.73
Leakage               0.69        0.69        0.31        0.31
Clock                 1.85        2.03        2.38        2.60
Macros                42.81       45.52       210.16      223.83
Total                 49.24       52.53       222.18      236.90
====================  ==========  ==========  ==========  ==========

The top's total counts its four slices' own runs at the same grade. The
clock part is a share of the internal and switching parts, as the sign-off
reports it.

Worst paths, functional mode:

=======  ======  =====  ======  ==============================================================
Level    Grade   Check  Slack   Path
=======  ======  =====  ======  ==============================================================
slice    909     setup  +55.4   ``cfg_index_base[5]`` to ``u_work_queue.g_entry[3].stored_q[50]``
slice    833     setup  +19.4   as at 909 ps
slice    both    hold   +5.8    ``u_drain.head_data_q[87]`` to ``u_drain.head_data_q[68]`` (FF)
top      909     setup  +124.3  ``rowptr_valid`` to ``u_rowptr_buffer.ready_q``
top      833     setup  +48.3   as at 909 ps
top      both    hold   +7.8    ``scan_in[0]`` to ``u_slice0`` (FF)
flat     909     setup  +105.0  ``rowptr_valid`` to ``u_rowptr_buffer.ready_q``
flat     833     setup  +29.0   as at 909 ps
flat     both    hold   +6.0    ``u_slice0/u_drain.head_data_q[87]`` to ``head_data_q[68]`` (FF)
=======  ======  =====  ======  ==============================================================

At FF the worst setup is the slice's ``head_last[0]`` output (+146.3 ps at
909 ps, +80.3 ps at 833 ps), the top's ``lane_ready[3]`` into a lane's spare
clock gate (+262.9 and +186.9 ps) and the same path flat (+246.7 and
+170.7 ps). At SS the worst hold is +17.7 ps in the slice, +28.0 ps at the
top (``u_desc_intake.value_base_q[7]`` to ``[13]``) and +18.1 ps flat.

The classes of run 17 after the build, at 833 ps and SS (``make
path-classes GRADE=833``): the descriptor fields into the address sums
+16.5 ps in the slice (+77.6 ps flat), the slice's reset +30.5 ps, the
free-tag search +30.6 ps, run merge +21.4 ps, the expansion into the drain
+36.0 ps, the slice's head outputs +39.2 ps; at the top, the row-pointer
valid into the buffer +46.5 ps (+29.0 ps flat, the flat worst path), the
lane ready inputs +50.2 ps, the descriptor inputs +54.9 ps, the head FIFO
into the lanes +59.8 ps and the crossbar from the ``head_`` pins +130.2 ps.
The value-buffer read has no endpoint within 150 ps. No class fails, so no
RTL change and no second attempt was needed.

3. Costs and findings
=====================

- The slice's cell area is 2,997.8 um2 (release 1.1: 2,995.7), the top's
  placed cells 23,400 (release 1.1: 22,135), 28,163 with taps.
- The unit's hold buffers rose from 4,660 to 5,953: 967 in each slice
  (release 1.1: 925) and 2,085 in the top (960), of which 1,130 end on scan
  inputs (76). Timed at FF, the top's own flop-to-flop shift hops carry
  1,118 of them, against 67 on release 1.1's layout, so the clock leaves of
  neighbouring chain flops lie further apart for hold on this tree. The
  shift paths into those inputs keep over 200 ps of setup
  at 833 ps, so setup does not limit the delay cells, and the scan reorder
  moved 3,243 scan inputs against 5,168 in release 1.1's tree. The cause was
  not isolated further; the total stays under the 6,300 of the target.
- Flat skew at SS is 99.9 ps against the limit of 100 ps (release 1.1: 91.0)
  and the slice's hold 5.8 ps at FF against the +5 ps of the target. Both
  meet their targets by a thin margin.
- The flat timing script read its constraints before the parasitics, so its
  port paths counted from a mean clock arrival taken before extraction: the
  row-pointer valid read +12.1 ps against +29.0 ps in the class and
  port-group scripts. It now reads the parasitics first, as they do.
- The first build stopped at the slice's route stage with three router
  violations (review L29), and the stage's reroute rounds were added and
  the build resumed from the route stage. The first sign-off of
  ``sgu_top-909`` ended without a verdict when the machine ran out of
  memory with two top sign-offs and the port-group timing side by side; it
  was run again alone and passed.
- The router's coupling-aware estimate at 833 ps (``make crosstalk``) reads
  the slice at -109.7 ps setup and -19.9 ps hold, and the top at -208.1 ps
  and -23.7 ps, against +8.1 / +6.0 and +22.4 / +9.6 ps without coupling.
  This is the router's estimate with its noise cures off, not a sign-off,
  and it stays an open item.

4. Pictures
===========

The routed levels of run 18, drawn by ``make pictures`` from the final DEFs:
the top with the slice abstract (``doc/images/sgu_top_routed_r18.png``), the
slice (``doc/images/sgu_slice_routed_r18.png``), and the top's VDD drop map at
833 ps (``doc/images/sgu_top_ir_VDD_r18.png``, worst 11.07 mV at the supply pins
of slice 2). Release 1.1's pictures keep the suffix ``_r15``.

.. image:: ../doc/images/sgu_top_routed_r18.png

.. image:: ../doc/images/sgu_slice_routed_r18.png

.. image:: ../doc/images/sgu_top_ir_VDD_r18.png
