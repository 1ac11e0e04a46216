Runs
====

Every run that decided something, newest last. Slack is at the slow corner in ps from the flow's
own timer (ideal clocks before the tree, propagated after it, extracted parasitics at the
finish) unless the row says sign-off. Area is standard-cell area from synthesis in um2; the
macros add 11,690.7 um2 in every run.

=====  ==========================  ======  =======  ======  ======  ===========  =====  ======  ========================
run    stage reached               LANES   WNS      TNS     hold    overflow     DRC    area    record
=====  ==========================  ======  =======  ======  ======  ===========  =====  ======  ========================
1      synthesis                   4       n/a      n/a     n/a     n/a          n/a    10,243  `first synthesis`_
2      placement                   4       -46.8    -329    +7.0    none         n/a    10,243  `first layout`_
3      finish                      4       +21.0    0       +11.5   none         0      10,243  `first layout`_
4      sign-off, whole run         4       +29      0       -132    none         0      10,243  `first sign-off run`_
5      placement                   2       -7.8     -7.8    +7.1    none         n/a    9,800   `two lanes`_
6      clock tree                  2       +25.0    0       +10.1   n/a          n/a    9,800   `two lanes`_
7      global route                2       -21.3    -103.5  +11.2   none         n/a    9,800   `two lanes`_
8      finish                      2       +12.4    0       +11.7   none         0      9,800   `two lanes`_
9      finish                      2       +18.7    0       +10.5   none         0      9,760   `frozen layout`_
10     sign-off, whole run         2       +26.3    0       +10.2   none         0      9,760   `frozen layout`_
11     sign-off, mutants only      2       n/a      n/a     n/a     n/a          n/a    9,760   `better tests`_
12     sign-off, whole run         2       +26.3    0       +10.2   none         0      9,760   `signed off`_
13     sign-off, whole run         2       +26.3    0       +10.2   none         0      9,760   `ECO in the chain`_
14     CI, whole run               2       n/a      n/a     n/a     n/a          n/a    9,760   `CI in two lanes`_
15     release, make signoff       2       +26.3    0       +10.2   none         0      9,760   `release 1.0`_
16     ECO on a copy, sign-off     2       +34.9    0       +18.2   n/a          0      9,760   `ECO repair exercised`_
17     trial layouts, sign-off     2       +36.6    0       +9.8    none         0      9,760   `spares, decap and straps`_
       subsets
18     sign-off, whole run         2       +36.6    0       +9.8    none         0      9,760   `release 1.1 candidate`_
19     CI, whole run               2       n/a      n/a     n/a     n/a          n/a    9,760   `release 1.1 candidate`_
20     release, make signoff       2       +36.6    0       +9.8    none         0      9,760   `release 1.1`_
21     route stage, four runs      2       +31.1    0       +5.9    none         0      9,760   `repeatable routing`_
22     RTL simulation              2       n/a      n/a     n/a     n/a          n/a    n/a     `errata of release 1.1`_
23     ECO layouts                 2       +31.1    0       +5.9    n/a          0      9,760   `metal-only ECO`_
24     ECO, sign-off, whole run    2       +36.6    0       +9.8    n/a          0      9,760   `ECO sign-off`_
25     release, make signoff       2       +36.6    0       +9.8    none         0      9,760   `release 1.2`_
26     CI, whole run               2       n/a      n/a     n/a     n/a          n/a    9,760   `release 1.2`_
=====  ==========================  ======  =======  ======  ======  ===========  =====  ======  ========================

The hold figure of run 4 is scan shift at the slow corner. In the functional modes that run had
+10.4 ps (slow) and +8.5 ps (fast).

First synthesis
---------------

The first synthesis of the whole RTL at four lanes gave 68,929 cells and 9,523 um2. Adding the
two-symbol decoder to the in-line corrector (design review S2) brought it to 74,464 cells and
10,243 um2. The units compare with the plan's estimates as follows (unit syntheses at the slow
corner):

==================  ========  ===========
unit                plan      synthesized
==================  ========  ===========
syndrome            6k        4.5k
in-line corrector   12k       18.8k (with the two-symbol decoder)
decoder             5k        6.9k
trial lane          4.5k      1.7k
line buffer         3.5k      22.0k
==================  ========  ===========

A lane is a third of the estimate because the bank moves the marked device to device 0 first, so
every multiplier in a lane becomes a constant. The line buffer is six times the estimate. About
6,900 of its cells are the pending-poison vector with a 2-bit cause per tag, and most of the rest
are the correction slots, the correction mask and the data muxes. The plan asks for ``LANES`` to
bring placed cells nearest 50,000. At two lanes synthesis gives 71,928 cells, and two is the
smallest count allowed, so ``LANES`` is 2. The search then takes 4,608 cycles.

First layout
------------

The first layout at four lanes (die 260.01 x 173.34 um, 49.7% starting utilization) placed with
-46.8 ps of setup slack and no overflow, and routed with no violation. After the tree and two
repairs on the global routes the finish had +21.0 ps of setup and +11.5 ps of hold. The stacked
line-buffer macros first abutted, which left an M4 spacing fault at the upper macro's lowest pins,
so they now stand 0.48 um apart.

First sign-off run
------------------

The first whole sign-off run read the four-lane layout while the flow was rebuilding it, so its
layout checks may mix two builds. Its results:

==============  =======  ==============================================================
check           result   cause and next step
==============  =======  ==============================================================
lock, size      pass
placement       pass
grid, macros    pass
routing, lvs    pass
drc             pass     98 of 486 windows, as sign-off draws them
crossings       pass
equiv           pass
electrical      pass
structure       fail     ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` unread; now an
                         unaligned access is answered SLVERR
rtl, mutants    error    the reader's constant evaluation hit its step limit in the
                         package's tables; the tables now take few steps
bench, gatesim  error    the testbench was being rewritten and did not build
power, ir
slack           fail     hold in scan shift, -132 ps at SS on ``s_axi_wdata`` into
                         ``u_axi_slave``
==============  =======  ==============================================================

The shift hold came from the clock tree. In shift ``tck`` reaches every flop through both clock
muxes, and the delay cells that line ``clk_ctrl`` up with ``clk`` sat after the ``clk_ctrl`` mux,
so the control flops saw ``tck`` about 220 ps after the core flops. The delay now sits on the
mux's functional input, and the flow's own check of shift on the next layout gives +4.9 ps of hold.

Two lanes
---------

At two lanes the die is 256.77 x 171.18 um. Placement had -7.8 ps before repair, the tree gave
+25.0 ps with a clock skew of 18.9 ps and latencies of 315 to 334 ps. Global routing had no
overflow, and setup read -21.3 ps there. Detailed routing ended with no violation and the finish
with +12.4 ps of setup and +11.7 ps of hold on the flow's extraction, at 54.9% utilization and
87,122 placed cells (SLVT 4.7%, LVT 12.4%). The global router's congestion map shows the north
edge crowded where the ``rdo_data`` pins meet the corner of the westmost syndrome-table macro,
but detailed routing cleared it.

Frozen layout
-------------

Run 9 is the layout of the frozen RTL (the last RTL change is the egress alternation fix) at two
lanes, built by ``make finish`` from a clean ``build/layout``. Placement read -10.4 ps before
repair, the tree +17.9 ps, global routing +16.0 ps with no overflow, and the finish +18.7 ps of
setup and +10.5 ps of hold on the flow's extraction. Detailed routing ended with no violation.
The final netlist is proved equal to the RTL (``make equiv-final``).

Run 10 is the whole sign-off run on that layout, recorded into ``runs/signoff.csv`` by
``signoff run --record``. Its report's verdict lines are in ``runs/signoff_run10.txt``. Every
check passed but mutants:

================================  =================  ==========================================
figure                            result             limit
================================  =================  ==========================================
setup slack, worst                +26.3 ps (SS)      0
hold slack, worst                 +10.2 ps (FF)      0
scan shift hold, SS               +13.8 ps           0
clock skew                        39.7 ps            port registers within 30 ps of the mean
clock slew at TT                  24.3 ps            60 ps
static IR drop                    1.83% (12.8 mV)    2.4% at the workload's power
power on the workload             103.3 mW           (65.9 mW of it the SRAM figures)
placed cells                      85,508             (planned about 50,000)
utilization                       54.4%
DRC                               0 beyond stock     98 windows checked
line and branch coverage          97.9% and 95.3%    90% each
mutants, all                      21 of 30           26
mutants, control                  16 of 20           14
search overhead                   48 cycles          150
================================  =================  ==========================================

The mutant check failed in the draw over all modules. Of the nine survivors, five can be reached
from the ports and are getting better tests: two bits of the two-symbol decoder's root test and
determinant, one symbol of the marked-device-plus-one path, one injection site, and the
pending-poison cause of one tag. The other four cannot be reached without a memory fault or are
redundant: the BIST comparator of one position table and the BIST clear (no memory fails in
simulation), one line-buffer address bit inverted on every functional access (the same wrong
address for the write and the read), and the fast decoder's single-symbol branch (a single symbol
always fits one device first). The run's bench predates the directed tests of the second review,
which lifted coverage to 99.4% of lines and 99.3% of branches.

The clock-skew figure is sign-off's spread over all registers; the port registers it judges were
within its window, and the project's own check (``make check-targets``) reads 25.4 ps between the
``clk`` and ``clk_ctrl`` registers.

Better tests
------------

Run 11 is ``signoff run --only design,bench,mutants`` at commit ``b86581d``, on the same RTL and
the same draw as run 10. The mutant check passed with 26 of 30 in the draw over all modules and 18
of 20 in control logic. The new tests that caught the survivors:

======================================  ===========================================================
survivor                                test
======================================  ===========================================================
two bits of the two-symbol decoder      ``inline``: 400 lines whose codewords each have two errors
                                        in two devices at random places and values, no mark
one symbol of the marked-plus-one path  ``inline``: every mark, with one more error at each of the
                                        other 36 places
one injection site                      ``regs``: each site flips back a bit that arrives flipped,
                                        at all 320 places, so a line is clean only if every site
                                        works
the pending-poison cause of tag 177     ``poison``: log entries checked for every cause over many
                                        tags
a staged line at MBIST start, the tag   ``poison``: 64 held lines at each of four MBIST starts
match of the pending-poison vector
======================================  ===========================================================

Four survivors cannot be caught from the ports: the BIST comparator of one position table and the
BIST clear (they act only on a memory fault, and none can be made without reaching inside), one
line-buffer address bit inverted on every functional access (the write and the read use the same
wrong address), and the fast decoder's single-symbol branch (a single symbol always fits one
device, which the corrector takes first). One control survivor, a log head pointer that is not
reset, is invisible too: the head is three bits over exactly eight entries, so any start works.
The other control survivor lets a table commit that waits for a search go ahead during a core
reset. The specification now says that such a commit is dropped, and no test checks it yet.
The twelve runs take 16.4 s together.

Signed off
----------

Run 12 is the whole sign-off run at commit ``4bd785a`` on run 9's layout, with the testbench of
run 11, recorded into ``runs/signoff.csv``. Its verdict is SIGNOFF PASS: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge. The report's verdict
lines are in ``runs/signoff_run12.txt``. Against run 10 only the bench-based figures moved:
mutants 26 of 30 (86.7%) and 18 of 20 (90%), coverage 99.4% of lines and 99.3% of branches,
and 24 gate-level items for the twelve runs. Timing, power, IR drop, DRC and LVS read as in run
10, since the layout is the same.

ECO in the chain
----------------

Until run 12 the ECO stage wrote its own copy of the layout that neither sign-off nor the hand-off
read, and it took its parasitics from a sign-off run's folder, which a clean checkout does not
have. The chain is now synthesis, floorplan, placement, tree, routing, finish and ECO, and the ECO
stage reads only the finished layout (``5_finish.odb``) and the flow's extraction of it. It
repairs only where the flow's timer finds a setup or hold miss, else it says so and keeps the
layout. Either way it writes ``6_final.odb`` and the ``final.*`` views that sign-off, the own
checks and the hand-off read.

The layout was rebuilt from synthesis at commit ``9b5c92a``, after the two 256-word memory
wrappers were folded into one. The synthesized netlist has the same 71,035 cells and 9,759.5 um2
as before, and the layout places the same 85,508 cells in the frozen outline. The ECO stage found
nothing to repair::

    ECO: nothing to repair (worst setup 18.688 ps, worst hold 10.506 ps); the layout is kept as it was

Run 13 is the whole sign-off run on ``build/layout/6_final.odb`` (its ``final.def`` and
``final.gds``), with ``--record``. Its verdict is SIGNOFF PASS (28 checks passed; the verdict lines
are in ``runs/signoff_run13.txt``). Timing reads as in run 12. The new sign-off version draws
another set of mutants after the wrapper fold, and 27 of 30 and 18 of 20 are caught.

================================  ===================================  ==========================
figure                            run 13                               limit
================================  ===================================  ==========================
setup slack, worst (SS)           +26.3 ps (func and mbist)            0
hold slack, worst                 +10.2 ps (FF, every mode)            0
static IR drop, VDD               1.28% (8.99 mV)                      2.4% at the workload
static IR drop, VSS               1.83% (12.8 mV)                      2.4% at the workload
power on the workload (TT)        103.3 mW                             none
coverage, lines and branches      99.5%, 99.4%                         90% each
mutants, all and control          27 of 30, 18 of 20                   26 of 30, 14 of 20
================================  ===================================  ==========================

Both rails drop most at the supply pins of ``u_tables.u_pos3``, the position-table SRAM at the east
edge. The last VSS strap on M7 lies west of that macro, so its VSS current comes over the M6 and
M5 mesh while VDD has an M7 strap above it.

Sign-off's power report splits the 103.3 mW as follows. The SRAMs count 65.9 mW: 34.9 mW from
their own Liberty views (about 3.2 mW each, nearly all clock-pin internal power) and the 31.0 mW
that the specification states for them, which sign-off adds on top. The standard cells draw
37.4 mW (6.8 mW clock network, 15.8 mW registers, 14.8 mW logic). The IR analysis takes each SRAM
at the same sum (7.19 mW for a 256x128, 4.67 mW for a 256x32 and 6.16 mW for a 64x256), so it
counts the SRAMs at about twice their stated figures.

``make ir-report`` scales the IR tables to 1.25 times the workload's power: 11.2 mV (1.61%) on VDD
and 16.0 mV (2.29%) on VSS, against 21.0 mV (3%). ``make timing-paths`` writes the worst setup and
hold path of each mode to ``runs/timing_paths.rst``.

The survivors of this draw are one line-buffer address bit inverted on every access, the BIST
clear (``kecc_mbist``, the grant of a request), the fast decoder's single-symbol branch, the log
head that is not reset, and the table commit during a core reset.

CI in two lanes
---------------

Run 14 is ``.ci/run`` in a fresh clone with an empty ``HOME``, on the tree of commit ``1462076``,
with the machine otherwise idle. CI now runs two lanes side by side: the flow through placement
with its floorplan check, equivalence and early sign-off run on up to 9 cores, beside the model's
self-test, the reset and MBIST fault checks with their broken inputs, and sign-off's lock,
design, bench, coverage and mutant checks on 6. It passed in 347 s, against the 20 minutes that the
specification aims at and the 22 minutes of the last run one step after another (without the
mutant check, which the estimate put at 35 minutes with it)::

    ci: ci-flow ended after 307 s
    ci: ci-signoff ended after 338 s
    8 passed, 0 failed

The lock check has nothing to compare in a clone outside the project's folder and reads N/A there.

Release 1.0
-----------

Run 15 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` in a fresh clone of commit
``4052cef`` with an empty ``build/``, which makes release 1.0. It rebuilt the block from the RTL
through synthesis, the six layout stages and the GDS merge, ran sign-off at the release bars,
then every own check and the hand-off views, in 2,668 s. The ECO stage found nothing to repair,
so the signed-off database is ``build/layout/6_final.odb`` as the finish stage left it, read by
sign-off as ``final.def`` and ``final.gds``. The DEF is the same, byte for byte, as run 13's,
which was built from an earlier checkout, so the flow repeats exactly at its fixed thread counts.

Sign-off gave SIGNOFF PASS with 29 checks passed and frozen, antenna, rebuilt, levels and faults
with nothing to judge. At a release the record check compares the main figures with
``runs/signoff.csv`` (from run 13), and every one matched. Every own check passed. The verdict
lines, the PASS lines of the own checks and selected items are in ``runs/signoff_release.txt``.

================================  ===================================  ==========================
figure                            run 15                               limit
================================  ===================================  ==========================
setup slack, worst (SS)           +26.3 ps (func and mbist)            0
hold slack, worst (FF)            +10.2 ps (every mode)                0
static IR drop, VDD               1.28% (8.99 mV)                      2.4% at the workload
static IR drop, VSS               1.83% (12.8 mV)                      2.4% at the workload
IR drop at 1.25 times the power   VDD 11.2 mV, VSS 16.0 mV             21.0 mV (3%)
power on the workload (TT)        103.3 mW                             none
placed cells                      85,508                               100,000 (ceiling)
port skew, clock slew (TT)        24.6 ps (``clk``), 24.3 ps           44.5 ps, 60 ps
DRC, LVS                          0, 0                                 0
coverage, lines and branches      99.5%, 99.4%                         90% each
mutants, all and control          27 of 30, 19 of 20                   26 of 30, 14 of 20
================================  ===================================  ==========================

At a release the extra MBIST fault bench does not count, so the BIST clear survivor (mutant 14)
stands in the draw over all modules, beside the address bit, the fast decoder's branch and (in
control logic) the log head. The own check ``check-mbist-faults-netlist`` runs the fault bench on
the final netlist, and sign-off's gate-level item ``final/test=mbist,lanes=2`` runs MBIST through
the TAP on it from three random starts and from all ones::

    gatesim final/test=mbist,lanes=2 pass passes from seed1, seed2, seed3, ones
    netlist: PASS mbist faults: 11 memories, each named by its own stuck bit
    broken copy (BIST clear inverted):
      FAIL mbist faults: stuck bits in memories 10101010101: MBIST status 0019, expected done, pass 0, fail bits 10101010101

``runs/timing_paths.rst`` holds this run's worst setup and hold paths by mode.

ECO repair exercised
--------------------

The ECO stage found nothing to repair in runs 13 and 15, so its repair branch had not run on this
layout. Run 16 runs it on a copy of the release layout (``build/eco_test``) with its margins raised
to 30 ps of setup and 15 ps of hold (``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN``, which the
settings now read, and which are also what the stage compares the flow's slack with). On the flow's
extraction it read 18.7 ps and 10.5 ps, so it repaired: setup repair inserted 310 buffers and
resized 110 cells, hold repair inserted 1,186 hold buffers and resized 10 more, and the router took
the touched nets from 110 violations to none in five passes. The flow then read +29.5 ps of setup
and +18.4 ps of hold.

Sign-off read the copy with ``-D layout=build/eco_test`` (the configuration's new ``layout``
variable) and ``--only placement,routing,slack,electrical,drc,lvs,equiv,clocks``::

    PASS  placement    4 of 4 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  lvs          7 of 7 items passed, 429 s
    PASS  electrical   19 of 19 items passed, 586 s
    PASS  slack        63 of 63 items passed, 588 s
    PASS  drc          3 of 3 items passed, 1283 s
    PASS  routing      6 of 6 items passed, 1345 s
    PASS  clocks       27 of 27 items passed, 1718 s
    SIGNOFF PARTIAL kloten_ecc (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, frozen, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Its worst slacks are +34.9 ps of setup and +18.2 ps of hold, with 87,004 placed cells and no DRC
violation. The release keeps the default margins (0 and 5 ps), at which the stage leaves the
layout as it is. Run 16 is a test of the stage, not a sign-off: the other checks did not run on
the copy.

Spares, decap and straps
------------------------

Run 17 is a set of layouts built in folders of their own (``LAYOUT_DIR`` and ``STAMP_DIR`` under
``/var/cache``) while release 1.1's changes went in, each judged by a subset of sign-off's checks
with ``-D layout=DIR``. The whole flow takes about three minutes, and six minutes when every
stage runs again.

The first layout placed 116 spare clusters (2.6% of the logic's area), too many. Dropping every
cluster that its neighbours can stand in for brought that to 77, but the spare check then read a
reach of 68.4 um: the placement sampled one row record in four, and the SRAM band cuts each row
into pieces, so the channel between ``u_syn0`` and ``u_syn1`` was never sampled. With every piece
of every fourth row sampled the flow placed 92 clusters and the check read 18.85 um and 1.96%.

The layout with 77 clusters passed sign-off's logic, timing and layout groups (20 checks), with
frozen passing against release 1.0, IR at 1.28% on VDD and 1.53% on VSS, and setup at +35.3 ps.
Its hold was only +0.3 ps, at ``rd_data`` in shift at the slow corner::

    Startpoint: rd_data[318] (input port clocked by tck)
    Endpoint: u_ingress.data_q[318]$_DFF_P_
    ...
      0.0970 ^ u_clk_mux_core.u_mux/Y (AO22x2_ASAP7_75t_SL)     tck, against 0.0262 for clk in func
    ...
      0.0003   slack (MET)

The flow times the functional clocks, and in shift ``tck`` reaches the muxes 70 ps later than
``clk`` does, so the 5% derates on that shared stretch cost the port paths about 7 ps that the
flow does not see. With the ports held 10 ps beyond their budgets in the flow, the layout with 92
clusters went from +27.6 ps and +5.2 ps (shift, SS) to +36.6 ps and +9.8 ps (FF) at sign-off.

On that layout the target check read 35.1 ps between a ``clk`` and a ``clk_ctrl`` register,
against 30 ps: the tree step had balanced ``clk_ctrl`` to 0.4 ps of ``clk``'s mean on placement
estimates, and routing left it 12.3 ps late. The ECO stage now swaps the first of ``clk_ctrl``'s
seven delay cells to a faster threshold voltage, whichever count gives the smallest gap, with no
wire changed. It chose two in LVT, and the check read 23.4 ps, then 20.5 ps with the port margin.

Release 1.1 candidate
---------------------

Run 18 is ``make signoff SIGNOFF_JOBS=10`` in the working tree at commit ``b30e409``. The flow ran
every stage again, and its ``final.def`` is the same, byte for byte, as the last layout of run 17.
Sign-off passed 29 checks and failed one, the record: the cell area was 11,848.8 um2 against
11,594.5 um2 recorded from run 13, 2.2% over the 2% that the record allows. The spare cells add
229.4 um2 and the extra hold buffers the rest. ``signoff run ... --only placement --record``
renewed that figure in ``runs/signoff.csv``, and the other recorded figures stand from run 13
and lay within their bounds in this run. Every own check passed, the new ones too::

    PASS  frozen       5 of 5 items passed, 319 s
    PASS  slack        63 of 63 items passed, 700 s
    PASS  ir           2 of 2 items passed, 1477 s
    PASS  drc          3 of 3 items passed, 1492 s
    PASS  mutants      2 of 2 items passed, 1712 s
    FAIL  record       22 of 23 items passed, 0 s
            fail cell_area_um2: 11849, recorded as 11594 (within 232)
    SIGNOFF FAIL kloten_ecc (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    PASS check-targets
    PASS check-mbist-faults-netlist
    PASS check-spares
    PASS check-spares-broken
    PASS decap-report
    PASS handoff
    PASS check-handoff-broken

=================================  =====================  =====================
figure                             release 1.0 (run 15)   run 18
=================================  =====================  =====================
setup slack, worst (SS)            +26.3 ps               +36.6 ps
hold slack, worst (FF)             +10.2 ps               +9.8 ps
hold slack in shift (SS)           +13.8 ps               +23.3 ps
static IR drop, VDD                1.28% (8.99 mV)        1.28% (8.99 mV)
static IR drop, VSS                1.83% (12.8 mV)        1.53% (10.7 mV)
IR drop at 1.25 times the power    11.2 mV, 16.0 mV       11.2 mV, 13.4 mV
power on the workload (TT)         103.3 mW               103.4 mW
leakage in sign-off's power        1.521 mW               1.526 mW
placed cells                       85,508                 87,256 (1,564 spare)
cell area                          11,594.5 um2           11,848.8 um2
spare reach, spare area            none                   18.85 um, 1.97%
decap                              341 cells, 0.8 pF      29,187 cells, 65.9 pF
``clk`` to ``clk_ctrl`` gap         26.0 ps                20.5 ps
mutants, all and control           27 of 30, 19 of 20     28 of 30, 19 of 20
=================================  =====================  =====================

The mutant figure counts the MBIST fault bench. At a release only the design's own bench counts,
which gives 27 of 30.

Run 19 is ``.ci/run`` in a fresh clone of commit ``9ab85db`` with an empty ``HOME``, with the
machine otherwise idle. All 8 steps passed in 491 s, against 347 s in run 14. The flow lane took
369 s with the spare stage in placement, and the other lane 488 s, of which the MBIST fault checks
now take 59 s for their sweep over every bit and their three broken cases, and sign-off's lock,
design, bench, coverage and mutant checks 424 s.

Release 1.1
-----------

Run 20 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` in a fresh clone of commit
``0a804fb`` with an empty ``build/``, which makes release 1.1. It rebuilt the block from the RTL
through synthesis, the six layout stages and the GDS merge, ran sign-off at the release bars,
then every own check and the hand-off views, in 3,183 s. The ECO stage swapped two of
``clk_ctrl``'s seven delay cells to LVT and found nothing to repair.

Sign-off gave SIGNOFF PASS with 30 checks passed, frozen among them against release 1.0, and
antenna, rebuilt, levels and faults with nothing to judge. The record check compared the main
figures with ``runs/signoff.csv`` and every one matched. All 23 own checks passed, and they
regenerated the spare-cell table and the decap report exactly as committed. The verdict lines, the
PASS lines of the own checks and selected items are in ``runs/signoff_release_1.1.txt``, and
``runs/timing_paths.rst`` holds this run's worst paths by mode.

Synthesis, placement, the tree and global routing gave the same databases as run 18, byte for
byte, but the detailed router did not: 9 of the 91,561 nets are routed differently. Slack, power
to 0.0001 mW and the IR drop are the same as in run 18, and the wire length differs by 0.8 um.
The router runs on eight threads, so the flow repeats its layout only nearly, and the release's
figures are those of this run.

=================================  =====================  =====================
figure                             release 1.0 (run 15)   release 1.1 (run 20)
=================================  =====================  =====================
setup slack, worst (SS)            +26.3 ps               +36.6 ps
hold slack, worst (FF)             +10.2 ps               +9.8 ps
static IR drop, VDD and VSS        1.28%, 1.83%           1.28%, 1.53%
IR drop at 1.25 times the power    11.2 mV, 16.0 mV       11.2 mV, 13.4 mV
power on the workload (TT)         103.3 mW               103.4 mW
placed cells                       85,508                 87,256 (1,564 spare)
spare reach, spare area            none                   18.85 um, 1.97%
decap                              0.8 pF                 65.9 pF
``clk`` to ``clk_ctrl`` gap         26.0 ps                20.5 ps
coverage, lines and branches       99.5%, 99.4%           99.5%, 99.4%
mutants, all and control           27 of 30, 19 of 20     27 of 30, 19 of 20
=================================  =====================  =====================


Repeatable routing
------------------

Run 21 repeats the route stage of release 1.1 four times from its ``3_cts.odb``, in folders of its
own, with a copy of ``flow/route.tcl`` that also saves the database, the global-route guides and a
DEF just before detailed routing. Those three, and ``4_groute``, came out byte for byte the same
in all four runs and in runs 18 and 20, decap included. The logs of runs 18 and 20 agree up to the
end of detailed routing, with the same violations in every iteration, and part only in the
router's last repair windows (``[37, 0, 1]`` against ``[40, 0, 1]`` windows of 8 pitches). So the
router's input was the same, and its result depends on the order in which its threads finish.

=====  ====================================  ======================  ================================
run    threads of the detailed router        router, wall and CPU    ``4_route.def``
=====  ====================================  ======================  ================================
A      8, machine free                       21.2 s, 109 s           equal to run 18
B      4 (pinned to four cores)              23.5 s, 76 s            equal to run 20
C      1, the rest of the stage on 8         83.1 s, 83 s            equal to run 20
D      1, the whole stage pinned to one core 72.5 s, 73 s            equal to run 20 and to C
=====  ====================================  ======================  ================================

The tool has no option that fixes the order, and with fewer CPUs than threads it quietly routes on
fewer threads, which changes the result too. ``flow/route.tcl`` now runs detailed routing on one
thread, which costs about a minute, and the rebuilt release 1.1 layout in the working tree gave
``final.def`` byte for byte equal to run 20's. ``make check-base`` compares a rebuilt layout's
cells, masters, places, fill, rows and die with the digest ``signoff/kloten_ecc_1.1.digest``
recorded from run 20, and ``scripts/wiring_diff.py`` compares the wiring layer by layer: runs 18
and 20 differ in 9 nets on M2 to M5 and their vias, and nowhere else. Two repeats on one thread are
not a proof that one thread always repeats, so the check stays in the own checks.

Errata of release 1.1
---------------------

Run 22 runs the tests that release 1.2's patch adds, written from the interface specification,
on release 1.1's RTL in the simulator and in Verilator. Each of the four faults shows. The other
bench runs and the MBIST fault bench pass. ``make check-eco1-errata`` repeats the four runs and
requires these lines.

E1, starvation run. The bench fills the buffer, returns one credit and lands a line that needs the
decoder with its decision 0 to 3 cycles after the freed entry's first beat::

    tag 213 decided 0 cycles after the freeing beat, 3 cycles after the credit: status 3
    tag 26 decided 1 cycles after the freeing beat, 3 cycles after the credit: status 3
    ERROR: tag 26 needs the buffer, decided 1 cycles after one entry of a full buffer was freed: status 3, expected corrected
    tag 95 decided 2 cycles after the freeing beat, 3 cycles after the credit: status 1
    tag 164 decided 3 cycles after the freeing beat, 3 cycles after the credit: status 1

A decision in the cycle of the freeing beat itself may be poisoned, since the entry is still in use
then, and is checked only for its log entry (source 7, cause 0).

E2, tables run::

    ERROR: pending poison of a waiting line with the tables invalid: register 000c reads 00000003, expected 00000010 under mask 00000010
    ERROR: irq low after tag 6 was poisoned with the tables invalid and pending poison enabled

E3, MBIST fault bench, ``+test=status_skew``, which forces the synchronized status out of step at
one capture::

    FAIL mbist faults: done ahead of pass and fail: capture at 7633.7 ns reads done without pass or a fail bit, MBIST status 0009

E4, reset run, 48 resets with a write, a read or both raised from 4 cycles before to 3 cycles
after ``rst_n`` falls, just before and just after a ``clk_ctrl`` edge. Six fail, for example::

    ERROR: write raised 1 cycles before rst_n falls just before a clk_ctrl edge: AXI ready rose at a clk_ctrl edge while rst_n was low, awready 1 wready 1 arready 0, valid 1 1 0

With the patched RTL all twelve bench runs (7.3 s together in Verilator), the MBIST fault bench at
every bit and ``status_skew`` pass. What the tests leave out: E1 uses a decoder line only, frees one
entry and has no second line competing for it; E3's skew is made by forcing the synchronizer
outputs, which exist only in the RTL, so it does not run on the netlist; E4's resets are all eight
cycles long.

Metal-only ECO
--------------

Run 23 is the development of the ECO on the rebuilt release 1.1 layout: the mapping
(``eco/release_1.2.tcl``), the edit (``flow/eco_metal.tcl``), the route of the changed nets with all
other wiring held (``flow/eco_route.tcl``) and the views (``flow/eco_final.tcl``). Each layout was
timed by the flow's timer on its own extraction, and its netlist checked against the patched RTL
by the equivalence checker. Two sign-off runs of the ECO's configuration on trial layouts (runs
23a and 23b below) found what the flow's timer did not.

=====  ===================================================================  =========  ===============================
step   change                                                               WNS (ps)   what failed
=====  ===================================================================  =========  ===============================
1      readies gated at the ports by the core reset (the review's E4 fix)   -505 est.  core reset to ``s_axi_wready``
2      E4 as the idle slave taking nothing in reset; E1 mux behind the      -236 est.  ``free_valid`` to ``entry_tag``
       free pick's registers, release from the egress's registers
3      E1 release registered beside the line buffer, buffered selects       -80 est.   ``free_valid`` to ``entry_tag``
4      E1 mux in front of the free pick's registers                         -114       E2 event to ``irq_status[4]``
5      E2 event registered, inputs from the registers' QN                   -40.5      select of the pick
6      E1 as one OAI21 on complements a bit                                 +14.8      reset tree, loaded at its root
7      new loads off the reset tree's root; the slave's reset through a     +25.4      (23a) see below
       buffer beside the root
8      router from M2 up, as the flow; nets that only gain pins keep        +25.4      (23b) see below
       their wiring and get branches
9      E2 from the egress's event registers beside the status register,     +31.1      none
       E4's reset from a buffer three levels below the root, router up
       to M4
=====  ===================================================================  =========  ===============================

Estimates (est.) are from placement parasitics, which read release 1.1's paths 20 to 75 ps worse
than its extraction. Step 1 cannot be met by any mapping: the core reset is launched by a ``clk``
edge half a ``clk_ctrl`` cycle before the port's 800 ps budget ends, so release 1.2 fixes E4 at the
slave's start instead (design review, E4).

Run 23a, sign-off on step 7, failed five checks. ``frozen`` found shapes of 10 nets gone from V4
to M7: the router routed every changed net whole, and these nets had run on upper layers. ``drc``
found rule V0.M1.AUX.3 twice at M1 patches that the router drew on two spare tie nets; release 1.1
has no such patch, since its router starts at M2. ``electrical`` found 10 pins over the 320 ps
slew limit, the worst 0.65 ns at a spare input, where long nets were routed again on M2 to M4
from an x1 driver. ``mutants`` stopped on the MBIST status run, whose bound module the mutant
runs cannot see, so that run moved to an own check. ``equiv`` left 9 registers undecided (below).
The router then got a branch mode for nets that only gain pins, and starts at M2; three spares
whose pins it could not reach there are left out by the mapping.

Run 23b, sign-off on step 8, passed ``frozen`` (V4 to M9 unchanged) and ``drc``, and failed
``slack`` by 100 ps from the core reset to the slave's state (the buffer beside the root drove
170 um of wire) and ``electrical`` at two long E2 branches. The E2 event first ran from the trial
slot across the channel between ``u_syn0`` and ``u_syn1``, where the router, held to M2 to M4
among the old wires, went 334 um around the SRAM columns (40 fF, 0.66 ns of slew). Step 9 reads
the egress's event registers instead, which sit beside the status register.

The final mapping uses 41 spares (2 flip-flops), the farthest 26.1 um from the register it
serves, and routes 88 nets in 55 s on one thread, on M2 to M4. Its worst setup slack is +31.1 ps
in the flow's timer, as release 1.1's, and hold +5.9 ps, as release 1.1's; the equivalence
checker proves its netlist equal to the patched RTL register by register. ``wiring_diff`` finds
changes on V1, M2, V2, M3, V3 and M4 only, and sign-off's frozen check also counts the M1 pads of
the new VIA12 cuts, so seven masks change.

Sign-off's ``equiv`` left 9 of 10,192 registers undecided in both runs, all in ``u_syndrome``'s
partial syndromes: release 1.1's layout and the patched RTL's synthesis build those XOR trees
differently, and sign-off's solver stops at 50,000 conflicts. The same query from its own
``abc.rest.aig`` closed with no difference left in 45 s at 5,000,000 conflicts. Synthesizing the
patched RTL like release 1.1's run (23 of 28 operators followed) left 11 undecided.

ECO sign-off
------------

Run 24 is ``signoff run signoff/kloten_ecc_eco1.toml --record -j 10`` on the final mapping, built by
``make eco1`` in the working tree at commit ``5ddad01``, and the ECO's own checks after it.

Sign-off passed 27 checks. Setup slack is +36.6 ps and hold +9.8 ps (FF), both equal to release
1.1's, shift hold at the slow corner +26.2 ps against +23.3 ps, and power 103.4 mW. DRC, LVS, the
grid, IR, routing and every electrical limit passed, and the goal on rerouted nets read 88 of at
most 150. Two checks failed::

    FAIL  frozen       15 of 16 items passed
            fail layer/M1: 80 changes: _002972_ (VIA12 new at 119.205 144.801), ...
    ERROR equiv        5 of 6 items passed
            error registers: 5 of 10190 registers' next states are undecided: u_syndrome.partial_high_q[12], ...

The frozen check counts a via's landing pad on M1 as an M1 change, where ``wiring_diff`` counts a
via by its cut, so M1 left the held layers: the ECO changes seven masks, M1 only by via pads.
The equivalence check is the command's limit (run 23), and ``signoff/pending`` holds it as a
``tool:`` row, with ``make equiv-eco1`` standing in. Every own check of the ECO passed, among them
the errata on release 1.1, E3's skew on the patched RTL, the equivalence, the wiring and base
comparisons, scan, reset, targets, spares, IR, MBIST on the netlist and the hand-off.

Release 1.2
-----------

Run 25 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` in a fresh clone of commit
``bef39de`` with an empty ``build/``, 4,180 s end to end. It rebuilt release 1.1 from RTL to GDS,
with ``final.def`` byte for byte equal to run 20's, and then release 1.2 on it, with ``final.def``
byte for byte equal to run 24's. The verdict lines and the own checks' PASS lines are in
``runs/signoff_release_1.2.txt``.

Release 1.1 gave SIGNOFF PASS with 30 checks passed, and all 26 of its own checks passed, the new
base-layer digest and the ECO router's cases among them; the spare table and decap report came out
as committed. Release 1.2 passed 29 checks, frozen against release 1.1 among them with every item
(no cell added, removed, resized or moved, and layers V4 to M9 unchanged), and the record of run
24 matched. Its one failed check is sign-off's equivalence, on the pending list as a ``tool:``
row::

    ERROR equiv        5 of 6 items passed, 375 s
            error registers: 5 of 10190 registers' next states are undecided: u_syndrome.partial_high_q[12], ... [open: tool: ...]
    SIGNOFF FAIL kloten_ecc_eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

At the release bars nothing may be open, so the pending row makes the verdict FAIL where a run
without ``--release`` reads SIGNOFF OPEN, and make ends with status 1. All 14 own checks of
release 1.2 passed, ``make equiv-eco1`` with them, which proves the ECO's netlist equal to the
patched RTL register by register.

Run 26 is ``.ci/run`` in a fresh clone of commit ``bef39de`` with an empty ``HOME``, while run 25's
own checks of release 1.1 ran beside it: 9 steps passed in 535 s, the ECO configuration's lock,
design, bench, coverage and mutants among them.

=================================  =====================  =====================  =====================
figure                             release 1.0 (run 15)   release 1.1 (run 20)   release 1.2 (run 25)
=================================  =====================  =====================  =====================
setup slack, worst (SS)            +26.3 ps               +36.6 ps               +36.6 ps
hold slack, worst (FF)             +10.2 ps               +9.8 ps                +9.8 ps
hold slack, shift (SS)             +13.8 ps               +23.3 ps               +26.2 ps
IR drop at 1.25 times the power    11.2 mV, 16.0 mV       11.2 mV, 13.4 mV       11.2 mV, 13.4 mV
power on the workload (TT)         103.3 mW               103.4 mW               103.4 mW
spares in use, free spare reach    none                   none, 18.85 um         41, 40.3 um
nets routed again, masks changed   n/a                    n/a                    88, 7
equivalence with its RTL           sign-off               sign-off               own proof; sign-off
                                                                                 leaves 5 undecided
=================================  =====================  =====================  =====================
