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
netlist 2b2d49a (`make picture`, sixth routing): the L-shaped die with the
notch outside it, the symbol memory strip on the south edge, the byte
memory strip on the north edge, and the Metal5 and TopMetal1 straps.

## Status

The macro is **not signed off**.

Release 1.0 (commit 822b6d9, netlist 06f3107) is the last state that a
complete `make signoff` from a clean clone has run (run record "Fifth
routing, netlist 06f3107", section 5): SIGNOFF OPEN, with setup 0.090 ns
short on MAC lane 1's accumulator and 159.03 ps of clock pin slew on three
east chain flops, and every other check passed. The table below gives that
run's figures.

The main branch (netlist 2b2d49a, sixth routing) answers both misses at
their causes. Each MAC lane's accumulator and combine-stage adders are
modules that synthesis keeps whole, so ABC no longer relaxes their carry
into a ripple chain; each lane reads the channel selects through its own
register copies, with the fetch mask applied at its step register; and the
tree stage gives register clock pins far from their tree buffer a buffer
of their own. `signoff run -D variant=base` on the main flow's routed
database of that netlist (run record "Sixth routing, netlist 2b2d49a",
section 6) passed clock pin slew and left:

- setup at the slow corner 0.208 ns short on 3 of 13,070 endpoints, all in
  MAC lane 1's multiply stage (`low_qq`), behind single-size gates driving
  long wires (pending, with its cause); the accumulator is no longer among
  the failing paths;
- the `rtl` check failing: 16 registers of the channel 0 erasure register
  (`u_byte_path0.u_store.erasure[0]` to `[15]`) reported as different from
  the RTL and 97 points undecided, while the fifth routing proved all
  6,444 registers. All 24 gate-level bench runs pass on both netlists and
  the netlist-to-layout equivalence passes; the cause is not yet found.

No `make signoff` of the main branch has completed: three were started on
netlist 2b2d49a and stopped in the ECO, whose experiments (buffering in
the setup round, a buffer beside slow drivers) made the extracted setup
worse and were taken out again.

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

The main branch's netlist 2b2d49a has no complete `make signoff`. The
following table gives the rows that `signoff run -D variant=base` on its
main flow's routed database (run record "Sixth routing, netlist 2b2d49a",
section 6) reads differently from release 1.0; the ECO, the setup rounds,
the views and the project checks did not run on it.

| Target | Release 1.0 (06f3107) | Main branch (2b2d49a, main flow's database) |
|---|---|---|
| Setup, slow corner | -0.090 ns, lane 1 accumulator (pending) | -0.208 ns on 3 of 13,070 endpoints, lane 1 multiply stage (pending) |
| Clock pin slew, typical | 159.03 ps on 3 pins (pending) | passes |
| RTL against layout (`rtl`) | 6,444 of 6,444 registers proved | fails: 16 registers differ, 97 undecided |
| Mutants | 26 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| Coverage | 99.43% lines, 98.47% branches | 99.43% lines, 98.48% branches |
| Electrical, gate-level simulation, LVS | 19 of 19, 24 of 24, pass | 19 of 19, 24 of 24, pass |
| Hold, DRC, IR drop, power | +0.074 ns, pass, 0.111%, 61.36 mW | +0.078 ns, pass, 0.105%, 62.12 mW |
| Size | 43,004 cells, 6,380 registers | 43,422 cells, 6,384 registers |

That run's verdict was SIGNOFF FAIL (26 passed; failed rtl, frozen, clocks
and record; open slack). Besides `rtl`: `frozen` refuses a start database
that is the final layout, as it is when the main flow's database is
judged; `record` compares with the figures that `runs/signoff.csv` holds
for release 1.0; and `clocks` asked for the removal of its two pending
rows, under which nothing failed any more (they are removed).

## Open items

- Setup at the slow corner on the main branch, -0.208 ns on 3 endpoints of
  MAC lane 1's multiply stage (pending; sixth routing, main flow's
  database). The lane's `low_qq` cone lies over several long wires: on the
  worst path an `sg13g2_o21ai_1`, the only size of that gate, drives 63 fF
  at 0.968 ns of slew, under the 1.05 ns data slew limit, and its other
  input comes through an `sg13g2_nor2b_2` driving 51 fF. Resizing cannot
  reach it, and the two ECO experiments made it worse once extracted. It
  needs that cone kept compact in placement, or a data slew limit low
  enough that the main flow buffers such wires. The accumulator, which set
  release 1.0's -0.090 ns, no longer fails.
- The `rtl` check fails on the main branch's layout: 16 registers of
  `u_byte_path0.u_store.erasure` reported as different from the RTL and 97
  points undecided (partial products, combine sums and detector squares
  among them). The gate-level bench runs and the netlist-to-layout
  equivalence pass. The check passes on the placed database and fails
  from the tree stage's database on, also when that stage runs without the
  new far-sink buffers, so the tree stage's timing repair brings it; the
  cause inside it is not found.
- No `make signoff` of the main branch has completed, so its ECO, setup
  rounds, views and project checks have no result on netlist 2b2d49a.
- The clock pin slew miss of release 1.0 (159.03 ps against 150 ps on three
  east chain flops) is fixed on the main branch by the tree stage's far-sink
  buffers: clock pin slew passes there, and its pending rows are gone.
- Release 1.0 is not signed off: `signoff run --release` on the final
  databases ended with SIGNOFF FAIL, failing slack and clocks, because the release bars fail every open item.
- Three mutants survive on the main branch (27 of 30 caught), none showing
  at any output under stimulus that the interface allows: A_REN held high
  on the channel 1 symbol memory (the bench may not watch the memory pins),
  and `slot_start1` and `u_staging0.iss_first` without reset (each loads its
  reset value on the first clocked cycle of a reset). Release 1.0 had a
  fourth, `iss_first` read from the other channel in the equalizer's fetch,
  whose expression is now one per lane. The test-mode reset that catches the coefficient flop without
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
again. The release is not signed off: its setup miss (-0.090 ns) and clock
pin slew miss (159.03 ps) stand, and `signoff run signoff/glaze_brx.toml
--release` on the same databases ended with SIGNOFF FAIL, failing slack and
clocks (run record "Fifth routing, netlist 06f3107", section 6). The views
and their checks (models, abstract, pins) pass on its final database. The
main branch has moved past the release (netlist 2b2d49a, see Status), and
no views of it have been built.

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
