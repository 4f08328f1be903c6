# ==============================================================================
# clock_balance.tcl
# Clock branch balance by measured register arrivals
# ==============================================================================

set ::balance_extracted 0

# ---- Structure buffers ---------------------------------------------------------

set ::structure_nets {}

proc trunk_buffer {name master x y feed} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  lappend ::structure_nets $net
  return $net
}

# ---- Branch balance ---------------------------------------------------------------

# A slice's registers are clocked the slice's own insertion after its pin,
# which the slice's views give as its earliest and latest register.
proc slice_insertion {} {
  set file [open $::env(VIEWS_DIR)/sgu_slice_clock_SS.txt]
  set text [read $file]
  close $file
  if {![regexp {earliest ([-0-9.]+) latest ([-0-9.]+)} $text -> earliest latest]} {
    error "the slice's register clock latency could not be read"
  }
  return [list $earliest $latest]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# Register and macro clock pins behind a net, through buffers and gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set next [[$inst findITerm $output] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[clock_sinks $next]
      }
    } else {
      lappend sinks "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc late_arrivals {} {
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical {*/CLK */clk */rclk */wclk}] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value]} {
      dict set arrivals [plain_name [get_full_name $pin]] $value
    }
  }
  return $arrivals
}

# Each group's registers span an interval of arrival times; a group whose
# interval centre lies behind the latest centre gets a buffer in front of
# its branch root, round by round, until no group lags by more than half a
# buffer.
proc branch_centres {groups} {
  lassign [slice_insertion] inside_min inside_max
  if {!$::balance_extracted} {
    estimate_parasitics -placement
  }
  set arrivals [late_arrivals]
  set centres [dict create]
  dict for {root sinks} $groups {
    set times {}
    foreach sink $sinks {
      if {![dict exists $arrivals $sink]} {
        error "clock balance: no arrival at $sink"
      }
      set time [dict get $arrivals $sink]
      if {[string match u_slice*/clk $sink]} {
        lappend times [expr {$time + $inside_min}] [expr {$time + $inside_max}]
      } else {
        lappend times $time
      }
    }
    dict set centres $root [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $centres
}

proc delay_branch {root count} {
  global balance_cell
  set block [ord::get_db_block]
  set inst  [$block findInst $root]
  set input [$inst findITerm A]
  set feed  [$input getNet]
  lassign [$inst getLocation] x y
  set units [$block getDbUnitsPerMicron]
  set name  ${root}_delay_$count
  while {[$block findInst $name] ne "NULL"} {
    set name ${name}_[incr count]
  }
  $feed setDoNotTouch 0
  $inst setDoNotTouch 0
  $input disconnect
  set net [trunk_buffer $name $balance_cell [expr {$x / double($units)}] \
    [expr {$y / double($units)}] $feed]
  $input connect $net
  $inst setDoNotTouch 1
  $feed setDoNotTouch 1
  $net setDoNotTouch 1
}

proc balance_branches {groups} {
  global balance_rounds balance_step
  set added [dict create]
  for {set round 0} {$round < $balance_rounds} {incr round} {
    set centres [branch_centres $groups]
    set latest  [tcl::mathfunc::max {*}[dict values $centres]]
    set delayed 0
    dict for {root centre} $centres {
      puts [format "clock balance: round %d %-22s centre %6.1f ps" $round $root $centre]
      if {$latest - $centre > $balance_step / 2.0} {
        dict incr added $root
        delay_branch $root [dict get $added $root]
        incr delayed
      }
    }
    if {!$delayed} {
      break
    }
  }
  dict for {root count} $added {
    puts "clock balance: $root has $count delay buffers"
  }
}

proc branch_groups {} {
  global clock_pin
  set block [ord::get_db_block]
  return [dict create \
    clkbuf_slices [lmap inst [slice_instances] {format %s/%s [$inst getName] $clock_pin}] \
    clkbuf_strip  [clock_sinks [[[$block findInst clkbuf_strip] findITerm Y] getNet]]]
}

# On a routed design the arrivals come from the extracted wires, and the
# branch that lags gets all its delay buffers at once, one for each step.
proc balance_routed {} {
  global balance_step
  set ::balance_extracted 1
  set centres [branch_centres [branch_groups]]
  set latest  [tcl::mathfunc::max {*}[dict values $centres]]
  set added 0
  dict for {root centre} $centres {
    set count [expr {int(round(($latest - $centre) / $balance_step))}]
    puts [format "clock balance: %-22s centre %6.1f ps, %d delay buffers" $root $centre $count]
    for {set step 1} {$step <= $count} {incr step} {
      delay_branch $root eco_$step
      incr added
    }
  }
  return $added
}
