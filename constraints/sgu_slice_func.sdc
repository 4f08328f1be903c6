# =============================================================================
# sgu_slice_func.sdc
# Gather slice constraints, functional mode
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

# ---- Clock ------------------------------------------------------------------
create_clock -name clk -period $::core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---- Mode -------------------------------------------------------------------
# Scan shift is off.
set_case_analysis 0 [get_ports scan_en]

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
# Each budget is the time spent outside the slice, counted from the mean clock
# arrival at the slice registers. The slice keeps the rest of the cycle
# less the 30 ps of uncertainty.
#
#   Ports        Budget  Derivation
#   idx_, val_   385     The top's own 365 ps plus about 20 ps for its port
#                        buffer and stub, since the top wires these ports
#                        straight through to the pins below the slice.
#   work_        500     A top register, up to 200 um of buffered wire and the
#                        skew between the levels. The slice registers these
#                        inputs at its edge and needs well under the 380 ps left.
#   head_credit  500     The same path as work_.
#   work_ready   650     The dealer reads it to choose its next group in the
#                        same cycle. The slice drives it from a register.
#   head_        680     The top's crossbar and lane register need most of the
#                        cycle for 250 to 290 um of wire. The slice keeps only
#                        clock to output and the wire from register to pin.
#   cfg_         350     Static descriptor registers about 250 um away. The
#                        slice keeps about 530 ps for the 48-bit address sums.
#   rst_n        450     The top's reset synchronizer through a buffer tree. The
#                        slice keeps about 430 ps for its own reset tree.
#   stat_        455     Half the cycle on each side.
#   scan_        400     The top's 200 ps plus the wire across the top. The scan
#                        ports carry nothing in this mode.
# ---- Budgets of each grade ----------------------------------------------------
# The 909 ps budgets are those of release 1.1. The 833 ps budgets are derived
# again from the release 1.1 layout (the classes run at 833 ps): for each
# group, the top's need is its budget plus the slice's slack less the flat
# slack at 909 ps, which is the time that the top's registers and wires take
# outside the slice; the budget is that need plus half the flat slack left
# at 833 ps, rounded up to 5 ps. Where the flat path misses at 833 ps, the
# budget is the top's need and the slice closes the miss. The memory ports
# keep the top's 365 ps plus 20 ps, and the scan ports the top's 200 ps plus
# the wire, in ps at both grades.
#
#   Group          909 ps  Top's need  Flat slack at 833  833 ps
#   work_ inputs   500     272         +287               415
#   work_ready     650     614         +65                645
#   head_ outputs  680     665         +16                670
#   head_credit    500     315         +329               480
#   cfg_           350     309         -2                 310
#   rst_n          450     443         -24                445
#   stat_          455     393         +141               465
if {$::core_period == 909} {
    set work_in_budget     500
    set work_ready_budget  650
    set head_out_budget    680
    set head_credit_budget 500
    set config_budget      350
    set reset_budget       450
    set status_budget      455
} else {
    set work_in_budget     415
    set work_ready_budget  645
    set head_out_budget    670
    set head_credit_budget 480
    set config_budget      310
    set reset_budget       445
    set status_budget      465
}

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

# The memory-port inputs are padded for hold here and not in the top, whose
# feed-through is its port buffer and a straight stub that its layout holds.
# Their minimum is that feed-through's fastest delay at FF counted from the
# slice's own reference. The top's timing clocks the slice registers after
# its own reference register, so the data reached a slice pin up to 29 ps
# before the slice's reference in the layouts tried (run 15), and the budget
# keeps 3 ps under that. The maximum stays the top's 365 ps plus the slowest
# feed-through at SS, 17 ps, rounded up. The outputs keep 0 ps.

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
set_input_delay  {*}$outside -max $work_in_budget $work_inputs
set_input_delay  {*}$outside -min 0   $work_inputs
set_output_delay {*}$outside -max $work_ready_budget [get_ports work_ready]
set_output_delay {*}$outside -min 0   [get_ports work_ready]

# ---- Slots to the slice head ------------------------------------------------
set_output_delay {*}$outside -max $head_out_budget $head_outputs
set_output_delay {*}$outside -min 0   $head_outputs
set_input_delay  {*}$outside -max $head_credit_budget [get_ports head_credit*]
set_input_delay  {*}$outside -min 0   [get_ports head_credit*]

# ---- Descriptor fields ------------------------------------------------------
set_input_delay  {*}$outside -max $config_budget $config_inputs
set_input_delay  {*}$outside -min 0   $config_inputs

# The fields change only when the top takes a descriptor, while the slice is
# idle, and no register loads a value derived from them at the next edge
# (assertions a_index_base_settled and a_value_base_settled, which every
# bench run checks), so their paths have two core cycles.
set_multicycle_path -setup 2 -from $config_inputs
# The hold check stays at the launch edge.
set_multicycle_path -hold  1 -from $config_inputs

# ---- Reset and status -------------------------------------------------------
set_input_delay  {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]
set_output_delay {*}$outside -max $status_budget $status_outputs
set_output_delay {*}$outside -min 0   $status_outputs

# ---- Scan -------------------------------------------------------------------
set_input_delay  {*}$outside -max 400 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
