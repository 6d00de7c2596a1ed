.. ---------------------------------------------------------------------------
.. r16_run.rst: whole run with strong leaf balance drivers
.. ---------------------------------------------------------------------------

==================================================
R16: Whole run with strong leaf balance drivers
==================================================

R16 is one ``make signoff THREADS=10`` in a fresh clone of 71948b5 whose
``build/`` folder began empty, with the locked limits beside it. It ran
without a stop, beside R15's sign-off for its first two hours. It is not a
release.

Change since R15
================

R15's clock pins over 60 ps at TT sat behind leaf balance chains, whose last
buffer (a BUFx4) drove the whole leaf that the tree builder had given a
BUFx8 or BUFx12. From 71948b5 that link is the large offset buffer
(BUFx12). On R15's placement, global route then read 30.2 ps at the worst
register clock pin (SS), against 57.1 ps, with none over 50 ps against 240.
The testbench's fifth-section case (8cf0a83) is also in R16's clone.

Results
=======

The lane passes sign-off (28 checks with the lock), with R14's layout. The
top's sign-off run ends SIGNOFF FAIL with 25 checks passed. Clocks,
electrical and ir fail only on their pending rows, which have nothing left
to hold, so those rows are gone. Slack and record stay open.

===================================  =============  ==============  ==============
Figure (sign-off, top)               R14            R15             R16
===================================  =============  ==============  ==============
Setup, func SS (ps)                  +3.2           -52.5 (2)       -29.9 (8)
Hold, FF (ps)                        -4.7 (9)       -4.8 (46)       -5.6 (9)
IR drop (%)                          2.33           1.08            1.10
Clock pin slew, TT (ps)              73.0 (5)       97.6 (4)        40.0
Port skew, core_clk SS (ps)          61.6           32.1            31.7
Liberty slew, SS (pins over)         30             12              0
Register clock skew (ps)             n/m            129.4           83.5
===================================  =============  ==============  ==============

The strong leaf drivers cleared the clock pin slew, and sign-off's register
clock skew fell from 129.4 to 83.5 ps. Liberty slew passes at every corner;
R15's IQ port repeaters and scan enable loads are under 320 ps here, which
was not traced further.

Setup misses on 8 read data flops, worst ``read_data[247]`` by 29.9 ps,
from ``u_read_mux.lane_select[1]`` as in R15. Hold misses at FF on 9
endpoints: IQ inputs of lane 7, worst ``lane7_iq_tdata[0]`` by 5.6 ps, for
R15's cause, and lane outputs into write stage 1, worst lane 2's
``bw_data[34]`` by 3.0 ps.

The ECO stage's own session printed -2018 ps of setup after its hold swaps,
on paths from ``scan_en`` through the crossings' ``set_max_delay``. Sign-off
holds ``scan_en`` by case analysis in each mode and does not time them; the
ECO session should leave them out as well.

Excerpts are in ``r16_worst_paths.txt``.

The project's checks on R16 (build reports, figures in ps unless noted):

======================================  ==================================  ======
Check                                   R16                                 Result
======================================  ==================================  ======
Clock tree, core_clk SS                 insertion 505.4, skew 84.1          pass
Clock slew, register pins at TT         40.0                                pass
Flat timing                             setup -29.9 (8), FF hold -6.5 (17)  miss
Scheduled offsets                       banks up to +28.6, FIFO to -77.4    miss
Cell share, top                         SLVT 7.0%, hold buffers 9.16%       pass
IR sum, VDD / VSS                       1.14% / 1.22%                       pass
Idle power, top                         60.2%                               miss
Scan shift, four-state reset, views     as R15                              pass
======================================  ==================================  ======

Flat hold misses on lane 2's bank write data into write stage 1 by up to
6.5 ps at FF, where the top's own run, with the derated view, reads -3.0 ps.

The routed top of R16 is in ``txs_routed_r16.png`` (written after the run by
``make -f flow/flow.mk LEVEL=txs picture-final`` from its final database).
