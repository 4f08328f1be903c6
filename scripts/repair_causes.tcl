# ==============================================================================
# repair_causes.tcl
# Added cells of the top by kind and served net
# ==============================================================================

source flow/common.tcl

proc fail {message} {
  puts "REPAIR CAUSES FAILED: $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc bus {name} {
  return [regsub {\[\d+\]$} $name {}]
}

set stage      [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "12_final"}]
set causes_dir [expr {[info exists ::env(CAUSES_DIR)] ? $::env(CAUSES_DIR)
                      : "[file dirname $build_dir]/causes"}]
set stages     [expr {[info exists ::env(LAYOUT_STAGES)] ? $::env(LAYOUT_STAGES)
                      : {2_floorplan 3_power_grid 4_scan_swap 5_global_place 6_scan_stitch
                         7_detail_place 8_clock_tree 9_route 11_eco 12_final}}]
set last [lsearch -exact $stages $stage]
if {$last < 0} {
  fail "stage $stage is not a layout stage"
}
set spef $build_dir/$stage/$design.spef
foreach file [list $::env(NETLIST) $build_dir/$stage/$design.odb $spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
file mkdir $causes_dir

# ---- Synthesized cells ---------------------------------------------------------

set channel [open $::env(NETLIST)]
set text [read $channel]
close $channel
foreach {line name} [regexp -all -inline -line {^\s+\S+\s+\\?(\S+)\s+\($} $text] {
  set original($name) 1
}
unset text
if {![array size original]} {
  fail "no cell instances in $::env(NETLIST)"
}
puts [format "synthesized cells %7d" [array size original]]

# ---- First stage of each cell --------------------------------------------------

foreach each [lrange $stages 0 $last] {
  set file $build_dir/$each/$design.def
  if {![file exists $file]} {
    fail "$file is missing"
  }
  set channel [open $file]
  set inside 0
  set listed 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [string match "COMPONENTS *" $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set name [plain $name]
      if {![info exists first($name)]} {
        set first($name) $each
      }
      incr listed
    }
  }
  close $channel
  if {!$listed} {
    fail "$file lists no COMPONENTS"
  }
}
set def_cells $listed

# ---- Design and parasitics -----------------------------------------------------

open_stage $stage
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
foreach each $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $each] : {}}]
  read_spef {*}$scope $spef
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slices [slice_instances]
if {![llength $slices]} {
  fail "the $stage database holds no slice"
}
if {[llength [$block getInsts]] != $def_cells} {
  fail "the $stage DEF lists $def_cells cells and its database [llength [$block getInsts]]"
}

# ---- Added cells ---------------------------------------------------------------

# Clock tree, taps, fill and blocks are not repair and are left out. A
# buffer from global placement is a placement buffer, while the same name
# from a later stage comes from setup repair.
set kind_names {port slew placement setup hold tie}
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
  set name   [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[info exists original($name)]} {
    continue
  }
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER)} $master]
      || [regexp {^(PHY_|TAP_|clkbuf_|clkload|delaybuf)} $name]} {
    incr skipped
    continue
  }
  if {![info exists first($name)]} {
    fail "cell $name is missing from the $stage DEF"
  }
  set kind ""
  if {[regexp {^(input|output)\d+$|^scan_(en|mode)_input\d*$} $name]} {
    set kind port
  } elseif {[regexp {^(load_slew|max_length|wire)\d+$} $name]} {
    set kind slew
  } elseif {[regexp {^rebuffer\d+$} $name]} {
    set kind [expr {$first($name) eq "5_global_place" ? "placement" : "setup"}]
  } elseif {[regexp {^(remap|split|sizeup|gate_clone|clone)\d*} $name]} {
    set kind setup
  } elseif {[regexp {^hold\d+$} $name]} {
    set kind hold
  } elseif {[regexp {^TIE(HI|LO)} $master]} {
    set kind tie
  }
  if {$kind eq ""} {
    lappend unknown $name
    continue
  }
  set added($inst) $kind

  # Buffers and inverters are walked through, other added cells drive a net
  # of their own.
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    lappend unknown $name
    unset added($inst)
    continue
  }
  set output($inst) [lindex $outputs 0]
  if {[llength $inputs] == 1} {
    set input($inst) [lindex $inputs 0]
  }
}
if {[llength $unknown]} {
  fail "[llength $unknown] added cells have no kind, first [lindex $unknown 0]"
}
puts [format "added cells %7d, clock tree, taps, fill and blocks %7d" [array size added] $skipped]

# ---- Net walk ------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# The original driver of a net, through added buffers and inverters.
proc root_of {net} {
  if {[info exists ::root_of_net($net)]} {
    return $::root_of_net($net)
  }
  set driver [driver_of $net]
  set result $driver
  if {$driver ne "" && [string match *dbITerm $driver]} {
    set inst [$driver getInst]
    if {[info exists ::input($inst)]} {
      set upstream [$::input($inst) getNet]
      set result [expr {$upstream eq "NULL" ? "" : [root_of $upstream]}]
    }
  }
  set ::root_of_net($net) $result
  return $result
}

# The original sinks of a net, through added buffers and inverters.
proc sinks_below {net} {
  if {[info exists ::sinks_of_net($net)]} {
    return $::sinks_of_net($net)
  }
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[info exists ::input($inst)]} {
      set downstream [$::output($inst) getNet]
      if {$downstream ne "NULL"} {
        lappend result {*}[sinks_below $downstream]
      }
    } else {
      lappend result $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend result $bterm
    }
  }
  set ::sinks_of_net($net) $result
  return $result
}

# ---- Places of the ends --------------------------------------------------------

# Synthesis keeps hierarchical names on registers and instantiated cells
# only. An unnamed gate, and any added cell, is placed by the named cells
# found through the gates before it (for a driver) or after it (for a sink).
proc unnamed {inst} {
  return [expr {[info exists ::added($inst)] || [regexp {^_\d+_$} [plain [$inst getName]]]}]
}

proc home {inst} {
  set name [plain [$inst getName]]
  return [expr {[string first . $name] < 0 ? "top" : [lindex [split $name .] 0]}]
}

# Ports and blocks end the walk too and are kept as labels, so that a gate
# fed by a reset synchronizer and a slice pin is not taken for a reset.
proc cone {inst direction} {
  if {[info exists ::cone_of($inst,$direction)]} {
    return $::cone_of($inst,$direction)
  }
  set ::cone_of($inst,$direction) {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$direction eq "after" && [$iterm isOutputSignal]} {
      set next {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          lappend next [$sink getInst]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend found cone:port:[bus [$bterm getName]]
      }
    } elseif {$direction eq "before" && [$iterm isInputSignal]} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      if {[string match *dbBTerm $driver]} {
        lappend found cone:port:[bus [$driver getName]]
        continue
      }
      set next [list [$driver getInst]]
    } else {
      continue
    }
    foreach other $next {
      if {[[$other getMaster] isBlock]} {
        lappend found cone:block
      } elseif {[unnamed $other]} {
        lappend found {*}[cone $other $direction]
      } elseif {![string match clkbuf_* [$other getName]]} {
        lappend found cone:[home $other]
      }
    }
  }
  set ::cone_of($inst,$direction) [lsort -unique $found]
  return $::cone_of($inst,$direction)
}

proc labels {ends role} {
  set result {}
  foreach end $ends {
    if {[string match *dbBTerm $end]} {
      lappend result port:[bus [$end getName]]
      continue
    }
    set inst   [$end getInst]
    set master [$inst getMaster]
    set pin    [bus [[$end getMTerm] getName]]
    if {[$master isBlock]} {
      lappend result [expr {[$master getName] eq "sgu_slice" ? "slice:$pin" : "ram:$pin"}]
    } elseif {[unnamed $inst]} {
      lappend result {*}[cone $inst [expr {$role eq "driver" ? "before" : "after"}]]
    } else {
      lappend result cell:[home $inst]:$pin
    }
  }
  return [lsort -unique $result]
}

# ---- Classes -------------------------------------------------------------------

proc any {labels pattern} {
  return [expr {[llength [lsearch -all -regexp $labels $pattern]] > 0}]
}

proc every {labels pattern} {
  return [expr {[llength $labels] && [llength [lsearch -all -regexp $labels $pattern]] == [llength $labels]}]
}

# The scan enables, resets and reset synchronizers come first, because
# their nets reach every part of the top. A net whose sinks are all scan
# inputs or enables belongs to them too. An unnamed driver counts as a reset
# only when every named cell before it is a reset synchronizer, so that the
# gates that mix the reset into data stay with the data.
proc classify {drivers sinks domains} {
  set ends [concat $drivers $sinks]
  if {[any $drivers {^port:(scan_|rst_n$|presetn$)}] || [any $drivers {^cell:u_\w*reset\w*_sync:}]
      || [every $drivers {^cone:u_\w*reset\w*_sync$}] || [any $sinks {^cell:u_\w*reset\w*_sync:}]
      || [any $sinks {^slice:(rst_n|scan_)}] || [any $sinks {^port:scan_}]
      || [every $sinks {^cell:.*:(SE|SI)$}]} {
    return scan_reset
  }
  if {[any $ends {^(port|slice|cone:port):(idx|val)_}]} {
    return memory
  }
  if {[any $ends {^(port|cone:port):(lane|desc|rowptr)_}]} {
    return lane_ports
  }
  if {[any $sinks {^slice:cfg_}]} {
    return config
  }
  if {[any $ends {^slice:(work|head|stat)_}]} {
    return work_head
  }
  if {([any $drivers {^(cell|cone):g_head\[}] && [any $sinks {^(cell|cone):g_lane\[}])
      || ([any $drivers {^(cell|cone):g_lane\[}] && [any $sinks {^(cell|cone):g_head\[}])} {
    return crossbar
  }
  if {[any $ends {^(port|cone:port):(apb_|pclk$)}] || ([llength $domains] && $domains eq "pclk")} {
    return apb
  }
  return strip
}

set class_names {config work_head crossbar lane_ports memory scan_reset apb strip}

# ---- Served nets ---------------------------------------------------------------

proc location {end} {
  if {[string match *dbBTerm $end]} {
    lassign [$end getFirstPinLocation] found x y
  } else {
    lassign [$end getAvgXY] found x y
  }
  if {!$found} {
    set box [expr {[string match *dbBTerm $end] ? [$end getBBox] : [[$end getInst] getBBox]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc slew {end} {
  set value [get_property [sta::db_to_sta_pin $end] slew_max]
  return [expr {$value eq "" ? 0.0 : $value}]
}

proc domains {end} {
  set names {}
  foreach clock [get_property [sta::db_to_sta_pin $end] clock_domains] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

proc end_name {end} {
  if {[string match *dbBTerm $end]} {
    return [$end getName]
  }
  return [plain [[$end getInst] getName]]/[[$end getMTerm] getName]
}

# The repair takes this as the longest wire that its strongest buffer may
# drive, from the same wire resistance and capacitance.
set long_wire [expr {[rsz::find_max_wire_length] * 1e6}]
puts [format "long wire limit %.1f um" $long_wire]

set slice_boxes [lmap inst $slices {$inst getBBox}]
set unclassified {}
foreach inst [array names added] {
  set kind $added($inst)
  if {[info exists input($inst)]} {
    set upstream [$input($inst) getNet]
    set root [expr {$upstream eq "NULL" ? "" : [root_of $upstream]}]
  } else {
    set root $output($inst)
  }
  set downstream [$output($inst) getNet]
  set sinks [expr {$downstream eq "NULL" ? {} : [sinks_below $downstream]}]
  if {$root eq "" || ![llength $sinks]} {
    lappend unclassified [plain [$inst getName]]
    continue
  }

  # Net record, once per original driver
  if {![info exists net($root)]} {
    set root_net [$root getNet]
    set all_sinks [sinks_below $root_net]
    set drivers [labels [list $root] driver]
    set root_domains [domains $root]
    set xs {}
    set ys {}
    set on_slice 0
    set sink_slew 0.0
    foreach end [concat [list $root] $all_sinks] {
      lassign [location $end] x y
      lappend xs $x
      lappend ys $y
      if {![string match *dbBTerm $end] && [[[$end getInst] getMaster] getName] eq "sgu_slice"} {
        set on_slice 1
      }
      if {$end ne $root} {
        set sink_slew [expr {max($sink_slew, [slew $end])}]
      }
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set over 0
    foreach box $slice_boxes {
      if {$x1 >= [$box xMin] && $x0 <= [$box xMax] && $y1 >= [$box yMin] && $y0 <= [$box yMax]} {
        set over 1
      }
    }
    set length [expr {double($x1 - $x0 + $y1 - $y0) / $units}]
    set net($root) [dict create \
      driver      [end_name $root] \
      class       [classify $drivers [labels $all_sinks sink] $root_domains] \
      drivers     $drivers \
      domains     $root_domains \
      fanout      [llength $all_sinks] \
      length      $length \
      slice       [expr {$on_slice ? "pin" : ($over ? "over" : "none")}] \
      long        [expr {$length > $long_wire}] \
      sink_slew   $sink_slew \
      driver_slew [slew $root]]
    foreach each $kind_names {
      dict set net($root) $each 0
    }
  }
  dict incr net($root) $kind

  # Cell class from its own downstream sinks
  set record $net($root)
  set class [classify [dict get $record drivers] [labels $sinks sink] [dict get $record domains]]
  set box [$inst getBBox]
  set cell($inst) [list $root $class \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
if {[llength $unclassified]} {
  fail "[llength $unclassified] added cells reach no original driver or sink, first [lindex $unclassified 0]"
}

# ---- Tables --------------------------------------------------------------------

set cells_file $causes_dir/repair_cells.tsv
set rows {}
foreach inst [array names cell] {
  lassign $cell($inst) root class x y
  set name [plain [$inst getName]]
  lappend rows [list $name [[$inst getMaster] getName] $added($inst) $class \
    [format %.3f $x] [format %.3f $y] $first($name) [dict get $net($root) driver]]
}
set channel [open $cells_file w]
puts $channel [join {name master kind class x y stage driver} \t]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $channel [join $row \t]
}
close $channel

set nets_file $causes_dir/repair_nets.tsv
set rows {}
foreach root [array names net] {
  set record $net($root)
  set row [list [dict get $record driver] [dict get $record class] [dict get $record fanout] \
    [format %.1f [dict get $record length]] [dict get $record slice] \
    [expr {[dict get $record long] ? "yes" : "no"}]]
  foreach each $kind_names {
    lappend row [dict get $record $each]
  }
  lappend row [format %.1f [dict get $record sink_slew]] [format %.1f [dict get $record driver_slew]]
  lappend rows $row
}
set channel [open $nets_file w]
puts $channel [join [concat {driver class fanout length_um slice long} $kind_names \
  {sink_slew_ps driver_slew_ps}] \t]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $channel [join $row \t]
}
close $channel

# ---- Summary -------------------------------------------------------------------

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

puts "\nCells by kind and first stage"
foreach inst [array names cell] {
  set name [plain [$inst getName]]
  dict incr stage_counts "$added($inst) $first($name)"
}
foreach key [lsort [dict keys $stage_counts]] {
  puts [format "  %-10s %-16s %6d" {*}$key [dict get $stage_counts $key]]
}

puts "\nCells by kind and class"
puts [format "  %-10s[string repeat { %10s} [llength $class_names]] %7s" kind {*}$class_names total]
foreach inst [array names cell] {
  dict incr counts "$added($inst) [lindex $cell($inst) 1]"
}
foreach kind [concat $kind_names total] {
  set row [list $kind]
  set sum 0
  foreach class $class_names {
    set count 0
    foreach each [expr {$kind eq "total" ? $kind_names : [list $kind]}] {
      if {[dict exists $counts "$each $class"]} {
        incr count [dict get $counts "$each $class"]
      }
    }
    lappend row $count
    incr sum $count
  }
  puts [format "  %-10s[string repeat { %10d} [llength $class_names]] %7d" {*}$row $sum]
}

puts "\nServed nets by class (length in um, worst slew at the sinks and the driver in ps)"
puts [format "  %-10s %6s %9s %9s %8s %8s %9s %9s" class nets length max fanout max sinks driver]
foreach class $class_names {
  set lengths {}
  set fanouts {}
  set sink_worst 0.0
  set driver_worst 0.0
  foreach root [array names net] {
    if {[dict get $net($root) class] ne $class} {
      continue
    }
    lappend lengths [dict get $net($root) length]
    lappend fanouts [dict get $net($root) fanout]
    set sink_worst [expr {max($sink_worst, [dict get $net($root) sink_slew])}]
    set driver_worst [expr {max($driver_worst, [dict get $net($root) driver_slew])}]
  }
  if {![llength $lengths]} {
    puts [format "  %-10s %6d" $class 0]
    continue
  }
  puts [format "  %-10s %6d %9.1f %9.1f %8d %8d %9.1f %9.1f" $class [llength $lengths] \
    [median $lengths] [tcl::mathfunc::max {*}$lengths] \
    [median $fanouts] [tcl::mathfunc::max {*}$fanouts] $sink_worst $driver_worst]
}

# A slice pin or outline on the net matches the repair's guard of block
# edges, which no sign-off limit asks for. Only what is left is set against
# the wire length.
puts "\nSlew repair cells by cause"
puts [format "  %-12s %6s %6s %10s" cause cells nets "also long"]
set causes {slice_pin over_slice long_wire neither}
foreach cause $causes {
  set cause_cells($cause) 0
  set cause_long($cause) 0
}
foreach inst [array names cell] {
  if {$added($inst) ne "slew"} {
    continue
  }
  set root [lindex $cell($inst) 0]
  set record $net($root)
  switch -- [dict get $record slice] {
    pin     {set cause slice_pin}
    over    {set cause over_slice}
    default {set cause [expr {[dict get $record long] ? "long_wire" : "neither"}]}
  }
  incr cause_cells($cause)
  set cause_net($cause,$root) 1
  if {[dict get $record long]} {
    incr cause_long($cause)
  }
}
foreach cause $causes {
  puts [format "  %-12s %6d %6d %10d" $cause $cause_cells($cause) \
    [llength [array names cause_net $cause,*]] $cause_long($cause)]
}

puts "\ncells $cells_file"
puts "nets  $nets_file"
puts "REPAIR CAUSES DONE"
