#!/usr/bin/env python3
# =============================================================================
# metal_names.py
# Register names on the spare flops of a patch
# =============================================================================

import re
import sys

netlist, assignment, target = sys.argv[1:4]

names = {}
for line in open(assignment):
    words = line.split()
    if len(words) == 2 and words[1].startswith("spare_"):
        names[words[1]] = words[0]

text = open(netlist).read()
for spare, register in names.items():
    text, count = re.subn(r"(\s)\\?" + re.escape(spare) + r"(\s)", r"\1\\" + register.replace("\\", r"\\") + r" \2", text)
    if count != 1:
        sys.exit(f"spare flop {spare} is found {count} times in {netlist}")
open(target, "w").write(text)
print(f"{len(names)} spare flops renamed for the equivalence job")
