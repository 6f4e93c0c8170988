================================================================================
Placement of the TAPS = 16 netlist
================================================================================

Once the RTL set TAPS to 16, a landing run from a fresh clone (commit
ba3ca3f) placed the smaller netlist in the outline sized for TAPS = 24. Its
scan-replaced cell area, 709,640 um2 (907,593 um2 with the memories at the
floorplan stage), became the new outline figure at 53%. The netlist of
commit db96535 was then placed in the new outline, checked and given a trial
clock tree. Timing is at the slow corner with placement parasitics and the
flow SDC, before any timing repair.

1 Outline
=========

The two outlines are compared in the following table, each with the TAPS =
16 netlist placed in it.

==============================  ==================  ==================
Figure                          From 780,400 um2    From 709,640 um2
==============================  ==================  ==================
Cell area with scan flops       780,400 um2         709,640 um2
Die (W x H)                     1746.24 x 1164.24   1683.84 x 1122.66
Notch                           436.32 x 389.34     420.96 x 374.22
L-shaped core area              1,841,081 um2       1,711,554 um2
Utilization at floorplan        49.3%               53.2%
Utilization after placement     51.6%               55.7%
==============================  ==================  ==================

The first column is the netlist of commit ba3ca3f and the second that of
db96535, whose floorplan-stage area is 911,077 um2. The landing run from the
fresh clone took 10 min 50 s for synthesis, placement and the landing checks.

2 Cells and area
================

The placed database contains the following.

====================================  =============
Item                                  Count or area
====================================  =============
Cells after synthesis                 52,026
Synthesis buffers removed             10,821
Standard cells, placed                50,499
Without buffers                       44,995
Without buffers and tie cells         41,199
Repair buffers                        5,504
Tie cells                             3,796
Scan flops                            5,857
Clock gates                           62
Standard cell area, placed            754,616 um2
Standard cell area, scan, unbuffered  713,123 um2
Memory area                           197,954 um2
====================================  =============

3 Timing at placement
=====================

WNS is -5.008 ns and TNS -4,022 ns. The worst endpoints by group are given
in the following table.

====================  =========  ===================================================
Group                 WNS (ns)   Worst path
====================  =========  ===================================================
rx_clk                -5.008     u_byte_path0.u_store.burst_lead[0] to erasure[196]
Recovery              -2.900     rx_rst_n to u_byte_path0.u_output.read_word[4]
Crossing bounds       -0.610     u_chain.req_addr[5] to u_responder.rsp_rdata[26]
cfg_clk               +5.913     w_rsp_valid to u_chain.e_rsp_rdata[31]
====================  =========  ===================================================

All ten worst rx_clk paths run from a symbol store's leading guard
(``burst_lead``) into its erasure register (``erasure[196]`` to
``erasure[205]`` in channel 0, ``erasure[21]`` and ``erasure[36]`` in
channel 1). The recovery paths run from the ``rx_rst_n`` pin through the
test-mode reset mux, which only the flow SDC times at the functional period.
The crossing paths decode the held request address into the register file
read in one rx_clk period.

4 Trial clock tree
==================

The trial tree gave the following figures.

===============================  ==================================
Figure                           Value
===============================  ==================================
rx_clk flop arrival (5,587)      1.616 min, 1.792 mean, 1.896 max ns
cfg_clk flop arrival (208)       1.182 min, 1.237 mean, 1.381 max ns
Memory clock lead                0.532 to 0.575 ns
Memory input hold, slow          -0.010 ns worst, 1 of 180 negative
Memory input hold, fast          -0.030 ns worst, 11 of 180 negative
===============================  ==================================

5 Clock tree stage
==================

The flow's own tree stage (``make cts``) was also run on this placement.
Repair after the tree started from 3,550 failing endpoints at -5.273 ns and
inserted 527 hold buffers. The result is given in the following table.

===============================  ============================================
Figure                           Value
===============================  ============================================
rx_clk flop arrival (5,587)      1.616 min, 1.792 mean, 1.896 max ns
Memory clock arrival             1.217 to 1.260 ns (0.53 to 0.58 ahead)
rx_clk worst setup slack         -1.739 ns (accumulate_first_pair to acc_q[3])
Recovery worst slack             -0.85 ns (rx_rst_n through test mode)
Crossing bound worst slack       -0.69 ns (responder read data)
TNS                              -546 ns
Worst hold slack, slow and fast  +0.286 ns, +0.100 ns
Standard cells                   53,200 (7,874 buffers)
Standard cell area               844,442 um2 (60.9% of the core)
===============================  ============================================

6 Checks
========

The landing checks passed on all three SDCs, the floorplan check passed 34
of 34, and both bad cases of the floorplan check failed as intended. An
early sign-off run on the globally placed database passed lock, constrained,
exceptions and sdc. Routing and every later stage were not run.
