.. ---------------------------------------------------------------------------
.. r35_run.rst: a new layout for views written with the mended clock arcs
.. ---------------------------------------------------------------------------

==========================================================================
R35: A new layout for views written with the mended clock tree arcs
==========================================================================

The top's Liberty models of R34 leave the lanes' registers out of their
latest ``core_clk`` clock tree arc: at SS the rising edge's reads 195.7
ps, below its earliest (304.2 ps), where flat timing puts the latest
``core_clk`` register, in a lane, at 456.9 ps. R35 is the run that lays
the design out again to write and sign off views with the mended flow.

Cause
=====

``write_timing_model`` ranks the register clock pins under a clock port by
their latency with a block view's own clock tree arc added (the lanes'
``min_clock_tree_path`` and ``max_clock_tree_path``, which the top's model
session links), but writes into the arc only the network delay up to the
chosen pin. Once the offset mend of 99fac08 brought the top's own latest
register to 406.1 ps, a lane's ``core_clk`` pin plus the lane view's
insertion became the latest, and only the network delay to that pin,
195.7 ps, was written. A port whose only sinks are a block's pins, as each
``laneN_clk`` of the top, gets no more than the wire to the pins. The
arcs are also written without the session's derates.

Change (002b165, 9d7829e)
=========================

- ``flow/scripts/views.tcl`` rewrites both clock tree arcs of every clock
  port, for each edge, from ``report_clock_latency
  -include_internal_latency`` in the model's own session (source latency
  subtracted), for every level and corner, with no port named and no value
  typed. It stops if an arc or a figure is missing. The arcs carry the SDC's 5% derates, early on the min arc
  and late on the max, as sign-off times the registers.
- ``scripts/views_latency.tcl`` times each level and corner as its model
  is written (same netlist, parasitics, libraries and SDC), the top linked
  flat with the lane's netlist, and writes the earliest and latest register
  latency under each clock port and edge. ``scripts/views_check.py``
  compares each model's arcs with them within 10 ps and fails where an arc
  or a latency is missing, or where a max arc lies below its min. ``make
  views-check`` runs it for both levels at SS, TT and FF.
- ``make views-check-fails`` runs it on the kept case
  ``tests/cases/views_check_bad/arcs``: R34's ``core_clk`` arcs of the top's
  SS model (304.2 and 195.7 ps) against the latest register at 456.9 ps,
  cut down to three ports, one of them without its falling min arc. It
  fails there, on all three counts. R34's whole delivered models were in
  its build folder and are no longer at hand.

R35
===

R35 is ``make signoff THREADS=10`` at 9d7829e in a fresh clone with an
empty ``build/``, started at 06:36. R33's databases were no longer at hand,
so both levels are laid out again; since 99fac08 only the view stage, its
check and comments have changed.

The lane's layout reproduces R30's: after routing, setup +295.4 ps (SS),
hold +1.5 ps on ``lane_clk`` and +5.3 ps on ``core_clk`` (FF, the flow's
own report), 14,560 logic cells and 61.8% utilization. The lane was done at
07:28.

The top's layout is new. R33 built the top from R30's placement, which its
stage keys found up to date; this clone placed it again, and the stages
from the tree onwards read differently:

================================  ==============  ==============
Figure (the flow's own reports)   R33             R35
================================  ==============  ==============
Tree stage, setup / hold (ps)     +3.1 / +7.1     +3.1 / +5.1
Global route, setup / hold (ps)   +70.0 / -31.7   +26.4 / -9.0
Global route overflow             0               0
================================  ==============  ==============

Global route used 10.90% of the resources, and estimated 1,483,789 um of
wire. Detailed routing took from about 08:55 to 11:10 on this machine: its
first pass ended after 48 minutes with 20,204 violations, its second with
2,758, and it ended with none. The ECO stage read -72.4 ps of setup and
-7.8 ps of hold and, after 26 swaps for the offsets, 98 for setup, 1,145
for hold and one for slew (a 337.9 ps slew against 320 ps), +2.8 and +9.7
ps. By the stage's own reading, the top's 78 scheduled clock pins lay at
-80.3 to -34.0 ps (SS) and -39.6 to -15.4 ps (FF) before its trims, and at
-63.7 to -28.9 ps (SS) and -33.4 to -15.4 ps (FF) after them, against
-40 and -22 ps: egress FIFO macro 7's write clock, at -63.7 ps, lies
outside the 20 ps band at SS by that reading, which the project's offset
check has not yet judged on sign-off's parasitics. The GDS and the flow's final report followed at about
11:30.

The lane's sign-off passed at 11:58, at setup +295.4 ps and hold +1.9 ps as in
R34::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS txs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

While the top's sign-off ran, the lane's three models and its three
latency sessions were made by the views targets of ``mk/views.mk`` with
``VIEWS_DIR`` set to a folder of their own, and ``scripts/views_check.py``
compared their arcs (``r35_lane_arcs.txt``): every port, edge and side at
SS, TT and FF lies 0.0 ps from the session, and the check passes. At SS
``core_clk`` reads 158.0 to 201.0 ps for the rising edge and ``lane_clk``
141.0 to 219.7 ps, where the lane's model of R34 read 148 to 209 ps for
``lane_clk``; the arcs now carry the SDC's 5% derates.

The top's sign-off and the project's checks, the top's views among them,
were still to come when this record was written. So no view of the top has
been written with the mended flow from a finished layout, and no sign-off
figure of R35's top exists.

The routed picture of the top is ``txs_routed_r35.png``, from ``make -f
flow/flow.mk LEVEL=txs picture-final`` on R35's routed top, reduced by
``convert -resize 800x800 -colors 64`` as ``make routed-pictures`` does;
the lane's layout is R30's (``txs_lane_routed_r31.png``).

What was not run
================

The views check has not run on a real layout, neither on new models nor
on R34's whole SS model of the top, which is no longer at hand; it has run
only on the kept case. The top's ``laneN_clk`` arcs were not read on any
layout. No release run was made.
