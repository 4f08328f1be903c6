#!/usr/bin/env bash
# =============================================================================
# four_state.sh
# Four-state run from an unknown start
# =============================================================================
# Usage: scripts/four_state.sh rtl|netlist|top-netlist|fault|top-netlist-fault.
# The netlist mode runs the slice's synthesized netlist inside the top's RTL,
# and the top-netlist mode both synthesized netlists. The fault modes must
# fail.
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
build=${BUILD:-build}
out=${OUT:-$build/sim/four_state_$mode}
simulator=${SIM_RUN:-tools/simulate.sh}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
slice_netlist=$build/sgu_slice/1_synth/sgu_slice.v
top_netlist=$build/sgu_top/1_synth/sgu_top.v

case $mode in
    rtl|netlist|top-netlist|fault|top-netlist-fault) ;;
    *) echo "usage: $0 rtl|netlist|top-netlist|fault|top-netlist-fault" >&2; exit 1 ;;
esac

rm -rf "${out:?}"
mkdir -p "$out"

# ---- Sources ----------------------------------------------------------------
cells=$(ls "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
rtl=rtl
common_sources=$(ls rtl/common/*.sv)
slice_sources=$(ls rtl/slice/*.sv)
top_sources=$(ls rtl/top/*.sv)

# Only RVT models exist, and the threshold changes no logic.
if [ "$mode" != rtl ] && [ "$mode" != fault ]; then
    [ -f "$slice_netlist" ] || { echo "four-state: no netlist $slice_netlist" >&2; exit 1; }
    sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$slice_netlist" > "$out/sgu_slice.v"
    slice_sources=$out/sgu_slice.v
fi
if [ "$mode" = top-netlist ] || [ "$mode" = top-netlist-fault ]; then
    [ -f "$top_netlist" ] || { echo "four-state: no netlist $top_netlist" >&2; exit 1; }
    sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$top_netlist" > "$out/sgu_top.v"
    common_sources=
    top_sources=$out/sgu_top.v
fi

# The top-netlist fault copy loses the tie cell of metal revision bit 0,
# which must leave that bit of ID unknown.
if [ "$mode" = top-netlist-fault ]; then
    awk '/u_metal_rev\.g_bit\[0\]\.u_low/ {skip = 1} skip { if (/\);/) skip = 0; next } {print}' \
        "$out/sgu_top.v" > "$out/damaged.v"
    if cmp -s "$out/sgu_top.v" "$out/damaged.v"; then
        echo "four-state: the fault was not inserted" >&2
        exit 1
    fi
    mv "$out/damaged.v" "$out/sgu_top.v"
fi

# The fault copy loses the reset of the APB state register, which must leave
# apb_ready unknown.
if [ "$mode" = fault ]; then
    cp -r rtl "$out/rtl"
    sed -i "0,/^ *idle_q *<= 1'b1;\$/{//d}" "$out/rtl/top/sgu_apb_regs.sv"
    if cmp -s rtl/top/sgu_apb_regs.sv "$out/rtl/top/sgu_apb_regs.sv"; then
        echo "four-state: the fault was not inserted" >&2
        exit 1
    fi
    rtl=$out/rtl
    common_sources=$(ls "$rtl"/common/*.sv)
    slice_sources=$(ls "$rtl"/slice/*.sv)
    top_sources=$(ls "$rtl"/top/*.sv)
fi

{
    printf '%s\n' $cells models/fakeregfile_128x64.v models/fakeram_256x64.v
    printf '%s\n' $common_sources $slice_sources $top_sources
    echo tests/sgu_four_state_memory.sv
    echo tests/sgu_four_state_tb.sv
} > "$out/files.f"

# ---- Run --------------------------------------------------------------------
log=$out/sim.log
status=0
$simulator --cells --threads "${SIM_THREADS:-4}" "$out/files.f" sgu_four_state_tb "$log" || status=$?
grep -E '^(FOUR-STATE|ERROR:)' "$log" || true

# ---- Verdict ----------------------------------------------------------------
if [ "$mode" = top-netlist-fault ]; then
    if [ "$status" -eq 0 ] || grep -q '^FOUR-STATE PASS' "$log"; then
        echo "four-state: the run passed a netlist with a revision tie removed" >&2
        exit 1
    fi
    if ! grep -q '^FOUR-STATE FAIL at cycle .*ID read 5347010X' "$log"; then
        echo "four-state: the faulty netlist failed, but not on ID bit 0; see $log" >&2
        exit 1
    fi
    echo "four-state: the removed revision tie is caught"
    exit 0
fi

if [ "$mode" = fault ]; then
    if [ "$status" -eq 0 ] || grep -q '^FOUR-STATE PASS' "$log"; then
        echo "four-state: the run passed a design with a reset removed" >&2
        exit 1
    fi
    if ! grep -q '^FOUR-STATE FAIL at cycle .*apb_ready' "$log"; then
        echo "four-state: the faulty design failed, but not on apb_ready; see $log" >&2
        exit 1
    fi
    echo "four-state: the removed reset is caught"
    exit 0
fi

if [ "$status" -ne 0 ] || ! grep -q '^FOUR-STATE PASS' "$log"; then
    echo "four-state: $mode run failed; see $log" >&2
    exit 1
fi
echo "four-state: $mode run passed"
