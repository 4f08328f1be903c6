# ==============================================================================
# unit_reference.tcl
# Top port delays against the unit's mean clock arrival
# ==============================================================================

# The top's constraints refer its core port delays to the register nearest
# the mean clock arrival. Alone, the top sees only its own registers; the
# flat timing of both levels sees the slices' too, which are most of the
# unit's and arrive later. An input path into a top register then keeps
# about 14 ps less in the flat timing (run 54). A stage that sources this
# file times the core ports against the unit's mean arrival instead: the
# slices count with their register number and mean arrival from their clock
# view, added to the arrival at their clock pin.

# ---- Arrivals at the slow corner -----------------------------------------------

proc slow_scene {} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq "SS"} {
      return SS
    }
  }
  error "unit_reference: no SS corner in this session"
}

proc clock_pin_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "unit_reference: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc slice_clock_view {} {
  set file [open $::env(VIEWS_DIR)/sgu_slice_clock_SS.txt]
  set text [read $file]
  close $file
  if {![regexp {registers (\d+) .*mean ([-0-9.]+)} $text -> count mean]} {
    error "unit_reference: the slice's clock view gives no register count and mean"
  }
  list $count $mean
}

# ---- Reference register ----------------------------------------------------------

proc unit_reference_pin {} {
  set scene [slow_scene]
  set sinks [::clock_arrival::sinks clk]
  if {![dict exists $sinks $scene]} {
    error "unit_reference: no register arrivals at $scene"
  }
  set own [dict get $sinks $scene]
  set total [tcl::mathop::+ {*}[dict values $own]]
  set count [dict size $own]

  lassign [slice_clock_view] slice_count slice_mean
  set slices [get_cells -quiet u_slice*]
  if {[llength $slices] != 4} {
    error "unit_reference: [llength $slices] slices found, 4 expected"
  }
  foreach slice $slices {
    set pin [get_pins [get_full_name $slice]/clk]
    set total [expr {$total + $slice_count * ([clock_pin_arrival $pin $scene] + $slice_mean)}]
    incr count $slice_count
  }
  set mean [expr {$total / $count}]

  set best ""
  dict for {pin latency} $own {
    set gap [expr {abs($latency - $mean)}]
    if {$best eq "" || $gap < $best_gap} {
      set best     $pin
      set best_gap $gap
    }
  }
  puts [format "unit reference: mean %.1f ps over %d registers, top alone %.1f ps; %s at %.1f ps" \
    $mean $count [::clock_arrival::mean $own] [get_full_name $best] [dict get $own $best]]
  return $best
}

# ---- Constraints -----------------------------------------------------------------

# The constraints are read again from a copy whose core ports name the
# unit's reference register.
set ::unit_reference [unit_reference_pin]
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set count [regsub -all {\[at_mean_arrival clk\]} $text {[list -clock clk -reference_pin $::unit_reference]} text]
if {$count != 1} {
  error "unit_reference: the constraints call at_mean_arrival clk $count times, once expected"
}
set copy [open $stage_dir/${design}_unit.sdc w]
puts -nonewline $copy $text
close $copy
read_constraints $stage_dir/${design}_unit.sdc
set_propagated_clock [all_clocks]
