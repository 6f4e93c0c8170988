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
netlist 597381e (the `make signoff` run of commit e267751): the L-shaped die
with the notch outside it, the symbol memory strip on the south edge, the
byte memory strip on the north edge, and the Metal5 and TopMetal1 straps.

## Status

The macro is **not signed off**. Setup at the slow corner misses by 0.523 ns
(27 of 12,938 endpoints) on the ECO database of netlist 597381e, and stands
in `signoff/pending` with its cause. Every other check that the sign-off
run of that database finished has passed.

The RTL was frozen at commit 48251ee with the outline given in section 8 of
the specification (1683.84 x 1122.66 um, a 420.96 x 374.22 um notch,
1,732,848 um2 of die). One change followed from a sign-off report and is
recorded there: the equalizer's read and readback selects are registered
per coefficient bank and multiplexer (netlist 597381e). The flow now
estimates wires with the RC fitted to sign-off's extraction, holds data pins
to a 1.05 ns transition, and its routed database is electrically clean
before the ECO.

The last `make signoff` ran as one command in a clean clone of commit
e267751, with `build` linked to the kept build folder as for any checkout,
from 06:01 UTC on eight threads. Synthesis was kept by its stamp, and the
flow from floorplan to GDS (2 h 5 min), the ECO (44 min) and the views
(3 min) ran. The whole sign-off run of the ECO database that followed
had passed every check it finished except setup, and was still in its DRC
when the session ended, so it gave no verdict and the project checks after
it were run beside it instead (run record "Fourth routing, netlist 597381e, make signoff
from a clean clone").

## Targets and results

The following table compares the specification's targets with the
measurements of the fourth routing (netlist 597381e, `make signoff` of commit e267751) where stated, and of the third routing (netlist 62449ff, run record "Third routing and ECO, netlist 62449ff") for the checks that only its whole sign-off run made. Timing is at the slow corner (1.08 V, 125 C)
with sign-off's extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| rx_clk setup | 6.975 ns, 0.21 ns uncertainty, 5% OCV | -0.523 ns (27 endpoints, TNS -7.93 ns) after the ECO, -0.531 ns before it, in MAC lane 1's LMS update (pending); -0.713 ns on the third routing | fourth_route.rst, sections 4 and 8 |
| Hold | 0.05 ns uncertainty, every corner | +0.070 ns worst after the ECO (fast corner) | fourth_route.rst, section 6 |
| Slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 pass, before the ECO and after it | fourth_route.rst, sections 4 and 8 |
| Clock pin slew, port skew | 150 ps at typical | 16 of 16 clock checks pass | fourth_route.rst, section 4 |
| Routing | clean | 0 router markers, no antenna violation, global overflow 0 at 35.4% | fourth_route.rst, sections 2 and 3 |
| rx_clk insertion delay | at most 2.7 ns | 1.968 ns latest flop, 1.843 ns mean, memories 1.271 to 1.354 ns (with the 5% late derate); the bad case (a 1.0 ns cap) fails | make check-insertion, fourth routing |
| Scan | 8 chains, full scan | 8 chains of 873 (six), 872 and 208 flops, 6,318 scan flops, shift correctly; the bad case (one flop bypassed) fails | make scan-sim, fourth routing |
| Throughput | at most 28 cycles per symbol | 27.97 cycles (bench run test=workload) | make bench |
| Size | about 30,000 cells | 41,358 cells (buffers and ties aside) on the third routing | third_route.rst, whole run |
| Utilization | 53% at the start | 54% placed, 61% routed (fourth routing) | fourth_route.rst |
| Outline | 3:2, notch W/4 x H/3 | 1683.84 x 1122.66 um, notch 420.96 x 374.22 um, die goal 1,890,380 um2 | doc/plan.rst, section 8 |
| Pin match | chained east pins match west pins | 103 of 103 pairs in the database and the LEF, fourth routing ECO; both bad cases fail | make check-pins |
| Gate-level simulation | every bench run on both netlists | 24 of 24 (fourth routing) | fourth_route.rst, section 8 |
| Equivalence | every register and output | pass (fourth routing) | fourth_route.rst, section 8 |
| Clock crossings | listed schemes | 5 of 5 (fourth routing) | fourth_route.rst, section 8 |
| Coverage | 90% lines and branches | 99.4% lines, 98.5% branches (CI dry run of commit eb1e36a) | make ci |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, control 20 of 20 (CI dry run of commit eb1e36a) | make ci |
| Power | none set | 59.56 mW at typical on test=workload (third routing) | third_route.rst, whole run |
| Static IR drop | 3% per rail | 0.20% VDD, 0.09% VSS (fourth routing) | fourth_route.rst, section 8 |
| DRC, LVS | clean | LVS passes (fourth routing); DRC passed on the third routing (KLayout deck, no marker, density not checked) and was not finished on the fourth | fourth_route.rst, section 8 |
| Liberty models | within 50 ps or 5%, early and late | 2,172 arcs a corner (early and late), worst 5.4 ps (slow), 4.8 ps (typical), 4.9 ps (fast), fourth routing ECO views | make check-models |
| Abstract | notch outside, antenna data | pass, OVERLAP over the L, antenna areas on every signal pin, fourth routing ECO views | make check-abstract |

## Open items

- Setup at the slow corner, -0.531 ns on netlist 597381e (pending). Three
  attempts went at the causes that the third routing named. The per-bank
  select registers took the read and readback selects off the failing
  paths. Placement regions for the banks at the notch did not route
  (run record "Equalizer regions at the notch, netlist 597381e"). The
  fitted wire RC and the slew limit made the flow's estimate and the
  routed database agree and left it electrically clean. What limits setup
  now is logic depth in one cycle: the LMS update of each MAC lane (step
  fanout, shift, subtraction and saturation) and the detectors' squarer
  behind its I/Q select. Both need another pipeline stage or per-bit
  select copies in the RTL, which the freeze allows only with this report
  as its reason, and which was not done.
- `make signoff` has not yet run to its end: its whole sign-off run was still in DRC when the
  session ended, so neither the run's verdict nor its own pass of the
  project checks was reached. DRC and LVS of the new layout rest on the
  third routing's whole run (LVS passed on the new layout).
- Release 1.0 is not made: the macro is not signed off, and
  `signoff run --release` was not run.
- Four mutants survive, none showing at any output under stimulus that the
  interface allows: A_REN held high on the channel 1 symbol memory (the
  bench may not watch the memory pins), `slot_start1` and
  `u_staging0.iss_first` without reset (each loads its reset value on the
  first clocked cycle of a reset), and `iss_first` read from the other
  channel (the two channels never issue in one cycle). The test-mode reset
  that catches the coefficient flop without reset stops rx_clk, which the
  specification does not state as allowed.
- The early and late Liberty models differ by at most 0.1 ps, because every
  output comes straight from one flop. The corner SPEF files are scaled
  estimates.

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
| `make eco` | Post-route repair of the electrical limits and hold, reroute, fill and GDS as the `eco` variant |
| `make eco ECO_ODB=... ECO_VARIANT=... ECO_SETUP=1` | A setup round on a routed and extracted ECO database |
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
round of its own on an ECO database, because setup repair on a routed
database sees extraction only on the nets it leaves alone.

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
