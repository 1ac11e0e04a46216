Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the
plan, and it was read again against the requirements later. Each row below is a case that broke
the plan as it then stood, worked through step by step. The fix is in the plan and the RTL, and
the last column names the testbench run (``+test=NAME``) or flow run that shows it.

First review
------------

====  ========  ===========================================  ===============================  ===============================
id    severity  failing case                                 fix                              covered by
====  ========  ===========================================  ===============================  ===============================
R1    high      Device 3 dead and marked, three flipped       With a device marked, at most    ``search`` run (random three-bit
                bits on three DQs of device 5: four          one extra symbol is corrected    alias patterns, none wrongly
                erasures and three errors. A decoder that    in line, and every other line    corrected); model sweep
                accepts two extra symbols returns wrong      goes to the trial bank.          (``model/sweep.py``: 1.37% for
                data as corrected for about 1% of them.                                       the rejected scheme, 0 in line)
R2    high      A line that needs the full buffer also       No line is dropped. A 256-bit    ``starve`` run (credits withheld
                finds the egress busy and is dropped, so     pending-poison vector returns    while more than 64 lines
                the controller waits for its tag forever.    two poisoned beats later.        arrive, then every tag returns)
R3    high      A clean line left in cycles 4 and 5 and a    Every in-line line passes the    ``latency`` run (7 cycles);
                corrected one k cycles later, so they        corrector and leaves at one      ``workload`` burst (1000
                collided at one codeword per cycle.          fixed latency of 7 cycles.       codewords per kcycle)
R4    medium    At 25.6 GB/s the idle cycles come singly,    Beats of different lines may     ``workload`` sustained window
                so a held line whose beats had to be         interleave, each with its tag.   with back-to-back searches
                adjacent could never leave.
R5    medium    A marked dead device and a stuck DQ in       The in-line corrector also       ``inline`` run (marked dead
                another device make nearly every codeword    corrects the marked device plus  device plus a stuck DQ at full
                four erasures and one error, and a 40-cycle  one symbol at full rate.         rate: no poison)
                decoder fills the buffer in 200 cycles.
R6    high      After ``rst_n`` alone the credit count was   ``rdo_ready`` shows the end of   ``resets`` run (``rst_n`` in
                zero while the controller believed the       core reset; the controller       mid-traffic, a credit in the
                block held its credit, so the egress         returns its whole credit after   first cycle ``rdo_ready`` is
                stalled for good.                            it rises.                        high)
R7    high      MBIST started while lines waited for credit  Entering MBIST stops the trial   ``mbist`` run
                left them as March background, sent as       bank and moves every held tag
                clean zeros. The tables were left undefined. to the pending-poison vector.
                                                             MBIST clears tables_valid.
R8    high      A TAP reset made synchronous through        TAP flops reset asynchronously    four-state reset simulation
                ``tck`` resets nothing while ``tck`` is      from ``trst_n``. MBIST starts    with ``tck`` stopped; gate-level
                stopped, and a run bit at 1 from power-up    only on a synchronized rising    runs from all ones
                took the memories.                           edge of the run bit.
R9    high      Whole table reads made the walk 256 x        ``LANES`` is even, split          ``search`` run
                ceil(36 / LANES) cycles, so 5, 7 and 8       between two slices, and the       (``search_cycles``); synthesis
                lanes missed the search budget.              bank holds two reads.             elaborates 2, 4, 6 and 8
R10   high      Four 256x128 macros side by side with two    The macro plan is redrawn: a     the first placed floorplan and
                lane channels need about 149 um, not the     south band for the datapath,     its picture; floorplan check in
                east third of 82 um.                         the trial bank on the east, the  CI
                                                             line buffers on the west.
R11   medium    Moving a copy by one bump pitch shifts its   One guard track stays free on    abstract check of the reserved
                M7 tracks by 16 nm against the top's.        each side of every band.         and guard tracks
====  ========  ===========================================  ===============================  ===============================

Second review
-------------

====  ========  ===========================================  ===============================  ===============================
id    severity  failing case                                 fix                              covered by
====  ========  ===========================================  ===============================  ===============================
S1    high      Pattern P in entry 5 is replaced by Q during The contribution and position    ``tables`` run (entry replaced
                back-to-back searches. With separate         word are one staged entry,       between searches, then a line
                memory writes, search B sees Q's syndromes   written to both memories in one  with Q's error)
                and P's positions and flips the wrong bits.  cycle between searches.
S2    high      Two devices with one bad DQ each and no      With no mark the in-line         ``inline`` run (two stuck DQs
                mark: every line needs the decoder, which    corrector also corrects up to    in two devices at full rate);
                takes 40 cycles while lines arrive every     two symbols a codeword, at the   ``workload`` burst
                2.8, so about 93% return poisoned.           same latency, through a two-
                                                             stage decoder beside it.
S3    high      An accepted table write waits for a search   Core reset answers an accepted   ``resets`` run
                and ``rst_n`` alone clears it: the slave     access with SLVERR. After a
                never answers. After ``ctrl_rst_n`` alone an control reset the slave accepts
                old completion can answer a new read.        nothing until the core is idle.
S4    medium    The MBIST select is held constant in every   The select is left free in       timing in ``mbist`` mode
                timed mode, so its paths into about 1,500    every mode.
                memory muxes are never timed.
S5    high      A held line has sent its first beat when     The egress copies both beats     ``mbist`` run (a half-sent
                MBIST starts; the plan poisons its tag and   into staging flops before the    line)
                the controller sees three beats.             first leaves; only lines that
                                                             have sent nothing are poisoned.
====  ========  ===========================================  ===============================  ===============================
