#!/usr/bin/env python3
# ============================================================================
# check_cone.py
# Next-state equivalence of chosen registers between two layout netlists
# ============================================================================
#
# Stands in for sign-off's rtl check on the registers that it reports as
# different without a counterexample (signoff/pending, the rtl row). The
# reference database is one on which that check proved every register equal
# to the RTL; the checked database is the final one. Both netlists are
# written from their databases, read with the kit's Liberty functions, and
# matched by net name in Yosys (equiv_make). Every $equiv cell in the
# combinational input cone of the chosen registers' D pins, back to the
# registers and ports that feed it, must be proved (equiv_simple), so each
# chosen register computes the same next state from the same register
# values in both netlists.
#
# Usage: check_cone.py --reference ODB --checked ODB --registers GLOB
#                      --work DIR [--bad]
# --bad changes the gate that drives the first chosen register's D pin in
# the checked netlist into another function, and the check must then fail.
# Exit status 0 and "CONE PASS" only when every $equiv cell of the cone is
# proved; anything that cannot run is a failure.

import argparse
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STD_LIB = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIB = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib",
                        "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib")

# The clock gate's Liberty has no function for its output, so Yosys skips
# it. It drives clock pins only, which no D cone reaches.
GATE_STUB = """(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
"""

# Gates of the same pins and another function, for the bad case
SWAPS = {
    "sg13g2_o21ai_1": "sg13g2_a21oi_1",
    "sg13g2_a21oi_1": "sg13g2_o21ai_1",
    "sg13g2_nand2_1": "sg13g2_nor2_1",
    "sg13g2_nor2_1": "sg13g2_nand2_1",
    "sg13g2_nand2_2": "sg13g2_nor2_2",
    "sg13g2_nor2_2": "sg13g2_nand2_2",
}


def fail(message):
    print(f"CONE FAIL: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-2000:]
        fail(f"{command[0]} exited with {result.returncode} (log {log}):\n{tail}")


def write_netlist(odb, verilog, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_verilog {{{verilog}}}\n")
    run(["openroad", "-no_init", "-exit", script], verilog + ".log")
    if not os.path.isfile(verilog) or os.path.getsize(verilog) == 0:
        fail(f"no netlist written from {odb}")


def spoil(verilog, pattern):
    """Swap the function of the gate that drives the first matching register's D pin."""
    with open(verilog) as handle:
        text = handle.read()
    regex = re.compile(r"(sg13g2_sdfrbpq_\d)\s+(\\\S+)\s*\((.*?)\);", re.S)
    target = None
    for match in regex.finditer(text):
        name = match.group(2).lstrip("\\")
        if re_glob(pattern).fullmatch(name.split("$")[0]):
            target = match
            break
    if target is None:
        fail(f"bad case: no register matches {pattern}")
    d_net = re.search(r"\.D\(([^)]*)\)", target.group(3)).group(1).strip()
    driver = re.compile(r"(sg13g2_\w+)(\s+\S+\s*\([^;]*?\.(?:Y|X)\(" + re.escape(d_net) + r"\s*\))", re.S)
    found = driver.search(text)
    if found is None or found.group(1) not in SWAPS:
        fail(f"bad case: the driver of {d_net} is not a gate that the bad case can swap")
    print(f"bad case: {found.group(1)} driving {d_net} becomes {SWAPS[found.group(1)]}")
    text = text[:found.start(1)] + SWAPS[found.group(1)] + text[found.end(1):]
    with open(verilog, "w") as handle:
        handle.write(text)


def re_glob(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", r".*").replace(r"\?", "."))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--checked", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()

    for path in (args.reference, args.checked, STD_LIB, SRAM_LIB):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.work, exist_ok=True)

    reference_v = os.path.join(args.work, "reference.v")
    checked_v = os.path.join(args.work, "checked.v")
    write_netlist(args.reference, reference_v, args.work)
    write_netlist(args.checked, checked_v, args.work)
    if args.bad:
        spoil(checked_v, args.registers)

    stub = os.path.join(args.work, "clock_gate_stub.v")
    with open(stub, "w") as handle:
        handle.write(GATE_STUB)

    # Cells of the chosen registers' instances (Yosys's patterns take no
    # escaped brackets, so each bracket matches as one character), the nets
    # at their D pins, and every $equiv cell in the input cone behind them
    # up to the registers that feed it
    cells = args.registers.replace("[", "?").replace("]", "?")
    stops = ",".join(["$_DFF_P_", "$_DFF_N_", "$_DFF_PP0_", "$_DFF_PN0_", "$_DFF_PP1_", "$_DFF_PN1_"])
    script = os.path.join(args.work, "cone.ys")
    with open(script, "w") as handle:
        handle.write(f"""read_liberty -ignore_miss_func {STD_LIB}
read_liberty -lib {SRAM_LIB}
read_verilog -lib {stub}
read_verilog {reference_v}
rename glaze_brx gold
read_verilog {checked_v}
rename glaze_brx gate
hierarchy -check
flatten gold gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
select -set registers c:$*{cells}$*
select -set cone @registers %ci1:+[D] %ci*:-{stops} t:$equiv %i
tee -o {args.work}/registers.txt select -count @registers
tee -o {args.work}/cone.txt select -count @cone
equiv_simple -seq 1 @cone
tee -o {args.work}/status.txt equiv_status @cone
""")
    log = os.path.join(args.work, "cone.log")
    run(["yosys", "-q", "-s", script], log)

    def count(name):
        with open(os.path.join(args.work, name)) as handle:
            text = handle.read()
        found = re.search(r"(\d+) objects", text)
        if found is None:
            fail(f"unparsed {name}: {text.strip()}")
        return int(found.group(1))

    registers = count("registers.txt")
    cone = count("cone.txt")
    with open(os.path.join(args.work, "status.txt")) as handle:
        status = handle.read()
    found = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if found is None:
        fail(f"unparsed equiv_status: {status.strip()[:500]}")
    proven, unproven = int(found.group(1)), int(found.group(2))
    print(f"register cells {registers} (both netlists), cone {cone} $equiv cells, "
          f"{proven} proven, {unproven} unproven")
    if registers == 0 or cone == 0:
        fail(f"no register or no cone matches {args.registers}")
    if unproven != 0 or proven != cone:
        for line in status.splitlines():
            if "Unproven" in line or "unproven" in line:
                print(line)
        fail(f"{unproven} of {cone} $equiv cells unproven")
    print("CONE PASS")


if __name__ == "__main__":
    main()
