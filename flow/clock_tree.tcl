# ==============================================================================
# clock_tree.tcl
# Clock tree, timing repair at both corners
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 7_detail_place
setup_design
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ---- Macro clock pins off the tree --------------------------------------------

# The tree builder puts macro clock pins on a tree of their own, clocked well
# before the registers. They are taken off the clock here and hung on the
# register tree once it stands.
set hung {}
foreach inst [macro_instances] {
  set master [[$inst getMaster] getName]
  if {![dict exists $hung_clock_pins $master]} {
    continue
  }
  foreach pin [dict get $hung_clock_pins $master] {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "clock pin [$inst getName]/$pin is not on a clock port's net"
    }
    lappend hung [list $iterm [[lindex [$net getBTerms] 0] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $hung] macro clock pins held back"

# ---- Tree --------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
if {[info exists trunk_cell]} {
  source $flow_dir/clock_trunk.tcl
}
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
  -max_skew $clock_max_skew -apply_ndr half
set_propagated_clock [all_clocks]
keep_port_nets

# ---- Macro clock pins on the register tree -----------------------------------

# Each macro gets a buffer of its own beside its clock pins, driven from the
# net that feeds the nearest leaf buffer, or a level or more above it where
# the level asks, so that it is clocked like the registers around it. A leaf is a net of the tree that drives
# register clock pins and reaches the clock port through buffers alone, so
# it is never behind a clock gate.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ungated_from {net port} {
  for {set hop 0} {$hop < 64} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc leaf_drivers {port} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"
          && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    set driver [driver_of $net]
    if {$registers && $driver ne "" && [ungated_from $net $port]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

set pins_by_macro [dict create]
foreach entry $hung {
  lassign $entry iterm port
  dict lappend pins_by_macro [[$iterm getInst] getName] $entry
}

set master [[ord::get_db] findMaster $clock_macro_cell]
set leaves_by_port [dict create]
set count 0
dict for {name entries} $pins_by_macro {
  lassign [lindex $entries 0] first port
  if {![dict exists $leaves_by_port $port]} {
    dict set leaves_by_port $port [leaf_drivers $port]
  }
  set box [$first getBBox]
  set px  [expr {([$box xMin] + [$box xMax]) / 2}]
  set py  [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf [dict get $leaves_by_port $port] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  if {$best eq ""} {
    error "clock $port has no ungated leaf for $name"
  }
  set feed [[[lindex $best 0] findITerm A] getNet]
  for {set level 0} {$level < $macro_clock_lift} {incr level} {
    set driver [driver_of $feed]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }

  # The buffer starts at the pins, and the legalizer takes it out of the
  # macro's halo.
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
  set net    [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  puts [format "clock tree: %s on clkbuf_macro_%d, fed from %s" $name $count [$feed getName]]
  incr count
}

# ---- Branch balance ----------------------------------------------------------

if {[info exists trunk_cell]} {
  balance_branches [branch_groups]
}

# ---- Clock trunk rule --------------------------------------------------------

# The tree builder gives the upper half of its levels twice the least
# spacing. The clock port's net and the trunk's nets, whose edges reach every
# register, get twice the width as well. The router has no shield command,
# so no clock net is shielded.
set trunk_layers [string map {- :} $clock_layers]
create_ndr -name clock_trunk -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]
set trunk_nets [list [[$block findBTerm $clock_pin] getNet]]
if {[info exists ::structure_nets]} {
  lappend trunk_nets {*}$::structure_nets
}
foreach net [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock tree: [llength [lsort -unique $trunk_nets]] trunk nets at twice the width and spacing"

# ---- Scan order by clock leaf ---------------------------------------------------

source $flow_dir/scan_reorder.tcl
estimate_parasitics -placement
reorder_scan_chains [concat {*}[dict values $scan_chains]]

# ---- Port budgets behind the tree ---------------------------------------------

# The port delays count from the mean clock arrival, which the tree has only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# ---- Repair ------------------------------------------------------------------

estimate_parasitics -placement
repair_electrical
repair_setup
if {$clock_tree_hold} {
  repair_hold
}

# ---- Legal placement ---------------------------------------------------------

detailed_placement
check_placement -verbose

# ---- Checks ------------------------------------------------------------------

check_macros
check_supplies
check_constraints
save_stage 8_clock_tree
report_stage 8_clock_tree
report_clocks 8_clock_tree
