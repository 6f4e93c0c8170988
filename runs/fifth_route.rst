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

Placement read -2.58 ns with the fitted RC (ideal clocks), at 1,037,373 um2
(56%), on the lanes' new ``step_q_reg`` and ``step_i_reg`` behind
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
