.. ---------------------------------------------------------------------------
.. idle_power.rst: idle against full-load standard-cell power
.. ---------------------------------------------------------------------------

.. |run| replace:: R24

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
below, at the typical corner (TT), in mW.

=========  ================  =========  =====  =======  =====  ======
Level      Scope             Full load  Idle   Ratio    Limit  Result
=========  ================  =========  =====  =======  =====  ======
txs        top, own cells    10.430     6.018  57.7%    15%    miss
txs_lane   ``u_lane0``       2.990      0.326  10.9%    15%    met
=========  ================  =========  =====  =======  =====  ======

The top misses its limit and the lane meets it. The same power is listed
below by group, full load against idle, in mW.

=========  ==========  ==========  =============  =============  ==========  ==========
Level      Sequential  Sequential  Combinational  Combinational  Clock       Clock
           full load   idle        full load      idle           full load   idle
=========  ==========  ==========  =============  =============  ==========  ==========
txs        3.370       1.470       1.270          0.057          5.770       4.500
txs_lane   1.050       0.132       1.490          0.004          0.452       0.190
=========  ==========  ==========  =============  =============  ==========  ==========

The SRAMs and the lane blocks are not part of the top's figure. The 25 SRAMs
at the top draw 31.970 mW at full load and 3.242 mW at idle (estimate,
typical-only views).

2  Activity
===========

The activity comes from two runs of the top-level testbench in Verilator with
SAIF tracing, both with the seed ``+verilator+seed+1``. The windows are listed
below.

==========  ==================  ==========================  =====================================
Window      Run                 Span                        Traffic
==========  ==================  ==========================  =====================================
Full load   ``+test=workload``  9,136.048 to 24,261.048 ns  middle half of the sustained load,
                                                            a section in every stream of every
                                                            symbol, lanes never pausing
Idle        ``+test=idle``      3,774.000 to 7,774.000 ns   lanes online and silent, strobes at
                                                            their pace, no configuration request
==========  ==================  ==========================  =====================================

The idle run configures the design with an MTU of 1,500 bytes, sends two
symbols and drains them before the window opens. The window is 4 us, a
part of a downlink slot in which the lanes stay online but send nothing while
the symbol strobes keep coming. After the window a beat waits at every lane,
a request at ``cfg_in`` and a strobe, all offered together, and the run checks
that each of them is served. In run |run| both runs passed, with 304 frames
checked at the MAC in the workload run and 96 in the idle run.

Every clock runs at its SDC period through both windows: ``core_clk``,
``eth_clk`` and the eight lane clocks. No clock is stopped at a port, so the
saving comes from the root clock gates alone, each of which follows its
enable. The resets are released.

The SAIF sets the activity of register outputs, clock gate outputs, macro
outputs and input ports, mapped by name onto the routed netlist. The timer
propagates it through the combinational logic with zero delay, so glitches
are not counted. Power is taken by ``report_power`` on the routed databases
with extracted parasitics and the kit's TT Liberty. The lane is measured on
``u_lane0``. ``make idle-power`` repeats the measurement.

3  What stays on while idle
===========================

The following logic is clocked on the free-running clocks by design, so that
a transfer that arrives while idle opens its gate:

* every synchronizer,
* the ``sym_*`` registers,
* the ingest and configuration input registers,
* the gate-enable logic.

Because the strobes keep their pace in the idle run, the sequencer walks
each announced symbol behind a gate of its own, for about ``OVERDUE`` core
cycles a walk. The read path, the next-read loop and the frame builder stay
behind the read gate, which opens only while a section is read, and the banks
and the schedule SRAM behind gates of their own on the same enable.

At the top, the clock group is 4.500 mW of the 6.018 mW at idle. The core
and eth trees above the root gates, and the chains that tap each gate from
them, toggle with every edge. Most clock buffers of run |run| are SLVT
(62 of the 64 trunk buffers, 1,374 of the 1,621 tree buffers and 218 of
the 290 offset chain links). A walk lasts about ``OVERDUE`` core cycles,
which is longer than the bench's strobe period, so the sequencer's gate
stays open through the idle window. In run R10, whose idle run had no
strobes, the top read 19.5%.

4  What was not measured
========================

The figures are at TT only. Glitches, and activity that the chip adds by
stopping clocks at its own level, are not covered. The SRAM figure rests on
typical-only views and is not part of the ratio.
