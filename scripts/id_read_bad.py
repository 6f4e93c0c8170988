#!/usr/bin/env python3
# ==============================================================================
# id_read_bad.py
# Judges a gate simulation that must fail at the ID read
# ==============================================================================

# Usage: id_read_bad.py REPORT GOT EXPECTED
# REPORT is the report.json of a sign-off run with --only gatesim that ran
# one release's cases on the other release's final netlist. It passes when
# the synthesized netlist passes every run, the final netlist fails at least
# one, and every error of every failing run is the ID read (address 0x00)
# returning GOT where the cases expect EXPECTED.

import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: id_read_bad.py REPORT GOT EXPECTED")
    report, got, expected = sys.argv[1:]
    with open(report) as handle:
        data = json.load(handle)
    check = data.get("checks", {}).get("gatesim")
    if check is None:
        sys.exit("ID READ FAIL: the report holds no gatesim check")

    problems = []
    failing = 0
    id_error = re.compile(r"read 00 got 0 {}, expected 0 {}$".format(got, expected))
    for item in check["items"]:
        name = item["name"]
        if name.startswith("synth/"):
            if item["status"] != "pass":
                problems.append("{} does not pass on the synthesized netlist".format(name))
            continue
        if item["status"] == "pass":
            continue
        failing += 1
        logs = re.findall(r"see (\S+\.log)", item["text"])
        if not logs:
            problems.append("{} names no log".format(name))
            continue
        for log in logs:
            with open(log) as handle:
                errors = [line.strip() for line in handle if line.startswith("ERROR")]
            if not errors:
                problems.append("{}: no error line in {}".format(name, log))
            for line in errors:
                if not id_error.search(line):
                    problems.append("{}: other error: {}".format(name, line))
        print("{} fails at the ID read".format(name))
    if failing == 0:
        problems.append("no run fails on the final netlist")

    for problem in problems:
        print("FAIL " + problem)
    print("ID READ {}".format("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
