.. ---------------------------------------------------------------------------
.. r13_eco.rst: threshold-voltage ECO on R12's routed top
.. ---------------------------------------------------------------------------

==================================================
R13: Threshold-voltage ECO on R12's routed top
==================================================

R13 is the ECO stage (``flow/scripts/eco.tcl``) run on R12's routed top,
and the sign-off run on its result. R12's build folder was copied, and
``make signoff THREADS=5`` ran in a clone at 6ff28cc. No stage input of
either level had changed since R12 apart from the new stage, so the stage
keys kept every database up to ``5_2_route.odb``, and make built only the
ECO stage, the finish, the GDS, the reports and the views before both
sign-off runs.

The ECO
=======

The top's last misses after routing were small and spread out: setup on six
read mux paths, hold on 51 scan-in and IQ input paths at FF. A buffer ECO
on R11 had routed every net again and was stopped. The kit's three
threshold-voltage flavours of a cell share one layout and differ only in
their implant layer (checked on the cell LEFs), so a swap between them
needs no placement or routing change.

The stage reads the routed database and a SPEF of it, and walks each
failing endpoint's worst path in three passes:

- setup, each cell of the path (launching register and clock cells
  included) one flavour faster, kept when the endpoint gains and the cell's
  hold slack stays at 10 ps or more;
- hold, each cell one flavour slower, kept when the endpoint gains and the
  cell's setup slack stays at 10 ps or more; the capturing register last,
  in either direction;
- slew, each driver of a pin over its limit one flavour faster.

The stage's own figures on R12's routed top (both corners in one session,
from its own extraction)::

    worst slack max -22.1            before
    worst slack min -10.5
    Swaps for setup: 6
    worst slack max 3.2
    Swaps for hold: 57
    worst slack min -5.6
    Swaps for slew: 3
    Cells swapped: 66

Setup is met after the launching register of the read mux select and its
two balance buffers moved to SLVT. Hold is left on three IQ input paths of
lanes 0 and 7, whose cells (a hold buffer, the input buffer and a second
hold buffer) are already RVT, the slowest flavour. Only three of the 34
slew pins gained, since the rest are set by wire length, not by the driver.

Sign-off of R13
===============

``signoff run -j 5 signoff/txs.toml`` on R13's top, against R12::

    OPEN  slack        40 of 42 items passed
            fail hold/func/FF: -0.004746 ns (at least 0), lane7_iq_tdata[12] to u_lane7/iq_tdata[12]; 9 of 30932 endpoints miss
    FAIL  lvs          6 of 7 items passed
            fail gds/wires: 17 wires, vias or pins of the database are missing from the GDS: on M2 at 368.214 112.977 um, ...
    FAIL  routing      5 of 17 items passed
            fail rules/Min_Area/M5: 2160 in .../routing/violations.txt
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 8 items passed
            fail rule/M2.S.6: 489 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (441.03, 222.07) in txs, ...
    SIGNOFF FAIL txs (not signed off): 22 passed; failed: routing, drc, lvs; open: ir, slack, clocks, electrical, record

=============================  ===================================  ===================================
Check                          R12 (aedba84)                        R13 (6ff28cc, R12's build)
=============================  ===================================  ===================================
Setup WNS, func SS             -22.1 ps, 6 endpoints                +3.2 ps
Hold WNS, func FF              -12.1 ps, 51 endpoints               -4.7 ps, 9 endpoints (IQ inputs)
Hold WNS, func SS              -2.6 ps, 2 endpoints                 +2.0 ps
Liberty slew, SS               34 pins, 544.6 ps                    30 pins, 544.6 ps
Clock slew TT, port skew       73.0 ps, 61.6 ps                     73.0 ps, 61.6 ps
IR drop, VDD / VSS             1.86% / 2.33%                        1.86% / 2.33%
LVS, routing rules, DRC        clean, pass, 0                       17 pieces missing, min-area, 490
=============================  ===================================  ===================================

The LVS, routing and DRC failures come from the stage itself. It extracted the
database in the session that wrote it, and extraction rewrites every net's
wire in its own order and leaves out the router's patches. The written
database therefore lost the min-area patches and 17 pieces of M2. Since
d2b1279 the SPEF comes from a session of its own (``flow/scripts/extract.tcl``)
and the ECO session never extracts. On R12's routed top the fixed stage
gives the same swaps and slacks, and the NETS and SPECIALNETS sections of its
DEF equal those of ``5_2_route.odb`` line for line; only the 66 swapped
components differ.

Project's checks on R13
=======================

Flat timing of both netlists now meets setup (+3.2 ps, func SS, the read mux
select as in sign-off), and still misses hold at FF: -19.4 ps on 1,011
endpoints from the lanes' ``bw_data_reg`` into the top's write stages, and
-2.6 ps on one shift-mode scan-in path. The top alone, timed on the lane's
Liberty view, sees neither, so the ECO could not see them either. Clock
trees, cell share, IR sum and the views check pass; offsets, clock slew and
idle power miss as on R12.

What was not done
=================

The sign-off run of R13 was not repeated with the fixed stage; the release
build R14 runs it from a clean checkout. The IQ hold paths need delay that
no flavour gives, and the clock slew, port skew and IR misses are not
touched by this stage.
