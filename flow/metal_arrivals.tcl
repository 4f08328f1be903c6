# ==============================================================================
# metal_arrivals.tcl
# Arrival times of a final layout's nets
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage $::env(ECO_START)
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
read_spef $build_dir/$::env(ECO_START)/$design.spef

# ---- Arrivals ----------------------------------------------------------------

# Each net gets the latest arrival and the setup slack at its driver, and
# each register the arrival of its clock's rising edge, both from the ideal
# edge at the clock port. The clock pins' latest arrival would be the
# falling edge.
proc finite {value} {
  expr {$value ne "" && ![string match "*INF*" $value]}
}

set file [open $::env(ARRIVALS) w]
puts $file "# period $::env(CORE_PERIOD) ps, corner $corner"
foreach pin [concat [get_pins -hierarchical * -filter "direction == output"] [all_inputs]] {
  set arrival [get_property $pin arrival_max]
  set slack   [get_property $pin slack_max]
  if {![finite $arrival]} {
    continue
  }
  if {![finite $slack]} {
    set slack 1e6
  }
  set net [expr {[get_property $pin is_port] ? $pin : [get_nets -quiet -of_objects $pin]}]
  if {$net ne ""} {
    puts $file [format "net %s %.1f %.1f" [get_full_name $net] $arrival $slack]
  }
}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[finite $arrival]} {
    puts $file [format "clock %s %.1f" [get_full_name [get_property $pin instance]] $arrival]
  }
}
close $file
puts "metal arrivals: written to $::env(ARRIVALS)"
