=============================================
Run 09: both levels signed off
=============================================

Commit ``e4b764c`` was built to GDS at both levels and signed off whole,
the slice first and then the top. Both runs ended with SIGNOFF PASS, and
their figures stand in ``runs/signoff.csv``. The project's own checks were
then run on the same build, and all pass.

::

    SIGNOFF PASS sgu_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF PASS sgu_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The table gives the sign-off figures.

============================  ====================  ======================
Figure                        sgu_slice             sgu_top
============================  ====================  ======================
Setup slack, SS (func)        +26.4 ps              +45.6 ps
Hold slack, FF                +7.0 ps               +4.6 ps
Setup slack, SS (shift)       +6,282 ps             +340 ps
Die                           74.3 x 110.2 um       333.9 x 175.0 um
Core                          72.1 x 108.0 um       329.6 x 170.6 um
Utilization                   57.1%                 69.2% (slices as macros)
Cells at synthesis            13,893                16,295 (own logic)
Placed cells                  17,101                30,600 (71,837 all
                                                    levels, logic only)
Power, workload               48.8 mW               222.2 mW
Static IR drop                0.79% (5.5 mV)        1.47% (10.3 mV)
Clock latency / skew          154 / 23 ps           305 / 27 ps
Router violations, DRC        0, passes             0, passes
Line / branch coverage        99.5% / 99.3%         98.5% / 97.9%
Mutants killed (all/control)  27 of 30 / 18 of 20   28 of 30 / 18 of 20
============================  ====================  ======================

The latency and skew in the table are the sign-off's, over each level's own
registers. The flat check across both levels gives the figures of the
specification, over every register and SRAM clock pin.

======  ==================  ================  ===========  ==========
Corner  Setup func / shift  Hold              Insertion    Skew
======  ==================  ================  ===========  ==========
SS      +33.3 / +333.8 ps   +21.6 ps          246-341 ps   95.1 ps
TT      +183.5 / +525.1 ps  +10.3 ps          189-256 ps   66.7 ps
FF      +241.8 / +629.1 ps  +4.5 ps           155-209 ps   53.4 ps
======  ==================  ================  ===========  ==========

The other own checks pass on the same build: the floorplan and scan targets
of both placed levels (slice utilization 55.2% placed, channels 10.8 um,
SLVT 7.5% and 13.8% of placed cells), the scan shift of the final netlists
through all 20 chains, and the four-state run of the RTL and the netlists.
Each fault target fails as required.

The slack left is small in two places. The flat skew at SS is 4.9 ps under
its limit, and the top's IR drop is 0.03 points under its 1.5% share. Hold
at the fast corner is 4.5 ps in the flat check, against the 5 ps margin the
flow repairs to.
