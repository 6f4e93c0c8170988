===========================
Glaze-BRX Integration Notes
===========================

1 Design
========

Glaze-BRX is the back end of a two-channel DOCSIS ATDMA upstream burst
receiver, hardened as the flat macro ``glaze_brx`` on IHP SG13G2. The chip
places six instances in a row. Each instance takes the symbols of its channel
pair from a front end macro in its south-east notch and passes bytes with
erasure flags to the Reed-Solomon decoder to its north. A register port on
cfg_clk (50 MHz) and a 24-bit mini-slot timestamp on rx_clk (143.36 MHz) are
chained from west to east through the row. The processing is given in the
Glaze-BRX Burst Receiver Specification, and the behaviour at the ports in the
Glaze-BRX Interface Specification.

The macro is a 1740.48 um by 1160.46 um rectangle less a notch of 434.88 um by
385.56 um at its south-east corner, 1,852,085 um2 in all (Glaze-BRX Burst
Receiver Specification, section 6.2). Its origin is the south-west corner. The
four 256x32 memories form two strips at the west end, the symbol memories
along the south edge and the byte memories along the north edge. Spare cells
for metal-only changes are spread over the whole L (section 10).

The views handed to the chip are listed in the following table. They are
written by ``make views`` from the final database. CORNER stands for
slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C, and MODE for func or shift.

===========================  =================================================
View                         Contents
===========================  =================================================
``glaze_brx.gds``            Layout, with the kit's memory and cell layouts
``glaze_brx.lef``            Abstract with antenna data, notch outside
``glaze_brx.v``              Netlist without supply pins and filler cells
``glaze_brx_CORNER.spef``    Parasitics at the slow, typical and fast corners
``glaze_brx_CORNER_*.lib``   Early and late models at each corner (section 11)
``glaze_brx_MODE.sdc``       Constraints of the func and shift modes
``glaze_brx_insertion.txt``  Clock arrivals at each corner (section 5)
===========================  =================================================

2 Placement in the Row
======================

2.1 Abutment
------------

Every instance is placed in R0, and the six instances abut west to east with
no gap at a pitch of 1740.48 um. The row is 10,442.88 um wide and 1160.46 um
tall. Each chained output on the east edge has exactly the offset, layer and
width of its west input, and each pin reaches 1.00 um into the macro from its
edge. The east pin of one instance and the west pin of the next form one
Metal3 segment of 2.00 um across the shared edge, and the register and
timestamp chains connect without routing. The abstract allows mirroring, but
no instance of the row may be flipped, because a mirrored instance would turn
its chained outputs to the west.

Two copies of the final GDS placed as in the row give no marker with the
kit's KLayout deck (main rules) in a window over the full height around the
shared edge, from 40 um west of it to 40 um east of the west ends of the
east copy's memory strips, which holds the strips' west corners and halos.
All 103 chained pairs touch on Metal3, and no other shapes of the two copies
touch. These figures are from ``make check-abutment`` in the sign-off run of
release 1.3 (run record "Release 1.3, outline and spare cells", section 4;
the check is described in run record "Release 1.1, netlist 8293c03", section
2.1). The density and extra rules were not run across the edge.

2.2 Notch and front end
-----------------------

The notch of each instance holds that instance's front end. It is bounded by
its own instance on the west and north and by the west edge of the next
instance on the east, where that edge carries no pin. The notch opens to the
south, and at the east end of the row also to the east. The front end's supply
and every connection other than the sample ports must come from the south.
Channel 0 samples (``smp0_``) enter on the notch's west edge on Metal3, and
channel 1 samples (``smp1_``) on its north edge on Metal2 (section 3). The
macro has no cell, wire, strap or fill in the notch. The front end, its supply
and its wiring to the sample pins belong to the chip.

2.3 Keep-outs and blockages
---------------------------

Over the L the abstract obstructs every routing layer from Metal1 to
TopMetal1, less a gap of one spacing around each pin. The chip can route over
the macro only on TopMetal2, and it reaches each signal pin from outside the
macro's edge. Nothing in the abstract reaches into the notch. Inside the macro
the notch carries a hard placement blockage and an obstruction on every layer,
and each memory has a 20 um halo. These are the macro's own and ask nothing of
the chip.

3 Pins
======

The signal pins are given in the following table. Every pin is 1.00 um deep
from its edge. The west and east edges lie at x = 0 and 1740.48 um, the south
and north edges at y = 0 and 1160.46 um, the notch's west edge at
x = 1305.60 um and its north edge at y = 385.56 um. The offset is the centre of
a pin along its edge, in y on vertical edges and in x on horizontal ones, from
the macro's origin. On a bus it is given for bit 0 and the highest bit, and the
bits between rise in order. The exact shapes are in the abstract. The larger
outline moved every offset of release 1.2, and the order of the pins along
each edge is unchanged. The figures are read by ``make pin-table`` from the
final database of release 1.3 (run record "Release 1.3, outline and spare
cells", section 5) and agree with the abstract on every pin.

=======================  ===========  ======  ===================  ==========  ====  =======
Port                     Edge         Layer   Offset (um)          Width (um)  Dir   Clock
=======================  ===========  ======  ===================  ==========  ====  =======
w_req_addr[7:0]          West         Metal3  391.44 to 424.20     0.24        in    cfg_clk
w_req_hop[2:0]           West         Metal3  428.82 to 438.06     0.24        in    cfg_clk
w_req_valid              West         Metal3  442.68               0.24        in    cfg_clk
w_req_wdata[31:0]        West         Metal3  447.30 to 591.36     0.24        in    cfg_clk
w_req_write              West         Metal3  595.98               0.24        in    cfg_clk
w_rsp_error              West         Metal3  600.60               0.24        in    cfg_clk
w_rsp_rdata[31:0]        West         Metal3  605.22 to 749.28     0.24        in    cfg_clk
w_rsp_valid              West         Metal3  754.32               0.24        in    cfg_clk
w_ts[23:0]               West         Metal3  758.94 to 865.62     0.24        in    rx_clk
e_req_addr[7:0]          East         Metal3  391.44 to 424.20     0.24        out   cfg_clk
e_req_hop[2:0]           East         Metal3  428.82 to 438.06     0.24        out   cfg_clk
e_req_valid              East         Metal3  442.68               0.24        out   cfg_clk
e_req_wdata[31:0]        East         Metal3  447.30 to 591.36     0.24        out   cfg_clk
e_req_write              East         Metal3  595.98               0.24        out   cfg_clk
e_rsp_error              East         Metal3  600.60               0.24        out   cfg_clk
e_rsp_rdata[31:0]        East         Metal3  605.22 to 749.28     0.24        out   cfg_clk
e_rsp_valid              East         Metal3  754.32               0.24        out   cfg_clk
e_ts[23:0]               East         Metal3  758.94 to 865.62     0.24        out   rx_clk
byte0_cw_end             North        Metal2  908.16               0.24        out   rx_clk
byte0_cw_start           North        Metal2  919.20               0.24        out   rx_clk
byte0_data[7:0]          North        Metal2  930.24 to 1007.52    0.24        out   rx_clk
byte0_erasure            North        Metal2  1018.56              0.24        out   rx_clk
byte0_ready              North        Metal2  1029.60              0.24        in    rx_clk
byte0_timestamp[23:0]    North        Metal2  1040.64 to 1294.56   0.24        out   rx_clk
byte0_valid              North        Metal2  1305.60              0.24        out   rx_clk
byte1_cw_end             North        Metal2  1328.16              0.24        out   rx_clk
byte1_cw_start           North        Metal2  1339.20              0.24        out   rx_clk
byte1_data[7:0]          North        Metal2  1350.24 to 1427.52   0.24        out   rx_clk
byte1_erasure            North        Metal2  1438.56              0.24        out   rx_clk
byte1_ready              North        Metal2  1449.60              0.24        in    rx_clk
byte1_timestamp[23:0]    North        Metal2  1460.64 to 1714.56   0.24        out   rx_clk
byte1_valid              North        Metal2  1725.60              0.24        out   rx_clk
scan_in[7:0]             South        Metal2  913.92 to 1032.48    0.24        in    both
scan_en                  South        Metal2  1049.28              0.24        in    static
test_mode                South        Metal2  1066.08              0.24        in    static
rx_rst_n                 South        Metal2  1082.88              0.24        in    rx_clk
rx_clk                   South        Metal2  1099.68              0.24        in    clock
cfg_clk                  South        Metal2  1116.48              0.24        in    clock
cfg_rst_n                South        Metal2  1133.76              0.24        in    cfg_clk
scan_out[7:0]            South        Metal2  1150.56 to 1268.64   0.24        out   both
smp0_end                 Notch west   Metal3  14.70                0.24        in    rx_clk
smp0_i[11:0]             Notch west   Metal3  25.62 to 146.16      0.24        in    rx_clk
smp0_profile[3:0]        Notch west   Metal3  157.08 to 190.26     0.24        in    rx_clk
smp0_q[11:0]             Notch west   Metal3  201.18 to 321.72     0.24        in    rx_clk
smp0_ready               Notch west   Metal3  332.64               0.24        out   rx_clk
smp0_start               Notch west   Metal3  343.56               0.24        in    rx_clk
smp0_valid               Notch west   Metal3  354.48               0.24        in    rx_clk
smp1_end                 Notch north  Metal2  1338.24              0.24        in    rx_clk
smp1_i[11:0]             Notch north  Metal2  1350.72 to 1487.52   0.24        in    rx_clk
smp1_profile[3:0]        Notch north  Metal2  1500.00 to 1537.44   0.24        in    rx_clk
smp1_q[11:0]             Notch north  Metal2  1549.92 to 1686.72   0.24        in    rx_clk
smp1_ready               Notch north  Metal2  1699.20              0.24        out   rx_clk
smp1_start               Notch north  Metal2  1711.68              0.24        in    rx_clk
smp1_valid               Notch north  Metal2  1724.16              0.24        in    rx_clk
=======================  ===========  ======  ===================  ==========  ====  =======

The bits 0 to 6 of ``scan_in`` and ``scan_out`` belong to rx_clk and bit 7 to
cfg_clk. The supply pins VDD and VSS are the TopMetal1 straps of section 4.

4 Power
=======

The macro has one supply pair, VDD and VSS, which also feeds the memories'
VDD!, VDDARRAY! and VSS! pins. Its supply pins are the vertical TopMetal1
straps of its grid, 4.00 um wide, as given in the following table from the
abstract of release 1.3. The straps run nearly the full height of the macro,
from about y = 3.6 um to 1156.9 um, except the four of each net over the
notch's columns, which start at y = 387.20 um. Their exact shapes are in the
abstract.

=====  ======  =================================  ==========
Net    Straps  Centre x (um)                      Width (um)
=====  ======  =================================  ==========
VSS    17      29.04 + 100.8 k, k = 0 to 16       4.00
VDD    17      79.44 + 100.8 k, k = 0 to 16       4.00
=====  ======  =================================  ==========

Below TopMetal1 the grid has Metal1 rails and horizontal Metal5 straps,
2.00 um wide and 151.2 um apart on each net, with Metal5 straps every 10 um
over the memories. Signals route on Metal2 to Metal5, with Metal1 in the cells and
at their pins. The clock trees also stay on Metal2 to Metal5. TopMetal2 is not
used by the macro and belongs to the chip, which joins its grid to the
TopMetal1 straps through TopVia2.

The whole sign-off run of release 1.3 (netlist 8293c03, final database
``eco``) measured a power of 45.66 mW at the typical corner (1.20 V, 25 C)
on the sustained workload (``test=workload``, 289 us of simulated time with
both channels busy, rx_clk at 6.976 ns and cfg_clk at 20 ns), which is a
mean supply current of 38.0 mA into VDD. The power of each kind of cell is
given in the following table (``make power-breakdown`` in the same run, run
record "Release 1.3, outline and spare cells", section 4).

=============================  ======  ==========
Kind                           Cells   Power (mW)
=============================  ======  ==========
Clock buffers and inverters    1,844   13.295
Clock gates                    63      0.142
Registers behind a gate        3,374   2.573
Registers clocked every cycle  3,210   20.708
Combinational logic            51,028  8.090
Memories                       4       0.851
Total                                  45.659
=============================  ======  ==========

Leakage is 0.013 mW of the total. The figure is a mean over the workload.
It counts no glitch power, and the current's peaks within a cycle, at the
clock edges, are not given. The specification plans the grid for 50 mW.
Release 1.2 drew 42.08 mW (35.1 mA), with 10.33 mW in the clock buffers, and
release 1.1, with a clock tree of sg13g2_buf_16, drew 61.80 mW (51.5 mA).

The sign-off run of release 1.3 measured a static IR drop inside the macro
of 0.084% (1.01 mV) on VDD and 0.072% (0.86 mV) on VSS, with the grid fed at
its 17 TopMetal1 pins of each net. The chip's drop down to the straps adds
to the macro's own, and the two together must stay within the
specification's 3% on each rail.

5 Clocks
========

rx_clk (6.975 ns) and cfg_clk (20 ns) are asynchronous to each other. Each
clock pin drives two sg13g2_buf_16, the roots of its register tree and of the
tree to its memories and clock gates, and its input capacitance in the slow
model is 0.154 pF for rx_clk and 0.190 pF for cfg_clk. The trees have
sg13g2_buf_16 roots over sg13g2_buf_8 H-trees and sg13g2_buf_2 leaves
(Glaze-BRX Burst Receiver Specification, section 7). The tree of release
1.2, with sg13g2_buf_8 roots and sg13g2_buf_4 H-trees, put the latest rx_clk
flop at 3.03 ns on the larger outline, over the 2.7 ns cap. Counted on the
final database, the trees contain 758 sg13g2_buf_16 (37 of them delay
buffers), 169 sg13g2_buf_8, 39 sg13g2_buf_4 and 871 sg13g2_buf_2. The
constraints assume each clock pin is driven by an sg13g2_buf_8. The abstract
marks both clock pins USE CLOCK, and the models mark them as clocks with
their tree paths.

The clock arrivals at the macro's sinks are given in the following table for
6,372 rx_clk flops, the 4 memories and 212 cfg_clk flops, spare flops
included. They are measured from the clock pins on each corner's SPEF without
derate, and ship in ``glaze_brx_insertion.txt``. Each model's earliest and
latest clock tree paths are the earliest and latest of these arrivals. The
figures are from the views of release 1.3 (netlist 8293c03, final database
``eco``, run record "Release 1.3, outline and spare cells", section 4).

=================  ======================  ================  ======================
Corner             rx_clk flops (ns)       Memories (ns)     cfg_clk flops (ns)
                   min, mean, max          min to max        min, mean, max
=================  ======================  ================  ======================
slow 1.08 V 125 C  1.685, 1.942, 2.155     1.274 to 1.393    0.901, 1.023, 1.287
typ 1.20 V 25 C    1.095, 1.244, 1.388     0.828 to 0.908    0.618, 0.686, 0.850
fast 1.32 V -40 C  0.742, 0.850, 0.951     0.568 to 0.640    0.444, 0.489, 0.597
=================  ======================  ================  ======================

The specification caps the rx_clk insertion delay at 2.7 ns at the slow
corner. The project's check times the routed database with placement estimates
of the wires and the 5% late derate. On the final database of release 1.3 it
read a latest flop arrival of 2.474 ns, at
``u_core.g_slicer[0].u_slicer.out_envelope[1]`` (release 1.2: 2.626 ns).

The memories' clock pins are taken off the tree before it is built and joined
afterwards to the tree net whose driver arrives nearest 0.6 ns ahead of the
mean flop arrival at the slow corner, because the memories' input hold is 0.33
to 0.94 ns. In the views they lead the mean rx_clk flop arrival by 0.549 to
0.668 ns at the slow corner, 0.336 to 0.416 ns at the typical corner and 0.210
to 0.282 ns at the fast corner. The lead stays inside the macro and shows at
the chip level only as the models' earliest rx_clk tree path, which is a
memory's arrival.

The port budgets of section 6 count from the clock at the register nearest the
mean arrival of each tree. The chip must clock the logic on the far side of a
port at the macro's mean arrival, by balancing its trees to the macro's clock
pins with the insertion delays above. The six instances have the same
insertion delay, so the chained ports between them meet their budgets when
each clock reaches the six pins at the same time.

6 Port Budgets
==============

The functional constraints set the external delays given in the following
table, as input delay on inputs and output delay on outputs, with a minimum of
0 ns on every port. They are counted as described in section 5.

==================================================  ========  ==========
Ports                                               Clock     Delay (ns)
==================================================  ========  ==========
smp0_*, smp1_*                                      rx_clk    2.45
byte0_*, byte1_*                                    rx_clk    3.5
w_ts, e_ts                                          rx_clk    3.1
w_req_*, w_rsp_*, e_req_*, e_rsp_*                  cfg_clk   9.0
rx_rst_n, scan_en, test_mode, scan chains 0 to 6    rx_clk    3.4875
cfg_rst_n, scan chain 7                             cfg_clk   10.0
==================================================  ========  ==========

The setup uncertainty is 0.21 ns on rx_clk and 0.6 ns on cfg_clk, the hold
uncertainty 0.05 ns, and the derate 5% on cells and nets. The constraints
drive every input other than the clocks with an sg13g2_buf_4 and load every
output with 10 fF, or 20 fF on the ``byteN_`` outputs. In the shift mode both
clocks run at 40 ns and every port has 10 ns.

7 Resets
========

Each domain has its own active-low reset pin. The pin passes a two-stage
synchronizer on its clock, for assertion as well as release, and a third stage
drives the domain's flops. A reset therefore acts only while its clock runs,
and a pulse must last at least three cycles of its clock. In ``test_mode``
every flop takes its reset straight from its pin.

At power-up both resets are asserted while both clocks run. They must stay
asserted together for at least 2N + 1 cfg_clk cycles, 13 in the row of six,
while the west end holds ``w_req_valid`` and ``w_rsp_valid`` low, so that the
chain stages, which have no reset, are flushed before any instance takes a
request (Glaze-BRX Interface Specification, section 6.5). Responses that reach
the east end in that time are discarded. The two resets can then be released
in either order. The registers live in the rx_clk domain, so the configuration
is written after ``rx_rst_n`` has been released, and again after every rx_clk
reset.

A reset of one domain alone has the effects at the ports given in the
following table (Glaze-BRX Interface Specification, section 6). A reset of one
instance never breaks the chains for the others.

=========  ==========================  ================================================
Reset      Port or unit                Effect
=========  ==========================  ================================================
rx_rst_n   smpN_ready, byteN_valid     Low from the third rx_clk edge that samples the
                                       pin low up to the fourth that samples it high
rx_rst_n   Data in flight              Discarded, and a codeword being sent is cut
                                       without cw_end
rx_rst_n   Registers                   Back to their reset values, coefficients
                                       included
rx_rst_n   Register chain              Forwards, and answers requests for this
                                       instance with error
rx_rst_n   e_ts                        Keeps following w_ts
cfg_rst_n  Register chain              Forwards, and refuses requests for this
                                       instance with error
cfg_rst_n  Pending request             Abandoned without a response
cfg_rst_n  Datapath and registers      Not affected
=========  ==========================  ================================================

8 Chained Ports
===============

8.1 Register chain
------------------

Instance k of the row, counted from 0 at the west end, takes the requests that
enter the west end with hop count k. Each instance passes a request east two
cfg_clk cycles after it arrives, with the hop count less one, or takes it when
the count is 0. Responses move east through one register per instance and
leave the row on the east instance's ``e_rsp_``. The controller drives
``w_req_`` of the west instance and reads ``e_rsp_`` of the east instance. The
west instance's ``w_rsp_valid`` must be tied low, and its ``w_rsp_error`` and
``w_rsp_rdata`` to fixed values. The hop count has three bits. In the row of
six, requests with hop counts 6 and 7 pass the row and leave on the east
instance's ``e_req_`` outputs, which may be left open or watched, and they are
never answered.

The controller keeps one request in the row at a time. An instance answers
within 16 cfg_clk cycles of the request reaching its ``w_req_`` pins
(Glaze-BRX Interface Specification, section 4.1). The request takes two cycles
per instance to get there, and the response one cycle per instance to reach
the east end. A response from instance k reaches the east end within N + k +
15 cfg_clk cycles of the edge at which the west instance samples the request,
which is at most 2N + 14 cycles, 26 in the row of six. The controller's
time-out must be longer. A request that times out is taken as lost, and its
register may still have been written, because a request abandoned by a cfg_clk
reset can have taken effect.

8.2 Timestamp chain
-------------------

Every instance registers ``w_ts`` once on rx_clk, without reset, and drives it
on ``e_ts``. Instance k receives the chip's timestamp on ``w_ts`` k rx_clk
cycles late, and it tags its bursts with its own ``e_ts``, one cycle later
still (Glaze-BRX Interface Specification, section 3). The chip drives ``w_ts``
of the west instance from a register on rx_clk. The east instance's ``e_ts``
is not used.

8.3 Timing across the row
-------------------------

Every chained path from one instance into the next meets setup and hold on
its own, so the port budgets of section 6 only split the period. The
following table gives the worst slack of each class, timed on a netlist of
six instances linked to the early and late models of each corner, with the
clocks arriving at the six clock pins at the same time, the uncertainties
of section 6 plus 0.1 ns of skew between instances, and the 5% derate on
the models' delays (``make check-row-timing`` in the sign-off run of
release 1.3, run record "Release 1.3, outline and spare cells", section 4;
the check is described in run record "Release 1.1, netlist 8293c03", section
2.2).

=================  =========  ==========  ==========  ==========
Class              Clock      Slow setup  Typ. hold   Fast hold
=================  =========  ==========  ==========  ==========
``e_ts``           rx_clk     +3.836 ns   +0.974 ns   +0.578 ns
``e_req_*``        cfg_clk    +17.346 ns  +0.589 ns   +0.345 ns
``e_rsp_*``        cfg_clk    +14.629 ns  +0.715 ns   +0.407 ns
=================  =========  ==========  ==========  ==========

The chip can therefore allow up to 0.1 ns of clock skew between
neighbouring instances. A larger skew takes from the hold slack of the
request chain first.

9 Scan and Test
===============

Full scan uses eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 hold the rx_clk flops and chain 7 the cfg_clk flops, so no chain crosses
a clock. In the final database of release 1.3 chains 0 to 5 hold 911 flops
each, chain 6 holds 906 and chain 7 holds 212, the 136 spare flops included
(``make scan-sim`` in the sign-off run, run record "Release 1.3, outline and
spare cells", section 4).

Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at 40 ns.
Both reset pins must be held high, because ``test_mode`` gives every flop its
reset straight from its pin. ``scan_en`` forces the clock gates open. With
``test_mode`` at 1 and ``scan_en`` at 0, each gate follows its functional
enable and the flops take their functional inputs. In functional operation both pins are held
at 0. The memories are outside the chains, and their BIST ports are tied off
inside the macro. The chip cannot test them through the macro's ports.

10 Spare Cells
==============

The macro contains 68 clusters of spare cells for metal-only changes
(Glaze-BRX Burst Receiver Specification, section 6.4). Each cluster holds the
16 cells of the following table in two adjacent rows, about 34 um wide and
7.56 um tall.

================  =====  ===================================================
Cell              Count  Function
================  =====  ===================================================
sg13g2_sdfrbpq_1  2      Scan flop with reset, D tied low, RESET_B tied high
sg13g2_inv_2      2      Inverter
sg13g2_nand2_1    2      2-input NAND
sg13g2_nor2_1     2      2-input NOR
sg13g2_a21oi_1    1      AND-OR-invert
sg13g2_mux2_1     1      2-input multiplexer
sg13g2_xor2_1     1      2-input XOR
sg13g2_buf_4      1      Buffer
sg13g2_tiehi      1      Tie-high for the flops' RESET_B
sg13g2_tielo      3      Tie-low for the gate inputs and the flops' D
================  =====  ===================================================

Every gate input is tied low through the cluster's own tie cells, and every
gate output is left open. A spare flop holds 0. The spare flops are on the
scan chains like every other flop. The four in the west and east clusters are
clocked by cfg_clk and lie on chain 7, and the other 132 are clocked by rx_clk
and lie on chains 0 to 6. A change that uses a spare flop therefore needs no
new stitching. The scan data input of each spare flop is fed through a delay
cell of its own (``scan_hold_`` and the flop's name, sg13g2_dlygate4sd3_1),
and the two scan enable pins of each cluster through a buffer
(``scan_enable_`` and the cluster's name, sg13g2_buf_1). These 204 cells are
ordinary cells, which the flow's repair may resize or move.

Each spare cell is named ``spare_<site>_<cell>``, for example
``spare_g17_flop0`` or ``spare_g05_nand1``. The sites g00 to g62 are the 63
clusters on a staggered grid over the L. The sites bytes, west, east, smp0 and
smp1 are the five clusters beside the byte outputs, the west and east chained
pins and the two groups of sample pins. Every spare cell is fixed and
don't-touch in the database, so no repair of the flow moves or resizes it.

The reach of a kind is the largest Manhattan distance from any standard-cell
row, sampled every 10 um, to the nearest spare of that kind. The reach of each
kind on the final database is given in the following table
(``make check-spares`` in the sign-off run of release 1.3, run record
"Release 1.3, outline and spare cells", section 4). The placed, tree, routed
and final databases of the flow gave the same figures.

============  =====  ==========
Kind          Cells  Reach (um)
============  =====  ==========
aoi21         68     152.8
buffer        68     157.4
flop rx_clk   132    154.7
inverter      136    145.4
mux2          68     156.4
nand2         136    145.0
nor2          136    146.9
xor2          68     153.5
============  =====  ==========

The four cfg_clk flops lie only beside the chained pins, and their reach over
the L is not given. Every row lies within 157.4 um of a spare of each kind
above, so a metal-only change through a spare must budget up to about
315 um of added wire, to the spare and back.

Using a spare needs only metal and via changes. The base layers stay as they
are, and a later change keeps them too. Section 11 describes the first such
change.

11 Metal Revision
=================

Release 1.4 is a metal revision of release 1.3. Its one functional change is
the ID register's revision field, which reads 0x02 in place of 0x01
(Glaze-BRX Interface Specification, section 4). The base layers, every cell
and every placement are those of release 1.3, so release 1.4 uses release
1.3's base masks. TopVia1 and TopMetal1 carry only the supply grid and do
not change. The masks change as in the following table.

==========================  =================================================
Masks                       Change
==========================  =================================================
Metal1, Via1                Via1 landings of the rerouted nets
Metal2, Via2, Metal3        wiring of the 32 rerouted nets
Via3 to TopMetal1           none
==========================  =================================================

The rerouted nets are routed on Metal2 and Metal3. ``access_addr[1]``, which
gains a load, keeps its old wire on Metal4 and Metal5 and gains a branch on
Metal2 and Metal3 from its nearest old pin, so Via3, Metal4, Via4 and Metal5
are those of release 1.3.

The hand-off views of release 1.4 (GDS, LEF abstract, final netlist, SPEF at
each corner, SDC by mode and Liberty models) are made by ``make views`` from
the revision's final database, in ``make signoff`` of release 1.4's
commit, 48577dc. The pins, the outline and the clock tree
are those of release 1.3. The views of release 1.3 do not serve release 1.4.

The change uses 13 spare gates in two clusters, as in the following table.
No spare flop is used.

===========  ====================  ================================  =====
Cluster      Place (um)            Cells used                        Kinds
===========  ====================  ================================  =====
spare_g25    443 to 456, 514       nor0, nor1, aoi, inv0, mux,       7
                                   nand0, nand1
spare_g32    585 to 598, 639 to    nor0, nand0, inv0, inv1, nor1,    6
             646                   mux
===========  ====================  ================================  =====

The spares left are given in the following table. Around the two used
clusters the reach of the kinds that they used rises to about 256 um, so a
later change near the register port takes its cells from the neighbouring
clusters.

============  =====  ====  ====  ==========
Kind          Cells  Used  Left  Reach (um)
============  =====  ====  ====  ==========
aoi21         68     1     67    255.6
buffer        68     0     68    157.4
flop          136    0     136   154.7
inverter      136    3     133   253.5
mux2          68     2     66    258.1
nand2         136    3     133   253.6
nor2          136    4     132   256.2
xor2          68     0     68    153.5
============  =====  ====  ====  ==========

The list of release 1.4's used spares is ``eco/used_spares.txt`` of its
release commit, 48577dc, and ``make check-spares`` with ``SPARE_USED`` set
to it fails on a listed spare that is still tied and on an unlisted spare
that is wired. A later metal revision of release 1.4 starts from that list
and adds its own spares.

12 Timing Models
================

Each corner has a pair of Liberty models of the whole macro, written from the
routed database with that corner's SPEF and the functional constraints
without their driving cells, each corner in a session of its own. The late
model (``glaze_brx_CORNER_late.lib``) is OpenSTA's timing model and gives the
latest clock-to-output of each output. The early model
(``glaze_brx_CORNER_early.lib``) is the same model with each clock-to-output
table moved to the earliest arrival. Both hold setup and hold against its
clock for every input other than ``scan_en`` and ``test_mode``, a
clock-to-output table over seven loads from 1 fF to 300 fF for every output,
and the earliest and latest clock tree path of each clock. The late model
serves setup at the chip level and the early one serves hold, for example
with ``read_liberty -min`` and ``-max``. Every output is driven straight from
one flop, so the two differ by 0.2 ps at most (each of the 370
clock-to-output tables at every corner of the release 1.3 views). The
project's check compares every arc of both files with the macro's own
timing (min arrivals for the early file and max arrivals for the late
one), and allows 50 ps or 5%, whichever is larger. In the sign-off run of
release 1.3 (run record "Release 1.3, outline and spare cells", section 4)
all 1,086 arcs of each file were within it, the worst by 6.0 ps at the
slow corner and 5.5 ps at the typical and fast corners.

Each model's clock-to-output and input arcs already contain the macro's
clock tree. In OpenSTA the clocks at the macro's pins must therefore be
propagated, with zero latency where they are ideal at the chip level. With
an ideal clock OpenSTA moves launch and capture by the models' clock tree
paths as well, which read 0.683 ns too much setup slack on rx_clk at the
slow corner across the row with the release 1.1 views (the latest flop
against the earliest memory arrival). The error is the spread of the tree
paths, 0.881 ns in the release 1.3 views. It was not measured across the
row with the release 1.3 views.

The models leave out the following:

- ``scan_en`` and ``test_mode`` have no arcs, and the shift mode has no model.
  Shift timing at the chip level uses the netlist, the SPEF and the shift
  mode's constraints.
- Setup, hold and the clock tree paths are single values, which do not vary
  with the transition at the pin.
- The models carry no power data and no capacitance or transition limit on any
  pin.
- The clock tree paths carry no derate.
- The fast model uses the memories' view at -55 C, the nearest that the kit
  gives to the cells' -40 C.
- The SPEF of the typical corner is one extraction with the kit's nominal
  OpenRCX rules, with the cut resistances of the technology LEF (22 ohm on
  Cont, 20 ohm on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2). The
  slow and fast SPEF files are the same extraction with every capacitance
  scaled by 1.12 and 0.88, the spread that the sign-off extraction applies,
  and the resistance unscaled. They are estimates. The kit's only other
  corner data, the Magic rule sets, gave 2.7 times the reference rules'
  wire capacitance on this layout and were not used.

13 Fill and Density
===================

Every free site of the macro holds a filler cell (sg13g2_fill_1, _2, _4 and
_8), 76,844 in all on the final database of release 1.3 (netlist 8293c03).
No decap cell is used, because the kit's decap cells break rule M1.b. No
metal fill was inserted, and the DRC of the whole sign-off run checked no
density rule. Metal fill and the density checks are left to the chip and run
on the merged layout.

14 Antennas
===========

Inside the macro the router's repair placed antenna diodes where they were
needed, 57 sg13g2_antennanp cells in all, and the whole sign-off run found no
antenna violation (release 1.3, netlist 8293c03, final database). Every
signal input pin drives one buffer or hold delay cell, except ``test_mode``,
which drives seven gates. Each clock pin drives two sg13g2_buf_16 of its
tree, and 11 input pins also carry a diode inside the macro. Every output
pin is driven by a buffer, 83 by sg13g2_buf_1, 98 by sg13g2_buf_2 and 4 by
sg13g2_buf_4 (counted on the final database).

The abstract carries the antenna data that the chip's router needs on every
signal pin, taken from the database and the cells' LEF: ANTENNAGATEAREA on
each input, the gate area of the cell pins that the port net reaches, and
ANTENNADIFFAREA on each output, the diffusion area of its driver. An input
that also reaches a diode inside the macro carries that diffusion as
ANTENNADIFFAREA as well. The project's abstract check holds every value to
the database. Partial metal areas and ratios are not given, so the chip's
antenna check counts only the metal on its own side of each pin.

15 Verification Status
======================

Release 1.4 is signed off. One ``make signoff`` of its release commit,
48577dc, from an empty build folder, built release 1.3 and the revision and
ended with SIGNOFF PASS on both (revision setup +0.103 ns at the slow
corner on ``rsp_rdata[9]``, hold +0.083 ns, 45.66 mW), and every project
check of both layouts passed with its bad case; ``signoff run --release``
passed on the revision's databases (run record "Release 1.4, metal
revision of release 1.3", section 4). The ports, their budgets and the
models' port arcs are those of release 1.3. The rest of this section gives
release 1.3, whose layout release 1.4 keeps.

The design's current RTL reads 0x03 in the ID register's revision field
for release 1.5, the next base layout (Glaze-BRX Interface Specification,
section 4.2). Section 16 gives what its layout measured. The rest of this
document describes release 1.3's views.

The hand-off views are those of release 1.3, netlist 8293c03 on the outline
of section 1, with 68 spare clusters and the clock tree of section 5. The
layout was built from synthesis on an empty build folder by ``make signoff``
of 61479ad. ``make signoff`` of 04b1064 then ran in the same folder, kept
those flow stages because none of their inputs had changed, and ran the ECO,
which buffers nine memory inputs (no setup round was needed, so the final
database is ``eco``). ``make signoff`` of the release commit, fab3d6d, ran
last in the same folder, kept the flow and the ECO, and wrote the views,
ran the whole sign-off run and the project's checks, as given in the
following table (run record "Release 1.3, outline and spare cells",
sections 4 and 5).

==========================  ====================================================
Check                       Result
==========================  ====================================================
Setup, slow corner          +0.404 ns worst, in equalizer MAC lane 1
Hold, every corner          +0.083 ns worst
Slew, capacitance, fanout   19 of 19 pass
Clock checks                16 of 16 pass, clock pin slew at the typical corner
                            102.0 ps at most against 150 ps
Routing and antennas        No router marker, no open or short, no antenna
                            violation
Scan shift                  All eight chains shift
rx_clk insertion            2.474 ns latest flop, within 2.7 ns
Power, typical corner       45.66 mW on the sustained workload
DRC                         No marker with the kit's KLayout deck, density
                            not checked
LVS                         Passes
Static IR drop              0.084% on VDD, 0.072% on VSS
Gate-level simulation       24 of 24 bench runs on both netlists, with the
                            memory port check in every memory's model
Equivalence                 6 of 6 against the synthesized netlist, 6 of 6
                            against the RTL
Abutment of two instances   No DRC marker across the shared edge, 103 of 103
                            chained pairs touch, no other shapes touch
Timing across the row       +0.345 ns worst (request chain hold, fast corner)
Timing models               1,086 of 1,086 arcs of each file within 50 ps or
                            5% at every corner
Spare cells                 68 clusters and 1,088 of 1,088 cells, fixed and
                            don't-touch, on every database from placement on
Recorded figures            17 of 17 within 2% of ``runs/signoff.csv``,
                            renewed from this layout by ``signoff run
                            --record``
==========================  ====================================================

The sign-off verdict is SIGNOFF PASS, with no pending row, and every project
check passed with its bad case. ``signoff run --release`` on the same
databases also ended with SIGNOFF PASS; it left out the kit's extra DRC
rules, as it does above 10,000 cells.

The following is open or was not run:

- The rx_clk insertion leaves 0.226 ns under its cap, and the flop
  arrivals spread over 0.470 ns at the slow corner (section 5).
- The DRC checked no density rule, on the macro or across the abutted edge,
  and the abutment check ran the kit's main rules only.
- The row was checked as one abutted pair for DRC, and as six instances
  with the models for timing. Neither covers the chip's own wiring or its
  clock trees.
- The scan shift was simulated without delays, and shift-mode hold rests on
  static timing. Capture and test patterns were not run (run record "Scan
  shift and insertion delay on the tree-stage database", section 5).
- The model check compares the models with the macro's own timing only.
- The spare report checks the presence, ties and placement of the spares.
  No change through a spare has been built or timed.

16 Release 1.5
==============

Release 1.5 is a new base layout of the same ports, with clock gates on the
registers that load rarely. Its layout was built from an empty build folder
by ``make signoff`` of 530f544, and ``make signoff`` of 37d2d84 in the same
folder judged it with SIGNOFF PASS, and ``signoff run --release`` passed on
it (final database: the main flow's routed database, since the ECO found
nothing to repair and was rejected; run record "Release 1.5, power
recovery", sections 11 and 12). Release 1.5 is not yet declared signed off,
because no single ``make signoff`` of the release commit has run from an
empty folder. The figures below are from that layout unless a sentence
names the first run (ac1e840).

The ID register reads 0x03 in its revision field (0x4252_03 in bits 31 to
8). Software can tell release 1.5 from release 1.3 (0x01) and release 1.4
(0x02) by that field alone.

The outline, the pins and the row are those of release 1.3, because the
gated netlist starts at 52.9% utilization on that outline, within the
specification's half point of 53%. The row pitch stays 1740.48 um and the
row 10,442.88 um wide and 1160.46 um tall (section 2).

The rx_clk insertion delay changed. The following table gives the clock
arrivals of the views of that layout, measured as in section 5
(``glaze_brx_insertion.txt``).

=================  ======================  ================  ======================
Corner             rx_clk flops (ns)       Memories (ns)     cfg_clk flops (ns)
                   min, mean, max          min to max        min, mean, max
=================  ======================  ================  ======================
slow 1.08 V 125 C  1.492, 1.833, 2.011     1.126 to 1.331    0.876, 1.016, 1.282
typ 1.20 V 25 C    0.971, 1.178, 1.298     0.744 to 0.866    0.601, 0.680, 0.848
fast 1.32 V -40 C  0.662, 0.805, 0.895     0.526 to 0.606    0.432, 0.484, 0.597
=================  ======================  ================  ======================

The project's insertion check read a latest rx_clk flop arrival of
2.384 ns at the slow corner, with the 5% late derate, against 2.474 ns in
release 1.3. The mean rx_clk flop arrival of the views is 0.109 ns
earlier at the slow corner than release 1.3's (1.833 against 1.942 ns,
section 5), so the chip balances the row against the figures above.

Sign-off measured 38.29 mW at the typical corner on the sustained workload
(31.9 mA), against 45.66 mW for release 1.3, with 11.69 mW in the clock
buffers and 0.22 mW in the 93 clock gates (``make power-breakdown``). The grid and its supply
pins are those of section 4.

