#!/usr/bin/env python3
# =============================================================================
# grade_designs.py
# Design files of the 1.2 GHz grade, from those of the 1.1 GHz grade
# =============================================================================
"""Writes designs/sgu_top_833.json and designs/sgu_slice_833.json.

Each is its 909 ps design file with the core clock's period and target set
to 0.833 ns, and nothing else changed, since sign-off runs the bench and the
power workload at the design file's period and checks its target against
the constraints. With --check, the files are compared and not written, and a
difference fails.
"""

import json
import sys
from pathlib import Path

GRADE_NS = 0.833
SOURCES = {
    "design.json": "designs/sgu_top_833.json",
    "designs/sgu_slice.json": "designs/sgu_slice_833.json",
}


def graded(text):
    design = json.loads(text)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise SystemExit("FAIL the design file has no single clock clk")
    clocks[0]["period_ns"] = GRADE_NS
    clocks[0]["target_ns"] = GRADE_NS
    return json.dumps(design, indent=2) + "\n"


def main():
    check = "--check" in sys.argv[1:]
    failures = 0
    for source, target in SOURCES.items():
        text = graded(Path(source).read_text())
        if check:
            if not Path(target).exists() or Path(target).read_text() != text:
                print(f"FAIL {target} differs from {source} at {GRADE_NS} ns")
                failures += 1
            else:
                print(f"{target} equals {source} at {GRADE_NS} ns")
        else:
            Path(target).write_text(text)
            print(f"wrote {target}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
