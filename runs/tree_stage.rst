================================================================================
Placement and clock tree of netlist 459d367
================================================================================

The netlist of commit 459d367 (two-stage tap product, one-hot read select)
was taken through placement and through the flow's own clock tree stage,
which takes the memories off the tree, taps them 0.6 ns early, reads the SDC
again on the built tree and repairs setup and hold at both corners. Timing is
at the slow corner with placement parasitics unless a corner is named.

1 Placement
===========

The floorplan stage gave 995,689 um2 after scan replacement with the
memories, which is 54.1% of the 1,841,081 um2 L-shaped core sized from the
previous netlist. The placed database is summarized in the following table,
beside the first placement.

===============================  ==============  ==============
Figure                           4c9f55f         459d367
===============================  ==============  ==============
Flops                            6,393           6,670
Standard cells                   53,679          54,723
Without buffers and tie cells    43,334          44,232
Standard cell area               830,453 um2     846,526 um2
Utilization after placement      55.9%           56.7%
rx_clk WNS                       -10.430 ns      -7.194 ns
TNS                              -19,155 ns      -18,464 ns
===============================  ==============  ==============

The ten worst rx_clk paths still start at the tap select, now
``u_core.u_equalizer.read_select[16]``, and end at the lane gradient
registers.

2 Clock tree and repair
=======================

Repair after the tree started from 4,112 failing endpoints:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -7.338 |     -504.4 |    -6845.4 |   4112
       final |      66 |    1017 |      206 |      0 |    77 |    +0.6% |   -0.776 |      -85.9 |     -528.0 |   2027
   [INFO RSZ-0032] Inserted 631 hold buffers.

The database after the stage is summarized in the following table.

===============================  =======================================
Figure                           Value
===============================  =======================================
rx_clk flop arrival (6,462)      1.693 min, 1.919 mean, 2.073 max ns
Memory clock arrival             1.340 to 1.360 ns (0.56 to 0.58 ahead)
rx_clk worst setup slack         -1.529 ns (lane 0 gradient register)
Recovery worst slack             -0.79 ns (rx_rst_n through test mode)
Crossing bound worst slack       -0.36 ns (responder read data)
TNS                              -536 ns
Worst hold slack, slow and fast  +0.206 ns, +0.099 ns
Standard cells                   57,915 (9,184 buffers)
Standard cell area               958,090 um2 (62.8% of the core)
===============================  =======================================

The insertion delay is within the 2.7 ns cap. The recovery misses run from
the ``rx_rst_n`` pin through the test-mode reset mux, a path that only the
flow SDC times at the functional period. The crossing miss is the held
request address decoding the register file in one rx_clk period.

3 Not run
=========

Routing, extraction and sign-off timing were not run, so every figure here
rests on placement parasitics.
