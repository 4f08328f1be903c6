# ==============================================================================
# global_place.tcl
# Global placement with the pins placed again
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 4_scan_swap
setup_design
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- Pins from a first placement ---------------------------------------------

global_placement -skip_io -density $place_density
constrain_pins
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# ---- Placement ---------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ---- Checks ------------------------------------------------------------------

check_macros
check_constraints
save_stage 5_global_place
report_stage 5_global_place
