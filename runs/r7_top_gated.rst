.. ---------------------------------------------------------------------------
.. r7_top_gated.rst: top with synthesis clock gates, against the lane of R6
.. ---------------------------------------------------------------------------

==================================================
R7 and R8: Top with clock gates, against R6's lane
==================================================

The idle power check on R5's placed top gave 64.6% of full load, nearly all
of it the clock pins of about 4,800 ungated core registers. R7 and R8 are
the top rebuilt with clock gates from synthesis, against the lane of R6
(rebuilt in the main build folder from the same flow: its whole sign-off
run gives SIGNOFF PASS, 27 checks, lock included).

Changes behind both runs (d843fa8):

- The write stages' beat registers load only with a valid beat
  (``rtl/top_write_stage.sv``), so that synthesis sees their enables.
- Synthesis of the top gives each set of eight or more registers that share
  a clock and a load enable a clock gate (``ICGx1_ASAP7_75t_R``), whose test
  enable is ``scan_en``.
- The lane's abstract obstructs its whole outline on M1 to M5: R5's sign-off
  found three LVS shorts in the strips between a lane's core and its edge.

R7: every enabled register gated
================================

Synthesis inferred 136 gates over 7,516 registers (48,721 cells before,
44,414 after). 122 of the gates sit below the RTL's own gates, most of them
under the read gate. The tree stage (flow at d843fa8, 6 threads) then gave:

==========================  ===========================================
Figure                      Value (SS, estimated parasitics)
==========================  ===========================================
core nominal arrival        774 ps mean over 10,637 register pins
setup WNS after repair      -231.3 ps: ``stage2_valid`` to the read
                            gate's enable, gate clocked at 227.7 ps,
                            launch at 784.7 ps
hold WNS after repair       -95.3 ps (FF), 13,001 hold buffers, then the
                            buffer limit (RSZ-0060)
==========================  ===========================================

A gate under a gate adds a level to the tree, and the read gate, clocked
near the root, takes its enable from registers far down it. R7 was stopped
at the tree stage.

R8: registers on the clock ports gated
======================================

From 81c8fa8, synthesis gates only registers on ``core_clk`` and
``eth_clk`` themselves: 21 gates over 4,673 registers (48,518 cells). The
same commit gives the M5-M8 via stacks of the top's grid a 78 nm cut pitch
and at most six rows (46 nm between V6 cuts and M6 pads 0.42 um long in
the new grid's via definitions, against 34 nm and 1.6 um in R5), and
repairs hold again at global route. Built with
``make top-place top-cts THREADS=8`` and ``make top-gds THREADS=10``.

Idle power on the placed top (``make idle-power POWER_STAGE=3_place``,
typical corner, estimate): full load 4.005 mW, idle 0.635 mW, 15.9%
against 15% (miss; R5's placed top: 9.585 and 6.195 mW, 64.6%). The idle
power left is about 475 registers still on the ports' nets, 272 of them in
the sixteen bank trackers, whose synchronous reset kept synthesis from
gating them.

Placement, with the flow's own timing of scan enable (free, input delay 0)
still in place: -923.5 ps on core_clk, all of it on ``scan_en``, which the
placement repair buffered as a chain of about 40 buffers across the die.
Sign-off holds ``scan_en`` constant in both modes, and the tree stage takes
it out of timing, so the chain costs area (14,179 buffers and ties after
placement) but no sign-off slack.

The tree stage:

==========================  ===========================================
Figure                      Value
==========================  ===========================================
core nominal arrival, SS    729.2 ps mean over 10,637 register pins
eth nominal arrival, SS     572.3 ps mean over 1,597 register pins
before repair               setup -435.7 ps, hold -346.1 ps
after repair                setup -96.0 ps (SS), hold -86.1 ps core and
                            -81.0 ps eth (FF); 13,756 hold buffers, then
                            the buffer limit (RSZ-0060)
buffers and ties            28,896 (44,779 logic cells)
SRAM clock offsets          125 to 407 ps later than the -40 ps intent
next-read loop offsets      about 190 ps later than intent
FIFO write clocks           19 to 86 ps later than intent
lane core clock pins        -26 to +181 ps from their target
==========================  ===========================================

The tree is still the top's main miss: its insertion (729 ps at the
registers) is over the 600 ps that the plan allows across levels before a
lane's own 217 ps, and the bank subtree lands 125 to 407 ps after the
other core registers, which is what the hold buffers pay for.

Global routing of R8 (``make top-gds THREADS=10``) had no overflow (11.7%
of the routing resources used, 1,598,434 um of wire). With global-route
parasitics, before repair: setup -177.7 ps, hold -119.7 ps. Its hold
repair found 5,899 endpoints (WNS -125.5 ps, at a write stage's scan-in)
and printed nothing more for almost two hours (its log unchanged since
09:52 UTC), so the run was stopped as not converging, in global routing.
R8 has no route, sign-off run or own checks. The next top needs a tree
with less skew before its hold is repaired, not a longer repair.

The placed top of R9 (``make -f flow/flow.mk LEVEL=txs picture``): lanes
along the south edge, the write band and bank row above them, the read
logic clustered in the middle of the read band, the egress FIFOs at the
north edge.

.. image:: txs_placed_r9.png
