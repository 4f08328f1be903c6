# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched in placement order
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 5_global_place
setup_design

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ---- Netlist walks -----------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The clock port behind a flop, through clock gates and buffers.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The one flop that a flop feeds and nothing else, as the first stage of a
# synchronizer feeds its second.
proc sole_follower {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set hop 0} {$hop < 3} {incr hop} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      return ""
    }
    set load   [lindex $loads 0]
    set cell   [$load getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $cell : ""}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$cell findITerm Y] getNet]
  }
  return ""
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Removes the buffers and tie cell that held a scan output low.
proc remove_dangling {net} {
  while {[llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$cell getMaster] getName]]} {
      return
    }
    set input [$cell findITerm A]
    set next  [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    if {$next eq "NULL"} {
      return
    }
    set net $next
  }
}

# ---- Flops by clock ----------------------------------------------------------

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
  }
}

# Each flop gets a position along the edge of the scan ports (across) and
# its distance from that edge (depth).
set core      [$block getCoreArea]
set domains   [dict create]
set across    [dict create]
set depth     [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port $inst]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend domains $clock $inst
  lassign [$inst getLocation] x y
  switch $scan_edge {
    north { dict set across $inst $x; dict set depth $inst [expr {[$core yMax] - $y}] }
    west  { dict set across $inst $y; dict set depth $inst [expr {$x - [$core xMin]}] }
  }
}

# ---- Chains ------------------------------------------------------------------

# The flops of a clock are cut into one stripe a chain, side by side along
# the edge of the scan ports. Each chain runs away from that edge in one half
# of its stripe and back in the other, so that both of its ends lie near the
# ports. A flop that alone feeds another is kept right before it, so that no
# chain ends on a synchronizer's first stage and the second stage stays the
# first one's only load.
foreach clock [dict keys $domains] {
  if {![dict exists $scan_chains $clock]} {
    error "scan flops on $clock have no chain"
  }
}

set report {}
foreach {clock bits} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flop is clocked from $clock"
  }
  set flops [dict get $domains $clock]
  set follows [dict create]
  set led     [dict create]
  foreach flop $flops {
    set next [sole_follower $flop]
    if {$next ne "" && $next ne $flop && ![dict exists $led $next]} {
      dict set follows $flop $next
      dict set led $next 1
    }
  }

  set groups {}
  set seen [dict create]
  set starts {}
  foreach flop $flops {
    if {![dict exists $led $flop]} {
      lappend starts $flop
    }
  }
  foreach start [concat $starts $flops] {
    if {[dict exists $seen $start]} {
      continue
    }
    set group {}
    set flop $start
    while {$flop ne "" && ![dict exists $seen $flop]} {
      dict set seen $flop 1
      lappend group $flop
      set flop [expr {[dict exists $follows $flop] ? [dict get $follows $flop] : ""}]
    }
    lappend groups [list [dict get $across $start] [dict get $depth $start] $group]
  }
  set groups [lsort -real -index 0 $groups]

  set total   [llength $flops]
  set count   [llength $bits]
  set stripes [lrepeat $count {}]
  set stripe  0
  set filled  0
  foreach entry $groups {
    lset stripes $stripe [concat [lindex $stripes $stripe] [list $entry]]
    incr filled [llength [lindex $entry 2]]
    if {$stripe < $count - 1 && $filled >= ($stripe + 1) * $total / double($count)} {
      incr stripe
    }
  }

  set chains {}
  foreach entries $stripes {
    set half    [expr {[llength $entries] / 2}]
    set outward [lsort -real -index 1 [lrange $entries 0 [expr {$half - 1}]]]
    set inward  [lsort -real -decreasing -index 1 [lrange $entries $half end]]
    set members {}
    foreach entry [concat $outward $inward] {
      lappend members {*}[lindex $entry 2]
    }
    lappend chains $members
  }

  foreach bit $bits members $chains {
    if {[llength $members] == 0} {
      error "scan chain $bit on $clock is empty"
    }
    set in_port [$block findBTerm "scan_in\[$bit\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $in_port connect $net
    }
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
    }

    set out_port [$block findBTerm "scan_out\[$bit\]"]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      $out_port disconnect
      remove_dangling $old
    }
    $out_port connect $net

    set length [llength $members]
    lappend report [list $bit $clock $length [expr {$length % 2 ? "yes" : "no"}] $members]
  }
}

# ---- Chain report ------------------------------------------------------------

# SDFH has only QN, so every stage inverts: a chain of odd length gives the
# complement of its scan_in data at scan_out.
file mkdir $build_dir/6_scan_stitch
set summary [open $build_dir/6_scan_stitch/scan_chains.rpt w]
set order   [open $build_dir/6_scan_stitch/scan_chains.tsv w]
puts $summary [format "%-6s %-6s %-7s %-8s %s" chain clock length inverts "first ... last"]
foreach entry $report {
  lassign $entry bit clock length inverts members
  set line [format "%-6s %-6s %-7d %-8s %s ... %s" $bit $clock $length $inverts \
              [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts $summary $line
  puts "scan chain $line"
  set position 0
  foreach flop $members {
    puts $order "$bit\t$clock\t[incr position]\t[$flop getName]"
  }
}
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} {
    continue
  }
  set net    [$port getNet]
  set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
  set source [expr {$driver eq "" ? "undriven" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  puts $summary "[$port getName] driven by $source"
}
close $summary
close $order

# ---- Checks ------------------------------------------------------------------

check_macros
check_constraints
save_stage 6_scan_stitch
report_stage 6_scan_stitch
