.. ---------------------------------------------------------------------------
.. r15_run.rst: whole run of the top's closure changes
.. ---------------------------------------------------------------------------

=================================================
R15: Whole run of the top's closure changes
=================================================

R15 is one ``make signoff THREADS=10`` in a fresh clone of 8dcf6a9 whose
``build/`` folder began empty, with the locked limits beside it. It ran
without a stop in 3 h 35 min (lane 23, top to GDS 121, lane sign-off 9, top
sign-off 47, project's checks 15). It is not a release: release 1.0 stays
R14 at d2b1279.

Changes since R14
=================

Each change answers a miss of R14 at its cause.

- Lane views' early arcs. ``write_timing_model`` writes one arc a corner,
  built from the lane's late arrivals, and the session's derates do not
  change it. On R14 the FF view gave ``core_clk`` to ``bw_data[88]`` 174 ps
  where the lane's own early path takes about 145 ps, so the top read
  +2.2 ps of hold where flat timing read -19.4 ps. The top's constraints
  derate the lane instances' early cell delays to 0.85 in place of 0.95;
  on R14's top that gave 1,019 hold misses down to -17.9 ps, against flat
  timing's 1,011 down to -19.4 ps. Flat timing links the lane netlists and
  keeps 0.95.
- M5 straps at 5.4 um in place of 10.8 um (IR drop).
- A second ``repair_design`` after global route's timing repair (the
  89-load net18919).
- Tree-stage hold margin 10 ps in place of 5 ps (IQ inputs).
- Scan chain 35, which holds the next-read loop's early-clocked flops, ends
  on the unscheduled flop nearest to them (``u_core.desc_fields[21]``), so
  that its ``scan_out`` register is not scheduled (port skew).

The lane's layout is R14's: its DEF and netlist have the same checksums.

Results
=======

The lane passes sign-off (28 checks with the lock). The top's sign-off run
ends SIGNOFF FAIL with 25 checks passed. Its ``ir`` check fails only on the
pending row, which has nothing left to hold, and slack, clocks, electrical
and record stay open. The table compares the top with R14 (sign-off's
figures unless a project check is named).

===================================  =============  ==============
Figure                               R14            R15
===================================  =============  ==============
Setup, func SS (ps)                  +3.2           -52.5 (2 ends)
Hold, FF (ps)                        -4.7 (9 ends)  -4.8 (46 ends)
IR drop (%)                          2.33           1.08
IR sum, VDD / VSS (%)                2.00 / 2.45    1.06 / 1.20
Port skew, core_clk SS (ps)          61.6           32.1
Clock pin slew, TT (ps)              73.0 (5)       97.6 (4)
Liberty slew, SS (pins over)         30             12
Flat hold, FF (ps, endpoints)        -19.4 (1,011)  -19.5 (71)
Core skew across levels, SS (ps)     83.2           111.8
Hold buffers, top (% of cell area)   5.45           9.35
Idle power, top (%)                  59.5           59.2
===================================  =============  ==============

The grid change cleared the drop. The early derate took flat hold from
1,011 misses to 71, and the scan chain's new last flop cleared port skew.
The rest got worse or stayed:

- Setup. Two read data flops miss, ``read_data[253]`` by 52.5 ps. The path
  from ``u_read_mux.lane_select[1]`` runs through two buffers of 88 and
  113 ps on long wires and ends on a 24 fF net into the flop (115 ps of
  slew). The placement differs from R14's from the grid stage on, and the
  top holds 10,744 hold buffers in place of R14's 5,748. Global route's
  repair left -98.8 ps and -3,540 ps in all, against R14's -108.8 ps and
  -974 ps.
- Hold on IQ inputs. The tree stage met ``lane7_iq_tdata[12]`` with two
  delay cells (+35.9 ps estimated). Global route's ``repair_design`` then
  sized the second, whose output drives the long wire to the lane pin, to a
  BUFx2 for its slew, and the path read -20.8 ps there and -4.8 ps at
  sign-off. The ECO stage swaps flavours only and cannot add the delay.
  Hold repair at global route was tried on R15's database: 2,390 endpoints
  within 10 ps, and no iteration ended in 9 minutes (as on R11). An
  ``insert_buffer`` of a delay cell there stopped OpenROAD with a floating
  point exception in the detailed placer.
- Clock pin slew. The leaf balance chains end on a BUFx4, which drives the
  whole leaf. R15's worst pin reads 97.6 ps at TT; the chains' last link is
  the large offset buffer from 71948b5 (R16).
- Liberty slew. The IQ port nets of lanes with no rows beside their ports
  still run up the lane channels to repeaters above the bank row, and the
  egress length queue's scan enable net (``load_slew5753``) missed by
  8 ps after routing although global route's second repair passed it.
- Core skew across levels grew to 111.8 ps at SS, with the late write stage
  pins of the slow clock leaves. The hold buffers reach 9.35% of the top's
  cell area, under the 10% limit with little room.

Excerpts are in ``r15_worst_paths.txt`` and ``r15_own_checks.txt``.
