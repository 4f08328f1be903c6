# =============================================================================
# synth.tcl
# gatesyn synthesis of one level at the slow corner
# =============================================================================

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# ---- Libraries --------------------------------------------------------------
# All three thresholds at SS. Macros come last, because the first file sets
# the time unit.
foreach vt {RVT LVT SLVT} {
    read_liberty [lsort [glob $library/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $library/$macro.lib
}

# The fractional drives are barred as in the platform, and DFFHQx4 because it
# has no scan twin for the flop swap after the floorplan. Scan flops come with
# that swap, and the design has no latch or falling-edge register.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7* DFFLQ*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# ---- Design -----------------------------------------------------------------
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# Registers keep their names, polarity and number, so that the equivalence
# check and the RTL sign-off pair them one to one. Constant and equal
# registers stay too, at about 5% of cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---- Constraints ------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# clocks are ideal here. An estimated tree would add its depth to every input
# budget and take it from every output budget.
set_clock_latency 0 [all_clocks]

# The instantiated clock gates stay as written, also where an enable is
# constant.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Both ties of every metal revision bit stay, the open one too, so that a
# metal change can move the bit to its other tie.
set ties [get_cells -hierarchical -quiet {*u_metal_rev*u_high *u_metal_rev*u_low}]
if {[llength $ties]} {
    set_dont_touch $ties
}

# ---- Synthesis --------------------------------------------------------------
file mkdir $out/reports
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# ---- Results ----------------------------------------------------------------
write_netlist $out/$top.v
write_register_record $out/reports/registers.tsv

report_results               > $out/reports/synth_results.txt
report_cell_usage            > $out/reports/synth_cells.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
report_estimate              > $out/reports/synth_estimate.txt
report_check_types           > $out/reports/synth_electrical.txt

# ---- Cell counts ------------------------------------------------------------
# Logic cells leave out buffers and ties. The SLVT share is of the standard
# cells alone, and a black box counts with no area.
set cell_area [dict create]
set all       0
set logic     0
set standard  0
set slvt      0
set registers 0
set gated     0
set macros    0
set area      0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $cell_area $master]} {
        set lib_cell [get_lib_cells -quiet */$master]
        dict set cell_area $master [expr {[llength $lib_cell] ? [get_property $lib_cell area] : 0.0}]
    }
    set area [expr {$area + [dict get $cell_area $master]}]
    incr all
    if {![string match *_ASAP7_75t_* $master]} {
        incr macros
        incr logic
        continue
    }
    incr standard
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {[regexp {^(BUF|HB|TIE)} $master]} {
        continue
    }
    incr logic
    if {[regexp {^(DFF|SDF)} $master]} {
        incr registers
    }
    if {[string match ICG* $master]} {
        incr gated
    }
}

set summary [open $out/reports/synth_summary.txt w]
puts $summary [format "%-16s %s"    design          $top]
puts $summary [format "%-16s %d"    cells           $all]
puts $summary [format "%-16s %d"    logic_cells     $logic]
puts $summary [format "%-16s %d"    registers       $registers]
puts $summary [format "%-16s %d"    clock_gates     $gated]
puts $summary [format "%-16s %d"    macros          $macros]
puts $summary [format "%-16s %.1f"  slvt_percent    [expr {100.0 * $slvt / max($standard, 1)}]]
puts $summary [format "%-16s %.1f"  area_um2        $area]
puts $summary [format "%-16s %.1f"  unbuffered_wns  [worst_slack -max]]
puts $summary [format "%-16s %.1f"  unbuffered_tns  [total_negative_slack -max]]
close $summary
