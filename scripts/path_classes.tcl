# =============================================================================
# path_classes.tcl
# Setup paths grouped by path class, for one level, mode and corner
# =============================================================================
#
# Every endpoint's worst setup path is put into the first class whose start
# and end patterns it matches, after the slice's instance name is taken off
# in the flat design. Each class gets its worst slack, the total and count of
# its negative slacks, its endpoint count and its worst path. A path that no
# named class takes goes to a class named after the modules of its start and
# end, so that nothing is left out. The named classes are those of the
# architecture's section 10.2, and the slice's and top's other port groups.

set level    $::env(LEVEL)
set corner   $::env(CORNER)
set mode     $::env(MODE)
set results  $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ---- Inputs -----------------------------------------------------------------

set design [expr {$level eq "slice" ? "sgu_slice" : "sgu_top"}]
set sdc_file constraints/${design}_${mode}.sdc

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
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      read_spef -path $slice $::env(SLICE_SPEF)
    }
  }
}

set ::clock_tree_built 1
read_sdc $sdc_file

# ---- Classes ----------------------------------------------------------------

source [file join [file dirname [info script]] path_class_rules.tcl]

# ---- Paths ------------------------------------------------------------------

# One path for each endpoint, every endpoint up to the slack limit: far above
# anything that fails, so that the named classes are measured too.
set slack_limit 150
set ends [find_timing_paths -path_delay max -group_path_count 500000 \
            -endpoint_path_count 1 -slack_max $slack_limit]

array set worst {}
array set total {}
array set failing {}
array set count {}
array set path {}
foreach end $ends {
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set stop  [get_full_name [get_property $end endpoint]]
  set class [classify $start $stop]
  if {![info exists count($class)]} {
    set count($class) 0
    set failing($class) 0
    set total($class) 0.0
    set worst($class) $slack
    set path($class) [list $start $stop]
  }
  incr count($class)
  if {$slack < 0} {
    incr failing($class)
    set total($class) [expr {$total($class) + $slack}]
  }
  if {$slack < $worst($class)} {
    set worst($class) $slack
    set path($class) [list $start $stop]
  }
}

# ---- Results ----------------------------------------------------------------

set channel [open $results.part w]
puts $channel [list run $level $mode $corner $::core_period]
puts $channel [format "endpoints %d under %d ps" [llength $ends] $slack_limit]
foreach class [lsort -command {apply {{a b} {
    expr {$::worst($a) < $::worst($b) ? -1 : ($::worst($a) > $::worst($b) ? 1 : 0)}}}} \
    [array names count]] {
  puts $channel [format "class %s %.1f %.1f %d %d %s %s" $class $worst($class) \
    $total($class) $failing($class) $count($class) {*}$path($class)]
}
puts $channel end
close $channel
file rename -force $results.part $results

# The worst path in full
report_checks -path_delay max -format full_clock_expanded -digits 1
puts "PATH CLASSES WRITTEN $results"
exit 0
