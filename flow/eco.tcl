# ==============================================================================
# eco.tcl
# Repair of the routed design on extracted parasitics
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 9_route
set ::clock_tree_built 1
setup_design
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set eco_dir $build_dir/10_eco
file mkdir $eco_dir
set report $eco_dir/eco.rpt
file delete $report
set block [ord::get_db_block]
set ::rerouted {}
source $flow_dir/coupling_rules.tcl

# ---- Extracted timing ----------------------------------------------------------

# Every corner is timed on the wires as routed, in functional mode. The
# scan inputs' hold checks are timed in that mode too.
proc extract {label} {
  global platform corners eco_dir design
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco_dir/${design}_$label.spef
  foreach each $corners {
    read_spef -corner $each $eco_dir/${design}_$label.spef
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

proc route_changes {label standing wired} {
  global eco_dir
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
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $standing $name] || [dict get $standing $name] ne $now} {
      incr changed
      foreach iterm [$inst getITerms] {
        lappend touched [$iterm getNet]
      }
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
  puts "eco $label: $changed cells new, moved or resized, wires of $rewired nets removed"
  global_route -end_incremental -congestion_report_file $eco_dir/congestion_$label.rpt

  set violations_file $eco_dir/violations_$label.rpt
  detailed_route -output_drc $violations_file -verbose 1
  set violations 0
  if {[file exists $violations_file]} {
    set file [open $violations_file]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  puts "eco $label: detailed route left $violations violations"
  if {$violations} {
    error "the ECO route left $violations violations, listed in $violations_file"
  }
}

# ---- Clock branch balance ------------------------------------------------------

# The estimates before routing place the top's strip tree about 25 ps later
# than its wires give once extracted, against 7 ps for the trunk, so the
# branches are evened out again on the routed design.
extract routed
set found [violations routed]
if {[info exists trunk_cell]} {
  source $flow_dir/clock_balance.tcl
  set standing [cell_places]
  set wired    [net_pins]
  global_route -start_incremental
  if {[balance_routed]} {
    route_changes balance $standing $wired
    extract balanced
    set found [violations balanced]
  } else {
    global_route -end_incremental
  }
}

# ---- Repair ----------------------------------------------------------------------

set total 0
dict for {kind count} $found {
  incr total $count
}
# Hold buffers put in before routing were sized on estimated wires, which at
# the top show the trunk to the slices up to 37 ps slower than it routes.
# Where a level asks for it, they are taken out and hold is repaired again on
# the extracted wires.
set rebuild [expr {[info exists eco_hold_rebuild] && $eco_hold_rebuild}]
if {$total == 0 && !$rebuild} {
  puts "eco: nothing to repair"
} else {
  set standing [cell_places]
  set wired    [net_pins]
  global_route -start_incremental
  if {$rebuild} {
    set names {}
    foreach inst [$block getInsts] {
      if {[regexp {^hold\d+$} [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend names [$inst getName]
      }
    }
    puts "eco: [llength $names] hold buffers taken out"
    if {[llength $names]} {
      remove_buffers {*}$names
    }
  }
  repair_electrical
  repair_setup
  repair_hold
  route_changes repair $standing $wired
  extract repaired
  violations repaired
}

# The hold victims of coupling are nets near the hold bound that the
# router drew long, often as detours, so they are found on the drawn
# wires, given their spacing rules and routed again. A level that names
# setup in eco_rule_kinds has its setup victims found again the same way,
# since the nets that the repairs after global routing add or lengthen were
# never measured.
set kinds [expr {[info exists eco_rule_kinds] ? $eco_rule_kinds : {hold}}]
set ::rerouted [rule_victims $kinds routed]
if {[info exists victim_setup_classes] && [llength $victim_setup_classes]} {
  lappend ::rerouted {*}[rule_class_victims setup routed]
}
if {[llength $::rerouted]} {
  set standing [cell_places]
  set wired    [net_pins]
  global_route -start_incremental
  route_changes ruled $standing $wired
  set ::rerouted {}
  extract ruled
  violations ruled
}

# Named hold classes (coupling_rules.tcl): their nets get the spacing
# rule first, and the sign-off's hold is read again on the new wires.
# Then the class alone is padded to a larger plain hold margin, by a hold
# uncertainty on its registers' clock pins that lasts only for this
# repair.
if {[info exists victim_hold_classes] && [llength $victim_hold_classes]} {
  set ::rerouted [rule_class_victims]
  if {[llength $::rerouted]} {
    set standing [cell_places]
    set wired    [net_pins]
    global_route -start_incremental
    route_changes classes $standing $wired
    set ::rerouted {}
    extract classes
    violations classes
  }
  if {[info exists class_hold_uncertainty]} {
    set clock_pins [class_clock_pins]
    set_clock_uncertainty -hold $class_hold_uncertainty $clock_pins
    set standing [cell_places]
    set wired    [net_pins]
    global_route -start_incremental
    repair_hold
    unset_clock_uncertainty -hold $clock_pins
    route_changes padded $standing $wired
    extract padded
    violations padded
  }
}

# ---- Checks ------------------------------------------------------------------

check_antennas -report_file $eco_dir/antenna.rpt
check_macros
check_supplies
check_constraints
save_stage 10_eco
puts [exec cat $report]
