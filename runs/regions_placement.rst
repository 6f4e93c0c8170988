================================================================================
Equalizer regions at the notch, netlist 597381e
================================================================================

Netlist 597381e registers the equalizer's pair and readback selects once per
coefficient bank and multiplexer. This run placed it with each channel's
bank, delay line and select copies in a placement region against the notch
edge that holds the channel's sample pins, with the flow's wire RC fitted to
sign-off's extraction (run record "Readback select nets and wire RC, netlist
62449ff") and a data slew limit of 15% of the period. It was stopped in
global routing, and the regions were taken out of the flow.

1 Regions
=========

A region's cells were its registers, found by name, and every cell whose
inputs all came from them or whose outputs all reached them. Each box held
its group at 0.57, the placement density of 0.67 less 0.1.

.. code-block:: text

   region brx_channel0  1402 cells     65734 um2 in (951.36 3.78) (1262.88 374.22), 57.0% full
   region brx_channel1  1402 cells     65734 um2 in (1262.88 374.22) (1680.00 653.94), 56.3% full

The first attempt diverged in global placement. The placer counted the
notch, which has no rows, as fixed area inside every region (154,518 um2
against boxes of 116,677 um2), so each region's free area was negative.

.. code-block:: text

   [INFO GPL-0015] Region area:                116676.806 um^2
   [INFO GPL-0017] Fixed instances area:       154517.933 um^2
   [WARNING GPL-0302] Target density 0.6700 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

Each region then took the notch as a second box, so that its bins covered
the notch and the free area left was the channel box. This is why each box
lay against a full edge of the notch. Global placement then converged.

2 Placement and tree
====================

Each bank was compact: bank 0 spanned 188 by 222 um (10th to 90th
percentile of its flops) and bank 1 322 by 218 um, against 630 by 210 um
for both banks interleaved on the third routing. The MAC lanes and the
control, which were left free, were placed north of the channel boxes,
300 to 600 um from bank 0, and the rows between them held few cells. The
placement picture of the tree database is ``doc/images/glaze_brx_units_regions_4_cts.png``.

With the fitted RC, placement read a worst slack of -2.62 ns (TNS
-331.93 ns), most of it in the MAC lanes' products and the detectors'
squarers, which the old RC had seen as met. Repair after the tree found
553 failing endpoints and ended at -0.016 ns on its own figure, after 509
buffers, 657 resized cells and 499 hold buffers. The area after the tree
was 1,114,632 um2 (60%).

3 Global route
==============

Global routing did not converge. After the first 30 overflow iterations it
dropped the non-default rule of one of channel 0's gated bank clocks and
started again, and it did the same after the next 30.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_core.u_equalizer.g_channel\[0\].u_bank.g_pair\[6\].gated_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_core.u_equalizer.g_channel\[0\].u_bank.g_pair\[3\].gated_clk

The run was stopped after 74 iterations. The channel 0 region lay in the
corner between the notch, whose obstructions block every routing layer,
the south edge and the symbol strip, so all of its wires to the lanes and
the write data back had to leave to the north. A region cannot lie north of
the notch beside channel 1's without its bins covering the other region,
and the placer's treatment of the notch leaves no other place for it.

4 Outcome
=========

The regions were removed and the netlist was placed freely again, with the
per-bank selects, the slew limit and the fitted RC kept. No congestion map
was written, because the router had not finished, and no timing was taken
at global route.

==========================  ============================  ==============
Figure                      Third routing (62449ff)       Regions run
==========================  ============================  ==============
Bank 0 flop span            630 x 210 um (both banks)     188 x 222 um
Placement WNS, TNS          n/a                           -2.62, -331.93 ns
Setup endpoints after tree  n/a                           553 failing
Global route                no overflow at 34.2%          not converged
==========================  ============================  ==============
