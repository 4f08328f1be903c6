========================================================
Run 03: slice heads fenced above their slices (not kept)
========================================================

The floorplan places each slice head above its slice. A trial fenced the
four heads in regions of the top strip, one above each slice.

Result
------

Setup after placement fell to between -127 and -137 ps, and 24 to 27% of the
die was over the global router's capacity. With the heads above the slices,
each head's four two-entry FIFOs feed all eight lanes, so 2,048 wires
(4 heads x 4 positions x 128 bits) cross the strip from the heads to the
lane registers. With the heads by the lanes, only the 512 bits of ``head_``
data (4 x 128) cross it, from each slice's north edge.

Decision
--------

The heads are placed freely, and the placer puts all four near the lane
pins (x of about 185 um). This departs from the plan's floorplan and is
entered in the review table. The slot-read interval is unchanged, because
the ``head_`` wire and the crossbar still fit in the one cycle between the
slice's head register and the lane register (run 02: +54.2 ps).
