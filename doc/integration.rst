Integration notes
=================

Kloten-ECC is placed once beside each of the 24 subchannel PHYs. This note gives the chip
integrator what the block assumes of its surroundings and what it delivers. The port behaviour is
in ``doc/interface.rst``.

Placement
---------

The block is 256.77 x 171.18 um (43,954 um2) with its origin at the lower-left corner of the
die outline. It must be placed unrotated or mirrored about the y axis only, at the phase of the
C4 bump grid: the chip's bumps must fall at block coordinates (25 + 50i, 25 + 50j) um, with VDD
where i + j is even and VSS where it is odd. Fifteen bumps land on the block (i = 0 to 4,
j = 0 to 2), eight VDD and seven VSS. The block's M9 straps run vertically and its M8 straps
horizontally, each 1.6 um wide on a 6.25 um pitch, VDD at 4.6875 + 6.25k um and VSS at
7.8125 + 6.25k um, so every bump's 16 um pad square covers three straps of its own net.

The read-return pins (``rd_*``) are on the south edge and face the PHY's read FIFO. The output,
credit, AXI4-Lite and interrupt pins are on the north edge. Clocks, resets, TAP and scan are on
the west edge. ``build/handoff/pin_order.txt`` lists every pin with its edge, layer and
position.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and uses M8 and M9 for power only. On M7 it keeps the
top's reserved tracks free: track k at x = 0.016 + 0.064k um from the block's west edge is the
top's when k mod 192 is below 64, and the block also keeps one guard track on each side of every
band (tracks 191 and 64 of each 192). The abstract (``kloten_ecc.lef``) leaves all 21 bands
open, so the top can run its buses over the block in those tracks. A copy moved by one bump pitch
(781.25 M7 pitches) shifts its tracks by a quarter pitch against the top's, which the guard tracks
absorb.

Clocks
------

=============  ============  ===========================================================
clock          period        what the top must provide
=============  ============  ===========================================================
``clk``        0.889 ns      from the clock generator, the block's main clock
``clk_ctrl``   1.778 ns      ``clk`` divided by two, rising edges aligned with ``clk``
``tck``        20 ns         the chip's TAP clock, asynchronous to both
=============  ============  ===========================================================

The block times every path between ``clk`` and ``clk_ctrl`` in one core cycle, as if the two
rising edges arrived together at its pins. Its worst slacks at sign-off are +26.3 ps of setup and
+10.2 ps of hold, so the top must keep the skew between the two pins' arrivals below 10 ps, or
give the block its figure so that the paths between the clocks are timed again. The block's trees put the registers about 350 ps after the pins at the
slow corner (the Liberty views give the exact latency per corner), and balance ``clk_ctrl`` to
``clk`` within 25.4 ps.

``scan_mode`` must be static in mission mode. The clock muxes are built from an inverter and an
AO22, since the kit has no mux cell, and are not glitch-free.

Resets
------

``rst_n`` and ``ctrl_rst_n`` are asynchronous, active low, and synchronized inside the block. The
controller's read-return side must be reset together with ``rst_n``, because lines in flight are
lost, and it must return its whole credit once ``rdo_ready`` rises. ``trst_n`` resets the TAP
asynchronously and must be asserted at power-up, with or without ``tck`` running.

Port budgets
------------

The block's constraints assume these external delays, counted from the mean clock arrival at its
registers. Drivers are BUFx2_ASAP7_75t_R and loads 4 fF.

========================================  ============  ==========================
ports                                     clock         budget outside the block
========================================  ============  ==========================
``rd_*``                                  ``clk``       input 360 ps
``rdo_*``, ``rdo_credit``                 ``clk``       445 ps
``s_axi_*``, ``irq``                      ``clk_ctrl``  800 ps
TAP and scan                              ``tck``       30% of the period
========================================  ============  ==========================

Power
-----

On the sustained workload (25.6 GB/s, a marked device and back-to-back searches) the block draws
103.3 mW at the typical corner, of which 65.9 mW are the SRAMs at their stated figures. The static
drop from the bumps is 1.83% at that power, within the 2.4% that leaves the chip's 3% limit at
1.25 times the workload's power. The block is one level, so this is the whole drop below the
bumps.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff``: the GDS merged with the kit's cells,
the LEF abstract with the reserved M7 tracks open, Liberty timing models for the slow, typical and
fast corners, the final netlist, the SPEF of the flow's extraction, the SDC of the functional mode
and the pin order. The SRAM views are typical only, so every figure that passes through an SRAM
is an estimate.

The timing models are written in the functional mode, one corner per session, from the routed
layout with the flow's extraction and without driving cells on the ports. They time each port
against the clock pin, with the block's own tree latency inside the arcs, so the top balances its
clocks to the latency that the models give. For example ``rd_valid`` needs 121 ps of hold at the
slow corner, which is the 30 ps that the block's constraints allow at the registers plus the tree.
The models leave out the two internal exceptions on the synchronizers' first stages, which are
paths inside the block.

Test
----

The block's 16 scan chains run on ``tck`` with ``scan_mode`` and ``scan_en`` high; chains may
invert, because ASAP7's scan flops have only QN. The chain order is in the flow's
``scan_chains.txt``. Memory BIST runs through the TAP (IDCODE 0x04B4_5001, whose manufacturer
field is 0 until the chip sets it).
