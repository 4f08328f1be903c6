# ==============================================================================
# detail_place.tcl
# Port buffers, repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 6_scan_stitch
setup_design
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- Repair ------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# Port buffering passes by the inputs held by case analysis, so the scan
# enables get theirs here, and repair builds their trees behind it.
foreach name {scan_en scan_mode} {
  if {[llength [get_ports -quiet $name]]} {
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net $name \
      -buffer_name ${name}_input -net_name ${name}_buffered
  }
}
keep_port_nets
repair_electrical
repair_setup
# ---- Legal placement ---------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ---- Checks ------------------------------------------------------------------

check_macros
check_supplies
check_constraints
save_stage 7_detail_place
report_stage 7_detail_place

# ---- Route estimate ----------------------------------------------------------

set route_report $build_dir/7_detail_place/routing.rpt
tee -file $route_report [list global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/7_detail_place/congestion.rpt]
