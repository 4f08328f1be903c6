# =============================================================================
# crosstalk.tcl
# laypnr's coupling-aware estimate by path class, one level, mode and corner
# =============================================================================
#
# The router's repair has its noise cures off (pnr_settings.tcl) and sign-off
# has no noise check, so this script gives laypnr's own estimate of what
# switching neighbours do to the final routed layout. It reads the routed
# wires with their couplings and times every endpoint three times: plainly,
# under set_signoff_aim with -coupling 1 (no coupling), and with -coupling 2
# (coupling as laypnr expects sign-off to find it). The aim's other factors
# are held at 1 and its port growth at 0, so that the two aimed readings
# differ by coupling alone. SS gives setup and FF gives hold. It is an
# estimate of the router and not a sign-off.
#
# Shift mode is read with the scan enable held at 1 by the constraints, and
# the registers left without a clock are counted.
#
# Environment: LEVEL (slice, top or flat), MODE, CORNER (SS or FF),
# CORE_PERIOD, RESULTS, and SLICE_ODB, SLICE_SPEF, SLICE_NETLIST, SLICE_VIEW,
# TOP_ODB, TOP_SPEF and TOP_NETLIST as the level needs them.

set level    $::env(LEVEL)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set results  $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set side     [expr {$corner eq "FF" ? "min" : "max"}]
set check    [expr {$side eq "min" ? "hold" : "setup"}]
set slices   {u_slice0 u_slice1 u_slice2 u_slice3}

source scripts/path_class_rules.tcl

# ---- Inputs -----------------------------------------------------------------

set design [expr {$level eq "slice" ? "sgu_slice" : "sgu_top"}]
set inputs(slice) {SLICE_ODB SLICE_SPEF}
set inputs(top)   {SLICE_VIEW TOP_ODB TOP_SPEF}
set inputs(flat)  {SLICE_NETLIST SLICE_SPEF TOP_NETLIST TOP_SPEF}
if {![info exists inputs($level)] || $corner ni {SS FF} || $mode ni {func shift}} {
  puts "FAIL unknown level, corner or mode: $level $corner $mode"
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
    read_db $::env(SLICE_ODB)
    read_spef -keep_capacitive_coupling $::env(SLICE_SPEF)
  }
  top {
    read_liberty $::env(SLICE_VIEW)
    read_db $::env(TOP_ODB)
    read_spef -keep_capacitive_coupling $::env(TOP_SPEF)
  }
  flat {
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design sgu_top
    read_spef -keep_capacitive_coupling $::env(TOP_SPEF)
    foreach slice $slices {
      read_spef -keep_capacitive_coupling -path $slice $::env(SLICE_SPEF)
    }
  }
}

set ::clock_tree_built 1
read_sdc constraints/${design}_${mode}.sdc

# ---- Clocked registers --------------------------------------------------------

# laypnr carries the clock through the clock gates with the scan enable held
# at 1, as the sign-off does; OpenSTA passes no edge there. A register clock
# pin without a clock arrival is counted as unclocked, and any such pin
# leaves the reading incomplete. FAULT=gates_blocked stops the clock at
# every clock gate, to see the count fail.
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "gates_blocked"} {
  set_disable_timing [get_cells -hierarchical -filter "ref_name =~ ICG*"]
}
set clock_pins [all_registers -edge_triggered -clock_pins]
set unclocked 0
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
  }
}

# ---- Readings ---------------------------------------------------------------

set channel [open $results.part w]
puts $channel [list run $level $mode $corner $::core_period]
puts $channel [format "registers %d unclocked %d" [llength $clock_pins] $unclocked]

proc aim {name} {
  switch $name {
    plain      { set_signoff_aim -off }
    coupling_1 { set_signoff_aim -share 1 -early 1 -stacks 1 -ports 0 -coupling 1 }
    coupling_2 { set_signoff_aim -share 1 -early 1 -stacks 1 -ports 0 -coupling 2 }
  }
}

proc worst {} {
  if {$::side eq "max"} {
    return [worst_slack -max]
  }
  return [worst_slack -min]
}

# Every endpoint within the slack limit keeps its worst path, and goes into
# its class as the path-class report puts it.
set slack_limit 150
proc read_classes {reading} {
  set ends [find_timing_paths -path_delay $::side -group_path_count 500000 \
              -endpoint_path_count 1 -slack_max $::slack_limit]
  foreach end $ends {
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set stop  [get_full_name [get_property $end endpoint]]
    set key   [list $reading [classify $start $stop]]
    if {![info exists ::count($key)]} {
      set ::count($key) 0
      set ::failing($key) 0
      set ::total($key) 0.0
      set ::worst($key) $slack
      set ::path($key) $end
    }
    incr ::count($key)
    if {$slack < 0} {
      incr ::failing($key)
      set ::total($key) [expr {$::total($key) + $slack}]
    }
    if {$slack < $::worst($key)} {
      set ::worst($key) $slack
      set ::path($key) $end
    }
  }
  return [llength $ends]
}

# Clock arrival at every sink, internal latency of the views included
proc read_clock {reading} {
  sta::redirect_string_begin
  report_clock_latency -clock clk -include_internal_latency -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*\n\s*([-\d.]+)\s+skew} $text -> earliest latest skew]} {
    puts $::channel "unparsed clock latency report"
    puts $text
    return
  }
  puts $::channel [format "clock %s earliest %.1f latest %.1f skew %.1f" $reading $earliest $latest $skew]
}

set readings {plain coupling_1 coupling_2}
foreach reading $readings {
  aim $reading
  set slack [worst]
  puts $channel [format "worst %s %s %.1f" $reading $check $slack]
  puts "---- $reading: worst $check at $corner ----"
  report_checks -path_delay $side -format full_clock_expanded -digits 1
  if {$reading ne "plain"} {
    puts $channel [format "endpoints %s %d under %d ps" $reading [read_classes $reading] $slack_limit]
  }
  if {$mode eq "func"} {
    read_clock $reading
  }
}

# ---- Victim nets ------------------------------------------------------------

# On the worst coupled path of each failing class, the victim is the net
# with the largest coupled capacitance. Its aggressors are the nets it
# couples to most. Routed lengths come from the level's own layout, which
# the flat reading does not load.
proc couplings_of {net} {
  sta::redirect_string_begin
  report_net_couplings -digits 3 $net
  set text [sta::redirect_string_end]
  set lines [split [string trim $text] \n]
  if {[regexp {^Net \S+: ([-\d.]+) fF, couplings not known} [lindex $lines 0] -> wire] && $wire == 0} {
    return [list 0.0 0.0 {}]
  }
  if {![regexp {^Net (\S+): ([-\d.]+) fF, coupled ([-\d.]+)} [lindex $lines 0] -> name wire coupled]} {
    error "unparsed coupling report for [get_full_name $net]: [lindex $lines 0]"
  }
  set aggressors {}
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\s+(\S+)\s+([-\d.]+)$} $line -> other value]} {
      lappend aggressors [list $other $value]
    }
  }
  list $wire $coupled [lsort -real -decreasing -index 1 $aggressors]
}

proc routed_layers {name} {
  if {$::level eq "flat"} {
    return "not_read"
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return "unrouted"
  }
  set file [file join [file dirname $::results] wire_[pid].txt]
  report_wire_length -net $name -detailed_route -verbose -file $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  return [string map {\n " " \t " "} [string trim $text]]
}

proc victim_of {end} {
  set best {}
  foreach point [get_property $end points] {
    # A point of a path through a timing view's arc may carry no pin.
    if {[catch {get_property $point pin} pin]} {
      continue
    }
    if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    lassign [couplings_of $net] wire coupled aggressors
    if {$best eq "" || $coupled > [lindex $best 2]} {
      set best [list [get_full_name $net] $wire $coupled $aggressors]
    }
  }
  return $best
}

foreach key [lsort [array names count]] {
  lassign $key reading class
  set end $path($key)
  set start [get_full_name [get_property $end startpoint]]
  set stop  [get_full_name [get_property $end endpoint]]
  puts $channel [format "class %s %s %.1f %.1f %d %d %s %s" $reading $class \
    $worst($key) $total($key) $failing($key) $count($key) $start $stop]
  if {$reading ne "coupling_2" || $worst($key) >= 0} {
    continue
  }
  aim coupling_2
  set victim [victim_of $end]
  if {$victim eq ""} {
    puts $channel "victim $class none"
    continue
  }
  lassign $victim name wire coupled aggressors
  set share [expr {$wire > 0 ? 100.0 * $coupled / $wire : 0.0}]
  set top_three [lmap entry [lrange $aggressors 0 2] { join $entry = }]
  puts $channel [format "victim %s %s wire_fF %.2f coupled_fF %.2f coupled_share %.0f%% aggressors %s routed %s" \
    $class $name $wire $coupled $share [join $top_three ,] [routed_layers $name]]
}

# ---- Slice pin groups -------------------------------------------------------

# In the flat design, the top's coupled time at each slice input group is
# its arrival at the pins less the mean clock arrival of that slice's
# registers, and at each output group the time from the pins to the top's
# capture. Each is held to the slice's budget of the grade, which the
# slice's constraints hold.
proc slice_budgets {} {
  set stream [open constraints/sgu_slice_func.sdc]
  set text [read $stream]
  close $stream
  if {![regexp {if \{\$::core_period == 909\} \{(.*?)\n\} else \{(.*?)\n\}} $text -> at909 at833]} {
    error "the slice constraints hold no budget table"
  }
  set body [expr {$::core_period == 909 ? $at909 : $at833}]
  set budgets [dict create]
  foreach {-> name value} [regexp -all -inline {set (\w+)_budget\s+(\d+)} $body] {
    dict set budgets $name $value
  }
  return $budgets
}

proc latest_arrival {pin} {
  set latest ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9
        && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

set pin_groups {
  work_in     in  {work_valid work_group* work_mask* work_last*}
  head_credit in  {head_credit*}
  config      in  {cfg_*}
  reset       in  {rst_n}
  work_ready  out {work_ready}
  head_out    out {head_valid head_pos* head_data* head_mask* head_last*}
  status      out {stat_*}
}

proc read_pin_groups {reading budgets} {
  aim $reading
  foreach slice $::slices {
    set sum 0.0
    set sinks [lsearch -all -inline -glob [lmap pin $::clock_pins {get_full_name $pin}] $slice/*]
    foreach sink $sinks {
      set arrival [get_property [get_pins $sink] arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        error "no clock arrival at $sink"
      }
      set sum [expr {$sum + $arrival}]
    }
    if {![llength $sinks]} {
      error "no clock sinks found in $slice"
    }
    set mean [expr {$sum / [llength $sinks]}]
    puts $::channel [format "mean_clock %s %s %.1f %d" $reading $slice $mean [llength $sinks]]
    foreach {group direction patterns} $::pin_groups {
      set need ""
      set worst_pin ""
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $slice/$pattern] {
          if {$direction eq "in"} {
            set arrival [latest_arrival $pin]
            if {$arrival eq ""} {
              continue
            }
            set time [expr {$arrival - $mean}]
          } else {
            set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
            if {![llength $ends]} {
              continue
            }
            set arrival [latest_arrival $pin]
            if {$arrival eq ""} {
              continue
            }
            set time [expr {$mean + $::core_period - $arrival - [get_property [lindex $ends 0] slack]}]
          }
          if {$need eq "" || $time > $need} {
            set need $time
            set worst_pin [get_full_name $pin]
          }
        }
      }
      if {$need eq ""} {
        puts $::channel "pins $reading $slice $group none"
        continue
      }
      puts $::channel [format "pins %s %s %s need %.1f budget %d %s" $reading $slice $group $need \
        [dict get $budgets $group] $worst_pin]
    }
  }
}

if {$level eq "flat" && $mode eq "func" && $side eq "max"} {
  set budgets [slice_budgets]
  foreach reading {plain coupling_2} {
    read_pin_groups $reading $budgets
  }
}

puts $channel end
close $channel
file rename -force $results.part $results
puts "CROSSTALK WRITTEN $results"
exit 0
