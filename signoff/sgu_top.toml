# =============================================================================
# sgu_top.toml
# Sign-off configuration of the top with four slices, at either speed grade
# =============================================================================
# The grade is a variable: 909 (1.1 GHz, the requirements' grade, and the
# default) or 833 (1.2 GHz), as in
#     signoff run signoff/sgu_top.toml -D grade=833
# Its file under signoff/grades gives the design file and the modes with the
# core period. The slice's sign-off of the same grade must have passed.

include = ["signoff/sgu_top.limits.toml", "signoff/grades/sgu_top_$grade.toml"]
name    = "sgu_top-$grade"

[vars]
grade = "909"

[files]
synth = "build/sgu_top/1_synth/sgu_top.v"
def   = "build/sgu_top/12_final/sgu_top.def"
gds   = "build/sgu_top/12_final/sgu_top.gds"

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
gds  = "build/sgu_slice/12_final/sgu_slice.gds"
report = "build/signoff/sgu_slice-$grade/report.json"
lib  = { slow = "build/sgu_slice/views/sgu_slice_SS.lib", typical = "build/sgu_slice/views/sgu_slice_TT.lib", fast = "build/sgu_slice/views/sgu_slice_FF.lib" }

# ---- Clock-domain crossings -------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.pause_q", "u_apb_regs.wait_acknowledge_q", "u_core_regs.acknowledge_q"]
reason = "CTRL.PAUSE and the four-phase request and acknowledge of the register snapshot pass two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_select_q", "u_apb_regs.request_clear_q"]
to     = ["u_core_regs.error_q", "u_core_regs.snapshot_q"]
reason = "the register select and clear mask are held while the request is high and are used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.snapshot_q"]
to     = ["u_apb_regs.rdata_q"]
reason = "the snapshot is held until the acknowledge returns and is captured only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its own domain, and the APB side takes rst_n through a plain two-flop pclk synchronizer, both edges"

# ---- Structure --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["rowptr_data[40]", "rowptr_data[41]", "rowptr_data[42]", "rowptr_data[43]", "rowptr_data[44]", "rowptr_data[45]", "rowptr_data[46]", "rowptr_data[47]", "rowptr_data[48]", "rowptr_data[49]", "rowptr_data[50]", "rowptr_data[51]", "rowptr_data[52]", "rowptr_data[53]", "rowptr_data[54]", "rowptr_data[55]", "rowptr_data[56]", "rowptr_data[57]", "rowptr_data[58]", "rowptr_data[59]", "rowptr_data[60]", "rowptr_data[61]", "rowptr_data[62]", "rowptr_data[63]", "rowptr_data[104]", "rowptr_data[105]", "rowptr_data[106]", "rowptr_data[107]", "rowptr_data[108]", "rowptr_data[109]", "rowptr_data[110]", "rowptr_data[111]", "rowptr_data[112]", "rowptr_data[113]", "rowptr_data[114]", "rowptr_data[115]", "rowptr_data[116]", "rowptr_data[117]", "rowptr_data[118]", "rowptr_data[119]", "rowptr_data[120]", "rowptr_data[121]", "rowptr_data[122]", "rowptr_data[123]", "rowptr_data[124]", "rowptr_data[125]", "rowptr_data[126]", "rowptr_data[127]"]
reason = "pointer bits 63:40 of both pointers of a beat are ignored, since pointers are 40-bit element numbers"

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ---- Committed views --------------------------------------------------------

[[rebuilt]]
committed = "views/sgu_top.lef"
built     = "build/handoff/sgu_top/sgu_top.lef"

[[rebuilt]]
committed = "views/sgu_top_*.lib"
built     = "build/handoff/sgu_top/sgu_top_*.lib"

[[rebuilt]]
committed = "views/sgu_top_*.sdc"
built     = "build/handoff/sgu_top/sgu_top_*.sdc"

# ---- Own checks on damaged inputs -------------------------------------------

[[fault]]
patch   = "tests/faults/apb_state_reset.patch"
command = "scripts/four_state.sh rtl"
says    = "apb_ready[0] is x"

[[fault]]
patch   = "tests/faults/index_base_moves.patch"
command = "scripts/four_state.sh rtl"
says    = "index base changed in the cycle before a queue load"

[[fault]]
patch   = "tests/faults/value_base_moves.patch"
command = "scripts/four_state.sh rtl"
says    = "value base changed in the cycle before a request load"

[[fault]]
name    = "parasitics_fifty_times"
build   = "awk '/^\\*CAP/ {cap = 1} /^\\*(RES|END)/ {cap = 0} cap && $1 ~ /^[0-9]+$/ {$NF = $NF * 50} {print}' build/sgu_top/12_final/sgu_top.spef > build/sgu_top/12_final/damaged.spef && mv build/sgu_top/12_final/damaged.spef build/sgu_top/12_final/sgu_top.spef"
command = "make -o build/sgu_slice/12_final/sgu_slice.odb -o build/sgu_top/12_final/sgu_top.odb flat-timing FLAT_CORNERS=SS FLAT_MODES=func"
says    = "FAIL setup slack"
needs   = ["build/sgu_top/12_final/sgu_top.spef", "build/sgu_top/12_final/sgu_top.v", "build/sgu_top/12_final/sgu_top.odb", "build/sgu_slice/12_final/sgu_slice.spef", "build/sgu_slice/12_final/sgu_slice.v", "build/sgu_slice/12_final/sgu_slice.odb"]

[[fault]]
name    = "top_scan_chain_broken"
build   = "python3 tests/faults/break_scan_chain.py build 12_final 1"
command = "python3 scripts/scan_shift.py sgu_top --build build --stage 12_final --out build/sim/scan_sgu_top"
says    = "shift check failed"
needs   = ["build/sgu_slice/12_final/sgu_slice.v", "build/sgu_top/12_final/sgu_top.v"]
