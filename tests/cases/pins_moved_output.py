#!/usr/bin/env python3
# ==============================================================================
# pins_moved_output.py
# LEF abstract with one chained east output moved
# ==============================================================================

# Usage: pins_moved_output.py GOOD.lef BAD.lef [PIN]
# The pin moves up by one Metal3 track (0.42 um), so it no longer lines up
# with its west input.

import re
import sys

TRACK_UM = 0.42

good, bad = sys.argv[1], sys.argv[2]
target = sys.argv[3] if len(sys.argv) > 3 else "e_ts[5]"

lines = open(good).read().split("\n")
inside = False
moved = 0

for number, line in enumerate(lines):
    text = line.strip()
    if text == "PIN " + target:
        inside = True
        continue
    if text == "END " + target:
        inside = False
        continue
    match = re.match(r"RECT (\S+) (\S+) (\S+) (\S+) ;$", text)
    if inside and match:
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        rect = "RECT %.3f %.3f %.3f %.3f ;" % (x1, y1 + TRACK_UM, x2, y2 + TRACK_UM)
        lines[number] = line.replace(text, rect)
        moved += 1

if moved != 1:
    sys.exit("expected one shape of %s, moved %d" % (target, moved))
open(bad, "w").write("\n".join(lines))
print("%s: %s moved up by %.2f um" % (bad, target, TRACK_UM))
