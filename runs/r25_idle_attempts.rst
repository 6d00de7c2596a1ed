.. ---------------------------------------------------------------------------
.. r25_idle_attempts.rst: idle power on the downlink slot, R24 to R28
.. ---------------------------------------------------------------------------

===========================================================================
R25 to R28: Idle power on the downlink slot
===========================================================================

Idle power is judged on ``+test=slot``, a downlink slot at the radio's
timing: a strobe every 35.714 us, ``OVERDUE`` at its reset value, every lane
online and silent, and a window of two symbol periods that opens at a
strobe (Maas-Ymir TXS Specification, section 7). The run at the testbench's
strobe pace, ``+test=idle``, is reported beside it as a stress case. Each
figure below is ``make idle-power`` on the stage named, with the breakdown
by clock branch that the report now carries. Figures at the tree stage use
placement parasitics and figures on the routed top use extracted ones. All
are estimates, from RTL activity and typical-only SRAM views.

1  R24 on the slot run
======================

R24's routed top (8e453e8) was measured on the new run before any change.

===============  ==========  =========  =======  ===============
Stage            Full load   Slot       Ratio    Stress case
===============  ==========  =========  =======  ===============
Routed (R24)     10.430 mW   4.071 mW   39.0%    6.018 mW, 57.7%
Tree stage       12.530 mW   5.031 mW   40.2%    7.058 mW, 56.3%
===============  ==========  =========  =======  ===============

In the slot run the sequencer's gate is open for 12.06% of the window, two
walks of about 4.3 us each, and every other gate for at most 0.09%.
The 1,135 clock buffers below gates that stayed shut read leakage only, so
the timer follows the gates' annotated outputs. What toggles is the
free-running branch. The routed top's parts are listed below, in mW over
the slot window.

==========================  =====  ========  =====  ========
Part                        Core   Core mW   Eth    Eth mW
==========================  =====  ========  =====  ========
Gate and lane-pin chains    185    1.616     51     0.150
Leaf balance chains         195    0.768     35     0.040
Tree builder's buffers      38     0.419     5      0.020
Trunk                       13     0.161     8      0.028
Gate cells                  76     0.045     18     0.004
Registers                   277    0.340     54     0.022
==========================  =====  ========  =====  ========

The gate chains were 226 SLVT BUFx12 links that tapped each gate at the
time that brings its registers into the window, so the delay sat above the
gate. The leaf balance chains delayed early groups of free-running
registers through BUFx4 links and an SLVT BUFx12 driver.

2  Attempts at the tree stage
=============================

Each attempt is the tree stage rebuilt from R24's placed top with the
clock scripts of its commit, then ``make idle-power POWER_STAGE=4_cts`` and
``make stage-checks STAGE=4_cts``. The free-running core branch is listed
by part, in mW over the slot window.

========================  ========  ========  ========  ========  ========
Figure (tree stage)       R24       R25       R26       R27       R28
========================  ========  ========  ========  ========  ========
Commit                    8e453e8   5204ec4   9aa8b50   6050ac9   fb62a37
Full load (mW)            12.530    10.330    10.230    9.830     10.330
Slot (mW)                 5.031     2.891     2.781     2.631     2.981
Slot ratio                40.2%     28.0%     27.2%     26.8%     28.9%
Stress case ratio         56.3%     46.5%     46.4%     44.3%     47.0%
Gate and lane-pin chains  2.067     0.395     0.452     0.566     0.597
Leaf balance chains       0.822     0.453     0.355     0.363     0.404
Tree builder's buffers    0.626     0.709     0.681     0.478     0.680
Trunk                     0.304     0.328     0.311     0.313     0.309
Free registers            0.341     0.341     0.341     0.340     0.340
Core insertion, SS (ps)   488.3     486.6     487.3     518.1     485.8
Eth insertion, SS (ps)    336.3     347.4     348.2     373.2     333.8
Core skew, SS (ps)        74.7      72.0      66.5      56.9      72.1
Setup, func SS (ps)       +1.5      -1.9      +1.0      -6.8      +0.5
Offsets                   fail      fail      pass      pass      pass
Hold buffers              3,934     3,100     3,827     4,178     3,681
========================  ========  ========  ========  ========  ========

The offsets fail at the tree stage in R24 too (banks 14 and 15 at -19.7 ps
against -40 ps). The ECO stage trims those chains after routing, and R24's
routed offsets pass. The setup figure is flat timing at the tree stage,
whose worst path in every column is a clock gate's enable.

R25, gates tapped early.
  Each gate takes the tap with the fewest links that is not later than its
  target, with LVT BUFx6f links, and the rest of its delay is built below
  the gate from HB4xp67 delay cells, so it toggles only while the gate is
  open. Leaf balance chains use the same delay cells and an LVT BUFx12
  driver. The gate chains fell from 2.067 to 0.395 mW and the balance
  chains from 0.822 to 0.453 mW. A leaf buffer's loads beyond 50 um move to
  a copy of it, for the clock-pin slew of R24's ``in_last`` flop.

R26, LVT tree buffers.
  The tree builder's buffers are LVT, and a delay chain to twelve loads or
  fewer ends on a BUFx6f. The balance chains fell to 0.355 mW. The
  builder's buffers barely moved, since its root buffers, 27 SLVT BUFx16f on
  the free-running branch, stayed.

R27, LVT root buffers.
  The builder's root buffers are LVT BUFx12, the trunk staying on SLVT
  BUFx16f. The builder's buffers fell from 0.681 to 0.478 mW, but every
  tree came out later, and eth insertion reached 373.2 ps against 350 ps.
  The attempt is not kept.

R28, the build taken forward.
  R26's structure with two changes from the design review (rows C1 and
  C4). Gates that drive scheduled pins keep SLVT BUFx12 tap links, so that
  the FIFO write clocks keep their FF intents, and each delay chain is sized
  from the upper end of its cells' delays, so that it comes out early
  rather than late. The first costs 0.145 mW in the gate chains, and the
  second leaves more to the leaf balance chains. Insertion, skew, offsets
  and flat timing pass at the tree stage. R28's scripts, with global
  route's second repair raised to a 30% slew margin, are those of the whole
  run R29.

3  What limits the target
=========================

15% of R28's full load is 1.55 mW. At the tree stage the free-running core
branch alone is 2.38 mW: the trunk, the tree builder's buffers and the
free-running registers take 1.33 mW, the gate and lane-pin chains 0.60 mW
and the balance chains 0.40 mW. The sequencer's gate adds 0.27 mW, open
for its two walks, and the eth branch 0.21 mW. Even with no gate or balance
chain left, the trunk, the builder's tree and the 277 free-running core
registers spread over the die (bank trackers, write stages, egress
pointers and the ``sym_*`` registers) stay above the allowance. Three
well-founded attempts at different measured causes have been made, so the
target stays listed in ``signoff/pending`` with R29's figure and this
branch.

4  Not covered
==============

The attempts were judged at the tree stage only, on placement parasitics,
and from R24's placement. The routed figures are R29's
(``runs/r29_run.rst``). No attempt changed the RTL: the free-running
registers, and a sequencer that clocks only its budget counter while a
walk waits at an empty bank, were not tried.
