.. ---------------------------------------------------------------------------
.. r18_run.rst: whole run with the ECO stage's margins in ps
.. ---------------------------------------------------------------------------

==================================================
R18: Whole run with the ECO stage's margins in ps
==================================================

R18 is ``make signoff THREADS=10`` in a fresh clone of 230b20d whose
``build/`` folder began empty, with the locked limits beside it. Its
detailed routing of the top was stopped by the kernel's out-of-memory
killer (the router held 26.5 GB, with R17's sign-off running beside it), and
``make signoff`` was started again in the same clone. The stage keys kept
the lane and the top up to global route, and detailed routing and every
later stage ran again. It is not a release.

Change since R17
================

The ECO stage divided its margins and guard by 1,000, as if the session's
times were in ns; they are in ps, so R13 to R17 repaired to 0.005 ps and
guarded 0.01 ps. From 230b20d they are taken as written: setup 5 ps, hold
10 ps, and a swap may not take the other side of its cell below zero. Hold
takes 10 ps because on R16 sign-off read lane 2's write data 3.7 ps below
the stage's view, and flat timing 3.5 ps below sign-off.

A buffer on a failing hold path may also become the delay cell of its
width (BUFx2 into HB2xp67, BUFx3 into HB3xp67, BUFx4 into HB4xp67).
``flow/scripts/eco_footprint.py`` lists the buffers whose routed contacts
still land on the new cell's pins and keep 0.018 um of M1 spacing to its
other shapes (5,036 of the BUFx2 on R18's routed top).

Results
=======

The lane passes sign-off (28 checks with the lock). At the top, setup and
hold pass at every corner in both modes. The slack check fails only on its
pending row, which has nothing left to hold, so the row is gone. Electrical
fails on one IQ port net, and record stays open.

===================================  ==============  ==============
Figure (sign-off, top)               R17             R18
===================================  ==============  ==============
Setup, func SS (ps)                  +6.9            +6.9
Hold, FF (ps)                        -2.5 (6)        +5.6
Liberty slew, SS (pins over)         2               1
===================================  ==============  ==============

The ECO stage's own session read -45.5 ps of setup and -21.4 ps of hold on
R18's routed top, and +6.9 and +7.6 ps after 717 cells were swapped (68
swaps for setup, 652 for hold, one of them a delay cell, and 3 for slew).
R18's global route did not repeat R17's, although both ran from the same
tree stage (equal reports) at the same thread count: its repair ended at
+29.7 and -17.1 ps in the stage's log, against R17's +29.0 and -18.4 ps,
and R17's ECO stage read -36.5 and -16.0 ps before its swaps. The
resistance-aware layer assignment is the new step in that stage; whether
it repeats exactly was not traced.

The slew pin is ``wire29073/A`` (370.2 ps at SS, 324.7 ps at TT, 320 ps
allowed), the first cell of an IQ port net, above the lane row as in R17.

Sign-off's sampled DRC (429 of the die's 2,145 windows) passes, as do LVS,
routing, IR drop (1.17%), clocks (pin slew 38.5 ps at TT, port skew
30.7 ps) and the lock. The window that holds the one delay cell swap may
not have been drawn.

The project's checks on R18 (build reports, figures in ps unless noted):

======================================  ====================================  ======
Check                                   R18                                   Result
======================================  ====================================  ======
Clock tree, core_clk SS                 insertion 513.5, skew 86.9            pass
Clock slew, register pins               no pin over 60 ps at TT               pass
Flat timing                             setup +6.9, FF hold +2.6              pass
Scheduled offsets                       banks up to +28.3, FIFO to -83.0      miss
Cell share, top                         SLVT 4.5%, hold buffers 9.19%         pass
IR sum, VDD / VSS                       1.06% / 1.29%                         pass
Idle power, top                         59.8%                                 miss
Scan shift, four-state reset, views     36 chains, reset, views               pass
======================================  ====================================  ======

Flat timing passes for the first time on a whole run: the ECO stage's hold
margin covers the 3 to 4 ps by which sign-off and flat timing read the lane
outputs below the stage's view. The offsets and idle power miss for the
causes given in R16's record. Three next-read loop flops also come out up
to 1.7 ps past their window at SS.

Excerpts are in ``r18_worst_paths.txt``.

The routed top of R18 is in ``txs_routed_r18.png`` (written after the run by
``make -f flow/flow.mk LEVEL=txs picture-final`` from its final database).
