Kloten-ECC plan
===============

Kloten-ECC is the chipkill correction engine for one DDR5 subchannel. The processor has 24
subchannels and places one copy of this block beside each subchannel's PHY. Every line read from
memory passes through it: a syndrome unit checks both codewords, clean and simply damaged lines
are corrected in line at a fixed latency, and the rare lines that need more work wait in a line
buffer for the decoder or the trial bank. The block is one flat level, ``kloten_ecc``, signed off
in ASAP7 at 1.125 GHz. What is seen at the ports and registers is specified in
``doc/interface.rst``.

The code
--------

Each half-burst is one RS(40,32) codeword over GF(2^8) (primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1, generator roots alpha^0 to alpha^7). Device d owns symbols 4d to
4d + 3, one for each of its DQ pins over the eight beats, so a dead x4 device is four symbol
errors. With eight check symbols the code corrects any four symbol errors, any error confined to
one device, or four erasures plus two errors. We use less than the last case on purpose (see the
trial bank below).

The DDR5 devices run their own 128+8 single-error code. A double-bit cell error that this code
miscorrects leaves a third bit flipped, so one bad device can show two or three wrong bits that
look like random symbol errors to the outer code. When a device is already marked failed, such a
line carries four erasures and up to three errors, which is beyond the outer code. The trial bank
handles it by trying the known aliasing patterns of the inner code.

Units and pipeline
------------------

========================  ====================================================================
unit                      function
========================  ====================================================================
``kecc_ingress``          input flops on every ``rd_*`` pin, half-burst pairing, protocol check,
                          fault injection
``kecc_syndrome``         eight syndrome bytes of each codeword in two stages, clean flag
``kecc_inline_fix``       single-device correction, and marked device plus one symbol, at a
                          fixed latency
``kecc_line_buffer``      line decision, 64 entries in three 64x256 SRAMs, queues, correction
                          read-modify-write, pending-poison vector
``kecc_decoder``          up to four symbol errors over several devices, no device marked
``kecc_trial_bank``       search control and ``LANES`` lanes (``kecc_trial_lane``) in two slices
``kecc_tables``           the eight table SRAMs, their load path and read schedule
``kecc_egress``           output flops, credits, ``rdo_ready``, beat arbitration
``kecc_axi_slave``        AXI4-Lite slave on ``clk_ctrl``
``kecc_regs``             configuration, marks, injection, counters and the two logs on ``clk``
``kecc_mbist``            March C- sequencer for all 11 memories
``kecc_tap``              IEEE 1149.1 TAP with IDCODE, BYPASS and MBIST
========================  ====================================================================

The SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers (``kecc_sram_*``,
``kecc_clk_gate``, ``kecc_clk_mux``, ``kecc_sync``, ``kecc_rst_sync``). The memory wrappers also
hold the BIST mux and comparator. Field arithmetic and the constant matrices live in
``kecc_pkg``.

Latency budget
~~~~~~~~~~~~~~

A line's second half-burst is on the pins in cycle 0. Cycle n ends at edge n.

=====  ==========================================================================
edge   what is registered
=====  ==========================================================================
-1     first half-burst in the input flops
0      second half-burst in the input flops
1, 2   syndrome stages (injection is applied ahead of stage 1)
3, 4   in-line corrector; the second codeword's verdict is registered at edge 4
5      corrected data; the line decision in cycle 5 loads beat 0 into the output flops
6      beat 1 into the output flops
7      the controller captures beat 1
=====  ==========================================================================

The first codeword runs one cycle ahead and waits one cycle for the second codeword's verdict,
because both beats must carry the same status. ``clean_latency_cycles`` is therefore 7, the
specification's limit, with no spare cycle. Every in-line line takes exactly this path, clean or
not, so two in-line lines never meet at the output (design review R3).

Throughput
~~~~~~~~~~

The in-line path takes one codeword per cycle, 32 data bytes at 1.125 GHz or 36 GB/s. The
subchannel peaks at 25.6 GB/s, which is a 64-byte line every 2.5 ns or 2.8 cycles. In-line beats
therefore leave about 0.8 cycles free per line on average, and held lines use those cycles.

Line buffer
~~~~~~~~~~~

A line that the corrector cannot fix, or that finds fewer than two credits, is written whole into
one entry. Memory 0 holds codeword 0's data beat, memory 1 codeword 1's, and memory 2 the 128
syndrome bits, the mark that was in effect when the line entered, and the line's outcome. The check
symbols are not kept because nothing reads them once the syndromes are known. Corrections are
applied by read-modify-write of memories 0 and 1. The egress copies both beats of a held line
into two staging registers before it sends the first one, so a line whose first beat has left
never needs the memories again.

Lines that need the buffer when it is full, lines held or arriving when MBIST starts, and lines
with a protocol error have their tag set in a 256-bit pending-poison vector. The egress sends two
poisoned beats for each such tag in free cycles, so no tag is ever lost (design review R2).

Decoder
~~~~~~~

With no device marked, the decoder takes held lines in arrival order and decodes each codeword
with Berlekamp-Massey, a Chien search over the 40 locators and Forney's algorithm. It fails when
the length of the error locator is above four or differs from the number of roots found among
the 40 locators, which our model showed to be the safe test (89 of 20,000 random syndromes beyond
the code's reach had a locator whose degree was below its length). With a device marked, the
decoder is not used.

Trial bank
~~~~~~~~~~

Each table read gives four patterns, one from each 256x128 memory, with their bit positions from
the four 256x32 memories. A lane adds a pattern's contribution, scaled to device d by
alpha^(4dj) for syndrome j, to the line's syndromes, applies the marked device's erasure locator
(four modified syndromes a codeword), and hits when all eight are zero. The bank is two slices,
each with two table pairs and ``LANES``/2 lanes. The 18 trials of one read in a slice are shared by
its lanes, and the bank holds the current and the next read so that a lane can run on into the
next one. A full walk therefore takes exactly 9 x 1024 / ``LANES`` cycles (design review R9).

Exactly one hit is corrected: the pattern's bits are flipped and the marked device's erasure
values are written. No hit or several hits are poisoned and logged. With a device marked we never
accept two extra symbols beside the erasures, because that would return wrong data as corrected
for about 1.4% of the lines with three flipped bits (design review R1; our model's sweep gives
2,746 of 200,000). The in-line corrector's own marked-plus-one test alone cannot return wrong
data, since a false fit there needs a codeword of weight eight or less and the code's minimum
distance is nine. Against the single-device test it can: a codeword of weight nine, four symbols
on an unmarked device, four on the marked one and one elsewhere, joins a fit of that device alone
and a fit of the marked device plus one symbol, so either answer may be wrong (about one in 10^9
errors of a dead marked device plus one symbol). The corrector therefore corrects neither and
sends the codeword on as uncorrectable in line. When the extra symbol lies in the fitting device,
the two fits differ within two devices only, which leaves them one word, and it is corrected.

The search budget is 9 x 1024 / ``LANES`` + 150 cycles from capture to the last beat, which is
4,758 at the two lanes we build (see Size below). The walk takes 4,608 cycles. The rest (buffer
write, syndrome read, lane pipeline fill, erasure solve, correction and egress) is budgeted at 100
and takes 48 on the bench, so a search ends 4,656 cycles after capture.

Tables
~~~~~~

The on-die code we use for the tables is our own stand-in: the cyclic Hamming code of
x^8 + x^6 + x^5 + x^4 + 1 shortened to 136 bits, with the line's 64 bits of a device as its first
64 data bits. It has 1,620 distinct two- and three-bit patterns that can show up within a
device's 64 line bits. The 710 of them that put two or more symbol errors into one codeword come
first in the table, and the rest of the 1,024 entries are filled with other patterns in a fixed
order. A vendor's matrix would give other patterns, and firmware loads whatever the real matrix
gives.

A table entry is the 128-bit contribution and its 32-bit position word. Both are staged in
registers and written in the same cycle, between searches, so a search never sees a new
contribution with an old position word.

Clocks, resets and modes
------------------------

=============  ============  =========  ==========================================================
clock          source port   period     what it clocks
=============  ============  =========  ==========================================================
``clk``        ``clk``       0.889 ns   datapath, line buffer, decoder, trial bank, tables, MBIST,
                                        configuration, counters and logs
``clk_ctrl``   ``clk_ctrl``  1.778 ns   AXI4-Lite slave and ``irq``
``tck``        ``tck``       20 ns      TAP, and every scan flop during shift
=============  ============  =========  ==========================================================

The clock generator divides ``clk_ctrl`` from ``clk`` outside the block and delivers both with
rising edges aligned at our pins. Both clocks are created on their ports, so the timer relates
them through their common period and every path between them gets one core cycle. The top must
keep the two pins' arrivals within the skew that our port budgets assume (see the integration
notes). ``tck`` is asynchronous to both. Each of the two functional clock roots has a clock mux
(``kecc_clk_mux``) that selects ``tck`` when ``scan_mode`` is high. ASAP7 has no mux cell, so the
wrapper builds it from an inverter and an AO22, and ``scan_mode`` must be static.

The AXI slave and the registers talk through a four-phase handshake of levels. The core answers
every accepted access, and it holds a busy level through its own reset and until it has seen the
request fall, so a control reset alone can never let an old completion answer a new access.

Each domain has its own reset. ``rst_n`` and ``ctrl_rst_n`` pass through a reset synchronizer
in their domain, and the domain's flops take a synchronous reset from it, because no ASAP7 scan
flop has an asynchronous reset. The TAP is not scanned, so its flops reset asynchronously from
``trst_n`` as IEEE 1149.1 requires, even with ``tck`` stopped (design review R8).

==========  ============  ==========  ====================================================
mode        scan_mode     scan_en     timed
==========  ============  ==========  ====================================================
``func``    0             0           every functional path at ``clk`` and ``clk_ctrl``,
                                      the TAP at ``tck``
``shift``   1             1           scan shift at ``tck`` through every chain, and the
                                      scan ports
``mbist``   0             0           as ``func``
==========  ============  ==========  ====================================================

The MBIST select is a register and is left free in every mode, so its paths through the memory
muxes are timed at ``clk`` together with the sequencer, the memory pins and the comparators.

Memories
--------

============================  ===================  ======  ===================================
purpose                       macro                copies  size (um)
============================  ===================  ======  ===================================
syndrome table                fakeram_256x128      4       16.72 x 84.00
position table                fakeram7_256x32      4       8.36 x 42.00
line buffer                   fakeram7_64x256      3       33.25 x 46.80
============================  ===================  ======  ===================================

The macros add up to 11,690.7 um2. The kit ships no model for fakeram7_64x256, so
``rtl/models/fakeram7_64x256.sv`` is our own. The kit's macros have typical timing views only, so
their timing carries a 10% derate, and figures that rest on them are estimates.

Memory BIST runs March C- on all 11 memories in parallel at ``clk``. The sequencer walks
addresses 0 to 255, and the 64-deep memories take part only below address 64. Before it takes the
memories, the line buffer stops the trial bank, lets a half-sent line finish from its staging
flops and moves every other held tag to the pending-poison vector (design review R7).

Size
----

The specification put the block at about 50,000 placed cells, and its unit estimates (below) add
up to 58,400 at the four lanes first planned and 49,400 at two. ``LANES`` was to be set after the
first synthesis to bring the placed count nearest 50,000. That synthesis gave 71,928 cells at two
lanes, so ``LANES`` is 2, the smallest count allowed, and the count below replaces the estimate
unit by unit.

The figures come from the synthesis of the frozen RTL, with its memory wrappers folded, at
``LANES`` = 2 in ``build/synth`` (71,046 cells with the 11 macros, 10,188 registers). Sign-off
counts its 71,035 standard cells, and these and their 9,759.5 um2 are those of the frozen
layout's synthesis. The placed figures come from release 1.1's layout, which places 85,692 logic
cells and 1,564 spare cells (87,256 in sign-off's count). Macros are left out of every count.
``scripts/size_report.py`` writes the full tables, with the cell types of every unit, to
``runs/size_report.rst``.

Synthesis flattens the block, and only the registers, the macros and the RTL's own kit cells keep
a hierarchical name (10,205 cells). The other 60,841 cells are named by synthesis alone, so we
give each of them to the unit whose cells read it, by the most reading pins, walking back from the
registers. A cell that several units read alike (654 cells) goes to the one of them that drives
it, and a cell that no unit reads (296, port buffers and ties) goes to the unit that drives it.
Logic between two units therefore counts with the unit that registers its result. The ingress's
injection gates count with the syndrome unit, and the line buffer's select of a held line's tag
and status counts with the egress. As a check, a second synthesis keeps every module and groups
the cells itself (``make size-report``, output in ``build/size``). It builds 75,493 cells, 6%
more than the flat run. It agrees within 10% on every unit of more than 2,000 cells but at those
two borders, where it gives the ingress 2,391 cells and the egress 2,678, and it gives the tables
1,430.

=================================  ========  ===========  =========  ======
unit                               estimate  synthesized  registers  placed
=================================  ========  ===========  =========  ======
ingress                               2,000        1,134        543   2,424
syndrome                              6,000        6,099        727   7,111
in-line corrector                    12,000       17,724      1,705  20,503
line buffer                           3,500       23,320      3,539  28,339
decoder                               5,000        6,682        576   7,425
trial bank                           12,000        6,623        920   7,676
tables                                1,000          823         26   1,134
egress                                2,000        3,165        872   4,107
AXI slave and registers               4,000        4,940      1,136   6,305
memory BIST                           1,500          222         49     271
TAP                                     400          290         91     349
clock muxes, reset synchronizers                      13          4      48
total                                49,400       71,035     10,188  85,692
=================================  ========  ===========  =========  ======

The trial bank's estimate is 3,000 for the control and 4,500 for each lane. The placed column
counts the cells that layout adds with the unit that they feed, by the same rule.

Much of the count is storage. ASAP7 has no flop with an enable, and every register maps to a QN
flop whose scan twin layout swaps in, so a register that loads on an enable needs a hold mux (an
AO or OA gate) before it, and one whose RTL polarity differs needs an inverter behind it. Of the
10,188 registers 5,644 have a hold mux, and 7,185 inverters read a register's output, so about
23,000 cells are registers and their muxes and inverters before any function is counted.

By unit:

* The ingress is mostly its 543 input and pairing flops, because its injection gates count with
  the syndrome unit.
* The syndrome unit meets its estimate. It is XOR trees (3,771 XOR and XNOR gates, 424 full
  adders) over two stages.
* The in-line corrector holds the two-symbol decoder of design review S2 (6,013 cells), which
  the estimate predates. The device tests, the marked device plus one and the correction take
  11,711 cells, near the estimate.
* The decoder is 34% over. Its Berlekamp-Massey array, Chien search and divider are field
  multipliers (842 XOR, 589 full adders), and 554 of its 576 registers have enables.
* Each trial lane is about 1,900 cells against 4,500, because the bank moves the marked device to
  device 0 first and every multiplier in a lane becomes a constant. Control, staging and the hit
  read-back take 2,842 cells.
* The tables are mostly the BIST muxes and comparators of eight memory wrappers.
* The egress holds the output flops and the two 256-bit staging beats (872 registers), and the
  tag and status select that the line buffer codes.
* The AXI slave and registers are 1,136 register bits, nearly all with enables, and the read mux.
* Memory BIST is the sequencer alone. The muxes and comparators that the estimate included sit
  in the memory wrappers and count with the line buffer and the tables.

Line-buffer cells
~~~~~~~~~~~~~~~~~

The line buffer is 6.7 times its estimate, which allowed only for tags and states in flops, the
free list and the pending-poison vector.

==================================================  ===========  =========  ======
part                                                synthesized  registers  placed
==================================================  ===========  =========  ======
pending-poison vector                                     7,167        936   8,441
correction mask and engine                                4,354        260   4,751
entry queues                                              3,025        459   3,394
memory inputs and BIST muxes                              2,196          0   3,751
entry tags, held bits, free pick                          2,104        590   2,631
correction slots                                          1,456        546   1,740
BIST comparators                                          1,337          9   1,406
decoder and trial requests                                  793        280   1,066
line write staging                                          599        333     776
line decision, in-line outcome                              206        103     284
egress fetch, MBIST entry walk                               83         23      99
total                                                    23,320      3,539  28,339
==================================================  ===========  =========  ======

Each part is a group of registers chosen by name, with the gates whose results they read, and the
memory-input part is the gates that feed the macros' input pins.

* The pending-poison vector keeps 256 pending bits and 512 cause bits. Each of its four set ports
  is decoded against all 256 tags with a priority select of the cause, every tag has its clear
  decode, and the lowest-tag pick takes two stages. As a module of its own it is 6,789 cells.
* The correction mask forms each of a codeword's 256 mask bits from up to eight list entries, each
  compared against the bit's symbol (2,177 AND and OR gates, 678 XOR gates, 557 full adders),
  behind the select of slot and half list.
* The entry queues are three linked lists through 64 six-bit next pointers, with three write ports
  and a 64-to-1 read for each list.
* The memory inputs select each memory's write data (held beat, corrected read data, raw or fixed
  beat), and the address and enables, ahead of the wrappers' BIST muxes. The BIST comparators check
  256 read bits of each memory against the expected bit, and carry most of the inverters on the
  read data.
* The entry tags are 512 bits written by entry, with the MBIST walk's 64-to-1 tag read. The slots
  (two 240-bit correction lists), the requests (two 128-bit syndromes) and the line write staging
  (codeword 0's beat and syndromes held for one cycle) are mainly registers with hold muxes. The
  egress's two staging beats count with the egress.

The first synthesis put the line buffer alone at 22,000 cells. It is 23,320 here, and 24,259 in
the synthesis that keeps modules.

From synthesized to placed
~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================================  =======
step                                                    cells
======================================================  =======
synthesized                                              71,035
buffer trees of timing-driven placement and repair      +11,894
hold buffers                                             +1,735
port buffers                                               +739
clock tree buffers and delay cells                         +624
slew and load repair                                       +331
tie cells for single registers                              +36
synthesized cells that repair removed or rebuilt           -702
placed logic                                             85,692
spare cells and their ties                               +1,564
placed                                                   87,256
======================================================  =======

Synthesis leaves the buffering of high-fanout nets to layout, so the largest step is the buffer
trees that timing-driven placement builds. Scan adds no cell, because layout swaps 10,091 flops
for their scan twins one for one and no chain needs a lockup latch. The spare cells are counted
apart from the logic, as above. The 4,964 tap and end cells, fill and decap are placed too, but
sign-off's count of placed cells leaves them out. Release 1.0, without spares, placed 85,508
cells: its buffer trees took 140 more and its hold buffers 348 fewer.

The corrected plan at two lanes is therefore 71,000 synthesized and 85,700 placed logic cells, 1.7
times the estimate. ``LANES`` is already at its minimum. The first synthesis gave 2,536 more cells at
four lanes than at two.

Test
----

The design has full scan with 16 chains, stitched by location after the first global placement.
Flops are swapped for scan flops after the floorplan. A chain stays in one clock domain or has a
lockup latch where it leaves it, and no chain ends on a synchronizer's first stage. The TAP,
reset synchronizers and crossing synchronizers are not scanned. Clock gates take ``scan_en`` as
their test enable. The only asynchronous crossings are the TAP's MBIST run bit into the core
clock and the MBIST status back, each through a two-flop synchronizer. The status bits are static
once ``done`` is set.

Floorplan
---------

Data flows from south to north. The read-return pins sit on the south edge, and a full-width band
along that edge holds the ingress, the syndrome unit and the in-line corrector. The trial bank
sits above it on the east: each slice has its lanes in a channel between a mirrored pair of
256x128 macros, with the 256x32 macros below them on the same pin edge. The line-buffer macros sit
on the west, two over one, with their pin edges toward the decoder and the egress. The egress
flops line the north edge beside the output pins, the registers sit near the AXI pins, and the
TAP, scan, clock muxes and MBIST sequencer sit at the west edge. A macro is placed flush with the
core edge or has at least 14 um of rows beside it, because shorter rows get no taps.

Signals route on M1 to M7. M7 is vertical with a 64 nm pitch, and track k (x = 0.016 + 0.064k um
from the die's west edge) is reserved for the top when k mod 192 is below 64: bands of 4.096 um
every 12.288 um. A copy of the block moved by one bump pitch (50 um, or 781.25 M7 pitches) shifts
its tracks by a quarter pitch against the top's, so we also keep one guard track free on each side
of every band (66 of every 192 tracks, design review R11). Each band with its guards carries a
routing blockage, and the LEF abstract leaves them open.

Spare cells
-----------

A logic fix after tape-out should change metal and vias only, so it must be made of gates that
are already in the masks. We spread clusters of spare cells over the standard-cell area for it.
Each cluster holds the gates that fixes most often need, in RVT at x1 like most of the design:
two inverters, a buffer (x2, the smallest), two NAND2, a NOR2, AOI21, OAI21, AOI22, OAI22, XOR2
and XNOR2. It also holds two scan flip-flops without reset (SDFHx1, the kind of nearly every
register) and one flip-flop with asynchronous set and reset (DFFASRHQNx1, the kind of the reset
synchronizers and the TAP). A TIEHI and a TIELO cell tie every input: set and reset high, and
everything else low, the clock too, so that a spare flop draws no clock power. Outputs stay open,
the flops are in no scan chain, and the gates carry ``dont_touch`` so that repair leaves them
alone. Spare names give the cluster and the function (``spare_c07_nand2_1``), and
``doc/spare_cells.csv`` lists each spare with its place (``make spare-table``).

A spare that is r away from the logic it joins adds about 2r of wire. At the slow corner an x1
driver's delay grows by 6.4 ps per fF, and the signal wire has 0.173 fF and 32 ohm per um, so the
detour costs 49 ps at r = 20 um and 63 ps at 25 um (``runs/decap_report.rst``). We allow a fix a
tenth of the 889 ps cycle, 89 ps, for the spare gate itself (about 25 ps with a light load) and its
detour, which sets the reach at 20 um. The flow places cluster centres on a checkerboard lattice of
16 um, adds a centre at the farthest row point until none is more than 17.5 um from one, and then
drops each centre that its neighbours can stand in for. The remaining 2.5 um is for the cells'
spread around their centre. A lattice point on an SRAM moves to the nearest row, so the channels
between the SRAMs and the rows beside them get clusters of their own.

======================================  ===========================================
figure                                  release 1.1 layout
======================================  ===========================================
clusters                                92
spare cells                             1,380, and 184 tie cells
area                                    229.4 um2, 1.97% of the logic's 11,619 um2
farthest row point from a spare         18.9 um (to a buffer, at 101.0, 112.2 um)
======================================  ===========================================

``make check-spares`` checks every cluster for every function, the ties, the open outputs, the
chains, the area share (1.5% to 2%) and the reach over every row, sampled every 0.5 um.

Release 1.2
-----------

Release 1.2 fixes four faults of release 1.1's RTL (E1 to E4 in the design review) with the
spare cells of release 1.1's masks, changing metal and vias only, as a block that has taped out
is fixed. At release 1.2's commit (``bef39de``) release 1.1's RTL, testbench,
constraints and scripts stay as they are, so ``make`` there still builds release 1.1. The RTL and
testbench changes are the patch ``eco/release_1.2.patch``, which make applies to a copy in
``build/eco1/src``. The copy is synthesized on its own, and its netlist is the reference that the
ECO's layout must equal. Release 2.0 applies the patch to ``rtl/`` and ``tb/`` on the main line,
and keeps the ECO procedures (``flow/eco_*.tcl``) for a next fix on release 2.0.

No tool computes the patch from the two RTLs, so ``eco/release_1.2.tcl`` writes each fix out
gate by gate against the patched RTL. It finds the logic by register names and the repeater trees
behind each register's QN, takes for each gate the nearest unused spare of its function, moves the
spare's inputs off the cluster's tie nets, and moves loads or D pins to the new nets. The
procedures it uses are in ``flow/eco_metal.tcl``. Where a register's loads move, the scan taps on
its tree are left on the register's own value, so the chains still shift through the register
alone. ``flow/eco_route.tcl`` routes only the nets whose pins change, on M2 to M4 as the flow
does, with every other wire held as it was. A net that only gains a pin keeps its wiring and gets
a branch from the new pin to the nearest of its own M2 to M4 wires, and a net that loses a pin
keeps its wiring but the dead ends, so nothing above M4 changes. New nets, and nets whose pins
both come and go, are routed whole. ``flow/eco_final.tcl`` reads the
result back, extracts it and writes the views under the usual names in ``build/eco1/layout``.
The mapping leaves out three spares whose pins the router could not reach on M2 between the held
wires in trial layouts (``spare_c31_sdff_0``, ``spare_c65_aoi21_0`` and ``spare_c68_buf_0``).

======  ========================================================================  =====  =====
fault   change at the gates                                                       flops  gates
======  ========================================================================  =====  =====
E1      the release strobe registered; free_valid ORed with it; each bit of           1     16
        the free pick's D takes the staged entry when no entry is free
E2      a held line leaving with the pending source, ORed into IRQ_STATUS bit 4       0      6
        after the synchronous reset
E3      done delayed one ``tck`` cycle and ANDed with itself into the capture         1      3
E4      each D of the slave's readies and state ANDed with !(idle and core            0     14
        reset), the reset taken from a buffer three levels below the root
======  ========================================================================  =====  =====

The first layouts of the ECO missed timing, and each miss set a rule for the mapping
(``runs/runs.rst``, run 23). A mux behind the free pick's registers added two x1 stages to a path
with 200 ps of slack and missed by 80 ps, so the mux moved in front of the registers, where the
late select passes one OAI21. The release strobe, taken from the egress's registers, crossed the
die on an x1 wire, so the strobe is registered beside the line buffer instead. A new load on the
root of the reset tree slowed every leaf by 88 ps, so new logic takes a buffer of the tree near
it. E2 first took the trial slot, which lies across the channel between two SRAM columns from the
status register, and the router, held to M2 to M4 among the old wires, took 334 um around the
columns; the fix now reads the egress's registers beside the status register, and where a
register's value is needed far from it, a net of its repeater tree that already reaches there.

The two spare flip-flops that became registers, ``release_q`` and ``done_late``, keep SE and SI
tied low, so they are in no scan chain and scan can neither set nor observe them. This leaves
untested the two flops themselves, the path from the release strobe into ``release_q`` and the
path from the done synchronizer into ``done_late``, and the NAND2 and inverter behind
``release_q`` only where ``free_valid`` is 1 (``done_late`` lies in the TAP, which no chain
covers). The rest of the new logic lies between scanned registers and is tested as before.

Release 2.0
-----------

Release 2.0 keeps release 1.2's function cycle for cycle at the ports and spends less power and
fewer cells on it, in release 1.2's outline, pins, macro places, bumps and grid. The block is
placed 24 times on the die, so every milliwatt and square micron counts 24 times. The pipeline
depth, the clean latency of 7 cycles, the throughput of one codeword a cycle and the search time
stay as they are. The locked testbench is release 1.2's.

Budget
~~~~~~

The starting point is release 1.2 (run 25), whose standard cells are release 1.1's but for 41
spares. The cells are the placed logic cells of the size report, the power is sign-off's on the
workload at the typical corner, split by ``scripts/size_report.py`` over the same units. Sign-off
adds the specification's own SRAM figures (31.0 mW for the 11 macros) to what their Liberty views
give, so the block's 103.4 mW are 37.5 mW of standard cells, 34.9 mW of SRAM views and those 31.0
mW.

==========================  ======  =========  =======  ============================================
unit or group               placed  registers  mW       change and what it should save
==========================  ======  =========  =======  ============================================
SRAM views (11 macros)           0          0   34.9    clock gate per macro, about 30 mW
registers, every unit            .     10,188   15.9    clock gates for shared enables, a third of it
clock network                  629          0    6.8    fewer leaves behind idle gates
line buffer                 28,339      3,539    9.3    poison vector, queues, staging (below)
in-line corrector           20,503      1,705   11.0    enables on stages that idle lines don't use
syndrome                     7,111        727    5.5    as the corrector
hold cells                   2,260          0    0.5    scan chains in clock-tree order, half
==========================  ======  =========  =======  ============================================

The timing cost of each change is budgeted against release 1.2's +36.6 ps of setup and +9.8 ps of
hold. A clock gate moves its registers' clock by the gate's delay and adds its enable as a new
setup path, and an SRAM behind a gate would see its clock one gate later than its registers, so
the gates are balanced in the tree (below). A rewritten unit may not take its worst path below
the clock at synthesis.

Clock gates
~~~~~~~~~~~

ASAP7 has no flop with an enable, so every register that holds its value loads it back through
an AO or OA gate, and is clocked every cycle whether or not it changes. Synthesis now turns each
enable shared by four or more bits into an ICG in place of those gates. The gate's test enable
goes to ``scan_en``, so every gated register shifts in scan, and the gates' enables are timed in
every mode like any other path. An enable that comes late or lies on a path with a timing
exception keeps its hold gates.

The SRAM views charge 1.345 pJ at each rise and each fall of the clock pin, whatever ``ce_in``
does, which is 3.03 mW a macro at 1.125 GHz. The workload enables the eight table memories on 11%
of its cycles and the three line memories on under 0.1%, so each memory wrapper gates its
macro's clock with its own chip enable. ``ce_in`` stays as it was, so the macro sees the same
accesses. The BIST comparator flops stay on the free clock.

An SRAM's gate takes the place of the leaf buffer that would clock it. The gate is slower than a
buffer, and left on the leaf's net it clocked its SRAM about 60 ps after the registers around it,
so every SRAM input needed that much more hold padding. The clock tree step therefore moves each
gate up the tree, one buffer at a time, while that brings its SRAM's clock nearer to its leaf's
registers, and gives it an ICGx2 of the tree's Vt.

Scan chains in clock-tree order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location after the first global placement, before the tree exists, so
neighbours in a chain often sit on different leaves and need hold cells on their scan path. After
the tree is built, ``flow/scan_restitch.tcl`` puts each chain's flops in order leaf by leaf, in
the same serpentine over its strip, so that a chain changes leaves only about 1,500 times over
10,000 flops. Each chain keeps its flops, ports and domain, and its first and last flop, which
stand beside the port buffers.

Line buffer
~~~~~~~~~~~

The pending-poison vector decodes each registered set tag once into a group and a member select,
and loads the 16 tags of a group only in a cycle that sets or clears one of them, so that a group
shares one clock gate. Its pending bits have no reset of their own; a flag for each group marks
it empty until its first write after reset. The lowest tag is picked by a tree in the same two
register stages. The three entry queues never push or pop more than one list in a cycle and never
pop one list in two cycles running, so they share one write and one read port of the next
array, and a list's second entry is read again in the cycle after its pop. The held beat and the
correction mask are never needed in the same cycle and share one 256-bit register. Each BIST
comparator tests a word of all ones or all zeros with one wide AND or OR.

Each of these is proved equal to release 1.2's module at its ports in every cycle after reset,
by unbounded proofs (``make check-poison-equal`` and ``make check-line-buffer-equal``, each with
broken copies that must fail).

In-line corrector
~~~~~~~~~~~~~~~~~

The workload runs with a marked device, and the two-symbol decoder's answer is read only for a
codeword judged with no mark, so the decoder gets zeros on S0 to S3 while a mark is on and its
logic stands still. One symbol error always fits its device (proved for all 2^64 syndromes), so
the decoder's single-error branch goes. The mark tables become lookups on the marked device, and
the stage-2 one-hot symbol becomes a 6-bit index. The syndrome unit adds its two half sums in
stage 1, which saves 64 registers.

``raw_data`` and ``raw_syndrome`` now load only around a line that needs the decoder or the trial
bank: a codeword that stage 3 cannot correct, or a nonzero syndrome without a fit in stage 1.
The line buffer reads them only for such a line, so they hold a valid codeword exactly when it
reads them. A change of the line buffer must keep to that.

Results by change
~~~~~~~~~~~~~~~~~

Each change was measured at synthesis and on a layout of its own with sign-off's power on the
workload (``runs/runs.rst``, runs 27 to 35). Placed cells include the spares (1,564 up to run 34,
1,472 from run 35 on), and power is the block's, with the 31.0 mW that sign-off adds for the
SRAMs.

==============================================  ===  ===========  ======  ========  ======  =====
change                                          run  synthesized  placed  standard  block   setup
                                                                          cells mW  mW      ps
==============================================  ===  ===========  ======  ========  ======  =====
release 1.2's RTL, no clock gates               27   71,075       87,367  36.9      102.8   n/a
clock gates for shared enables                  28   67,043       86,352  34.8      100.7   +18.5
memory clock gates, chains in tree order        29   n/a          84,033  32.8      68.0    +21.4
pending-poison vector, balanced memory gates    30   65,613       80,050  n/a       n/a     n/a
line buffer, entry lists, comparators           31   64,652       76,721  30.0      65.1    +31.8
register file's logs and counters               33   65,018       77,914  29.6      64.8    n/a
in-line corrector, decoder, syndrome            34   62,196       75,357  26.3      61.5    n/a
spares of one scan flop                         35   62,196       75,380  25.7      60.9    +34.4
complemented stages                             45   61,477       75,607  26.7      61.8    n/a
hold repair only where the margin is missed     46   61,477       74,180  26.5      61.6    n/a
placement not driven by timing, release         49   61,477       71,377  26.0      61.2    +25.9
==============================================  ===  ===========  ======  ========  ======  =====

The SRAMs' clock gates gave most of the block's saving (about 31 mW of view power), and the
register clock gates most of the registers' (15.9 to 8.8 mW over all changes). The rewrites took
synthesis from 71,075 to 62,196 cells, but at run 35 the layout still added 11,712 cells: about
7,900 buffers and inverters of the repair steps, most of them left by the timing-driven
placement, 2,368 hold buffers and 1,393 clock-tree buffers, while synthesis kept 4,941 inverters
behind the flops' QN outputs. Three changes closed the 70,000-cell target (runs 42 to 48):

* Complemented stages. The syndrome unit's output stage and the in-line corrector's stage 2 hold
  the complement of the stage before them, so that every data and syndrome stage loads from the
  QN output of the one before; 1,216 inverters between stages go.
* Hold repair pads only the ends that miss its margin. The router's hold repair also kept slack in
  hand at ends that met the margin, and put in about a thousand buffers at the route stage where a
  few ends missed by under half a picosecond.
* Global placement weighs wire length alone. Driven by timing, it buffered and sized the netlist on
  its own estimates, and the layout ended 2,803 cells larger at the same targets.

The power of runs 45 and 46 comes from runs 53 and 54, which rebuilt their layouts with the
same cell counts and ran sign-off's power check on them. Run 45 drew about 1 mW more in the
standard cells than run 35 (25.7 mW), nearly all of it in sign-off's clock group (5.8 to 6.8 mW).
Run 55, a rebuild of run 35's layout, shows it in the clock tree: for the complemented netlist
the tree builder made 813 leaf buffers against 523, with the same flip-flops and clock gates; why
its clusters shrank was not looked into further. The release draws 0.3 mW more than run 35 with
4,003 fewer cells, 632 leaf buffers among them.

Each alone moved the layout by a few hundred cells either way, since the tree and the repair
steps change with it; together they give 69,905 logic cells and 1,472 spares.

Weighed and left out
~~~~~~~~~~~~~~~~~~~~

* Enables on the in-line data words (busy 71% of the workload's cycles): synthesis built one
  clock gate for about six flops, 43 for a 256-bit word, which cost more cells than the 29% of
  clock edges saved, and the data hold their value in idle cycles anyway.
* Register polarity chosen by synthesis: synthesis keeps every register under its RTL name and
  polarity, which is what lets the checks pair registers by name, and allowing it a complement
  left the same 11,773 inverters. The RTL states the polarity of the complemented stages itself
  instead.
* Larger clock clusters (30 flops): the tree kept as many leaf buffers (run 45).
* Lower hold margins: 31 cells fewer and a clock gap beyond 30 ps (run 44).
* The kit's delay cells for hold repair, and power recovery after repair (runs 29 and 32).

Release 3.0
-----------

Release 3.0 adds a 1.25 GHz grade for DDR5-9600 subchannels (38.4 GB/s, at one codeword a cycle at
least 1.2 GHz) to the 1.125 GHz one. Both grades use one RTL and one layout, built and closed at
1.25 GHz, and each is signed off on that layout against its own limits:
``signoff/kloten_ecc.toml`` for the 1.125 GHz grade and ``signoff/kloten_ecc_1250.toml`` for the
1.25 GHz grade. The function, the ports, the outline, pins, macro places, bumps, M8/M9 straps and
M7 bands are release 2.0's.

=====================================  ================  ================
item                                   1.125 GHz grade   1.25 GHz grade
=====================================  ================  ================
``clk`` / ``clk_ctrl``                 889 / 1,778 ps    800 / 1,600 ps
uncertainty between the two clocks     +10 ps            +10 ps
workload                               25.6 GB/s,        38.4 GB/s,
                                       5 lines in 14     12 lines in 25
                                       cycles            cycles
SRAM estimates, 256x128/256x32/64x256  4.0/1.5/3.0 mW    4.45/1.67/3.34 mW
standard cells / block, workload       at most 30 / 66   at most 40 / 80
                                       mW                mW
=====================================  ================  ================

Every constraint list starts with a grade file that sets the two periods, which the clock, port
and exception files read. Synthesis and the layout flow take the 1.25 GHz file, and each sign-off
configuration lists its own. The reset and synchronizer bounds and the scan ports' 30% budget
outside shift follow the grade. The top may skew the two clock pins by 10 ps, so the paths between
``clk`` and ``clk_ctrl`` carry the capturing clock's uncertainty plus 10 ps for setup and hold.

Budget by path group
~~~~~~~~~~~~~~~~~~~~

======================================  ============  ============  ======
path group                              at 889 ps     at 800 ps     loss
======================================  ============  ============  ======
``clk`` to ``clk``                      864 ps        775 ps        89 ps
``clk_ctrl`` to ``clk``                 864 ps        765 ps        99 ps
``clk`` to ``clk_ctrl``                 839 ps        740 ps        99 ps
``clk_ctrl`` to ``clk_ctrl``            1,728 ps      1,550 ps      178 ps
AXI port to or from a ``clk_ctrl``      928 ps        750 ps        178 ps
register
======================================  ============  ============  ======

The crossings lose 10 ps more than the core clock, for the pin skew. An AXI port that reached a
``clk`` register or another AXI port through logic alone would have no budget left at 800 ps.
``make check-axi-paths`` searches a netlist for such paths, and found none in release 2.0's or
release 3.0's: every AXI port and ``irq`` is registered on ``clk_ctrl``.

Release 2.0's layout timed at 800 ps (run 57) failed on 515 ends with -63.1 ps at worst and
-8.3 ns in total, 493 of them inside ``clk`` (the in-line corrector alone 240) and 22 from
``clk_ctrl`` into ``clk``. The worst path starts at an SDFHx1 whose QN drives nine loads in 118
ps. The levers, cheapest first, were the drive of the launching scan flops, duplicated registers
for the widest fanouts, work moved between stages, the SLVT share, placement driven by timing and
useful skew. A new stage was allowed only where it left every cycle latency as it was.

Closure
~~~~~~~

The first lever, with synthesis and layout run at the new clock, was enough. The layout flow no
longer bars scan flops from repair (review J1), and synthesis and the layout flow read the 1.25 GHz
constraints. Release 2.0 had been synthesized and repaired for 889 ps, so most of its failing ends
had never been asked for more. Run 58's layout met 800 ps with +28.1 ps of sign-off setup slack and
+7.1 ps of hold (run 60), with 70,579 placed logic cells (release 2.0: 69,905). Repair sized 1,740
scan flops up, and the SLVT share that synthesis and repair chose rose from 11.1% to 22.0%, within
the 35% allowed. The RTL is release 2.0's, so no work moved between stages, no register was
duplicated, and placement is still not driven by timing.

The faster grade's workload carries 1.5 times the lines at 1.11 times the clock. On it the block
draws 71.6 mW, 32.7 mW of it in the standard cells, against 61.3 and 26.2 mW on the locked workload
at 1.125 GHz. The drop at 1.25 times each grade's power is within the frozen grid's margin (see
``doc/integration.rst``).

Release 4.0: the compact derivative
-----------------------------------

The next processor places its subchannel PHYs at a tighter pitch, and its floorplan gives each
instance a square slot at 65% starting utilization. Release 4.0 adds a derivative for that slot
beside release 3.0's block. It keeps release 3.0's RTL, synthesis netlist, constraints, ports,
port edges and pin order along each edge, and gets a new outline, pin places, macro plan, power
grid and layout, closed at 1.25 GHz like the block. It is signed off at both grades with
``signoff/kloten_ecc_c.toml`` (1.125 GHz, the locked workload) and ``signoff/kloten_ecc_c_1250.toml``
(1.25 GHz, ``workload_9600``). The only change to the constraints is the MBIST synchronizers'
bound in shift (section Timing exceptions), which both outlines take. The layout scripts serve both
outlines, and ``OUTLINE=compact`` selects the derivative. Release 3.0's block is built from the
same files and stays as it was.

=======================================  ==============================  ==============================
item                                     release 3.0 block               compact derivative
=======================================  ==============================  ==============================
sign-off configurations                  ``kloten_ecc``,                 ``kloten_ecc_c``,
                                         ``kloten_ecc_1250``             ``kloten_ecc_c_1250``
outline                                  3:2 at 50%, 256.77 x 171.18     1:1 at 65%, 184.14 x 184.14
                                         um, 43,953.9 um2                um, 33,907.5 um2
core (1.08 um margins)                   254.61 x 169.02 um, start       181.98 x 181.98 um, start
                                         49.8%                           64.8%
bumps on the block, VDD / VSS            15, 8 / 7                       16, 8 / 8
M7 bands reserved for the top            21                              15
macros                                   11, release 2.0's places        the same 11, placed afresh
layout folder                            ``build/layout``                ``build/layout_c``
=======================================  ==============================  ==============================

The starting utilization counts the cell area pinned at RTL freeze (9,759.5 um2) and the macros
(11,690.7 um2), 21,450.2 um2 in all. At 65% that asks for a core of 33,000 um2, or 181.66 um
square, and the floorplan rounds the side up to a multiple of 0.54 um, which gives 181.98 um.
With the 1.08 um margins the die is 184.14 um square, and the start is 64.8%. The locked limits
of both derivative configurations hold the die area to 33,905 to 33,910 um2. The bump rule, the
M7 track rule, the layers, the IR limit per rail and every timing limit are the block's. The 24
instances give back 0.24 mm2 of the processor's area against the block.

Budget
~~~~~~

The derivative has about 23% less area for the same cells, so its risks are congestion in the
south band and the lane channels, longer wires from the line buffer to the decoder and egress, and
fewer free sites for spares and decap. We judged each at placement and global route, from the
congestion map, the density by region and the worst paths, before detailed routing.

==========================================  ======================  ======================  ======================
figure                                      release 3.0 (run 64)    derivative budget       derivative (run 69)
==========================================  ======================  ======================  ======================
setup at SS, every mode, 1.25 / 1.125 GHz   +28.1 / +117.1 ps       at least 0 at each      +10.1 / +99.1 ps
                                                                    grade
hold at SS and FF, every mode               +11.3 / +7.1 ps         at least 0              +20.4 / +6.5 ps
placed logic cells, spares apart            70,579                  at most 74,000          73,576
block / standard cells, 1.125 GHz workload  61.3 / 26.2 mW          at most 66 / 30 mW      63.1 / 28.0 mW
block / standard cells, 1.25 GHz workload   71.6 / 32.7 mW          at most 80 / 40 mW      74.0 / 35.1 mW
static IR at 1.25 times each grade's        1.05 / 1.03%,           at most 3%              1.12 / 1.01%,
workload, VDD / VSS                         1.19 / 1.22%                                    1.53 / 1.37%
registers of ``clk`` and ``clk_ctrl``       within 19.9 ps          within 30 ps            within 29.0 ps
spares                                      1.82% of the logic's    1.5% to 2%, within      1.60%, within
                                            area, within 19.12 um   about 20 um             18.95 um
decap                                       65.9 pF                 in the free sites       65.9 pF
final utilization, signal wire              52.6%, 796,230 um       stated                  69.2%, 887,422 um
global route                                no overflow             no overflow before      no overflow
                                                                    detailed routing
==========================================  ======================  ======================  ======================

The derivative's column comes from run 69, the whole sign-off run of both derivative
configurations on its layout with ``--record``, and from the own checks of that run. Both
configurations gave SIGNOFF PASS, and the integration notes give the power and drop by rail and
grade. The decap target is the block's million fins, which the derivative places in 32,067 cells
against the block's 30,540.

Macro plan
~~~~~~~~~~

The block's macro plan does not fit. Its trial bank is two slices, each a pair of 256x128 macros
(2 x 16.72 um) around a lane channel of about 33.6 um, with 14.58 um of rows between the slices.
Its line buffer is a group of two over one, 66.5 um wide, with a 14.5 um channel. That row is 222
um long against a core of 182 um. A column of the three 64x256 macros still needs 189 um with the
slices apart, and slices whose inner tables abut still need 208 um beside the group of two over
one. So we take both changes (review K1). With lane channels of 30 um the row is 33.25 + 14.58 +
2 x (33.44 + 30) = 174.7 um. The 7.3 um left widens the lane channels to 33.588 um each, a whole
number of sites, and the remainder widens the west channel to 14.674 um.

==========================================================  ==================  ===========
from west to east                                           x (um)              width (um)
==========================================================  ==================  ===========
line buffer's column, three 64x256 facing east (MY)         1.080 to 34.330     33.250
west channel                                                34.330 to 49.004    14.674
slice 0's west table, facing east (MY)                      49.004 to 65.724    16.720
lane channel 0                                              65.724 to 99.312    33.588
slice 0's east table (R0) and slice 1's west table (MY),    99.312 to 132.752   33.440
back to back
lane channel 1                                              132.752 to 166.340  33.588
slice 1's east table, facing west (R0)                      166.340 to 183.060  16.720
core                                                        1.080 to 183.060    181.980
==========================================================  ==================  ===========

Every table faces its slice's lane channel, as in the block, and each 256x32 stands under its
256x128 with the back edges aligned, so the two inner slices abut from top to bottom. The bank is
84 + 42 = 126 um tall and stands flush with the north core edge, from y = 57.024 um. The column is
3 x 46.8 + 2 x 0.48 = 141.4 um tall, also flush with the north edge, and its bottom is at 41.664
um. The macros are 0.48 um apart in the column, as the block's stacked pair is, because the upper
macro's lowest pins sit at its bottom edge. Below them the south band runs across the whole core,
55.944 um tall under the bank and 40.584 um under the column.

.. image:: images/macro_plan_c.png
   :alt: the derivative's macro plan to scale, with the instance names

The pins keep the block's edges and their order along each edge, and only their places are new.
The read-return pins spread over the south edge. On the north edge the interrupt and AXI pins lie
over the column, and the read-data-out and credit pins over the west channel, slice 0's west
table and lane channel 0. The column reaches the north edge, so both groups of west pins (scan
inputs, ``scan_en``, ``scan_mode``, ``rst_n`` and ``clk``, then ``clk_ctrl``, the resets, the TAP
and the scan outputs) stand below it.

Regions
~~~~~~~

The layout tool leaves the 14.674 um west channel without rows, as it does the block's 14.58 um
buffer channel, so that channel carries the column's wires only. In the block 7,980 um2 of rows lay
west of the bank and above the band, where the line buffer's logic sat. In the derivative that
logic must go elsewhere, and
before the first placement we assigned every unit to a region of rows with release 3.0's placed
area of the unit, at most about 70% in any region (review K2). The read-return pins with the
ingress, syndrome unit and in-line corrector stay in the south band, and the egress, registers
and AXI slave go to lane channel 0 under the north pins. The line buffer is split by the units it
talks to, 55% of its area in the south band next to the in-line corrector that fills it, 20% in
lane channel 0 next to the egress and 25% in lane channel 1 next to the decoder. The trial bank is
split by slice, each slice's lanes and half of the search control in its own lane channel.

==============  ==========  =========================================  ========  =============
region          rows (um2)  units                                      planned   placed at 70%
==============  ==========  =========================================  ========  =============
south band         9,637.8  ingress, syndrome, in-line corrector,      60.4%     53.6%
                            line buffer (55%), memory BIST, TAP,
                            clock muxes, reset synchronizers
lane channel 0     4,851.3  line buffer (20%), trial bank slice 0,     52.9%     41.0%
                            egress, AXI slave, registers
lane channel 1     4,853.6  line buffer (25%), trial bank slice 1,     48.9%     58.9%
                            decoder, tables
total             19,342.8                                             55.6%
==============  ==========  =========================================  ========  =============

The regions are a plan for the table and not fences, so placement is free to move cells between
them, and it put more of the line buffer next to the decoder than planned. Every region stayed
under 70%. ``doc/region_table.rst`` (``make OUTLINE=compact region-table``) gives the rectangles'
rows, the area of each unit in each region as placed, and the spares by region.

The column's wires to the decoder and egress cross the trial bank. The macros block M1 to M4
only, so the horizontal M6 tracks run over them. Over the bank's 126 um there are 1,969 M6
tracks, the supply straps take 276, and the 1,693 left are 1.08 for each of the line buffer's
1,563 signal pins. At 800 ps on the first placement (run 65) the derivative failed 5,362 ends
against 3,881 on release 3.0's placement, and the line buffer's own paths and its MBIST inputs
took most of the difference. The first global route had no overflow, and most of its 809 gcell
edges over the adjusted capacity were horizontal edges over slice 0's west table, where the
column's wires cross the bank toward the lane channels.

On the layout kept (run 68) the route stage's report has 1,524 gcell edges over the adjusted
capacity against the block's 338, and still no overflow. The picture below shades each gcell by
its usage over capacity, from yellow at 1.0 to red at 1.3. Most of the edges lie along the pin
side of slice 0's west syndrome table and over the position table and notch below it, with a
lighter patch across lane channel 0 just above the position tables.

.. image:: images/congestion_c.png
   :alt: gcell edges over the adjusted capacity at global route, over the die and macro outlines

Placement density
~~~~~~~~~~~~~~~~~

The first layout, at the block's placement density of 60%, routed with no overflow and met timing
at sign-off (+6.4 ps of setup at 800 ps), but it held 74,092 placed logic cells against the goal
of 74,000. The extra cells were repair buffers on the long wires out of the column. We tried two
changes at that cause (runs 66 and 67). A 20 um west channel that holds rows gained slack but cost
718 cells and crowded the column's pins. Placing at 70% density shortens the wires instead.

==============================  ===========  ===========  ===========
placement density               60%          70%          75%
run                             65           67           67
==============================  ===========  ===========  ===========
placed logic cells              74,092       73,576       73,319
gcell edges over capacity       809          1,509        840
setup by sign-off, 800 ps       +6.4 ps      +10.1 ps     +5.8 ps
hold by sign-off, FF            +3.4 ps      +6.5 ps      +6.4 ps
==============================  ===========  ===========  ===========

We kept 70% (run 67, with the spare lattice below), which had the best slack. Every trial routed
with no overflow.

Power grid and spares
~~~~~~~~~~~~~~~~~~~~~

The grid is the block's, with the 16 bumps that land on the square (8 VDD, 8 VSS) at block
coordinates (25 + 50i, 25 + 50j) um for i and j from 0 to 3, and the M7 straps on the block's
own tracks between the 15 bands. The M8 and M9 straps keep the block's pitch and offsets, so the VSS straps lie at 7.8125 +
6.25k um. At 184.14 um the last of them, at 182.8125 um, crosses the core edge at 183.06 um, and
the grid generator drops a strap that leaves the core, as it dropped the block's north M8 VSS
strap. A bump feeds the M9 straps in its square, so the VSS bumps at x = 175 um would then feed
two straps and not three (review K4). The derivative's M8 and M9 straps therefore run on into the
margin to the die edge (``-extend_to_boundary -allow_out_of_core``), and every bump's 16 um square
holds three straps of its own net on each layer.

The block's spare lattice (a 16 um checkerboard, with centres added until no row point is more
than 17.5 um from one) follows the row area, and on the derivative's rows it gives about 60
clusters, 1.2% to 1.3% of the logic's area, under the 1.5% floor (review K3). Even a 12.5 um
lattice with the block's 17.5 um rule gave only 76 clusters on the first layout, 1.47% of the
logic's area, with a row point 20.2 um from a spare. The derivative therefore takes a 12.5 um
lattice and adds centres until every row point is within 16 um of one. The clusters hold the
block's 16 cells each.

==================================  =======================  =======================
figure                              release 3.0 block        derivative (run 67)
==================================  =======================  =======================
clusters                            92                       83
spare cells with their ties         1,472                    1,328
share of the logic's area           1.82%                    1.60%, 176.68 um2
farthest row point from a spare     19.12 um                 18.95 um
==================================  =======================  =======================

``doc/spare_cells_c.csv`` lists the derivative's spares (``make OUTLINE=compact spare-table``).

Clock tree
~~~~~~~~~~

The tree is built afresh with the block's settings. On run 68's placement it has 766 leaf buffers
and 1,647 clock buffers, against 811 and 1,530 in the block. ``clk``'s root drives its sinks
through 337 leaves of 14.65 sinks each (332 of 14.87 in the block). The builder gives ``clk``
416.3 to 432.9 ps of latency and 16.6 ps of skew (377.6 to 394.1 ps and 16.5 ps in the block),
and the flow's timer at the tree stage reads 436.9 to 482.2 ps at the ``clk`` registers and
461.4 to 462.5 ps at those of ``clk_ctrl``. A tree whose root leaves hold well under 15 sinks each
has taken the split form, and would be tried once at the next cluster size through routing. These
leaves hold 14.65 sinks, not well under 15, so the next size was not tried (run 68).

Release 5.0: the 2K-pattern derivative
--------------------------------------

The trial bank can only correct what its tables hold. The next processor generation qualifies
DRAM whose on-die code aliases a double-bit cell error into up to 2,048 patterns within a device's
64 line bits, twice what the block's tables hold. Release 5.0 adds a derivative for those parts,
``kloten_ecc_2k``, whose tables hold 2,048 patterns in the kit's larger SRAMs and whose bank has
four lanes, so that a full search takes no longer than the block's. It is a top level of its own
with the block's ports, so its GDS, LEF abstract and Liberty cell carry their own name and a chip
library can hold both. It is closed at 1.25 GHz and signed off at both grades, as
``kloten_ecc_2k`` and ``kloten_ecc_2k_1250``, against locked limits of its own. The block and its
compact outline stay on the main line exactly as release 4.0 built them, with the same synthesis
netlist and the same ``final.def``.

=====================================  ==============================  ==============================
item                                   release 4.0 block               2K derivative
=====================================  ==============================  ==============================
top level                              ``kloten_ecc``                  ``kloten_ecc_2k``
table entries                          1,024                           2,048
syndrome table                         four fakeram_256x128,           four fakeram7_256x256,
                                       16.72 x 84 um, one entry a row  33.25 x 84 um, two entries a
                                                                       row
position table                         four fakeram7_256x32,           four fakeram_256x64,
                                       8.36 x 42 um, one entry a row   16.72 x 42 um, two entries a
                                                                       row
line buffer                            three fakeram7_64x256           the same
macro area                             11,690.7 um2                    18,649.3 um2
``LANES``                              2                               4
full walk                              9 x 1024 / 2 = 4,608 cycles     9 x 2048 / 4 = 4,608 cycles
search limit                           4,758 cycles                    9 x 2048 / ``LANES`` + 150,
                                                                       and at most 4,758 cycles
SRAM estimates, 1.125 / 1.25 GHz       256x128 4.0 / 4.45,             256x256 7.4 / 8.23,
                                       256x32 1.5 / 1.67,              256x64 2.4 / 2.67,
                                       64x256 3.0 / 3.34 mW            64x256 3.0 / 3.34 mW
``ID`` register, TAP IDCODE            0x4B45_0100, 0x04B4_5001        0x4B45_0200, 0x04B4_6001
outline                                3:2 at 50%, 256.77 x 171.18 um  3:2 at 50% of its own cells
                                                                       and macros, about 298 x 199
                                                                       um
=====================================  ==============================  ==============================

The SRAM estimates follow the block's, which grow with the bits read. A fit through the block's
figures gives 0.67 mW a macro plus 0.026 mW a bit, so 7.4 mW at 256 bits and 2.4 mW at 64 bits,
rounded up, and both scale by 889 / 800 at the faster grade.

The RTL is shared. The lane count, the table depth, the SRAM wrappers' width, the ID and the
IDCODE are parameters whose defaults build the block, and ``scripts/derive_top.py`` writes
``rtl/kloten_ecc_2k.sv`` from the block's top with the derivative's values. Ports, clocks, modes,
port budgets, latencies, throughput, the decoder, the in-line path, MBIST with its 11 fail bits,
scan and the constraints are release 4.0's. Beside the tables and the bank, only the pattern index
changes. It is 11 bits wide from the bank through the line buffer's trial slot to the corrected
log and ``TBL_INDEX`` (review N2). Every list of SRAM masters in the constraints and scripts, the
10% derate of the typical-only views among them, selects the macros by class and not by name, so
that the new macros are derated and counted like the old ones (review N4).

Tables
~~~~~~

Each table pair is a syndrome memory and a position memory, and each row of a pair holds two
entries. Entry 4r + m sits in the low half of row r of pair m, bits [127:0] of the syndrome word
and [31:0] of the position word, where the block keeps it. Entry 1024 + 4r + m sits in the high
half, bits [255:128] and [63:32]. Entry 1,029, for example, is the high half of row 1 of pair 1.
One read of a row in all four pairs gives eight patterns, four to each slice.

Firmware loads an entry as before, with ``TBL_INDEX`` (now [10:0]), the four contribution words
and the position word, whose write commits the entry. It loads all 2,048 entries before it sets
``tables_valid`` and writes zeros where it has no pattern. A zero entry never hits, because the
bank only takes lines that the in-line corrector could not fix with the device marked, and a zero
trial leaves a line's syndromes as they were. The SRAMs power up unknown, so the testbench loads
every entry too. The kit's simulation models of both new macros OR each write into the stored
word, as those of the block's table macros do, so we make write-correct copies of them by the
same rule and use them in every simulation, MBIST's included (review N3).

The memories have no write mask, so a commit reads the row and writes it back merged. The row is
read in the search's last cycle, or at once when no search runs, held for a cycle and written two
cycles after the read. That is the cycle in which the block writes its entry, so the commit lands
where the block's did and a searched line sees the same lead. The read may take the search's last
cycle because the bank has fetched its hit by then and reads nothing more. Only the pair that the
index names (index mod 4) is read and written. The merge sits beside each macro in its slice and puts the staged entry
into its half of the row just read. Only the staged 160 bits (128 contribution bits and the 32-bit
position word), the index and the controls cross the bank, never the 1,280 bits of write data.

Trial bank
~~~~~~~~~~

Each slice keeps its two table pairs and two lanes, and each lane walks one pattern over the nine
unmarked devices in a block of nine cycles. A slice reads one row of its two pairs every nine
cycles. The first block of a row takes the low halves, one pattern for each lane, and the second
block takes the high halves. We read each row twice so that the bank holds no extra copy of a
read. A slice's row thus gives four patterns, 36 trials, which its two lanes share in 18 cycles.
The walk is 256 rows of two blocks, 512 blocks of nine cycles, which is 4,608 cycles or 9 x 2048 /
``LANES``. The position words are read back only after the walk, for the one hit, so the held
reads carry contributions alone.

The locked limits hold ``search_cycles`` within 9 x 2048 / ``LANES`` + 150 and within the block's
4,758 cycles, so the derivative needs at least four lanes (review N1). The bank's overhead outside
the walk is budgeted at 100 cycles as in the block. If it stays at the block's 48 cycles, a search
ends 4,656 cycles after capture, which the derivative's search run will measure.

Size
~~~~

We estimated from release 3.0's placed cells by unit. The trial bank grows by about 4,000 cells
for two more lanes (its placed lanes are 2,005 and 1,907 cells) and would grow by about 1,500 for
wider held reads, which the walk above does without. The tables grow by about 1,300 for the
merge, a select on each of the 1,280 write-data bits, and the memory wrappers by about 300 for the
wider comparators. That made about 78,000 placed logic cells against the block's 70,579 (review
N5). The derivative's goal is at most 82,000 placed logic cells with spares apart, and the locked
ceiling is twice the estimate, 156,000.

The first synthesis gave 68,653 cells and 9,776.3 um2 against the block's 61,928 cells. The trial
bank came to 10,274 cells (3,819 more than the block's, each slice's two lanes about 3,600) and the
tables to 2,644 (2,002 more), since the merge and the wider BIST data and comparators each take a
cell a bit. The layout adds about 17% for repair, ports and the clock tree (14% in the block).
The routed layout holds 80,423 placed logic cells, 2,423 over the estimate and 1,577 under the
goal. ``runs/size_report_place_2k.rst`` splits the first placement by unit.

Floorplan
~~~~~~~~~

Data flows from south to north as in the block. The bank is as tall as the block's, 84 um of
256x256 over 42 um of 256x64, and twice as wide. Each slice is a mirrored pair of 256x256 macros
around its lane channel, with its 256x64 macros below them on the same pin edge. A 256x256 has 520
signal pins on its west edge at the M4 pitch, as many as a line-buffer macro, so a lane channel
faces about 1,300 pins. Both slices' lanes stay in their own channels, held there by a region or a
bound if placement moves them, because in release 4.0's compact derivative placement gathered both
slices' lanes into one channel (review M1).

The cell area is pinned at RTL freeze, and the outline is the 3:2 rectangle that puts it and the
macros at 50%, rounded by the floorplan's 0.54 um step. The synthesized cell area of 9,776.3 um2
and the macros' 18,649.3 um2 give a die of 294.84 x 196.56 um (57,953.8 um2) with a core of
292.68 x 194.40 um at 50.0%, and that die area goes into both derivative limits files. The bumps,
straps and M7 bands follow the specification's rules on the new outline, which gives 24 bumps (12
of each net) and 24 bands, and every bump feeds three straps of its net. The grid carries about
1.4 times the block's current over 1.6 times its bumps.

The macro plan (``doc/images/macro_plan_2k.png``) puts the two slices back to back at the north
of the east side, with lane channels of 32.02 um, and the line buffer's three macros on the west
as in the block. The region table (``doc/region_table_2k.rst``) plans at most 49.8% in any region
and counts the lanes by slice. On the first placement the south band was 35.6% full, the west
region 42.0% and the lane channels 13.8% and 12.9%, every lane register in its own slice's
channel, and global route ended with no overflow. Its crowded gcell edges lie along the line
buffer's upper west macro, none in the lane channels (``doc/images/congestion_2k.png``).

Budget
~~~~~~

=============================================  =====================  =====================
figure                                         release 4.0 block      2K derivative budget
                                               (run 69)
=============================================  =====================  =====================
setup at SS, every mode, 1.25 / 1.125 GHz      +28.1 / +117.1 ps      at least 0 at each
                                                                      grade
hold at SS and FF, every mode                  +11.3 / +7.1 ps        at least 0
placed logic cells, spares apart               70,579                 at most 82,000
block / standard cells, 1.125 GHz workload     61.3 / 26.2 mW         at most 88 / 33 mW
block / standard cells, 1.25 GHz workload      71.6 / 32.7 mW         at most 103 / 44 mW
static IR at 1.25 times each grade's           1.05 / 1.03%,          at most 3%
workload, VDD / VSS                            1.19 / 1.22%
registers of ``clk`` and ``clk_ctrl``          within 19.9 ps         within 30 ps
spares                                         1.82% of the logic's   1.5% to 2%, within
                                               area, within 19.12 um  about 20 um
decap                                          65.9 pF                in the free sites,
                                                                      stated
global route                                   no overflow            no overflow before
                                                                      detailed routing
=============================================  =====================  =====================

The block's power is its standard cells, the SRAM views' own 4.1 mW and the SRAM estimates (31.0
mW at 1.125 GHz). The derivative's estimates add up to 48.2 mW at 1.125 GHz and 53.6 mW at 1.25
GHz, and its block budget is the standard cells' budget with those and the views' own power on
top.

At the first full pass (runs 80 and 81, sign-off's whole runs of both grades on the routed layout
after the ECO stage) the derivative measured:

=============================================  =====================  =====================
figure                                         2K derivative budget   first full pass
=============================================  =====================  =====================
setup at SS, every mode, 1.25 / 1.125 GHz      at least 0 at each     +29.6 / +118.6 ps
                                               grade
hold at SS and FF, every mode                  at least 0             +1.5 ps (FF, shift)
placed logic cells, spares apart               at most 82,000         80,448
block / standard cells, 1.125 GHz workload     at most 88 / 33 mW     79.8 / 28.8 mW
block / standard cells, 1.25 GHz workload      at most 103 / 44 mW    92.5 / 36.0 mW
static IR at each grade's workload, VDD / VSS  at most 2.4% (3% at    0.61 / 0.72%,
                                               1.25 times)            0.80 / 0.87%
registers of ``clk`` and ``clk_ctrl``          within 30 ps           within 53.9 ps, open
spares                                         1.5% to 2%, within     1,648 cells; share and
                                               about 20 um            reach not measured
decap                                          in the free sites,     not measured
                                               stated
global route                                   no overflow before     no overflow
                                               detailed routing
=============================================  =====================  =====================

The static drop is sign-off's, at each grade's workload against the 2.4% that the 3% rule gives
there. The IR report at 1.25 times the workload, the spare-cell checks and the decap report have
not run on the derivative. Sign-off's ``clocks`` check fails at both grades on the port skew of
``clk``, 50.7 ps against 5% of the period, which the budget did not list.

The main risks are routing in the lane channels and across the bank, where each 256x256 has 520
signal pins, about twice a 256x128's, and the block's netlist moved by the new parameters, which
the block's synthesis netlist and ``final.def`` must show unchanged. The testbench measures the
commit's lead before a searched line's last beat again, and meets the unknown SRAM rows by loading
every entry. Run time grows too. ``make signoff`` runs six configurations, about three and a half
hours from a clean checkout, while CI keeps its 20-minute aim with the derivative's flow through
placement.

Power grid
----------

M1 and M2 follow the rows. M5 and M6 form a mesh that also crosses the SRAMs' M4 supply pins, M7
straps use only the block's own tracks, and M8 and M9 form the top mesh. The M7 straps stand on
tracks 96 (VDD) and 112 (VSS) of every 192, so both rails cross every SRAM, ten of the eleven
equally often, and both have a strap within 3.8 um of the core's east edge. An earlier pair on tracks 96
and 160 left VSS without an M7 strap over the two easternmost 256x32 SRAMs and along the east
edge, where VSS then dropped 43% more than VDD. M8 and M9 alternate the two rails every 3.125 um,
with VDD outermost at every edge, so VDD has one strap more on each of them. Supply enters only at
C4 bumps at block coordinates (25 + 50i, 25 + 50j) um, VDD where i + j is even and VSS where it is
odd, and every copy of the block is placed at that phase of the bump grid. A bump feeds the M9
straps inside a 16 um square around its centre, and nothing else is a feed point.

The IR limit is 3% per rail at 1.25 times the peak workload's power, so the analysis at the
workload's power must show at most 2.4% (16.8 mV of the 0.7 V typical supply). We split it as
6 mV for M9 and M8 from the bumps, 6 mV for the M7 to M5 mesh and 4.8 mV for the M2 and M1 rails.
The specification states the SRAMs' power as 4.0 mW for each 256x128, 1.5 mW for each 256x32 and
3.0 mW for each 64x256, so 31.0 mW for the eleven. Sign-off adds each stated figure to the
macro's own Liberty power (about 3.2 mW each at the workload's activity), so its power and IR
analyses count the SRAMs at about 65.9 mW, over twice their stated figures. The drop it reports is
therefore pessimistic in the SRAM columns.

Decap cells fill about a third of the rows' free sites, placed before detailed routing in the rows
where the grid analysis finds the largest drop. That analysis feeds the grid at the bumps and
counts the clock tree at its full rate, two transitions a cycle, and the rest of the logic at the
workload's activity, so it ranks first the rows between the SRAM columns and along the north
edge, where the SRAMs, the tree's leaf buffers and the busiest logic draw on the longest way from
a bump. The rest of the free sites keep filler, and room for later repair. The kit's Liberty has no
decap model, so we simulated the cells' netlists with the kit's models (``make decap-report``,
``runs/decap_report.rst``): 0.0659 fF a fin, or 3.96 fF for a DECAPx10. The 29,187 decap cells
hold 1,000,000 fins and 65.9 pF. Sign-off's power at the workload gives the switched capacitance
of a cycle as P / (V^2 f), 67.8 pF for the standard cells' 37.4 mW of dynamic power and 187.5 pF
for the whole block with its SRAM estimates, so the decap is about one cycle's charge of the
logic. It leaks 0.28 uW at the typical corner by simulation. Sign-off's power check counts no
decap, since the cells have no Liberty, and its leakage rose from 1.521 mW in release 1.0 to
1.526 mW with the spare cells.

Timing exceptions
-----------------

The constraints (``constraints/``) hold three kinds of exception. Each has its reason beside it
in the SDC.

=================================  ==================================================================
exception                          reason
=================================  ==================================================================
``set_max_delay`` from             The resets are asynchronous at the pin. Each pin is bounded to one
``rst_n``, ``ctrl_rst_n``,         period of the clock that its flops run on (``tck`` in shift), and
``trst_n``, with hold false        its release is timed at the synchronizer (``trst_n`` is released
                                   only with ``tck`` stopped or TMS high).
``set_max_delay`` to the first     The MBIST run bit and the MBIST status cross between ``tck`` and
stages of ``u_mbist.u_run_sync``   ``clk`` through two-flop synchronizers. Each crossing is bounded to
and ``u_tap.u_status_sync``,       one core period of the grade, and the first stage may capture
with hold false                    either value, so it has no hold check. In shift both ends run on
                                   ``tck``, so the bound there is one ``tck`` period, as the
                                   resets' is (review L3).
=================================  ==================================================================

In ``func`` and ``mbist`` the synchronizer paths join unrelated clocks. In ``shift`` both ends run
on ``tck``, so the hold exception there is a false path inside one clock, which needs a proof:

* ``u_mbist.u_run_sync`` feeds only the sequencer's edge detector. In shift that register is a scan
  flop with ``scan_en`` high, so it loads its scan input and ignores the synchronizer.
* ``u_tap.u_status_sync`` feeds only the TAP's MBIST register, which captures it in Capture-DR of
  an MBIST instruction. Scan shift does not use the TAP, and the value it would capture is the
  scan data that the sequencer's flops hold while they shift.
* Neither synchronizer is in a chain, so a wrong value in either is never shifted out. When
  ``scan_mode`` falls, ``rst_n`` clears the sequencer, and both synchronizers refill from
  functional values within two cycles of their clock.

So a hold miss on these paths in shift can change no value that shift or the following reset
uses.
