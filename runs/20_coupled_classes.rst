===================================================
Run 20: release 1.2 read by class with coupling
===================================================

Run 20 builds nothing. It reads release 1.2's final databases (the build of
commit ``98c94a1``, rebuilt from that commit) with the router's
coupling-aware estimate at both grades, to find where coupling comes from
and which cure each class's figures point to (architecture, section 11.2).

1. Method
=========

``make crosstalk GRADE=909`` and ``GRADE=833`` (``tools/crosstalk.tcl``,
commit ``eb2aa9c``) time the slice alone, the top with the slice views and
the flat unit with the four routed slices, in func and shift, setup at SS
and hold at FF, each in a session of its own. Every endpoint within 150 ps
is read plainly, under the aim with coupling 1 (none) and with coupling 2,
the other factors at 1 and port growth at 0 as in run 18. The classes are
those of the path-class report, with four named classes added for this
work. Shift mode is read with the clock through the clock gates: the router
carries it there, and the count of unclocked register clock pins is 0 at
every level (3,687 of the slice's 4,717 with every gate stopped, which
fails the table).

The readings agree with run 18 where run 18 read: slice -109.7 / -19.9 ps,
top setup -208.1 ps. The top's hold reads -26.4 ps against run 18's
-23.7 ps, because each corner now has a session of its own.

2. Readings
===========

The worst slack in ps of each level in func mode, plain, without coupling
(c. 1) and with it (c. 2). Skew is the spread of clock arrivals, with the slice views'
internal latency at the top.

======  =====  =========  =========  =========  =========  =========  =========  ======
Level   Check  909 plain  909 c. 1   909 c. 2   833 plain  833 c. 1   833 c. 2   Skew
======  =====  =========  =========  =========  =========  =========  =========  ======
slice   setup  +53.1      +52.2      -27.7      +17.1      +8.1       -109.7     59.0
slice   hold   +6.0       +6.0       -19.9      +6.0       +6.0       -19.9      33.1
top     setup  +118.3     +98.4      -121.5     +42.3      +22.4      -208.1     91.7
top     hold   +9.6       +9.6       -26.4      +9.6       +9.6       -26.4      59.8
flat    setup  +105.5     +84.1      -118.1     +29.5      +8.1       -209.8     99.8
flat    hold   +6.0       +6.0       -20.5      +6.0       +6.0       -20.5      65.0
======  =====  =========  =========  =========  =========  =========  =========  ======

Shift mode gives the same hold as func at every level (slice -19.9, top
-26.3, flat -20.5 ps with coupling) and over 90 ps of setup. Coupling moves
no clock arrival in the estimate, so insertion and skew read the same in
all three readings.

3. Classes
==========

The classes that fail with coupling at 909 ps, in func mode, worst first.
Ends counts the endpoints of the class within 150 ps.

======  ========  ==================================  =======  ========  =========
Level   Corner    Class                               WNS      TNS       Fail/ends
======  ========  ==================================  =======  ========  =========
top     SS        desc_to_cfg                         -121.5   -4195.8   97/203
flat    SS        head_to_top (slice status to core)  -118.1   -1280.3   53/864
flat    SS        slice:run_merge (descriptor)        -108.1   -3316.3   56/365
flat    SS        apb_crossing                        -104.8   -104.8    1/2
flat    SS        descriptor to work queue            -96.3    -11051.9  313/598
top     SS        u_core_regs->u_core_regs            -90.8    -165.2    5/21
top     SS        apb_crossing                        -84.9    -84.9     1/2
top     SS        head_to_lane                        -66.5    -899.5    47/396
top     SS        u_dealer->u_dealer                  -66.3    -257.7    11/315
slice   SS        head_to_gates                       -27.7    -72.1     5/44
top     FF        lane_ready                          -26.4    -141.1    13/40
top     SS        u_dealer->u_row_walker              -26.1    -1202.6   95/175
top     FF        row-pointer reads into the RAMs     -21.9    -563.6    66/361
flat    FF        slice:return_to_values              -20.5    -5451.0   1000/1187
slice   FF        return_to_values                    -19.9    -1210.3   244/261
slice   FF        u_drain->u_value_buffer             -17.7    -210.2    22/58
======  ========  ==================================  =======  ========  =========

At 833 ps the same classes lead, 80 to 90 ps worse, and most of the slice's
classes fail too: ``u_expansion->u_tracker`` -98.5 ps over 550 ends,
``u_index_buffer->u_value_buffer`` -96.5 ps, ``u_drain->u_drain``
-105.3 ps. The worst victims are long nets on M4 and M5: the slice's
``head_q[42]`` net of 70 um, of which 63 um is a scan hop to a work-queue
flop, has 45% of its capacitance coupled; the slice's hold victims into
the register files run 40 to 60 um on M2 and M3 with 17 to 55% coupled;
the top's descriptor wires to the slices run over 100 um.

The top's bounded crossing from ``u_apb_regs.request_select_q[2]`` to
``u_core_regs.error_q[3]`` passes a gate at x = 119 um that also gathers the
four slices' status, so the bounded wire runs from x = 50 um to the middle
of the die and back. The same gate carries the worst
``u_core_regs->u_core_regs`` path and the flat status path from slice 3.

The flat time that the top takes to each slice pin group (section 11.1 of
the plan) is over the slice's budget already without coupling for the
descriptor fields (402 ps against 310 ps at 833 ps, slice 3), since the
slice's own paths from those pins are shorter than its budget; with
coupling the descriptor fields take 678 ps.

4. What the readings leave out
==============================

The top's SPEF sees each slice as a block and the slice's SPEF has no top
wire, so no top wire is an aggressor of a slice net.
``scripts/wires_over_slices.py`` finds no top wire on M7 over any slice,
and 8.7 um of M5 at each slice's pins, so the gap is small on this layout.
The estimate is the router's, not a sign-off, and the chip's timer may
read other figures.

5. Cures by class
=================

Each class's figures point to one cure, and all of them went into run 21.

==================================  ===================================================
Class                               Cure
==================================  ===================================================
descriptor fields to the slices     two-cycle path, proved by assertions at the slice's
                                    loads (the fields change only on a descriptor
                                    taken while every slice is idle)
APB crossing, core registers        a region by the APB pins for both ends of every
                                    crossing and the logic between them
long victims in both levels         twice the least spacing on nets over a span limit
                                    on near-critical paths
hold into the register files,       the same spacing rule, on hold paths within 20 ps
``lane_ready``, row-pointer RAMs
clock                               trunk at twice the width and spacing; the tree's
                                    upper levels at twice the spacing
==================================  ===================================================

The reports are ``build/crosstalk/909`` and ``build/crosstalk/833`` of this
run, with a log beside each reading.
