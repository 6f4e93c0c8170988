======================================
Glaze-BRX Burst Receiver Specification
======================================

1 Design
========

Glaze-BRX is the back end of a two-channel DOCSIS ATDMA upstream burst
receiver. It is hardened as one flat macro, ``glaze_brx``, on IHP SG13G2 and
placed six times in a row on the chip. Each channel takes equalizer-ready I/Q
symbols from the front end in the south-east notch, equalizes them with
sign-error LMS, slices them, marks impulse-noise erasures and packs the
decided bits into bytes for the Reed-Solomon decoder to the north. A register
port on its own clock and a mini-slot timestamp are chained through the row.

The ports, the register map and the behaviour seen at the ports are given in
the interface specification (Glaze-BRX Interface Specification). This document
gives the processing, its arithmetic and schedule, the memories, the floorplan
and the clocking.

2 Clocks, Resets and Modes
==========================

The macro has two clocks and two resets, and it is timed in two modes, as
listed in the following table.

============  ======  =====================  =========================================
Name          Kind    Value                  Use
============  ======  =====================  =========================================
rx_clk        clock   6.975 ns (143.36 MHz)  Datapath, memories, registers, timestamp
cfg_clk       clock   20 ns (50 MHz)         Register chain, asynchronous to rx_clk
rx_rst_n      reset   active low             rx_clk domain
cfg_rst_n     reset   active low             cfg_clk domain
func          mode    both clocks at speed   scan_en = 0, test_mode = 0
shift         mode    both clocks at 40 ns   scan_en = 1, test_mode = 1
============  ======  =====================  =========================================

Each reset pin is sampled by a two-stage synchronizer on its own clock, and a
third stage drives the domain's flops. Assertion and release both pass the
synchronizer, so the internal reset is a timed signal of its clock. The
second stage gives an in-reset flag one cycle before the reset acts, which
the logic without reset (the chain stage and the responder) uses to stop
trusting the domain it reads. In ``test_mode`` every flop's reset comes
straight from its pin. A reset pulse must last at least three cycles of its
clock to be seen.

3 Data Path
===========

3.1 Slot schedule
-----------------

A free-running counter counts the rx_clk phase from 0 to 27. Channel 0 owns
the slot that starts at phase 0 and channel 1 the slot that starts at phase
14. A sample waits in its channel's staging buffer and is issued at the
channel's next slot start. That issue cycle, s, is the sample's arrival for
the latency rule. One sample is issued per slot at most, which is
5.12 Msym/s per channel.

The two complex MAC lanes are shared by the channels. Lane 0 takes the even
taps and lane 1 the odd taps, one complex tap per lane per cycle, so a slot
issues for TAPS/2 cycles. In each issue cycle a lane reads a coefficient and
the samples for the product from flops, and the samples for the update are
fetched one cycle ahead. In the next cycle the lane applies the update that
the previous output's error drives, unless that output froze adaptation, and
registers the result into the lane's multiplier input register, from which
the coefficient bank is written one cycle later. Each 12x16 product takes two
stages between flops, because one stage does not close at the slow corner,
and an accumulate never shares a cycle with a multiply. TAPS is set to 16
(section 6). The cycle budget is given below for TAPS = 16, with TAPS = 24 and
28 in parentheses.

==========================================  ================================
Step                                        Registered at
==========================================  ================================
Issue of the last tap pair                  s+7 (s+11, s+13)
Last coefficient write                      s+9 (s+13, s+15)
Hit and freeze decision                     s+17 (s+21, s+23), limit s+28
Last coefficient write gated by the freeze  s+37 (s+41, s+43), limit s+44
Symbol passed to the store                  s+18 (s+22, s+24)
==========================================  ================================

The freeze decision of a sample is due within 28 cycles of its issue and
the last coefficient write that it gates within 44. The equalizer asserts
both limits in every slot.

3.2 Burst control
-----------------

A sample with ``start`` opens a burst and latches the channel's
configuration (main tap position M, LMS step, detector settings, guards and
the profile entry that ``profile`` selects) together with the burst
timestamp, which is the registered ``w_ts`` value in the cycle in which the
burst's first sample is issued. Register writes therefore take effect at the
next burst start. A sample with ``end`` closes the burst. The issue count p
runs from 0 at the burst's first sample.

A burst of N samples is followed by M flush slots that issue zero samples, so
exactly N + M issues are made. The output of issue p belongs to symbol
p - M. Outputs with p < M are discarded, so exactly N symbols are decided.
The next burst's first sample waits in staging during the flush.

A sample without ``start`` outside a burst is discarded as given in the
Glaze-BRX Interface Specification, section 2. A ``start`` flag on a sample
inside an open burst is ignored, and that sample belongs to the open burst.

3.3 Equalizer arithmetic
------------------------

Samples and outputs are 12-bit two's complement. Coefficients are 16-bit two's
complement with 14 fraction bits, so 1.0 is 16384. The delay line holds
TAPS + 1 complex samples x[0] to x[TAPS], where x[0] is the sample issued in
the current slot and x[k] the one issued k slots earlier in the burst. At a
burst start the delay line is cleared, every coefficient is set to 0 except
the main tap c[M], which is set to 1.0 (I = 16384, Q = 0), and any pending
update is dropped.

The output of issue p is computed with the coefficients after this slot's
update::

   A_I = sum over k < TAPS of  c_I[k] x_I[k] - c_Q[k] x_Q[k]
   A_Q = sum over k < TAPS of  c_I[k] x_Q[k] + c_Q[k] x_I[k]
   y_I = sat12((A_I + 8192) >> 14)
   y_Q = sat12((A_Q + 8192) >> 14)

The shift is arithmetic (floor), so the rounding is half-up, and sat12 limits
to -2048 and 2047. The accumulation is exact.

The update applied in the slot of issue p uses the error (e_I, e_Q) of the
output of issue p - 1 and the samples that produced it, which are now
x[k+1]. With s_I = -1 if e_I < 0 and +1 otherwise, and s_Q likewise::

   g_I = s_I x_I[k+1] + s_Q x_Q[k+1]
   g_Q = s_Q x_I[k+1] - s_I x_Q[k+1]
   c_I[k] = sat16(c_I[k] - (g_I >> step))
   c_Q[k] = sat16(c_Q[k] - (g_Q >> step))

The shift is arithmetic and sat16 limits to -32768 and 32767. The update is
applied only if the output of issue p - 1 was decided (p - 1 >= M), was made
from a burst sample and not a flush sample (p - 1 < N), and its symbol is not
frozen (section 3.5). No update is applied at the burst's first issue.

3.4 Slicer
----------

The profile's modulation sets the number of bits on each axis, n_I and n_Q,
as given in the following table. The constellations are rectangular grids of
odd multiples of 2048 / 2^n on each axis.

==========  ======  ======  ===============
Modulation  n_I     n_Q     Bits per symbol
==========  ======  ======  ===============
0 QPSK      1       1       2
1 8-QAM     2       1       3
2 16-QAM    2       2       4
3 32-QAM    3       2       5
4 64-QAM    3       3       6
==========  ======  ======  ===============

On an axis with n bits, the decision index m is the top n bits of y + 2048
(the top n bits of y with the sign bit inverted). The decided level d keeps
the top n bits of y, sets the next bit and clears the rest, and the error is
e = y - d, which lies in -2^(11-n) to 2^(11-n) - 1. The symbol's bits are
the Gray code of m_I (m xor m >> 1, most significant bit first) followed by
the Gray code of m_Q. The envelope is abs(y_I) + abs(y_Q).

3.5 Impulse detector
--------------------

For every decided symbol the detector forms the error power
P = e_I^2 + e_Q^2 and the envelope V. It keeps two running averages, A_P and
A_V, each loaded at the burst start with max(16, initial value) from the
channel's AVGINIT register. The limits are computed from the averages before
the symbol, with thresholds in unsigned 4.4 format::

   L_P = (A_P * thr_P) >> 4
   L_V = (A_V * thr_V) >> 4
   hit = (enable_P and P > L_P) or (enable_V and V > L_V)

After the comparison both averages are updated, hit or not, with the sample
clamped to its limit::

   X = min(P, L_P)
   A_P = max(16, A_P + ceil((X - A_P) / 2^shift_P))

and likewise for A_V. Because a hit symbol moves its average towards the
limit, and a threshold is at least 17/16, an average rises after repeated
hits until the detector releases. The floor of 16 keeps an average from
settling at 0, where every symbol would hit.

A hit at symbol h freezes adaptation for the symbols h to h + T of its burst,
where T is the burst's trailing guard. Symbol i of a burst is erased when a
hit h of the same burst lies in h - L <= i <= h + T, where L is the burst's
leading guard.

3.6 Symbol store
----------------

Each channel's symbol memory is a circular buffer of 256 words. A header
word (modulation, codeword length, burst timestamp) is written at each burst
start, then one word per decided symbol (bits, burst-end flag). The erasure
bit of every stored word is kept in a 256-bit register beside the memory, so
a symbol's erasure never depends on when it leaves. A hit at symbol h sets
the bits of the up to L stored symbols before it in its burst, and the hit
symbol and symbols h + 1 to h + T are written with the bit set. The range
set takes three cycles, and no symbol is read while one is in flight. A
symbol is released to the
packer once the symbol L places later in its burst has been decided, or its
burst has ended, so its bit is final when it is read. A burst is treated as
ended once a later burst's header stands in the store. Symbol indices are
counts within the burst, never memory addresses.

If the store is full when a symbol must be written, the channel drops
symbols up to the next burst start, the packer finishes the open codeword
with every byte erased, and a sticky overflow status bit is set.

3.7 Byte packer and output stage
--------------------------------

The packer appends each symbol's bits to the burst's bit string and cuts it
into bytes, most significant bit first. The last byte of a burst is padded
with zero bits. A byte is erased when any symbol with a bit in it is erased.
The bytes of a burst form codewords of the profile's length, and the last
codeword of a burst may be shorter. Every byte of a burst carries the burst
timestamp.

The byte memory holds two halves of 128 words, each one codeword of up to
255 bytes, two 9-bit bytes (data and erasure) per word. The packer fills one
half while the output stage drains the other. A half is drained only when its
codeword is complete. If both halves are full when a codeword must start, the
packer stops taking symbols and the symbol store fills.

3.8 Unit boundaries
-------------------

The units and their owners in the RTL are given in the following table.

=====================  ============  ==========================================
Module                 Instances     Function
=====================  ============  ==========================================
brx_frame_counter      1             Phase 0 to 27, slot start strobes
brx_staging            2             Skid buffer, burst control, configuration snapshot
brx_equalizer          1             Coefficient banks, delay lines, two MAC lanes, LMS
brx_slicer             2             Decision, error, envelope
brx_detector           2             Averages, hit, freeze, update command
brx_symbol_store       2             Symbol memory, erasure register, release
brx_packer             2             Bytes, codewords, byte memory writes
brx_output_stage       2             Byte memory reads, byte stream
brx_chain              1             Register chain stage and cfg_clk request side
brx_responder          1             rx_clk side of the register handshake
brx_regfile            1             Registers, profile table, coefficient reads
brx_sram               4             Memory wrapper
brx_clock_gate         many          Clock gate wrapper
brx_sync               several       Synchronizer wrapper
brx_reset_sync         2             Reset synchronizer
=====================  ============  ==========================================

The staging unit presents each issue as a one-cycle strobe with the sample
and four flags: the burst's first issue, a discarded output (p < M), a flush
sample (p >= N) and the burst's last issue. With the strobe of a burst's
first issue it loads the burst snapshot, which holds until the next burst's
first issue. The detector passes each decided symbol to the store as a
one-cycle strobe with its bits, its hit flag and the burst's first and last
flags, and it returns to the equalizer one update command per output (apply,
and the signs of e_I and e_Q) before the channel's next slot.

4 Memories
==========

All four memories are ``RM_IHPSG13_1P_256x32_c2_bm_bist`` behind the
``brx_sram`` wrapper, with the BIST port tied off and ``A_DLY`` tied to 1.

==========================  =============================================
Instance                    Holds
==========================  =============================================
u_sym0, u_sym1              Header and symbol words of channel 0 and 1
u_byte0, u_byte1            Bytes and erasure flags, two codeword halves
==========================  =============================================

The slow-corner clock-to-output of these memories is 5.1 ns, so read data is
captured two cycles after the read and no access to the same memory is made
in between. The constraints state this as a two-cycle path from each
memory's outputs, and the wrapper asserts the rule. The memories' input hold
is 0.33 to 0.94 ns, so their clock pins are taken from the tree about 0.6 ns
(slow corner) ahead of the wrapper's flops.

5 Register Port
===============

The register chain runs on cfg_clk, and the registers live in the rx_clk
domain. A request enters on ``w_req_`` and is registered. If its hop count is
0 this instance takes it, otherwise it leaves on ``e_req_`` with the hop
count decremented. Responses pass from ``w_rsp_`` to ``e_rsp_`` through one
register, where this instance merges its own. The chain stage has no reset,
so it keeps forwarding while this instance's cfg_clk logic is in reset.

A taken request is held on the cfg_clk side, which raises a request level.
The level is synchronized into rx_clk, where the responder performs the
access, holds the read data and the error bit, and raises an acknowledge
level, which is synchronized back. Both levels return to 0 before the next
request. The request fields and the response are stable while they are
sampled. The responder has no reset, because it only follows the
synchronized request level, and it answers with ``error`` set while the
rx_clk domain is in reset, so the outcome always travels in the handshake.
The timestamp chain is one rx_clk register with no reset.

6 Size and Floorplan
====================

6.1 Size
--------

TAPS is the sizing parameter, allowed from 16 to 28. The first full
synthesis at TAPS = 24 gave 43,334 cells in the flow's netlist (buffers and
tie cells aside), against a planned 30,000. A tap costs about 270 cells
over both channels, because the MAC lanes, the detectors and the byte path
do not scale with it, so TAPS = 16 comes nearest the planned size. At
TAPS = 16 the placed netlist holds 41,199 cells and 5,857 flops (run record
"Placement of the TAPS = 16 netlist").

6.2 Outline
-----------

The outline is a 3:2 rectangle W by H less a south-east notch of W/4 by
H/3. The die is drawn as the L-shaped polygon itself, so the notch lies
outside the macro and holds no row, cell, wire, strap or fill. The outline
is sized from the standard-cell area of netlist 8293c03 (the netlist of
release 1.2), the spare cells (section 6.4) and the four memories, at 53%
utilization of the L-shaped core. The standard-cell area is taken on the
floorplan stage after scan replacement and counted as the floorplan check
counts it, with every flop as its scan flop and with buffers, delay cells
and tie cells left out. The flow takes the sum of the standard-cell and
spare areas as ``OUTLINE_CELL_AREA``. The core area is
(W - 2m_x)(H - 2m_y) - WH/12 with W = 1.5H, which is solved for H and
snapped to rows (3.78 um) and sites (0.48 um).

Releases 1.0 to 1.2 used an outline sized at RTL freeze from 709,640 um2 of
standard cells. The changes that followed the freeze (section 8) brought
the netlist to 756,002 um2, which filled 55.8% of that outline's core, so
the outline of release 1.3 is sized again from the netlist as it stands.
The figures of both outlines are given in the following table.

==================================  ======================  ======================
Figure                              Releases 1.0 to 1.2     Release 1.3
==================================  ======================  ======================
Standard cells, scan flops          709,640 um2             756,002 um2
Spare cells                         none                    17,396 um2
OUTLINE_CELL_AREA                   709,640 um2             773,399 um2
Memory area (4 x 416.64 x 118.78)   197,954 um2             197,954 um2
L-shaped core area                  1,711,554 um2           1,830,073 um2
Die, W x H                          1683.84 x 1122.66 um    1740.48 x 1160.46 um
Bounding box, notch included        1,890,380 um2           2,019,757 um2
Notch                               420.96 x 374.22 um      434.88 x 385.56 um
Utilization at floorplan            53.2%                   53.1%
==================================  ======================  ======================

The bounding box is within the specification's goal of at most
2,034,000 um2. Abutted macros are placed at a row pitch equal to the die
width (1740.48 um). The floorplan check holds the starting utilization to
53% within 0.5 points, where it allowed 3 points before release 1.3, and it
counts spare cells as starting cells.

The regions, the order of the pins along each edge, the power grid pitch
and the clock plan are unchanged. The pin offsets, strap positions, memory
strips and notch are recomputed by the flow scripts from the outline. The
larger outline lengthens the clock tree, so the insertion delay is checked
against the cap on the tree-stage database before routing, and again on the
final database (``make check-insertion``). If the tree-stage check misses
the cap, the tree falls back to an sg13g2_buf_16 root over an sg13g2_buf_8
tree and sg13g2_buf_2 leaves, with the clock slew repair.

6.3 Regions and pins
--------------------

The regions follow the data flow. The symbol memories form one strip flush
with the south edge at the west end, mirrored so that their pins face
north. The byte memories form one strip flush with the north edge at the
west end, with their pins facing south. Each memory has a 20 um halo, and
at least 40 um of rows lie along each strip's pin edge for the wrappers'
registers. The sample pins of channel 0 lie on the notch's west edge and
those of channel 1 on its north edge. The byte pins lie on the north edge
east of the byte strip. The chained pins lie on the west and east edges
between H/3 and about 0.75H, and every east output has the same offset,
layer and width as its west input. Clock, reset and scan pins lie on the
south edge between the symbol strip and the notch. Pins on vertical edges
use Metal3 and pins on horizontal edges Metal2.

6.4 Spare cells
---------------

Spare cells are placed for metal-only changes. The macro holds 68 spare
clusters of 255.83 um2 each, 17,396 um2 in all, which is 2.3% of the
standard-cell area. The gates of a cluster cover the usual metal-only fixes
(an inversion, a gating term, a multiplexer select, a parity or compare bit,
a buffer that splits a load), and its two flops allow a pipeline stage or a
state bit. Each cluster contains the 16 cells of the following table in two
adjacent rows, about 34 um wide and 7.56 um tall.

================  =====  ======================  ========================================
Cell              Count  Function                Inputs
================  =====  ======================  ========================================
sg13g2_sdfrbpq_1  2      Scan flop with reset    D to tie-low 0, RESET_B to tie-high
sg13g2_inv_2      2      Inverter                Tie-low 0
sg13g2_nand2_1    2      2-input NAND            Tie-low 0
sg13g2_nor2_1     2      2-input NOR             Tie-low 1
sg13g2_a21oi_1    1      AND-OR-invert           Tie-low 1
sg13g2_mux2_1     1      2-input multiplexer     A0 to tie-low 1, A1 and S to tie-low 2
sg13g2_xor2_1     1      2-input XOR             Tie-low 2
sg13g2_buf_4      1      Buffer                  Tie-low 2
sg13g2_tiehi      1      Tie-high                None
sg13g2_tielo      3      Tie-low 0, 1 and 2      None
================  =====  ======================  ========================================

Every gate input is tied low and every gate output is left open. Each tie
cell drives at most 8 inputs, which is the Liberty fan-out limit. Tie-low 0
and tie-low 1 drive 8 inputs each, tie-low 2 drives 5 and the tie-high
drives the two flops' RESET_B.

A spare flop holds 0, with its data tied low and its reset held inactive
through the tie-high. The spare flops are stitched into the scan chains like
every other flop, so every flop stays on a chain and a change that uses a
spare flop needs no new stitching. The flops of the west and east chain
clusters are clocked by cfg_clk and stitched into chain 7, because 79 of the
103 chained pin pairs are register-port signals on cfg_clk. Every other
spare flop is clocked by rx_clk and lies on chains 0 to 6.

The timing repair of the flow stops (RSZ-3006) when it has to split a net
that has a don't-touch load, so no spare flop pin sits on a shared net. The
scan data input of each spare flop is fed through a delay cell of its own
(sg13g2_dlygate4sd3_1, named ``scan_hold_<flop>``), which also keeps the
shift path's hold met without a repair buffer at the spare, and the two scan
enable pins of each cluster are fed through an sg13g2_buf_1
(``scan_enable_<cluster>``). These 204 cells are ordinary cells that repair
may resize or move. The clock pins join the tree, which timing repair
leaves alone, and the data and reset pins are on the cluster's own tie
nets.

Of the 68 clusters, 63 lie on a staggered grid over the L. The grid has ten
rows, the outer two 12 um inside the core edges, and six column pitches
across the core, with alternate rows shifted by half a pitch. A grid point
that falls in the notch, or on a memory strip with its 20 um halo, moves to
the nearest edge outside it with 20 um of clearance, and a point within
80 um of an earlier one is dropped. The other five clusters are placed
beside the port groups (the byte outputs on the north edge, the west chain,
the east chain, the channel 0 samples on the notch's west edge and the
channel 1 samples on its north edge).

Modelled over this outline, every standard-cell row lies within about
145 um of Manhattan route of a cluster (about 136 um in a straight line).
The spare report gives the measured figure on each database. A metal-only
change must therefore budget up to about 300 um of added wire on a path
through a spare, there and back. A reach of 120 um would need about 100
clusters, 3.4% of the cell area, so the reach is stated and not tightened.

The clusters are created right after global placement and before scan
stitching, and they are fixed in place. Each cell is named
``spare_<site>_<cell>``, where the site is g00 to g62, bytes, west, east,
smp0 or smp1. Gates and tie cells are marked don't-touch when they are created.
The flops are marked don't-touch once the chains are stitched, so that
placement repair cannot resize a fixed flop over its neighbour. They are
freed just before the clock tree is built, because the tree builder stops on
a don't-touch sink, and the tree stage's script marks them don't-touch again
before timing repair. Every later stage (placement, clock tree,
routing, the timing ECO and its rounds, and the final stage) keeps the
spares, and no repair resizes them.

``make check-spares`` reports the spares of a database by kind and by
clock, the largest Manhattan distance from any row to the nearest spare of
each kind, the fan-out of each tie cell, and whether each spare is fixed
and don't-touch. It fails when a cluster or a cell is missing or a spare
input floats. The check and its bad case (``make check-spares-bad``) run in
``make signoff``, and CI runs both on the placed database.

7 Power Grid and Clock Tree
===========================

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, which are the macro's supply pins. TopMetal2 is left to the chip.
Signals route on Metal2 to Metal5. A budget of 50 mW at 1.2 V over the core
draws 0.085 uA per um of Metal1 rail, so a rail fed every 100.8 um by the
TopMetal1 straps drops about 0.03 mV, far inside the 3% limit. The
TopMetal1 pitch is therefore set by the via stacks that each strap costs
the routing layers below. Metal5 straps every 151.2 um tie the TopMetal1
straps across. Over each memory, Metal5 straps every 20 um cross its Metal4
supply pins (VDD!, VDDARRAY!, VSS!) and join TopMetal1.

The rx_clk tree is rooted at its south pin and reaches the four memories and
every flop. The memories' clock pins are taken from the tree about 0.6 ns
ahead of the wrappers' flops, because the memories' input hold is 0.33 to
0.94 ns. The trial tree on the placed database of the TAPS = 16 netlist gave
flop arrivals of 1.616 to 1.896 ns at the slow corner, within the 2.7 ns
cap, and a memory lead of 0.53 to 0.58 ns (run record "Placement of the
TAPS = 16 netlist").

The tree is built of small buffers, with no dummy loads. Release 1.1's tree
was all sg13g2_buf_16, and its clock buffers drew 29.7 of the 61.8 mW of
the sustained workload, where the grid above is planned for 50 mW. Release
1.2 used an sg13g2_buf_8 root, sg13g2_buf_4 H-trees and sg13g2_buf_2 leaf
clusters of at most eight flops within 40 um, at 2.63 ns of insertion on
its outline (run record "Power recovery and release 1.2, netlist 8293c03",
section 2). On the outline of section 6.2 that tree reached 3.03 ns, so
release 1.3 roots the tree at an sg13g2_buf_16 and characterizes its wire
segments with sg13g2_buf_8, with the same leaves. The builder then took
the root's size for most tree levels: the final database holds 719
sg13g2_buf_16 and 168 sg13g2_buf_8 between the roots and the leaves. The tree builder pads every gated subtree and the register
tree with delay buffers to meet the latest branch, and it pads about twice
what is needed, so the tree stage removes the surplus from the root down
until each group of sinks meets the latest unpadded branch. Registers that
the builder hangs straight on a branch buffer get a leaf buffer of their
own, and a clock buffer whose loads see over 150 ps of slew at the slow
corner is upsized. On the tree-stage database this gave 2.51 ns and an
estimated 46.9 mW (run record "Release 1.3, outline and spare cells",
section 2).

8 RTL Freeze
============

The RTL is frozen at commit 48251ee. Its last changes came from the routed
databases of netlists 3de9a37 and 3e263c9. The coefficient readback became
a two-cycle read with a one-hot select register, because its one-cycle
select missed setup by 0.944 ns and its encoded two-cycle select by
0.508 ns at the slow corner. The byte timestamp is registered with the byte,
because its output path missed its budget by 0.072 ns. The last commit
only rewrote the select's indexing for Icarus, with the same logic. Line
and branch coverage (99.4% and 97.9%) is checked on every landing. A later
RTL change must cite a failing test, a review finding or a sign-off report.

One change followed the freeze, from the whole sign-off run on the ECO
database of the third routing (netlist 62449ff), which missed setup by
0.713 ns at the slow corner on the equalizer's read and readback selects.
Each select net reached both coefficient banks and ran several hundred
micrometres. The pair selects are now registered once per bank and per
multiplexer (even coefficient, odd coefficient, sample, fetch), the
readback tap select once per bank group, and the readback group pick once
per half word, and each bank has its own multiplexer, so only the selected
words travel to the lanes. Synthesis is kept from merging the copies by a
keep attribute that its first step sets on their registers. Latency is
unchanged: the freeze decision at s+17 and the last gated write at s+37
stay within their limits of s+28 and s+44, and the equalizer's assertions
of both limits stay in the testbench.

A second change followed, from the whole sign-off run on the ECO database
of the fourth routing (netlist 597381e), which missed setup by 0.523 ns at
the slow corner on the MAC lanes' coefficient update, where the step size
selected the gradient's arithmetic shift through a fanout tree ahead of the
subtraction and the saturation, and whose global route read 0.73 ns short
on the impulse detectors' squarer behind its I/Q select. Each lane now
shifts the gradient in its read stage and registers the shifted value, so
that the update stage holds only the subtraction, the saturation and the
burst-start multiplexer. Each detector squares I and Q in two squarers and
registers the one that the select picks, and its limit's shift-and-add
step forms the sum from the registers alone, with the threshold bit picking
the sum or the shifted product after the adder (the same run read
-0.09 ns on that step, where the bit gated the adder's input). Global
routing of that RTL then read -0.89 ns on the lanes' accumulators, where
the clear's fanout gated the adder's input, and -0.63 ns after the tree on
the multipliers, whose coefficient register also drove the long write nets
to the banks. Each accumulator now forms its sum from the registers and the
clear picks the term or the sum after the adder, and each lane registers
its updated coefficient twice, once for the multipliers and once for the
bank, kept apart in synthesis like the select copies. The changes keep
every value to the bit and the cycle, so the latencies and the limits above
are unchanged.

A third change followed, from the whole sign-off run on the last setup
round of the fifth routing (netlist 06f3107), which missed setup by
0.090 ns at the slow corner on one endpoint of lane 1's accumulator (term_i
to acc_i[30]). The path held about 30 stages of ripple carry: synthesis
maps the design flat in one ABC run, whose area recovery relaxes every
path up to the design's longest, and so undid the parallel-prefix carry of
the accumulator's adder. Each accumulator's adder is now the module
brx_acc_adder, which synthesis keeps whole, so that ABC maps it on its own.
Synthesized alone, the lane's accumulate path read 3.09 ns with the kept
adder against 4.30 ns flat (slow corner, ideal wires), for 1% more lane
area. The sum is unchanged to the bit and the cycle.

Global routing of that netlist (3007722) then read -0.44 ns at the slow
corner on lane 0's step register, behind the sequencer's read_channel: the
slot owner's fetch mask, error signs and step size were selected for both
lanes from that one register, about 900 um from lane 0's gradient adder.
Each lane now has its own registered copies of read_channel and of the
first-pair flag, kept apart in synthesis like the select copies, and masks
and selects its inputs through them. The copies equal the shared registers
from the first slot start on; before it the read stage is idle and the
lanes' results are not used, so the copies have no reset and every output
is unchanged to the bit and the cycle.

Placement of that netlist (c1ffb58) read -2.59 ns from the staging unit's
iss_first through the fetch mask, the gradient adder and the shift. A
masked update sample is zero, and its gradient is zero for either error
sign, so each lane now takes its update sample unmasked with the mask as
an input of its own, which clears the step register; lane 1's read sample,
registered straight away, is masked as before. The combine stage's
four-operand sums became the module brx_term_adder, kept whole in
synthesis like the accumulator's adder, since the tree stage of netlist
3007722 ended on them. Every value is unchanged to the bit and the cycle.

A fourth change followed, from the sign-off run on the main flow's routed
database of the sixth routing (netlist 2b2d49a), which missed setup by
0.208 ns at the slow corner on lane 1's multiply stage (mul_coef[19] to
low_qq[20]). On the placed database that path ran through 1.6 ns of fanout
buffers behind the lane's one coefficient register, which fed all four
products of each coefficient half, and then about 20 stages of the
product's final carry. Each of a lane's eight partial products is now the
module brx_part_multiplier, kept whole in synthesis like the adders, and
each coefficient half is registered twice, once for the two products of
each combine sum, kept apart in synthesis like the select copies, so that
a register bit drives two multipliers. The lane synthesized alone read
2.92 ns of slack on the high-half products and 3.39 ns on the low-half
products, against 2.76 ns before (slow corner, ideal wires), for 7.8% more
lane area (102,820 against 95,394 um2) and 32 more registers a lane. A
first form of the change, with a coefficient and a sample register for
every product (netlist 353031d), met setup at sign-off but took the
starting utilization over the L-shaped core to 56.5%, outside the
floorplan check's 53% within 3 points. Every value is unchanged to the bit
and the cycle.

A fifth change followed, from the sign-off rtl check on the databases of
netlist ea02d20, which reported the next states of row 0 of channel 0's
erasure register (erasure[0] to [15]) as different from the RTL, with no
counterexample, on the placed, main routed and final ECO databases, and
passed on the tree stage's, while the equivalence check proved each of
those databases equal to the synthesized netlist. The symbol store's row
and column masks held four registers whose next state is a constant (row 0
above the first row, row 15 below the last, column 15 from the first
column, column 0 to the last) and two pairs of registers with the same
next state (row 0 equal to the first row and row 1 above it; row 14 below
the last row and row 15 equal to it). Synthesis removed the constants and
merged each pair, and kept a different name of the first pair in each
channel. The four constants are now constants in the RTL, and each pair is
one register. Against that RTL the rtl check passed on the placed, tree
stage, main routed, main final and final ECO databases of netlist ea02d20,
and left one compare point to its random runs where about 100 had rested
on them. From reset on, every value is unchanged to the bit and the cycle:
the mask registers load on every clock, and the erasure register reads
them only while a marking that started after reset is in its third cycle.

The outline fixed at the freeze served releases 1.0 to 1.2. Section 6.2
gives its figures beside those of the outline of release 1.3, which is
sized from netlist 8293c03.

9 Metal Revision
================

Release 1.4 is a metal revision of release 1.3. The ID register's revision
field, bits [15:8], reads 0x02 in place of 0x01. The RTL of the revision is
release 1.3's RTL with ``ID_VALUE`` changed, kept as a patch in ``eco/`` of
the release commit, and the layout is release 1.3's final database with
spare gates wired in. Cells, placement, clock tree, pins and base layers are
unchanged.

The change exchanges response bits 8 and 9 at the data inputs of the
response register while the access address is 0x00 and no coefficient read
is pending. The second condition is needed because a coefficient read keeps
the coefficient's address in the address register, and with the select on
the address alone the equivalence of next states, which starts from any
register state, would not hold. Bit 9 takes the exchange through a
multiplexer. Bit 8 is forced low while the select is high, which equals the
exchange because the old ID read drives bit 9 low. One cluster beside the
address register decodes address 0x00 into two low-active halves, and one
beside the response register combines them with the inverted
``coef_pending`` and drives the two data inputs.

The revision's wires are routed on Metal2 and Metal3. The address
register's bit 1 gains a load, and its old wire runs on Metal4 and Metal5.
It keeps that wire and gains a branch on Metal2 and Metal3 from its nearest
old pin, so Via3 and every layer above are unchanged. Routed again in full
on Metal2 and Metal3, it missed setup at the exchange by 0.016 ns.

10 Fold-back
============

Release 1.5 is the next base layout. Its RTL carries release 1.4's change
as a constant: ``ID_VALUE`` gives the revision field 0x03, so that software
and production test can tell it from release 1.3 (0x01) and release 1.4
(0x02). No other RTL changes with it. The reference model's revision, the
two cases that read the ID (``coef`` and ``cfgreset``, generated again from
the model) and the row testbench's expected ID change with it, and the
main testbench stays as it is.

Release 1.4's patches applied only to release 1.3's RTL, so the revision's
stages left ``make signoff``, which builds the base layout and its checks
again. Release 1.4 is built by ``make signoff`` of its own commit, 48577dc,
and release 1.3 by that of fab3d6d. The metal-revision stages stay for a
later revision: the connect step with its spare selection, which sources
the revision's change list, the scratch route and splice, and the
used-spare check with its bad cases. Release 1.4's change list is kept as a
test case of those stages (``tests/cases/revision_change_1_4.tcl``).

11 Clock Gates
==============

11.1 Gated groups
-----------------

Release 1.5 clocks the registers that load rarely through their own clock
gates. Release 1.3 clocked 276 register groups (1,583 bits) on every cycle
whose outputs changed on fewer than 5% of the workload's cycles, and they
drew 8.39 mW at the typical corner with their clock pins. A group of four
or more bits that loads under one condition has one ``brx_clock_gate``
(``sg13g2_slgcp_1``), and the group loads on every edge of the gated clock.
The design holds 93 gates, 63 of them from release 1.3 and the 30 new ones
given in the following table. Bits are the flops of the synthesized
netlist, per instance.

==========================  =======================  ====  ===================================================
Unit                        Gate                     Bits  Enable
==========================  =======================  ====  ===================================================
staging (each channel)      ``u_snapshot_gate``        92  ``begin_burst``
staging (each channel)      ``u_timestamp_gate``       24  ``iss_valid & iss_first``
staging (each channel)      ``u_issue_gate``           29  ``slot_start | iss_valid`` (1)
equalizer (each channel)    ``u_context_gate``          4  ``iss_valid[c]``
equalizer                   ``u_request_gate``         36  ``coef_rd_valid``
equalizer                   ``u_group_gate``          136  ``request_pending`` (2)
equalizer                   ``u_data_gate``            32  ``group_valid``
detector (each channel)     ``u_average_gate``         38  ``burst_start | step_valid``
symbol store (each)         ``u_pending_gate``          8  ``sym_valid``
symbol store (each)         ``u_write_gate``           33  ``state != IDLE`` (2)
symbol store (each)         ``u_points_gate``          17  ``points_stale`` (3)
symbol store (each)         ``u_masks_gate``           91  ``masks_stale`` (3)
packer (each)               ``u_bits_gate``            30  ``word_valid | burst_end`` (2)
packer (each)               ``u_count_gate``           10  ``state == DRAIN`` (2)
output stage (each)         ``u_read_gate``             8  ``half_complete != 0`` (2)
output stage (each)         ``u_byte_gate``            36  ``fifo_count != 0`` (2)
register file               ``u_coef_gate``             6  ``access_valid`` (2)
==========================  =======================  ====  ===================================================

Every enable is a register or one gate after registers, because the
enable is captured at the gate's clock pin, 0.3 to 0.7 ns earlier in the
tree than the registers behind it. A register with a reset has the reset
term (``~rst_n`` of its domain) in its gate's enable as well, so that a
reset that is already low at power-up still reaches it. The notes are as
follows.

1. The issue strobes load every cycle. Every strobe field is zero while
   ``iss_valid`` is low, so holding them then gives the value that a load
   would.
2. The exact load condition is deeper than one gate, or contains an input
   port. The gate opens on a registered superset of it and the exact
   condition stays on the group's hold multiplexers. The output stage's byte
   registers load on a transfer, whose condition contains ``byteN_ready``.
   On a gate enable the port would be captured about 0.7 ns ahead of the
   other port registers, so the gate opens while a word waits
   (``fifo_count != 0``) and ``byteN_ready`` stays on the multiplexers.
3. The end points and row masks of the symbol store are loaded every cycle
   from the write pointer, the burst index and the lead guard. A flag
   register (``points_stale``) is set in the cycle after any of these can
   move, and a second one a cycle later (``masks_stale``), so each bank is
   clocked only when its inputs have moved. Both flags reset to 1, because
   a test-mode reset moves the pointers without a clock edge.

The candidates left on the free-running clock are given in the following
table.

====================================================  =====  =============================================
Register                                               Bits  Reason
====================================================  =====  =============================================
staging ``head``, ``tail``                               56  skid entries, whose load contains
                                                             ``smpN_valid``, and no registered superset
                                                             is idle often
staging ``state``, ``issue_count``, ``flush_left``        3  fewer than four bits each
detector ``square``, ``square_prev``, ``clamp_p``        62  loaded every cycle with no load condition,
                                                             held only because the slicer holds its
                                                             outputs
detector ``freeze_count``                                 8  condition contains the limit compare,
                                                             several gates deep
chain ``in_*``, ``e_req_*``, ``e_rsp_*``               3-32  loaded from the west chain ports on every
                                                             cfg_clk edge or under ``w_rsp_valid``
symbol store ``stored``, ``read_pointer``                16  the read grant takes the pointer compare, and
                                                             its one registered superset is high most of
                                                             the time
output stage ``tag_delayed``, ``tag_captured``            8  loaded every cycle from the packer's half
                                                             lengths, for 0.05 mW in all
flags of every unit                                     1-3  fewer than four bits
====================================================  =====  =============================================

11.2 Test enable
----------------

The test enable of every gate is ``scan_en`` alone. In shift every gate
passes every edge. In a test-mode capture (``test_mode`` high, ``scan_en``
low) each gate follows its functional enable, so scan can observe a fault
on an enable or on a reset term. ``make scan-capture`` shifts a state into
the chains that holds up to four gates' enables low, captures once and
checks that the flops behind them held, then captures with the enables
high and checks that they loaded. Its bad case ties the chosen gates'
scan enable high.

11.3 Memory pins
----------------

The memories' Liberty gives the 64 fF limit of ``A_DOUT`` to the bus and
not to its pins, so the SDC of every mode holds each memory output to
51.2 fF, the limit less the flow's 20% capacitance margin. Repair leaves
the nets that a memory drives as they are, so the tree stage buffers at
the pin every memory output whose estimated load is over 35 fF. Memory
inputs have a 0.5952 ns slew limit, which OpenSTA cannot take on a pin
from the SDC. The tree stage buffers every memory input whose estimated
slew is over 0.30 ns at the pin, because routing and extraction add up to
about 40% to the estimate, and every address input, so that the memories'
address decoder gates see a net of a few micrometres and stay within the
kit's antenna ratio. The post-route ECO keeps its memory buffering
as a backstop, and ``make check-memory-buffers`` requires it to find no
pin.

11.4 Outline
------------

Removing the hold multiplexers took 4,797 um2 (0.6%) from the floorplan
stage's cell area on the first trial, 751,205 um2 against 756,002 um2 for netlist 8293c03. On
the outline of section 6.2 the starting utilization is 52.8% on the first trial and 52.9% on the first run, within the
0.5 point tolerance of 53%, so release 1.3's outline, pins and row pitch of
1740.48 um stay.
