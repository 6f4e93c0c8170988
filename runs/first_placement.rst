================================================================================
First placement of the full netlist
================================================================================

The first full netlist (commit 4c9f55f, TAPS = 24) was taken through
synthesis, floorplan and placement with ``make place``, then measured with
``make place-report`` and ``make cts-trial``. All timing below is at the slow
corner (1.08 V, 125 C) with placement parasitics and the flow SDC, before any
timing repair.

1 Outline
=========

The planned outline was sized from 532,000 um2 of standard cells. The first
floorplan of the real netlist gave 978,351 um2 after scan replacement with the
four memories included, which is 70.8% of the planned L-shaped core:

.. code-block:: text

   [INFO RSZ-0042] Inserted 3519 tie sg13g2_tiehi instances.
   [INFO RSZ-0026] Removed 44371 buffers.
   Design area 885555 um^2 59% utilization.
   Design area 978351 um^2 65% utilization.

The outline figure ``OUTLINE_CELL_AREA`` in ``flow/config.mk`` was set to the
measured 780,400 um2 and the outline derived again at 53%. The two outlines
are compared in the following table.

============================  ==================  ==================
Figure                        Planned             From the netlist
============================  ==================  ==================
Cell area with scan flops     532,000 um2         780,400 um2
Die (W x H)                   1513.92 x 1009.26   1746.24 x 1164.24
Notch                         378.72 x 336.42     436.32 x 389.34
L-shaped core area            1,381,391 um2       1,841,081 um2
Utilization at floorplan      70.8%               53.1%
Utilization after placement   not run             55.9%
============================  ==================  ==================

2 Cells and area
================

The placed database contains the following, as counted by
``flow/scripts/report_place.tcl``.

====================================  =============
Item                                  Count or area
====================================  =============
Standard cells                        53,679
Without buffers                       47,217
Without buffers and tie cells         43,334
Repair buffers                        6,462
Tie cells                             3,883
Scan flops                            6,463
Clock gates (sg13g2_slgcp_1)          70
Memories                              4
Standard cell area, placed            830,453 um2
Standard cell area, scan, unbuffered  780,397 um2
Memory area                           197,954 um2
====================================  =============

Synthesis alone gave 87,711 cells, of which 44,362 were buffers from the
technology mapper that the floorplan stage removes. The netlist is about 1.45
times the planned 30,000 cells and has 6,393 flops against the planned 4,300.

3 Timing at placement
=====================

The worst slack per group is given in the following table.

====================  =========  =====================================================
Group                 WNS (ns)   Worst endpoint
====================  =========  =====================================================
rx_clk                -10.430    u_core.u_equalizer.u_lane0.grad_q_reg[12]
Crossing bounds       -2.200     u_chain.done_rdata[20] (SCE, from scan_en)
Recovery              -3.330     u_byte_path1.u_packer.half0_timestamp[10] (RESET_B)
cfg_clk               +4.887     u_chain.e_rsp_valid
====================  =========  =====================================================

TNS is -19,155 ns. All ten worst rx_clk paths start at
``u_core.u_equalizer.read_pair[2]`` and end at the lane gradient registers
``grad_i_reg`` and ``grad_q_reg``. About 9 to 12 of the cells on each path are
fanout buffers of the tap select, ahead of the product, so the coefficient
read mux and the multiply share one stage (the case of the plan review's R11).
The recovery misses come from the unrepaired reset trees, and the crossing
bound misses from the unrepaired scan_en tree, both of which the repair after
the clock tree will buffer.

4 Trial clock tree
==================

``make cts-trial`` builds a tree on the placed database with the memory
clock pins held off it, then hangs each memory on the tree net nearest 0.6 ns
ahead of the mean flop arrival. The figures are given in the following table.

===============================  ==================================
Figure                           Value
===============================  ==================================
rx_clk flop arrival (6,185)      1.664 min, 1.879 mean, 2.019 max ns
cfg_clk flop arrival (208)       1.331 min, 1.421 mean, 1.591 max ns
Memory clock lead                0.553 to 0.584 ns
Memory input hold, slow          +0.030 ns worst, 0 of 180 negative
Memory input hold, fast          -0.030 ns worst, 12 of 180 negative
===============================  ==================================

The rx_clk insertion delay is within the 2.7 ns cap with 0.68 ns to spare at
this stage. The fast-corner hold misses are left to the flow's hold repair.

5 Not run
=========

The flow's own clock tree stage with timing repair, routing and every sign-off
check after placement were not run. The insertion delay rests on placement
parasitics, so it will rise once wires are extracted.
