================================================================================
Third routing and ECO, netlist 62449ff
================================================================================

Netlist 62449ff decodes the readback's channel and tap bits into a one-hot
select register, and the flow repairs setup to 0.3 ns of slack at the tree
and global-route stages (SETUP_SLACK_MARGIN). The ECO also buffers memory
outputs that are over their limits. The RTL of the freeze commit 48251ee
differs from this netlist's only in how the select indexes the
coefficients, and sign-off's rtl check compares the layout with it.

1 Tree and global route
=======================

With the margin, repair after the tree ended at -0.099 ns with placement
parasitics (it had ended at 0.000 ns without it), on
``u_core.u_detector0.square``, the squarer behind the I/Q select. Repair on
global-route parasitics ended at -0.456 ns against the 0.3 ns margin on
the same path and inserted 564 buffers, with 178 hold endpoints repaired.
Global routing left no overflow at 34.2% usage.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          131351         78687           59.91%             0 /  0 /  0
   Metal3          237800        138417           58.21%             0 /  0 /  0
   Metal4          323720         73991           22.86%             0 /  0 /  0
   Metal5          396265         80866           20.41%             0 /  0 /  0

2 Detailed route
================

The detailed router took 57 minutes on eight threads, with another run
sharing the machine. The violations after each iteration were 13,357,
3,441, 3,171, 35, 6, 5, 5 and 0, and after an antenna round of 14 diodes
129, 21, 17 and 0. The area is 1,111,074 um2 (59%).

3 Sign-off before the ECO
=========================

``signoff run ... -D variant=base --only slack,electrical,clocks`` read
setup -0.689 ns on 28 endpoints (TNS -3.97 ns, against -20.17 ns on the
second routing) and hold +0.074 ns. The squarer no longer appeared among
the misses. The worst paths were now the readback's second stage, from
``group_index`` through two buffered fanout trees and a 4:1 select into
``coef_rd_data`` (-0.689 ns), and the first stage from ``request_select``
(-0.323 ns). Their cells are small (buf_1, a21oi_1) on nets of 120 to
240 fF with slews over 1 ns. Slew was over the limit at 27 pins (the clock
gate enables, 3.18 ns), and two memory outputs were over 64 fF (67.7 and
65.7 fF). Clock pin slew passed.

4 ECO
=====

The ECO's own extraction read the same figures (setup -0.689 ns, TNS
-3.974 ns, 27 slew pins, 2 capacitance pins). Repair resized 17 cells and
added 18 buffers for the electrical limits, buffered the two memory
outputs at their pins, and resized 11 cells for setup, with an estimate of
+0.007 ns left. Legalization moved no cell more than 34.8 um, and 94 of
114 touched nets lost their wires.

The detailed route of the ECO took 26 minutes (1,076, 401, 396, 21, 4, 4
and 0 violations), and an antenna round of 12 diodes another 16 (234, 12,
7 and 0). The figures before and after are given in the following table
(ECO extraction, slow corner for setup, fast for hold).

==================  ==========  ==========
Figure              Before      After
==================  ==========  ==========
Setup WNS           -0.689 ns   -0.713 ns
Setup TNS           -3.974 ns   -7.278 ns
Hold WNS            +0.074 ns   +0.069 ns
Slew violations     27          0
Cap. violations     2           0
Router markers      0           0
==================  ==========  ==========

The electrical limits were met, but setup was again worse after the ECO
than its estimate, and again the worst path after it was a new one, into
``u_core.u_equalizer.fetched_odd`` (-0.713 ns), with ``read_coef_reg`` of
lane 0 at -0.650 ns. Both are the lanes' fetch through the one-hot
``read_select``, whose fanout spans both coefficient banks.

5 Diagnosis
===========

Three routed netlists have now missed setup at the slow corner in the
equalizer's select fanout: -0.944 ns (one-cycle readback), -0.535 ns after
the ECO (two-cycle readback) and -0.713 ns after the ECO (one-hot readback
select with 0.3 ns of repair margin). In each, global-route estimates were
within 0.05 to 0.5 ns of closing, and extraction after detailed routing
added about 0.5 ns on nets of 100 to 250 fF that buf_1 and a21oi_1 cells
drive. The banks' flops are spread over the west half of the core, so each
select reaches several hundred micrometres. A further RTL change would
register the selects near each bank (a copy per bank, kept apart from
synthesis's register merging), or place the banks and lanes as regions;
neither was run.

6 Project checks on the ECO database
====================================

``make views`` built every view from the ECO database. ``make
check-models`` passed at all three corners over 1,086 arcs each, worst
5.5 ps (slow), 5.2 ps (typical) and 4.8 ps (fast), and ``make
check-abstract`` passed with the OVERLAP shapes covering the L
(1,732,848 um2) and nothing in the notch. ``make scan-sim`` shifted all
eight chains (863 to 208 flops, SCAN PASS), and ``make check-insertion``
read a latest rx_clk flop arrival of 2.014 ns (INSERTION PASS). The bad
cases of all four checks failed as they must: a model with one output 200
ps late (MODELS FAIL on exactly its two arcs), an obstruction moved into
the notch (ABSTRACT FAIL), a chain with one flop bypassed (SCAN FAIL) and a
cap of 1.0 ns (INSERTION FAIL).

7 Whole sign-off run on the ECO database
========================================

``signoff run signoff/glaze_brx.toml -j 8 --record`` on the ECO database
took 49 minutes, most of it in DRC. It ended in SIGNOFF FAIL with 27
checks passed, DRC (no marker, density not checked), LVS, rtl, equiv,
gatesim (24 of 24), power (59.56 mW at typical), IR drop (0.081% on VDD,
0.104% on VSS), frozen, clocks and routing among them. Setup stayed open at
-0.713 ns (28 of 12,788 endpoints) with hold at +0.069 ns, and mutants at
25 of 30. The electrical check met every limit and failed only on the
pending row of the memory output load, which no longer matched a miss and
was removed. runs/signoff.csv holds this run's figures.
