# ==============================================================================
# route.tcl
# Global route, repair on its wires, detailed route
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 8_clock_tree
set ::clock_tree_built 1
setup_design
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set route_dir $build_dir/9_route
file mkdir $route_dir

# ---- Global route ------------------------------------------------------------

# An overflow stops the stage, with the congestion report left behind.
global_route -congestion_report_file $route_dir/congestion.rpt -verbose

# ---- Repair on the global routes ---------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical
repair_setup
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $route_dir/congestion_repair.rpt
check_placement -verbose

# ---- Spacing rules -----------------------------------------------------------

# The rules go on the nets as the repair left them, and every net is routed
# again so that the ruled nets get their free tracks.
source $flow_dir/coupling_rules.tcl
estimate_parasitics -global_routing
rule_victims {setup hold}
if {[info exists victim_setup_classes] && [llength $victim_setup_classes]} {
  rule_class_victims setup span
}
global_route -congestion_report_file $route_dir/congestion_rules.rpt -verbose

# ---- Antennas ----------------------------------------------------------------

# The technology LEF of the kit has no antenna rules and the cell library
# no diode, so the check only confirms that nothing is found.
check_antennas -report_file $route_dir/antenna.rpt

# ---- Detailed route ----------------------------------------------------------

set violations_file $route_dir/violations.rpt
detailed_route -output_drc $violations_file -verbose 1

# The nets named in the violations, from the router's report
proc violating_nets {report} {
  set nets {}
  if {[file exists $report]} {
    set file [open $report]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
      lappend nets $name
    }
    close $file
  }
  lsort -unique $nets
}

# A few violations that the router's own rounds leave are mended by routing
# their nets again from their guides: their wires are destroyed and the
# router runs once more. Each round is logged; whatever is left stops the
# stage below.
for {set round 1} {$round <= 2} {incr round} {
  set nets [violating_nets $violations_file]
  if {![llength $nets]} {
    break
  }
  puts "detailed route: round $round reroutes [llength $nets] nets: [join $nets { }]"
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $violations_file -verbose 1
}
check_antennas -report_file $route_dir/antenna.rpt

# ---- Checks ------------------------------------------------------------------

check_macros
check_supplies
check_constraints
save_stage 9_route

set violations 0
if {[file exists $violations_file]} {
  set file [open $violations_file]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "detailed route: $violations violations"
if {$violations} {
  error "detailed routing left $violations violations, listed in $violations_file"
}
