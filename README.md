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

The picture shows the routed and filled database of the main flow for
netlist 06f3107 (`make picture`, fifth routing): the L-shaped die with the
notch outside it, the symbol memory strip on the south edge, the byte
memory strip on the north edge, and the Metal5 and TopMetal1 straps.

## Status

The macro is **not signed off**. The last `make signoff` (commit 822b6d9,
run record "Fifth routing, netlist 06f3107", section 5) ended with SIGNOFF
OPEN (29 checks passed, slack and clocks open). Two items stand open in
`signoff/pending`, each with its figure and cause:

- setup at the slow corner misses by 0.090 ns on one of 13,062 endpoints,
  MAC lane 1's accumulator (`acc_i[30]`);
- three clock pins of the register chain's east flops see 159.03 ps of
  clock slew at the typical corner against 150 ps.

Every other check of the whole sign-off run passed, and so did the
project's own checks with their bad cases.

The RTL was frozen at commit 48251ee with the outline given in section 8 of
the specification (1683.84 x 1122.66 um, a 420.96 x 374.22 um notch). The
changes that followed came from sign-off reports and are recorded there:
the equalizer's read and readback selects registered per coefficient bank
(netlist 597381e), and the LMS update, the detectors' squarer and limit
step, the accumulator's clear and the bank write taken off the failing
paths (netlists 8437ee5 and 06f3107). The flow estimates wires with the RC
fitted to sign-off's extraction, holds data pins to a 1.05 ns transition,
repairs timing at global route on the worst tenth of the violating
endpoints, and hands a routed database that is electrically clean to the
ECO, which is followed by setup rounds that only resize cells.

## Targets and results

The following table compares the specification's targets with the
measurements of the fifth routing (netlist 06f3107): the whole sign-off run
and the project checks of `make signoff` of commit 822b6d9 (run record
"Fifth routing, netlist 06f3107", section 5) on the final database
(`eco_setup1`), unless a row names another run. Timing is at the slow
corner (1.08 V, 125 C) with sign-off's extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| rx_clk setup | 6.975 ns, 0.21 ns uncertainty, 5% OCV | -0.090 ns on 1 of 13,062 endpoints, lane 1's accumulator (pending); -0.093 ns after the ECO, -0.089 ns on the routed database; best -0.082 ns (a pin-swap round that `make signoff` does not build); -0.523 ns on the fourth routing | fifth_route.rst, sections 3 to 5 |
| Hold | 0.05 ns uncertainty, every corner | +0.074 ns worst (fast corner) | fifth_route.rst, section 5 |
| Slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 pass | fifth_route.rst, section 5 |
| Clock pin slew, port skew | 150 ps at typical | 14 of 16 clock checks pass; 159.03 ps on 3 of 6,380 clock pins in each mode (pending) | fifth_route.rst, section 5 |
| Routing | clean | 0 router markers, 0 opens and shorts of 58,075 nets, no antenna violation, global overflow 0 | fifth_route.rst, sections 3 and 5 |
| rx_clk insertion delay | at most 2.7 ns | 2.018 ns latest flop, 1.869 ns mean, memories 1.361 to 1.414 ns (with the 5% late derate); the bad case (a 1.0 ns cap) fails | make check-insertion in make signoff |
| Scan | 8 chains, full scan | 8 chains of 882 (six), 880 and 208 flops, 6,380 scan flops, shift correctly; the bad case (one flop bypassed) fails | make scan-sim in make signoff |
| Throughput | at most 28 cycles per symbol | 27.97 cycles (bench run test=workload) | make bench |
| Size | about 30,000 cells | 43,004 cells (buffers and ties aside), 6,380 registers | fifth_route.rst, section 5 |
| Utilization | 53% at the start | 56% placed, 62% routed | fifth_route.rst, sections 2 and 3 |
| Outline | 3:2, notch W/4 x H/3 | 1683.84 x 1122.66 um, notch 420.96 x 374.22 um, die goal 1,890,380 um2 | doc/plan.rst, section 8 |
| Pin match | chained east pins match west pins | 103 of 103 pairs in the database and the LEF; both bad cases fail | make check-pins in make signoff |
| Gate-level simulation | every bench run on both netlists | 24 of 24 | fifth_route.rst, section 5 |
| Equivalence | every register and output | 6 of 6 | fifth_route.rst, section 5 |
| Clock crossings | listed schemes | 5 of 5 | fifth_route.rst, section 5 |
| Coverage | 90% lines and branches | 99.43% lines, 98.47% branches | fifth_route.rst, section 5 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, control 20 of 20 (four survivors, listed below) | fifth_route.rst, section 5 |
| Power | none set | 61.36 mW at typical on test=workload | fifth_route.rst, section 5 |
| Static IR drop | 3% per rail | 0.075% VDD, 0.111% VSS | fifth_route.rst, section 5 |
| DRC, LVS | clean | DRC passes (KLayout deck, no marker, density not checked), LVS passes | fifth_route.rst, section 5 |
| Liberty models | within 50 ps or 5%, early and late | 2,172 arcs a corner (early and late), worst 5.5 ps (slow), 5.1 ps (typical), 5.9 ps (fast) | make check-models in make signoff |
| Abstract | notch outside, antenna data | pass, OVERLAP over the L, antenna areas on every signal pin | make check-abstract in make signoff |

## Open items

- Setup at the slow corner, -0.090 ns on one endpoint (pending). Three
  attempts went at the causes that the third routing named (per-bank
  select registers, placement regions, the fitted wire RC and slew limit),
  and two RTL changes then took the LMS update, the detectors' squarer and
  limit step, the accumulator's clear and the bank write off the failing
  paths, from -0.523 ns to -0.090 ns. What is left is the 32-bit
  accumulate of MAC lane 1 itself, about 30 stages of carry chain whose
  NAND3 cells come in one size only, with a capture clock 0.18 ns early.
  It needs a faster adder structure in the RTL or a setup round that may
  swap pins and split loads with a margin; neither was done.
- Clock pin slew at the typical corner, 159.03 ps against 150 ps on three
  east flops of the register chain (pending). The tree builder hung them
  on a tree buffer about 800 um to their west; a buffer by those flops
  after the tree is the fix, and was not made.
- Release 1.0 is not signed off: `signoff run --release` on the final
  databases ended with SIGNOFF FAIL, failing slack and clocks, because the release bars fail every open item.
- Four mutants survive, none showing at any output under stimulus that the
  interface allows: A_REN held high on the channel 1 symbol memory (the
  bench may not watch the memory pins), `slot_start1` and
  `u_staging0.iss_first` without reset (each loads its reset value on the
  first clocked cycle of a reset), and `iss_first` read from the other
  channel in the equalizer's fetch (the two channels never issue in one
  cycle). The test-mode reset that catches the coefficient flop without
  reset stops rx_clk, which the specification does not state as allowed.
- The early and late Liberty models differ by at most 0.6 ps, because every
  output comes straight from one flop. The corner SPEF files are scaled
  estimates.
- The DRC checks no density rule, and no metal fill was inserted.

## Views

`make views` writes the hand-off views to `build/views/` from the final
database: `glaze_brx.gds`; the LEF abstract `glaze_brx.lef`, whose OVERLAP
shapes cover the L so that the notch lies outside the macro, with antenna
gate and diffusion areas on every signal pin and the clock pins marked
USE CLOCK; the netlist `glaze_brx.v` without fill; SPEF at the slow, typical
and fast corners; the SDC of each mode; an early and a late Liberty model
per corner (`glaze_brx_CORNER_early.lib` and `_late.lib`), each corner
written in a session of its own; and `glaze_brx_insertion.txt` with the
measured clock arrivals at each corner. The late model holds the latest
clock-to-output of each output and the early one the earliest, so setup and
hold at the chip level both read a bound. The typical SPEF is one OpenRCX
extraction with the kit's nominal rules, and the slow and fast files scale
its capacitance by 1.12 and 0.88, so they are estimates. The kit's only
other corner data, its Magic rule sets, gave 2.7 times the reference rules'
wire capacitance on this layout and are not used. `doc/integration.rst`
gives the chip team the pins, abutment, supplies, clocks, resets, scan,
models and antennas.

## Release 1.0

Release 1.0 is the state of commit 822b6d9. Its hand-off views are built by
`make views` inside `make signoff` from the final database of that commit's
run (netlist 06f3107, variant `eco_setup1`), and nothing generated is
committed: `make signoff` on a clean checkout of that commit builds them
again. The release is not signed off: the two open items above stand, and
`signoff run signoff/glaze_brx.toml --release` on the same databases
ended with SIGNOFF FAIL, failing slack and clocks (run record "Fifth routing, netlist 06f3107", section 6).
The views and their checks (models, abstract, pins) pass on the final
database.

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
| `make signoff` | From a clean checkout: flow to GDS, ECO, setup rounds, views, the whole sign-off run and the project's checks with their bad cases (hours) |
| `make bench` | The twelve testbench runs in Verilator |
| `make row-bench` | Three chained instances, register chain and resets |
| `make fourstate` | Icarus run in which no control output may be unknown after reset |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `gds` | Flow stages, each from the saved database of the one before |
| `make eco` | Post-route repair of the electrical limits and hold, reroute, fill and GDS as the `eco` variant |
| `make eco ECO_ODB=... ECO_VARIANT=... ECO_SETUP=1` | A setup round (resizing only) on a routed and extracted ECO database |
| `make views` | The hand-off views |
| `make check-models`, `check-abstract`, `check-pins` | Models against the macro's own timing, the abstract against the database, and the chained pins' match |
| `make cts-trial` | Trial clock tree with insertion delay and memory hold |
| `make place-report`, `cts-report` | Cells, area, slack and the worst paths of a stage |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make scan-sim` | Shift simulation through all eight scan chains of a stage's netlist |
| `make check-insertion` | rx_clk insertion delay against the 2.7 ns cap |
| `make picture`, `unit-picture` | The layout picture above, and the placement coloured by RTL unit |
| `make net-correlation` | The readback nets' estimated against extracted parasitics, and the per-layer RC fit |

Each project check has a target with a bad input that must fail
(`scan-sim-bad`, `check-insertion-bad`, `check-floorplan-bad`,
`check-models-bad`, `check-abstract-bad`, `check-pins-bad`, and the second
case of `fourstate`).

The ECO hands on its result only when its extracted figures are no worse
than those it started from (no new slew or capacitance miss, hold no worse
where it misses, setup WNS and TNS no worse than 5 ps); otherwise the start
database goes on. It repairs setup only when asked (`ECO_SETUP=1`), as a
round of its own on an ECO database, and then only by resizing cells, whose
nets keep their extracted wires. `make signoff` runs up to three such
rounds after the ECO, each on the database of the one before (variants
`eco_setup1` to `eco_setup3`), and stops once setup is met or a round gains
less than 5 ps; the last round's database is the final one.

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
| `scripts/` | CI and sign-off scripts, stage stamps, floorplan check, four-state check, scan shift simulation, insertion check |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs and the record of each run that decided something |
