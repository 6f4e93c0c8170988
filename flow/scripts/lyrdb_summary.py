#!/usr/bin/env python3
# ==============================================================================
# lyrdb_summary.py
# Marker count per rule of a KLayout report database
# ==============================================================================

import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

if len(sys.argv) != 2:
    sys.exit("usage: lyrdb_summary.py REPORT.lyrdb")

root = ElementTree.parse(sys.argv[1]).getroot()
if root.tag != "report-database":
    sys.exit("lyrdb_summary.py: %s is not a report database" % sys.argv[1])

rules = [category.findtext("name") for category in root.iter("category")]
counts = collections.Counter()
places = collections.defaultdict(set)
for item in root.iter("item"):
    name = (item.findtext("category") or "").strip("'")
    counts[name] += 1
    texts = [value.text or "" for value in item.iter("value")]
    shape = next((text for text in texts if text.startswith(("polygon:", "box:"))), "")
    point = re.search(r"\(([-\d.]+),([-\d.]+)", shape)
    sums = [float(text.split()[-1]) for text in texts if text.startswith("[#sum_")]
    where = "(%s, %s)" % point.groups() if point else "(no shape)"
    places[where].add((name, max(sums) if sums else None))

print("rules in the deck: %d" % len(rules))
for name, count in sorted(counts.items()):
    print("%-40s %6d" % (name, count))
print("markers: %d at %d places" % (sum(counts.values()), len(places)))
for where, found in sorted(places.items()):
    ratios = [ratio for name, ratio in found if ratio is not None]
    largest = " largest cumulative ratio %.1f" % max(ratios) if ratios else ""
    print("  %s %s%s" % (where, " ".join(sorted(name for name, ratio in found)), largest))
