# ==============================================================================
# clock_trunk.tcl
# Clock trunk to the slices and stem of the strip's tree
# ==============================================================================

# The clock runs from the corner port along the west edge and the top of the
# slice row to a centre point above the middle of the row, where one level
# of an H reaches the four slice clock pins. The strip's registers hang on a
# buffer beside the port, from which the tree builder builds their tree.
# The two branches are then padded until the slices' registers and the
# strip's are clocked together.

source [file join [file dirname [info script]] clock_balance.tcl]

proc pin_centre {iterm} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box   [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set port  [$block findBTerm $clock_pin]
set root  [$port getNet]
set box   [lindex [$port getBPins] 0]
set box   [[lindex [$box getBoxes] 0] getBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
set port_y [expr {[$box yMin] / double($units) - $trunk_port_gap}]

# ---- Slice clock pins off the port --------------------------------------------

set slice_pins {}
foreach inst [slice_instances] {
  set iterm [$inst findITerm $clock_pin]
  if {[$iterm getNet] ne $root} {
    error "slice [$inst getName] is not clocked from $clock_pin"
  }
  $iterm disconnect
  lappend slice_pins $iterm
}
set pin_xs [lmap iterm $slice_pins {lindex [pin_centre $iterm] 0}]
set pin_y  [lindex [pin_centre [lindex $slice_pins 0]] 1]
set centre_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]
set centre_y [expr {$pin_y + $trunk_row_gap}]

# ---- Trunk ---------------------------------------------------------------------

# The trunk turns once, at the west edge level with the centre point, and
# its buffers stand at equal steps along it, the last at the centre.
set sinks [$root getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set down   [expr {$port_y - $centre_y}]
set across [expr {$centre_x - $port_x}]
set length [expr {$down + $across}]
set stages [expr {int(ceil($length / $trunk_step))}]
set feed   $root
for {set stage 0} {$stage <= $stages} {incr stage} {
  set along [expr {$stage * $length / $stages}]
  if {$along <= $down} {
    set x $port_x
    set y [expr {$port_y - $along}]
  } else {
    set x [expr {$port_x + $along - $down}]
    set y $centre_y
  }
  set name [expr {$stage == $stages ? "clkbuf_slices" : "clkbuf_trunk_$stage"}]
  set feed [trunk_buffer $name $trunk_cell $x $y $feed]
}
puts [format "clock trunk: %d buffers over %.1f um to %.1f %.1f" \
  [expr {$stages + 1}] $length $centre_x $centre_y]

# ---- Slice branch --------------------------------------------------------------

# One level of an H: a buffer midway between each pair of slices drives
# their two clock pins.
set order [lsort -real -indices $pin_xs]
set half  [expr {[llength $order] / 2}]
foreach side {0 1} {
  set members [lrange $order [expr {$side * $half}] [expr {$side * $half + $half - 1}]]
  set xs [lmap index $members {lindex $pin_xs $index}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set net [trunk_buffer clkbuf_slices_$side $trunk_cell $middle $centre_y $feed]
  foreach index $members {
    [lindex $slice_pins $index] connect $net
  }
}

# ---- Strip stem ----------------------------------------------------------------

# The strip's registers and clock gates hang on one buffer beside the port,
# from which the tree builder builds the strip's tree with the gated
# branches balanced against the rest. A tree from the middle of the row was
# tried and came out 25 ps later with three times the spread, because it
# must reach both ends of the 330 um strip.
set strip_root [trunk_buffer clkbuf_strip $trunk_cell $port_x $port_y $root]
foreach iterm $sinks {
  $iterm connect $strip_root
}
puts [format "clock trunk: %d strip sinks from the port" [llength $sinks]]

# The nets of the structure are held as drawn, all but the strip's root
# net, on which the tree builder builds.
$root setDoNotTouch 1
foreach net $::structure_nets {
  if {$net ne $strip_root} {
    $net setDoNotTouch 1
  }
}

