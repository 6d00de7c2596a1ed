.. ---------------------------------------------------------------------------
.. r14_release.rst: release 1.0, built from a clean checkout
.. ---------------------------------------------------------------------------

==================================================
R14: Release 1.0, built from a clean checkout
==================================================

R14 is release 1.0. ``make signoff THREADS=10`` ran once, without a stop,
in a fresh clone of d2b1279 whose ``build/`` folder began empty. It built
the lane (at its pinned 5 threads) and the top to GDS, with the top's ECO
stage, wrote the views, ran ``signoff run`` on both levels and then the
project's own checks. The clone had the locked limits beside it, so the lock
check ran in both sign-off runs. ``signoff run --release`` ran on each level
of the same build, each into its own folder.

Two earlier starts were stopped while the top was being placed: one at
0c2293e, to take in the ECO stage, and one at 6ff28cc, when R13 showed that
the ECO's database had lost wires. Neither left anything in R14's build.

Changes since R12
=================

- The ECO stage on the routed top (6ff28cc, d2b1279), as recorded in R13:
  66 cells moved between threshold-voltage flavours on R14's routed top,
  with the same swaps as on R12's, and the ECO session no longer extracts.
- The lane is built at a pinned 5 threads (``LANE_THREADS``), the count of
  its signed-off layout, and ``make signoff`` runs the project's checks four
  at a time (0c2293e).

Every stage of both levels up to detailed routing read the same inputs as in
R12 and gave the same figures (tree stage -77.9 ps and +3.7 ps, global route
-108.8 ps of setup after repair, the detailed router's violation counts pass
by pass, the lane's sign-off figures), although the database files are not
byte for byte the same.

Time taken
==========

The table lists the wall time of each part, from the logs' times. The
lane's ``--release`` run overlapped the top's routing, and the top's
``--release`` run (4 threads) overlapped everything after the top's GDS.

=======================================  =======  ==========
Part                                     Threads  Minutes
=======================================  =======  ==========
Lane, synthesis to views                 5        22
Top synthesis                            10       1
Top floorplan, placement and repair      10       23
Top tree stage                           10       10
Top global route                         10       23
Top detailed route                       10       52
Top ECO                                  10       3
Top finish, GDS and stage reports        10       7
Lane sign-off run                        10       9
Top sign-off run                         10       47
Project's checks and views               4 x 3    15
Whole run                                         211
=======================================  =======  ==========

Sign-off
========

The lane's run gives SIGNOFF PASS with 28 checks, the lock check among
them, and its figures equal R12's (setup +250.7 ps, hold +1.6 ps, IR drop
0.136% and 0.119%). The top's run gives SIGNOFF OPEN with 25 checks
passing, and every check that fails has its row in ``signoff/pending``::

    OPEN  slack        40 of 42 items passed
            fail hold/func/FF: -0.004746 ns (at least 0), lane7_iq_tdata[12] to u_lane7/iq_tdata[12]; 9 of 30932 endpoints miss
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.061629 ns (at most 0.050863), u_core.u_read_loop.skip[4]/CLK at 0.3554, mean 0.417
            fail slew/func/TT: 72.971 ps (at most 60), u_core.g_write[7].u_write_stage.stage1_valid/CLK; 5 of 12472 pins over
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 30 pins over; worst wire29499/A 0.5446 ns (at most 0.32), wire29493/A 0.4928 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed
            fail drop/VSS: 2.3283 % (at most 1.75), 16.3 mV at wire29496 (332.316, 116.64)
    SIGNOFF OPEN txs (not signed off): 25 passed; open: ir, slack, clocks, electrical, record

=============================  ===================================  ===================================
Check                          R12 (aedba84)                        R14 (d2b1279)
=============================  ===================================  ===================================
Verdict, top                   FAIL, 23 pass (stale rtl row)        OPEN, 25 pass
Setup WNS, func SS             -22.1 ps, 6 endpoints                +3.2 ps
Hold WNS, func FF              -12.1 ps, 51 endpoints               -4.7 ps, 9 endpoints (IQ inputs)
Hold WNS, func SS              -2.6 ps, 2 endpoints                 +2.0 ps
Liberty slew, SS               34 pins, 544.6 ps                    30 pins, 544.6 ps
Clock slew TT, port skew       73.0 ps, 61.6 ps                     73.0 ps, 61.6 ps
IR drop, VDD / VSS             1.86% / 2.33%                        1.86% / 2.33%
RTL comparison                 12,497 registers, pass               12,497 registers, pass
DRC, LVS, routing rules        0, clean, pass                       0, clean, pass
Mutants, all / control         27 of 30 / 17 of 20                  27 of 30 / 17 of 20
Lock                           not applicable in the clone          pass
=============================  ===================================  ===================================

``signoff run --release`` on the lane gives SIGNOFF PASS with 28 checks.
On the top it gives SIGNOFF FAIL with 25 checks passing and ir, slack,
clocks, electrical and record failing, since the release bars take no open
row.

Project's checks
================

``make signoff`` ran them four at a time after both sign-off runs. Scan
shift (36 top chains, 4 lane chains), the four-state reset simulation, the
clock trees across levels, cell share, IR sum and the views check pass;
flat timing, the offsets, clock slew and idle power miss, so the target
failed, as it must.

- Clock trees across levels, pass: core 488.3 ps and 83.2 ps skew (SS),
  eth 329.8 ps and 48.2 ps (SS), lanes 225.7 ps and 55.8 ps (SS), as in
  R12.
- Flat timing, miss: setup +3.2 ps (func SS); hold -19.4 ps (func FF, 1,011
  endpoints from the lanes' ``bw_data_reg`` into the write stages) and
  -2.6 ps (shift FF, lane 1's ``cfg_busy`` into
  ``u_config.u_registers.busy_q[1]``).
- Offsets, miss: bank SRAM clocks -56.0 to +26.3 ps, FIFO write clocks
  -73.6 to -54.9 ps, next-read loop -62.3 to -29.4 ps, schedule SRAM
  -50.1 ps (SS), against -40 ps within 20 ps.
- Clock slew, miss: 73.0 ps at TT on 5 ``core_clk`` register pins, and
  63.3 ps at ``u_core_reset_sync.reset_stage[0]``; Liberty's limits are met
  at every corner.
- Cell share, pass: SLVT 6.4% of the top, hold buffers 5.45% of the top's
  cell area and 5.02% of the lane's. IR sum, pass: 2.00% (VDD) and 2.45%
  (VSS) against 2.5%.
- Idle power, miss: top 59.5% (6.148 of 10.330 mW), lane 10.9% (estimate).
- Views: every view of both levels is built under ``build/views``; the top
  timed on the lane's views agrees with flat timing at SS and reads
  -3.9 ps of hold at FF against flat timing's -19.4 ps, for the reasons in
  the Maas-Ymir TXS Integration, section 8.

The offset table was written again with the run's name
(``make clock-offsets OFFSETS_RUN=...`` on the same build).

Trials for the next changes
===========================

Two trials on R12's layout decided the next changes to the top. Neither is
in release 1.0.

- IR drop. R12's routed top was given its grid again with a variant of
  ``flow/scripts/pdn_top.tcl`` and solved with each instance's power from
  R12's sign-off power report and the bump points of ``signoff/txs.toml``.
  The grid as it stands read 1.79% (VDD) and 2.25% (VSS), close to
  sign-off's 1.86% and 2.33%, worst at ``offset_25_1`` and ``wire29496``
  (332, 117 um). With the M5 straps at 5.4 um in place of 10.8 um, the rail
  ends beside the schedule SRAM are fed from both sides and the worst drops
  fall to 0.80% and 0.87%, still at those cells.
- Global route with that grid and a second ``repair_design`` after the
  stage's timing repair (the top from R12's floorplan, on 4 threads): no
  overflow, M5 capacity 2.4% lower and its use 8.9%. The second repair
  split the BUFx10 net with 89 loads (``net18919``, whose slew the stage had
  estimated at 296 ps after its only repair, which runs ahead of the timing
  repair) and brought that slew to 117 ps. Timing cannot be compared with
  R12's, since the tree stage ran on another thread count.

What was not done
=================

The top is not signed off, and five pending rows stay open. The IR fix and
the second ``repair_design`` were tried only on R12's layout, and are not
in the release. No case of the testbench sends a fifth section of more than
one beat, so the mutant that R12 drew there is still owed a test. The views
were not read by a chip-level flow.
