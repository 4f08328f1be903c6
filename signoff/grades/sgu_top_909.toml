# =============================================================================
# sgu_top_909.toml
# Sign-off of the top at the 1.1 GHz grade, clk at 909 ps
# =============================================================================
# Included by signoff/sgu_top.toml with grade = "909".

design = "design.json"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sgu_top_func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/sgu_top_shift.sdc"]
vars = { CORE_PERIOD = "909" }

