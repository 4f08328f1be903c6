#!/usr/bin/env python3
# =============================================================================
# hold_budget.py
# Hold cells of each level against its budget
# =============================================================================

import argparse
import re
import sys

# Hold repair names its cells hold<N>; the ECO's cells take the same names.
HOLD_CELL = re.compile(r"^\s*-\s+(hold\d+)\s+\S+\s", re.M)


def hold_cells(def_path):
    text = open(def_path).read()
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not components:
        sys.exit(f"FAIL no components in {def_path}")
    return len(HOLD_CELL.findall(components.group(1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_def")
    parser.add_argument("top_def")
    parser.add_argument("--slice-budget", type=int, required=True)
    parser.add_argument("--top-budget", type=int, required=True)
    parser.add_argument("--unit-budget", type=int, required=True)
    parser.add_argument("--slices", type=int, default=4)
    arguments = parser.parse_args()

    slice_cells = hold_cells(arguments.slice_def)
    top_cells = hold_cells(arguments.top_def)
    unit_cells = arguments.slices * slice_cells + top_cells
    rows = [
        ("slice", slice_cells, arguments.slice_budget),
        ("top", top_cells, arguments.top_budget),
        (f"unit ({arguments.slices} slices and the top)", unit_cells, arguments.unit_budget),
    ]
    failures = 0
    for name, cells, budget in rows:
        verdict = "" if cells <= budget else "FAIL"
        failures += verdict == "FAIL"
        print(f"{name:<28} {cells:6d} hold cells, budget {budget:6d} {verdict}".rstrip())
    if failures:
        print(f"HOLD BUDGET FAILED: {failures} over budget")
        sys.exit(1)
    print("hold budget: every level within its budget")


if __name__ == "__main__":
    main()
