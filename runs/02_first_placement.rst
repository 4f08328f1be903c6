====================================
Run 02: both levels placed at 909 ps
====================================

The slice was placed from its synthesized netlist through floorplan, power
grid, scan swap, global placement, scan stitching and detailed placement.
The top was placed with four copies of the placed slice's abstract in a row
on the south edge and its own two row-pointer RAMs at the north-west.

The table gives the figures after detailed placement.

==========================  ===================  ===================
Figure                      sgu_slice            sgu_top
==========================  ===================  ===================
Outline                     74.3 x 110.2 um      333.9 x 175.0 um
Utilization                 55%                  68% (slices as macros)
WNS / TNS                   +34.2 ps / 0         +54.2 ps / 0
Routing estimate usage      17.8%, no overflow   8.6%, no overflow
Scan chains                 4 x 1,178 on clk     3 x 2,167 on clk, 78 on pclk
Channels between slices     n/a                  10.8 um
==========================  ===================  ===================

The slice's worst path starts at cfg_value_base and ends at the run merge's
request address register (a 48-bit sum of the value base and eight times the
index). The slice's constraints give ``cfg_`` a 350 ps budget, which leaves
about 530 ps for the sum. The top's worst register path is the APB snapshot
into the core-side registers, which is bounded by its crossing constraint.

The floorplan check (utilization, macro columns and orientation, keep-outs,
pin sides, layers, chains and withdrawn shapes) passes on both levels. A
copy of the slice with its east column turned the wrong way fails the check
(two items), as it must.

What was not checked: hold, the clock tree, routing, and timing across the
hierarchy. The slice abstract used by the top comes from the placed slice
before its clock tree, so the top's boundary timing is an estimate.
