#!/usr/bin/env python3
# ==============================================================================
# abstract_missing_antenna.py
# LEF abstract with antenna data dropped from two pins
# ==============================================================================

# Usage: abstract_missing_antenna.py GOOD.lef BAD.lef [INPUT] [OUTPUT]
# The input pin loses its gate area and the output pin its diffusion area.

import sys

good, bad = sys.argv[1], sys.argv[2]
input_pin = sys.argv[3] if len(sys.argv) > 3 else "w_req_valid"
output_pin = sys.argv[4] if len(sys.argv) > 4 else "e_req_valid"
dropped_words = {input_pin: ("ANTENNAMODEL", "ANTENNAGATEAREA"), output_pin: ("ANTENNADIFFAREA",)}

kept = []
pin = None
dropped = {input_pin: 0, output_pin: 0}
for line in open(good).read().split("\n"):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and words[1:] == [pin]:
        pin = None
    if pin in dropped_words and words and words[0] in dropped_words[pin]:
        dropped[pin] += 1
        continue
    kept.append(line)

if dropped[input_pin] != 2 or dropped[output_pin] != 1:
    sys.exit("antenna lines not found as expected: %s" % dropped)
open(bad, "w").write("\n".join(kept))
print("%s: gate area of %s and diffusion area of %s dropped" % (bad, input_pin, output_pin))
