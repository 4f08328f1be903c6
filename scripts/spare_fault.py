#!/usr/bin/env python3
# =============================================================================
# spare_fault.py
# Copy of a layout without its least redundant spare group
# =============================================================================

import argparse
import math
import re
import sys

from spare_reach import ParseError, read_def, read_lefs, registers_and_groups, unit_pattern

GROUP_CELL = re.compile(r"^\s*-\s+(spare_g(\d+)_\S+)\s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("damaged_def")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um")
    arguments = parser.parse_args()

    try:
        macros, _ = read_lefs(arguments.lefs)
        design = read_def(arguments.def_file)
        registers, groups = registers_and_groups(design, macros)
    except (OSError, ParseError, ValueError) as error:
        print(f"spare fault: {error}", file=sys.stderr)
        return 1

    # The group removed is the one that alone covers the most registers, so
    # that the copy must leave some register out of reach.
    patterns = [unit_pattern(unit) for unit in arguments.units]
    sole = {number: 0 for number in groups}
    for name, point in registers:
        if not any(pattern.match(name) for pattern in patterns):
            continue
        covering = [number for number, (x, y, _) in groups.items()
                    if math.hypot(point[0] - x, point[1] - y) <= arguments.reach]
        if len(covering) == 1:
            sole[covering[0]] += 1
    if not sole or max(sole.values()) == 0:
        print("spare fault: every register lies within reach of two groups, so no single group "
              "can be removed to leave one out of reach", file=sys.stderr)
        return 1
    chosen = max(sole, key=lambda number: (sole[number], number))

    removed = 0
    with open(arguments.def_file) as source, open(arguments.damaged_def, "w") as damaged:
        inside = False
        lines = source.readlines()
        start = next(index for index, line in enumerate(lines) if line.split()[:1] == ["COMPONENTS"])
        end = next(index for index, line in enumerate(lines) if line.split()[:2] == ["END", "COMPONENTS"])
        count = sum(1 for line in lines[start:end]
                    if (match := GROUP_CELL.match(line)) and f"{int(match.group(2)):02d}" == chosen)
        for line in lines:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
                line = f"COMPONENTS {int(words[1]) - count} ;\n"
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside:
                match = GROUP_CELL.match(line)
                if match and f"{int(match.group(2)):02d}" == chosen:
                    if not line.rstrip().endswith(";"):
                        print(f"spare fault: component {match.group(1)} spans lines", file=sys.stderr)
                        return 1
                    removed += 1
                    continue
            damaged.write(line)
    print(f"removed spare group {chosen}, {removed} cells, the only group in reach of "
          f"{sole[chosen]} registers", file=sys.stderr)
    return 0 if removed == count and removed else 1


if __name__ == "__main__":
    sys.exit(main())
