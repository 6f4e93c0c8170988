================================================================================
Second routing and the first ECO, netlist 3e263c9
================================================================================

Netlist 3e263c9 (RTL of commit 1dbbfe2) carries the two RTL changes that the first routed database
called for: a two-cycle coefficient readback and a registered byte
timestamp. The flow added 20% repair margins on slew and capacitance, leaf
clusters of at most 40 um, and a buffer on every scan port after stitching
(commits 1dbbfe2 and 3e263c9). The run went through the whole flow on eight
threads, then through the post-route ECO (``make eco``).

1 Structure fault found at the tree stage
=========================================

A sign-off run on the first tree-stage database of this netlist
(``--only structure -D variant=base -D stage=4_cts``) failed:

.. code-block:: text

   fail undriven: 8 undriven nets and pins ...: hold11286.A, scan_in_1_port_buffer.A, ...
   fail drivers: 8 nets with drivers that can fight ...: scan_in[0], scan_in[1], ...

The stitching script had moved each scan input port to a new net, but the
written netlist names a port's net after the port, so the port appeared on
the loads' net. The port now keeps its net and the loads move behind the
buffer. The flow was rerun from placement, the routing run that had
started was stopped, and the check then passed (6 of 6 items).

2 Global and detailed route
===========================

Global routing left no overflow at 33.8% usage, and repair on global-route
parasitics ended at -0.045 ns WNS on two endpoints with no hold violation.
The usage by layer is given below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          131351         78177           59.52%             0 /  0 /  0
   Metal3          237800        135778           57.10%             0 /  0 /  0
   Metal4          323720         68541           21.17%             0 /  0 /  0
   Metal5          396265         85871           21.67%             0 /  0 /  0

The detailed router needed 43 minutes on eight threads. The violations after
each iteration were 13,428, 3,279, 2,775, 105, 6, 2, 2 and 0, and after one
round of antenna repair 51, 13, 15 and 0. The area is 1,104,773 um2 (59%).

3 Sign-off on the routed database
=================================

``signoff run signoff/glaze_brx.toml -D variant=base --only
routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
gave the results in the following table.

============  ========  ====================================================
Check         Verdict   Figure or worst item
============  ========  ====================================================
routing       pass      no marker, open or short
antenna       pass      no violation
slack         fail      setup -0.508 ns (func, slow), 135 of 12,776
                        endpoints, TNS -20.17 ns; hold +0.041 ns
clocks        pass      clock pin slew 113.5 ps at typical (was 175.7)
electrical    fail      slew 3.251 ns at 30 pins (coefficient bank clock
                        gate enables), capacitance 65.4 fF at one memory
                        output (limit 64)
others        pass      corners, parasitics, sdc, constrained, exceptions
============  ========  ====================================================

The output setup miss, the clock slew miss, the chain capacitance misses
and the unbuffered scan ports were gone. The worst setup paths were the
first stage of the new readback, from ``request_channel`` through two
buffered fanout trees into ``group_held`` (-0.508 ns), and the lanes' sample
read from ``read_select`` into ``read_sample_reg`` (-0.497 ns). The global
route had estimated both within 0.05 ns of closing. The slew misses sit on
long enable nets of the clock gates, which repair on global-route
parasitics did not see. A run of ``--only drc,lvs`` passed LVS (10 of 10).

4 ECO
=====

The ECO extracted the routed database in a session of its own and matched
sign-off's figures exactly (setup -0.508 ns, TNS -20.170 ns, 30 slew pins,
one capacitance pin). Repair then resized 16 cells and added 12 buffers for
the electrical limits, and resized 64 cells and swapped 43 pin pairs for
setup, with an estimate of -0.039 ns left. Legalization moved one cell 84
um. Of 269 touched nets, 257 lost their wires, and the incremental route
ended with no marker after an antenna round of 10 diodes. The figures
before and after are given in the following table (ECO extraction, slow
corner for setup, fast for hold).

==================  ==========  ==========
Figure              Before      After
==================  ==========  ==========
Setup WNS           -0.508 ns   -0.535 ns
Setup TNS           -20.170 ns  -11.441 ns
Hold WNS            +0.070 ns   +0.065 ns
Slew violations     30          0
Cap. violations     1           1
Router markers      0           0
==================  ==========  ==========

The electrical repair held, but the setup repair did not: the resizer had
no parasitics for the nets it changed (EST-0027, wire load models), and the
worst path after the ECO, into ``u_core.u_equalizer.fetched_odd``, had not
been among the misses before. Setup repair after routing is therefore no
substitute for margin before it.

5 Whole sign-off run on the ECO database
========================================

``signoff run signoff/glaze_brx.toml --record`` on the ECO's database took
an hour on four jobs, most of it in DRC, whose flat extra group alone ran
for about 50 minutes. It ended in SIGNOFF FAIL with 26 checks passed. The
failures and the main figures are given in the following table.

============  ========  ====================================================
Check         Verdict   Figure or worst item
============  ========  ====================================================
slack         fail      setup -0.535 ns, 45 endpoints; hold +0.039 ns
electrical    fail      u_byte0.u_macro/A_DOUT[5] 65.4 fF against 64 fF
mutants       open      25 of 30 caught, as before
clocks        pass      113.5 ps clock pin slew, port skew within limits
frozen        pass      12 cells added, 75 resized, 59 moved, none removed
drc           pass      862 KLayout rules, no marker
lvs           pass      memories as the kit's black boxes
power         pass      57.67 mW at typical on test=workload
ir            pass      0.091% on VDD, 0.084% on VSS
gatesim       pass      24 of 24 runs on both netlists
equiv, rtl    pass      every register and output proved
============  ========  ====================================================

The clocks and electrical checks also failed on pending rows that no
longer matched a miss (clock slew, pin slew, port buffers, output setup),
and those rows were removed. On the same database, ``make scan-sim``
shifted all eight chains (SCAN PASS), ``make check-insertion`` read a
latest rx_clk flop arrival of 2.016 ns (INSERTION PASS), ``make views``
built every view, ``make check-models`` passed at all three corners with a
worst difference of 6.2 ps over 1,086 arcs, and ``make check-abstract``
passed.

6 Fix
=====

The readback's selects are now decoded into a one-hot register when the
request arrives, so the first stage sees one fanout tree instead of two,
and the flow repairs setup to 0.3 ns of slack (SETUP_SLACK_MARGIN, also in
the tree stage's second pass), which covers the 0.5 ns that routing added
to the select fanout paths. Both go into the next run.
