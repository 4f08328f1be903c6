# =============================================================================
# metal_trial.toml
# Frozen-layout check of the ERROR_ROW metal change
# =============================================================================
# The trial and slice folders are variables, as in
#     signoff run signoff/metal_trial.toml -D trial=build/metal_trial --only frozen

include = ["signoff/sgu_top.limits.toml", "signoff/grades/sgu_top_$grade.toml"]
name    = "metal_trial-$grade"

[vars]
grade       = "833"
trial       = "build/metal_trial"
slice_final = "build/sgu_slice/12_final"
slice_views = "build/sgu_slice/views"

[files]
synth = "$trial/1_synth/sgu_top.v"
def   = "$trial/13_metal/sgu_top.def"

# ---- Macros and hardened slices ---------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "sgu_slice"
lef  = "$slice_views/sgu_slice.lef"
gds  = "$slice_final/sgu_slice.gds"
lib  = { slow = "$slice_views/sgu_slice_SS.lib", typical = "$slice_views/sgu_slice_TT.lib", fast = "$slice_views/sgu_slice_FF.lib" }

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ---- Frozen layout ----------------------------------------------------------

# No exception is listed: the spares keep their places, so a metal change
# leaves every kept kind unchanged, and an exception that matches nothing
# fails the check.
[frozen]
start = "$trial/12_final/sgu_top.def"
keep  = ["base_layers", "placement", "pins", "outline"]
