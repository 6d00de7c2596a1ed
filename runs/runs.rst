.. ---------------------------------------------------------------------------
.. runs.rst: table of flow runs
.. ---------------------------------------------------------------------------

=============
Table of runs
=============

Each row is one run of the flow at the commit named. Timing is the worst
setup slack at the slow corner and the worst hold slack at the fast corner,
with 5% OCV and the SDC's uncertainty. Placement rows are before the clock
tree (ideal clocks); routed rows are sign-off's, from extracted parasitics.
Overflow is global routing's, DRC the deck's markers beyond a stock block's.
Cell counts leave out buffers, ties, taps and end caps.

===  =======  ========  =========  ========  ========  =========  ========  ======  ==========  ======================
Run  Commit   Level     Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Cells       Record
===  =======  ========  =========  ========  ========  =========  ========  ======  ==========  ======================
R1   90cb4c3  txs_lane  synthesis  n/a       n/a       n/a        n/a       n/a     12,235 (2)  r1_trial_synthesis.rst
R1   90cb4c3  txs_lane  synthesis  n/a       n/a       n/a        n/a       n/a     14,453 (6)  r1_trial_synthesis.rst
R2   661e4fa  txs_lane  placement  +314.5    0         +5.1       n/m       n/m     13,407      r2_placed_depth4.rst
R2   661e4fa  txs       placement  +3.1      0         +4.0       n/m       n/m     45,401      r2_placed_depth4.rst
R3   222452e  txs_lane  placement  +287.2    0         +5.0       n/m       n/m     14,453      r3_placed_depth6.rst
R3   222452e  txs       placement  -4.8      -4.8      +4.5       n/m       n/m     45,401      r3_placed_depth6.rst
R4   7fe20c1  txs_lane  routed     +208.9    0         +6.5       0         0       14,573      r4_lane_routed.rst
R5   150b39a  txs       global     -13.1     -54.0     -332.7     0         n/m     44,863      r5_top_clock_tree.rst
R6   dc0041c  txs_lane  routed     +251.2    0         +4.2       0         0       14,573      r6_lane_rebuilt.rst
R5   9539344  txs       sign-off   -42.3     n/m       -281.2     0         19,692  44,863      r5_top_clock_tree.rst
R7   d843fa8  txs       tree       -231.3    -289.2    -95.3      n/m       n/m     n/m         r7_top_gated.rst
R8   81c8fa8  txs       tree       -96.0     -103.3    -86.1      n/m       n/m     44,779      r7_top_gated.rst
R9   975515f  txs       placement  n/m       n/m       n/m        n/m       n/m     n/m         r7_top_gated.rst
R10  5fe2c4d  txs       tree       -27.4     -62.7     -8.0       n/m       n/m     n/m         r10_top_tree.rst
R10  5fe2c4d  txs       global     -157.9    -6720.8   -189.4     0         n/m     n/m         r10_top_tree.rst
R10  472e1e3  txs       sign-off   -93.8     -929.3    -157.4     0         0       44,515      r10_top_tree.rst
R11  6083336  txs       tree       +2.5      0         -3.6       n/m       n/m     n/m         r11_top_clock_design.rst
R11  6083336  txs       global     +0.1      0         -31.6      0         n/m     n/m         r11_top_clock_design.rst
R11  7f3d2e9  txs       sign-off   -41.0     -246.8    -40.5      0         0       45,339      r11_top_clock_design.rst
R12  aedba84  txs_lane  sign-off   +250.7    0         +1.6       0         0       14,573      r12_release.rst
R12  aedba84  txs       tree       -77.9     -511.0    +3.8       n/m       n/m     45,564      r12_release.rst
R12  aedba84  txs       global     +41.6     0         -34.3      0         n/m     45,564      r12_release.rst
R12  aedba84  txs       sign-off   -22.1     -58.9     -12.1      0         0       45,538      r12_release.rst
R13  6ff28cc  txs       ECO        +3.2      0         -5.6       n/a       n/m     45,538      r13_eco.rst
R13  6ff28cc  txs       sign-off   +3.2      0         -4.7       0         490     45,538      r13_eco.rst
R14  d2b1279  txs_lane  sign-off   +250.7    0         +1.6       0         0       14,573      r14_release.rst
R14  d2b1279  txs       tree       -77.9     -511.0    +3.7       n/m       n/m     45,564      r14_release.rst
R14  d2b1279  txs       global     +41.6     0         -34.3      0         n/m     45,564      r14_release.rst
R14  d2b1279  txs       ECO        +3.2      0         -5.6       n/a       n/m     45,538      r14_release.rst
R14  d2b1279  txs       sign-off   +3.2      0         -4.7       0         0       45,538      r14_release.rst
R15  8dcf6a9  txs_lane  sign-off   +250.7    0         +1.6       0         0       14,573      r15_run.rst
R15  8dcf6a9  txs       tree       -77.9     -512.9    +7.3       n/m       n/m     n/m         r15_run.rst
R15  8dcf6a9  txs       global     +67.8     0         -35.1      0         n/m     n/m         r15_run.rst
R15  8dcf6a9  txs       ECO        -52.5     -60.6     -5.6       n/a       n/m     45,538      r15_run.rst
R15  8dcf6a9  txs       sign-off   -52.5     -60.6     -4.8       0         0       45,538      r15_run.rst
R16  71948b5  txs_lane  sign-off   +250.7    0         +1.6       0         0       14,573      r16_run.rst
R16  71948b5  txs       tree       -98.8     -748.3    +4.3       n/m       n/m     n/m         r16_run.rst
R16  71948b5  txs       global     +30.7     0         -34.7      0         n/m     n/m         r16_run.rst
R16  71948b5  txs       ECO        -36.3     n/m       -6.5       n/a       n/m     45,538      r16_run.rst
R16  71948b5  txs       sign-off   -29.9     -128.5    -5.6       0         0       45,538      r16_run.rst
R17  f789384  txs_lane  sign-off   +250.7    0         +1.6       0         0       14,573      r17_run.rst
R17  f789384  txs       tree       -98.8     -748.3    +4.3       n/m       n/m     n/m         r17_run.rst
R17  f789384  txs       global     +81.0     0         -36.4      0         n/m     n/m         r17_run.rst
R17  f789384  txs       ECO        +6.9      0         +0.1       n/a       n/m     45,538      r17_run.rst
R17  f789384  txs       sign-off   +6.9      0         -2.5       0         0       45,538      r17_run.rst
R18  230b20d  txs_lane  sign-off   +250.7    0         +1.6       0         0       14,573      r18_run.rst
R18  230b20d  txs       global     +90.7     0         -32.5      0         n/m     n/m         r18_run.rst
R18  230b20d  txs       ECO        +6.9      0         +7.6       n/a       n/m     45,538      r18_run.rst
R18  230b20d  txs       sign-off   +6.9      0         +5.6       0         0       45,538      r18_run.rst
R19  7ae9d19  txs_lane  sign-off   +250.7    0         +1.6       0         0       14,573      r19_run.rst
R19  7ae9d19  txs       tree       +3.1      0         +7.5       n/m       n/m     n/m         r19_run.rst
R19  7ae9d19  txs       global     +85.5     0         -22.7      0         n/m     n/m         r19_run.rst
R19  7ae9d19  txs       ECO        +3.0      0         +7.6       n/a       n/m     45,538      r19_run.rst
R19  7ae9d19  txs       sign-off   +3.0      0         +6.7       0         0       45,538      r19_run.rst
R20  50dfe55  txs_lane  sign-off   +250.7    0         +1.6       0         0       14,573      r20_run.rst
R20  50dfe55  txs       tree       +1.3      0         +8.2       n/m       n/m     n/m         r20_run.rst
R20  50dfe55  txs       global     +89.7     0         -27.8      0         n/m     n/m         r20_run.rst
R20  50dfe55  txs       ECO        +6.6      0         +8.4       n/a       n/m     45,538      r20_run.rst
R20  50dfe55  txs       sign-off   +6.6      0         +6.5       0         0       45,538      r20_run.rst
R22  099b006  txs_lane  sign-off   +250.7    0         +1.6       0         0       14,573      r22_run.rst
R22  099b006  txs       tree       +1.4      0         +7.7       n/m       n/m     n/m         r22_run.rst
R22  099b006  txs       global     +87.4     0         -26.2      0         n/m     n/m         r22_run.rst
R22  099b006  txs       ECO        +5.3      0         +8.4       n/a       n/m     45,538      r22_run.rst
R22  099b006  txs       sign-off   +5.3      0         +6.0       0         0       45,538      r22_run.rst
R23  d35a4c2  txs_lane  sign-off   +250.7    0         +1.6       0         0       14,573      r23_run.rst
R23  d35a4c2  txs       tree       +1.5      0         +8.2       n/m       n/m     n/m         r23_run.rst
R23  d35a4c2  txs       global     +78.9     0         -73.9      0         n/m     n/m         r23_run.rst
R23  d35a4c2  txs       ECO        +2.4      0         +8.6       n/a       n/m     45,538      r23_run.rst
R23  d35a4c2  txs       sign-off   +2.4      0         +9.6       0         0       45,538      r23_run.rst
R24  8e453e8  txs_lane  sign-off   +250.7    0         +1.6       0         0       14,573      r24_run.rst
R24  8e453e8  txs       tree       +1.5      0         +8.2       n/m       n/m     n/m         r24_run.rst
R24  8e453e8  txs       global     +90.7     0         -74.8      0         n/m     n/m         r24_run.rst
R24  8e453e8  txs       ECO        +6.8      0         +8.4       n/a       n/m     45,538      r24_run.rst
R24  8e453e8  txs       sign-off   +6.8      0         +8.0       0         0       45,538      r24_run.rst
R25  5204ec4  txs       tree       -1.9      -1.9      +7.7       n/m       n/m     n/m         r25_idle_attempts.rst
R26  9aa8b50  txs       tree       +1.0      0         +6.5       n/m       n/m     n/m         r25_idle_attempts.rst
R27  6050ac9  txs       tree       -6.8      -8.6      +4.9       n/m       n/m     n/m         r25_idle_attempts.rst
R28  fb62a37  txs       tree       +0.5      0         +7.1       n/m       n/m     n/m         r25_idle_attempts.rst
R29  fb62a37  txs_lane  sign-off   +250.7    0         +1.6       0         0       14,573      r29_run.rst
R29  fb62a37  txs       tree       +0.5      0         +7.1       n/m       n/m     n/m         r29_run.rst
R29  fb62a37  txs       global     +84.6     0         -26.6      0         n/m     n/m         r29_run.rst
R29  fb62a37  txs       ECO        +5.3      0         +8.4       n/a       n/m     45,538      r29_run.rst
R29  fb62a37  txs       sign-off   +5.3      0         +8.2       0         0       45,538      r29_run.rst
R30  151c116  txs       tree       -1.3      -2.3      +8.1       n/m       n/m     n/m         r31_run.rst
R30  151c116  txs       global     +66.9     0         -29.9      0         n/m     n/m         r31_run.rst
R30  151c116  txs       ECO        +5.3      0         +9.7       n/a       n/m     45,804      r31_run.rst
R31  5516700  txs_lane  sign-off   +295.4    0         +1.9       0         0       14,560      r31_run.rst
R31  5516700  txs       sign-off   +5.3      0         +7.5       0         0       45,804      r31_run.rst
R32  c97d83d  txs_lane  sign-off   +295.4    0         +1.9       0         0       14,560      r32_run.rst
R32  c97d83d  txs       sign-off   +5.3      0         +7.5       0         0       45,804      r32_run.rst
R33  99fac08  txs       tree       +3.1      0         +7.1       n/m       n/m     n/m         r33_run.rst
R33  99fac08  txs       global     +70.0     0         -31.7      0         n/m     n/m         r33_run.rst
R33  99fac08  txs       ECO        +1.0      0         +9.7       n/a       n/m     45,804      r33_run.rst
R34  99fac08  txs_lane  sign-off   +295.4    0         +1.9       0         0       14,560      r33_run.rst
R34  99fac08  txs       sign-off   +1.0      0         +6.4       0         0       45,804      r33_run.rst
R35  9d7829e  txs_lane  routed     +295.4    0         +1.5       n/m       n/m     14,560      r35_run.rst
R35  9d7829e  txs       tree       +3.1      0         +5.1       n/m       n/m     n/m         r35_run.rst
R35  9d7829e  txs       global     +26.4     0         -9.0       0         n/m     n/m         r35_run.rst
R35  9d7829e  txs       ECO        +2.8      0         +9.7       n/a       n/m     n/m         r35_run.rst
R35  9d7829e  txs_lane  sign-off   +295.4    0         +1.9       0         0       14,560      r35_run.rst
===  =======  ========  =========  ========  ========  =========  ========  ======  ==========  ======================

The slack column gives the worst clock of the level (core_clk at both
levels in every run so far). R1 synthesized the lane at each legal write
queue depth (shown in parentheses: the smallest and the largest). n/a: not
applicable at that stage. n/m: not measured. R3 is the reference run at placement, R4 the first routed lane and R6
the lane that passes sign-off.
R5's global-route row holds estimates; its sign-off row is the whole run
made at 9539344 on that routed top. R7 stopped at the tree stage; R8 is the
top with clock gates against R6's lane; R9 was placed only, for the idle
power check (12.0%). R10 is the first routed top of the frozen RTL, with the
rebuilt clock tree stage and the bump-fed grid; its sign-off row is the
whole run made at 472e1e3 (TNS from flat timing). R11 is the top of the
RTL changed after freeze (walk rules, 6083336), with its gates tapped off
the band trees; its tree and global-route rows are the flow's estimates,
built with BUFx16f on the clock ports, and its sign-off row is the whole
run made at 7f3d2e9 with BUFx4 restored (TNS is sign-off's sum of misses).
R12 is the first release build, made by ``make signoff`` in a fresh clone
in steps: the lane
rebuilt with one tie cell per load, and the top of the RTL changed at
36ab7b8 (clock gates per bank pair, schedule SRAM and FIFO macro). Its
tree-stage hold is read with the stage's data net derate, its global-route
row is the report session's (the stage's own repair log read -108.8 ps of
setup), and its sign-off rows are the whole runs (TNS from the flow's final
report). R13 is the ECO stage on R12's routed top, in a copy of R12's build:
its ECO row is the stage's own figures (extracted, both corners in one
session), and its sign-off row the whole run, whose DRC markers come from
the database that the stage wrote after extracting (fixed in d2b1279). R14
is release 1.0, one ``make signoff`` from a clean checkout of d2b1279; its
stages up to detailed routing gave R12's figures, and its ECO made the same
swaps as R13's. R15 is one ``make signoff`` from a clean checkout of 8dcf6a9
(lane views' early arcs derated at the top, M5 straps at 5.4 um, a second
design repair at global route, a larger tree-stage hold margin); it is not a
release. Its global-route row is the report session's (the stage's own log
read -98.8 ps of setup and -3,540 ps in all). R16 is the same at 71948b5 (leaf balance chains
end on the large offset buffer); its global-route row is the report
session's (the stage's own log read -141.5 ps and -2,792 ps in all), and
its ECO row the stage's setup figure before its hold swaps, since the
session's figure after them (-2,018 ps) comes from ``scan_en`` paths that
sign-off does not time. R17 is one ``make signoff`` from a clean checkout of
f789384 (resistance-aware global routing, the tree stage's hold cells kept
through global route's repairs); its global-route row is the report
session's and its ECO row the stage's own figures after its swaps. R18 is
the same at 230b20d (the ECO stage's margins in ps, delay cells of a
buffer's width), started again after its detailed routing was killed for
memory; its tree stage equals R17's, so it has no tree row. R19 is one ``make signoff`` from a clean
checkout of 7ae9d19 (a strip of rows under the lanes); its tree and
global-route rows are the report sessions', and its ECO row the stage's own
figures after its swaps. R20 is the same at 50dfe55 (a core clock spine to the end
bank pairs, an offset trim in the ECO stage), started again after its
detailed routing was killed for memory. R21, the same at 29576ef, was stopped at
the top's placement once a tree-stage trial had shown why lane 7's clock
was late, and has no row. R22 is the same at 099b006 (lane pins tapped off
the trunk, flat timing on joined parasitics), without a restart. R23 is the
same at d35a4c2 (eth trunk on its port net, repairs with a fanout limit of
40), without a restart; its global-route hold row is the report session's
estimate before the ECO stage, whose swaps took it to +8.6 ps. R24 is the
same at 8e453e8 (LVT chains to the scheduled pins), without a restart, and
the first whole run in which both levels give SIGNOFF PASS; its global-route
row is the report session's estimate before the ECO stage. R25 to R28 are the
top's tree stage alone, rebuilt from R24's placed top with the clock scripts
of each commit, for the idle power attempts on the downlink slot; their
rows are the tree stage's own figures at its end. R29 is the whole run at
fb62a37 (R28's tree stage, gates tapped early), without a restart; its
global-route row is the report session's estimate before the ECO stage.
R30 is the one layout of the mended RTL, a whole run at 151c116 that stopped
after the lane's sign-off; R31 is the sign-off of 5516700 on R30's databases,
whose stages were all up to date. R32 is the sign-off of c97d83d, with the
final testbench, on the same databases. R33 is ``make signoff`` at 99fac08 (gates with
scheduled pins tapped again after the band delay) on a copy of R30's
build, so the top reran from its tree stage and the lane's layout is R30's;
its tree and global-route rows are the report sessions', and its ECO row
the stage's own figures after its swaps. R34 is the sign-off of 99fac08 on
R33's databases, whose stages were all up to date. R35 is ``make signoff`` at
9d7829e (clock tree arcs of the views written from register latencies) in
a fresh clone, since R33's databases were no longer at hand; its routed lane row
is the flow's own final report, its tree and global-route rows the report
sessions', its ECO row the stage's own figures after its swaps, and its
lane's sign-off row sign-off's; the top's sign-off had not ended when its
record was written.
