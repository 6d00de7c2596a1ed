.. ---------------------------------------------------------------------------
.. r23_run.rst: whole run with the eth trunk on its port net and the
.. repairs' fanout limit
.. ---------------------------------------------------------------------------

===========================================================================
R23: Whole run with the eth trunk on its port net and a fanout limit
===========================================================================

R23 is ``make signoff THREADS=10`` in a fresh clone of d35a4c2 whose
``build/`` folder began empty, with the locked limits beside it. It ran
without a restart and took 4 hours and 14 minutes. R23 is not a release.

Changes since R22
=================

- The western eth trunk hangs on the port's own net beside the root
  buffer, and gate chains with a target also look past the chain builder's
  fanout limit (4289f13).
- The top's design repairs at placement and global route take a fanout
  limit of 40 (``REPAIR_MAX_FANOUT``, not in the sign-off constraints), for
  R22's Liberty slew miss on a BUFx5 with 81 loads (dba70d8).
- Flat timing's test inputs are generated (a2334a0), and documents.

Results
=======

The lane passes sign-off (28 checks with the lock). At the top, 28 checks
pass. ``electrical`` fails only on its pending row, since no pin is over
Liberty's slew limit any more, and the row is removed (3dbd09e). Record
stays open, since ``runs/signoff.csv`` had no row for the top.

===================================  ==============  ==============
Figure (sign-off, top)               R22             R23
===================================  ==============  ==============
Setup, func SS (ps)                  +5.3            +2.4
Hold, FF (ps)                        +6.0            +9.6
Liberty slew, SS (pins over)         5 (one net)     0
Clock-pin slew, TT (ps)              47.7            46.1
Port skew, core_clk SS (ps)          39.3            33.9
Core clock arrival, SS (ps)          375.6           376.8
IR drop                              1.01%           1.01%
Placed cells                         66,394          67,113
===================================  ==============  ==============

The placement repair split 218 nets over the fanout limit (492 buffers in
274 nets). Global route found no overflow, left no signal net over 40
loads, and its repair ended at +25.5 and +1.4 ps. The ECO stage read
-39.8 ps of setup and -3.0 ps of hold; its offset trim made 25 swaps, and
after 89 swaps for setup, 789 for hold and 1 for slew (898 cells in all) it
read +2.4 and +8.6 ps, as sign-off did for setup. Detailed routing ended
with no violation. Sign-off's sampled DRC, LVS, routing, IR drop (1.01%)
and the lock pass. The worst setup path runs from the sequencer's state to
the frame builder's header bytes, the worst hold path from ``src_mac`` into
the frame builder's first stage (``r23_worst_paths.txt``).

The project's checks on R23 (build reports, figures in ps unless noted):

======================================  ====================================  ======
Check                                   R23                                   Result
======================================  ====================================  ======
Scheduled offsets, pins                 one loop flop 20.2 ps from intent     miss
Scheduled offsets, unscheduled spread   core_clk 58.6, eth_clk 45.0 at SS     pass
Clock tree, core_clk SS                 insertion 438.1, skew 58.6            pass
Clock tree, eth_clk SS                  insertion 318.3, skew 45.0            pass
Flat timing                             setup +2.4 (SS), hold +4.3 (FF)       pass
Clock slew, register pins               38.7 at TT, none over 60              pass
Cell share, top                         SLVT 3.5%, hold buffers 8.33%         pass
IR sum, VDD / VSS                       0.97% / 1.13%                         pass
Idle power, top                         57.8% (6.028 of 10.430 mW)            miss
Scan shift, four-state reset, views     36 chains, reset, views               pass
======================================  ====================================  ======

Flat hold at FF is +8.6 ps on core_clk and +4.3 ps inside the lanes, as in
the lane's own run. Eth insertion (318.3 ps at SS) is within its 350 ps
for the second run in a row.

The offset miss
===============

Every scheduled pin but one lies within 20 ps of its intent at SS and FF
(banks -43.7 to -32.5 ps, the schedule SRAM -41.5 ps, FIFO write clocks
-44.1 to -34.3 ps at SS). The next-read loop flop
``u_core.u_read_loop.busy_bank[2]`` reads -19.8 ps at SS against -40 ps,
0.2 ps outside its window. The flop sits 47 um west of its gate clone, and
its chain (``offset_106``) is three BUFx12 links: one half way, two
stacked at the flop. At the tree stage the chain came out 8.2 ps late, at
the builder's tolerance; after routing the ECO stage read it 18.2 ps late
in its own view, routing having added 10 ps to it. The trim tried the
chain, but its three links were already SLVT, the fastest flavour, so
nothing could bring it earlier. The chain builder used the small buffer
in LVT and the large one in SLVT, so only chains of small buffers could be
trimmed both ways. Across R23's 24 trimmed chains, routing moved the
offsets by -25.9 to +10.3 ps against the tree stage, and the two that
moved late were both loop flop chains.

Fix, after R23: a chain to a scheduled pin that the trim moves is built of
large buffers in LVT (``CTS_OFFSET_PIN_BUFFER_LARGE``), so that the trim
can speed each link by about 4 ps or slow it by about 7 ps at SS (the
kit's BUFx12 at light load: 24.0, 28.3 and 35.8 ps for SLVT, LVT and RVT).
Gate chains and lane pins keep SLVT links, since the trim does not move
them. Trial on R23's placement at 10 threads, with the project's stage
checks:

- Tree stage: the ``busy_bank[2]`` chain comes out 3.7 ps early with two
  links (R23: 8.2 ps late with three). The clock tree passes (core
  insertion 488.3 ps, skew 74.7 ps; eth 336.3 ps, 27.2 ps), and so does
  flat timing. Offsets miss only on banks 14 and 15, by 0.3 ps on the
  placement estimate; routing moved bank 14 by -25.9 ps in R23.
- Global route: the repair ends at +30.2 and +0.9 ps. On the pre-ECO
  estimate, R23's own database and the trial read alike: core skew 102.3
  and 99.5 ps at SS, and offsets outside their windows on both (banks to
  -3.1 and -2.2 ps), as at global route in earlier runs, since the ECO
  stage's trim sets them on the routed database.

No whole run has it yet.

The routed top of R23 is in ``txs_routed_r23.png``, written by
``make -f flow/flow.mk LEVEL=txs picture-final`` from its final database
while its sign-off ran.

Record
======

``signoff run signoff/txs.toml --record`` was run on R23's build in the
same clone, with the pending rows of the top removed, and wrote the top's
rows of ``runs/signoff.csv`` (18 figures). That run's verdict is
SIGNOFF PASS with 29 checks passing and record not applicable, since it
writes the figures rather than comparing them. It is not the clean whole
run that the top's sign-off asks for: that run, judged against these rows,
is still to come.
