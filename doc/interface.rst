Kloten-ECC interface
====================

Kloten-ECC sits between one DDR5 subchannel's PHY read FIFO and the memory controller's read
buffer. It takes each line as two 320-bit half-bursts, checks and corrects both codewords, and
returns the line as two 256-bit beats with a tag and a status. Firmware sets it up over
AXI4-Lite, and the TAP runs the memory BIST. This document gives everything that can be seen at
the ports and registers. The plan (``doc/plan.rst``) explains how it is built.

Ports
-----

Every port except the TAP, the scan ports and the resets is synchronous to ``clk`` or
``clk_ctrl``. ``clk_ctrl`` is ``clk`` divided by two outside the block, with rising edges aligned
at our pins.

=================  =====  ======  ========  ==================================================
port               dir    width   clock     meaning
=================  =====  ======  ========  ==================================================
clk                in     1                 core clock, 1.125 GHz
clk_ctrl           in     1                 control clock, 562.5 MHz, from ``clk``
rst_n              in     1       async     core reset, active low
ctrl_rst_n         in     1       async     control reset, active low
rd_valid           in     1       clk       a half-burst is on ``rd_*`` in this cycle
rd_half            in     1       clk       0 for the first half-burst of a line, 1 for the second
rd_tag             in     8       clk       line tag
rd_data            in     320     clk       half-burst data (format below)
rdo_valid          out    1       clk       a beat is on ``rdo_*`` in this cycle
rdo_last           out    1       clk       second beat of the line
rdo_tag            out    8       clk       line tag
rdo_status         out    2       clk       line status (table below)
rdo_data           out    256     clk       beat data
rdo_ready          out    1       clk       high once the core is out of reset
rdo_credit         in     1       clk       one pulse returns one beat of credit
s_axi_awvalid      in     1       clk_ctrl  AXI4-Lite write address
s_axi_awready      out    1       clk_ctrl
s_axi_awaddr       in     16      clk_ctrl
s_axi_wvalid       in     1       clk_ctrl  AXI4-Lite write data
s_axi_wready       out    1       clk_ctrl
s_axi_wdata        in     32      clk_ctrl
s_axi_bvalid       out    1       clk_ctrl  AXI4-Lite write response
s_axi_bready       in     1       clk_ctrl
s_axi_bresp        out    2       clk_ctrl
s_axi_arvalid      in     1       clk_ctrl  AXI4-Lite read address
s_axi_arready      out    1       clk_ctrl
s_axi_araddr       in     16      clk_ctrl
s_axi_rvalid       out    1       clk_ctrl  AXI4-Lite read data
s_axi_rready       in     1       clk_ctrl
s_axi_rdata        out    32      clk_ctrl
s_axi_rresp        out    2       clk_ctrl
irq                out    1       clk_ctrl  interrupt, active high, level
tck                in     1                 TAP clock, 50 MHz, asynchronous
tms                in     1       tck       TAP mode select
tdi                in     1       tck       TAP data in
tdo                out    1       tck       TAP data out, changes on the falling edge of ``tck``
trst_n             in     1       async     TAP reset, active low
scan_mode          in     1       static    test mode: ``tck`` clocks every scan flop
scan_en            in     1       tck       scan shift enable
scan_in            in     16      tck       scan chain inputs
scan_out           out    16      tck       scan chain outputs
=================  =====  ======  ========  ==================================================

The AXI4-Lite port has no ``AWPROT``, ``ARPROT`` or ``WSTRB``. Every write is a full 32-bit word.
``scan_mode`` and ``scan_en`` must be low in mission mode.

Line format
-----------

A line is two half-bursts in consecutive cycles, first ``rd_half`` = 0 and then ``rd_half`` = 1,
with the same tag. Each half-burst is one RS(40,32) codeword over GF(2^8) with the primitive
polynomial x^8 + x^4 + x^3 + x^2 + 1. DQ q of device d in beat t is ``rd_data[40*t + 4*d + q]``.
Symbol i = 4d + q of the codeword is that DQ over the eight beats, with beat t as bit t of the
symbol. Devices 0 to 7 carry the 32 data symbols and devices 8 and 9 the eight check symbols.
A codeword is valid when its eight syndromes are zero:

   S_j = sum over i = 0..39 of c_i * alpha^(i*j),   j = 0..7,   alpha = 0x02

so the controller's encoder chooses symbols 32 to 39 to make every S_j zero.

Each codeword leaves as one beat. Beat bit 32t + i is symbol i bit t, for the 32 data symbols,
which is ``rd_data[40*t + i]`` of the half-burst with devices 8 and 9 left out. The first
half-burst leaves as the beat with ``rdo_last`` = 0 and the second with ``rdo_last`` = 1.

Status codes
------------

==========  ============================  ===================================================
code        name                          meaning
==========  ============================  ===================================================
0           clean                         both codewords had zero syndromes
1           corrected                     corrected in line or by the decoder
2           corrected by the trial bank   an aliasing pattern of the on-die code was removed
3           poisoned                      not correctable, or lost (the data is all zeros)
==========  ============================  ===================================================

Both beats of a line carry the same status and tag.

What is corrected
-----------------

With no device marked:

* An error confined to one device (up to four symbols) is corrected in line.
* Up to two symbol errors anywhere in a codeword are also corrected in line. Two devices with one
  bad DQ each therefore cost no throughput.
* Otherwise the line goes to the decoder, which corrects up to four symbol errors in each
  codeword over several devices. A codeword it cannot decode makes the line poisoned.

The two codewords of a line are judged separately, and the line is corrected in line when both
codewords are.

With a device marked (``CONFIG.mark_en``):

* An error confined to one device, marked or not, is corrected in line.
* An error in the marked device plus exactly one other symbol is corrected in line.
* A codeword that fits both an unmarked device alone and the marked device plus one symbol outside
  that device is not corrected in line, since a codeword of weight nine joins the two fits and
  either may be wrong. With the symbol inside that device the two fits are one word.
* Otherwise the line goes to the trial bank. The bank tries every table pattern on each of the
  nine unmarked devices. If exactly one trial leaves a remainder that fits the marked device, the
  line is corrected (status 2). No fit or several fits make the line poisoned.
* The decoder is not used.

A line is judged with the mark that was in effect when its second half-burst entered. Changing
``CONFIG`` with lines in flight is allowed; each line keeps the mark it entered with.

Read-data output and credits
----------------------------

The block sends a beat only with credit. Each cycle in which ``rdo_credit`` is high returns one
beat of credit. A pulse in cycle n adds its credit to the count from cycle n + 2, and a beat takes
its credit in the cycle before it is on ``rdo_*``. The credit count starts at zero after ``rst_n``.
``rdo_ready`` is low while the core is in reset and rises at the third ``clk`` edge after
``rst_n`` is released. The controller then returns its whole credit, one ``rdo_credit`` pulse per
beat. Pulses while ``rdo_ready`` is low are ignored. The count holds up to 255 beats, and a pulse that would
exceed it is ignored and counted as a protocol error.

A line whose second half-burst is captured at the end of cycle 0 and which is corrected in line
leaves with its first beat on ``rdo_*`` in cycle 6 and its second in cycle 7, if the count holds
two credits in cycle 5. In-line beats have priority for the output cycle and never contend with
each other; a credit already taken by a held or pending beat is not given back. A line that cannot be corrected in line, or that finds fewer than two credits, is held in
the 64-entry line buffer. Held lines leave in cycles that the in-line stream leaves free. Beats of
a held line may interleave with in-line beats, but never with the beats of another held line.
Lines can therefore leave out of order.

No line is dropped. A line that needs the buffer when all 64 entries are in use has its tag set in
the pending-poison vector, and two poisoned beats are sent for that tag later. An entry is free
from the cycle in which its line's first beat is on ``rdo_*``, so a line decided in that cycle is
stored. The same applies to
lines that arrive during MBIST, lines held when MBIST starts, and lines with a protocol error. When
held lines and pending-poison tags both wait, the egress alternates between them. The egress takes
its next held or pending line into its two-beat output stage once that stage is free, that is in
the cycle in which the previous held or pending line's last beat is on ``rdo_*`` (or as soon as a
line waits, with the stage empty), without waiting for credit; the line then waits in the stage
for its credit. A line taken in cycle t leaves with its beats in cycles t + 2 and t + 3 if the
count holds a credit in cycle t + 1. A pending-poison tag is taken no earlier than two cycles after
its bit is set, and no take follows another within three cycles. Pending-poison tags leave lowest
tag first among those whose bits were set two cycles before the cycle of the take.

Read-return protocol errors
---------------------------

The link has no backpressure. These are protocol errors:

* a first half-burst that is not followed in the next cycle by a second half-burst with the same tag
  (the first line is poisoned under its tag; a different-tag second half-burst is a lone second half),
* a second half-burst with no first half-burst in the previous cycle (poisoned under its own tag).

Each error is counted in ``CNT_PROTOCOL``, sets ``IRQ_STATUS.protocol`` and sends the tag's line
poisoned through the pending-poison vector. The tag's bit is set from the third cycle after a lone
second half-burst is on ``rd_*``, and from the fourth after a lone first half-burst. A second error
on a tag joins its poisoned line (one poisoned line, one log entry) while the tag still waits in
the vector, that is when its half-burst is on ``rd_*`` at least three cycles (a lone second half)
or four cycles (a lone first half) before the cycle in which the egress takes the tag. A later one,
also while the taken line still waits in the output stage for credit, sends a second poisoned
line for the tag. For example, with credit in hand and the egress idle, a lone first half-burst
of tag T in cycle 0 is taken in cycle 6 and its poisoned beats are on ``rdo_*`` in cycles 8 and 9;
a lone second half of T in cycle 2 or 3 joins it, and one in cycle 4 or later sends a second line. A tag must not be reused until its line has returned;
the block does not check this.

Latency
-------

======================  ==================================  ==========================
case                    measured from / to                  cycles
======================  ==================================  ==========================
clean or in line        capture of the second half-burst    7 (second beat on the pins
                        to capture of the last beat         in cycle 7)
full trial search       the same, uncontended               at most 9 * 1024 / LANES + 150
decoder                 the same, uncontended               at most 60
======================  ==================================  ==========================

``LANES`` is 2 in this release, so a search takes at most 4,758 cycles.

Registers
---------

The registers sit in the core clock domain behind the AXI4-Lite slave. Addresses are byte
addresses and every register is 32 bits. Reserved bits read 0.

=======  ==============  ======  ======================================================
addr     name            access  fields
=======  ==============  ======  ======================================================
0x0000   ID              RO      0x4B45_0100
0x0004   CONFIG          RW      [0] mark_en, [7:4] mark_dev, [8] tables_valid
0x0008   STATUS          RO      [6:0] buffer entries in use, [8] search active,
                                 [9] MBIST active, [10] table write waiting
                                 (never reads 1 over AXI4-Lite),
                                 [23:16] the credit count
0x000C   IRQ_STATUS      RW1C    [0] corrected, [1] uncorrectable,
                                 [2] corrected log overflow,
                                 [3] uncorrectable log overflow, [4] pending poison,
                                 [5] protocol error or credit overflow,
                                 [6] injection done
0x0010   IRQ_ENABLE      RW      same bits as IRQ_STATUS
0x0014   INJECT_CTRL     RW      [0] arm, [1] continuous
0x0018   INJECT_BIT0     RW      [15] enable, [9:0] line bit
0x001C   INJECT_BIT1     RW      as INJECT_BIT0
0x0020   INJECT_BIT2     RW      as INJECT_BIT0
0x0024   INJECT_BIT3     RW      as INJECT_BIT0
0x0040   CNT_CLEAN       RW      lines returned clean
0x0044   CNT_INLINE      RW      lines corrected in line
0x0048   CNT_DECODER     RW      lines corrected by the decoder
0x004C   CNT_TRIAL       RW      lines corrected by the trial bank
0x0050   CNT_POISON      RW      lines returned poisoned, for any reason
0x0054   CNT_PENDING     RW      lines poisoned through the pending-poison vector
0x0058   CNT_PROTOCOL    RW      protocol errors and credit overflows
0x005C   CNT_SEARCH      RW      trial-bank searches started
0x0080   CLOG_STATUS     RW      [3:0] entries held (0 to 8), [8] overflow
0x0084   CLOG_DATA       RO      oldest corrected-log entry; a read removes it
0x0088   ULOG_STATUS     RW      as CLOG_STATUS, for the uncorrectable log
0x008C   ULOG_DATA       RO      oldest uncorrectable-log entry; a read removes it
0x0100   TBL_INDEX       RW      [9:0] pattern index of the staged entry
0x0104   TBL_CONTRIB0    RW      staged contribution bits [31:0]
0x0108   TBL_CONTRIB1    RW      staged contribution bits [63:32]
0x010C   TBL_CONTRIB2    RW      staged contribution bits [95:64]
0x0110   TBL_CONTRIB3    RW      staged contribution bits [127:96]
0x0114   TBL_POS         RW      staged position word; a write commits the entry
=======  ==============  ======  ======================================================

An access to any other address is answered SLVERR, and a read returns 0. An access whose address
is not a multiple of 4 is answered SLVERR. A write to a read-only register (ID, STATUS, CLOG_DATA,
ULOG_DATA) is answered OKAY and changes nothing, so a write removes no log entry. Every register
but ID reads 0 after ``rst_n``, the table staging registers included.

``CONFIG.mark_dev`` names the failed device (0 to 9). A write with ``mark_en`` = 1 and
``mark_dev`` above 9 leaves ``mark_en`` at 0 and keeps ``mark_dev`` as written. ``tables_valid``
is set by firmware after it has loaded the tables and is cleared by the hardware when MBIST
starts. It is taken in the cycle a line is decided (cycle 5 of the latency) and again when a held
line reaches the head of the trial queue, not when the second half-burst enters as the mark is. While it is 0, a line that
needs the trial bank is poisoned at once (log cause 3). A line already held in the trial queue when
the bit is cleared is poisoned when it reaches the head of the queue, after any search that is
running, with the same log entry. Either way the line counts in ``CNT_PENDING`` and sets
``IRQ_STATUS`` bit 4, a line poisoned at once when its tag enters the pending-poison vector and a
held line when its first beat leaves.

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. Writing 1 to an
``IRQ_STATUS`` bit clears it. Status bits 0 and 1 are set whenever an entry is offered to the
corrected or the uncorrectable log, and bit 4 whenever a tag enters the pending-poison vector or the
first beat of a held line leaves that was poisoned because the tables were not valid.

The counters saturate at 2^32 - 1. A write of any value clears a counter.

Fault injection
---------------

Injection proves the report path, as the reference document "Automotive chip functional safety
mechanisms, from lockstep to fault injection" describes in section 6.1. Each enabled
``INJECT_BITn`` names one bit of the incoming line: bits 0 to 319 are ``rd_data`` of the first
half-burst and 320 to 639 of the second. A slot that names a bit from 640 to 1023 flips nothing. The bits are flipped after the input flops and before the
syndrome unit, so the line is corrected and reported as if it had arrived with those errors. With
``arm`` set, the next first half-burst that enters is injected, also one that turns out to be a
lone first half (the line after it is then not injected), and ``arm`` clears itself, which also
sets ``IRQ_STATUS.injection``. With ``continuous`` set, every line is injected until it is
cleared; with both set, ``arm`` clears after the first line.
Slots that name the same bit flip it once. A line that arrives with errors at exactly the
injected bits is therefore reported clean.

Logs
----

The corrected log and the uncorrectable log are kept apart. Each holds 8 entries, oldest first. A
log that is full drops the new entry and sets its overflow bit, which any write to its status
register clears. A read of ``CLOG_DATA`` or ``ULOG_DATA`` returns the oldest entry and removes it,
or returns 0 when the log is empty.

=======  ======================================================
bits     field
=======  ======================================================
[31]     valid
[30:28]  source
[27:24]  device (15 when none)
[23:16]  tag
[15:0]   info
=======  ======================================================

======  ==============  ==================================================  ===================
source  log             event                                               info
======  ==============  ==================================================  ===================
0       corrected       in line, each codeword within one device            symbols corrected
1       corrected       in line, a codeword beyond one device (marked       symbols corrected
                        device plus one symbol, or two symbols with no
                        mark)
2       corrected       decoder                                             symbols corrected
3       corrected       trial bank, one hit                                 pattern index
4       uncorrectable   decoder failure                                     0
5       uncorrectable   trial bank, no hit                                  0
6       uncorrectable   trial bank, several hits                            hit count, at
                                                                            most 1,023
7       uncorrectable   pending poison                                      cause: 0 buffer full,
                                                                            1 MBIST, 2 protocol,
                                                                            3 tables not valid
======  ==============  ==================================================  ===================

"Symbols corrected" counts the symbols whose value changed, check symbols included, over both
codewords. A line corrected in line logs source 1 when either codeword needed the marked device
plus one symbol or two symbols, else source 0, also when each codeword was within a different
device. Its device is that of codeword 0's correction, or codeword 1's when codeword 0 was clean:
the device corrected, the device of the extra symbol with a mark, or the device of the lower of the
two symbols without one. Source 3 gives the device on which the pattern hit.

Trial tables
------------

The tables hold 1,024 patterns. Pattern k sits in memory pair k mod 4 at address k / 4. An entry
is a 128-bit syndrome contribution and a 32-bit position word:

* The contribution is the 16 syndrome bytes of the pattern's bit errors placed in device 0, S_j
  of codeword c in bits [64c + 8j + 7 : 64c + 8j].
* The position word names up to three bits in fields {valid, pos[5:0]} at [6:0], [13:7] and
  [20:14]. Line bit p of a device is codeword p / 32, beat (p mod 32) / 4 and DQ p mod 4.

Firmware writes ``TBL_INDEX``, the four ``TBL_CONTRIBn`` words and then ``TBL_POS``. The write to
``TBL_POS`` commits the staged entry: both memories are written in the same cycle, at the next gap
between searches, and the write response comes after that. A commit therefore waits for a running
search to end (up to 4,708 cycles). It is decided 9 ``clk`` cycles before the searched line's last
beat leaves on ``rdo_*`` and written in the next cycle: ``rst_n`` falling before the decision
drops it, and after it does not. ``TBL_INDEX`` then steps by one, so a table loads as six writes an
entry after one write of ``TBL_INDEX``. The slave passes one access at a time and a ``TBL_POS``
write holds it until the entry is written, so every access issued behind a waiting commit waits
with it, up to 4,708 cycles, and STATUS[10] never reads 1 over AXI4-Lite. A commit that waits for
a search when MBIST stops it, or that is written while MBIST runs, is answered OKAY, and its entry
is lost with the rest of the tables.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1, with a 4-bit instruction register. ``trst_n`` resets it
asynchronously, with or without ``tck``.

=======  ========  ==============================================================
IR       name      data register
=======  ========  ==============================================================
0001     IDCODE    32 bits, 0x04B4_5001 (the manufacturer field is 0 until integration)
1000     MBIST     16 bits, below
1111     BYPASS    1 bit; every other code selects BYPASS as well
=======  ========  ==============================================================

The MBIST register captures {fail[10:0], pass, done, running, 0, run} (bit 0 is run) and updates
bit 0 as run. Each status bit crosses into ``tck`` through a synchronizer of its own, and done is
captured one ``tck`` cycle after pass and fail, so a capture that reads done = 1 also reads the
result. A rising edge of run, seen through a two-flop synchronizer in the core clock, starts
March C- on all 11 memories at ``clk``. Fail bits 0 to 3 are the syndrome tables, 4 to 7 the
position tables and 8 to 10 the line-buffer memories. The memory BIST that section 4.1 of
"Automotive chip functional safety mechanisms, from lockstep to fault injection" describes is the
same March algorithm. Run must return to 0 before another run can
start. Run returning to 0 while MBIST runs stops the walk at once, as ``trst_n`` does, and running,
done and pass read 0. ``rst_n`` stops a running BIST and clears the edge detector, so a run bit
that is already 1 after reset starts nothing; the MBIST register then reads running, done and
pass 0, and run keeps its value.

When MBIST starts, the trial bank stops its search, and every held line whose first beat has not
left has its tag moved to the pending-poison vector. A held line whose first beat has left sends
its second beat from flops. Lines that arrive during MBIST are poisoned. MBIST clears
``CONFIG.tables_valid``, because the memories are left with the March background. Firmware must
reload the tables and set the bit again.

Where requests meet
-------------------

==============================================  =================================================
case                                            outcome
==============================================  =================================================
table commit during a search                    waits for the search to end; the next search
                                                waits for the commit
two lines want the output in one cycle          the in-line line wins; held lines wait
in-line line finds fewer than two credits       it is held, already corrected, and leaves later
line needs the buffer and all entries are used  pending poison for its tag
mark written or cleared with lines in flight    each line keeps the mark it entered with
MBIST started with lines held                   held lines poisoned, except a line half sent
log full                                        new entry dropped, overflow set
AXI access during a core reset                  not accepted (ready low); one already accepted,
                                                or whose ready was high or rose within one
                                                ``clk`` period of the reset's assertion, is
                                                answered SLVERR
protocol error on the read-return link          the tag is poisoned (see above)
two AXI reads or writes at once                 the order between them is free
==============================================  =================================================

Resets
------

Each clock domain has its own reset, synchronized inside the block. No port accepts a transfer
while the logic behind it is in reset.

============  ==============================================================================
reset         effect of this reset alone
============  ==============================================================================
rst_n         Clears the datapath, line buffer, decoder, trial bank, MBIST sequencer,
              configuration (``tables_valid`` included), counters and logs. The memories keep
              their contents, and a table commit still waiting for a search is dropped. Lines
              in flight are lost, so the controller's read-return side must be reset with it.
              ``rdo_ready`` falls, ``rd_valid`` and ``rdo_credit`` are ignored and no beat leaves.
              The credit count restarts at 0. An AXI access that was already accepted is
              answered SLVERR. No ready rises at a ``clk_ctrl`` edge more than one ``clk``
              period after ``rst_n`` falls, until the reset ends. A ready that is high when
              ``rst_n`` falls, or that rises within that period, stays high for one ``clk_ctrl``
              cycle, and that access is answered SLVERR. ``rdo_ready`` rises at
              the third ``clk`` edge after ``rst_n`` is released, and the read-return side keeps
              ``rd_valid`` low until ``rdo_ready`` is high.
ctrl_rst_n    Clears the AXI slave and ``irq``. An access in progress is abandoned without a
              response, but a response that is already valid when ``ctrl_rst_n`` falls stays
              valid until the next ``clk_ctrl`` edge and completes there if the master takes it.
              The slave accepts nothing new until the core has finished or cancelled
              the old access, and a request that the reset does not stop in time reaches the
              core with the address and data that the master sent. Configuration, counters,
              logs, ``IRQ_STATUS`` and ``IRQ_ENABLE`` are kept, so ``irq`` returns when the
              reset ends, and traffic continues.
trst_n        Puts the TAP in Test-Logic-Reset at once. A running MBIST stops, and the memories
              return to the datapath with undefined contents, as after any MBIST.
============  ==============================================================================

An access in the first cycle after any reset ends is served normally.

2K-pattern derivative
---------------------

``kloten_ecc_2k`` holds 2,048 table patterns where the block holds 1,024. It has the block's ports,
line format, status codes, protocol, latencies, registers, logs and TAP, and everything above
holds for it but for the differences below.

===========================  ==============================  ====================================
item                         ``kloten_ecc``                  ``kloten_ecc_2k``
===========================  ==============================  ====================================
``ID`` (0x0000)              0x4B45_0100                     0x4B45_0200
TAP IDCODE                   0x04B4_5001, part number        0x04B4_6001, part number 0x4B46
                             0x4B45
``TBL_INDEX`` (0x0100)       [9:0], wraps at 1,024           [10:0], wraps at 2,048
corrected log, source 3,     entry index 0 to 1,023          entry index 0 to 2,047 (11 bits)
info field
full trial search            at most 4,758 cycles            at most 4,758 cycles
                             (``LANES`` = 2)                 (``LANES`` = 4)
entries loaded before        every entry                     every entry, 2,048
``tables_valid``
===========================  ==============================  ====================================

Entry k sits in memory pair k mod 4, at row (k mod 1024) / 4, in the low half of the row for k
below 1,024 and in the high half from 1,024 on (half k / 1024). The low half is bits [127:0] of
the syndrome memory and [31:0] of the position memory, the high half bits [255:128] and [63:32].
Entry 1,029, for example, is the high half of row 1 of pair 1. An entry keeps the block's format
of contribution and position word, and MBIST fail bits 0 to 3 and 4 to 7 name the same pairs.

Firmware must load all 2,048 entries before it sets ``tables_valid``, after power-up and after
MBIST alike, because an entry that was never written holds unknown bits. Where it has no pattern,
it writes zeros. A zero entry never hits, because a zero trial leaves a line's syndromes as they
were, and the bank only takes lines whose syndromes the in-line corrector could not fit with the
device marked.

The memories have no write mask, so a commit reads the entry's row and writes it back two cycles
later with the staged entry merged into its half. A commit waits for a running search as in the
block and is decided the same 9 ``clk`` cycles before the searched line's last beat leaves on
``rdo_*``. The derivative's testbench measures this lead.
