#!/usr/bin/env python3
# ==============================================================================
# model_slow_timestamp.py
# Liberty model with one timestamp output past the period
# ==============================================================================

# Usage: model_slow_timestamp.py GOOD.lib BAD.lib [PIN]

import re
import sys

SHIFT_NS = 7.0

good, bad = sys.argv[1], sys.argv[2]
target = sys.argv[3] if len(sys.argv) > 3 else "e_ts[7]"

lines = open(good).read().split("\n")
pin = None
in_clocked_arc = False
table = None
shifted = 0

for number, line in enumerate(lines):
    text = line.strip()
    match = re.match(r'pin\("([^"]+)"\)\s*\{$', text)
    if match:
        pin = match.group(1)
        in_clocked_arc = False
        continue
    if pin != target:
        continue
    if text == "timing_type : rising_edge;":
        in_clocked_arc = True
    match = re.match(r"(cell_rise|cell_fall)\(\w+\)\s*\{$", text)
    if in_clocked_arc and match:
        table = match.group(1)
        continue
    if table and text.startswith("values("):
        values = re.match(r'values\("([^"]+)"\);$', text).group(1).split(",")
        later = ",".join("%.5f" % (float(value) + SHIFT_NS) for value in values)
        lines[number] = line.replace(text, 'values("%s");' % later)
        shifted += 1
        table = None

if shifted != 2:
    sys.exit("expected the rise and fall tables of %s, shifted %d" % (target, shifted))
open(bad, "w").write("\n".join(lines))
print("%s: clock-to-output of %s shifted by %.3f ns" % (bad, target, SHIFT_NS))
