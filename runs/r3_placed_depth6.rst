.. ---------------------------------------------------------------------------
.. r3_placed_depth6.rst: placement at the final queue depth
.. ---------------------------------------------------------------------------

==========================================
R3: Placement at the chosen queue depth
==========================================

R3 repeats R2 at commit 222452e, with ``WQ_DEPTH`` 6 (R1) and the lanes named
``u_lane0`` to ``u_lane7``. It was run with ``make THREADS=8 top-report
pictures check-floorplan`` and then ``make THREADS=8 lane-report
lane-abstract``. These are the reference figures of the trial netlist.

=========  =========  ================  =========  =========
Level      Clock      Setup WNS (ps)    TNS (ps)   Hold (ps)
=========  =========  ================  =========  =========
txs_lane   core_clk   +287.2            0          +10.1
txs_lane   lane_clk   +822.6            0          +5.0
txs        core_clk   -4.8              -4.8       +4.5
txs        eth_clk    +705.0            0          +15.3
txs        lane*_clk  +835.0            0          +117.0
=========  =========  ================  =========  =========

The goals at placement are -51 ps on core_clk, -102 ps on lane_clk and
-155 ps on eth_clk, so both levels are within them. The one failing top
endpoint is the sequencer's divider remainder (``u_sequencer.state[0]`` to
``remainder[13]``, -4.8 ps). The read multiplexer's select to the read data
register follows at +1.9 ps, and the crossing bound from the frame-length
queue to the egress TKEEP register at +10.6 ps.

=========================  ==========  ==========
Figure                     txs_lane    txs
=========================  ==========  ==========
Logic cells                14,453      45,401
Buffers and ties           357         7,863
Flops                      3,737       12,287
Taps and end caps          881         9,082
SLVT share                 0.0%        0.1%
Cell area (um2)            2,501.6     8,405.1
Core area (um2)            4,311.0     198,353.3
Utilization                58.0%       7.5%
=========================  ==========  ==========

The top's utilization is its standard-cell area over the core area outside
the macros. The floorplan check (``scripts/check_floorplan.py``) passed on
both placed levels: 4,521 checks on the lane and 16,125 on the top.

``check_setup`` at the top lists the ten raw reset inputs without an input
delay. They are bounded by ``set_max_delay`` as asynchronous inputs instead,
which the early sign-off run accepts.

Not run: clock tree, routing, parasitic extraction and sign-off. The SRAM
timing rests on the kit's typical-only models with a 10% derate, so every
path that ends at or starts from an SRAM is an estimate.

.. image:: txs_lane_placed.png
   :width: 200

.. image:: txs_placed.png
   :width: 600
