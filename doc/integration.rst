.. ---------------------------------------------------------------------------
.. integration.rst: chip integration datasheet of the txs macro
.. ---------------------------------------------------------------------------

.. |run| replace:: R34

=================================
Maas-Ymir TXS Integration
=================================

Maas-Ymir TXS is delivered as one hard macro, ``txs``, with its eight lane
partitions merged into its layout. The radio unit chip carries two instances,
one for each 100GbE fronthaul port. The instances share no signal. Each has
its own clock, reset, scan and stream ports, and at chip level the two share
only the supply grid and whatever clock sources the chip gives them in
common.

The figures below come from run |run|, the sign-off of commit 99fac08 on the
top's layout that run R33 built from its tree stage onwards and on the
lane's layout of run R30, a clean checkout of 151c116. That layout has had
no release run. Each table names its run, and figures that rest on the
typical-only SRAM views are marked as estimates. In run |run| both levels
pass every sign-off check. One of the project's own checks on the layout
misses: idle power reads 27.5% of full load on the downlink slot against
15% (Maas-Ymir TXS Idle Power, section 1). The Liberty models of run
|run| leave the lanes' registers out of their latest ``core_clk`` clock
tree arcs (section 3). The macro is therefore not signed off.

1  Outline and pins
===================

The macro's outline and layers are listed below (run |run|).

======================  =================================================
Item                    Value
======================  =================================================
Macro                   ``txs``, class BLOCK
Instances per chip      2, one for each 100GbE port
Outline                 641.952 x 321.840 um (206,606 um2)
Routing inside          M1 to M7, supply mesh on M8 and M9
Obstructions            M1 to M9 over the whole outline
Signal pins             1,256, on M4 (west edge) and M5 (north, south)
Supply pins             ``VDD`` and ``VSS``, straps on M9
Lanes inside            8 x ``txs_lane``, 50.544 x 101.520 um each
======================  =================================================

The obstructions cover every layer, so the chip routes nothing across the
macro and reaches each pin at the outline. The pins lie on three edges, as
listed below. The east edge has no pin.

=======  =====  =====  ==========================================================
Edge     Layer  Pins   Ports
=======  =====  =====  ==========================================================
south    M5     426    ``core_clk``, ``core_rst_n``, ``laneN_clk``,
                       ``laneN_rst_n``, ``laneN_iq_*``
north    M5     581    ``egr_*``, ``eth_clk``, ``eth_rst_n``
west     M4     249    ``cfg_in_*``, ``cfg_out_*``, ``sym_*``, ``scan_*``
=======  =====  =====  ==========================================================

Each lane's IQ pins lie under that lane, and the core clock enters between
lanes 3 and 4. The port list with clocks and functions is in the Maas-Ymir
TXS Interface, section 1. The ``egr_*`` pins face the MAC and the IQ pins the
beamformer clusters, so the two instances are best placed with their north
edges towards their MACs.

2  Supply
=========

The macro has one supply, ``VDD`` and ``VSS``, at the kit's 0.7 V (0.63 V at
the slow corner). Its M9 straps are the supply pins: 105 ``VDD`` and 106 ``VSS`` straps, each
1.6 um wide and 313.2 um long, running north to south. The static IR drop was
analysed with the chip's bumps over the macro on two square arrays, listed
below. The chip's bump map must place bumps there, or the analysis no longer
holds.

=====  =====  =========  ==========  ====================================
Rail   Bumps  Pitch      Pad         First bump from the macro's origin
=====  =====  =========  ==========  ====================================
VDD    91     50 um      16 um       (21, 10) um
VSS    72     50 um      16 um       (46, 35) um
=====  =====  =========  ==========  ====================================

The two arrays are offset by half a pitch in both axes. The drop from the
bumps to the cells is the macro's own, and any drop ahead of the bumps
belongs to the chip. The limit of 2.5% per rail is shared between the levels
as listed below, with the drops of run |run|.

===========  =====  ==========  ==========
Level        Share  VDD drop    VSS drop
===========  =====  ==========  ==========
Top          1.75%  0.830%      1.009%
Lane         0.75%  0.104%      0.114%
Sum          2.5%   0.933%      1.123%
===========  =====  ==========  ==========

Each level stays within its share on both rails. The top's worst drop is
beside the SRAM of bank 0 on VSS, near (21, 182) um, and beside FIFO macro
5 on VDD, near (352, 297) um.

The analysis took the SRAMs at 10 mW for each section bank, 3 mW for the
schedule and 2 mW for each FIFO macro. The power at full load of one instance
is listed below at the typical corner (run |run|, estimate).

==================================  ==========  ========
Part                                Full load   Idle
==================================  ==========  ========
Top standard cells                  9.060 mW    2.491 mW
Lane standard cells (``u_lane0``)   2.990 mW    0.335 mW
25 SRAMs (typical-only views)       32.140 mW   3.259 mW
==================================  ==========  ========

With eight lanes, one instance draws about 65.1 mW at full load. The idle
figures and the clock state behind them are given in the Maas-Ymir TXS Idle
Power, section 1.

3  Clocks
=========

The three clock families are asynchronous to each other, and so are the eight
lane clocks. Each port's frequency and its insertion delay to the registers
behind it are listed below. The figures are those of the macro's Liberty
models (clock tree path arcs for the rising edge, run |run|), in ps, as
minimum and maximum over the registers.

=============  ==========  ===============  ===============  ===============  =======
Port           Frequency   SS               TT               FF               Limit
=============  ==========  ===============  ===============  ===============  =======
``core_clk``   983.04 MHz  304 to 196       237 to 309       199 to 267       600
``eth_clk``    322.27 MHz  218 to 284       164 to 222       134 to 188       350
``laneN_clk``  491.52 MHz  148 to 209       112 to 158       90 to 130        600
=============  ==========  ===============  ===============  ===============  =======

The models' ``core_clk`` arcs leave out the lanes' registers.
``write_timing_model`` ranks the registers under a clock port by latency
with a block view's own clock tree arc added, but writes only the network
delay up to the block's pin, so wherever a lane register is the latest the
latest arc falls short by the lane's insertion. The SS model's latest arc
for the rising edge reads 195.7 ps, below its earliest (304.2 ps), where a
timing session of the same layout with the SS libraries and the view's own
parasitics puts the top's own latest ``core_clk`` register at 406.1 ps
(``u_core.g_write[0].u_write_stage.stage2_bank``). The same clock reaches
the lanes' core-side registers 166 to 191 ps (SS) after their pin, and a
chip that balances to these models should take the flat figures: the flat
timing of both levels measured the latest ``core_clk`` register at 456.9
ps (SS) and 298.0 ps (FF) from the port, in
a lane, with 60.3 ps and 55.4 ps of skew. ``eth_clk`` reached its latest
register at 327.1 ps (SS), with 56.2 ps of skew. Both meet their limits in
run |run|. The ``laneN_clk`` row is the lane's own model. A lane
clock passes about 1 ps of wire at the top, so its insertion is the lane's
own; by the cause above, the top's models can give its arcs no more than
that wire, and those of run |run| were not read. The view flow now writes
both arcs of every clock port from the session's register latencies
(section 7), but no models written so come from a signed-off layout.

The SRAM clock pins and the next-read loop flops are built early on purpose.
Their pins, intents and achieved offsets are kept in the Maas-Ymir TXS Clock
Offsets, section 1. Every SRAM clock pin and all 53 loop flops lie within
20 ps of their intent in run |run|: the loop flops at -45.3 to -28.5 ps
from nominal at SS against -40 ps, and at -36.6 to -23.6 ps at FF against
-22 ps. The offsets are part of the built tree, so they hold in every
mode, and the Liberty models carry them in their arcs.

4  Port budgets
===============

Every port is constrained against the clock edge at the register nearest the
mean clock arrival of its clock inside the macro. The chip's launching and
capturing registers must therefore see the same clock edge, delayed by the
insertion of section 3. The lane clocks reach no register of the top
itself, so with the lanes as views the IQ budgets are taken from the clock
edge at the port, while flat timing takes them from the lane register
nearest the mean arrival. The external delays of the functional mode are
listed below, in ns. Minimum delays are 0 throughout.

=====================================  ==============  =========  ========  ========
Ports                                  Clock           Direction  External  Internal
=====================================  ==============  =========  ========  ========
``laneN_iq_tdata``, ``tuser``,         ``laneN_clk``   input      0.80      1.175
``tvalid``, ``tlast``
``laneN_iq_tready``                    ``laneN_clk``   output     0.90      1.075
``egr_tdata``, ``tkeep``, ``tvalid``,  ``eth_clk``     output     1.55      1.463
``tlast``
``egr_tready``                         ``eth_clk``     input      1.55      1.463
``cfg_in_*``, ``cfg_out_tready``       ``eth_clk``     input      1.40      1.613
``cfg_in_tready``, ``cfg_out_*``       ``eth_clk``     output     1.40      1.613
``sym_strobe``, ``sym_num``            ``core_clk``    input      0.50      0.487
``scan_in``, ``scan_out``              chain's clock   both       0.10
=====================================  ==============  =========  ========  ========

The internal column is the time left inside the macro after the setup
uncertainty, as derived in the Maas-Ymir TXS Specification, section 9.6.
Inputs are taken as driven by a BUFx4_ASAP7_75t_R and outputs as loaded by
10 fF. The raw resets carry no clock. Their assertion must reach every reset
synchronizer within 2.0 ns of the port, and their release is not timed,
because the synchronizers retime it.

In ``shift`` mode every clock runs at 10 ns and the external delays stay as
above. The scan ports' 0.10 ns is the tester's side of each lane's own scan
budget of 0.50 ns, which covers the top's wiring from the west edge.

The crossings between clock families lie inside the macro, where they are
synchronized and bounded, so the chip needs no exception for them.

5  Resets
=========

Each clock domain has its own active-low reset. Each raw reset clears the
first stage of a 3-stage synchronizer in each domain that it resets, so the
domain's logic is reset from the second clock edge after it and released on the
third edge after it rises, or on the fifth in the lane and eth domains. Ready
and valid outputs are gated with a 2-stage copy of the reset that the raw
reset clears at once, so no transfer is taken on the edge at which a reset
asserts. The minimum lengths are listed below.

===============  ==============  ====================================  ===================  ==========
Reset            Own clock       Far clocks cleared                    Minimum              Length
===============  ==============  ====================================  ===================  ==========
``laneN_rst_n``  lane N          core (write queue)                    16 lane cycles       32.6 ns
``core_rst_n``   core            lanes (8 queues), eth (FIFO, config)  16 eth cycles        49.7 ns
``eth_rst_n``    eth             core (FIFO, config)                   16 eth cycles        49.7 ns
===============  ==============  ====================================  ===================  ==========

Every clock must run while a reset is asserted, because the registers reset
synchronously, from the second edge after the reset asserts, and the root clock
gates are open in reset. No port accepts a
transfer while the logic behind it is in reset, and each ready output rises
no earlier than the third edge of its clock after the release. What a reset
of one domain does is summarized below. The full behaviour is in the
Maas-Ymir TXS Specification, section 6.3.

=================  ==========================================================================
Reset alone        Effect seen at the ports
=================  ==========================================================================
lane N             ``laneN_iq_tready`` is low in reset. Lane N goes offline, its gains return
                   to 1.0, and it discards input until its next start of symbol. Its sections
                   are skipped and its banks released. From a section being sent the
                   sequencer finishes the frame in progress and at most two more frames of
                   that section, which it has already queued or prepared, then releases the
                   bank. A
                   commit that lane N has not taken is dropped for it, and GAIN keeps reading
                   the gains it took before.
core               Every lane goes offline and every configuration register returns to its
                   reset value. An open frame on ``egr_*`` is closed with one extra beat
                   (TLAST, TKEEP 0x1, zero data), and an open response on ``cfg_out`` is
                   closed with TLAST. Only the core side of the egress FIFO stays in reset
                   until the eth side has flushed, which waits for the MAC to take a pending
                   beat, and frames built before then are discarded and counted in ABORTED.
                   The lanes, the strobe queue, the sequencer and the configuration registers
                   leave reset 3 core edges after ``core_rst_n`` rises.
eth                ``egr_tvalid`` and ``cfg_in_tready`` are low in reset. A frame on
                   ``egr_*`` is cut without TLAST, and the MAC must discard it. A request in
                   flight gets no response. Frames resume at the first frame boundary after
                   the release, and the configuration registers keep their values.
=================  ==========================================================================

6  Scan
=======

The macro has 36 scan chains. Each chain stays in one clock domain, so it has
no lockup latch. The chains and their lengths in run |run| are listed
below.

============  ======  =============  =============  ======
Chains        Level   Clock          Flops each     Count
============  ======  =============  =============  ======
4N, 4N+1      lane N  ``laneN_clk``  1,666          16
4N+2, 4N+3    lane N  ``core_clk``   202            16
32, 33        top     ``core_clk``   5,451          2
34            top     ``eth_clk``    1,594          1
35            top     ``core_clk``   54             1
============  ======  =============  =============  ======

In ``shift`` mode ``scan_en`` and ``scan_mode`` are held high, which opens
every clock gate, and every clock runs at 100 MHz. In ``func`` mode both are
held low. The longest chain takes 5,451 shift cycles, 54.5 us at 100 MHz.
The kit's scan flop has only an inverting output, so a chain can invert its
data. Each chain's polarity follows from the netlist. The shift simulation
flushed all 36 chains of the top and the 4 of the lane on the routed
netlists of run |run|.

7  Views
========

``make views`` writes the hand-off views of both levels from their routed
databases into ``build/views/`` (``VIEWS_DIR``), one folder for each level.
The files and what each is built from are listed below, with LEVEL for
``txs`` or ``txs_lane`` and CORNER for ``ss``, ``tt`` or ``ff``.

===========================  ===================================================================
File                         Built from
===========================  ===================================================================
``LEVEL.gds``                the level's GDS. The top's holds the lane's layout in its eight
                             instances.
``LEVEL.lef``                ``write_abstract_lef`` on the routed database, with each routing
                             layer's obstruction widened to the outline. The lane's is the
                             abstract that the top was built and signed off with. Both are
                             checked for the outline, one pin for every port and the supply
                             pins.
``LEVEL_CORNER.lib``         ``write_timing_model`` on the routed database, one corner a
                             session, with propagated clocks, sign-off's parasitics and the
                             ``func`` constraints without clock drivers. The top's reads the
                             lane's model of the same corner. Each clock port's clock tree
                             arcs are then written from the session's earliest and latest
                             register latency, the lane views' own arcs and the SDC's 5%
                             derates included; the models of run |run| were written before
                             that step (section 3).
``LEVEL_CORNER.spef``        sign-off's extraction where sign-off read the same layout, or
                             else an extraction with the platform's rules. The kit's rules
                             have one corner, so the three files are equal.
``LEVEL.v``                  the routed netlist, fill and tap cells included
``LEVEL_MODE.sdc``           ``write_sdc`` after the mode's constraints are read on the routed
                             database, with every exception and its reason at the head
``sdc_source/``              the mode files and the interface file as the flow reads them
``views.txt``                checksums, the commit and the origin of each parasitics file
===========================  ===================================================================

The Liberty models are written for the ``func`` mode. With a driver on the
clock ports the model would count its delay into every arc, so the
constraints leave it out when a view is written. The written SDC files are
self-contained. The source files carry the reasons in place but call the
sign-off command's helper for the mean clock arrival. ``make signoff`` runs
the target after the sign-off runs of both levels, so that it takes their
parasitics.

8  Timing on the views
======================

``make views-check`` times the top with the lane as its Liberty view and
compares it with flat timing of both netlists, in ``func`` mode at SS and FF.
Both sessions read the top's netlist and parasitics from sign-off, so only
the lane's side differs. The worst slacks of run |run|, read with the
constraints of commit 99fac08, are listed below in ps (estimate). Apart is
the view less flat, so a positive figure means the view is the more
optimistic.

======  =====  ======  ======  =====
Corner  Check  View    Flat    Apart
======  =====  ======  ======  =====
SS      setup  1.0     1.0     0.0
SS      hold   12.4    11.9    0.5
FF      setup  276.9   276.5   0.4
FF      hold   6.4     3.5     2.9
======  =====  ======  ======  =====

The worst paths lie in the top, so the two agree except where flat timing
finds a path inside a lane first, as with the FF hold path inside each lane
from its gain multiplier's ``carry_row[15]`` into ``beat[37]``, which the
view does not time. On ``core_clk`` the view reads 0.5 ps more SS hold
and 0.4 ps more FF setup than flat timing, gaps that were not traced. The worst path through each of
eight lane pins differs much more. A few of them are listed below (SS,
slack in ps).

========================  =====  ======  ======  ======
Lane pin                  Check  View    Flat    Apart
========================  =====  ======  ======  ======
``u_lane7/bw_data[255]``  setup  657.7   668.3   -10.6
``u_lane7/bw_data[255]``  hold   190.0   204.6   -14.6
``u_lane3/scan_in[3]``    hold   207.0   264.6   -57.6
``u_lane0/iq_tdata[0]``   setup  854.4   611.3   243.1
``u_lane0/iq_tdata[0]``   hold   155.1   325.6   -170.5
``u_lane7/iq_tready``     hold   412.3   208.1   204.3
``u_lane0/bw_valid``      hold   260.4   245.8   14.5
========================  =====  ======  ======  ======

Two causes account for the larger gaps:

* The lane clocks reach no register of the top, so the IQ budgets are taken
  from the clock edge at the port with the lane as a view, and in flat
  timing from a lane register near the lane clock's mean arrival, 217.1 ps
  after the port (SS). The IQ paths move by about that much, in opposite
  directions for setup and hold.
* A Liberty arc holds one delay for each corner. Hold through a lane output
  is therefore taken with the lane's late clock-to-output, which leaves the
  view optimistic where the lane's early and late paths differ, as at
  ``bw_valid``. ``write_timing_model`` builds each arc from the lane's late
  arrivals whatever derates the session holds, so the top's constraints
  derate the lane instances' early cell delays to 0.85 in place of 0.95.
  With the flow's FF model of the lane, which the top's sign-off reads,
  that derate brought the top's FF hold on R14's layout to within 1.5 ps of
  flat timing on the lanes' bank write data (1,019 misses against 1,011).
  The hand-off FF view, written from sign-off's parasitics, has later
  clock-to-output arcs still (section 9), and on R15 it read -0.2 ps of FF
  hold where flat timing read -19.5 ps. A chip that times the lanes
  through these views needs an early derate on them that its own flat
  timing confirms.

The gap at ``u_lane3/scan_in[3]`` (57.6 ps at SS hold, with arrivals
3.2 ps apart) lies in the lane's hold arc at that pin and was not traced
further. Both flat sessions join each net that crosses a lane pin into one
network, so the wire delay beyond the pin is kept.

The view is the closer of the two on nets across a lane edge, and flat
timing on the lane clocks' budgets and on hold at the lane outputs.
``make views-check`` reports every figure. It fails when one is missing or
unreadable, and when its own flat session and the flat timing run disagree,
because their inputs then differ.

9  What was not checked
=======================

The following was not checked:

* The views have not been read by a chip-level flow. The macro has not been
  placed twice in a chip, and no chip-level DRC, LVS or IR analysis was run.
* The supply pins lie under an obstruction on M9 like every other layer.
  Whether the chip's grid tool connects to them through it was not tried.
* The Liberty models cover ``func`` only. ``shift`` has no model, so the
  scan ports are timed at chip level from the written SDC alone.
* Every corner rests on the typical-only SRAM views, derated by 10% either
  way, so all timing figures are estimates.
* The views describe the layout of run |run| as it stands, and that layout
  is not signed off. Its worst register clock-pin slew reads 32.2 ps at TT
  against 60 ps, and its worst signal slew 308.2 ps at SS against 320 ps.
* The models' latest ``core_clk`` tree arcs leave out the lanes'
  registers, and at SS the rising edge's reads 195.7 ps, below its
  earliest, where flat timing puts the latest register at 456.9 ps
  (section 3). The flow that writes them was mended after run |run|, and
  no models written by it from a signed-off layout are delivered.
* Crosstalk, electromigration and the antenna rule at the macro's pins were
  not analysed for a chip-level context.
* The nets that flat timing joins across a lane pin (section 8) have their
  coupling capacitance grounded, as in the separate reads of each level.
* The lane's models that the top was built with in R30 and R33 and signed off with
  in run |run| were written from the flow's own extraction, and the
  hand-off views from sign-off's. The two give the same clock insertion and the same setup and
  hold constraints, but the build models give a clock-to-output 22 to 28 ps
  shorter at SS (12 to 14 ps at FF). The top's sign-off is therefore
  optimistic for setup and pessimistic for hold at the lane outputs by as
  much.
