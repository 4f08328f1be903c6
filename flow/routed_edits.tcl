# ==============================================================================
# routed_edits.tcl
# Extraction and incremental routing of routed layouts
# ==============================================================================

# ---- Extracted timing ----------------------------------------------------------

# Every corner is timed on the wires as routed, in functional mode. The
# scan inputs' hold checks are timed in that mode too.
proc extract {label} {
  global platform corners stage_dir design
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/${design}_$label.spef
  foreach each $corners {
    read_spef -corner $each $stage_dir/${design}_$label.spef
  }
}

proc violations {label} {
  global report hold_margin
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set counts [dict create \
    setup       [sta::endpoint_violation_count max] \
    hold        [sta::endpoint_violation_count min] \
    slew        [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout      [sta::max_fanout_violation_count]]
  dict set counts hold_margin [expr {$hold < $hold_margin ? 1 : 0}]
  set file [open $report a]
  puts $file [format "%-14s setup %6.1f ps, hold %6.1f ps; failing ends: setup %d, hold %d; slew %d, capacitance %d, fanout %d" \
    $label $setup $hold [dict get $counts setup] [dict get $counts hold] \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
  close $file
  return $counts
}

# ---- Incremental routing -------------------------------------------------------

# Cells that stand are locked while the new and resized ones are legalized.
# The wires of every net whose pins changed or moved are removed, so that
# the router routes those nets alone.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $names]
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [pin_names $net]
  }
  return $pins
}

# Returns the cells added, removed, resized and moved and the nets rerouted.
proc route_changes {label standing wired} {
  global stage_dir
  set block  [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $standing $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched {}
  set counts [dict create added 0 removed 0 resized 0 moved 0 rerouted 0]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $standing $name]} {
      dict incr counts added
    } elseif {[lindex [dict get $standing $name] 0] ne [lindex $now 0]} {
      dict incr counts resized
    } elseif {[dict get $standing $name] ne $now} {
      dict incr counts moved
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      lappend touched [$iterm getNet]
    }
  }
  dict for {name place} $standing {
    if {![dict exists $present $name]} {
      dict incr counts removed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $wired $name] || [dict get $wired $name] ne [pin_names $net]} {
      lappend touched $net
    }
  }
  foreach name $::rerouted {
    lappend touched [$block findNet $name]
  }
  set rewired 0
  foreach net [lsort -unique $touched] {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  dict set counts rerouted $rewired
  puts [format "%s: %d cells added, %d removed, %d resized, %d moved; wires of %d nets removed" \
    $label [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
    [dict get $counts moved] $rewired]
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_$label.rpt

  set violations_file $stage_dir/violations_$label.rpt
  detailed_route -output_drc $violations_file -verbose 1
  set violations 0
  if {[file exists $violations_file]} {
    set file [open $violations_file]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  puts "$label: detailed route left $violations violations"
  if {$violations} {
    error "the route of $label left $violations violations, listed in $violations_file"
  }
  return $counts
}
