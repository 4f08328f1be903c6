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

# Legalizing can part a revision bit's ties, so the open tie goes back into
# a free site beside its connected one and both are fixed while the
# legalizer moves the neighbours off them. A site is free of fixed cells,
# taps and the other bits' ties among them, and lies inside its row.
if {[info exists revision_cells]} {
  set block [ord::get_db_block]
  set pairs [revision_pairs $revision_cells]
  foreach pair $pairs {
    [lindex $pair 0] setPlacementStatus FIRM
  }
  foreach pair $pairs {
    lassign $pair connected open
    set box   [$connected getBBox]
    set width [[$open getMaster] getWidth]
    set taken {}
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && $inst ne $connected
          && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
        lappend taken [list [$other xMin] [$other xMax]]
      }
    }
    set row_span {}
    foreach row [$block getRows] {
      set bounds [$row getBBox]
      if {[$bounds yMin] == [$box yMin] && [$bounds xMin] <= [$box xMin] && [$box xMax] <= [$bounds xMax]} {
        set row_span [list [$bounds xMin] [$bounds xMax]]
      }
    }
    set site ""
    foreach step {0 -1 1 -2 2 -3 3} {
      set x [expr {$step >= 0 ? [$box xMax] + $step * $width : [$box xMin] + $step * $width}]
      set free [expr {[llength $row_span] && [lindex $row_span 0] <= $x && $x + $width <= [lindex $row_span 1]}]
      foreach span $taken {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set free 0
        }
      }
      if {$free} {
        set site $x
        break
      }
    }
    if {$site eq ""} {
      error "metal revision: no free site beside [$connected getName]"
    }
    $open setOrient [$connected getOrient]
    $open setLocation $site [$box yMin]
    $open setPlacementStatus FIRM
  }
  detailed_placement
}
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
