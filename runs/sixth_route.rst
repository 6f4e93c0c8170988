================================================================================
Sixth routing, netlist 2b2d49a
================================================================================

The fifth routing's ``make signoff`` (run record "Fifth routing, netlist
06f3107", section 5) left two misses: setup at the slow corner, -0.090 ns on
lane 1's accumulator (``term_i[1]`` to ``acc_i[30]``), and clock pin slew at
the typical corner, 159.03 ps on three east chain flops. This record covers
the three netlists that answer them (3007722, c1ffb58 and 2b2d49a).

OpenSTA on the fifth routing's final database with sign-off's slow-corner
SPEF showed the accumulator path as about 30 stages of ripple carry
(``sg13g2_nand3_1`` and ``sg13g2_nand2_2``), although the flow maps adders
with a Kogge-Stone carry (``lcu_kogge_stone.v``). Synthesizing the MAC lane
by itself with the flow's passes and its ABC area script showed why: ABC
maps the whole design in one run, and its area recovery relaxes every path
up to the design's longest one, which turns the accumulator's prefix carry
back into a ripple. Two other structures were tried there and rejected:

- A carry-select sum written in the RTL (a 16-bit low half, and the high
  half added twice): synthesis first shared the high halves' adder and
  followed it with an incrementer, and once written as three separate
  adders ABC's choices rippled the select through the high half again.
  The accumulate path read 4.60 ns against 4.83 ns (slow corner, ideal
  wires, the flow's passes without the second Kogge-Stone map).
- A later clock for the accumulator registers (a buffer on their clock
  pins after the tree): on the tree's database the worst accumulator path
  was the accumulator's own loop (``acc_i[1]`` to ``acc_i[30]``), which a
  common lag does not move. The script was dropped.

With the flow's passes as they run (Kogge-Stone in both synthesis steps),
the lane read 4.30 ns on the accumulate path flat and 3.09 ns with the
adder in a module of its own that synthesis keeps whole, for 1% more lane
area. Netlist 3007722 takes that structure (``rtl/brx_acc_adder.sv``,
``keep_hierarchy`` set by ``flow/scripts/synth_keep.tcl``). Its tree stage
also moves register clock pins more than 300 um from their tree driver to a
buffer of their own (``flow/scripts/clock_edits.tcl``, called from
``post_cts.tcl``).

1 Netlist 3007722 to global route
=================================

``make grt`` of commit 3007722 on eight threads, from 16:20 UTC, in a build
folder copied from the fifth routing's. Synthesis kept the four adder
modules, of 2,457 um2 each.
The first tree stage stopped in its hook with ``[ERROR EST-0104]
inconsistent parasitics state``: the memories' clock taps change nets
outside the timer's view, and ``insert_buffer`` needs estimated wires. The
hook now estimates them again between the two.

Placement (fitted RC, ideal clocks) read -2.17 ns on lane 0's
``step_q_reg`` behind ``read_channel``, and no accumulator group below
+0.1 ns; the fifth routing read -0.06 to +0.02 ns on the accumulators at
the same point. The tree stage added six far-sink buffers, for 2 to 4
flops each on the chain's east end (``clknet_5_12`` to ``clknet_5_15`` of
``cfg_clk``), two west flops and one slicer flop. On the tree's database
with placement estimates (typical library, slow-corner wire RC) the worst
register clock pin slew was 57 ps, against 206 ps on the fifth routing's
tree database read the same way, and the memories' clock pins read 118 to
162 ps against up to 182 ps there. The tree stage's repair ended at
-0.451 ns against its 0.3 ns margin, on lane 1's ``term_q[26]``.

Global routing converged with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          131351         79941           60.86%             0 /  0 /  0
   Metal3          237800        145573           61.22%             0 /  0 /  0
   Metal4          323720         76369           23.59%             0 /  0 /  0
   Metal5          396265         90014           22.72%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3853519 um

Repair on global-route parasitics ended at -0.827 ns against the margin on
lane 0's ``step_q_reg[9]``. OpenSTA on that database with the fitted wire
RC on placement estimates, the reading that gave -0.042 ns on the fifth
routing, read:

.. code-block:: text

   -0.440   11 u_core.u_equalizer.u_lane0.step_q_reg[*]   (from read_channel)
   -0.360   13 u_core.u_equalizer.u_lane0.step_i_reg[*]   (from read_channel)
   -0.093    8 u_core.u_equalizer.u_lane1.step_q_reg[*]   (from read_channel)
    0.003    2 u_core.u_equalizer.u_lane1.term_q[*]
    0.031    3 u_core.u_equalizer.u_lane1.term_i[*]

No accumulator path was within 0.1 ns. The failing path starts at the
sequencer's ``read_channel`` flop at (827, 431) um, picks the slot owner's
``iss_first`` (``sg13g2_o21ai_1``, 0.46 ns, 0.54 ns slew), masks the fetched
sample through a fanout tree of the mask to 48 AND gates of both lanes, and
reaches lane 0's gradient adder at (1,374, 722) um and its step register at
(1,474, 775) um: about 900 um of select wiring, 2.0 ns from the flop's
output to the first gate of the lane. The error-sign and step-size selects
of both lanes hang on the same flop. The run stopped there.

Netlist c1ffb58 gives each lane its own registered copies of
``read_channel`` and of the first-pair flag (``lane0_channel``,
``lane1_first`` and so on), kept apart in synthesis, and masks and selects
each lane's inputs through them. The copies equal the shared registers
from the first slot start on, and need no reset because the read stage is
idle before it. The change is recorded in section 8 of the specification.
The bench passed 12 of 12 runs, and ``signoff run --only
lock,design,bench,coverage,mutants`` passed: coverage 99.43% of lines and
98.48% of branches, mutants 27 of 30 and 20 of 20 in control logic. The
survivor at ``iss_first[read_channel]`` of the fifth routing is gone, since
that expression is now one per lane; the other three are unchanged.

2 Netlist c1ffb58 to placement
==============================

``make grt`` of commit 7e05fe8 (RTL of c1ffb58) on eight threads, from
17:00 UTC, in the same build folder. Placement (fitted RC, ideal clocks)
read:

.. code-block:: text

   -2.591   14 u_core.u_equalizer.u_lane1.step_q_reg[*]   (from u_staging0.iss_first)
   -2.129   14 u_core.u_equalizer.u_lane1.step_i_reg[*]   (from u_staging0.iss_first)
   -2.029   14 u_core.u_equalizer.u_lane0.step_q_reg[*]   (from u_staging0.iss_first)
   -1.793   30 u_responder.rsp_rdata[*]                   (from u_responder.access_addr[3])

The lane copies took ``read_channel`` off the worst path, whose start moved
to the staging unit's ``iss_first``: the mask still went through each lane's
gradient adder and shift. A masked update sample is zero, and the gradient
of zero is zero for either error sign (each conditional negation, (0 ^ s) +
s, is zero), so the shifted gradient of a masked sample is zero. Netlist
2b2d49a therefore gives each lane its update sample unmasked and the mask
as an input of its own, which clears the step register; only lane 1's read
sample, which goes straight to a register, is still masked ahead of it. The
same commit keeps the combine stage's four-operand sums whole in
synthesis, as ``brx_term_adder``: the tree stage's repair of 3007722 had
ended on ``term_q[26]``, and the lane synthesized alone read 0.31 to 0.41 ns
more slack on the combine stage and -0.03 to +0.59 ns on the multiply stage
with it, for 0.9% more lane area. A third variant, each of the eight
partial-product multipliers kept too, read up to 0.58 ns less on the
multiply stage for 12% more lane area, and was not taken. The run was
stopped in its tree stage at 17:13 UTC.

3 Netlist 2b2d49a, first make signoff
=====================================

``make signoff`` of commit 1cbf0a9 (RTL of 2b2d49a) in a clean clone, with
``build`` linked to the build folder of sections 1 and 2, on eight threads,
from 17:47 UTC. The stages to global route had been run with ``make grt``
on the same inputs and were kept by their stamps.

Placement (fitted RC, ideal clocks) read -2.03 ns on lane 1's ``low_qq``
(multiply stage, from ``mul_coef``); no step register group was among the
15 worst, where the two netlists before had their worst paths. The tree
stage added five far-sink buffers, and its repair ended at +0.148 ns and,
after the removal of 166 chained rebuffer cells and a second round, at
+0.198 ns, with 3 endpoints below the 0.3 ns margin. Global routing
converged with no overflow (Metal2 61.2%, Metal3 61.4%, Metal4 24.3%,
Metal5 23.6%, 3,912,076 um of wire), and its repair ended at -0.325 ns on
lane 1's ``low_qq[20]``. OpenSTA on that database with the fitted wire RC on
placement estimates, the reading that gave -0.042 ns on the fifth routing
and -0.440 ns on netlist 3007722, read +0.051 ns, with no other group below
+0.1 ns. The design area after global routing was 1,153,998 um2 (62%).

The detailed router's first four iterations left 14,427, 3,766, 3,260 and
145 violations, and none at the end; one antenna violation took one repair
round and a reroute. The flow to GDS took 3,129 s.

The ECO extracted the routed database and read:

.. code-block:: text

   ECO before  setup WNS  -0.208 ns  TNS    -0.317 ns  hold WNS   0.078 ns  slew    5  cap    0

All four failing endpoints are lane 1's ``low_qq`` bits. On the worst path
(``mul_coef[19]`` to ``low_qq[20]``) one ``sg13g2_o21ai_1`` drove 63 fF of
wire at 0.968 ns of slew and took 0.809 ns; the flow's data slew limit is
1.05 ns, so no repair saw it, and the gate comes in one size only, so the
ECO's resizing rounds could not reach it. The run was stopped during the
ECO's reroute at 19:00 UTC.

4 ECO with buffering
====================

Commit 103bad3 let the first setup round buffer and split loads
(``ECO_SETUP=2`` in ``flow/scripts/eco.tcl``; ``scripts/signoff.sh`` asks
for it in round 1 and for resizing in the rounds after). ``make signoff`` of
that commit in a clean clone, from 19:00 UTC, kept every flow stage and
reran the ECO, whose script had changed:

.. code-block:: text

   ECO before  setup WNS  -0.208 ns  TNS    -0.317 ns  hold WNS   0.078 ns  slew    5  cap    0
   ECO after   setup WNS  -0.227 ns  TNS    -0.364 ns  hold WNS   0.079 ns  slew    0  cap    0
   ECO rejected, the start database goes on: setup_wns -0.208 -> -0.227 ns, setup_tns -0.317 -> -0.364 ns

The ECO's slew repair cost 19 ps of setup once extracted, so its check
handed on the start database with its five slew misses. In the first setup
round the repair read -0.261 ns on its own parasitics and made no move at
all (0 buffers, 0 resized), so buffering inside ``repair_timing`` does not
answer the path either. The run was stopped in that round's reroute at
19:52 UTC.

Commit c2cd858 adds ``flow/scripts/eco_drive.tcl`` to the ECO's repair step,
in every round: each output pin on the worst path to an endpoint below
0.02 ns, whose slew at the slow corner is over 0.5 ns, gets an
``sg13g2_buf_4`` beside its driver. On the routed database with sign-off's
wires it chose the ``sg13g2_o21ai_1`` above (0.968 ns) and one more
(0.538 ns), and placement estimates afterwards read +0.269 ns.

5 ECO with drive buffers
========================

``make signoff`` of commit c2cd858 in a clean clone, from 19:53 UTC, kept
every flow stage and reran the ECO. Its repair step added the two drive
buffers after the slew repair (``_54002_``, now at 0.887 ns, and
``_55106_`` at 0.538 ns), and once rerouted and extracted read:

.. code-block:: text

   ECO before  setup WNS  -0.208 ns  TNS    -0.317 ns  hold WNS   0.078 ns  slew    5  cap    0
   ECO after   setup WNS  -0.247 ns  TNS    -0.391 ns  hold WNS   0.079 ns  slew    0  cap    0
   ECO rejected, the start database goes on: setup_wns -0.208 -> -0.247 ns, setup_tns -0.317 -> -0.391 ns

The fill step's session, repeated by hand from the ECO's routed database,
gave the same figures and the path behind them. The new buffer at the
``sg13g2_o21ai_1`` drives 17 fF into ``wire12832``, an ``sg13g2_buf_1``
repeater that the flow had put on the long wire and that still drives
39 fF at 0.251 ns of slew; the gate's output stage fell from 1.10 ns to
0.77 ns, but its other input now sets the path, through an
``sg13g2_nor2b_2`` driving 51 fF at 0.342 ns. Lane 1's ``low_qq`` cone is
spread over several long wires, and a buffer at one of them moves the
path to the next. (A first reading of that database with OpenSTA gave
+0.035 ns; it paired the ECO's ``6_1_fill.odb``, which the rejection
replaces with the start database, with the after-ECO SPEF, and is void.)

The run was stopped in its first setup round at 20:24 UTC, and commit
7bd9689 takes both ECO experiments out again: the flow and ECO scripts are
those of commit 1cbf0a9.

6 Sign-off run on the main flow's database
==========================================

With no ECO database of netlist 2b2d49a left that improved on its start,
``signoff run signoff/glaze_brx.toml -j 8 -D variant=base --out
build/signoff/base-h`` judged the main flow's routed database (commit
7bd9689 checked out, 20:25 UTC). Results by check:

.. code-block:: text

   PASS  lock, design, size, bench, placement, structure, antenna, crossings,
         equiv, coverage, parasitics, grid, electrical (19 of 19), corners,
         macros, exceptions, constrained, sdc, routing, gatesim (24 of 24),
         power, lvs, ir, mutants, drc (1,594 s), goals
   OPEN  slack        41 of 42 items passed
   FAIL  clocks       16 of 18 items passed
   FAIL  rtl          5 of 6 items passed
   ERROR frozen       frozen.start is the final layout itself
   FAIL  record       16 of 17 items passed
   SIGNOFF FAIL glaze_brx (not signed off): 26 passed; failed: rtl, frozen, clocks, record; open: slack; not applicable: rebuilt, levels, faults

The run took 1,599 s. Its figures: hold +0.078 ns (fast corner), power
62.12 mW at the typical corner, IR drop 0.105%, 43,422 logic cells and
6,384 registers, 58,630 placed cells, rx_clk mean arrival 1.663 ns at the
slow corner, register clock pin slew 56.5 ps at most, DRC 0 violations.

- ``slack``: setup at the slow corner -0.20836 ns on 3 of 13,070 endpoints
  (-0.3172 ns in all), ``mul_coef[19]`` to ``low_qq[20]`` of lane 1, open
  under the pending row. Hold and every other corner and mode pass.
- ``clocks``: the two failing items are the pending rows of the clock pin
  slew, under which nothing fails any more ("remove the row"). The
  far-sink buffers of the tree stage fixed the slew; the rows are removed.
- ``rtl``: 16 registers reported as different from the RTL, all of them
  ``u_byte_path0.u_store.erasure[0]`` to ``[15]`` (row 0 of the channel 0
  erasure register), and 97 points undecided, among them the lanes'
  partial products and combine sums and the detectors' squares. The fifth
  routing's run proved all 6,444 registers. The symbol store's RTL did not
  change; synthesis merged that store's ``first_row_equal[0]`` register
  into another in both netlists, so that alone does not explain the
  change. All 24 gate-level bench runs (12 runs on each netlist) and the
  netlist-to-layout equivalence pass. The cause was not found in this
  session.

- ``frozen``: judging the main flow's database makes ``[frozen] start``
  the final layout itself, which the check refuses; it applies to an ECO
  database only.
- ``record``: ``runs/signoff.csv`` holds the figures of the fifth routing's
  final database, and the synthesized cells (54,135 against 85,351) differ;
  ABC's buffers, which the floorplan removes, fell from 42,333 to 10,693,
  while the logic cells stayed at 43,422 against 43,004. The record is
  written again only from a final database of ``make signoff``.

The ``rtl`` check alone (``--only rtl``, ``-D stage=...``) on the main
flow's earlier databases places the change in the tree stage:

.. code-block:: text

   3_place.odb                          PASS  6 of 6 items (0 points left)
   4_cts.odb                            FAIL  16 registers differ, 97 undecided
   5_1_grt.odb                          FAIL  16 registers differ, 97 undecided
   4_cts.odb, tree stage rerun          FAIL  16 registers differ, 97 undecided
   without the far-sink buffers
   (variant ctsx, hook copy in /tmp)

The rerun's repair gave the same figures as the flow's (+0.148 ns, 166
chained rebuffer cells removed, +0.198 ns), so the far-sink buffers are not
the cause; the tree stage's timing repair, the removal of the rebuffer
chains or the hold repair is. A likely reading, not checked: the repaired
multiply and combine logic leaves 97 points that the proof does not decide
within its limits, which weakens the proof of the registers that synthesis
merged, so the merged ``first_row_equal[0]`` no longer proves equal and row
0 of the erasure register shows a difference that no reachable state has.

The mutants check caught 27 of 30 and 20 of 20 in control logic, with the
three survivors that the README lists.

7 Before and after
==================

.. code-block:: text

   Figure                          Fifth routing (06f3107)     Sixth routing (2b2d49a)
                                   final ECO database          main flow's database
   Setup WNS, slow corner          -0.090 ns (1 endpoint)      -0.208 ns (3 endpoints)
   Worst group                     lane 1 accumulator          lane 1 multiply (low_qq)
   Accumulator worst               -0.090 ns                   not below 0
   GRT reading, placement RC       -0.042 ns                   +0.051 ns
   Register clock pin slew, typ    159.03 ps (3 pins over)     passes
   rtl check                       pass                        fail (16 differ, 97 undecided)
   Mutants                         26 of 30, 20 of 20          27 of 30, 20 of 20
   Area after placement            1,037,373 um2               970,649 um2
   Area after global route         1,156,434 um2               1,153,998 um2

8 Diagnosis
===========

The two misses of the fifth routing are gone at their causes: the
accumulator's carry is mapped on its own and no longer fails, and clock pin
slew passes. The worst path moved to lane 1's multiply stage, which the
fifth routing had passed with 0.015 ns to spare: its cone lies over several
long wires, each behind a gate that is legal under the 1.05 ns data slew
limit, and the global route's estimate missed them by 0.26 ns. Neither
resizing nor an ECO buffer at one stage reaches such a cone. The next run
should keep each lane's multiply stage compact (its partial-product logic
beside its registers, for example a guide or region per lane), or tighten
the data slew limit so that the main flow buffers those wires, judged at
global route against sign-off's extraction rather than placement
estimates. The ECO's acceptance rule also rejected a slew repair of five
pins because it cost 19 ps of setup; on this database sign-off's electrical
check passed without it. The ``rtl`` check's new failure needs its own
diagnosis before the next routing.
