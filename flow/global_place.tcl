# ==============================================================================
# global_place.tcl
# Timing-driven global placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 4_scan_swap
setup_design
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- Crossing region ---------------------------------------------------------

if {[info exists crossing_apb_cells]} {
  source $flow_dir/crossing_region.tcl
}

# ---- Placement ---------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow $place_keep_resize

# ---- Spare cells ---------------------------------------------------------------

if {[info exists spare_units]} {
  source $flow_dir/spare_cells.tcl
}

# ---- Checks ------------------------------------------------------------------

check_macros
check_constraints
save_stage 5_global_place
report_stage 5_global_place
