#!/usr/bin/env python3
# =============================================================================
# break_scan_chain.py
# Deliberate test bug: one stage drops out of a slice chain
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402

build, stage, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
members, _ = scan_shift.read_chains(os.path.join(build, "sgu_slice", "6_scan_stitch"))
netlist = os.path.join(build, "sgu_slice", stage, "sgu_slice.v")
with open(netlist) as handle:
    text = handle.read()
broken = scan_shift.break_chain(text, members[chain], chain)
if broken == text:
    sys.exit("break_scan_chain: the netlist did not change")
with open(netlist, "w") as handle:
    handle.write(broken)
