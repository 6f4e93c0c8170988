================================================================================
Power recovery and release 1.2, netlist 8293c03
================================================================================

Release 1.1 draws 61.80 mW at the typical corner on the ``test=workload``
run, in sign-off's power check (run record "Release 1.1, netlist 8293c03",
section 4), where the supply grid was planned for 50 mW (specification,
section 7). This record breaks that figure down, judges each candidate
change against the breakdown on the tree-stage database, and ends with
``make signoff`` of release 1.2. The RTL, the testbench and the constraints
did not change; the netlist is that of commit 8293c03.

1 Where the power goes
======================

Method
------

``flow/scripts/power_breakdown.py`` (``make power-breakdown``) reads three
files of one sign-off run: the final database (``layout/final.odb``), the
per-instance power of the power check (``power/instances.tsv``) and the
workload's activity (``activity/activity.tcl``). It traces the clock
network from ``rx_clk`` and ``cfg_clk`` through buffers, inverters and
clock gates, and sorts every instance into one kind: clock buffers and
inverters, clock gates, registers behind a gate, registers clocked every
cycle, combinational logic, memories. A cell named after its RTL path
belongs to that unit; a clock buffer belongs to the one unit of the sinks
below it, or, where its sinks lie in several units (the trunk, and leaf
clusters that mix neighbouring units), is shared out by its sinks; any
other unnamed cell takes the unit that most of its loads have. For each
register of the RTL it sets the clock edges per ``rx_clk`` cycle (from the
``CLK`` pins' activity) against the ``Q`` changes per cycle. A register
loads at least as often as its ``Q`` changes, so the second figure is a
lower bound on its loads; the workload's enables themselves were not
read.

It stops on a missing file, an unreadable line, an instance of the table
that the database lacks (or the other way round), a register whose clock
does not trace to a clock port, or kinds that do not add up to the table's
total. ``make power-breakdown-bad`` renames one register in a copy of the
table, and the script stopped on it::

   Error: power_breakdown: 1 instances of the power table are not in the
   database, first e_ts[0]$_DFF_P__373_renamed

Both targets run in ``make signoff``. The tables of this record come from
the script as committed with this record. The release commit's version
(section 5) had no "top level" unit, so it gave the top module's registers
the unit of their loads, and it counted fill cells as combinational logic;
its power by kind is the same.

Release 1.1 by kind
-------------------

From the release 1.1 run's sign-off folder (``make signoff`` of 3ce104d):

.. code-block:: text

   TOTAL 61.796 mW, 123260 instances

   By kind
   kind                                cells         mW   share
   clock buffers and inverters          2547     29.730   48.1%
   clock gates                            63      0.145    0.2%
   registers behind a gate              3374      2.571    4.2%
   registers clocked every cycle        3074     19.874   32.2%
   combinational logic                 50699      8.624   14.0%
   memories                                4      0.851    1.4%
   fill cells                          63499      0.000    0.0%

Of the clock buffers, 1,875 are ``sg13g2_buf_16`` and draw 28.36 mW:
841 leaf buffers (16.42 mW), 955 H-tree buffers (10.45 mW), 29 delay
buffers that the builder adds (``delaybuf_*``, 0.87 mW) and 46 dummy
loads. The tree builder's 710 dummy loads in all (``clkload*``, buffers and inverters of several
sizes that it adds for balance and that drive nothing) draw 1.92 mW. The
builder was given no buffer list, and took ``sg13g2_buf_16`` as root, tree
and sink buffer (``4_1_cts.log``: CTS-0050, CTS-0051).

Release 1.1 by unit
-------------------

In mW. Clock buffers that feed several units (15.10 mW) are shared out by
their sinks. The row "(clock buffers with no sink below)" holds the tree
builder's 710 dummy loads (``clkload*``), which drive nothing; "top level"
holds the registers of the top module (the timestamp chain); "unconnected"
holds cells whose outputs drive nothing, and "top-level ports" the cells
whose only loads are output ports.

.. code-block:: text

   unit                                  total   clk buf     gates reg gated  reg free      comb    memory
   equalizer MAC lane 0                 12.136     4.305     0.000     0.000     4.112     3.720     0.000
   equalizer MAC lane 1                 11.683     4.112     0.000     0.000     4.082     3.488     0.000
   equalizer control and select          7.089     3.793     0.000     0.000     2.834     0.462     0.000
   detector 0                            3.440     1.945     0.000     0.000     1.339     0.156     0.000
   detector 1                            3.395     1.851     0.000     0.000     1.344     0.200     0.000
   staging 1                             3.067     1.784     0.000     0.000     1.247     0.036     0.000
   staging 0                             3.038     1.765     0.000     0.000     1.245     0.027     0.000
   symbol store 0                        2.799     1.770     0.005     0.048     0.939     0.037     0.000
   symbol store 1                        2.542     1.497     0.005     0.056     0.941     0.043     0.000
   (clock buffers with no sink below)    1.922     1.922     0.000     0.000     0.000     0.000     0.000
   equalizer coefficient bank 1          1.552     0.335     0.021     1.003     0.000     0.193     0.000
   equalizer coefficient bank 0          1.411     0.319     0.021     0.989     0.000     0.082     0.000
   output stage 1                        1.029     0.677     0.004     0.005     0.338     0.005     0.000
   chain                                 0.903     0.617     0.002     0.000     0.284     0.000     0.000
   output stage 0                        0.901     0.553     0.004     0.002     0.338     0.003     0.000
   register file                         0.855     0.733     0.054     0.005     0.062     0.001     0.000
   packer 1                              0.817     0.522     0.007     0.014     0.254     0.021     0.000
   packer 0                              0.742     0.466     0.006     0.005     0.253     0.011     0.000
   equalizer delay line 0                0.329     0.128     0.003     0.171     0.000     0.028     0.000
   equalizer delay line 1                0.329     0.137     0.003     0.178     0.000     0.011     0.000
   memory sym1                           0.306     0.001     0.000     0.000     0.000     0.003     0.302
   top level                             0.273     0.158     0.000     0.000     0.115     0.001     0.000
   memory sym0                           0.268     0.001     0.000     0.000     0.000     0.003     0.263
   responder                             0.173     0.127     0.004     0.003     0.038     0.001     0.000
   slicer 1                              0.171     0.054     0.003     0.045     0.007     0.062     0.000
   memory byte0                          0.148     0.001     0.000     0.000     0.000     0.002     0.144
   memory byte1                          0.145     0.001     0.000     0.000     0.000     0.002     0.142
   frame counter                         0.113     0.053     0.000     0.000     0.055     0.005     0.000
   slicer 0                              0.110     0.049     0.003     0.045     0.007     0.006     0.000
   reset synchronizers                   0.066     0.040     0.000     0.000     0.027     0.000     0.000
   byte path control 1                   0.014     0.008     0.000     0.000     0.006     0.000     0.000
   byte path control 0                   0.013     0.007     0.000     0.000     0.006     0.000     0.000
   unconnected                           0.010     0.000     0.000     0.000     0.000     0.010     0.000
   top-level ports                       0.006     0.000     0.000     0.000     0.000     0.006     0.000

Registers: loads against clock edges
------------------------------------

The gated registers see few edges: the coefficient banks and delay lines
of each channel (937 bits) 0.030 and 0.035 edges a cycle, the erasure
flags 0.031 and 0.036, the slicers 0.031 and 0.036, the packers' and
output stages' fields under 0.005. Of the 3,074 registers clocked every
cycle (411 RTL registers, 19.86 mW), the MAC lanes' pipeline registers
change on about 0.3 of the cycles, and 276 registers (1,583 bits, 8.50 mW) change on fewer
than 0.05 of the cycles. The largest of those:

.. code-block:: text

   register                                         bits  clock       mW    edges    Q chg
   u_core.u_equalizer.request_select                  32   free    0.203   0.9999   0.0000
   u_core.u_equalizer.coef_rd_data                    32   free    0.200   0.9999   0.0000
   u_staging1.tail                                    30   free    0.149   0.9999   0.0166
   u_staging0.tail                                    30   free    0.148   0.9999   0.0140
   u_core.u_detector0.clamp_p                         22   free    0.134   0.9999   0.0480
   u_staging1.head                                    26   free    0.130   0.9999   0.0165
   u_staging0.head                                    26   free    0.129   0.9999   0.0139
   u_staging0.brst_timestamp                          24   free    0.127   0.9999   0.0000
   u_byte_path0.u_output.byte_timestamp               24   free    0.125   0.9999   0.0000
   u_byte_path1.u_output.byte_timestamp               24   free    0.123   0.9999   0.0001

By unit, those 8.50 mW lie in the equalizer's control and select (216
bits, 1.36 mW), the two symbol stores (346 bits, 1.85 mW), the detectors
(208 bits, 1.19 mW), the output stages (122 bits, 0.67 mW), the packers
(86 bits, 0.47 mW) and the staging units' burst fields.

2 Candidates
============

Each candidate was judged on the tree-stage database with the workload's
activity by ``flow/scripts/power_stage.tcl`` (``make power-stage``). It
loads the typical Liberty, estimates the wires from the placement with the
flow's fitted RC (``set_rc.tcl``, slow corner), annotates the activity of
release 1.1's sign-off run by pin name, and lets OpenSTA propagate activity
to pins that are new on the database (a rebuilt tree, repair buffers). On
release 1.1's final database with sign-off's typical extraction it gave
61.796 mW, sign-off's figure; on release 1.1's tree-stage database
(``4_cts.odb``, estimated wires) it gave 62.157 mW. The trials below are
compared with that 62.157. Run by hand on release 1.2's tree-stage
database with an empty activity file, it stopped with ``Error:
power_stage: no pin of the database is named in ...`` and exit status 1;
that case is not a make target.

2.1 Clock tree buffer sizes: confirmed, taken
---------------------------------------------

Clock buffers and inverters are 48% of the power, and every buffer of the
tree proper is ``sg13g2_buf_16`` (1,875 of the 2,547 clock buffers and
inverters; nearly all the rest are dummy loads). A leaf buffer drives at most eight flops within 40 um
(``CTS_CLUSTER_SIZE`` and ``CTS_CLUSTER_DIAMETER``), a load that an
``sg13g2_buf_2`` drives within the slew limit. Each trial rebuilt the tree
on release 1.1's placed database (``3_place.odb``) with the flow's own tree
stage (``pre_cts.tcl``, memory taps, far-sink buffers and timing repair in
``post_cts.tcl``), four threads. Insertion is ``make check-insertion``'s
latest ``rx_clk`` flop at the slow corner (limit 2.7 ns); clock pin slew
is the worst at the typical Liberty (sign-off's limit 150 ps); slack is the
tree stage's report (slow setup, fast hold).

.. code-block:: text

   trial    root    tree    sink    dummy   power   clk buf  insertion  clock slew        setup   hold
                                    loads   (mW)    (mW)     (ns)       (ps, typical)     (ns)    (ns)
   1.1      buf_16  buf_16  buf_16  yes     62.157  29.912   2.029       65.4             +0.289  +0.099
   A        buf_16  buf_8   buf_4   yes     49.121  17.011   2.489      196.2 (2 over)    +0.290  +0.096
   B        buf_8   buf_4   buf_2   no      42.368  10.378   2.621      178.6 (6 over)    +0.295  +0.098
   C        buf_16  buf_8   buf_2   no      45.475  13.491   2.543      208.2 (10 over)   n/a     n/a
   D        buf_16  buf_4   buf_2   no      44.992  12.980   2.787      185.7 (6 over)    n/a     n/a
   E        B and clock slew repair         42.417  10.435   2.626      103.6 (0 over)    +0.294  +0.098

The pins over 150 ps in trials A to D were clock gate and flop clock pins
on nets where a small buffer drives a long wire: leaves of the memories'
and clock gates' tree (``clknet_leaf_*_rx_clk``, whose clusters span up to
913 um) and the ``cfg_clk`` trunk (``clknet_5_*_0_cfg_clk_regs``, 262 ps
at the slow corner). Trial E is trial B with ``clock_slew_repair``
(``flow/scripts/clock_edits.tcl``), called in ``post_cts.tcl`` after the
far-sink buffers: each buffer that drives a clock pin over 150 ps at the
slow corner (about 100 ps at the typical one) takes the next larger size,
until no pin is over. It resized 21 cells and cost 0.05 mW. Trial D shows
that the insertion does not follow the buffer size alone: the builder's
H-tree changes with the characterized buffer. Trial E is the tree of
release 1.2 (``CTS_ARGS`` in ``flow/config.mk``), with 0.074 ns left under
the insertion limit at this stage.

2.2 Clock gates on registers that load rarely: confirmed, not taken
-------------------------------------------------------------------

The table confirms the candidate: 1,583 bits clocked every cycle change on
fewer than 0.05 of the cycles and draw 8.50 mW, clock pins included,
before their share of the leaf buffers. Gating them through
``brx_clock_gate`` is an RTL change in the staging units, the equalizer's
select, the detectors, the symbol stores, the packers and the output
stages, each with its enable's setup, ``equiv`` and ``rtl``, and the
locked bench bit-exact. With the tree of 2.1 the target was met without it
(sections 3 and 4), so it was left for a later release and stands in the
README's open items with these figures. How often each of these registers
actually loads was not read; the ``Q`` changes only bound it from below.

2.3 Datapath activity and memory enables: not taken
---------------------------------------------------

Combinational logic draws 8.62 mW, 7.21 mW of it in the two MAC lanes,
whose pipeline registers change on about 0.3 of the cycles. Whether their
operands toggle while the result is unused was not read from this table,
which gives power per cell and activity per pin but not per operand. The
four memories draw 0.85 mW together, which bounds what their enables could
save; the candidate was dropped.

3 Development run
=================

``make signoff`` of commit 2b6ae12 (the tree of section 2.1, the breakdown
scripts) ran from a clean clone whose build link pointed at an empty
folder, on eight threads, as one command. It took 6,044 s. Synthesis and
placement gave the same files as release 1.1's run (same checksums of
``1_2_yosys.v`` and ``3_place.odb``), and the tree stage the same database
as trial E. Global routing ended with no overflow and +0.016 ns of setup
on its own estimate (``5_1_grt``), and detailed routing with no violation.
The ECO's own extraction read:

.. code-block:: text

   ECO before  setup WNS   0.086 ns  TNS     0.000 ns  hold WNS   0.044 ns  slew   12  cap    0
   ECO after   setup WNS   0.092 ns  TNS     0.000 ns  hold WNS   0.058 ns  slew    0  cap    0
   ECO accepted
   signoff.sh: final database build/flow/results/ihp-sg13g2/glaze_brx/eco/6_final.odb

Setup was positive with no electrical miss after the ECO, so no setup
round ran and the final variant is ``eco``. The sign-off step ended with
``SIGNOFF FAIL`` on ``record`` alone (30 passed), as the figures had moved
from ``runs/signoff.csv``; the 25 other steps, every project check with its
bad case, passed. ``signoff run signoff/glaze_brx.toml -j 6 -D variant=eco
--record`` on the same databases then ended with SIGNOFF PASS (30 passed;
rebuilt, levels, faults and record not applicable) and renewed
``runs/signoff.csv``, committed as b9dbd92 with the configuration's default
variant set to ``eco``:

.. code-block:: text

   figures: bench_symbol_cycles=27.97 synth_cells=53438 die_area_um2=1.8904e+06
   core_area_um2=1.8691e+06 cell_area_um2=9.0715e+05 wire_length_um=2.7655e+06
   power_mw=42.084 period_ns=6.975 setup_slack_ns=0.091777 hold_slack_ns=0.057771
   timed_endpoints=31845 exceptions=10 excepted_endpoints=1088 max_delays_ns=6.975
   multicycles=3

Against release 1.1: the power check's clock group fell from 29.87 to
10.47 mW and its sequential group from 22.45 to 22.19 mW; setup rose from
+0.017 to +0.092 ns and hold fell from +0.071 to +0.058 ns (fast corner);
the cell area fell from 962,349 to 907,151 um2 and the wire from 2.84 to
2.77 m. The clock tree has 1,865 buffers: 828 ``sg13g2_buf_2`` and 13
``sg13g2_buf_4`` at the leaves, 685 ``sg13g2_buf_8``, 267 ``sg13g2_buf_4``
and 3 ``sg13g2_buf_16`` in the H-trees (the builder picks from the list by
wire segment; ``-tree_buf`` did not hold it to ``sg13g2_buf_4``), two
``sg13g2_buf_8`` roots for the register trees, 57 delay buffers that the
builder adds (``delaybuf_*``) and 10 far-sink buffers. No dummy load is left.

The cost is in the clock: at the slow corner the ``rx_clk`` flop arrivals
spread from 1.627 to 2.388 ns (release 1.1: 1.314 to 1.665), the latest at
2.626 ns in ``make check-insertion`` (limit 2.7), the worst clock pin slew
at the typical corner is 102.2 ps (62.7), and the port skew is 0.309 ns on
``rx_clk`` and 0.375 ns on ``cfg_clk`` at the slow corner (0.139 and
0.190), within sign-off's 0.5 and 0.6 ns. Across the row of six, the worst
hold fell from +0.361 to +0.275 ns (request chain, fast corner).

The worst setup path is again the register readback,
``u_responder.access_addr[3]`` to ``u_responder.rsp_rdata[26]``, now at
+0.092 ns, above release 1.1's +0.017 ns, so the thin paths of release 1.1
(run record "Release 1.1, netlist 8293c03", section 3) needed no fix at
their cause in this layout. Their fan-out chains of ``sg13g2_buf_1`` were
not read again.

4 Before and after
==================

From ``make power-breakdown`` on the sign-off folders of release 1.1's run
and of the ``--record`` run of section 3, by kind (mW):

.. code-block:: text

   kind                               cells  1.1 (mW)   cells  1.2 (mW)    change
   clock buffers and inverters         2547    29.730    1865    10.333   -19.397
   clock gates                           63     0.145      63     0.141    -0.004
   registers behind a gate             3374     2.571    3374     2.564    -0.007
   registers clocked every cycle       3074    19.874    3074    19.626    -0.248
   combinational logic                50699     8.624   51159     8.569    -0.055
   memories                               4     0.851       4     0.851    +0.000
   fill cells                         63499     0.000   69916     0.000    +0.000
   total                                       61.796            42.084   -19.712

By unit (mW), clock buffers shared out by their sinks as in section 1:

.. code-block:: text

   unit                                      1.1      1.2   change
   equalizer MAC lane 0                   12.136    9.200   -2.936
   equalizer MAC lane 1                   11.683    8.891   -2.792
   equalizer control and select            7.089    4.582   -2.507
   detector 0                              3.440    2.121   -1.319
   detector 1                              3.395    2.155   -1.240
   staging 1                               3.067    1.902   -1.165
   staging 0                               3.038    1.863   -1.175
   symbol store 0                          2.799    1.684   -1.115
   symbol store 1                          2.542    1.590   -0.952
   (clock buffers with no sink below)      1.922    0.000   -1.922
   equalizer coefficient bank 1            1.552    1.440   -0.112
   equalizer coefficient bank 0            1.411    1.283   -0.128
   output stage 1                          1.029    0.582   -0.447
   chain                                   0.903    0.629   -0.274
   output stage 0                          0.901    0.547   -0.354
   register file                           0.855    0.611   -0.244
   packer 1                                0.817    0.501   -0.316
   packer 0                                0.742    0.498   -0.244
   equalizer delay line 0                  0.329    0.223   -0.106
   equalizer delay line 1                  0.329    0.236   -0.093
   memory sym1                             0.306    0.306   +0.000
   top level                               0.273    0.172   -0.101
   memory sym0                             0.268    0.268   +0.000
   responder                               0.173    0.112   -0.061
   slicer 1                                0.171    0.147   -0.024
   memory byte0                            0.148    0.149   +0.001
   memory byte1                            0.145    0.146   +0.001
   frame counter                           0.113    0.078   -0.035
   slicer 0                                0.110    0.091   -0.019
   reset synchronizers                     0.066    0.048   -0.018
   byte path control 1                     0.014    0.009   -0.005
   byte path control 0                     0.013    0.009   -0.004
   unconnected                             0.010    0.001   -0.009
   top-level ports                         0.006    0.010   +0.004

Every unit's saving is its share of the clock buffers; registers,
combinational logic and memories moved by 0.3 mW in all, through the
ECO's different repair. The largest remaining parts are the registers
clocked every cycle (19.63 mW, 46.6%), of which the MAC lanes hold 8.11
mW, and the clock buffers (10.33 mW). Section 2.2's candidate would act
on the first.

5 Release run
=============

Release 1.2 is commit b9dbd92: commit 2b6ae12 with ``runs/signoff.csv``
renewed by section 3's ``--record`` run, the configuration's default
variant set to ``eco`` and the path picture's variant with it. ``make
signoff`` of that commit ran from a clean clone whose build link pointed at
an empty folder, on eight threads, as one command, beside the ``--record``
run's project checks and a CI run for part of its time. It ended with exit
0 after 5,768 s and passed 26 of 26 steps: flow (2,649 s), ECO
(887 s; no setup round), views (105 s), sign-off (1,392 s) and 22
project checks with their bad cases, among them ``power-breakdown`` and
``power-breakdown-bad``. The sign-off step's verdict:

.. code-block:: text

   SIGNOFF PASS glaze_brx: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check passed 17 of 17 against the renewed file, and the
figures equal section 3's: power 42.084 mW, setup +0.091777 ns, hold
+0.057771 ns, clock pin slew 102.2 ps, port skew 0.375 ns (``cfg_clk``,
slow corner), cell area 907,151 um2, 2,765,473 um of wire, IR drop 0.062%
on VDD, 99.44% of lines and 98.49% of branches covered, 28 of 30 mutants
(control 20 of 20) and 27.97 cycles a symbol. The final database has the
same checksum as that of section 3's run, and so do the six Liberty models
and ``glaze_brx_insertion.txt``; the GDS files differ in their bytes. The
pin table of ``make pin-table`` equals release 1.1's in every edge,
layer, offset, width and direction. Each early model moved 370
clock-to-output tables from the late one, by 0.2 ps at most, and the model
check read the worst arc at 5.1 ps (slow), 4.7 ps (typical) and 5.7 ps
(fast). The project checks read:

.. code-block:: text

   INSERTION PASS latest rx_clk flop arrival 2.626 ns within 2.700 ns
   drc     markers counted 0, ignored 1327 within 30.000 um of a cut edge (reaching 12.329 um in)
   pins    103 of 103 pairs touch on Metal3
   ABUTMENT PASS
   WORST fast hold  request    u0->u1 e_req_wdata[5]  -> w_req_wdata[5]   slack   0.275
   ROW TIMING PASS fast_1p32V_m40C

Beside it, ``signoff run signoff/glaze_brx.toml -j 6 -D variant=eco
--release --out build/signoff/release`` on the same databases ended with
SIGNOFF PASS in 642 s (31 passed; rebuilt, levels and faults not
applicable), with the note that the kit's extra DRC rules were not run,
since the release has over 10,000 cells.

6 Open, and not checked
=======================

- Section 2.2's clock gates were not made; the registers clocked every
  cycle are 19.63 mW of the 42.08.
- How often each register loads was not read; the ``Q`` changes bound it
  from below.
- ``make power-stage`` was compared with sign-off only on release 1.1's
  databases (section 2); its tree-stage figure for release 1.2's tree,
  42.42 mW, came within 0.34 mW of sign-off's 42.08 mW on the routed
  database.
- The tree builder did not hold to ``-tree_buf``: 685 of the 952 H-tree
  buffers are ``sg13g2_buf_8``. Whether a tree of ``sg13g2_buf_4`` alone
  would save more, and what it would cost in insertion, was not tried.
- The insertion leaves 0.074 ns under its cap, and the rx_clk flop
  arrivals spread over 0.761 ns at the slow corner. The ECO met setup and
  hold on that tree, but a later change that lengthens the tree has
  little room.
- The thin paths of release 1.1 were not read again on this layout.
- Glitch power is not counted: the workload's activity comes from a run
  without cell delays.
