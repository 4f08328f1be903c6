# ==============================================================================
# abstract.tcl
# Abstract LEF and timing view of the final level
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 10_final

# ---- Constraints for the view ------------------------------------------------

# The timing model would count an input's driving cell into every arc, so
# the view is written from a copy of the constraints without driving cells.
set views_dir $::env(VIEWS_DIR)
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

# ---- Views -------------------------------------------------------------------

# The arcs carry the routed clock tree and the extracted wires.
read_spef $build_dir/10_final/$design.spef
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
