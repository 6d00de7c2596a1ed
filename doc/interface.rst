.. ---------------------------------------------------------------------------
.. interface.rst: ports, registers and contention outcomes
.. ---------------------------------------------------------------------------

=================================
Maas-Ymir TXS Interface
=================================

1  Top ports
============

The top ``txs`` has the ports listed below. The data formats are given in the
Maas-Ymir TXS Specification, and the port budgets in its section 9.6. N runs
from 0 to 7.

=====================  ====  =====  ==============  ===============  ==============================
Port                   Dir   Width  Clock           Edge             Function
=====================  ====  =====  ==============  ===============  ==============================
``core_clk``           in    1                      south, lane 3/4  core clock
``core_rst_n``         in    1                      south, lane 3/4  core reset, active low
``laneN_clk``          in    1                      south, lane N    lane clock
``laneN_rst_n``        in    1                      south, lane N    lane reset, active low
``laneN_iq_tdata``     in    32     ``laneN_clk``   south            Q[31:16], I[15:0]
``laneN_iq_tuser``     in    16     ``laneN_clk``   south            sos, stream, symbol tag
``laneN_iq_tvalid``    in    1      ``laneN_clk``   south
``laneN_iq_tlast``     in    1      ``laneN_clk``   south            last beat of a section
``laneN_iq_tready``    out   1      ``laneN_clk``   south
``eth_clk``            in    1                      north            eth clock from the MAC
``eth_rst_n``          in    1                      north            eth reset, active low
``egr_tdata``          out   512    ``eth_clk``     north centre     frame bytes
``egr_tkeep``          out   64     ``eth_clk``     north            byte enables
``egr_tvalid``         out   1      ``eth_clk``     north
``egr_tlast``          out   1      ``eth_clk``     north            last beat of a frame
``egr_tready``         in    1      ``eth_clk``     north
``cfg_in_tdata``       in    64     ``eth_clk``     west             request beats
``cfg_in_tkeep``       in    8      ``eth_clk``     west             all ones
``cfg_in_tvalid``      in    1      ``eth_clk``     west
``cfg_in_tlast``       in    1      ``eth_clk``     west             last beat of a request
``cfg_in_tready``      out   1      ``eth_clk``     west
``cfg_out_tdata``      out   64     ``eth_clk``     west             response beats
``cfg_out_tkeep``      out   8      ``eth_clk``     west             all ones
``cfg_out_tvalid``     out   1      ``eth_clk``     west
``cfg_out_tlast``      out   1      ``eth_clk``     west             last beat of a response
``cfg_out_tready``     in    1      ``eth_clk``     west
``sym_strobe``         in    1      ``core_clk``    west             one-cycle symbol strobe
``sym_num``            in    24     ``core_clk``    west             frame, subframe, slot, symbol
``scan_en``            in    1                      west             scan shift enable
``scan_mode``          in    1                      west             scan mode
``scan_in``            in    36     per chain       west             chain inputs
``scan_out``           out   36     per chain       west             chain outputs
=====================  ====  =====  ==============  ===============  ==============================

Every stream port follows the AXI4-Stream handshake, and a beat is transferred
in a cycle in which both TVALID and TREADY are high. The scan ports are used
in ``shift`` mode only, where ``scan_en`` and ``scan_mode`` are held at 1.
Chains 4N to 4N + 3 pass through lane N, and chains 32 to 35 are the top's own.
In the RTL ``scan_out`` is low until the chains are stitched.

2  Lane input
=============

Each lane input carries IQ samples in the format of Specification section 2.1.
Its behaviour at the port is listed below.

=====================================  ====================================================
Condition                              ``laneN_iq_tready`` and outcome
=====================================  ====================================================
lane or core reset asserted            low, nothing is taken
out of reset, before the first sos     high, beats are taken and discarded
streaming                              high, beats are taken
write queue full                       low until the queue has room
bank of the next section not released  high until the queue fills, then low
=====================================  ====================================================

The order of streams, the handling of early and late TLAST and of a fifth
section are given in Specification section 2.1. Every section must end with
TLAST, because a section that stops without it holds the walk until its lane
is reset.

3  Symbol strobe
================

``sym_strobe`` is high for one ``core_clk`` cycle per symbol, and ``sym_num``
is valid in that cycle. The fields are listed below.

=============  ==============
Bits           Field
=============  ==============
[23:16]        frameId
[15:12]        subframeId
[11:6]         slotId
[5:0]          symbolId
=============  ==============

Strobes closer together than one walk are queued (section 7), and each walk
keeps the number of its own strobe. A strobe while the core domain is in
reset is dropped and not counted.

4  Egress
=========

Each frame (Specification section 3.5) starts on byte 0 of a beat and ends
with ``egr_tlast``. ``egr_tkeep`` is all ones on every beat but the last, where
the low (length mod 64) bits are set, or all 64 if that is 0. Between frames
``egr_tvalid`` may be low. Within a frame ``egr_tvalid`` is high in every
cycle in which ``egr_tready`` is high. A frame of up to 512 bytes reaches the
port only once it is whole in the egress FIFO, and a longer frame once its
first 512 bytes are. The core side fills the FIFO faster
than the port drains it, so ``egr_tready`` may be held low for any time
without loss. Backpressure that lasts longer than the release margin of
Specification section 9.2 reaches the lane inputs as ``laneN_iq_tready`` low.

The only short frame on the port is the one that closes a frame cut by a core
reset. It is a single beat with ``egr_tlast`` high, ``egr_tkeep`` 0x1 and zero
data, appended to the cut frame.

5  Configuration streams
========================

Requests on ``cfg_in`` and responses on ``cfg_out`` use the packet format,
opcodes, status codes and register map of Specification section 4. Requests
are served one at a time and in order, and each request gets exactly one
response, sent before the response to the next request. ``cfg_in_tready`` may
be low while a request is served or while ``cfg_out`` is held by
``cfg_out_tready``. The response timing is free.

The responses are listed below.

=======================================  =======  ===============================
Request                                  Status   Response beats
=======================================  =======  ===============================
WRITE, all addresses writable, unlocked  OK       header
WRITE to a locked copy                   BUSY     header
READ of readable addresses               OK       header and ``count`` data beats
COMMIT, page passes the order check      OK       header, sent once armed
COMMIT while the last is not taken       BUSY     header
COMMIT, page fails the order check       REFUSED  header
unknown opcode                           BAD      header
address unmapped or access not allowed   BAD      header
TLAST early or late                      BAD      header, after the TLAST beat
MTU outside 64 to 9000                   BAD      header
=======================================  =======  ===============================

A request that is answered with any status but OK changes nothing, except a
WRITE whose TLAST comes early or late. A TLAST on data beat j < count keeps
words 1 to j - 1. A WRITE with no TLAST on data beat count keeps words 1 to
count - 1 and discards its further beats up to TLAST. A READ answered BAD has
no data beats.

6  Lane partition ports
=======================

The lane ``txs_lane`` is hardened once and placed eight times. Its ports are
listed below. The south ports are on ``lane_clk``, and the north ports on
``core_clk``.

================  ====  =====  ======  ==========================================================
Port              Dir   Width  Edge    Meaning
================  ====  =====  ======  ==========================================================
``lane_clk``      in    1      south   lane clock
``lane_rst_n``    in    1      south   lane reset, active low
``iq_tdata``      in    32     south   as ``laneN_iq_tdata``
``iq_tuser``      in    16     south   as ``laneN_iq_tuser``
``iq_tvalid``     in    1      south
``iq_tlast``      in    1      south
``iq_tready``     out   1      south
``core_clk``      in    1      north   core clock
``core_rst_n``    in    1      north   core reset, active low
``bw_valid``      out   1      north   bank write beat
``bw_bank``       out   1      north   bank of the pair, global bank 2N + ``bw_bank``
``bw_addr``       out   8      north   word address in the bank
``bw_data``       out   256    north   word
``sec_first``     out   1      north   word 0 of a section
``sec_last``      out   1      north   last word of a section, section closed
``sec_stream``    out   2      north   stream of the section
``sec_tag``       out   4      north   symbol tag of the section
``sec_prbs``      out   9      north   complete PRBs in words 0 to ``bw_addr``
``sec_online``    out   1      north   lane out of reset and a sos taken since
``rel_valid``     in    1      north   release of one bank
``rel_bank``      in    1      north   bank released
``cfg_wr``        in    1      north   gain write into the inactive copy
``cfg_stream``    in    2      north   stream of the gain
``cfg_gain``      in    16     north   gain, UQ1.15
``cfg_commit``    in    1      north   one-cycle commit of the inactive copy
``cfg_busy``      out   1      north   commit not yet taken by the lane
``scan_en``       in    1      north
``scan_mode``     in    1      north
``scan_in``       in    4      north   chains 4N to 4N + 3
``scan_out``      out   4      north
================  ====  =====  ======  ==========================================================

Every north output is launched from a ``core_clk`` flop in the lane. Every
north input is registered on entry, except ``rel_valid`` and ``rel_bank``,
which may feed logic directly. The rules at these ports are:

* ``bw_bank``, ``bw_addr``, ``bw_data`` and every ``sec_*`` field but
  ``sec_online`` are valid only with ``bw_valid``.
* The words of a section are written from address 0 in order, one beat each,
  with ``sec_first`` on word 0 and ``sec_last`` on the last word. ``bw_bank``
  equals ``sec_stream[0]``.
* Word 0 of a section goes to a bank only when its free flag is set. The flag
  is cleared with word 0 and set by ``rel_valid`` for that bank.
* ``rel_valid`` is a one-cycle pulse, and the top releases only a bank that
  holds a section of this lane.
* ``cfg_busy`` rises in the cycle after ``cfg_commit`` and stays high until
  the lane has loaded the new gains or has been reset. The top never writes ``cfg_wr`` or
  pulses ``cfg_commit`` while ``cfg_busy`` is high.
* A lane reset clears ``cfg_busy`` and ``sec_online`` on the same ``core_clk``
  edge. The top records a lane's gains as taken only when ``cfg_busy`` has
  risen for the commit and then falls without ``sec_online`` falling on that
  edge.

7  Requests on one resource
===========================

The outcome wherever two requests can meet on one address or resource is
listed below. Where the order is marked free, either outcome is correct and a
testbench must accept both.

====================================  ========================================================
Requests                              Outcome
====================================  ========================================================
Read and write of one bank in one     The write held in write stage 2 during cycle n is
cycle                                 performed at the edge that ends cycle n, which is also
                                      the edge at which a read chosen in cycle n is performed.
                                      The read of that bank waits one cycle, and the write is
                                      never delayed. No bank sees both on one edge.
Read of a word of an open section     The word is read only after the tracker counts it as
                                      written, so cut-through never reads stale data.
Word 0 of a section into a bank that  The lane waits for the release. Its queue fills and
is not released                       ``iq_tready`` falls.
Release and word 0 of the next        The release comes first. Word 0 leaves the lane no
section                               earlier than the cycle after ``rel_valid``.
Writes of two lanes in one cycle      No conflict, because each lane owns its two banks.
Schedule write and sequencer read     The decoder writes only the page not in use and the
                                      sequencer reads only the active page. The sequencer has
                                      the SRAM port first, so a write waits for a free cycle,
                                      which delays only its response.
Configuration write to the page in    Never happens, because addresses 0x0200 to 0x023F
use                                   always reach the inactive page.
Configuration write while locked      Answered BUSY and not performed.
Commit while the last is not taken    Answered BUSY and not performed.
Commit during a walk                  Taken when the walk ends, by the next walk if a
                                      strobe is queued. The walk in progress keeps its
                                      page, IDs, MTU, template and OVERDUE.
Commit while idle with an empty       Taken at once.
strobe queue
Commit and a walk start within the    Free. Either this walk or the next one takes the
crossing delay                        commit, and STATUS[0] clears when it is taken.
Commit and a lane inside a symbol     The lane takes the gains at the first sos beat taken
                                      at its port after it has seen the commit, and that
                                      beat is scaled with the new gains. A sos beat taken
                                      before, even one still held in the input buffer, is
                                      scaled with the old gains.
Commit and a lane between symbols     The next symbol is scaled with the new gains. The lane
                                      takes them at once, or once the beats of the previous
                                      symbol and any sos beat have left its input buffer.
Commit and a sos beat at the port     Free. That symbol is scaled with either the old or the
within the crossing delay             new gains, and every later symbol with the new gains.
Strobe during a walk                  Queued, 4 deep. A strobe into a full queue is dropped
                                      and counted in OVERFLOW.
Strobe into a full queue in the       Free. The strobe is either walked or counted in
cycle a walk starts                   OVERFLOW, never both.
READ of GAIN during a commit          Free until STATUS[0] clears, then the gains each lane
                                      has taken. A lane whose commit a lane reset dropped
                                      reads the gains it took before.
Lane reset within 20 ns of a lane     Free. GAIN reads the gains of either commit for that
taking a commit                       lane, and the lane runs at 1.0.
READ of a counter as it counts        Free, the value before or after the event.
Lane goes offline during a frame of   The sequencer finishes the frame in progress and at
its section                           most two more frames of that section, which it has
                                      already queued or prepared, then releases the bank and
                                      moves on. The lane's other occupied bank is released
                                      as well.
FIFO full and a read to issue         The read waits for credit. The FIFO never overflows.
====================================  ========================================================

8  Resets during transfers
==========================

The minimum reset lengths and the effect of a reset of one domain alone are
given in Specification section 6. What each reset does to a transfer in
progress at each port is listed below. In every case a beat offered in the
cycle in which a reset asserts is not taken.

=================  =========================  =====================================================
Reset              Port or crossing           Outcome
=================  =========================  =====================================================
``laneN_rst_n``    ``laneN_iq_*``             ``laneN_iq_tready`` falls at once. The open section
                                              is dropped, and words already in the top's write
                                              stages are still written. After release the lane
                                              discards input until its next sos.
``laneN_rst_n``    lane N write queue         Both sides are cleared, and a word in transit is
                                              lost. The other lanes are not affected.
``laneN_rst_n``    ``egr_*``                  The sequencer finishes a frame of lane N in
                                              progress and at most two more frames of that
                                              section, which it has already queued or prepared,
                                              then releases the bank. Lane N positions are skipped
                                              until the lane is online.
``core_rst_n``     every ``laneN_iq_*``       Every ``laneN_iq_tready`` falls at once. Every lane
                                              discards input after release until its next sos.
``core_rst_n``     ``egr_*``                  The beat on the port is finished, an open frame is
                                              closed with the closing beat of section 4, and
                                              ``egr_tvalid`` stays low until new frames come.
``core_rst_n``     ``cfg_in``, ``cfg_out``    ``cfg_in_tready`` rises once ``cfg_out`` has finished
                                              its flush, no earlier than the third eth edge after
                                              the release. A request in progress is dropped, with
                                              its beats still to come up to its TLAST. ``cfg_out``
                                              closes an open response with one extra beat that has
                                              TLAST and zero data. A response whose header reaches
                                              ``cfg_out`` in the first three eth cycles after
                                              ``core_rst_n`` asserts counts as started, and a
                                              request whose response has not started gets none.
``core_rst_n``     ``sym_*``                  Strobes are dropped until the third core edge after
                                              the release.
``eth_rst_n``      ``egr_*``                  ``egr_tvalid`` falls at once and an open frame is cut
                                              without TLAST. The frame builder discards the frame
                                              it is writing when the reset reaches the core side
                                              and every frame built until the release reaches it,
                                              and counts them in ABORTED. Frames already written
                                              into the FIFO, the one cut on ``egr_*`` among them,
                                              are lost without a count. The next frame after
                                              release starts with whole headers.
``eth_rst_n``      ``cfg_in``, ``cfg_out``    ``cfg_in_tready`` and ``cfg_out_tvalid`` fall at
                                              once. A request in progress may or may not have
                                              taken effect and gets no response.
=================  =========================  =====================================================

Only the core side of the egress FIFO stays in reset until the eth side has
flushed. The lanes, the strobe queue, the sequencer and the configuration
registers leave reset 3 core edges after ``core_rst_n`` rises. The lane side and
the eth side leave reset 5 edges of their clocks after their resets rise. Frames built
before the flush ends are discarded and counted in ABORTED. With
``egr_tready`` high the flush ends while a core reset of minimum length is
still asserted. A ready output rises no earlier than the third edge of its
clock after the release of every reset that clears the logic behind it, so a
transfer offered in the first cycle after a reset ends waits for that ready.
