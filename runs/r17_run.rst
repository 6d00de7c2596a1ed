.. ---------------------------------------------------------------------------
.. r17_run.rst: whole run with resistance-aware global routing
.. ---------------------------------------------------------------------------

==================================================
R17: Whole run with resistance-aware global routing
==================================================

R17 is one ``make signoff THREADS=10`` in a fresh clone of f789384 whose
``build/`` folder began empty. The locked limits were not beside the clone
while it ran, so both sign-off runs report the lock check as not applicable;
``signoff lock`` in the clone afterwards passed (0 of 2 locked files missing
or changed). It is not a release.

Changes since R16
=================

R16 missed setup by 29.9 ps on read data flops fed from
``u_read_mux.lane_select[1]``. The select's path crosses the bank row twice
(from the select flop at the centre to bank 15's gating at the east end,
and back to the read data register), and on R16 its buffer stages took 50
to 60 ps for 50 to 90 um each. Global route now assigns layers with the
wire resistance in view for the 10% most critical nets
(``GRT_ARGS = -resistance_aware -critical_nets_percentage 10`` at the top).
On R16's tree stage the stage's worst setup slack before repair read
-34.3 ps in place of -158.1 ps, and its timing repair ended at +29.7 ps
with 166 cells resized in place of 2,087.

R16's hold misses on lane 7's IQ inputs came from global route's design
repair, which sized eleven of the tree stage's HB4xp67 hold cells down to
BUFx2. Those cells are now ``dont_touch`` during the stage's repairs
(``GRT_KEEP_HOLD_CELLS = 1`` at the top; the lane repairs hold there and
keeps 0). On R16's tree stage no hold cell changed master.

Results
=======

The lane passes sign-off (27 checks, lock not applicable), with R14's
layout. The top's sign-off run ends SIGNOFF FAIL with 26 checks passed:
setup passes, hold at FF is open, electrical fails on two pins, and record
stays open. DRC, LVS, routing, IR and clocks pass.

===================================  ==============  ==============
Figure (sign-off, top)               R16             R17
===================================  ==============  ==============
Setup, func SS (ps)                  -29.9 (8)       +6.9
Hold, FF (ps)                        -5.6 (9)        -2.5 (6)
IR drop (%)                          1.10            1.16
Clock pin slew, TT (ps)              40.0            39.6
Port skew, core_clk SS (ps)          31.7            30.6
Register clock skew (ps)             83.5            83.4
Liberty slew, SS (pins over)         0               2
===================================  ==============  ==============

The read data paths meet setup, worst ``read_data[142]`` at +6.9 ps from
the same select flop. No IQ input misses hold. The six hold misses are
lane outputs into write stage 1, worst lane 2's ``sec_tag[0]`` into
``stage1_tag[0]`` by 2.5 ps, whose two hold cells are BUFx2 at RVT already.
R17's ECO stage still took its margins in ns (0.005 ps), so it repaired to
zero in its own view (+0.1 ps of hold) and left sign-off's 3 to 4 ps of
difference on these paths; 230b20d fixes that.

The two slew pins are on IQ port nets, ``lane4_iq_tuser[12]`` into
``wire34361/A`` (406.5 ps at SS, 320 ps allowed) and ``wire29073/A``
(381.4 ps). The first cell on such a port net sits above the lane row
(``wire34361`` at y = 217.6 um), since no rows lie beside the south ports,
so the port net runs up a lane channel for over 200 um. R16 had the same
structure and no pin over the limit, and R15 had twelve.

The tree and global-route figures at the top (the report sessions, in ps):
tree setup -98.8 and hold +4.3 as R16, global route setup +81.0 (R16 +30.7)
and hold -36.4 (R16 -34.7). The ECO stage's own session read -36.5 ps of
setup and -16.0 ps of hold before its 64 swaps and +6.9 and +0.1 ps after.
The top's SLVT share fell from 7.0% to 4.6%, since global route's repair
swapped far fewer cells.

Excerpts are in ``r17_worst_paths.txt``.

The project's checks on R17 (build reports, figures in ps unless noted):

======================================  ====================================  ======
Check                                   R17                                   Result
======================================  ====================================  ======
Clock tree, core_clk SS                 insertion 521.1, skew 89.4            pass
Clock slew, register pins               as R16, no pin over 60 ps at TT       pass
Flat timing                             setup +6.9, FF hold -5.6 (18)         miss
Scheduled offsets                       banks up to +29.0, FIFO to -81.0      miss
Cell share, top                         SLVT 4.6%, hold buffers 9.19%         pass
IR sum, VDD / VSS                       1.06% / 1.27%                         pass
Idle power, top                         59.8%                                 miss
Scan shift, four-state reset, views     36 chains, reset, views               pass
======================================  ====================================  ======

Flat timing meets setup and misses hold at FF on 18 endpoints by up to
5.6 ps, lane outputs into write stage 1 as at the top. The offsets and
idle power miss for the causes given in R16's record, unchanged.

The routed top of R17 is in ``txs_routed_r17.png`` (written after the run by
``make -f flow/flow.mk LEVEL=txs picture-final`` from its final database).
