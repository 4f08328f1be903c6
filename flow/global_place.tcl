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

# ---- Metal revision ------------------------------------------------------------

# The revision's tie cells stay through repair, the open ones too. The placer
# puts an open tie anywhere, so each bit's open tie is moved beside its
# connected one, where a metal change can reach it with a short wire.
if {[info exists revision_cells]} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match $revision_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach pair [revision_pairs $revision_cells] {
    lassign $pair connected open
    lassign [$connected getLocation] x y
    $open setLocation [expr {$x + [[$connected getMaster] getWidth]}] $y
    $open setPlacementStatus PLACED
    puts "metal revision: [$open getName] beside [$connected getName]"
  }
}

# ---- Checks ------------------------------------------------------------------

check_macros
check_constraints
save_stage 5_global_place
report_stage 5_global_place
