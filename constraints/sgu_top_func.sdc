# =============================================================================
# sgu_top_func.sdc
# Gather unit top constraints, functional mode
# =============================================================================
# Times in ps, loads in fF.

# ---- Grade ------------------------------------------------------------------
# The core period in ps is the one parameter of the speed grade: 909 for
# 1.1 GHz, the requirements' grade, and 833 for 1.2 GHz. The build and the
# sign-off give it as CORE_PERIOD; a hand-off view of one grade sets
# core_period before this point. Anything else stops the reading.
if {![info exists ::core_period]} {
    if {![info exists ::env(CORE_PERIOD)]} {
        error "CORE_PERIOD is not set: the core period in ps, 909 or 833"
    }
    set ::core_period $::env(CORE_PERIOD)
}
if {$::core_period ni {909 833}} {
    error "no constraints for a core period of $::core_period ps"
}

# ---- Clocks -----------------------------------------------------------------
create_clock -name clk  -period $::core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---- Mode -------------------------------------------------------------------
# Scan shift is off.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_mode]

# ---- Variation --------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The row-pointer macros have a typical timing view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ---- Drive and load ---------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---- Clock domain crossings -------------------------------------------------
# clk and pclk are asynchronous, and every crossing ends in a two-flop
# synchronizer or is held still by a synchronized handshake. A path from clk to
# pclk is bounded to one core cycle, which keeps the bits of a word together.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
# The same bound holds from pclk to clk.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks have no phase relation, so a hold check from clk to pclk means nothing.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
# Likewise from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ---- Asynchronous resets ----------------------------------------------------
# rst_n and presetn are asserted at any time, held for at least eight cycles and
# released through two-flop synchronizers, so they carry no input delay. Their
# assertion must reach every register within two core cycles.
set_max_delay [expr {2 * $::core_period}] -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous reset has no hold relation with either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ---- Descriptor fields ------------------------------------------------------
# The slices' cfg_ pins are driven only by the descriptor field registers,
# which load when a descriptor is taken while every slice is idle. No slice
# register loads a value derived from them at the next edge (assertions
# a_index_base_settled and a_value_base_settled in the slice, which every
# bench run checks), so the paths through those pins have two core cycles.
set_multicycle_path -setup 2 -through [get_pins u_slice*/cfg_*]
# The hold check stays at the launch edge.
set_multicycle_path -hold  1 -through [get_pins u_slice*/cfg_*]

# ---- Port budgets -----------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

set descriptor_inputs [get_ports {desc_valid desc_data*}]
set rowptr_inputs     [get_ports {rowptr_valid rowptr_data* rowptr_last}]
set lane_outputs      [get_ports {lane_valid* lane_data* lane_last*}]
set index_inputs      [get_ports {idx_req_ready* idx_rsp_valid* idx_rsp_tag* idx_rsp_data*}]
set index_outputs     [get_ports {idx_req_valid* idx_req_addr* idx_req_len* idx_req_tag* idx_rsp_credit*}]
set value_inputs      [get_ports {val_req_ready* val_rsp_valid* val_rsp_tag* val_rsp_data*}]
set value_outputs     [get_ports {val_req_valid* val_req_addr* val_req_len* val_req_tag* val_rsp_credit*}]
set apb_inputs        [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_strb*}]
set apb_outputs       [get_ports {apb_rdata* apb_ready apb_slverr}]

# ---- Descriptor and row pointers --------------------------------------------
set_input_delay  {*}$core -max 410 $descriptor_inputs
set_input_delay  {*}$core -min 0   $descriptor_inputs
set_output_delay {*}$core -max 410 [get_ports desc_ready]
set_output_delay {*}$core -min 0   [get_ports desc_ready]
set_input_delay  {*}$core -max 410 $rowptr_inputs
set_input_delay  {*}$core -min 0   $rowptr_inputs
set_output_delay {*}$core -max 410 [get_ports rowptr_ready]
set_output_delay {*}$core -min 0   [get_ports rowptr_ready]

# ---- Lanes ------------------------------------------------------------------
set_output_delay {*}$core -max 455 $lane_outputs
set_output_delay {*}$core -min 0   $lane_outputs
set_input_delay  {*}$core -max 455 [get_ports lane_ready*]
set_input_delay  {*}$core -min 0   [get_ports lane_ready*]

# ---- Index ports ------------------------------------------------------------
set_input_delay  {*}$core -max 365 $index_inputs
set_input_delay  {*}$core -min 0   $index_inputs
set_output_delay {*}$core -max 365 $index_outputs
set_output_delay {*}$core -min 0   $index_outputs

# ---- Value ports ------------------------------------------------------------
set_input_delay  {*}$core -max 365 $value_inputs
set_input_delay  {*}$core -min 0   $value_inputs
set_output_delay {*}$core -max 365 $value_outputs
set_output_delay {*}$core -min 0   $value_outputs

# ---- APB --------------------------------------------------------------------
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ---- Scan -------------------------------------------------------------------
# Chains 0 to 18 shift on clk and chain 19 on pclk. In this mode the scan ports
# carry nothing and only need a bound.
set core_scan_inputs  [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max 200 $core_scan_inputs
set_input_delay  {*}$core -min 0   $core_scan_inputs
set_output_delay {*}$core -max 200 $core_scan_outputs
set_output_delay {*}$core -min 0   $core_scan_outputs
set_input_delay  {*}$apb  -max 200 [get_ports {scan_in[19]}]
set_input_delay  {*}$apb  -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$apb  -max 200 [get_ports {scan_out[19]}]
set_output_delay {*}$apb  -min 0   [get_ports {scan_out[19]}]
