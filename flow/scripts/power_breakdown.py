# ==============================================================================
# power_breakdown.py
# Workload power by RTL unit and by kind, and register loads against clocks
# ==============================================================================

# openroad -python -no_init -exit flow/scripts/power_breakdown.py, with
#   BREAKDOWN_ODB       the database that the power was computed on
#   BREAKDOWN_POWER     its per-instance power: sign-off's power/instances.tsv
#                       or a table of flow/scripts/power_stage.tcl
#   BREAKDOWN_ACTIVITY  the activity file of the same run
#                       (sign-off's activity/activity.tcl)
#   BREAKDOWN_OUT       the report to write
#
# What it reads and how it decides:
# - Kind. The clock network is traced from the rx_clk and cfg_clk ports
#   through buffers, inverters and clock gates to the register and memory
#   clock pins. A buffer or inverter on it (dummy loads included) is a
#   clock buffer, an sg13g2_slgcp_1 a clock gate, a register whose clock
#   passes a clock gate is behind a gate, any other register is clocked
#   every cycle. Memories are the SRAM macros, fill cells (no power) are
#   counted apart, and everything else is combinational.
# - Unit. A cell named after its RTL path takes the unit of that path
#   (table UNITS). A clock buffer takes the unit of the sinks below it when
#   they share one, else it counts to the shared clock trunk. Any other
#   unnamed cell takes the unit that most of its loads have, followed
#   forward through unnamed cells to registers, memories and ports.
# - Loads against clock edges. A register group is a register of the RTL
#   (bits together). Its clock edges per rx_clk cycle come from the CLK
#   pins' activity, its data changes from the Q pins': a flop loads at
#   least as often as its Q changes, so the Q figure is a lower bound on
#   the loads.
#
# It stops with an error, writing nothing, when a file is missing, a line
# of the power table or of the activity file cannot be read, an instance of
# the table is not in the database or the other way round, a register's
# clock cannot be traced, or the table's total differs from the sum of its
# parts.

import collections
import os
import re
import sys

from openroad import Design, Tech


def fail(message):
    print("Error: power_breakdown: " + message)
    sys.exit(1)


for var in ("BREAKDOWN_ODB", "BREAKDOWN_POWER", "BREAKDOWN_ACTIVITY", "BREAKDOWN_OUT"):
    if not os.environ.get(var):
        fail(var + " is not set")
for var in ("BREAKDOWN_ODB", "BREAKDOWN_POWER", "BREAKDOWN_ACTIVITY"):
    if not os.path.isfile(os.environ[var]):
        fail(os.environ[var] + " cannot be read")

RX_PERIOD_NS = 6.975

# Units by RTL path, first match wins. {n} stands for the index that tells
# the two channels (or memories) apart.
UNITS = [
    (r"u_core\.u_frame\.", "frame counter"),
    (r"u_staging(\d)\.", "staging {0}"),
    (r"u_core\.u_equalizer\.g_channel\[(\d)\]\.u_bank\.", "equalizer coefficient bank {0}"),
    (r"u_core\.u_equalizer\.g_channel\[(\d)\]\.u_line\.", "equalizer delay line {0}"),
    (r"u_core\.u_equalizer\.u_lane(\d)\.", "equalizer MAC lane {0}"),
    (r"u_core\.u_equalizer\.", "equalizer control and select"),
    (r"u_core\.g_slicer\[(\d)\]\.", "slicer {0}"),
    (r"u_core\.u_detector(\d)\.", "detector {0}"),
    (r"u_core\.", "core control"),
    (r"u_byte_path(\d)\.u_store\.", "symbol store {0}"),
    (r"u_byte_path(\d)\.u_packer\.", "packer {0}"),
    (r"u_byte_path(\d)\.u_output\.", "output stage {0}"),
    (r"u_byte_path(\d)\.", "byte path control {0}"),
    (r"u_chain\.", "chain"),
    (r"u_responder\.", "responder"),
    (r"u_regfile\.", "register file"),
    (r"u_(rx|cfg)_reset\.", "reset synchronizers"),
    (r"u_(sym0|sym1|byte0|byte1)\.", "memory {0}"),
    (r"[a-z][a-z0-9_]*(?:\[\d+\])?\$", "top level"),
]
UNITS = [(re.compile(pattern), label) for pattern, label in UNITS]

KINDS = ["clock buffers and inverters", "clock gates", "registers behind a gate",
         "registers clocked every cycle", "combinational logic", "memories", "fill cells"]


def unit_of_name(name):
    for pattern, label in UNITS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return None


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

power = {}
with open(os.environ["BREAKDOWN_POWER"]) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("%s: unexpected header %s" % (os.environ["BREAKDOWN_POWER"], header))
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            parts = [float(x) for x in fields[2:]]
        except ValueError:
            fail("%s line %d cannot be read: %r" % (os.environ["BREAKDOWN_POWER"], number, line[:120]))
        if abs(sum(parts[:3]) - parts[3]) > 1e-9 + 1e-6 * abs(parts[3]):
            fail("%s line %d: the parts do not add up to the total" % (os.environ["BREAKDOWN_POWER"], number))
        power[fields[0]] = (fields[1], parts[3])
if not power:
    fail("%s holds no instance" % os.environ["BREAKDOWN_POWER"])

activity = {}
line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(os.environ["BREAKDOWN_ACTIVITY"]) as source:
    for number, line in enumerate(source, 1):
        line = line.rstrip("\n")
        if not line.startswith("set "):
            continue
        match = line_pattern.match(line)
        if not match:
            fail("%s line %d cannot be read: %r" % (os.environ["BREAKDOWN_ACTIVITY"], number, line[:120]))
        activity[match.group(1).replace("\\", "")] = float(match.group(2))
if not activity:
    fail("%s holds no activity" % os.environ["BREAKDOWN_ACTIVITY"])

tech = Tech()
design = Design(tech)
design.readDb(os.environ["BREAKDOWN_ODB"])
block = design.getBlock()

insts = {}
for inst in block.getInsts():
    insts[inst.getName().replace("\\", "")] = inst

missing = [name for name in power if name not in insts]
# Fill and tap cells have no Liberty view and no power row
extra = [name for name in insts if name not in power
         and not insts[name].getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
if missing:
    fail("%d instances of the power table are not in the database, first %s" % (len(missing), missing[0]))
if extra:
    fail("%d instances of the database are not in the power table, first %s" % (len(extra), extra[0]))


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)", master.getName()) is not None


def output_nets(inst):
    return [it.getNet() for it in inst.getITerms() if it.isOutputSignal() and it.getNet() is not None]


kind = {}
reg_gated = {}
clock_children = collections.defaultdict(list)   # clock buffer or gate -> instances it feeds
roots = []
for port in ("rx_clk", "cfg_clk"):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail("clock port %s is missing" % port)
    roots.append(bterm.getNet())

stack = [(net, False, None) for net in roots]
seen_nets = set()
while stack:
    net, gated, parent = stack.pop()
    if net.getName() in seen_nets:
        continue
    seen_nets.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        pin = iterm.getMTerm().getName()
        if parent is not None:
            clock_children[parent].append(name)
        if master.isBlock():
            kind[name] = "memories"
        elif master.findMTerm("GCLK") is not None and pin == "CLK":
            kind[name] = "clock gates"
            for out in output_nets(inst):
                stack.append((out, True, name))
        elif pin in ("CLK", "GATE_N") and master.findMTerm("Q") is not None:
            kind[name] = "registers behind a gate" if gated else "registers clocked every cycle"
            reg_gated[name] = gated
        elif is_buffer(master):
            kind[name] = "clock buffers and inverters"
            for out in output_nets(inst):
                stack.append((out, gated, name))
        # any other cell on a clock net takes the clock as data and is
        # classed below as combinational logic

for name, inst in insts.items():
    master = inst.getMaster()
    if name in kind:
        continue
    if master.isBlock():
        kind[name] = "memories"
    elif master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        kind[name] = "fill cells"
    elif master.findMTerm("CLK") is not None and master.findMTerm("GCLK") is None:
        fail("register %s: its clock does not trace to rx_clk or cfg_clk" % name)
    elif master.findMTerm("GCLK") is not None:
        fail("clock gate %s: its clock does not trace to rx_clk or cfg_clk" % name)
    else:
        kind[name] = "combinational logic"


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

unit = {}
for name in insts:
    label = unit_of_name(name)
    if label is not None:
        unit[name] = label

# Clock buffers and gates: the sinks below each, counted by unit
below = {}


def sinks_below(name):
    if name in below:
        return below[name]
    result = collections.Counter()
    for child in clock_children.get(name, ()):
        if kind.get(child) in ("clock buffers and inverters", "clock gates"):
            result.update(sinks_below(child))
        elif child in unit:
            result[unit[child]] += 1
    below[name] = result
    return result


# A clock buffer whose sinks all lie in one unit belongs to it. One that
# feeds several units (the trunk, and leaf clusters that mix registers of
# neighbouring units) is shared out by its sinks.
shares = {}
sinkless = []
for name in insts:
    if kind[name] == "clock buffers and inverters" and name not in unit:
        counts = sinks_below(name)
        if len(counts) == 1:
            unit[name] = next(iter(counts))
        elif counts:
            unit[name] = "(shared clock buffers)"
            sinks = sum(counts.values())
            shares[name] = {label: n / sinks for label, n in counts.items()}
        else:
            unit[name] = "(clock buffers with no sink below)"
            sinkless.append(name)

# Other unnamed cells: the most common unit among their loads, forward
sys.setrecursionlimit(100000)
port_label = "top-level ports"


def unit_forward(name, visiting):
    if name in unit:
        return unit[name]
    if name in visiting:
        return None
    visiting.add(name)
    votes = collections.Counter()
    for net in output_nets(insts[name]):
        if net.getBTerms():
            votes[port_label] += 1
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                load = iterm.getInst().getName().replace("\\", "")
                if load not in insts:
                    continue
                label = unit_forward(load, visiting)
                if label is not None:
                    votes[label] += 1
    visiting.discard(name)
    label = votes.most_common(1)[0][0] if votes else "unconnected"
    unit[name] = label
    return label


for name in insts:
    if name not in unit:
        unit_forward(name, set())


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

total = sum(watts for _, watts in power.values())
by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
by_kind = collections.defaultdict(float)
count_kind = collections.Counter()
shared_total = 0.0
for name, (cell, watts) in power.items():
    if name in shares:
        shared_total += watts
        for label, share in shares[name].items():
            by_unit[label][kind[name]] += watts * share
    else:
        by_unit[unit[name]][kind[name]] += watts
    by_kind[kind[name]] += watts
    count_kind[kind[name]] += 1
check = sum(by_kind.values())
if abs(check - total) > 1e-9:
    fail("the kinds add up to %.6f W against %.6f W" % (check, total))

# Register groups
groups = collections.defaultdict(lambda: {"n": 0, "mw": 0.0, "clk": 0.0, "q": 0.0, "gated": False, "unit": ""})
edge_rate = 1e9 / RX_PERIOD_NS
missing_activity = 0
for name, gated in reg_gated.items():
    if name not in power:
        continue
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    group = groups[base]
    group["n"] += 1
    group["mw"] += power[name][1] * 1e3
    group["gated"] = gated
    group["unit"] = unit[name]
    clk_pin = "CLK" if insts[name].getMaster().findMTerm("CLK") is not None else "GATE_N"
    for pin, key in ((clk_pin, "clk"), ("Q", "q")):
        rate = activity.get(name + "." + pin)
        if rate is None:
            missing_activity += 1
            continue
        group[key] += rate
if missing_activity:
    fail("%d register pins have no activity in %s" % (missing_activity, os.environ["BREAKDOWN_ACTIVITY"]))

with open(os.environ["BREAKDOWN_OUT"], "w") as out:
    out.write("# power_breakdown.py: database %s\n" % os.environ["BREAKDOWN_ODB"])
    out.write("# power %s\n# activity %s\n\n" % (os.environ["BREAKDOWN_POWER"], os.environ["BREAKDOWN_ACTIVITY"]))
    out.write("TOTAL %.3f mW, %d instances\n\n" % (total * 1e3, len(power)))

    out.write("By kind\n")
    out.write("%-32s %8s %10s %7s\n" % ("kind", "cells", "mW", "share"))
    for k in KINDS:
        out.write("%-32s %8d %10.3f %6.1f%%\n" % (k, count_kind[k], by_kind[k] * 1e3, 100 * by_kind[k] / total))
    out.write("\nBy unit (mW). Clock buffers that feed several units (%.3f mW) are shared out by their sinks.\n"
              % (shared_total * 1e3))
    short = ["clk buf", "gates", "reg gated", "reg free", "comb", "memory"]
    # fill cells draw nothing and have no column
    out.write("%-34s %8s" % ("unit", "total") + "".join("%10s" % s for s in short) + "\n")
    for label, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        out.write("%-34s %8.3f" % (label, sum(parts.values()) * 1e3) + "".join("%10.3f" % (parts[k] * 1e3) for k in KINDS[:6]) + "\n")

    if sinkless:
        out.write("\nClock buffers with no register, gate or memory below them (%d): %s\n"
                  % (len(sinkless), " ".join(sorted(sinkless, key=lambda n: (not n.startswith("clkload"), n))[:12])))
    out.write("\nRegister groups: clock edges and Q changes per rx_clk cycle (Q changes bound the loads from below)\n")
    out.write("%-70s %5s %6s %8s %8s %8s %7s\n" % ("register", "bits", "clock", "mW", "edges", "Q chg", "ratio"))
    for base, group in sorted(groups.items(), key=lambda item: -item[1]["mw"]):
        edges = group["clk"] / 2 / group["n"] / edge_rate
        changes = group["q"] / group["n"] / edge_rate
        ratio = changes / edges if edges > 0 else 0.0
        out.write("%-70s %5d %6s %8.3f %8.4f %8.4f %7.4f\n" % (
            base[:70], group["n"], "gated" if group["gated"] else "free", group["mw"], edges, changes, ratio))

print(open(os.environ["BREAKDOWN_OUT"]).read()[:6000])
print("BREAKDOWN PASS %s" % os.environ["BREAKDOWN_OUT"])
