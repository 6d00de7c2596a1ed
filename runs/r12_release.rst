.. ---------------------------------------------------------------------------
.. r12_release.rst: release build of both levels
.. ---------------------------------------------------------------------------

=================================================
R12: Release build of both levels under make
=================================================

R12 was the first release build; release 1.0 is R14
(``r14_release.rst``). Both levels were built and judged by
``make signoff THREADS=10`` in a fresh clone whose ``build/`` folder began
empty. The build ran in steps, because the top's scripts changed while the
lane was built:

- ``make lane-gds lane-reports lane-views THREADS=5`` at 7fd25b4 stopped in
  the lane's repair stage (EST-0104, fixed in 18c39d2) and was rerun at
  18c39d2. None of the lane's inputs changed after that commit, so its
  stage keys stayed valid through the release commit.
- ``make signoff THREADS=10`` at 36ab7b8 built the top to its tree stage,
  which placed the new SRAM gates 240 um from their banks, and was stopped
  in global route.
- ``make signoff THREADS=10`` at aedba84 rebuilt the top from its tree stage
  and ran both sign-off runs. The top's run failed on a stale pending row
  (below), and make stopped before the project's checks.
- ``make -k -j 4 signoff-scripts THREADS=10`` ran the project's checks on
  the same build (the checks' scripts are those of aedba84). 0093940 makes
  ``make signoff`` run them after a failing sign-off run.
- ``make clock-offsets`` and ``make views-check`` ran again with the run's
  name given, so that the offset table and the views report name R12.
- ``signoff run --release`` on each level, each into its own folder.

Changes since R11
=================

Each change answers a cause that R11's sign-off or the project's scripts
showed.

- RTL comparison, 2,073 registers unproved. The tree stage's copies of the
  read gate and the FIFO gates reached SRAM clock pins, and the check pairs
  latches by name, so those copies had no partner. Each bank pair, the
  schedule SRAM and each egress FIFO macro now have clock gates of their own
  in the RTL (36ab7b8). The tree stage never copies a gate that clocks an
  SRAM and moves each such gate to the centre of its clock pins (aedba84).
- Liberty slew, 495.7 ps. One tie cell drove 21 reset synchronizer pins
  across 130 um. Each load now gets its own tie cell (b891fb9, 18c39d2).
- Clock slew at TT, 117.4 ps. Gate copies whose regions spanned the bank row,
  or joined a region a row away, left leaves 92 to 100 um long. Copies are
  now made per band of the bank row, and a small region joins only its
  neighbour in the same row (7fd25b4).
- IR drop, 2.14%. The trunk link buffer sat at the end of a rail fed from
  9 um away. Trunk buffers are now centred on the nearest strap with rows
  under it (7fd25b4).
- Eth insertion and skew, 445 ps and 143 ps. The configuration registers lie
  150 to 200 um west of the port. Their gates now tap a trunk of their own
  (7fd25b4).
- Hold, -40.5 ps. Placement estimates put 30 ps on a wire that extracts at
  12 ps, which hid the misses from the tree stage's repair. Early data net
  delays are halved for that repair (b891fb9). Hold repair at global route
  made no progress in 25 minutes on R11 and stays off.
- Setup, -41.0 ps. The read paths came out 40 ps worse routed than at global
  route, so global route repairs setup with a 30 ps margin (b891fb9).
- The project's clock slew script now also times TT and holds register clock
  pins to 60 ps there (9f30bc8); on R11 it finds the same 11 pins as
  sign-off.

Stage figures
=============

The table gives the flow's own figures at each stage of the top, and the
project's clock scripts (``make stage-checks``, against R6's lane) at the
tree stage. Tree-stage and global-route figures are estimates.

==========================  ================  ================  ================
Figure                      R11 tree stage    R12 tree stage    R12 routed
==========================  ================  ================  ================
Setup / hold WNS (ps)       +2.5 / -3.6       -77.9 / +3.8      -22.1 / -12.1
Hold buffers, tree stage    3,824             3,577             3,577
Core insertion, skew (SS)   514.2, 94.1       541.4, 94.0       488.3, 83.2
Eth insertion, skew (SS)    439.4, 124.6      364.9, 59.2       329.8, 48.2
Bank SRAM offsets (SS)      -66.0 to +77.1    -51.1 to +27.0    -56.0 to +26.3
Overflow                    n/a               n/a               0 (11.20%)
==========================  ================  ================  ================

The tree stage's hold repair ran with early data net delays at half, so its
own hold figure is read with that derate. Global route's repair log read
-108.8 ps of setup after repairing with its 30 ps margin, while the report
session on the same database read +41.6 ps and -34.3 ps of hold; detailed
routing ended with 0 violations, and the routed top read -22.1 ps (setup)
and -10.5 ps (hold, FF) in the flow's final report with extracted
parasitics.

The read mux select ``u_core.u_read_mux.lane_select[1]`` launches 53 ps
after ``u_core.read_data`` captures at the tree stage, on a path of about
925 ps that spans the bank row. That skew lies inside the core window, but
the path has no room for it, and global route's repair could not recover it.

Time taken
==========

The table lists the wall time of each part, from the logs' times.

=======================================  =======  ==========
Part                                     Threads  Minutes
=======================================  =======  ==========
Lane, synthesis to views                 5        20
Top synthesis                            4        7
Top floorplan, placement and repair      10       28
Top tree stage                           10       11
Top global route                         10       20
Top detailed route                       10       48
Top finish, GDS and stage reports        10       7
Lane sign-off run                        10       10
Top sign-off run                         10       40
Project's checks and views               4 x 3    13
=======================================  =======  ==========

Sign-off
========

The lane's run gives SIGNOFF PASS with 27 checks, and ``--release`` passes
as well. Lock was not applicable in both runs, because the clone had no
locked limits beside it; ``signoff lock`` passes in the repository. The
top's run gives SIGNOFF FAIL with 23 checks passing::

    FAIL  rtl          6 of 7 items passed, 1408 s
            fail pending/*: nothing fails under the pending row txs:rtl: remove the row
    OPEN  slack        35 of 42 items passed, 414 s
            fail setup/func/SS: -0.022076 ns (at least 0), u_core.u_read_mux.lane_select[1]/QN to u_core.read_data[255]/D
            fail hold/func/FF: -0.012094 ns (at least 0), u_core.u_frame_builder.stage1_low[153]/QN to u_core.u_sequencer.remainder[12]/SI
    OPEN  clocks       13 of 16 items passed, 978 s
            fail port_skew/func/SS/core_clk: 0.061613 ns (at most 0.050863), u_core.u_read_loop.skip[4]/CLK
            fail slew/func/TT: 72.971 ps (at most 60), u_core.g_write[7].u_write_stage.stage1_valid/CLK; 5 of 12472 pins over
    OPEN  ir           0 of 2 items passed, 1013 s
            fail drop/VSS: 2.3283 % (at most 1.75), 16.3 mV at wire29496 (332.316, 116.64)

The RTL comparison proved every register and macro input; it failed only on
the pending row that R11 had left, which is removed since. With the rows of
fd5adf1, ``signoff run --release`` on the top gives SIGNOFF FAIL with 24
checks passing (rtl among them) and ir, slack, clocks, electrical and record
failing, as the release bars take no open row.

=============================  ===================================  ===================================
Check                          R11 (7f3d2e9)                        R12 (aedba84)
=============================  ===================================  ===================================
Setup WNS, func SS             -41.0 ps, 20 endpoints               -22.1 ps, 6 endpoints (read mux)
Hold WNS, func FF              -40.5 ps, 605 endpoints              -12.1 ps, 51 endpoints
Hold WNS, func SS              -30.7 ps                             -2.6 ps, 2 endpoints
Clock slew, TT                 117.4 ps, 11 pins                    73.0 ps, 5 pins
Port skew, core_clk            pass                                 61.6 ps against 50.9 ps
Liberty slew, SS               24 pins, 495.7 ps (reset pins)       34 pins, 544.6 ps (IQ port net)
RTL comparison                 2,073 registers differ (miss)        pass
IR drop, VDD / VSS             1.88% / 2.14%                        1.86% / 2.33%
DRC, LVS                       0, clean                             0, clean
=============================  ===================================  ===================================

The reset synchronizers' slew is gone; the worst slew pins are now the lane
4 IQ ``tuser`` port nets, which run 217 um from the south edge under the
lane to their first buffer, and the 89 loads of one BUFx10. The IR peak
moved from the trunk buffer, now on a strap, to the next cells at the west
end of the rows beside the schedule SRAM's halo: those rails are fed only
from the strap 9 um east, so the grid needs a strap at that edge. The port
skew is new: the next-read loop flop that ends scan chain 35 is scheduled
40 ps early and was built 62 ps early.

Project's checks
================

- Clock trees across levels, pass: core 488.3 ps and 83.2 ps skew (SS),
  316.5 ps and 61.5 ps (FF); eth 329.8 ps and 48.2 ps (SS), 224.2 ps and
  34.2 ps (FF); lanes 225.7 ps and 55.8 ps (SS).
- Flat timing, miss: setup -22.1 ps (func SS); hold -19.4 ps (func FF,
  1,048 endpoints from the lanes' ``bw_data_reg`` into the write stages),
  -2.6 ps (func SS, shift FF).
- Offsets, miss: bank SRAM clocks -56.0 to +26.3 ps, FIFO write clocks
  -73.5 to -54.8 ps, next-read loop -62.3 to -29.4 ps, schedule SRAM
  -50.1 ps (SS), against -40 ps within 20 ps.
- Clock slew, miss: Liberty's limits are met at SS, TT and FF; at TT five
  ``core_clk`` register pins read up to 73.0 ps against 60 ps, as in
  sign-off.
- Cell share, pass: SLVT 6.4% of the top, hold buffers 5.45% of the top's
  cell area and 5.02% of the lane's. IR sum, pass: 2.00% (VDD) and 2.45%
  (VSS) against 2.5%.
- Scan shift (36 top chains, 4 lane chains) and the four-state reset
  simulation pass.
- Idle power, miss: top 59.5% (6.148 of 10.330 mW), lane 10.9% (estimate).
- Views: both levels' GDS, LEF, Liberty per corner, netlists, SPEF and SDC
  per mode are built under ``build/views``; the top timed on the lane's
  views agrees with flat timing within 7.3 ps at its worst slacks.

Trials on R11 that decided the changes
======================================

- RTL comparison by stage (``signoff run --only rtl`` with the database
  swapped): 2_1_floorplan and 3_place pass 6 of 6, 4_cts fails with the
  same listing as the routed top. A 3_place with only the clone step of the
  tree stage fails the same way, and a 4_cts with the 13 SRAM clock pins of
  the copied gates moved back to their original gates passes.
- Global route on R11's tree with hold repair: setup repair went from
  -146 ps to +0.1 ps (with its 30 ps margin), and hold repair over 2,581
  endpoints stayed at its first iteration for 25 minutes and was stopped.
- ECO on R11's routed top: repair took hold from -40.1 to +5.0 ps (1,948
  buffers) and setup from -41.0 to +0.2 ps, but 3,642 nets lost their wires
  and the detailed router's first pass passed 14 GB even with one net open;
  no trial finished.
- The tree stage on R11's placement with the new clock scripts: eth
  439 ps and 125 ps skew before, 408 ps and 66 ps after; core 527 ps and
  87 ps.

What was not done
=================

No ECO ran on the routed top, so the last hold and slew misses were not
repaired on extracted parasitics. The lock check did not run inside the
release build. No fix for the IR edge, the IQ port nets or the read mux
path was tried.
