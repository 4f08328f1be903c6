# =============================================================================
# sgu_slice_shift.sdc
# Gather slice constraints, scan shift mode
# =============================================================================
# Times in ps, loads in fF.

# ---- Clock ------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---- Mode -------------------------------------------------------------------
# Every scan flop shifts.
set_case_analysis 1 [get_ports scan_en]

# ---- Variation --------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file macros have a typical timing view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ---- Drive and load ---------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---- Port budgets -----------------------------------------------------------
# The functional budgets are those of the functional mode, since they follow
# the wiring and not the period. The scan ports get the top's 3 ns plus 500 ps
# for the wire across the top to the slice pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set index_inputs   [get_ports {idx_req_ready idx_rsp_valid idx_rsp_tag* idx_rsp_data*}]
set index_outputs  [get_ports {idx_req_valid idx_req_addr* idx_req_len* idx_req_tag* idx_rsp_credit}]
set value_inputs   [get_ports {val_req_ready val_rsp_valid val_rsp_tag* val_rsp_data*}]
set value_outputs  [get_ports {val_req_valid val_req_addr* val_req_len* val_req_tag* val_rsp_credit}]
set work_inputs    [get_ports {work_valid work_group* work_mask* work_last*}]
set head_outputs   [get_ports {head_valid head_pos* head_data* head_mask* head_last*}]
set config_inputs  [get_ports {cfg_index_base* cfg_value_base*}]
set status_outputs [get_ports {stat_idle stat_error}]

# The memory-port inputs keep the functional minimum of -32 ps, because
# hold does not scale with the shift clock.

# ---- Index port -------------------------------------------------------------
set_input_delay  {*}$outside -max 385 $index_inputs
set_input_delay  {*}$outside -min -32 $index_inputs
set_output_delay {*}$outside -max 385 $index_outputs
set_output_delay {*}$outside -min 0   $index_outputs

# ---- Value port -------------------------------------------------------------
set_input_delay  {*}$outside -max 385 $value_inputs
set_input_delay  {*}$outside -min -32 $value_inputs
set_output_delay {*}$outside -max 385 $value_outputs
set_output_delay {*}$outside -min 0   $value_outputs

# ---- Work groups from the dealer --------------------------------------------
set_input_delay  {*}$outside -max 500 $work_inputs
set_input_delay  {*}$outside -min 0   $work_inputs
set_output_delay {*}$outside -max 650 [get_ports work_ready]
set_output_delay {*}$outside -min 0   [get_ports work_ready]

# ---- Slots to the slice head ------------------------------------------------
set_output_delay {*}$outside -max 680 $head_outputs
set_output_delay {*}$outside -min 0   $head_outputs
set_input_delay  {*}$outside -max 500 [get_ports head_credit*]
set_input_delay  {*}$outside -min 0   [get_ports head_credit*]

# ---- Descriptor fields ------------------------------------------------------
set_input_delay  {*}$outside -max 350 $config_inputs
set_input_delay  {*}$outside -min 0   $config_inputs

# ---- Reset and status -------------------------------------------------------
set_input_delay  {*}$outside -max 450 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]
set_output_delay {*}$outside -max 455 $status_outputs
set_output_delay {*}$outside -min 0   $status_outputs

# ---- Scan -------------------------------------------------------------------
set_input_delay  {*}$outside -max 3500 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 3500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
