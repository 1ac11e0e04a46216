Design review
=============

The plan was reviewed twice against the requirements, once before any design work and again
later. Each row below is a case that broke the plan as it then stood, worked through step by
step. The fix is in the plan and the RTL, and
the last column names the testbench run (``+test=NAME``) or flow run that shows it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Device 3 dead and marked, three flipped bits on three DQs of device 5: four erasures and three errors. A decoder that accepts two extra symbols returns wrong data as corrected for about 1% of them.
     - With a device marked, at most one extra symbol is corrected in line, and every other line goes to the trial bank.
     - ``search`` run (random three-bit alias patterns, none wrongly corrected); model sweep (``model/sweep.py``: 1.37% for the rejected scheme, 0 in line)
   * - R2
     - high
     - A line that needs the full buffer also finds the egress busy and is dropped, so the controller waits for its tag forever.
     - No line is dropped. A 256-bit pending-poison vector returns two poisoned beats later.
     - ``starve`` run (credits withheld while more than 64 lines arrive, then every tag returns)
   * - R3
     - high
     - A clean line left in cycles 4 and 5 and a corrected one k cycles later, so they collided at one codeword per cycle.
     - Every in-line line passes the corrector and leaves at one fixed latency of 7 cycles.
     - ``latency`` run (7 cycles); ``workload`` burst (1000 codewords per kcycle)
   * - R4
     - medium
     - At 25.6 GB/s the idle cycles come singly, so a held line whose beats had to be adjacent could never leave.
     - Beats of different lines may interleave, each with its tag.
     - ``workload`` sustained window with back-to-back searches
   * - R5
     - medium
     - A marked dead device and a stuck DQ in another device make nearly every codeword four erasures and one error, and a 40-cycle decoder fills the buffer in 200 cycles.
     - The in-line corrector also corrects the marked device plus one symbol at full rate.
     - ``inline`` run (marked dead device plus a stuck DQ at full rate: no poison)
   * - R6
     - high
     - After ``rst_n`` alone the credit count was zero while the controller believed the block held its credit, so the egress stalled for good.
     - ``rdo_ready`` shows the end of core reset; the controller returns its whole credit after it rises.
     - ``resets`` run (``rst_n`` in mid-traffic, a credit in the first cycle ``rdo_ready`` is high)
   * - R7
     - high
     - MBIST started while lines waited for credit left them as March background, sent as clean zeros. The tables were left undefined.
     - Entering MBIST stops the trial bank and moves every held tag to the pending-poison vector. MBIST clears tables_valid.
     - ``mbist`` run
   * - R8
     - high
     - A TAP reset made synchronous through ``tck`` resets nothing while ``tck`` is stopped, and a run bit at 1 from power-up took the memories.
     - TAP flops reset asynchronously from ``trst_n``. MBIST starts only on a synchronized rising edge of the run bit.
     - four-state reset check (``make check-reset``) with ``tck`` stopped and running; gate-level runs from all ones
   * - R9
     - high
     - Whole table reads made the walk 256 x ceil(36 / LANES) cycles, so 5, 7 and 8 lanes missed the search budget.
     - ``LANES`` is even, split between two slices, and the bank holds two reads.
     - ``search`` run (``search_cycles``); synthesis elaborates 2, 4, 6 and 8
   * - R10
     - high
     - Four 256x128 macros side by side with two lane channels need about 149 um, not the east third of 82 um.
     - The macro plan is redrawn: a south band for the datapath, the trial bank on the east, the line buffers on the west.
     - the first placed floorplan and its picture; floorplan check in CI
   * - R11
     - medium
     - Moving a copy by one bump pitch shifts its M7 tracks by 16 nm against the top's.
     - One guard track stays free on each side of every band.
     - the abstract check in the ECO stage and ``make handoff`` (each of the 21 bands with its guard tracks open in the abstract and the GDS)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Pattern P in entry 5 is replaced by Q during back-to-back searches. With separate memory writes, search B sees Q's syndromes and P's positions and flips the wrong bits.
     - The contribution and position word are one staged entry, written to both memories in one cycle between searches.
     - ``tables`` run (entry replaced between searches, then a line with Q's error)
   * - S2
     - high
     - Two devices with one bad DQ each and no mark: every line needs the decoder, which takes 40 cycles while lines arrive every 2.8, so about 93% return poisoned.
     - With no mark the in-line corrector also corrects up to two symbols a codeword, at the same latency, through a two-stage decoder beside it.
     - ``inline`` run (two stuck DQs in two devices at full rate); ``workload`` burst
   * - S3
     - high
     - An accepted table write waits for a search and ``rst_n`` alone clears it: the slave never answers. After ``ctrl_rst_n`` alone an old completion can answer a new read.
     - Core reset answers an accepted access with SLVERR. After a control reset the slave accepts nothing until the core is idle.
     - ``resets`` run
   * - S4
     - medium
     - The MBIST select is held constant in every timed mode, so its paths into about 1,500 memory muxes are never timed.
     - The select is left free in every mode.
     - sign-off timing in ``mbist`` mode (``runs/timing_paths.rst``)
   * - S5
     - high
     - A held line has sent its first beat when MBIST starts; the plan poisons its tag and the controller sees three beats.
     - The egress copies both beats into staging flops before the first leaves; only lines that have sent nothing are poisoned.
     - ``mbist`` run (a half-sent line)

Release 1.1
-----------

Release 1.1 adds spare cells, decap and alike strapping of the two rails to the frozen RTL and
outline. The same kind of review was run on the change, and on the layouts tried on the way.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - high
     - A fix that needs a gate 25 um away adds about 63 ps of wire through an x1 driver, plus the gate, against the 89 ps that a fix may take at the slow corner. The first cluster placement sampled one row record in four, and the SRAM band cuts each row into pieces, so no cluster stood in the channel between ``u_syn0`` and ``u_syn1``, 68 um from a spare.
     - Every piece of every fourth row is sampled, and clusters are added until no row point lies more than 17.5 um from a centre, which leaves the reach at 18.9 um against 20.
     - ``make check-spares`` (reach over every row every 0.5 um, per function); its broken case with a cluster removed
   * - T2
     - medium
     - A fix that adds a register to a reset domain needs a flip-flop with reset, and the kit's scan flip-flops have none.
     - Each cluster holds two SDFHx1 and one DFFASRHQNx1, the two register kinds of the design, beside the gates.
     - ``make check-spares`` (every function in every cluster)
   * - T3
     - low
     - The kit's Liberty has no decap model, so sign-off's power check counts no decap leakage, however much decap is placed.
     - The decap cells are simulated from the kit's netlists: 65.9 pF leak 0.28 uW at TT, against 1.53 mW of leakage in sign-off's figure.
     - ``make decap-report`` (``runs/decap_report.rst``)
   * - T4
     - medium
     - With VSS on M7 track 160, the VSS strap of the easternmost stretch fell outside the core, so ``u_tables.u_pos2`` and ``u_pos3`` had M7 straps of VDD only, and VSS dropped 1.83% against VDD's 1.28%.
     - VSS moves to track 112, so every SRAM has M7 straps of both rails and both rails reach the east edge.
     - sign-off's ``ir`` and ``grid`` checks, run 17 and the release run
   * - T5
     - high
     - A rebuilt layout could move a pin or change the outline, and no check compared it with the release that the top was built on.
     - Sign-off's frozen check compares ports, pin shapes, pin order, outline and the SRAMs' places with release 1.0.
     - sign-off's ``frozen`` check (start ``signoff/kloten_ecc_1.0.def``)
   * - T6
     - medium
     - On the first layout with spares the clock trees came out 35.1 ps apart between a ``clk`` and a ``clk_ctrl`` register, over the 30 ps target, because routing moved the trees by about 12 ps against the tree step's estimate.
     - The ECO stage swaps the first of ``clk_ctrl``'s delay cells to a faster threshold voltage, with no wire changed, until the gap is smallest.
     - ``make check-targets``
   * - T7
     - medium
     - The layout flow times the functional clocks only. In shift the test clock's longer tree takes about 7 ps from each port's hold under the derates, and a trial layout held ``rd_data`` by 0.3 ps at the slow corner.
     - The flow holds the ports' data 10 ps beyond their budgets.
     - sign-off's ``slack`` check in ``shift`` (``runs/timing_paths.rst``)

Release 1.2
-----------

A reading of release 1.1's RTL against the interface specification found four faults. Release 1.2
fixes them as a metal-only ECO on release 1.1's spare cells (see the plan, section "Release 1.2").
Each case was first shown failing on release 1.1's RTL by its test (run 22 in ``runs/runs.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - All 64 entries held, no credit. One credit returns and a held line's first beat leaves in cycle X, which frees its entry. A line that needs the buffer and is decided in cycle X+1 still sees the registered free pick of cycle X, finds no entry and is poisoned with cause 0, while STATUS reads 63 entries in use.
     - A register takes the release strobe, and with no entry free the pick holds the staged line's entry. In the cycle after a release that entry is offered. One spare flip-flop and 16 spare gates.
     - The bench's E1 case in the starvation run, with the decision in every cycle from X to X+3
   * - E2
     - medium
     - CONFIG tables_valid is cleared while line B waits in the trial queue behind a running search. B is poisoned at dispatch (log source 7, cause 3, counted in CNT_PENDING), but IRQ_STATUS bit 4 stays 0.
     - The pending-poison event is also raised when a held line with the pending source, which only missing tables give it, sends its first beat. The egress's event registers and its held flag sit beside the status register, where the trial slot lies 90 um away across the channel between two SRAM columns. The interface now says when such a line is poisoned and when bit 4 is set. 6 spare gates.
     - The bench's E2 case in the poison run
   * - E3
     - medium
     - The MBIST status bits cross into ``tck`` through independent synchronizers. A capture on the edge where they resolve can read done 1 with pass 0 and no fail bit.
     - done is captured ANDed with itself one ``tck`` cycle later, so it rises a cycle after pass and fail and falls at once. One spare flip-flop and 3 spare gates.
     - The MBIST fault bench's ``status_skew`` run, which forces the synchronized done a cycle ahead of pass and fail and the reverse, and from release 2.0 ``make check-status-skew-netlist`` on the final netlist
   * - E4
     - low
     - ``rst_n`` falls in the ``clk`` cycle before a ``clk_ctrl`` edge with awvalid and wvalid high. regs_busy is still 0 at that edge, so awready and wready rise inside the core reset and the write is accepted.
     - The idle slave takes nothing while ``rst_sync_n`` is low, which is asserted at once. The review proposed gating the readies at the ports with the reset instead, but that path starts on a ``clk`` edge half a ``clk_ctrl`` cycle before the port's 800 ps budget ends and missed it by about 500 ps in the ECO's first estimate. A ready that is already high when ``rst_n`` falls therefore completes its transfer at the next ``clk_ctrl`` edge, and the access is answered SLVERR, as the interface now states. 14 spare gates.
     - The bench's E4 case in the reset run, with AXI requests in every ``clk`` phase around ``rst_n`` falling

Release 2.0
-----------

A review of release 1.2's records and hand-off found six faults (H1 to H6). Release 2.0 rebuilds
the block from its RTL with less power and fewer cells (see the plan, section "Release 2.0"), so
each is answered on release 2.0's own run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - medium
     - The integration notes' clock section still gave release 1.0's figures (+26.3 ps setup, +10.2 ps hold, registers of the two clocks within 26.0 ps, trees of 330 to 371 ps), and the skew it allowed the top between the two clock pins followed from them.
     - The clock section takes its figures from release 2.0's release run and names it.
     - The integration notes against the release run in ``runs/runs.rst``
   * - H2
     - low
     - ``runs/signoff.csv`` held release 1.0's slacks and wire length for the main configuration, and the record check passed only because 2% of the period covered the difference.
     - The release run records its own figures with ``--record``.
     - Sign-off's ``record`` check on the next run
   * - H3
     - low
     - After release 1.2's ECO the free spares left a row point 40.3 um from an OAI21.
     - Release 2.0 places its spares afresh, and ``make check-spares`` holds the reach to 20 um.
     - ``make check-spares`` on release 2.0
   * - H4
     - medium
     - Sign-off's equivalence left five XOR-tree registers undecided between release 1.1's layout and the patched RTL's synthesis, so release 1.2 was not signed off by the command.
     - Release 2.0 builds the fixed RTL from synthesis to layout, so its netlist is compared with its own synthesis.
     - Sign-off's ``equiv`` and ``rtl`` checks in the release run
   * - H5
     - medium
     - 85,692 placed logic cells against the estimate of about 50,000, the line buffer at 28,339 against 3,500, and 37.4 mW of the block's 103.4 mW in the standard cells, for a block placed 24 times.
     - Clock gates for shared enables and for each SRAM, a smaller pending-poison vector, entry queues, held-beat register and BIST comparators, and scan chains in clock-tree order; complemented pipeline stages, so that each loads from the QN output of the stage before; hold repair only at ends that miss the margin, and placement not driven by timing (runs 42 to 48).
     - Sign-off's ``goals`` on placed cells and power, and the size report's tables by unit
   * - H6
     - low
     - Release 1.2's record said that ``make`` ends with status 1 after the ECO's SIGNOFF FAIL; ``make`` returns 2 when a recipe fails.
     - The release record states the status that ``make`` returned.
     - The release record in ``runs/runs.rst``

Release 3.0
-----------

A review of the plan of the 1.25 GHz grade found two faults (G1, G2), and a review of release 2.0's
records and layout three more (J1 to J3). Release 3.0 closes one layout at 1.25 GHz and signs it
off at both grades (see the plan, section "Release 3.0").

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - medium
     - The block caps did not follow their parts. The SRAMs alone draw about 35 mW on the 1.125 GHz workload and about 39 mW on the 1.25 GHz one, so a 95 mW cap could never bind, and the faster workload had the lower cap. The drop expected at the frozen grid was not stated.
     - The block is held to 66 mW on the 1.125 GHz workload and to 80 mW on the 1.25 GHz one, with the standard cells at 30 and 40 mW. Release 2.0's 0.94% and 1.03% at 1.25 times its power are the basis for the drop at the new power.
     - Sign-off's ``goals`` and ``ir`` in both configurations, and ``make ir-report`` and ``make ir-report-1250``
   * - G2
     - medium
     - Only the core clock's loss of 89 ps was budgeted. A path into a ``clk_ctrl`` register loses 178 ps, a logic-only path between an AXI port and a ``clk`` register or another AXI port cannot be met at 800 ps, and the 10 ps of pin skew granted to the top was in no constraint.
     - A budget per path group (89 ps for the core and crossing groups, 178 ps for the control and AXI groups), a search for logic-only AXI paths, exception bounds at the grade's periods, and 10 ps more uncertainty between ``clk`` and ``clk_ctrl`` for setup and hold at both corners in both grades.
     - ``make check-axi-paths`` on release 2.0's and release 3.0's netlists (none found), and sign-off's ``slack`` and ``sdc`` checks of both grades
   * - J1
     - medium
     - The worst setup path at 800 ps starts at an SDFHx1 whose QN takes 118 ps to drive its XOR fanout, and the flow barred every scan flop from repair, so no step could size one up.
     - Repair may now size scan flops within SDFHx1 to SDFHx4, which all have QN alone. The falling-edge scan flops, the clock gates, DFFHQx4, DFFLQx4 and the fractional sizes stay barred (``flow/settings.tcl``).
     - Sign-off's worst paths by mode at 800 ps (``runs/timing_paths_1250.rst``)
   * - J2
     - low
     - The tree's leaf buffers rose from 523 to 813 for the same flip-flops and clock gates when two stages were complemented, about 1 mW of clock power, and the cause was not looked into.
     - The sinks, the settings and the clock gates were the same. The tree builder splits the leaves of ``clk``'s root into half-filled clusters or not depending on small moves of the placement, and one step of the cluster size moves the count by as much on the same placement. The flow's settings stay, and a trial of the tree step alone tells in seconds whether a fuller tree is there.
     - Run 56 and the trials on release 3.0's placement in ``runs/runs.rst``
   * - J3
     - low
     - The integration notes let the top skew the two clock pins by 7 ps, taken from the worst hold slack, which is a ``clk`` to ``clk`` path that pin skew does not touch.
     - The 10 ps granted to the top is in the constraints between the two clocks (G2), and the notes quote it.
     - Sign-off's ``slack`` with the uncertainty between the clocks, in both grades

Release 4.0
-----------

A review of the plan of the compact derivative found five faults (K1 to K5), and a review of
release 3.0's records and layout three more (L1 to L3). Release 4.0 adds the derivative, a
184.14 um square with release 3.0's netlist, beside release 3.0's block (see the plan, section
"Release 4.0: the compact derivative"). The runs named below are in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - K1
     - medium
     - The plan offered two ways to fit the 181.98 um core, a column of the line buffer's macros or trial-bank slices that abut, and neither fits alone. With the slices apart the column needs 189.3 um, and abutted slices beside the block's group of two over one need 208 um.
     - Both together. The line buffer's three macros stand in a column at the west edge and the two inner tables of the trial bank stand back to back, which needs 174.7 um. The 7.3 um left widens the two lane channels to 33.6 um.
     - The macro plan to scale (``doc/images/macro_plan_c.png``) and the floorplan check on the derivative (``make OUTLINE=compact check-floorplan``, in CI)
   * - K2
     - high
     - The column is 141.4 um tall against the bank's 126 um, and west of the bank only a 14.58 um channel of rows was left, about 1,800 um2 against 7,980 um2 in release 3.0. The line buffer's logic alone is about 3,100 um2 placed, and with the decoder, egress, registers and AXI slave about 5,500 um2, and the plan did not say where it would go.
     - A table of regions with their rows and the placed area assigned to each, at most about 70% in any, before the first placement (``doc/region_table.rst``). The west channel is a routing channel without rows, as the block's buffer channel is, so the line buffer's logic is split between the south band (55%) and the two lane channels (20% and 25%). The M6 tracks over the bank are counted against the line buffer's 1,563 signal pins at global route, and the worst paths by unit are read at 800 ps on the first placement.
     - ``make OUTLINE=compact region-table`` and its broken inputs, the congestion map at global route (``doc/images/congestion_c.png``), and the worst paths by unit at 800 ps (runs 65 to 68)
   * - K3
     - medium
     - The spare lattice follows the row area. At about 21,100 um2 of rows the block's 16 um lattice gives about 60 clusters, 1.2% to 1.3% of the logic's area, under the 1.5% floor.
     - The derivative's lattice has a pitch of 12.5 um, and clusters are added until every row point lies within 16 um of one. That gives 83 clusters of 16 cells, 1.60% of the logic's area, and a reach of 18.95 um. The derivative has its own spare table, ``doc/spare_cells_c.csv``.
     - ``make OUTLINE=compact check-spares`` and ``spare-table`` on the derivative's layout (runs 67 and 69)
   * - K4
     - low
     - The M8 and M9 VSS straps sit at 7.8125 + 6.25k um. At 184.14 um the last one crosses the core edge at 183.06 um and the grid generator drops it, as it dropped release 3.0's north M8 VSS strap, so the VSS bumps at x = 175 um would feed two straps, not three.
     - The derivative's M8 and M9 straps run on into the margin to the die edge, so the strap at 182.8125 um stays and every bump of both rails feeds three straps of its net.
     - Sign-off's ``grid`` and ``ir`` checks in both derivative configurations (run 69), the floorplan check's three straps at every bump, and ``make OUTLINE=compact ir-report`` and ``ir-report-1250``
   * - K5
     - low
     - Instances sit at the phase of the bump grid, so a 184.14 um square takes a pitch of 200 um, and the area saving cannot be counted as tiles of 184.14 um.
     - The integration notes state the 50 um placement rule and the 200 um pitch, and count the saving as the outline's area.
     - The integration notes, section "The compact derivative"
   * - L1
     - low
     - The record file held release 2.0's 26.02 mW as the 1.125 GHz grade's standard-cell power, while release 3.0's layout draws 26.19 mW (run 59). The record check passed on its tolerance, on a figure from another layout.
     - Every record figure of the four configurations comes from a whole ``--record`` run on the release's layout (run 69), the 1.125 GHz grade's standard-cell power included.
     - Sign-off's ``record`` check in release 4.0's release run, against run 69
   * - L2
     - low
     - The README told a new user to check out releases by the tags ``v1.0`` to ``v3.0``. A clean clone holds no tags, so the command failed.
     - The README names each release by its commit, and says that tags exist only in the clone that made them.
     - A clean clone of the repository, which has no tags and checks out each named commit
   * - L3
     - low
     - The MBIST synchronizers' first stages were bounded to the grade's core period in every mode. In shift both ends run on ``tck``, so an 800 ps bound held a path of the 20 ns clock, while the reset bounds beside it follow the mode.
     - ``constraints/exceptions.sdc`` bounds the first stages by mode, as it does the resets, with the reason beside it. In shift the bound is one ``tck`` period, 20 ns.
     - Sign-off's ``exceptions`` and ``slack`` in shift at both grades. In run 69 they pass in all four configurations. The worst setup in shift at the slow corner is the ``tdo`` output, at +3.58 ns on the block and +3.72 ns on the derivative in both grades, and the worst register path has +9.57 and +9.50 ns.

Release 5.0
-----------

A review of the plan of the 2K-pattern derivative found five faults (N1 to N5), and a review of
release 4.0's records and layout three more (M1 to M3). Release 5.0 adds the derivative beside the
block (see the plan, section "Release 5.0: the 2K-pattern derivative"). A cover marked planned or
open has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - N1
     - medium
     - The search limit scales with the table, 9 x 2048 / ``LANES`` + 150. A derivative that kept two lanes would pass it with a search of 9,366 cycles, twice the block's, and nothing held the plan's four lanes.
     - The derivative's locked limits also hold ``search_cycles`` to the block's 4,758 cycles, so it needs at least four lanes. It has four.
     - The testbench's ``search`` run in both derivative configurations, against both limits: 4,656 cycles at four lanes in each (sign-off's ``bench`` check, runs 78 to 80).
   * - N2
     - medium
     - The pattern index was 10 bits from the bank through the top and the line buffer's trial slot to the corrected log. A line corrected by entry 1,029 (row 1 of pair 1, high half) would be logged as pattern 5, and firmware that counts hits by pattern would blame the wrong one.
     - The index is 11 bits from the bank through the line buffer's trial slot to the log's pattern field, which has 16 bits, and ``TBL_INDEX`` is [10:0].
     - The derivative's ``search`` run hits entries 1,024, 1,365, 1,706 and 2,047, one high-half entry in each pair, and reads each 11-bit index back from the corrected log. ``make bench-2k-broken`` cuts the index to 10 bits, and the run fails.
   * - N3
     - medium
     - The kit's models of fakeram7_256x256 and fakeram_256x64 OR each write into the stored word, as those of the block's table macros do, and we made write-correct copies of the old two only. March C- would fail on all eight table memories, and a zero written over an unknown row would stay unknown.
     - Write-correct copies of both new models, made by the block's rule and used in every simulation of the derivative, MBIST's included.
     - MBIST on the derivative's RTL with each of its 2,048 read bits stuck in turn (``make check-mbist-faults-2k``), sign-off's runs of the testbench, which load all 2,048 entries, on the RTL and the final netlist, and its extra run of the fault bench. The fault bench on the final netlist at 800 ps with each of the 2,048 bits stuck in turn passed on run 80's layout (``make check-mbist-faults-2k-netlist``).
   * - N4
     - medium
     - The constraints derate the typical-only SRAM views by 10% through a list of three masters, and a master missing from the list is skipped without a message. Eight of the derivative's 11 macros would be timed at 218 ps where the plan counts 240 ps at 800 ps.
     - The derate and every other list of masters (power, IR, congestion, pictures) select the macros by class, not by name.
     - ``constraints/clocks.sdc`` finds the macros by their Liberty class. ``make check-memory-derate`` reads 1.10 of the view on all 11 macros of either top, where release 4.0's list gave 1.05 on the eight table macros, and ``make check-memory-derate-broken`` refuses a copy that misses the line buffer's (run 75). In sign-off's slow-corner ``func`` timing of run 80, the read arc of ``u_tables.u_syn0.g_256x256.u_macro`` from its clock to ``rd_out[164]`` takes 239.8 ps, 1.10 times the view's 218 ps.
   * - N5
     - low
     - The estimate of 76,000 cells costed two lanes at 2,500 cells, where release 3.0's placed lanes are 2,005 and 1,907, and the merge at 500 cells, where it needs a select on each of 1,280 write-data bits. Recounted, it is about 78,400, 1,600 under the 80,000 goal.
     - The estimate is about 78,000, the goal at most 82,000 placed logic cells and the locked ceiling 156,000. The held reads keep only the contributions that wait, since the position words are read back at a hit.
     - The size report by unit at the first placement (``runs/size_report_place_2k.rst``, run 73): 68,653 cells at synthesis and 74,057 at the first placement, with the trial bank 3,819 and the tables 2,002 cells above the block's. At global route the layout held 80,420 placed logic cells (run 74), 2,420 over the estimate and 1,580 under the goal.
   * - M1
     - medium
     - The compact derivative's region table plans half the trial bank in each lane channel, and each lane reads only its own slice's tables. On its placement 267 of the 268 flip-flops of each slice's lanes sit in lane channel 1 and the last in the south band, none in lane channel 0, so slice 0's 320 read bits cross the two inner tables to reach their lanes, under the congestion that the map shows there. The block's lanes sit in their own channels.
     - In the 2K derivative each slice's lanes are held in their own channel by a bound, and the region table counts the lanes by slice. Release 4.0's compact derivative keeps its layout, with both slices' lanes in lane channel 1 as placed. Measured on its final layout (run 76), slice 0's paths from its tables to its lanes' staging registers keep 293.7 and 304.8 ps of setup slack at 800 ps, against 372.7 and 401.4 ps in slice 1 and 315.5 to 370.2 ps in the block, and the read nets of slice 0's outer table carry 9,287 um of wire, twice those of its inner one. The cost is wire and margin, not a failing path.
     - The region table by slice on the 2K derivative's placement (``doc/region_table_2k.rst``, runs 73 and 74): all 536 lane registers of each slice in its own channel, still so at global route, and no crowded gcell edge in the lane channels on its congestion map.
   * - M2
     - low
     - The timing excerpts gave the three largest stage delays of each worst path, but not the launch and capture clock arrivals, the data arrival, the required time or the stage count. With 45 ps between the compact derivative's earliest and latest ``clk`` registers, a reader could not tell how much of +10.1 ps is skew.
     - Each worst path's excerpt also gives its launch and capture clock arrival with the edge each follows, its data arrival and required times and its stage count. The excerpt fails on any report line that it cannot read, where it used to skip it.
     - The excerpts of all four configurations, ``runs/timing_paths*.rst``, made again from run 70. On the compact derivative at 1.25 GHz the worst setup path's launch clock arrives at 436.7 ps and its capture clock 379.5 ps after its edge, so the capture clock comes 57.2 ps earlier in the cycle. ``make timing-paths-broken`` gives the excerpt four broken reports, and it refuses each with its own FAIL line.
   * - M3
     - medium
     - The hand-off check compares four arcs a corner at the edge of the block's worst path, so a Liberty model that is wrong elsewhere passes, as the release's own broken copy did on the compact derivative until it moved both edges.
     - The check compares every arc of each model with the timer at each corner and mode, in a timing run of its own for each: every port with both edges of setup, hold and clock to output, and each clock's latency and least period. Its broken copy moves one edge of one arc on ports away from the worst paths.
     - The hand-off check of both outlines on release 4.0's views (``make check-handoff`` at commit 8506ce9, run 77): 3,007 arcs in each functional model and 2,999 in each shift model, all within the unchanged 2 ps rule, at most +1.02 ps. ``make check-handoff-broken`` on both outlines fails the hold of ``s_axi_wdata[13]`` 5 ps low on its falling edge and the early delay to ``rdo_data[77]`` 5 ps high on its rising edge, each as the only fault of its model. ``make handoff``, which writes the views again, has not run since.

Release 5.0, RTL faults
-----------------------

Two faults were found in the RTL that the block and both derivatives share (P1, P2), and one in
the locked reference model that the fix of P1 came with (P3).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 25 25

   * - id
     - severity
     - fault
     - fix
     - cover
   * - P1
     - high
     - With a device marked, the in-line corrector took a fit of one device alone before a fit of the marked device plus one symbol. A codeword of weight nine (four symbols on an unmarked device, four on the marked one, one elsewhere) joins the two, so the marked device plus one symbol in error could leave with that unmarked device changed and status 1, about once in 10^9 such errors.
     - A codeword that fits an unmarked device alone and also the marked device plus one symbol outside that device is not corrected in line and goes on as uncorrectable in line. With the symbol inside that device the two fits are one word and it is corrected.
     - The ``both_fit`` run of the grade bench and of the 2K bench sends the received word as both truths and fails unless both leave poisoned with an empty corrected log. It failed on release 4.0's RTL and passes now (run 86); it is an extra bench of all six configurations.
   * - P2
     - high
     - The core and control resets assert at any moment, and three places took that fall as data: the AXI slave's readies and state (a write taken and never answered, or answered twice), the table memories' enables and address select (half a pair written, or the wrong row), and the slave's request beside its address and data (a write with cleared data).
     - The slave's start of a write and of a read is each one flop, which drives the readies; the request's data take no reset; the core registers give ack and regs_busy from flops of their own. The tables decide a write in one flop and drive every memory pin from registers; the staged entry clears an edge after the reset.
     - ``make check-reset-paths`` on the synthesised netlist of each top, with ``check-reset-paths-broken``. On release 4.0's netlist it fails on the six slave flops and the eight table memories' pins (run 86). The locked bench's ``resets`` run, the release 2.0 twin's ``reset_lengths`` run and the reset four-state check pass on the new RTL. The check does not see flops that take one reset synchronously at different edges; the request's data and the handshake flops are held by design, not by it.
   * - P3
     - high
     - The locked reference model that came with the fix of P1 left uncorrected in line every codeword that fits an unmarked device and the marked device plus one symbol, also when the symbol lies in that device, where the two fits are one word: every one-symbol error on an unmarked device while a device is marked. The interface and plan correct it in line, and the locked bench's ``inline`` run stopped on its own check that such a line is correctable.
     - The locked model is corrected: it refuses a codeword only where the fitting device is not the one that holds the extra symbol. The design corrects the one-symbol case, as before.
     - Sign-off's ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir`` and ``goals`` with the corrected model, in the whole runs of all six configurations (runs 91 and 99).
