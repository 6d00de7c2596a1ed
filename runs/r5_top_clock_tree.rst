.. ---------------------------------------------------------------------------
.. r5_top_clock_tree.rst: top clock tree trials and first route
.. ---------------------------------------------------------------------------

=============================================
R5: Top clock tree, offsets and first route
=============================================

R5 covers the trials of the top's clock tree on the placed top of R3's
floorplan, and the first route of ``txs`` against the routed lane of R4.
Trial databases were built with the tree step alone in a scratch folder and
measured at SS with estimated parasitics and propagated clocks.

Trials
======

The table gives the mean SS arrival at the top's core and eth registers
after the tree, before any repair.

=====  ==================================================  =========  ========  =================================
Trial  Change                                              core (ps)  eth (ps)  Result
=====  ==================================================  =========  ========  =================================
1      SRAM pins held off, views from the placed lane      1,849      639       109 delay buffers at the root
2      as 1, ``-delay_buffer_derate 0``                    n/m        n/m       same 109 delay buffers
3      nothing held off                                    n/m        n/m       196 delay buffers
4      views from the routed lane, buffers every 80 um     785        589       lane pins share one leaf buffer
5      as 4, ``-macro_clustering_size 1``                  n/m        n/m       the tree builder crashed (signal 11)
6      lane pins held off, buffers every 50 um             625        623       lanes within 30 ps of intent
7      as 6, root gates ICGx5                              623        558       used for the first route
=====  ==================================================  =========  ========  =================================

n/m: not measured.

Trial 1 put up to 50 delay buffers in series ahead of the register tree,
because the lane view written from the placed lane gave
``max_clock_tree_path`` of 891 ps, and the builder balanced the top's
registers to it. With views from the routed lane (166.5 ps) the delay chain
fell to 16 buffers. The lanes' four core clock pins were then still driven
by one leaf buffer across 200 um (slew 482 ps at ``u_lane3/core_clk``), so
each lane pin is now held off the tree and hung back by a buffer chain at
its view's insertion before nominal; they came within 30 ps of that target.

The first offset chains hung 14 loads on the read gate's ``ICGx1`` output
(138 fF, 2.2 ns slew). Chains now start only on tree buffers, at most two
on a net, and the root gates are ICGx5.

The scheduled offsets were not met. The read gate's subtree, which also
clocks the banks and the next-read loop, arrives 200 to 450 ps after the
core nominal at the bank row, so even one buffer from its nearest net lands
the bank clocks 240 to 490 ps late against an intent of 40 ps early
(``4_cts_offsets.txt``). The late bank clocks cost hold on the SRAM inputs:
the tree stage inserted 14,494 hold buffers, reached the resizer's buffer
limit (RSZ-0060) and left hold at -162 ps. The next pass needs a tree for
the read gate built from the bank row, or the gate moved to the row's
centre, before the offsets can be placed.

First route
===========

The top was then built against R4's lane views with the flow at commit
a0a8b42 plus the global-route hold setting of 150b39a
(``make -f flow/flow.mk LEVEL=txs THREADS=10 gds``). Global routing has no
overflow. The figures below are from ``5_1_grt_summary.txt``, with global
route parasitics.

===========  ================  ================  ==========================
Clock        Setup WNS, SS     Hold WNS, FF      Hold TNS, FF
===========  ================  ================  ==========================
core_clk     -13.1 ps          -332.7 ps         -312,846 ps
eth_clk      +477.7 ps         -99.3 ps          -4,505 ps
lane*_clk    +483.9 ps         -51.1 ps          -1,780 ps (lane7)
===========  ================  ================  ==========================

Setup is within 2% of the period, and hold is far off: the late bank and
read-gate subtree against the rest of the core tree leaves about 7,800 hold
endpoints, which global routing does not repair again on this tree
(``GRT_REPAIR_HOLD = 0``). Detailed routing started from 28,437 violations after its first pass,
against none on the lane, which points at the 14,494 hold buffers packed
along the write band and the bank row. It reached 0 violations after
70 minutes on 10 threads, and the fill and GDS stages followed
(``build/txs/6_final.gds``, 170 MB, SRAM cells empty as the kit has no
layout for them). Its whole sign-off run is below.

.. image:: txs_global_routed.png

The routed top:

.. image:: txs_routed.png


Whole sign-off run
==================

``signoff run -j 6 signoff/txs.toml`` ran on this top in a checkout of
9539344 with the top and R4's lane copied into its build folder (so
``lock`` had nothing to compare), and took 68 minutes, DRC the longest
(429 of the die's 2,145 windows of 10 um). Result: SIGNOFF FAIL. The
checks that failed only because a pending row listed them with nothing
failing (gatesim, equiv, structure, crossings, placement, macros, grid,
routing, antenna, power, corners, parasitics, sdc, constrained,
exceptions) passed on their items; those rows are removed. What failed on
its items:

===========  ==================================================================
Check        Finding
===========  ==================================================================
slack        setup -42.3 ps (func, SS, the read mux's pair select to read_data);
             hold -285.8 ps (SS) and -281.2 ps (FF) on scan-in paths of the
             write stages, 6,377 endpoints at FF; pulse width -66.0 ps at
             write-stage clock pins
clocks       clock slew up to 516 ps against 60 ps at 4,806 of 12,287 pins (TT);
             one port register of core_clk 52.2 ps from the mean (limit 50.9)
electrical   186 pins over the slew limit at SS, up to 3.8 ns, on the scan
             enable into each lane: R4's lane view gave scan_en 3.9 pF
ir           VSS 8.58%, VDD 7.50% against 1.75%, worst at the schedule SRAM,
             with the 16 M9 pin shapes as the only sources
drc          V6.S.1-2-3 19,361, M6.W.2 295 and M6.W.3 36 markers, in the
             grid's M5-M8 via stacks (34 nm between V6 cuts, M6 pads 1.6 um)
lvs          3 shorts between top wires and a lane's wires in the strip
             between the lane's core and its edge
rtl          2,064 of 12,240 registers and 67 lane and FIFO inputs differ;
             2,012 registers have no partner by name (cause not yet found)
levels       R4's lane has no whole run of its own on that GDS
===========  ==================================================================

The fixes that followed: the lane's abstract obstructs its whole outline
(lvs); the M5-M8 stacks take a 78 nm cut pitch and six rows, which gives
46 nm between V6 cuts and M6 pads of 0.42 um (drc); R6's lane view has a
0.61 fF scan_en pin (electrical). Slack, clocks, ir and rtl stay open.
