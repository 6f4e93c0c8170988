================================================================================
Release 1.5, power recovery
================================================================================

Release 1.5 is the next base layout after release 1.3. Its RTL carries
release 1.4's ID change as a constant (revision field 0x03) and clocks the
registers that load rarely through clock gates of their own, so that the
workload power falls from release 1.3's 45.66 mW towards the 40.0 mW goal.
The testbench, the row testbench and every case are those of the fold-back
(89972ac). This record covers the gate list, the test enable, the trial
trees, the memory pins, the outline and the ``make signoff`` run of the
release.

1 Gate list
===========

Release 1.3's power breakdown listed 276 register groups (1,583 bits,
8.39 mW with their clock pins) that were clocked on every cycle and whose
outputs changed on fewer than 5% of the workload's cycles. Each group's
load condition was read in the RTL. The 30 new gates and the candidates
left on the free-running clock, each with its reason, are in section 11.1
of the specification. In summary:

.. code-block:: text

   unit                 new gates   flops behind them   release 1.3 mW of the groups
   staging                      6                 290                          1.70
   equalizer                    5                 212                          1.31
   detectors                    2                  76                          0.41
   symbol stores                8                 298                          1.56
   packers                      4                  80                          0.43
   output stages                4                  88                          0.45
   register file                1                   6                          0.04

Twelve of the new gates open on a registered superset of the load
condition and keep the exact condition on the hold multiplexers, because
the exact condition is more than one gate deep or, for the output stage's
byte registers, contains ``byteN_ready``. Two gates (the symbol store's end
points and masks) clock banks that were loaded on every cycle from slowly
changing registers: a flag set in the cycle after any of their inputs can
move opens the gate, so each bank still holds the value that a load on
every cycle would give. The staging issue strobes also load every cycle,
and they are zero whenever ``iss_valid`` is low, so the issue gate opens
on ``slot_start | iss_valid``.

The 63 gates of release 1.3 had their reset term in the test enable
(``scan_en | test_mode | ~rst_n``). Every gate's test enable is now
``scan_en`` alone, and the reset term moved into the enable of each gate
whose registers have a reset. The registers without a reset behind the
slicer, the symbol store's burst and erasure banks and the output stage's
word slots no longer load during reset. Nothing reaches an output from
them before a load, and the four-state simulation after reset passes, but
a comparison with release 1.4 would see them differ during reset.

The removed multiplexers took 4,797 um2 (0.6%) from the floorplan stage's
cell area, where the plan had expected about 2%: most hold multiplexers of
release 1.3 were already absorbed into the logic in front of the flops.

On the RTL, ``make bench`` passed its twelve runs with ``symbol_cycles``
27.97, ``make bench-extra`` passed ``test=readyflow``, ``make fourstate``
and ``make row-bench`` passed, and the function checks gave (``signoff run
--only lock,design,bench,coverage,mutants`` on ac1e840):

.. code-block:: text

   lines      99.562% (909 of 913)      release 1.4: 99.44%
   branches   98.526% (401 of 407)      release 1.4: 98.49%
   mutants    29 of 30, control 20 of 20 (survivor: slot_start1 never reset)
                                        release 1.4: 28 of 30, 20 of 20

2 Ready on the byte stream
==========================

A new case, ``test=readyflow``, drains bursts of bytes on both channels
while ``byteN_ready`` is driven at random densities of 128, 232 and 48 of
256 and in pulses of one to three cfg_clk periods, and every byte is
compared with the model. Sign-off's bench takes at most twelve runs, so
the case runs in ``make bench-extra`` (CI and ``make signoff``). The
locked testbench changes ``ready`` only through operations on cfg_clk
edges, so a low of exactly one cycle and steady toggling come from the
random mode and were counted on a run with a logging copy of the
testbench: 278 and 259 one-cycle lows while a byte waited, 380 and 348
runs of two or more low cycles (longest 26 and 19), and alternation of up
to 10 and 11 cycles on channels 0 and 1. Wrappers that delay ``ready`` by
a cycle, drop the first cycle of a low run, or add a stall cycle after a
one-cycle low or after a run all failed the case.

3 Test enable and scan capture
==============================

``make scan-capture`` writes the scan netlist of a database, picks up to
four clock gates (one per unit, each with at least four flops behind it
and an enable cone of scan flops and held ports), and finds by evaluating
the cone two states that differ in one flop and give the enable 0 and 1.
The testbench shifts the first state into all eight chains in test mode,
captures once, shifts out and requires every gated flop to hold, then
does the same with the second state and requires every flop to take its
computed D. The bad case ties the chosen gates' scan enable high. On
release 1.3's tree-stage database, whose test enable holds every gate open
in capture, the test failed every enable-low check, as it must. On the
first trial tree of release 1.5 it passed::

   gate 1   rx_clk  92   flops  u_staging0.u_snapshot_gate.u_cell
     enable low     92 of   92 flops held, 71 with D different   pass
     enable high    92 of   92 flops took D, 71 changed   pass
   CAPTURE PASS 8 checks on 4 clock gates

In the first run's ``make signoff`` (section 7) it passed on the final
database with the same four gates (the equalizer's delay line, a staging
snapshot, a symbol store's masks and the responder's request), and the
bad case failed every enable-low check, as it must.

The capture build gives every flop output 0.1 ns in the cell models.
Without it, Verilator's zero-delay evaluation let a flop behind a clock
gate sample the new value of an ungated flop on the same edge. Each run
takes about ten minutes.

4 Trial trees
=============

The gate list was judged by the tree stage of a placement of the gated
netlist on release 1.3's outline, with release 1.3's buffer list, before it
was final. ``make check-insertion`` now also lists each gate's latest flop
and the clock buffers by size. Trial 1 is the first gate list, in a build
folder of its own. Trial 2 is the final gate list (the symbol store's
flags reset to 1), which is the tree stage of the release run itself.

.. code-block:: text

   figure (slow corner, estimated wires)    release 1.3    trial 1        trial 2
   latest rx_clk flop (ns)                  2.474          2.481          2.304
   clock gates on rx_clk                    61             91             91
   gated branches over 2.6 ns               0              0              0
   sg13g2_buf_16 / _8 / _4 / _2             758/176/39/871 994/206/16/730 971/222/30/705
   clock buffers                            1,844          1,946          1,928
   power, workload, tree stage (mW)         46.9           38.52          38.62

The latest flop of trial 1 was a staging snapshot register behind its new
gate (``u_staging0.brst_main_tap[1]``), and of trial 2 a symbol store mask
register (``u_byte_path0.u_store.last_row_below[2]``). No branch came near
2.6 ns, so every group stayed gated, and release 1.3's buffer list stayed,
since no smaller list was tried. The power figures are ``make power-stage``
with the activity of a sign-off power run on each tree-stage netlist
(section 2 of run record "Power recovery and release 1.2, netlist
8293c03" gives the method's offset from sign-off).

5 Memory pins
=============

The SDC of every mode now holds the memory outputs to 51.2 fF, the bus's
64 fF less the 20% capacitance margin. OpenSTA takes ``set_max_transition``
only on clocks, the design and ports, so the inputs' 0.5952 ns slew limit
cannot be given per pin. The tree stage therefore buffers, at the pin,
every memory input whose estimated slew is over 0.30 ns. The nine pins
that release 1.3's ECO had buffered read 0.348 to 0.464 ns in the
placement estimate of its global-route database, and about 40% more once
routed and extracted. The release run's tree stage buffered 85 inputs
(40 ``A_DIN``, 30 ``A_BM``, 9 ``A_ADDR`` and 6 enables). ``make check-memory-buffers`` requires the ECO's repair step
to find no memory pin to buffer, and fails on release 1.3's two ECO lines.

6 Outline
=========

The floorplan stage of the gated netlist holds 751,205 um2 counted as the
floorplan check counts, against 756,002 um2 for netlist 8293c03. On
release 1.3's outline the starting utilization is 52.8% to 52.9%, within the half
point of 53%, so the outline, the pins and the row pitch of 1740.48 um
stay and no script recomputed them. Trial 1's placement read 52.8%, and
the first run's, on the final gate list, 52.9%::

     starting utilization 52.9%, placed 57.2% of 1830073 um2
   pass utilization

7 First sign-off run
====================

``make signoff`` of ac1e840 ran in a clean clone with its build link on an
empty folder, on eight threads. The first start of the gate list's commit
(cf1c6e9) was stopped during synthesis, because the thirteenth bench run
failed sign-off's design check (at most twelve runs), and ``readyflow``
moved to ``make bench-extra``.

The flow passed in 5,102 s. Global route ended with no overflow and its
repair at +0.090 ns of setup (it aims at the 0.3 ns margin), and detailed
routing ended with no violation and no antenna violation after two rounds
of antenna repair (4 and then 1 net). The ECO
found no memory input to buffer, but eleven ``A_DOUT`` pins over 51.2 fF,
three of them over 64 fF::

   ECO before  setup WNS   0.427 ns  TNS     0.000 ns  hold WNS   0.067 ns  slew    0  cap    4
   ECO memory inputs buffered: 0
   ECO memory outputs buffered: 11 {u_byte1.u_macro/A_DOUT[2]} {u_byte0.u_macro/A_DOUT[0]} ...
   ECO after   setup WNS   0.428 ns  TNS     0.000 ns  hold WNS   0.068 ns  slew    0  cap    0
   ECO accepted

The SDC's 51.2 fF on the memory outputs did not reach those nets, because
``repair_design`` leaves a net that a memory drives as it is. The eleven
nets read 41.8 to 49.4 fF in the tree stage's estimate, so the tree stage
now also buffers every memory output over 35 fF at its pin (4f1e06f, 48 of
128 outputs on this run's tree stage). That change is not in this run, so
``make check-memory-buffers`` fails on it. No setup round ran, and the
final database is ``eco``.

The sign-off figures of the run, from ``signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` on its
databases, which also renewed ``runs/signoff.csv``:

.. code-block:: text

   setup (slow, func)            +0.428 ns     hold (fast, func)    +0.068 ns
   power (typical, workload)     38.323 mW
   cells                         cell area 932,215 um2, synthesis 52,916 cells
   wire                          2.725 m, 0 router violations
   timed endpoints               32,128, 10 exceptions on 1,088 endpoints
   rx_clk insertion              2.304 ns (make check-insertion, latest flop
                                 u_byte_path0.u_store.last_row_below[2])

The whole sign-off run of ``make signoff`` (3,398 s) failed two checks::

   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_u_byte_path0.u_store.masks_clk/X 16 (at most 8), ...
   FAIL  record       16 of 17 items passed
         fail power_mw: 38.323, recorded as 45.659 (within 0.913)
   SIGNOFF FAIL glaze_brx (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults

Every other check passed, among them ``equiv`` and ``rtl`` (6 of 6 each)
on the gated netlist, ``gatesim`` (24 of 24), ``clocks`` (16 of 16),
``slack`` (42 of 42), ``drc``, ``lvs``, ``ir`` and ``goals`` (4 of 4, the
40.0 mW goal among them). The four buffers over the fanout limit of 8 are
the roots of the gated subtrees of the symbol stores' masks and a level of
the equalizer's group words: the tree builder gave each 16 branch buffers.
The tree stage now splits every clock net over 8 loads
(``clock_fanout_fill``, 2b9db60); on this run's tree-stage database it
added 8 buffers and left no violator. ``record`` compared with release
1.3's figures, and the file now holds this run's. The release needs one
``make signoff`` of a commit with these fixes, from an empty build folder,
whose figures must lie within 2% of them.

``make signoff`` ended with ``signoff.sh: 31 passed, 2 failed`` in 216
minutes, the two being sign-off and ``memory-buffers``. Every other project
check passed with its bad case: the scan shift and capture on the final
netlist, the insertion check (2.304 ns), the four-state simulation,
``readyflow``, the row testbench, the floorplan check (52.9%), the spares
on every stage, the models (2,172 arcs a corner, worst difference 6.0 ps
slow, 5.4 ps typical, 6.2 ps fast), the abstract, the pin match (103 of
103), the abutment at the 1740.48 um pitch (no marker, 103 of 103 pairs
touching), the row timing, the memory port check and the power breakdown.

8 Power before and after
========================

The power of each kind of cell, release 1.3 against this run, from ``make
power-breakdown`` on each sign-off power run (typical corner, workload):

.. code-block:: text

   kind                                release 1.3           release 1.5, ac1e840
                                       cells      mW         cells      mW
   clock buffers and inverters          1,844   13.295        1,928   11.718
   clock gates                             63    0.142           93    0.217
   registers behind a gate              3,374    2.573        4,424    2.804
   registers clocked every cycle        3,210   20.708        2,162   14.843
   combinational logic                 51,028    8.090       50,693    7.889
   memories                                 4    0.851            4    0.851
   total                                        45.659                38.323

The units that took gates fell as follows, and the MAC lanes, which took
none, rose by 0.3 and 0.4 mW with their share of the larger clock buffers
(the tree has 971 sg13g2_buf_16 against 758).

.. code-block:: text

   unit                               release 1.3 (mW)   release 1.5 (mW)
   staging 0 / 1                       2.069 / 2.110      0.921 / 0.914
   symbol store 0 / 1                  1.879 / 1.900      0.759 / 0.796
   equalizer control and select        4.864              3.012
   output stage 0 / 1                  0.654 / 0.629      0.304 / 0.307
   packer 0 / 1                        0.554 / 0.524      0.219 / 0.216
   detector 0 / 1                      2.324 / 2.358      2.215 / 2.270
   register file                       0.645              0.472
   equalizer MAC lane 0 / 1            9.424 / 9.258      9.727 / 9.646

The 7.34 mW saved is at the upper end of the plan's 7 to 9 mW less about
1 mW for the groups left on the free clock.

9 Strict antenna deck and extra DRC rules
=========================================

``make antenna-strict`` builds the strict copy of the kit's antenna deck
and runs it on a GDS (about 18 minutes here). On the first run's final GDS
it found 18 markers at four places, all gates inside u_sym0, under its
address pins (``A_ADDR[2]`` to ``A_ADDR[7]``, 40 um below the pin edge)::

   markers: 18 at 4 places
     (194.665, 81.085) Ant.b_Metal3 ... Ant.b_TopMetal2 largest cumulative ratio 224.4
     (194.665, 83.11)  Ant.b_Metal3 ... Ant.b_TopMetal2 largest cumulative ratio 224.4
     (217.615, 76.85)  Ant.b_Metal4 ... Ant.b_TopMetal2 largest cumulative ratio 235.3
     (217.615, 78.45)  Ant.b_Metal4 ... Ant.b_TopMetal2 largest cumulative ratio 235.3

The limit is 200. On release 1.3's final GDS (the build of 48577dc) the
same deck found the same two places in u_sym0 at 246.0 and two in another
memory at 200.2. The kit's main deck and ``check_antennas`` pass both,
because the memory's abstract carries no antenna data and the main deck
counts any diode on the net. The address wires run from the address
registers up to the pins, so the tree stage now buffers every memory
address input at its pin (ae6b30d). That change is not in the first run,
and these markers stand on it.

10 Fixes taken to global route
==============================

The three tree-stage fixes (memory outputs over 35 fF, every address
input, clock nets over 8 loads; 4f1e06f, ae6b30d, 2b9db60) were run on a
copy of the first run's build folder, whose stamps kept synthesis,
floorplan and placement and ran the tree stage and global route again on
eight threads. The figures are close to the first run's, so the release
run's should lie within the record's 2%.

.. code-block:: text

   figure (slow corner, estimated wires)    first run (ac1e840)   with the fixes (2b9db60)
   memory inputs / outputs buffered         85 / 0                108 / 48
   clock fanout buffers                     0                     8
   latest rx_clk flop, tree stage (ns)      2.304                 2.384 (u_store.masks_wrap)
   tree stage setup after repair (ns)       +0.320                +0.320
   global route overflow                    0                     0
   global route setup after repair (ns)     +0.090                +0.091

Detailed routing, the ECO and sign-off were not run with the fixes.

The kit's DRC deck with its extra rules ran on the first run's final GDS
through ``signoff/glaze_brx_extra.toml`` (``signoff run ... --only drc``,
7,103 s on two threads) and passed, 3 of 3 items, with no marker. The
density rules were not run.

11 Release run of 530f544
=========================

``make signoff`` of 530f544, which holds the three tree-stage fixes of
section 10, ran in a clean clone with its build link on an empty folder, on
eight threads. The flow passed in 4,234 s. Global route ended with no
overflow and its repair at +0.091 ns of setup, as on the copy of section
10, and the tree stage buffered 48 memory outputs at the pin. The
main flow's routed database needed nothing, by the ECO's own extraction::

   ECO before  setup WNS 0.408 ns  TNS 0.000 ns  hold WNS 0.068 ns  slew 0  cap 0
   ECO memory inputs buffered: 0
   ECO memory outputs buffered: 0

The ECO's ``repair_design``, which works on estimated wires, still found
25 slew and 3 fanout violations, resized 23 cells and inserted 3 buffers.
After rerouting and extraction nine pins on one net missed the slew limit
(worst ``place15056/A``, 1.167 ns against 1.046 ns), so the ECO was
rejected and handed its start database on unchanged::

   ECO after   setup WNS 0.407 ns  TNS 0.000 ns  hold WNS 0.069 ns  slew 9  cap 0
   ECO rejected, the start database goes on: slew 0 -> 9

``signoff.sh`` read the rejected ECO's figures, ran setup round 1 from the
same database (1,316 s), which repeated the ECO and was rejected the same
way, and judged the ``eco`` variant. Sign-off (2,601 s) failed one check::

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   SIGNOFF FAIL glaze_brx (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

The [frozen] table holds the ECO's database against the main flow's, and
with the ECO rejected the two are the same file (same MD5). Every other
check passed, ``record`` 17 of 17 against the file renewed from the first
run. The run was stopped after ``scan-sim`` had passed, since the second
invocation below ran every project check again.

12 Rejected ECO
===============

When the ECO is rejected, its database is the main flow's routed database,
and a round started from it repeats the ECO. Commit 37d2d84 therefore makes
``signoff.sh`` judge the main flow's database (variant ``base``) in that
case, with no round, and moves the [frozen] table to
``signoff/glaze_brx_eco.toml``, which ``glaze_brx.toml`` includes through
the variable ``eco``. ``signoff/glaze_brx_no_eco.toml``, which holds no
table, stands in when no ECO change is in the layout. The limits file and
every other setting are unchanged.

``make signoff`` of 37d2d84 then ran in the same clone and build folder. Its
stamps kept the flow (17 s) and the ECO (8 s), since none of their inputs
had changed, so this invocation did not run from an empty folder. It took
the main flow's routed database as final, rebuilt the views (192 s) and
passed sign-off in 3,337 s::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS glaze_brx: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   setup (slow, func)          +0.408 ns, u_responder.access_addr[0] to rsp_rdata[14]
   hold (fast, func)           +0.068 ns, u_packer.pending_data[6] to u_byte0 A_DIN[6]
   power (typical, workload)   38.294 mW (record 38.323 mW; goal at most 40.0 mW)
   cells                       cell area 933,260 um2, synthesis 52,916 cells,
                               44,359 cells with buffers and ties aside
   wire                        2.725 m, 0 router violations, 0 of 58,951 nets open
   electrical                  worst slew u_sym1 A_DIN[11] 0.308 ns (limit 0.595),
                               worst memory output 35.3 fF (limit 64), fanout 8 of 8
   clock pin slew (typical)    100.9 ps (limit 150)
   port skew (slow)            0.160 ns rx_clk, 0.267 ns cfg_clk
   static IR drop              0.062% VDD, 0.064% VSS
   LVS                         134,622 instances, 59,633 nets, 368 ports compared

The memory inputs reach their pins with at most 0.308 ns of slew and the
outputs drive at most 35.3 fF, so ``make check-memory-buffers`` finds no
pin that the ECO buffered. The strict antenna deck (``make antenna-strict
ANTENNA_VARIANT=base``) found no marker on this GDS, where the first run's
had 18 under u_sym0's address pins (section 9): the address buffers at the
pin removed them.

``make signoff`` of 37d2d84 ended with ``signoff.sh: 33 passed, 0 failed``.
Every project check passed with its bad case:

.. code-block:: text

   scan shift          8 chains, 6,586 scan flops, each shifts (bad case fails)
   scan capture        CAPTURE PASS, 8 checks on 4 gates of 425, 92, 91 and 41 flops
   insertion           latest rx_clk flop 2.384 ns (u_byte_path0.u_store.masks_wrap),
                       no gated branch over 2.6 ns, memories 1.539 to 1.665 ns
   models              2,172 arcs a corner, worst difference 5.8 ps slow,
                       5.2 ps typical, 4.6 ps fast
   pins, abutment      103 of 103 pairs match; no DRC marker across the shared
                       edge, 103 of 103 pairs touch on Metal3
   row timing          worst +0.343 ns (response hold, fast corner)
   memory buffers      the ECO buffered no memory pin
   power breakdown     38.294 mW: clock buffers 11.692, clock gates 0.217,
                       registers behind a gate 2.804, registers clocked every
                       cycle 14.844, combinational 7.885, memories 0.851

The four-state simulation, ``readyflow``, the row testbench, the floorplan
check, the spares on every stage's database, the abstract check, the
memory port check and the pin table passed as well; the pin table left the
integration notes unchanged.

On the same databases ``signoff run signoff/glaze_brx.toml --release -D
variant=base -D eco=no_eco`` ended with SIGNOFF PASS (30 passed; not
applicable: frozen, rebuilt, levels, faults; nothing open), in 1,257 s on
six threads. As above 10,000 cells, it ran the kit's main DRC rules and
not its extra rules. ``signoff run --record`` with the same variables
renewed ``runs/signoff.csv`` (power 38.2936 mW, setup 0.408344 ns, hold
0.067511 ns, cell area 933,262 um2, wire 2.72476e6 um), and ``signoff
lock`` passed with no pending row.

The kit's DRC deck with its extra rules (``signoff run
signoff/glaze_brx_extra.toml --only drc -D variant=base -D eco=no_eco``,
two threads) passed on this GDS, 3 of 3 items, 862 rules, no marker, in
7,744 s. The memories are black boxes to it, and density was not checked.

The kit's density rules were run once on the same GDS by hand, outside
``make signoff``: ``run_drc.py --density_only --density_thr=6`` from the
kit's KLayout folder, 581 s. They fail, 13 of 62 rules with 42 markers,
because the flow draws no metal or active fill: the whole-layout minimum
density of Metal1 to Metal5, TopMetal1 and TopMetal2 (``M1.j`` to
``M5.j``, ``TM1.c``, ``TM2.c``), the active fill rule ``AFil.g``, and the
windowed density rules ``M1Fil.h`` to ``M5Fil.h`` in 8 windows. No fill
step exists in the flow, and the project has no command for this run.

Release 1.5 is still not declared signed off: the layout was built by the
``make signoff`` of 530f544 and judged by that of 37d2d84, and no single
``make signoff`` of the release commit has run from an empty build folder.
At a fixed eight threads the flow is expected to build the same databases
again; that run has not been made.
