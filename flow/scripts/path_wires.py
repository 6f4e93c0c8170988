# ==============================================================================
# path_wires.py
# Routed wire of each net on the thinnest paths
# ==============================================================================

# openroad -python -no_init -exit flow/scripts/path_wires.py, with
# PICTURE_ODB and PICTURE_REPORT set as for path_picture.tcl, which writes
# the net list that this reads.

import os

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["PICTURE_ODB"])
block = design.getBlock()
micron = block.getDbUnitsPerMicron()

totals = {}
with open(os.environ["PICTURE_REPORT"] + ".nets") as nets, open(os.environ["PICTURE_REPORT"] + ".wires", "w") as out:
    out.write("%-5s %-40s %6s %10s\n" % ("path", "net", "pins", "wire (um)"))
    for line in nets:
        path, name = line.split()
        net = block.findNet(name)
        wire = net.getWire() if net else None
        if wire is None:
            raise SystemExit("path wires: net %s has no routed wire" % name)
        length = wire.getLength() / micron
        totals[path] = totals.get(path, 0.0) + length
        out.write("%-5s %-40s %6d %10.1f\n" % (path, name, net.getITermCount() + net.getBTermCount(), length))
    for path, length in sorted(totals.items()):
        out.write("path %s total %.1f um\n" % (path, length))
print(open(os.environ["PICTURE_REPORT"] + ".wires").read())
