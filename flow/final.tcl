# ==============================================================================
# final.tcl
# Fill, final views, extracted timing at both corners
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 11_eco
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]

set final_dir $build_dir/12_final
file mkdir $final_dir

# ---- Fill --------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ---- Views -------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches. The plain netlist leaves out taps and fill, the physical
# one keeps every instance.
check_macros
check_supplies
save_stage 12_final
write_verilog $final_dir/${design}_physical.v
write_sdc -no_timestamp $final_dir/$design.sdc

# ---- Extraction --------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach each $corners {
  read_spef -corner $each $final_dir/$design.spef
}

# ---- Timing ------------------------------------------------------------------

set report $final_dir/timing.rpt
file delete $report
foreach command {
  {report_worst_slack -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_tns -max -digits 1}
  {report_tns -min -digits 1}
} {
  tee -file $report -append $command
}
foreach each $corners {
  foreach kind {max min} {
    tee -file $report -append \
      [list report_checks -path_delay $kind -corner $each -format slack_only -digits 1]
  }
}
foreach command {
  {report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded -digits 1}
  {report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $report -append $command
}
report_clocks 12_final
