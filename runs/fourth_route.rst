================================================================================
Fourth routing, netlist 597381e, make signoff from a clean clone
================================================================================

Netlist 597381e registers the equalizer's pair and readback selects once per
coefficient bank and multiplexer (section 8 of the specification). The flow
now estimates wires with the RC fitted to sign-off's extraction (run record
"Readback select nets and wire RC, netlist 62449ff"), holds data pins to a
1.05 ns transition (15% of the period), and places at a density of 0.67. The
placement regions of run record "Equalizer regions at the notch, netlist
597381e" are not used. The whole run is one ``make signoff`` in a clean
clone of commit e267751 with ``build`` linked to the kept build folder, as
for any checkout, on eight threads. Synthesis was kept from the regions run
by its stamp, and every later stage ran.

1 Placement and tree
====================

The two banks were placed together north of the delay lines, with lane 0
south of them and lane 1 to the west, as on the third routing. The
placement picture is ``doc/images/glaze_brx_units_597381e_3_place.png``.
Placement read a worst slack of -2.35 ns (TNS -274.17 ns) with the fitted
RC, at 1,012,752 um2 (54%).

Repair after the tree found 519 endpoints below the 0.3 ns margin and
ended at -0.225 ns on its own figure, on the impulse detector's squarer
(``u_core.u_detector1.square``), after 1,078 buffers, 967 resized cells
and 669 hold buffers. The area after the tree was 1,104,247 um2 (59%).

2 Global route
==============

Global routing converged with no overflow at 35.4% usage, against 34.2% on
the third routing.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          131351         77900           59.31%             0 /  0 /  0
   Metal3          237800        139737           58.76%             0 /  0 /  0
   Metal4          323720         73517           22.71%             0 /  0 /  0
   Metal5          396265         94649           23.89%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3788049 um

repair_design fixed 38 nets, and repair on global-route parasitics started
at 432 endpoints below the margin and ended with the worst slack at
-0.73 ns (TNS -18.28 ns), with no slew or capacitance miss. The worst path
was the squarer again: ``square_valid`` selects I or Q for the 11-bit
squarer through a fanout tree of four buffers, and the product takes about
20 cells after it. The readback and read selects were no longer among the
worst paths. The area after global routing was 1,136,578 um2 (61%).

3 Detailed route
================

The detailed router took 70 minutes on eight threads, with the violations
after each iteration at 13,439, 3,590, 3,268, 124, 22, 11, 5, 5, 1, 1, 1,
1, 1, 1, 2 and 0, and after one antenna round of 4 diodes 26, 5, 7 and 0.
The router found no antenna violation at the end. The area is
1,136,599 um2 (61%).

4 Sign-off of the routed database
=================================

``signoff run signoff/glaze_brx.toml -D variant=base -j 4 --only
slack,electrical,clocks`` on the main flow's routed database read the
following.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 234 s
   OPEN  slack        41 of 42 items passed, 234 s
         fail setup/func/slow_1p08V_125C: -0.53104 ns (at least 0),
         u_core.u_equalizer.u_lane1.step_reg[0]$_DFF_P_/Q to
         u_core.u_equalizer.u_lane1.write_coef[22]$_SDFF_PP0_/D;
         27 of 12938 endpoints miss, by 8.017 ns in all
   PASS  clocks       16 of 16 items passed, 408 s
   figures: period_ns=6.975 setup_slack_ns=-0.53104 hold_slack_ns=0.068917

The main flow's database is electrically clean before any ECO: slew,
capacitance and fanout meet every limit, where the third routing left 27
clock gate enables at 3.18 ns and two memory outputs over 64 fF to the ECO.
The equalizer's read and readback selects are no longer among the failing
paths. The worst path is now the LMS update in MAC lane 1: ``step_reg``
sets the arithmetic shift of the gradient through a fanout tree of six
buffers (0.9 ns), and the shift, the 17-bit subtraction, the saturation
and the burst-start multiplexer take another 5.5 ns of about 35 cells into
``write_coef``. The path is mostly logic depth: apart from the first net of
the step fanout tree (122 fF), no net on it exceeds 60 fF.

5 Project checks on the routed database
=======================================

Run beside ``make signoff`` on the main flow's routed database, ``make
scan-sim`` shifted all eight chains (873 flops in six, 872 and 208, 6,318
scan flops in all) and printed SCAN PASS, and ``make check-insertion`` read
the latest rx_clk flop arrival at 1.968 ns against the 2.7 ns cap (mean
1.843 ns, memories 1.271 to 1.354 ns, with the 5% late derate). Both bad
cases failed as they must.

6 ECO
=====

``make eco`` (inside ``make signoff``, eight threads) extracted the routed
database and read the same figures as sign-off, with five pins over the
flow's 1.05 ns slew limit that the Liberty limits allow. It resized 36
cells and added 16 buffers for those, found no memory output over its
limits and no hold endpoint below its margin, and did not repair setup
(``ECO_SETUP`` is 0). Legalization moved only new and resized cells, and
151 wires were removed for rerouting. The detailed route took 21 minutes
(1,013, 379, 349, 5 and 0 violations) and one antenna round of 9 diodes
18 minutes (293, 37, 16 and 0). The whole ECO took 44 minutes. Its own
extraction then read the figures in the following table, so the check at
fill accepted it.

.. code-block:: text

   ECO before  setup WNS  -0.531 ns  TNS    -8.017 ns  hold WNS   0.069 ns  slew    5  cap    0
   ECO after   setup WNS  -0.523 ns  TNS    -7.928 ns  hold WNS   0.070 ns  slew    0  cap    0
   ECO accepted

==================  ==============  ==============  ==============================
Figure              Third routing   Fourth, routed  Fourth, after the ECO
==================  ==============  ==============  ==============================
Setup WNS           -0.713 ns       -0.531 ns       -0.523 ns
Setup TNS           -7.278 ns       -8.017 ns       -7.928 ns
Hold WNS            +0.069 ns       +0.069 ns       +0.070 ns
Sign-off electrical 2 misses (base) 19 of 19 pass   not run
Router markers      0               0               0
==================  ==============  ==============  ==============================

7 Views and their checks
========================

``make views`` (inside ``make signoff``) built every view from the ECO
database in 205 s. Run beside the sign-off run, ``make check-models``
passed at all three corners with 2,172 arcs each (1,086 early and 1,086
late), worst 5.4 ps (slow), 4.8 ps (typical) and 4.9 ps (fast). ``make
check-abstract`` and ``make check-pins`` (103 pairs in the database and the
LEF) passed, and both moved-pin bad cases failed on exactly one pair.

8 Whole sign-off run in make signoff
====================================

``make signoff`` started ``signoff run signoff/glaze_brx.toml -j 8 -D
variant=eco`` on the ECO database at 08:56 UTC, 2 h 55 min after the
command began. When the session ended its DRC was still running, so the
run gave no verdict, and the project checks that ``scripts/signoff.sh``
runs after it were not reached by the command (sections 5 and 7 give the
same checks run beside it). Every check that had finished passed, except
setup, which stays open under its pending row.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    5 of 5 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.52292 ns (at least 0),
         u_core.u_equalizer.u_lane1.step_reg[0]$_DFF_P_/Q to
         u_core.u_equalizer.u_lane1.write_coef[25]$_SDFF_PP0_/D;
         27 of 12938 endpoints miss, by 7.928 ns in all
   PASS  frozen       6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed

Static IR drop read 0.20% on VDD and 0.09% on VSS against 3%. The mutants
check caught 26 of 30 again, with the four survivors that the README lists.
The ECO's setup repair round (``ECO_SETUP=1``) was not run.

9 Diagnosis
===========

The three attempts named by the third routing's diagnosis were made. The
per-bank select registers removed the read and readback selects from the
failing paths, the placement regions did not route (run record "Equalizer
regions at the notch, netlist 597381e"), and the fitted wire RC and the
slew limit brought the flow's estimate close to the extraction and left the
main flow's database electrically clean. Setup still misses by 0.523 ns,
now on logic depth in one cycle: the LMS update of each MAC lane, where
``step_reg`` selects the gradient's shift through six buffers before the
shift, subtraction and saturation, and the impulse detectors' squarer
behind its I/Q select (-0.73 ns at global route). Either needs another
pipeline stage or a per-bit copy of its select register in the RTL, which
was not done.

10 make signoff to its end, commit 1677246
==========================================

``make signoff`` ran once more as one command in a clean clone of commit
1677246, with ``build`` linked to the kept build folder, from 09:42 UTC on
eight threads, and ended after 73 minutes. The RTL, flow and view inputs
were those of commit e267751, so every stage of the flow, the ECO and the
views was kept by its stamp, and the command ran the whole sign-off run on
the ECO database and then the project checks. The sign-off run took
3,364 s, 3,352 s of it in DRC.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3352 s
   OPEN  slack        41 of 42 items passed, 292 s
         (setup/func/slow_1p08V_125C -0.52292 ns, as in section 8)
   FAIL  record       14 of 17 items passed, 0 s
         fail cell_area_um2: 9.389e+05, recorded as 9.1357e+05 (within 1.83e+04)
         fail setup_slack_ns: -0.52292, recorded as -0.71256 (within 0.139)
         fail wire_length_um: 2.8396e+06, recorded as 2.7144e+06 (within 5.43e+04)
   SIGNOFF FAIL glaze_brx (not signed off): 29 passed; failed: record; open: slack;
                not applicable: rebuilt, levels, faults
   signoff.sh: 17 passed, 1 failed

Every other check passed, as listed in section 8, and DRC now passes on
this layout too. The record check failed because ``runs/signoff.csv`` still
held the third routing's figures: this layout was never recorded with
``--record``. The project checks after the sign-off run all passed
(scan-sim and its bad case, insertion and its bad case, four-state,
row-bench, floorplan and its bad cases, models, abstract and pins with
their bad cases).
