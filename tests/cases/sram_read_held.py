#!/usr/bin/env python3
# ==============================================================================
# sram_read_held.py
# Memory wrapper with A_REN held high
# ==============================================================================

# Usage: sram_read_held.py GOOD.sv BAD.sv
# Every write then also asks for a read, as the survivor on the channel 1
# symbol memory does.

import sys

good, bad = sys.argv[1], sys.argv[2]

text = open(good).read()
original = ".A_REN       (~write),"
if text.count(original) != 1:
    sys.exit(f"sram_read_held.py: '{original}' not found once in {good}")
open(bad, "w").write(text.replace(original, ".A_REN       (1'b1),"))
