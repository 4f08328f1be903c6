# ==============================================================================
# spare_cells.tcl
# Spare cell groups beside the likeliest changes
# ==============================================================================

# Sourced after global placement, ahead of the scan stitch, so that the
# spare flops join the chains by location and the clock tree is built with
# them. Each group stands where the units' registers need it and is
# legalized with the rest by detailed placement.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc clock_port_net {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return $net
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "register [$flop getName] reaches no clock port"
}

# ---- Registers of the units ------------------------------------------------------

set registers {}
set sites_file $build_dir/5_global_place/spare_registers.txt
file mkdir [file dirname $sites_file]
set file [open $sites_file w]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  foreach unit $spare_units {
    if {[string match $unit* $name]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      puts $file "$name $x $y"
      lappend registers [list $inst $x $y]
      break
    }
  }
}
close $file

# Groups are sited a tenth inside the reach, since legalizing moves them.
set sites [exec python3 $flow_dir/spare_sites.py $sites_file [expr {0.9 * $spare_reach}] {*}$spare_anchors]
set sites [split [string trim $sites] \n]
if {[info exists ::env(SPARE_GROUP_LIMIT)]} {
  set sites [lrange $sites 0 [expr {$::env(SPARE_GROUP_LIMIT) - 1}]]
}
puts "spare cells: [llength $registers] registers, [llength $sites] groups"

# ---- Groups ----------------------------------------------------------------------

# Gate inputs are tied, NAND-type gates high and the rest low, and outputs
# stay open. The flops are ordinary scan registers with their data tied low,
# and their scan inputs too until the stitch.
set scan_enable [[$block findBTerm scan_en] getNet]
set group 0
foreach site $sites {
  lassign $site x y
  set prefix [format spare_g%02d $group]

  set nearest ""
  foreach entry $registers {
    lassign $entry inst rx ry
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $inst $distance]
    }
  }
  set clock [clock_port_net [lindex $nearest 0]]

  set cells {}
  set ties [dict create]
  foreach {kind master} {tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R} {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    set net  [odb::dbNet_create $block ${prefix}_[expr {$kind eq "tiehi" ? "high" : "low"}]]
    [$inst findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]] connect $net
    dict set ties $kind $net
    $inst setDoNotTouch 1
    lappend cells $inst
  }
  foreach {kind count} $spare_mix {
    set masters [dict get $spare_masters $kind]
    for {set k 0} {$k < $count} {incr k} {
      set master [$db findMaster [lindex $masters [expr {$k % [llength $masters]}]]]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        switch -- $kind/[$mterm getName] {
          flop/CLK { $iterm connect $clock }
          flop/SE  { $iterm connect $scan_enable }
          flop/SI  { $iterm connect [dict get $ties tielo] }
          default {
            set tie [expr {$kind in {nand2 oai22} ? "tiehi" : "tielo"}]
            $iterm connect [dict get $ties $tie]
          }
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }

  # Cells start in a tight block round the site
  set columns 6
  set index 0
  foreach inst $cells {
    set cx [expr {round(($x + (($index % $columns) - $columns / 2) * 0.6) * $units)}]
    set cy [expr {round(($y + (($index / $columns) - 2) * 0.27) * $units)}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr index
  }
  # The legalizer keeps other cells out of a region, so a group sited in one
  # joins it and stays by the registers it serves.
  set region_name ""
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$region_name eq "" && [$box xMin] <= $x * $units && $x * $units <= [$box xMax]
          && [$box yMin] <= $y * $units && $y * $units <= [$box yMax]} {
        set region_group [lindex [$region getGroups] 0]
        if {$region_group eq ""} {
          continue
        }
        set region_name [$region getName]
        foreach inst $cells {
          $region_group addInst $inst
        }
      }
    }
  }
  if {$region_name ne ""} {
    puts "spare cells: $prefix joins region $region_name"
  }

  puts [format "spare cells: %s at (%.1f, %.1f) um, %d cells, clocked from %s, nearest register %s" \
    $prefix $x $y [llength $cells] [$clock getName] [[lindex $nearest 0] getName]]
  incr group
}

# The timer finds the new clock pins only once the clocks are made again.
read_constraints $::env(SDC_FILE)
