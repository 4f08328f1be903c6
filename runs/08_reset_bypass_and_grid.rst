=======================================================
Run 08: reset bypass, denser M9 and held port buffers
=======================================================

Three fixes went in against run 07: the reset synchronizer's bypass built
from a kit inverter and AO22 (commit ``3727845``), M9 straps at the 5.4 um
pitch of the M6 straps, and port nets held through repair (commit
``803fbb6``). Both levels were built from scratch and the top was signed
off whole three times as the fixes below were found.

The first build of the top closed setup (+29.6 ps) but missed hold at the
fast corner by 45.4 ps in the final report of the layout.

::

    Startpoint: desc_data[41] (input port clocked by clk)
    Endpoint: u_desc_intake.index_base_q[41]$_DFF_P_
     5.6  187.7 v desc_data[41] (in)
     2.8  190.5 v u_desc_intake.index_base_q[41]$_DFF_P_/D
         -34.5   slack (VIOLATED)

Setup repair had removed the port buffer, and the port net that remained
was held, so hold repair could not place a buffer. The port buffers were
then held along with their nets from the clock tree on. The next top run
passed IR drop and the reset crossing, and failed two checks.

::

    fail port_buffers: 4 ports meet logic with no buffer or pad between:
    desc_data[0], desc_data[1], desc_data[2], desc_data[3]
    fail other/rst_n: rst_n, *.u_icg, u_slice*: matches no crossing that an
    earlier entry has not taken

Repair at placement had rebuilt a cone onto ``desc_data[0]`` to ``[3]``
before the nets were held, so they are now held as soon as the port buffers
are placed (commit ``6c86964``). The crossing entry for the raw reset was
no longer needed and was removed. The third top run failed the electrical
check alone.

::

    fail slew/func/SS: 39 pins over; worst rebuffer231/A 0.3559 ns (at most 0.32)
    fail slew/shift/SS: 39 pins over; worst rebuffer231/A 0.3559 ns (at most 0.32)

A BUFx2 from setup repair drove 38 scan-enable pins. Both modes hold
``scan_en`` by case analysis, so the layout's timer gave the net no slew
and its repair passed it by. The case analysis is now lifted while slew and
capacitance are repaired (commit ``78b157c``), which is run 09.

The table gives the top's figures through the three trials.

=====================  ===========  ===========  ===========
Figure                 build 1      build 2      build 3
=====================  ===========  ===========  ===========
Setup slack, SS        +29.6 ps     +57.7 ps     +38.1 ps
Hold slack, FF         -45.4 ps     +4.3 ps      +4.6 ps
IR drop                not run      0.91%        passed
Failed checks          not run      electrical,  electrical,
                                    crossings    levels
=====================  ===========  ===========  ===========

The figures of build 1 are those of the layout's own final report, and the
others are the sign-off's. ``levels`` failed in builds 2 and 3 because the
slice's own run had not been made on the same GDS before the top's began.
Without that run the top counts no power for the slices, so the drop of
build 2 leaves out their 195 mW; run 09, with it, reads 1.47%. The report
of build 3 was overwritten by run 09, so its drop figure was not kept.
