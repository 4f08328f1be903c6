# =============================================================================
# map_patch.tcl
# gatesyn mapping of a patch onto the spare kinds
# =============================================================================

set out     $::env(PATCH_OUT)
set top     $::env(PATCH_TOP)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# ---- Libraries --------------------------------------------------------------
# Only the spares' own masters may be used, so every other cell is barred.
read_liberty [lsort [glob $library/asap7sc7p5t_*_RVT_SS_nldm_*.lib*]]

set barred {}
foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {$name ni $::env(PATCH_CELLS)} {
        lappend barred $name
    }
}
set_dont_use $barred

# ---- Patch ------------------------------------------------------------------
read_rtl -top $top $::env(PATCH_SOURCE)

# With the base layout's arrivals the patch is mapped for time. The spares
# are placed and clocked already, so the estimate gets no port buffers, no
# clock tree and no skew. With them it charged a BUFx2 at every input and a
# 46 ps clock tree, which the layout never spends. Note that -period would
# replace the arrivals by a fifth of the period.
set constraints [file rootname $::env(PATCH_SOURCE)].sdc
if {[file exists $constraints]} {
    read_sdc $constraints
    set_layout_estimate -no_port_buffers -figures {latency 0 skew 0 skew_in 0 skew_out 0 skew_many 0}
}
synthesize -effort high

write_netlist $out/$top.v
report_cell_usage > $out/${top}_cells.txt
if {[file exists $constraints]} {
    report_estimate -path_count 4 > $out/${top}_estimate.txt
}
