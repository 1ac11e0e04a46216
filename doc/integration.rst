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

The block comes in two speed grades on one layout. The 1.25 GHz grade serves DDR5-9600
subchannels, and the 1.125 GHz grade is the specification's.

=============  ==============  ==============  ==================================================
clock          1.125 GHz       1.25 GHz        what the top must provide
=============  ==============  ==============  ==================================================
``clk``        0.889 ns        0.800 ns        from the clock generator, the block's main clock
``clk_ctrl``   1.778 ns        1.600 ns        ``clk`` divided by two, rising edges aligned
``tck``        20 ns           20 ns           the chip's TAP clock, asynchronous to both
=============  ==============  ==============  ==================================================

The block times every path between ``clk`` and ``clk_ctrl`` in one core cycle, with 10 ps more
uncertainty than inside either clock, for setup and hold at both corners. The top may therefore
skew the two clock pins' arrivals by up to 10 ps in either grade. Release 2.0 allowed 7 ps, taken
from a hold slack inside ``clk`` that pin skew does not touch. The block's trees put the
``clk`` registers 398.7 to 430.5 ps after the pin at the slow corner and the ``clk_ctrl`` registers
413.8 to 417.9 ps after theirs, within 19.1 ps of each other (``make check-targets`` in run 99);
the Liberty views give the latency per corner.

Release 2.0 gates many register clocks and each SRAM's clock inside the block. The gates' test
enable is ``scan_en``, so in shift every gate passes the clock. The SRAMs' gates stand in the
tree at the level where their SRAMs see the clock within 14.4 ps of the registers of their leaf,
by the clock tree step's estimate at the slow corner in run 89, which built the layout.

``scan_mode`` must be static in mission mode. The clock muxes are built from an inverter and an
AO22, since the kit has no mux cell, and are not glitch-free.

Resets
------

``rst_n`` and ``ctrl_rst_n`` are asynchronous, active low, and synchronized inside the block.
Each asserts at once and releases through a two-flop synchronizer on its own clock, so ``clk``
and ``clk_ctrl`` must run for the release to take effect. The flops of each clock take the
synchronizer's output as a synchronous reset. The fall of ``rst_n`` reaches ``clk_ctrl`` only at
the AXI slave's two start flops, each of which alone decides whether an access starts, and the
memories only through registers, so that the table memories keep their contents. ``trst_n`` resets the TAP
asynchronously and must be asserted at power-up, with or without ``tck`` running.

At power-up all three resets must be asserted. They are independent and may be released in any
order. The AXI slave accepts nothing until the core is out of reset, and the core raises
``rdo_ready`` at the third ``clk`` edge after ``rst_n`` is released. The controller's read-return
side must be reset together with ``rst_n``, because lines in flight are lost, must keep
``rd_valid`` low until ``rdo_ready`` is high, and must return its whole credit once ``rdo_ready``
rises. ``doc/interface.rst`` gives what each reset clears.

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

Power and IR drop
-----------------

The figures in this section come from sign-off's whole runs of both grades on the current layout
and from ``make ir-report`` and ``make ir-report-1250`` on their tables, both in run 99. The
release 2.0 column is run 49's.
Each grade has its own workload: at 1.125 GHz the locked one (25.6 GB/s, 5 lines in 14 cycles), at
1.25 GHz the subchannel's 38.4 GB/s (12 lines in 25 cycles). Both carry a marked device and
back-to-back searches. Power is at the typical corner and 0.7 V.

=========================  =================  =================  =================
figure                     release 2.0        1.125 GHz grade    1.25 GHz grade
=========================  =================  =================  =================
block                      61.2 mW            64.2 mW            75.0 mW
current a rail             87.4 mA            91.7 mA            107.2 mA
standard cells             26.0 mW            29.0 mW            36.1 mW
clock network              6.3 mW             8.1 mW             9.0 mW
registers                  8.8 mW             10.1 mW            12.2 mW
logic                      10.9 mW            10.8 mW            14.9 mW
SRAMs                      35.1 mW            35.1 mW            39.0 mW
=========================  =================  =================  =================

The SRAMs' figure is what their Liberty views give, now that each macro's clock is gated with its
chip enable, plus the estimate that the specification states for them (31.0 mW at 1.125 GHz and
34.5 mW at 1.25 GHz), which sign-off adds on top. The IR analysis takes each SRAM at the same sum.

The specification limits the static drop to 3% of the supply on each rail at 1.25 times each
grade's workload power, which is 21.0 mV. Sign-off analyses the grid at the workload's power
itself. The grid is linear and every cell draws a fixed current, so every drop and every current
grows by the same factor as the power. ``make ir-report`` (and ``make ir-report-1250`` for the
faster grade) reads sign-off's IR tables and scales them by 1.25 times the workload's power over
the power that the tables carry (the two are equal, so the factor is exactly 1.25). It fails when
a table, a column or a line of them cannot be read, when its worst pin differs from sign-off's own
figure, or when either rail is over the limit. The table gives the worst pins in um, with
sign-off's own figures at the workload's power.

=========  ======  =============  ========  ==============================================  ===============
grade      rail    drop at 1.25x  of 0.7 V  worst pin                                       at sign-off
=========  ======  =============  ========  ==============================================  ===============
1.125 GHz  VDD     9.02 mV        1.29%     ``clkbuf_leaf_3__010967_``, (83.05, 133.11)     7.21 mV, 1.03%
1.125 GHz  VSS     7.44 mV        1.06%     ``clkbuf_leaf_6__010967_``, (110.70, 61.02)     5.95 mV, 0.85%
1.25 GHz   VDD     10.19 mV       1.46%     ``clkbuf_leaf_3__010967_``, (83.05, 133.11)     8.15 mV, 1.16%
1.25 GHz   VSS     9.48 mV        1.35%     ``clkbuf_leaf_45__010967_``, (113.08, 24.30)    7.58 mV, 1.08%
=========  ======  =============  ========  ==============================================  ===============

Release 2.0 dropped 0.94% on VDD and 1.03% on VSS at 1.25 times its 61.2 mW (run 49). The plan
expected about 1.4% at 80 mW, and the faster grade's 75.0 mW gives 1.46%. The worst pins of both
rails lie in the logic between the bumps, on clock buffers of M1. Weighted by each cell's current,
the mean drop at 1.25 times the power is 4.5 mV on VDD and 5.0 mV on VSS at 1.125 GHz, and 5.3 and
5.8 mV at 1.25 GHz.

Each bump carries the current below at 1.25 times the 1.25 GHz workload's power (134.0 mA a
rail). At 1.125 GHz (114.6 mA a rail) the bumps carry 7.3 to 19.1 mA. The rows run from north to
south, as on the block, and the coordinates are the bump centres in block coordinates.

=========  ================  ================  ================  ================  ================
y (um)     x = 25 um         x = 75 um         x = 125 um        x = 175 um        x = 225 um
=========  ================  ================  ================  ================  ================
125        VDD 15.2 mA       VSS 21.6 mA       VDD 20.8 mA       VSS 21.3 mA       VDD 18.1 mA
75         VSS 18.2 mA       VDD 20.4 mA       VSS 21.5 mA       VDD 18.5 mA       VSS 17.3 mA
25         VDD 10.8 mA       VSS 20.0 mA       VDD 21.8 mA       VSS 14.2 mA       VDD 8.4 mA
=========  ================  ================  ================  ================  ================

``make ir-report`` also draws a map of each rail (``build/ir/report/ir_VDD.png`` and
``ir_VSS.png``, and ``build/ir_1250/report`` for the faster grade), with the drop of every cell on
a scale up to the limit, the bumps with their current and the worst pin. ``make ir-pictures``
copies both grades' maps into ``doc/images``, and the two below are the 1.25 GHz grade's, whose
drop is the larger.

.. image:: images/ir_1250_VDD.png
   :alt: VDD drop at 1.25 times the 1.25 GHz workload's power

.. image:: images/ir_1250_VSS.png
   :alt: VSS drop at 1.25 times the 1.25 GHz workload's power

The plan splits the drop as 6, 6 and 4.8 mV at the workload's power (7.5, 7.5 and 6.0 mV at
1.25 times) over the bumps with M9 and M8, the M7 to M5 mesh, and the via stacks with the M2 and
M1 rails. Sign-off's tables give the current in each segment of the grid but neither its
resistance nor the voltage of its nodes, so this split is not measured. The report estimates it
from the grid's loss, which the tables give exactly as each cell's current times its drop, split
by group with resistances rebuilt from the layout (the wires' widths and cuts, and sign-off's
sheet and cut resistances). By that estimate, in both grades (run 99), the bumps with M9 and M8
take 52 to 55% of the loss, the M7 to M5 mesh 35 to 38% and the stacks and rails 10%, against
36%, 36% and 29% in the plan. The rebuilt resistances give 1.17 to 1.18 times the loss that the
pins imply, so the estimate shows where the loss lies but is no measured split. The block is one
level, so all of this drop lies below the bumps.

Spare cells and metal-only fixes
--------------------------------

The block carries 92 clusters of spare cells for fixes that change metal and vias only. Each
cluster holds two INVx1, a BUFx2, two NAND2x1, a NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1,
XOR2x1, XNOR2x1, one SDFHx1 and one DFFASRHQNx1, all RVT (1,472 cells with the ties, 1.80% of the
logic's area in run 99), and no point of the rows is more than 18.85 um from a spare of each
function.
Release 1.1 had two SDFHx1 a cluster, which the smaller logic of release 2.0 would have taken to
2.13% of its area. ``doc/spare_cells.csv`` lists every spare with its function,
centre and cluster, generated from the final layout by ``make spare-table``. A spare is named
``spare_cNN_FUNCTION_K``, and its cluster's tie cells ``spare_cNN_tiehi`` and ``spare_cNN_tielo``
drive the nets ``spare_cNN_hi`` and ``spare_cNN_lo``, which hold every spare input. A fix takes a
spare's input off its tie net and leaves the tie cells in place. The spare flops' clock pins are
tied low, so a fix that uses one must also join it to a clock leaf net, and the flops are in no
scan chain. The spares are in both hand-off netlists, and the frozen check below allows them.

Frozen interface
~~~~~~~~~~~~~~~~

Release 2.0 keeps release 1.2's ports, pin shapes, pin order, outline and SRAM places, which are
release 1.0's. Sign-off's frozen check compares the layout with ``signoff/kloten_ecc_1.2.def``, a
DEF of release 1.2's outline, rows, tracks, SRAMs and pins that ``scripts/frozen_start.py`` made
from its ``final.def``. The check cannot keep the cells, nets or supply wiring, which release 2.0
changes on purpose, so a top that was built on release 1.2's abstract needs only the new views.

The compact derivative
----------------------

The compact derivative is the same design in a square outline, for a processor that places its
subchannel PHYs at a tighter pitch. It has the block's ports, port edges and pin order along each
edge, and the block's function, clocks, resets, port budgets, test and software view, so the
sections above hold for it unless this section says otherwise. Its outline, pin places, macro
plan, power grid and layout are its own, and it is signed off at both grades like the block
(``kloten_ecc_c`` at 1.125 GHz and ``kloten_ecc_c_1250`` at 1.25 GHz). A top uses either the
block or the derivative.

Placement
~~~~~~~~~

The derivative is 184.14 x 184.14 um (33,907.5 um2) with its origin at the lower-left corner of
the die outline, and its core lies 1.08 um inside each edge. It is placed as the block is, at the
phase of the C4 bump grid, so that the chip's bumps fall at block coordinates (25 + 50i, 25 + 50j)
um with VDD where i + j is even. Instances therefore sit a multiple of 50 um apart, and a 184.14
um square takes a pitch of 200 um, where the block takes 300 um along its 256.77 um edge. The
15.86 um between two derivatives belongs to the top. The saving is the outline's area, 10,046.4
um2 an instance or 0.24 mm2 over the 24, and not a count of 184.14 um tiles.

The pins stand on the block's edges in the block's order along each edge, at new places, on M5 on
the south and north edges and on M4 on the west edge. The read-return pins spread over the south
edge. On the north edge the interrupt and AXI4-Lite pins come first from the west, over the line
buffer's SRAMs, and the output and credit pins follow up to x = 99.4 um. Clocks, resets, TAP and
scan lie on the west edge between y = 2.5 and 40.3 um, below the SRAMs, which reach the north
core edge. ``build/handoff_c/pin_order.txt`` lists every pin with its edge, layer and position.
Sign-off's frozen check holds the derivative's ports and pin order along each edge to release
1.2's DEF, the same one that holds the block's.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Sixteen bumps land on the derivative (i and j from 0 to 3), eight VDD and eight VSS. The M8 and M9
straps have the block's width, pitch and offsets, VDD at 4.6875 + 6.25k um and VSS at 7.8125 +
6.25k um, and on the derivative they run on to the die edge. The last VSS strap of each layer, at
182.8125 um, passes the core edge and stays, so every bump's 16 um pad square covers three straps
of its own net on each layer. A bump feeds the M9 straps in its square, so the VSS bumps at x = 175
um feed three straps, as every other bump does. The abstract's M9 supply pins run from edge to
edge.

The top's M7 tracks follow the block's rule. Track k at x = 0.016 + 0.064k um from the
derivative's west edge is the top's when k mod 192 is below 64, with one guard track on each side
of every band. On 184.14 um that gives 15 bands, and the abstract leaves all of them open.

Power and IR drop
~~~~~~~~~~~~~~~~~

The figures come from run 99, sign-off's whole runs of both derivative configurations on the
derivative's layout, and from ``make OUTLINE=compact ir-report`` and ``ir-report-1250`` on their
tables in the same run. The workloads are the block's, and power is at the typical corner and 0.7 V.
The block's columns are those of section Power and IR drop, from the same run.

=========================  ===============  ===============  ===============  ===============
figure                     block,           derivative,      block,           derivative,
                           1.125 GHz        1.125 GHz        1.25 GHz         1.25 GHz
=========================  ===============  ===============  ===============  ===============
block                      64.2 mW          63.7 mW          75.0 mW          74.4 mW
current a rail             91.7 mA          91.0 mA          107.2 mA         106.3 mA
standard cells             29.0 mW          28.5 mW          36.1 mW          35.5 mW
clock network              8.1 mW           7.6 mW           9.0 mW           8.4 mW
registers                  10.1 mW          10.3 mW          12.2 mW          12.4 mW
logic                      10.8 mW          10.7 mW          14.9 mW          14.6 mW
SRAMs                      35.1 mW          35.1 mW          39.0 mW          39.0 mW
=========================  ===============  ===============  ===============  ===============

The derivative's logic draws 0.1 mW less than the block's at 1.125 GHz and 0.3 mW less at 1.25
GHz, although its wires are longer (895,271 um of signal wire against the block's 845,993 um).
Its clock network draws 0.5 and 0.6 mW less. Both grades stay within their caps of 66 and 80 mW,
and 30 and 40 mW for the standard cells.

The limit is the block's, 3% of the supply on each rail at 1.25 times each grade's workload power,
or 21.0 mV, and the report scales sign-off's tables by exactly 1.25 as it does for the block.

=========  ======  =============  ========  =========================================================  ===============
grade      rail    drop at 1.25x  of 0.7 V  worst pin                                                  at sign-off
=========  ======  =============  ========  =========================================================  ===============
1.125 GHz  VDD     7.60 mV        1.09%     ``clkbuf_leaf_41__010967_``, (73.49, 16.47)                6.08 mV, 0.87%
1.125 GHz  VSS     7.23 mV        1.03%     ``u_syndrome.out_syndrome_n[14]$_DFF_P_``, (25.08, 27.54)  5.79 mV, 0.83%
1.25 GHz   VDD     10.19 mV       1.46%     ``_117143_``, (83.08, 5.67)                                8.15 mV, 1.16%
1.25 GHz   VSS     9.40 mV        1.34%     ``u_syndrome.out_syndrome_n[2]$_DFF_P_``, (37.88, 15.12)   7.52 mV, 1.07%
=========  ======  =============  ========  =========================================================  ===============

The derivative draws a little less power than the block on a smaller outline. The block drops
1.29% and 1.06% at 1.125 GHz and 1.46% and 1.35% at 1.25 GHz, so the derivative's drop is the
lower at 1.125 GHz, and at 1.25 GHz it equals the block's on VDD (10.19 mV) and is lower on VSS.
Three of its four worst pins lie between the first row of bumps and the south edge. Weighted by
each cell's current, the mean drop at 1.25 times the power is 4.7 mV on VDD and 4.6 mV on VSS at
1.125 GHz, and 5.6 and 5.5 mV at 1.25 GHz.
By the report's estimate the bumps with M9 and M8 take 47 to 51% of the grid's loss, the M7 to M5
mesh 39 to 43% and the stacks and rails 10%, against 52 to 55%, 35 to 38% and 10% in the block.

Each bump carries the current below at 1.25 times the 1.25 GHz workload's power (132.9 mA a
rail). At 1.125 GHz (113.7 mA a rail) the bumps carry 6.7 to 20.1 mA. The VSS bumps at x = 175
um, which the straps to the die edge feed, carry 8.0 and 14.0 mA. The rows run from north to
south, and the coordinates are the bump centres in the derivative's coordinates.

=========  ================  ================  ================  ================
y (um)     x = 25 um         x = 75 um         x = 125 um        x = 175 um
=========  ================  ================  ================  ================
175        VSS 11.6 mA       VDD 12.6 mA       VSS 14.9 mA       VDD 10.4 mA
125        VDD 17.7 mA       VSS 18.9 mA       VDD 21.8 mA       VSS 14.0 mA
75         VSS 20.5 mA       VDD 19.4 mA       VSS 18.9 mA       VDD 10.6 mA
25         VDD 19.4 mA       VSS 26.2 mA       VDD 20.9 mA       VSS 8.0 mA
=========  ================  ================  ================  ================

The drop maps of each rail and grade are in ``build/ir_c/report`` and ``build/ir_c_1250/report``,
and the hand-off folder holds both reports.

Clocks
~~~~~~

The derivative's constraints are the block's, so its clocks, periods and port budgets are those
of section Clocks and section Port budgets, and the top may skew the ``clk`` and ``clk_ctrl`` pins
by up to 10 ps in either grade, as it may the block's. The tree is the derivative's own. At the
slow corner its ``clk`` registers sit 397.0 to 428.2 ps after the pin and its ``clk_ctrl``
registers 406.2 to 418.1 ps after theirs, within 22.0 ps of each other against the 30 ps target
(``make OUTLINE=compact check-targets`` in run 99). The block's are 398.7 to 430.5 ps, 413.8 to
417.9 ps and 19.1 ps. The Liberty views give the latency per corner.

The timing models are the derivative's own, from its own extraction, and the hand-off check holds
them to its timing as section Timing models describes. At the slow corner the top may change
``rd_valid`` until 184.9 ps after the clock edge at ``clk`` and must hold it for 288.2 ps after
that edge, where the block needs 212.3 and 299.0 ps (run 99).

Telling the abstracts apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's views keep the cell name ``kloten_ecc`` and the block's file names, so a top
cannot hold both in one library. ``make handoff`` writes the block's views into ``build/handoff``
and ``make OUTLINE=compact handoff`` the derivative's into ``build/handoff_c``, with the same list
of files as section Hand-off views gives, each read back by the same check. The two differ in
their outline. The LEF's ``SIZE`` is 256.77 BY 171.18 for the block and 184.14 BY 184.14 for the
derivative, and the GDS's outline has the same sizes. The derivative's spare table is
``doc/spare_cells_c.csv``, and its IR reports are in ``build/ir_c/report`` and
``build/ir_c_1250/report``.

Spare cells
~~~~~~~~~~~

The derivative carries 83 clusters of the block's 16 cells, 1,328 with the ties, named and tied as
section Spare cells and metal-only fixes describes. They take 1.63% of the logic's area, and no
point of the rows is more than 19.12 um from a spare of each function (``make OUTLINE=compact
check-spares`` in run 99). ``doc/spare_cells_c.csv`` lists every spare with its function, centre
and cluster.

Release 1.2
-----------

Release 1.2 is release 1.1 with four faults fixed by a change of metal and vias only. It keeps
release 1.1's cells, masters, places, fill, ports, pin shapes, pin order, outline, SRAMs and the
whole power grid, and sign-off's frozen check against release 1.1 holds them. A top built on
release 1.1 takes release 1.2's views in place of 1.1's, with nothing moved.

The errata of release 1.1, and what software sees of each fix:

=====  ==========================================  ===========================================  ========================================
id     release 1.1                                 release 1.2                                  workaround on release 1.1
=====  ==========================================  ===========================================  ========================================
E1     A line that needs the buffer, decided in    The line is held and corrected. A line       None in the block. The line is poisoned,
       the cycle after a held line's first beat    decided in the cycle before the freeing      never returned wrong. A log entry of
       leaves a full buffer, is poisoned (log      beat is on ``rdo_*`` is still poisoned,      source 7 and cause 0 while STATUS reads
       source 7, cause 0) while STATUS reads 63.   since its entry is in use then.              less than 64 entries is this erratum.
E2     A held line that is poisoned because        ``IRQ_STATUS`` bit 4 is set for such a       After clearing ``tables_valid``, read
       ``tables_valid`` was cleared while it       line too, when its first beat leaves.        ``CNT_PENDING`` or the uncorrectable log
       waited sets no ``IRQ_STATUS`` bit 4.                                                     rather than wait for bit 4.
E3     A TAP capture on the edge where the         done is captured one ``tck`` cycle after     After a capture that reads done = 1,
       MBIST status resolves can read done = 1     pass and fail.                               capture once more and take that result.
       with pass = 0 and no fail bit.
E4     A write or read raised in the ``clk``       No ready rises while ``rst_n`` is low. A     Do not start an AXI access in the
       cycle before the ``clk_ctrl`` edge where    ready that is already high when ``rst_n``    ``clk_ctrl`` cycles around asserting
       ``rst_n`` falls is accepted inside the      falls completes at the next ``clk_ctrl``     ``rst_n``, or retry an access answered
       core reset and answered SLVERR.             edge, answered SLVERR.                       SLVERR during a core reset.
=====  ==========================================  ===========================================  ========================================

What changed in the views:

* GDS and SPEF: 88 nets are routed again, 41 of them new nets of the spare cells, on M2 to M4
  with their vias. Nets that only gained a pin keep their wiring and get a branch. M1 to M4 and
  V1 to V3 change, M1 only by the landing pads of new vias, so seven masks; V4 to M9, with every
  supply net, are as in release 1.1.
* Netlists: the same instances with 41 spares joined to the logic and off their tie nets. Two
  spare flip-flops are registers now, each in a spare's name: ``spare_c73_sdff_1``
  (``u_line_buffer.release_q``) and ``spare_c44_sdff_0`` (``u_tap.done_late``). They are in no
  scan chain, and the chains and their order are release 1.1's.
* Abstract: the same pins, written again from the ECO's database; its blockage rectangles below
  M5 follow the new wiring. Pin order and constraints: as in release 1.1.
* Timing models: written again from the ECO's extraction. The ports' arcs change by the new
  wiring only, since no port's path passes a spare.

The spare table ``doc/spare_cells.csv`` now gives each spare's use, ``free`` or the net that it
drives. The 1,339 free spares leave no row point more than 40.3 um from a spare of every function
(an OAI21, near the line buffer's free pick, where E1 took six), against 18.9 um in release 1.1.

Release 2.0
-----------

Release 2.0 keeps release 1.2's function, with the errata E1 to E4 fixed as in release 1.2, and
rebuilds the block from its RTL with less power and fewer cells. Nothing changes at the pins:
ports, pin shapes, pin order, outline, SRAM places, bumps, M8 and M9 straps and the 21 open M7
bands are release 1.2's, and a top built on release 1.2 takes release 2.0's views in their place.

What changes for the integrator:

* Power: 61.2 mW on the workload instead of 103.4 mW, 87.4 mA a rail at 0.7 V. The drop at 1.25
  times that power is 0.94% on VDD and 1.03% on VSS, and the bumps carry 7.5 to 18.5 mA each.
* Clocks: the registers sit 373.1 to 404.6 ps after the pins at the slow corner, and the two
  clocks' registers within 25.7 ps of each other. Release 2.0 let the top skew the two clock
  pins by 7 ps, where release 1.2 allowed 9.8 ps; release 3.0 grants 10 ps (section Clocks).
* Timing models: every view is written again from release 2.0's database and extraction. Port
  budgets are as before, and the block meets them, but the arcs move: at the slow corner the top
  may change ``rd_valid`` until 158.1 ps after the clock edge at ``clk`` and must hold it for
  263.8 ps after that edge, and ``rdo_valid`` arrives 491.7 to 588.7 ps after it (section Timing
  models).
* Netlists, GDS, SPEF and the abstract: all new. The netlists hold 760 clock gates (ICG), 731 of
  them added by synthesis, each with ``scan_en`` as its test enable. The 16 scan chains keep
  their ports and clock domains in a new order, which the layout writes to ``scan_chains.txt``.
* Software: nothing changes. The registers, interrupts, logs and counters behave as in release
  1.2.

Release 3.0
-----------

Release 3.0 adds a 1.25 GHz grade and closes the one layout at that clock. The RTL, the function
and the software view are release 2.0's, and nothing changes at the pins: ports, pin shapes, pin
order, outline, SRAM places, bumps, M8 and M9 straps and the 21 open M7 bands are release 2.0's,
and a top built on release 2.0 takes release 3.0's views in their place.

What changes for the integrator:

* Grades: the top may run the block at either grade. Each grade has its own constraints
  (``kloten_ecc_MODE.sdc`` at 1.125 GHz, ``kloten_ecc_1250_MODE.sdc`` at 1.25 GHz), and the
  timing models serve both, since their arcs do not depend on the period.
* Clock pins: the top may skew ``clk`` and ``clk_ctrl`` by up to 10 ps at the block's pins, in
  either grade (section Clocks), where release 2.0 allowed 7 ps.
* Power: 61.3 mW on the 1.125 GHz workload and 71.6 mW on the 1.25 GHz one, 87.6 and 102.4 mA a
  rail at 0.7 V. The drop at 1.25 times that power is at most 1.05% at 1.125 GHz and 1.22% at
  1.25 GHz, and the bumps carry up to 18.1 and 20.4 mA.
* Netlists, GDS, SPEF, abstract and models: all new. The netlists hold larger scan flops on the
  paths that needed them (SDFHx2 to SDFHx4), and the 16 scan chains keep their ports and clock
  domains in a new order, which the layout writes to ``scan_chains.txt``.
* Software: nothing changes.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the last stage's database and the
files beside it, and then reads each one back. It runs four sessions of one thread side by side
and takes about a minute and a half for the views. ``make check-handoff`` reads back views that
are already written, in about half a minute.

===============================  ================================================================
file                             content
===============================  ================================================================
``kloten_ecc.gds``               layout merged with the kit's cells, the memories left empty
``kloten_ecc.v``                 physical netlist, with taps, fill and decaps as instances
``kloten_ecc_logical.v``         logical netlist, the same without taps, fill and decaps
``kloten_ecc.lef``               abstract, with the 21 reserved M7 bands open
``kloten_ecc_CORNER.lib``        functional model at the ``slow``, ``typical`` or ``fast`` corner
``kloten_ecc_shift_CORNER.lib``  shift model at that corner
``kloten_ecc_CORNER.spef``       parasitics of that corner
``kloten_ecc_MODE.sdc``          constraints of the ``func``, ``shift`` and ``mbist`` modes
                                 at 1.125 GHz
``kloten_ecc_1250_MODE.sdc``     the same modes at 1.25 GHz
``pin_order.txt``                every port with its edge, layer and position (x, y in um)
``parasitics.txt``               where each SPEF comes from
===============================  ================================================================

Both netlists are written from the final database. The physical one contains every placed
instance, so it is the netlist for LVS and physical verification at the top, and for power-aware
simulation, which needs every cell on the rails. The logical one leaves out the taps, fill and
decaps, which have no logic and only add noise to top-level STA, gate-level simulation and
equivalence checking, so it is the netlist for those. Every other instance is in both, spare
cells included, since they are in the masks.

Each corner's SPEF is sign-off's own extraction of that corner, from the newest sign-off run
that extracted the layout's own DEF. Without such a run it is the flow's extraction, and
``parasitics.txt`` gives the reason. ASAP7 has one set of extraction rules, so the corners differ in their cells,
not in their wires.

The constraints are the files that sign-off reads for each mode, written out by the timer on the
routed layout with both the slow and the fast corner loaded. Each port budget counts from a
named register near the mean clock arrival at both corners (``-reference_pin``), so the files
need neither the helper that picks it nor the mode variable, and a top reads them as plain SDC.
The driving cells are written without a library, so that a session of any corner finds them.
The timer's writer leaves the brackets of escaped Verilog names bare (such as
``u_tap.idcode_shift[1]$_DFFE_PN0P_/CLK``), which a strict reader takes as a bus index that the
flat netlist does not have. Every bracket in an instance or net name is therefore escaped after
writing (``u_tap.idcode_shift\[1\]$_DFFE_PN0P_/CLK``). Brackets stay bare in port names and in a
cell's own bus pins, where they are real indices.

The check reads every view back:

* The netlist is linked, and each mode's constraints are read onto it. Nothing may be
  unmatched, and every input must be a clock, held by case analysis, given an input delay or
  bounded by a maximum delay, and every output must have an output delay. The fast cells are
  loaded for this, so that a constraint naming the slow library fails.
* Each mode's constraints are also read back in a fresh session of their own, as a top would
  read them: the slow cells, the physical netlist linked, then ``read_sdc``. The read must give
  no error and no warning, every object name in the file must find its object, and no
  bracket of an instance or net name may be bare. The timer also matches a bare bracket against
  an escaped name, so the check applies that last rule itself.
* The logical netlist must contain no tap, fill or decap instance, and every other instance of
  the physical netlist must be in it with the same name and master.
* The abstract's signal pins must be the netlist's ports, with their directions.
* No M7 shape of the abstract, pin or obstruction, may reach into a reserved band with its
  guard tracks. The check prints each of the 21 bands with its x range.
* Every row of the pin order must agree with its pin in the abstract in edge, layer and
  position along the edge (to 0.5 nm), and every pin must have a row.
* Each SPEF must be a SPEF of ``kloten_ecc`` with nets. The model session also stops when a
  net with a load has no parasitics in it.
* Each model must have every port, with the arcs that its mode's constraints ask for, and its
  arcs must give the block's own timing (below).
* KLayout reads the GDS, since the router reads none. Its outline must be the abstract's, every
  placed cell but the memories must be drawn, and no M7 shape may lie in a reserved band.

``make check-handoff-broken`` gives the checks a copy with a fault in each view, and they must
refuse it: a renamed pin, an M7 shape in band 7 of the abstract and of the GDS, a pin moved
by 0.5 um in the pin order, an input left without a delay, an output delay on a port that does
not exist, an escaped name left bare and a renamed pin in the MBIST constraints, a tap cell kept
and a flop missing in the logical netlist, a SPEF without nets, and an output without arcs. The
slow functional model has the hold of ``s_axi_wdata[13]`` 5 ps low on its falling edge alone, and
the slow shift model the early delay to ``rdo_data[77]`` 5 ps high on its rising edge alone, both
ports away from the worst paths. Each must be the only arc that fails in its model. The typical
and fast arcs cannot be compared on the broken SPEFs, and that must fail too. A model session
must also stop on a SPEF that holds only the first 1,000 nets.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with only its corner loaded, on that corner's SPEF, in the
functional or the shift mode. With two corners loaded, the fast model would take the slow
clock-to-output delays and hide hold misses at the top. The typical model uses the kit's TT
cells. The memories have a typical view only, which every corner takes, so any figure that
passes through a memory is an estimate. The constraints are the files that sign-off reads for
the mode, without their driving cells, because the clock port's driver would otherwise be
counted into every arc.

A model is one cell, ``kloten_ecc``. The functional model contains:

* The latency of the block's tree at ``clk``, ``clk_ctrl`` and ``tck`` (the min and max clock
  tree path), with their minimum pulse width and period.
* Setup and hold of each timed input against its clock, as tables over the clock's and the
  data's transition. They contain the block's tree latency and its 5% derates, with late data
  and an early clock.
* The delay of each output from the clock's rising edge, as tables over the clock's transition
  and the load. There are two such arcs per output. The one with an ``sdf_cond`` holds the early
  delays and the other the late ones. Both are nominal, without a derate.
* Pin capacitances, and the limits of transition and capacitance.

The shift model is built in the same way from the shift constraints. Its only clock is ``tck``.
``scan_mode`` and ``scan_en`` are held at 1 and have no arcs, and every other timed port has its
arcs against ``tck``, except ``clk`` and ``clk_ctrl``. In shift each of these reaches only its
clock mux, which then passes ``tck``, so they have no arcs either.

The models leave out:

* The MBIST mode, and in the functional model the shift paths. There ``scan_mode`` and
  ``scan_en`` are held at 0 and have no arcs.
* Every path inside the block, and with them the bounds on the synchronizers' first stages.
* Clock uncertainty and the port budgets, which the top sets itself.
* Hold and removal on ``rst_n``, ``ctrl_rst_n`` and ``trst_n``, whose hold checks the block's
  constraints make false. These pins have a setup arc only.
* Power, noise and crosstalk.

The top must time the models with its own 5% cell derate, as every level has at sign-off. That
derate brings the clock-to-output arcs to the block's figures, and it leaves the setup and hold
arcs alone, as a cell delay derate does not touch timing checks.

The check holds every arc of each model to the block's own timing. For each mode and corner it
times the block in a run of its own, loaded as the model's was: that corner alone, the last
stage's database, the handed-off SPEF and the model's constraints. Four such runs go side by side
on one thread each. The timer gives these figures of the block:

* For each timed input, both data edges, setup and hold, against each capturing clock and edge:
  the setup or hold that the pin needs, counted from the clock's edge at its clock pin, the
  worst over all the input's endpoints.
* For each output, both edges, late and early: the arrival after the launching clock edge at
  the clock pin, with the port's load of 4 fF and an ideal clock edge.
* For each clock, the earliest and latest latency at the register and memory clock pins for
  each source and register edge, and its least period.

Every figure must have its arc in the model, and every arc its figure. The models are read at
the same slews and loads, the clock-to-output and latency arcs with the derate of the mode's
constraints, since they are nominal. Each arc must agree with its figure within 2 ps, the margin
for reading the output tables between their load points. The check fails if a model, arc or
figure is missing, if a line of a model or of the timer's figures cannot be read, or if a timing
run stops.

The reset pins ``rst_n``, ``ctrl_rst_n`` and ``trst_n`` are bounded in the block by
``set_max_delay -ignore_clock_latency``, while the model states them as setup arcs against the
clock with the tree's latency counted in. Their figures are taken from the same paths in the
model's way, so these arcs are held to the block's timing too. In the functional mode both edges
of ``rst_n`` and ``ctrl_rst_n`` reach an unclocked end of their bound, which no arc can state,
and their falling edges reach nothing else, so they have no arc. The minimum pulse widths and
the output transition tables are read but not compared.

On the views of run 99 (``make handoff`` and ``make OUTLINE=compact handoff``) every arc of both
outlines was within the rule. Each functional model has 3,007 arcs and each shift model 2,999.
The largest differences over the three corners and both modes were:

=======================  ===========  ============  =========  ==============
class                    arcs (func)  arcs (shift)  block, ps  derivative, ps
=======================  ===========  ============  =========  ==============
setup                    836          836           -0.02      ±0.01
setup of the reset pins  4            6             0.00       ±0.01
hold                     836          836           ±0.01      ±0.01
clock to output, late    656          656           +0.87      +1.13
clock to output, early   656          656           -0.54      -0.73
clock latency            16           8             +0.01      0.00
least period             3            1             +0.04      0.00
=======================  ===========  ============  =========  ==============

For example, the functional models give these figures for ``rd_valid`` and ``rdo_valid`` at
``clk``.

=======  ======================================  =========  ===============  =========  ==========
corner   arc                                     model, ps  with derate, ps  block, ps  difference
=======  ======================================  =========  ===============  =========  ==========
slow     setup of ``rd_valid`` (fall)            -212.35                     -212.34    -0.00
slow     hold of ``rd_valid`` (fall)             299.05                      299.05     +0.00
slow     ``clk`` to ``rdo_valid``, late (fall)   565.35     593.62           592.99     +0.63
slow     ``clk`` to ``rdo_valid``, early (rise)  537.42     510.55           510.58     -0.03
typical  setup of ``rd_valid`` (fall)            -156.99                     -156.99    +0.00
typical  hold of ``rd_valid`` (fall)             222.80                      222.80     +0.00
typical  ``clk`` to ``rdo_valid``, late (fall)   424.30     445.51           444.71     +0.80
typical  ``clk`` to ``rdo_valid``, early (rise)  402.45     382.33           382.61     -0.29
fast     setup of ``rd_valid`` (fall)            -125.10                     -125.10    -0.00
fast     hold of ``rd_valid`` (fall)             179.95                      179.95     +0.00
fast     ``clk`` to ``rdo_valid``, late (fall)   343.49     360.66           360.05     +0.62
fast     ``clk`` to ``rdo_valid``, early (rise)  326.42     310.10           310.33     -0.23
=======  ======================================  =========  ===============  =========  ==========

The shift models give these figures for chain 1, from ``scan_in[1]`` to ``scan_out[1]`` at ``tck``.

=======  ========================================  =========  ===============  =========  ==========
corner   arc                                       model, ps  with derate, ps  block, ps  difference
=======  ========================================  =========  ===============  =========  ==========
slow     setup of ``scan_in[1]`` (rise)            -258.76                     -258.76    +0.00
slow     hold of ``scan_in[1]`` (fall)             368.76                      368.76     +0.00
slow     ``tck`` to ``scan_out[1]``, late (fall)   592.47     622.09           621.38     +0.71
slow     ``tck`` to ``scan_out[1]``, early (rise)  560.15     532.14           532.53     -0.39
typical  setup of ``scan_in[1]`` (rise)            -200.67                     -200.67    +0.00
typical  hold of ``scan_in[1]`` (fall)             278.97                      278.97     +0.00
typical  ``tck`` to ``scan_out[1]``, late (fall)   430.96     452.50           451.86     +0.65
typical  ``tck`` to ``scan_out[1]``, early (rise)  410.44     389.91           390.15     -0.24
fast     setup of ``scan_in[1]`` (rise)            -168.26                     -168.26    +0.00
fast     hold of ``scan_in[1]`` (fall)             229.64                      229.64     +0.00
fast     ``tck`` to ``scan_out[1]``, late (fall)   340.67     357.71           357.32     +0.38
fast     ``tck`` to ``scan_out[1]``, early (rise)  325.94     309.64           309.85     -0.20
=======  ========================================  =========  ===============  =========  ==========

The figures are from sign-off's extraction of the final layout (run 99), read by the hand-off
check of the same run. Read without the derate, the clock-to-output arcs would be 28 ps early in the
late case and 27 ps late in the early case at the slow corner, which is the block's own 5% of the
path. The setup of ``rd_valid`` is negative, because the tree delays the clock at the ingress
register by more than the input path delays the data. At the slow corner the top may therefore
change ``rd_valid`` until 212.3 ps after the clock edge at ``clk`` and must hold it for 299.0 ps
after that edge (run 99).

Test
----

Scan shifts on ``tck``. With ``scan_mode`` high both clock muxes pass ``tck`` to every scan flop,
and ``scan_en`` selects shift. The 16 chains are stitched leaf by leaf of the clock tree, one clock domain
each, and need no lockup latch. A chain may invert, because ASAP7's scan flops have only QN. The TAP, the
reset synchronizers and the first stages of the crossing synchronizers are not scanned.

=========  ============  ======  =====================================================
chain      domain        flops   ports
=========  ============  ======  =====================================================
0          ``clk_ctrl``  92      ``scan_in[0]``, ``scan_out[0]``
1 to 15    ``clk``       624     ``scan_in[k]``, ``scan_out[k]``; 625 in all but chains 1, 6 and 11
=========  ============  ======  =====================================================

In run 99 the chains hold 9,464 flops, so a full load takes 625 ``tck`` cycles. The flow writes the order
of every chain to ``scan_chains.txt`` beside the layout, and ``make check-scan`` shifts a pattern
through each chain of the final netlist.

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and ``trst_n`` resets it with or
without ``tck``. Its instructions are IDCODE (0001, 0x04B4_5001, whose manufacturer field is 0
until the chip sets it), MBIST (1000) and BYPASS (1111 and every other code). ``doc/interface.rst``
gives the MBIST register. Writing its run bit starts March C- on all 11 memories at ``clk``, and
the register then reports done, pass, and one fail bit for each memory. MBIST needs ``clk``
running and ``rst_n`` high, and it leaves the tables invalid, so firmware must reload them after
a test.
