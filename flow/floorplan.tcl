# ==============================================================================
# floorplan.tcl
# Die, rows, tracks, macros and pins
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_netlist $::env(NETLIST)
setup_design

# ---- Die, core and rows ------------------------------------------------------

# The die is rounded up to a grid that every routing layer's tracks share, so
# that the top can place copies of the level without moving its pins off track.
lassign [core_size] core_width core_height
lassign $track_grid grid_x grid_y
set die_width  [expr {ceil(($core_width + 2 * $core_margin) / $grid_x - 1e-6) * $grid_x}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / $grid_y - 1e-6) * $grid_y}]
set die_width  [format %.3f $die_width]
set die_height [format %.3f $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts "die: $die_width x $die_height um"

# ---- Macros ------------------------------------------------------------------

place_macros
check_macros
if {[llength [info procs guide_regions]]} {
  guide_regions
}

# ---- Pins --------------------------------------------------------------------

# The pins stand where release 1.0 put them, since the slice's abstract and
# the top's LEF are hand-off views. The table is generated from that layout.
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/pins/$design.tcl

# ---- Checks ------------------------------------------------------------------

check_constraints
save_stage 2_floorplan
