.. ---------------------------------------------------------------------------
.. r29_run.rst: whole run with the gates tapped early
.. ---------------------------------------------------------------------------

===========================================================================
R29: Whole run with the gates tapped early
===========================================================================

R29 is ``make signoff THREADS=10`` in a fresh clone of fb62a37 whose
``build/`` folder began empty, with the locked limits beside it. It ran
without a restart from 21:04 to 23:54, 2 hours and 50 minutes, with
tree-stage checks and a CI run beside it for part of the time. The lane
and the top both give SIGNOFF PASS, and every project check passes but idle
power, which is now judged on the downlink slot and stays listed.

Changes since R24
=================

- The top's clock tree from the idle attempts (``r25_idle_attempts.rst``):
  gates tapped early with BUFx6f LVT links, and SLVT BUFx12 links above
  gates that drive scheduled pins; the delay to each gate's tap time built
  below it from HB4xp67 delay cells; leaf balance chains of the same cells;
  LVT tree buffers below SLVT root buffers; a leaf buffer's loads beyond 50
  um moved to a copy of it (5204ec4, 9aa8b50, fb62a37).
- Global route's second design repair at a 30% slew margin (fb62a37).
- Simulation assertions on the write queue's Gray pointers (1a72b73),
  which synthesis leaves out.
- The ``slot`` testbench run and the idle power breakdown (a9be282,
  c524055, c617a8a, f6c3db0).

Results
=======

The lane's sign-off run gives SIGNOFF PASS with 28 checks, lock included.
The top's gives::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS txs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared R29's figures with the rows written from R23
(setup 5.3 against 2.4 ps recorded, within 20.3 ps; hold 8.2 against 9.6
ps; wire length 1,331,488 against 1,335,657 um; workload power 236.65
against 238.92 mW). The figures below are sign-off's, at the top.

===================================  ==============  ==============
Figure (sign-off, top)               R24             R29
===================================  ==============  ==============
Verdict                              PASS (30)       PASS (30)
Setup, func SS (ps)                  +6.8            +5.3
Hold, FF (ps)                        +8.0            +8.2
Liberty slew, SS (worst, ps)         316.9           298.7
Clock-pin slew, TT (ps)              59.98           41.7
Port skew, core_clk / eth_clk (ps)   37.6 / 21.3     37.1 / 26.5
Core clock arrival, SS (ps)          374.8           369.9
IR drop, VSS                         1.01%           1.01%
Mutants caught (control)             90.0% (85%)     90.0% (90%)
Placed cells                         66,800          66,648
===================================  ==============  ==============

The tree stage is R28's, since R29's placement is R24's to the cell. Global
route found no overflow and its repair ended at +25.9 and -0.7 ps in its
own view, and detailed routing ended with no violation. The ECO stage read
-60.4 ps of setup and -9.4 ps of hold; after 28 swaps for the offsets, 96
for setup and 703 for hold it read +5.3 and +8.4 ps. The worst setup path
runs from the read mux's pair select into ``read_data[13]``
(``r29_worst_paths.txt``).

The mutant check drew lane 6's fifth-section drop (112), which survived in
R24, and the ``tlast`` run caught it. It proved commit-check entry 104
equivalent. Five mutants survive, each listed under the README's known
limits.

The project's checks on R29 (build reports, figures in ps unless noted):

======================================  ====================================  ======
Check                                   R29                                   Result
======================================  ====================================  ======
Scheduled offsets, pins                 every pin within 20 ps of intent      pass
Clock tree, core_clk SS                 insertion 440.5, skew 66.5            pass
Clock tree, eth_clk SS                  insertion 318.3, skew 45.5            pass
Clock tree, core_clk / eth_clk FF       303.6 and 68.9, 202.9 and 34.1        pass
Flat timing                             setup +5.3 (SS), hold +4.3 (FF)       pass
Clock slew, register pins               41.7 at TT, none over 60              pass
Cell share, top                         SLVT 1.7%, hold buffers 7.78%         pass
IR sum, VDD / VSS                       0.97% / 1.13%                         pass
Idle power, top, slot run               27.7% (2.361 of 8.530 mW)             miss
Idle power, top, stress case            48.2% (4.108 of 8.530 mW)             none
Scan shift, four-state reset, views     36 chains, reset, views               pass
======================================  ====================================  ======

The offsets at SS are -50.6 to -27.7 ps for the banks, -28.6 ps for the
schedule SRAM, -42.2 to -36.5 ps for the FIFO write clocks and -40.6 to
-29.4 ps for the next-read loop (-40 ps intent). At FF they are -30.9 to
-20.8, -21.7, -29.8 to -21.6 and -29.3 to -24.9 ps (-22 ps intent).

Margins
=======

R24 passed two checks by little. The eth register clock pin
``u_config.u_decoder.in_last/CLK`` read 59.98 ps at TT, 101 um from its
leaf buffer. The tree stage now moves a leaf buffer's loads beyond 50 um
to a copy of it, and no clock buffer of R28's tree drives a register
farther than 46.9 um away (R24: 101.7 um). Sign-off's worst clock-pin slew
at TT is 41.7 ps at ``u_core.src_mac[46]/CLK``.

R24's worst Liberty slew, 316.9 ps at ``_59110_/A2``, was bank 3's read
data bit 119 on its way to the read mux, a BUFx2 driving 119 um. In R29
the same net has the same driver and reads 248.9 ps at SS with sign-off's
parasitics. Its routing changed, and the 30% margin of the second repair
did not resize it. The worst pin is now ``_43079_/Y`` at 298.7 ps, an
INVx4 driving one load on ``cfg_wr[6]_1``, 21.3 ps under Liberty's limit.

Idle power
==========

The slot run reads 27.7% at the top (R24 on the same run 39.0%), and the
strobe-pace stress case 48.2% (R24 57.7%). Full load fell from 10.430 to
8.530 mW, since the gate chains toggle under load as well. The free-running
branches at idle are listed below in mW.

==========================  ========  ========
Part                        R24       R29
==========================  ========  ========
Core gate and lane-pin      1.616     0.472
chains
Core leaf balance chains    0.768     0.346
Core tree builder's         0.419     0.461
buffers
Core trunk                  0.161     0.168
Core registers (277)        0.340     0.340
Core gate cells             0.045     0.045
Eth branch, all parts       0.264     0.144
==========================  ========  ========

The sequencer's gate is open for 12.06% of the window and its branch draws
0.250 mW. The 1,208 clock buffers below gates that stayed shut read
leakage only. The allowance is 1.280 mW, and the trunk, the builder's tree
and the free-running registers of the core branch alone take 0.969 mW, so
the target stays listed in ``signoff/pending`` after the three attempts.

Views, release runs and what was not run
========================================

The hand-off views were written and checked against flat timing
(``views-check``) in this run. ``signoff run --release`` was run afterwards
on R29's build in the same clone and gave SIGNOFF PASS on the lane (28
checks, at fb62a37) and on the top (30 checks). The top's release run read
the pending rows of 1fff943 (the idle power row on R29). Its mutant check
left commit-check entry 104 unproved and counted it as a survivor (control
17 of 20, 85%). No
picture of the global-route congestion was taken. ``make wq-depths`` is
not part of ``make signoff`` and was not run on this build.

The routed top and lane of R29 are in ``txs_routed_r29.png`` and
``txs_lane_routed_r29.png``, written by ``make -f flow/flow.mk LEVEL=...
picture-final`` from the final databases after the run.
