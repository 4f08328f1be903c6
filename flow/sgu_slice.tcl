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

# ---- Layers ------------------------------------------------------------------

set signal_layers      M2-M6
set clock_layers       M4-M6
set pin_layers         {M4 M5}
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
set scan_chains {
  clk {0 1 2 3}
}
set scan_edge north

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
  return [list [expr {$core_area / $height}] $height]
}

# Macro corners are put on the M4 track pitch (0.048 um), so that the pins
# on the macros' sides line up with the tracks.
proc place_macros {} {
  global macro_columns column_orient column_slots macro_masters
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
      set x [expr {floor(($right - $width) / 0.036) * 0.036}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [dict get $column_orient $column] -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %s at %.3f %.3f" [$inst getName] [dict get $column_orient $column] $x $y]
  }
}

# Pins keep between the macro columns, where the logic that they serve sits.
proc constrain_pins {} {
  global pin_sides clock_pin pin_layers
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set width [expr {[$die xMax] / double($units)}]
  set height [expr {[$die yMax] / double($units)}]
  set column 0.0
  foreach inst [macro_instances] {
    set column [expr {max($column, [[$inst getMaster] getWidth] / double($units))}]
  }
  set from [expr {$column + 3.0}]
  set to   [expr {$width - $column - 3.0}]
  foreach {side patterns} $pin_sides {
    set names {}
    foreach port [get_ports $patterns] {
      lappend names [get_name $port]
    }
    set_io_pin_constraint -pin_names $names -region $side:$from-$to
  }
  place_pin -pin_name $clock_pin -layer [lindex $pin_layers 1] \
    -location [list [expr {$width / 2}] $height] -force_to_die_boundary
}
