.. ---------------------------------------------------------------------------
.. r33_run.rst: the top laid out again from its tree stage, and its sign-off
.. ---------------------------------------------------------------------------

===========================================================================
R33 and R34: The top laid out again from its tree stage, and its sign-off
===========================================================================

R31's layout (R30) placed five scheduled registers of the next-read loop,
``u_core.u_read_loop.busy_bank[1]`` to ``[5]``, at +44.0 to +73.9 ps from
nominal at SS against an intent of -40 ps. R33 and R34 lay out and sign
off the mend.

Cause
=====

A timing session on R30's tree-stage database traced the five pins' clock.
They sit behind the original read gate, ``u_core.u_read_gate.u_icg``,
whose region is west of the loop; the gate's clones serve the rest of the
loop. The tree stage aimed that gate's clock pin at 311.5 ps, early enough
for a buffer, the gate and a link to reach its pins' target of 399.9 ps.
It came out 23 ps late, because a gate took one round with no correction,
and the band delay, one trunk buffer inserted afterwards ahead of the lower
band, moved it 28 ps later still: its output reached 388.1 ps. The leaf
balance then hung the gate's other registers on a chain of their own, and
the pins' chains could not take the gate's own net while any net lay below
it, so they started from that balance chain at 444.0 ps and ended at 486.6
and 519.1 ps.

Change (99fac08)
================

In the tree stage (``flow/scripts/cts_top_after.tcl``), for every clock
gate that has scheduled pins below it:

- its tap is rebuilt with the measured error, up to four rounds, until it
  is no later than its target;
- it takes a tap with the fewest links only within three links' delay of
  its target, and else the latest tap that is not late;
- when the band delay moves it by more than the tolerance, it is tapped
  again from the nets as they then are, to the time that it had before;
- its pins may hang on the gate's own net when no net below it reaches
  their target.

Nothing in it names a register. At R30's placement the stage then gave the
five pins chains of two links at 401.6 and 400.8 ps against 400.9 ps, and
``make stage-checks STAGE=4_cts`` (estimated parasitics) put the loop's 53
pins at -49.9 to -30.8 ps (SS) and -37.7 to -18.0 ps (FF).

R33
===

R33 is ``make signoff THREADS=10`` at 99fac08 in a clone whose ``build/``
held a copy of R30's top and lane databases and views. The lane's stages
and the top's up to placement were up to date by content. The top's tree
stage had been run in the same clone with the same script, byte for byte,
just before (``make -f flow/flow.mk LEVEL=txs THREADS=10 cts``, to 22:04),
so it too was up to date, and the run built the top from global route to
GDS and its reports (22:13 to 23:15) on R30's placement. Seven gates
with scheduled pins were tapped again after the band delay. Global route
ended with no overflow, at +70.0 ps of setup and -31.7 ps of hold before the
ECO stage. The ECO stage read -74.4 ps of setup and -3.7 ps of hold and,
after 22 swaps for the offsets, 31 for setup, 1,151 for hold and one for
slew, +1.0 and +9.7 ps.

The lane's sign-off stopped at once with SIGNOFF ERROR, because its output
folder held files copied from R32, which ``signoff`` did not write. The
top's sign-off then passed every check but ``levels``, which found no run
of the lane on its GDS, and ``record``, whose power figure lacked the
lanes' 8 x 2.12 mW (220.68 mW against the recorded 238.92 mW). The
project's checks ran on these outputs and the copied lane files.

R34
===

R34 is ``make signoff THREADS=10`` at 99fac08 in the same clone, with the
lane's sign-off folder removed. Every stage was up to date by content, so
no layout stage reran. It ran from 00:40 to 01:50.

Both levels pass::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS txs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS txs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's figures equal R32's, its simulation time aside. The top's sign-off figures that moved are
listed below.

===================================  ==============  ==============
Figure (sign-off)                    R31             R34
===================================  ==============  ==============
Top setup, func SS (ps)              +5.3            +1.0
Top setup, shift SS (ps)             +26.9           +30.3
Top hold, FF (ps)                    +7.5            +6.4
Top hold, SS (ps)                    +12.9           +12.4
Top Liberty slew, SS (worst, ps)     293.0           308.2
Top clock-pin slew, TT (ps)          38.9            32.2
Top port skew, core / eth, SS (ps)   47.4 / 29.8     39.3 / 33.0
Top cell area (um2)                  10,033.8        10,073.7
Top wire length (um)                 1,358,433       1,360,969
Top IR drop, VDD / VSS               0.83% / 1.01%   0.83% / 1.01%
Router violations, DRC beyond stock  0, 0            0, 0
===================================  ==============  ==============

The mutant check caught 28 of 30 at the top (control 17 of 20) and 29 of
30 at the lane (control 19 of 20), with the survivors of R32.

The project's checks on R34 (R33's run of them gave the same reports):

======================================  ====================================  ======
Check                                   R34                                   Result
======================================  ====================================  ======
Scheduled offsets, pins                 all 78 within 20 ps; loop -45.3 to    pass
                                        -28.5 (SS), -36.6 to -23.6 (FF)
Clock tree, core_clk SS                 insertion 456.9, skew 60.3            pass
Clock tree, eth_clk SS                  insertion 327.1, skew 56.2            pass
Clock tree, core_clk / eth_clk FF       298.0 and 55.4 / 210.1 and 49.5       pass
Flat timing                             setup +1.0 (SS), hold +3.5 (FF)       pass
Clock slew                              Liberty's, and 60 ps at TT            pass
Cell share, top                         SLVT 2.4%, hold buffers 8.87%         pass
IR sum, VDD / VSS                       0.93% / 1.12%                         pass
Idle power, top, slot run               27.5% (2.491 of 9.060 mW)             miss
Egress rate with a backlog              1 to 4 PRBs 60.50% to 92.14%          miss
Start-up runs, write-queue depth 6      2 of 2                                pass
Reset data, four-state reset, scan      pass                                  pass
Views check                             pass                                  pass
======================================  ====================================  ======

The ECO stage's own reading after its trims puts the five loop registers
that missed in R31 at -34.9 to -31.3 ps (SS) and -30.7 to -29.6 ps (FF);
the check reports rows, not single pins, and its loop row holds them. Idle power rose from 27.1% to 27.5%, mostly from the gate taps: the
gate and lane-pin chains of the free-running core branch hold 69 cells and
0.514 mW at idle, against 64 and 0.474 mW in R31. The SS Liberty model of
the top, written in this run, gives its latest ``core_clk`` tree arc for
the rising edge as 195.7 ps, below its earliest (304.2 ps), where a timing
session of the same layout and parasitics puts the latest register at
406.1 ps; its cause is given in ``r35_run.rst``.

The routed picture of the top is ``txs_routed_r33.png``, from ``make
picture-final`` on R33's top database; the lane's layout is R30's
(``txs_lane_routed_r31.png``).

What was not run
================

No release run was made on this build. ``make wq-depths`` was not run,
since the RTL is that of c97d83d. No ECO script or patch on R30's routed
database was written; the mend is a change of the tree stage, laid out
from that stage.
