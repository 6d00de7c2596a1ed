.. ---------------------------------------------------------------------------
.. r24_run.rst: whole run with LVT chains to the scheduled pins
.. ---------------------------------------------------------------------------

===========================================================================
R24: Whole run with LVT chains to the scheduled pins
===========================================================================

R24 is ``make signoff THREADS=10`` in a fresh clone of 8e453e8 whose
``build/`` folder began empty, with the locked limits beside it. It ran
without a restart and took 2 hours and 51 minutes, with nothing else
running beside it. The lane and the top both give SIGNOFF PASS, and every
project check passes but idle power, which stays listed.

Changes since R23
=================

- Chains to the scheduled pins that the ECO stage's offset trim moves are
  built of large LVT buffers (``CTS_OFFSET_PIN_BUFFER_LARGE``), so that the
  trim can move each link either way (54bdbb2). Gate chains and lane pins
  keep SLVT links.
- Records and documents (68659f6, 8e453e8), among them the top's rows of
  ``runs/signoff.csv`` written from R23.

Results
=======

The lane's sign-off run gives SIGNOFF PASS with 28 checks, lock included,
and the same figures as every run since R14. The top's gives::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS txs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared R24's figures with the rows that ``--record``
wrote from R23 (setup 6.8 against 2.4 ps recorded, within 20.3 ps; hold
8.0 against 9.6 ps; wire length 1,333,654 against 1,335,657 um), and the
levels check read the lane's passing report of the same run.

The figures below are sign-off's, at the top.

===================================  ==============  ==============
Figure (sign-off, top)               R23             R24
===================================  ==============  ==============
Verdict                              FAIL (28 pass)  PASS (30)
Setup, func SS (ps)                  +2.4            +6.8
Hold, FF (ps)                        +9.6            +8.0
Liberty slew, SS (pins over)         0               0 (worst 316.9)
Clock-pin slew, TT (ps)              46.1            59.98
Port skew, core_clk SS (ps)          33.9            37.6
Core clock arrival, SS (ps)          376.8           374.8
IR drop                              1.01%           1.01%
Placed cells                         67,113          66,800
===================================  ==============  ==============

At the tree stage the ``busy_bank[2]`` chain came out 3.7 ps early with
two links, as in the trial on R23's placement. Global route found no
overflow, and its repair ended at +30.1 and +1.1 ps in its own view (the
report session reads +90.7 ps of setup and -74.8 ps of hold on the
estimate before the ECO stage). Detailed routing ended with no violation.
The ECO stage read -57.1 ps of setup and -6.0 ps of hold; its offset trim
made 24 swaps, and after 139 swaps for setup and 742 for hold (904 cells
in all) it read +6.8 and +8.4 ps, as sign-off did for setup. The worst
setup path runs from the read mux's pair select into ``read_data[146]``,
the worst hold path between two flops of write stage 6
(``r24_worst_paths.txt``).

The project's checks on R24 (build reports, figures in ps unless noted):

======================================  ====================================  ======
Check                                   R24                                   Result
======================================  ====================================  ======
Scheduled offsets, pins                 every pin within 20 ps of intent      pass
Clock tree, core_clk SS                 insertion 432.5, skew 56.6            pass
Clock tree, eth_clk SS                  insertion 319.6, skew 36.3            pass
Flat timing                             setup +6.8 (SS), hold +4.3 (FF)       pass
Clock slew, register pins               60.0 at TT, none over 60              pass
Cell share, top                         SLVT 3.4%, hold buffers 8.03%         pass
IR sum, VDD / VSS                       0.97% / 1.13%                         pass
Idle power, top                         57.7% (6.018 of 10.430 mW)            miss
Scan shift, four-state reset, views     36 chains, reset, views               pass
======================================  ====================================  ======

The offsets
===========

Every scheduled pin lies within 20 ps of its intent at SS and FF: banks
-42.6 to -31.1 ps, the schedule SRAM -37.1 ps, FIFO write clocks -46.1 to
-38.4 ps and the next-read loop -46.0 to -30.4 ps at SS (-40 ps intent);
-36.9 to -20.4 ps at FF (-22 ps intent). ``busy_bank[2]``, 0.2 ps outside
in R23, reads -33.0 ps at SS in the ECO stage's view after routing, so the
trim left it. The trim moved 24 chains. Banks 14 and 15 had come out of
routing at -49.4 ps in the stage's view and were slowed to -36.6 ps, and
FIFO write clock 4 from -66.7 to -49.9 ps. Sign-off's port skew on
core_clk rose from 33.9 to 37.6 ps (50.9 allowed), and the unscheduled
core sinks spread 56.6 ps at SS (R23 58.6 ps).

Thin margins
============

Two figures pass with little to spare. The register clock pin
``u_config.u_decoder.in_last/CLK`` reads 59.98 ps at TT against 60 ps in
sign-off's clocks check, and 60.0 ps in the project's clock slew check
(R23: 46.1 ps at worst). The flop was placed at x = 205.5 um, 101 um east
of the leaf buffer (``clkbuf_1_0__f__42766_``, BUFx16f at x = 104.4 um)
that drives it and seven decoder flops within 25 um of that buffer. It is
also the latest eth sink at FF. Liberty slew at SS is 316.9 ps at worst
(``_59110_/A2``) against 320 ps. Neither is a miss, and no change was
made for them after R24.

Idle power
==========

Idle power reads 57.7% at the top (6.018 of 10.430 mW; R23 57.8%), with
the clock group at 4.500 mW of the idle figure. Its cause is unchanged
(``doc/idle_power.rst``), and it stays listed in ``signoff/pending``.

Views, release runs and what was not run
========================================

The hand-off views were written and checked against flat timing
(``views-check``) in this run. ``signoff run --release`` was run afterwards
on R24's build in the same clone and gave SIGNOFF PASS on the lane (28
checks) and on the top (30 checks); the top's read the pending rows of
f83f569, without the ``clock_offsets`` row. No picture of the global-route
congestion was taken.

The routed top and lane of R24 are in ``txs_routed_r24.png`` and
``txs_lane_routed_r24.png``, written by ``make -f flow/flow.mk LEVEL=...
picture-final`` from the final databases after the run.
