# =============================================================================
# port_timing.tcl
# Worst setup and hold per port group
# =============================================================================

set level    $::env(LEVEL)
set corner   $::env(CORNER)
set mode     $::env(MODE)
set results  $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ---- Inputs -----------------------------------------------------------------

set design [expr {$level eq "slice" ? "sgu_slice" : "sgu_top"}]
set sdc_file constraints/${design}_${mode}.sdc
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  set sdc_file $::env(SDC_FILE)
}

set inputs(slice) {SLICE_NETLIST SLICE_SPEF}
set inputs(top)   {SLICE_VIEW TOP_NETLIST TOP_SPEF}
set inputs(flat)  {SLICE_NETLIST SLICE_SPEF TOP_NETLIST TOP_SPEF}
if {![info exists inputs($level)]} {
  puts "FAIL unknown level $level"
  exit 1
}
foreach input $inputs($level) {
  if {![info exists ::env($input)] || ![file readable $::env($input)]} {
    puts "FAIL $input is missing or unreadable"
    exit 1
  }
}
if {![file readable $sdc_file]} {
  puts "FAIL $sdc_file is missing or unreadable"
  exit 1
}

# ---- Libraries --------------------------------------------------------------

set corner_files [concat \
  [glob $platform/asap7sc7p5t_*_RVT_${corner}_nldm_2*.lib*] \
  [glob $platform/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib*] \
  [glob $platform/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*]]
foreach file [lsort $corner_files] {
  if {![string match "*SRAM*" $file] && ![string match "*_250407*" $file]} {
    read_liberty $file
  }
}

# Both macro libraries are read at every level, because the SRAM derates
# name them and an empty list there would derate every cell.
read_liberty $platform/fakeregfile_128x64.lib
read_liberty $platform/fakeram_256x64.lib

# ---- Design -----------------------------------------------------------------

# The parasitics are read before the constraints, so that the mean clock
# arrival the port budgets count from is taken on the extracted clock tree.
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

switch $level {
  slice {
    read_verilog $::env(SLICE_NETLIST)
    link_design sgu_slice
    read_spef $::env(SLICE_SPEF)
  }
  top {
    read_liberty $::env(SLICE_VIEW)
    read_verilog $::env(TOP_NETLIST)
    link_design sgu_top
    read_spef $::env(TOP_SPEF)
  }
  flat {
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design sgu_top
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
      read_spef -path $slice $::env(SLICE_SPEF)
    }
  }
}

set ::clock_tree_built 1
read_sdc $sdc_file

# ---- Port groups ------------------------------------------------------------

# Each group is a name, 1 for a memory-port group, and the filters whose
# paths it gathers. A pattern with a slash names pins, any other ports.
set index_inputs  {idx_req_ready* idx_rsp_valid* idx_rsp_tag* idx_rsp_data*}
set index_outputs {idx_req_valid* idx_req_addr* idx_req_len* idx_req_tag* idx_rsp_credit*}
set value_inputs  {val_req_ready* val_rsp_valid* val_rsp_tag* val_rsp_data*}
set value_outputs {val_req_valid* val_req_addr* val_req_len* val_req_tag* val_rsp_credit*}

proc slice_pins {patterns} {
  lmap pattern $patterns { string cat u_slice*/ $pattern }
}

if {$level eq "slice"} {
  set groups [list \
    idx_in      1 [list -from $index_inputs] \
    idx_out     1 [list -to   $index_outputs] \
    val_in      1 [list -from $value_inputs] \
    val_out     1 [list -to   $value_outputs] \
    work_in     0 {-from {work_valid work_group* work_mask* work_last*}} \
    work_ready  0 {-to   work_ready} \
    head_out    0 {-to   head_*} \
    head_credit 0 {-from head_credit*} \
    cfg         0 {-from cfg_*} \
    rst_n       0 {-from rst_n} \
    stat        0 {-to   stat_*} \
    scan        0 {-from {scan_en scan_in*} -to scan_out*}]
} else {
  # With the slice views a memory input pin of a slice is a timing check, so
  # its paths end there. In the flat design they run on into the slice.
  set slice_input_filter [expr {$level eq "top" ? "-to" : "-through"}]
  set groups [list \
    desc_in       0 {-from {desc_valid desc_data*}} \
    desc_out      0 {-to   desc_ready} \
    rowptr_in     0 {-from {rowptr_valid rowptr_data* rowptr_last}} \
    rowptr_out    0 {-to   rowptr_ready} \
    lane_out      0 {-to   {lane_valid* lane_data* lane_last*}} \
    lane_ready    0 {-from lane_ready*} \
    idx_in        1 [list -from $index_inputs] \
    idx_out       1 [list -to   $index_outputs] \
    val_in        1 [list -from $value_inputs] \
    val_out       1 [list -to   $value_outputs] \
    slice_idx_in  1 [list $slice_input_filter [slice_pins $index_inputs]] \
    slice_idx_out 1 [list -through [slice_pins $index_outputs]] \
    slice_val_in  1 [list $slice_input_filter [slice_pins $value_inputs]] \
    slice_val_out 1 [list -through [slice_pins $value_outputs]] \
    slice_work_in     0 [list $slice_input_filter [slice_pins {work_valid work_group* work_mask* work_last*}]] \
    slice_work_ready  0 [list -through [slice_pins work_ready]] \
    slice_head_out    0 [list -through [slice_pins {head_valid head_pos* head_data* head_mask* head_last*}]] \
    slice_head_credit 0 [list $slice_input_filter [slice_pins head_credit*]] \
    slice_cfg         0 [list $slice_input_filter [slice_pins cfg_*]] \
    slice_rst_n       0 [list $slice_input_filter [slice_pins rst_n]] \
    slice_stat        0 [list -through [slice_pins stat_*]] \
    apb_in        0 {-from {apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_strb*}} \
    apb_out       0 {-to   {apb_rdata* apb_ready apb_slverr}} \
    scan          0 {-from {scan_en scan_mode scan_in*} -to scan_out*}]
}

# ---- Paths ------------------------------------------------------------------

# Every endpoint of a path group keeps its worst path, so the count is the
# number of endpoints that a group reaches. The limit is far above the
# register count of the unit.
set path_limit 200000

proc group_objects {patterns} {
  set objects {}
  foreach pattern $patterns {
    if {[string first / $pattern] >= 0} {
      lappend objects {*}[get_pins -quiet $pattern]
    } else {
      lappend objects {*}[get_ports -quiet $pattern]
    }
  }
  return $objects
}

# Returns the path count and the worst path as {slack start end filter
# objects}, or an empty worst path.
proc worst_path {filters side} {
  set count 0
  set worst {}
  foreach {filter patterns} $filters {
    set objects [group_objects $patterns]
    if {![llength $objects]} {
      continue
    }
    set ends [find_timing_paths $filter $objects -path_delay $side \
                -group_path_count $::path_limit -endpoint_path_count 1]
    incr count [llength $ends]
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack \
          [get_full_name [get_property $end startpoint]] \
          [get_full_name [get_property $end endpoint]] $filter $objects]
      }
    }
  }
  list $count $worst
}

# ---- Results ----------------------------------------------------------------

# The results file appears only once every group is timed, so a run that
# stops early leaves no report to read.
set channel [open $results.part w]
puts $channel [list run $level $mode $corner]

if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    puts $channel [format "reference %s %s %.1f %.1f" [lindex [split $key ,] 0] \
      [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

foreach {group memory filters} $groups {
  set row [list group $group $memory]
  set counts {}
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    lassign [worst_path $filters $side] count worst
    lappend counts $count
    if {$worst eq ""} {
      lappend row none
      continue
    }
    lassign $worst slack start end filter objects
    lappend row [format %.1f $slack]
    puts $channel [format "worst %s %s %.1f %s %s" $group $check $slack $start $end]

    # Full report of the worst memory-port path
    if {$memory} {
      puts "---- $group $check ----"
      report_checks $filter $objects -path_delay $side -format full_clock -digits 1
    }
  }
  puts $channel [concat $row $counts]
  flush $channel
}

puts $channel end
close $channel
file rename -force $results.part $results
puts "PORT TIMING WRITTEN $results"
exit 0
