# Maas-Ymir TXS

Maas-Ymir TXS is the eCPRI uplink transmit sequencer of an O-RAN radio unit,
in ASAP7 at 983.04 MHz. Eight hardened lane partitions (`txs_lane`) scale
four streams of beam-layer IQ each by a per-stream gain, compress every PRB
to 9-bit block floating point and write it into sixteen section banks at the
top (`txs`). The top reads the banks in schedule order, adds Ethernet, eCPRI
and O-RAN U-plane headers, splits sections at the MTU and sends 512-bit words
to the 100GbE MAC. Three clock families (core, lane, eth), two modes (`func`
and `shift`) and 25 SRAMs. The specification is in `doc/`.

![Routed top, run R5](runs/txs_routed.png)

![Routed lane, run R6](runs/txs_lane_routed.png)

The design is in its first full pass: both levels go from RTL to GDS under
`make`, and `signoff` has judged each level as a whole. It is **not signed
off**. The lane's verdict is SIGNOFF PASS (run R6, and again on the main
build at 9539344, lock included). The top's whole sign-off run (on R5) is SIGNOFF FAIL:
slack, clock slew, IR drop, DRC, LVS, the RTL comparison and the levels
check are open, with their figures in `signoff/pending`. The top has been
rebuilt with clock gates and against R6's lane (R8), and its clock tree is
still far from the plan.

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
| Lane sign-off (`signoff run signoff/txs_lane.toml`) | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass, lock included | R6 rebuilt in the main build, 9539344 |
| Lane setup WNS, func, SS | >= 0 | +251.2 ps | R6, dc0041c |
| Lane hold WNS, func, FF | >= 0 | +4.2 ps | R6, dc0041c |
| Lane register skew, core and lane | 80 ps (lane) | 52.0 ps | R6, dc0041c |
| Lane clock latency | 600 ps | 217.1 ps | R6, dc0041c |
| Lane static IR drop | 0.75% (its share of 2.5%) | 0.176% | R6, dc0041c |
| Lane workload power, TT | recorded | 2.11 mW | R6, dc0041c |
| Lane DRC, router violations | 0 | 0, 0 | R6, dc0041c |
| Lane mutants caught | 85% | 96.7% | R6, dc0041c |
| Lane cells (planned 26,000) | ceiling 52,000 | 14,573 logic cells at `WQ_DEPTH` 6 | R6, dc0041c |
| Lane utilization | 58% at placement | 58 +- 1.5% (floorplan check); 61.8% with taps after routing | CI at a58dbca; R6, dc0041c |
| Top sign-off (`signoff run signoff/txs.toml`) | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks, electrical, ir, drc, lvs, rtl and levels fail on their items; the other checks pass them (`runs/r5_top_clock_tree.rst`) | R5 (150b39a), judged at 9539344 |
| Top setup WNS, sign-off, SS | >= 0 | -42.3 ps (func) | R5, judged at 9539344 |
| Top hold WNS, sign-off | >= 0 | -285.8 ps (SS), -281.2 ps (FF), on scan-in paths of the write stages | R5, judged at 9539344 |
| Top setup and hold, tree stage | >= 0 | setup -96.0 ps (SS), hold -86.1 ps core, -81.0 ps eth (FF), estimate | R8, 81c8fa8 |
| Top static IR drop | 1.75% (the top's share) | VSS 8.58%, VDD 7.50% (miss) | R5, judged at 9539344 |
| Top DRC beyond a stock block | 0 | 19,692 markers in the grid's M5-M8 via stacks (miss); stacks re-pitched in 81c8fa8, not yet judged | R5, judged at 9539344 |
| Top LVS | clean | 3 shorts at the lanes' edge strips (miss); lane abstract widened in d843fa8, not yet judged | R5, judged at 9539344 |
| Flat timing, both netlists, func and shift, SS and FF | >= 0 | setup -42.3 ps (func SS); hold -349.9 ps (func SS), -281.2 ps (func FF), -323.5 ps (shift SS) (miss; `runs/r5_own_checks.txt`) | timing-checks on R5 and R4's lane, 9539344 |
| Insertion and skew across levels, core / eth / lane | 600 and 100 / 350 and 80 / 600 and 80 ps | core 901.0 and 421.6 ps, eth 514.6 and 139.2 ps (miss); lanes 228.0 and 56.5 ps (SS) | timing-checks on R5, 9539344 |
| Clock-path slew, every tree pin | Liberty and SDC limits | 104 core_clk pins over Liberty's 320 ps, worst 528.5 ps (FF) (miss; the script does not yet apply the 60 ps that sign-off holds at TT) | timing-checks on R5, 9539344 |
| Static IR drop, levels added | 2.5% | VDD 7.62%, VSS 8.69% (miss) | timing-checks on R5 and R4's lane, 9539344 |
| Hold buffers, lane / top | under 10% of cell area | lane 1,941 buffers, 5.14% (R4); top 22,747 buffers, 16.13% (miss) | cell-share on R5 and R4's lane, 9539344 |
| SLVT share, lane / top | <= 35% | 0.0% / 0.7% | cell-share on R5 and R4's lane, 9539344 |
| Top placed setup WNS, core_clk | >= -51 ps | -4.8 ps | R3, 222452e |
| Top's own cells, buffers and ties aside | at most 51,000 (1.5 x the 34,000 planned) | 44,863 (sign-off's size check passes) | R5, judged at 9539344 |
| Scheduled offsets, SRAM clocks and next-read loop | within 20 ps of -40 ps (SS) | SRAM clocks 125 to 407 ps late, loop about 190 ps late, at the tree stage (miss) | R8, 81c8fa8 |
| Core insertion across levels | 600 ps | 729 ps mean at the top's registers, before a lane's own 217 ps (miss) | R8, 81c8fa8 |
| Idle power, standard cells | <= 15% of full load | top 12.0% (0.455 of 3.806 mW), lane 5.7%, placed databases, estimate (`runs/idle_power_r9_placed.txt`); R8 15.9%, R5 64.6% | idle-power on R9, 975515f |
| Egress line rate, workload run | 100% | 100.00% | bench, e7cdd02 |
| Ingest stall cycles, workload run | 0 | 0 | bench, e7cdd02 |
| Testbench runs, top | all pass | 11 of 11 (23 of 23 sign-off bench items) | bench, 975515f |
| Top mutants caught | 85% | 90% (27 of 30) | bench, f769c7b |
| Scan shift simulation, every chain | flushes | 36 of 36 top chains and 4 of 4 lane chains, placed databases | scan-sim on R9, 975515f |
| Four-state reset simulation (Icarus) | no control output unknown | pass, every reset alone and together | xreset-sim, 975515f |
| Murphi models (`make model`) | no error, under 5 min | both pass | model, 8171ccb |

## Open items

- The top's clock tree misses the plan. In R8 the core registers arrive at
  729 ps mean (SS), the bank subtree 125 to 407 ps after the intended early
  offset, and the tree stage's hold repair stopped at its buffer limit
  (13,756 buffers) with -86 ps left. The tree from the read gate needs to
  be built from the bank row, and the root's insertion brought down, before
  hold and the offsets can close. Runs R5 and R8 give the figures.
- The top's whole sign-off run, and the project's flat timing, insertion
  and skew, offset, clock slew, cell-share and IR-sum scripts, have run on
  R5, built before the clock gates and against R4's lane. R8 was stopped in
  global routing, whose hold repair made no progress for almost two hours;
  its route, sign-off run and own checks are not made.
- The clock slew script judges SS and FF against Liberty's 320 ps only,
  while sign-off holds clock pins to 60 ps at TT: the script does not yet
  apply that limit.
- Flat timing of R5 shows hold misses of up to 350 ps inside a lane
  (`u_lane0/entries` to `u_lane0/bw_data_reg`), which the lane alone does
  not have; the cause is not yet found.
- The top's IR drop (R5) is 8.6% with the 16 M9 pin shapes as the only
  supply points; the sources need to be the package's bumps.
- The top's RTL comparison (R5) finds 2,012 registers without a partner by
  name; the cause is not yet found.
- By reasoning (not run): when strobes keep coming while lanes are online but
  send nothing (TDD downlink slots), every position waits `OVERDUE` core
  cycles, so a walk takes about 32 x `OVERDUE` cycles and the strobe queue
  overflows, which is counted.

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
