# ==============================================================================
# scan_swap.tcl
# Replace flip-flops by muxed scan flip-flops
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage 3_power_grid
setup_design

set db    [ord::get_db]
set block [ord::get_db_block]

# ---- Scan enable -------------------------------------------------------------

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "the design has no scan_en port"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# ---- Swap --------------------------------------------------------------------

# An instance cannot take a master with more pins, so each flop is rebuilt
# under its own name and in its own placement guide, on the scan master of
# the same drive and threshold.
# Flops with an asynchronous set or reset (the reset synchronizers) have no
# scan twin and stay as they are. Until the chains are stitched, each scan
# input takes its own flop's output, so that every endpoint stays timed and
# each output already carries its scan load.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name        [$inst getName]
  set group       [$inst getGroup]
  set nets        {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  [$flop findITerm SE] connect $scan_enable
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SI] connect $output
  incr swapped
}

puts "scan swap: $swapped flops replaced, [llength $kept] sequential cells kept"
foreach name $kept {
  puts "  kept $name"
}

# ---- Checks ------------------------------------------------------------------

check_macros
check_constraints
save_stage 4_scan_swap
