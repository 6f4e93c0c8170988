================================================================================
Release 1.3, outline and spare cells
================================================================================

Release 1.3 is netlist 8293c03, the netlist of release 1.2, laid out on the
outline that 53% starting utilization gives for it, with spare cells for
metal-only changes. The RTL, the testbench and the constraints did not
change. This record covers the outline and the spares, the clock tree that
the larger outline needed, and the ``make signoff`` runs of the release.

1 Outline and spare cells
=========================

Outline
-------

On release 1.2's placed database the floorplan check read a starting
utilization of 55.8% against the specification's 53%, which its tolerance
of 3 points passed. The outline had been sized at RTL freeze from
709,640 um2 of standard cells. On release 1.2's floorplan stage
(``2_1_floorplan.odb`` of the run of b9dbd92), counted as the floorplan
check counts (every flop as its scan flop, buffers, delay and tie cells
left out), netlist 8293c03 holds 756,002 um2. ``OUTLINE_CELL_AREA`` is now
that figure plus the 68 spare clusters of 255.83 um2 (17,396 um2, 2.3%),
773,399 um2, and ``outline.tcl`` gives the following outline.

.. code-block:: text

   figure                     release 1.2        release 1.3
   OUTLINE_CELL_AREA (um2)    709,640            773,399
   die W x H (um)             1683.84 x 1122.66  1740.48 x 1160.46
   bounding box (um2)         1,890,380          2,019,757   (goal at most 2,034,000)
   notch (um)                 420.96 x 374.22    434.88 x 385.56
   L-shaped core (um2)        1,711,554          1,830,073

The floorplan check's tolerance is now 0.5 points, and it counts spare
cells as starting cells. Run by hand on release 1.2's placed database
(``make check-floorplan FLOW_RESULTS=...`` on the build of b9dbd92), the
check now fails there, as intended::

     starting utilization 55.8%, placed 61.4% of 1711554 um2
   FAIL utilization: 55.8%, target 53.0% within 0.5

On the new outline's placed database (the tree trials' placement, section
2, built on four threads) it passes with every other item, the chains
included::

     starting utilization 53.1%, placed 58.6% of 1830073 um2
   pass utilization
     chain 0: 911 rx_clk flops   (chains 1 to 5 the same)
     chain 6: 906 rx_clk flops
     chain 7: 212 cfg_clk flops
   pass every flop on a chain

Pins, notch, memory strips, grid and regions follow from the outline
through the existing scripts, and the pin match holds 103 of 103 pairs.
The abutment check takes the row pitch from the outline settings, where it
had 1683.84 um written in.

Spare clusters
--------------

``flow/scripts/spares.tcl`` places 63 clusters on a staggered grid of six
column pitches and ten rows over the L, moved out of the notch and the
memory strips with their halos, and one cluster beside each port group
(bytes, west chain, east chain, channel 0 and channel 1 samples), 68 in
all. A cluster is 16 cells in two rows: two ``sg13g2_sdfrbpq_1``, two
``sg13g2_inv_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an
``sg13g2_a21oi_1``, an ``sg13g2_mux2_1``, an ``sg13g2_xor2_1``, an
``sg13g2_buf_4``, a tie-high and three tie-low cells, none driving more
than eight inputs. They are created in ``scan_stitch.tcl`` after global
placement and before the chains are stitched, and placed fixed.

Three faults showed on the way and were fixed:

- Placement repair upsized two fixed spare flops in place, and detailed
  placement then stopped on the overlap::

     spare_east_inv0 (sg13g2_inv_2) overlaps spare_east_flop0 (sg13g2_sdfrbpq_2)
     [ERROR DPL-0033] detailed placement checks failed.

  The spare flops are now don't-touch from stitching on, freed in
  ``pre_cts.tcl`` for the tree builder and marked again in ``post_cts.tcl``
  before timing repair.
- Repair then stopped where a don't-touch spare pin was a load on a net it
  wanted to split::

     [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_g24_flop1/SCD' is dont_touch. Cannot insert a buffer.
     [ERROR RSZ-3006] Failed to insert buffer before loads for net u_core.g_slicer\[0\].u_slicer.out_error_q\[8\]

  and, next, for ``scan_en``. Each spare flop's scan input now has a delay
  cell of its own (``scan_hold_*``, sg13g2_dlygate4sd3_1) and each
  cluster's two scan enables a buffer (``scan_enable_*``), so no spare pin
  is a load on a shared net.
- The tie nets had the names of their tie cells, which Verilator refused
  in the scan shift simulation's netlist (``Instance has the same name as
  variable: 'spare_bytes_tiehi'``). They are now ``spare_*_net``.

``scripts/check_spares.tcl`` (``make check-spares``) reports the spares of a
database, and fails on a missing cluster or cell, a floating spare input, a
tie over eight loads, or a spare that is not fixed or not don't-touch. On
the trials' placed database::

   clusters 68, spare cells 1088 of 1088
   fixed 1088 of 1088, don't-touch 1088 of 1088
   kind              cells   row reach um
   aoi21                68          152.8
   buffer               68          157.4
   flop                136          154.7
   flop rx_clk         132          154.7
   inverter            136          145.4
   mux2                 68          156.4
   nand2               136          145.0
   nor2                136          146.9
   xor2                 68          153.5
   SPARES PASS

The reach is the largest Manhattan distance from a point of any row to the
nearest spare of the kind, rows sampled every 10 um. The four ``cfg_clk``
flops sit by the chained pins only, so their reach over the whole L means
nothing. ``make check-spares-bad`` removes cluster g17 and frees one NAND
input, and the check names both::

   FAIL spare_g05_nand1/B is floating
   FAIL spare_g17_flop0 is missing
   SPARES FAIL

2 Clock tree
============

Release 1.2's tree on the new placement put the latest ``rx_clk`` flop at
3.029 ns (``make check-insertion``, slow corner, estimated wires), against
the specification's 2.7 ns cap and 2.626 ns on release 1.2. The plan's
fallback, an sg13g2_buf_16 root over sg13g2_buf_8 H-trees, read 2.759 ns.

Cause
-----

The latest flop, ``u_regfile.g_channel[1].ctrl[2]``, sat behind 13 delay
buffers (``delaybuf_*``, about 0.1 ns each). The tree builder balances
every gated subtree and the register tree against the latest branch by
padding the others with such buffers. Grouped by the delay buffers above
them, the sinks showed that it padded about twice what was needed:

.. code-block:: text

   group (release 1.2 tree)                 sinks  delay buffers  arrival (ns)
   equalizer line gates, channel 0 and 1    425+425   0           2.303 to 2.527
   register tree, no gate                   3,072     6           2.581 to 2.876
   coefficient bank gates (16)              64 each  10           2.889 to 2.990
   u_regfile.g_channel[1].ctrl gate         17       13           up to 3.029

The builder's ``-delay_buffer_derate`` did not change the padding (61 delay
buffers with 0.5 and with 0.0, the same as without it), so those trials
were stopped.

Fix
---

``clock_delay_trim`` (``flow/scripts/clock_edits.tcl``), run first in
``post_cts.tcl``, takes the latest arrival of the unpadded sinks as the
target and, from the root down, removes a delay buffer while the latest
sink of every group below it stays within half its delay plus 0.05 ns of
the target, in up to three passes. A second edit, ``clock_leaf_fill``,
gives the registers that the builder hung straight on a branch buffer of
the register tree (81 on this placement) a leaf buffer like the rest:
lane 0's step register was one of them, clocked 0.33 ns before the
detector flop that launched into it, and it held the tree stage's worst
setup path.

Trials
------

Each trial rebuilt the tree on the same placed database with the flow's
tree stage (``pre_cts.tcl``, the tree, ``post_cts.tcl`` with its repair),
four threads. Power is ``make power-stage`` with release 1.2's workload
activity (the spare flops' pins have none there, so the breakdown part of
the target stopped on them; the total is OpenSTA's, with the new pins
propagated). Setup is the last line of the tree stage's repair.

.. code-block:: text

   trial  root    -tree_buf  edits          insertion  power   setup    hold
                                            (ns)       (mW)    (ns)
   t12    buf_8   buf_4      none           3.029      44.213  -0.102   met
   tfb    buf_16  buf_8      none           2.759      47.111  -0.110   met
   r1     buf_8   buf_4      trim           2.698      44.006  -0.105   met
   r2     buf_16  buf_8      trim           2.512      46.793  -0.114   met
   r3     buf_16  buf_8      trim, leaves   2.512      46.919  +0.048   met
   r4     buf_8   buf_4      trim, leaves   2.698      44.082  +0.018   met

Trial r3 is the tree of release 1.3 (``CTS_ARGS`` in ``flow/config.mk``).
``-tree_buf`` sets the buffer that the builder characterizes the wire
segments with; the builder took the root's size for most levels, and the
final database holds 719 sg13g2_buf_16 and 168 sg13g2_buf_8 between roots
and leaves, as release 1.2 held 685 sg13g2_buf_8 of its 952 with an
sg13g2_buf_8 root. In r3,
2.512 ns leaves 0.19 ns under the cap, where r1 and r4 left 2 ps, and its
46.9 mW stay under the grid's 50 mW. The floorplan check, the spare report
and ``signoff run --early`` (4 passed) passed on its placement.

3 Placement
===========

The first development run (``make signoff`` of 2ef57ea, eight threads)
reached global route with the tree of trial r3, and global route's repair
stopped far from closure, on the same path that had held the tree stage::

       0* | ... |   -0.670 |  -30.2 |  -25.9 |  322 | u_core.u_equalizer.u_lane0.step_q_reg\[3\]$_SDFF_PP0_
    final | ... |   -0.509 |   -8.9 |   -8.1 |   87 | u_core.u_equalizer.u_lane0.step_q_reg\[3\]$_SDFF_PP0_

Release 1.2 had started global route at -0.499 ns and repaired it to
+0.092 ns. The path runs from the impulse detector's command sign
(``u_core.u_detector0.command_sign_q``, placed at x = 270 um, against
452 um on release 1.2) through an ``sg13g2_o21ai_1`` 634 um east of its
input's driver, at x = 908 um, then wire buffers and the step update's
adder at x = 1,240 to 1,370 um, to lane 0's step register at x = 1,550 um. Two ``o21ai_1`` cells that have no
larger size drive long wires with 0.59 and 0.74 ns of slew, and the repair
could neither size them nor move their loads.

The flow had kept global placement free of timing because the scan inputs
are open during it (``GPL_TIMING_DRIVEN = 0``). Open inputs only leave the
shift paths out of the placer's weighting, so a trial ran global placement
with timing on the same floorplan, four threads, followed by the flow's
tree and global route stages:

.. code-block:: text

   placement           tree-stage setup  rebuffer chains  grt start  grt final  grt report  hold buffers  cells    grt wire
                       (ns, repair end)  removed          (ns)       (ns)       wns (ns)    at grt                 (m)
   plain (trial r3)    +0.048            255              -0.670     -0.509     -0.58       588           59,989   3.95
   timing-driven       +0.303            3                -0.367     -0.078     -0.12       273           57,954   3.71

With timing-driven placement the tree stage met its 0.3 ns repair margin,
as on release 1.2, its tree put the latest rx_clk flop at 2.474 ns, and
``make power-stage`` read 46.038 mW on its tree-stage database.
``GPL_TIMING_DRIVEN`` is now 1, and the development run of 2ef57ea was
stopped at detailed route.

Two earlier development runs were stopped for faults of section 1: the run
of 3c59bbe at synthesis (the tie-net names) and that of a43cab1 at detailed
route, when the CI dry run's placement check found 2,176 supply pins of
spare cells on no net. ``global_connect`` skips don't-touch cells, so the
spares now join the supplies before they are made don't-touch, and the
spare report fails on a spare supply pin on no net; run on the CI dry
run's placed database, it did::

   FAIL spare_g00_flop0/VSS is on no supply net

4 Sign-off run
==============

The release was built in a clean clone with its build link on an empty
folder, on eight threads. ``make signoff`` of 61479ad built the flow from
synthesis (2,341 s, no router violation). Its ECO then rejected its own
result, because the reroute had left six of u_sym0's ``A_DIN`` pins over
their 0.595 ns slew limit where the start database had one::

   ECO before  setup WNS   0.398 ns  TNS     0.000 ns  hold WNS   0.077 ns  slew    3  cap    0
   ECO after   setup WNS   0.404 ns  TNS     0.000 ns  hold WNS   0.074 ns  slew    6  cap    0
   u_sym0.u_macro/A_DIN[3]                 0.595    0.767   -0.171 (VIOLATED)
   ECO rejected, the start database goes on: slew 3 -> 6

The drivers of those pins are sg13g2_buf_2 cells about 250 um away, which
``repair_design`` rebuilt on nets that it times without wire. The ECO now
first gives every memory input whose extracted slew is over the limit less
the 20% slew margin a buffer of its own at the pin (04b1064, nine pins:
``A_DIN`` bits of u_sym0 and u_byte1). The run was stopped during its first
setup round, and ``make signoff`` of 04b1064 ran again in the same build
folder. The stamps kept every flow stage, since none of their inputs had
changed (``flow: pass (11 s)``), and the ECO, the views, sign-off and the
project checks ran again::

   ECO memory inputs buffered: 9
   ECO after   setup WNS   0.404 ns  TNS     0.000 ns  hold WNS   0.083 ns  slew    0  cap    0
   ECO accepted

No setup round ran, so the final database is ``eco``. Sign-off passed every
check but ``record``, whose figures of release 1.2 had moved (die and core
area, power, setup)::

   FAIL  record       13 of 17 items passed, 0 s
           fail die_area_um2: 2.0198e+06, recorded as 1.8904e+06 (within 3.78e+04)
           fail power_mw: 45.659, recorded as 42.084 (within 0.842)
           fail setup_slack_ns: 0.40449, recorded as 0.091777 (within 0.139)
   SIGNOFF FAIL glaze_brx (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``signoff run --record`` on the same databases renewed ``runs/signoff.csv``.

The main figures of the run are:

.. code-block:: text

   setup (slow, func)            +0.404 ns     hold (fast, func)    +0.083 ns
   setup typical / fast          +1.532 / +2.173 ns
   shift mode setup / hold       +6.082 / +0.083 ns
   power (typical, workload)     45.659 mW     clock 13.437, sequential 23.280,
                                               combinational 8.090, memories 0.851,
                                               leakage 0.013 mW
   IR drop                       0.084% (1.01 mV)
   clock pin slew                102.0 ps      port skew 0.264 ns
   rx_clk insertion              2.474 ns (make check-insertion, latest flop)
   cells                         59,519 placed, cell area 924,168 um2, 56.2% of the core
   wire                          2.736 m, 395,089 vias, 0 router violations, 0 DRC markers
   spares                        68 clusters, 1,088 cells on every stage, reach 145 to 157 um

The spare report gave the same table on the placed, tree, routed, final and
ECO databases (section 1). The scan shift simulation passed on all eight
chains of the final netlist, 911 flops on chains 0 to 5, 906 on chain 6
and 212 on chain 7.

By kind, from ``make power-breakdown`` of the run::

   TOTAL 45.659 mW, 136367 instances
   kind                                cells         mW   share
   clock buffers and inverters          1844     13.295   29.1%
   clock gates                            63      0.142    0.3%
   registers behind a gate              3374      2.573    5.6%
   registers clocked every cycle        3210     20.708   45.4%
   combinational logic                 51028      8.090   17.7%
   memories                                4      0.851    1.9%

Of the row checks, ``make check-abutment`` took the pitch of 1740.48 um
from the outline settings and counted no marker at the shared edge, with
103 of 103 pairs touching on Metal3. ``make check-row-timing`` passed at
every corner, worst setup +3.836 ns (timestamp, slow) and worst hold
+0.345 ns (request chain, fast). ``make check-models`` passed with a worst
difference of 6.0 ps (slow), 5.5 ps (typical) and 5.5 ps (fast).

The pin table step failed on the new outline, because
``flow/views/pin_table.tcl`` had the notch's edges of the old outline
written in (``pin table: smp0_end lies on no edge``). It now takes the
notch from the die polygon, as the flow's scripts do.

5 Release run
=============

With the record renewed (5f4bfac), ``make signoff`` ran a third time in the
same folder and stopped at the views: the stage stamps could not follow
``pin_table.tcl``'s new ``source`` line (``stage_stamp.py:
flow/views/pin_table.tcl:20: flow/views/geometry.tcl does not exist``).
The line now names the path in the form the stamps follow (fab3d6d), and
``make signoff`` of fab3d6d then ran in the same folder. The stamps kept
every flow stage and the ECO, whose inputs had not changed, and the views,
sign-off and the project checks ran again.

``make signoff`` of fab3d6d passed all 28 of its steps in 2,450 s::

   SIGNOFF PASS glaze_brx: 31 passed; not applicable: rebuilt, levels, faults
   signoff.sh: 28 passed, 0 failed

``record`` passed 17 of 17 items against the renewed file. The figures of
section 4 are unchanged, since the databases are the same, and the pin
table step wrote the table of the integration notes. ``signoff run
--release`` on the same databases ended with SIGNOFF PASS (31 passed); it
did not run the kit's extra DRC rules, as it does not above 10,000 cells.

6 Before and after
==================

Release 1.2 against release 1.3, each from its own release run.

.. code-block:: text

   figure                          release 1.2          release 1.3
   die W x H (um)                  1683.84 x 1122.66    1740.48 x 1160.46
   bounding box (um2)              1,890,380            2,019,757
   starting utilization            55.8%                53.1%
   final utilization (sign-off)    59.1%                56.2%
   spare cells                     none                 68 clusters, 1,088 cells
   placed cells                    n/a                  59,519
   cell area (um2)                 907,151              924,168
   rx_clk insertion (ns)           2.626                2.474
   power, typical workload (mW)    42.084               45.659
   clock buffers and inverters     10.33 mW             13.30 mW
   setup, slow (ns)                +0.092               +0.404
   hold, fast (ns)                 +0.058               +0.083
   port skew rx_clk / cfg_clk (ns) 0.309 / 0.375        0.124 / 0.264
   clock pin slew (ps)             102.2                102.0
   IR drop VDD                     0.062%               0.084%
   wire length (m)                 2.765                2.736
   row timing, worst hold (ns)     +0.275               +0.345

7 Open, and not checked
=======================

- The layout of release 1.3 was built in one build folder by three
  invocations of ``make signoff`` (61479ad, 04b1064, fab3d6d), the later
  ones keeping the earlier stages by their stamps. No single invocation
  of the release commit ran from an empty folder.
- Global route still read -0.078 ns after its repair; the extracted setup
  is +0.404 ns.
- ``clock_delay_trim`` leaves a group late when its delay buffers are
  shared with groups already at the target, and the flop arrivals spread
  over 0.43 ns at the slow corner.
- No metal-only change has been made with the spares, and the spare
  report expects every cluster whole.
- The main flow still leaves memory inputs near their slew limit; only
  the ECO buffers them.
- The density rules, the kit's extra DRC rules and the stricter antenna
  deck were not run.
