======================================
Run 01: first synthesis of both levels
======================================

Both levels were synthesized at full size at 909 ps with the slow-corner
libraries of all three threshold flavours, the instantiated clock gates kept
and the registers kept as written. The slice was synthesized with
TRACKER_ENTRIES at its planned 48, and the top with the slice as a black box.

The table gives the counts from the synthesis summary.

==========  ======  =========  ===========  ======  ========  =========  ================
Level       Cells   Registers  Clock gates  Macros  SLVT      Area       Estimated slack
==========  ======  =========  ===========  ======  ========  =========  ================
sgu_slice   14,024  4,712      159          5       5.6%      3,747 um2  0 ps
sgu_top     16,455  6,585      51           6       1.7%      4,258 um2  -5.9 ps
==========  ======  =========  ===========  ======  ========  =========  ================

The top's six macros are its two row-pointer RAMs and the four slice
instances. The unit holds 4 x 14,024 + 16,455 = 72,551 synthesized cells,
against the planned 100,000.

TRACKER_ENTRIES decision
------------------------

The slice is 7,000 cells under its planned 21,000, and TRACKER_ENTRIES may
only move between 32 and 48. A trial with RVT cells only and a
scratch constraint file gave 13,357 cells at 32 against 14,344 at 48, so 48
is the setting nearest the plan and stays. No logic is added to reach a size. The
difference comes from the plan's estimate, which assumed about 0.13 um2 a
cell: the slice's cells average 0.27 um2, and its cell area of 3,747 um2 is
above the planned 2,800 um2. The slice core was therefore sized from the
netlist at 54% utilization and came out at 74.3 x 110.2 um instead of the
planned 72 x 108 um (run 02).

The top's worst path at synthesis runs from the reset synchronizer to the
gates that hold desc_ready, rowptr_ready and lane_valid low, and through the
dealer's 37-bit group counter. Both met after placement (run 02).
