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
