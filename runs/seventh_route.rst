================================================================================
Seventh routing, netlist 353031d
================================================================================

The sixth routing (run record "Sixth routing, netlist 2b2d49a", sections 6
and 8) left two misses on the main flow's routed database: setup at the
slow corner, -0.208 ns on lane 1's multiply stage (``mul_coef[19]`` to
``low_qq[20]``), and the ``rtl`` check, which reported 16 registers of
channel 0's erasure register as different from the RTL from the tree
stage's database on. This record covers the netlist that answers the
first (353031d), the diagnosis of the second, and the ``make signoff`` of
that netlist.

1 The multiply stage
====================

OpenSTA on the sixth routing's placed database (slow corner, fitted wire
RC on placement estimates, ideal clocks) gave the multiply stage's worst
path, -2.026 ns to lane 1's ``low_qq[20]``:

.. code-block:: text

   mul_coef[18]/Q   sg13g2_sdfrbpq_1                      0.291
   fanout7979/X     sg13g2_buf_2     145 fF  0.466 ns   0.711
   fanout7977/X     sg13g2_buf_1                         1.206
   load_slew7978/X  sg13g2_buf_4                         1.515
   fanout7976/X     sg13g2_buf_1      58 fF  0.374 ns   1.905
   six sg13g2_xnor2_1 (the partial-product adder array)  3.911
   about 20 stages of the final carry, among them
   _54002_/Y        sg13g2_o21ai_1    48 fF  0.750 ns   5.953
   _54498_/X        sg13g2_xor2_1                        8.405  (required 6.380)

A quarter of the path was the fanout tree of the lane's one coefficient
register, whose every bit fed all four products of its coefficient half
(28 partial-product gates), and most of the rest the product's final carry,
which the flat ABC run had mapped as a ripple: the same cause as the
accumulator's in the sixth routing.

Netlist 353031d makes each of a lane's eight partial products the module
``brx_part_multiplier`` (``rtl/brx_part_multiplier.sv``), kept whole by
``flow/scripts/synth_keep.tcl`` like the two adders, and gives each its own
registered copy of its coefficient half (``mul_coef_high_ii`` and so on)
and of its sample half (``mul_part_high_ii`` and so on), kept apart from
register merging by the same script. Every value is unchanged to the bit
and the cycle; the specification's section 8 records the change.

The lane synthesized by itself with the flow's synthesis (its ABC area
script, the same keep script, slow corner, ideal wires, 6.975 ns) read:

.. code-block:: text

   Stage, worst slack            Before (2b2d49a)   After (353031d)
   high-half products            2.759 ns           3.035 ns
   low-half products             2.760 ns           3.502 ns
   coefficient update            3.071 ns           3.739 ns
   combine, accumulate           3.313, 3.654 ns    3.313, 3.654 ns
   Lane area                     95,394 um2         107,131 um2 (+12%)

The change adds 120 registers a lane. ``signoff run --only
lock,design,bench,coverage,mutants`` on the new RTL passed: bench 12 of 12,
coverage 99.44% of lines and 98.49% of branches, mutants 27 of 30 and 20 of
20 in control logic, with the three survivors that the README lists.

2 Netlist 353031d to global route
=================================

``make grt`` of the working tree of 353031d in ``/work/main`` on eight
threads, from 21:40 UTC, with the build folder of the sixth routing, whose
stamps reran every stage from synthesis. Synthesis kept 16
``brx_part_multiplier`` modules (6,548 um2 for a high-half one) besides the
eight adders, and the whole run to global route took about 15 minutes.

.. code-block:: text

   Stage                     Reading                                      Area (um2)
   placement                 -2.19 ns, TNS -79.54 ns (flow report)        1,060,812 (57%)
   tree stage repair         -2.579 ns before, +0.304 ns after;           1,159,604 (62%)
                             26 chained rebuffer cells removed, 758 hold
                             buffers, no endpoint under the 0.3 ns margin
   global route              no overflow; repair from -0.507 ns to         1,176,578 (63%)
                             +0.058 ns on global-route parasitics
   global route, placement   +0.258 ns, no endpoint below +0.1 ns
   estimates (OpenSTA)

On the placed database (OpenSTA, ideal clocks) no multiply-stage register
is among the groups below -0.2 ns; the worst were the register port's
read data (``u_responder.rsp_rdata``, -2.367 ns, which the tree stage's
repair answers as before) and the coefficient copies' update path
(``mul_coef_low_qq``, -0.536 ns from ``update_channel``). Global routing
left Metal2 at 62.6%, Metal3 60.6%, Metal4 23.4% and Metal5 22.0%, with
3,866,306 um of wire. The sixth routing's reading at the same point was
-0.325 ns after repair and +0.051 ns on placement estimates.

3 The ``rtl`` check
===================

The sixth routing's ``rtl`` check passed on the placed database of netlist
2b2d49a and failed from the tree stage's database on (16 registers of
``u_byte_path0.u_store.erasure`` reported as different, 97 points
undecided). The two netlists were compared and the checks run
again:

- The fan-in cone of ``erasure[0]``, traced through every cell to the
  registers and ports (D, scan and reset pins), is the same on the placed
  and the tree stage's database but for one buffer's size. The same holds
  for the registers that feed it, and every register keeps its instance
  and output net names. The tree stage changed nothing in that logic.
- ``signoff run --only equiv`` passed on both of those databases (the
  tree stage rerun of variant ``ctsx``, whose synthesized netlist is that
  of 2b2d49a): each is proved equal to the synthesized netlist, register by
  register, with no point left undecided.
- ``signoff run --only rtl`` passed on the placed database and failed on
  the tree stage's, with the same RTL and the same synthesized netlist.

The three results do not agree with one another: the placed database is
proved equal to the RTL and to the synthesized netlist, and the tree
stage's database equal to the synthesized netlist. The report of the
failing run names no cycle or input that shows the difference (its ABC
run left no counterexample). Its 97 undecided points, none of which the
placed database had, lie in the lanes' partial products and combine sums
and the detectors' squares, which the tree stage's repair had resized and
rebuffered.

On netlist 353031d the ``rtl`` check passes on the placed database, the
tree stage's and global route's (6 of 6 items each, no point undecided),
and ``equiv`` on the tree stage's. The cause of the sixth routing's failure was not found; it stays listed in the README as a
weakness of that netlist's proof, and section 4 gives the check's result on
the final database of this netlist.

4 Netlist 353031d, make signoff
===============================

``make signoff`` of commit 353031d in a clean clone (``/tmp``, an empty
home folder, ``build`` linked to the build folder of sections 2 and 3), on
eight threads, from 21:54 UTC. The stages to global route were kept by
their stamps. It took 3,781 s in all:

.. code-block:: text

   === flow: pass (1254 s)
   ECO before  setup WNS  -0.001 ns  TNS    -0.001 ns  hold WNS   0.066 ns  slew    4  cap    2
   ECO after   setup WNS   0.055 ns  TNS     0.000 ns  hold WNS   0.068 ns  slew    3  cap    0
   ECO accepted
   === eco: pass (546 s)
   === views: pass (97 s)
   SIGNOFF FAIL glaze_brx (not signed off): 29 passed; failed: slack, record; not applicable: rebuilt, levels, faults
   === signoff: FAIL (1387 s)
   === floorplan: FAIL (6 s)
   signoff.sh: 16 passed, 2 failed

The detailed router left 14,662, 3,875, 3,440 and 98 violations after its
first four iterations and none at the end; one antenna repair round and
its reroute ended clean. The ECO's slew figures count pins over the flow's
own 1.05 ns data limit (3 after it, up to 1.084 ns); setup was met, so no
setup round ran. The sign-off run on the ECO database:

- ``slack``: setup at the slow corner +0.0548 ns and hold +0.0684 ns; the
  one failing item is the pending setup row, under which nothing fails any
  more ("remove the row").
- ``record``: six figures differ from release 1.0's in
  ``runs/signoff.csv`` (cell area 978,900 um2, power 65.756 mW, setup
  +0.0548 ns, 53,799 synthesized cells, 32,549 timed endpoints and
  2,833,900 um of wire).
- Every other check passed, ``rtl`` (6 of 6), DRC (1,380 s) and LVS among
  them.

OpenSTA on the ECO's routed database with its extracted slow-corner SPEF
gave the lanes' multiply stage +0.554 ns (high-half products) and
+0.642 ns (low-half), the coefficient copies' update path +0.442 ns, the
combine sums +1.318 ns and the accumulators +2.016 ns; the worst
endpoints were the channel 1 symbol store's ``erasure_delayed``
(+0.055 ns) and the register port's read data (+0.103 ns).

Of the project's checks, the floorplan check failed on utilization:

.. code-block:: text

     starting utilization 56.5%, placed 62.0% of 1711554 um2
   FAIL utilization: 56.5%, target 53.0% within 3.0

The copies and the kept multipliers had added about 23,500 um2 of cells
(the lane synthesized alone, section 1) to a starting area that the RTL
changes of section 8 of the specification had already taken over the 53%
that sized the outline (``OUTLINE_CELL_AREA`` was measured on an earlier
netlist). The CI dry
run of the same commit failed the same way, so the netlist could not land.
The outline is locked, so the change was made smaller (section 5).

5 Netlist ea02d20, make signoff
===============================

Netlist ea02d20 keeps the kept multipliers and registers each coefficient
half twice, once for the two products of each combine sum
(``mul_coef_ii`` and ``mul_coef_qq`` for ``term_i``, ``mul_coef_iq`` and
``mul_coef_qi`` for ``term_q``), and each sample half once, which saves
176 of the 240 registers that 353031d added. The lane synthesized alone
(as in section 1) read 2.922 ns of slack on the high-half products,
3.389 ns on the low-half ones and 3.778 ns on the coefficient update, for
102,820 um2 (+7.8% on 2b2d49a's lane). Two other variants were read the
same way and not taken: a high-half product on the six-bit operand itself
(the same netlist, 107,131 um2) and two coefficient copies a half with a
sample register for every product (103,996 um2, too little saved). The
function checks passed as in section 1 (coverage 99.44% of lines and
98.49% of branches, mutants 27 of 30 and 20 of 20).

``make signoff`` of commit ea02d20 in a clean clone (``/tmp``, an empty
home folder, ``build`` linked to a new, empty folder), on eight threads,
from 22:48 UTC:

.. code-block:: text

   Stage                     Reading                                      Area (um2)
   floorplan check figure    starting utilization 55.77% (floorplan),
                             55.83% (placed)
   placement                 -1.14 ns, TNS -55.24 ns (flow report)        1,052,243 (56%)
   tree stage repair         -1.676 ns before, +0.303 ns after;           1,146,784 (61%)
                             109 chained rebuffer cells named and 110
                             buffers removed, 786 hold buffers, then no
                             setup or hold violation
   global route              no overflow; repair from -0.403 ns to         1,171,922 (63%)
                             +0.057 ns, final report -0.20 ns (TNS -0.88)
   global route, placement   +0.306 ns, no endpoint below +0.1 ns; lanes:
   estimates (OpenSTA)       multiply +0.592 / +0.473 ns, update +0.470 ns
                             (353031d: +0.714 / +0.682, +0.454 ns)

Global routing left Metal2 at 62.1%, Metal3 61.7%, Metal4 23.6% and
Metal5 23.3%, with 3,919,017 um of wire. The detailed router took 2,729 s
(14,658, 4,061, 3,471 and 217 violations after its first four iterations,
none at the end) and three antenna repair rounds, each followed by a
reroute. The whole flow to GDS took 3,791 s.

.. code-block:: text

   ECO before  setup WNS  -0.029 ns  TNS    -0.033 ns  hold WNS   0.088 ns  slew   40  cap    1
   ECO after   setup WNS   0.029 ns  TNS     0.000 ns  hold WNS   0.087 ns  slew    0  cap    0
   ECO accepted
   === eco: pass (861 s)
   === views: pass (96 s)

Before the ECO the two failing endpoints were lane 1's ``mul_coef_qi[10]``
(-0.029 ns, the coefficient update into the copy) and the register port's
``rsp_rdata[11]`` (-0.004 ns). The ECO's slew and capacitance repair and
its reroute ended at +0.029 ns on its own extraction, so no setup round
ran.

6 Netlist ea02d20, make signoff with the ECO's memory outputs
=============================================================

The sign-off run of section 5 ended with SIGNOFF FAIL. Besides the stale
pending setup row ("remove the row"), ``electrical`` failed:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_byte0.u_macro/A_DOUT[8] 64.38 fF (at most 64)

The ECO had counted no capacitance miss there, although its own extraction
read 64.25 to 64.38 fF on that net. The memory's Liberty gives
``max_capacitance : 0.064`` on the ``A_DOUT`` bus group, not on its pins,
and OpenSTA puts no limit on the pins: a design-wide
``set_max_capacitance`` made the timer list them, while a limit on the
pins themselves changed nothing. So neither the flow's repair_design nor
the ECO's count ever saw the memories' output limit. Commit 0a96bf1 has
the ECO read every memory output's net at the slow corner itself, buffer
those over 51.2 fF (the limit less the 20% capacitance margin) and count
those over 64 fF among its capacitance misses; it also removes the setup
pending row.

``make signoff`` of commit 0a96bf1 in a clean clone (``build`` linked to the
folder of section 5), from 00:13 UTC, kept every flow stage by its stamps
and reran the ECO, the views and the rest, in 2,834 s:

.. code-block:: text

   === flow: pass (10 s)
   ECO before  setup WNS  -0.029 ns  TNS    -0.033 ns  hold WNS   0.088 ns  slew   40  cap    3
   ECO before memory outputs over 64.0 fF: 2 {u_byte0.u_macro/A_DOUT[8]} {u_byte1.u_macro/A_DOUT[3]}
   ECO memory outputs buffered: 5 {u_byte1.u_macro/A_DOUT[3]} {u_byte0.u_macro/A_DOUT[8]} {u_byte1.u_macro/A_DOUT[20]} {u_byte1.u_macro/A_DOUT[5]} {u_byte1.u_macro/A_DOUT[4]}
   ECO after   setup WNS   0.028 ns  TNS     0.000 ns  hold WNS   0.087 ns  slew    0  cap    0
   ECO after memory outputs over 64.0 fF: 0
   ECO accepted
   === eco: pass (894 s)
   === views: pass (109 s)
   SIGNOFF FAIL glaze_brx (not signed off): 29 passed; failed: rtl, record; not applicable: rebuilt, levels, faults
   signoff.sh: 17 passed, 1 failed

``electrical`` passed (19 of 19) and so did ``slack``: setup +0.0276 ns at
the slow corner (+1.492 ns typical, +2.125 ns fast) and hold +0.0766 ns
(fast corner). ``record`` failed on power (63.265 mW) and the synthesized
cells (53,577) against release 1.0's figures. Every project check passed
with its bad case, the floorplan check at a starting utilization of 55.8%
(61.5% placed). Other figures: 44,841 logic cells and 6,448 registers,
cell area 974,316 um2 (62.7% of the core), 2,916,705 um of wire, IR drop
0.111% (VSS) and 0.093% (VDD), clock pin slew 56.3 ps at most, insertion
delay 2.108 ns at the latest rx_clk flop, and scan chains of 892 (six),
888 and 208 flops.

``rtl`` failed again, on the final database of this netlist:

.. code-block:: text

   fail registers: 16 of 6447 registers' next states differ from the RTL: u_byte_path0.u_store.erasure[0], u_byte_path0.u_store.erasure[10], ...

with 108 points in ``points.txt`` (the 16 and 92 undecided ones in the
partial products, combine sums and detector squares) and no
counterexample. The check alone (``--only rtl``, ``-D variant=base -D
stage=...``) on this netlist's main-flow databases read:

.. code-block:: text

   Database       rtl                                   equiv (--only equiv, same database)
   3_place.odb    FAIL  16 registers differ (110 points)  PASS  6 of 6 items
   4_cts.odb      PASS  6 of 6 items, no point left       PASS  6 of 6 items
   6_final.odb    FAIL  16 registers differ (108 points)  PASS  6 of 6 items
   eco 6_final    FAIL  16 registers differ (108 points)  PASS  6 of 6 items (in the whole run)

A placed database that fails, a tree database built from it that passes,
and routed databases that fail again, while ``equiv`` proves each layout
equal to the one synthesized netlist register by register, cannot all be
right: the check's verdict on these registers does not follow the logic.
With the same 16 registers on two netlists and the failing runs' undecided
points all in arithmetic cones, the check is taken as wrong here, and its
item stands in ``signoff/pending`` with a reason that starts with
``tool:``. The smallest own check stands in for it: ``scripts/check_cone.py``
(``make check-cone``) writes the tree stage's and the final database's
netlists, reads them in Yosys with the kit's Liberty functions, matches
their nets by name (``equiv_make``), and proves every ``$equiv`` cell in the
input cone of the D pins of ``u_byte_path0.u_store.erasure``, back to the
registers that feed it (``equiv_simple -seq 1``). On this netlist:

.. code-block:: text

   good:  CONE PASS (6,860 $equiv cells, all proven; 15 minutes)
   bad:   bad case: sg13g2_o21ai_1 driving _00199_ becomes sg13g2_a21oi_1
          CONE FAIL: 1 of 6860 $equiv cells unproven

The bad case (``make check-cone-bad``) changes the gate at
``erasure[0]``'s D pin into another function in the final netlist. Both run
beside the sign-off run in ``make signoff``. The cone check proves the
final netlist against the tree stage's, on which ``rtl`` proves every
register equal to the RTL; it is no proof against the RTL itself.

``signoff run signoff/glaze_brx.toml -j 8 -D variant=eco --record`` on the
same final database then wrote ``runs/signoff.csv`` (15 figures; verdict
SIGNOFF FAIL on ``rtl`` alone, before the pending row was written).

7 make signoff of commit 339f2f9
================================

``make signoff`` of commit 339f2f9 (the pending ``rtl`` row, the cone check
and ``runs/signoff.csv``) in a clean clone (``/tmp``, an empty home folder,
``build`` linked to the folder of sections 5 and 6), on eight threads, from
01:53 UTC, as one command. Every flow and ECO stage and the views were kept
by their stamps. It took 2,164 s and exited with 0:

.. code-block:: text

   === flow: pass (14 s)
   === eco: pass (4 s)
   signoff.sh: final database build/flow/results/ihp-sg13g2/glaze_brx/eco/6_final.odb
   === views: pass (1 s)
   OPEN  rtl          5 of 6 items passed, 467 s
   SIGNOFF OPEN glaze_brx (not signed off): 30 passed; open: rtl; not applicable: rebuilt, levels, faults
   === signoff: pass (1506 s)
   register cells 4112 (both netlists), cone 6860 $equiv cells, 6860 proven, 0 unproven
   CONE PASS
   === cone: pass (0 s)
   CONE FAIL: 1 of 6860 $equiv cells unproven
   === cone-bad: pass (0 s)
   === scan-sim: pass (166 s)
   === scan-sim-bad: pass (182 s)
   === insertion: pass (16 s)
   === insertion-bad: pass (16 s)
   === four-state: pass (8 s)
   === row-bench: pass (2 s)
   === floorplan: pass (12 s)
   === floorplan-bad: pass (20 s)
   === models: pass (118 s)
   === models-bad: pass (84 s)
   === abstract: pass (2 s)
   === abstract-bad: pass (5 s)
   === pins: pass (2 s)
   === pins-bad: pass (6 s)
   signoff.sh: 20 passed, 0 failed

The cone check and its bad case ran beside the sign-off run (their steps
show the time of collecting them). ``record`` passed against the figures of
section 6, and the figures are those of section 6: setup +0.0276 ns, hold
+0.0766 ns, 63.265 mW, 974,316 um2 of cells, 2,916,705 um of wire. The
verdict is SIGNOFF OPEN, not SIGNOFF PASS: the ``rtl`` item stands under its
``tool:`` row. The CI dry runs of commits 0a96bf1 (630 s) and 339f2f9
(863 s), from clean clones with an empty home folder, passed.

8 Before and after
==================

.. code-block:: text

   Figure                          Sixth routing (2b2d49a)      Seventh routing (ea02d20)
                                   main flow's database         final ECO database
   Setup WNS, slow corner          -0.208 ns (3 endpoints)      +0.028 ns
   Worst group                     lane 1 multiply (low_qq)     coefficient update into the
                                                                lanes' copies (mul_coef_*)
   Lane multiply stage, extracted  -0.208 ns                    +0.407 ns (353031d: +0.554 ns)
   Combine sums, extracted         n/a                          +0.161 ns
   Hold                            +0.078 ns                    +0.077 ns
   Electrical                      19 of 19                     19 of 19 (memory outputs read
                                                                against their bus limit)
   rtl check                       fail (16 differ)             pending, tool: (16 differ);
                                                                cone check passes
   Starting utilization            within 3 points              55.8%
   Logic cells, registers          43,422, 6,384                44,841, 6,448
   Power, typical                  62.12 mW                     63.26 mW
   make signoff                    none completed               SIGNOFF OPEN, 20 of 20 steps

OpenSTA on the final ECO's routed database with its own extracted
slow-corner SPEF read the lanes' multiply stage at +0.407 ns (high-half
products) and +0.469 ns (low-half), the combine sums at +0.161 ns, the
coefficient update into the copies at +0.028 ns (the design's worst), the
accumulators at +1.091 ns and the step registers at +0.515 ns. The copies'
update path is the one that the halved copy count made worse (353031d:
+0.442 ns); it is the first place to look if setup is lost again.
