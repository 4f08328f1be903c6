=========================================
Run 11: accuracy of the Liberty views
=========================================

The top is timed with the slice's Liberty view, and chip integration will
time the unit with the top's own view. This run measured both views against
flat timing of the final netlists, on the build of run 12 (the layout of
commit ``ceae313``, the check as of commit ``2494a39``) at SS and FF.

What was timed
--------------

``make model-accuracy`` runs OpenSTA at SS and FF with the top's functional
constraints and propagated clocks. Each timing takes the worst setup and
hold path of each port group and direction, and the check compares the two
timings instance by instance. A difference passes when it is within 10 ps
and within 5% of the path's delay in the flat timing, taken from the clock
pin of the launching register (or from the input port) to the endpoint.

At the slice boundary, the top's final netlist and SPEF were timed once with
the four slices as Liberty cells and once flat, with the slice's netlist and
SPEF under each instance. The top's view stands alone, so it was placed in a
one-instance test design with the top's own port names, and both timings of
the top take the port budgets from the clock edge moved by the reference
arrival of the flat timing.

The port budgets count from the mean clock arrival at the registers, and
the two timings of the slice boundary take it from different registers:
the flat timing from one inside a slice, and the view timing from one of the
top, since each slice is a single cell there. The first comparison on this
build showed 24 to 33 ps at every path from or to a memory port, the
difference of the two references to within 2 ps.

::

    slice  SS  port reference: flat 366.0 late, 310.3 early; view 336.7 late, 285.1 early
    slice  FF  port reference: flat 229.0 late, 195.1 early; view 196.2 late, 171.4 early

The check now corrects a path from or to a port by that difference, the
late arrivals for setup and the early ones for hold, so that it measures the
view alone. The offset itself is an integration figure: the top's own
sign-off counts the memory-port budgets from a mean arrival 29 ps (SS late)
earlier than the unit's. The flat timing check times the unit from its own
mean arrival and passes (run 12).

Results
-------

Every row of the slice view is within its limit. The largest differences
are -8.5 ps on ``rst_n`` setup at SS (limit 10 ps), +4.4 ps on ``cfg_``
setup and -2.0 ps on ``idx_`` input hold. Every row of the top's view is
within its limit but the four reset rows. The largest of the others is
-5.4 ps on ``desc_`` input hold at SS, against a limit of 6.0 ps, where the
view is pessimistic.

::

    top    SS  presetn in   setup    1874.0            1795.1            +78.9             1.1  listed
    top    SS  rst_n   in   setup    1817.5            1561.4           +256.1            10.0  listed
    top    FF  presetn in   setup    1846.8            1805.4            +41.4             0.6  listed
    top    FF  rst_n   in   setup    1822.6            1689.2           +133.4             6.4  listed
    MODEL ACCURACY PASSED: 100 rows within 10 ps and 5% of the path

The reset rows are optimistic in the view. The reset bound is a maximum
delay from the port that ignores clock latency. In the flat top it ends at
the reset synchronizer's scan bypass, which case analysis holds off, so only
the bound applies there. The view keeps a setup check on the reset pin
against the clock pin, with the insertion of the registers behind it taken
off, and a Liberty arc has no form for a bound that ignores clock latency.
The rows are listed in the check with that cause, and a listed row that came
within its limit would fail it. The reset bound is held by the top's own
sign-off, and the integration notes ask the chip's timer to keep it.

An earlier draft of this record, on the build of run 09, listed the
``desc_`` hold row at SS as 7.5 ps pessimistic with its cause not found. On
this build it is 5.4 ps, within the limit.

Fault and what was not run
--------------------------

``make model-accuracy-fault`` timed a copy of the slice's SS view with every
cell delay scaled by 1.2, and the check failed on 10 of 22 rows, as
required.

::

    slice  SS  idx     out  hold      198.6 u_slice1    124.3 u_slice1   +49.1 u_slice2    7.0  FAIL
    MODEL ACCURACY FAILED: 10 items over 10 ps or 5% of the path, or not timed, in 22 rows

The TT views, the shift mode and the scan ports were not compared. Each row
is the worst path of its group, so a pin whose paths are not the worst of
its group is not compared on its own.
