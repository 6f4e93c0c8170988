==========================
Glaze-BRX Design Review
==========================

1 Scope
=======

The plan was reviewed against the requirements before design work, in three
reviews that looked for faults of one kind each: ordinary operation, limits
and mode changes, and budgets. A second review of the plan worked five more
cases through it. Every finding that held is listed below with its
severity, the fix now in the specification (Glaze-BRX Burst Receiver
Specification, Glaze-BRX Interface Specification), and the test or run that
covers it. Bench runs are named by their plusarg (``test=erasure``), and the
row testbench is ``make row-bench``. "Closing" is the run record "Placement
and tree stage of netlist 3de9a37", and "trial tree" its trial clock tree.
The second review's cases were worked into the specification before the RTL
was written, so no failing run of them exists. Each case was then run on the
RTL in its listed bench run, and each passes.

2 First Review
==============

The findings of the first review are given in the following table.

====  ========================================  ========  ===========================================  ==========================
Case  Failing case                              Severity  Fix                                          Covered by
====  ========================================  ========  ===========================================  ==========================
R1    An erasure window crossed a burst         high      Erasure bits per stored symbol, symbol       test=erasure,
      boundary, and an 8-bit index wrapped at             indices counted within the burst             test=guards
      L = 200
R2    The packer had no burst context, so a     high      Header word per burst with profile and       test=profiles
      short burst was packed with the next                timestamp, read by the packer
      burst's profile and timestamp
R3    A guard write moved the read pointer      medium    Guards, profile and channel settings         test=midwrite
                                                          latched at the burst start
R4    No flush at a burst end, so the last M    medium    M flush slots of zero samples, first M       test=profiles
      symbols were lost                                   outputs discarded
R5    A coefficient read raced the LMS          medium    Read in a cycle without a coefficient        test=coef, test=adapt
      write-back                                          write, any value held while pending
R6    A cfg reset of one instance broke the     high      Chain stage without reset, error answer      make row-bench
      chain for the row                                   while in reset or busy
R7    An rx reset pulse gave a wrong error      medium    Responder answers error while the rx         test=rxreset
      answer through a separate status path               domain is in reset, inside the handshake
R8    A hop count past the row was never        medium    Stated in the interface, controller uses a   test=cfgreset, make row-bench
      answered                                            timeout
R9    The outline was sized before scan         high      Outline sized with every flop as a scan      floorplan check in CI
      replacement, giving 58% utilization                 flop
R10   Memory input hold needed about 300        medium    Memory clock pins taken early from the tree  trial tree, closing
      delay cells
R11   The stage budget left out flop overhead   medium    5.6 ns stage budget, coefficient registered  tree stage, closing
                                                          at the multiplier input
R12   The insertion delay estimate did not      medium    Itemized budget, trunk buffers 200 um apart  trial tree, closing
      fit the distances
====  ========================================  ========  ===========================================  ==========================

3 Second Review
===============

The cases of the second review are given in the following table. Each was
fixed in the specification and the reference model before the RTL was
written.

====  ========================================  ========  ===========================================  ==========================
Case  Failing case                              Severity  Fix                                          Covered by
====  ========================================  ========  ===========================================  ==========================
S1    The detector locked up after a            high      Averages loaded from AVGINIT at each burst   test=detector
      converged burst, because hits froze the             start with a floor of 16, and updated on
      error and kept the averages unchanged               hits with the sample clamped to the limit
S2    A symbol released late lost its erasure   high      Erasure bit per stored symbol, set when      test=stall
      once a newer hit replaced the stored                hits are decided
      hit index
S3    One parity bit could not separate three   high      No per-parity window state, bursts counted   test=stall, test=guards
      bursts in the symbol store                          by headers in the store
S4    An asynchronous reset assertion could     medium    Reset assertion also passes the              test=rxreset, test=cfgreset,
      corrupt data captured by logic without              synchronizer, and an in-reset flag leads     make row-bench
      reset                                               the internal reset by one cycle
S5    A write of M in mid-burst added or        medium    M latched at the burst start with the        test=midwrite
      removed symbols                                     other channel settings
====  ========================================  ========  ===========================================  ==========================

4 Outline and Spare Cell Review
===============================

The outline and spare cells of release 1.3 were reviewed before a flow was
run on them, and the cases found are given in the following table.

====  ========================================  ========  ===========================================  ==========================
Case  Failing case                              Severity  Fix                                          Covered by
====  ========================================  ========  ===========================================  ==========================
R13   Spare flops added after stitching were    high      Spare flops with data tied low and reset     floorplan check (every
      off the chains, and spare flops held in             held inactive, created before stitching      flop on a chain),
      reset broke the shift of every chain                and stitched like every other flop           make scan-sim on the
      that held one                                                                                    final database
R14   A don't-touch spare flop stopped the      high      Spare flops clocked when created and left    make check-spares on each
      tree builder, and one hung on a leaf                free until the tree is built, then marked    stage's database (counts
      after the tree was a ninth sink, over               don't-touch by the tree stage's script       by kind and status),
      the clock fan-out limit                             before repair, gates and ties don't-touch    sign-off's electrical
                                                          at once                                      check
R15   Scaled to the larger outline, the         medium    Insertion judged on the tree-stage database  make check-insertion on
      insertion delay came to 2.67 to 2.71 ns             before routing, with an sg13g2_buf_16 root   the tree-stage and final
      against the 2.7 ns cap, and a larger                over an sg13g2_buf_8 tree and sg13g2_buf_2   databases
      root buffer alone read worse                        leaves in reserve
R16   An rx_clk spare on a register-chain       medium    Flops of the west and east chain clusters    sign-off's crossings
      signal was an unlisted crossing, and                on cfg_clk, stitched into chain 7            check, make check-spares
      moving its clock pin to a cfg_clk leaf                                                           (spares by clock)
      added a ninth sink
R17   About 64 clusters could not bring every   low       Reach stated as about 145 um of route, and   make check-spares
      row within 120 um of a spare, which                 a change through a spare budgets up to       (largest distance from a
      would take about 100 clusters, 3.4% of              about 300 um of added wire                   row to its nearest spare
      the cell area                                                                                    of each kind)
====  ========================================  ========  ===========================================  ==========================

5 Metal Revision
================

The change of release 1.4 was worked through against release 1.3's final
netlist and database before its layout was routed, and the cases found are
given in the following table, with those that the revision's sign-off
runs and routing trials found (R21 to R23).

====  ========================================  ========  ===========================================  ==========================
Case  Failing case                              Severity  Fix                                          Covered by
====  ========================================  ========  ===========================================  ==========================
R18   An exchange selected by address 0x00      high      Select is address 0x00 and coef_pending      sign-off's equiv and rtl
      alone swapped coefficient bits 8 and 9              low, from the netlist's own inverter of      checks on the revision,
      from a start state with a coefficient               coef_pending                                 gate simulation of the
      read pending at that address                                                                     patched cases
R19   A second multiplexer lay 201 um from the  medium    Bit 9 through the nearest cluster's          sign-off's slack check,
      response flops, about 1 ns on bit 9's               multiplexer, bit 8 forced low by a NOR of    paths to rsp_rdata[8] and
      0.66 ns of setup slack                              its inverted data with the select            [9] in the run record
R20   Held wires lay on the only access to      medium    Held nets named by a remaining violation     the scratch route's
      used spare pins, and the scratch route              are released, if they keep to the            rounds, nets_rerouted goal
      could not remove 5 violations                       revision's layers (Metal1 to Metal3), and
                                                          routed again with the change
R21   The scratch database lost the held        high      Patches taken from each wire's entries and   sign-off's routing and drc
      wires' patches, and three changed nets              made special boxes too                       checks on the revision
      broke Metal2 spacing (first sign-off
      run of the revision)
R22   Routed on Metal2 and Metal3 alone, the    medium    access_addr[1] keeps its Metal4 and Metal5   sign-off's slack and frozen
      exchange missed setup at rsp_rdata[9] by            wire and gains a branch on Metal2 and        checks, paths to
      0.016 ns, 0.16 ns of it from rerouting              Metal3; the other changed nets are routed    rsp_rdata[8] and [9] in the
      access_addr[1] (make signoff of 98501aa)            with it held                                 run record
R23   The router leaves a routed net as it is   high      The branch is routed first in a session of   sign-off's routing check
      and did not join the new load to the                its own, from the new load to the nearest    (opens, cut shorts) on the
      kept wire (an open); a branch routed                old pin; the other changed nets' pins are    revision
      after the other nets found the load's               reserved on Metal2 there, and a via that
      access taken                                        the old wire has in the same place is left
                                                          out
====  ========================================  ========  ===========================================  ==========================

6 Power Recovery Review
=======================

The clock gating of release 1.5 was reviewed against release 1.3's design
before its RTL was written, and the cases found are given in the following
table.

====  ========================================  ========  ===========================================  ==========================
Case  Failing case                              Severity  Fix                                          Covered by
====  ========================================  ========  ===========================================  ==========================
R24   A load condition that contains an input   medium    Such a group is gated on a registered        make bench-extra
      port cannot be a gate enable: registered            superset (a word waits) with the port term   (test=readyflow), setup of
      first it loads a cycle late, and on the             on its hold multiplexers, or left ungated    the port budgets in both
      enable it captures the port about 0.7 ns            (skid entries of staging)                    modes
      ahead of the other port registers
R25   Release 1.3 held insertion 0.226 ns       high      A trial tree on a placement of the gated     make check-insertion on the
      under the 2.7 ns cap, and a gate with               netlist decides the gate list, and a group   trial tree-stage database
      its buffer takes about 0.45 ns, so a new            on a branch over 2.6 ns stays on its         and on the final database
      gate on the longest branches could                  multiplexers                                 (gated branches)
      break the cap
R26   Gates held open in capture by             medium    The test enable of every gate is scan_en     make scan-capture with its
      scan_en | test_mode hide every fault on             alone                                        bad case, make scan-sim
      their enables from scan
R27   Keeping release 1.3's pin offsets on a    medium    The outline is derived again by the          make check-floorplan,
      new outline breaks the pin match or the             existing scripts when the starting           check-pins and
      chained pin band                                    utilization leaves 53% by more than half a   check-abutment on the final
                                                          point; otherwise release 1.3's outline and   database
                                                          pins stay
====  ========================================  ========  ===========================================  ==========================
