#!/usr/bin/env bash
# =============================================================================
# equiv.sh
# eqcheck job of a netlist against its RTL
# =============================================================================
# Usage: tools/equiv.sh LEVEL NETLIST HINTS FOLDER, with the EQUIV_* variables
# of tools.mk in the environment. Only exit 0 passes.
set -euo pipefail

level=$1
netlist=$(realpath "$2")
hints=$(realpath "$3")
library=${FLOW_HOME}/platforms/asap7/lib/NLDM

# eqcheck refuses paths through a link and inputs in its own folder, so the
# job runs in the real folder and its inputs lie one folder below it.
mkdir -p "$4"
work=$(realpath "$4")
rm -rf "${work:?}"/*
mkdir -p "$work/reference" "$work/netlist"
cp -r "$hints" "$work/hints"

# ---- Libraries --------------------------------------------------------------
libraries=()
for vt in RVT LVT SLVT; do
    libraries+=($(ls "$library"/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*))
done
for macro in $EQUIV_MACROS; do
    libraries+=("$library/$macro.lib")
done

# ---- Reference --------------------------------------------------------------
reference_options=()
for file in "${libraries[@]}"; do
    reference_options+=(--lib "$file")
done
for box in $EQUIV_BLACKBOXES; do
    reference_options+=(--blackbox "$box")
done
for port in $EQUIV_REMOVED_PORTS; do
    reference_options+=(--remove-port "$port")
done

gatesyn ref --top "$level" "${reference_options[@]}" --threads "$EQUIV_THREADS" \
    -o "$work/reference/reference.v" --findings "$work/reference/findings.txt" \
    $EQUIV_SOURCES > "$work/reference.log" 2>&1

# ---- Netlist ----------------------------------------------------------------
# The scan outputs leave the copy of the netlist too. They become inner wires
# of the top module, so the chain stays connected.
python3 - "$netlist" "$work/netlist/$level.v" "$level" $EQUIV_REMOVED_PORTS <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
removed = set(sys.argv[4:])
text = open(source).read()

header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port not in removed)
body = text[header.end():]
for port in removed:
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"port {port} is not an output of {top}")

with open(target, "w") as netlist:
    netlist.write(text[:header.start()] + f"module {top}({kept});" + body)
EOF

# ---- Job --------------------------------------------------------------------
# An x of the RTL may take any value where the reference names one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/reference/findings.txt"; then
    golden_x=dont_care
fi

quoted() {
    local words=()
    for word in "$@"; do
        words+=("'$word'")
    done
    local IFS=,
    echo "[${words[*]}]"
}

{
    echo "input_paths:"
    echo "  - ['reference/reference.v', 'reference/reference.v.boxes']"
    echo "  - ['netlist/$level.v', 'reference/reference.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quoted "${libraries[@]}")"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quoted $EQUIV_CLOCKS)"
    echo "constants: {$(echo $EQUIV_CONSTANTS | sed 's/=/: /g; s/ \([a-z]\)/, \1/g')}"
    [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ] && echo "control_rule: off"
    echo "hints: ['hints']"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_WALL_SECONDS"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

# ---- Proof ------------------------------------------------------------------
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict' eqcheck.log || tail -n 20 eqcheck.log
exit "$status"
