#!/usr/bin/env python3
# ==============================================================================
# row_netlist.py
# Netlist of six abutted instances from the models
# ==============================================================================

# Usage: row_netlist.py EARLY.lib LATE.lib ROW.v

import re
import sys

CELL = "glaze_brx"
INSTANCES = 6
CLOCKS = ["rx_clk", "cfg_clk"]


def fail(message):
    sys.exit("row_netlist.py: " + message)


def read_ports(path):
    ports = {}
    grouped = set()
    cells = []
    pin = None
    try:
        model_lines = open(path).read().split("\n")
    except OSError as error:
        fail(str(error))
    for line in model_lines:
        text = line.strip()
        match = re.match(r'(cell|bus|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{$', text)
        if match:
            group, name = match.groups()
            if group == "cell":
                cells.append(name)
            elif group == "bus":
                grouped.add(name)
            else:
                pin = name
            continue
        match = re.match(r"direction\s*:\s*(\w+)\s*;$", text)
        if match and pin is not None and pin not in ports:
            ports[pin] = match.group(1)
    if cells != [CELL]:
        fail("%s holds cells %s, not %s alone" % (path, cells, CELL))
    if not ports:
        fail("no pins in " + path)
    return ports, grouped


# A model can hold a bus as a bus group or as bare bit pins. The netlist must
# connect it the same way, or the reader leaves the pins open.
def connect(name, entry, net):
    if entry["grouped"]:
        return ["    .%s(%s)" % (name, net)]
    return ["    .\\%s[%d] (%s)" % (name, bit, "%s[%d]" % (net, bit) if net else "")
            for bit in sorted(entry["bits"], reverse=True)]


# ------------------------------------------------------------------------------
# Model ports
# ------------------------------------------------------------------------------

early, late, netlist = sys.argv[1:4]
ports, grouped = read_ports(late)
if read_ports(early) != (ports, grouped):
    fail("%s and %s differ in their pins" % (early, late))
for clock in CLOCKS:
    if ports.get(clock) != "input":
        fail("no clock input " + clock)

buses = {}
for pin, direction in ports.items():
    match = re.match(r"(\w+)\[(\d+)\]$", pin)
    name, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
    entry = buses.setdefault(name, {"direction": direction, "bits": []})
    if entry["direction"] != direction:
        fail("bus %s mixes directions" % name)
    entry["bits"].append(bit)
for name, entry in buses.items():
    bits = entry["bits"]
    if None in bits and len(bits) > 1:
        fail("%s is both a pin and a bus" % name)
    if None not in bits and sorted(bits) != list(range(len(bits))):
        fail("bus %s has bits %s" % (name, sorted(bits)))
    entry["range"] = "" if None in bits else "[%d:0] " % (len(bits) - 1)
    entry["grouped"] = None in bits or name in grouped

# ------------------------------------------------------------------------------
# Chain pairs
# ------------------------------------------------------------------------------

chained = sorted(name[2:] for name in buses if name.startswith("e_"))
if not chained:
    fail("no chained ports")
for suffix in chained:
    east, west = buses["e_" + suffix], buses.get("w_" + suffix)
    if east["direction"] != "output" or west is None or west["direction"] != "input" \
            or west["range"] != east["range"]:
        fail("e_%s has no matching west input w_%s" % (suffix, suffix))
for name in buses:
    if name.startswith("w_") and name[2:] not in chained:
        fail(name + " has no east partner")

# ------------------------------------------------------------------------------
# Row netlist
# ------------------------------------------------------------------------------

# The west inputs of u0 and the east outputs of u5 are the ends of the chains
# and become ports of the row. Every port outside the chains and the clocks
# is left open, because it serves the instance's own front end, decoder,
# resets or scan and carries nothing between instances.
top_inputs = CLOCKS + ["w_" + suffix for suffix in chained]
top_outputs = ["e_" + suffix for suffix in chained]
lines = ["// Row of %d %s instances, written by flow/views/row_netlist.py from %s" % (INSTANCES, CELL, late),
         "module %s_row (%s);" % (CELL, ", ".join(top_inputs + top_outputs))]
for name in top_inputs:
    lines.append("  input %s%s;" % (buses[name]["range"], name))
for name in top_outputs:
    lines.append("  output %s%s;" % (buses[name]["range"], name))
for k in range(INSTANCES - 1):
    for suffix in chained:
        lines.append("  wire %su%d_e_%s;" % (buses["e_" + suffix]["range"], k, suffix))

for k in range(INSTANCES):
    connections = []
    for name in sorted(buses):
        if name in CLOCKS:
            net = name
        elif name.startswith("w_") and name[2:] in chained:
            net = name if k == 0 else "u%d_e_%s" % (k - 1, name[2:])
        elif name.startswith("e_") and name[2:] in chained:
            net = name if k == INSTANCES - 1 else "u%d_%s" % (k, name)
        else:
            net = ""
        connections += connect(name, buses[name], net)
    lines.append("  %s u%d (\n%s\n  );" % (CELL, k, ",\n".join(connections)))
lines.append("endmodule")

open(netlist, "w").write("\n".join(lines) + "\n")
print("row netlist %s: %d instances, %d chained buses, %d ports open on each instance"
      % (netlist, INSTANCES, len(chained), len(buses) - len(CLOCKS) - 2 * len(chained)))
