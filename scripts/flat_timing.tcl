# =============================================================================
# flat_timing.tcl
# Flat timing, insertion and skew across both levels
# =============================================================================

set corner   $::env(CORNER)
set mode     $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures 0

# ---- Limits -----------------------------------------------------------------

# Insertion and skew are the specification's, over every register and SRAM
# clock pin of both levels, in functional mode.
set insertion_limit 600.0
set skew_limit      100.0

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
read_liberty $platform/fakeregfile_128x64.lib
read_liberty $platform/fakeram_256x64.lib

# ---- Design -----------------------------------------------------------------

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sgu_top

# The parasitics are read before the constraints, so that the mean clock
# arrival the port budgets count from is taken on the extracted clock tree.
read_spef $::env(TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/sgu_top_${mode}.sdc

# ---- Slack ------------------------------------------------------------------

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "flat %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
puts "worst setup and hold paths:"
report_checks -path_delay max -format full_clock -digits 1
report_checks -path_delay min -format full_clock -digits 1
if {$setup < 0} {
  incr failures
  puts "FAIL setup slack $setup ps"
  report_checks -path_delay max -group_path_count 5
}
if {$hold < 0} {
  incr failures
  puts "FAIL hold slack $hold ps"
  report_checks -path_delay min -group_path_count 5
}

# ---- Insertion and skew -----------------------------------------------------

if {$mode eq "func"} {
  sta::redirect_string_begin
  report_clock_latency -clock clk -include_internal_latency -digits 1
  set text [sta::redirect_string_end]
  puts $text
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n\s*([-\d.]+)\s+skew} $text -> earliest latest skew]} {
    incr failures
    puts "FAIL the clock latency report could not be read"
  } else {
    puts [format "clk insertion %.1f to %.1f ps, skew %.1f ps" $earliest $latest $skew]
    if {$latest > $insertion_limit} {
      incr failures
      puts "FAIL insertion $latest ps over $insertion_limit ps"
    }
    if {$skew > $skew_limit} {
      incr failures
      puts "FAIL skew $skew ps over $skew_limit ps"
    }
  }
}

# ---- Verdict ----------------------------------------------------------------

if {$failures > 0} {
  puts "FLAT TIMING FAILED: $failures items"
  exit 1
}
puts "FLAT TIMING PASSED"
exit 0
