==============================================================
Run 55: the ERROR_ROW metal trial on run 54's layout
==============================================================

The trial's changed RTL copies (``tests/metal_change/rtl``) took the APB
side's mending of run 54, so that they differ from the RTL by the 16-bit
``ERROR_ROW`` change and the revision alone, and ``make metal-trial`` was run
on run 54's final layout.

The patch, cut against the final netlist, grew from 46 cells in run 52 to
54, and no mapping of it fits the free spares in reach. The table gives
the kinds that grew.

===========  ====================  ======
Kind         Run 52 (release 1.4)  Run 55
===========  ====================  ======
NOR2         12                    17
OAI22        6                     8
Inverters    10                    11
All          46                    54
===========  ====================  ======

::

    groups in reach of u_core_regs.error_row_q[: spare_g01 spare_g02 spare_g03
    no free spare nor2 in reach is left for patch cell core_regs/_19_
    no mapping of the patch fits the free spares

The row walker's part grew from 26 to 32 cells with no change to its RTL,
so most of the growth follows the new synthesized netlist. The core
registers' part grew from 20 to 22, with the snapshot's new load enable.
The trial stops before its layout, so its frozen-layout check, equivalence
proof and timing did not run. It passes at commit ``bcce864`` on release
1.4's layout (run 52), and it stays outside the build and CI (review L57).
