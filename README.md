# Maas-Ymir TXS

Maas-Ymir TXS is the eCPRI uplink transmit sequencer of an O-RAN radio unit,
in ASAP7 at 983.04 MHz. Eight hardened lane partitions (`txs_lane`) scale
four streams of beam-layer IQ each by a per-stream gain, compress every PRB
to 9-bit block floating point and write it into sixteen section banks at the
top (`txs`). The top reads the banks in schedule order, adds Ethernet, eCPRI
and O-RAN U-plane headers, splits sections at the MTU and sends 512-bit words
to the 100GbE MAC. Three clock families (core, lane, eth), two modes (`func`
and `shift`) and 25 SRAMs. The specification is in `doc/`.

![Routed top, run R14](runs/txs_routed.png)

![Routed lane, run R14](runs/txs_lane_routed.png)

Release 1.0 is built, and it is **not signed off**. One uninterrupted
`make signoff` from a clean checkout of d2b1279 built both levels from RTL
to GDS, with the top's ECO stage and the hand-off views, and `signoff`
judged each level as a whole in that run, R14 (`runs/r14_release.rst`).
The lane's verdict is SIGNOFF PASS (28 checks, lock included). The top's is
SIGNOFF OPEN with 25 checks passing, every failure on a pending row.
Setup is met; hold at FF (-4.7 ps on 9 IQ input endpoints), IR drop
(2.33%), clock-pin slew at TT and port skew, and Liberty slew (30 pins)
stayed open at the release; R15 below closed IR drop and port skew. The project's own
checks that still miss are listed under Open items and in `signoff/pending`.

**RTL freeze: 975515f.** Changes since then, each with its reason in its
commit: the walk rules and a clock gate of the sequencer's own (d8899c4,
for the failing `test=downlink` run and the idle power check), the stale
count taken a cycle late (6083336, -612 ps at placement), a local
variable that Icarus accepts (013f871, for the four-state reset run), and
clock gates of their own for each bank pair, the schedule SRAM and each
egress FIFO macro (36ab7b8, for the RTL comparison of R11, whose unpaired
latches were the tree stage's copies of shared gates at SRAM clock pins).

## Targets and results

Each figure names the run (`runs/runs.rst`) and the commit it came from.
Sign-off figures are extracted, at the slow corner (SS) for setup and the
fast corner (FF) for hold, with 5% OCV and the SDC's uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off (`signoff run signoff/txs_lane.toml`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, lock included; `--release` passes too | R14, d2b1279 |
| Lane setup WNS, func, SS | >= 0 | +250.7 ps | R14, d2b1279 |
| Lane hold WNS, func, FF | >= 0 | +1.6 ps | R14, d2b1279 |
| Lane register skew, core and lane | 80 ps (lane) | 51.7 ps | R14, d2b1279 |
| Lane clock latency | 600 ps | 217.5 ps | R14, d2b1279 |
| Lane static IR drop | 0.75% (its share of 2.5%) | VDD 0.136%, VSS 0.119% | R14, d2b1279 |
| Lane workload power, TT | recorded | 2.11 mW | R14, d2b1279 |
| Lane DRC, router violations | 0 | 0, 0 | R14, d2b1279 |
| Lane mutants caught | 85% | 96.7% | R14, d2b1279 |
| Lane cells (planned 14,500) | ceiling 29,000 | 14,573 logic cells at `WQ_DEPTH` 6 | R14, d2b1279 |
| Lane outline | 4,875 to 5,390 um2 | 5,131 um2 (50.544 x 101.520 um) | R14, d2b1279 |
| Lane utilization | 58% at placement | 61.8% with taps after routing | R14, d2b1279 |
| Top sign-off (`signoff run signoff/txs.toml`) | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; ir, slack, clocks, electrical and record are open (`runs/r14_release.rst`) | R14, d2b1279 |
| Top setup WNS, sign-off, SS | >= 0 | +3.2 ps (func), the read mux select into `read_data`, after the ECO stage | R14, d2b1279 |
| Top hold WNS, sign-off | >= 0 | +2.0 ps (SS), -4.7 ps (FF, 9 endpoints), lane 7 and 0 IQ inputs (miss) | R14, d2b1279 |
| Top RTL comparison (`rtl`) | every register proved | 12,497 registers and 6,170 macro inputs proved | R14, d2b1279 |
| Top static IR drop | 1.75% (the top's share) | VDD 1.86%, VSS 2.33% beside the schedule SRAM's halo (miss) | R14, d2b1279 |
| Top DRC beyond a stock block, LVS | 0, clean | 0, clean | R14, d2b1279 |
| Top clock-pin slew, TT | 60 ps | 73.0 ps at 5 of 12,472 pins (miss) | R14, d2b1279 |
| Top Liberty slew | 320 ps | 30 pins over at SS, worst 544.6 ps on a lane IQ port net (miss) | R14, d2b1279 |
| Top port skew, core_clk | 50.9 ps | 61.6 ps at a next-read loop flop that ends scan chain 35 (miss) | R14, d2b1279 |
| Flat timing, both netlists, func and shift, SS and FF | >= 0 | setup +3.2 ps (func SS); hold -19.4 ps (func FF, 1,011 endpoints from the lanes' `bw_data_reg`), -2.6 ps (shift FF) (miss) | R14, d2b1279 |
| Insertion and skew across levels, core / eth / lane | 600 and 100 / 350 and 80 / 600 and 80 ps | core 488.3 and 83.2 ps (SS), 316.5 and 61.5 ps (FF); eth 329.8 and 48.2 ps (SS), 224.2 and 34.2 ps (FF); lanes 225.7 and 55.8 ps (SS), all pass | R14, d2b1279 |
| Clock-path slew, every tree pin, and register clock pins at TT | Liberty's; 60 ps at TT | Liberty's met at SS, TT and FF; 73.0 ps at TT on 5 register pins (miss) | R14, d2b1279 |
| Static IR drop, levels added | 2.5% | VDD 2.00%, VSS 2.45% | R14, d2b1279 |
| Hold buffers, lane / top | under 10% of cell area | lane 5.02%, top 5.45% | R14, d2b1279 |
| SLVT share, lane / top | <= 35% | 0.0% / 6.4% | R14, d2b1279 |
| Top's own cells, buffers and ties aside | at most 51,000 (1.5 x the 34,000 planned) | 45,538 (sign-off's size check passes) | R14, d2b1279 |
| Scheduled offsets, SRAM clocks and next-read loop | within 20 ps of -40 ps (SS) and -22 ps (FF) | bank SRAM clocks -56.0 to +26.3 ps, FIFO write clocks -73.6 to -54.9 ps, loop -62.3 to -29.4 ps, schedule SRAM -50.1 ps (SS) (miss; `doc/offsets.rst`) | R14, d2b1279 |
| Idle power, standard cells | <= 15% of full load | top 59.5% (6.148 of 10.330 mW, miss), lane 10.9%, estimate (`doc/idle_power.rst`) | R14, d2b1279 |
| Hand-off views against flat timing | agree | views-check passes; worst slacks within 15.6 ps of flat timing (FF hold -3.9 against -19.4 ps), single lane pins up to 346 ps apart, for the reasons in `doc/integration.rst` | R14, d2b1279 |
| Egress line rate, workload run | 100% | 100.00% | bench, 36ab7b8 |
| Ingest stall cycles, workload run | 0 | 0 | bench, 36ab7b8 |
| Testbench runs, top | all pass | 12 of 12 (24 of 24 sign-off bench items) | R14, d2b1279 |
| Top mutants caught | 85% | 90.0% (27 of 30; control 85%, 17 of 20) | R14, d2b1279 |
| Scan shift simulation, every chain | flushes | 36 of 36 top chains and 4 of 4 lane chains | R14, d2b1279 |
| Four-state reset simulation (Icarus) | no control output unknown | pass, every reset alone and together | R14, d2b1279 |
| Murphi models (`make model`) | no error, under 5 min | both pass | model, 8171ccb |

## Release 1.0

Release 1.0 is commit d2b1279 and its build R14 (`runs/r14_release.rst`):
one `make signoff THREADS=10`, not stopped or resumed, in a fresh clone with
an empty `build/` and the locked limits beside it. It built the lane (at its
pinned 5 threads) and the top to GDS, ran the top's ECO stage, wrote the
views of both levels, ran `signoff run` on `txs_lane` and then `txs`, and
ran the project's checks. It took 3 hours and 31 minutes. Later commits
change the top's flow and the testbench (below), the pending rows,
documents and records.

The release is **not signed off**. `signoff run` gives SIGNOFF PASS on
`txs_lane` (28 checks) and SIGNOFF OPEN on `txs` (25 checks pass; ir,
slack, clocks, electrical and record are open). `signoff run --release`
passes on `txs_lane` (28 checks) and fails on `txs` (25 checks pass; ir,
slack, clocks, electrical and record fail), since the release bars take no
open row and the rows `txs:slack`, `txs:clocks`, `txs:electrical`,
`txs:ir` and `txs:record` stood in `signoff/pending` at the release, each
with its figure and cause. R15 removed `txs:ir`.

Closed since R12: setup at the top (+3.2 ps, from -22.1 ps), hold at SS
(+2.0 ps), four Liberty slew pins, and the lock check inside the release
build; hold at FF went from 51 failing endpoints to 9. Still open: hold at
FF (-4.7 ps on 9 IQ inputs), IR drop (2.33%), clock slew at TT (73.0 ps)
and port skew (61.6 ps), 30 Liberty slew pins, the scheduled offsets, flat
timing hold and idle power (59.5%).

## Since release 1.0

R15 (`runs/r15_run.rst`) is one `make signoff` from a clean checkout of
8dcf6a9, with five changes to the top's flow: the lane views' early arcs
derated to 0.85 at the top (below), M5 straps at 5.4 um, a second
`repair_design` at global route, a tree-stage hold margin of 10 ps and a
scan chain 35 that ends on an unscheduled flop. The lane passes again with
the same layout. The top's sign-off run ends SIGNOFF FAIL with 25 checks
passing: IR drop (1.08%) and port skew (32.1 ps) now pass, and `ir` fails
only because its pending row has nothing left to hold, so the row is gone.
Flat hold misses on 71 endpoints in place of 1,011. Setup misses by
52.5 ps on two read data flops, hold at FF by 4.8 ps (46 endpoints), clock
slew at TT reads 97.6 ps, Liberty slew 12 pins, core skew across levels
111.8 ps at SS, and the top's hold buffers take 9.35% of its cell area.
R15 is not a release.

R16 (`runs/r16_run.rst`) is the same whole run at 71948b5, whose leaf
balance chains end on the large offset buffer. The lane passes. At the top,
clock pin slew (40.0 ps at TT), Liberty slew (no pin over), IR drop (1.10%)
and port skew (31.7 ps) pass, and those pending rows are gone. Only slack
and record stay open: setup misses by 29.9 ps on 8 read data flops, and
hold at FF by 5.6 ps on 9 endpoints (IQ inputs of lane 7, and lane 2's bank
write data by 3.0 ps). The project's clock tree and clock slew checks pass
on R16 (skew 84.1 ps at SS, 40.0 ps at TT); flat timing (hold -6.5 ps on
17 endpoints), offsets and idle power (60.2%) miss. R16 is not a release
either.

R17 (`runs/r17_run.rst`) is the same whole run at f789384. Global route
assigns layers by wire resistance for the 10% most critical nets, and keeps
the tree stage's hold cells through its repairs. The lane passes. At the
top, setup passes (+6.9 ps, from -29.9 ps) and no IQ input misses hold.
The top's sign-off run ends SIGNOFF FAIL with 26 checks passing: hold at FF
misses by 2.5 ps on 6 lane outputs into write stage 1, electrical fails on
two IQ port nets (406.5 and 381.4 ps against 320 ps), and record stays
open. The project's clock tree, clock slew, cell share, IR sum, scan,
reset and views checks pass; flat timing (hold -5.6 ps on 18 endpoints),
offsets and idle power (59.8%) miss. R17's ECO stage still read its
margins in ns, which 230b20d corrects. R17 is not a release.

R18 (`runs/r18_run.rst`) is the same whole run at 230b20d, whose ECO stage
takes its margins in ps (hold 10 ps) and may turn a buffer on a hold path
into the delay cell of its width; its detailed routing was started again
after the kernel stopped it for memory. The lane passes. At the top, setup
(+6.9 ps) and hold (+5.6 ps at FF) pass in both modes at every corner, and
`slack` fails only on its emptied pending row, since removed. The top's
sign-off run ends SIGNOFF FAIL with 27 checks passing: electrical fails on
one IQ port net (370.2 ps at SS), and record stays open. Flat timing passes
(hold +2.6 ps), as do the clock tree, clock slew, cell share, IR sum, scan,
reset and views checks; offsets and idle power (59.8%) miss. R18 is not a
release.

R19 (`runs/r19_run.rst`) is the same whole run at 7ae9d19, whose lanes
stand on a strip of rows 8.64 um high along the core's south edge, so that
the IQ ports' buffers and hold cells sit beside the ports. The lane passes.
At the top no pin is over Liberty's slew limit, and `electrical` fails only
on its emptied pending row, since removed; setup (+3.0 ps) and hold
(+6.7 ps at FF) pass. The top's sign-off run ends SIGNOFF FAIL with 27
checks passing: `clocks` fails on two register clock pins over 60 ps at TT
(66.0 and 60.0 ps), each on a leaf balance chain that drove flops spread
over 124 and 137 um, and record stays open. Flat timing (hold +1.3 ps),
cell share, IR sum, scan, reset and views pass; the clock tree check misses
on eth insertion (378.5 ps at SS, 350 allowed), and clock slew, offsets and
idle power (58.8%) miss. R19 is not a release.

R20 (`runs/r20_run.rst`) is the same whole run at 50dfe55: a spine of the
core clock from the root to the end bank pairs, and an offset trim in the
ECO stage; its detailed routing was started again after the kernel stopped
it for memory. The lane passes. The top's sign-off run ends as R19's, 27
checks passing, with setup +6.6 ps and hold +6.5 ps, and clock-pin slew at
TT (66.1 ps on one pin) failing. Every scheduled offset pin lies within
20 ps of its intent at SS and FF for the first time, but the unscheduled
core sinks spread 126.2 ps at SS across the lanes (100 allowed; R19
90.6 ps), so the offset and clock tree checks miss on that, eth insertion
misses as in R19 (376.7 ps), and flat hold misses by 1.8 ps on five
endpoints; idle power reads 55.5%. R20 is not a release. The leaf balance clusters (40149de) and
the eth trunk (18ec943) came after R20.

R22 (`runs/r22_run.rst`) is the same whole run at 099b006, with the leaf
balance clusters, the eth trunk to the farthest item, lane pins tapped
straight off the trunk where one is within 40 um (lane 7's pin had hung on
the east spine's last buffer in R20), and flat timing on joined parasitic
networks. The lane passes. The top's sign-off run ends SIGNOFF FAIL with 27
checks passing: no clock pin is over 60 ps at TT (47.7 ps), so `clocks`
fails only on its pending row, since removed; electrical fails on five load
pins of one net at SS (321.5 ps against 320 ps, a BUFx5 with 81 loads on the
read mux select), and record stays open. Setup (+5.3 ps) and hold (+6.0 ps)
pass. Every project check passes but idle power (56.0%): the clock tree
(core skew 63.7 ps, eth insertion 325.7 ps), the offsets, clock slew, flat
timing, cell share, IR sum, scan, reset and views. R22 is not a release.

R23 (`runs/r23_run.rst`) is the same whole run at d35a4c2, with the eth
trunk hung on its port's net and the top's design repairs held to a fanout
limit of 40. The lane passes. The top's sign-off run ends SIGNOFF FAIL with
28 checks passing: no pin is over Liberty's slew limit, so `electrical`
fails only on its pending row, since removed, and record stays open. Setup
(+2.4 ps) and hold (+9.6 ps) pass. `signoff run --record` on R23's build
then wrote the top's rows of `runs/signoff.csv`. The project's checks pass
but two: one next-read loop flop (`busy_bank[2]`) is 20.2 ps from its
scheduled offset at SS, 0.2 ps outside its window, since its chain of three
SLVT buffers came out 10 ps later after routing and the ECO stage's trim had
no faster flavour left; and idle power reads 57.8%. From the commit after
R23, chains to scheduled pins are built of LVT buffers, so that the trim can
move them either way; no whole run has it yet. R23 is not a release.

The top's targets on R23 at d35a4c2 (sign-off's figures unless a project
check is named):

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 checks pass; electrical fails only on its emptied pending row (removed), record open (the top's rows written from R23 by `--record` after the run) | R23, d35a4c2 |
| Top setup WNS, func, SS | >= 0 | +2.4 ps | R23, d35a4c2 |
| Top hold WNS, FF | >= 0 | +9.6 ps | R23, d35a4c2 |
| Top static IR drop | 1.75% | 1.01% | R23, d35a4c2 |
| Top clock-pin slew, TT | 60 ps | 46.1 ps | R23, d35a4c2 |
| Top Liberty slew | 320 ps | no pin over | R23, d35a4c2 |
| Top port skew, core_clk | 50.9 ps | 33.9 ps | R23, d35a4c2 |
| Insertion and skew across levels, core_clk SS | 600 and 100 ps | 438.1 and 58.6 ps | R23, d35a4c2 |
| Insertion and skew, eth_clk SS | 350 and 80 ps | 318.3 and 45.0 ps | R23, d35a4c2 |
| Flat timing | >= 0 | setup +2.4 ps, hold +4.3 ps (inside the lanes; +8.6 ps on core_clk) | R23, d35a4c2 |
| Clock slew at register pins, project check | 60 ps at TT | 38.7 ps, none over | R23, d35a4c2 |
| Static IR drop, levels added | 2.5% | VDD 0.97%, VSS 1.13% | R23, d35a4c2 |
| Hold buffers, top / SLVT share, top | 10% / 35% | 8.33% / 3.5% | R23, d35a4c2 |
| Scheduled offsets | within 20 ps of -40 ps (SS) and -22 ps (FF) | -44.1 to -19.8 ps (SS), -34.6 to -12.4 ps (FF): `busy_bank[2]` 0.2 ps outside at SS (miss) | R23, d35a4c2 |
| Idle power, top | <= 15% | 57.8% (miss) | R23, d35a4c2 |

## Open items

Each miss below stands in `signoff/pending` with its figure.

- Sign-off's record check was open at the top until R23: `runs/signoff.csv`
  had no row for it. R23 failed sign-off only on an emptied pending row and
  the missing record, so `signoff run signoff/txs.toml --record` on R23's
  build wrote the top's rows. A whole run judged against them is still to
  come.
- Setup at the top passes in R17 (+6.9 ps). It missed by 29.9 ps in R16
  and 52.5 ps in R15 on read data flops, whose select crosses the bank row
  twice; resistance-aware layer assignment at global route cleared it.
- Hold at the top passes in R18 (+5.6 ps at FF), and flat timing with it
  (+2.6 ps). R17 missed by 2.5 ps on 6 lane outputs into write stage 1,
  since its ECO stage read its margins in ns and repaired to zero in its
  own view, which sign-off reads 3 to 4 ps lower on these paths. The IQ
  input misses of R15 and R16 came from global route's `repair_design`,
  which sized the tree stage's delay cells down to BUFx2; those cells are
  kept through that stage's repairs from f789384.
- Liberty slew failed on IQ port nets in R17 (two, 406.5 ps at worst) and
  R18 (one, 370.2 ps against 320 ps): the lanes left no rows beside the
  south ports, so the first cell of an IQ port net sat above the lane row
  and the port net ran over 200 um up a lane channel. From 7ae9d19 the lanes
  stand on a strip of rows along the core's south edge, and R19 and R20
  have no pin over the limit. R22 has five, all loads of one net at SS
  (321.5 ps against 320 ps): a BUFx5 with 81 loads on the read mux's
  `lane_select[1]` tree, whose driver was already SLVT, so the ECO stage
  had no swap for it. Placement and global route estimate such wide nets
  low, and the design repairs had no fanout limit; they now take one of 40
  (`REPAIR_MAX_FANOUT`). From R22's global placement, global route then
  leaves no signal net over 40 loads and ends its repair at +25.5 and
  +1.4 ps (R22: +29.9 and -1.6 ps). R23, its whole run, has no pin over
  the limit.
- Clock-pin slew at TT fails in R19 on two register pins (66.0 and 60.0 ps
  against 60 ps; R18 read 38.5 ps). Each hangs on a leaf balance chain whose
  last link drove eight flops spread over 124 and 137 um, since the tree
  builder hangs a few registers straight on its upper nets. From 40149de
  each balance chain serves its loads in clusters of 30 um, and R22 reads
  47.7 ps at worst, so the target is met.
- Eth insertion misses in R19 (378.5 ps at SS, 350 allowed; R18 327.6 ps).
  The western eth trunk ended at the centre of its far items, which the
  strip moved onto bank 0, so it was legalised above the bank row and the
  decoder's gate clone below the row took a chain of three links and 97 ps.
  From 18ec943 the trunk runs to the farthest item; at the tree stage, the
  only stage that has judged it, eth insertion reads 365.5 ps (391.4 ps
  without it, and 360.0 ps on R18's tree stage, which routed to 327.6 ps).
  R22 reads 325.7 ps (skew 39.3 ps), so the target is met. From 4289f13
  the trunk hangs on the port's own net, which puts the decoder's gate
  clones at their target (336.3 ps at the tree stage); R23 reads 318.3 ps
  (skew 45.0 ps).
- The lane's Liberty views come from `write_timing_model`, whose clock to
  output arcs are the lane's late arrivals at every corner; the session's
  derates do not change them. The FF view therefore gave the top 20 ps more
  hold than flat timing on the lanes' bank write data (R14: 1,011 flat
  misses, none at the top). The top's constraints derate the lane
  instances' early cell delays to 0.85; flat timing then misses on 71
  endpoints in R15 (-19.5 ps, behind the slowest clock leaf) and on 17 in
  R16 (-6.5 ps, lane 2's bank write data, -3.0 ps at the top). Up to R20, flat timing read each level's SPEF on its own,
  so the wire of a net that crosses a lane pin was annotated on neither side
  in full. From 099b006 each such net is joined into one network
  (`scripts/flat_spef.py`); on R20's layout that moved flat FF hold on the
  lanes' bank write data from -1.8 to +8.6 ps, and the views check still
  passes.
- In R15, 12 pins were over Liberty's slew limit, and R15's egress length
  queue scan enable read up to 357 ps at FF after routing, which global
  route's second repair passed on its estimates.
- Clock slew at TT was 97.6 ps on 4 register pins in R15 (60 ps). The leaf
  balance chains of the tree stage ended on a BUFx4 that drives the whole
  leaf; from 71948b5 that link is the large offset buffer, and R16's
  sign-off reads 40.0 ps at worst.
- Core skew across levels was 111.8 ps at SS in R15 (100 ps), from the same
  late write stage pins; it is 89.4 ps in R17.
- The scheduled offsets miss: in R19 the bank clocks at the row's east end
  (banks 14 and 15) come out at -8.1 ps against -40 ps, because their gate
  finds only late taps there, and five of eight FIFO write clocks come out
  early, to -74.8 ps at SS, since routing takes their long chains 15 to
  21 ps earlier than the tree stage's estimate. Three designs have missed
  the target so far: offset chains on the gated subtrees of the first trees
  (R5 to R7, up to 407 ps late), chains along their route, a link at most
  50 um apart (R10), and gates tapped off the band trees near their own
  loads, with each gate retapped once its own tree is measured (R11 to R19).
  In R18 and R19 every pin is within 20 ps but those at the row's ends, the
  FIFO write clocks and one to three next-read loop flops (up to 4.0 ps
  outside in R19). A fourth came in 50dfe55: a spine of the core clock from
  the root to the end bank pairs, and an ECO-stage trim that moves offset
  chain buffers between threshold-voltage flavours until each pin is within
  8 ps of its intent in the stage's view. At the tree stage every offset is
  then within its window; on R18's routed top the trim brought six of eight
  FIFO write clocks within 5 ps of intent in the stage's view, and the two
  with chains of one and two buffers to -65 ps. In R20, the whole run of
  50dfe55, every scheduled pin is within 20 ps of its intent at SS and FF
  (banks -49.0 to -27.4 ps, FIFO write clocks -49.9 to -38.0 ps at SS), but
  the unscheduled core sinks spread 126.2 ps across the lanes at SS, so the
  check still misses. Lane 7's `core_clk` pin had hung on the east spine's
  last buffer, past the lane, at 308.6 ps against 197 to 230 ps for the
  others. From 7a2ff12 a lane pin within 40 um of a trunk net joins it
  directly, and in R22 every pin lies within its window and the spread is
  63.7 ps, so the target is met. In R23 one next-read loop flop
  (`busy_bank[2]`, 47 um from its gate clone) reads -19.8 ps at SS against
  -40 ps, 0.2 ps outside: its chain of three SLVT links came out 8.2 ps late
  at the tree stage and 10 ps later again after routing, and the trim could
  only slow SLVT links. From the commit after R23, chains to the scheduled
  pins that the trim moves are built of LVT links (about 4 ps faster or
  7 ps slower per link at SS after a swap); at the tree stage on R23's
  placement that chain comes out 3.7 ps early with two links. No whole run
  has it yet.
- Idle power misses: 57.8% of full load at the top in R23, 56.0% in R22,
  55.5% in R20 and 58.8% in R19 (15% allowed), the clock group taking 4.510
  of the 6.028 mW at idle in R23. Three designs have
  missed it: root clock gates for each unit (R7 to R10; 19.5% in R10, whose
  idle run had no strobes), trees designed with gates at the trunk's taps
  and balancing only below the gates (R11 on), and a gate of the
  sequencer's own with the walk rules of d8899c4 (R14 on, 59.5% to 55.5%
  with the strobes at the bench's pace). What limits it: a walk lasts about
  `OVERDUE`, longer than the bench's strobe period, so the sequencer's gate
  stays open through the idle window, and the core and eth trees, trunks
  and gate tap chains above the gates toggle with every edge. The target
  stays listed with that figure.
- The ECO stage (`flow/scripts/eco.tcl`) moves cells on failing paths
  between the kit's threshold-voltage flavours, which share one layout, so
  nothing is placed or routed again. From 230b20d it also turns a buffer on
  a hold path into the delay cell of its width (BUFx2 into HB2xp67, BUFx3
  into HB3xp67, BUFx4 into HB4xp67) where `flow/scripts/eco_footprint.py`
  finds that every routed contact of its pins still lands on the new pins
  and keeps M1 spacing to the new cell's other shapes; on R16's routed top
  5,107 of 9,818 BUFx2 qualified. Before 230b20d the stage divided its
  margins by 1,000 although the session's times are in ps, so it repaired
  to 0.005 ps and guarded 0.01 ps in R13 to R17. It inserts no buffer. On
  R11's routed top a buffer ECO took hold from -40.1 to +5.0 ps with 1,948 buffers, but
  3,642 nets lost their wires and the detailed router's first pass took
  over 14 GB with a single net open; no trial finished. Hold is repaired
  with buffers at the tree stage only, with early data net delays at half
  to cover the placement estimates.
- The top's 37 synthesis-inferred clock gates stay unnamed in the RTL; the
  RTL comparison passes with them.
- Mutants that survive in R14 (27 of 30 caught, control 17 of 20): five
  are equivalent at the ports by reasoning (schedule bit 30, ADVANCE's
  `entry_valid`, commit-check entry 104, the header fields, and the read
  gate of egress FIFO macro 0 held open by `ren` stuck at 1, which only
  clocks the macro in idle cycles whose reads `ren_in` still stops); one is
  the strobe queue's OVERFLOW saturating at 0xFFFD, which needs 65,534
  strobes into a full queue. R12 drew in place of commit-check entry 104 a
  mutant that keeps a fifth section's later beats from being dropped in
  lane 6 (`lane_section.sv`, `extra_section && !beat.last` stuck at 0), and
  it survived. A fifth section of clean beats cannot show it, since each
  later beat is still dropped as an extra section. The `tlast` run now
  sends fifth sections on lanes 2 and 5, lane 2's with a start-of-symbol
  flag on its second beat, and that mutant fails the bench there (run by
  the bench alone on a mutated copy of the RTL; sign-off's mutant check
  draws its own set).
- TDD downlink slots (Design Review, S6). By reasoning, on the frozen RTL:
  when strobes keep coming while lanes are online but send nothing, every
  position waited `OVERDUE` core cycles, so a walk took about 32 x `OVERDUE`
  cycles and the strobe queue overflowed. The bench run `test=downlink` (six
  strobes at the bench's pace of 3.69 us with every lane online and silent,
  then four full-load symbols) showed it: OVERFLOW 2, the first uplink symbol
  sent none of its 32 frames, stream 0 of the next was lost and every lane
  stalled. The walk rules were changed after freeze for this run: `OVERDUE`
  is now a waiting budget for each walk, and a closed section older than the
  walk is released from any bank. The run now passes. Walks keep pace with
  the strobes only while `OVERDUE` is shorter than a symbol, which holds at
  the radio's symbol length but not for a long slot at the bench's pace.

## Tools

The project needs the tools of this machine image: Yosys with `read_slang`,
OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3, GNU make,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Rumur (Debian
package `rumur`, for `make model` only), and `signoff`, the sign-off command
that judges every level. Only SIGNOFF PASS from `signoff` is signed off.

## Building and testing

The test command is `make ci`. `.ci/run` installs what it needs and calls it.
It runs, on at most eight threads:

- `signoff run signoff/txs.toml --only lock,design,bench,mutants,coverage`
  and `signoff run signoff/txs_lane.toml --only lock,design`;
- the lane flow through global placement, which fails on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply (`make ci-place`);
- `signoff run --early` on the lane's placed database and on the top's
  synthesized netlist;
- `scripts/check_floorplan.py`, which holds the placed lane and the flow's
  settings to the floorplan and scan targets, and its kept bad case
  (`tests/cases/floorplan_bad_lane/`), which must fail.

`make signoff` runs outside CI. It builds the lane to GDS, writes the lane's
views from the routed lane (one corner a session), builds the top to GDS
with its ECO stage, runs `signoff run` on `txs_lane` and then `txs`, and
then the project's own checks. The own checks run even when a sign-off run
or another check fails, and the target fails if any part did. A full run
took 3 hours and 31 minutes here (R14, `THREADS=10`).

| Target | Result |
|---|---|
| `make lane-gds`, `make top-gds` | each level to GDS, with a database after every stage in `build/<level>/` |
| `make lane-views` | the routed lane's LEF and one timing model per corner |
| `make lane-reports`, `make top-reports` | `build/<level>/reports/<stage>_summary.txt` for placement, tree, global route and the final database |
| `make pictures`, `make routed-pictures` | layout pictures in `runs/` |
| `make check-floorplan` | the floorplan check on both placed levels |
| `make scan-sim`, `make xreset-sim` | scan shift through every chain; four-state reset simulation |
| `make idle-power` | idle against full-load standard-cell power per level |
| `make timing-checks` | flat timing, insertion and skew, offsets, clock slew, SLVT and hold-buffer shares, IR drop of both levels |
| `make model` | reference-model self-tests, vector check and both Murphi models |
| `make stage-checks STAGE=4_cts` (or `5_1_grt`) | the clock, offset and flat timing scripts on the tree stage or global route, from estimated parasitics |
| `make views`, `make views-check` | hand-off views of both levels in `build/views/`, and the top timed on the lane's views against flat timing |

The supply bump points in `signoff/txs.toml` are written by
`scripts/bump_sources.py` from the top's grid (`build/txs/2_5_pdn.odb`).

Each own check has a `-fails` target that runs it on a kept bad input and
passes only when the check fails. Set `THREADS` to pin the top's thread
count (default 4). The lane is built at `LANE_THREADS` (5), the count that
gave its signed-off layout, because placement and routing repeat exactly
only at one count. A stage reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `txs_pkg.sv` holds `WQ_DEPTH` |
| `models/` | behavioural models of the three SRAMs with the kit's pin names |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, vector generator, Murphi models |
| `tests/cases/` | vectors and bad inputs written by the project |
| `flow/` | OpenROAD Tcl stages, per-level settings, SDC by level and mode, the offset table |
| `scripts/`, `mk/` | the project's own checks and their make fragments |
| `signoff/` | sign-off configurations, locked limits, `signoff/pending` |
| `doc/` | specification, interface, design review, integration datasheet, offsets, idle power |
| `runs/` | table of runs, run records, `signoff.csv` and layout pictures |
