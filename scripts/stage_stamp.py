#!/usr/bin/env python3
# ==============================================================================
# stage_stamp.py
# Content stamps that decide when a stage reruns
# ==============================================================================

import argparse
import glob
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CONFIG = "flow/config.mk"
PLATFORM = "ihp-sg13g2"


@dataclass
class Stage:
    name: str
    steps: list = field(default_factory=list)
    variables: list = field(default_factory=list)
    files: list = field(default_factory=list)
    products: list = field(default_factory=list)
    prefixes: list = field(default_factory=list)
    target: str = ""
    config: bool = False
    kit: bool = False


# ==============================================================================
# Stages
# ==============================================================================

# A chain runs in the order given, and each stage's stamp holds the stamp of
# the stage before it. The steps are the ORFS scripts of a stage, and each
# step brings its PRE_ and POST_ hook variables. A stage is skipped only when
# all its products are present, and a stage without a list of products is
# left to the make rules of its command.

FLOW = [
    Stage("synth",
          target="synth",
          steps=["SYNTH"],
          variables=["VERILOG_FILES", "SDC_FILE", "SYNTH_CANONICALIZE_TCL"],
          files=["design.json", CONFIG],
          products=["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc",
                    "1_synth.odb", "1_synth.sdc"],
          prefixes=["1_", "clock_period.txt", "mem", "synth_"],
          config=True,
          kit=True),
    Stage("floorplan",
          target="floorplan",
          steps=["FLOORPLAN", "MACRO_PLACE", "TAPCELL", "PDN"],
          variables=["FOOTPRINT_TCL", "IO_CONSTRAINTS", "MACRO_PLACEMENT", "MACRO_PLACEMENT_TCL",
                     "TAPCELL_TCL", "PDN_TCL", "MAKE_TRACKS", "FASTROUTE_TCL"],
          products=["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb",
                    "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
          prefixes=["2_"]),
    Stage("place",
          target="place",
          steps=["GLOBAL_PLACE_SKIP_IO", "IO_PLACEMENT", "GLOBAL_PLACE", "RESIZE", "DETAIL_PLACE"],
          products=["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb", "3_4_place_resized.odb",
                    "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
          prefixes=["3_"]),
    Stage("cts",
          target="cts",
          steps=["CTS"],
          products=["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
          prefixes=["4_1_cts", "4_cts.", "4_cts_final"]),
    Stage("grt",
          target="grt",
          steps=["GLOBAL_ROUTE"],
          products=["5_1_grt.odb", "5_1_grt.sdc"],
          prefixes=["5_1_grt", "5_global_route", "route.guide", "grt_"]),
    Stage("route",
          target="route",
          steps=["DETAIL_ROUTE", "FILLCELL"],
          products=["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
          prefixes=["5_2_route", "5_3_fillcell", "5_route", "drt_", "output_guide", "updated_clks"]),
    Stage("finish",
          steps=["DENSITY_FILL", "FINAL_REPORT"],
          products=["6_1_fill.odb", "6_1_fill.sdc", "6_final.odb", "6_final.sdc"],
          prefixes=["6_1_fill", "6_report", "6_finish", "6_final.odb", "6_final.sdc", "6_final.v"]),
    Stage("final-views",
          files=["flow/scripts/final_views.tcl"],
          products=["6_final.def"],
          prefixes=["6_final.def"]),
    Stage("gds",
          products=["6_final.gds"],
          prefixes=["6_1_merge", "6_final.gds"]),
]

# Every ECO step runs eco.tcl, so the script and the settings count once, at
# the first step.
ECO = [
    Stage("eco-before",
          variables=["SDC_FILE"],
          files=["flow/scripts/eco.tcl"],
          products=["6_eco_before.spef.slow", "6_eco_before.spef.fast"],
          prefixes=["6_eco_before", "6_eco_0_before"],
          config=True,
          kit=True),
    Stage("eco-repair",
          products=["6_eco_1_repair.odb"],
          prefixes=["6_eco_1_repair", "6_eco_congestion"]),
    Stage("eco-route",
          products=["6_eco_2_route.odb"],
          prefixes=["6_eco_2_route", "6_eco_route_drc", "6_eco_antennas"]),
    Stage("eco-fill",
          products=["6_1_fill.odb", "6_1_fill.sdc"],
          prefixes=["6_1_fill", "6_eco_after", "6_eco_3_fill"]),
    Stage("eco-finish",
          products=["6_final.odb", "6_final.sdc"],
          prefixes=["6_report", "6_finish", "6_final.odb", "6_final.sdc", "6_final.v"]),
    Stage("eco-final-views",
          files=["flow/scripts/final_views.tcl"],
          products=["6_final.def"],
          prefixes=["6_final.def"]),
    Stage("eco-gds",
          products=["6_final.gds"],
          prefixes=["6_1_merge", "6_final.gds"]),
]

# The metal revision's steps: revision.tcl and revision_route.py count at
# the steps that first run them.
REVISION = [
    Stage("revision-connect",
          variables=["SDC_FILE", "FASTROUTE_TCL"],
          files=["flow/scripts/revision.tcl"],
          products=["6_revision_1_connect.odb", "6_revision_1_connect.def", "6_revision_nets.txt"],
          prefixes=["6_revision_1_connect", "6_revision_nets", "6_revision_changes", "6_revision_spares",
                    "6_revision_congestion"],
          config=True,
          kit=True),
    Stage("revision-route",
          files=["flow/scripts/revision_route.py"],
          products=["6_revision_wires.json", "6_revision_released.txt"],
          prefixes=["6_revision_wires", "6_revision_released", "6_revision_2_scratch", "6_revision_route_drc"]),
    Stage("revision-splice",
          products=["6_revision_2_route.odb"],
          prefixes=["6_revision_2_route", "6_revision_3_splice"]),
    Stage("revision-fill",
          products=["6_1_fill.odb", "6_1_fill.sdc"],
          prefixes=["6_1_fill", "6_revision_4_fill", "6_revision_antennas"]),
    Stage("revision-finish",
          products=["6_final.odb", "6_final.sdc"],
          prefixes=["6_report", "6_finish", "6_final.odb", "6_final.sdc", "6_final.v"]),
    Stage("revision-final-views",
          files=["flow/scripts/final_views.tcl"],
          products=["6_final.def"],
          prefixes=["6_final.def"]),
    Stage("revision-gds",
          products=["6_final.gds"],
          prefixes=["6_1_merge", "6_final.gds"]),
]

# views.mk keeps its own list of views, so the views are always made after
# the check, and make rebuilds only what is missing.
VIEWS = [
    Stage("views",
          files=["flow/views.mk", "flow/views/*.tcl", "flow/constraints/*.sdc"],
          products=None,
          prefixes=[""],
          kit=True),
]

CHAINS = [FLOW, ECO, REVISION, VIEWS]


def find_stage(name):
    for chain in CHAINS:
        for index, stage in enumerate(chain):
            if stage.name == name:
                return chain, index
    sys.exit(f"stage_stamp.py: no stage {name}")


# ==============================================================================
# Inputs
# ==============================================================================

def digest_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def digest_tree(root):
    digest = hashlib.sha256()
    if root.is_file():
        return digest_file(root)
    for folder, folders, names in os.walk(root):
        folders.sort()
        for name in sorted(names):
            path = Path(folder, name)
            if path.is_file():
                digest.update(f"{path.relative_to(root)} {digest_file(path)}\n".encode())
    return digest.hexdigest()


def display_path(path):
    path = Path(os.path.normpath(path))
    if path.is_relative_to(PROJECT):
        return str(path.relative_to(PROJECT))
    return str(path)


def relative_text(text):
    return re.sub(r"/+", "/", text).replace(f"{PROJECT}/", "")


# ORFS settings of the design
class Orfs:
    def __init__(self, arguments):
        self.arguments = shlex.split(arguments) if arguments else None
        self.values = {}

    def get(self, names):
        missing = [name for name in names if name not in self.values]
        if missing:
            if self.arguments is None:
                sys.exit(f"stage_stamp.py: --orfs is needed to evaluate {' '.join(missing)}")
            command = ["make", "--no-print-directory", *self.arguments]
            command += [f"print-{name}" for name in missing]
            result = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True)
            if result.returncode != 0:
                sys.stderr.write(result.stderr)
                sys.exit("stage_stamp.py: ORFS did not evaluate the design's variables")
            for line in result.stdout.splitlines():
                name, colon, value = line.partition(": ")
                if colon and name in missing:
                    self.values[name] = value.strip()
            for name in missing:
                if name not in self.values:
                    sys.exit(f"stage_stamp.py: ORFS printed no value for {name}")
        return [self.values[name] for name in names]


def config_exports():
    text = (PROJECT / CONFIG).read_text()
    return re.findall(r"^\s*export\s+([A-Za-z_][A-Za-z0-9_]*)", text, re.MULTILINE)


# Tcl and SDC files are followed through their source commands, so that a
# change in geometry.tcl or budgets.sdc reaches every stage that reads it.
SOURCE = re.compile(r"^\s*source\s+(.+?)\s*;?\s*$")


def sourced_files(path, orfs):
    found = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        match = SOURCE.match(line)
        if not match:
            continue
        argument = match.group(1)
        if "[info script]" in argument:
            name = re.search(r"([\w.\-/]+)\]*$", argument).group(1)
            target = path.parent / name
        else:
            names = re.findall(r"\$(?:::)?env\((\w+)\)", argument)
            for name, value in zip(names, orfs.get(names)):
                argument = re.sub(r"\$(?:::)?env\(" + name + r"\)", value, argument)
            if "$" in argument or "[" in argument:
                sys.exit(f"stage_stamp.py: {display_path(path)}:{number}: cannot follow '{line.strip()}'")
            target = Path(argument) if os.path.isabs(argument) else PROJECT / argument
        if not target.is_file():
            sys.exit(f"stage_stamp.py: {display_path(path)}:{number}: {display_path(target)} does not exist")
        found.append(target)
    return found


def file_lines(paths, orfs):
    lines = {}
    pending = list(paths)
    while pending:
        path = Path(os.path.normpath(pending.pop()))
        key = display_path(path)
        if key in lines:
            continue
        lines[key] = f"file {key} {digest_file(path)}"
        if path.suffix in (".tcl", ".sdc"):
            pending += sourced_files(path, orfs)
    return [lines[key] for key in sorted(lines)]


def hook_names(stage):
    return [f"{kind}_{step}_TCL" for step in stage.steps for kind in ("PRE", "POST")]


def variable_files(stage, chain, orfs):
    names = stage.variables + hook_names(stage)
    files = []
    for name, value in zip(names, orfs.get(names)):
        for token in value.split():
            if not os.path.isfile(token):
                sys.exit(f"stage_stamp.py: {name} names {token}, which is not a file")
            files.append(token)

    # A project file named in config.mk that no stage of the chain lists
    # counts at the config stage, so that a new hook is never missed.
    if stage.config:
        claimed = set()
        for other in chain:
            claimed.update(other.variables)
            claimed.update(hook_names(other))
        exports = [name for name in config_exports() if name not in claimed]
        for value in orfs.get(exports):
            for token in value.split():
                if os.path.isfile(token) and Path(token).resolve().is_relative_to(PROJECT):
                    files.append(token)
    return files


def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"stage_stamp.py: {' '.join(command)}: {error}")
    lines = (result.stdout + result.stderr).strip().splitlines()
    if result.returncode != 0 or not lines:
        sys.exit(f"stage_stamp.py: no version from {' '.join(command)}")
    return lines[0].strip()


# The kit is hashed whole, PDK included. That takes about two seconds and
# is done only at the first stage of a chain.
def kit_lines(orfs):
    lines = [f"tool openroad {tool_version(['openroad', '-version'])}"]
    if orfs.arguments is not None:
        openroad, yosys, klayout, flow_home = orfs.get(["OPENROAD_EXE", "YOSYS_EXE", "KLAYOUT_VERSION", "FLOW_HOME"])
        lines.append(f"tool {openroad} {tool_version([openroad, '-version'])}")
        lines.append(f"tool {yosys} {tool_version([yosys, '-V'])}")
        lines.append(f"tool klayout {klayout}")
    else:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if "PDK_ROOT" not in os.environ:
        sys.exit("stage_stamp.py: PDK_ROOT is not set")
    trees = [Path(flow_home, "Makefile"), Path(flow_home, "scripts"), Path(flow_home, "util"),
             Path(flow_home, "platforms", PLATFORM), Path(os.environ["PDK_ROOT"], PLATFORM)]
    for tree in trees:
        if not tree.exists():
            sys.exit(f"stage_stamp.py: {tree} does not exist")
        lines.append(f"kit {tree} {digest_tree(tree)}")
    return lines


# ORFS reads its variables from the command line and the environment too,
# so one given there counts unless the stamp or the ORFS call already holds
# its value.
def override_lines(orfs, recorded):
    if orfs.arguments is None:
        return []
    recorded = recorded | {argument.partition("=")[0] for argument in orfs.arguments if "=" in argument}
    (flow_home,) = orfs.get(["FLOW_HOME"])
    known = re.findall(r"^([A-Z][A-Z0-9_]*):", Path(flow_home, "scripts", "variables.yaml").read_text(), re.MULTILINE)
    return [f"override {name} {relative_text(os.environ[name])}"
            for name in sorted(set(known) - recorded) if name in os.environ]


def manifest(chain, index, options, orfs):
    stage = chain[index]
    lines = [f"stage {stage.name}"]

    # One make call for every setting, since each takes a second
    names = stage.variables + hook_names(stage)
    if stage.config:
        names += config_exports() + ["FLOW_HOME", "PLATFORM_DIR"]
    if stage.kit and orfs.arguments is not None:
        names += ["OPENROAD_EXE", "YOSYS_EXE", "KLAYOUT_VERSION", "FLOW_HOME"]
    if names:
        orfs.get(list(dict.fromkeys(names)))

    # Stage before
    if index > 0:
        previous = chain[index - 1].name
        stamp = Path(options.stamps, f"{previous}.stamp")
        lines.append(f"previous {previous} {digest_file(stamp) if stamp.is_file() else 'none'}")

    # Settings
    recorded = set()
    for setting in sorted(options.setting):
        name, _, value = setting.partition("=")
        lines.append(f"setting {name} {value}")
        recorded.add(name)
    if stage.config:
        exports = config_exports()
        for name, value in zip(exports, orfs.get(exports)):
            lines.append(f"config {name} {relative_text(value)}")
        recorded.update(exports)
        lines += override_lines(orfs, recorded)

    # Tools and kit
    if stage.kit:
        lines += kit_lines(orfs)

    # Project files
    paths = []
    for pattern in stage.files:
        matches = sorted(glob.glob(str(PROJECT / pattern)))
        if not matches:
            sys.exit(f"stage_stamp.py: no file matches {pattern}")
        paths += matches
    if stage.variables or stage.steps or stage.config:
        paths += variable_files(stage, chain, orfs)
    lines += file_lines(paths, orfs)

    # Starting databases
    for database in options.database:
        if not os.path.isfile(database):
            sys.exit(f"stage_stamp.py: database {database} does not exist")
        lines.append(f"database {display_path(os.path.abspath(database))} {digest_file(database)}")

    return "\n".join(lines) + "\n"


# ==============================================================================
# Results
# ==============================================================================

def stage_entries(stage, options):
    stamps = Path(options.stamps).resolve()
    entries = []
    for folder in options.folder:
        if not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            path = Path(folder, name)
            if path.resolve() == stamps or not any(name.startswith(prefix) for prefix in stage.prefixes):
                continue
            entries.append(path)
    return entries


# The results keep the order in which they were written and end a few
# microseconds before now, after the stage before them and after every
# source of a fresh checkout.
def touch(stage, options):
    files = []
    for entry in stage_entries(stage, options):
        if entry.is_dir():
            files += [Path(folder, name) for folder, _, names in os.walk(entry) for name in names]
        else:
            files.append(entry)
    files.sort(key=lambda path: path.stat().st_mtime_ns)
    now = time.time_ns()
    for position, path in enumerate(files):
        moment = now - (len(files) - position) * 1000
        os.utime(path, ns=(moment, moment))


def clean(chain, index, options):
    cleared = []
    for stage in chain[index:]:
        stamp = Path(options.stamps, f"{stage.name}.stamp")
        entries = stage_entries(stage, options)
        if stamp.is_file() or entries:
            cleared.append(stage.name)
        stamp.unlink(missing_ok=True)
        stamp.with_suffix(".pending").unlink(missing_ok=True)
        for entry in entries:
            if entry.is_dir() and not entry.is_symlink():
                shutil.rmtree(entry)
            else:
                entry.unlink()
    return cleared


def missing_products(stage, options):
    if not stage.products:
        return []
    return [name for name in stage.products if not Path(options.folder[0], name).is_file()]


def orfs_current(stage, orfs):
    result = subprocess.run(["make", "-q", "--no-print-directory", *orfs.arguments, stage.target],
                            cwd=PROJECT, capture_output=True, text=True)
    if result.returncode > 1:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit(f"stage_stamp.py: ORFS could not judge {stage.target}")
    return result.returncode == 0


# ORFS judges its targets by file dates, so an unchanged stage is touched
# when ORFS finds it out of date and must be current afterwards. The views
# are touched for the same reason, since views.mk goes by dates too.
def keep(stage, options, orfs):
    if stage.target:
        if orfs_current(stage, orfs):
            return True
        touch(stage, options)
        return orfs_current(stage, orfs)
    if stage.products is None:
        touch(stage, options)
    return True


def differences(old, new):
    before = {" ".join(line.split()[:2]): line for line in old.splitlines()}
    after = {" ".join(line.split()[:2]): line for line in new.splitlines()}
    return [key for key in sorted(before.keys() | after.keys()) if before.get(key) != after.get(key)]


# ==============================================================================
# Commands
# ==============================================================================

def dry_run():
    flags = os.environ.get("MAKEFLAGS", "").split(" -- ")[0].split()
    return bool(flags) and not flags[0].startswith("-") and any(letter in flags[0] for letter in "nq")


def run(options, command):
    chain, index = find_stage(options.stage)
    stage = chain[index]
    orfs = Orfs(options.orfs)
    stamp = Path(options.stamps, f"{stage.name}.stamp")

    # Verdict
    text = manifest(chain, index, options, orfs)
    stored = stamp.read_text() if stamp.is_file() else None
    missing = missing_products(stage, options)

    if text == stored and not missing:
        if dry_run() or keep(stage, options, orfs):
            print(f"{stage.name}: inputs unchanged, results kept")
            if stage.products is None:
                return subprocess.run(command).returncode
            return 0
        reason = "ORFS finds the results out of date"
    elif stored is None:
        reason = "no stamp"
    elif text != stored:
        reason = f"changed: {', '.join(differences(stored, text))}"
    else:
        reason = f"missing: {', '.join(missing)}"
    print(f"{stage.name}: runs, {reason}")
    if dry_run():
        return subprocess.run(command).returncode

    # Make runs the stage before this one first, so its stamp is missing
    # only when that stage was run outside this script.
    if index > 0 and not Path(options.stamps, f"{chain[index - 1].name}.stamp").is_file():
        print(f"{stage.name}: {chain[index - 1].name} has no stamp, make that stage first")
        return 1

    # A run that failed leaves a pending stamp. With the same inputs, the
    # stage keeps what that run finished, and ORFS resumes from its dates.
    pending = stamp.with_suffix(".pending")
    if stored is None and pending.is_file() and pending.read_text() == text:
        print(f"{stage.name}: resumes the run that stopped, with the same inputs")
        cleared = clean(chain, index + 1, options)
    else:
        cleared = clean(chain, index, options)
    if cleared:
        print(f"{stage.name}: cleared the results of {' '.join(cleared)}")

    # The inputs were hashed before the run, so an input edited during a long
    # run makes the stage run again next time.
    os.makedirs(options.stamps, exist_ok=True)
    pending.write_text(text)

    # Stage run
    status = subprocess.run(command).returncode
    if status != 0:
        return status
    missing = missing_products(stage, options)
    if missing:
        print(f"{stage.name}: finished without {', '.join(missing)}")
        return 1
    os.replace(pending, stamp)
    return 0


def forget(options):
    chain, index = find_stage(options.stage)
    for stage in chain[index:]:
        Path(options.stamps, f"{stage.name}.stamp").unlink(missing_ok=True)
        Path(options.stamps, f"{stage.name}.pending").unlink(missing_ok=True)
    return 0


def main():
    # Command after --
    arguments = sys.argv[1:]
    command = []
    if "--" in arguments:
        split = arguments.index("--")
        arguments, command = arguments[:split], arguments[split + 1:]

    # Options
    parser = argparse.ArgumentParser(prog="stage_stamp.py")
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--orfs")
    parser.add_argument("--folder", action="append", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--database", action="append", default=[])
    parser.add_argument("action", choices=["run", "forget"])
    parser.add_argument("stage")
    options = parser.parse_args(arguments)

    if options.action == "forget":
        return forget(options)
    if not command:
        parser.error("run needs a command after --")
    if not options.folder:
        parser.error("run needs at least one --folder")
    return run(options, command)


if __name__ == "__main__":
    sys.exit(main())
