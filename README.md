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

![Routed glaze_brx, release 1.5 RTL](doc/images/glaze_brx_release_1_5.png)

The picture shows the final database of release 1.5's RTL, the main flow's
routed database of the `make signoff` run of 530f544
(`make picture PICTURE_VARIANT=base PICTURE_PNG=doc/images/glaze_brx_release_1_5.png`,
run record "Release 1.5, power recovery", sections 11 and 12): the L-shaped die with the notch outside it, the
memory strips on the south and north edges, the Metal5 and TopMetal1
straps and the 68 spare clusters in red. `doc/images/glaze_brx_revision_6_final.png`
shows release 1.4's final database with its used spares,
`doc/images/glaze_brx_6_final.png` release 1.3's, and
`doc/images/glaze_brx_units_8293c03_3_place.png` release 1.3's placement
coloured by RTL unit.

## Status

Release 1.4 is **signed off**, and it is the current release. Release 1.5,
the next base layout, is **not yet signed off**. Head holds its RTL: the
ID register's revision field reads 0x03 (0x01 in release 1.3, 0x02 in
release 1.4), and 30 new clock gates, 93 in all, clock the registers that
load rarely, with `scan_en` alone as every gate's test enable. One `make
signoff` of ac1e840 from an empty build folder built the layout on release
1.3's outline (52.9% starting utilization) and measured 38.32 mW on the
workload (release 1.3: 45.66 mW; goal at most 40.0 mW), setup +0.428 ns,
hold +0.068 ns and an rx_clk insertion of 2.304 ns (run record "Release
1.5, power recovery", sections 7 and 8). Its sign-off failed
`electrical` on four clock buffers with 16 loads and `record`, whose
figures were release 1.3's, and passed every other check. Its ECO still
buffered eleven memory outputs, and the strict antenna deck found gates
of a memory's address decoder over the ratio. The tree stage now buffers
memory outputs and address inputs at the pin and splits clock nets over 8
loads (4f1e06f, ae6b30d, 2b9db60), and the run's figures renewed
`runs/signoff.csv`.

`make signoff` of 530f544, which holds those fixes, built the layout from
an empty build folder. Its ECO was rejected, since on the main flow's
clean database it made nine slew misses, so the final layout is that
database itself, and sign-off failed only `frozen`, whose start was then
the final layout. `signoff.sh` now judges the main flow's database when
the ECO is rejected, with no [frozen] table (37d2d84). `make signoff` of
37d2d84 in the same folder kept the flow and the ECO by their stamps and
ended with SIGNOFF PASS: 38.29 mW, setup +0.408 ns, hold +0.068 ns, 19 of
19 electrical items, `record` 17 of 17 (run record "Release 1.5, power
recovery", sections 11 and 12). Every project check of that invocation
passed with its bad case (33 of 33 steps), `signoff run --release` ended
with SIGNOFF PASS, `--record` renewed `runs/signoff.csv` and `signoff
lock` passes. Release 1.5 is not declared signed off, because no single
`make signoff` of the release commit has run from an empty build folder.

Release 1.4 is the metal revision of release 1.3
that sets the ID register's revision field to 0x02, made on release 1.3's
final database in 13 spare gates of two clusters and wiring alone: no
cell added, removed, resized or moved, 32 nets rerouted on Metal2 and
Metal3, and only Metal1 to Metal3, Via1 and Via2 changed; `access_addr[1]`,
which gains a load, keeps its Metal4 and Metal5 wire and gains a branch.
One `make signoff` of commit 48577dc, from an empty build folder, built
release 1.3 and the revision and ended with SIGNOFF PASS on both
configurations (revision setup +0.103 ns at `rsp_rdata[9]`) and every
project check passing with its bad case; `signoff run --release` passed on
the revision's databases (run record "Release 1.4, metal revision of
release 1.3", section 4).

Release 1.3 is **signed off**. It is netlist 8293c03, the netlist of release
1.2, laid out on the outline that the specification's 53% starting
utilization gives for it (1740.48 x 1160.46 um) with 68 spare-cell
clusters for metal-only changes. It was built in a clean clone from an
empty build folder by successive `make signoff` runs in that folder, and
the last, of the release commit, ended with SIGNOFF PASS after
`runs/signoff.csv` was renewed, with no pending row, and passed every
project check with its bad case; the earlier stages were kept by their
stamps, so no single invocation ran from empty ("Releases" below; run
record "Release 1.3, outline and spare cells", sections 4 and 5).

The larger outline needed a new clock tree: release 1.2's tree put the
latest rx_clk flop at 3.03 ns on it, against the 2.7 ns cap, because the
tree builder pads gated subtrees and the register tree with about twice
the delay buffers needed. The tree is now rooted at an sg13g2_buf_16, which the
builder also took for most tree levels (719 sg13g2_buf_16 and 168
sg13g2_buf_8 above the leaves), and the tree stage removes the surplus delay buffers
and gives registers hung on a branch buffer a leaf of their own
(`flow/scripts/clock_edits.tcl`): 2.474 ns. Global placement is now
timing-driven, which took global route's repair from -0.509 to -0.078 ns
on the MAC lanes' step update. Setup at the slow corner is +0.404 ns
(release 1.2: +0.092 ns), hold +0.083 ns, and power 45.66 mW against the
grid's 50 mW (release 1.2: 42.08 mW).

## Release 1.5 targets and results

The following table compares the targets of release 1.5 with the layout
that `make signoff` of 530f544 built from an empty build folder and `make
signoff` of 37d2d84 judged in the same folder (final database: the main
flow's routed database `base`; run record "Release 1.5, power recovery",
sections 11 and 12). Timing is at the slow corner with sign-off's
extraction. Where a row names the first run (ac1e840), that run alone
measured it.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Power | at most 40.0 mW at typical on the workload | 38.29 mW (release 1.3: 45.66 mW; first run 38.32 mW); clock buffers 11.69, clock gates 0.22, registers behind a gate 2.80, registers clocked every cycle 14.84, combinational 7.89, memories 0.85 mW | make power-breakdown; release_1_5.rst, sections 8 and 12 |
| rx_clk setup | met, aim at +0.1 ns | +0.408 ns (`u_responder.access_addr[0]` to `rsp_rdata[14]`); first run +0.428 ns | release_1_5.rst, section 12 |
| Hold | every corner | +0.068 ns (fast) | release_1_5.rst, section 12 |
| rx_clk insertion | at most 2.7 ns, aim at 2.6 ns | 2.384 ns latest flop (`u_byte_path0.u_store.masks_wrap`), no gated branch over 2.6 ns; first run 2.304 ns, release 1.3 2.474 ns | make check-insertion; release_1_5.rst, sections 4 and 12 |
| Memory pins in the main flow | ECO buffers no memory pin | none: the tree stage buffered 108 inputs and 48 outputs at the pin, and the ECO found no memory pin to buffer (first run: eleven `A_DOUT` pins) | make check-memory-buffers; release_1_5.rst, sections 7 and 12 |
| Starting utilization | 53% within 0.5 point | 52.9% on release 1.3's outline, which stays with its pins and pitch | make check-floorplan; release_1_5.rst, section 6 |
| Function | coverage and mutants no worse than release 1.4 | 99.56% lines, 98.53% branches, mutants 29 of 30, control 20 of 20 (release 1.4: 99.44%, 98.49%, 28 of 30) | release_1_5.rst, section 1 |
| Ready on the byte stream (R18) | one-cycle lows, runs and toggling against the model | test=readyflow passes; 537 one-cycle lows and 728 runs of two or more while a byte waited, alternation up to 11 cycles | make bench-extra; release_1_5.rst, section 2 |
| Scan capture (R20) | a gate's enable low holds its flops, high loads them | CAPTURE PASS, 8 checks on four gates (425, 92, 91 and 41 flops) of the final netlist; the bad case fails; release 1.3's netlist fails | make scan-capture; release_1_5.rst, sections 3 and 12 |
| Electrical | 19 of 19 | 19 of 19; worst fanout 8 of 8, slew 0.308 ns at a memory input (limit 0.595 ns), memory output 35.3 fF (limit 64 fF); the first run had four clock buffers with 16 loads, which the tree stage's fanout split (2b9db60) removed | release_1_5.rst, section 12 |
| Strict antenna deck | run once on the final GDS; findings listed with their cause | no marker (31 rules); the first run's GDS had 18 markers at four gate places inside u_sym0 under its address pins, ratio up to 235.3 against 200, which the address buffers at the pin (ae6b30d) removed | make antenna-strict ANTENNA_VARIANT=base; release_1_5.rst, sections 9 and 12 |
| Extra DRC rules | run once on the final GDS | passed with no marker on the final GDS of the run of 530f544 (`signoff/glaze_brx_extra.toml -D variant=base -D eco=no_eco`, drc alone, 862 rules, 7,744 s), as on the first run's; the memories are black boxes to it; the density rules, run by hand apart from it, fail for want of fill (13 of 62 rules) | release_1_5.rst, sections 9 and 12 |
| Project checks | each passes with its bad case | 33 of 33 steps of `make signoff` of 37d2d84 passed: sign-off, scan shift and capture, insertion, four-state, readyflow, row bench, floorplan, spares, models (worst 5.8 ps), abstract, pins (103 of 103), abutment (no marker, 103 of 103 pairs touch), row timing, memory port and memory buffers, power breakdown, pin table; the first run passed 31 of 33 | release_1_5.rst, sections 7 and 12 |

## Release 1.4 targets and results

The following table compares the revision's targets with the measurements
of its run (run record "Release 1.4, metal revision of release 1.3",
sections 2 to 5). Rows that the revision leaves as they were in release
1.3 are in the next table.

| Target | Specification | Measured | Run |
|---|---|---|---|
| ID register | [15:8] reads 0x02 | 0x02 in the bench, gate simulation and equivalence against the patched RTL; release 1.3's cases fail on the revision's netlist at the ID read and the revision's cases on release 1.3's | release_1_4.rst, sections 4 and 5 |
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | signoff goals |
| Nets rerouted | the change list's 31, and the held nets that the route must release (at most 34) | 32 (31 and one released clock leaf net) | signoff goals |
| Masks changed | aim at Metal1 to Metal3 and Via1 to Via2; TopVia1 and TopMetal1 held | Metal1 to Metal3, Via1 and Via2; Via3 to TopMetal1 held (frozen check, 13 of 13 items with 0 changes) | release_1_4.rst, section 2 |
| Setup, new paths | at least +0.05 ns at the slow corner | +0.103 ns on `rsp_rdata[9]`, +0.18 ns on `rsp_rdata[8]` (release 1.3: +0.66 and +0.78 ns) | release_1_4.rst, section 3 |
| Hold | every corner | +0.083 ns (fast) | release_1_4.rst, section 4 |
| Clock tree | unchanged, insertion at most 2.7 ns | frozen check: 0 changes; check-insertion passes on the revision | make check-insertion |
| Power, IR, DRC, LVS, antenna | 50 mW; 3%; clean | 45.66 mW; 0.084%; 0 markers; pass; pass | release_1_4.rst, section 4 |
| Scan and four-state | all eight chains shift; no unknown control output | all eight chains shift, bad case fails; four-state passes | make scan-sim, make fourstate |
| Views | pin match, abutment, row timing, models, abstract, pin table | models, abstract, pins, abutment and row timing pass with their bad cases on the revision's views; pin table written | release_1_4.rst, section 4 |

## Release 1.3 targets and results

The following table compares the specification's targets with the
measurements of the release 1.3 run (netlist 8293c03, final database
`eco`; run record "Release 1.3, outline and spare cells", section 4),
unless a row names another run. Timing is at the slow corner (1.08 V,
125 C) with sign-off's extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| rx_clk setup | 6.975 ns, 0.21 ns uncertainty, 5% OCV | +0.404 ns worst (slow corner, MAC lane 1's combine term, `u_lane1.high_qq[4]` to `term_i[25]`); +1.532 ns typical, +2.173 ns fast; +0.398 ns on the main flow's routed database before the ECO (ECO's extraction); release 1.2: +0.092 ns | release_1_3.rst, section 4 |
| Hold | 0.05 ns uncertainty, every corner | +0.083 ns worst (fast corner); release 1.2: +0.058 ns | release_1_3.rst, section 4 |
| Slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 pass (memory outputs read against the A_DOUT bus limit of 64 fF; memory inputs near their 0.595 ns limit buffered at the pin by the ECO) | release_1_3.rst, section 4 |
| Clock pin slew, port skew | 150 ps at typical; port registers within 0.5 ns (rx_clk) and 0.6 ns (cfg_clk) of the mean | 16 of 16 clock checks pass; 102 ps worst clock pin slew; port skew 0.124 ns (rx_clk) and 0.264 ns (cfg_clk) at the slow corner; release 1.2: 102.2 ps, 0.309 and 0.375 ns | release_1_3.rst, section 4 |
| Routing | clean | 0 router violations, 0 opens and shorts of 59,091 signal nets, no antenna violation | release_1_3.rst, section 4 |
| rx_clk insertion delay | at most 2.7 ns | 2.474 ns latest flop (release 1.2: 2.626 ns; release 1.2's tree on this outline: 3.029 ns at the tree stage), with the 5% late derate; the bad case (a 1.0 ns cap) fails | make check-insertion in make signoff; release_1_3.rst, section 2 |
| Scan | 8 chains, full scan | 8 chains of 911 (six), 906 and 212 flops, 6,584 scan flops with the 136 spare flops, shift correctly; the bad case (one flop bypassed) fails | make scan-sim in make signoff |
| Throughput | at most 28 cycles per symbol | one sample per 28 cycles per channel, sustained; the bench's figure of 27.97 cycles (bench run test=workload) is the mean interval between a channel's first and last acceptance, which the two-sample buffer pulls below 28 | make bench |
| Size | about 30,000 cells | 44,694 cells (buffers and ties aside), 6,448 registers, and 1,088 spare cells | release_1_3.rst, section 4 |
| Utilization | 53% at the start | 53.1% at the start (the floorplan check allows 0.5 points; release 1.2: 55.8% on its outline, which the check now fails), 57.5% placed, 56.2% final (release 1.2: 61.4% and 59.1%) | make check-floorplan in make signoff; release_1_3.rst, section 1 |
| Outline | 3:2, notch W/4 x H/3, sized at 53% | 1740.48 x 1160.46 um, notch 434.88 x 385.56 um, from 773,399 um2 of standard and spare cells (release 1.2: 1683.84 x 1122.66 um) | doc/plan.rst, section 6.2 |
| Die area | bounding box at most 2,034,000 um2 | 2,019,757 um2 (release 1.2: 1,890,380 um2) | signoff goals |
| Spare cells | designed in for metal-only changes | 68 clusters of 16 cells (two scan flops, ten gates, four ties), 17,396 um2 (2.3%), fixed and don't-touch on every stage's database; every row within 145 to 157 um of Manhattan route of a spare of each gate kind, 155 um of a spare flop; the bad case (one cluster removed, one input freed) fails | make check-spares in make signoff and CI; release_1_3.rst, section 1 |
| Pin match | chained east pins match west pins | 103 of 103 pairs in the database and the LEF; both bad cases fail | make check-pins in make signoff |
| Row of six, abutment | abutted instances connect without routing | two copies of the GDS at the 1740.48 um pitch: no DRC marker across the shared edge, 103 of 103 pairs touch on Metal3, no other shapes touch; the bad case (one pin moved a track) fails | make check-abutment in make signoff |
| Row of six, timing | chained paths meet the period | worst +3.836 ns setup (timestamp, slow), +0.345 ns hold (request chain, fast), with 0.1 ns of skew between instances; the bad case (e_ts clock-to-output past the period) fails | make check-row-timing in make signoff |
| Gate-level simulation | every bench run on both netlists | 24 of 24, with the memory port check | release_1_3.rst, section 4 |
| Equivalence | every register and output | `equiv` 6 of 6; `rtl` 6 of 6, with the spare flops in the netlist | release_1_3.rst, section 4 |
| Clock crossings | listed schemes | 5 of 5 | release_1_3.rst, section 4 |
| Coverage | 90% lines and branches | 99.44% lines, 98.49% branches | release_1_3.rst, section 4 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, control 20 of 20 (two survivors, listed below); the memory port check catches A_REN held high | release_1_1.rst, section 1; release_1_3.rst, section 4 |
| Power | at most 50 mW at typical on the workload (the grid's budget, specification, section 7) | 45.66 mW at typical on test=workload (38.0 mA at 1.2 V); release 1.2 42.08 mW. By kind, 1.3 (1.2): clock buffers and inverters 13.30 (10.33), clock gates 0.14 (0.14), registers behind a gate 2.57 (2.56), registers clocked every cycle 20.71 (19.63), combinational logic 8.09 (8.57), memories 0.85 (0.85) mW | release_1_3.rst, section 4 |
| Static IR drop | 3% per rail | 0.084% VDD, 0.072% VSS | release_1_3.rst, section 4 |
| DRC, LVS | clean | DRC passes (KLayout deck, no marker, density not checked), LVS passes (136,367 instances) | release_1_3.rst, section 4 |
| Liberty models | within 50 ps or 5%, early and late | 2,172 arcs a corner (early and late), worst 6.0 ps (slow), 5.5 ps (typical), 5.5 ps (fast) | make check-models in make signoff |
| Abstract | notch outside, antenna data | pass, OVERLAP over the L, antenna areas on every signal pin | make check-abstract in make signoff |

## Open items

- Release 1.4's scratch route releases held nets whose wires block a used
  spare pin: one clock leaf net here, whose wire is new though the tree's
  cells are unchanged. The kept-wire method holds only nets that gain
  loads, and its branch starts at the nearest old pin (run record
  "Release 1.4, metal revision of release 1.3", section 7).
- Release 1.4's density rules, the kit's extra DRC rules and the strict
  antenna deck were not run. Release 1.3's GDS has gates inside u_sym0
  over the strict deck's ratio (246.0 against 200) and two inside another
  memory (200.2). Release 1.5's layout has no marker of that deck, since
  the tree stage buffers every memory address input at its pin.
- The flow draws no metal or active fill. The kit's density rules, run
  once by hand on release 1.5's GDS, fail 13 of 62 rules (minimum density
  of Metal1 to TopMetal2 and the fill windows; run record "Release 1.5,
  power recovery", section 12). They were run on no earlier release.
- Setup is met by +0.404 ns at the slow corner, on MAC lane 1's combine
  term (`u_lane1.high_qq[4]` to `term_i[25]`). Global route still read
  -0.078 ns at the end of its repair, against +0.092 ns on release 1.2;
  extraction then gave +0.398 ns. The lanes' step update was the worst
  path there, and without timing-driven placement it held global route at
  -0.509 ns (run record "Release 1.3, outline and spare cells", section 3).
- Release 1.5 is not declared signed off. Its layout passed sign-off and
  `--release`, but it was built from an empty folder by `make signoff` of
  530f544, whose sign-off failed `frozen`, and judged by `make signoff` of
  37d2d84 in the same folder. One `make signoff` of the release commit
  from an empty build folder has not been run; it takes about 3.5 hours
  on eight threads.
- Release 1.5's gates that open on a registered superset of their load
  condition keep the hold multiplexers (twelve of the 30), and two gates
  depend on invariants of the RTL: the symbol store's end points and masks
  follow their inputs a cycle after a flag, and the staging issue strobes
  are zero while `iss_valid` is low. The bench, sign-off's `equiv` and
  `rtl` against the gated RTL (6 of 6 each) and the scan capture test
  cover them; no check compares the gated RTL with release 1.4's cycle by
  cycle.
- Registers without a reset behind the gates of the slicer, the symbol
  store's burst and erasure banks and the output stage's word slots no
  longer load during reset, since the gates are no longer forced open
  then. Nothing reaches an output from them before a load, and the
  four-state simulation after reset passes.
- The detectors' `square`, `square_prev` and `clamp_p` (about 0.36 mW per
  detector) and the staging skid entries stay on the free-running clock
  (specification, section 11.1).
- The clock tree leans on two edits of the tree stage. The tree builder
  pads the register tree and every gated subtree with about twice the
  delay buffers needed, and its `-delay_buffer_derate` did not change
  that; `clock_delay_trim` removes the surplus from the root down, but a
  group behind buffers that it shares with groups already at the target
  stays late. `clock_leaf_fill` gives the registers that the builder hangs
  straight on a branch buffer (81 on this placement) a leaf of their own.
  The rx_clk insertion is 2.474 ns against its 2.7 ns cap in release 1.3,
  where the flop arrivals spread over 0.43 ns at the slow corner, and
  2.384 ns in release 1.5's layout (run of 530f544).
- The spares reach every row within 145 to 157 um of Manhattan route,
  measured from row centre lines sampled every 10 um; the plan had
  estimated 165 um. A metal-only change should budget about twice that in
  added wire on a path through a spare. The four cfg_clk spare flops sit
  beside the chained pins only. Release 1.4 is the first metal-only change
  with them, and lists the spares that it uses in `eco/used_spares.txt` of
  its commit, 48577dc.
- Repair cannot split a net that has a don't-touch load (RSZ-3006), so each
  spare flop's scan input has a delay cell of its own (`scan_hold_*`) and
  each cluster's scan enables a buffer (`scan_enable_*`). These 204 cells
  are not spares and may be resized by repair.
- OpenSTA cannot take a slew limit on a pin from the SDC, so the memory
  inputs' 0.5952 ns is met by buffers that the tree stage puts at every
  memory input over 0.30 ns of estimated slew and at every address input
  (108 in the run of 530f544, whose ECO then found none to buffer).
- The ECO's `repair_design` times a net that it creates without wire,
  since it reads the sign-off extraction's SPEF, which has no such net: on
  netlist 8293c03 it left a sg13g2_buf_1 on 0.30 pF (1.9 ns slew). The
  rounds after the ECO read that net extracted and repair it, and now run
  while any slew or capacitance miss remains; placement estimates beside
  the SPEF stopped `repair_design` with EST-0104. The ECO's check at fill
  counts misses, not their size, so it accepted that result. On RTL
  530f544 the ECO found 25 slew misses on its estimated wires where the
  extraction found none, and came out with nine; the check rejected it,
  and `make signoff` then judges the main flow's routed database.
- The SDC holds each memory output to 51.2 fF, but `repair_design` leaves
  memory-driven nets as they are, so the first release 1.5 run's ECO still
  buffered eleven `A_DOUT` pins. The tree stage now buffers every memory
  output over 35 fF of estimated load (48 in the run of 530f544, whose
  final outputs drive at most 35.3 fF).
- The `rtl` check did not match a merged register reliably: on netlist
  ea02d20 it reported registers fed by one as different without a
  counterexample, and its verdict changed between databases that `equiv`
  proves equal (run record "Eighth routing, netlist 8293c03", section 1).
  The RTL now holds no constant or duplicate register in that logic; an
  RTL change that brings one back may meet this again.
- One mutant survives on release 1.5's RTL (29 of 30 caught), not
  showing at any output under stimulus that the interface allows:
  `slot_start1` without reset (it loads its reset value on the first
  clocked cycle of a reset). Release 1.4's second survivor,
  `u_staging0.iss_first` without reset, is caught now that the issue
  strobes sit behind a gate. The test-mode reset that catches the
  coefficient flop without reset stops rx_clk, which the specification
  does not state as allowed. The mutant that held A_REN high on the
  channel 1 symbol memory is caught by the memory port check in the
  overflow run, which saw A_MEN, A_WEN and A_REN high together at
  3,003 ns. The check sits in the memories' simulation model
  (`tb/brx_memory_model.sv`, the kit's behavioural core with
  `tb/brx_memory_check.sv`), because `signoff` refuses a bind from the
  bench as reaching inside the design.
- The tree stage's removal of chained rebuffer cells named 109 cells and
  removed 110 buffers on netlist ea02d20; the extra one was not traced.
  On release 1.3 it named 3, and the count removed was not read.
- The early and late Liberty models differ very little (at most 0.2 ps in
  the release 1.2 views; not read for release 1.3), because every output comes straight from one
  flop. The corner SPEF files are scaled estimates. Chip-level timing with
  the models must propagate the clocks (section 11 of the integration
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
| 1.5 | head | RTL with ID revision 0x03 and 93 clock gates | Not declared signed off: SIGNOFF PASS and `--release` SIGNOFF PASS (38.29 mW) on the layout that `make signoff` of 530f544 built from an empty folder, judged by `make signoff` of 37d2d84 in the same folder; one `make signoff` of the release commit from an empty folder is still to run | release_1_5.rst, sections 11 and 12 |
| 1.4 | 48577dc | 8293c03 with the ID patch | Signed off: SIGNOFF PASS from one `make signoff` on an empty build folder, and `--release` SIGNOFF PASS; metal revision of 1.3 in 13 spare gates, Metal1 to Metal3 and Via1 and Via2 changed | release_1_4.rst, section 4 |
| 1.3 | fab3d6d | 8293c03 | Signed off: SIGNOFF PASS, and `--release` SIGNOFF PASS; 1740.48 x 1160.46 um at 53.1% starting utilization, 68 spare clusters, 45.66 mW | release_1_3.rst, section 5 |
| 1.2 | b9dbd92 | 8293c03 | Signed off: SIGNOFF PASS, and `--release` SIGNOFF PASS; 42.08 mW | power_recovery.rst, section 5 |
| 1.1 | 3ce104d | 8293c03 | Signed off: SIGNOFF PASS, and `--release` SIGNOFF PASS | release_1_1.rst, section 4 |
| 1.0 | 822b6d9 | 06f3107 | Not signed off: setup -0.090 ns, clock pin slew 159.03 ps; `--release` SIGNOFF FAIL on slack and clocks | fifth_route.rst, section 6 |

Release 1.4 was built by one `make signoff` of commit 48577dc in a clean
clone with its build link pointing at an empty folder, on eight threads:
it built release 1.3 from synthesis (SIGNOFF PASS, with the figures of
release 1.3's own run), the patched copy, the revision and both views,
ran both sign-offs and every project check of both layouts with their bad
cases, and ended with `signoff.sh: 53 passed, 0 failed` in
128 minutes (run record "Release 1.4, metal revision of release
1.3", section 4). The revision's hand-off views are in
`build/views-revision/`. A second `make signoff` of 48577dc from an empty
build folder, run to rebuild the databases of the record's new-path
figures, again passed 53 of 53 steps with SIGNOFF PASS on both and the same
figures (same record, sections 3 and 4). Release 1.4 stays buildable from 48577dc only:
its patches apply to release 1.3's RTL alone, so later commits leave the
revision out of `make signoff`. Release 1.3 stays buildable from fab3d6d,
and `make signoff` of 48577dc rebuilds it first.

Release 1.3 was built in a clean clone with its build link pointing at an
empty folder, on eight threads, by successive `make signoff` runs in that
one folder: 61479ad built the flow from synthesis, 04b1064 (the ECO's
memory input buffers) kept the flow by its stamps and ran the ECO, views,
sign-off and checks, whose only miss was the renewed `record`; 5f4bfac
stopped at the views on a `source` line that the stamps could not follow;
and `make signoff` of the release commit, fab3d6d, kept the flow
and the ECO and ended with SIGNOFF PASS and passed all 28 of its steps in 2,450 s (run record
"Release 1.3, outline and spare cells", sections 4 and 5). No single
invocation of the release commit ran from an empty folder.

Release 1.2 stays buildable from its own commit, b9dbd92, on its own
outline without spares.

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
constraint checks, `signoff run --early` on the placed database, the
floorplan check, and the spare report with its bad case.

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
| `make revision REVISION_CHANGE=... REVISION_ODB=...` | A metal revision of a final database, not run by `make signoff`: the change list's spare gates wired by query, the changed nets routed in a scratch database and spliced back, fill, final report and GDS (variant `revision`); `tests/cases/revision_change_1_4.tcl` is release 1.4's change list |
| `make revision-picture` | A revision's final database with its used spares and changed nets, as in the picture above |
| `make check-spares SPARE_ODBS=... [SPARE_USED=...]` | The spare cells of each database by kind and clock, their reach over the rows, ties, supplies and status; with a used list, every listed spare must be wired and every other whole (`check-spares-used-bad` fails on the list with one spare dropped and with one unused spare added) |
| `make endpoint-paths ENDPOINT_ODB=... ENDPOINT_SPEF=...` | The worst setup and hold path at the slow corner to the data pin of each register of `ENDPOINT_REGISTERS` (by default the response register's bits 8 and 9), on a final database with sign-off's slow extraction of it |
| `make scan-sim` | Shift simulation through all eight scan chains of a stage's netlist |
| `make check-insertion` | rx_clk insertion delay against the 2.7 ns cap |
| `make picture`, `unit-picture` | The layout picture above, and the placement coloured by RTL unit |
| `make path-picture` | The two thinnest setup paths on the placement, with their cells and wires |
| `make net-correlation` | The readback nets' estimated against extracted parasitics, and the per-layer RC fit |

Each project check has a target with a bad input that must fail
(`scan-sim-bad`, `check-insertion-bad`, `check-floorplan-bad`,
`check-models-bad`, `check-abstract-bad`, `check-pins-bad`,
`check-abutment-bad`, `check-row-timing-bad`, `memory-check-bad`,
`check-spares-bad`, `check-spares-used-bad`, and the second case of
`fourstate`).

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
| `signoff/` | Sign-off configuration of the macro and the locked limits |
| `scripts/` | CI and sign-off scripts, stage stamps, floorplan check, four-state check, scan shift simulation, insertion check |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of runs and the record of each run that decided something; `runs/signoff.csv` is written by `signoff run signoff/glaze_brx.toml -D variant=eco --record` on the final database, and the `record` check compares each run with it |
