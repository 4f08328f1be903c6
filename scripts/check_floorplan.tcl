# =============================================================================
# check_floorplan.tcl
# Placed layout against the floorplan and scan targets
# =============================================================================

set design   $::env(DESIGN)
set def_file $::env(DEF_FILE)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

# ---- Targets ----------------------------------------------------------------

# Utilization counts cells, taps and macros over the core. Placement comes
# before the clock tree and repair, which add a few points, so the band is
# asymmetric below the target.
set target_utilization 0.54
set utilization_band   {0.46 0.58}
set allowed_masters    {fakeregfile_128x64 fakeram_256x64 sgu_slice}
set withdrawn_masters  {fakeram_256x128 fakeram_512x64 fakeregfile_256x128}
array set expected_macros {
  sgu_slice {fakeregfile_128x64 5}
  sgu_top   {fakeram_256x64 2 sgu_slice 4}
}
array set top_signal_layer {sgu_slice M6 sgu_top M7}
array set expected_chains  {sgu_slice 4 sgu_top 20}
set channel_limit 12.0

# ---- Layout -----------------------------------------------------------------

source flow/$design.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $def_file

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  global units
  return [expr {$value / $units}]
}

# ---- Macros -----------------------------------------------------------------

set macros {}
set macro_count [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    dict incr macro_count [$master getName]
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] || [$master getType] eq "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach {name count} [dict get [array get expected_macros] $design] {
  set found [expr {[dict exists $macro_count $name] ? [dict get $macro_count $name] : 0}]
  if {$found == $count} {
    pass "$count instances of $name"
  } else {
    fail "$found instances of $name, expected $count"
  }
}
dict for {name count} $macro_count {
  if {$name in $withdrawn_masters || $name ni $allowed_masters} {
    fail "$count instances of $name, a shape that is withdrawn or not listed"
  }
}

# ---- Utilization and outline ------------------------------------------------

set core_width  [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set core_area   [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
        $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}]]

if {$design eq "sgu_slice"} {
  lassign $utilization_band low high
  if {$utilization >= $low && $utilization <= $high} {
    pass [format "utilization %.1f%% near the target of %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
  } else {
    fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  }
} else {
  set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
  set die_height [um [expr {[$die yMax] - [$die yMin]}]]
  set aspect     [expr {$die_width / $die_height}]
  if {$aspect >= 1.7 && $aspect <= 2.3} {
    pass [format "outline %.1f x %.1f um, aspect %.2f" $die_width $die_height $aspect]
  } else {
    fail [format "outline %.1f x %.1f um, aspect %.2f, not about 2:1" $die_width $die_height $aspect]
  }
}

# ---- Macro placement and keep-outs ------------------------------------------

if {$design eq "sgu_slice"} {
  foreach {pattern column slot} $macro_columns {
    set orient [dict get $column_orient $column]
    foreach inst $macros {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      # The east column stands on an M5 track, up to 0.07 um short of the edge
      set box [$inst getBBox]
      if {[$inst getOrient] ne $orient} {
        fail "[$inst getName] is [$inst getOrient], expected $orient"
      } elseif {$column eq "west" && [$box xMin] != [$core xMin]} {
        fail "[$inst getName] is not against the west core edge"
      } elseif {$column eq "east" && [$core xMax] - [$box xMax] > 0.1 * $units} {
        fail "[$inst getName] is not against the east core edge"
      } else {
        pass "[$inst getName] $orient in the $column column"
      }
    }
  }
}

lassign $macro_halo halo_x halo_y
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x * $units + 1}]
  set y0 [expr {[$box yMin] - $halo_y * $units + 1}]
  set x1 [expr {[$box xMax] + $halo_x * $units - 1}]
  set y1 [expr {[$box yMax] + $halo_y * $units - 1}]
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {[$master isBlock] || ![$master isCore]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell inside a macro keep-out"
} else {
  fail "$intruders cells inside macro keep-outs"
}

if {$design eq "sgu_top"} {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "sgu_slice"} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set previous ""
  set index 0
  foreach entry $slices {
    set inst [lindex $entry 1]
    set box  [$inst getBBox]
    if {![string match "*u_slice$index" [$inst getName]]} {
      fail "slice number $index from the west is [$inst getName]"
    }
    # The rows under the slices hold the memory-port buffers
    if {[um [expr {[$box yMin] - [$core yMin]}]] > $buffer_rows + 1.0} {
      fail "[$inst getName] is not against the south core edge"
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$channel > $channel_limit} {
        fail [format "channel of %.1f um west of %s" $channel [$inst getName]]
      } else {
        pass [format "channel of %.1f um west of %s" $channel [$inst getName]]
      }
    }
    set previous $inst
    incr index
  }
}

# ---- Pin sides --------------------------------------------------------------

proc pin_side {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
  }
  return none
}

if {$design eq "sgu_slice"} {
  set side_rules $pin_sides
  lappend side_rules top $clock_pin
} else {
  set side_rules [list top [concat $clock_pin $corner_pins $input_pins $lane_pins] \
                       left $west_pins bottom $slice_pins]
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {side patterns} $side_rules {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match "$pattern\\\[*" $name]} {
        set hit 1
      }
    }
    if {$hit} {
      incr checked
      set placed [pin_side $bterm]
      if {$placed ne $side} {
        incr misplaced
        if {$misplaced <= 10} {
          fail "pin $name on the $placed edge, expected $side"
        }
      }
      break
    }
  }
}
if {$misplaced == 0 && $checked > 0} {
  pass "$checked pins on their edges"
} elseif {$checked == 0} {
  fail "no pin matched the side rules"
} else {
  fail "$misplaced of $checked pins off their edges"
}

# ---- Routing layers ---------------------------------------------------------

set top_layer [lindex [split $signal_layers -] end]
set limit_layer $top_signal_layer($design)
if {[string range $top_layer 1 end] <= [string range $limit_layer 1 end]} {
  pass "signal layers $signal_layers within $limit_layer"
} else {
  fail "signal layers $signal_layers reach above $limit_layer"
}
if {$design eq "sgu_slice"} {
  if {$supply_pin_layers eq "M6"} {
    pass "supply pins on M6"
  } else {
    fail "supply pins on $supply_pin_layers, expected M6"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
          fail "supply wire of [$net getName] on [$layer getName]"
          break
        }
      }
    }
  }
}

# ---- Scan chains ------------------------------------------------------------

# A chain runs from scan_in[k] through the SI and QN pins of scan flops, with
# nothing but buffers and inverters between them, to scan_out[k].
proc next_on_chain {net {depth 16}} {
  set found {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match "SDF*" [$master getName]] && $pin eq "SI"} {
      lappend found [list flop [$iterm getInst]]
    } elseif {[$master getName] eq "sgu_slice" && [string match "scan_in*" $pin]} {
      lappend found [list block $iterm]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  if {[llength $found] > 0 || $depth == 0} {
    return $found
  }

  # Scan paths may pass repair buffers on their way to the next flop
  foreach buffer $buffers {
    set out [output_net $buffer]
    if {$out ne "NULL"} {
      set found [concat $found [next_on_chain $out [expr {$depth - 1}]]]
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set on_chain [dict create]
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {$net ne "NULL" && $ended eq ""} {
    set next [next_on_chain $net]
    set steps [llength $next]
    if {$steps != 1} {
      set ended "branch of $steps after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      flop {
        incr length
        dict set on_chain [$object getName] [$bterm getName]
        set net [output_net $object]
      }
      block {
        set ended "through [[$object getInst] getName]"
      }
      port {
        set ended "at [$object getName]"
      }
    }
  }
  if {[string match "at scan_out*" $ended] || [string match "through *" $ended]} {
    incr chains
    puts "chain [$bterm getName]: $length flops, ends $ended"
  } else {
    fail "chain [$bterm getName] breaks: $ended"
  }
}
if {$chains == $expected_chains($design)} {
  pass "$chains scan chains"
} else {
  fail "$chains scan chains, expected $expected_chains($design)"
}

set unscanned 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match "SDF*" $name] && ![dict exists $on_chain [$inst getName]]} {
    incr unscanned
  }
  if {[string match "DFFH*" $name]} {
    incr unscanned
  }
}
if {$unscanned == 0} {
  pass "every flop with a scan twin is on a chain"
} else {
  fail "$unscanned flops off the chains"
}

# ---- Threshold mix ----------------------------------------------------------

set slvt_limit 0.32
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr logic_cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells > 0 ? double($slvt_cells) / $logic_cells : 1.0}]
if {$logic_cells > 0 && $slvt_share <= $slvt_limit} {
  pass [format "SLVT %.1f%% of %d cells" [expr {100 * $slvt_share}] $logic_cells]
} else {
  fail [format "SLVT %.1f%% of %d cells, over %.0f%%" [expr {100 * $slvt_share}] $logic_cells [expr {100 * $slvt_limit}]]
}

# ---- Verdict ----------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
