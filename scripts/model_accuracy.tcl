# =============================================================================
# model_accuracy.tcl
# Liberty views of both levels against flat timing
# =============================================================================

set step  $::env(STEP)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set out   $::env(ACCURACY_DIR)

# ---- Limits -----------------------------------------------------------------

# A view may be off the flat timing by at most 10 ps, or by 5% of the path's
# own delay where that is less. The path's delay is taken from the flat
# timing, from the clock pin of its launching register (or from its input
# port) to its endpoint, so the external delay does not widen the limit.
set absolute_limit 10.0
set relative_limit 0.05

# ---- Listed differences -----------------------------------------------------

# Rows over the limit whose cause is known and that the view cannot carry.
# A listed row that comes within the limit fails the check, so the list
# stays true.
set listed {
  {top SS rst_n in setup} "the reset bound is a maximum delay that ignores clock latency, which no Liberty arc can carry"
  {top FF rst_n in setup} "the reset bound is a maximum delay that ignores clock latency, which no Liberty arc can carry"
  {top SS presetn in setup} "the reset bound is a maximum delay that ignores clock latency, which no Liberty arc can carry"
  {top FF presetn in setup} "the reset bound is a maximum delay that ignores clock latency, which no Liberty arc can carry"
}

# ---- Port groups ------------------------------------------------------------

set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_groups    {idx val work head cfg stat rst_n}
set top_groups      {desc rowptr lane apb presetn idx val rst_n}

proc port_group {name groups} {
  foreach group $groups {
    if {$name eq $group || [string match ${group}_* $name]} {
      return $group
    }
  }
  return ""
}

if {$step eq "measure"} {

  set corner   $::env(CORNER)
  set timing   $::env(TIMING)
  set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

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

  # The macro libraries are read with every view, because the SRAM derate of
  # the top's constraints names them, and an empty list there would derate
  # every cell.
  read_liberty $platform/fakeregfile_128x64.lib
  read_liberty $platform/fakeram_256x64.lib

  foreach input {SLICE_NETLIST SLICE_SPEF TOP_NETLIST TOP_SPEF VIEW} {
    if {[info exists ::env($input)] && $::env($input) ne "" && ![file exists $::env($input)]} {
      puts "FAIL $input $::env($input) does not exist"
      exit 1
    }
  }

  # ---- Design -----------------------------------------------------------------

  # Port delays
  # The top's view stands alone, where no register gives a mean clock
  # arrival, so both timings of the top take the port budgets from the clock
  # edge at the port, moved by the arrival at the reference register that
  # the flat timing of the slice boundary chose. Input delays move by the
  # late arrival and output delays by the early one.
  proc ports_sdc {out corner} {
    set reference_file $out/slice_flat_$corner.txt
    if {![file exists $reference_file]} {
      puts "FAIL no reference arrivals in $reference_file"
      exit 1
    }
    set reference [dict create]
    set channel [open $reference_file]
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] eq "reference"} {
        lassign $line -> clock pin late early
        dict set reference $clock [list $late $early]
      }
    }
    close $channel
    foreach clock {clk pclk} {
      if {![dict exists $reference $clock]} {
        puts "FAIL no reference arrival of $clock in $reference_file"
        exit 1
      }
    }

    set source [open constraints/sgu_top_func.sdc]
    set ports_sdc $out/sgu_top_ports_$corner.sdc
    set copy [open $ports_sdc w]
    foreach line [split [read $source] \n] {
      if {[regexp {^source .*sdc\.tcl} $line]} {
        continue
      }
      if {[regexp {^set (core|apb)\s+\[at_mean_arrival (\w+)\]} $line -> name clock]} {
        puts $copy "set $name {-clock $clock}"
        continue
      }
      if {[regexp {^set_(input|output)_delay\s+\{\*\}\$(core|apb)\s+-(max|min)\s+([-\d.]+)\s+(.*)$} \
             $line -> direction name side budget objects]} {
        lassign [dict get $reference [expr {$name eq "core" ? "clk" : "pclk"}]] late early
        if {$direction eq "input"} {
          set shift [expr {$side eq "max" ? $late : $early}]
          set delay [expr {$budget + $shift}]
        } else {
          set shift [expr {$side eq "max" ? $early : $late}]
          set delay [expr {$budget - $shift}]
        }
        set line [format "set_%s_delay {*}\$%s -%s %.3f %s" $direction $name $side $delay $objects]
      }
      puts $copy $line
    }
    close $source
    close $copy
    return $ports_sdc
  }

  set ::clock_tree_built 1
  set instances $slice_instances
  set groups    $slice_groups

  if {$level eq "slice"} {
    if {$timing eq "view"} {
      read_liberty $::env(VIEW)
    } else {
      read_verilog $::env(SLICE_NETLIST)
    }
    read_verilog $::env(TOP_NETLIST)
    link_design sgu_top
    read_sdc constraints/sgu_top_func.sdc
    read_spef $::env(TOP_SPEF)
    if {$timing eq "flat"} {
      foreach slice $slice_instances {
        read_spef -path $slice $::env(SLICE_SPEF)
      }
    }
  } else {
    set instances {{}}
    set groups    $top_groups

    if {$timing eq "view"} {
      # One-instance test design
      # The wrapper has the top's own port names, so the same constraints
      # apply to it, and its nets from port to pin are ideal in both timings.
      set netlist [open $::env(TOP_NETLIST)]
      set declarations {}
      set names {}
      while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
          lappend declarations " $direction $range$name;"
          lappend names $name
        } elseif {[regexp {^\s*wire\s} $line] || ([llength $names] && [regexp {^\s*\w+\s+\S+\s*\(} $line])} {
          break
        }
      }
      close $netlist
      set wrapper $out/sgu_top_test.v
      set channel [open $wrapper w]
      puts $channel "module sgu_top_test ([join $names {, }]);"
      puts $channel [join $declarations \n]
      puts $channel " sgu_top u_top ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
      puts $channel "endmodule"
      close $channel

      read_liberty $::env(VIEW)
      read_verilog $wrapper
      link_design sgu_top_test
    } else {
      read_verilog $::env(SLICE_NETLIST)
      read_verilog $::env(TOP_NETLIST)
      link_design sgu_top
    }
    read_sdc [ports_sdc $out $corner]
    if {$timing eq "flat"} {
      read_spef $::env(TOP_SPEF)
      foreach slice $slice_instances {
        read_spef -path $slice $::env(SLICE_SPEF)
      }
    }
  }

  # ---- Paths across the boundary ----------------------------------------------

  # The clock pin's arrival is asked for last, because a query of the timer
  # can free the path that it is given.
  proc path_record {end side} {
    set slack [get_property $end slack]
    set from  [get_full_name [get_property $end startpoint]]
    set to    [get_full_name [get_property $end endpoint]]
    set path  [$end path]
    set start [$path start_path]
    set arrival [expr {[$path arrival] * 1e12}]
    set launch  [expr {[$start arrival] * 1e12}]
    set pins  [$path pins]
    set index [lsearch -exact $pins [$start pin]]
    if {$index >= 0 && $index + 1 < [llength $pins]} {
      set launch [get_property [lindex $pins [expr {$index + 1}]] arrival_${side}_rise]
    }
    list $slack [expr {$arrival - $launch}] $from $to
  }

  # The results are renamed into place only when every group is timed.
  set results_file $out/${level}_${timing}_$corner.txt
  set results [open $results_file.part w]
  set start_time [clock seconds]
  worst_slack -max

  foreach clock {clk pclk} {
    foreach key [array names ::clock_arrival::chosen $clock,*] {
      set pin $::clock_arrival::chosen($key)
      puts $results [list reference $clock [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }

  foreach instance $instances {
    if {$level eq "slice"} {
      set objects [get_pins $instance/*]
    } else {
      set objects [get_ports *]
    }
    set members [dict create]
    foreach object $objects {
      set name [regsub {^.*/} [get_full_name $object] {}]
      set group [port_group $name $groups]
      if {$group eq "" || $name in {clk pclk}} {
        continue
      }
      dict lappend members [list $group [get_property $object direction]] $object
    }

    dict for {key pins} $members {
      lassign $key group direction
      if {$level eq "top"} {
        set filter [expr {$direction eq "input" ? "-from" : "-to"}]
      } elseif {$timing eq "view" && $direction eq "input"} {
        set filter -to
      } else {
        set filter -through
      }
      foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        # One path comes back for each path group, and the worst is kept.
        set end {}
        foreach candidate [find_timing_paths $filter $pins -path_delay $side -group_path_count 1] {
          if {$end eq "" || [get_property $candidate slack] < [get_property $end slack]} {
            set end $candidate
          }
        }
        if {$end eq ""} {
          puts $results [list path $instance $group $direction $check none]
          continue
        }
        puts $results [list path $instance $group $direction $check {*}[path_record $end $side]]
        flush $results
      }
    }
  }
  close $results
  file rename -force $results_file.part $results_file
  puts "$level $timing $corner measured in [expr {[clock seconds] - $start_time}] s"
  exit 0
}

# ---- Comparison -------------------------------------------------------------

set corners [split $::env(CORNERS)]
set report  [open $out/model_accuracy.rpt w]
set failures 0
set rows 0

proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc read_paths {file} {
  set paths [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "path"} {
      lassign $line -> instance group direction check slack delay from to
      set port [expr {$direction eq "input" ? $from : $to}]
      dict set paths [list $group $direction $check] $instance \
        [expr {$slack eq "none" ? {} : [list $slack $delay [expr {[string first / $port] < 0}]]}]
    } elseif {[lindex $line 0] eq "reference" && [lindex $line 1] eq "clk"} {
      dict set paths reference [lrange $line 3 4]
    }
  }
  close $channel
  return $paths
}

# The port budgets count from the mean clock arrival, which each timing
# takes from a register of its own: in the flat design one inside a slice,
# with the Liberty views one of the top. A path from or to a port is
# corrected by the difference of the two references (the late arrival for
# setup, the early one for hold), so that it compares the view alone.
proc reference_offset {files direction check} {
  set index [expr {$check eq "setup" ? 0 : 1}]
  set flat  [lindex [dict get $files flat reference] $index]
  set view  [lindex [dict get $files view reference] $index]
  set sign  [expr {($direction eq "input") == ($check eq "setup") ? 1 : -1}]
  return [expr {$sign * ($flat - $view)}]
}

set heading [format "%-6s %-3s %-7s %-4s %-5s  %-17s %-17s %-16s %6s  %s" \
  Level Cnr Group Dir Check "View (ps)" "Flat (ps)" "Difference (ps)" Limit Result]
say $heading
say [string repeat - [string length $heading]]

foreach level [split $::env(LEVELS)] {
  foreach corner $corners {
    set files {}
    foreach timing {view flat} {
      set file $out/${level}_${timing}_$corner.txt
      if {![file exists $file] || [catch {read_paths $file} paths] || ![dict size $paths]} {
        say "FAIL no $timing timing of $level at $corner ($file)"
        incr failures
        continue
      }
      dict set files $timing $paths
    }
    if {[dict size $files] < 2} {
      continue
    }
    foreach timing [expr {$level eq "slice" ? {view flat} : {}}] {
      if {![dict exists $files $timing reference]} {
        say "FAIL no reference arrival of clk in the $timing timing of $level at $corner"
        incr failures
      }
    }
    foreach key [lsort [dict keys [dict merge {*}[dict values $files]]]] {
      if {$key eq "reference"} {
        continue
      }
      lassign $key group direction check
      incr rows
      set faults {}
      set worst [dict create view {} flat {}]
      set largest {}
      set instances {}
      dict for {timing paths} $files {
        if {[dict exists $paths $key]} {
          lappend instances {*}[dict keys [dict get $paths $key]]
        }
      }
      set instances [lsort -unique $instances]

      foreach instance $instances {
        foreach timing {view flat} {
          set paths [dict get $files $timing]
          set found [expr {[dict exists $paths $key $instance] ? [dict get $paths $key $instance] : {}}]
          set $timing $found
          if {[llength $found] >= 2} {
            set slack [lindex $found 0]
            set current [dict get $worst $timing]
            if {$current eq "" || $slack < [lindex $current 0]} {
              dict set worst $timing [list $slack $instance]
            }
          }
        }
        # A path in one timing and none in the other is a fault of the view.
        if {[llength $view] != [llength $flat]} {
          lappend faults "$instance: a path in one timing only"
          continue
        }
        if {[llength $view] < 2} {
          continue
        }
        set difference [expr {[lindex $view 0] - [lindex $flat 0]}]
        if {$level eq "slice" && [lindex $flat 2]
            && [dict exists $files view reference] && [dict exists $files flat reference]} {
          set offset [reference_offset $files $direction $check]
          set difference [expr {$difference - $offset}]
        }
        set limit [expr {min($absolute_limit, $relative_limit * abs([lindex $flat 1]))}]
        if {$largest eq "" || abs($difference) - $limit > [lindex $largest 2]} {
          set largest [list $difference $instance [expr {abs($difference) - $limit}] $limit]
        }
      }

      set cells {}
      foreach timing {view flat} {
        lassign [dict get $worst $timing] slack instance
        if {$slack eq ""} {
          lappend cells none
        } else {
          lappend cells [format "%8.1f %-8s" $slack $instance]
        }
      }
      if {$largest eq ""} {
        lappend cells "" ""
        set verdict [expr {[llength $faults] ? "FAIL" : "none"}]
      } else {
        lassign $largest difference instance excess limit
        lappend cells [format "%+7.1f %-8s" $difference $instance] [format "%6.1f" $limit]
        set verdict [expr {$excess > 0 || [llength $faults] ? "FAIL" : "pass"}]
      }
      set row [list $level $corner $group [expr {$direction eq "input" ? "in" : "out"}] $check]
      set reason ""
      foreach {entry text} $listed {
        if {$entry eq $row} {
          set reason $text
        }
      }
      if {$reason ne "" && $verdict eq "FAIL" && ![llength $faults]} {
        set verdict listed
        lappend faults "listed: $reason"
      } elseif {$reason ne ""} {
        set verdict FAIL
        lappend faults "listed, but within the limit: the listing is stale"
      }
      if {$verdict eq "FAIL"} {
        incr failures
      }
      say [format "%-6s %-3s %-7s %-4s %-5s  %-17s %-17s %-16s %6s  %s" \
        $level $corner $group [expr {$direction eq "input" ? "in" : "out"}] $check {*}$cells $verdict]
      foreach fault $faults {
        say "       $fault"
      }
    }
    if {$level eq "slice" && [dict exists $files view reference] && [dict exists $files flat reference]} {
      lassign [dict get $files flat reference] flat_late flat_early
      lassign [dict get $files view reference] view_late view_early
      say [format "%-6s %-3s port reference: flat %.1f late, %.1f early; view %.1f late, %.1f early" \
        $level $corner $flat_late $flat_early $view_late $view_early]
    }
  }
}

say ""
say "Difference is view minus flat slack on the same instance, the largest"
say "against its limit of the four; a positive one means the view is optimistic."
say "Paths from or to a port are corrected by the difference of the two port"
say "references, so that the difference is that of the view alone."
if {$rows == 0} {
  incr failures
}
if {$failures > 0} {
  say "MODEL ACCURACY FAILED: $failures items over 10 ps or 5% of the path, or not timed, in $rows rows"
  close $report
  exit 1
}
say "MODEL ACCURACY PASSED: $rows rows within 10 ps and 5% of the path"
close $report
exit 0
