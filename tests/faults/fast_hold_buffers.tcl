# =============================================================================
# fast_hold_buffers.tcl
# Deliberate test bug: hold buffers of a routed level made fast
# =============================================================================

# The damaged database must fail hold, so that the ECO stage has a
# violation to find and repair.
source flow/common.tcl
open_stage 10_classes
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc hold_driver {inst} {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^hold\d+$} [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Chains of hold buffers, longest first, are swapped to the fastest
# threshold voltage until hold fails. The cells keep their size and pins, so
# the routing stays valid.
set chains {}
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  set chain [list $inst]
  set driver [hold_driver $inst]
  while {$driver ne ""} {
    lappend chain $driver
    set driver [hold_driver $driver]
  }
  lappend chains [list [llength $chain] $chain]
}
if {![llength $chains]} {
  error "no hold buffer to swap"
}

file mkdir $::env(DAMAGED_DIR)/10_classes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(DAMAGED_DIR)/10_classes/routed.spef
foreach each $corners {
  read_spef -corner $each $::env(DAMAGED_DIR)/10_classes/routed.spef
}
set swapped {}
foreach entry [lsort -integer -decreasing -index 0 $chains] {
  foreach inst [lindex $entry 1] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    lappend swapped [$inst getName]
  }
  if {[worst_slack -min] < 0} {
    break
  }
}
puts [format "damage: %d hold buffers swapped to SLVT, worst hold slack %.1f ps" \
  [llength $swapped] [worst_slack -min]]

# The clock buffers above the register at the worst hold end are then swapped
# to the slowest threshold voltage, one level a time, so that register is
# clocked later.
set path  [lindex [find_timing_paths -path_delay min] 0]
set flop  [$block findInst [get_name [get_cells -of_objects [$path endpoint]]]]
set net   [[$flop findITerm CLK] getNet]
set slowed {}
for {set level 0} {$level < 8 && [worst_slack -min] >= 0} {incr level} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF\w+)_ASAP7_75t_(L|SL)$} [[$driver getMaster] getName] -> base]} {
    break
  }
  $driver swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  lappend slowed [$driver getName]
  set net [[$driver findITerm A] getNet]
}
set hold [worst_slack -min]
puts [format "damage: clock buffers %s swapped to RVT, worst hold slack %.1f ps" [join $slowed { }] $hold]
if {$hold >= 0} {
  error "the damaged database still meets hold"
}
write_db $::env(DAMAGED_DIR)/10_classes/$design.odb
