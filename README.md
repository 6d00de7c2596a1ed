# Maas-Ymir TXS

Maas-Ymir TXS is the eCPRI uplink transmit sequencer of an O-RAN radio unit,
in ASAP7 at 983.04 MHz. Eight hardened lane partitions (`txs_lane`) scale
four streams of beam-layer IQ each by a per-stream gain, compress every PRB
to 9-bit block floating point and write it into sixteen section banks at the
top (`txs`). The top reads the banks in schedule order, adds Ethernet, eCPRI
and O-RAN U-plane headers, splits sections at the MTU and sends 512-bit words
to the 100GbE MAC. Three clock families (core, lane, eth), two modes (`func`
and `shift`) and 25 SRAMs. The specification is in `doc/`.

![Placed top, run R3](runs/txs_placed.png)

The design is at the trial netlist: full RTL and testbench, constraints by
mode, and both levels placed at full size with the mission clocks. It is
**not signed off**. Clock trees, routing, GDS and the whole sign-off run come
next; `signoff/pending` lists every check that is open.

## Targets and results

Each figure names the run (`runs/runs.rst`) and the commit it came from.
Timing at placement is before the clock tree, at the slow corner with 5%
OCV and the SDC's uncertainty for setup, and at the fast corner for hold.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane placed setup WNS, core_clk | >= -51 ps | +287.2 ps | R3, 222452e |
| Lane placed setup WNS, lane_clk | >= -102 ps | +822.6 ps | R3, 222452e |
| Top placed setup WNS, core_clk | >= -51 ps | -4.8 ps (TNS -4.8 ps) | R3, 222452e |
| Top placed setup WNS, eth_clk | >= -155 ps | +705.0 ps | R3, 222452e |
| Placed hold WNS, lane / top | >= 0 | +5.0 / +4.5 ps | R3, 222452e |
| Lane cells (planned 26,000) | ceiling 52,000 | 14,453 logic cells at `WQ_DEPTH` 6 | R1, R3 |
| Top's own cells (planned 17,000) | ceiling 34,000 (x1.5 at synthesis) | 45,401 logic cells | R3, 222452e |
| Lane utilization | 58% | 58.0% | R3, 222452e |
| SLVT share, lane / top | <= 35% | 0.0% / 0.1% | R3, 222452e |
| Early sign-off (sdc, constrained, exceptions, taps) | pass | PARTIAL, every item passed, both levels | CI, 6e0faf1 |
| Egress line rate, workload run | 100% | 100.00% | bench, 1cc120b |
| Ingest stall cycles, workload run | 0 | 176 (miss, listed) | bench, 1cc120b |
| Testbench runs (`signoff run --only bench`) | all pass | 9 of 11 pass; `reset_phases` and `vectors_gaps` fail (listed) | bench, fcf8557 |
| Reference model vectors (basic, jumbo) | byte for byte | match | bench, 1cc120b |
| Murphi models (`make model`) | no error, under 5 min | both pass, 44 to 140 s each | model, 5353b40 |
| Insertion, skew, offsets, hold buffers, idle power, IR drop | as specified | not measured: needs the clock tree and routing | open |
| Sign-off (`signoff run`) | SIGNOFF PASS | not run beyond lock, design, bench and early | open |

## Open items

- The testbench run `reset_phases` fails: after a core reset during a long
  frame, the flush closes the frame short and clears both sides, but the
  bench strikes no further strobe, because its strobe generator waits for
  lane 0 to offer a symbol that lane 0 cannot take until a walk releases its
  banks. The run stops at its watchdog. `vectors_gaps`
  sends 113 frames against the reference model's 114 and sends sections
  from frame 67 on under another stream identifier. Both are listed in
  `signoff/pending` and stay in the bench until they pass. Mutants join CI
  once every run passes.
- The workload run counts 176 lane cycles with `iq_tvalid` high and
  `iq_tready` low, against the goal of 0. The lane's unit tests showed such
  stalls at sections that end with two words to write, where the pipeline
  holds for one cycle; the bench's 176 cycles have not been traced yet.
- By reasoning (not run): when strobes keep coming while lanes are online but
  send nothing (TDD downlink slots), every position waits `OVERDUE` core
  cycles, so a walk takes about 32 x `OVERDUE` cycles and the strobe queue
  overflows, which is counted. Uplink should recover at its first sections,
  because a later section makes the walk skip a position at once.
- Clock trees, routing, GDS, parasitics and every sign-off check that needs
  them are open (`signoff/pending`), as are the project's own scripts for
  insertion and skew, offsets, hold buffers, idle power, IR drop, flat timing,
  scan shift and the four-state reset simulation.

## Notes on the results

The lane came out at 14,453 logic cells against the planned 26,000, with the
write queue at its deepest legal setting, so the planned lane size is
corrected (run R1). The top is 45,401 logic cells against 17,000 planned,
within its locked ceiling. R3's one failing top endpoint (-4.8 ps, the
sequencer's MTU divider) is within the placement goal.

## Tools

The project needs the tools of this machine image: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Rumur (Debian
package `rumur`, for `make model` only), and `signoff`, the sign-off command
that judges every level. Only SIGNOFF PASS from `signoff` is signed off.

## Building and testing

The test command is `make ci`. `.ci/run` installs what it needs and calls it.
It runs, on at most eight threads:

- `signoff run signoff/txs.toml --only lock,design,bench,mutants` and
  `signoff run signoff/txs_lane.toml --only lock,design`;
- the lane flow through global placement, which fails on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply (`make ci-place`);
- `signoff run --early` on the lane's placed database and on the top's
  synthesized netlist;
- `scripts/check_floorplan.py`, which holds the placed lane and the flow's
  settings to the floorplan and scan targets, and its kept bad case
  (`tests/cases/floorplan_bad_lane/`), which must fail.

Other targets:

| Target | Result |
|---|---|
| `make lane-place`, `make top-place` | databases after each stage in `build/<level>/` |
| `make lane-abstract` | the lane's LEF and one timing model per corner |
| `make top-report`, `make lane-report` | `build/<level>/reports/3_place_summary.txt` |
| `make pictures` | placed pictures in `runs/` |
| `make check-floorplan` | the floorplan check on both placed levels |
| `make model` | reference-model self-tests, vector check and both Murphi models |

Set `THREADS` to pin the thread count (default 4). A stage reruns only when
the content of its inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `txs_pkg.sv` holds `WQ_DEPTH` |
| `models/` | behavioural models of the three SRAMs with the kit's pin names |
| `tb/` | self-checking top-level testbench and `tb/pending` |
| `model/` | Python reference model, vector generator, Murphi models |
| `tests/cases/` | vectors and bad inputs written by the project |
| `flow/` | OpenROAD Tcl stages, per-level settings, SDC by level and mode |
| `signoff/` | sign-off configurations, locked limits, `signoff/pending` |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records and layout pictures |
