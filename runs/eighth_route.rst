================================================================================
Eighth routing, netlist 8293c03
================================================================================

The seventh routing (run record "Seventh routing, netlist 353031d",
sections 6 to 8) left one open check: ``rtl``, which reported 16 registers
of channel 0's erasure register as different from the RTL with no
counterexample, and whose verdict changed between databases that ``equiv``
proves equal. It stood as a pending row with a ``tool:`` reason. This
record covers its cause in the RTL, the netlist that answers it (8293c03),
a slew miss that the ECO made on that netlist, and the ``make signoff`` of
the result.

1 The erasure register's masks
==============================

The 16 registers, ``u_byte_path0.u_store.erasure[0]`` to ``[15]``, are row
0 of the 16 x 16 split of channel 0's 256-bit erasure register. Each row's
bits are set from six 16-bit mask registers that the symbol store loads on
every clock from the end points of a leading-guard range
(``rtl/brx_symbol_store.sv``). In the RTL of ea02d20 six of those 96 bits
per channel had no register of their own in the synthesized netlist
(``1_2_yosys.v`` of the seventh routing):

- four have a constant next state: ``first_row_above[0]`` (row 0 is never
  above the first row), ``last_row_below[15]``, ``first_column_from[15]``
  and ``last_column_to[0]``. Synthesis removed them.
- two pairs have the same next state: ``first_row_equal[0]`` and
  ``first_row_above[1]`` (both are "the first row is 0"), and
  ``last_row_below[14]`` and ``last_row_equal[15]``. Synthesis merged each
  pair, and kept ``first_row_above[1]`` in channel 0 but
  ``first_row_equal[0]`` in channel 1.

Row 0 of channel 0 is the row whose mask bits come from the first pair
under the name that channel 0 dropped. Two forms of the RTL were then
checked with ``signoff run --only rtl`` on the seventh routing's
databases, in a scratch clone (the netlist and databases unchanged, only
the RTL that the check reads):

.. code-block:: text

   RTL form                                   Database              rtl
   ea02d20 as committed                       placed                fail (16 differ)
                                              tree stage            pass
                                              main final, ECO final fail (16 differ)
   constants as constants                     placed                pass, 118 s
                                              ECO final             fail (16 differ, 6,439 registers)
   constants as constants, each pair one      placed, tree stage    pass, 58 s each
   register (committed as 8293c03)            main routed           pass, 134 s
                                              main final            pass, 111 s
                                              ECO final             pass, 131 s, 1 compare point
                                                                    left to the random runs

With both kinds of redundant register gone the check passed on every
database it read, and left one compare point
(``u_core.u_equalizer.u_lane0.term_q[27]``) to its 64 random runs, where
about 100 had rested on them before. The check's help says that merged
registers are handled; here, a merged register whose kept name differed
from the RTL's use was not matched reliably. That is a weakness of the
check, but the RTL that avoids it is the cleaner design, and it changes no
value from reset on (the specification's section 8, fifth change).
``design``, ``bench``, ``coverage`` and ``mutants`` passed on it before
layout (``signoff run --only design,bench,coverage,mutants``): 16 of 16
bench items, the same three mutant survivors as before.

2 Netlist 8293c03 through the main flow
=======================================

Any change of the RTL changes the synthesized netlist's text (source
attributes and numbering: a trial synthesis of the constants-only form gave
a diff of 311,743 lines against the seventh routing's netlist), so the
stamps rebuilt every stage. The synthesized area is 935,348 um2 (ea02d20:
935,810), with the same sequential area, 315,880 um2. The main flow in
``make signoff`` of commit
8293c03 (clean clone, eight threads, a new build folder) took 3,267 s:

.. code-block:: text

   Stage                          Setup WNS (slow)   Source
   detailed placement             -1.315 ns          placement estimates (TNS -17.19 ns)
   tree stage, after its repair   +0.302 ns          repair's own reading, 0.3 ns margin
   global route, after repair     +0.139 ns          repair's own reading; report +0.09 ns
   detailed route                 0 violations       1,425 s, 14 antenna diodes
   main flow's final database     -0.013 ns          ECO's extraction (TNS -0.014 ns)

The global-route repair ended better than on ea02d20 (+0.057 ns).

3 The ECO's small buffer
========================

The ECO on the main flow's final database read 16 slew misses and two
capacitance misses (one a memory output over its bus limit), repaired with
``repair_design`` (38 cells resized, 11 buffers in 21 nets) and buffered
five memory outputs. At fill its extraction read setup -0.003 ns and hold
+0.076 ns, with 10 slew misses and one capacitance miss, all on one net:

.. code-block:: text

   fanout12461/X   sg13g2_buf_1 at (1034.40, 15.12)   0.302 pF (limit 0.300)
   its loads       fanout10406 at (408, 166), fanout10550 at (806, 151),
                   fanout10917 at (816, 593), fanout11185 at (1264, 389),
                   fanout11098 at (1034, 11), and four antenna cells
   slew at the loads   1.899 ns (limit 1.046)

``repair_design`` had split the net of ``fanout11431`` (sg13g2_buf_4) and
put most of its loads, which span about 860 x 580 um, behind a new
sg13g2_buf_1 beside it. The ECO reads the sign-off extraction's SPEF, which
has no wire for a net that the repair creates, and the log's EST-0027
("no estimated parasitics. Using wire load models.") shows that such a net
is timed without wire, so the smallest buffer looked enough. The ECO's
check at fill accepted the result, since it counts misses (16 slew before,
10 after) and not their size.

Giving the repair placement estimates beside the SPEF
(``estimate_parasitics -placement`` before ``read_spef``) was tried on the
main flow's final database: ``repair_design`` then stopped with EST-0104
("inconsistent parasitics state"). The answer is in ``scripts/signoff.sh``
instead: the rounds after the ECO, which repair slew, capacitance and hold
as the ECO does, on the ECO's extracted database, now also run while any
slew or capacitance miss remains, not only while setup misses. The first
``make signoff`` of 8293c03 was stopped in its first round once
this was read, and the second, of commit cd52c1a, resumed there. Round 1
(variant ``eco_setup1``) read the net extracted: it resized three cells,
``fanout12461`` to sg13g2_buf_4 among them, added four buffers in nine
nets, buffered two more memory outputs (``u_byte1.u_macro/A_DOUT[16]`` and
``[20]``) and resized one cell for setup. At fill its extraction read setup
+0.017 ns (``u_responder.rsp_rdata[15]``, then
``u_core.u_equalizer.group_pick[4]`` at +0.058 ns), hold +0.071 ns, and no
slew or capacitance miss, and the rounds stopped there.

4 make signoff of commit cd52c1a
================================

``make signoff`` of commit cd52c1a in a clean clone (``/tmp``, an empty home
folder, ``build`` linked to the build folder of sections 2 and 3), on eight
threads, as one command. The flow and the ECO were kept by their stamps,
and round 1 resumed after its repair step, which the stopped run of section
3 had finished with the same inputs:

.. code-block:: text

   === flow: pass (15 s)
   === eco: pass (4 s)
   === eco-setup1: pass (433 s)
   signoff.sh: round 1: setup -0.003213429613357049 -> 0.0172795116439639 ns, slew and capacitance misses 11 -> 0
   signoff.sh: final database build/flow/results/ihp-sg13g2/glaze_brx/eco_setup1/6_final.odb
   === views: pass (105 s)
   PASS  rtl          6 of 6 items passed, 374 s
   FAIL  record       15 of 17 items passed, 0 s
           fail power_mw: 61.796, recorded as 63.265 (within 1.27)
           fail wire_length_um: 2.8369e+06, recorded as 2.9167e+06 (within 5.83e+04)
   SIGNOFF FAIL glaze_brx (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   === signoff: FAIL (1414 s)
   ...  (the 14 project checks and their bad cases, each a pass)
   signoff.sh: 18 passed, 1 failed

Every check but ``record`` passed; ``record`` compared the new figures with
those of the seventh routing in ``runs/signoff.csv``, and power and wire
length had moved by more than 2%. ``signoff run signoff/glaze_brx.toml -j 8
-D variant=eco_setup1 --record`` on the same databases then wrote the new
figures to ``runs/signoff.csv`` and ended with SIGNOFF PASS (30 passed;
``record`` not applicable, since it writes rather than compares). Section 5
gives the ``make signoff`` of the commit that holds that file.

The figures of that run, all on the final database ``eco_setup1``:

.. code-block:: text

   Setup, slow corner         +0.01728 ns (u_responder.access_addr[0] to
                              u_responder.rsp_rdata[15]); +1.373 ns typical,
                              +2.083 ns fast
   Hold                       +0.0715 ns (fast corner, u_byte_path1.u_store.
                              burst_header[5] to u_sym1.u_macro/A_DIN[5])
   Electrical                 19 of 19; worst memory output 49.03 fF of 64
   Clocks                     16 of 16; clock pin slew 62.7 ps at typical;
                              port skew 0.139 ns (rx_clk), 0.190 ns (cfg_clk)
   rtl                        6 of 6: 6,450 registers' next states, 177
                              outputs, 616 macro inputs proved equal to the RTL
   equiv                      6 of 6
   gatesim                    24 of 24
   Mutants                    27 of 30, control 20 of 20 (survivors as before:
                              A_REN of u_sym1, slot_start1, iss_first)
   Coverage                   99.44% lines, 98.49% branches
   Routing                    0 violations, 0 opens of 59,284 signal nets
   DRC, LVS                   pass (DRC 1,408 s; density not checked)
   IR drop                    0.125% VDD, 0.081% VSS
   Power                      61.80 mW (typical, test=workload)
   Cells                      44,694 logic cells, 6,448 registers,
                              962,349 um2 of cells, 2,836,928 um of wire
   Utilization                55.8% at the start, 61.4% placed, 62.1% final
   Insertion delay            2.030 ns latest rx_clk flop (the project's check)
   Models                     worst 5.4 ps (slow), 6.5 ps (typical),
                              7.4 ps (fast) of 2,172 arcs a corner

A CI dry run of commit cd52c1a (``.ci/run`` from a clean clone with an empty
home folder and an empty build folder) passed, 6 of 6 steps, in about 12
minutes.

5 make signoff of commit fd70206
================================

``make signoff`` of commit fd70206, which holds the renewed
``runs/signoff.csv``, in a clean clone (``/tmp``, an empty home folder,
``build`` linked to the same build folder), on eight threads, as one
command, from 05:22 UTC. Every flow, ECO and round stage and the views
were kept by their stamps. It took 2,139 s and exited with 0:

.. code-block:: text

   === flow: pass (16 s)
   === eco: pass (5 s)
   === eco-setup1: pass (4 s)
   signoff.sh: final database build/flow/results/ihp-sg13g2/glaze_brx/eco_setup1/6_final.odb
   === views: pass (1 s)
   SIGNOFF PASS glaze_brx: 31 passed; not applicable: rebuilt, levels, faults
   === signoff: pass (1587 s)
   === scan-sim: pass (143 s)
   === scan-sim-bad: pass (149 s)
   === insertion: pass (16 s)
   === insertion-bad: pass (16 s)
   === four-state: pass (7 s)
   === row-bench: pass (1 s)
   === floorplan: pass (9 s)
   === floorplan-bad: pass (16 s)
   === models: pass (94 s)
   === models-bad: pass (62 s)
   === abstract: pass (2 s)
   === abstract-bad: pass (4 s)
   === pins: pass (2 s)
   === pins-bad: pass (5 s)
   signoff.sh: 19 passed, 0 failed

``record`` passed against the file, so the figures are those of section 4.
Beside it, ``signoff run signoff/glaze_brx.toml -j 4 -D variant=eco_setup1
--release`` on the same databases ended with SIGNOFF PASS (31 passed;
rebuilt, levels and faults not applicable), with the note that the kit's
extra DRC rules were not run, since the design has over 10,000 cells.
