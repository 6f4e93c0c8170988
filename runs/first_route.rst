================================================================================
First routing of netlist 3de9a37
================================================================================

The tree-stage database of netlist 3de9a37 (WNS -0.067 ns with placement
parasitics, run record "Placement and tree stage of netlist 3de9a37") was
routed with the flow's global and detailed router on six threads. The
global route capacity was reserved by layer before the run: 0.65 on Metal2,
0.50 on Metal3 and 0.15 on Metal4 and Metal5, because a crowded Metal2 is
what slows detailed routing on this kit.

1 Global route
==============

Global routing left no overflow. The usage by layer is given below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          269815        121123           44.89%             0 /  0 /  0
   Metal3          325887        164017           50.33%             0 /  0 /  0
   Metal4          269071         27308           10.15%             0 /  0 /  0
   Metal5          315000         49844           15.82%             0 /  0 /  0
   Total          1179773        362292           30.71%             0 /  0 /  0

Repair on global-route parasitics left -0.140 ns WNS and -0.5 ns TNS at
six endpoints (the worst in ``u_core.u_detector1.square``) and no hold
violation. The stage took 18 minutes, most of it in repair.

2 Detailed route
================

The detailed router converged in eight iterations, and a round of antenna
repair with its incremental route in four more. The violations after each
iteration are given in the following table.

=========================  ==============================================
Pass                       Violations after each iteration
=========================  ==============================================
Detailed route             23,896, 11,517, 10,544, 540, 29, 5, 5, 0
After antenna repair       657, 136, 83, 0
=========================  ==============================================

Most of the first iteration's violations were Metal2 shorts (9,197) and
spacing (6,347), which the later iterations cleared. The router's own check
and the antenna check then found nothing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The total wire length is 2,667,373 um, and the stage took 78 minutes on six
threads.

3 Sign-off on the routed database
=================================

The routed database was streamed to GDS (``make gds``) and judged with
``signoff run signoff/glaze_brx.toml --only timing,routing,antenna``, which
extracts parasitics itself and times both modes at the slow, typical and
fast corners. The results are given in the following table.

============  ========  ====================================================
Check         Verdict   Figure or worst item
============  ========  ====================================================
routing       pass      no router marker, open or short
antenna       pass      no violation
parasitics    pass      every loaded net annotated
corners       pass      both modes at three corners
sdc           pass      no name that matches nothing, limits held
constrained   pass      no unconstrained endpoint
exceptions    pass      every exception has a reason and matches paths
slack         fail      setup -0.944 ns (func, slow), 72 of 12,416 endpoints
                        in the coefficient readback, output setup -0.072 ns
                        at byte1_timestamp[10], hold +0.033 ns worst
clocks        fail      clock pin slew 175.7 ps at typical on 3 of 6,057 pins
electrical    fail      slew at 17 pins, capacitance at 7 pins, 9 scan ports
                        without a port buffer
============  ========  ====================================================

The setup miss is new with extracted parasitics: the tree stage's -0.067 ns
with placement parasitics hid a long readback path from
``u_core.u_equalizer.request_channel`` into ``coef_rd_data``, which selects
one of 32 coefficients of 32 bits in one cycle. The readback has no latency
bound, so it can take a second cycle. The misses are listed in
``signoff/pending``. The exceptions check notes that the two multicycle paths
of the memories need the project's proof, which the assertion in
``brx_sram`` gives in every bench run.

A second run, ``signoff run signoff/glaze_brx.toml --only drc,lvs``, passed
LVS (10 of 10 items) with the memories as the kit's black boxes. Its DRC
ran the kit's main deck and the extra rules in groups. The main, well,
front-end and back-end groups and five of the six extra groups finished
with no marker, and the sixth extra group, which runs flat on one thread,
had not finished after 35 minutes when the session ended. DRC therefore has
no verdict yet.
