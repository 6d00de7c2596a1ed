.. ---------------------------------------------------------------------------
.. r22_run.rst: whole run with the lane pin taps and joined flat parasitics
.. ---------------------------------------------------------------------------

===========================================================================
R22: Whole run with the lane pin taps and joined flat parasitics
===========================================================================

R22 is ``make signoff THREADS=10`` in a fresh clone of 099b006 whose
``build/`` folder began empty, with the locked limits beside it. It ran
without a restart. R21, the same run at 29576ef, was stopped at the top's
placement once the tree stage had shown why lane 7's clock was late, and
decided nothing. R22 is not a release.

Changes since R20
=================

- Leaf balance chains serve their loads in clusters of 30 um, each with a
  chain of its own (40149de), for the clock-pin slew of R19 and R20.
- The western eth trunk runs to the far item farthest from the port's row,
  and far registers join the trunk buffer nearest them (18ec943).
- A pin chain that cannot reach its target under the chain builder's
  fanout limit looks past it, and a lane's ``core_clk`` pin within 40 um of
  a trunk net joins it without a link (7a2ff12). At the tree stage lane 7's
  pin came out at 276.8 ps against a target of 244.9 ps (R20: 354.0 ps).
- Flat timing and the views check join each net that crosses a lane pin
  into one parasitic network (099b006).

Results
=======

The lane passes sign-off (28 checks with the lock). At the top, 27 checks
pass. ``clocks`` fails only on its pending row, since no clock pin is over
60 ps at TT any more (worst 47.7 ps), and the row is removed. Electrical
fails on five load pins of one net at SS, and record stays open.

===================================  ==============  ==============
Figure (sign-off, top)               R20             R22
===================================  ==============  ==============
Setup, func SS (ps)                  +6.6            +5.3
Hold, FF (ps)                        +6.5            +6.0
Liberty slew, SS (pins over)         0               5 (one net)
Clock-pin slew, TT (ps)              66.1 (1 pin)    47.7
Port skew, core_clk SS (ps)          31.2            39.3
Core clock arrival, SS (ps)          379.9           375.6
IR drop                              1.01%           1.01%
===================================  ==============  ==============

The slew miss is ``net19568``, a BUFx5 (``place19569``) that the
placement repair put on the read mux's ``lane_select[1]`` tree with 81
loads. Its load pins read up to 321.5 ps at SS against Liberty's 320 ps,
the same in the ECO stage's own view, where the driver was already SLVT
and no flavour swap could help. The estimates of placement and global
route read such wide nets low (R12 and R14 had a BUFx10 with 89 loads
estimated at 296 ps and signed off at 377 ps), and the design repairs had
no fanout limit.

Global route found no overflow and its repair ended at +29.9 and -1.6 ps.
The ECO stage read -36.1 ps of setup and -3.2 ps of hold; its offset trim
made 30 swaps, and after 50 swaps for setup, 610 for hold and 1 for slew
(685 cells in all) it read +5.3 and +8.4 ps. Detailed routing ended with no
violation. Sign-off's sampled DRC (429 of 2,145 windows), LVS, routing, IR
drop (1.01%) and the lock pass.

The project's checks on R22 (build reports, figures in ps unless noted):

======================================  ====================================  ======
Check                                   R22                                   Result
======================================  ====================================  ======
Scheduled offsets, pins                 every pin within 20 ps at SS and FF   pass
Scheduled offsets, unscheduled spread   core_clk 63.7, eth_clk 39.3 at SS     pass
Clock tree, core_clk SS                 insertion 442.9, skew 63.7            pass
Clock tree, eth_clk SS                  insertion 325.7, skew 39.3            pass
Flat timing                             setup +5.3 (SS), hold +6.0 (FF)       pass
Clock slew, register pins               none over 60 at TT                    pass
Cell share, top                         SLVT 3.7%, hold buffers 8.05%         pass
IR sum, VDD / VSS                       0.99% / 1.13%                         pass
Idle power, top                         56.0% (5.948 of 10.630 mW)            miss
Scan shift, four-state reset, views     36 chains, reset, views               pass
======================================  ====================================  ======

The scheduled pins lie at SS between -48.4 and -24.6 ps (banks -44.4 to
-32.9 ps, the schedule SRAM -40.4 ps, FIFO write clocks -48.4 to -36.0 ps,
next-read loop flops -47.5 to -24.6 ps) and at FF between -34.7 and
-16.5 ps. The unscheduled core sinks spread 63.7 ps at SS, from the frame
builder's ``stage2_low[87]`` to write stage 0's ``stage2_addr[0]``, so no
lane is the latest any more (R20: 126.2 ps, lane 7 last). Flat timing, now
on joined networks, agrees with the top's sign-off to the picosecond on
setup and hold. Idle power misses as in every earlier run.

Excerpts are in ``r22_worst_paths.txt``.

The routed top of R22 is in ``txs_routed_r22.png``, written by
``make -f flow/flow.mk LEVEL=txs picture-final`` from its final database
while its sign-off ran.

Not in R22
==========

4289f13 (eth trunk on the port's own net, gate chains past the fanout
limit) and the repairs' fanout limit of 40 came after R22. Neither has a
whole run yet.
