.. ---------------------------------------------------------------------------
.. r2_placed_depth4.rst: first placement of both levels
.. ---------------------------------------------------------------------------

=======================================
R2: First placement of both levels
=======================================

Both levels were taken through synthesis, floorplan, macro and pin
placement, power grid, scan flop swap, global placement, repair at the slow
and fast corners and detailed placement at commit 661e4fa (``WQ_DEPTH`` 4).
The top placed the lane as a macro from the placed lane's abstract and its
slow and fast timing models, each written in a session of its own.

The first top placement stopped at the supply check of the flow: 333
buffers that timing-driven global placement inserted had no supply pins
connected. The placement stage now runs ``global_connect`` after every step
that adds cells, and the check passed from then on.

After global placement the top's estimate was -259 ps on core_clk. Repair at
both corners brought it to the figures below.

=========  =========  ================  =========  =========
Level      Clock      Setup WNS (ps)    TNS (ps)   Hold (ps)
=========  =========  ================  =========  =========
txs_lane   core_clk   +314.5            0          +5.1
txs_lane   lane_clk   +801.3            0          +5.2
txs        core_clk   +3.1              0          +4.0
txs        eth_clk    +708.0            0          +15.3
txs        lane*_clk  +807.5            0          +116.6
=========  =========  ================  =========  =========

The worst top paths were the commit check's index to its previous-position
register (+3.1 ps), the read multiplexer's lane select to the read data
register (+7.3 ps) and the frame-length queue into the egress TKEEP register
under its crossing bound (+24.5 ps). Repair inserted 5 hold buffers in the
lane and 214 in the top before the clock tree.

Routing overflow was not recorded. The clock tree, routing and sign-off were
not run.
