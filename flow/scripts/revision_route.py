# ==============================================================================
# revision_route.py
# Metal revision: route changed nets, splice their wires
# ==============================================================================

# The detailed router also moves neighbouring wires and clock trunks, so the
# changed nets are routed in a scratch database read from the DEF, in which
# every other net is special, with its wires as special wires that the
# router leaves alone. Only the changed nets' wires then go back into the
# main database (step splice). The scratch database starts from the DEF,
# because the same conversion on the database itself crashed the router.
# A changed net that keeps its old wire (6_revision_kept.txt, written by
# the connect step) gets that wire again from the start database, and
# stays a routed net there: the router reads the wire as the net's
# existing route and adds the branch to the new load, and the wire's
# shapes above the revision's top layer must come out unchanged.

import json
import os
import re
import shutil
import subprocess
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
step = os.environ["REVISION_STEP"]
top_layer = os.environ["REVISION_TOP_LAYER"]
wires_path = os.path.join(results, "6_revision_wires.json")
branch_path = os.path.join(results, "6_revision_branches.json")

OPS = {getattr(odb.dbWireDecoder, name): name for name in
       ["BTERM", "END_DECODE", "ITERM", "JUNCTION", "PATH", "POINT", "POINT_EXT",
        "RECT", "RULE", "SHORT", "TECH_VIA", "VIA", "VWIRE"]}


def fail(message):
    print("revision: " + message)
    sys.exit(1)


def kept_nets():
    with open(os.path.join(results, "6_revision_kept.txt")) as handle:
        return [line.strip() for line in handle if line.strip()]


def touched_nets():
    with open(os.path.join(results, "6_revision_nets.txt")) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail("no changed nets")
    return names


# ------------------------------------------------------------------------------
# Wire records
# ------------------------------------------------------------------------------

# The decoder's getRect has no Python form, so a patch's offsets are read
# from the wire's own entries: an entry of kind 14 and the three after it.
WIRE_RECT = 14


def decode(wire):
    records = []
    entries = [(wire.getOpcode(index) & 0x1f, wire.getData(index)) for index in range(wire.length())]
    patches = [[entries[index + step][1] for step in range(4)]
               for index, (kind, _) in enumerate(entries) if kind == WIRE_RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        name = OPS[op]
        if name == "PATH":
            records.append([name, decoder.getLayer().getName(), decoder.getWireType()])
        elif name in ("JUNCTION", "SHORT", "VWIRE"):
            records.append([name, decoder.getLayer().getName(), decoder.getWireType(),
                            decoder.getJunctionValue()])
        elif name == "POINT":
            records.append([name, decoder.getPoint(), decoder.getJunctionId()])
        elif name == "POINT_EXT":
            records.append([name, decoder.getPoint_ext(), decoder.getJunctionId()])
        elif name == "TECH_VIA":
            records.append([name, decoder.getTechVia().getName(), decoder.getJunctionId()])
        elif name == "VIA":
            fail("block via {} on a changed net".format(decoder.getVia().getName()))
        elif name == "RECT":
            if not patches:
                fail("a patch of {} has no entry".format(wire.getNet().getName()))
            records.append([name, patches.pop(0)])
        elif name == "ITERM":
            iterm = decoder.getITerm()
            records.append([name, iterm.getInst().getName(), iterm.getMTerm().getName()])
        elif name == "BTERM":
            records.append([name, decoder.getBTerm().getName()])
        elif name == "RULE":
            fail("non-default rule on a changed net")
        op = decoder.next()
    if patches:
        fail("{} patch entries of {} were not decoded".format(len(patches), wire.getNet().getName()))
    return records


def encode(block, net, records):
    tech = block.getDb().getTech()
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for record in records:
        name = record[0]
        if name == "PATH":
            encoder.newPath(tech.findLayer(record[1]), record[2])
        elif name == "JUNCTION":
            encoder.newPath(junctions[record[3]], record[2])
        elif name == "SHORT":
            encoder.newPathShort(junctions[record[3]], tech.findLayer(record[1]), record[2])
        elif name == "VWIRE":
            encoder.newPathVirtualWire(junctions[record[3]], tech.findLayer(record[1]), record[2])
        elif name == "POINT":
            x, y = record[1]
            junctions[record[2]] = encoder.addPoint(x, y)
        elif name == "POINT_EXT":
            x, y, extension = record[1]
            junctions[record[2]] = encoder.addPoint(x, y, extension)
        elif name == "TECH_VIA":
            via = tech.findVia(record[1])
            if via is None:
                fail("no technology via " + record[1])
            junctions[record[2]] = encoder.addTechVia(via)
        elif name == "RECT":
            encoder.addRect(*record[1])
        elif name == "ITERM":
            inst = block.findInst(record[1])
            iterm = inst.findITerm(record[2]) if inst else None
            if iterm is None:
                fail("no pin {}/{}".format(record[1], record[2]))
            encoder.addITerm(iterm)
        elif name == "BTERM":
            encoder.addBTerm(block.findBTerm(record[1]))
    encoder.end()


# ------------------------------------------------------------------------------
# Scratch route
# ------------------------------------------------------------------------------

# Patches (RECT entries) of a wire as layer and box. The wire path
# iterator leaves them out, so a held net would lose its patches in the
# scratch database, and the router could then place a changed net closer
# to a patch than Metal2's spacing allows.
def wire_patches(wire):
    entries = [(wire.getOpcode(index) & 0x1f, wire.getData(index)) for index in range(wire.length())]
    offsets = [[entries[index + step][1] for step in range(4)]
               for index, (kind, _) in enumerate(entries) if kind == WIRE_RECT]
    if not offsets:
        return []
    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        name = OPS[op]
        if name in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            layer = decoder.getLayer()
        elif name == "POINT":
            point = decoder.getPoint()
        elif name == "POINT_EXT":
            point = decoder.getPoint_ext()[:2]
        elif name in ("TECH_VIA", "VIA"):
            via = decoder.getTechVia() if name == "TECH_VIA" else decoder.getVia()
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
        elif name == "RECT":
            dx1, dy1, dx2, dy2 = offsets.pop(0)
            x, y = point
            patches.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
        op = decoder.next()
    if offsets:
        fail("{} patch entries of {} were not decoded".format(len(offsets), wire.getNet().getName()))
    return patches


# Shapes of a wire above the revision's top routing layer, by layer
def upper_shapes(wire, upper):
    shapes = set()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via.getTopLayer().getName() in upper:
                    shapes.add((via.getName(),) + tuple(shape.getViaXY()))
            elif shape.getTechLayer().getName() in upper:
                shapes.add((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                            shape.xMax(), shape.yMax()))
    return shapes


def held_layers(net):
    layers = set()
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers.add(via.getTopLayer().getName())
            else:
                layers.add(box.getTechLayer().getName())
    return layers


def wire_layers(wire):
    layers = set()
    for record in decode(wire):
        if record[0] in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            layers.add(record[1])
    return layers


# The router draws a special box of shape type NONE half a wire width
# longer at each end. The boxes of a held wire are already drawn to size,
# so they take another type, which the router reads as truncated: with
# NONE, held ends stood 0.1 um nearer a kept wire's old segments than they
# are, and the router saw Metal2 spacing violations that the layout does
# not have.
HELD_SHAPE = "IOWIRE"


# Every net outside the given set becomes special, its wire as special wires
def hold(block, changed):
    held = 0
    shapes = 0
    patches = 0
    for net in block.getNets():
        if net.getName() in changed or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is not None:
            special = odb.dbSWire.create(net, "ROUTED")
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia()
                        if via is None:
                            via = shape.getVia()
                        x, y = shape.getViaXY()
                        odb.dbSBox.create(special, via, x, y, HELD_SHAPE)
                    else:
                        odb.dbSBox.create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                          shape.xMax(), shape.yMax(), HELD_SHAPE)
                    shapes += 1
            for layer, x1, y1, x2, y2 in wire_patches(wire):
                odb.dbSBox.create(special, layer, x1, y1, x2, y2, HELD_SHAPE)
                shapes += 1
                patches += 1
            odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    print("revision: {} nets held as special, {} shapes ({} patches); {} nets to route".format(
        held, shapes, patches, len(changed)))


# Global and detailed route of the nets that are not special; returns the
# router's report text, which it writes only when violations remain
def run_router(design, iterations, label):
    design.evalTclString("set_thread_count {}".format(os.environ.get("NUM_CORES", "1")))
    design.evalTclString("set_routing_layers -signal Metal2-{0} -clock Metal2-{0}".format(top_layer))
    design.evalTclString("set_global_routing_layer_adjustment Metal2 0.65")
    design.evalTclString("set_global_routing_layer_adjustment Metal3 0.50")
    drc = os.path.join(reports, "6_revision_route_drc.rpt")
    if os.path.exists(drc):
        os.remove(drc)
    design.evalTclString("global_route -verbose")
    design.evalTclString("detailed_route -droute_end_iter {} -output_drc {} -verbose 1".format(iterations, drc))
    drvs = design.getTritonRoute().getNumDRVs()
    text = ""
    if os.path.exists(drc):
        with open(drc) as handle:
            text = handle.read()
    markers = text.count("violation type")
    if markers != drvs:
        fail("the router counts {} violations and its report {}".format(drvs, markers))
    print("revision: {}, router violations {}".format(label, markers))
    return text, markers, drc


SESSION = []


# The branch ends on the old pin with the pin's own access via, which the
# old wire already has there. Two equal vias in one place are a cut short,
# so a branch path that is only such a via is left out.
def without_old_vias(records, old_records):
    def groups(entries):
        current = []
        for record in entries:
            if record[0] in ("PATH", "JUNCTION", "SHORT", "VWIRE") and current:
                yield current
                current = []
            current.append(record)
        if current:
            yield current
    old_vias = set()
    point = None
    for record in old_records:
        if record[0] in ("POINT", "POINT_EXT"):
            point = tuple(record[1][:2])
        elif record[0] == "TECH_VIA":
            old_vias.add((record[1], point))
    referenced = {record[3] for record in records if record[0] in ("JUNCTION", "SHORT", "VWIRE")}
    kept_records = []
    dropped = 0
    for group in groups(records):
        if len(group) == 3 and group[0][0] == "PATH" and group[1][0] == "POINT" and group[2][0] == "TECH_VIA" \
                and (group[2][1], tuple(group[1][1])) in old_vias \
                and not {group[1][2], group[2][2]} & referenced:
            dropped += 1
            continue
        kept_records.extend(group)
    print("revision: {} branch vias that the old wire has in the same place left out".format(dropped))
    return kept_records


def scratch_design():
    tech = Tech()
    lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(os.path.join(results, "6_revision_1_connect.def"))
    # The design needs its technology object alive
    SESSION.append(tech)
    return design


def layer_sets(block):
    allowed = set()
    upper = set()
    for layer in block.getDb().getTech().getLayers():
        if top_layer in allowed:
            upper.add(layer.getName())
        else:
            allowed.add(layer.getName())
    return allowed, upper


def start_block():
    start = odb.dbDatabase.create()
    odb.read_db(start, os.environ["REVISION_ODB"])
    return start.getChip().getBlock()


def rerun(**settings):
    command = [os.environ.get("OPENROAD_EXE") or shutil.which("openroad"), "-exit", "-no_init", "-no_splash",
               "-threads", os.environ.get("NUM_CORES", "1"), "-python", os.path.abspath(__file__)]
    sys.stdout.flush()
    result = subprocess.run(command, env=dict(os.environ, **settings))
    sys.exit(result.returncode)


# A held wire can lie on the only access to a used pin: on release 1.3 a
# clock leaf net's Metal2 wire crossed both NAND outputs of the decode
# cluster. Each held net that a violation names is then released, if its
# wire keeps to the revision's layers, and the route starts again in a new
# session with it among the changed nets, for up to three rounds.
# A kept net is held in these rounds with its old wire, so that the other
# changed nets keep clear of it; its branch is routed afterwards (branch).
def route():
    round_number = int(os.environ.get("REVISION_ROUND", "1"))
    released_path = os.path.join(results, "6_revision_released.txt")
    if round_number == 1 and os.path.exists(released_path):
        os.remove(released_path)
    if kept_nets() and os.environ.get("REVISION_BRANCHED") != "1":
        if os.path.exists(branch_path):
            os.remove(branch_path)
        rerun(REVISION_STEP="branch")
    released = []
    if os.path.exists(released_path):
        with open(released_path) as handle:
            released = [line.strip() for line in handle if line.strip()]

    design = scratch_design()
    block = design.getBlock()
    kept = kept_nets()
    changed = set(touched_nets()) - set(kept)
    allowed, upper = layer_sets(block)

    # Kept nets: their old wires from the start database and their branches
    if kept:
        start = start_block()
        with open(branch_path) as handle:
            branches = json.load(handle)
    for name in kept:
        old = start.findNet(name)
        net = block.findNet(name)
        if old is None or old.getWire() is None or net is None or net.getWire() is not None:
            fail("kept net {} is not a changed net with an old wire".format(name))
        encode(block, net, decode(old.getWire()) + branches[name])
        print("revision: kept net {} held with its old wire and its branch".format(name))

    # Released nets are routed again in full
    for name in released:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            fail("released net {} has no wire".format(name))
        layers = wire_layers(net.getWire())
        if not layers <= allowed:
            fail("held net {} blocks a changed net but has wire on {}".format(name, sorted(layers - allowed)))
        odb.dbWire.destroy(net.getWire())
        changed.add(name)
        print("revision: round {}, held net {} released ({})".format(round_number, name, " ".join(sorted(layers))))

    hold(block, changed)
    text, markers, drc = run_router(design, 64 if round_number == 3 else 12, "round {}".format(round_number))

    if markers:
        blocking = set()
        for line in text.splitlines():
            if "srcs:" in line:
                for name in re.findall(r"net:(\S+)", line):
                    net = block.findNet(name) or block.findNet(name.replace("\\", ""))
                    if net is not None and net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK") \
                            and net.getName() not in kept:
                        blocking.add(net.getName())
        if not blocking or round_number == 3:
            fail("the scratch route left {} violations ({})".format(markers, drc))
        with open(released_path, "w") as handle:
            handle.write("".join(name + "\n" for name in released + sorted(blocking)))
        rerun(REVISION_ROUND=str(round_number + 1))

    with open(released_path, "w") as handle:
        handle.write("".join(name + "\n" for name in released))
    wires = {}
    for name in sorted(changed):
        net = block.findNet(name)
        wire = net.getWire() if net else None
        if wire is None:
            # A tie net whose loads the change took has no pin left to join
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []
            if loads:
                fail("changed net {} has no wire".format(name))
            continue
        wires[name] = decode(wire)
    for name in kept:
        wires[name] = decode(start.findNet(name).getWire()) + branches[name]
    with open(wires_path, "w") as handle:
        json.dump(wires, handle)
    print("revision: wires of {} nets written".format(len(wires)))


# A kept net's branch, routed first: a new session in which every net
# that keeps its wire is held, and the kept net has only its new loads and
# the old pin nearest to them. The router leaves a net with a wire as it is
# and does not join a new pin to it, so the old wire stays out of this
# session, and the branch ends on the old pin, which the old wire reaches.
# The other changed nets are routed afterwards with the kept net held, old
# wire and branch, so that they keep clear of both.
def branch():
    design = scratch_design()
    block = design.getBlock()
    allowed, upper = layer_sets(block)
    kept = kept_nets()
    start = start_block()
    for name in kept:
        old = start.findNet(name)
        net = block.findNet(name)
        def key(iterm):
            return (iterm.getInst().getName(), iterm.getMTerm().getName())
        old_pins = {key(iterm) for iterm in old.getITerms()}
        gained = [iterm for iterm in net.getITerms() if key(iterm) not in old_pins]
        others = [iterm for iterm in net.getITerms() if key(iterm) in old_pins]
        if not gained or not others:
            fail("kept net {} gains {} of {} pins".format(name, len(gained), net.getITermCount()))
        x = sum(iterm.getBBox().xCenter() for iterm in gained) / len(gained)
        y = sum(iterm.getBBox().yCenter() for iterm in gained) / len(gained)
        nearest = min(others, key=lambda iterm: (abs(iterm.getBBox().xCenter() - x)
                                                 + abs(iterm.getBBox().yCenter() - y), key(iterm)))
        nearest_key = key(nearest)
        for iterm in others:
            if key(iterm) != nearest_key:
                iterm.disconnect()
        print("revision: kept net {}: branch from {}/{} to {}".format(
            name, nearest.getInst().getName(), nearest.getMTerm().getName(),
            " ".join("{}/{}".format(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in gained)))
    # The other changed nets have no wire here; they are held too, so that
    # only their pins are in the way. Their pins are routed afterwards, so
    # the branch keeps off Metal2 over each of them: on release 1.3 a
    # branch across the decode cluster took the Metal2 access of the
    # inverted address bit 7.
    # Pins of the cells that the branch reaches are left free, since their
    # Metal2 cover would block the branch's own access.
    metal2 = block.getDb().getTech().findLayer("Metal2")
    reserved = 0
    reached = {iterm.getInst().getName() for name in kept for iterm in block.findNet(name).getITerms()}
    for name in touched_nets():
        if name in kept:
            continue
        for iterm in block.findNet(name).getITerms():
            if iterm.getInst().getName() in reached:
                continue
            box = iterm.getBBox()
            odb.dbObstruction_create(block, metal2, box.xMin(), box.yMin(), box.xMax(), box.yMax())
            reserved += 1
    print("revision: {} pins of the other changed nets reserved on Metal2".format(reserved))
    hold(block, set(kept))
    text, markers, drc = run_router(design, 64, "branch")
    if markers:
        fail("the branch route left {} violations ({})".format(markers, drc))
    branches = {}
    for name in kept:
        records = without_old_vias(decode(block.findNet(name).getWire()), decode(start.findNet(name).getWire()))
        layers = {record[1] for record in records if record[0] in ("PATH", "JUNCTION", "SHORT", "VWIRE")}
        if not layers <= allowed:
            fail("branch of {} on {}".format(name, sorted(layers - allowed)))
        branches[name] = records
        print("revision: kept net {}: branch of {} records on {}".format(name, len(records), " ".join(sorted(layers))))
    with open(branch_path, "w") as handle:
        json.dump(branches, handle)
    rerun(REVISION_STEP="route", REVISION_BRANCHED="1")


# ------------------------------------------------------------------------------
# Splice into the main database
# ------------------------------------------------------------------------------

def splice():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.path.join(results, "6_revision_1_connect.odb"))
    block = design.getBlock()
    with open(wires_path) as handle:
        wires = json.load(handle)
    with open(os.path.join(results, "6_revision_released.txt")) as handle:
        released = [line.strip() for line in handle if line.strip()]
    for name in released:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            fail("released net {} has no wire to replace".format(name))
        odb.dbWire.destroy(net.getWire())
    kept = kept_nets()
    for name in touched_nets() + released:
        net = block.findNet(name)
        if net is None:
            fail("no net " + name)
        if name in kept and name not in wires:
            # The scratch route's wire holds the old one and its branch
            fail("kept net {} has no wire".format(name))
        if net.getWire() is not None:
            fail("changed net {} still has a wire".format(name))
        if name in wires:
            encode(block, net, wires[name])
    # A kept net's wire above the top layer must be the old one
    if kept:
        allowed, upper = layer_sets(block)
        start = start_block()
        for name in kept:
            before = upper_shapes(start.findNet(name).getWire(), upper)
            after = upper_shapes(block.findNet(name).getWire(), upper)
            if after != before:
                fail("kept net {} changed above {}: {} shapes gone, {} new".format(
                    name, top_layer, len(before - after), len(after - before)))
            print("revision: kept net {} holds its {} shapes above {}".format(name, len(before), top_layer))
    print("revision: wires of {} nets spliced, {} of them released held nets".format(len(wires), len(released)))
    design.writeDb(os.path.join(results, "6_revision_2_route.odb"))


if step == "route":
    route()
elif step == "branch":
    branch()
elif step == "splice":
    splice()
else:
    fail("REVISION_STEP must be route or splice, not " + step)
