.. ---------------------------------------------------------------------------
.. r19_run.rst: whole run with a strip of rows under the lanes
.. ---------------------------------------------------------------------------

==================================================
R19: Whole run with a strip of rows under the lanes
==================================================

R19 is ``make signoff THREADS=10`` in a fresh clone of 7ae9d19 whose
``build/`` folder began empty, with the locked limits beside it. It ran
without a restart. It is not a release.

Change since R18
================

The lanes' IQ ports sit on the south edge under their lanes, and the lane
channels are too narrow for rows, so in R17 and R18 the port buffers and hold
cells of those ports stood above the lane row and an IQ port net ran over
200 um up a lane channel (R18: 370.2 ps of slew at its first cell, 320 ps
allowed). From 7ae9d19 the lanes stand on a strip of rows 8.64 um high along
the core's south edge (``LANE_SOUTH_STRIP``), and the lanes and the bands
above move up by as much; the die keeps its size, since the 2:1 outline left
22.7 um of height unused. On R19's global route the first cell of
``lane4_iq_tuser[13]``, the port of R18's slew pin, is its input buffer at
(329.8, 4.3) um, under the lane pin at (329.3, 13.0) um; every IQ input
buffer and hold cell that was traced lies in the strip.

Results
=======

The lane passes sign-off (28 checks with the lock). At the top, 27 checks
pass. Electrical fails only on its pending row, which has nothing left to
hold: no pin is over Liberty's slew limit. Clocks fails on two register
clock pins over 60 ps of slew at TT, and record stays open.

===================================  ==============  ==============
Figure (sign-off, top)               R18             R19
===================================  ==============  ==============
Setup, func SS (ps)                  +6.9            +3.0
Hold, FF (ps)                        +5.6            +6.7
Liberty slew, SS (pins over)         1               0
Clock-pin slew, TT (ps)              38.5            66.0 (2 pins)
Port skew, core_clk SS (ps)          30.7            40.7
IR drop                              1.17%           1.01%
===================================  ==============  ==============

The clock-pin slew misses are ``u_core.g_write[1].u_write_stage.stage2_valid``
(66.0 ps) and ``u_config.u_decoder.in_last`` (60.0 ps). Each hangs on the
last link of a leaf balance chain of the tree stage that drives eight flops
over 124 um and 137 um, the failing flop about 100 um from the rest: the
tree builder hangs a few registers straight on its upper nets, and the
balance chain took that spread group as it was. In a TT session on R19's
final layout and sign-off's TT parasitics, which reads the same 66.0 ps,
a faster flavour of the driving BUFx12 gave 64.3 ps and a BUFx16f 61.5 ps,
so no swap on the routed layout meets the limit. From 40149de each balance
chain serves its loads in clusters of 30 um, each cluster with a chain of
its own; that was judged at the tree stage only (no balance net over 90 um
there, against 137.5 um).

The tree stage's repair ended at +3.1 and +7.4 ps, global route found no
overflow and its repair ended at +29.2 and -10.5 ps in the stage's log, and
detailed routing ended with no violation. The ECO stage read -62.7 ps of
setup and -11.3 ps of hold before its swaps and +3.0 and +7.6 ps after 935
(83 for setup, 852 for hold, two of them delay cells, and 4 for slew).
Setup ended below the stage's 5 ps margin because hold swaps took it back.

Sign-off's sampled DRC (429 of the die's 2,145 windows) passes, as do LVS,
routing, IR drop (1.01%, VSS at bank 0) and the lock.

The project's checks on R19 (build reports, figures in ps unless noted):

======================================  ====================================  ======
Check                                   R19                                   Result
======================================  ====================================  ======
Clock tree, core_clk SS                 insertion 519.3, skew 90.6            pass
Clock tree, eth_clk SS                  insertion 378.5 (350), skew 76.3      miss
Clock slew, register pins               2 pins at TT, 66.0 and 60.0           miss
Flat timing                             setup +3.0, FF hold +1.3              pass
Scheduled offsets                       banks -58.5 to -8.1, FIFO to -74.8    miss
Cell share, top                         SLVT 3.8%, hold buffers 7.94%         pass
IR sum, VDD / VSS                       1.05% / 1.13%                         pass
Idle power, top                         58.8%                                 miss
Scan shift, four-state reset, views     36 chains, reset, views               pass
======================================  ====================================  ======

The eth clock's latest registers are the configuration decoder's, behind
the decoder's gate clone at (17, 135) um. The tree stage's western eth
trunk ran to the centre of its four far items, which fell on bank 0 at
(47, 185) um and was legalised to (48, 226) um above the bank row, so the
gate's chain back down took three links and 97 ps; in an SS session on
R19's final layout with sign-off's SS parasitics, the clock reached
``u_config.u_decoder.in_data[61]`` 331.7 ps after the port. In R18 the
same trunk ended below the row at (21, 125) um, and eth insertion was
327.6 ps. The strip moved the bank row up by 8.64 um, which moved that
centre onto the bank.

The offsets miss at the row's ends (banks 14 and 15 at -8.1 ps against
-40 ps) and at the FIFO write clocks (five of eight early, to -74.8 ps at
SS), for the causes given in R16's record. A spine from the core root to
the end bank pairs and an offset trim in the ECO stage came in 50dfe55;
R20 is the whole run of that commit.

Excerpts are in ``r19_worst_paths.txt``.

The routed top of R19 is in ``txs_routed_r19.png`` (written after the run by
``make -f flow/flow.mk LEVEL=txs picture-final`` from its final database).
