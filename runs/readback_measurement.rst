================================================================================
Readback select nets and wire RC, netlist 62449ff
================================================================================

The third routed database of netlist 62449ff missed setup at the slow corner
by -0.689 ns before the ECO and -0.713 ns after it, in the equalizer's
readback and read select paths. The flow had repaired those paths on
global-route parasitics with 0.3 ns of margin. This record measures where
the units are placed, how the parasitics of the failing nets differ between
the global-route estimate and sign-off's extraction, and how far the
platform's wire RC setting is from that extraction over the whole design.
No flow was rerun.

1 Placement by unit
===================

``make unit-picture`` drew the base flow's ``3_place.odb`` with
``flow/scripts/unit_picture.tcl``. Flops keep their RTL path in their
names, so they take their unit from it. A numbered cell takes the unit that
most of the cells on its nets already have, over three passes, and nets of
more than 32 pins are not counted.

.. code-block:: text

   unit_picture: 10488 named cells, 36865 placed by their neighbours, 4091 left grey

.. figure:: ../doc/images/glaze_brx_units_3_place.png
   :width: 100%

   Placement of netlist 62449ff by unit, with the legend in the notch.

The colours are listed in the following table.

============================  ===========  ===============================================
Unit                          Colour       Instance names
============================  ===========  ===============================================
Coefficient bank, channel 0   green        ``u_core.u_equalizer.g_channel[0].u_bank``
Coefficient bank, channel 1   blue         ``u_core.u_equalizer.g_channel[1].u_bank``
Delay line, channel 0         cyan         ``u_core.u_equalizer.g_channel[0].u_line``
Delay line, channel 1         teal         ``u_core.u_equalizer.g_channel[1].u_line``
MAC lane 0                    red          ``u_core.u_equalizer.u_lane0``
MAC lane 1                    orange       ``u_core.u_equalizer.u_lane1``
Equalizer control             yellow       the rest of ``u_core.u_equalizer``
Slicers                       magenta      ``u_core.g_slicer``
Impulse detectors             brown        ``u_core.u_detector0``, ``u_core.u_detector1``
Symbol stores                 lime         ``u_byte_pathN.u_store``, ``u_symN``
Byte packers                  pink         ``u_byte_pathN.u_packer``
Register chain                purple       ``u_chain``, ``u_responder``, ``u_regfile``
Other units                   dark green   staging, output stages, frame counter, resets, ``e_ts``
No unit found                 grey         numbered cells without a named neighbour
============================  ===========  ===============================================

The two coefficient banks are not placed apart. Their flops are interleaved
over one area of the 1,683.8 x 1,122.7 um die, which the following table
gives with the select and readback registers (5th to 95th percentile of
the flop origins).

========================  =====  ==============  ==============
Flops                     Count  x (um)          y (um)
========================  =====  ==============  ==============
Bank, channel 0           520    884 to 1,581    593 to 824
Bank, channel 1           520    894 to 1,589    593 to 820
MAC lane 0                874    580 to 1,366    435 to 854
MAC lane 1                882    648 to 1,474    575 to 1,021
``read_select``           16     912 to 982      370 to 442
``request_select``        8      829 to 946      677 to 684
``group_index``           3      681 to 782      764
``coef_rd_data``          32     591 to 1,620    571 to 775
========================  =====  ==============  ==============

Each select bit therefore drives a tree that covers about 700 um of banks
in both channels, and the readback register alone spreads over 1 mm.

2 Worst readback nets
=====================

``make net-correlation`` ran ``flow/scripts/net_correlation.tcl`` on the
base flow's ``6_final.odb`` with sign-off's slow corner SPEF of that
database (``signoff run ... -D variant=base``). It times the functional
mode (``func.sdc``, slow libraries, 5% OCV derates, propagated clocks) and
reproduced sign-off's worst and total negative slack. Its log on the base
database reads as follows.

.. code-block:: text

   signoff extraction
   worst slack max -0.689
   tns max -3.972
   global-route estimate
   worst slack max -0.553
   tns max -1.837

On the ECO database the same lines read -0.713 and -7.277 ns with
extraction and -0.658 and -3.640 ns on the estimate.

The estimate is ``estimate_parasitics -global_routing`` with the platform's
``setRC.tcl`` on the global route that the routed database keeps. On the
base database it equals the estimate from ``5_1_grt.odb`` on all but 11 of
55,214 nets, the ones that received antenna diodes in detailed routing.
The script takes the worst path to each endpoint from the ``read_select``,
``request_select`` and ``group_index`` registers and collects the nets on
them in order of slack until it has 50. runs/readback_nets.csv holds all 50
with HPWL and both slews. The first 20 are given in the following table
(slow corner, drivers without their ``sg13g2_`` prefix, load capacitance
with pins, resistance as the sum of the net's resistors, delay from the
driver's input to the load on the path).

=====================  ===============  ==  ======  ======  ======  =====  =====  =====  =====
Net                    Driver           FO  Routed  C est.  C ext.  R est  R ext  D est  D ext
                                            (um)    (fF)    (fF)    (ohm)  (ohm)  (ns)   (ns)
=====================  ===============  ==  ======  ======  ======  =====  =====  =====  =====
``group_index[0]``     sdfrbpq_2        4   972.3   110.5   225.8   769    1008   0.619  0.857
``net8278``            buf_2            8   623.6   104.5   172.7   655    976    0.484  0.721
``_39975_``            inv_2            7   1027.7  125.3   241.5   841    1174   0.458  0.818
``_39992_``            nor3_1           1   16.1    5.6     5.5     60     47     0.265  0.325
``net5834``            buf_1            4   767.5   81.3    184.1   623    717    0.541  1.027
``net5831``            buf_1            8   597.3   103.7   147.4   607    1165   0.717  1.019
``_40113_``            a22oi_1          1   32.1    10.0    10.9    61     134    0.362  0.430
``_40115_``            a21oi_1          1   566.0   53.3    121.6   438    529    0.687  1.366
``_02494_``            a21o_1           1   16.1    6.3     5.2     49     87     0.312  0.412
``_40069_``            a22oi_1          1   5.9     5.9     4.2     53     83     0.308  0.330
``_40070_``            a21oi_1          1   438.4   44.6    118.1   350    393    0.594  1.309
``_02483_``            a21o_1           1   10.8    4.9     5.2     37     85     0.289  0.408
``request_select[3]``  sdfrbpq_1        3   688.7   71.6    159.9   578    663    0.605  0.931
``net7879``            buf_1            4   366.0   47.4    97.9    379    641    0.400  0.667
``net7873``            buf_1            4   297.2   50.1    67.0    366    552    0.379  0.508
``net7872``            buf_1            5   253.0   52.6    68.9    338    612    0.391  0.477
``net7869``            buf_1            8   244.7   66.9    68.7    580    630    0.448  0.479
``_38561_``            inv_1            1   59.8    13.4    11.6    172    107    0.214  0.200
``net6097``            buf_1            7   1035.2  144.8   233.6   921    1136   0.827  1.240
``net6096``            buf_1            8   571.4   107.3   144.4   646    971    0.815  1.065
=====================  ===============  ==  ======  ======  ======  =====  =====  =====  =====

The first nine nets form the worst path, ``group_index[0]`` to
``coef_rd_data[4]``. Their stage delays add up to 2.53 ns more with
extraction than with the estimate, and the path's slack is +1.837 ns on the
estimate against -0.689 ns, so the flow's repair saw no reason to touch it.
The long nets carry 1.4 to 2.6 times the estimated capacitance. Their
routed length stays close to HPWL where the fanout is low (972 against
955 um on ``group_index[0]``, 566 against 562 um on ``_40115_``), so detours
do not explain the difference.

On the ECO database the worst path is ``read_select[14]`` to
``fetched_odd[17]``. Its 16 stages are 0.66 ns slower with extraction, and
its slack is -0.033 ns on the estimate against -0.713 ns.

3 Wire RC correlation
=====================

The same script measures the estimate over every routed signal net. It
repeats ``estimate_parasitics -global_routing`` with one layer at
1 kohm/um and 1 pF/um and all others negligible, and once with only the
vias at 1 kohm, so that each probe gives the estimator's own length per
layer and via count per net. Least squares over the nets then recovers
``setRC.tcl`` exactly from the flow's estimate, and gives the values that
reproduce sign-off's extraction. Note that sign-off writes its slow corner
SPEF with ``*C_UNIT 1.12 PF`` (typical 1, fast 0.88) and extracts with
20 ohm per cut on Via1 to Via4, so the figures below include both.

The capacitance per unit length is given in the following table, for all
53,352 nets and for the 1,305 nets that the flow estimates at 50 fF or
more, which set the timing of the select paths.

==========  ========  ========  =====  ========  =====
Layer       Flow      All nets  Ratio  50 fF up  Ratio
            (fF/um)   (fF/um)          (fF/um)
==========  ========  ========  =====  ========  =====
Metal2      0.1691    0.1412    0.835  0.1773    1.048
Metal3      0.1828    0.1848    1.011  0.1799    0.984
Metal4      0.1665    0.1776    1.067  0.1767    1.062
Metal5      0.0857    0.1772    2.067  0.1764    2.057
==========  ========  ========  =====  ========  =====

The resistance is given in the following table in the same way.

==========  ========  ========  =====  ========  =====
Layer       Flow      All nets  Ratio  50 fF up  Ratio
            (ohm/um)  (ohm/um)         (ohm/um)
==========  ========  ========  =====  ========  =====
Metal2      2.5352    0.5067    0.200  0.4154    0.164
Metal3      1.5433    0.5085    0.329  0.4334    0.281
Metal4      0.6314    0.5728    0.907  0.4371    0.692
Metal5      0.6841    0.4947    0.723  0.4468    0.653
Per via     2.0000    14.9989   7.499  16.9399   8.470
==========  ========  ========  =====  ========  =====

The ratio of extraction to estimate per net is spread as given in the
following table.

=========================================  =====  ======  =====  =====
Nets                                       p10    Median  p90    Sums
=========================================  =====  ======  =====  =====
Capacitance, all nets                      0.357  0.825   1.342  1.046
Resistance, all nets                       0.909  1.497   2.363  1.403
Capacitance, 50 fF and up                  0.909  1.223   1.846  1.311
Resistance, 50 fF and up                   0.782  1.197   1.708  1.163
Capacitance, 50 fF and up, fitted values   0.801  1.015   1.195
Resistance, 50 fF and up, fitted values    0.925  0.985   1.073
=========================================  =====  ======  =====  =====

Two biases stand out. The platform gives Metal5 half the capacitance that
extraction finds, and the vias an eighth of their resistance. The select
and readback trees run mostly on Metal5 (69% of the estimated capacitance of
``group_index[0]``, 84% of ``request_select[3]`` and 92% of
``read_select[14]``), so they see the whole Metal5 error. The lower Metal2
and Metal3 values of the all-net fit come from short nets, whose estimate
takes the length of their global-route cells, and they do not hold for the
long nets. The ECO database gave the same capacitance within 3% and the
same resistance within 15%.

4 Recommended setting
=====================

The values fitted on the nets of 50 fF and up are recommended, with the
capacitance scaled by 0.88/1.12 at the fast corner as sign-off does. The
commands below go into a file that sources the platform's ``setRC.tcl``
first and that ``LAYER_PARASITICS_FILE`` names, which ORFS reads in place
of ``setRC.tcl`` when it loads a database.

.. code-block:: tcl

   set_layer_rc -corner slow -layer Metal2 -resistance 4.15E-04 -capacitance 1.77E-04
   set_layer_rc -corner slow -layer Metal3 -resistance 4.33E-04 -capacitance 1.80E-04
   set_layer_rc -corner slow -layer Metal4 -resistance 4.37E-04 -capacitance 1.77E-04
   set_layer_rc -corner slow -layer Metal5 -resistance 4.47E-04 -capacitance 1.76E-04
   set_layer_rc -corner fast -layer Metal2 -resistance 4.15E-04 -capacitance 1.39E-04
   set_layer_rc -corner fast -layer Metal3 -resistance 4.33E-04 -capacitance 1.41E-04
   set_layer_rc -corner fast -layer Metal4 -resistance 4.37E-04 -capacitance 1.39E-04
   set_layer_rc -corner fast -layer Metal5 -resistance 4.47E-04 -capacitance 1.39E-04
   foreach corner {slow fast} {
     foreach via {Via1 Via2 Via3 Via4} {
       set_layer_rc -corner $corner -via $via -resistance 1.69E-02
     }
   }
   set_wire_rc -corner slow -signal -resistance 1.15E-03 -capacitance 1.80E-04
   set_wire_rc -corner fast -signal -resistance 1.15E-03 -capacitance 1.42E-04

The script timed the chosen paths again with the values fitted on each
database. The slacks before and after are given in the following table.

==============================================================  ==========  =========  ======
Path                                                            Extraction  Flow RC    Fitted
==============================================================  ==========  =========  ======
base: ``group_index[0]`` to ``coef_rd_data[4]``                 -0.689      +1.837     +0.168
base: ``group_index[0]`` to ``coef_rd_data[15]``                -0.659      +1.896     +0.362
base: ``request_select[3]`` to ``group_held[56]``               -0.323      +1.110     +0.036
base: ``read_select[8]`` to ``u_lane1.read_coef_reg[12]``       -0.219      +1.293     +0.182
eco: ``read_select[14]`` to ``fetched_odd[17]``                 -0.713      -0.033     -0.653
eco: ``read_select[13]`` to ``u_lane0.read_coef_reg[13]``       -0.650      +0.438     -0.350
eco: ``read_select[4]`` to ``u_lane0.read_sample_reg[19]``      -0.227      +0.567     +0.010
==============================================================  ==========  =========  ======

The fitted values remove most of the bias, and the per-net capacitance of
the long nets then has a median ratio of 1.015. The paths still differ by
0.06 to 1.02 ns, because the select trees run as parallel bundles. On the
worst path's long nets coupling is 47% to 79% of the extracted capacitance,
against 39% over the design, and they carry 18% to 45% more wire
capacitance than the fitted values give. The error also goes the other
way. Over the whole ECO database the fitted estimate reads -1.089 ns, at
``u_lane1.low_qq[20]``, where extraction reads -0.616 ns. On the base
database it reads -0.613 ns against -0.689 ns. A wire RC setting alone
therefore cannot keep these paths inside the 0.3 ns margin. The select
fanout itself has to shrink, or its nets could be given wider spacing,
which was not tried.

5 Not run or not checked
========================

The flow was not run with the recommended values, so their effect on
repair, hold and runtime is not known. The fast corner values are scaled
from the slow ones, and the script was not run on the fast SPEF. Clock
nets (``set_wire_rc -clock``), Metal1 and TopMetal1 were not fitted. On
the ECO database 12 pins have no global route after the ECO's repair
(``EST-0026``), so their nets are estimated short. ORFS's
``detail_place.tcl`` sources ``setRC.tcl`` directly and would not see the
new file. The script measures and judges nothing, so it has no bad case.
It stops with an error when the database holds no global route, which was
seen on ``3_place.odb``.
