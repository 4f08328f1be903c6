# ==============================================================================
# hold_classes.tcl
# Placed cells by kind and hold buffers by path class
# ==============================================================================

source flow/common.tcl
open_stage $::env(STAGE)
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]
set stage_dir $build_dir/$::env(STAGE)
if {[file exists $stage_dir/$design.spef]} {
  foreach each $corners {
    read_spef -corner $each $stage_dir/$design.spef
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# ---- Cells by kind -------------------------------------------------------------

# The kind follows the name that each step gives its cells. Logic is what
# synthesis wrote, scan flops included. Spares are counted apart.
set kinds {
  tap         {^TAPCELL|^PHY_|^TAP_}
  spare       {^spare_}
  fill        {^FILLER}
  clock       {^clkbuf_|^clkload|^delaybuf}
  ports       {^input\d+$|^output\d+$|^scan_(en|mode)_input\d*$}
  slew        {^load_slew\d+$|^max_length\d+$|^wire\d+$}
  setup       {^rebuffer\d+$|^split\d+$|^remap\d+$|^sizeup|^gate_clone}
  hold        {^hold\d+$}
}
set counts [dict create]
foreach {kind pattern} $kinds {
  dict set counts $kind 0
}
foreach extra {macro block flop gate logic} {
  dict set counts $extra 0
}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  set kind   ""
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "sgu_slice" ? "block" : "macro"}]
  } elseif {[string match FILLER* [$master getName]]} {
    set kind fill
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } else {
    foreach {each pattern} $kinds {
      if {[regexp $pattern $name]} {
        set kind $each
        break
      }
    }
  }
  if {$kind eq ""} {
    set cell [$master getName]
    if {[regexp {^(SDF|DFF|ASYNC)} $cell]} {
      set kind flop
    } elseif {[string match ICG* $cell]} {
      set kind gate
    } else {
      set kind logic
    }
  }
  dict incr counts $kind
}
set placed 0
dict for {kind count} $counts {
  puts [format "cells %-6s %7d" $kind $count]
  if {$kind ni {fill block macro}} {
    incr placed $count
  }
}
puts [format "cells placed %7d (fill, macros and slices not counted)" $placed]

# ---- Hold buffers by path class -----------------------------------------------

# Each hold buffer is put in the class of the shortest path through it: by
# the clock of its start, the ports and slice pins at its ends, and whether
# it ends on a scan input.
proc end_class {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    if {[regexp {^(idx_|val_)} $name]} {
      return memory_port
    }
    if {[regexp {^(apb_|p(clk|resetn|sel|enable|write|addr|wdata|rdata|ready|slverr))} $name]} {
      return apb
    }
    if {[regexp {^scan_} $name]} {
      return scan
    }
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "sgu_slice"} {
    return slice
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return scan
  }
  return top
}

set classes [dict create]
set unread 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  set through [get_pins [$inst getName]/A]
  set paths [find_timing_paths -through $through -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    incr unread
    dict incr classes untimed
    continue
  }
  set path  [lindex $paths 0]
  set start [$path startpoint]
  set end   [$path endpoint]
  set clock [get_name [$path endpoint_clock]]
  set from  [end_class $start]
  set to    [end_class $end]
  if {$from eq "scan" || $to eq "scan"} {
    set class scan
  } elseif {$clock eq "pclk" || $from eq "apb" || $to eq "apb"} {
    set class apb
  } elseif {$from eq "memory_port" && $to eq "slice"} {
    set class memory_port_to_slice
  } elseif {$from eq "memory_port" || $to eq "memory_port"} {
    set class memory_port
  } elseif {$from eq "slice" && $to eq "slice"} {
    set class slice_to_slice
  } elseif {$to eq "slice"} {
    set class top_to_slice
  } elseif {$from eq "slice"} {
    set class slice_to_top
  } elseif {$from eq "port" || $to eq "port"} {
    set class other_port
  } else {
    set class within_level
  }
  dict incr classes $class
}
dict for {class count} $classes {
  puts [format "hold %-22s %6d" $class $count]
}
if {$unread} {
  puts "HOLD CLASSES FAILED: $unread hold buffers lie on no timed path"
  exit 1
}
puts "HOLD CLASSES DONE"
