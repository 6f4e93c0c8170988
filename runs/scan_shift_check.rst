================================================================================
Scan shift and insertion delay on the tree-stage database
================================================================================

The database that the flow's tree stage saved for netlist 3de9a37 was
checked with the project's scan shift simulation (``make scan-sim``) and its
insertion delay check (``make check-insertion``). Both passed. Each check
was then run once on a bad input (``make scan-sim-bad`` and
``make check-insertion-bad``) and failed, as intended.

1 Scan shift
============

The netlist is written from the database without supply pins, and each
chain is traced from its ``scan_out`` pin back to its ``scan_in`` pin
through the buffers and delay cells that hold repair placed on the shift
paths. The testbench holds ``scan_en`` and ``test_mode`` high with both
resets released and both clocks at 40 ns. It shifts 0011 repeated and then
a walking one through chains 0 to 6 with ``cfg_clk`` stopped, then through
chain 7 with ``rx_clk`` stopped, so a flop stitched into a chain of the
other clock breaks its chain. Every ``scan_out`` must show the input
exactly its traced length later. The chains are given in the following
table.

=====  =======  =====  ======
Chain  Clock    Flops  Result
=====  =======  =====  ======
0      rx_clk   836    pass
1      rx_clk   836    pass
2      rx_clk   836    pass
3      rx_clk   836    pass
4      rx_clk   836    pass
5      rx_clk   836    pass
6      rx_clk   833    pass
7      cfg_clk  208    pass
=====  =======  =====  ======

The chains hold all 6,057 scan flops of the database, each on one chain.

2 Simulator and cell models
===========================

The netlist runs in Verilator on the PDK's Verilog cell models, with the
memory models built with ``FUNCTIONAL``. The first run failed on every
chain with its scan output held low:

.. code-block:: text

   chain 0  rx_clk   length 836   FAIL  435 mismatches from cycle 838, pattern not seen within 64 cycles

The kit's flop models take their reset through the delayed net of a
``$recrem`` timing check. Verilator ignores that check and leaves the net
undriven, so every flop stayed in reset, including those whose reset pin
is tied high. ``scripts/scan_shift/reset_nets.sv`` binds a pass-through
into each such model to drive the net from its pin, and every chain then
passed.

The same testbench and netlist were also run in Icarus with the same
models. Icarus lost one bit in chain 2:

.. code-block:: text

   chain 2  rx_clk   length  836  FAIL  436 mismatches from cycle 837, pattern seen after 835 cycles

The tree's buffers and clock gates have no delay in these models, and
Icarus runs each flop as soon as the edge reaches its clock pin. A flop
deeper in the tree than its predecessor on the chain can therefore take
the predecessor's new output. Verilator computes the whole clock network,
clock gates included, before it runs the flops that an edge triggers, and
no bit was lost on any chain. Icarus is not used for this check. A race of
this kind would show in the check itself as a chain one flop short.

The Verilator build takes about 160 s on 4 threads and the run about 2 s.

3 Insertion delay
=================

The check reads the database with the slow-corner Liberty of the cells and
the memories, the functional SDC read with the tree marked as built, and
placement parasitics. The arrivals are given in the following table, in ns.

========================  =====  =====  =====  =====
Sinks                     Count  Min    Mean   Max
========================  =====  =====  =====  =====
rx_clk flops              5,849  1.549  1.808  1.995
rx_clk memory clock pins  4      1.212  1.264  1.328
cfg_clk flops             208    1.236  1.288  1.428
========================  =====  =====  =====  =====

The latest rx_clk flop (``u_regfile.g_channel[1].thresh[9]``) arrives at
1.995 ns, 0.705 ns inside the 2.7 ns cap. The memory clock pins lead the
mean flop arrival by 0.48 to 0.60 ns.

4 Bad inputs
============

The four runs are given in the following table.

============================  =====================================  =======
Run                           Input                                  Verdict
============================  =====================================  =======
``make scan-sim``             tree-stage database                    pass
``make scan-sim-bad``         ``tests/cases/scan_shift_bypass.tcl``  fail
``make check-insertion``      tree-stage database, 2.7 ns cap        pass
``make check-insertion-bad``  tree-stage database, 1.0 ns cap        fail
============================  =====================================  =======

The bad scan case connects the scan input of flop 100 of chain 3 to the
net that feeds flop 99, after the chain has been traced at 836 flops. The
failing lines were:

.. code-block:: text

   chain 3  rx_clk   length 836   FAIL  436 mismatches from cycle 837, pattern seen after 835 cycles
   SCAN FAIL 1 of 8 chains
   INSERTION FAIL latest rx_clk flop arrival 1.995 ns exceeds 1.000 ns

Each bad target passes only when its check ran to its verdict line and
that line is a failure, so a crash cannot stand in for the expected
failure. A missing database stops either check with an error, which was
seen on the insertion check (``no database at /nonexistent.odb``).

5 Not checked
=============

The shift is simulated without delays, so shift-mode hold is left to
static timing in the shift mode. Capture through the functional inputs and
any test pattern beyond the shift were not run. The insertion figures rest
on placement parasitics at the slow corner alone. The routed database was
not checked yet, and both checks take it through ``SCAN_ODB``.
