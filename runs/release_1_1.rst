================================================================================
Release 1.1, netlist 8293c03
================================================================================

Release 1.1 is the layout of the eighth routing (netlist 8293c03, run record
"Eighth routing, netlist 8293c03"), unchanged. This record covers what was
added before the release run: a check on the memories' ports, the two
checks of the row of six, and a reading of the two thinnest setup paths. It
ends with ``make signoff`` of the release commit from an empty build
folder. No RTL, constraint or flow script changed.

1 Memory port check
===================

Each memory wrapper drives ``A_REN`` with the inverse of ``A_WEN``, so a
read and a write never meet in one access. One mutant of the earlier runs
held ``A_REN`` high on the channel 1 symbol memory (``u_sym1``) and
survived, because no output showed the extra read and the bench did not
watch the memory pins. The kit's model takes such an access as a write
with write-through.

``tb/brx_memory_check.sv`` stops a run at any rising ``A_CLK`` with
``A_MEN``, ``A_WEN`` and ``A_REN`` all high. It was first bound to the
kit's model from the bench, by the model's module name. ``signoff``'s
design check refuses that, as a bench that reaches inside the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 1 places where the bench reaches inside the design:
             tb/brx_memory_check.sv:26 bind RM_IHPSG13_1P_256x32_c2_bm_bist

The check is therefore part of the memory's simulation model.
``tb/brx_memory_model.sv`` is a module of the kit's macro name that holds
the kit's behavioural core and the check, and the sign-off configuration
gives it as the macro's model (``[[macro]]``, ``model``). The RTL and both
gate-level netlists instantiate that module, so the check sits in all four
memories in every bench, gate-level and mutant run without a path into the
design. The project's own benches (``make bench``, ``row-bench``,
``fourstate``, ``scan-sim``) read the same model. It was seen to fail
twice:

- ``make memory-check-bad`` builds the bench on a copy of the memory
  wrapper with ``A_REN`` tied high, and the midwrite run stops at the first
  write to ``u_sym0`` (4,468 ns).
- ``signoff run --only lock,design,bench,gatesim,coverage,mutants,macros``
  (six threads, on the scratch build of section 4's netlist) caught the
  mutant in the overflow run:

.. code-block:: text

   [3003.000 ns] %Error: brx_memory_check.sv:18: Assertion failed in
     glaze_brx_tb.dut.u_sym1.u_macro.u_memory_check: memory check ...:
     A_MEN, A_WEN and A_REN high in one cycle at 3003.000 ns
   16,all,caught,test=overflow,rtl/brx_sram.sv:17: '~write' stuck at 1 at pin A_REN of u_sym1.u_macro
   93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

In the same run ``design``, ``bench``, ``macros`` (the model's pins against
the LEF and Liberty) and ``gatesim`` (24 of 24 on the synthesized and the
final netlist) passed. Two mutants survive: ``u_core.u_frame.slot_start1``
and ``u_staging0.iss_first`` without reset.

2 The row of six
================

2.1 Abutment
------------

``make check-abutment`` places two copies of the final GDS as in the row,
the second at x = 1683.84 um, and runs the kit's KLayout deck
(``run_drc.py``, main rules, no density and no extra rules, deep mode, four
threads) on a window of the two copies. The window takes the full height
and runs from 70 um west of the shared edge to 70 um east of the west ends
of the east copy's memory strips, whose positions are read from the GDS
(x = 4.26 um in the macro). A marker is counted when it lies wholly inside
the middle of the window, from 40 um west of the shared edge to 40 um east
of the strips' west ends, which holds the west corners of both strips of
the east copy with their 20 um halos. Markers within 30 um of the window's
cut edges are not counted, because the cut removes the taps, neighbours
and enclosures beyond it. The rule of longest reach in the main deck is
LU.b (20 um). The check then requires
each chained east pin of the west copy to touch its west pin of the east
copy on Metal3 along the full pin width, and no other shape of the two
copies to touch any shape of the other, on every layer but prBoundary.

On the release run's final database:

.. code-block:: text

   drc     deck ihp-sg13g2.drc tables main, no density, no extra rules, deep, 4 threads, 590 rules, 79 s
   drc     window x 1613.840 to 1758.100, y -30.000 to 1152.660 um, counted x 1643.840 to 1728.100, y 0.000 to 1122.660 um
   drc     markers counted 0, ignored 1359 within 30.000 um of a cut edge (reaching 12.329 um in)
   pins    103 of 103 pairs touch on Metal3
   touch   0 other touching shapes, prBoundary left out
   ABUTMENT PASS

The bad case moves the pin of ``e_ts[5]`` and its stub north by one
Metal3 track (0.42 um). The check names that pair as not touching, reports
two Metal3 spacing markers (M3.b) at the moved stub, and ends in ABUTMENT
FAIL.

2.2 Timing across the row
-------------------------

``make check-row-timing`` writes a netlist of six instances with each
``e_*`` output wired to the next instance's ``w_*`` input, and links it to
the early (min) and late (max) models of one corner in one ``sta`` session
a corner. The clocks reach the six clock pins at time 0, and the
uncertainties are those of the constraints plus 0.1 ns of row skew (0.31
and 0.15 ns on rx_clk, 0.70 and 0.15 ns on cfg_clk), with the 5% derate on
cell delays. Only the chained paths are judged, so the clock-to-output and
the next instance's setup or hold must fit the period on their own. The
port budgets play no part.

The clocks are propagated over the bare top nets rather than left ideal.
With ideal clocks, OpenSTA moves launch and capture by the model's clock
tree paths, which the model's arcs already hold. That read 0.683 ns more
setup slack on rx_clk at the slow corner (1.665 less 0.982 ns, the latest
flop and the earliest memory arrival) and up to 0.29 ns more hold slack
at the fast corner.

The following table gives the worst slack of each class on the release
run's views. Every class found all its paths (120 timestamp, 225 request
and 170 response endpoints, four of five instance pairs alike).

===================  =====================  ============  ============  ============
Class                Worst pin pair         Slow setup    Typ. hold     Fast hold
===================  =====================  ============  ============  ============
Timestamp, rx_clk    e_ts[12], e_ts[16]     +3.890 ns     +1.005 ns     +0.596 ns
Request, cfg_clk     e_req_wdata[25], [5]   +17.031 ns    +0.609 ns     +0.361 ns
Response, cfg_clk    e_rsp_valid            +13.931 ns    +1.103 ns     +0.620 ns
===================  =====================  ============  ============  ============

The worst chained path is the hold of ``e_req_wdata[5]`` at the fast
corner, +0.361 ns. The bad case raises the clock-to-output of ``e_ts[7]``
in the slow late model by 7.0 ns: the timestamp setup class then fails on
that bit for the five instance pairs (-3.148 ns), the other five classes
pass, and the check ends in ROW TIMING FAIL.

3 The two thinnest setup paths
==============================

Setup at the slow corner is met by +0.017 ns and +0.058 ns on the two
worst paths. Both were read in the sign-off report of the release run's
final database (``timing/func/slow_1p08V_125C/setup.rpt``), and
``make path-picture`` gives their cells, wires and places
(``doc/images/glaze_brx_thin_paths.png``, path 1 yellow, path 2 red).

Path 1 runs from ``u_responder.access_addr[0]`` to
``u_responder.rsp_rdata[15]``, the register readback:

.. code-block:: text

     8  171.4736  0.4588  0.7201  2.4457 v u_responder.access_addr[0]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     4   77.1076  0.4015  0.4102  3.8144 v fanout5758/X (sg13g2_buf_1)
     8   58.1272  0.3049  0.3516  4.6888 v fanout5755/X (sg13g2_buf_1)
     6   45.6061  0.2427  0.3783  5.0671 v fanout5754/X (sg13g2_buf_1)
     8   51.0338  0.2695  0.3827  5.4498 v fanout5753/X (sg13g2_buf_1)
     1   35.7636  0.5916  0.6739  7.7060 ^ _53370_/Y (sg13g2_o21ai_1)
                                 8.0094   data arrival time
                                 0.0173   slack (MET)

The address bit drives eight loads over 771 um of wire, 0.72 ns of
clock-to-output. It then passes a decode and eight buffers of the address
fan-out, six of them sg13g2_buf_1 that drive 23 to 77 fF each, 2.85 ns in
all from the decode to the read multiplexer. The multiplexer's eight
stages take 2.56 ns, among them a 224 um wire behind a buffer and an
sg13g2_o21ai_1 on 36 fF. The path's 38 pins spread over 300 by 360 um of
the register file's area (x = 418 to 718 um, y = 255 to 618 um), with
3.19 mm of wire. The launch register sits behind the responder's request
clock gate and the capture register behind its response gate, and the
launch clock arrives 0.107 ns after the capture clock (1.726 against
1.618 ns).

Path 2 runs from ``u_core.u_equalizer.multiply_channel`` to
``u_core.u_equalizer.group_pick[4]``:

.. code-block:: text

     8  104.3196  0.6577  0.6190  3.2018 ^ fanout7366/X (sg13g2_buf_1)
     5  118.5549  0.7488  0.6864  4.2807 ^ fanout5889/X (sg13g2_buf_1)
     4   82.1863  0.5252  0.6580  4.9387 ^ fanout5864/X (sg13g2_buf_1)
     4   71.0809  0.4553  0.5667  5.5054 ^ fanout5860/X (sg13g2_buf_1)
     4   30.8551  0.2059  0.3755  5.8810 ^ fanout5859/X (sg13g2_buf_1)
     8   52.1779  0.3365  0.4002  6.2812 ^ fanout5856/X (sg13g2_buf_1)
     8   34.8894  0.2298  0.3658  6.6470 ^ fanout5855/X (sg13g2_buf_1)
                                 7.9471   data arrival time
                                 0.0575   slack (MET)

The channel select is decoded and fanned out to the group pick logic
through seven sg13g2_buf_1, the last six in series and within 30 um of
each other at x = 536 to 565 um, y = 607 to 610 um. They drive nets of 60
to 505 um with 0.21 to 0.75 ns slews and take 3.67 ns of the 5.70 ns from
the register's output to the path's end. The first of them carries the select 333 um west from the decode
at x = 853 um.

Both paths are the worst for one reason: a single register bit fans out
through a chain of the smallest buffer in series. The main flow's
``repair_design`` builds such chains to keep to the Liberty fan-out limit
of 8, and the setup repair after the tree and at global routing stops
once every path meets its target, with no margin beyond it (+0.302 and
+0.139 ns in the eighth routing). The ECO's setup rounds only resize
cells, and round 1 ended at +0.017 ns, so no further round ran. A job that
changes the layout should start from these two fan-outs: a copy of the
select and address registers near their loads, or a balanced fan-out tree
of larger buffers. The readback path also carries the 0.107 ns of skew
between the responder's two gated clocks.

4 make signoff of the release commit
====================================

``make signoff`` of commit 3ce104d in a clean clone (``/tmp``, an empty
home folder, ``build`` linked to a new, empty folder), on eight threads,
as one command, from 17:20 UTC. It took 6,835 s and exited with 0:

.. code-block:: text

   === flow: pass (3176 s)
   === eco: pass (970 s)
   === eco-setup1: pass (525 s)
   signoff.sh: round 1: setup -0.003213429613357049 -> 0.0172795116439639 ns, slew and capacitance misses 11 -> 0
   signoff.sh: final database build/flow/results/ihp-sg13g2/glaze_brx/eco_setup1/6_final.odb
   === views: pass (111 s)
   SIGNOFF PASS glaze_brx: 31 passed; not applicable: rebuilt, levels, faults
   === signoff: pass (1342 s)
   === scan-sim: pass (129 s)
   === scan-sim-bad: pass (128 s)
   === insertion: pass (13 s)
   === insertion-bad: pass (13 s)
   === four-state: pass (7 s)
   === row-bench: pass (20 s)
   === floorplan: pass (7 s)
   === floorplan-bad: pass (14 s)
   === models: pass (103 s)
   === models-bad: pass (72 s)
   === abstract: pass (1 s)
   === abstract-bad: pass (4 s)
   === pins: pass (1 s)
   === pins-bad: pass (4 s)
   === abutment: pass (83 s)
   === abutment-bad: pass (91 s)
   === row-timing: pass (1 s)
   === row-timing-bad: pass (1 s)
   === memory-check-bad: pass (18 s)
   === pin-table: pass (1 s)
   signoff.sh: 25 passed, 0 failed
   make signoff exit 0 after 6835 s

The ECO and its round gave the eighth routing's figures again (the ECO at
-0.003 ns with 11 slew and capacitance misses, the round at +0.017 ns with
none), and ``record`` passed against ``runs/signoff.csv`` (17 of 17), so the
file was not renewed. The sign-off figures are those of the eighth routing:
setup +0.01728 ns, hold +0.0715 ns, 44,694 logic cells, cell area 962,349
um2, 2,836,928 um of wire and 61.80 mW. The model check read every one of
the 2,172 arcs of each corner within its bound, the worst by 5.4 ps
(slow), 6.5 ps (typical) and 7.4 ps (fast). Each early model moved 370
clock-to-output tables from the late one, by 0.1 ps at most. The pin table
(``make pin-table``) equals that of the integration notes in every edge,
layer, offset, width and direction.

Beside it, ``signoff run signoff/glaze_brx.toml -j 6 -D variant=eco_setup1
--release --out build/signoff/release`` on the same databases ended with
SIGNOFF PASS in 570 s (31 passed; rebuilt, levels and faults not
applicable), with the note that the kit's extra DRC rules were not run,
since the release has over 10,000 cells.

A first release run, of commit c4fbae5, was stopped during its ECO. A CI
run of the same commit had failed ``design`` on the bench's bind of the
memory port check (section 1), which the whole sign-off run would have
failed too. Commit 3ce104d moved the check into the memory model and
changed nothing else that the layout reads. A scratch ``make signoff`` of
commit 79f7240 on the same machine earlier that day, with the same
figures, gave the database that sections 2 and 3 were first worked out on.

5 Not checked
=============

- The abutment window counts no marker of the kit's memory layouts in deep
  mode. A flat run of the deck's off-grid table on one macro gives 2,048
  ``metal1_pin_Offgrid`` markers on the memories' Metal1 pins, which
  belong to the kit's memory in every instance. A marker that reaches into
  the 30 um band at a cut edge is not counted, and the log lists each one.
- The abutment check does not run the density or the extra rules, and
  covers one pair, not the row. Mirrored instances are not checked, since
  the row allows none.
- The row timing derates only the clock-to-output. The models' setup,
  hold and clock tree paths carry no derate, and the 2 um abutted Metal3
  segment is not modelled: each load is the next instance's input pin.
- The memory port check watches ``A_MEN``, ``A_WEN`` and ``A_REN`` only,
  not the address or data against a write. It lives in the simulation
  model, so a run with the kit's own model does not have it.
