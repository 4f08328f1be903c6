============================
Berberis-SGU design review
============================

1. Findings
===========

The architecture was reviewed before design work. Each finding is a case worked through the design that fails.
Rows R1 to R10 come from the first review and rows S1 to S3 from a second
review of the memory-port reset and the pointer rules. Every fix is written
into the Berberis-SGU specification or the Berberis-SGU interface
specification. The last column names the run that covers each finding
and its result. The table gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Element 8 with index 4 and element 8 with index 5 give the same
       tracker entry, and the beat holds the values of indices 4 and 5, so
       one of them takes its neighbour's value. Odd-length runs (indices 10
       to 12 against 11 to 13) fail alike.
     - serious
     - Each tracker entry holds the half of its first element in the beat
       (address bit 3).
     - Bench run scattered (passes), Murphi pipeline model (passes; its
       variant without address bit 3 fails)
   * - R2
     - With registers on both sides of the memory port and of ``head_``, a
       completing beat raises ``lane_valid`` at edge 7, or 8 with a spare
       crossbar stage, against a limit of 6.
     - serious
     - The top wires its memory ports to the slice pins through buffers
       only, the head FIFO is bypassed when empty and no spare stage is
       added, for five edges.
     - Bench run workload (passes, ``slot_read_cycles`` 5), routed timing
       of ``head_`` to the lane registers (run 09, top setup +45.6 ps and
       flat setup +33.3 ps at SS)
   * - R3
     - With indices equal to element number plus 2, every group spans two
       lines and needs two tags, so 48 tags hide 96 cycles. At 150 cycles of
       latency the unit gives about 5.1 elements a cycle.
     - serious
     - The hidden latency is stated by case (T, 2T, 4T), and the workload
       uses line-aligned indices at a latency within its range.
     - Bench runs workload (8.0 a cycle) and offset2 (8.0 a cycle at 84
       cycles of latency), both pass
   * - R4
     - Each beat wrote both single-port pointer banks at once, so the walker
       read two pointers in three cycles and rows of eight elements gave 5.3
       elements a cycle.
     - moderate
     - The pointers of a beat are staged and written one a cycle into the
       bank not being read. The limit of one row a cycle is stated.
     - Bench run rows (passes, 8.0 a cycle for rows of 8)
   * - R5
     - Indices 5 and 6 need the beats of 4 and 5 and of 6 and 7, so runs of
       two at random parity give about 5.3 elements a cycle, not 8.
     - moderate
     - The beat count ceil((m + i mod 2) / 2) and the rates that follow are
       stated.
     - Bench run mixed (passes, 5.8 a cycle against a stated 5.78)
   * - R6
     - A descriptor with a misaligned value base and 3 rows is refused, but
       its 4 pointers remain and put every later descriptor two pointers
       off. More than 511 such pointers deadlock the stream.
     - serious
     - The walker discards an illegal descriptor's pointers up to
       ``rowptr_last``, and a count that disagrees with ``rowptr_last`` is an
       error followed by resynchronization.
     - Bench run errors (passes)
   * - R7
     - Tracker registers behind clock gates see no edge during a core reset
       with 30 tags outstanding, so their valid bits stay set, the slice
       never goes idle and ``desc_ready`` stays low. At power-up they stay
       unknown.
     - serious
     - The clock-gate wrapper ORs the synchronized reset into the enable,
       and each reset lasts at least eight cycles of its clock.
     - Bench run core_reset (passes); four-state simulation of the RTL and
       the netlists (passes, and fails on a copy without the APB reset)
   * - R8
     - Counters in the ``pclk`` domain cannot follow the core. 16,000
       elements in 2,000 cycles span 182 ``pclk`` edges, and a one-cycle
       error pulse is caught about once in eleven.
     - moderate
     - Counters and sticky bits sit in the ``clk`` domain and are read
       through a handshake. An access during a core reset ends with
       ``apb_slverr``.
     - Bench run apb (passes)
   * - R9
     - A boundary register on ``scan_en`` lies on a chain and shifts pattern
       data into the slice's scan enable, so all sixteen slice chains fail.
     - moderate
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` and
       ``cfg_`` are never registered at the slice boundary, and ``scan_en``
       is a buffer tree.
     - Scan shift simulation of the final netlists through all 20 chains
       (passes, and fails on a copy with one chain rewired)
   * - R10
     - The locked cell limits (42,000 for the slice, 32,000 for the top) are
       twice the estimates of 21,000 and 16,000.
     - none
     - At RTL freeze the slice's limit became 28,000, twice its synthesized
       count of about 13,900, and the top's stays at 32,000 for its 16,300.
       No logic is added or removed for size. The floorplan is held by the
       54% utilization and by the outline goals of 8,200 and 58,500 um2.
     - Cell counts at first synthesis (run 01); size check and outline
       goals at sign-off (run 12, pass)
   * - S1
     - The slice granted its initial credits when it left reset, and a far
       end that releases a cycle later loses them. With a return buffer of 4
       and one credit lost, three beats fill a four-cycle credit loop and
       eight elements a cycle fall to six. Late by the whole depth, no data
       returns.
     - serious
     - The return buffer depth of 4 is published. The far end resets its
       credit count to it, and the slice grants credits only for beats
       taken.
     - Bench run memory (passes at 8.0 a cycle with the far end 25 cycles
       late), Murphi messages model (passes; its old-credit variants fail)
   * - S2
     - With pointers 0, 16, 8, 24, row 1 is an error and empty, and row 2
       from 8 to 24 deals group 1 a second time. The lanes hang or elements
       leave twice.
     - serious
     - A pointer smaller than its predecessor is replaced by the
       predecessor for the following row too, so row 2 starts at 16.
     - Bench run errors (passes)
   * - S3
     - A legal core reset of eight ``clk`` cycles plus the release lasts
       about 9.1 ns, under the 10 ns ``pclk`` period, so it can fall between
       two ``pclk`` edges and leave a waiting APB access unanswered.
     - serious
     - ``rst_n`` stays low for at least four ``pclk`` cycles, and the APB
       side takes the core reset, assertion and release, through a two-flop
       ``pclk`` synchronizer, so the APB outputs change only after ``pclk``
       edges. A waiting access to a ``clk`` register ends with
       ``apb_slverr``, and both halves of the handshake return to idle.
     - Bench run apb, with core resets inside accesses (passes)

2. Later findings
=================

Work after the review turned up the cases below. Each changes the design or
its floorplan, or is a weakness that stays open. The table gives them in the
same form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - A stray value beat after software cleared ``ERROR.PROTOCOL`` was
       never reported, because the slice held ``stat_error`` until reset and
       the top set the bit on its rising edge only.
     - moderate
     - The slice pulses ``stat_error`` for every dropped beat and the top
       sets the bit on each pulse.
     - Bench run errors (failed before the fix, passes after)
   * - L2
     - Slice heads fenced above their slices send 2,048 head-to-lane wires
       across the top strip. Setup fell to -137 ps and a quarter of the die
       was over routing capacity.
     - moderate
     - The heads are placed beside the lanes, so only the 512 ``head_``
       data wires cross the strip. The floorplan departs from the plan here.
     - Layout runs 02 and 03
   * - L3
     - The 1,288 memory-port buffers of the top were placed in the north
       strip, and their nets ran up a channel and back. Global routing
       overflowed by about 82,000 tracks.
     - moderate
     - Four rows (4.32 um) under the slices take the buffers. The top grows
       to 175 um against the planned 165 um.
     - Layout runs 02 and 04
   * - L4
     - The slice synthesizes to 14,024 cells against the planned 21,000,
       with TRACKER_ENTRIES already at its largest value of 48, and its cell
       area of 3,747 um2 is above the planned 2,800 um2.
     - none
     - No logic is added. The core is sized from the netlist at 54%
       utilization (74.3 x 110.2 um against the planned 72 x 108 um). The
       planned size is corrected to the measured one: about 13,900 cells a
       slice and 16,300 in the top, 72,000 synthesized and 109,013 placed
       cells in the unit (specification, section 10.2).
     - Runs 01 and 02; placed cells by kind (run 12)
   * - L5
     - The Murphi pipeline model lets an open burst issue in any cycle in
       which no word arrives, while the RTL holds an open burst for the next
       word of its own group. In the model, holding deadlocks, because the
       model allocates a slot for each word.
     - minor
     - None in the RTL: the next word of a group does not wait on the value
       path, since the group's slots are taken at its first word and its
       index request was issued before its expansion began. The model now
       takes a group's slots at its first word and follows the run merge,
       word queue, request queue and tag offer of the RTL by cycle, on a
       ring of one group of two words. Its former rule is kept as the
       ``EARLY_ISSUE`` variant.
     - Murphi pipeline model (``make model``: 48,804 states, 222,143 rules
       fired in 2 s, passes; two groups of two words by hand: 7,803,060
       states in 519 s, passes), its ``EARLY_ISSUE`` variant (fails, run
       split over two requests) and ``BURST_WAITS`` variant (fails,
       deadlock); bench runs workload, mixed and random
   * - L6
     - The reset synchronizer's scan bypass was mapped to an OA222 that also
       carries the consensus term of its data inputs, so with ``scan_mode``
       at 0 the raw ``rst_n`` still had a timing arc to the synchronous reset
       of about 600 top registers and clock gates.
     - serious
     - The bypass is built from a kit inverter and AO22, which have no such
       term, and the timer disables the arc under the case analysis.
     - Crossings check of the top (fails in runs 06 and 07, passes in runs
       08 and 09)
   * - L7
     - The top's M6 to M9 via stacks keep two columns of cuts for the V6 and
       V7 spacing rules. With one M9 strap of each net every 21.6 um, the
       slices' current reached their pins through too few cuts and the top
       dropped 4.27% against its share of 1.5%.
     - serious
     - M9 takes the 5.4 um pitch of the M6 straps, so that every M6 strap
       meets an M9 strap of its net every 5.4 um. At RTL freeze the shares
       were set to 1.2% in the slice and 1.8% in the top from the measured
       drops, and run 12 gives 0.73% and 1.47%, 2.20% of the 3% a rail.
     - IR drop check of the top (fails in run 07, passes in runs 08, 09
       and 12)
   * - L8
     - Setup repair removed input port buffers and rebuilt a cone onto
       ``desc_data[0]`` to ``[3]``, so four ports met logic directly, and a
       register behind a held port net could not get a hold buffer (-45 ps
       at the fast corner).
     - moderate
     - Port nets and their buffers are held from the moment the buffers are
       placed, clock ports excepted.
     - Electrical check of the top (fails in run 08, passes in run 09)
   * - L9
     - Both modes hold ``scan_en`` by case analysis, so the timer gave its
       nets no slew and repair left a BUFx2 driving 38 scan-enable pins at
       356 ps against the 320 ps limit.
     - moderate
     - The case analysis of the scan enables is lifted while slew and
       capacitance are repaired.
     - Electrical check of the top (fails in run 08, passes in run 09)
   * - L10
     - The plan's clock trunk from the corner to the middle of the slice row
       was not drawn. The tree builder's own tree from the corner gave
       95.1 ps of flat skew at the slow corner, 4.9 ps under the limit, with
       slice 0 clocked 20 ps before slices 1 and 2.
     - minor
     - A trunk of four BUFx12f from the corner to the middle of the row and
       one level of an H drive the slice clock pins, which arrive within
       1 ps of each other. The strip's tree stays the builder's, from a
       buffer at the port, because an H of taps over the strip left its
       gated branches unbalanced (312 to 470 ps). The branches are balanced
       on the slices' register latency and again on extracted wires. The
       spread without derates fell from 51 to 44 ps, and the derated skew is
       96.1 ps, so the aim of 70 ps is not reached: the 5% derates on
       330 to 370 ps of shared insertion open about 50 ps by themselves.
     - Flat timing check (run 12, passes at SS, TT and FF)
   * - L11
     - The top's scan shift paths carried 1,995 hold buffers. A shift path
       between flops on different leaves of the clock tree needed one about
       one time in three (1,701 of 4,818), one on a single leaf never.
     - moderate
     - The chains are reordered by clock leaf once the tree stands, with
       their ends and synchronizer pairs kept, so lengths and inversion do
       not change. The top's scan class fell to 219 and the slice's from 315
       to 223.
     - Hold classes of both levels, scan shift of the final netlists
       (run 12, passes)
   * - L12
     - Hold buffers placed before routing were sized on estimated wires, on
       which the trunk to the slices is up to 37 ps slower than routed. A
       memory-port input of slice 0 kept five hold buffers and 66.9 ps of
       hold slack at FF, and its setup into a slice clock gate failed by
       15.8 ps in flat timing.
     - serious
     - The ECO stage takes the top's hold buffers out and repairs hold
       again on the extracted wires, and evens the clock branches out on
       them. Flat setup is +16.7 ps and hold at FF +5.7 ps.
     - ECO stage report and flat timing check (run 12)
   * - L13
     - With the slices clocked with the top's registers instead of 25 ps
       before them, the memory-port inputs to the slices need the hold time,
       the hold uncertainty and the derates in delay against their 0 ps
       minimum budget, and their hold buffers rose from 560 to 2,242.
     - minor
     - None in release 1.0. The minimum port budget is locked, and clocking
       the slices early again would spend the skew that the trunk saves.
       Release 1.1 pads these inputs in the slice alone (L19).
     - Hold classes of the top (run 12)
   * - L14
     - The flow had no stage for the last repairs of a routed database.
     - moderate
     - Stage ``10_eco`` times both corners on extracted wires, repairs what
       is left by sizing and buffering, reroutes only the changed nets and
       checks the routing. On a copy of the routed slice with hold made to
       fail (-10.2 ps, 19 ends) it repaired all of it, and it leaves the
       clean slice as routed.
     - ``eco-fault`` and ``eco-clean`` (run 12, pass)
   * - L15
     - The antenna check of both levels is not applicable.
     - none
     - The sign-off report gives the reason: the kit has no antenna rules,
       and its technology LEF has no antenna values. The route stage's own
       check finds nothing for the same reason.
     - Antenna check (run 12, not applicable at both levels)
   * - L16
     - The slice's Liberty view is timed against flat timing at the slice
       boundary, and the top's view against the flat top at its ports.
     - minor
     - Every slice row is within 10 ps and 5% of the path once the two
       timings' port references are taken out (24 to 33 ps, which the check
       now corrects). Of the top's rows only the reset bounds are over, a
       maximum delay without clock latency that no Liberty arc can carry.
       They are listed in the check, and the integration notes ask the
       chip's timer to keep the bound.
     - ``model-accuracy`` (run 11, passes with four listed rows; its fault
       target fails as required)
   * - L17
     - The README picture of the routed top showed mostly the M8 and M9
       grid.
     - minor
     - ``make pictures`` draws each routed level with the supply grid, fill
       and signal wires hidden, and the top's VDD drop map.
     - Pictures of run 12
   * - L18
     - Release 1.0's top placed 31,334 cells from 16,295 synthesized, 13,181
       of them in repair. The timing-driven placement had buffered the long
       nets to the slices and lanes (3,481 of its buffers stayed), and the
       repair on global routes added 4,863 buffers as noise cures for nets
       into or over the slices, which no sign-off limit asks for.
     - moderate
     - The placer keeps the netlist, the router's noise cures are off and
       repair keeps a stated margin under the slew and capacitance limits
       (10% at the top, where the slice views' tables end at 311 ps). The
       scan enables get port buffers of their own, so that their trees are
       built. The top places 22,135 cells in 3,952 um2.
     - ``make repair-causes`` on release 1.0 (run 14) and on the release
       1.1 build (run 15)
   * - L19
     - Each memory-port input was padded for hold twice: in the slice against
       a 0 ps minimum from its own reference, and in the top against its own
       reference through the slice's hold arcs (2,242 buffers). The unit
       carried 8,490 hold buffers.
     - moderate
     - The slice pads them alone, against a minimum of -32 ps derived from
       the top's feed-through as built, and the top holds each memory
       port's buffer net as the stub that it is. The top now pads none,
       and the unit carries 4,660 hold buffers.
     - Hold classes and ``make port-timing`` (run 15, every memory-port
       group above +10 ps of hold at each timing)
   * - L20
     - Hold padding in the top would have delayed the memory-port inputs
       past the 20 ps of feed-through that the slice's 385 ps maximum allows
       for (L12, ``val_req_ready[0]``).
     - minor
     - The top never pads them. The maximum is the top's 365 ps plus the
       slowest feed-through at SS.
     - ``make port-timing`` (run 15)
   * - L21
     - The slice's sign-off, the top's sign-off with the slice views and
       flat timing count the memory-port budgets from different reference
       registers, so a margin at one level did not show the others'.
     - minor
     - ``make port-timing`` times every port group at SS, TT and FF in both
       modes at all three and fails a memory-port group under +5 ps of hold
       or 0 ps of setup.
     - ``make port-timing`` and its fault target (run 15)
   * - L22
     - The pin placer chose each pin within its group's stretch, so a
       change of placement could move a hand-off pin.
     - moderate
     - The pins of both levels are placed from a table generated from
       release 1.0's layout, and the built abstracts are compared with
       release 1.0's pin shapes.
     - ``make pin-check`` and its fault target (run 15, all 625 and 2,216
       pins as in release 1.0)
   * - L23
     - Hold buffers sized on placement estimates padded the slice's
       memory-port inputs about 20 ps past the margin at FF, and BUFx2 cells
       gave about 13 ps of delay each.
     - minor
     - The slice repairs hold first on global routes, and hold repair uses
       the kit's HB delay cells.
     - Hold classes (run 15)
   * - L24
     - The README and run 13 called release 1.0 tagged ``v1.0``, but the
       repository holds no tag.
     - minor
     - Each release is named by its commit in the release table of the run
       records, and no tag is claimed.
     - Release table (run 16)
   * - L25
     - With ``scan_en`` held at 1, the timer passes no rising clock edge
       through a clock gate, so the project's own port-group and flat
       timing leave the registers behind clock gates untimed in shift mode
       (4,001 endpoints of the slice).
     - minor
     - None in the project's own scripts. Sign-off times those registers,
       and its shift-mode results are the ones quoted.
     - Listed; not covered by an own check
   * - L26
     - Four release 1.0 figures could not all be held in one layout. The
       slice's supply drop is 0.769% against 0.731%, the top's 1.478%
       against 1.472%, the unit's earliest clock arrival at SS 287.6 ps
       against 273 ps, and the slice's placed utilization 55.3% against
       55.2%.
     - minor
     - At least three layouts were tried for each (run 15, trials 5 to 11).
       The slice's drop follows its register file clock buffer at the north
       edge, and a smaller buffer there broke the flat skew limit. The
       unit's insertion follows the slices' clock latency through the trunk.
       All stay inside their limits (1.2%, 1.8% and 600 ps), and the
       integration notes give the changes.
     - Sign-off of run 15 and flat timing (listed)
   * - L27
     - The slice's maximum memory-port input delay of 385 ps is 2 ps under
       the slowest feed-through at SS (365 ps and 21.6 ps), and flat timing
       reads those inputs up to 19 ps later than the slice's own timing.
     - minor
     - None in this release: every memory-port group keeps over 128 ps of
       setup at all three timings, and a maximum of 400 ps changed the
       netlist and moved the insertion later (run 15, trial 11).
     - ``make port-timing`` (run 15), listed
   * - L28
     - The 833 ps slice sign-off failed its sdc check in shift mode: shift
       keeps the functional budgets, and the descriptor fields' 310 ps fell
       under the catch-all entry's 350 ps.
     - minor
     - The 833 ps configuration's catch-all input budget is 310 ps, the
       least budget that shift mode keeps.
     - Sign-off of run 18 at 833 ps (passes)
   * - L29
     - With the flow at 833 ps, the slice's detailed route left three
       end-of-line violations on two nets over a register file macro after
       the router's own rounds, which stopped the stage.
     - minor
     - The route stage destroys the wires of the nets named in the
       violations and runs the router again, up to twice; one round closed
       them.
     - Route stage of run 18 (0 violations, DRC passes)
   * - L30
     - The router's coupling-aware estimate at 833 ps reads -109.7 ps setup
       and -19.9 ps hold in the slice, and -208.1 ps setup and -23.7 ps hold
       at the top, where the same estimate without coupling reads +8.1 /
       +6.0 ps and +22.4 / +9.6 ps. The worst setup at the top is the
       descriptor fields' wire to the slices, and a bounded clk to pclk
       crossing reads -173.1 ps.
     - moderate
     - None: the noise cures stay off, as the grade's plan requires, and the
       sign-off has no noise check. Listed in the README's open items with
       its paths; a chip timer with crosstalk should time these classes.
     - ``make crosstalk GRADE=833`` (run 18), listed
   * - L31
     - Two targets are met by a thin margin on the 833 ps layout: flat skew
       at SS is 99.9 ps against 100 ps (release 1.1: 91.0), and the
       slice's hold at FF is +5.8 ps against +5 ps (7.6).
     - minor
     - None in this release; both meet their targets, and the layout is
       rebuilt the same from its commit (run 19). Release 1.3 (run 44):
       flat skew 97.5 ps, slice hold +8.2 ps; its thin margin is the flat
       setup at 833 ps, +3.1 ps, and the top's hold, +6.3 ps.
     - Flat timing and sign-off of runs 18, 19 and 44, listed
   * - L32
     - The unit's hold buffers rose from 4,660 to 5,953, most in the top's
       scan inputs (76 to 1,130). Timed at FF, the top's own flop-to-flop
       shift hops carry 1,118 hold buffers against 67 on release 1.1's
       layout, and the hops from the ports and into the slices a dozen in
       both. The shift paths keep over 200 ps of setup at 833 ps, so setup
       does not limit the delay cells, and the scan reorder moved 3,243
       scan inputs against 5,168.
     - minor
     - None: the cause was not isolated, and the total is under the 6,300 of
       the target.
     - ``scripts/hold_classes.tcl`` on run 18, listed
   * - L33
     - The flat timing script read the constraints before the parasitics,
       so its port paths counted from a mean clock arrival taken before
       extraction: +12.1 ps on the row-pointer valid where the class and
       port-group scripts read +29.0 ps.
     - minor
     - The script reads the parasitics first, as the others do.
     - ``make flat-timing`` of run 18 at both grades
   * - L34
     - The path classes take the first matching rule, so the slice's reset
       paths into run merge count as run merge, and flat paths from the
       top's reset synchronizer into a slice are named by their modules.
     - minor
     - None: every endpoint is counted once, and the run records name those
       classes.
     - Listed; not covered by an own check
   * - L35
     - The scan reorder walked each chain through buffers alone. At 833 ps
       the setup repair before the tree split 11 top and some slice scan
       hops with a pair of inverters, so the walk stopped there and 2,312
       of the top's flops kept their stitch order, where neighbours
       alternate between clock leaves. Those hops carried 1,088 of the
       1,118 hop hold cells of review L32; the length check compared two
       walks cut at the same flop and passed.
     - serious
     - The walk follows scan inputs through inverters, stops the stage on
       one behind an odd number of them, and stops the stage when a walk
       ends short of its chain's scan output. Top hold cells 2,085 to
       1,398, slice 967 to 749, unit 5,953 to 4,394 (run 29).
     - Runs 24 and 29; ``make hold-budget``
   * - L36
     - The tree builder keeps 50 ps of the top's skew limit (35 ps of the
       slice's) back for legalizing and routing, so the limits of 40 and
       30 ps bounded nothing, and the strip's tree had 92 ps of skew on
       purpose.
     - moderate
     - Limits of 60 ps at the top and 45 ps in the slice, which leave each
       tree 10 ps of its own: no skew on purpose is spent, and flat skew
       at SS fell from 99.9 to 80.7 ps.
     - Runs 22 and 29, flat timing
   * - L37
     - The bounded clk/pclk crossing from ``u_apb_regs`` to
       ``u_core_regs.error_q`` passed a gate at the middle of the die that
       also gathers the four slices' status, so the bounded wire ran there
       and back.
     - moderate
     - The registers of both ends of every crossing and the logic between
       them are placed in a region by the APB pins
       (``flow/crossing_region.tcl``).
     - Class ``apb_crossing`` (run 29)
   * - L38
     - A spacing rule on every slice net over 30 um made the slice's coupled
       setup 33 ps worse and its plain setup at 833 ps 8 ps worse.
     - minor
     - Not kept: the rules stay on the nets of near-critical paths.
     - Run 23
   * - L39
     - A small driver on a long unbuffered net loses 100 to 290 ps to
       coupling in the router's estimate (an INVx1 chain on the dealer's
       outputs, a flop driving 67 um to an index-port buffer).
     - moderate
     - A repeater on every slice wire over 40 um. At the top a 60 um limit
       made the estimate worse and is not used; the top's worst coupled
       paths stay open (README).
     - Runs 24 and 29
   * - L40
     - In the flat design the port budgets count from a mean clock arrival
       that takes in the slices, so the top's row-pointer valid read
       -2.2 ps at 833 ps once the tree spent no skew on purpose.
     - minor
     - The top repairs setup 15 ps past zero.
     - Flat reading of run 25
   * - L41
     - The top's coupled hold victims lay on paths with up to 45 ps of plain
       hold, beyond the rules' 20 ps limit: ``lane_ready`` into the
       transfer counts, whose crossing region puts them 40 to 114 um from
       the lanes (not detours, as first read), and the row-pointer RAMs'
       address bits, which run side by side on M5.
     - moderate
     - The ECO names the two classes: nets over 10 um of their paths within
       50 ps get the spacing rule (50 nets), and the classes alone are then
       padded to 50 ps of plain hold (298 delay cells). Coupled hold at the
       top -29.3 to -9.8 ps, flat -23.6 to -14.2 ps (run 32). Wider general
       limits broke the route (run 30) or setup (run 31).
     - Runs 27 to 33, ``make crosstalk``
   * - L42
     - The spacing rules alone lowered the victims' coupled share (60% to
       21%, 49% to 23%) but left the classes' worst coupled hold where it
       was; the padding that cured it slows the row-pointer RAMs' address
       paths, which now fail with coupling at SS (-70.6 ps at 909 ps).
     - minor
     - None: the top's coupled setup stays 50.9 ps better than release
       1.2's, and its plain setup is positive. Listed in the README with the
       coupled bars.
     - Runs 32 and 33
   * - L43
     - The slice's core was sized from the netlist, so the 138 cells that
       the descriptor multicycle path took out made the slice a track
       narrower (73.872 um) and the top 1.728 um narrower. The pin check
       compares pins only, and no pin stands on an east edge, so it passed.
     - serious
     - The slice's core is held at release 1.0's 72.144 x 108.0 um and the
       floorplan stage stops if the derived core does not fit. The pin
       check now compares each abstract's outline with release 1.0's too,
       and was seen to fail on run 34's abstracts.
     - Run 34 (found), run 35, ``make pin-check``
   * - L44
     - With the outline held, the slice's coupled hold fell to -24.9 ps
       (release 1.2: -19.9 ps), on the value buffer's register-file inputs:
       return data, read and write enables 35 to 45 ps short of their plain
       hold with coupling.
     - moderate
     - The slice names the class as the top does: rule on nets over 10 um
       of its paths within 40 ps (176 nets), padding to 40 ps of plain hold
       (143 hold buffers in run 38). Slice coupled hold -13.6 ps, within
       1,000 hold cells (962).
     - Runs 35, 37 and 38, ``make crosstalk``, ``make hold-budget``
   * - L45
     - The route stage chooses its ruled nets on the global routes; the
       nets that later repairs add or draw long are never measured, and
       several of the slice's worst setup victims at 833 ps were such nets
       (``net5343``, 60.9 um, 52% coupled).
     - moderate
     - The ECO measures the slice's setup paths again on the drawn wires
       and rules what it finds (27 nets). Slice coupled setup at 833 ps
       -121.1 to -111.0 ps, top -196.1 to -139.7 ps (run 38).
     - Runs 37 and 38
   * - L46
     - The slice's coupled setup is held by four classes within 6 ps of
       each other at 833 ps, and each routing change moves one of them by
       10 to 30 ps. Its worst path (slot pointer into the drain) has no
       single victim but weak stages on loaded nets.
     - serious
     - Run 38 missed release 1.2's slice reading by 1.2 ps at 909 ps and
       1.3 ps at 833 ps. Sizing the classes' paths in the ECO under a pin
       uncertainty stalled on a held output port that the class registers
       launch, and moved the top's reading by up to 89 ps (run 39, not
       kept). Two of the four classes lay beyond the rule's limit (L47);
       with them named and the slice's setup margin at 40 ps, run 44 reads
       -19.2 / -100.7 ps in the slice, better than release 1.2's at both
       grades. The slice's classes still lie 80 to 100 ps under zero at
       833 ps, and the coupled bar of 0 is not met.
     - Runs 35 to 39, runs 40 to 44; bar of 0 not met
   * - L47
     - The general rule reaches only paths within 100 ps of plain setup.
       The slice's request address outputs (+70.3 ps at the first coupling
       factor, -109.7 ps at the second) and its two flags that gather the
       units' state (the idle and ready flags, -60 to -155 ps from build to
       build) failed with coupling on long repeater nets that no rule
       reached, and a flag's victims lay on branches other than its worst
       plain path.
     - moderate
     - The slice names the three as setup classes: every net over 20 um on
       up to 200 paths into each end gets the rule, on the global routes
       and on the drawn wires (124 nets in run 44). The request address
       class went from -109.7 ps to -5.3 to -41.8 ps (runs 40 to 42); with
       one path an end the flags' victims stayed unruled (runs 40, 41 and
       43), with 200 they were found (run 44).
     - Runs 40 to 44, ``make crosstalk``
   * - L48
     - The top's coupled reading moves by up to 90 ps with every change of
       the slice, since the slice views change and the top's placement
       starts again from them. Of runs 40 to 46, one (run 44) kept the top
       better than release 1.2's.
     - moderate
     - None in the flow: the top is read again after every slice change,
       and a slice cure is kept only with the top's reading. The top's
       worst classes in run 44 (the lane 7 valid flag into its port and
       into the descriptor intake, -149.4 ps at 833 ps) have no cure yet.
       Listed in the README.
     - Runs 39 to 46, not cured
   * - L49
     - The own check ``eco-clean`` asks that the ECO stage leave a clean
       slice's routed DEF unchanged. Since run 37 the ECO rules and pads
       the slice's named classes on every build by design, so the check
       fails: in run 44 the ECO added 136 hold buffers, resized or moved
       24 cells and ruled 160 nets, and removed none. The check was not run
       from run 37 to run 46, since CI does not hold it; the release run
       47 found it.
     - moderate
     - Release 1.3 left the check failing, and its ``make signoff`` ended
       with exit status 2 on it alone. Release 1.4 moves every planned
       class step into a class stage between routing and the ECO, so the
       ECO repairs only what the extracted timing finds failing. The check
       compares the class stage's DEF with the ECO's, unchanged in its
       strictness, and every own check that reads a routed layout runs in
       each layout build (``make layout``).
     - Run 47, failing; runs 49 and 51, passing (the slice's ECO reports
       nothing to repair)
   * - L50
     - A spare group sited inside the crossing region was pushed 6.5 um
       out of it by the legalizer, which keeps every cell that is not a
       member out of a region, and 4 of the 76 APB registers were left
       25.6 um from the nearest group, over the 25 um reach.
     - moderate
     - A group sited inside a placement region joins that region's group
       (the crossing region and the lanes' regions).
     - Run 49, failing; run 51, ``make spare-reach`` passes (worst APB
       register at 16.2 um)
   * - L51
     - The first ``spare-reach-fault`` removed the slice group nearest the
       tracker's centroid. The slice's groups overlap, so every register
       stayed in reach and the check could not fail on that copy.
     - moderate
     - The fault removes the group that alone covers the most registers of
       the slice's units (234 registers in run 51), and the check must fail
       on the copy.
     - Runs 49 and 51, ``make spare-reach-fault``
   * - L52
     - The placer leaves an open tie cell of the metal revision wherever
       its empty net takes it (up to 160 um from its pair), and
       legalizing then parted bit 5's ties by a row and 1.0 um. A first
       fix put two fixed ties on one site.
     - moderate
     - After global placement the open tie is moved beside its connected
       one. After legalizing, every connected tie is fixed, the open one
       takes the nearest free site beside it in the same row and is
       fixed, and the neighbours are legalized round them.
     - Run 51, ``make revision-pairs`` (all 8 bits abut) and its fault
   * - L53
     - The top netlist holds the metal revision's tie cells, but no
       four-state run read it, because the testbench read four of the
       top's internal buses that the netlist does not keep.
     - moderate
     - The testbench reads those buses at the slice ports, and
       ``four-state-top-netlist`` runs both synthesized netlists. Its
       fault removes the tie of revision bit 0 and must read ``ID`` as
       5347010X.
     - Run 51, passing, and its fault failing as required
   * - L54
     - The top's Liberty view reads the hold of ``rowptr_valid`` at SS
       12.6 ps more pessimistic than flat timing, over the 6.5 ps limit of
       the view accuracy check (run 49: 8.2 ps, and ``desc`` at FF 4.8 ps
       over 2.8 ps). Every other row is within 0.3 ps.
     - moderate
     - The router times inputs of one gate that carry one signal as
       switching together, which hastened the row-pointer buffer's AO33
       muxes (a select and its complement) by about 8 ps each on early
       edges, and made another endpoint the worst in the view writer. Flat
       timing and the sign-off take each input alone. The view sessions
       now turn that off; the layout stages keep it, which only makes their
       hold repair pessimistic.
     - Run 51: ``make model-accuracy`` passes, the row within 0.2 ps
   * - L55
     - The metal trial is held to its four checks alone. Its patch's worst
       endpoints read +21.4 and +27.0 ps in the trial's own timing at
       833 ps, with margins set on one layout; the fast libraries that the
       trial's own timing reads lack the XOR2x1 A to Y arc (2 XOR2 in the
       patch); the router reported a loop that it does not count
       (DRT-9951).
     - moderate
     - None in this release, which does not change function. The next
       release's change signs off in full on its own layout; flat timing
       reads libraries that have the arc.
     - Run 52; open
   * - L56
     - The top's constraints refer its core port delays to the register
       nearest the mean clock arrival, which the top alone takes over its
       own registers and the flat timing over the unit's, most of them in
       the slices and later (338.8 against 348.0 ps at SS). The ECO, judged
       on the top alone, left two input paths that the flat timing failed
       (row-pointer valid into the buffer occupancy at -2.7 ps, lane ready
       into the transfer count at -1.4 ps, 833 ps).
     - moderate
     - The top's ECO reads the constraints again with the core ports
       referred to the unit's mean arrival, which it computes from its own
       registers and, for each slice, the arrival at its clock pin plus the
       slice's register count and mean arrival from its clock view.
     - Run 54: flat timing passes at both grades
   * - L57
     - The metal trial's patch, made again on the layout of run 54 with the
       changed RTL copies carrying the APB side's mending, takes 54 spare
       cells (17 NOR2) and finds no free NOR2 in reach of
       ``u_core_regs.error_row_q``, so it does not fit.
     - moderate
     - None in this release. The trial runs at commit ``bcce864`` on
       release 1.4's layout (run 52). Which part of the growth comes from
       the new netlist and which from the snapshot's new load enable was not
       looked into.
     - Run 55; open

3. Review of the 1.2 GHz grade plan
===================================

The plan for the 1.2 GHz grade (architecture, section 10) was reviewed by
reading, against the budgets, before it was issued, and the plan was changed
(findings S1 to S6 of that review). The last column names the run that
covers each finding and its result.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The grade's period was set in the constraints only, so the bench,
       the power workload and the target check would run at 909 ps.
     - serious
     - The core period is one parameter of the constraints (CORE_PERIOD),
       the flow (FLOW_PERIOD), the design files (``designs/*_833.json``,
       generated by ``scripts/grade_designs.py``) and the sign-off
       configuration (``grade``).
     - The 833 ps sign-off of both levels reports ``period_ns`` 0.833 with
       its target met; power and IR at 833 ps: slice 52.53 mW, 0.78%, top
       236.90 mW, 1.58% (runs 18, 19)
   * - S2
     - The fallback released at the shortest period that signs off, which
       lowers the grade's target.
     - serious
     - One layout signed off at 909 ps and at 833 ps; a miss of the grade
       would stand as the variant's pending row. None was needed: both
       grades pass.
     - Sign-off at 909 ps of the landed layout, both levels PASS (runs 18,
       19)
   * - S3
     - A stage at the value read and another at the crossbar would give 7
       cycles at the ports against 6.
     - serious
     - No stage was added. The value read has no endpoint within 150 ps at
       833 ps, and the crossbar from the ``head_`` pins to the lanes reads
       +58.1 ps on release 1.1's layout and +130.2 ps on the new one.
     - Bench workload ``slot_read_cycles`` 5 at 833 ps; ``make path-classes``
       (runs 17, 18)
   * - S4
     - The tracker's free-tag search was missing from the plan's classes,
       and its cheap fixes break cycle budgets.
     - moderate
     - TRACKER_ENTRIES stays 48 and the tag loop keeps its cycle: the class
       went from -22.5 ps on release 1.1's layout to +30.6 ps with the flow
       at 833 ps.
     - Bench runs at 833 ps, offset run included; class
       ``tracker_free_tag`` (runs 17, 18)
   * - S5
     - A multicycle path on the descriptor fields needs an assertion that
       the locked bench cannot take.
     - moderate
     - No multicycle path: the class read -43.5 ps against the 909 ps
       budget of 350 ps but -2.3 ps flat, so the budget was derived again
       (310 ps), and the class reads +16.5 ps in the slice and +77.6 ps
       flat at 833 ps.
     - Class ``cfg_address_sums`` (runs 17, 18); no exception added
   * - S6
     - The sign-off's port-register bar shrinks to 41.7 ps at 833 ps.
     - minor
     - The bar is named beside insertion and skew; the tree was not
       changed.
     - Clocks check of the 833 ps sign-off: 13.1 ps slice, 12.4 ps top
       (runs 18, 19)

4. Mutant survivors
===================

The mutant checks of both levels pass their bars (top 28 of 30 and 17 of 20
in control logic, slice 28 of 30 and 18 of 20, run 54). The top's draw
changed with the APB side's RTL in run 54, and the slice's RTL and draw did
not. The survivors that no test at the ports can expose within the
specification are listed below with the reason, together with slice mutant
29, which the held-return cases of bench run memory catch. The table gives
them by level and number of the sign-off draw.

=====  ======  ===========================================  =====================================================
Level  Number  Place                                        Reason
=====  ======  ===========================================  =====================================================
top    21      first stage of the APB reset synchronizer    the APB side leaves an APB reset one ``pclk`` edge
                                                            sooner, and the specification leaves the wait states
                                                            of an access at the release free
top    25      value buffer, masked low half at position 0  only a descriptor's first group has one, and the
                                                            drain already holds that slot as its head
top    91      APB state, core reset seen in wait-release   the state is never entered at either grade: the
                                                            acknowledge falls three ``clk`` edges after the
                                                            request does, before the next access phase can
                                                            start. It keeps the handshake correct for a core
                                                            clock slower than about 3.4 ns
top    96      clock-gate reset of a drain record           the record has no reset and is always rewritten at
                                                            least three cycles before it is read
top    104     drain read enable of an empty slot           an extra register-file read whose data is unused
slice  7       clock of a drain record gate                 as top 96
slice  21      release of slot 82 as the head leaves 80     the drain takes slot 82's state into its own
                                                            register in the same cycle
slice  29      value buffer set logic of the group write    caught by bench run memory. The mutant marks slot
                                                            211's low half as arrived while the slice waits at
                                                            ring group 52 and its index buffer still holds a
                                                            mask without element 6. The next group there reads
                                                            the slot early if element 6 returns after element
                                                            7, so no full ring turn is needed. The run's far
                                                            end withholds one value request a case and covers
                                                            every ring position and slot half.
slice  91      index buffer fetch load                      an extra fetch whose data is unused
slice  99      clock-gate reset of an index record          as top 96
=====  ======  ===========================================  =====================================================

5. Review of the crosstalk closure plan
=======================================

The plan for the crosstalk closure (architecture, section 11) was reviewed
before the work began, and the plan was changed (findings X1 to X5). The
last column names the run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - X1
     - The router's noise cures and a repair under the coupling aim act on
       the whole design: release 1.0's top took 4,863 buffers with the
       cures on, over the 25,000 cell bar.
     - serious
     - The cures stay off and the aim is set only in
       ``tools/crosstalk.tcl``, to read. Each cure is a scripted edit: the
       multicycle path, the crossing region, spacing rules on nets chosen
       by plain timing, slice repeaters by length, the clock trunk rule.
     - Runs 20 to 38. Added cells by cure in run 32: slice repeaters by
       length 689 a slice, the top's class padding 298; the multicycle
       path, the region and the rules add none (rules on 152 slice nets
       and 293 top nets). In run 38: class padding 143 a slice and 339 at
       the top; rules on 370 slice nets and 258 top nets. The repeaters of
       run 38 were not counted. In run 44: class padding 136 a slice and
       296 at the top; rules on 409 slice nets (124 of them on the setup
       classes) and 330 top nets; its repeaters were not counted either.
   * - X2
     - The hold cures did not fit the hold-cell bar: 5,953 of 6,300 used.
     - serious
     - The scan reorder fault (L35) was mended first, which freed about
       1,560 cells, and each level has a budget (slice 1,000 counted four
       times, top 2,300). Spacing came before delay cells.
     - ``make hold-budget`` (runs 29 and 32: slice 749, top 1,696, unit
       4,692; run 38: slice 962, top 1,778, unit 5,626; run 44: slice
       936, top 1,286, unit 5,030)
   * - X3
     - Each level's reading could pass while the whole path fails.
     - moderate
     - The flat reading times the four routed slices with both levels'
       couplings, and reports the top's time at every slice pin group
       against the grade's budget. It leaves out coupling between the
       levels, and no top wire runs on M7 over a slice.
     - ``make crosstalk`` flat readings (runs 20, 29)
   * - X4
     - The shift reading could not fail for registers behind clock gates.
     - moderate
     - The router carries the clock through gates held open by
       ``scan_en``, and every register clock pin without an arrival is
       counted; any makes the reading fail. The count is 0 at every level,
       and 3,687 with every gate stopped (``make crosstalk-fault``).
     - Runs 20 and 29
   * - X5
     - The skew bar had no cure that acts on it.
     - moderate
     - The skew limits are set above the tree builder's reserve (L36), and
       skew and insertion are read with coupling too. Coupling moves no
       clock arrival in the estimate. In release 1.3 (run 44) flat skew at
       SS is 97.5 ps plain and coupled: within the requirements' 100 ps and
       the work's coupled 100 ps, but over its plain aim of 95 ps, which
       stays unmet (README).
     - Flat skew of runs 22 to 29 and 44; 95 ps aim not met


6. Review of the spare-cell plan
================================

The plan for spare cells, the metal revision and the repair-only ECO
(architecture, section 12) was reviewed before the work began, and the plan
was changed (findings Y1 to Y5). The last column names the run that covers
each finding and its result.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Y1
     - A spare flop with its clock pin tied low is an unclocked register,
       which the flow's constraint check and the sign-off's
       ``constrained`` check reject, and joining a tied clock pin to a
       routed leaf later adds load with little skew left under 100 ps.
     - serious
     - Spare flops are created on the clock net of their nearest register,
       so the tree builder hangs them on a leaf beside their group. No clock
       pin is tied. The gates' constant outputs needed no structure entry.
     - Run 48 (one group in release 1.3's slice: ``structure``, ``equiv``,
       ``rtl``, ``constrained`` and ``clocks`` pass with no entry); run 51,
       sign-off of both levels; flat skew at SS 91.6 ps
   * - Y2
     - Spare flops outside the scan chains fail the project's scan check
       and the stitch, and a reset flop would break full scan.
     - serious
     - Spare flops are the design's SDFH scan flops, created after global
       placement and before the stitch, stitched by location, with data
       inputs tied low. Resets of a change are made in spare gates.
     - Run 51: every flop with a scan twin is on a chain; slice chains of
       1,189 flops (11 spares each) and top chains of 2,193, 2,192, 2,192
       and 82 shift in ``make scan-shift``
   * - Y3
     - Moving the named hold padding ahead of the ECO lets the top's ECO
       remove it, since the hold rebuild there removes every hold cell
       that is not kept, and the routed clock balance moves the branches
       after the padding was sized.
     - serious
     - At the top the class stage runs the routed clock balance and the
       hold rebuild first, then the rules and the padding. The ECO opens
       the class checkpoint and only repairs.
     - Run 51: the top's class stage ran the routed clock balance first
       (both branches within their centre, no buffer added), rebuilt the
       hold cells (1,268 for 1,032), then ruled 52 nets and padded its
       hold classes with 296 cells; the ECO found nothing to repair at
       either level
   * - Y4
     - ``eco-clean`` still fails if only the named class steps move, since
       the ECO also rules the general victims on the drawn wires.
     - moderate
     - The drawn-wire general rule moves into the class stage too.
       ``eco-fault`` damages the class checkpoint and ``eco-clean``
       compares the class stage's DEF with the ECO's.
     - Runs 49 and 51: ``eco-clean`` passes, ``eco-fault`` finds and
       repairs the planted hold violation
   * - Y5
     - The spare mix and placement may not hold the 16-bit ``ERROR_ROW``
       change, and the frozen check is untried.
     - serious
     - Groups hold 4 XOR2 and 2 hold-delay cells, and the change is tried
       on a copy of the final layout before release (runs 50 and 52).
       The first trial found the groups spread over the units one cell
       short of the patch, with 25 um between them, so three groups are
       sited on each register set of the change (L50 to L52 cover the
       placement). The patch flow rebuilds late single-product nets and
       chooses taps and spares by slack. On run 51's layout the patch takes
       46 spare cells in reach, and the frozen check, the equivalence proof,
       hold (+7.5 ps) and skew (93.0 ps) pass, with flat setup unchanged
       (+17.3 / +93.3 ps at 833 / 909 ps). An ``except = ["spare*"]`` in
       the frozen check fails it when no spare moves, so none is listed.
     - Run 50, failing on the spares' reach; run 52, passing (``make
       metal-trial``)
