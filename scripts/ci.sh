#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Landing checks of both levels, with a tally
# =============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
logs=build/ci
mkdir -p "${logs}"

# ---- Helpers ----------------------------------------------------------------

record() {
    local name=$1
    local status=$2
    if [ "${status}" -eq 0 ]; then
        passed=$((passed + 1))
        echo "---- ${name}: passed"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "---- ${name}: FAILED"
    fi
}

step() {
    local name=$1
    shift
    echo "==== ${name}: $*"
    "$@"
    record "${name}" $?
}

# The sign-off command passes a step only with exit 0 and a verdict of PASS,
# OPEN (every miss listed as pending) or PARTIAL on its last line.
signoff_run() {
    local log=$1
    shift
    signoff run "$@" > "${log}" 2>&1
    local status=$?
    [ "${status}" -eq 0 ] || return 1
    tail -n 1 "${log}" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# ---- Function checks, beside the flow ---------------------------------------
# Each level's lock, design, bench, mutant and coverage checks run in the
# background with four cores each while the slice is built.
# The 1.2 GHz grade runs the design and bench checks of its own design files,
# whose clock is 833 ps, with two cores each.
function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}
grade_checks=${CI_GRADE_CHECKS:-design,bench}
declare -A function_pid
for level in sgu_slice sgu_top; do
    signoff_run "${logs}/${level}_function.log" "signoff/${level}.toml" \
        --only "${function_checks}" -j 4 --out "${logs}/signoff_${level}_function" &
    function_pid[${level}]=$!
    signoff_run "${logs}/${level}_833_function.log" "signoff/${level}.toml" -D grade=833 \
        --only "${grade_checks}" -j 2 --out "${logs}/signoff_${level}_833_function" &
    function_pid[${level}_833]=$!
done

# ---- Design files of the grades ---------------------------------------------
step "833 ps design files" make grade-designs

# ---- Flow of the slice through placement ------------------------------------
step "slice synthesis" make synth-slice
step "slice placement" make place-slice
step "slice equivalence" make equiv-slice
step "slice floorplan targets" make check-floorplan-slice
step "floorplan check rejects a damaged layout" make check-floorplan-fault
step "slice scan shift" make scan-shift-slice SCAN_STAGE=7_detail_place
step "scan shift rejects a broken chain" make scan-shift-fault SCAN_STAGE=7_detail_place
step "four-state run" make four-state
step "four-state run rejects a lost reset" make four-state-fault

# ---- Early sign-off of every level at each grade ----------------------------
step "top synthesis" make synth-top
step "four-state run of both netlists" make four-state-top-netlist
step "four-state run rejects a lost revision tie" make four-state-top-netlist-fault
for grade in 909 833; do
    step "slice early sign-off at ${grade} ps" signoff_run "${logs}/sgu_slice_${grade}_early.log" \
        signoff/sgu_slice.toml -D grade=${grade} --early "$(make -s print-slice-placed-def)" \
        --out "${logs}/signoff_sgu_slice_${grade}_early"
    step "top early sign-off at ${grade} ps" signoff_run "${logs}/sgu_top_${grade}_early.log" \
        signoff/sgu_top.toml -D grade=${grade} --early "$(make -s print-top-early-netlist)" \
        --out "${logs}/signoff_sgu_top_${grade}_early"
done

# ---- Function results -------------------------------------------------------
for level in sgu_slice sgu_top; do
    echo "==== ${level} function: ${function_checks}"
    wait "${function_pid[${level}]}"
    status=$?
    cat "${logs}/${level}_function.log"
    record "${level} function" "${status}"
    echo "==== ${level} function at 833 ps: ${grade_checks}"
    wait "${function_pid[${level}_833]}"
    status=$?
    cat "${logs}/${level}_833_function.log"
    record "${level} function at 833 ps" "${status}"
done

# ---- Tally ------------------------------------------------------------------
for log in "${logs}"/sgu_*_early.log; do
    echo "==== ${log}"
    cat "${log}"
done
for name in "${failures[@]}"; do
    echo "failed: ${name}"
done
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
