# ==============================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf
# ==============================================================================

# A shift path between two flops on one leaf of the clock tree shares the
# whole clock path, and needs no hold buffer. Between leaves it does about
# one time in three, so once the tree stands the flops of each chain are
# taken leaf by leaf, in the order in which the chain first reaches each
# leaf. The first and last stage of a chain and every synchronizer pair stay
# where they are, so the ports and the chain lengths do not change.

# Setup repair before the tree can split a flop's output net with a pair of
# inverters, which leaves the next scan input behind them. Scan inputs are
# therefore followed through buffers and inverters, and one behind an odd
# number of inverters stops the stage. Data inputs are followed through
# buffers alone.
proc scan_loads {net pin {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq $pin && [string match SDFH* $master]} {
      if {$inverted} {
        error "scan input [$inst getName]/$pin is behind an odd number of inverters"
      }
      lappend found $iterm
    } elseif {[string match BUF* $master] || ($pin eq "SI" && [string match INV* $master])} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next $pin [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && [reaches_port $next $port]} {
        return 1
      }
    }
  }
  return 0
}

proc chain_flops {bit} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$bit\]"]
  set flops {}
  set loads [scan_loads [$port getNet] SI]
  while {[llength $loads] == 1} {
    set flop [[lindex $loads 0] getInst]
    if {$flop in $flops} {
      error "scan chain $bit loops at [$flop getName]"
    }
    lappend flops $flop
    set loads [scan_loads [[$flop findITerm QN] getNet] SI]
  }
  if {[llength $loads] > 1} {
    error "scan chain $bit forks after [[lindex $flops end] getName]"
  }

  # A walk that ends before the scan output would leave the rest of the
  # chain in its stitched order.
  set last [lindex $flops end]
  if {![reaches_port [[$last findITerm QN] getNet] "scan_out\[$bit\]"]} {
    error "scan chain $bit ends at [$last getName], short of scan_out\[$bit\]"
  }
  return $flops
}

proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set cell [$driver getInst]
    set next [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $next
  }
}

# The leaves are taken latest first, so that each step from one leaf to the
# next is clocked no later at its capture than at its launch and needs no
# hold buffer.
proc leaf_arrival {flop} {
  set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [$flop getName]"
  }
  return $arrival
}

proc reorder_scan_chains {bits} {
  set moved 0
  set removed {}
  foreach bit $bits {
    set flops [chain_flops $bit]

    # Units: a flop that also feeds the next one's data input stays before it.
    set units {}
    set unit  {}
    foreach flop $flops {
      if {[llength $unit]} {
        set last [lindex $unit end]
        if {[$flop findITerm D] ni [scan_loads [[$last findITerm QN] getNet] D]} {
          lappend units $unit
          set unit {}
        }
      }
      lappend unit $flop
    }
    lappend units $unit

    set rank [dict create]
    set keyed {}
    foreach unit [lrange $units 1 end-1] {
      set leaf [[[lindex $unit 0] findITerm CLK] getNet]
      if {![dict exists $rank $leaf]} {
        dict set rank $leaf [list [leaf_arrival [lindex $unit 0]] [dict size $rank]]
      }
      lappend keyed [list {*}[dict get $rank $leaf] $unit]
    }
    set middle [lmap entry [lsort -real -decreasing -index 0 [lsort -integer -index 1 $keyed]] \
                  {lindex $entry 2}]
    set order  [concat [list [lindex $units 0]] $middle [list [lindex $units end]]]

    set previous ""
    foreach unit $order {
      set first [lindex $unit 0]
      if {$previous ne ""} {
        set si   [$first findITerm SI]
        set feed [[$previous findITerm QN] getNet]
        if {[$si getNet] ne $feed} {
          lappend removed [[$si getNet] getName]
          $si disconnect
          $si connect $feed
          incr moved
        }
      }
      set previous [lindex $unit end]
    }
    if {[llength [chain_flops $bit]] != [llength $flops]} {
      error "scan chain $bit changed length while reordered"
    }
  }
  foreach name [lsort -unique $removed] {
    drop_dangling [[ord::get_db_block] findNet $name]
  }
  puts "scan reorder: $moved scan inputs moved in chains $bits"
}
