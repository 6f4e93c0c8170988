#!/usr/bin/env python3
# ==============================================================================
# power_table_bad.py
# Bad input for the power breakdown: a per-instance power table in which one
# register is renamed, so that it names an instance the database lacks
# ==============================================================================

# python3 tests/cases/power_table_bad.py GOOD.tsv BAD.tsv
# Written for make power-breakdown-bad; the breakdown must stop on it.

import sys

good, bad = sys.argv[1], sys.argv[2]
done = False
with open(good) as source, open(bad, "w") as out:
    for number, line in enumerate(source):
        fields = line.split("\t")
        if not done and number > 0 and "$_DFF" in fields[0]:
            fields[0] = fields[0] + "_renamed"
            done = True
        out.write("\t".join(fields))
if not done:
    sys.exit("power_table_bad.py: no register row in " + good)
