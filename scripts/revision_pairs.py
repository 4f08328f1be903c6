#!/usr/bin/env python3
# =============================================================================
# revision_pairs.py
# Metal revision tie pairs placed side by side
# =============================================================================

import argparse
import re
import sys

from spare_reach import ParseError, read_def

PAIR = re.compile(r"^(.*\.u_metal_rev\.g_bit\[(\d+)\])\.(u_high|u_low)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--bits", type=int, default=8)
    parser.add_argument("--limit", type=float, default=1.0,
                        help="largest gap between the two cells' origins beyond a cell width, in um")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
    except (OSError, ParseError) as error:
        print(f"FAIL {error}")
        return 1

    units = design["units"]
    ties = {}
    for component in design["components"]:
        match = PAIR.match(component["name"])
        if match:
            ties.setdefault(int(match.group(2)), {})[match.group(3)] = component

    failures = 0
    print(f"{'bit':>3}  {'u_high (um)':>18}  {'u_low (um)':>18}  {'dx':>6}  {'dy':>6}")
    for bit in range(args.bits):
        pair = ties.get(bit, {})
        if set(pair) != {"u_high", "u_low"}:
            print(f"FAIL bit {bit}: tie pair incomplete ({', '.join(sorted(pair)) or 'none'})")
            failures += 1
            continue
        if pair["u_high"]["placement"] is None or pair["u_low"]["placement"] is None:
            print(f"FAIL bit {bit}: a tie cell is not placed")
            failures += 1
            continue
        hx, hy, _ = pair["u_high"]["placement"]
        lx, ly, _ = pair["u_low"]["placement"]
        dx = abs(hx - lx) / units
        dy = abs(hy - ly) / units
        print(f"{bit:>3}  ({hx / units:7.3f}, {hy / units:7.3f})  ({lx / units:7.3f}, {ly / units:7.3f})"
              f"  {dx:6.3f}  {dy:6.3f}")
        # Abutting ties lie one cell width apart in x and none in y.
        if dy > 0 or dx > args.limit:
            print(f"FAIL bit {bit}: ties {dx:.3f} um apart in x and {dy:.3f} um in y, "
                  f"over {args.limit} um in one row")
            failures += 1

    extra = sorted(set(ties) - set(range(args.bits)))
    if extra:
        print(f"FAIL tie pairs beyond bit {args.bits - 1}: {extra}")
        failures += 1
    if failures:
        print(f"FAIL {failures} of {args.bits} revision bits not side by side")
        return 1
    print(f"pass all {args.bits} revision bits have their ties side by side in one row")
    return 0


if __name__ == "__main__":
    sys.exit(main())
