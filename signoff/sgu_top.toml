# =============================================================================
# sgu_top.toml
# Sign-off configuration of the top with four slices
# =============================================================================

include = "signoff/sgu_top.limits.toml"
design  = "design.json"

[files]
synth = "build/sgu_top/1_synth/sgu_top.v"
def   = "build/sgu_top/9_final/sgu_top.def"
gds   = "build/sgu_top/9_final/sgu_top.gds"

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sgu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sgu_top_shift.sdc"]

# ---- Port drive and load ----------------------------------------------------
# Every port, scan included, with the drive and load of the surrounding core's
# buffers; the budgets of the named interfaces come from the limits.

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---- Macros and hardened slices ---------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "sgu_slice"
lef  = "build/sgu_slice/views/sgu_slice.lef"
gds  = "build/sgu_slice/9_final/sgu_slice.gds"
lib  = { slow = "build/sgu_slice/views/sgu_slice_SS.lib", typical = "build/sgu_slice/views/sgu_slice_TT.lib", fast = "build/sgu_slice/views/sgu_slice_FF.lib" }

# ---- Clock-domain crossings -------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through the two-flop synchronizers of their domains"

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
