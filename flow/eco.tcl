# ==============================================================================
# eco.tcl
# Repair of the routed design on extracted parasitics
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 10_classes
set ::clock_tree_built 1
setup_design
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set stage_dir $build_dir/11_eco
file mkdir $stage_dir
set report $stage_dir/eco.rpt
file delete $report
set ::rerouted {}
source $flow_dir/routed_edits.tcl

# ---- Repair ----------------------------------------------------------------------

# The stage repairs only what the extracted timing finds failing, so a
# layout that meets every bound leaves it unchanged.
extract routed
if {[info exists unit_port_reference] && $unit_port_reference} {
  source $flow_dir/unit_reference.tcl
}
set found [violations routed]
set total 0
dict for {kind count} $found {
  incr total $count
}
if {$total == 0} {
  puts "eco: nothing to repair"
} else {
  set standing [cell_places]
  set wired    [net_pins]
  global_route -start_incremental
  repair_electrical
  repair_setup
  repair_hold
  set counts [route_changes repair $standing $wired]
  set file [open $report a]
  puts $file [format "repair: %d cells added, %d removed, %d resized, %d moved; %d nets rerouted" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
    [dict get $counts moved] [dict get $counts rerouted]]
  close $file
  extract repaired
  violations repaired
}

# ---- Checks ------------------------------------------------------------------

check_antennas -report_file $stage_dir/antenna.rpt
check_macros
check_supplies
check_constraints
save_stage 11_eco
puts [exec cat $report]
