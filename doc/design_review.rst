.. ---------------------------------------------------------------------------
.. design_review.rst: failing cases found in the plan and their fixes
.. ---------------------------------------------------------------------------

=================================
Maas-Ymir TXS Design Review
=================================

1  Scope
========

The plan was reviewed against the requirements before design work began.
Each finding is a concrete case worked through the plan that fails, and each
led to a fix that the Maas-Ymir TXS Specification now states. Rows R1 to R15
are the findings on the plan. Rows S1 to S5 are a second set of cases worked
through the design after the plan had been fixed. Rows S6 to S8 are cases run
on the design in the top-level testbench, each marked with its result. S6
failed on the frozen RTL and passes since the walk rules were changed.
Rows C1 to C5 are cases worked through the clock structure with the gates
tapped early and the delay built below them. Their figures come from the
kit's Liberty tables and from R24's routed top with the early tap rule
applied to its tree, and are estimates unless a row gives them as R24's.
The fixes of C1 and C4 were made in the flow, and section 3 gives what
was run on the rows.

Runs named ``test=`` are runs of the top-level testbench. The Murphi models
run under ``make model``, and sign-off runs are those of the ``signoff``
command. An entry marked (planned) does not exist yet, and a failing run
is named as such.

2  Findings
===========

The findings are listed below, with their severity, the fix and what covers
them.

====  ========  ==============================================  ==============================================  ============================================
ID    Severity  Failing case                                    Fix                                             Covered by
====  ========  ==============================================  ==============================================  ============================================
R1    serious   A lane-major schedule lets lane 1 fill both     The walk visits streams in fill order and       ``test=workload`` (32 streams),
                banks by 13.3 us and wait for a release that    releases each bank at its stream's turn,        ``test=config`` (lane-major page and page
                comes near 35.7 us, so the backlog grows by     listed or not. A page out of fill order is      with a position twice refused, page that
                about 77 us a symbol. A page out of fill order  refused at commit.                              omits a stream), bank ownership model
                deadlocks, and an omitted stream never frees
                its bank.
R2    serious   The busy check compared the read with a write   Two write stages at the top, and the check      Assertion of no read and write on one edge,
                one edge away from it. It stalled safe reads    uses the stage whose write reaches the SRAM on  ``test=review`` (cut-through reads of
                and passed colliding ones, and at an MTU of     the same edge as the read. In the design that   sections being written), next-read model
                1,500 bytes with cut-through about 1.5 writes   is write stage 2 (S3).
                a frame each corrupted 32 bytes.
R3    serious   Configuration switched at the strobe, while a   Inactive copies armed by a commit. A lane       ``test=config`` (changes at several strobe
                lane is mid-section. PRB 83 mixed two gains in  takes its gains at its next symbol boundary     phases), sign-off crossings check (qualified
                one exponent block, a page switch mixed two     through a synchronized toggle, the sequencer    scheme)
                symbols, and an unqualified gain could read     takes the rest at its next walk start, and
                0x7FFF to 0x8000 as 0x0000.                     strobes are queued.
R4    serious   A reflected Gray pointer over 2 x depth states  The pointers use the codes centred in the       Assertions in both pointer registers of one
                wraps with three bits changing at depths 3, 5   4-bit reflected Gray sequence, which change     changed bit a step and of the depth's codes
                and 6 (1110 to 0000 at depth 6). A mid-change   one bit at every wrap.                          only, in every testbench run on RTL (bad
                sample reads pointer 4 and pops unwritten                                                       codes: ``make wq-gray-fails``); every
                words.                                                                                          testbench run at each depth from 2 to 6
                                                                                                                (``make wq-depths``): depths 3 to 6 pass,
                                                                                                                depth 2 fails ``test=review`` (lane 7
                                                                                                                stalls 7 cycles)
R5    serious   At an MTU of 9,000 bytes a 270-PRB section      Frames are also split at 255 PRBs, and a whole  ``test=mtu`` (256, 270, 273 PRBs at 9,000
                fits one frame, but numPrbu is 8 bits and       273-PRB carrier goes as numPrbu 0.              bytes), ``test=vectors`` (jumbo case)
                carries 14.
R6    serious   A reset of one side of a crossing leaves stale  Every crossing resets as a pair, and the        ``test=resets`` (each reset alone at its
                pointers on the other. With FIFO pointers at    minimum reset lengths cover the slowest far     minimum length, together, random start),
                40 and 30 a core reset alone makes the eth      clock.                                          ``test=reset_phases`` (each cycle of a
                side read 98 words from a 64-word FIFO, and                                                     crossing)
                the write queue replays two stale entries.
R7    serious   An eth reset mid-frame lets the core resume at  The core side aborts the frame in progress,     ``test=reset_phases`` (eth reset at several
                word 15, so the MAC sees a frame that starts    counts it, and resumes at the next frame with   points of a frame, MAC checker)
                with IQ payload and every later TLAST is off.   whole headers.
R8    serious   A section that ends early, late or not at all   The lane closes a section at TLAST or 256       ``test=tlast`` (early and late TLAST,
                stops every lane. A TLAST at 100 of 273 PRBs    words and reports its counts. numPrbu comes     missing entry, then correct traffic),
                leaves the walk waiting for word 239, a TLAST   from those counts, empty banks time out after   ``test=review`` (missing section, missing
                past 256 words wraps over unread words, and a   ``OVERDUE``, older sections are released        symbol), ``test=vectors_gaps``
                lane reset mid-frame let the lane overwrite a   unread, and a lane reset releases its banks
                frame being read.                               after the frames already queued or prepared.
R9    serious   Gating the core side of a queue in a downlink   Synchronizers, ``sym_*`` registers, input       ``test=idle`` (ends with a transfer waiting
                slot also stops its pointer synchronizer, so    registers and gate enables run on the free      at every input), four-state reset simulation
                the first uplink word never opens the gate.     clocks, and gates are open in reset.            (``make xreset-sim``)
                An unreset gate enable gives no edges in
                reset.
R10   serious   A late SRAM clock of 120 ps needs 3 to 5 hold   SRAM clocks and the next-read loop flops are    Offset table script (SS and FF, intent
                buffers on each SRAM input net, about 20% of    40 ps early at SS, and the hold-buffer          against achieved), hold-buffer area script
                the top's cell area against a 10% limit.        allowance is about 270 um2 at the top.          on the routed top
R11   serious   With the configuration at the north-west        The configuration core side and ``sym_*`` sit   Insertion and skew script across both
                corner the core trunk is about 610 um, and      at the centre of the write band, clock          levels on the routed design
                insertion reaches 450 to 540 ps before any      buffers are LVT, and each clock has an
                offset. RVT buffers break 600 ps.               insertion budget.
R12   serious   With a header that misaligns the payload,       Bytes are written under ``wmask_in`` in the     Assertion of read issue to FIFO write within
                whole-word FIFO writes land 9 or 10 cycles      cycle they arrive, the pointer advances on a    7 cycles, ``test=backpressure`` (FIFO at its
                after the read, so the MTU credit misses a      complete word, and the credit counts the        credit limit)
                word and a full FIFO overflows.                 partial word.
R13   minor     FF delays are about 0.55 of SS, so one offset   Each offset has its own SS and FF intent, and   Offset table script
                intent above about 89 ps misses 20 ps at one    both are measured.
                corner.
R14   minor     A built tree carries offsets into shift, where  Shift is timed with the offsets, and the loop   Sign-off timing in ``shift`` mode
                a late loop flop after a nominal neighbour      flops sit together in chain 35.
                needs hold buffers.
R15   minor     Registered ready and valid with synchronous     Ready and valid are gated by a 2-stage copy of  ``test=reset_phases`` (lane reset on each
                reset are still high at the first edge after    the reset that the raw reset clears at once.    beat of a word crossing into core)
                assertion and take a transfer.                  The logic behind them resets from a             ``test=resets`` (request
                                                                synchronizer that retimes both edges, so other  offered during an eth reset),
                                                                registers see a reset only on a clock edge or   ``make reset-data``
                                                                through one registered decision.
S1    serious   A core reset asserted into the eth side drops   The eth side finishes the beat, closes an open  ``test=resets`` (core reset under traffic),
                ``egr_tvalid`` mid-beat and mid-frame. The MAC  frame with one beat of TLAST and TKEEP 0x1,     ``test=reset_phases`` (core reset on several
                sees a frame with no TLAST, runs it into the    clears its pointers and acknowledges, and the   cycles of a frame, MAC checker expects the
                next one, and sees TVALID fall before TREADY.   core side stays in reset until then.            closing beat)
                ``cfg_out`` fails alike.                        ``cfg_out`` closes an open response the same
                                                                way.
S2    serious   A write to an inactive copy after a commit but  From a commit until every lane and the          ``test=config`` (writes while locked answer
                before the sequencer takes it changes what is   sequencer have taken it, the inactive copies    BUSY)
                taken, so a walk can start on a page that was   are locked. Writes and a further commit answer
                never checked.                                  BUSY.
S3    serious   The plan checked write stage 1 because it       The check compares with write stage 2, using a  Assertion of no read and write on one edge,
                registered the read address, so a read chosen   copy of its valid and bank bits registered      ``test=review``, next-read model
                in cycle n reached the SRAM at the end of       beside the loop.
                cycle n + 1 with the stage 1 write. The design
                drives the address pins from the loop in cycle
                n, so the read meets the stage 2 write at the
                end of cycle n, and a stage 1 check misses it.
S4    serious   When a section is missing, the walk takes the   Each section carries its stream and symbol      ``test=tlast`` (missing section, then
                next one found in the bank, and that section    tag. A later section skips the position and is  correct traffic), ``test=vectors_gaps``,
                and every later one go out with the symbol      kept for its own walk, and an older one is      bank ownership model
                number of the walk before.                      released unread.
S5    serious   A lane held in reset makes each of its four     An offline lane's positions are skipped at      ``test=review`` (one lane held in reset for
                positions wait ``OVERDUE`` (16.7 us a walk),    once, and its banks are released after the      three symbols), the same at full load (S7)
                so walks fall behind the strobes and the other  frames already queued or prepared.
                lanes stall on their releases.
S6    serious   Strobes keep their pace through a downlink      ``OVERDUE`` is a waiting budget for each walk,  ``test=downlink`` (six strobes at the
                slot. With every lane online and silent, each   so an empty walk lasts about ``OVERDUE``. A     bench's pace, lanes online and silent, then
                walk waits ``OVERDUE`` at all 32 positions      closed section that its walk has passed is      four full-load symbols): failed on the frozen
                (133 us), the strobe queue fills and the first  released as it closes, from any bank and        RTL, passes since the change
                uplink strobe is dropped. That symbol is        whether a walk is in progress or not, so no
                released unread, the next walk waits            lane waits on its other bank.
                ``OVERDUE`` at every stream 0 position and
                loses stream 0, and every lane stalls.
S7    serious   S5 at full load: lane 6 held in reset for       As S5.                                          ``test=review`` (lane 6 in reset for three
                three symbols while the other seven lanes send                                                  symbols of 150 PRBs a lane, no stall on the
                full-load symbols. A walk that waits on the                                                     other lanes, their frames checked): passes
                offline lane, or a late release of its banks,
                would stall the other lanes.
S8    serious   S1 with the MAC holding: a core reset while     As S1. The flush waits for the MAC, and the     ``test=reset_phases`` (MAC holds the beat
                ``egr_tready`` is low in mid-frame with a beat  core side of the egress FIFO stays in reset     400 ns past the reset, then takes the held
                waiting, held past the release of               until it ends.                                  beat and the closing beat): passes
                ``core_rst_n``. A beat withdrawn or changed, a
                missing closing beat, or a flush that clears
                first leaves the MAC a broken frame.
C1    serious   The egress FIFO write gates find no core tree   Gates that drive scheduled pins (banks,         ``make stage-checks STAGE=4_cts`` (offsets
                net within 50 um that is early enough for       schedule SRAM, FIFO write clocks, read gate)    at SS and FF on the tree stage), then ``make
                their target, so the early tap still gives      keep BUFx12 SLVT tap links, the flavour their   timing-checks`` (offsets) on the next whole
                them 2 to 5 links, now BUFx6f LVT. Over 50 um   FF intents were set on, about 35 links in all.  run
                a link is 26 to 31 ps at SS and about 0.52 of   Otherwise the tree stage measures those pins
                that at FF, against 24 to 27 ps and 0.62 for    at FF in its rounds, and the trim reaches the
                R24's BUFx12 SLVT links, and the offset trim    gate's links.
                stops at the gate. The write clocks come 1 to
                12 ps earlier at FF against the nominal, and
                macros 1 and 5 (-35.3 and -33.5 ps in R24)
                reach about -45 ps, past the -42 ps bound of
                their -22 ps intent (estimate).
C2    serious   A gate that takes the nearest early net leaves  Each early tap is taken among the ancestors of  ``make stage-checks STAGE=4_cts`` (flat
                the tree at the root or a spine buffer where    the net that the nearest-target rule would      timing, hold at FF in ``func`` and
                it shared a leaf net with other gates, and the  choose, so that gates keep their common path,   ``shift``), then ``make timing-checks``
                delay cells (0.54 of SS at FF) and BUFx6f       and the clones of one gate are tapped from one  (flat timing, hold-buffer share) and
                links (0.52) shrink more at FF than the SLVT    net. The tree stage's hold repair takes the     sign-off hold on the next whole run
                tree (0.65). Worked through R24's routed FF     rest, at least one cell on each of the 139
                parasitics with the early taps, 2,007 hold      endpoints (about 12 um2 of the 193 um2 left
                endpoints between registers under different     under the 10% limit), since the ECO stage adds
                gates or clones lose 6.5 ps on average and up   no buffer.
                to 23.5 ps (up to 16.5 ps of reconvergence
                credit, up to 16.8 ps from the FF shares). 139
                fall under the tree stage's 10 ps hold margin
                and 12 below zero, 11 of them scan inputs that
                shift times too. Write stage 6
                ``stage1_data[13]`` into tracker 13's SI goes
                from 14.2 to -7.7 ps, and clone 2 to clone 1
                of the register gate (``gain_active[442]``)
                from 14.4 to 0.0 ps (estimate).
C3    minor     The sequencer gate's enable is launched by      A gate whose enable has less than 50 ps of      ``make stage-checks STAGE=4_cts`` (flat
                ``u_core.u_sequencer.bank[0]`` under clone 3    setup at the tree stage is tapped no earlier    timing, clock gating checks at SS), sign-off
                (406 ps at SS) and reaches the ENA of clone 2   than the nearest-target rule would tap it, and  setup on the next whole run
                163 ps into the next cycle, with 32.9 ps of     the sequencer's clones take the net of the
                setup in R24 (clone 0 28.1 ps). Tapped early,   clone that launches their enable.
                clone 2's clock pin comes about 9 ps sooner,
                and its path shares with clone 3 only up to
                the root instead of
                ``clknet_0_clock_trunk_lower_net`` (7.8 ps
                less credit), which leaves about 17 ps. The
                bank pair gates move 10 to 106 ps earlier and
                keep at least 54 ps. Hold at the enables
                gains, from 90.7 ps at worst at FF in R24
                (estimate).
C4    minor     The chain below a gate is built once and never  Each gate's registers are measured after its    ``make stage-checks STAGE=4_cts`` (insertion
                measured. It counts 58 ps a delay cell and 32   chain is built, and the chain is trimmed in     and skew across levels), ``make
                ps for the drive buffer, but in the kit's SS    rounds as the pin chains are, with cell and     timing-checks`` on the next whole run
                tables an HB4xp67 driving the next cell of the  link delays taken from the timer at the built
                chain is 60 to 66 ps, and the drive buffer      loads.
                adds only 7 to 19 ps, because the gate it
                unloads took 30 to 57 ps into 10 to 40 fF and
                takes 21 ps into a delay cell. The tap rule
                counts 24 ps a link, while a BUFx6f over 50 um
                is 26 to 31 ps. A chain built for 200 ps comes
                out 211 to 223 ps, one for 40 ps comes out 7
                to 19 ps, and a gate on 5 links can land up to
                35 ps past its target with no chain. The leaf
                balance delays early groups only, so late
                gated registers add to core skew (56.6 of 100
                ps in R24) and eth insertion (319.6 of 350
                ps).
C5    minor     The register windows of section 9.7 (core 450   The windows are restated from the tree's tap    (planned) window columns in the insertion
                to 550 ps at SS and 260 to 360 ps at FF, lane   target (the 80% point of the gated registers)   and skew check of ``make timing-checks``, on
                ``core_clk`` pins 233 to 333 ps) are not met    and from the FF shares that the next build      the next whole run
                by the built tree, and nothing checks them.     measures, or the insertion and skew check gets
                R24's routed top has its core registers at 344  window columns. The table stays as it is until
                to 431 ps at SS (late arrival, nominal 375 ps)  one is chosen.
                and from about 233 ps at FF, and the lane pins
                near 207 ps (432.5 less the lane's 225.7). The
                insertion check reads only the 600 ps maximum
                and the 100 ps spread. The early taps aim at
                the same tap target, and the FF shares of C1
                and C2 move core FF skew from 43.6 to about 64
                ps and eth from 28.7 to about 49 ps
                (estimate), against windows derived from 0.65.
====  ========  ==============================================  ==============================================  ============================================

3  Clock structure runs
=======================

The rows C1 to C5 were checked on R28, the tree stage of the flow as taken
forward (fb62a37) built on R24's placed top, with ``make stage-checks
STAGE=4_cts`` and ``make idle-power POWER_STAGE=4_cts``. The results are
listed below. The whole run R29 of the same commit then passed sign-off
at both levels, with every scheduled pin within 20 ps of its intent at SS
and FF, flat timing at +5.3 ps of setup (SS) and +4.3 ps of hold (FF), core
insertion 440.5 ps and skew 66.5 ps, and eth 318.3 ps and 45.5 ps at SS.

====  ==================================================  ==========================================================
ID    Change in the flow                                  Result
====  ==================================================  ==========================================================
C1    Gates that drive scheduled pins keep SLVT BUFx12    R28 at FF: FIFO write clocks -23.5 to -13.6 ps, every
      tap links.                                          scheduled pin within 20 ps of its intent at SS and FF.
                                                          The links cost 0.145 mW at idle against R26.
C2    None. The tree stage's hold repair takes the        R28: 3,681 hold buffers (R24 3,934), flat timing passes,
      endpoints.                                          worst FF hold 4.1 ps (func, inside a lane), 8.4 ps in
                                                          ``shift``.
C3    None.                                               R28: worst flat setup +0.5 ps at SS, on the register
                                                          gate's enable from ``core_rst_n_sync``.
C4    Chains below the gates and balance chains are       R28: core insertion 485.8 ps and skew 72.1 ps, eth
      sized from the upper end of each cell's delay, so   333.8 ps and 30.5 ps at SS (R24's tree stage 488.3 and
      that they come out early.                           74.7, 336.3 and 27.2 ps).
C5    None. The windows stay as stated.                   (planned) window columns in the insertion and skew check.
====  ==================================================  ==========================================================

