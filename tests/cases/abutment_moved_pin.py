#!/usr/bin/env python3
# ==============================================================================
# abutment_moved_pin.py
# Layout with one chained east output moved
# ==============================================================================

# Usage: abutment_moved_pin.py GOOD.gds BAD.gds [PIN]
# Run with a Python that has the klayout module. The pin shape, its label and
# the Metal3 under the pin shape move up by one Metal3 track (0.42 um). Metal3
# outside the pin shape stays, so the wire to the pin now ends 1 um short of
# the edge.

import sys

import klayout.db as db

TOP = "glaze_brx"
TRACK_UM = 0.42

# Metal3 drawing, pin and text in the kit's layer map
METAL3 = 30
DRAWING, PIN, TEXT = 0, 2, 25

good, bad = sys.argv[1], sys.argv[2]
target = sys.argv[3] if len(sys.argv) > 3 else "e_ts[5]"

layout = db.Layout()
layout.read(good)
top = layout.cell(TOP)
if top is None:
    sys.exit("%s holds no cell %s" % (good, TOP))
step = db.Vector(0, int(round(TRACK_UM / layout.dbu)))

# Label and pin shape
text_layer = layout.find_layer(METAL3, TEXT)
pin_layer = layout.find_layer(METAL3, PIN)
drawing_layer = layout.find_layer(METAL3, DRAWING)
if None in (text_layer, pin_layer, drawing_layer):
    sys.exit("%s has no Metal3 drawing, pin or text layer" % good)

labels = [shape for shape in top.shapes(text_layer).each(db.Shapes.STexts) if shape.text_string == target]
if len(labels) != 1:
    sys.exit("expected one label %s, found %d" % (target, len(labels)))
label = labels[0]
point = db.Box(label.text.x, label.text.y, label.text.x, label.text.y)
pins = [shape for shape in top.shapes(pin_layer).each_touching(point) if not shape.is_text()]
if len(pins) != 1:
    sys.exit("expected one pin shape at %s, found %d" % (target, len(pins)))
pin = pins[0]
pin_box = pin.bbox()

# Metal3 under the pin shape, cut out and moved with it
pin_region = db.Region(pin_box)
moved = db.Region()
for shape in list(top.shapes(drawing_layer).each_overlapping(pin_box)):
    if shape.is_text():
        continue
    metal = db.Region(shape.polygon)
    moved += metal & pin_region
    rest = metal - pin_region
    top.shapes(drawing_layer).erase(shape)
    top.shapes(drawing_layer).insert(rest)
if moved.is_empty():
    sys.exit("no Metal3 under the pin shape of %s" % target)
top.shapes(drawing_layer).insert(moved.merged().moved(step))

pin.transform(db.Trans(step))
label.transform(db.Trans(step))

layout.write(bad)
print("%s: %s moved up by %.2f um, from y %.3f to %.3f um" % (
    bad, target, TRACK_UM, pin_box.bottom * layout.dbu, (pin_box.bottom + step.y) * layout.dbu))
