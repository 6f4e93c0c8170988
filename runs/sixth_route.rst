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
modules; the netlist's area grew from 1,266,650 to 1,276,959 um2 (0.8%).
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
