#!/usr/bin/env python3
# ==============================================================================
# lyrdb_summary.py
# Marker count per rule of a KLayout report database
# ==============================================================================

import collections
import sys
import xml.etree.ElementTree as ElementTree

if len(sys.argv) != 2:
    sys.exit("usage: lyrdb_summary.py REPORT.lyrdb")

root = ElementTree.parse(sys.argv[1]).getroot()
if root.tag != "report-database":
    sys.exit("lyrdb_summary.py: %s is not a report database" % sys.argv[1])

rules = [category.findtext("name") for category in root.iter("category")]
counts = collections.Counter()
for item in root.iter("item"):
    name = (item.findtext("category") or "").strip("'")
    counts[name] += 1

print("rules in the deck: %d" % len(rules))
for name, count in sorted(counts.items()):
    print("%-40s %6d" % (name, count))
print("markers: %d" % sum(counts.values()))
