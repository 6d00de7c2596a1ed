.. ---------------------------------------------------------------------------
.. specification.rst: Maas-Ymir TXS specification and plan
.. ---------------------------------------------------------------------------

==================================
Maas-Ymir TXS Specification
==================================

1  Design
=========

Maas-Ymir TXS is the eCPRI uplink transmit sequencer of an O-RAN radio unit,
built in ASAP7. The chip carries two of them, one per 100GbE fronthaul port.
Eight lane partitions take frequency-domain IQ from their beamformer clusters,
scale it by a gain per stream, compress it to 9-bit block floating point and
write it into sixteen section banks at the top. The top reads the banks in
schedule order, wraps the data in Ethernet, eCPRI and O-RAN U-plane headers,
and sends 512-bit words to the MAC. Gains, stream identifiers, schedule, MTU
and header template arrive as configuration packets on a separate stream.

The design has two levels. The lane is hardened once and placed eight times.
The cell counts below are planning estimates.

==================  ==========  ======================  ==============  =============
Level               Module      Instances               Planned cells   Sign-off name
==================  ==========  ======================  ==============  =============
Lane partition      txs_lane    u_lane0 to u_lane7      14,500 each     txs_lane
Top                 txs         1                       17,000 own      txs
==================  ==========  ======================  ==============  =============

The top contains the following SRAMs, all from the ASAP7 fakeram set.

=====================  =====  ============================================
Macro                  Count  Use
=====================  =====  ============================================
fakeram7_256x256       16     section banks, two per lane
fakeram7_128x64        1      section schedule, two pages of 64 entries
fakeregfile_64x64      8      egress FIFO, 64 words of 512 bits
=====================  =====  ============================================

The write queue depth ``WQ_DEPTH`` is a constant of the package ``txs_pkg``,
because a hardened block takes no parameter override. It is 6, and any depth
from 2 to 6 is legal (section 9.2).

1.1  Data flow
--------------

The lane pipeline runs on ``lane_clk`` from the IQ input to the write queue,
and on ``core_clk`` from the queue to its north ports. The top runs on
``core_clk`` from the bank write registers to the egress FIFO, and on
``eth_clk`` after it. The units are listed below in data-flow order.

======================  ===========  ==================================================
Unit                    Clock        Function
======================  ===========  ==================================================
Ingest                  lane         AXI4-Stream skid buffer, symbol and stream marks
Gain                    lane         signed 16 x unsigned 16 radix-4 Booth, 3 stages
Block floating point    lane         4-bit exponent and 24 mantissas of 9 bits per PRB
Packer                  lane         PRBs of a section into 256-bit words
Write queue             lane, core   dual-clock FIFO of ``WQ_DEPTH`` words
Bank write port         core         ``bw_*`` and ``sec_*`` from the queue head
Bank write stages       core         two register stages per lane (WS1, WS2)
Bank trackers           core         state of each of the 16 banks
Read sequencer          core         walks each symbol in fill order
Next-read loop          core         pointer add, busy check and select, one read a cycle
Bank read mux           core         2:1 per pair, 8:1 tree, read data register
Frame builder           core         headers, byte alignment, MTU split
Egress FIFO             core, eth    8 two-clock macros and a frame-length queue
Egress port             eth          AXI4-Stream master with a skid buffer
Configuration decoder   eth, core    packets on ``cfg_in``, answers on ``cfg_out``
======================  ===========  ==================================================

2  Lane function
================

2.1  IQ input
-------------

Each lane takes four beam-layer streams on one AXI4-Stream input, one sample a
beat. The streams of a symbol arrive one after another, and each stream is one
section that ends with TLAST. A stream may be left out, and the streams present
arrive in increasing stream number. The fields of a beat are listed below.

================  ==========================================================
Field             Meaning
================  ==========================================================
tdata[15:0]       I, signed 16-bit
tdata[31:16]      Q, signed 16-bit
tuser[0]          start of symbol (sos), set on the first beat of a symbol
tuser[3:2]        stream number, sampled on the first beat of each section
tuser[7:4]        symbol tag, sampled on the sos beat
tuser[15:8,1]     ignored
tlast             last beat of a section
================  ==========================================================

The symbol tag is the low four bits of the O-RAN symbolId, equal to
``sym_num[3:0]`` of the strobe for that symbol.

After a reset the lane accepts and discards every beat until the next sos beat.
A section holds at most 256 words (292 PRBs). The lane closes a section at TLAST
or when word 255 is full, whichever comes first. Beats after the close and
before TLAST are discarded (late TLAST). A TLAST that ends a partial PRB pads
that PRB with zero samples (early TLAST). A fifth section in one symbol is
discarded up to its TLAST, and a start-of-symbol flag on any of its later
beats is ignored, as on the later beats of every section. Each of these cases is counted inside the lane. The lane counters
are not readable through the register map.

2.2  Gain
---------

Each sample is scaled by the gain of its stream. I and Q are scaled alike:

.. code-block:: text

   y = sat16((x * g + 2^14) >>> 15)

Here x is the signed 16-bit sample, g is the unsigned gain in UQ1.15 (0x8000 is
1.0, 0xFFFF is just under 2.0), and sat16 saturates to the signed 16-bit range.
The multiplier is a radix-4 (modified) Booth array with three pipeline stages.
It follows the published unified signed/unsigned scheme, in which a
sign-control unit and a line of multiplexers let one array take a signed or an
unsigned operand. Here the sample is signed and the gain is the unsigned
operand. The gain of every stream is 0x8000 after reset.

2.3  Block floating point
-------------------------

A PRB is 12 consecutive samples of a section, taken as 24 values in the order
I0, Q0, I1, Q1 to I11, Q11. For each value v, need(v) is the smallest width w
with -2^(w-1) <= v < 2^(w-1). The exponent and mantissas are:

.. code-block:: text

   e = max(0, max(need(v)) - 9)        e in 0..7
   m = v >>> e                         9-bit two's complement, floor

A PRB is 28 bytes. Byte 0 is ``{4'b0000, e[3:0]}``. Bytes 1 to 27 hold the 24
mantissas as one big-endian bit stream in the order above, so bit 8 of I0 is
bit 7 of byte 1.

2.4  Packing
------------

PRB p of a section occupies section bytes 28p to 28p + 27. Section byte b is
placed in word b / 32 at byte lane b mod 32, which is bits
8(b mod 32) + 7 to 8(b mod 32) of the word. Words are written in order from
address 0, and the last word of a section is padded with zero bytes. A full
section of 256 words is 8,192 bytes, which is 292 PRBs and 16 bytes of
padding. With each word the lane reports in ``sec_prbs`` the number of PRBs
whose 28 bytes lie wholly in words 0 to the current address. On the last word
this is the section total.

2.5  Banks and write queue
--------------------------

Lane N owns banks 2N and 2N + 1. A section of stream s goes to bank
2N + (s mod 2). The lane core side keeps a free flag for each of its two banks.
Before it writes word 0 of a section to a bank it waits for that bank's flag,
clears the flag with word 0, and sets it again when ``rel_valid`` arrives with
``rel_bank`` naming the bank. Both flags are set by a core reset and are not
changed by a lane reset.

The write queue carries one word per entry with its address, first and last
flags, stream, tag and PRB count. Its pointers count through 2 x ``WQ_DEPTH``
positions in a centred part of the 4-bit reflected Gray sequence. Position p of
a queue of depth D is sent as the code of sequence index 8 - D + p, so the wrap
changes one bit at every depth from 2 to 6. Each pointer crosses through a
2-stage synchronizer. When the queue is full the whole lane pipeline stalls and
``iq_tready`` falls through the skid buffer.

2.6  Gain update
----------------

Gain writes go into an inactive copy of the four gains in the lane core
domain. A commit (``cfg_commit``) raises ``cfg_busy`` and flips a toggle that is
synchronized into ``lane_clk``. Each beat keeps the value of that toggle at
which it was taken at the port. The new gains apply from the first sos beat
taken at the port after the lane has seen the toggle change, and that beat is
scaled with them. Every beat taken before it is scaled with the old gains,
including a sos beat still held in the input buffer by a full write queue.
The lane is between symbols from the fourth TLAST of a symbol until the next
sos, in the order of beats at the port, and in its reset and discard states.
A lane that is between symbols when it sees the toggle change loads the gains
at once, unless its two-beat input buffer still holds a beat of the previous
symbol or a sos beat. The load then waits for those beats to leave, or comes
with the sos beat that takes the gains. After the load the lane returns an
acknowledge toggle, which clears ``cfg_busy``. The inactive copy does not
change while ``cfg_busy`` is high, so the lane samples a stable value
(qualified crossing).

The lane is online (``sec_online``) once it is out of reset and has accepted a
sos beat. The flag is cleared by a lane reset and by a core reset, and is
synchronized into ``core_clk``.

3  Top function
===============

3.1  Bank write stages and trackers
-----------------------------------

Write stage 1 (WS1) registers each lane's ``bw_*`` and ``sec_*`` at the lane's
north edge. Write stage 2 (WS2) registers WS1 next to the lane's bank pair and
drives the SRAM pins. A write held in WS2 during cycle n is performed at the
edge that ends cycle n. Writes are never refused.

Each bank has a tracker, updated from WS2 in the cycle of the SRAM write. Its
fields are: occupied, stream, tag, PRBs written, closed and total PRBs. Word 0
sets occupied, stream and tag and clears closed, every word updates PRBs
written, and the last word sets closed and total PRBs. A release by the
sequencer clears occupied. The sequencer releases only closed sections, or any
section of an offline lane.

3.2  Symbol strobes
-------------------

``sym_strobe`` is a one-cycle pulse on ``core_clk`` with ``sym_num`` valid in the
same cycle. It pushes ``sym_num`` into a strobe queue of 4 entries. A strobe
that finds the queue full is dropped and counted. The sequencer pops one entry
when it is idle and walks that symbol, so a walk that runs past the next strobe
keeps its own symbol number. The tag of a walk is ``sym_num[3:0]``.
``sym_strobe`` pulses once a symbol, at the radio's symbol pace, in TDD
downlink slots as well (section 7).

3.3  Walk
---------

At the start of a walk the sequencer takes a pending commit (section 4.4). It
then visits 32 positions in fill order, position p = 8 x stream + lane, which
is stream 0 of lanes 0 to 7, then stream 1 of lanes 0 to 7, and so on. Position
p uses lane p mod 8, stream p / 8 and bank 2 x lane + (stream mod 2).

At each position the sequencer compares the bank tracker with the expected
stream and the walk tag. Let d = (section tag - walk tag) mod 16. The outcomes
are listed below.

==========================================  ==============================================
Bank tracker at the position                Action
==========================================  ==============================================
lane offline                                skip at once, count skipped
occupied, d = 0 and same stream             consume the section
occupied, d in 8..15, or d = 0 and lower    older section: wait for it to close, release
stream                                      it unread, count stale, keep waiting (no
                                            budget is spent)
occupied, d in 1..7, or d = 0 and higher    expected section missing: skip, count skipped,
stream                                      keep the section for its own walk
not occupied                                wait while the walk's budget lasts, then skip
                                            and count overdue
==========================================  ==============================================

Each walk has a budget of ``OVERDUE`` core cycles for waiting, set at the
walk's start. It is spent only in cycles in which the walk waits at an empty
bank. Once it is spent, each further empty bank of the walk is skipped at once
and counted overdue. The wait for an older section at the walk's position
spends no budget, and it ends when that section closes and is released or when
its lane goes offline.

A section is passed when its tag is older than that of the walk in progress or
of the last walk (d in 8..15), or when it has that walk's tag at a position the
walk has left. Once a walk has ended, it has left every position. No section is
passed before the first walk after a core reset. A passed section is released
unread as soon as it is closed, whether a walk is in progress or not, and
counted stale. At the walk's position the walk releases it itself. A section
that a lane writes for a position already skipped, because the lane was
offline or the budget was spent, is therefore released when it closes, and no
lane waits for a later walk. A lane's release port carries one bank a cycle,
and the walk's own release goes first, then the release of an offline lane's
banks, then that of a passed section.

A position is scheduled when the active schedule page holds an enabled entry
for its lane and stream. The sequencer consumes a scheduled section by sending
it as frames (section 3.4) and releases the bank once the section is closed and
all its frames are issued. An unscheduled section is released unread once it
closes, so a stream that the schedule leaves out never holds its bank. After
position 31 the walk ends.

If a lane goes offline while its section is being consumed, the sequencer
finishes the frame in progress and at most two more frames of that section,
which it has already queued or prepared, then releases the bank whether the
section is closed or not, and moves on. Every other occupied bank of that lane
is released as well, so the lane can restart cleanly.

The banks to release are those that were occupied when the lane went
offline. The sequencer marks them at that moment and clears each mark with its
release, so a reset shorter than the frame in progress is still seen, and a
section that the lane starts after it returns is never released with the old
ones. The online flag reaches the sequencer one cycle after the lane's last
write beat has reached the bank tracker, because that beat can be word 0 of a
section that has already claimed its bank.

Note that the budget applies only to an empty bank. A section that has
started and stops growing without TLAST holds the walk at its position until
its lane goes offline, whether it belongs to the walk's symbol or is older.
``OVERDUE`` must be longer than the time a walk waits at empty banks. That time
is at most the latest start of a section of the walk's symbol after the walk
starts. At full load it is the latest start of a lane's first section after
its strobe, plus about 0.1 us for word 0 to reach the bank tracker. A walk of a
symbol without data lasts about ``OVERDUE`` core cycles, so walks keep pace
with the strobes when ``OVERDUE`` is shorter than a symbol.

3.4  Frames
-----------

A scheduled section is sent as one or more frames. The MTU counts the Ethernet
payload, which is 18 header bytes (eCPRI 8, O-RAN common 4, section 6) and
28 bytes a PRB, so the largest frame holds

.. code-block:: text

   n_mtu = floor((MTU - 18) / 28)

PRBs. If n_mtu is at least 273 and the section is closed with exactly 273 PRBs,
the whole carrier goes in one frame with numPrbu 0. Otherwise the section goes
in frames of n = min(n_mtu, 255) PRBs, the last one shorter, so numPrbu never
exceeds its 8 bits. A section closed with 0 PRBs sends no frame.

A frame starts only when all its PRBs are written, which is when PRBs written
minus the frame's first PRB is at least n, or when the section is closed (n is
then cut to the rest of the section). When n_mtu is at least 273 the first frame
of a section waits for the close, because only the total decides the numPrbu 0
case. numPrbu comes from the count that the lane reports, so a short or long
section never stalls the walk.

Each position keeps an 8-bit sequence counter (ecpriSeqid), which is 0 after a
core reset and advances by one with every frame of that position. Frames
that are discarded, at an eth reset or during the flush after a core reset,
advance the counter as well.

3.5  Frame format
-----------------

A frame is 36 + 28n bytes. The bytes are listed below in wire order, and
multi-byte fields are big-endian. Byte k of a frame is carried on
``egr_tdata[8(k mod 64)+7 : 8(k mod 64)]`` of beat k / 64.

=========  ===========================================  =========================================
Bytes      Field                                        Value
=========  ===========================================  =========================================
0-5        destination MAC                              ``DST_MAC``
6-11       source MAC                                   ``SRC_MAC``
12-13      TPID                                         0x8100
14-15      VLAN TCI                                     ``VLAN_TCI``
16-17      EtherType                                    0xAEFE
18         eCPRI revision, reserved, C                  0x10 (revision 1, C = 0)
19         eCPRI message type                           0x00 (IQ data)
20-21      eCPRI payload size                           14 + 28n
22-23      ecpriPcid                                    eAxC ID of the schedule entry
24         ecpriSeqid sequence                          position counter (section 3.4)
25         E bit and subsequence                        0x80
26         dataDirection, payloadVersion, filterIndex   0x10 (uplink, version 1, index 0)
27         frameId                                      ``sym_num[23:16]``
28         subframeId, slotId[5:2]                      ``sym_num[15:8]``
29         slotId[1:0], symbolId                        ``sym_num[7:0]``
30-31      sectionId, rb, symInc, startPrbu[9:8]        entry sectionId, 0, 0, startPrbu[9:8]
32         startPrbu[7:0]
33         numPrbu                                      n, or 0 for a whole 273-PRB carrier
34         udCompHdr                                    0x91 (udIqWidth 9, BFP)
35         reserved                                     0x00
36-        PRB data                                     28 bytes a PRB, as written by the lane
=========  ===========================================  =========================================

The strobe number is ``{frameId[7:0], subframeId[3:0], slotId[5:0],
symbolId[5:0]}``, so bytes 27 to 29 are ``sym_num`` as it is. startPrbu is the
entry's start PRB plus the index of the frame's first PRB in the section,
modulo 1024. Byte 30 is sectionId[11:4], and byte 31 is
``{sectionId[3:0], 1'b0, 1'b0, startPrbu[9:8]}``.

3.6  Next-read loop and busy check
----------------------------------

The next-read loop holds the read pointers in registers. In cycle n it adds,
compares, selects and drives the chosen bank's address and enable pins without
a further register, and the SRAM reads at the edge that ends cycle n. A write
held in WS2 during cycle n uses that same edge. A read of bank b in cycle n is
therefore stalled for one cycle when WS2 holds a write to bank b in cycle n.
The loop reads a copy of the WS2 valid and bank bits that is registered beside
it from WS1, so the compare needs no wire from the bank pair. Each bank's pins
take the WS2 write when it is valid, and the loop's read otherwise. No bank
ever sees a read and a write on one edge, and no read addresses a word that the
tracker shows unwritten.

The read data leaves the SRAM after the edge that ends cycle n and passes the
2:1 mux of its pair and the 8:1 tree into the read data register, which is
loaded at the end of cycle n + 1.

3.7  Egress FIFO and credit
---------------------------

The egress FIFO is 8 fakeregfile_64x64 macros side by side. Macro m holds bytes
8m to 8m + 7 of each 512-bit word and has its own write address, so a 32-byte
piece that straddles two FIFO words is written in one cycle. The frame builder
writes bytes under ``wmask_in`` in the cycle they arrive. The write pointer
counts the words that are complete and, after a frame's last beat, the frame's
partial last word. It moves by at most one word a cycle, so its Gray copy
changes one bit a step. When a frame's last beat completes two words, the
second is counted in the next cycle. Every frame starts on a word boundary.

A frame-length queue of 64 entries, built of flops, carries each frame's
length in bytes (14 bits) to the eth side. The length is pushed one cycle after
the frame's eighth word is counted, or after its last word if the frame has
fewer than eight, so the eth side never sees a length before those words. A
frame of up to eight words (512 bytes, 17 PRBs) is therefore whole in the FIFO
when the eth side starts it, and a longer frame starts eight words ahead of the
bank reads (section 9.3).

The sequencer issues a read only while the FIFO words that the issued reads
will fill, counting the partial word and the header, stay within 64 less the
words the eth side has not yet freed. The eth read pointer reaches the core
side through a Gray-coded synchronizer, and its delay only makes the credit
conservative.

3.8  Egress port
----------------

The eth side reads the FIFO into a 2-entry skid buffer that drives ``egr_*``.
It starts a frame once the frame's length entry is present and its first
word is committed. TKEEP is all ones except on the last beat of a frame,
where it has the low (length mod 64) bits set, or all ones if that is 0.
Within a frame ``egr_tvalid`` stays high in every cycle in which ``egr_tready``
is high.

4  Configuration
================

4.1  Packets
------------

Configuration packets arrive on ``cfg_in`` and every request is answered on
``cfg_out``. Both are 64-bit AXI4-Stream on ``eth_clk`` with ``tkeep`` all ones
on every beat. A request starts with a header beat, followed by ``count`` data
beats for a write. The response repeats the header with a status in place of
the reserved byte, followed by ``count`` data beats for a read, and sets TLAST
on its last beat. The header fields are listed below.

===========  ===============  =====================================
Bits         Request          Response
===========  ===============  =====================================
[63:56]      opcode           opcode
[55:48]      tag              tag
[47:40]      count            count
[39:32]      reserved         status
[31:0]       address          address
===========  ===============  =====================================

The reserved byte of a request is ignored. The opcodes are listed below.
Addresses count 64-bit words and increase by one for each data beat.

======  ========  ======================================================
Code    Name      Action
======  ========  ======================================================
0x01    WRITE     writes ``count`` (1 to 255) words from ``address``
0x02    READ      reads ``count`` (1 to 255) words into the response
0x03    COMMIT    arms every inactive copy
======  ========  ======================================================

A READ or WRITE with count 0 is answered BAD. COMMIT ignores count and
address.

The status codes are listed below. A request answered with any status but OK
changes nothing. The one exception is a WRITE whose TLAST comes early or late,
because the decoder writes each word as it arrives and does not buffer a whole
request. A TLAST on data beat j < count keeps words 1 to j - 1. A WRITE with no
TLAST on data beat count keeps words 1 to count - 1 and discards its further
beats up to TLAST.

======  ========  ==============================================================
Code    Name      Cause
======  ========  ==============================================================
0x00    OK
0x01    BUSY      a write to a locked copy, or a commit before the last is taken
0x02    REFUSED   a commit whose schedule page fails the order check
0x03    BAD       unknown opcode, bad address or access, length mismatch
======  ========  ==============================================================

A length mismatch is a write whose TLAST comes before or after its ``count``
data beats, or any other request that is not exactly one beat. A READ of a
write-only address, a WRITE of a read-only address and an MTU outside its
legal range are answered BAD.

4.2  Registers
--------------

The register map is listed below. Every register is 64 bits wide, and unused
bits are written as zero and read as zero. Where a register has an inactive
copy, a write goes to that copy and a commit moves it to the datapath.

===============  ==========  ======  ==============================  ============
Address          Name        Access  Fields                          Reset
===============  ==========  ======  ==============================  ============
0x0000-0x001F    GAIN        W, R    [15:0] gain UQ1.15              0x8000
0x0100           MTU         W, R    [13:0] bytes, 64 to 9000        1500
0x0101           DST_MAC     W, R    [47:0]                          0
0x0102           SRC_MAC     W, R    [47:0]                          0
0x0103           VLAN_TCI    W, R    [15:0]                          0
0x0104           OVERDUE     W, R    [15:0] core cycles              4096
0x0200-0x023F    SCHEDULE    W       entry, section 4.3              none
0x0300           STATUS      R       [0] commit pending,             0
                                     [1] active page
0x0301           SKIPPED     R       [15:0] count                    0
0x0302           OVERDUES    R       [15:0] count                    0
0x0303           STALE       R       [15:0] count                    0
0x0304           ABORTED     R       [15:0] discarded frames         0
0x0305           OVERFLOW    R       [15:0] strobe overflows         0
0x0306           REFUSALS    R       [15:0] refused commits          0
===============  ==========  ======  ==============================  ============

GAIN at address 4l + s is the gain of stream s of lane l. A write sets the
inactive copy, and a read returns the gain that the lane has taken. A commit
that a lane reset drops for that lane leaves its read value unchanged (section
6.3). MTU, DST_MAC, SRC_MAC, VLAN_TCI and OVERDUE read back their inactive copy, which is the
value last written. The counters saturate at 0xFFFF, are not cleared by a read,
and are cleared by a core reset. SKIPPED counts positions skipped because the
lane is offline or the bank holds a later section. OVERDUES counts empty banks
skipped once the budget is spent. STALE counts sections released unread
because their walk has passed them.

ABORTED counts the frames that the frame builder discards: the frame it is
writing when an eth reset reaches the core side, every frame built until the
release reaches it, and the frames built while the egress waits for its flush
after a core reset. Frames already written into the FIFO, the one cut on
``egr_*`` among them, are lost without a count.

4.3  Schedule
-------------

The schedule SRAM holds two pages of 64 entries. Addresses 0x0200 to 0x023F
always reach the page that is not in use, so the page being walked is never
written. The fields of an entry are listed below.

=========  ===============================
Bits       Field
=========  ===============================
[63]       enable
[58:56]    lane
[53:52]    stream
[47:32]    eAxC ID
[27:16]    sectionId
[9:0]      start PRB (startPrbu)
=========  ===============================

A page lists its entries from index 0, and the first entry with enable 0 ends
the list. A commit is refused unless the enabled entries are in strictly
increasing fill position (8 x stream + lane), so no position appears twice.
A page may leave positions out, and their sections are released unread at
their turn. A lane-major page, which lists stream 2 of lane 0 before stream 0
of lane 1, fails the check.

A commit always switches pages, so the page written before every commit must
hold the whole schedule, even when the commit is meant to change only gains.
The SRAM has no reset value. After a core reset every position is unscheduled
until the first commit, and the page named by the first commit must have been
written since that reset.

4.4  Commit and locking
-----------------------

COMMIT arms every inactive copy together: the gains, the schedule page with its
eAxC IDs, MTU, the template (DST_MAC, SRC_MAC, VLAN_TCI) and OVERDUE. Each
consumer switches at its own data boundary. A lane takes its gains at its next
symbol boundary (section 2.6). The sequencer takes the rest at the start of a
walk, or at once if it is idle with an empty strobe queue. A commit that
arrives during a walk is taken when the walk ends, by the next walk if a strobe
is queued. The response to a COMMIT is sent once the commit is armed, and
STATUS[0] stays set until every consumer has taken it.

From a commit until every lane has dropped ``cfg_busy`` and the sequencer has
taken the commit, the inactive copies are locked. A write to any of them, or a
further commit, is answered BUSY. Reads are always served.

5  Clocking
===========

5.1  Clocks and modes
---------------------

There are three clock domains, all asynchronous to each other. The SDC clock
names equal the port names. The clocks are listed below.

=======  ====================  ========================  ===========  ==========  ==============
Clock    Top port              Lane port                 Frequency    Period      Source
=======  ====================  ========================  ===========  ==========  ==============
core     ``core_clk``          ``core_clk``              983.04 MHz   1.01725 ns  radio PLL
lane     ``lane0_clk`` to      ``lane_clk``              491.52 MHz   2.0345 ns   beamformer
         ``lane7_clk``
eth      ``eth_clk``           none                      322.27 MHz   3.1030 ns   MAC
=======  ====================  ========================  ===========  ==========  ==============

The core clock is 8 times the 122.88 MHz sample rate. The eight lane clocks
are asynchronous to each other as well.

There are two modes. In ``func`` the clocks run at the frequencies above. In
``shift`` every clock runs at 10 ns (100 MHz), and ``scan_en`` and
``scan_mode`` are held at 1. Each scan chain stays in one clock domain, so no
lockup latches are needed. The chains are listed below.

==============  =====================  ======================
Chains          Level                  Clock
==============  =====================  ======================
4N, 4N+1        lane N                 ``lane_clk``
4N+2, 4N+3      lane N                 ``core_clk``
32, 33          top                    ``core_clk``
34              top                    ``eth_clk``
35              top                    ``core_clk``, next-read loop flops
==============  =====================  ======================

5.2  Clock trees and targets
----------------------------

Each domain has a root clock gate for each unit, and the gate counts in the
domain's insertion budget. The gate's test enable is ``scan_mode | scan_en``.
The clock targets are listed below. Insertion is measured from the root to any
sink across both levels, and skew is measured outside the scheduled endpoints.

=======  ===========  ===========  =================  =================
Clock    Setup unc.   Hold unc.    Insertion, max     Skew, max
=======  ===========  ===========  =================  =================
core     30 ps        8 ps         600 ps             100 ps
lane     60 ps        8 ps         600 ps             80 ps
eth      90 ps        8 ps         350 ps             80 ps
=======  ===========  ===========  =================  =================

5.3  Scheduled offsets
----------------------

The SRAM clock pins are taken off the macro tree, hung on the register tree and
given scheduled offsets. An offset is allowed only at the clock pins of the 16
banks, the schedule SRAM and the 8 egress FIFO write clocks, and at the
next-read loop flops. No offset may exceed 120 ps from nominal. The planned
offsets are listed below.

=============================  ==========  ==========  ================================================
Endpoints                      SS intent   FF intent   Reason
=============================  ==========  ==========  ================================================
16 bank clock pins             -40 ps      -22 ps      50 ps SRAM hold without buffers, earlier read data
schedule SRAM clock pin        -40 ps      -22 ps      50 ps SRAM hold without buffers
egress FIFO write clocks (8)   -40 ps      -22 ps      50 ps SRAM hold without buffers
next-read loop flops           -40 ps      -22 ps      keeps the loop aligned with the bank clocks
=============================  ==========  ==========  ================================================

Cell delays at FF are about 0.55 of those at SS, so a built offset shrinks by
that factor at FF. One intent for both corners would miss by 0.45 x offset at
one of them, which exceeds 20 ps above about 89 ps. Each offset therefore has
its own SS and FF intent, both are measured, and each must be achieved within
20 ps. The offsets are built into the tree, so they are present in every mode
and ``shift`` is timed with them. The loop flops sit together in chain 35 to
avoid a late flop next to a nominal one in shift. The offsets achieved by each
build are kept in the offset table (Scheduled clock offsets, section 1).

6  Resets
=========

6.1  Scheme
-----------

Each domain has its own active-low reset: ``core_rst_n``, ``eth_rst_n`` and
``lane0_rst_n`` to ``lane7_rst_n`` at the top, and ``lane_rst_n`` and
``core_rst_n`` at the lane. Each raw reset clears the first stage of a 3-stage
reset synchronizer in each domain that it resets, so the domain's logic is reset
from the second clock edge after it and released on the third edge after it
rises. Ready and valid outputs are gated with a 2-stage copy of the reset that
the raw reset clears at once, so no transfer is taken on the edge at which a
reset asserts. In the lane and eth domains the synchronizer is fed from that
copy and releases on the fifth edge. These are the only flops with an
asynchronous reset, because the ASAP7 scan flops have none. Every other
register resets synchronously from the synchronized reset. A raw reset reaches
the data input of one register outside its own reset, the input valid flag of
the configuration decoder, which closes with ``cfg_in_tready`` as the core
reset asserts. The rest of the decoder follows that flag, so the race is
resolved in one registered decision. No port accepts a
transfer while the logic behind it is in reset, and a ready output rises no
earlier than the third edge of its clock after the release.

Each dual-clock crossing resets as a pair, as listed below.

=================  ===========  ==================================================================
Crossing           Clocks       Pairing
=================  ===========  ==================================================================
Write queue        lane, core   the lane domain is reset by ``lane_rst_n`` or ``core_rst_n``, and
                                the queue core side by ``core_rst_n`` or ``lane_rst_n``
Egress FIFO        core, eth    an eth reset is asserted into the core side, and a core reset is
                                handed to the eth side as a flush request (section 6.3)
Configuration      eth, core    paired like the egress FIFO
=================  ===========  ==================================================================

At the write queue and at the core side of the egress FIFO, a raw reset also
clears the first stage of the far side's reset synchronizer. At every
crossing each side holds its ready and valid low until the far side has left
reset.

6.2  Minimum lengths
--------------------

A reset must stay asserted until every register it clears has seen a clock
edge in reset and every synchronizer that carries state across its crossings
has flushed. Counted in cycles of the slowest clock involved, the need is:

* 3 cycles for the reset synchronizer to assert,
* 1 cycle for the root clock gate to open, since gates are open in reset,
* 1 cycle for the synchronous reset of the near side's pointers and flags,
* 2 cycles for the far side's 2-stage data synchronizers to flush,
* 1 cycle for the far side's registers to take the flushed value.

This is 8 cycles. The specified minimum is 16 cycles of the slowest clock
among the reset's own and the far clocks of every crossing it clears, which
leaves room for any phase between the pulse and the far clock. The resulting
minimum lengths are listed below.

===============  ==============  ====================================  ===================  ==========
Reset            Own clock       Far clocks cleared                    Minimum              Length
===============  ==============  ====================================  ===================  ==========
``laneN_rst_n``  lane            core (write queue)                    16 lane cycles       32.6 ns
``core_rst_n``   core            lane (8 queues), eth (FIFO, config)   16 eth cycles        49.7 ns
``eth_rst_n``    eth             core (FIFO, config)                   16 eth cycles        49.7 ns
===============  ==============  ====================================  ===================  ==========

The lengths are 16 x 2.0345 ns = 32.55 ns and 16 x 3.1030 ns = 49.65 ns,
rounded up. After a core reset only the core side of the egress FIFO stays in
reset until the eth side has flushed (section 6.3), and that flush waits for
the MAC to accept a pending beat. The lanes, the strobe queue, the sequencer
and the configuration registers leave reset 3 core edges after ``core_rst_n``
rises.

6.3  Reset of one domain
------------------------

The effect of each reset asserted alone is listed below, with the other
resets released and every clock running.

=================  ============================================================================
Reset alone        Effect
=================  ============================================================================
lane N             The lane domain of lane N and both sides of its write queue are cleared.
                   ``iq_tready`` is low while the reset is asserted. The lane goes offline and
                   its active gains return to 0x8000. The sequencer skips its positions and
                   releases its occupied banks. A section that the lane writes after it
                   returns, for a position that a walk has already left, is released when it
                   closes. From a section being sent it finishes the frame in progress and
                   at most two more frames of that section, which it has already queued or
                   prepared, then releases the bank. The reset itself does not change the
                   bank free flags. After the reset ends the lane discards input until its next
                   sos. A commit not yet taken by the lane is dropped for that lane and its
                   ``cfg_busy`` falls. The lane runs at gain 1.0 until a later commit reaches
                   it, while GAIN still reads the gains it took before.
core               The top core domain is cleared: strobe queue, trackers, sequencer, sequence
                   counters, counters and the configuration registers, which return to their
                   reset values. Through the pairing every lane's queue and lane domain are
                   cleared as well, so every lane goes offline, its gains return to 0x8000 and
                   it discards input until its next sos. Both bank free flags of every lane are
                   set. The eth side finishes the beat on ``egr_*`` (holds TVALID until
                   TREADY), closes an open frame with one extra beat that has TLAST, TKEEP 0x1
                   and zero data, clears its pointers and acknowledges. ``cfg_out`` finishes
                   its beat and closes an open response with one extra beat that has TLAST and
                   zero data. A response whose header reaches ``cfg_out`` in the first three
                   eth cycles after ``core_rst_n`` asserts counts as started. Only the core
                   side of the egress FIFO stays in reset until the acknowledgement returns,
                   and the frames built before then are discarded and counted in ABORTED.
eth                The eth side of the egress FIFO, the egress port, the decoder and
                   ``cfg_out`` are cleared, and ``egr_tvalid`` and ``cfg_in_tready`` are low.
                   The reset is asserted into the core side of the FIFO, where the frame
                   builder discards the frame it is writing and every frame built until the
                   release reaches it, and counts them in ABORTED. Frames already written into
                   the FIFO, the one cut on ``egr_*`` among them, are lost without a count. The
                   sequencer keeps reading the discarded frames' words, so their banks are
                   still released. Frames resume after the release with whole headers. A
                   request in flight may or may not have taken effect, and it gets no response.
                   The configuration registers keep their values.
=================  ============================================================================

A frame in progress on ``egr_*`` when ``eth_rst_n`` asserts is cut without TLAST,
and the MAC must discard it.

7  Idle and clock gating
========================

In TDD downlink slots the uplink carries nothing. The radio's symbol timing
keeps running, so ``sym_strobe`` still pulses once a symbol (35.714 us), while
every lane stays online and sends nothing.

The sequencer walks each of these strobes like any other. A lane stays online
through the slot, because only a reset takes it offline, so the walk finds
every bank empty. It waits at position 0 until its budget of ``OVERDUE`` core
cycles is spent and then skips the other 31 positions at once (section 3.3).
At the reset value the walk lasts about 4,100 cycles, or 4.2 us, far less than
a symbol, so the strobe queue never fills and no strobe is dropped. When the
uplink resumes, the walk in progress skips every bank that already holds a
section of the next symbol, which is a later section, and the first uplink
symbol is walked in full.

The sequencer has a root gate of its own, which is open while a walk is in
progress, a strobe is queued, a release is pending or a bank holds a closed
section. The read path's root
gate clocks the next-read loop, the read mux and the frame builder. It opens
only for a frame descriptor, a schedule read or write, a bank write, a frame
in flight or an egress abort, so a walk that waits at an empty bank clocks the
sequencer alone. The SRAMs take the same enable through gates of their own,
one for each bank pair and one for the schedule SRAM, and each egress FIFO
macro has its own write and read gates. Each such gate sits beside its
macros, so that the tree stage never copies a gate to reach SRAMs across the
die.

Root clock gates stop each unit that has no work. The following logic stays on
the free-running clocks, so a transfer that arrives while idle opens its gate:

* every synchronizer,
* the ``sym_*`` registers,
* the ingest and configuration input registers,
* the gate-enable logic.

A gate is open while its reset is asserted, so every register sees edges in
reset. Standard-cell power at idle must be at most 15% of that at full load.
It is measured with every clock running, against the sustained workload run.
The target is judged on a downlink slot at the radio's timing, in which a
strobe comes every 35.714 us and the window spans two symbol periods from the
cycle in which a strobe is seen. The radio's thermal budget is set by the
average power over whole symbol periods at that timing, and such a window
holds each walk together with the quiet time after it in the proportion that
the radio gives. A run with strobes at the testbench's symbol pace is kept as
a stress case and reported beside it. That pace is shorter than a walk of an
empty symbol, so the sequencer's gate never closes in that run.

8  Floorplan
============

The floorplan below is a plan. Its figures are first estimates, and the lane
outline follows the lane's first synthesis.

8.1  Lane
---------

The lane is a rectangle, 1:2 tall, at 58% utilization, routed on M1 to M5. The
frozen lane has about 14,500 logic cells (section 9.2) in about 2,976 um2 of
standard cells, and 2,976 / 0.58 = 5,131 um2, which is 50.5 x 101.5 um. The
outline limit admits 5% either way, 4,875 to 5,390 um2. The IQ pins are on
the south edge, and the north edge carries every core-side port. The pin
counts are listed below.

===========  ==========================================================  ======
Edge         Ports                                                       Pins
===========  ==========================================================  ======
south        ``lane_clk``, ``lane_rst_n``, ``iq_*``                      53
north        ``core_clk``, ``core_rst_n``, ``bw_*``, ``sec_*``,          319
             ``rel_*``, ``cfg_*``, ``scan_*``
===========  ==========================================================  ======

The 319 north pins need a pitch of about 0.16 um across 50.5 um, which M4 and
M5 give together.

8.2  Top
--------

The top is a rectangle, 2:1 wide, about 640 x 320 um, routed on M1 to M7 with
power on M8 and M9. It is built in bands from south to north, as listed below.

===========  ========  ============================================================
Band         Height    Contents
===========  ========  ============================================================
Lanes        120 um    a strip of rows (8.64 um) along the core's south edge for the
                       IQ port buffers and hold cells, and on it ``u_lane0`` (west)
                       to ``u_lane7``, channels of at most 12 um
Write band   25 um     WS1 over each lane, sequencer, next-read loop, schedule SRAM,
                       ``sym_*`` registers and the configuration core side at the
                       centre
Bank row     84 um     16 banks in 8 facing pairs, a 10 um pin channel in each pair
Read band    40 um     2:1 per pair, 8:1 tree to the centre, read data register,
                       frame builder
Egress band  40 um     8 egress FIFO macros in a row, eth logic, configuration
                       decoder, ``egr_*`` pins at the north centre
===========  ========  ============================================================

The bands sum to 309 um of the 320 um height. A fakeram7_256x256 is
33.25 x 84 um, so a pair with its channel is 2 x 33.25 + 10 = 76.5 um wide and
the row of 8 pairs is 612 um. The lanes sit at a pitch of 60 + 12 = 72 um and
span 564 um, so each pair stands over its lane with an offset that grows by
4.5 um a lane, to 15.75 um at lanes 0 and 7. The schedule SRAM
(16.7 x 21.6 um) fits the 25 um write band, and the 8 FIFO macros
(8.36 x 28 um each) take 67 um of the egress band.

The IQ ports sit on the south edge under their lanes, and the lane channels
are too narrow for rows, so the strip under the lanes is the only place beside
those ports for their buffers and hold cells. Without it (R18) they stood above
the lane row and an IQ port net ran over 200 um up a lane channel, with 370 ps
of slew at its first cell against Liberty's 320 ps.

The banks are mirrored so that ``rd_out`` sits on the upper half of each pin
edge, and the address, enable and clock pins face the write band. Signals leave
the pin channel on M5 and M7 over the banks, which block only M1 to M4.

The core clock enters on the south edge between lanes 3 and 4 and runs up that
channel to the write band. Each lane clock enters under its lane, and the eth
clock enters on the north edge beside the egress pins. The configuration and
symbol pins are on the west edge. The configuration ports leave about 1.6 ns
to reach the decoder (section 9.6), so the decoder is placed with the eth logic
and the core and eth trees stay compact.

The top has 1,256 signal and clock ports. The 581 ports on the north edge
(``egr_*``, ``eth_clk``, ``eth_rst_n``) have about 1.1 um each, and the 249 on
the west edge (``cfg_*``, ``sym_*``, ``scan_*``) about 1.3 um each.

9  Budgets
==========

9.1  Rates
----------

One NR carrier of 273 PRBs at 30 kHz has 3,276 subcarriers and 28,000 symbols
a second, so a symbol lasts 35.714 us, which is 35,109 core cycles, 17,554 lane
cycles and 11,510 eth cycles. The rates are listed below.

===========================  =====================================================
Item                         Figure
===========================  =====================================================
Lane input                   4 x 3,276 x 28,000 = 366.9 Msample/s, 74.6% of lane
                             cycles
One stream at full rate      3,276 lane cycles = 6.67 us
Largest section              273 x 28 B = 7,644 B = 239 words (of 256)
Lane output                  4 x 7,644 B x 28,000 = 6.85 Gb/s, one word per 36.7
                             core cycles on average
Lane output, peak            one word per 32 / 28 x 12 = 13.7 lane cycles
                             (27.4 core cycles) within a stream
All lanes                    8 x 6.85 = 54.8 Gb/s of payload
Bank read capacity           983.04 MHz x 256 b = 251.7 Gb/s
Egress capacity              322.27 MHz x 512 b = 165.0 Gb/s
===========================  =====================================================

At an MTU of 1,500 bytes, n_mtu is floor(1,482 / 28) = 52, so a 273-PRB section
is 5 frames of 1,492 B and one of 400 B. With 24 bytes a frame of FCS,
preamble and gap, a symbol of 32 full sections is 256,128 B on the wire,
which is 57.4 Gb/s and 57% of the port. The FIFO sends these frames as 127 beats
a section, 4,064 beats a symbol, 35% of the eth cycles.

Each section also costs the sequencer a walk position. It waits for the header,
the reads and one idle cycle before the release, and builds the next
descriptor only after it, so a 1-PRB section takes about 12 core cycles and a
2-PRB section about 13. Sections of fewer than 5 PRBs therefore fall short of
the line rate of section 9.10. In ``make egress-rate`` at 7d8bc60, sections of
1 to 4 PRBs reach 60.5%, 72.5%, 83.7% and 92.1% of it, sections of 5 PRBs
100.6%, and 273-PRB sections 162% to 172% at MTUs of 64 to 9,000 bytes.

9.2  Write queue depth
----------------------

A word written into the queue reaches the core side after the write pointer
register and its 2-stage synchronizer, and its slot is free again after the
read pointer register and a 2-stage synchronizer back. The round trip is about
4 lane and 4 core cycles, 6 lane cycles in all. That is under half of the
13.7-cycle peak word interval, so a depth of 2 never stalls the lane in steady
flow. Every testbench run passes at depths 3 to 6 (``make wq-depths`` at
c97d83d). At depth 2 ``test=review`` fails: with lane 6 in reset at full
load, a section of lane 7 waits for its bank, the two words fill, and lane 7
stalls for 7 cycles, which depths 3 to 6 absorb. Depth 2 therefore does not
hold, against the range of 2 to 6 that the plan accepts. The depth is 6
because trial synthesis gave the lane 12,235 logic cells at depth 2 and 14,453
at depth 6, and 6 comes nearest the planned 26,000 (run R1 of the run
records). The planned lane size
is corrected to about 14,500 cells.

A bank wait is not absorbed by the queue, because 6 words last only about
82 lane cycles. The release margin covers it instead. Stream s + 2 of a lane
needs the bank of stream s, and stream s + 1 lies between them, so the bank is
needed at least 6.67 us after stream s closes. The sequencer releases stream s
of lane 7, the last of its round, once its last frame is issued. At an MTU of
9,000 bytes and full 273-PRB sections that is when the FIFO has drained all
but 64 of the 8 x 120 beats of that round, about 900 eth cycles or 2.8 us after
the close. The margin is about 3.9 us, so the ingest does not stall at full
load while the MAC takes data at line rate. When stream s + 1 is left out,
stream s + 2 follows stream s at once and the lane stalls until the release.

9.3  Egress FIFO depth and credit
---------------------------------

The egress FIFO is 64 words (4,096 B) because that is the depth of the macro.
The largest frame is 7,680 B (120 words), so a frame cannot always be held
whole before it is sent. The eth side starts a frame once eight of its words
are committed, or all of them if it has fewer (section 3.7), and it must then
find every further word committed when it needs it.

Inside a frame the core side issues one 32-byte read a core cycle and commits a
word every 2 core cycles, while the eth side takes a word every 3.05 core
cycles. A read loses one cycle to each write into the bank being read (section
3.6). While a frame is read, only its own lane writes that bank, with later
words of the same section, because every PRB of the frame was written before
the frame started. The lane's write queue delivers at most ``WQ_DEPTH`` of these
words back to back, as it drains after word 0 of the section has waited for the
bank, and the lane pipeline then passes on at most four words that it held
during the stall. Otherwise the lane adds at most one word a PRB (24 core
cycles), except that a short last PRB and the padded last word of a section can
each follow one lane cycle after the word before. A bank therefore takes at
most 12 + n / 24 writes in any n core cycles.

The length's Gray code changes one core cycle after that of the eighth word, so
the eth side sees the length no earlier than those words. Allowing two eth
cycles for the sampling of the two synchronizers, the eth side needs word k
(counted from 0, k of 8 or more) no earlier than 3.05(k - 2) + 1 core cycles
after word 7 is committed. The core side commits it 2(k - 7) + s core cycles
after word 7, where s is the number of writes into the bank in between, so it
stays ahead while s is at most 1.05k + 8.9. That is 17.3 at k = 8 and grows by
1.05 a word, while the write bound allows s = 12.6 at k = 8, growing by less
than 0.1 a word. The margin is at least 4.7 writes in every frame at every MTU,
and a frame of up to eight words does not depend on the core side once it has
started.

The credit does not hold the core side back inside a started frame. It is
short only while at least 55 words are committed and not yet read, which the
eth side cannot read before the credit returns. A frame's length waits for
eight of its words, which the credit always admits, because every frame ahead
of it has been pushed and written whole, so the eth side frees its words, and
eight words fit in the 63 that the credit allows.

The credit loop runs from an eth read through the pointer synchronizer to a
read issue, and from that read through the 7-cycle pipeline and the write
pointer synchronizer back to the eth side. It is about 12 core and 4 eth cycles,
or 8 eth cycles in all. The FIFO must hold at least that many words to keep
line rate, and 64 words give eight times that. The credit is 64 words less the
words the eth side has not yet freed, less the words that issued reads will
fill, which include the partial word and the header.

9.4  Read issue to FIFO write
-----------------------------

The MTU credit counts on at most 7 core cycles from read issue to FIFO write.
The stages are listed below, with cycle n as the issue cycle.

===========  ==================================================================
Cycle        Work
===========  ==================================================================
n            add, busy check, select, drive bank address (SRAM reads at the end)
n + 1        SRAM access, 2:1 and 8:1 mux, read data register
n + 2 to 4   frame builder, 3 stages
n + 5        FIFO write register
n + 6        FIFO macro write under ``wmask_in``
===========  ==================================================================

Bytes are written under mask in the cycle they arrive, so a header that
misaligns the payload adds no cycle. Every byte of a read must be in the FIFO
write register within 7 cycles of its issue, which the testbench asserts.

9.5  Read path and next-read loop
---------------------------------

The read path has one core cycle less setup uncertainty, 1,017 - 30 = 987 ps.
The SRAM access is 218 ps in its typical-only model, taken as 240 ps with a
10% derate. The early bank clock gives 40 ps back at SS, so 787 ps remain for
up to 84 um up the bank, about 300 um along the row to the centre, four mux
levels and the setup of the read data register. These figures are estimates.

The next-read loop has the same 987 ps for the pointer add, compare, select
and the fan-out to the address pins of 16 banks, which must arrive 50 ps
before the bank edge. The loop is about 750 ps by estimate, which leaves about
190 ps. The loop flops move early with the bank clocks, so the offset changes
nothing in the loop.

9.6  Port budgets
-----------------

The ports are timed at SS, 0.63 V, 100 C against the mean clock arrival at
their registers. The time left inside the design is the period less the
external delay and the setup uncertainty, as listed below.

=================================  =======  =========  ========  ========
Ports                              Clock    Direction  External  Internal
=================================  =======  =========  ========  ========
``laneN_iq_tdata``, ``tuser``      lane N   input      0.80 ns   1.175 ns
``laneN_iq_tvalid``, ``tlast``     lane N   input      0.80 ns   1.175 ns
``laneN_iq_tready``                lane N   output     0.90 ns   1.075 ns
``egr_tdata``, ``egr_tkeep``       eth      output     1.55 ns   1.463 ns
``egr_tvalid``, ``egr_tlast``      eth      output     1.55 ns   1.463 ns
``egr_tready``                     eth      input      1.55 ns   1.463 ns
``cfg_in_*``, ``cfg_out_*``        eth      both       1.40 ns   1.613 ns
``sym_strobe``, ``sym_num``        core     input      0.50 ns   0.487 ns
=================================  =======  =========  ========  ========

The symbol inputs have the least time, 487 ps to reach their registers at the
centre of the write band, about 320 um from the west edge. The lane's own port
budgets are derived by the flow from the top's timing and kept in the lane's
configuration.

9.7  Clock insertion
--------------------

Each clock runs from its port through a trunk of SLVT buffers and a tree of
LVT buffers, below SLVT root buffers, to the nets on which the root gates are
tapped. Of the nets that arrive no later than its target, a gate takes the one
that needs the fewest links, one link for every 50 um. The links are BUFx6f
LVT, and SLVT BUFx12 for a gate that drives scheduled pins, whose FF intents
were set on that flavour. The rest of the delay that brings the gate's
registers to the clock's tap time is built below the gate, between its output
and its own tree, so that it toggles only while the gate is open. That chain
is made of delay cells (HB4xp67 LVT, 60 to 66 ps each at SS) and BUFx4 LVT,
and a BUFx12 LVT drives the tree. It is sized from the upper end of each
cell's delay, so that it comes out early rather than late. Below it come the
gate's own tree and the leaf balance, whose chains of the same cells delay
early register groups to the clock's 90% mean.

The insertion budget at SS is listed below, as late arrivals from the port.
The trunk and leaf figures are those of R24's routed top. The tap, gate and
below-gate figures are estimates from the kit's SS tables and from R24's
tree with the early taps. The parts of one path add up to the tap target
plus that path's leaves, so a gate with more tap links has less delay below
it, and the total is the latest sink rather than the sum of the columns.

============  ============  ============  ==============  ============  ======  ======  ======
Clock, sinks  Trunk         Tap and gate  Below the gate  Leaves        Total   Limit   Margin
============  ============  ============  ==============  ============  ======  ======  ======
core, top     80 to 250 ps  20 to 175 ps  0 to 180 ps     35 to 130 ps  450 ps  600 ps  150 ps
core, lanes   210 ps        none          none            226 ps        435 ps  600 ps  165 ps
lane          20 ps         none          none            230 ps        250 ps  600 ps  350 ps
eth           45 to 220 ps  20 to 145 ps  0 to 165 ps     35 to 115 ps  330 ps  350 ps  20 ps
============  ============  ============  ==============  ============  ======  ======  ======

The core trunk reaches 80 ps at the root buffer, 190 to 220 ps at the bands
above the bank row and 240 to 250 ps at the ends of the spine, about 430 um
from the port. A gate beside the spine or the write band's tree needs no
link, while the egress FIFO write gates need up to five at about 26 to 31 ps
each. The gate itself adds about 21 ps into its delay chain. The lanes' core
clock pins hang on trunk nets, and the in-lane figures (226 ps for core, about
230 ps for the lane clock) are R24's. The chains below the gates are
not measured once built, so they are sized to come out early and leave the
rest to the leaf balance (Maas-Ymir TXS Design Review, row C4).

The farthest core sink is in lane 0 or lane 7, about 430 um from the entry
between lanes 3 and 4. Placing the configuration core side and the ``sym_*``
registers at the centre keeps every core sink within that distance.

Across the hierarchy the budget is a window of arrival times at the sinks,
measured from the clock port on the extracted layout. Every unscheduled core
sink must arrive inside the core window, whether it is a register of the top
or a register of a lane. A lane's registers are reached through its
``core_clk`` pin, so the top must deliver that pin earlier by the lane's own
insertion, which the lane's sign-off gave as 217 ps at SS (R6). The windows
are listed below.

=====  ======  ==================  ==========================  ======
Clock  Corner  Register window     Lane ``core_clk`` pins      Width
=====  ======  ==================  ==========================  ======
core   SS      450 to 550 ps       233 to 333 ps               100 ps
core   FF      260 to 360 ps       the lane's FF insertion     100 ps
                                   earlier
eth    SS      270 to 350 ps       none                        80 ps
eth    FF      170 to 250 ps       none                        80 ps
=====  ======  ==================  ==========================  ======

The window ends 50 ps below the 600 ps limit at SS, which leaves room for
OCV. The 5% derate applies only to the part of two paths that they do not
share, at most 27 ps of a 550 ps path, so a window met without derate stays
inside the limit with it. The FF windows follow from cell delays of about
0.65 of SS on the tree. The lane's own core tree is kept under 250 ps at SS,
so that its pins can be delivered late enough to share the top's trunk.

The core trunk runs from the port up the channel between lanes 3 and 4 to a
root buffer above the lanes. The root drives the write band's tree, a chain
of buffers across the bank row in the pair gap nearest the port to the bands
above, and a spine along the write band, a buffer every 60 um, to the pin
channels of the two end bank pairs, where those pairs' gates take their
clock. Each pin with a scheduled offset (section 5.3) hangs on a chain of buffers below
its gate, built to its offset at the tree stage. On the routed layout the ECO
stage moves chain buffers between threshold-voltage flavours, which share one
layout, until each chain's pins are within 8 ps of their intent in that
stage's own timing view, or its flavours are spent. So that a chain can be
moved either way, its buffers are built in the middle flavour (LVT): a
chain of SLVT buffers that routing makes late cannot be brought earlier.
The lanes' core clock pins, which the ECO stage does not trim, keep SLVT
buffers. The gates' tap links are not trimmed either. They are BUFx6f LVT,
because they toggle on every edge while the gates are shut, except above a
gate that drives scheduled pins.

9.8  Hold buffers
-----------------

Hold buffers must stay under 10% of standard-cell area. That is about 270 um2
at the top (17,000 cells, 2,720 um2) and 416 um2 in each lane.

The SRAM inputs need 50 ps of hold. About 3,400 nets drive SRAM inputs on
clocks with offsets: 2,200 at the banks (write data shared within a pair),
70 at the schedule SRAM and 1,100 at the FIFO write ports. A late SRAM clock
of 120 ps (66 ps at FF) would need 3 to 5 BUFx2 (0.073 um2) on each of them,
about 1,000 um2 and over three times the limit. The SRAM clocks are therefore
early, and the 40 ps offset (22 ps at FF) takes that much off the hold need at
every SRAM input. The allowance is left for flop-to-flop paths at FF.

9.9  Power grid and IR drop
---------------------------

The grid is an M8 and M9 mesh fed at the bump positions, with straps down to M5
over the lanes and to the SRAM M4 pins. The lane rails hang off the top mesh,
so their static drops add. The 2.5% limit per rail is shared out as 1.75% at
the top and 0.75% inside the lane. The top carries the current of every lane
and of the macros, taken for analysis as 16 x 10 + 3 + 8 x 2 = 179 mW, while
each lane grid only spans 120 um to the M5 straps above it.

9.10  Other targets
-------------------

The remaining targets are listed below.

==================================  =========================================
Target                              Limit
==================================  =========================================
Setup                               SS with OCV, every mode
Hold                                SS and FF, every mode
SLVT cells                          at most 35% of cells
Offset accuracy                     within 20 ps of intent, SS and FF
Static IR drop                      2.5% per rail, shared as in section 9.9
Idle standard-cell power            at most 15% of full load
Egress rate with a backlog          full 100GbE line rate, one 512-bit word
                                    per eth cycle, for any mix of section
                                    sizes
Ingest stall cycles at full load    0
==================================  =========================================

The line rate counts 24 bytes a frame of FCS, preamble and gap, as in section
9.1, against 100 Gb/s. It is measured from the first beat to the last frame of
a backlog of 16 closed sections of one size, with ``egr_tready`` high
(``make egress-rate``).
