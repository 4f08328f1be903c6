# ==============================================================================
# common.tcl
# Libraries, checkpoints and checks for every stage
# ==============================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir  [file dirname [file normalize [info script]]]
set platform  $::env(FLOW_HOME)/platforms/asap7
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set_thread_count $::env(THREADS)
source $flow_dir/$design.tcl

# ---- Libraries ---------------------------------------------------------------

set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# From the clock tree on, stages load the slow and the fast corner together,
# so that hold is repaired where it is tightest.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

proc cell_libraries {corner} {
  global platform
  set libraries {}
  foreach vt {R L SL} {
    foreach group {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz
                   SEQ_*_220123.lib SIMPLE_*_211120.lib.gz} {
      set name asap7sc7p5t_[string map [list * ${vt}VT_${corner}_nldm] $group]
      lappend libraries $platform/lib/NLDM/$name
    }
  }
  return $libraries
}

foreach each $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $each] : {}}]
  foreach lib [cell_libraries $each] {
    read_liberty {*}$scope $lib
  }
  foreach macro $macro_masters {
    read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
  }
  foreach block $block_masters {
    read_liberty {*}$scope $::env(VIEWS_DIR)/${block}_$each.lib
  }
}

# ---- Design ------------------------------------------------------------------

# Only the first stage reads the netlist; the others open the checkpoint
# of the stage before them.
proc open_netlist {netlist} {
  global platform cell_lefs macro_masters block_masters design
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $block_masters {
    read_lef $::env(VIEWS_DIR)/$block.lef
  }
  read_verilog $netlist
  link_design $design
}

proc open_stage {stage} {
  global build_dir design
  read_db $build_dir/$stage/$design.odb
}

# The netlist leaves out cells with supply pins alone (taps), which have no
# logic view for simulation or the equivalence check.
proc save_stage {stage} {
  global build_dir design
  file mkdir $build_dir/$stage
  global_connect
  write_db  $build_dir/$stage/$design.odb
  write_def $build_dir/$stage/$design.def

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
  write_verilog -remove_cells $supply_only $build_dir/$stage/$design.v
}

proc setup_design {{sdc ""}} {
  global platform
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDFL*_ASAP7*
                DHL*_ASAP7* DLL*_ASAP7*}
  source $platform/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the power grid
  # analysis; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  read_constraints [expr {$sdc eq "" ? $::env(SDC_FILE) : $sdc}]

  # Settings of the router's own come from the tool set.
  if {[info exists ::env(PNR_SETTINGS)]} {
    source $::env(PNR_SETTINGS)
  }
}

# ---- Checks ------------------------------------------------------------------

# A constraint that matches nothing only warns in the timer, so every
# warning while reading the SDC stops the stage. The fast libraries lack a
# few arcs of the slow ones (STA-1122), which the first timing update behind
# the tree reports while the SDC is read; those are let through.
proc read_constraints {sdc} {
  tee -variable ::sdc_messages [list read_sdc $sdc]
  set messages [regsub -all -line {^\[WARNING STA-1122\].*$} $::sdc_messages {}]
  if {[regexp -line {^(\[WARNING|Warning)} $messages]} {
    error "the constraints in $sdc gave warnings"
  }
}

# Asynchronous resets have a maximum delay and no input delay, so that
# check is left out. Once the port delays name a reference pin behind the
# tree, the timer lists input ports that drive nothing (the ignored row
# pointer bits) as unconstrained endpoints. Those are let through by name.
proc check_constraints {} {
  tee -variable ::setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
      -loops -generated_clocks
  }
  set block  [ord::get_db_block]
  set faults {}
  set listed 0
  foreach line [split $::setup_messages \n] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
      set listed 1
    } elseif {[regexp {^Warning:} $line]} {
      set listed 0
      lappend faults $line
    } elseif {$listed && [regexp {^\s+(\S+)$} $line -> name]} {
      set port [$block findBTerm $name]
      set idle [expr {$port ne "NULL" && [$port getIoType] eq "INPUT"
                      && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)}]
      # check_setup lists an endpoint that only a set_max_delay from an
      # unclocked input times, such as a synchronizer's first stage on a
      # raw reset. It counts as constrained when a timed path reaches it.
      set pins  [get_pins -quiet $name]
      set timed [expr {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]}]
      if {!$idle && !$timed} {
        lappend faults "unconstrained endpoint $name"
      }
    }
  }
  if {[llength $faults]} {
    error "check_setup found unconstrained or unclocked paths: [lindex $faults 0]"
  }
}

# Both modes hold the scan enables by case analysis, so the timer gives
# their nets no slew and the repair of slew and capacitance passes them by.
# The case analysis is lifted while those limits are repaired.
proc repair_electrical {} {
  global slew_margin max_wire_length
  set held [get_ports -quiet {scan_en scan_mode}]
  unset_case_analysis $held
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -max_wire_length $max_wire_length
  set_case_analysis 0 $held
}

proc repair_setup {} {
  global setup_margin
  repair_timing -setup -setup_margin $setup_margin
}

# Hold is padded with the kit's delay cells, which the library's bar on
# fractional drives would keep out: one HB4xp67 gives the delay of two to
# three BUFx2 in less area.
proc repair_hold {} {
  global hold_margin
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $delay_cells
}

# Every port net is held as the port buffers left it, the port and its
# buffer alone, because a repair that splits it puts logic straight on the
# port. The port buffers are held too, since setup repair otherwise removes
# them, and a register then sits on a net that hold repair may not touch.
# It is called behind the port buffers and again once the clock trees stand
# on their ports.
proc keep_port_nets {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$port getName] in $clock_ports} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        if {[memory_port [$port getName]]} {
          hold_feed_through $inst
        }
      }
    }
  }
}

proc memory_port {name} {
  if {![info exists ::slice_pins]} {
    return 0
  }
  foreach pattern $::slice_pins {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A memory port's buffer net runs straight to the slice pin above it and is
# held as the stub that it is, so that the top never pads the memory ports,
# which the slice pads behind its own pins.
proc hold_feed_through {buffer} {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set others [lsearch -all -inline -not -exact [lmap each [$net getITerms] {$each getInst}] $buffer]
    if {[llength $others] == 1 && [[[lindex $others 0] getMaster] getName] in $::block_masters} {
      $net setDoNotTouch 1
    }
  }
}

# A guide keeps the cells whose names start with a prefix inside a box of
# the core, given in microns.
proc guide {name prefix box} {
  set block  [ord::get_db_block]
  set units  [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string equal -length [string length $prefix] $prefix $plain]
        && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "guide $name: no cell starts with $prefix"
  }
  puts [format "guide %-10s %5d cells in %s" $name $members $box]
}

# Each metal revision bit as its connected tie and its open one
proc revision_pairs {pattern} {
  set block [ord::get_db_block]
  set pairs {}
  foreach high [$block getInsts] {
    set name [$high getName]
    if {![string match $pattern $name] || ![string match *.u_high $name]} {
      continue
    }
    set low [$block findInst "[string range $name 0 end-6]u_low"]
    set pair [list $high $low]
    foreach iterm [$low getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" &&
          [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set pair [list $low $high]
      }
    }
    lappend pairs $pair
  }
  return $pairs
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [macro_instances]
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      set b [$second getBBox]
      if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin]
          && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
        puts "macros [$first getName] and [$second getName] overlap"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults illegal macro placements"
  }
  puts "macros: [llength $macros] placed legally"
}

proc check_supplies {args} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] {*}$args
    }
  }
}

# ---- Reports -----------------------------------------------------------------

proc report_stage {stage} {
  global build_dir
  set report $build_dir/$stage/timing.rpt
  file delete $report
  estimate_parasitics -placement
  foreach command {
    report_design_area
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -file $report -append $command
  }

  set counts [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set summary [open $report a]
  dict for {vt count} $counts {
    puts $summary [format "cells %-2s %6d  %5.1f %%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $summary
}

proc report_clocks {stage} {
  global build_dir
  set report $build_dir/$stage/clock.rpt
  file delete $report
  foreach command {
    {report_clock_skew -setup -digits 1}
    {report_clock_skew -hold -digits 1}
    {report_clock_latency -digits 1}
  } {
    tee -file $report -append $command
  }
}
