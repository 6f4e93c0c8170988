================================================================================
Release 1.4, metal revision of release 1.3
================================================================================

Release 1.4 is the first metal revision of release 1.3. Its one functional
change is the ID register's revision field, bits [15:8], from 0x01 to 0x02.
It is made on release 1.3's final database (variant ``eco`` of commit
fab3d6d) in 13 spare gates and wiring alone. Release 1.3's RTL, model,
cases, testbench, constraints, flow scripts and sign-off configuration are
unchanged. The RTL, model and bench changes are patches in ``eco/``, which
``make revision-copy`` applies to a copy in ``build/revision``, and the
copy's netlist (``make revision-synth``, the flow's own synthesis settings)
is the one that the revision is proved against. The revision has its own
sign-off configuration, ``signoff/glaze_brx_revision.toml``.

The files and make targets that this record names are those of the release
commit, 48577dc. Later commits carry the ID change in the RTL (revision
field 0x03, for release 1.5), so the patches, the revision's configuration
and its targets that apply them left ``make signoff`` and the tree; release
1.4 is built by ``make signoff`` of 48577dc. The change list of section 1
is kept in later commits as ``tests/cases/revision_change_1_4.tcl``, a case
for the metal-revision stages.

1 Change list
=============

For an ID read the old logic drives response bit 8 high and bit 9 low. The
new bits 8 and 9 are the old ones exchanged while the access address is
0x00 and no coefficient read is pending, and unchanged otherwise. The
exchange sits at the data inputs of ``u_responder.rsp_rdata[8]`` and
``[9]``, a clock-gated register without a hold path.

Three decisions follow from the database rather than from the plan.

- The select includes ``coef_pending``. A coefficient read returns its data
  while the address register still holds the coefficient's address, but
  equivalence compares next states from any matching register state, where
  ``coef_pending`` high with address 0x00 is a legal start. An exchange on
  the address alone would then swap coefficient bits 8 and 9. The netlist's
  own inverter of ``coef_pending`` (net ``_20131_``) gives the low-active
  term on a Metal2 net. The register's output net runs on Metal4, which a
  new load would have rerouted (attempt 1 in section 2).
- Only one multiplexer is used. The nearest cluster to the two flops,
  spare_g32, lies 66 um from them, and the next cluster with a multiplexer
  (spare_g25) 201 um. Bit 9 had 0.66 ns of setup slack, and a round trip
  of 400 um to a second multiplexer would have cost about 1 ns. Bit 9 takes
  the multiplexer (an exact exchange). Bit 8 is forced low while the select
  is high, by a NOR of its inverted read data with the select, since the
  old ID read drives bit 9 low and the exchange therefore gives bit 8 a 0.
- The address decode uses the decode cluster's AOI (with A2 tied high) and
  multiplexer (with A1 tied low and an inverted address bit 7) as NOR gates,
  so that the whole 8-bit zero decode fits in one cluster beside the
  address register, and only two nets (the NAND outputs) cross to the
  exchange cluster.

The change list is given in the following table. Spares are chosen by
``flow/scripts/revision.tcl``: the exchange cluster is the one whose
multiplexer lies nearest the two response flops, and the decode cluster the
nearest other one to the address register's flops. Every cell, pin and net
is found by query.

=================  ======================  ===========================================  ==========================
Spare              Cell                    Function                                     Output net
=================  ======================  ===========================================  ==========================
spare_g25_nor0     sg13g2_nor2_1           NOR(access_addr[0], access_addr[1])          revision_addr_zero01
spare_g25_nor1     sg13g2_nor2_1           NOR(access_addr[2], access_addr[3])          revision_addr_zero23
spare_g25_aoi      sg13g2_a21oi_1          NOR(access_addr[4], access_addr[5])          revision_addr_zero45
spare_g25_inv0     sg13g2_inv_2            NOT access_addr[7]                           revision_addr7_n
spare_g25_mux      sg13g2_mux2_1           access_addr[6] ? 0 : revision_addr7_n        revision_addr_zero67
spare_g25_nand0    sg13g2_nand2_1          NAND(zero01, zero23)                         revision_addr_low_n
spare_g25_nand1    sg13g2_nand2_1          NAND(zero45, zero67)                         revision_addr_high_n
spare_g32_nor0     sg13g2_nor2_1           NOR(addr_low_n, addr_high_n), address 0x00   revision_addr_zero
spare_g32_nand0    sg13g2_nand2_1          NAND(addr_zero, NOT coef_pending)            revision_id_swap_n
spare_g32_inv0     sg13g2_inv_2            NOT id_swap_n                                revision_id_swap
spare_g32_inv1     sg13g2_inv_2            NOT read data bit 8 (net _01564_)            revision_rdata8_n
spare_g32_nor1     sg13g2_nor2_1           NOR(rdata8_n, id_swap), to rsp_rdata[8] D    revision_rdata8
spare_g32_mux      sg13g2_mux2_1           id_swap ? bit 8 : bit 9 (_01563_), to [9] D  revision_rdata9
=================  ======================  ===========================================  ==========================

The inputs that the change does not need stay on their tie cells (the AOI's
A2 moves from tie-low to its cluster's tie-high, the decode multiplexer's
A1 stays tied low). The change touches 31 nets: the 13 output nets above,
11 existing nets that gain or lose a load (the eight address bits,
``_20131_`` and the two read data nets) and 7 tie nets of the two clusters.
One of these tie nets (spare_g25_tielo1_net) is left without a load. The
list of used spares is ``eco/used_spares.txt``.

2 Layout change
===============

The stage ``make revision`` runs on the final database of release 1.3 with
four threads (``REVISION_THREADS``), each step stamped like the ECO's:

1. ``revision-connect`` (revision.tcl): ``global_route -start_incremental``,
   the reconnection, ``odb::dbWire_destroy`` on every touched net,
   ``global_route -end_incremental``, then the database and its DEF. A
   touched net that only gains loads and whose old wire runs above the
   revision's top routing layer (``REVISION_LAYER``, Metal3) is listed as
   kept: here ``access_addr[1]``, whose wire runs on Metal4 and Metal5.
2. ``revision-route`` (revision_route.py), in scratch databases read from
   the DEF, in which every net that is not routed is special, with its
   wires, vias and patches as special wires, so that the router cannot move
   it:

   a. the branch: the kept net has only its new load (spare_g25_nor0/B)
      and the old pin nearest to it (``_43717_/A``), every other net is
      held, and the pins of the other changed nets are reserved on Metal2,
      since they are routed afterwards;
   b. the changed nets, on Metal2 and Metal3, with the kept net held with
      its old wire and its branch.

3. ``revision-splice``: the wires are decoded and encoded again into the
   main database by layer, via and pin names. The kept net's wire is its
   old wire and the branch; the step fails if its shapes above Metal3
   differ from the old ones.
4. ``revision-fill``: antennas (none may be fixed by a diode, so any
   violation fails the step), ``6_1_fill.odb`` and its SDC of the variant
   ``revision``; then the flow's final report and GDS stages
   (``revision-finish``, ``revision-final-views``, ``revision-gds``).

The route of the release run (section 4) gave::

   revision: kept net access_addr\[1\]: branch from _43717_/A to spare_g25_nor0/B
   revision: 105 pins of the other changed nets reserved on Metal2
   revision: branch, router violations 0
   revision: 1 branch vias that the old wire has in the same place left out
   revision: kept net access_addr\[1\]: branch of 39 records on Metal1 Metal2 Metal3
   revision: round 1, router violations 4
   revision: round 2, held net clknet_2_3__leaf_u_regfile.g_channel\[1\].guard_clk released (Metal1 Metal2 Metal3)
   revision: round 2, router violations 0
   revision: kept net access_addr\[1\] holds its 18 shapes above Metal3
   revision: wires of 31 nets spliced, 1 of them released held nets
   revision: antenna violations 0

The first round ended with 4 violations that the router could not remove:
a clock leaf net (``clknet_2_3__leaf_u_regfile.g_channel[1].guard_clk``)
runs its Metal2 wire over both NAND outputs of spare_g25. Every held net
that a remaining violation names is released, if its wire keeps to Metal1
to Metal3, and the route starts again in a new session with it among the
changed nets. The second round routed them with no violation.

Four faults of the scratch route were found on the way, each by a run:

- The wire path iterator that turned held wires into special wires leaves
  out a wire's patches (RECT entries). The first sign-off run of the
  revision failed ``routing`` and ``drc`` with three Metal2 spacing
  violations (M2.b, 0.21 um) against 100,464 missing patches. The patches
  are now taken from the wire's own entries.
- The router draws a special box of shape type NONE half a wire width
  longer at each end. The held boxes are already drawn to size, so they
  now take type IOWIRE, which the router reads as drawn. With NONE, in a
  trial in which the kept wire stayed on a routed net, the router reported
  Metal2 spacing violations between three held ends and the kept wire that
  the layout does not have (8 violations, against 4 with IOWIRE). The
  multiplier net ``u_core.u_equalizer.u_lane1.u_mul_high_qi/net15166``,
  which the earlier runs released, is no longer named by a violation.
- The router leaves a net that has a wire as it is: with the old wire in
  place and the new load on the net, it routed nothing, and sign-off's
  routing check found the load open. The branch is therefore routed in a
  session of its own, without the old wire, from the new load to the old
  pin nearest to it, and ends on that pin with the same access via as the
  old wire; that via is left out of the branch, since two equal vias in
  one place are a cut short (Via1, found by sign-off's routing check).
- Routed after the other changed nets, the branch found the load's access
  taken; routed first, it crossed the access of ``revision_addr7_n``.
  The other changed nets' pins are therefore reserved on Metal2 while the
  branch is routed, except on the cell that the branch reaches.

Masks held
----------

Three attempts were made to hold Metal4 and above.

1. Every touched net rerouted in full on Metal2 and Metal3: the old wires
   of ``u_regfile.coef_pending`` (Metal4) and ``access_addr[1]`` (Metal4
   and Metal5) would be lost.
2. The select takes ``coef_pending`` from the netlist's own inverter, whose
   net runs on Metal2 alone. Only ``access_addr[1]`` is left above Metal3.
   Rerouted in full on Metal2 and Metal3, it changed Via3 to Metal5, and
   setup at ``rsp_rdata[9]`` missed by 0.016 ns (section 4). Allowing
   Metal2 to Metal5 met setup (+0.147 ns) but changed Metal4 and Via3 on
   15 nets.
3. ``access_addr[1]`` keeps its old wire and gains a branch on Metal2 and
   Metal3 (this release). Via3 and every layer above are held.

The revision's configuration holds Via3, Metal4, Via4, Metal5, TopVia1 and
TopMetal1, with ports, pins, pin order, outline, placement, clock tree and
base layers. The frozen check on the release database passed 13 of 13
items, each with 0 changes, and the goals cells_added, cells_removed,
cells_resized and cells_moved 0 and nets_rerouted 32 against the goal of 34
(31 nets of the change list, and up to three held nets that the route must
release, stated before the first release run from the first trial, which
released two). The masks that change are Metal1, Via1, Metal2, Via2 and
Metal3.

3 New paths
===========

The paths to the two response bits were read at the slow corner with each
run's sign-off extraction (``slow_1p08V_125C.spef``), by OpenSTA on the
final database with ``func.sdc``. The columns are release 1.3, the
revision rerouted in full on Metal2 and Metal3 (make signoff of 98501aa),
on Metal2 to Metal5 (make signoff of 21703c1), and release 1.4 with the
kept wire and its branch.

These figures were first read with a script that was not committed. They
are now given by ``make endpoint-paths`` (``flow/scripts/endpoint_paths.tcl``
in later commits), which prints the worst setup and hold path to each
register's data pin from a named database and SPEF
(``ENDPOINT_ODB``, ``ENDPOINT_SPEF``). It was run on the databases of a
second ``make signoff`` of 48577dc in a clean clone from an empty build
folder (eight threads): release 1.3 is its ``eco`` variant with the SPEF
of ``signoff run signoff/glaze_brx.toml``, and release 1.4 its
``revision`` variant with that of ``signoff/glaze_brx_revision.toml``.
The two middle columns come from the revision stages of 98501aa and of
21703c1 (``make revision``, four threads, each in a clean clone of its
commit) on that run's release 1.3 database, each extracted by
``signoff run signoff/glaze_brx_revision.toml --only parasitics,slack`` of
its commit. Those runs gave setup -0.016041 ns and +0.14705 ns, as the
``make signoff`` runs of those commits had (section 4). Every figure below,
the arrivals of the three paths that follow and the loads of
``access_addr[1]`` (0.097, 0.119 and 0.103 pF) come out of these four
readings as the record had first given them.

.. code-block:: text

   endpoint              release 1.3   Metal2-3    Metal2-5    release 1.4
   rsp_rdata[8] setup    +0.78 ns      +0.08 ns    +0.21 ns    +0.18 ns
   rsp_rdata[9] setup    +0.66 ns      -0.02 ns    +0.15 ns    +0.10 ns
   rsp_rdata[8] hold     +1.06 ns      +1.24 ns    +1.23 ns    +1.20 ns  (slow)
   rsp_rdata[9] hold     +0.93 ns      +1.32 ns    +1.31 ns    +1.32 ns  (slow)

Both worst paths start at ``access_addr[1]`` and run through the read
decode that the address buffers (``place15104`` to ``place15109``) feed.
On bit 9::

   release 1.3:  Q 2.87   _53728_/Y o21ai_1  7.35   _53731_/Y a21oi_1  7.57 (D)
   Metal2-3:     Q 2.96   _53728_/Y o21ai_1  7.51   _53731_/Y a21oi_1  7.93   spare_g32_mux/X  8.25 (D)
   release 1.4:  Q 2.89   _53728_/Y o21ai_1  7.41   _53731_/Y a21oi_1  7.82   spare_g32_mux/X  8.13 (D)

Rerouted in full on Metal2 and Metal3, ``access_addr[1]`` drove 0.12 pF
where it drove 0.10 pF, and the path lost 0.16 ns before the read decode.
With its old wire kept and a branch of about 25 um, it drives 0.10 pF, and
the register's output comes 0.02 ns later than in release 1.3. The rest of
the cost is the a21oi_1 that drove the flop's data pin (0.22 ns) now
driving the wire to spare_g32's multiplexer (0.41 ns), and the multiplexer
itself with the wire back (0.32 ns). The specification's target of
+0.05 ns is met on both bits. Hold is met with more margin than before,
since both data pins now come later.

4 Sign-off
==========

Four ``make signoff`` runs (eight threads) built the revision.

- 98501aa, in the build folder of release 1.3's last run, with the changed
  nets rerouted in full on Metal2 and Metal3. Release 1.3 passed with the
  figures of its own release run, and the revision failed ``slack`` alone:
  setup -0.016041 ns at ``u_responder.rsp_rdata[9]``. The first trial
  database of that method, before the patch fault of section 2, had read
  +0.083 ns there; the reroute after the fix gave the exchange's wires
  other tracks, and that difference decided the sign.
- 21703c1, from an empty build folder, with the changed nets on Metal2 to
  Metal5: ``signoff.sh: 53 passed, 0 failed`` in 118 minutes, SIGNOFF PASS
  on both configurations (revision setup +0.147 ns, 45.658 mW). Metal4 and
  Via3 changed on 15 nets, and Via4 and Metal5 by the removal of
  ``access_addr[1]``'s old upper segments.
- 48577dc, the release run, in a clean clone with its build link pointing
  at an empty folder: the main flow from synthesis (2,607 s), the ECO,
  release 1.3's views, the patched copy and its synthesis, the revision
  (385 s) and its views, both sign-off runs side by side, and every
  project check of both layouts with its bad case.
- 48577dc again, later, in a clean clone from an empty build folder
  (eight threads, with other runs beside it), to rebuild the databases of
  section 3: ``signoff.sh: 53 passed, 0 failed`` in about 260 minutes,
  SIGNOFF PASS on both configurations with the figures of the release run
  (release 1.3 setup +0.40449 ns, hold +0.082885 ns, 45.659 mW; revision
  setup +0.1029 ns, hold +0.082877 ns, 45.66 mW). Later commits' revision
  stages with ``tests/cases/revision_change_1_4.tcl`` on its release 1.3
  database gave a ``6_final.def`` identical to its revision's.

.. code-block:: text

   signoff run signoff/glaze_brx.toml -D variant=eco
     SIGNOFF PASS glaze_brx: 31 passed; not applicable: rebuilt, levels, faults
   signoff run signoff/glaze_brx_revision.toml -D base_variant=eco
     SIGNOFF PASS glaze_brx_revision: 31 passed; not applicable: rebuilt, levels, faults
   signoff.sh: 53 passed, 0 failed   (128 minutes)

Release 1.3, rebuilt here, gave the figures of its own release run (setup
+0.404494 ns, hold +0.082885 ns, 45.659 mW). The revision passed equiv 6 of
6 and rtl 6 of 6 against the patched copy, gate simulation 24 of 24, bench
16 of 16, coverage 99.44% lines and 98.49% branches, mutants 28 of 30 and
control 20 of 20, frozen 13 of 13, goals 8 of 8 (cells added, removed,
resized and moved 0, nets rerouted 32 against 34), routing (no open or
short), antenna, DRC (0 markers; density and the kit's extra rules not
run), LVS, IR (0.084% VDD), power 45.660 mW, clocks 16 of 16 (102 ps clock
pin slew, port skew 0.124 and 0.271 ns at the slow corner), electrical 19 of
19, slack 42 of 42 (setup +0.102902 ns, hold +0.082877 ns) and record 17 of
17. Its project checks passed with their bad cases: scan shift through all
eight chains, insertion, four-state, used and unused spares, the ID read
both ways (section 5), the models, abstract, pins, abutment and row timing
checks on its views, the power breakdown and the pin table.

On the same databases ``signoff run signoff/glaze_brx_revision.toml
--release`` ended with SIGNOFF PASS (31 passed, nothing open), and a run
with ``--record`` wrote the revision's figures to ``runs/signoff.csv``.
There is no pending row.

5 Bad cases
===========

Each release's cases were run by sign-off's gate simulation on the other
release's final netlist, and ``scripts/id_read_bad.py`` passes only when
the synthesized netlist passes every run and every error of the final
netlist is the ID read (``make revision-id-read-bad``).

In the release run ``make revision-id-read-bad`` passed: each failing run
failed at the ID read alone. ``make revision-cases-bad`` (the RTL bench with
each release's cases on the other release's RTL), which ``make signoff``
does not run, was run by hand in the release run's clone afterwards and
passed: each failing run failed at the ID read alone.

6 Before and after
==================

Release 1.3 against release 1.4, from the release run of section 4.

.. code-block:: text

   figure                          release 1.3          release 1.4
   ID [15:8]                       0x01                 0x02
   cells added, removed, resized   -                    0, 0, 0, moved 0
   spare gates used                0                    13 in 2 clusters
   nets rerouted                   -                    32
   masks changed                   -                    Metal1 to Metal3, Via1 and Via2
   setup, slow (ns)                +0.404               +0.103 (rsp_rdata[9])
   rsp_rdata[8] / [9] setup (ns)   +0.78 / +0.66        +0.18 / +0.10
   hold, fast (ns)                 +0.083               +0.083
   power, typical workload (mW)    45.659               45.660
   wire length (m)                 2.7360               2.7375
   IR drop VDD                     0.084%               0.084%
   port skew rx_clk / cfg_clk (ns) 0.124 / 0.264        0.124 / 0.271
   clock pin slew (ps)             102.0                102.0
   DRC, LVS                        pass                 pass

7 Open, and not checked
=======================

- The scratch route must release held nets whose wires block a used pin
  (one here, the clock leaf net over the decode cluster); the goal allows
  three. The released net is rerouted on Metal2 and Metal3 and counted as
  rerouted. The clock tree's cells are unchanged (frozen clock_tree: 0
  changes), but that leaf net's wire is new.
- The kept-wire method holds only a net that gains loads. A net that
  loses a pin is rerouted in full, and the branch always starts at the old
  pin nearest to the new loads, not at the nearest point of the old wire.
- The density rules, the kit's extra DRC rules and the stricter antenna
  deck were not run.
- The bench patch adds a ``+cases`` plusarg because sign-off runs every
  bench from the project root. The revision's bench items are therefore
  named ``test=NAME,cases=cases``.
- The gate-level bad cases of section 5 rest on sign-off's gate
  simulation. The project's own Verilator bench does not run on a gate
  netlist (its register port stops at the watchdog on release 1.3's own
  synthesized netlist), so it gives the RTL-level bad cases only
  (``make revision-cases-bad``).
- The two mutant survivors of release 1.3 (18, ``slot_start1`` never
  reset; 29, ``iss_first`` never reset) survive on the revision as well
  (28 of 30 caught).
