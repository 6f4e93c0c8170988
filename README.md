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
netlist 8293c03 (`flow/scripts/picture.tcl`, `make signoff` of commit
2b6ae12, the layout of release 1.2): the
L-shaped die with the notch outside it, the symbol memory strip on the
south edge, the byte memory strip on the north edge, and the Metal5 and
TopMetal1 straps. `doc/images/glaze_brx_units_8293c03_3_place.png` shows
its placement coloured by RTL unit.

## Status

Release 1.2 is **signed off**. It is netlist 8293c03 laid out with a clock
tree of small buffers, at commit b9dbd92: `make signoff` of that commit,
started from an empty build folder, rebuilt the layout, the ECO and the
views, ended with SIGNOFF PASS with no pending row, and passed every
project check with its bad case. `signoff run --release` on the same
databases also ended with SIGNOFF PASS (run record "Power recovery and
release 1.2, netlist 8293c03", section 5). See "Releases" below.

Release 1.2 draws 42.08 mW at the typical corner on the `test=workload`
run, against 61.80 mW for release 1.1 and the 50 mW that the supply grid
is planned for (specification, section 7). The saving is in the clock
tree: left to choose, the tree builder had made all 1,875 clock buffers
sg13g2_buf_16, 48% of release 1.1's power; the tree is now built of
sg13g2_buf_2 leaves and sg13g2_buf_4 and sg13g2_buf_8 above them, without
dummy loads, with an upsizing of the few clock buffers that left a clock
pin over 150 ps of slew at the slow corner (`CTS_ARGS` in
`flow/config.mk`, `clock_slew_repair` in `flow/scripts/clock_edits.tcl`).
`make power-breakdown` splits a sign-off run's power by RTL unit and by
kind and sets each register's clock edges against its data changes; it
chose the change, and `make power-stage` judged it on the tree-stage
database before any routing. Setup at the slow corner rose from +0.017 to
+0.092 ns. The rx_clk insertion rose from 2.030 to 2.626 ns, within its
2.7 ns cap.

The previous misses are answered at their causes: each MAC lane's
accumulator, combine and partial-product arithmetic is mapped whole in
modules that synthesis keeps, each lane registers each coefficient half
twice so that no register fans out over four multipliers, the tree stage
gives far clock sinks their own buffer, and the ECO reads the memories'
outputs against their Liberty bus limit, which the timer does not apply to
the pins. The `rtl` check passes since the symbol store's mask registers
hold no constant and no duplicate (the specification's section 8, fifth
change), and the rounds after the ECO also run while a slew or capacitance
miss remains (run record "Eighth routing, netlist 8293c03", section 3).

## Targets and results

The following table compares the specification's targets with the
measurements of the release 1.2 run, `make signoff` of commit b9dbd92 from
an empty build folder (netlist 8293c03, final database `eco`; run record
"Power recovery and release 1.2, netlist 8293c03", section 5), unless a
row names another run. The run's figures equal those of the development
run of commit 2b6ae12 (same record, section 3). Timing is at the slow
corner (1.08 V, 125 C) with sign-off's extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| rx_clk setup | 6.975 ns, 0.21 ns uncertainty, 5% OCV | +0.092 ns worst (slow corner, register readback); +1.583 ns typical, +2.189 ns fast; +0.086 ns on the main flow's routed database before the ECO (ECO's extraction); release 1.1: +0.017 ns | power_recovery.rst, sections 3 and 5 |
| Hold | 0.05 ns uncertainty, every corner | +0.058 ns worst (fast corner); release 1.1: +0.071 ns | power_recovery.rst, sections 3 and 5 |
| Slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 pass (memory outputs read against the A_DOUT bus limit of 64 fF) | power_recovery.rst, section 5 |
| Clock pin slew, port skew | 150 ps at typical; port registers within 0.5 ns (rx_clk) and 0.6 ns (cfg_clk) of the mean | 16 of 16 clock checks pass; 102.2 ps worst clock pin slew; port skew 0.309 ns (rx_clk) and 0.375 ns (cfg_clk) at the slow corner; release 1.1: 62.7 ps, 0.139 and 0.190 ns | power_recovery.rst, sections 3 and 5 |
| Routing | clean | 0 router violations, 0 opens and shorts of 59,778 signal nets, no antenna violation | power_recovery.rst, section 5 |
| rx_clk insertion delay | at most 2.7 ns | 2.626 ns latest flop (release 1.1: 2.030 ns), with the 5% late derate; the bad case (a 1.0 ns cap) fails | make check-insertion in make signoff |
| Scan | 8 chains, full scan | 8 chains of 892 (six), 888 and 208 flops, 6,448 scan flops, shift correctly; the bad case (one flop bypassed) fails | make scan-sim in make signoff |
| Throughput | at most 28 cycles per symbol | 27.97 cycles (bench run test=workload) | make bench |
| Size | about 30,000 cells | 44,694 cells (buffers and ties aside), 6,448 registers | power_recovery.rst, section 5 |
| Utilization | 53% at the start | 55.8% at the start (the floorplan check allows 3 points), 61.4% placed, 59.1% final (release 1.1: 62.1%, with a tree of sg13g2_buf_16) | make check-floorplan in make signoff; power_recovery.rst, section 3 |
| Outline | 3:2, notch W/4 x H/3 | 1683.84 x 1122.66 um, notch 420.96 x 374.22 um, die goal 1,890,380 um2 | doc/plan.rst, section 8 |
| Pin match | chained east pins match west pins | 103 of 103 pairs in the database and the LEF; both bad cases fail | make check-pins in make signoff |
| Row of six, abutment | abutted instances connect without routing | two copies of the GDS: no DRC marker across the shared edge, 103 of 103 pairs touch on Metal3, no other shapes touch; the bad case (one pin moved a track) fails | make check-abutment in make signoff |
| Row of six, timing | chained paths meet the period | worst +3.685 ns setup (timestamp, slow), +0.275 ns hold (request chain, fast), with 0.1 ns of skew between instances; the bad case (e_ts clock-to-output past the period) fails | make check-row-timing in make signoff |
| Gate-level simulation | every bench run on both netlists | 24 of 24, with the memory port check | power_recovery.rst, section 5 |
| Equivalence | every register and output | `equiv` 6 of 6; `rtl` 6 of 6 | power_recovery.rst, section 5 |
| Clock crossings | listed schemes | 5 of 5 | power_recovery.rst, section 5 |
| Coverage | 90% lines and branches | 99.44% lines, 98.49% branches | power_recovery.rst, section 5 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, control 20 of 20 (two survivors, listed below); the memory port check catches A_REN held high | release_1_1.rst, section 1; power_recovery.rst, section 5 |
| Power | the supply grid is planned for 50 mW (specification, section 7) | 42.08 mW at typical on test=workload (35.1 mA at 1.2 V), release 1.1 61.80 mW. By kind, 1.2 (1.1): clock buffers and inverters 10.33 (29.73, all sg13g2_buf_16), clock gates 0.14 (0.15), registers behind a gate 2.56 (2.57), registers clocked every cycle 19.63 (19.87), combinational logic 8.57 (8.62), memories 0.85 (0.85) mW; by unit in the record | power_recovery.rst, sections 1, 4 and 5 |
| Static IR drop | 3% per rail | 0.062% VDD, 0.058% VSS | power_recovery.rst, section 5 |
| DRC, LVS | clean | DRC passes (KLayout deck, no marker, density not checked), LVS passes | power_recovery.rst, section 5 |
| Liberty models | within 50 ps or 5%, early and late | 2,172 arcs a corner (early and late), worst 5.1 ps (slow), 4.7 ps (typical), 5.7 ps (fast) | make check-models in make signoff |
| Abstract | notch outside, antenna data | pass, OVERLAP over the L, antenna areas on every signal pin | make check-abstract in make signoff |

## Open items

- Setup is met by +0.092 ns at the slow corner, again on the register
  readback (`u_responder.access_addr[3]` to `u_responder.rsp_rdata[26]`).
  In release 1.1 (+0.017 ns) the readback and the equalizer's group pick
  each fanned one register bit out through a series chain of sg13g2_buf_1
  that the main flow's fan-out repair built (run record "Release 1.1,
  netlist 8293c03", section 3). Nothing was changed for them, and the
  chains of release 1.2 were not read.
- Power is 42.08 mW on the workload, within the grid's 50 mW. Registers
  clocked every cycle are now the largest part (19.63 mW), and 276 of
  them (1,583 bits, 8.50 mW in release 1.1, clock pins included) change on
  fewer than 5% of the cycles: the staging units' burst fields, the
  equalizer's request select and readback data, the detectors, the symbol
  stores, packers and output stages. Clock gates on them through
  `brx_clock_gate` would act on that part; it is an RTL change and was not
  made (run record "Power recovery and release 1.2, netlist 8293c03",
  section 2.2). How often each of them loads was not read: data changes
  bound it from below.
- The smaller clock tree costs delay and balance: the rx_clk insertion is
  2.626 ns against the cap of 2.7 ns, the flop arrivals spread over
  0.76 ns at the slow corner (release 1.1: 0.35 ns), the port skew is
  0.309 and 0.375 ns against 0.5 and 0.6 ns, and the worst hold across the
  row fell from +0.361 to +0.275 ns. The tree builder took sg13g2_buf_8
  for 685 of its 952 H-tree buffers although `-tree_buf` named
  sg13g2_buf_4.
- `make power-stage` judges a database before routing with the typical
  Liberty and the flow's wire estimate at the slow corner's RC. It read
  release 1.1's tree stage 0.36 mW above sign-off's final figure; its
  figures serve comparison between databases, not sign-off.
- The ECO's `repair_design` times a net that it creates without wire,
  since it reads the sign-off extraction's SPEF, which has no such net: on
  netlist 8293c03 it left a sg13g2_buf_1 on 0.30 pF (1.9 ns slew). The
  rounds after the ECO read that net extracted and repair it, and now run
  while any slew or capacitance miss remains; placement estimates beside
  the SPEF stopped `repair_design` with EST-0104. The ECO's check at fill
  counts misses, not their size, so it accepted that result.
- The main flow does not see the memories' output capacitance limit: the
  Liberty gives 64 fF on the A_DOUT bus, not on its pins, and OpenSTA and
  repair_design apply no limit there. The main flow's final database of
  netlist 8293c03 had one memory output over 64 fF at the ECO's reading
  (65 fF); the ECO and its rounds buffer every memory output over 51.2 fF
  (the limit less the 20% capacitance margin), so only the ECO databases
  are clean.
- The `rtl` check did not match a merged register reliably: on netlist
  ea02d20 it reported registers fed by one as different without a
  counterexample, and its verdict changed between databases that `equiv`
  proves equal (run record "Eighth routing, netlist 8293c03", section 1).
  The RTL now holds no constant or duplicate register in that logic; an
  RTL change that brings one back may meet this again.
- Starting utilization is 55.8%, against the 53% that sized the outline,
  because the RTL changes of the specification's section 8 added cells
  after the outline was fixed; the floorplan check allows 3 points. A
  first form of the multiplier change (netlist 353031d, 56.5%) failed it.
- Two mutants survive (28 of 30 caught), neither showing at any output
  under stimulus that the interface allows: `slot_start1` and
  `u_staging0.iss_first` without reset (each loads its reset value on the
  first clocked cycle of a reset). The test-mode reset that catches the
  coefficient flop without reset stops rx_clk, which the specification
  does not state as allowed. The mutant that held A_REN high on the
  channel 1 symbol memory is caught by the memory port check in the
  overflow run, which saw A_MEN, A_WEN and A_REN high together at
  3,003 ns. The check sits in the memories' simulation model
  (`tb/brx_memory_model.sv`, the kit's behavioural core with
  `tb/brx_memory_check.sv`), because `signoff` refuses a bind from the
  bench as reaching inside the design.
- The tree stage's removal of chained rebuffer cells named 109 cells and
  removed 110 buffers on netlist ea02d20; the extra one was not traced,
  and the count was not read on netlist 8293c03.
- The early and late Liberty models differ very little (at most 0.2 ps in
  the release 1.2 views), because every output comes straight from one
  flop. The corner SPEF files are scaled estimates. Chip-level timing with
  the models must propagate the clocks (section 10 of the integration
  notes): with ideal clocks OpenSTA adds the models' clock tree paths to
  arcs that already hold them.
- The row of six was checked as one abutted pair of GDS copies for DRC
  (main rules, a window at the shared edge, in deep mode, which reports no
  marker of the kit's memory layouts) and as six model instances for
  timing, with the derate on the clock-to-output only.
- The DRC checks no density rule, and no metal fill was inserted. The
  release runs' `--release` left out the kit's extra DRC rules, as it
  does above 10,000 cells. The memories are black boxes to DRC and LVS.
- Release 1.0 is not signed off: `signoff run --release` on its final
  databases ended with SIGNOFF FAIL, failing slack and clocks.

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

## Releases

Each release is the state of one commit. Its hand-off views are built by
`make views` inside `make signoff` from the final database of that commit's
run, and nothing generated is committed: `make signoff` on a clean checkout
of the commit builds them again.

The following table lists the releases.

| Release | Commit | Netlist | Sign-off | Run |
|---|---|---|---|---|
| 1.2 | b9dbd92 | 8293c03 | Signed off: SIGNOFF PASS, and `--release` SIGNOFF PASS; 42.08 mW | power_recovery.rst, section 5 |
| 1.1 | 3ce104d | 8293c03 | Signed off: SIGNOFF PASS, and `--release` SIGNOFF PASS | release_1_1.rst, section 4 |
| 1.0 | 822b6d9 | 06f3107 | Not signed off: setup -0.090 ns, clock pin slew 159.03 ps; `--release` SIGNOFF FAIL on slack and clocks | fifth_route.rst, section 6 |

Release 1.2 was built by `make signoff` of commit b9dbd92 in a clean clone
with its build link pointing at an empty folder, on eight threads. It ran
26 steps in 5,768 s and passed them all: the flow, the ECO (which left
no setup round to run), the views, the whole sign-off run and 22 project
checks, among them the power breakdown and its bad case (run record
"Power recovery and release 1.2, netlist 8293c03", section 5). Its views
and their checks pass on its final database. Release 1.1 stays buildable
from its own commit, 3ce104d, with its tree of sg13g2_buf_16.

Release 1.1 was built by `make signoff` of commit 3ce104d in a clean clone
with its build link pointing at an empty folder, on eight threads. It ran
25 steps in 6,835 s and passed them all: the flow, the ECO, one setup
round (`eco_setup1`), the views, the whole sign-off run and 20 project
checks, among them the abutment and row timing checks and their bad cases
(run record "Release 1.1, netlist 8293c03", section 4). Its views and their checks (models, abstract,
pins) pass on its final database. Release 1.0's views and their checks
also passed on its own final database, but its setup and clock pin slew
misses stand.

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off: only its SIGNOFF PASS counts. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`. CI installs
`make`, `tcl`, `python3` and `bc` from Debian's packages.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of `signoff` (lock, design, bench, coverage, mutants), the row
testbench, the four-state check, the memory port check's bad case, the
flow through placement with its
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
| `make check-abutment` | Two copies of the final GDS abutted as in the row: DRC at the shared edge and pin contact |
| `make check-row-timing` | Six instances linked to the early and late models, every chained path at each corner |
| `make memory-check-bad` | The bench on a memory wrapper with A_REN held high, which the memory port check must stop |
| `make pin-table` | The signal pin table of the integration notes, from a database |
| `make power-breakdown` | Workload power of a sign-off run by RTL unit and by kind, and each register's clock edges against its data changes |
| `make power-stage POWER_ODB=... POWER_NAME=...` | Workload power of an earlier database (tree stage or later) with a sign-off run's activity, and its breakdown |
| `make cts-trial` | Trial clock tree with insertion delay and memory hold |
| `make place-report`, `cts-report` | Cells, area, slack and the worst paths of a stage |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make scan-sim` | Shift simulation through all eight scan chains of a stage's netlist |
| `make check-insertion` | rx_clk insertion delay against the 2.7 ns cap |
| `make picture`, `unit-picture` | The layout picture above, and the placement coloured by RTL unit |
| `make path-picture` | The two thinnest setup paths on the placement, with their cells and wires |
| `make net-correlation` | The readback nets' estimated against extracted parasitics, and the per-layer RC fit |

Each project check has a target with a bad input that must fail
(`scan-sim-bad`, `check-insertion-bad`, `check-floorplan-bad`,
`check-models-bad`, `check-abstract-bad`, `check-pins-bad`,
`check-abutment-bad`, `check-row-timing-bad`, `memory-check-bad`, and the
second case of `fourstate`).

The ECO hands on its result only when its extracted figures are no worse
than those it started from (no new slew or capacitance miss, hold no worse
where it misses, setup WNS and TNS no worse than 5 ps); otherwise the start
database goes on. It repairs setup only when asked (`ECO_SETUP=1`), as a
round of its own on an ECO database, and then only by resizing cells, whose
nets keep their extracted wires. `make signoff` runs up to three such
rounds after the ECO, each on the database of the one before (variants
`eco_setup1` to `eco_setup3`); each also repairs slew, capacitance and
hold as the ECO does. The rounds run while setup misses or any slew or
capacitance miss remains, and stop when a round is rejected or neither
gains 5 ps of setup nor removes a miss; the
last round's database is the final one.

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
| `tb/` | Testbench, row testbench, and the memory model with its port check |
| `model/` | Reference model and the generator of `tests/cases/` |
| `flow/` | Flow settings, constraints by mode, the flow's Tcl hooks, the ECO stage and the hand-off views |
| `signoff/` | Sign-off configuration and locked limits |
| `scripts/` | CI and sign-off scripts, stage stamps, floorplan check, four-state check, scan shift simulation, insertion check |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs and the record of each run that decided something; `runs/signoff.csv` is written by `signoff run signoff/glaze_brx.toml -D variant=eco --record` on the final database, and the `record` check compares each run with it |
