=============================================
Run 05: both levels from a clean checkout
=============================================

Commit ``b3f8860`` was cloned into an empty folder, with the build folder a
plain folder and an empty HOME, and CI was run as it runs on a landing
(``bash .ci/run``). It took 13 minutes and ended with 10 passed, 0 failed.
``make place-top check-floorplan-top`` then built the slice views and the top
from the same clone.

The table gives the figures.

======================  ==================  ======================
Figure                  sgu_slice           sgu_top
======================  ==================  ======================
Cells at synthesis      13,898              16,439 (own logic)
SLVT at synthesis       3.6%                1.3%
WNS / TNS at placement  +54.3 ps / 0        +61.5 ps / 0
Utilization             55%                 67% (slices as macros)
Routing estimate        17.9%, no overflow  8.5%, no overflow
Floorplan check         passes              passes
Equivalence             proved              not run in CI
======================  ==================  ======================

The slice's slack grew from run 02 (+34.2 ps) because the RTL fix of the
protocol error report and the new synthesis settings changed the netlist a
little. Clocks are ideal, so hold is not judged.
