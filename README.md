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

The picture shows the routed and filled database of netlist 3de9a37: the
L-shaped die with the notch outside it, the symbol memory strip on the
south edge, the byte memory strip on the north edge, and the Metal5 and
TopMetal1 straps (make picture PICTURE_STAGE=6_final).

## Status

The macro is **not signed off**. The specification, reference model, RTL,
testbench, constraints and the flow to a routed GDS are in place. A first
routed database of netlist 3de9a37 was judged by `signoff` for timing,
routing and antennas; power, IR drop, equivalence, the hand-off views and
a whole sign-off run are still open. Open items stand in `signoff/pending`.

## Targets and results

The following table compares the specification's targets with the latest
measurements. Timing is at the slow corner (1.08 V, 125 C) unless stated.

| Target | Specification | Measured | Run |
|---|---|---|---|
| rx_clk setup | 6.975 ns, 0.21 ns uncertainty, 5% OCV | -0.944 ns routed (sign-off extraction, 72 endpoints in the coefficient readback); -0.067 ns after the tree stage with placement parasitics | runs/first_route.rst, runs/closing_placement.rst |
| Hold | 0.05 ns uncertainty, every corner | +0.033 ns worst, routed | runs/first_route.rst |
| Routing and antennas | clean | 0 router markers, 0 antenna violations, global overflow 0 | runs/first_route.rst |
| Slew, capacitance, port buffers | Liberty and SDC limits | 17 slew and 7 capacitance misses, 9 scan ports unbuffered (pending) | runs/first_route.rst |
| rx_clk insertion delay | at most 2.7 ns | 1.995 ns, latest flop (passes make check-insertion) | runs/closing_placement.rst |
| Scan | 8 chains, full scan | 8 chains of 836 to 208 flops shift correctly (make scan-sim) | runs/scan_shift_check.rst |
| Throughput | at most 28 cycles per symbol | 27.97 cycles (bench run test=workload) | signoff, function checks |
| Size | about 30,000 cells | 41,159 cells at TAPS = 16 (buffers and ties aside) | runs/closing_placement.rst |
| Starting utilization | 53% | 53.2% at floorplan | runs/taps16_placement.rst |
| Outline | 3:2, notch W/4 x H/3 | 1683.84 x 1122.66 um, notch 420.96 x 374.22 um | runs/taps16_placement.rst |
| Pin match, pin edges | chained east pins match west pins | passes (floorplan check) | make check-floorplan |
| Gate-level simulation | every bench run on both netlists | 24 of 24 pass on the synthesized and tree-stage netlists | signoff --only gatesim -D stage=4_cts |
| Clock crossings | listed schemes | 5 of 5 pass on the tree-stage netlist | signoff --only crossings -D stage=4_cts |
| Coverage | 90% lines and branches | 99.4% lines, 97.9% branches | signoff, function checks |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (pending), control passes | signoff, function checks |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | LVS passes (10 of 10). DRC: the main, well, front-end, back-end and five of six extra rule groups found no marker; one extra group had not finished, so DRC has no verdict yet | runs/first_route.rst |
| Liberty models | within 50 ps or 5% | not built | |

Figures come from commit 3de9a37 unless the run record names another.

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
| `make bench` | The twelve testbench runs in Verilator |
| `make row-bench` | Three chained instances, register chain and resets |
| `make fourstate` | Icarus run in which no control output may be unknown after reset |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts` | Flow stages, each from the saved database of the one before |
| `make cts-trial` | Trial clock tree with insertion delay and memory hold |
| `make place-report`, `cts-report` | Cells, area, slack and the worst paths of a stage |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make scan-sim` | Shift simulation through all eight scan chains of a stage's netlist |
| `make check-insertion` | rx_clk insertion delay against the 2.7 ns cap |
| `make picture` | The layout picture above |
| `make signoff` | The whole sign-off run |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench and row testbench |
| `model/` | Reference model and the generator of `tests/cases/` |
| `flow/` | Flow settings, constraints by mode, and the flow's Tcl hooks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `scripts/` | CI script, floorplan check, four-state check, scan shift simulation, insertion check |
| `doc/` | Specification, interface, design review |
| `runs/` | Table of runs and the record of each run that decided something |
