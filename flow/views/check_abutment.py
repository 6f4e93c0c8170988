#!/usr/bin/env python3
# ==============================================================================
# check_abutment.py
# DRC and pin contact across two abutted instances
# ==============================================================================

# Inputs by environment: ABUTMENT_GDS, ABUTMENT_WORK, ABUTMENT_PITCH (the
# row pitch in um, which is the outline's width), ABUTMENT_THREADS and
# ABUTMENT_TIMEOUT (seconds). Run with a Python that has the klayout module.

import os
import re
import signal
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

TOP = "glaze_brx"
MEMORY_PREFIX = "RM_IHPSG13_1P_256x32"
CHAINS = [("req_addr", 8), ("req_hop", 3), ("req_valid", 0), ("req_wdata", 32),
          ("req_write", 0), ("rsp_error", 0), ("rsp_rdata", 32), ("rsp_valid", 0),
          ("ts", 24)]
PIN_LAYER = "Metal3"

# The counted part of the DRC window runs from REACH_UM west of the shared
# edge to REACH_UM east of the east instance's memory strips, which covers
# their west corners and 20 um halos.
REACH_UM = 40.0

# Markers within MARGIN_UM of a cut edge of the window are ignored, because
# the cut removes taps, neighbours and enclosures that lie beyond it. The
# longest reach of a main-deck rule on this layout is the 20 um of LU.b
# (N+Activ to a substrate tie), and 30 um leaves room beyond it. The window
# takes the full height, so only its west and east edges cut.
MARGIN_UM = 30.0

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
DECK_RUNNER = os.path.join(KIT_TECH, "drc", "run_drc.py")
LAYER_PROPERTIES = os.path.join(KIT_TECH, "sg13g2.lyp")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message, flush=True)


def give_up(message):
    print("FAIL " + message)
    print("ABUTMENT FAIL")
    sys.exit(1)


def um(value):
    return "%.3f" % value


def box_text(box):
    return "x %s to %s, y %s to %s um" % (um(box.left), um(box.right), um(box.bottom), um(box.top))


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

gds = os.environ.get("ABUTMENT_GDS", "")
work = os.environ.get("ABUTMENT_WORK", "")
threads = int(os.environ.get("ABUTMENT_THREADS", "4"))
try:
    PITCH_UM = float(os.environ.get("ABUTMENT_PITCH", ""))
except ValueError:
    give_up("ABUTMENT_PITCH is not a number: '%s'" % os.environ.get("ABUTMENT_PITCH", ""))
timeout = int(os.environ.get("ABUTMENT_TIMEOUT", "1800"))

if not os.path.isfile(gds):
    give_up("cannot read layout %s" % gds)
if not work:
    give_up("ABUTMENT_WORK is not set")
for path in (DECK_RUNNER, LAYER_PROPERTIES):
    if not os.path.isfile(path):
        give_up("kit file %s is missing" % path)
os.makedirs(work, exist_ok=True)

# Layer names from the kit's layer properties (Metal3.pin is 30/2)
layer_names = {}
for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)[^<]*</source>",
                               open(LAYER_PROPERTIES).read()):
    layer, datatype = (int(value) for value in source.split("/"))
    layer_names[(layer, datatype)] = name
layer_numbers = {name: key for key, name in layer_names.items()}
for name in ("%s.drawing" % PIN_LAYER, "%s.pin" % PIN_LAYER, "prBoundary.drawing", "prBoundary.boundary"):
    if name not in layer_numbers:
        give_up("%s has no layer %s" % (LAYER_PROPERTIES, name))

# The outline is drawn on prBoundary, and the abutted outlines share the
# edge by design, so prBoundary is left out of the contact search.
outline_layers = {key for key, name in layer_names.items() if name.startswith("prBoundary.")}

layout = db.Layout()
layout.read(gds)
macro = layout.cell(TOP)
if macro is None:
    give_up("%s holds no cell %s" % (gds, TOP))
dbu = layout.dbu
pitch = int(round(PITCH_UM / dbu))


def layer_name(index):
    info = layout.get_info(index)
    return layer_names.get((info.layer, info.datatype), "%d/%d" % (info.layer, info.datatype))


# ------------------------------------------------------------------------------
# Outline and memories
# ------------------------------------------------------------------------------

boundary_index = layout.find_layer(*layer_numbers["prBoundary.boundary"])
if boundary_index is None or macro.bbox(boundary_index).empty():
    give_up("%s has no outline on prBoundary.boundary" % TOP)
outline = macro.bbox(boundary_index)
if outline.left != 0 or outline.bottom != 0:
    give_up("the outline starts at (%s, %s), not at the origin" % (um(outline.left * dbu), um(outline.bottom * dbu)))
if outline.width() != pitch:
    fail("the outline is %s um wide, not the row pitch of %s um" % (um(outline.width() * dbu), um(PITCH_UM)))

# West end of each memory strip, as the lowest x of its memories
strips = {}
for instance in macro.each_inst():
    if instance.cell.name.startswith(MEMORY_PREFIX):
        box = instance.bbox()
        strip = "south" if box.center().y < outline.center().y else "north"
        strips[strip] = min(strips.get(strip, box.left), box.left)
if sorted(strips) != ["north", "south"]:
    give_up("expected memories %s* in a south and a north strip, found %s" % (MEMORY_PREFIX, sorted(strips)))

# ------------------------------------------------------------------------------
# Row of two
# ------------------------------------------------------------------------------

row = layout.create_cell("glaze_brx_row")
row.insert(db.CellInstArray(macro.cell_index(), db.Trans(0, 0)))
row.insert(db.CellInstArray(macro.cell_index(), db.Trans(pitch, 0)))

# ------------------------------------------------------------------------------
# Chained pins
# ------------------------------------------------------------------------------

names = []
for base, width in CHAINS:
    names += [base] if width == 0 else ["%s[%d]" % (base, bit) for bit in range(width)]

pin_index = layout.find_layer(*layer_numbers["%s.pin" % PIN_LAYER])
if pin_index is None:
    give_up("%s has no %s.pin shapes" % (gds, PIN_LAYER))

# Labels in the macro's own cell, by text
labels = {}
for index in layout.layer_indexes():
    for shape in macro.shapes(index).each(db.Shapes.STexts):
        labels.setdefault(shape.text_string, []).append((index, shape.text))


def find_pin(name, edge_x):
    """Pin rectangle of a label, or None after a failure."""
    found = labels.get(name, [])
    if not found:
        fail("pin %s has no label" % name)
        return None
    boxes = {}
    for index, text in found:
        info = layout.get_info(index)
        if layer_names.get((info.layer, info.datatype), "?").split(".")[0] != PIN_LAYER:
            fail("pin %s is labelled on %s, not %s" % (name, layer_name(index), PIN_LAYER))
            return None
        point = db.Box(text.x, text.y, text.x, text.y)
        for shape in macro.shapes(pin_index).each_touching(point):
            if not shape.is_text():
                boxes[str(shape.polygon)] = shape.polygon
    if len(boxes) != 1:
        fail("pin %s has %d %s.pin shapes at its label, not one" % (name, len(boxes), PIN_LAYER))
        return None
    polygon = list(boxes.values())[0]
    if not polygon.is_box():
        fail("pin %s is not a rectangle" % name)
        return None
    box = polygon.bbox()
    if (edge_x == 0 and box.left != 0) or (edge_x != 0 and box.right != edge_x):
        side = "west" if edge_x == 0 else "east"
        fail("pin %s at %s is not on the %s edge" % (name, box_text(box.to_dtype(dbu)), side))
    return box


chained = re.compile(r"^[ew]_(req_|rsp_|ts)")
for label in sorted(labels):
    if chained.match(label) and label[2:] not in names:
        fail("label %s is not a chained port" % label)

# Every east output of the west instance against the west input of the east
# instance, in row coordinates
pairs = {}
touching = 0
for name in names:
    east_pin = find_pin("e_" + name, outline.right)
    west_pin = find_pin("w_" + name, 0)
    if east_pin is None or west_pin is None:
        continue
    west_pin = west_pin.moved(pitch, 0)
    pairs[name] = (east_pin, west_pin)
    overlap = east_pin & west_pin
    if overlap.empty():
        fail("pair e_%s w_%s do not touch: %s against %s on %s" % (
            name, name, box_text(east_pin.to_dtype(dbu)), box_text(west_pin.to_dtype(dbu)), PIN_LAYER))
    elif overlap.width() == 0 and overlap.height() < min(east_pin.height(), west_pin.height()):
        fail("pair e_%s w_%s touch over %s um of their %s um" % (
            name, name, um(overlap.height() * dbu), um(min(east_pin.height(), west_pin.height()) * dbu)))
    else:
        touching += 1

# ------------------------------------------------------------------------------
# Other contacts between the two instances
# ------------------------------------------------------------------------------

pin_boxes = [(name, pin) for name, pair in pairs.items() for pin in pair]
expected_layers = {layout.find_layer(*layer_numbers["%s.%s" % (PIN_LAYER, purpose)]) for purpose in ("drawing", "pin")}


def chain_of(polygon_region, side):
    found = {name for name, (east_pin, west_pin) in pairs.items()
             if not polygon_region.interacting(db.Region(east_pin if side == "west" else west_pin)).is_empty()}
    return found


# Only shapes that reach the other instance's extent on their layer can touch
# it, so each side is read through a window beyond that extent.
others = 0
far = 10 * pitch
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in outline_layers or macro.bbox(index).empty():
        continue
    extent = macro.bbox(index)
    west_side = db.Region(macro.begin_shapes_rec_touching(index, db.Box(pitch + extent.left, -far, far, far)))
    east_side = db.Region(macro.begin_shapes_rec_touching(index, db.Box(-far, -far, extent.right - pitch, far)))
    east_side.move(pitch, 0)
    if west_side.is_empty() or east_side.is_empty():
        continue
    west_side.merge()
    east_side.merge()
    for west_polygon in west_side.each():
        west_region = db.Region(west_polygon)
        for east_polygon in east_side.interacting(west_region).each():
            east_region = db.Region(east_polygon)
            if index in expected_layers:
                west_chains = chain_of(west_region, "west")
                east_chains = chain_of(east_region, "east")
                if len(west_chains) == 1 and west_chains == east_chains:
                    continue
            contact = (west_region.sized(1) & east_region.sized(1)).bbox().enlarged(-1, -1).to_dtype(dbu)
            others += 1
            fail("touch %s between the instances at %s" % (layer_name(index), box_text(contact)))

# ------------------------------------------------------------------------------
# DRC window
# ------------------------------------------------------------------------------

margin = int(round(MARGIN_UM / dbu))
reach = int(round(REACH_UM / dbu))
counted = db.Box(pitch - reach, outline.bottom, pitch + max(strips.values()) + reach, outline.top)
window = db.Box(counted.left - margin, outline.bottom - margin, counted.right + margin, outline.top + margin)
window_cell = layout.cell(layout.clip(row.cell_index(), window))
window_cell.name = "glaze_brx_window"
window_gds = os.path.join(work, "glaze_brx_window.gds")
options = db.SaveLayoutOptions()
options.select_cell(window_cell.cell_index())
layout.write(window_gds, options)

# The kit's main rule deck (ihp-sg13g2.drc, tables main) through its own
# runner, without the density and extra rules
drc_dir = os.path.join(work, "drc")
os.makedirs(drc_dir, exist_ok=True)
command = [sys.executable, DECK_RUNNER, "--path=" + window_gds, "--topcell=glaze_brx_window",
           "--run_dir=" + drc_dir, "--mp=1", "--density_thr=%d" % threads, "--run_mode=deep",
           "--no_density", "--disable_extra_rules"]
drc_log = os.path.join(work, "drc.log")
report = os.path.join(drc_dir, "glaze_brx_window_glaze_brx_window_main.lyrdb")
deck_log = os.path.join(drc_dir, "glaze_brx_window_glaze_brx_window_main.log")
for stale in (report, deck_log):
    if os.path.exists(stale):
        os.remove(stale)

# The runner starts KLayout as a child, so a run that times out is ended as
# a process group to avoid leaving the deck running.
start = time.time()
with open(drc_log, "w") as log:
    runner = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        status = runner.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(runner.pid, signal.SIGKILL)
        runner.wait()
        status = None
seconds = time.time() - start

# The runner exits 1 on markers as well as on a crash, so the deck's own log
# must show that every table finished.
finished = os.path.isfile(deck_log) and re.search(r"KLayout DRC run for tables 'main' completed", open(deck_log).read())
if status is None:
    fail("drc timed out after %d s, see %s" % (timeout, drc_log))
elif not finished or status not in (0, 1):
    fail("drc did not finish (exit %s), see %s" % (status, drc_log))

# Markers in window coordinates. A deep run reports a marker in the cell
# where it was found, so it is taken up every reference to the top.
database = rdb.ReportDatabase("")
markers = []
if finished:
    try:
        database.load(report)
    except Exception as error:
        fail("cannot read the DRC report %s: %s" % (report, error))
        finished = False

# Rules of the front end, back end, pin and grid parts, which a complete run
# of the main tables declares
SAMPLE_RULES = {"Act.a", "NW.b", "LU.b", "M3.b", "Pin.f_M3", "metal3_drw_Offgrid"}
rules = set()
if finished:
    rules = {category.name() for category in database.each_category()}
    if SAMPLE_RULES - rules:
        fail("drc report declares no rule %s" % " ".join(sorted(SAMPLE_RULES - rules)))

if finished:
    cells = {cell.rdb_id(): cell for cell in database.each_cell()}

    def to_top(cell):
        if cell.name() == "glaze_brx_window":
            return [db.DCplxTrans()]
        placements = []
        for reference in cell.each_reference():
            parent = cells.get(reference.parent_cell_id)
            if parent is None:
                placements.append(reference.trans)
            else:
                placements += [outer * reference.trans for outer in to_top(parent)]
        return placements

    placements = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = cells[item.cell_id()]
        if cell.rdb_id() not in placements:
            placements[cell.rdb_id()] = to_top(cell)
        for value in item.each_value():
            if value.is_box():
                local = value.box()
            elif value.is_polygon():
                local = value.polygon().bbox()
            elif value.is_edge_pair():
                local = value.edge_pair().bbox()
            elif value.is_edge():
                local = value.edge().bbox()
            elif value.is_path():
                local = value.path().bbox()
            else:
                continue
            for trans in placements[cell.rdb_id()]:
                markers.append((rule, trans * local))

# A marker counts when the whole of it lies in the counted part
counted_area = counted.to_dtype(dbu)
unique = {(rule, str(box)): (rule, box) for rule, box in markers}
window_area = window.to_dtype(dbu)
counted_markers = []
ignored = {}
depth = 0.0
for rule, box in sorted(unique.values(), key=lambda marker: (marker[0], marker[1].left, marker[1].bottom)):
    if counted_area.contains(box.p1) and counted_area.contains(box.p2):
        counted_markers.append((rule, box))
    else:
        ignored[rule] = ignored.get(rule, 0) + 1
        depth = max(depth, min(box.right - window_area.left, window_area.right - box.left))


def side_of(box):
    if box.right <= PITCH_UM:
        return "west instance"
    if box.left >= PITCH_UM:
        return "east instance"
    return "across the edge"


def pins_near(box):
    near = box.enlarged(1.0, 1.0)
    found = []
    for name, pin in pin_boxes:
        prefix = "e_" if pin.left < pitch else "w_"
        if near.overlaps(pin.to_dtype(dbu)) or near.touches(pin.to_dtype(dbu)):
            found.append(prefix + name)
    return " near " + " ".join(sorted(set(found))) if found else ""


for rule, box in counted_markers:
    fail("drc %s %s at %s%s" % (rule, side_of(box), box_text(box), pins_near(box)))
for rule in sorted(ignored):
    print("ignored %-12s %5d within %s um of a cut edge" % (rule, ignored[rule], um(MARGIN_UM)))

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

print("drc     deck ihp-sg13g2.drc tables main, no density, no extra rules, deep, %d threads, %d rules, %.0f s" % (
    threads, len(rules), seconds))
print("drc     window %s, counted %s" % (box_text(window.to_dtype(dbu)), box_text(counted_area)))
print("drc     markers counted %d, ignored %d within %s um of a cut edge (reaching %s um in)%s" % (
    len(counted_markers), sum(ignored.values()), um(MARGIN_UM), um(depth), "" if finished else ", report not read"))
print("pins    %d of %d pairs touch on %s" % (touching, len(names), PIN_LAYER))
print("touch   %d other touching shapes, prBoundary left out" % others)

if failures:
    print("ABUTMENT FAIL, %d found" % len(failures))
    sys.exit(1)
print("ABUTMENT PASS")
