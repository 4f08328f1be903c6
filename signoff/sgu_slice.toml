# =============================================================================
# sgu_slice.toml
# Sign-off configuration of the gather slice, at either speed grade
# =============================================================================
# The grade is a variable: 909 (1.1 GHz, the requirements' grade, and the
# default) or 833 (1.2 GHz), as in
#     signoff run signoff/sgu_slice.toml -D grade=833
# Its file under signoff/grades gives the design file, the modes with the
# core period and the port budgets, which are derived at each period.

include = ["signoff/sgu_slice.limits.toml", "signoff/grades/sgu_slice_$grade.toml"]
name    = "sgu_slice-$grade"

[vars]
grade = "909"

[files]
synth = "build/sgu_slice/1_synth/sgu_slice.v"
def   = "build/sgu_slice/12_final/sgu_slice.def"
gds   = "build/sgu_slice/12_final/sgu_slice.gds"

# ---- Macros -----------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The slice is tested where it stands, in the top's bench, which needs the
# top's row-pointer RAM model too.
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ---- Structure --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_index_base[0]", "cfg_index_base[1]", "cfg_index_base[2]", "cfg_index_base[3]", "cfg_index_base[4]", "cfg_value_base[0]", "cfg_value_base[1]", "cfg_value_base[2]", "cfg_value_base[3]", "cfg_value_base[4]", "cfg_value_base[5]"]
reason = "the index base is used in 32-byte groups and the value base is 64-byte aligned, so their low bits are never read"

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ---- Committed views --------------------------------------------------------

[[rebuilt]]
committed = "views/sgu_slice.lef"
built     = "build/handoff/sgu_slice/sgu_slice.lef"

[[rebuilt]]
committed = "views/sgu_slice_*.lib"
built     = "build/handoff/sgu_slice/sgu_slice_*.lib"

[[rebuilt]]
committed = "views/sgu_slice_*.sdc"
built     = "build/handoff/sgu_slice/sgu_slice_*.sdc"

# ---- Own checks on damaged inputs -------------------------------------------

[[fault]]
name    = "floorplan_macro_turned"
build   = "sed -i -E '/fakeregfile_128x64/ s/\\) N ;/) FN ;/' build/sgu_slice/7_detail_place/sgu_slice.def"
command = "make -o build/sgu_slice/7_detail_place/sgu_slice.def check-floorplan-slice"
says    = "expected R0"
needs   = ["build/sgu_slice/7_detail_place/sgu_slice.def"]

[[fault]]
name    = "scan_chain_broken"
build   = "python3 tests/faults/break_scan_chain.py build 12_final 2"
command = "python3 scripts/scan_shift.py sgu_slice --build build --stage 12_final --out build/sim/scan_sgu_slice"
says    = "shift check failed"
needs   = ["build/sgu_slice/12_final/sgu_slice.v"]
