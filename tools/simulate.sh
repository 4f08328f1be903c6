#!/usr/bin/env bash
# =============================================================================
# simulate.sh
# Simulator call for the project's own benches
# =============================================================================
# Usage: tools/simulate.sh [--cells] [--threads N] [--seed N] LIST TOP LOG
#        [PLUSARG...]. The exit code is the simulator's.
set -euo pipefail

cells=0
threads=4
seed=1
while [ $# -gt 0 ]; do
    case $1 in
        --cells)   cells=1; shift ;;
        --threads) threads=$2; shift 2 ;;
        --seed)    seed=$2; shift 2 ;;
        *)         break ;;
    esac
done

list=$1
top=$2
log=$3
shift 3

options=(-f "$list" --top "$top" --seed "$seed" --threads "$threads")

# The kit's cell models carry zero-valued paths and timing checks on delayed
# copies of their pins. These are turned off, so the cells act on their pins.
if [ "$cells" -eq 1 ]; then
    options+=(-nospecify)
fi

mkdir -p "$(dirname "$log")"
poppy sim "${options[@]}" "$@" > "$log" 2>&1
