#!/usr/bin/env python3
# ==============================================================================
# abstract_notch_obstruction.py
# LEF abstract with a Metal3 obstruction reaching into the notch
# ==============================================================================

# Usage: abstract_notch_obstruction.py GOOD.lef BAD.lef
# The notch is the south-east quarter of the width and third of the height.
# The added rectangle starts on the L and ends inside the notch.

import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()

size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;$", text, re.M)
if not size:
    sys.exit("no SIZE in " + good)
width, height = float(size.group(1)), float(size.group(2))

rect = "        RECT %.3f %.3f %.3f %.3f ;" % (0.70 * width, 0.10 * height, 0.80 * width, 0.20 * height)
edited, count = re.subn(r"^(    LAYER Metal3 ;)$", r"\1\n" + rect, text, count=1, flags=re.M)
obstruction_start = text.find("  OBS")
if count != 1 or edited.find(rect) < obstruction_start:
    sys.exit("no Metal3 obstruction in " + good)
open(bad, "w").write(edited)
print("%s: Metal3 obstruction%s" % (bad, rect.replace("        RECT", "")))
