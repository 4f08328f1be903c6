# ==============================================================================
# sgu_slice.tcl
# Layout settings of the gather slice
# ==============================================================================

set macro_masters {fakeregfile_128x64}
set block_masters {}

# ---- Floorplan ---------------------------------------------------------------

set utilization    0.54
set aspect_ratio   1.5
set core_margin    1.08
# Core of release 1.0's outline of 74.304 x 110.16 um (core_size below)
set core_fixed     {72.144 108.0}
set track_grid     {0.432 2.16}
set macro_halo     {2.16 1.08}
set row_min_width  14.0
set tap_distance   25.0

# Three macro slots share the column height, south to north. The west column
# is mirrored so that every macro has its pins towards the middle.
set macro_columns {
  *index*        west 0
  *low*bank0*    west 1
  *low*bank1*    west 2
  *high*bank0*   east 1
  *high*bank1*   east 2
}
set column_orient {west MY east R0}
set column_slots  3

# The east column's pins face west on its edge. That edge stands 6 nm east
# of an M5 track (offset 12 nm), so that every pin is entered by a via just
# outside the macro. A track across the pins drew vias whose M4 landing broke
# the spacing to the macro's own M4 supply rails, 0.024 um inside the pins.
set east_edge_grid {0.048 0.018}

# ---- Layers ------------------------------------------------------------------

set signal_layers      M2-M6
set clock_layers       M4-M6
set supply_pin_layers  {M6}

# ---- Pins --------------------------------------------------------------------

# rst_n and the scan ports come from the top's north strip, where the reset
# synchronizer, the scan ports and the scan_en buffer tree sit, so they share
# the north edge with the dealer and head ports.
set pin_sides {
  bottom {idx_* val_*}
  top    {head_* work_* cfg_* stat_* rst_n scan_*}
}
set clock_pin clk

# ---- Power grid --------------------------------------------------------------

# layer  width  spacing  pitch  offset
set grid_straps {
  M5     0.120  0.072    5.4    0.300
  M6     0.288  0.096    5.4    0.513
}
set grid_connects {
  {M1 M2} {M2 M5} {M5 M6}
}
set macro_grids {
  fakeregfile_128x64 {{M4 M5}}
}

# ---- Placement and scan ------------------------------------------------------

set place_density 0.62

# The placer buffers nothing, as at the top, and repair after placement
# buffers what fails.
set place_keep_resize 0
set scan_chains {
  clk {0 1 2 3}
}
set scan_edge north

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
set spare_units   {u_tracker. u_expansion. u_run_merge. u_value_return. u_drain. u_status. u_work_queue.}
set spare_reach   20.0
set spare_anchors {}

# ---- Clock tree --------------------------------------------------------------

# The slice keeps 250 ps of insertion at the slow corner and a share of the
# 100 ps skew that both levels have together. The tree builder keeps 35 ps
# of its skew limit back for legalizing and routing, so a limit of 45 ps
# leaves it 10 ps of its own. The register file clock pins hang on the
# register tree.
set clock_wire_layer  M5
set clock_root_cell   BUFx12f_ASAP7_75t_L
set clock_cells       {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_macro_cell  BUFx12f_ASAP7_75t_L
set clock_max_skew    45
set hung_clock_pins   {fakeregfile_128x64 {wclk rclk}}

# The register file clock pins hang one level above the nearest leaf. At the
# leaf they came 22 ps after the slice's latest register, and they were the
# latest pins of the unit.
set macro_clock_lift  1

# Flat timing across the levels reads hold inside the slice a few ps worse
# than the slice alone, so hold is repaired to a margin.
set hold_margin       5

# The slice's own nets end at cells whose tables reach the slew limit, so
# repair takes it as it is. Setup was repaired 20 ps past zero, because the
# worst paths (the address sums from cfg_ into the work queue) came out 17
# to 29 ps at sign-off from one placement to the next with 10 ps. It is
# repaired 40 ps past zero since run 44: with coupling, the slice's largest
# classes (the return data into the value buffer, the expansion into the
# drain) lay 105 to 125 ps under zero on paths with about 20 ps of plain
# slack, and with the same rules the return data read -65.3 ps at 40 ps
# against -125.4 ps at 20 ps (runs 40 and 42).
# No wire runs longer than this without a repeater. A weak driver on an
# unbuffered wire of 60 to 110 um lost up to 100 ps to coupling in the
# router's estimate, against tens of ps on the same wire cut in two.
set max_wire_length   40
set slew_margin       0
set setup_margin      40

# Hold is repaired first on the global routes, because buffers sized on the
# placement's wire estimates padded the memory-port inputs about 20 ps past
# the margin at FF.
set clock_tree_hold   0

# ---- Routing -----------------------------------------------------------------

# Long nets on paths near their bound get twice the least spacing
# (coupling_rules.tcl), setup judged on the global routes at SS and hold at
# FF. The ECO rules the hold nets again on their drawn wires, since
# detours make nets with a short span long.
set victim_layers      M2:M6
set victim_setup_slack 100
set victim_hold_slack  20
set victim_span        20.0

# Hold class that the coupled reading of run 35 names (coupling_rules.tcl):
# the value buffer's register-file inputs, into which the return data, the
# drain's read enables and the tracker's write enables fell 35 to 45 ps
# short of their plain hold with coupling (-24.9 ps worst). Their paths
# within 40 ps of plain hold get the rule on nets over 10 um, and the ECO
# pads them to a plain hold of 40 ps: the clock's 8 ps of hold uncertainty
# and 35 ps on the macros' clock pins, less the repair's 5 ps margin. The
# 40 ps, less than the top's 50 ps, keep the slice within its 1,000 hold
# cells (976 in run 37).
# The coupled reading of run 37 at 833 ps put the slice's worst setup
# victims on nets over 20 um without the rule (net5343 at 60.9 um, 52% of
# its capacitance coupled; net5423 at 83.8 um; net4521 at 48.9 um), nets of
# the repairs after global routing that the route stage never measured. The
# ECO measures the setup paths again on the drawn wires.
set rule_kinds {setup hold}

# Setup classes whose plain slack lies beyond the general limit, named by
# the coupled readings at 833 ps: the request address outputs (-109.7 ps
# with coupling in run 38, +70 ps at the first factor), whose nets from the
# length repeaters to the port buffers run 30 um side by side on M5 with up
# to 61% of their capacitance coupled; and the two flags that gather the
# units' state, the status's idle flag and the work queue's ready flag
# (-60 to -155 ps from one build to the next, over single 2-pin repeater
# nets of 38 to 40 um on M4 with 45% coupled, on branches other than the
# worst in plain timing). Every net over 20 um of up to 200 paths into each
# end gets the rule, on the global routes and again on the drawn wires.
set victim_setup_classes     {idx_req_* u_status.idle_q*/D u_work_queue.ready_q*/D}
set victim_class_setup_slack 1000
set victim_setup_class_span  20.0
set victim_class_setup_paths 200

set victim_hold_classes {u_value_buffer.u_*.u_macro/*}
set victim_class_hold_slack 40
set victim_class_span       10.0
set class_hold_uncertainty  43

# Each threshold flavour has its own implant, so the gaps beside it take fill
# of the same flavour. Fill goes in after routing, so plain fillers are used
# and no decap cell whose metal could come too near the wires.
set fill_cells        {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# ---- Level procedures --------------------------------------------------------

# The core follows from the netlist: the cells as they will be after the scan
# swap, the taps and the macros fill it to the set utilization. Its height
# is never less than the west column of three macros with their halos.
proc core_size {} {
  global utilization aspect_ratio tap_distance column_slots macro_halo macro_masters
  set db     [ord::get_db]
  set units  [[ord::get_db_block] getDbUnitsPerMicron]
  set square [expr {double($units) * $units}]
  set cells  0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set width  [$master getWidth]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set width [[$db findMaster SDFHx${drive}_ASAP7_75t_$vt] getWidth]
    }
    set area [expr {$width * [$master getHeight] / $square}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }

  set core_area [expr {($cells + $macros) / $utilization}]
  set width     [expr {sqrt($core_area / $aspect_ratio)}]
  set taps      [expr {($width * $aspect_ratio / 0.27) * (2 + $width / $tap_distance) * 0.108 * 0.27}]
  set core_area [expr {($cells + $macros + $taps) / $utilization}]
  set height    [expr {sqrt($core_area * $aspect_ratio)}]
  puts [format "core sizing: cells %.0f um2 after scan, macros %.0f um2, taps %.0f um2, core %.0f um2" \
          $cells $macros $taps $core_area]

  set macro  [$db findMaster [lindex $macro_masters 0]]
  set column [expr {$column_slots * [$macro getHeight] / double($units)
                    + ($column_slots - 1) * 2 * [lindex $macro_halo 1]}]
  if {$height < $column} {
    puts [format "core sizing: height raised from %.1f um to the macro column's %.1f um" $height $column]
    set height $column
  }
  set width [expr {$core_area / $height}]

  # The outline is a hand-off view and stays release 1.0's: the core derived
  # from the netlist only has to fit inside it. The multicycle descriptor
  # fields took 138 cells out of the netlist, which made the derived core a
  # track narrower and with it the slice and the top.
  global core_fixed
  if {[info exists core_fixed]} {
    lassign $core_fixed fixed_width fixed_height
    puts [format "core sizing: derived %.3f x %.3f um, held at %.3f x %.3f um" \
            $width $height $fixed_width $fixed_height]
    if {$width > $fixed_width + 1e-6 || $height > $fixed_height + 1e-6} {
      error "core sizing: the derived core does not fit the held outline"
    }
    return $core_fixed
  }
  return [list $width $height]
}

# Macro corners are put on the M4 track pitch (0.048 um), so that the pins
# on the macros' sides line up with the tracks.
proc place_macros {} {
  global macro_columns column_orient column_slots macro_masters east_edge_grid
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set left   [expr {[$core xMin] / double($units)}]
  set right  [expr {[$core xMax] / double($units)}]
  set bottom [expr {[$core yMin] / double($units)}]
  set top    [expr {[$core yMax] / double($units)}]
  foreach {pattern column slot} $macro_columns {
    set found {}
    foreach inst [macro_instances] {
      if {[[$inst getMaster] getName] in $macro_masters && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "macro pattern $pattern matches [llength $found] instances"
    }
    set inst   [lindex $found 0]
    set width  [expr {[[$inst getMaster] getWidth] / double($units)}]
    set height [expr {[[$inst getMaster] getHeight] / double($units)}]
    set pitch  [expr {($top - $bottom - $height) / ($column_slots - 1)}]
    set y [expr {floor(($bottom + $slot * $pitch) / 0.048) * 0.048}]
    set y [expr {max($y, ceil($bottom / 0.048) * 0.048)}]
    if {$column eq "west"} {
      set x $left
    } else {
      lassign $east_edge_grid pitch offset
      set x [expr {floor(($right - $width - $offset) / $pitch) * $pitch + $offset}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [dict get $column_orient $column] -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %s at %.3f %.3f" [$inst getName] [dict get $column_orient $column] $x $y]
  }
}
