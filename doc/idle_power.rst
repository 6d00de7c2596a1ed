.. ---------------------------------------------------------------------------
.. idle_power.rst: idle against full-load standard-cell power
.. ---------------------------------------------------------------------------

.. |run| replace:: R34

=================================
Maas-Ymir TXS Idle Power
=================================

In TDD downlink slots the uplink carries nothing, and the radio's thermal
budget is set by what the design draws then. Root clock gates stop every unit
that has no work, and standard-cell power at idle must be at most 15% of that
at full load, at each level (Maas-Ymir TXS Specification, section 7). The
figures below come from run |run|, the routed top and lane. They are
estimates, because the activity comes from an RTL simulation and the SRAM
views are typical only.

1  Results
==========

The standard-cell power of each level at full load and at idle is listed
below, at the typical corner (TT), in mW. The idle figure is the downlink
slot run's, on which the limit is judged, and the strobe-pace stress case
is given beside it without a verdict.

=========  ================  =========  =====  =======  =====  ======  ===========  ============
Level      Scope             Full load  Idle   Ratio    Limit  Result  Stress case  Stress ratio
=========  ================  =========  =====  =======  =====  ======  ===========  ============
txs        top, own cells    9.060      2.491  27.5%    15%    miss    4.558        50.3%
txs_lane   ``u_lane0``       2.990      0.335  11.2%    15%    met     0.335        11.2%
=========  ================  =========  =====  =======  =====  ======  ===========  ============

The top misses its limit and the lane meets it. The same power is listed
below by group, full load against idle, in mW.

=========  ==========  ==========  =============  =============  ==========  ==========
Level      Sequential  Sequential  Combinational  Combinational  Clock       Clock
           full load   idle        full load      idle           full load   idle
=========  ==========  ==========  =============  =============  ==========  ==========
txs        3.440       0.534       1.290          0.073          4.370       1.880
txs_lane   1.050       0.134       1.490          0.004          0.459       0.197
=========  ==========  ==========  =============  =============  ==========  ==========

The SRAMs and the lane blocks are not part of the top's figure. The 25 SRAMs
at the top draw 32.140 mW at full load and 3.259 mW at idle (estimate,
typical-only views).

2  Activity
===========

The activity comes from three runs of the top-level testbench in Verilator
with SAIF tracing, all with the seed ``+verilator+seed+1``. Each run is made
twice. The first finds the window, and the second repeats it exactly and
writes the activity over that window alone. The windows are listed below.

=============  ==================  ==============================  =====================================
Window         Run                 Span                            Traffic
=============  ==================  ==============================  =====================================
Full load      ``+test=workload``  middle half of the sustained    a section in every stream of every
                                   load (9,136.048 to 24,261.048   symbol, lanes never pausing
                                   ns in run |run|)
Idle           ``+test=slot``      two symbol periods (71,428.571  lanes online and silent, a strobe
                                   ns) from the core cycle in      every 35.714 us, no configuration
                                   which a strobe is seen          request
Stress case    ``+test=idle``      3,774.000 to 7,774.000 ns       lanes online and silent, strobes at
                                                                   the testbench's symbol pace, no
                                                                   configuration request
=============  ==================  ==============================  =====================================

Both idle runs configure the design with an MTU of 1,500 bytes, send two
small symbols and drain them before the window opens. ``OVERDUE`` keeps its
reset value. After the window a beat waits at every lane, a request at
``cfg_in`` and a strobe, all offered together, and the run checks that each
of them is served, that the MTU reads back and that frames reach the MAC.

The slot run is the one that the limit is judged on. Its strobes come at the
radio's timing, each seen at the first core edge at or after a whole number
of symbol periods from the strobe that opens the window, so the window holds
exactly two strobes. Each walk finds every bank empty, spends its budget at
position 0 and skips the other positions at once, and the sequencer's gate
closes until the next strobe. The window is taken whole. After the window,
and so outside it, the run reads the counters and prints them with the
number of strobes seen in the window. The testbench gives two strobes
and, for the whole run, SKIPPED 0, OVERDUES 64 (32 for each empty walk) and
OVERFLOW 0.

The idle run is kept as a strobe-pace stress case. Its strobes come at the
testbench's symbol pace, which is shorter than a walk of an empty symbol, so
the sequencer's gate never closes. Its 4 us window is taken whole. The report
lists its figures beside those of the slot run, without a verdict of its own.

In run |run| all three runs passed, with 304 frames checked at the MAC in
the workload run and 96 in each idle run.

Every clock runs at its SDC period through every window: ``core_clk``,
``eth_clk`` and the eight lane clocks. No clock is stopped at a port, so the
saving comes from the root clock gates alone, each of which follows its
enable. The resets are released.

The SAIF sets the activity of register outputs, clock gate outputs, macro
outputs and input ports, mapped by name onto the routed netlist. The timer
propagates it through the combinational logic with zero delay, so glitches
are not counted. Power is taken by ``report_power`` on the routed databases
with extracted parasitics and the kit's TT Liberty. The lane is measured on
``u_lane0``. ``make idle-power`` repeats the measurement for all three runs
at both levels.

3  What stays on while idle
===========================

The following logic is clocked on the free-running clocks by design, so that
a transfer that arrives while idle opens its gate:

* every synchronizer,
* the ``sym_*`` registers,
* the ingest and configuration input registers,
* the gate-enable logic.

The sequencer walks each strobe behind a gate of its own, for about 4.3 us a
walk at the reset value of ``OVERDUE``. The read path, the next-read loop
and the frame builder stay behind the read gate, which opens only while a
section is read, and the banks and the schedule SRAM behind gates of their
own on the same enable.

The report of ``make idle-power`` breaks each idle run down by clock
branch. The free-running branch of each clock runs from its port to the
clock pins of the gates and of the registers that stay on. Each gate, its
clones together, has the branch below it, with the share of the window in
which it was open. In the slot run of run |run| the sequencer's gate is
open for 12.06% of the window and draws 0.297 mW with its branch (0.158 mW
of clock cells, 0.139 mW of registers), and every other gate is open for at
most 0.09%. The 1,155 clock buffers below gates that stayed shut read
leakage only, so the timer follows the gates' annotated outputs. The
free-running branches are listed below by part, in mW at idle.

==========================  =====  ========  =====  ========
Part                        Core   Core mW   Eth    Eth mW
==========================  =====  ========  =====  ========
Gate and lane-pin chains    69     0.514     33     0.074
Leaf balance chains         114    0.337     28     0.023
Tree builder's buffers      41     0.442     6      0.017
Trunk                       14     0.185     8      0.029
Other clock cells           1      0.014     0      0.000
Gate cells                  77     0.045     16     0.003
Registers                   277    0.340     55     0.023
==========================  =====  ========  =====  ========

Each gate is tapped early, and the delay that brings its registers into
the clock's window is built below it from delay cells, so that it toggles
only while the gate is open (Maas-Ymir TXS Specification, section 9.7).

The limit at the top is 1.359 mW. The trunk, the tree builder's buffers and
the 277 free-running registers of the core branch take 0.967 mW of it,
because those registers (the bank trackers, the write stages, the egress
pointers and the ``sym_*`` registers) are spread over the die and the tree
must reach them all. With the gate and balance chains, the sequencer's
branch and the eth branch, the top stays above its limit, and the target is
listed as missed in ``signoff/pending``.

4  What was not measured
========================

The figures are at TT only. Glitches, and activity that the chip adds by
stopping clocks at its own level, are not covered. The SRAM figure rests on
typical-only views and is not part of the ratio.
