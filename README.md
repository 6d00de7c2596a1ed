# Maas-Ymir TXS

Maas-Ymir TXS is the eCPRI uplink transmit sequencer of an O-RAN radio unit,
in ASAP7 at 983.04 MHz. Eight hardened lane partitions (`txs_lane`) scale
four streams of beam-layer IQ each by a per-stream gain, compress every PRB
to 9-bit block floating point and write it into sixteen section banks at the
top (`txs`). The top reads the banks in schedule order, adds Ethernet, eCPRI
and O-RAN U-plane headers, splits sections at the MTU and sends 512-bit words
to the 100GbE MAC. Three clock families (core, lane, eth), two modes (`func`
and `shift`) and 25 SRAMs. The specification is in `doc/`.

![Routed top, run R11](runs/txs_routed.png)

![Routed lane, run R6](runs/txs_lane_routed.png)

The design is in closure: both levels go from RTL to GDS under `make`, and
`signoff` has judged each level as a whole. It is **not signed off**. The
lane's verdict is SIGNOFF PASS (run R6, judged again at 7432d5d with its
outline goal). The top's whole run on R11 is SIGNOFF FAIL with 23 checks
passing. R11 rebuilt the top's clock trees so that no balance delay sits
above a gate, which brought the core insertion to 504 ps and its skew across
levels to 93 ps at SS, and the sign-off slack to -41.0 ps (setup) and
-40.5 ps (hold). The RTL comparison, IR drop, clock slew at TT, Liberty slew,
the eth tree, the scheduled offsets, flat timing and idle power still miss,
each with its figure in `signoff/pending`. The levels check failed in that
run only because the lane's own run predated the last RTL change; after the
lane's whole run at 7432d5d (SIGNOFF PASS) it passes when run alone
(`--only levels`). The ECO stage on the routed top
(`flow/scripts/eco.tcl`) is written but left out of the flow, because its
routing step routed the whole top again. R11's stages up to detailed routing
were built while the SDC drove the clock ports with BUFx16f; the locked port
limits give BUFx4, and sign-off ran with BUFx4 restored
(`runs/r11_top_clock_design.rst`).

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
| Lane sign-off (`signoff run signoff/txs_lane.toml`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, lock and outline goal included | R6 rebuilt in the main build, judged again at 7432d5d |
| Lane setup WNS, func, SS | >= 0 | +251.2 ps | R6, dc0041c |
| Lane hold WNS, func, FF | >= 0 | +4.2 ps | R6, dc0041c |
| Lane register skew, core and lane | 80 ps (lane) | 52.0 ps | R6, dc0041c |
| Lane clock latency | 600 ps | 217.1 ps | R6, dc0041c |
| Lane static IR drop | 0.75% (its share of 2.5%) | 0.176% | R6, dc0041c |
| Lane workload power, TT | recorded | 2.11 mW | R6, dc0041c |
| Lane DRC, router violations | 0 | 0, 0 | R6, dc0041c |
| Lane mutants caught | 85% | 96.7% | R6, dc0041c |
| Lane cells (planned 14,500) | ceiling 29,000 | 14,573 logic cells at `WQ_DEPTH` 6 | R6, dc0041c |
| Lane outline | 4,875 to 5,390 um2 | 5,131 um2 (50.544 x 101.520 um) | R6, dc0041c |
| Lane utilization | 58% at placement | 58 +- 1.5% (floorplan check); 61.8% with taps after routing | CI at a58dbca; R6, dc0041c |
| Top sign-off (`signoff run signoff/txs.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; ir and levels fail, rtl, slack, clocks, electrical and record stay open (`runs/r11_top_clock_design.rst`) | R11 (6083336), judged at 7f3d2e9 |
| Top setup WNS, sign-off, SS | >= 0 | -41.0 ps (func), the read mux selects into `read_data`, 20 endpoints | R11, judged at 7f3d2e9 |
| Top hold WNS, sign-off | >= 0 | -30.7 ps (SS), -40.5 ps (FF), lane IQ input ports into the lane pins | R11, judged at 7f3d2e9 |
| Top setup and hold, tree stage | >= 0 | setup +2.5 ps (SS), hold -3.6 ps (FF), estimate; 3,824 hold buffers | R11, 6083336 |
| Top static IR drop | 1.75% (the top's share) | VDD 1.88%, VSS 2.14% at an SLVT trunk buffer (miss); R10 1.50% and 1.37% | R11, judged at 7f3d2e9 |
| Top DRC beyond a stock block | 0 | 0 | R11, judged at 7f3d2e9 |
| Top LVS | clean | clean | R11, judged at 7f3d2e9 |
| Top clock-pin slew, TT | 60 ps | 117.4 ps at 11 of 12,472 pins (miss) | R11, judged at 7f3d2e9 |
| Flat timing, both netlists, func and shift, SS and FF | >= 0 | setup -41.0 ps (func SS); hold -34.5 ps (func FF), -17.2 ps (func SS), -6.8 ps (shift FF) (miss; `runs/r11_own_checks.txt`) | timing-checks on R11 and R6's lane, 7f3d2e9 |
| Insertion and skew across levels, core / eth / lane | 600 and 100 / 350 and 80 / 600 and 80 ps | core 504.1 and 92.6 ps (SS), 342.8 and 86.0 ps (FF); eth 445.3 and 142.8 ps (SS, miss); lanes 226.3 and 56.1 ps (SS) | timing-checks on R11, 7f3d2e9 |
| Clock-path slew, every tree pin | Liberty's, as the SDC sets none | pass, every mode and corner | timing-checks on R11, 7f3d2e9 |
| Static IR drop, levels added | 2.5% | VDD 2.06%, VSS 2.25% | ir-sum on R11 and R6's lane, 7f3d2e9 |
| Hold buffers, lane / top | under 10% of cell area | lane 5.02%, top 6.25% | cell-share on R11 and R6's lane, 7f3d2e9 |
| SLVT share, lane / top | <= 35% | 0.0% / 3.1% | cell-share on R11 and R6's lane, 7f3d2e9 |
| Top placed setup WNS, core_clk | >= -51 ps | -4.8 ps | R3, 222452e |
| Top's own cells, buffers and ties aside | at most 51,000 (1.5 x the 34,000 planned) | 45,339 (sign-off's size check passes) | R11, judged at 7f3d2e9 |
| Scheduled offsets, SRAM clocks and next-read loop | within 20 ps of -40 ps (SS) and -22 ps (FF) | bank SRAM clocks -71.6 to +61.6 ps, FIFO write clocks -58.4 to +4.8 ps, loop -77.5 to +54.7 ps (SS) (miss; `doc/offsets.rst`) | timing-checks on R11, 7f3d2e9 |
| Idle power, standard cells | <= 15% of full load | top 57.2% (5.508 of 9.630 mW, miss), lane 10.9%, routed databases, idle run with strobes at their pace, estimate (`runs/idle_power_r11_routed.txt`); R10 19.5% without strobes | idle-power on R11, 7f3d2e9 |
| Egress line rate, workload run | 100% | 100.00% | bench, e7cdd02 |
| Ingest stall cycles, workload run | 0 | 0 | bench, e7cdd02 |
| Testbench runs, top | all pass | 12 of 12 (24 of 24 sign-off bench items) | bench, 36ab7b8 |
| Top mutants caught | 85% | 90.0% (27 of 30; control 85%, 17 of 20) | mutants, 36ab7b8 |
| Scan shift simulation, every chain | flushes | 36 of 36 top chains and 4 of 4 lane chains, routed databases | scan-sim on R11, 7f3d2e9 |
| Four-state reset simulation (Icarus) | no control output unknown | pass, every reset alone and together | xreset-sim, 013f871 |
| Murphi models (`make model`) | no error, under 5 min | both pass | model, 8171ccb |

## Open items

- The RTL comparison (R11) finds 2,073 registers whose next states differ,
  with 243 RTL and 258 netlist registers unpaired. Synthesis now keeps one
  flop for each RTL register, and the same check passed 6 of 6 on the
  floorplan database of that synthesis, so a later stage breaks the
  pairing. The cause is not yet found.
- The eth tree misses: 445 ps insertion and 143 ps skew at SS. Its latest
  sinks are the configuration output registers on the west edge.
- The scheduled offsets miss by up to 100 ps: the read gate's clones start
  their trees too late for the early SRAM chains, and the hold repair then
  buffers the bank inputs (3,824 hold buffers at the tree stage).
- IR drop at the top is 2.14% (VSS) against 1.75%, at an SLVT trunk buffer
  at the foot of the bank row.
- Idle power is 57.2% of full load. The idle run now keeps the strobes at
  the bench's pace, a walk lasts about `OVERDUE`, which is longer than that
  pace, so the sequencer's gate stays open, and the trees and gate tap chains
  above the gates toggle with every edge.
- The ECO stage (`flow/scripts/eco.tcl`) is left out of the flow. On R11's
  routed top its repair took hold from -40.1 to +5.0 ps with 1,948 buffers
  and setup from -41.0 to +0.2 ps, but the new buffers were legalized up to
  213 um from where repair put them, and 3,642 nets lost their wires. The
  detailed router then visited every window of the die with about 100
  markers each, and its first pass alone took over 14 GB with a single net
  open; no trial finished. Hold repair at global route made no progress in
  25 minutes on R11. Hold is therefore repaired at the tree stage only,
  with early data net delays at half to cover the placement estimates.
- Flat timing reads each level's SPEF on its own, so the wire of a net that
  crosses a lane pin is annotated on neither side in full; boundary paths
  are not exact there. The -170 ps hold miss of R10 at lane 3 was such a
  path, and the top's timing on the lane's view reads +56.7 ps for it.
- The hand-off views and their check against flat timing (`make views`,
  `make views-check`) have run on R10 and R6 only (`doc/integration.rst`);
  no release has been built.
- Mutants that survive (36ab7b8, 27 of 30 caught): four are equivalent at
  the ports by reasoning (schedule bit 30, ADVANCE's `entry_valid`,
  commit-check entry 104, the header fields), one is the strobe queue's
  OVERFLOW saturating at 0xFFFD, which needs 65,534 strobes into a full
  queue, and one holds the read gate of egress FIFO macro 0 open
  (`ren` stuck at 1 in its enable). That one only clocks the macro in idle
  cycles, whose reads `ren_in` still stops, so it shows in power and not at
  the ports.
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
views from the routed lane (one corner a session), builds the top to GDS,
runs `signoff run` on `txs_lane` and then `txs`, and then the project's own
checks. Every own check runs even when one fails, and the target fails if any
did.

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
passes only when the check fails. Set `THREADS` to pin the thread count
(default 4). A stage reruns only when the content of its inputs changes.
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
