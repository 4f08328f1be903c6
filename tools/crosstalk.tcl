# =============================================================================
# crosstalk.tcl
# laypnr's coupling-aware estimate of setup and hold on a final layout
# =============================================================================
#
# The router's repair has its noise cures off (pnr_settings.tcl) and sign-off
# has no noise check, so this script gives laypnr's own estimate of what
# switching neighbours do to the final routed layout. It extracts the routed
# wires for the timer and reads the worst setup at SS and the worst hold at FF
# three times: plainly, under set_signoff_aim with -coupling 1 (no coupling),
# and with -coupling 2 (coupling as laypnr expects sign-off to find it). The
# aim's other factors are held at 1 and its port growth at 0, so that the two
# aimed readings differ by coupling alone. It is an estimate of the router and
# not a sign-off.
#
# Environment: as a layout stage (DESIGN, BUILD_DIR, VIEWS_DIR, SDC_FILE,
# CORE_PERIOD, THREADS, CORNERS="SS FF"), and RESULTS, the report to write.

source flow/common.tcl
open_stage 11_final
set ::clock_tree_built 1
setup_design
set_propagated_clock [all_clocks]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set results $::env(RESULTS)
set channel [open $results.part w]
puts $channel [list run $design $::core_period]

proc reading {name} {
  set setup [worst_slack -max -corner SS]
  set hold  [worst_slack -min -corner FF]
  puts $::channel [format "%s setup_SS %.1f hold_FF %.1f" $name $setup $hold]
  puts "---- $name: worst setup at SS, worst hold at FF ----"
  report_checks -path_delay max -corner SS -format full_clock_expanded -digits 1
  report_checks -path_delay min -corner FF -format full_clock_expanded -digits 1
}

reading plain
set_signoff_aim -share 1 -early 1 -stacks 1 -ports 0 -coupling 1
reading coupling_1
set_signoff_aim -share 1 -early 1 -stacks 1 -ports 0 -coupling 2
reading coupling_2
set_signoff_aim -off

puts $channel end
close $channel
file rename -force $results.part $results
puts "CROSSTALK WRITTEN $results"
