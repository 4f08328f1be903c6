# ==============================================================================
# pnr_view_settings.tcl
# Router settings for the timing views
# ==============================================================================

# ---- Joint inputs ------------------------------------------------------------

# Inputs of one gate that carry one signal are timed one by one, as OpenSTA
# times them. Timed as switching together, the row-pointer buffer's AO33
# muxes came about 8 ps early each, and the top's SS view asked 12.6 ps more
# hold at rowptr_valid than the flat timing.
set_joint_inputs 0
