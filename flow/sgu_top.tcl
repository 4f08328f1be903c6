# ==============================================================================
# sgu_top.tcl
# Layout settings of the top with four slices
# ==============================================================================

set macro_masters {fakeram_256x64}
set block_masters {sgu_slice}

# ---- Floorplan ---------------------------------------------------------------

# The slices sit in a row along the south edge, slice 0 westmost, with plain
# channels between them; the top logic fills a strip across the north. A
# few rows under the slices take the buffers of the memory port pins, which
# would otherwise be placed in the north strip and routed back down through
# the channels.
# The channels keep their short rows, tapped at both ends, because the
# placement check of the open tools stops on a core that has no row at some
# heights (rows only in the strip and under the slices).
set core_margin    2.16
set track_grid     {0.432 2.16}
set slice_channel  10.8
set strip_height   55.0
set buffer_rows    4.32
set macro_halo     {2.16 1.08}
set row_min_width  6.0
set tap_distance   25.0

# The row-pointer banks stand against the north edge in the west quarter,
# pins east towards the walker, with a channel of rows between them. The
# strip west of them is left to the APB block.
set ram_west     21.6
set ram_channel  16.2
set ram_orient   MY

# Each lane's crossbar and output register keep in a band under that lane's
# pins. Cells outside a guide are kept out of it, so the band is narrow.
set lane_prefix  {g_lane[%d].}
set lane_band    15.0

# ---- Layers ------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set supply_pin_layers  {M9}

# ---- Pins --------------------------------------------------------------------

# The pins are placed from the table of release 1.0 (pins/sgu_top.tcl). These
# groups say where they stand, for the floorplan check and the lane guides:
# the lanes share the middle half of the north edge in eight, lane 0 west.
set clock_pin      clk
set corner_pins    {rst_n}
set input_pins     {desc_* rowptr_*}
set lane_pins      {lane_valid lane_ready lane_last lane_data}
set lane_share     {0.25 0.75}
set west_pins      {pclk presetn apb_* scan_*}
set slice_pins     {idx_* val_*}

# ---- Power grid --------------------------------------------------------------

# The strip's cells take the slices' own strap pattern on M5 and M6. The top
# mesh runs on M8 and M9, and M9 drops onto the M6 straps of the strip and
# onto the slices' M6 pins. Via cuts get a wider pitch than the default,
# which breaks the V6 and V8 spacing rules. The stacks from M6 to M9 keep two
# columns of cuts, because a stack as wide as the M9 strap leaves an M7 pad
# over the 0.64 um that M7 may be wide. The V6 bar cuts (0.288 um) then need
# the 0.34 um pitch for their 45 nm spacing. With so few cuts in a stack,
# M9 takes the pitch of the M6 straps, so that every M6 strap meets an M9
# strap of its net every 5.4 um.
# layer  width  spacing  pitch  offset
set grid_straps {
  M5     0.120  0.072    5.4    0.300
  M6     0.288  0.096    5.4    0.513
  M8     1.600  1.600    21.6   2.0
  M9     1.600  1.100    5.4    2.0
}
set grid_connects {
  {M1 M2} {M2 M5} {M5 M6}
  {M6 M9 -cut_pitch {0.34 0.114} -max_columns 2}
  {M8 M9 -cut_pitch 0.114}
}
set macro_grids {
  fakeram_256x64 {{M4 M5}}
  sgu_slice      {{M6 M9 -cut_pitch {0.34 0.114} -max_columns 2}}
}

# ---- Placement and scan ------------------------------------------------------

set place_density 0.55

# The placer buffers nothing. Its buffers stood on the long nets to the
# slices and lanes and mostly stayed to the end, where repair after
# placement needs few.
set place_keep_resize 0
set scan_chains {
  clk  {16 17 18}
  pclk {19}
}
set scan_edge west

# The registers of both ends of the clk/pclk crossings, and the logic
# between them, keep in a region by the APB pins (crossing_region.tcl).
set crossing_apb_cells     {u_apb_regs.*}
set crossing_core_cells    {u_core_regs.*}
set crossing_ports         {apb_*}
set crossing_region_width  25.0
set crossing_region_margin 2.0

# ---- Spare cells -------------------------------------------------------------

# One group holds what a register bit's change takes: 4 scan flops, 4 NAND2,
# 4 NOR2, 2 AOI22, 2 OAI22, 4 XOR2, 4 inverters, 2 buffers and 2 hold-delay
# cells, with a tie-high and a tie-low cell for its tied inputs.
set spare_mix {
  flop  4  nand2 4  nor2 4  aoi22 2  oai22 2  xor2 4  inv 4  buf 2  delay 2
}
set spare_masters {
  flop  SDFHx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  delay {HB1xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
}
set spare_units   {u_core_regs. u_apb_regs. u_row_walker. u_desc_intake. u_dealer. g_lane g_head}
set spare_reach   25.0

# The planned 16-bit ERROR_ROW change adds 4 flops beside the row number and
# 4 beside the core registers' copy, and 45 spare cells in all. Three groups
# are sited on each set of registers, since groups spread over the whole
# unit left the patch one cell short and 25 um of wire apart (run 50).
set spare_anchors {u_row_walker.row_number_q 3 u_core_regs.error_row_q 3}
set revision_cells {u_apb_regs.u_metal_rev.*}

# ---- Clock tree --------------------------------------------------------------

# The core clock enters at the north-west corner. A trunk takes it to a
# point above the middle of the slice row, from which an H reaches the four
# slice clock pins and another the taps of the north strip's columns (see
# clock_trunk.tcl). The tree builder builds the leaves under the taps, and
# the row-pointer RAM clock pins hang on those leaves. The tree builder
# keeps 50 ps of its skew limit back for legalizing and routing, and a
# limit under that bounds nothing (CTS-0911: 40 ps left the strip's tree at
# 92 ps), so the limit is 60 ps, which leaves it 10 ps of its own.
set trunk_cell        BUFx12f_ASAP7_75t_L
set trunk_step        75.0
set trunk_port_gap    3.0
set trunk_row_gap     3.0
set balance_cell      BUFx4_ASAP7_75t_L
set balance_step      26.0
set balance_rounds    12
set clock_wire_layer  M5
set clock_root_cell   BUFx12f_ASAP7_75t_L
set clock_cells       {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_macro_cell  BUFx12f_ASAP7_75t_L
set clock_max_skew    60
set hung_clock_pins   {fakeram_256x64 {clk}}
set macro_clock_lift  0

# Sign-off's own extraction reads hold up to 3 ps below the router's, and
# each level must keep 5 ps, so hold is repaired to 7 ps.
set hold_margin       7

# Wire length is left to timing here. A limit of 60 um put weak length
# buffers on the dealer's long outputs, whose coupled estimate then read
# -290 ps (run 24).
set max_wire_length   0

# Repair keeps 10% under the libraries' slew and capacitance limits, because
# the slice views' input tables end at 311 ps and a slower edge at a slice
# pin would be timed by extrapolation.
set slew_margin       10

# Setup is repaired 15 ps past zero, because the flat design counts the port
# budgets from a mean clock arrival that takes in the slices, which left the
# row-pointer valid at -2.2 ps at 833 ps (run 25).
set setup_margin      15
set clock_tree_hold   1

# ---- ECO -----------------------------------------------------------------------

set hold_rebuild      1

# The ECO times the core ports against the unit's mean clock arrival, as the
# flat timing does (unit_reference.tcl), because the setup margin before
# routing left the row-pointer valid at -2.7 ps flat at 833 ps (run 54).
set unit_port_reference 1

# ---- Routing -----------------------------------------------------------------

# Long nets on paths near their bound get twice the least spacing
# (coupling_rules.tcl), setup judged on the global routes at SS and hold at
# FF. The ECO rules the hold nets again on their drawn wires, since
# detours make nets with a short span long.
set victim_layers      M2:M7
set victim_setup_slack 100
set victim_hold_slack  20
set victim_span        20.0

# Hold classes that the coupled reading of run 29 names (coupling_rules.tcl):
# lane_ready into the transfer counts, and the row-pointer buffer's macro
# inputs, whose coupled hold fell 45 to 70 ps short of their plain hold.
# Their paths within 50 ps of plain hold get the rule on nets over 10 um.
# The rules alone left the classes' worst coupled hold where it was (run
# 33), so the ECO then pads them to a plain hold of 50 ps: the clock's 8 ps
# of hold uncertainty and 43 ps on their clock pins, and the repair's 7 ps.
set victim_hold_classes {u_core_regs.transfer_q*/D u_rowptr_buffer.u_*_bank.u_macro/*}
set victim_class_hold_slack 50
set victim_class_span       10.0
set class_hold_uncertainty  51

set fill_cells        {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# ---- Level procedures --------------------------------------------------------

proc slice_instances {} {
  set slices {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq "sgu_slice"} {
      regexp {(\d+)\D*$} [$inst getName] -> number
      lappend slices [list $number $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
}

proc slice_pitch {} {
  global slice_channel track_grid
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[[ord::get_db] findMaster sgu_slice] getWidth] / double($units)}]
  set grid  [lindex $track_grid 0]
  return [expr {ceil(($width + $slice_channel) / $grid - 1e-6) * $grid}]
}

proc core_size {} {
  global strip_height buffer_rows
  set units  [[ord::get_db_block] getDbUnitsPerMicron]
  set slice  [[ord::get_db] findMaster sgu_slice]
  set count  [llength [slice_instances]]
  set width  [expr {($count - 1) * [slice_pitch] + [$slice getWidth] / double($units)}]
  set height [expr {$buffer_rows + [$slice getHeight] / double($units) + $strip_height}]
  puts [format "core sizing: %d slices at a pitch of %.3f um" $count [slice_pitch]]
  return [list $width $height]
}

proc place_macros {} {
  global ram_west ram_channel ram_orient macro_masters buffer_rows
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set left  [expr {[$core xMin] / double($units)}]
  set top   [expr {[$core yMax] / double($units)}]
  set x     [expr {$left}]
  set y     [expr {[$core yMin] / double($units) + $buffer_rows}]
  foreach inst [slice_instances] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "slice %-24s R0 at %.3f %.3f" [$inst getName] $x $y]
    set x [expr {$x + [slice_pitch]}]
  }

  set rams {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      lappend rams [list [$inst getName] $inst]
    }
  }
  set x [expr {$left + $ram_west}]
  foreach entry [lsort -index 0 $rams] {
    set inst   [lindex $entry 1]
    set width  [expr {[[$inst getMaster] getWidth] / double($units)}]
    set height [expr {[[$inst getMaster] getHeight] / double($units)}]
    set y [expr {floor(($top - $height) / 0.048) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $ram_orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-24s %s at %.3f %.3f" [$inst getName] $ram_orient $x $y]
    set x [expr {ceil(($x + $width + $ram_channel) / 0.054) * 0.054}]
  }
}

proc guide_regions {} {
  global lane_prefix lane_band lane_share
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] xMax] / double($units)}]
  set top   [expr {[[$block getCoreArea] yMax] / double($units)}]
  lassign $lane_share from to
  set step [expr {($to - $from) * $width / 8}]
  for {set lane 0} {$lane < 8} {incr lane} {
    set start [expr {$from * $width + $lane * $step}]
    guide lane$lane [format $lane_prefix $lane] \
      [list $start [expr {$top - $lane_band}] [expr {$start + $step}] $top]
  }
}
