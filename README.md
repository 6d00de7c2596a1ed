# Maas-Ymir TXS

Maas-Ymir TXS is the eCPRI uplink transmit sequencer of an O-RAN radio unit,
in ASAP7 at 983.04 MHz. Eight hardened lane partitions (`txs_lane`) scale
four streams of beam-layer IQ each by a per-stream gain, compress every PRB
to 9-bit block floating point and write it into sixteen section banks at the
top (`txs`). The top reads the banks in schedule order, adds Ethernet, eCPRI
and O-RAN U-plane headers, splits sections at the MTU and sends 512-bit words
to the 100GbE MAC. Three clock families (core, lane, eth), two modes (`func`
and `shift`) and 25 SRAMs. The specification is in `doc/`.

![Routed top, run R29](runs/txs_routed_r29.png)

![Routed lane, run R29](runs/txs_lane_routed_r29.png)

## Status

One `make signoff THREADS=10` from a clean checkout of fb62a37, R29
(`runs/r29_run.rst`), built both levels from RTL to GDS with the top's ECO
stage and the hand-off views, and `signoff` gave **SIGNOFF PASS** on
`txs_lane` (28 checks, lock included) and on `txs` (30 checks, record and
levels included). Every check of the project's own that `make signoff`
runs passes but idle power: on the downlink slot at the radio's timing the
top draws 27.7% of its full-load standard-cell power, against 15% (48.2% on
the strobe-pace stress case). Three attempts at its measured causes (R25
to R27, the third dropped) brought it down from 39.0%, and it stays listed
in `signoff/pending` with the branch that limits it, so the design is **not
signed off**. The write-queue run at depth 2 also fails (open items). Release 3.0 is built
from R29 (below).

**RTL freeze: 975515f.** Changes since then, each with its reason in its
commit: the walk rules and a clock gate of the sequencer's own (d8899c4,
for the failing `test=downlink` run and the idle power check), the stale
count taken a cycle late (6083336, -612 ps at placement), a local
variable that Icarus accepts (013f871, for the four-state reset run), and
clock gates of their own for each bank pair, the schedule SRAM and each
egress FIFO macro (36ab7b8, for the RTL comparison of R11, whose unpaired
latches were the tree stage's copies of shared gates at SRAM clock pins).
Simulation assertions on the write queue's Gray pointers (1a72b73) are
left out by synthesis.

## Targets and results

Every figure below comes from R29, one `make signoff THREADS=10` from a
clean checkout of fb62a37 (`runs/r29_run.rst`), unless another run is
named. Sign-off figures are extracted, at the slow corner (SS) for setup
and the fast corner (FF) for hold, with 5% OCV and the SDC's uncertainty.
The project's own checks are named as such.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off (`signoff run signoff/txs_lane.toml`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, lock included | R29, fb62a37 |
| Lane setup WNS, func, SS | >= 0 | +250.7 ps | R29, fb62a37 |
| Lane hold WNS, func, FF | >= 0 | +1.6 ps | R29, fb62a37 |
| Lane register skew, lane_clk, SS | 80 ps | 51.7 ps | R29, fb62a37 |
| Lane clock latency, SS | 600 ps | 217.5 ps | R29, fb62a37 |
| Lane static IR drop | 0.75% (its share of 2.5%) | VDD 0.136%, VSS 0.119% | R29, fb62a37 |
| Lane workload power, TT | recorded | 2.11 mW | R29, fb62a37 |
| Lane DRC, router violations | 0 | 0, 0 | R29, fb62a37 |
| Lane mutants caught | 85% | 96.7% (control 95%) | R29, fb62a37 |
| Lane line and branch coverage | 90% | 100%, 100% | R29, fb62a37 |
| Lane cells (planned 14,500) | ceiling 29,000 | 14,573 logic cells at `WQ_DEPTH` 6 | R29, fb62a37 |
| Lane outline | 4,875 to 5,390 um2 | 5,131 um2 (50.544 x 101.520 um) | R29, fb62a37 |
| Lane utilization | 58% at placement | 61.8% with taps after routing | R29, fb62a37 |
| Top sign-off (`signoff run signoff/txs.toml`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, record and levels included | R29, fb62a37 |
| Top setup WNS, SS | >= 0 | +5.3 ps (func), the read mux's pair select into `read_data[13]`; +48.4 ps (shift) | R29, fb62a37 |
| Top hold WNS | >= 0 | +8.2 ps (FF), +15.8 ps (SS) | R29, fb62a37 |
| Top RTL comparison (`rtl`) | every register proved | 12,497 registers and 6,170 macro inputs proved | R29, fb62a37 |
| Top static IR drop | 1.75% (the top's share) | VDD 0.83%, VSS 1.01% | R29, fb62a37 |
| Top DRC beyond a stock block, LVS, routing | 0, clean | 0, clean, 0 violations | R29, fb62a37 |
| Top clock-pin slew, TT | 60 ps | 41.7 ps at `u_core.src_mac[46]/CLK`, none over | R29, fb62a37 |
| Top Liberty slew and capacitance | 320 ps, Liberty's | no pin over, worst slew 298.7 ps at SS | R29, fb62a37 |
| Top port skew, core_clk / eth_clk, SS | 50.9 / 155.2 ps | 37.1 / 26.5 ps | R29, fb62a37 |
| Top's own cells, buffers and ties aside | at most 51,000 (1.5 x the 34,000 planned) | 45,538 | R29, fb62a37 |
| Top mutants caught | 85% (control 70%) | 90.0%, 27 of 30 (control 90%, 18 of 20) | R29, fb62a37 |
| Top line and branch coverage | 90% | 98.0%, 96.3% | R29, fb62a37 |
| Testbench runs on RTL, synthesized and final netlists | all pass | 12 of 12 on each | R29, fb62a37 |
| Egress line rate, workload run | 100% | 100.00% | R29, fb62a37 |
| Ingest stall cycles, workload run | 0 | 0 | R29, fb62a37 |
| Flat timing, both netlists, func and shift, SS and FF (project check) | >= 0 | setup +5.3 ps (func SS); hold +4.3 ps (func FF, inside a lane), +7.8 ps on core_clk | R29, fb62a37 |
| Insertion and skew across levels, SS (project check) | core 600 and 100 ps, eth 350 and 80 ps, lanes 600 and 80 ps | core 440.5 and 66.5 ps, eth 318.3 and 45.5 ps, lanes 249.5 to 252.2 and 51.7 ps | R29, fb62a37 |
| Insertion and skew across levels, FF (project check) | as at SS | core 303.6 and 68.9 ps, eth 202.9 and 34.1 ps | R29, fb62a37 |
| Scheduled offsets (project check, `doc/offsets.rst`) | within 20 ps of -40 ps (SS) and -22 ps (FF) | -50.6 to -27.7 ps (SS), -30.9 to -20.8 ps (FF) | R29, fb62a37 |
| Clock slew, every tree pin and register clock pins (project check) | Liberty's; 60 ps at TT | Liberty's met at SS, TT and FF; 41.7 ps at TT, none over | R29, fb62a37 |
| Static IR drop, levels added (project check) | 2.5% | VDD 0.97%, VSS 1.13% | R29, fb62a37 |
| Hold buffers, lane / top (project check) | under 10% of cell area | 5.02% / 7.78% | R29, fb62a37 |
| SLVT share, lane / top (project check) | <= 35% | 0.0% / 1.7% | R29, fb62a37 |
| Idle power, standard cells, downlink slot run (project check, `doc/idle_power.rst`) | <= 15% of full load | top 27.7% (2.361 of 8.530 mW, miss; strobe-pace stress case 48.2%), lane 10.9%, estimate | R29, fb62a37 |
| Hand-off views against flat timing (project check) | agree | views-check passes; worst slacks equal at SS, FF hold 8.2 ps on the views against 4.3 ps flat (inside a lane, which the views do not time) | R29, fb62a37 |
| Scan shift simulation, every chain (project check) | flushes | 36 of 36 top chains and 4 of 4 lane chains | R29, fb62a37 |
| Four-state reset simulation, Icarus (project check) | no control output unknown | pass, every reset alone and together | R29, fb62a37 |
| Write queue runs at each depth (`make wq-depths`) | every run passes at depths 2 to 6 | depths 3 to 6 pass; depth 2 fails `test=review` (lane 7 stalls 7 cycles, miss) | wq-depths, 15b79e2 |
| Gray pointer assertions (`make wq-gray-fails`) | fire on a bad code set | both kept bad sets fail, every RTL run passes | wq-gray-fails, 15b79e2 |
| Murphi models (`make model`) | no error, under 5 min | both pass | model, 8171ccb |

## Release 3.0

Release 3.0 is commit fb62a37 and its build R29 (`runs/r29_run.rst`): one
`make signoff THREADS=10`, not stopped or resumed, in a fresh clone with an
empty `build/` and the locked limits beside it. It built the lane (at its
pinned 5 threads) and the top to GDS, ran the top's ECO stage, wrote the
views of both levels, ran `signoff run` on `txs_lane` and then `txs`, and
ran the project's checks, in 2 hours and 50 minutes. `signoff run
--release` on R29's build then gave SIGNOFF PASS on `txs_lane` (28 checks)
and SIGNOFF PASS on `txs` (30 checks). The top's release run read the pending rows of
1fff943. The commits after fb62a37 change no file that the build reads:
they add the write-queue targets, the idle power row on R29, records and
documents. The hand-off views and their datasheet are described in
`doc/integration.rst`, and the figures of every document name R29.

The release is **not signed off**, because idle power misses its target
(27.7% on the downlink slot against 15%) after three attempts, as listed
below. Release 2.0 was commit 8e453e8 with its build R24.

## Open items

Each miss below is listed with its figure and cause.

- Idle power misses: 27.7% of full load at the top in R29 on the downlink
  slot run (R24 39.0% on the same run), 48.2% on the strobe-pace stress
  case (R24 57.7%), against 15% (1.280 mW). It stands in
  `signoff/pending`. Three attempts at the tree stage moved what the
  breakdown showed (`runs/r25_idle_attempts.rst`): gates tapped early with
  the delay built below them from delay cells (the gate chains fell from
  1.616 to 0.472 mW at idle), LVT tree buffers and delay cells in the leaf
  balance chains (0.768 to 0.346 mW), and LVT root buffers, which broke
  eth insertion (373.2 ps against 350) and was dropped. What limits it is
  the free-running core branch, 1.832 mW at idle: the trunk, the tree
  builder's buffers and the 277 free-running registers spread over the die
  take 0.969 mW of it, more than the allowance leaves once the sequencer's
  gate (0.250 mW, open 12% of the slot) and the eth branch (0.144 mW) are
  counted. Gating the bank trackers and write stages, and a sequencer that
  clocks only its budget counter while a walk waits at an empty bank, were
  not tried.
- The write queue at depth 2 fails `test=review` (`make wq-depths`): with
  lane 6 in reset at full load, a section of lane 7 waits 71 core cycles
  for its bank and lane 7 stalls 7 cycles, which depths 3 to 6 absorb. The
  plan accepts depths 2 to 6. The design ships at depth 6. The miss stands in
  `signoff/pending` and is stated in the specification (section 9.2) and
  the design review (R4).
- The register windows of the specification's section 9.7 are not met by
  the built tree and are not checked (design review, C5). The insertion
  and skew check reads the 600 ps limit and the spread.

## Known limits of the design

- The lane's Liberty views come from `write_timing_model`, whose clock to
  output arcs are the lane's late arrivals at every corner. The FF view
  would therefore give the top about 20 ps more hold than flat timing on
  the lanes' bank write data, so the top's constraints derate the lane
  instances' early cell delays to 0.85. Flat timing joins the wire of each
  net that crosses a lane pin into one network (`scripts/flat_spef.py`).
  `doc/integration.rst` gives what the views leave out.
- The ECO stage (`flow/scripts/eco.tcl`) moves cells on failing paths
  between the kit's threshold-voltage flavours, which share one layout, and
  turns a buffer on a hold path into the delay cell of its width where
  `flow/scripts/eco_footprint.py` finds that every routed contact still
  lands on the new pins. It also trims the chains to the scheduled offset
  pins. It inserts no buffer: on R11's routed top a buffer ECO left 3,642
  nets without wires and no detailed routing of it finished, so hold is
  repaired with buffers at the tree stage only.
- The top's 37 synthesis-inferred clock gates stay unnamed in the RTL; the
  RTL comparison passes with them.
- Mutants that survive in R29 (27 of 30 caught at the top, control 18 of
  20). Four are equivalent at the ports by reasoning: schedule bit 30,
  ADVANCE's `entry_valid`, the header fields, and the read gate of egress
  FIFO macro 0 held open by `ren` stuck at 1, which only clocks the macro
  in idle cycles whose reads `ren_in` still stops. The fifth is the strobe
  queue's OVERFLOW saturating at 0xFFFD, which needs 65,534 strobes into a
  full queue. Sign-off's mutant check draws its own set and replaces a
  mutant that it proves equivalent. In R29 it drew lane 6's fifth-section
  drop (`lane_section.sv`, `extra_section && !beat.last` stuck at 0),
  which survived in R24, and the `tlast` run, which now gives every lane a
  fifth section, caught it. The top's release run on the same build drew
  the same set but left commit-check entry 104, equivalent by reasoning,
  unproved and counted it as a sixth survivor (control 17 of 20).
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

## History

Release 1.0 is commit d2b1279 and its build R14 (`runs/r14_release.rst`),
one `make signoff` from a clean checkout. The lane passed sign-off; the
top's verdict was SIGNOFF OPEN with 25 checks passing, and hold at FF,
IR drop, clock-pin slew at TT, port skew and Liberty slew were open. The
whole runs R15 to R24 closed them one class at a time, and R29 the two
thin margins of R24. Each has a record
in `runs/` and rows in the table of runs (`runs/runs.rst`). The table below
gives each miss of release 1.0 and of the runs after it, with the run that
closed it.

| Miss (run) | Cause | Fix | Closed in |
|---|---|---|---|
| IR drop, 2.33% (R14) | rail ends beside the schedule SRAM fed from one side by M5 straps at 10.8 um | M5 straps at 5.4 um | R15 |
| Port skew, 61.6 ps (R14) | a next-read loop flop ending scan chain 35 | chain 35 ends on an unscheduled flop | R15 |
| Clock-pin slew at TT, 73.0 ps (R14) | leaf balance chains ending on a BUFx4 for a whole leaf, later links that served flops over 130 um | the large offset buffer ends each chain (R16), loads in clusters of 30 um (R22) | R22 |
| Setup, -52.5 ps (R15) | the read mux select crossing the bank row twice | resistance-aware layer assignment at global route | R17 |
| Hold at FF, -4.7 ps (R14) | global route's repair sizing the tree stage's delay cells down, ECO margins read in ns | the tree stage's hold cells kept, ECO margins in ps | R18 |
| Liberty slew, 30 pins (R14) | IQ port nets over 200 um up a lane channel, then one net of 81 loads | a strip of rows under the lanes (R19), a repair fanout limit of 40 (R23) | R23 |
| Offsets, bank clocks to +26.3 ps and FIFO write clocks to -73.6 ps against -40 ps (R14) | offset chains lengthened by routing, one SLVT chain with no faster flavour | a spine to the end bank pairs and an ECO trim (R20), LVT offset chains (R24) | R24 |
| Flat hold, -19.4 ps on 1,011 endpoints (R14) | the lane's FF view gives late clock-to-output arcs, and a net that crosses a lane pin was annotated on neither side in full | lane instances' early cell delays derated to 0.85 at the top (R15), ECO margins in ps (R18), joined parasitic networks (R22) | R22 |
| Eth insertion, 378.5 ps (R19) | the western eth trunk ended above the bank row, three links to the decoder's gate clone | the trunk runs to the farthest item, then hangs on the port's own net (R23) | R22 |
| Core skew across levels, 126.2 ps (R20) | lane 7's `core_clk` pin hung on the east spine's last buffer | a lane pin within 40 um of a trunk net joins it | R22 |
| Record (R14 to R23) | no top row in `runs/signoff.csv` | `signoff run --record` on R23's build | R24 |
| Clock-pin slew at TT, 59.98 ps against 60 (R24) | a leaf buffer 101 um from `u_config.u_decoder.in_last` | a leaf buffer's loads beyond 50 um move to a copy of it | R29 |
| Liberty slew, 316.9 ps against 320 (R24) | a BUFx2 driving bank 3's read data 119 um to the read mux | global route's second repair to a 30% slew margin, which left this net as it was; its routing changed and it reads 248.9 ps in R29, the worst pin 298.7 ps | R29 |
| Idle power, 39.0% on the slot run (R24) | the delay to each gate's tap time above the gate, in SLVT BUFx12 links | gates tapped early, the delay below them in delay cells, LVT tree buffers (R25, R26) | open, 27.7% in R29 |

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
took 2 hours and 50 minutes here (R29, `THREADS=10`).

| Target | Result |
|---|---|
| `make lane-gds`, `make top-gds` | each level to GDS, with a database after every stage in `build/<level>/` |
| `make lane-views` | the routed lane's LEF and one timing model per corner |
| `make lane-reports`, `make top-reports` | `build/<level>/reports/<stage>_summary.txt` for placement, tree, global route and the final database |
| `make pictures`, `make routed-pictures` | layout pictures in `runs/` |
| `make check-floorplan` | the floorplan check on both placed levels |
| `make scan-sim`, `make xreset-sim` | scan shift through every chain; four-state reset simulation |
| `make wq-depths` | every testbench run at each write queue depth from 2 to 6, report in `build/wq/depths/` |
| `make wq-gray-fails` | the Gray pointer assertions on two kept bad code sets (`tests/cases/wq_gray_bad/`), which must fail |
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
