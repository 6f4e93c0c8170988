================================================================================
Floorplan check on its bad cases
================================================================================

``scripts/check_floorplan.tcl`` was run on the placed database of the first
full netlist three times: once as it stands and once with each bad case from
``tests/cases``. The good run passed and both bad runs failed, as intended.
The runs were made with ``make check-floorplan`` and
``make check-floorplan-bad``.

1 Results
=========

The three runs are given in the following table.

==========================  ===============================  ========  ======
Run                         Input                            Verdict   Checks
==========================  ===============================  ========  ======
Placed database             ``flow/config.mk``               pass      34 / 0
Sample pin on north edge    ``floorplan_wrong_side.tcl``     fail      33 / 1
Signals up to TopMetal2     ``floorplan_wrong_layers.mk``    fail      33 / 1
==========================  ===============================  ========  ======

The failing lines were:

.. code-block:: text

   FAIL pin side smp0_*: smp0_valid at 1400.04 1163.24 on Metal2 is off its edge
   check_floorplan: 33 passed, 1 failed
   FAIL signal routing layers: signals route on Metal2 to TopMetal2, not Metal2 to Metal5
   check_floorplan: 33 passed, 1 failed

2 Earlier failure
=================

The same check failed on utilization when the RTL, shortly before it was
listed in ``design.json``, was placed in the planned outline (74.6% over the
planned core of 1,381,392 um2). That failure is what moved the outline
figure.
