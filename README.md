# Maas-Ymir TXS

Maas-Ymir TXS is the eCPRI uplink transmit sequencer of an O-RAN radio unit,
in ASAP7 at 983.04 MHz. Eight hardened lane partitions (`txs_lane`) scale
four streams of beam-layer IQ each by a per-stream gain, compress every PRB
to 9-bit block floating point and write it into sixteen section banks at the
top (`txs`). The top reads the banks in schedule order, adds Ethernet, eCPRI
and O-RAN U-plane headers, splits sections at the MTU and sends 512-bit words
to the 100GbE MAC. Three clock families (core, lane, eth), two modes (`func`
and `shift`) and 25 SRAMs. The specification is in `doc/`.

![Routed top, run R10](runs/txs_routed.png)

![Routed lane, run R6](runs/txs_lane_routed.png)

The design is in its first full pass: both levels go from RTL to GDS under
`make`, and `signoff` has judged each level as a whole. It is **not signed
off**. The lane's verdict is SIGNOFF PASS (run R6, and again on the main
build at 9539344 and at 472e1e3, lock included). The top's whole sign-off run on R10, the
first routed top of the frozen RTL, is SIGNOFF FAIL with 21 checks passing.
IR drop, DRC and LVS meet their limits, and failed only on their pending
rows from R5, which are now removed. Slack, clocks, electrical, the RTL
comparison, the levels check and the record stay open, with their figures
in `signoff/pending`. The levels check failed only because the lane's own
run predated its GDS; after the lane's run at 472e1e3 it passes when run
alone (`--only levels`). R10's clock tree stage (gate clones, a banded core
trunk and measured branch balance) brought the scheduled offsets and the
hold buffers near the plan, but insertion, skew and idle power still miss.

**RTL freeze: 975515f.** The last RTL changes were the ones that the idle
power check called for: load enables on the write stages' beat registers
(d843fa8) and on the bank trackers' state (975515f), which synthesis turns
into clock gates. Any later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Targets and results

Each figure names the run (`runs/runs.rst`) and the commit it came from.
Sign-off figures are extracted, at the slow corner (SS) for setup and the
fast corner (FF) for hold, with 5% OCV and the SDC's uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off (`signoff run signoff/txs_lane.toml`) | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, lock included | R6 rebuilt in the main build, 9539344 and again at 472e1e3 |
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
| Top sign-off (`signoff run signoff/txs.toml`) | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; rtl, slack, clocks, electrical, levels and record stay open (`runs/r10_top_tree.rst`) | R10 (5fe2c4d), judged at 472e1e3 |
| Top setup WNS, sign-off, SS | >= 0 | -93.8 ps (func), bank 6's write data into the bank 6 and 7 SRAMs | R10, judged at 472e1e3 |
| Top hold WNS, sign-off | >= 0 | -162.8 ps (SS), -157.4 ps (FF), scan-in paths into the bank trackers | R10, judged at 472e1e3 |
| Top setup and hold, tree stage | >= 0 | setup -27.4 ps (SS), hold -8.0 ps (FF), estimate; 1,475 hold buffers | R10, 5fe2c4d |
| Top static IR drop | 1.75% (the top's share) | VDD 1.50%, VSS 1.37%, fed at 50 um bump arrays | R10, judged at 472e1e3 |
| Top DRC beyond a stock block | 0 | 0 | R10, judged at 472e1e3 |
| Top LVS | clean | clean | R10, judged at 472e1e3 |
| Top clock-pin slew, TT | 60 ps | 117.9 ps at 9 of 12,287 pins (miss) | R10, judged at 472e1e3 |
| Flat timing, both netlists, func and shift, SS and FF | >= 0 | setup -93.8 ps (func SS); hold -170.0 ps (func SS), -157.4 ps (func FF), -137.9 ps (shift SS) (miss; `runs/r10_own_checks.txt`) | timing-checks on R10 and R6's lane, 472e1e3 |
| Insertion and skew across levels, core / eth / lane | 600 and 100 / 350 and 80 / 600 and 80 ps | core 798.0 and 273.4 ps (SS), 530.8 and 192.1 ps (FF); eth 520.3 and 62.6 ps (SS) (miss); lanes 226.3 and 56.1 ps (SS) | timing-checks on R10, 472e1e3 |
| Clock-path slew, every tree pin | Liberty's, as the SDC sets none | 2 core_clk pins over 320 ps, worst 434.4 ps (SS) (miss) | timing-checks on R10, 472e1e3 |
| Static IR drop, levels added | 2.5% | VDD 1.67%, VSS 1.48% | ir-sum on R10 and R6's lane, 5781334 |
| Hold buffers, lane / top | under 10% of cell area | lane 5.02%, top 8.12% | cell-share on R10 and R6's lane, 472e1e3 |
| SLVT share, lane / top | <= 35% | 0.0% / 1.5% | cell-share on R10 and R6's lane, 472e1e3 |
| Top placed setup WNS, core_clk | >= -51 ps | -4.8 ps | R3, 222452e |
| Top's own cells, buffers and ties aside | at most 51,000 (1.5 x the 34,000 planned) | 44,515 (sign-off's size check passes) | R10, judged at 472e1e3 |
| Scheduled offsets, SRAM clocks and next-read loop | within 20 ps of -40 ps (SS) and -22 ps (FF) | bank SRAM clocks -58.7 to +42.0 ps, FIFO write clocks -97.2 to -73.2 ps, loop -90.1 to -4.4 ps (SS) (miss; `doc/offsets.rst`) | timing-checks on R10, 472e1e3 |
| Idle power, standard cells | <= 15% of full load | top 19.5% (1.885 of 9.690 mW, miss), lane 10.9%, routed databases, estimate (`runs/idle_power_r10_routed.txt`); placed R9 12.0% | idle-power on R10, 472e1e3 |
| Egress line rate, workload run | 100% | 100.00% | bench, e7cdd02 |
| Ingest stall cycles, workload run | 0 | 0 | bench, e7cdd02 |
| Testbench runs, top | all pass | 11 of 11 (23 of 23 sign-off bench items) | bench, 975515f |
| Top mutants caught | 85% | 90% (27 of 30) | bench, f769c7b |
| Scan shift simulation, every chain | flushes | 36 of 36 top chains and 4 of 4 lane chains, routed databases | scan-sim on R10, 472e1e3 |
| Four-state reset simulation (Icarus) | no control output unknown | pass, every reset alone and together | xreset-sim, 472e1e3 |
| Murphi models (`make model`) | no error, under 5 min | both pass | model, 8171ccb |

## Open items

- The top's clock tree (R10) misses insertion and skew: core 798 ps and
  273 ps at SS across levels. One net of the write band's register tree
  was routed with 364 um of wire for an 80 um span and reads 182 ps at FF,
  and the branch balance was sized
  from placement parasitics at SS, which leaves the hold misses of
  -157 ps (FF) and most of the skew. An ECO stage that rebalances on the
  routed parasitics is the next step.
- Idle power on the routed top is 19.5%: the 2,882 balance buffers sit
  ahead of the gates and toggle while the units idle.
- The RTL comparison (R10) finds 2,014 registers whose next states differ,
  with 337 RTL and 328 netlist registers unpaired. equiv passes, so the
  layout matches synthesis; the cause is not yet found.
- Flat timing shows a hold miss of -170 ps from `scan_in[15]` into lane 3's
  first synchronizer stage, which the top's sign-off, timing the lane by its
  view, does not.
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
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records, `signoff.csv` and layout pictures |
