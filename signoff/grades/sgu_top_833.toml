# =============================================================================
# sgu_top_833.toml
# Sign-off of the top at the 1.2 GHz grade, clk at 833 ps
# =============================================================================
# Included by signoff/sgu_top.toml with grade = "833".

design = "designs/sgu_top_833.json"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sgu_top_func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/sgu_top_shift.sdc"]
vars = { CORE_PERIOD = "833" }

