.. ---------------------------------------------------------------------------
.. r31_run.rst: layout and sign-off of the mended RTL
.. ---------------------------------------------------------------------------

===========================================================================
R30 and R31: Layout and sign-off of the mended RTL
===========================================================================

R30 is ``make signoff THREADS=10`` in a fresh clone of 151c116 whose
``build/`` folder began empty, with the locked limits beside it. It is the
one layout of the RTL change after release 3.0: the walk rules with passed
sections, the gain boundary in port order, GAIN read-back of dropped
commits, the frame length pushed after eight words, FIFO pointer steps of
one word, and resets that assert on a clock edge with port copies for ready
and valid. It built the lane and the top to GDS from 10:55 to 12:38 and ran
sign-off on the lane, which failed ``gatesim``, so the top's sign-off did
not run.

Every netlist run of the lane failed at once from random and all-ones
starts::

    fail synth/test=idle: fails from seed2, ones: %Error: top_core.sv:481:
      Assertion failed in txs_tb.dut.u_core: FIFO write without a read
      issued within 7 cycles

The core's simulation assertions were enabled by the synchronized reset
alone. The synchronizer now asserts on the second clock edge, so for two
edges the registers hold their power-up values and the assertions judged
them. a997fca starts the assertions at the first reset seen. The
Makefile also runs the top's sign-off after a failing lane run (5516700).

R31 is ``make signoff THREADS=8`` at 5516700 in a clone whose ``build/`` was
R30's. The top's synthesis reran for the changed ``top_core.sv`` and gave
the same netlist, so no layout stage reran, and R31 signs off R30's layout.

Results
=======

Both levels failed only ``record`` (and the top ``levels`` with it),
because the reset change moved the excepted endpoints and the lane's
setup slack by more than the record allows::

    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 1584, recorded as 1604 (within 0.02)
            fail setup_slack_ns: 0.29536, recorded as 0.2512 (within 0.0203)
    SIGNOFF FAIL txs_lane (not signed off): 27 passed; failed: record
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 7580, recorded as 7628 (within 0.02)
    SIGNOFF FAIL txs (not signed off): 28 passed; failed: levels, record

``signoff run --record --only slack,exceptions,constrained`` on the same
build renewed those figures in ``signoff.csv`` (e8b3caf). The sign-off
figures are listed below.

===================================  ==============  ==============
Figure (sign-off)                    R29             R31
===================================  ==============  ==============
Lane setup, func SS (ps)             +250.7          +295.4
Lane hold, FF (ps)                   +1.6            +1.9
Top setup, func SS (ps)              +5.3            +5.3
Top hold, FF (ps)                    +8.2            +7.5
Top Liberty slew, SS (worst, ps)     298.7           293.0
Top clock-pin slew, TT (ps)          41.7            38.9
Top IR drop, VDD / VSS               0.83% / 1.01%   0.83% / 1.01%
Top mutants caught (control)         90.0% (90%)     93.3% (80%)
Top line and branch coverage         98.0%, 96.3%    98.3%, 96.6%
Top logic cells                      45,538          45,804
Router violations, DRC beyond stock  0, 0            0, 0
===================================  ==============  ==============

The mutant check caught 28 of 30 at the top (control 16 of 20). Two
survivors are new: ``reset_stage[0]`` of lane 3's port reset copy stuck at
1, which opens the port one edge early, and the frame builder's header
field load stuck at 1. Both are listed in the README.

Global route ended with no overflow. The ECO stage read -36.1 ps of setup
and -4.7 ps of hold and, after 23 swaps for the offsets, 33 for setup, 622
for hold and one for slew, +5.3 and +9.7 ps.

The project's checks on R31:

======================================  ====================================  ======
Check                                   R31                                   Result
======================================  ====================================  ======
Scheduled offsets, pins                 48 of 53 loop pins and every macro    miss
                                        pin within 20 ps
Clock tree, core_clk SS                 insertion 494.9, skew 63.3            pass
Clock tree, eth_clk SS                  insertion 323.4, skew 52.7            pass
Flat timing                             setup +5.3 (SS), hold +3.5 (FF)       pass
Cell share, top                         SLVT 1.9%, hold buffers 8.63%         pass
IR sum, VDD / VSS                       0.93% / 1.12%                         pass
Idle power, top, slot run               27.1% (2.431 of 8.960 mW)             miss
Reset data                              1 allowed decision, no register       pass
Scan shift, four-state reset, views     36 chains, reset, views               pass
======================================  ====================================  ======

Five registers of the next-read loop miss their offsets:
``busy_bank[1]``, ``[4]`` and ``[5]`` at +44.0 ps and ``busy_bank[2]`` and
``[3]`` at +73.9 ps at SS, against -40 ps. Placement put them 40 to 130 um
west of the loop, beside the write stages of lanes 0 to 2 that feed them.
No tree net early enough lies within reach there, so the tree stage's
chains of one and two links ended 80 and 113 ps past target (``Chains to
pins, round 5: 13 outside the tolerance``), and the ECO stage had already
moved them to SLVT. Sign-off timing passes with these clocks. The miss is
listed in ``signoff/pending``.

What was not run
================

``make idle-power`` failed in R31 to build its simulator, because the
object folder copied from R30's clone named that clone's path. It was
rerun by hand in the same clone after removing the folder, and the figures
above are that run's. ``make wq-depths`` and ``make egress-rate`` are not
part of this build. The routed pictures are ``txs_routed_r31.png`` and
``txs_lane_routed_r31.png``, from ``make routed-pictures`` on R30's
databases.
