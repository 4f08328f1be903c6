#!/usr/bin/env python3
# ==============================================================================
# spare_sites.py
# Spare group sites covering the units' registers
# ==============================================================================

import math
import sys
from collections import defaultdict


def read_registers(path):
    registers = []
    with open(path) as file:
        for line in file:
            name, x, y = line.split()
            registers.append((name, float(x), float(y)))
    return registers


def main():
    path, reach, anchors = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
    registers = read_registers(path)
    if not registers:
        sys.exit("no register of the named units")

    # Registers in bins of the reach, so that a site looks at 3 x 3 bins
    bins = defaultdict(list)
    for index, (_, x, y) in enumerate(registers):
        bins[(int(x // reach), int(y // reach))].append(index)

    def in_reach(x, y):
        bx, by = int(x // reach), int(y // reach)
        found = []
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                for index in bins.get((bx + i, by + j), ()):
                    _, rx, ry = registers[index]
                    if math.hypot(rx - x, ry - y) <= reach:
                        found.append(index)
        return found

    # Candidate sites on a grid of a fifth of the reach, where registers are
    step = reach / 5
    candidates = sorted({(round(x / step) * step, round(y / step) * step) for _, x, y in registers})
    cover = {site: set(in_reach(*site)) for site in candidates}

    sites = []
    uncovered = set(range(len(registers)))

    # Anchored registers first, each set with its least number of groups in
    # reach. An anchor is a prefix of register names.
    for anchor, count in zip(anchors[0::2], anchors[1::2]):
        members = [index for index, entry in enumerate(registers) if entry[0].startswith(anchor)]
        if not members:
            sys.exit(f"anchor {anchor} has no register")
        while sum(1 for sx, sy in sites
                  if any(math.hypot(registers[m][1] - sx, registers[m][2] - sy) <= reach
                         for m in members)) < int(count):
            # The member farthest from every site so far spreads the groups
            def clearance(index):
                _, x, y = registers[index]
                return min((math.hypot(x - sx, y - sy) for sx, sy in sites), default=math.inf)
            best = max(members, key=clearance)
            site = (registers[best][1], registers[best][2])
            sites.append(site)
            uncovered -= set(in_reach(*site))

    # Greedy cover of the rest
    while uncovered:
        site = max(candidates, key=lambda each: len(cover[each] & uncovered))
        gained = cover[site] & uncovered
        if not gained:
            sys.exit("a register cannot be covered")
        sites.append(site)
        uncovered -= gained

    for x, y in sites:
        print(f"{x:.3f} {y:.3f}")


if __name__ == "__main__":
    main()
