# ==============================================================================
# abstract.tcl
# Abstract LEF and timing view of the final level
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set final_stage $::env(FINAL_STAGE)
open_stage $final_stage

# ---- Constraints for the view ------------------------------------------------

# The timing model would count an input's driving cell into every arc, so
# the view is written from a copy of the constraints without driving cells.
set views_dir $build_dir/views
file mkdir $views_dir
set source [open $::env(SDC_FILE)]
set copy   [open $views_dir/${design}_view_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::clock_tree_built 1
setup_design $views_dir/${design}_view_$corner.sdc
set_propagated_clock [all_clocks]

# The router hastens an early edge where one signal reaches several inputs
# of a gate, as a select and its complement do at an AO33 mux. The flat
# timing and sign-off take each input alone, and the hold arcs must match
# them, so the tool set's view settings turn that off.
if {[info exists ::env(PNR_VIEW_SETTINGS)]} {
  source $::env(PNR_VIEW_SETTINGS)
}

# ---- Views -------------------------------------------------------------------

# The arcs carry the routed clock tree and the extracted wires. At the top
# they also carry the slices' own views of the same corner.
read_spef $build_dir/$final_stage/$design.spef
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}

# ---- Register clock latency --------------------------------------------------

# The earliest, latest and mean clock arrival at the registers and macros of
# the level, clock gates left out, at the slow corner from its clock port.
# The top aligns its own registers with a slice's by these figures, and its
# ECO times its ports against the unit's mean arrival with the last.
if {$corner eq "SS"} {
  set arrivals {}
  foreach pin [get_pins -hierarchical {*/CLK */clk */rclk */wclk}] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      lappend arrivals $value
    }
  }
  set file [open $views_dir/${design}_clock_$corner.txt w]
  puts $file [format "registers %d earliest %.1f latest %.1f mean %.1f" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  close $file
}
