.. ---------------------------------------------------------------------------
.. r10_top_tree.rst: top with the banded clock trunk and bump-fed grid
.. ---------------------------------------------------------------------------

==============================================================
R10: Top with a banded clock trunk and a grid fed at its bumps
==============================================================

R10 is the top of the frozen RTL (975515f) built against R6's lane, with the
clock tree stage and the power grid rebuilt from what R5 and R8 showed. It is
the first routed top of the frozen RTL. Built with
``make top-place THREADS=6``, ``make top-cts THREADS=8`` and
``make top-gds THREADS=12`` at 5fe2c4d.

Causes found on R8 and R9
=========================

Traces of R8's tree (``4_cts.odb``) and of trial tree stages on R9's
placement gave four causes, each worth 100 ps or more.

- The tree builder pads every gated branch to the slowest one. It inserted
  48 delay buffers (up to ten in a row, about 240 ps) ahead of the read gate.
- The bank row holds no rows, so the H-tree's branch points on it are
  legalised to the row's edges. Leaf buffers sat up to 110 um from their
  registers (slew 130 to 180 ps at the leaves), and the core port's net ran
  217 um to a root buffer in the read band.
- Root gates sit at the centre of loads that span the die, so a whole tree
  lies below each gate as well as above it, and the gate's enable loses that
  subtree's delay.
- The SRAM clock chains started from whatever net of the read gate's tree
  was nearest, up to 300 um away, behind the padded root.

Changes (4ae0978, 4336d73, 5fe2c4d)
===================================

- Each root gate is cloned per region of its loads (one bank pair wide,
  about a third of the die tall), and per region that holds an SRAM clock
  pin: 36 clones.
- ``core_clk`` splits at the top of the lane channel into a tree for the
  write band and a trunk up through the bank pair gap (x 321 um) to the bands
  above. ``eth_clk`` gets a root buffer at its port.
- The tree builder is given the nets to build (``-clk_nets``), which leaves
  gated branches unpadded. Its buffers are then moved to their loads, long
  wires buffered, and each leaf group and gate group is delayed by a chain
  of buffers to the arrival below which 98% of its clock's registers lie.
- Offset chains run along their route, a link at most 50 um apart.
- Hold repair uses the kit's delay cells (``HB*xp67``) at the tree stage;
  global route no longer repairs hold.
- Power grid: M8 and M9 pairs every 6 um, M5 every 2.7 um over the schedule
  SRAM and the egress FIFOs, and sign-off fed at a staggered 50 um bump
  array per rail (``scripts/bump_sources.py``).

Tree stage
==========

Figures at SS from placement parasitics (``build/txs/logs/4_cts.log``):

=============================  ==================  =======================
Figure                         R8 (81c8fa8)        R10
=============================  ==================  =======================
core mean register arrival     729 ps              611 ps
core registers, 2% to 98%      n/m                 593 to 635 ps
eth mean register arrival      572 ps              532 ps
tree builder's delay buffers   58                  0 (balance: 2,882)
setup WNS after repair         -96.0 ps            -27.4 ps
hold WNS after repair          -86.1 ps            -8.0 ps
hold buffers at the stage      13,756 (limit hit)  1,475
bank SRAM clocks vs intent     +125 to +407 ps     -8 to +27 ps, bank 6
                                                   +151 ps
schedule SRAM clock vs intent  n/m                 +104 ps
FIFO write clocks vs intent    +76 to +86 ps       -12 to +9 ps
next-read loop vs intent       about +190 ps       -8 to +13 ps
lane core pins vs target       -26 to +181 ps      -38 to +6 ps
=============================  ==================  =======================

Global route
============

No overflow (11.70% of the derated resources). After its repair the stage
read setup -157.9 ps at the read gate clone's enable and hold -189.4 ps, on
global-route parasitics.

Detailed routing ended with no violation. The GDS was written at 15:26.

Whole sign-off run
==================

``signoff run -j 9 signoff/txs.toml`` on the routed R10 and R6's lane, at
472e1e3 (the flow of 5fe2c4d; only the idle power scripts changed after it):
SIGNOFF FAIL, 21 checks pass. ir, drc and lvs fail only on their pending
rows, which nothing fails under any more; rtl, slack, clocks, electrical,
levels and record stay open.

==========================  ==============================  ======================
Figure                      R5 (judged at 9539344)          R10
==========================  ==============================  ======================
setup WNS (func, SS)        -42.3 ps                        -93.8 ps, 50 endpoints
hold WNS                    -285.8 ps (SS), -281.2 (FF)     -162.8 ps (SS), -157.4 (FF)
clock slew over 60 ps (TT)  4,806 of 12,287 pins, 516 ps    9 pins, 117.9 ps
port register skew (SS)     52.2 ps                         87.4 ps (a scheduled flop)
Liberty slew pins over      186 (SS)                        71 (SS)
IR drop (bump-fed in R10)   VSS 8.58%, VDD 7.50%            VDD 1.50%, VSS 1.37%
DRC beyond stock blocks     19,692 markers                  0
LVS                         3 shorts                        clean
rtl registers differing     2,064                           2,014
clock latency, skew         n/m                             553.2 ps, 272.8 ps
power (workload, TT)        n/m                             245.3 mW (233.4 in macros)
==========================  ==============================  ======================

The levels check failed because the lane's own run had judged its GDS
before that file was written again; the lane's whole run at 472e1e3 gives
SIGNOFF PASS (27 checks) on the present GDS, and the top's levels check,
run alone after it (``--only levels``), then passes.

The setup miss is bank 6's write data into the bank 6 and 7 SRAMs, whose
region clock lands late (bank 6's SRAM clock was 151 ps after its target at
the tree stage). The hold misses are scan-in paths into the bank trackers.
Their capture clocks run through one routed tree wire of 182 ps at FF
(``clkbuf_1_0_0`` to ``clkbuf_3_3_0`` of the write band's register tree,
slew 434 ps) and ten balance buffers that were sized at SS from placement
parasitics, so they land 190 ps after the launch. The same wire gives the
worst Liberty slew of the tree. The net's driver and its four loads lie
within 80 um of each other (x 220 to 298 um, y 119 to 129 um), but the
router, holding the tree's double-spacing rule, took 364 um of wire through
M1 to M7 to reach them.

Own checks
==========

``make scan-sim``, ``make xreset-sim``, ``make idle-power`` and
``make -k flat-timing clock-tree clock-offsets clock-slew cell-share`` on the
routed R10 and R6's lane (excerpts in ``runs/r10_own_checks.txt``):

========================  ====================================================  ======
Check                     R10                                                   Result
========================  ====================================================  ======
scan shift simulation     36 top chains, 42,096 flops, and the lane's chains    pass
four-state reset          every reset alone and together                        pass
idle power, top           19.5% (1.885 of 9.690 mW), lane 10.9%                 miss
flat timing               setup -93.8 ps, hold -170.0 ps (func SS)              miss
core insertion, skew      798.0 / 273.4 ps (SS), 530.8 / 192.1 ps (FF)          miss
eth insertion, skew       520.3 / 62.6 ps (SS), 340.4 / 63.9 ps (FF)            miss
offsets                   banks -58.7 to +42.0 ps against -40 ps (SS)           miss
clock slew                2 core_clk pins over 320 ps, worst 434.4 ps (SS)      miss
hold buffers, SLVT (top)  8.12% of cell area, 1.5% of cells                     pass
IR drop, levels added     VDD 1.67%, VSS 1.48% (lane's run at 472e1e3)          pass
========================  ====================================================  ======

R5's in-lane hold misses of flat timing (-349.9 ps) were the lanes' own
lane_clk to core_clk crossings, which flat timing now bounds as the lane's
constraints do. The idle power miss is the tree: the 2,882 balance buffers
sit ahead of the gates and leaves, so they toggle while the units idle.

Next
====

- Keep the write band's tree nets from detouring (364 um of wire for an
  80 um span), and balance the tree on routed parasitics by an ECO stage
  on the routed top.
- Put the balance delay below the gates, where it stops with them.
- Find why the RTL comparison pairs 2,014 registers badly; equiv passes.
