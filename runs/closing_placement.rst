================================================================================
Placement and tree stage of netlist 3de9a37
================================================================================

The netlist of commit 3de9a37 (pipelined leading-guard range set, responder
that captures the request first, coefficient readback by multiplexer) was
taken through placement and the flow's tree stage with ``make cts``, then
measured with ``make place-report cts-report cts-trial``. Timing is at the
slow corner with placement parasitics and the flow SDC.

1 Cause and fix
===============

Three paths dominated the previous placement (netlist db96535). The
leading-guard range set of each symbol store ran from ``burst_lead`` into
the erasure register in one cycle (-5.0 ns). It now takes three cycles,
and no symbol is read while a range set is in flight. The crossing bound
from the cfg_clk request holder through the register decode into
``u_responder.rsp_rdata`` missed by 0.61 ns. The responder now captures the
held fields first, so the crossing ends at a flop. The recovery paths from
``rx_rst_n`` through the test-mode mux (-2.9 ns) only exist in the shift
mode, so the flow SDC now holds ``test_mode`` at 0.

A first run of the new netlist showed two more causes. The coefficient
readback's variable part-select was built as a 512-bit shifter (-5.96 ns at
placement), and after the tree stage the worst path (-1.14 ns) ran through
about thirty ``rebuffer`` cells in a row:

.. code-block:: text

   ^ u_core.u_equalizer.accumulate_first_pair$_DFF_P_/Q   2.223
   ^ rebuffer9996/X (sg13g2_buf_1)                          4.209
   ...
   ^ rebuffer9969/X (sg13g2_buf_1)                          7.610

The readback now selects the tap by a plain multiplexer, and the post-tree
hook removes every rebuffer driven by another rebuffer (258 cells here) and
repairs setup again without buffering, then hold.

2 Results
=========

The two runs are compared in the following table.

===============================  ==================  ==================
Figure                           db96535             3de9a37
===============================  ==================  ==================
WNS at placement (no repair)     -5.008 ns           -3.246 ns
TNS at placement                 -4,022 ns           -634 ns
WNS after the tree stage         -1.739 ns           -0.067 ns
TNS after the tree stage         -546 ns             -0.219 ns
Hold after the tree stage, slow  +0.286 ns           +0.250 ns
Hold after the tree stage, fast  +0.100 ns           +0.098 ns
Cells, buffers and ties aside    41,199              41,159
Scan flops                       5,857               6,120
Standard cell area, tree stage   not recorded        865,431 um2
===============================  ==================  ==================

After the tree stage the ten worst endpoints lie between -0.067 and
-0.01 ns, in the lanes' coefficient write and product registers and the
detectors' squarers. The worst path loses 0.19 ns to the skew between the
free-running launch clock (1.819 ns) and the gated capture clock
(1.629 ns).

The trial tree on the placed database gave the following arrivals.

==============================  =====================================
Sinks                           Arrival at the slow corner
==============================  =====================================
rx_clk flops (5,849)            1.549 min, 1.807 mean, 1.995 max ns
cfg_clk flops (208)             1.236 min, 1.288 mean, 1.428 max ns
Memory clock pins               1.212 to 1.289 ns, lead 0.52 to 0.60 ns
Memory input hold, slow         -0.110 ns worst, 2 of 180 negative
Memory input hold, fast         -0.070 ns worst, 2 of 180 negative
==============================  =====================================

The latest rx_clk arrival, 1.995 ns, is within the 2.7 ns cap. The few
negative memory hold endpoints of the trial tree are before any hold
repair, and the flow's own tree stage repairs them (no hold violation after
it).

3 Not run
=========

The placement WNS is before any timing repair, because the flow repairs
timing only after the tree. Routing, extraction and the sign-off timing were
not run, so none of these figures rests on extracted parasitics.
