# ==============================================================================
# coupling_rules.tcl
# Spacing rules on long nets of near-critical paths
# ==============================================================================

# The router's coupled reading of release 1.2 found its victims on long
# nets (35 to 110 um, 30 to 60% of their capacitance coupled) of paths near
# their bound in plain timing. Each net over the span limit on a path
# within the setup or hold limit gets a rule of twice the least spacing on
# the signal layers, so that the next track beside it stays free. The nets
# are chosen by plain timing on the global routes, never under the router's
# coupling aim. A rule on every net over 30 um (1,136 nets in the slice)
# made the slice's coupled setup 42 ps worse, so the rules stay on the
# nets that timing names.

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] placed x y
    if {$placed} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] placed x y
    if {$placed} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}
}

# Signal nets on the worst path of every endpoint within the limit
proc path_nets {side corner limit} {
  set block [ord::get_db_block]
  set nets [dict create]
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 500000 \
              -endpoint_path_count 1 -slack_max $limit]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
        dict set nets [$db_net getName] $db_net
      }
    }
  }
  list [llength $ends] $nets
}

# Routed length of each named net in microns, from its drawn wires
proc routed_lengths {names} {
  set lengths [dict create]
  if {![llength $names]} {
    return $lengths
  }
  set file [file join $::build_dir routed_lengths.txt]
  report_wire_length -net $names -detailed_route -file $file
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    lassign [regexp -inline -all {\S+} $line] kind name length
    if {$kind eq "drt:" && [string is double -strict $length]} {
      dict set lengths $name $length
    }
  }
  close $stream
  file delete $file
  return $lengths
}

# Rules the victims of the given kinds (setup, hold) and returns their
# names. The parasitics must stand when it is called. On a routed design a
# net is measured by its drawn wire as well, since a detour makes a net with
# a short span long.
proc rule_victims {kinds {measure span}} {
  global victim_layers victim_setup_slack victim_hold_slack victim_span
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule victim_spacing] eq "NULL"} {
    create_ndr -name victim_spacing -spacing [list $victim_layers *2]
  }
  set limits [dict create setup [list max SS $victim_setup_slack] hold [list min FF $victim_hold_slack]]
  set ruled {}
  foreach kind $kinds {
    lassign [dict get $limits $kind] side corner limit
    lassign [path_nets $side $corner $limit] ends nets
    set lengths [expr {$measure eq "routed" ? [routed_lengths [dict keys $nets]] : {}}]
    set count 0
    dict for {name net} $nets {
      set length [net_span $net]
      if {[dict exists $lengths $name]} {
        set length [expr {max($length, [dict get $lengths $name])}]
      }
      if {$name in $ruled || $length <= $victim_span} {
        continue
      }
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$rule getName] eq "victim_spacing"} {
        continue
      }
      assign_ndr -ndr victim_spacing -net $name
      lappend ruled $name
      incr count
    }
    puts [format "coupling rules: %s, %d ends within %s ps, %d nets over %.0f um ruled" \
      $kind $ends $limit $count $victim_span]
  }
  return $ruled
}

# ---- Named classes -----------------------------------------------------------

# The coupled reading of the top names hold classes whose victims lie on
# paths with up to 45 ps of plain hold slack, beyond the general limit:
# lane_ready into the core registers' transfer counts, which the crossing
# region draws 60 to 110 um from the lanes, and the row-pointer buffer's
# macro inputs, whose address and data bits run side by side on M5. Every
# net of such a path within the class limit and over the class span gets
# the spacing rule, measured by its drawn wire where it has one.
# A setup class is named the same way, by its endpoints (pins or ports), for
# paths whose plain setup slack lies beyond the general limit.
proc class_endpoints {{kind hold}} {
  set patterns [expr {$kind eq "setup" ? $::victim_setup_classes : $::victim_hold_classes}]
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $pattern]
    if {![llength $found]} {
      set found [get_ports -quiet $pattern]
    }
    if {![llength $found]} {
      error "$kind class $pattern names no pin or port"
    }
    lappend pins {*}$found
  }
  return $pins
}

proc rule_class_victims {{kind hold} {measure routed}} {
  global victim_class_span
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule victim_spacing] eq "NULL"} {
    global victim_layers
    create_ndr -name victim_spacing -spacing [list $victim_layers *2]
  }
  if {$kind eq "setup"} {
    set limit $::victim_class_setup_slack
    set span  $::victim_setup_class_span
    set ends [find_timing_paths -path_delay max -corner SS -to [class_endpoints setup] \
                -group_path_count 100000 -endpoint_path_count $::victim_class_setup_paths \
                -unique_paths_to_endpoint -slack_max $limit]
  } else {
    set limit $::victim_class_hold_slack
    set span  $victim_class_span
    set ends [find_timing_paths -path_delay min -corner FF -to [class_endpoints hold] \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
  }
  set nets [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
        dict set nets [$db_net getName] $db_net
      }
    }
  }
  set lengths [expr {$measure eq "routed" ? [routed_lengths [dict keys $nets]] : {}}]
  set ruled {}
  dict for {name net} $nets {
    set length [net_span $net]
    if {[dict exists $lengths $name]} {
      set length [expr {max($length, [dict get $lengths $name])}]
    }
    if {$length <= $span} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "victim_spacing"} {
      continue
    }
    assign_ndr -ndr victim_spacing -net $name
    lappend ruled $name
  }
  puts [format "coupling rules: %s classes, %d ends within %s ps, %d nets over %.0f um ruled" \
    $kind [llength $ends] $limit [llength $ruled] $span]
  return $ruled
}

# The clock pins of the class endpoints' registers and macros, on which the
# ECO sets a hold uncertainty while it pads the class alone.
proc class_clock_pins {} {
  set pins {}
  foreach pin [class_endpoints] {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $clock_pin is_clock]} {
        lappend pins $clock_pin
      }
    }
  }
  lsort -unique $pins
}
