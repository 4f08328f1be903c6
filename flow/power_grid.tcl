# ==============================================================================
# power_grid.tcl
# Well taps and the power grid
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 2_floorplan
setup_design

# ---- Taps --------------------------------------------------------------------

# Row pieces narrower than row_min_width are dropped, because the tap step
# leaves them without a tap beside a macro.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
  -row_min_width $row_min_width

# ---- Grid --------------------------------------------------------------------

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
foreach connect $grid_connects {
  add_pdn_connect -grid core {*}[lrange $connect 2 end] -layers [lrange $connect 0 1]
}

foreach {cell connects} $macro_grids {
  define_pdn_grid -name $cell -voltage_domains CORE -macro -cells $cell \
    -halo [concat $macro_halo $macro_halo]
  foreach connect $connects {
    add_pdn_connect -grid $cell {*}[lrange $connect 2 end] -layers [lrange $connect 0 1]
  }
}
pdngen

# ---- Checks ------------------------------------------------------------------

check_macros
check_supplies -floorplanning
check_constraints
save_stage 3_power_grid
