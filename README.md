# Maas-Ymir TXS

Maas-Ymir TXS is the eCPRI uplink transmit sequencer of an O-RAN radio unit,
in ASAP7 at 983.04 MHz. Eight hardened lane partitions (`txs_lane`) scale
four streams of beam-layer IQ each by a per-stream gain, compress every PRB
to 9-bit block floating point and write it into sixteen section banks at the
top (`txs`). The top reads the banks in schedule order, adds Ethernet, eCPRI
and O-RAN U-plane headers, splits sections at the MTU and sends 512-bit words
to the 100GbE MAC. Three clock families (core, lane, eth), two modes (`func`
and `shift`) and 25 SRAMs. The specification is in `doc/`.

![Routed top, run R33](runs/txs_routed_r33.png)

![Routed lane, run R30's layout](runs/txs_lane_routed_r31.png)

## Status

The RTL was changed after release 3.0 to mend seven defects (listed
below) and laid out once more in R30, a whole `make signoff THREADS=10`
from a clean checkout of 151c116 (`runs/r31_run.rst`). The top was laid out
again from its tree stage in R33, at 99fac08, whose tree stage keeps every
scheduled pin behind a clock gate within reach of an early enough net; the
lane's layout is R30's. R34, `make signoff THREADS=10` at 99fac08 on R33's
databases, whose stages were all up to date (`runs/r33_run.rst`), gave
**SIGNOFF PASS** on `txs_lane` (28 checks, lock and record included) and
on `txs` (30 checks, record and levels included), and every scheduled
clock pin lies within 20 ps of its intent. The hand-off Liberty models of
R34 give clock tree arcs that leave out the lanes' registers (known limits
below). The view flow writes each clock port's arcs from its register
latencies since 002b165, and a new layout at 9d7829e, R35, was started to
write and sign off views with it; it had not finished when this was
written, so the last finished layout is that of 99fac08 (R33's top, R30's
lane). Two targets of the project's
own checks miss and stand in `signoff/pending` (open items): idle power
(27.5% of full load on the downlink slot against 15%) and the egress rate
with a backlog of sections under 5 PRBs. The write-queue run at depth 2
also fails. The design is therefore **not signed off**.

**RTL freeze: 975515f.** Changes since then, each with its reason in its
commit: the walk rules and a clock gate of the sequencer's own (d8899c4,
for the failing `test=downlink` run and the idle power check), the stale
count taken a cycle late (6083336, -612 ps at placement), a local
variable that Icarus accepts (013f871, for the four-state reset run),
clock gates of their own for each bank pair, the schedule SRAM and each
egress FIFO macro (36ab7b8, for the RTL comparison of R11), and the mends
after release 3.0, laid out once in R30:

- the sequencer releases every section that its walk has passed as soon as
  it closes, and spends the walk budget only at empty banks (ff38f1f), so
  lanes that start at full load are never kept a symbol behind
  (`test=startup` and `test=startup_reset`, which `make bench-startup`
  runs, since they are too long for the sign-off bench);
- the gain boundary follows the order of beats at the port, and GAIN reads
  back only gains that a lane took (9f0039f; the gain cases of the `config` run);
- the frame length reaches the eth side one cycle after the frame's eighth
  word or its last, and the FIFO write pointer steps one word a cycle
  (e0aafc4; the egress cases of the `mtu` run, and a MAC check of
  TVALID inside every frame of every run);
- resets assert on a clock edge inside each domain, and ready and valid
  outputs close on an asynchronous 2-stage copy of the reset (71a3aff;
  `make reset-data`, and the release cases of the `resets` run).

Simulation assertions on the write queue's and the egress FIFO's Gray
pointers (1a72b73, 0d16d0b) are left out by synthesis, and those of the core
start at the first reset seen (a997fca). The mends were laid out as a new
run, so no ECO script or patch belongs to them. The scheduled offsets that
R30's layout missed were mended in the tree stage (99fac08) and the top
was laid out again from that stage in R33, so no ECO script or patch on
R30's layout exists either.

## Targets and results

Every figure of a layout below comes from R34, the sign-off of 99fac08
on the top's layout of R33 and the lane's of R30 (`runs/r33_run.rst`); the
other rows name their own run, as the last column gives. Sign-off figures
are extracted, at the slow corner (SS) for setup
and the fast corner (FF) for hold, with 5% OCV and the SDC's uncertainty.
The project's own checks are named as such.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane sign-off (`signoff run signoff/txs_lane.toml`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, lock and record included | R34, 99fac08 |
| Lane setup WNS, func, SS | >= 0 | +295.4 ps | R34, 99fac08 |
| Lane hold WNS, func, FF | >= 0 | +1.9 ps | R34, 99fac08 |
| Lane register skew, lane_clk, SS | 80 ps | 53.0 ps | R34, 99fac08 |
| Lane clock latency, SS | 600 ps | 217.1 ps | R34, 99fac08 |
| Lane static IR drop | 0.75% (its share of 2.5%) | VDD 0.104%, VSS 0.114% | R34, 99fac08 |
| Lane workload power, TT | recorded | 2.12 mW | R34, 99fac08 |
| Lane DRC, router violations | 0 | 0, 0 | R34, 99fac08 |
| Lane mutants caught | 85% | 96.7% (control 95%) | R34, 99fac08 |
| Lane line and branch coverage | 90% | 100%, 100% | R34, 99fac08 |
| Lane cells (planned 14,500) | ceiling 29,000 | 14,560 logic cells at `WQ_DEPTH` 6 | R34, 99fac08 |
| Lane outline | 4,875 to 5,390 um2 | 5,131 um2 (50.544 x 101.520 um) | R34, 99fac08 |
| Lane utilization | 58% at placement | 61.8% with taps after routing | R34, 99fac08 |
| Top sign-off (`signoff run signoff/txs.toml`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, record and levels included | R34, 99fac08 |
| Top setup WNS, SS | >= 0 | +1.0 ps (func), +30.3 ps (shift) | R34, 99fac08 |
| Top hold WNS | >= 0 | +6.4 ps (FF), +12.4 ps (SS) | R34, 99fac08 |
| Top RTL comparison (`rtl`) | every register proved | 12,583 registers and 6,170 macro inputs proved | R34, 99fac08 |
| Top static IR drop | 1.75% (the top's share) | VDD 0.83%, VSS 1.01% | R34, 99fac08 |
| Top DRC beyond a stock block, LVS, routing | 0, clean | 0, clean, 0 violations | R34, 99fac08 |
| Top clock-pin slew, TT | 60 ps | 32.2 ps at `u_core.g_write[3].u_write_stage.stage2_bank/CLK`, none over | R34, 99fac08 |
| Top Liberty slew and capacitance | 320 ps, Liberty's | no pin over, worst slew 308.2 ps at SS | R34, 99fac08 |
| Top port skew, core_clk / eth_clk, SS | 50.9 / 155.2 ps | 39.3 / 33.0 ps | R34, 99fac08 |
| Top's own cells, buffers and ties aside | at most 51,000 (1.5 x the 34,000 planned) | 45,804 | R34, 99fac08 |
| Top mutants caught | 85% (control 70%) | 93.3%, 28 of 30 (control 85%, 17 of 20) | R34, 99fac08 |
| Top line and branch coverage | 90% | 98.3%, 96.6% | R34, 99fac08 |
| Testbench runs on RTL, synthesized and final netlists | all pass | 12 of 12 on RTL and on each netlist at the top (32.1 s of RTL simulation), 11 of 11 at the lane; `bench-startup` 2 of 2 | R34, 99fac08 |
| Egress line rate, workload run | 100% | 100.00% | R34, 99fac08 |
| Egress rate with a backlog, any mix of section sizes (`make egress-rate`, project check) | 100GbE line rate | sections of 1 to 4 PRBs 60.50% to 92.14% (miss), 5 PRBs 100.61%, 273 PRBs 162.48% to 171.78% | egress-rate, 7d8bc60 |
| Ingest stall cycles, workload run and start-up at full load | 0 | 0 | R34, 99fac08 |
| Reset assertion at register inputs (`make reset-data`, project check) | no register sees an asynchronous reset edge outside its reset | none, and one allowed registered decision | R34, 99fac08 |
| Flat timing, both netlists, func and shift, SS and FF (project check) | >= 0 | setup +1.0 ps (func SS); hold +3.5 ps (func FF, inside a lane), +6.4 ps on core_clk | R34, 99fac08 |
| Insertion and skew across levels, SS (project check) | core 600 and 100 ps, eth 350 and 80 ps, lanes 600 and 80 ps | core 456.9 and 60.3 ps, eth 327.1 and 56.2 ps, lanes 252.1 to 254.6 and 53.0 ps | R34, 99fac08 |
| Insertion and skew across levels, FF (project check) | as at SS | core 298.0 and 55.4 ps, eth 210.1 and 49.5 ps | R34, 99fac08 |
| Scheduled offsets (project check, `doc/offsets.rst`) | within 20 ps of -40 ps (SS) and -22 ps (FF) | every pin within it: loop -45.3 to -28.5 ps (SS), -36.6 to -23.6 ps (FF); banks, schedule SRAM and FIFO write clocks -51.4 to -28.0 ps (SS), -35.6 to -17.9 ps (FF) | R34, 99fac08 |
| Clock slew, every tree pin and register clock pins (project check) | Liberty's; 60 ps at TT | Liberty's met at SS, TT and FF; none over 60 ps at TT | R34, 99fac08 |
| Static IR drop, levels added (project check) | 2.5% | VDD 0.93%, VSS 1.12% | R34, 99fac08 |
| Hold buffers, lane / top (project check) | under 10% of cell area | 5.08% / 8.87% | R34, 99fac08 |
| SLVT share, lane / top (project check) | <= 35% | 0.0% / 2.4% | R34, 99fac08 |
| Idle power, standard cells, downlink slot run (project check, `doc/idle_power.rst`) | <= 15% of full load | top 27.5% (2.491 of 9.060 mW, miss; strobe-pace stress case 50.3%), lane 11.2%, estimate | R34, 99fac08 |
| Hand-off views against flat timing (project check) | agree | views-check passes; worst setup equal at SS, hold 12.4 ps on the views against 11.9 ps flat at SS, FF hold 6.4 ps against 3.5 ps flat (inside a lane, which the views do not time); the comparison of each model's clock tree arcs with register latencies, added at 002b165, has run only on its kept bad case | R34, 99fac08 |
| Scan shift simulation, every chain (project check) | flushes | 36 of 36 top chains and 4 of 4 lane chains | R34, 99fac08 |
| Four-state reset simulation, Icarus (project check) | no control output unknown | pass, every reset alone and together | R34, 99fac08 |
| Write queue runs at each depth (`make wq-depths`) | every run passes at depths 2 to 6 | depths 3 to 6 pass every run; depth 2 fails `test=review` (lane 7 stalls 7 cycles, miss) | wq-depths, c97d83d |
| Gray pointer assertions (`make wq-gray-fails`) | fire on a bad code set | both kept bad sets fail, every RTL run passes | wq-gray-fails, 15b79e2 |
| Murphi models (`make model`) | no error, under 5 min | both pass | model, 8171ccb |

## Releases

Release 3.0 is commit fb62a37 and its build R29 (`runs/r29_run.rst`), one
`make signoff THREADS=10` in a fresh clone with an empty `build/`, on which
`signoff run --release` gave SIGNOFF PASS on both levels; it was not signed
off, because idle power missed its target. The RTL mends above supersede
it, and their layout (R33's top, R30's lane) has had no release run. Release 2.0 was commit
8e453e8 with its build R24.

## Open items

Each miss below is listed with its figure and cause, and stands in
`signoff/pending` under the key given.

- Idle power (`idle_power`) misses: 27.5% of full load at the top in R34
  on the downlink slot run (2.491 of 9.060 mW), 50.3% on the strobe-pace
  stress case, against 15%. Three attempts at the tree stage on R24's
  layout (`runs/r25_idle_attempts.rst`) moved the gate chains below the
  gates into delay cells and made the tree buffers LVT. What limits it is
  the free-running core branch: the trunk, the tree builder's buffers and
  the free-running registers spread over the die take more than the
  allowance leaves once the sequencer's gate and the eth branch are
  counted (`doc/idle_power.rst`). Gating the bank trackers and write
  stages, and a sequencer that clocks only its budget counter while a walk
  waits at an empty bank, were not tried.
- Egress rate with a backlog (`egress_rate`) misses for small sections:
  `make egress-rate` at 7d8bc60 gives 60.50% of 100GbE line rate for
  1-PRB sections (16 frames in 60 eth cycles), 72.50% for 2 PRBs, 83.66%
  for 3 and 92.14% for 4; sections of 5 PRBs reach 100.61% and 273-PRB
  sections 162.48% to 171.78% at MTUs of 64 to 9,000 bytes. Each section
  costs a walk position of about 12 core cycles (1 PRB) or 13 (2 PRBs),
  because the sequencer waits for the header, the reads and one idle cycle
  before the release and builds the next descriptor only after it
  (specification, section 9.1). Mixes of section sizes are not measured,
  only 16 sections of one size a run.
- The hand-off views' clock tree arcs (`views_clock_arcs`): the top's
  Liberty models of R34 leave the lanes' registers out of the latest
  `core_clk` arc (known limits below). The view flow and its check are
  mended, but the views have not been written with them from a finished
  layout: R35, at 9d7829e, had not finished.
- The write queue at depth 2 (`wq_depth_2`) fails `test=review` (`make
  wq-depths` at c97d83d): with lane 6 in reset at full load, a section of
  lane 7 waits for its bank and lane 7 stalls 7 cycles, which depths 3 to 6
  absorb. The plan accepts depths 2 to 6, and the design ships at depth 6.
  The miss is stated in the specification (section 9.2) and the design
  review (R4).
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
- The top's Liberty models of R34 leave the lanes' registers out of the
  latest `core_clk` tree arc: 195.7 ps for the rising edge at SS, below
  the earliest (304.2 ps), where flat timing puts the latest `core_clk`
  register, in a lane, at 456.9 ps; at FF 267 ps against 298.0 ps.
  `write_timing_model` ranks the registers under a clock port by latency
  with a block view's own clock tree arc added, but writes only the network
  delay up to the block's pin. By the same cause the top's `laneN_clk`
  arcs can hold no more than the wire to the lane pins; R34's were not
  read. The view flow has written both arcs of every clock port from the
  session's register latencies since 002b165, and `make views-check`
  compares them with a session of the same layout, but no views written so
  have been signed off (R35 did not finish). The integration datasheet
  (sections 3 and 9) gives the figures to use.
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
- Mutants that survive in R34: at the top 28 of 30 are caught (control 17
  of 20), at the lane 29 of 30 (control 19 of 20). Six survivors are
  equivalent at the ports by reasoning: ADVANCE's `entry_valid`,
  commit-check entry 104, the read gate of egress FIFO macro 0 held open
  by `ren` stuck at 1 (it only clocks the macro in idle cycles whose reads
  `ren_in` still stops), the frame builder's header fields loaded every
  cycle (the read loop's fields change only when a descriptor is taken,
  which cannot happen in a header cycle), the lane's `sec_first` stuck at
  1 (it reaches only the trackers' first-word write, and every later word
  goes to a bank that already holds its open section) and the lane
  packer's tag never loaded (it feeds only the padded last word, whose tag
  nothing reads). The seventh is the strobe queue's OVERFLOW saturating at
  0xFFFD, which needs 65,534 strobes into a full queue. Sign-off's mutant
  check draws its own set and replaces a mutant that it proves equivalent.
- Downlink slots (Design Review, S6). `OVERDUE` is a waiting budget for
  each walk, spent only at empty banks, so a walk of a symbol without data
  lasts about `OVERDUE` core cycles. Walks keep pace with the strobes only
  while `OVERDUE` is shorter than a symbol, which holds at the radio's
  symbol length but not for a long slot at the bench's pace.
- A core reset closes `cfg_in` at once, but does not clear the
  configuration decoder. Its input valid flag takes the eth copy of the
  core reset at its data input and is the one registered decision that
  `make reset-data` allows; the rest of the decoder follows it.
- A lane reset within about 20 ns of that lane taking a commit leaves GAIN
  reading the gains of either commit for that lane, while the lane runs at
  1.0 (interface datasheet, section 7).
- The testbench's start-up cases cover one core reset, 10 us into a
  symbol at full load, and one draw of the lanes' start offsets; the GAIN
  read-back case of a reset during a pending commit relies on the OK
  response, STATUS[0] and the lane's data for where the commit stands,
  since the ports do not show when the lane takes it.

## History

Release 1.0 is commit d2b1279 and its build R14 (`runs/r14_release.rst`),
one `make signoff` from a clean checkout. The lane passed sign-off; the
top's verdict was SIGNOFF OPEN with 25 checks passing, and hold at FF,
IR drop, clock-pin slew at TT, port skew and Liberty slew were open. The
whole runs R15 to R24 closed them one class at a time, and R29 the two
thin margins of R24. R30 laid out the RTL mends after release 3.0, and
R33 the top again from its tree stage. Each has a record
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
| Idle power, 39.0% on the slot run (R24) | the delay to each gate's tap time above the gate, in SLVT BUFx12 links | gates tapped early, the delay below them in delay cells, LVT tree buffers (R25, R26) | open, 27.1% in R31 |
| Netlist runs of the lane, every test from random and all-ones starts (R30) | the core's assertions were enabled by the synchronized reset, which now asserts on the second edge | assertions start at the first reset seen | R31 |
| Record, excepted endpoints and lane setup (R31) | the reset change moved them | `signoff run --record` on R31's build | R32 |
| Offsets, `busy_bank[1]` to `[5]` of the next-read loop at +44.0 to +73.9 ps against -40 ps (R31) | the clock gate that they sit behind was tapped 23 ps late, the band delay moved it 28 ps later, and the only net below it was the leaf balance chain of its other registers | a gate with scheduled pins below it is rebuilt until it is not late, tapped again after the band delay, and its pins may take its own net | R34 |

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
  (`tests/cases/floorplan_bad_lane/`), which must fail;
- `make reset-data` and `make reset-data-fails` (the rule over the
  synthesized top and its kept bad cases in `tests/cases/reset_data_bad/`);
- `make egress-rate-fails`, the egress rate rule on its kept bad logs
  (`tests/cases/egress_rate_bad/`), which must fail;
- `make bench-startup`, the testbench's two start-up runs at full load,
  which are too long for the sign-off bench's budget of 40 s.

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
| `make bench-startup` | `test=startup` and `test=startup_reset` at `WQ_DEPTH` 6, report in `build/reports/bench_startup.txt` |
| `make egress-rate` | the egress line rate with a backlog of 16 closed sections, for sections of 1 to 5 and 273 PRBs, report in `build/reports/egress_rate.txt` |
| `make reset-data` | every register whose data input sees an asynchronous reset edge outside its own reset, on the synthesized top |
| `make wq-gray-fails` | the Gray pointer assertions on two kept bad code sets (`tests/cases/wq_gray_bad/`), which must fail |
| `make idle-power` | idle against full-load standard-cell power per level |
| `make timing-checks` | flat timing, insertion and skew, offsets, clock slew, SLVT and hold-buffer shares, IR drop of both levels |
| `make model` | reference-model self-tests, vector check and both Murphi models |
| `make stage-checks STAGE=4_cts` (or `5_1_grt`) | the clock, offset and flat timing scripts on the tree stage or global route, from estimated parasitics |
| `make views`, `make views-check` | hand-off views of both levels in `build/views/`; the top timed on the lane's views against flat timing, and every model's clock tree arcs against the earliest and latest register latency of a session of the same layout (the top linked flat) |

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
