# ==============================================================================
# metal_eco.tcl
# Metal-only patch on the spare cells of a final layout
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage $::env(ECO_START)
set ::clock_tree_built 1
setup_design
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set stage     $::env(ECO_STAGE)
set stage_dir $build_dir/$stage
file mkdir $stage_dir
source $flow_dir/routed_edits.tcl

set block [ord::get_db_block]

# DEF names escape the brackets of bus registers, the patch plan does not.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal patch: no instance $name"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal patch: $name has no pin $pin"
  }
  return $iterm
}

# A net named @INSTANCE/PIN is the net on that pin, made if the pin is open.
proc plan_net {name} {
  set block [ord::get_db_block]
  if {[regexp {^@(.+)/([^/]+)$} $name -> inst pin]} {
    set iterm [find_iterm $inst $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block metal_eco_[string map {. _ [ _ ] _ $ _} $inst]_$pin]
    }
    return [$iterm getNet]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# ---- Patch -------------------------------------------------------------------

set standing [cell_places]
set wired    [net_pins]
global_route -start_incremental

# Spare gates are kept from repair, and port nets are held. Both are freed
# for the edit alone and the nets held again after it.
proc free_pin {iterm} {
  global held_nets
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

proc join_pin {iterm net} {
  global held_nets
  free_pin $iterm
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
  $iterm connect $net
}

set held_nets {}
set plan [open $::env(ECO_PLAN)]
set connections 0
while {[gets $plan line] >= 0} {
  switch -- [lindex $line 0] {
    connect {
      lassign $line - inst pin name
      set iterm [find_iterm $inst $pin]
      join_pin $iterm [plan_net $name]
      incr connections
    }
    revision {
      # The loads move from the connected tie to the other one of the pair.
      lassign $line - prefix tie
      set from [find_iterm $prefix.u_[expr {$tie eq "high" ? "low" : "high"}] [expr {$tie eq "high" ? "L" : "H"}]]
      set to   [find_iterm $prefix.u_$tie [expr {$tie eq "high" ? "H" : "L"}]]
      if {[$to getNet] eq "NULL"} {
        join_pin $to [odb::dbNet_create $block metal_eco_[string map {. _ [ _ ] _} $prefix]_$tie]
      }
      foreach load [[$from getNet] getITerms] {
        if {$load ne $from} {
          join_pin $load [$to getNet]
          incr connections
        }
      }
    }
    default {
      error "metal patch: unknown plan line $line"
    }
  }
}
close $plan
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}
puts "metal patch: $connections pins connected"

# ---- Frozen cells ------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $standing $name]
      || [dict get $standing $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $standing]} {
  error "metal patch: $changed cells were added, moved or resized"
}

# ---- Route -------------------------------------------------------------------

# Only the nets whose pins changed lose their wires and are routed again.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $wired $name] || [dict get $wired $name] ne [pin_names $net]} {
    lappend touched $net
  }
}
set report [open $stage_dir/touched_nets.txt w]
foreach net $touched {
  puts $report [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $report
puts "metal patch: [llength $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

set violations_file $stage_dir/violations.rpt
detailed_route -output_drc $violations_file -verbose 1
set violations 0
if {[file exists $violations_file]} {
  set file [open $violations_file]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "metal patch: detailed route left $violations violations"

# ---- Views -------------------------------------------------------------------

check_placement -verbose
global_connect
write_db  $stage_dir/$design.odb
write_def $stage_dir/$design.def
set supply_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend supply_only [$master getName]
    }
  }
}
write_verilog -remove_cells $supply_only $stage_dir/$design.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$design.spef
foreach each $corners {
  read_spef -corner $each $stage_dir/$design.spef
}

# ---- Timing ------------------------------------------------------------------

set report $stage_dir/timing.rpt
file delete $report
foreach command {
  {report_worst_slack -max -digits 1}
  {report_worst_slack -min -digits 1}
  {report_checks -path_delay max -corner SS -group_path_count 3 -format full_clock_expanded -digits 1}
  {report_checks -path_delay min -corner FF -group_path_count 3 -format full_clock_expanded -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $report -append $command
}

# The registers that the patch feeds, setup at SS and hold at FF
proc report_patch_ends {kind corner} {
  set ends [get_pins -of_objects [get_nets metal_eco_d*] -filter "direction == input"]
  report_checks -path_delay $kind -corner $corner -to $ends -group_path_count 12 \
    -endpoint_path_count 1 -format end -digits 1
}
tee -file $report -append {report_patch_ends max SS}
tee -file $report -append {report_patch_ends min FF}
report_clocks $stage

if {$violations} {
  error "metal patch: the route left $violations violations, listed in $violations_file"
}
