================================================================================
Fifth routing, netlist 06f3107
================================================================================

The fourth routing's whole sign-off run (run record "Fourth routing,
netlist 597381e, make signoff from a clean clone") missed setup at the slow
corner by 0.523 ns. OpenSTA on its ECO database with sign-off's slow-corner
SPEF split the 27 failing endpoints into three groups: MAC lane 1's
coefficient update into ``write_coef`` (-0.52 ns, 16 endpoints), impulse
detector 1's squarer (-0.17 ns, 4) and detector 0's limit step into
``product_p`` (-0.09 ns, 7). Two RTL changes answer them, both recorded in
section 8 of the specification: netlist 8437ee5 shifts the LMS gradient in
the lane's read stage, squares I and Q apart and takes the limit's threshold
bit after its adder; netlist 06f3107 then takes the accumulator's clear
after its adder and registers the lane's coefficient apart for the bank
write. The flow settings are those of the fourth routing.

1 Netlist 8437ee5 to global route
=================================

``make grt`` of commit 8437ee5 on eight threads, in a build folder of its
own, was judged at global route and went no further; its database did not
outlive that machine. Placement read a worst slack of -2.57 ns, and the
tree stage's repair started at -0.63 ns on the multiply stage, whose
coefficient register also drove the write nets to the banks, and ended at
-0.437 ns. Global routing converged with no overflow, and repair on
global-route parasitics ended at -0.886 ns on lane 1's accumulator
(``acc_i[30]``), where the fanout tree of ``accumulate_clear`` (1.3 ns)
gated the 32-bit adder's input. OpenSTA on that database with the fitted
wire RC on placement estimates read only lane 1's accumulator below zero
(-0.51 ns); the new shift registers ``step_i_reg`` and ``step_q_reg`` had
+0.11 ns, the other accumulators +0.14 ns and the multipliers' partial
products +0.27 ns. Netlist 06f3107 answers the accumulator and the multiply
stage, and the run stopped there.

2 Netlist 06f3107, first run
============================

``make signoff`` of commit b69067d (RTL of 06f3107) in a clean clone, with
``build`` linked to an empty folder under ``/var/cache``, on eight threads,
from 11:14 UTC. Synthesis kept the registers that ``synth_keep.tcl`` marks
(two ``write_copy`` and two ``mul_coef`` registers besides the select
copies).

The placement picture by unit is
``doc/images/glaze_brx_units_06f3107_3_place.png`` (``unit_picture.tcl`` on
``3_place.odb``): the two coefficient banks north-east, the two lanes in the
middle between them and the symbol stores, and the delay lines by the
notch. Placement read -2.58 ns with the fitted RC (ideal clocks), at
1,037,373 um2 (56%), on the lanes' new ``step_q_reg`` and ``step_i_reg`` behind
``read_channel`` and on the staging registers behind ``slot_start1``; the
accumulators were at -0.06 ns to +0.02 ns. The tree stage's repair ended at
-0.119 ns and, after its second round, at -0.069 ns on lane 1's
``acc_i[30]``. OpenSTA on the tree's database (fitted RC, placement
estimates, propagated clocks) read -0.089 ns there, the only group below
-0.05 ns. That path is the 32-bit accumulate: about 30 NAND stages of the
carry chain (5.96 ns from clock to data) and a capture clock 0.214 ns
earlier than the launch clock.

Global routing converged with no overflow.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          131351         79874           60.81%             0 /  0 /  0
   Metal3          237800        142678           60.00%             0 /  0 /  0
   Metal4          323720         78720           24.32%             0 /  0 /  0
   Metal5          396265         94504           23.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3891398 um

Repair on global-route parasitics found 438 endpoints below the 0.3 ns
margin and started at -0.801 ns on lane 1's ``acc_i[30]``. The worst slack
reached -0.516 ns at the 68th iteration and stayed there to the 2,330th,
while the total fell from -77.1 to -19.4 ns. After a legalization inside the
repair the stage stopped without a database:

.. code-block:: text

       2330* |  1 |  431 |  869 |  0 |  583 | +0.8% |  -0.516 |  -19.4 |  -22.5 |  438 | u_core.u_equalizer.u_lane1.acc_i\[30\]$_DFF_P_/D
   [ERROR DRT-9419] Inst _084027_ not found in insts_set_
   [WARNING EST-0165] Exception during parasitic update: DRT-9419.
   Error: global_route.tcl, 121 DRT-9419

``_084027_`` is an ``sg13g2_inv_1`` of the synthesized netlist. The repair
had stopped improving the worst slack 2,260 iterations before the crash, so
commit 6bbfe67 limits the global-route stage's repair to the worst tenth of
the violating endpoints (``TNS_END_PERCENT`` = 10, set by the stage's hook
``flow/scripts/pre_grt.tcl``); the worst path is repaired whatever the
percentage. The tree stage's repair is unchanged.

3 Netlist 06f3107, second run
=============================

``make signoff`` of commit 6bbfe67 in a clean clone, with ``build`` linked to
the same folder, on eight threads, from 12:27 UTC. The edit of
``flow/config.mk`` reran the flow from synthesis, and every stage up to the
tree gave the same figures as the first run (the tree stage's repair again
ended at -0.069 ns on lane 1's ``acc_i[30]``). The flow to GDS took 3,974 s.

Global routing converged with no overflow, as in the first run. The repair
on global-route parasitics worked on 43 of the 438 endpoints below the
margin and ended at -0.516 ns (the margin's total at -29.5 ns, 337
endpoints still below the 0.3 ns margin), then repaired hold on 209
endpoints to the 0.1 ns margin. Four rounds of antenna repair took the
router's 35 antenna violations to none. The area after global routing was
1,156,434 um2 (62%). OpenSTA on that database with the fitted wire RC on
placement estimates read -0.042 ns on lane 1's ``step_q_reg`` and +0.040 ns
on its ``acc_i``, where the same reading of netlist 8437ee5 (section 1) gave
-0.51 ns on the accumulator.

The detailed router took 38 minutes, with 14,184, 3,577, 3,331, 90 and 15
violations after its first five iterations, one or two for the next 26, and
none at the end; after an antenna round of 7 diodes, 88, 14, 11 and 0. The
routed area is 1,156,473 um2 (62%).

The ECO (``make eco``, eight threads) extracted the routed database and read
one endpoint below zero, lane 1's ``acc_i[30]`` at -0.089 ns, with the next
at +0.014 ns, and eight pins over the flow's 1.05 ns slew limit. It resized
34 cells and added 13 buffers for the slew and capacitance misses, found no
hold endpoint below its margin and no memory output over its limits, and
rerouted 113 wires in 10.5 minutes (997, 396, 388, 5 and 0 violations). The
whole ECO took 906 s.

.. code-block:: text

   ECO before  setup WNS  -0.089 ns  TNS    -0.089 ns  hold WNS   0.072 ns  slew    8  cap    0
   ECO after   setup WNS  -0.093 ns  TNS    -0.093 ns  hold WNS   0.074 ns  slew    0  cap    0
   ECO accepted

With one endpoint 0.093 ns short and the next one 0.014 ns over, the run was
stopped after the ECO, and a setup round of its own on the ECO database
(``ECO_SETUP=1``, variant ``eco_setup``) became a step of ``make signoff``
(``scripts/signoff.sh``), whose result is the final database.

4 Setup rounds on the ECO database
==================================

The first setup round (``make eco ECO_SETUP=1``, eight threads, on the ECO
database of section 3) read the same -0.093 ns from its own extraction,
found five pins over the flow's capacitance margin that repair_design left
as they were, and repaired setup with four pin swaps in the carry chain of
lane 1's accumulator, which it read as +0.009 ns. Eight nets changed pins;
their wires were gone after the swaps and the router rerouted them in 9.3
minutes (190, 184, 184, 2 and 0 violations). Its extraction then read
-0.082 ns, so the swaps that the repair read as +0.102 ns gained 0.011 ns.
The round was accepted. A second round started from there and again chose
pin swaps alone (six, read as 0.000 ns), and was stopped before its route.

.. code-block:: text

   ECO before  setup WNS  -0.093 ns  TNS    -0.093 ns  hold WNS   0.074 ns  slew    0  cap    0
   ECO after   setup WNS  -0.082 ns  TNS    -0.082 ns  hold WNS   0.074 ns  slew    0  cap    0
   ECO accepted

OpenSTA on the round's database with its slow-corner SPEF read the one
failing path as 30 cells of the 32-bit accumulate from ``term_i[1]`` to
``acc_i[30]``: 5.97 ns of logic, mostly ``sg13g2_nand3_1`` and
``sg13g2_nand2_2`` stages of the carry chain at 0.15 to 0.3 ns each with
slews up to 0.30 ns, a capture clock 0.178 ns earlier than the launch clock
after reconvergence pessimism, and 0.330 ns of setup on the scan flop. The
next endpoint had +0.015 ns.

A pin swap changes a net's pins, so the repair judges it on an estimate of
the rerouted net, while a resized cell keeps its nets and their extracted
wires. The setup round was therefore limited to resizing, with a 0.02 ns
margin for the reroute of the resized cells' nets (``flow/scripts/eco.tcl``),
and ``scripts/signoff.sh`` runs up to three rounds, each on the database of
the one before (variants ``eco_setup1`` to ``eco_setup3``), stopping once
setup is met or a round gains less than 5 ps. The edit of ``eco.tcl`` reran
the ECO of section 3 by its stamp, which gave the same database to the byte
(SHA-256 3dd43af3) and the same figures.

The resizing round (``eco_setup1``) found four endpoints below its margin,
resized two cells off the worst path and stopped with RSZ-0062 (unable to
repair all setup violations) at an unchanged -0.093 ns: the worst path's
NAND3 stages are ``sg13g2_nand3_1``, the only size of a three-input NAND in
the library, and its ``sg13g2_nand2_2`` stages are the largest NAND2. Six
nets were rerouted in 9.0 minutes (194, 193, 191, 2 and 0 violations), and
its extraction read -0.090 ns. The round gained 3 ps, so ``signoff.sh``
stops there, and ``eco_setup1`` is the final database.

.. code-block:: text

   ECO before  setup WNS  -0.093 ns  TNS    -0.093 ns  hold WNS   0.074 ns  slew    0  cap    0
   ECO after   setup WNS  -0.090 ns  TNS    -0.090 ns  hold WNS   0.074 ns  slew    0  cap    0
   ECO accepted

The pin-swap round of the first paragraph reached -0.082 ns, 8 ps better
than the final database, but its database was made by the earlier
``eco.tcl`` and is not the one that ``make signoff`` builds. A round that
allows pin swaps, sizing and load splitting with a margin of its own, or
the accumulator's adder built as a faster structure in the RTL, was not
tried.

5 make signoff of commit 822b6d9
================================

A first ``make signoff`` of commit 825897d (clean clone, eight threads)
kept every stage by its stamp, took the final database from the setup
rounds as ``scripts/signoff.sh`` decides, built the views in 152 s and
started the whole sign-off run. Before its DRC ended, that run failed the
clock check: 159.03 ps of clock slew at the typical corner on the clock
pins of ``u_chain.e_rsp_rdata[2]``, ``[3]`` and ``[12]``, against 150 ps.
The tree builder hung these three east chain flops, beside the east pins,
on the net of the tree buffer ``clkbuf_5_13_0_cfg_clk_regs``
(``sg13g2_buf_16``) about 800 um to their west, with 194 fF of wire. The
leaf cluster diameter of 40 um that cured the same fault on the third
routing bounds leaf clusters only. The fix, a buffer placed by those flops
after the tree, reruns the flow from the tree stage and did not fit this
session, so commit 822b6d9 lists the three pins in ``signoff/pending`` with
that cause, and the run was stopped and started again on that commit.

``make signoff`` ran as one command in a clean clone of commit 822b6d9,
with ``build`` linked to the kept build folder as for any checkout, on
eight threads, from 14:59:21 to 15:37:56 UTC (38.6 minutes). Every stage of
the flow, the ECO and the setup round was kept by its stamp, and the
views by theirs. The whole sign-off run took 1,727 s, 1,718 s of it in DRC
(a CI dry run shared the machine).

.. code-block:: text

   signoff.sh: setup round 1: -0.09288126086700205 -> -0.08976997177479924 ns
   signoff.sh: final database build/flow/results/ihp-sg13g2/glaze_brx/eco_setup1/6_final.odb
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    5 of 5 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   OPEN  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.089743 ns (at least 0),
         u_core.u_equalizer.u_lane1.term_i[1]$_DFF_P_/Q to
         u_core.u_equalizer.u_lane1.acc_i[30]$_DFF_P_/D; 1 of 13062 endpoints miss
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 159.03 ps (at most 150),
         u_chain.e_rsp_rdata[3]$_DFF_P_/CLK; 3 of 6380 pins over
         fail slew/shift/typ_1p20V_25C: 159.03 ps (at most 150), the same pins
   PASS  sdc          21 of 21 items passed
   PASS  frozen       6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN glaze_brx (not signed off): 29 passed; open: slack, clocks;
                not applicable: rebuilt, levels, faults
   signoff.sh: 19 passed, 0 failed

The figures of that run: hold +0.074 ns at the fast corner; 43,004 cells
with buffers and ties aside and 6,380 registers; 958,720 um2 of standard
cells (62% of the core); 2.908 m of wire and 402,747 vias; 61.36 mW at the
typical corner on test=workload; static IR drop 0.075% on VDD and 0.111% on
VSS; coverage 99.43% of lines and 98.47% of branches; mutants 26 of 30, and
20 of 20 in control logic, with the four survivors that the README lists;
equivalence of all 177 outputs and 6,380 registers; DRC with 590 KLayout
rules and no marker (density not checked); LVS with no open or short.

The project checks that followed all passed, each bad case as it must:
``make scan-sim`` shifted chains of 882 (six), 880 and 208 flops, all 6,380
scan flops (SCAN PASS; the bypassed flop fails chain 3); ``make
check-insertion`` read the latest rx_clk flop at 2.018 ns against 2.7 ns
(mean 1.869 ns, memories 1.361 to 1.414 ns, with the 5% late derate; the
1.0 ns cap fails); the four-state check, the row bench and the floorplan
check with its bad cases passed; ``make check-models`` passed at all three
corners with 2,172 arcs each, the worst by 5.5 ps (slow), 5.1 ps (typical)
and 5.9 ps (fast), and its two bad cases failed; ``make check-abstract`` and
``make check-pins`` (103 of 103 pairs in the database and the LEF) passed,
and their bad cases failed.

6 signoff run --release
=======================

``signoff run signoff/glaze_brx.toml --release -j 6 --out
build/signoff/release`` ran on the same databases from the clean clone of
commit 822b6d9, beside ``make signoff``, from 14:59:23 to 15:13:35 UTC. Its
checks gave the same results as the whole run of section 5, with DRC
passing in 766 s; under the release bars the two open items fail.

.. code-block:: text

   FAIL  slack        41 of 42 items passed
   FAIL  clocks       14 of 16 items passed
   PASS  drc          3 of 3 items passed, 766 s
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL glaze_brx (not signed off): 29 passed; failed: slack, clocks;
                not applicable: rebuilt, levels, faults

An earlier release run on commit 825897d was stopped with the first run of
section 5, after its DRC had passed.

7 Before and after
==================

==========================  ==================  ==================
Figure                      Fourth routing      Fifth routing
==========================  ==================  ==================
Setup WNS, final database   -0.523 ns           -0.090 ns
Failing endpoints           27 of 12,938        1 of 13,062
Setup TNS                   -7.93 ns            -0.090 ns
Hold WNS                    +0.070 ns           +0.074 ns
Clock checks                16 of 16            14 of 16
Standard cell area          938,900 um2         958,720 um2
Wire length                 2.840 m             2.908 m
Power, typical              not recorded        61.36 mW
Verdict of make signoff     FAIL (record)       OPEN (slack, clocks)
==========================  ==================  ==================

8 Diagnosis
===========

Setup now misses on one path: the 32-bit accumulate of MAC lane 1, whose
carry chain takes about 30 cell stages in one 6.975 ns cycle. Its NAND3
stages are ``sg13g2_nand3_1``, the only size of a three-input NAND, so the
ECO's resizing cannot speed them, and pin swaps gained 11 ps a round. A
faster adder structure (carry-select or a prefix adder) for the
accumulator in the RTL, or a setup round that may swap pins and split loads
with a margin of its own, is the next step. The clock slew miss needs a
buffer by the east chain flops after the tree.
