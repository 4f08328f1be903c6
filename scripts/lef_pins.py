#!/usr/bin/env python3
# =============================================================================
# lef_pins.py
# Outline and signal pin shapes of an abstract, or their comparison
# =============================================================================

import re
import sys


def pin_shapes(path):
    shapes = []
    name = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None and len(words) >= 4:
                # The outline counts as a shape, so that a narrower or
                # wider abstract fails as a moved pin does.
                shapes.append(f"SIZE {float(words[1]):.3f} {float(words[3]):.3f}")
            elif words[0] == "PIN":
                name, layer = words[1], None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                box = " ".join(f"{float(value):.3f}" for value in words[1:5])
                shapes.append(f"{name} {layer} {box}")
    return sorted(shapes)


# ---- Table ------------------------------------------------------------------

if len(sys.argv) == 2:
    shapes = pin_shapes(sys.argv[1])
    if not shapes:
        sys.exit(f"lef_pins: no signal pins in {sys.argv[1]}")
    print("\n".join(shapes))
    sys.exit(0)

# ---- Comparison -------------------------------------------------------------

reference, built = sys.argv[1], sys.argv[2]
with open(reference) as handle:
    expected = sorted(line.strip() for line in handle if line.strip() and not line.startswith("#"))
found = pin_shapes(built)
if not expected or not found:
    sys.exit(f"lef_pins: no pins read from {reference if not expected else built}")
missing = sorted(set(expected) - set(found))
added = sorted(set(found) - set(expected))
for shape in missing[:10]:
    print(f"moved or missing: {shape}")
for shape in added[:10]:
    print(f"new place:        {shape}")
if missing or added:
    print(f"PIN CHECK FAILED: {built} differs from {reference} in {len(missing)} of {len(expected)} shapes")
    sys.exit(1)
print(f"PIN CHECK PASSED: {len(found)} pin shapes of {built} as in {reference}")
