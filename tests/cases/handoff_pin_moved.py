#!/usr/bin/env python3
"""Copy a hand-off abstract with one pin moved along its edge.

The RECT of pin sample_i[3] is moved 5 um up the west edge, so its LEF
rectangle no longer matches the DEF port or the stream's pin shape, and the
obstruction's cutout is no longer where the pin is. scripts/check_handoff.py
must fail on the copy and name the pin.

Usage: handoff_pin_moved.py built.lef copy.lef
"""

import re
import sys

PIN = "sample_i[3]"
SHIFT = 5.0

source, output = sys.argv[1:3]
text = open(source).read()
pin = re.search(r"^  PIN " + re.escape(PIN) + r"\n(.*?)^  END " + re.escape(PIN) + r"\n", text, re.M | re.S)
if not pin:
    sys.exit(f"pin {PIN} is not in {source}")
body = pin.group(1)
rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
if not rect:
    sys.exit(f"pin {PIN} of {source} has no RECT")
x1, y1, x2, y2 = (float(value) for value in rect.groups())
moved = body[:rect.start()] + f"RECT  {x1:g} {y1 + SHIFT:g} {x2:g} {y2 + SHIFT:g} ;" + body[rect.end():]
with open(output, "w") as copy:
    copy.write(text[:pin.start(1)] + moved + text[pin.end(1):])
print(f"handoff case: pin {PIN} moved from {x1:g} {y1:g} {x2:g} {y2:g} to {x1:g} {y1 + SHIFT:g} {x2:g} {y2 + SHIFT:g}")
