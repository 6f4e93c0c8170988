# Glaze-BRX

Glaze-BRX is the back end of a two-channel DOCSIS ATDMA upstream burst
receiver, hardened as one flat macro (`glaze_brx`) on IHP SG13G2 at
143.36 MHz. Each channel takes 12-bit I/Q symbols from the front end in the
macro's south-east notch, equalizes them with a 16-tap sign-error LMS
equalizer on two shared complex MAC lanes, slices QPSK to 64-QAM, marks
impulse-noise erasures with leading and trailing guards, and packs the
decided bits into codewords for the Reed-Solomon decoder to the north. A
register port on its own 50 MHz clock and a 24-bit mini-slot timestamp are
chained west to east through a row of six macros. Four 256x32 SRAMs hold
the symbols and the bytes.

![Routed glaze_brx](doc/images/glaze_brx_6_final.png)

The picture shows the routed, filled and ECO-repaired database of netlist
62449ff: the L-shaped die with the notch outside it, the symbol memory
strip on the south edge, the byte memory strip on the north edge, and the
Metal5 and TopMetal1 straps.

## Status

The macro is **not signed off**. The RTL is frozen at commit 48251ee, with
the outline given in section 8 of the specification (1683.84 x 1122.66 um,
a 420.96 x 374.22 um notch, 1,732,848 um2 of die).

The whole sign-off run on the ECO database of the frozen netlist (62449ff,
whose RTL differs from the freeze commit only in how one select is
written) misses setup at the slow corner by 0.713 ns in the equalizer's
select fanout, and mutants stay at 25 of 30. Three routed netlists have
missed this setup target, and the best figure (-0.508 ns, netlist 3e263c9)
is in `signoff/pending` with the cause. Every other check of that run
passed (27 in all, DRC and LVS among them), as did the project's own
checks.

## Targets and results

The following table compares the specification's targets with the latest
measurements, all on the ECO database of netlist 62449ff unless stated.
Timing is at the slow corner (1.08 V, 125 C) with sign-off's extraction.
"Whole run" is `signoff run signoff/glaze_brx.toml --record` on that
database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| rx_clk setup | 6.975 ns, 0.21 ns uncertainty, 5% OCV | -0.713 ns (28 endpoints, TNS -7.28 ns), -0.689 ns before the ECO; best of three netlists -0.508 ns (3e263c9) (pending) | runs/third_route.rst |
| Hold | 0.05 ns uncertainty, every corner | +0.069 ns worst (fast corner) | whole run |
| Routing and antennas | clean | 0 router markers, 0 antenna violations, global overflow 0 | whole run |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass (27 slew and 2 memory-output misses before the ECO) | whole run |
| Clock pin slew, port skew | 150 ps at typical | pass | whole run |
| rx_clk insertion delay | at most 2.7 ns | 2.014 ns latest flop, 1.831 ns mean, memories 1.279 to 1.397 ns (with the 5% late derate) | make check-insertion |
| Scan | 8 chains, full scan | 8 chains of 863 to 208 flops (6,243 scan flops) shift correctly | make scan-sim |
| Throughput | at most 28 cycles per symbol | 27.97 cycles (bench run test=workload) | whole run |
| Size | about 30,000 cells | 41,358 cells (buffers and ties aside), 52,748 in the synthesized netlist | whole run |
| Utilization | 53% at the start | 53.4% at the start, 58.0% placed | make check-floorplan |
| Outline | 3:2, notch W/4 x H/3 | 1683.84 x 1122.66 um, notch 420.96 x 374.22 um | doc/plan.rst, section 8 |
| Pin match, pin edges | chained east pins match west pins | passes | make check-floorplan |
| Gate-level simulation | every bench run on both netlists | 24 of 24 | whole run |
| Equivalence, RTL match | every register and output | equiv and rtl pass | whole run |
| Clock crossings | listed schemes | 5 of 5 pass on the final netlist | whole run |
| Coverage | 90% lines and branches | 99.4% lines, 97.9% branches | whole run |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (pending), control passes | whole run |
| Power | none set | 59.56 mW at typical on test=workload (29.5 mW clock) | whole run |
| Static IR drop | 3% per rail | 0.081% VDD, 0.104% VSS | whole run |
| DRC, LVS | clean | DRC passes (KLayout deck, no marker; density not checked), LVS passes | whole run |
| ECO scope | sizes, buffers, rerouting | frozen passes (ports, logic, clock tree, pins, outline) | whole run |
| Liberty models | within 50 ps or 5% | 1,086 arcs a corner, worst 5.5 ps (slow), 5.2 ps (typical), 4.8 ps (fast) | make check-models |
| Abstract | notch outside the macro | OVERLAP covers the L (1,732,848 um2), nothing in the notch, 366 signal pins | make check-abstract |

## Views

`make views` writes the hand-off views to `build/views/` from the final
database: `glaze_brx.gds`, the LEF abstract `glaze_brx.lef` (OVERLAP
shapes cover the L, so the notch lies outside the macro), the netlist
`glaze_brx.v` without fill, SPEF at the slow, typical and fast corners,
the SDC of each mode, a Liberty model per corner written in a session with
that corner alone, and `glaze_brx_insertion.txt` with the measured clock
arrivals at each corner. The SPEF comes from one OpenRCX extraction with
the kit's nominal rules, scaled by 1.12 and 0.88 in capacitance for the
slow and fast corners. A model holds one clock-to-output per edge, its
latest, so hold at the chip level read from it is optimistic by up to the
spread of the macro's output arrivals.

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off: only its SIGNOFF PASS counts. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. CI installs
`make`, `tcl`, `python3` and `bc` from Debian's packages.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of `signoff` (lock, design, bench, coverage, mutants), the row
testbench, the four-state check, the flow through placement with its
constraint checks, `signoff run --early` on the placed database, and the
floorplan check.

| Command | What it does |
|---|---|
| `make ci` | The landing checks |
| `make signoff` | From a clean checkout: flow to GDS, ECO, views, the whole sign-off run and the project's checks with their bad cases (hours) |
| `make bench` | The twelve testbench runs in Verilator |
| `make row-bench` | Three chained instances, register chain and resets |
| `make fourstate` | Icarus run in which no control output may be unknown after reset |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `gds` | Flow stages, each from the saved database of the one before |
| `make eco` | Post-route repair, reroute, fill and GDS as the `eco` variant |
| `make views` | The hand-off views |
| `make check-models`, `check-abstract` | Models against the macro's own timing, and the abstract against the database |
| `make cts-trial` | Trial clock tree with insertion delay and memory hold |
| `make place-report`, `cts-report` | Cells, area, slack and the worst paths of a stage |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make scan-sim` | Shift simulation through all eight scan chains of a stage's netlist |
| `make check-insertion` | rx_clk insertion delay against the 2.7 ns cap |
| `make picture` | The layout picture above |

Each project check has a target with a bad input that must fail
(`scan-sim-bad`, `check-insertion-bad`, `check-floorplan-bad`,
`check-models-bad`, `check-abstract-bad`, and the second case of
`fourstate`).

A flow stage is redone when the content of its inputs changes, not their
dates. Every stage of the flow and of the ECO, and the views in
`make signoff`, keep a stamp in the build folder with a hash of what the
stage reads: the RTL files of `design.json`, `flow/config.mk` with the
values that ORFS evaluates from it, the SDC and hook scripts with every
file they source, the tool versions, the ORFS scripts and the kit, and the
stamp of the stage before. The ECO and the views hash the database that
they start from instead. When the stamp matches, the stage is skipped and
its results are touched in order so that ORFS takes them as current, so a
fresh checkout over a kept build folder rebuilds nothing. When it differs,
the results of that stage and of every later one are removed, the stage
runs again, and `scripts/stage_stamp.py` names the inputs that changed. An
edit of `flow/config.mk`, comments included, therefore reruns the flow from
synthesis. Deleting a stamp forces its stage.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench and row testbench |
| `model/` | Reference model and the generator of `tests/cases/` |
| `flow/` | Flow settings, constraints by mode, the flow's Tcl hooks, the ECO stage and the hand-off views |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `scripts/` | CI and sign-off scripts, floorplan check, four-state check, scan shift simulation, insertion check |
| `doc/` | Specification, interface, design review |
| `runs/` | Table of runs and the record of each run that decided something |
