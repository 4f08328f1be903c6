================================================================
Run 50: first trial of the 16-bit ERROR_ROW change on the spares
================================================================

The release after 1.4 is to widen ``ERROR_ROW`` from 12 to 16 bits with
metal and vias alone and raise the metal revision to 0x01. The changed RTL
is kept as a test input in ``tests/metal_change/rtl/``: ``row_number_q``
and ``error_row_q`` become 16 bits, the first row is zero-extended and the
row number wraps modulo 65,536, ``ERROR_ROW`` is read as the low 16 bits,
and ``ID_VALUE`` becomes 0x53470101. The change was tried on a copy of run
49's final top, whose spare groups were sited by the units alone.

1. Patch
========

Synthesis of the changed RTL gave 16,414 cells and 6,589 registers (the
release: 16,358 and 6,581), proved equal to the changed RTL. The patch is
the fan-in cones of the registers whose data input differs by random
simulation, walked back from the changed netlist to the nets whose values
the release's netlist already has. Exactly the expected registers came
out: ``row_number_q[15:12]`` and ``error_row_q[15:12]`` as new registers,
and ``snapshot_q[15:12]``, whose data input keeps the old net with one term
added. Mapped onto the spare kinds, it takes 45 cells, which the
specification's section 6.4 compares with three groups. The revision bit
takes no spare: its load moves from ``g_bit[0].u_low`` to
``g_bit[0].u_high``.

2. Results
==========

The patch connected 140 spare pins and rerouted 71 nets, with no router
violation and no cell added, removed or moved. The table gives the checks.

=================================  ======================================  =======
Check                              Result                                  Bar
=================================  ======================================  =======
Frozen layout (base layers,        PASS, 4 of 4 items, after the           pass
placement, pins, outline)          exception was taken out
Equivalence with the changed RTL   EQUIVALENT; the release's netlist       proved
                                   against it: NOT-EQUIVALENT, as it must
Flat hold at FF                    +7.5 ps                                 +5 ps
Flat skew at SS                    103.4 ps, as the release copy           100 ps
Flat setup at SS, 833 / 909 ps     -72.0 / +4.0 ps (release copy +3.3      0
                                   ps at 833 ps)
=================================  ======================================  =======

The frozen check first failed on its own exception: an ``except =
["spare*"]`` that matches no change is a failure, and the spares keep their
places, so none is listed.

::

    FAIL  frozen       4 of 5 items passed, 77 s
            fail listed: 1 frozen.except names that match no change: spare*
    PASS  frozen       4 of 4 items passed, 76 s

3. What failed
==============

The spares failed on reach and mix. The groups in reach of both units'
changed registers (g01, g09 and g14) held one OAI22 too few for the first
mapping and one inverter too few for the one used, so one inverter came
from g00, 139 um away. The worst setup paths at 833 ps ran from
``row_number_q[0]`` through the release's own increment chain, whose
partial carry arrives 530 ps after the clock, into the patch's carry for
bits 14 and 15, rippled through eight x1 spare gates in two groups 25 um
apart.

::

    spare_g01_flop_0/D (SDFHx1_ASAP7_75t_R)       1176.1   required 1104.2   -72.0 (VIOLATED)

Because the failure was the spares', the plan was fixed and the base built
again (run 51): three groups are sited on ``u_row_walker.row_number_q`` and
three on ``u_core_regs.error_row_q``. The patch flow was made aware of
timing (run 52). The skew of 103.4 ps is that of run 49's layout itself.

4. What was not run
===================

The trial's full sign-off (routing, DRC, LVS, slack), the testbench, the
four-state run and the scan shift were not run on the trial layout.
