================================================================================
Crossing bounds on the first netlists
================================================================================

Two faults in the flow constraints showed up only once the real netlist went
through the flow, first the RTL shortly before it was listed in
``design.json``, then the listed RTL. Both were fixed in
``flow/constraints/``.

1 Test pins under the crossing bound
====================================

``scan_en`` and ``test_mode`` had input delays on both clocks, the second by
``-add_delay``. With the crossing bounded by clock, the cfg_clk launch of
``test_mode`` fell under the cfg_clk to rx_clk ``set_max_delay`` together with
its 10 ns input delay, and every rx_clk reset pin behind the test-mode reset
mux failed it:

.. code-block:: text

   max_delay/setup group path delay
   u_regfile.g_profile[12].entry[1]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)    6.64   16.39   -9.75 (VIOLATED)

Both pins now take the rx_clk budget only. Their paths into cfg_clk flops,
which exist only while the flow leaves them free, fall under the rx_clk to
cfg_clk bound.

2 Register lists emptied by scan replacement
============================================

The bound was then written with ``all_registers`` lists to keep ports out of
it. The flow replaces every flop by its scan twin after the SDC is read, and
the SDC written at the end of the floorplan stage then held an empty list,
which the next stage could not read:

.. code-block:: text

   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
   Error: 2_1_floorplan.sdc, 1002 STA-0562

The exceptions name clocks again. Results before and after are given in the
following table.

=========================  ===================  ========================
Constraint form            Floorplan stage      Crossing group WNS
=========================  ===================  ========================
Clocks, test pins on both  passes               -9.75 ns (test_mode)
Register lists             fails (STA-0562)     not reached
Clocks, test pins rx_clk   passes               -2.20 ns (scan_en tree)
=========================  ===================  ========================

The remaining -2.20 ns is the unbuffered scan_en tree before timing repair.
An early sign-off run (``signoff run --early``) on the placed database passed
lock, constrained, exceptions and sdc.
