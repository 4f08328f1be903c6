# =============================================================================
# sgu_slice_833.toml
# Sign-off of the gather slice at the 1.2 GHz grade, clk at 833 ps
# =============================================================================
# Included by signoff/sgu_slice.toml with grade = "833".

design = "designs/sgu_slice_833.json"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sgu_slice_func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/sgu_slice_shift.sdc"]
vars = { CORE_PERIOD = "833" }

# ---- Port budgets -----------------------------------------------------------
# The slice's own budgets at 833 ps, derived again in the functional
# constraints from the top's locked budgets and the top's need measured on the
# release 1.1 layout. The memory ports carry
# the top's 365 ps plus 20 ps for the top's port buffer and stub, and their
# inputs a minimum of -32 ps in both modes, since the slice pads them for
# hold and the top does not.

[[timing.port]]
name      = "idx_*"
modes     = ["func", "shift"]
input_ns  = [-0.032, 0.385]
output_ns = [0.0, 0.385]

[[timing.port]]
name      = "val_*"
modes     = ["func", "shift"]
input_ns  = [-0.032, 0.385]
output_ns = [0.0, 0.385]

[[timing.port]]
name      = "work_*"
modes     = ["func"]
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.645]

[[timing.port]]
name      = "head_*"
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.670]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.310]

[[timing.port]]
name      = "stat_*"
modes     = ["func"]
output_ns = [0.0, 0.465]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.445]

# Every other port, and every port in shift mode, with the drive and load
# of the top's buffers. The least input budget is the descriptor fields'
# 310 ps, which shift mode keeps from the functional constraints.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.310]
output_ns = [0.0, 0.385]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

