# ==============================================================================
# classes.tcl
# Planned class steps on the routed layout
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 9_route
set ::clock_tree_built 1
setup_design
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set stage_dir $build_dir/10_classes
file mkdir $stage_dir
set report $stage_dir/classes.rpt
file delete $report
set block [ord::get_db_block]
set ::rerouted {}
source $flow_dir/routed_edits.tcl
source $flow_dir/coupling_rules.tcl

# Each step's changes, one row a step, for the table at the end
set steps {}
proc record_step {step class counts {ruled 0}} {
  lappend ::steps [list $step $class $counts $ruled]
}

extract routed
violations routed

# ---- Clock branch balance ------------------------------------------------------

# The estimates before routing place the top's strip tree about 25 ps later
# than its wires give once extracted, against 7 ps for the trunk, so the
# branches are evened out again on the routed design.
if {[info exists trunk_cell]} {
  source $flow_dir/clock_balance.tcl
  set standing [cell_places]
  set wired    [net_pins]
  global_route -start_incremental
  if {[balance_routed]} {
    record_step balance "strip and trunk branches" [route_changes balance $standing $wired]
    extract balanced
    violations balanced
  } else {
    global_route -end_incremental
  }
}

# ---- Hold cell rebuild -----------------------------------------------------------

# Hold buffers put in before routing were sized on estimated wires, which at
# the top show the trunk to the slices up to 37 ps slower than it routes.
# Where a level asks for it, they are taken out and hold is repaired again on
# the extracted wires, ahead of the class padding, so that nothing later
# removes or retimes the padding.
if {[info exists hold_rebuild] && $hold_rebuild} {
  set standing [cell_places]
  set wired    [net_pins]
  global_route -start_incremental
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend names [$inst getName]
    }
  }
  puts "classes: [llength $names] hold buffers taken out"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  repair_hold
  record_step rebuild "hold cells" [route_changes rebuild $standing $wired]
  extract rebuilt
  violations rebuilt
}

# ---- Rules on the drawn wires ----------------------------------------------------

# The hold victims of coupling are nets near the hold bound that the
# router drew long, often as detours, so they are found on the drawn
# wires, given their spacing rules and routed again. A level that names
# setup in rule_kinds has its setup victims found again the same way,
# since the nets that the repairs after global routing add or lengthen were
# never measured.
set kinds [expr {[info exists rule_kinds] ? $rule_kinds : {hold}}]
set general [rule_victims $kinds routed]
set named {}
if {[info exists victim_setup_classes] && [llength $victim_setup_classes]} {
  set named [rule_class_victims setup routed]
}
set ::rerouted [concat $general $named]
if {[llength $::rerouted]} {
  set standing [cell_places]
  set wired    [net_pins]
  global_route -start_incremental
  set counts [route_changes ruled $standing $wired]
  record_step ruled "general ([join $kinds {, }])" $counts [llength $general]
  record_step ruled "named setup" [dict create] [llength $named]
  set ::rerouted {}
  extract ruled
  violations ruled
}

# ---- Named hold classes ----------------------------------------------------------

# The named hold classes' nets get the spacing rule first, and hold is read
# again on the new wires. Then the class alone is padded to a larger plain
# hold margin, by a hold uncertainty on its registers' clock pins that lasts
# only for this repair.
if {[info exists victim_hold_classes] && [llength $victim_hold_classes]} {
  set ::rerouted [rule_class_victims]
  if {[llength $::rerouted]} {
    set standing [cell_places]
    set wired    [net_pins]
    global_route -start_incremental
    record_step ruled "named hold" [route_changes classes $standing $wired] [llength $::rerouted]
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
    record_step padded "named hold" [route_changes padded $standing $wired]
    extract padded
    violations padded
  }
}

# ---- Changes by class ------------------------------------------------------------

set file [open $report a]
puts $file ""
puts $file [format "%-10s %-26s %6s %8s %8s %6s %6s %9s" \
  step class added removed resized moved ruled rerouted]
foreach entry $steps {
  lassign $entry step class counts ruled
  set values {}
  foreach key {added removed resized moved} {
    lappend values [expr {[dict exists $counts $key] ? [dict get $counts $key] : "-"}]
  }
  set rerouted [expr {[dict exists $counts rerouted] ? [dict get $counts rerouted] : "-"}]
  puts $file [format "%-10s %-26s %6s %8s %8s %6s %6s %9s" $step $class {*}$values $ruled $rerouted]
}
close $file

# ---- Checks ------------------------------------------------------------------

check_antennas -report_file $stage_dir/antenna.rpt
check_macros
check_supplies
check_constraints
save_stage 10_classes
puts [exec cat $report]
