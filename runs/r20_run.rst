.. ---------------------------------------------------------------------------
.. r20_run.rst: whole run with the core spine and the offset trim
.. ---------------------------------------------------------------------------

=====================================================
R20: Whole run with the core spine and the offset trim
=====================================================

R20 is ``make signoff THREADS=10`` in a fresh clone of 50dfe55 whose
``build/`` folder began empty, with the locked limits beside it. Its
detailed routing of the top was stopped by the kernel's out-of-memory
killer while R19's sign-off ran beside it (the router, with its
out-of-memory score raised, was the one chosen), and ``make signoff`` was
started again in the same clone once nothing else needed the memory. The
stage keys kept the lane and the top up to global route, and detailed
routing and every later stage ran again. It is not a release.

Changes since R19
=================

- A spine of the core clock runs from the root along the write band, a
  buffer every 60 um, to the pin channels of the two end bank pairs, whose
  gates found only late write-band leaves in reach before.
- The ECO stage first moves the buffers of each offset chain whose pins lie
  more than 8 ps from their intent in its own view, a flavour at a time,
  nearest the pins first, while that brings the chain's worst pin nearer.

The lane strip of R19 is kept. The leaf balance clusters (40149de) and the
eth trunk (18ec943) came later and are not in R20.

Results
=======

The lane passes sign-off (28 checks with the lock). At the top, 27 checks
pass, as in R19: electrical fails only on its pending row (removed after
R19), clocks fails on one register clock pin over 60 ps at TT, and record
stays open.

===================================  ==============  ==============
Figure (sign-off, top)               R19             R20
===================================  ==============  ==============
Setup, func SS (ps)                  +3.0            +6.6
Hold, FF (ps)                        +6.7            +6.5
Liberty slew, SS (pins over)         0               0
Clock-pin slew, TT (ps)              66.0 (2 pins)   66.1 (1 pin)
Port skew, core_clk SS (ps)          40.7            31.2
Core clock arrival, SS (ps)          445.9           379.9
IR drop                              1.01%           1.01%
===================================  ==============  ==============

The clock-pin slew miss is ``u_core.g_write[1].u_write_stage.stage2_valid``
again (66.1 ps), on the same leaf balance chain as in R19; the clusters of
40149de are not in R20.

At the tree stage the gates of bank pairs 0 and 7 came out 3.3 ps before
and 14.1 ps after their target (R19: 61.4 and 50.2 ps after). Global route found no overflow and
its repair ended at +30.2 and -1.2 ps. The ECO stage read -70.3 ps of
setup and -4.4 ps of hold; its offset trim made 26 swaps, and in its own
view every scheduled pin then lay within 20 ps of its intent (banks -46.8
to -35.0 ps, FIFO write clocks -47.5 to -38.9 ps at SS, late arrivals).
After 104 swaps for setup, 665 for hold and 2 for slew (788 cells in all)
the stage read +6.6 and +8.4 ps. Sign-off's sampled DRC (429 of 2,145
windows), LVS, routing, IR drop (1.01%) and the lock pass.

The project's checks on R20 (build reports, figures in ps unless noted):

======================================  ====================================  ======
Check                                   R20                                   Result
======================================  ====================================  ======
Scheduled offsets, pins                 every pin within 20 ps at SS and FF   pass
Scheduled offsets, unscheduled spread   core_clk 126.2 at SS (100)            miss
Clock tree, core_clk SS                 insertion 498.8, skew 126.2           miss
Clock tree, eth_clk SS                  insertion 376.7 (350), skew 78.2      miss
Flat timing                             setup +6.6, FF hold -1.8 (5)          miss
Clock slew, register pins               1 pin at TT, 66.1                     miss
Cell share, top                         SLVT 3.6%, hold buffers 8.00%         pass
IR sum, VDD / VSS                       0.97% / 1.13%                         pass
Idle power, top                         55.5% (5.728 of 10.330 mW)            miss
Scan shift, four-state reset, views     36 chains, reset, views               pass
======================================  ====================================  ======

Every scheduled pin meets its window for the first time: bank SRAM clocks
-49.0 to -27.4 ps, the schedule SRAM -23.1 ps, FIFO write clocks -49.9 to
-38.0 ps and next-read loop flops -51.0 to -24.3 ps at SS, all within
-34.9 to -12.8 ps at FF. The offset check still fails, on the spread of the
unscheduled core sinks, which it shares with the clock tree check: lane 3's
``next_gains[23]`` is the earliest and lane 7's ``bw_data_reg[32]`` the
latest, 126.2 ps apart at SS (R19: 90.6 ps). The spine took the top's
registers 66 ps earlier (core arrival 379.9 ps against 445.9 ps), and the
lanes' ``core_clk`` pins, whose chains aim at the nominal less the lane's
own insertion, did not follow evenly; that was not traced further in this
run. Eth insertion misses as in R19, since the eth trunk of 18ec943 is not
in R20. Flat hold misses by 1.8 ps on five core endpoints at FF.

Traced after the run
====================

The lanes' ``core_clk`` pins arrive at SS (top netlist, lane views, the
sign-off SPEF) between 196.9 ps (lane 3) and 230.2 ps (lane 2), except lane
7 at 308.6 ps. Lane 7's chain hung on the east spine's last buffer, past
the lane, and ran back two links, because the two spine nets before it
already fed the two chains that ``CTS_OFFSET_FANOUT`` allows, and the
chain builder lifted that limit only where no net at all was under it. The
tree stage had already put that pin at 354.0 ps against its target of
244.8 ps. From 7a2ff12 a pin chain that cannot reach its target under the
limit looks past it, and a lane's pin within 40 um of a trunk net joins it
without a link; on the strip's placement the tree stage then puts lane 7's
pin at 276.8 ps and lane 0's at 242.2 ps (R20's tree stage: 354.0 and
265.4 ps).

Flat hold missed on lane 2's bank write data into write stage 1 because
flat timing read each level's SPEF on its own: the top's 9.0 fF of wire
from the lane pin to the hold buffer was annotated nowhere, so the lane's
output buffer drove 0.4 fF. The top's sign-off, on the lane's FF view, read
+15.8 ps on that path. With the nets joined (099b006) the flat timing and
views checks were run again on R20's layout: flat timing passes (func SS
setup +6.6 ps, func FF hold +8.6 ps, shift FF hold +10.9 ps) and the views
check passes. The joined sessions move the clock figures a little (core
insertion 511.2 ps, skew 126.4 ps at SS; lane clocks 250 ps, since their
port wires now count).

Excerpts are in ``r20_worst_paths.txt``.

The routed top of R20 is in ``txs_routed_r20.png`` (written after the run by
``make -f flow/flow.mk LEVEL=txs picture-final`` from its final database).
