# ==============================================================================
# pnr_settings.tcl
# Router settings beyond OpenROAD's commands
# ==============================================================================

# ---- Noise cures -------------------------------------------------------------

# Repair also buffers nets into or over hardened blocks for sharper edges,
# which no sign-off limit asks for. At the top of release 1.0 that was 5,253
# nets and 4,862 buffers (RSZ-9972 in the route stage); with the cures off,
# the same global routes had no net over a slew, capacitance or fanout limit.
# Slews stay under the repair's margin below the libraries' limit.
set_signoff_parts -noise_cures 0
