# Quinebaug-CRF

Quinebaug-CRF is the compacting register file and INT32 execution sub-partition of a ray-tracing
shader core, hardened as one flat ASAP7 macro (`crf`) at 800 MHz. A warp has 16 threads of 32
bits. The block reads its operands from four banks of two 64x256 SRAMs, packs the active threads
of each instruction into eight lanes, executes add, subtract, compare, minimum and maximum, logic
and shift operations, and merges the results back into thread order. A 512-bit export port and a
512-bit masked writeback port serve the shared load-store and ray-intersection unit, and a 272-bit
return path and a register ring pass through from west to east, so that four instances abut in a
row.

![crf routed (run 36): columns A to D, the regions between them and the north strip, wires on M2 to M7, no violation markers](runs/crf_run36_routed.png)

The design is not signed off, and release 1.0 has not been made: no `v1.0` tag exists. No
route has reached zero violations. The RTL is frozen at `d8b22d1`, with the outline that the 48%
derivation gave: a die of 242.136 by 120.960 um (29,288.8 um2) and a core of 239.976 by
118.800 um.

The flow's floorplan is now the paired column plan (columns A and B at the west edge, C and D at
the east edge, one logic region L between B and C, no rows in the channels beside A and D;
`CRF_COLUMN_PLAN ?= paired`, `CRF_CHANNEL_ROWS ?= 0`). It replaced the centre plan of runs 19 to
37, whose crossing between two logic regions left run 36 with 4,906 router violations in the
north strip and setup -209.7 ps routed (`runs/floorplan-candidates.rst`, section 22). Run 40 took
it from an empty build of the committed flow at the pinned 8 threads (`make signoff` in a clean
clone, section 26): its global route has no overflow and equals run 39's, and after the repair on
global-route parasitics setup reads +70.2 ps and hold +10.2 ps with the SRAM clock taps trimmed
(clock skew 65.5 ps at global route). Its detailed route fell from 59,182 violations to 136 in 14
iterations, and was stopped there because it had stopped converging, so run 40 has no routed
database and no `signoff` verdict. Of the 258 markers after iteration 10, 91 stood at the M7
supply straps over the writeback pins at the south edge and 167 in region L at x = 100 to 130 um,
y = 80 to 100 um. The grid now ends those straps 2.16 um above the edge (`be2a8a9`, not yet
routed); the cluster in region L is not yet traced.

The best signed databases are still run 36's (centre plan, SIGNOFF FAIL, 22 checks pass) and run
39's (paired plan from a work tree, seven router iterations, 560 violations left, setup -55.3 ps
and hold -10.6 ps in `signoff`'s slack check, SIGNOFF FAIL with 22 checks passing, section 24).
Neither was made by the committed flow as it stands, and neither machine's build exists any more.

![the paired column plan (run 39): SRAMs grey, pin-escape keep-outs blue, no global-route overflow](runs/crf_run39_congestion.png)

## Targets and results

The specification's targets are listed below against the figures measured so far. Each figure
names the run that gave it (see `runs/index.rst`). Figures before routing use parasitics
estimated from placement, so they are estimates of what routing will give, and every SRAM figure
rests on the kit's typical-only SRAM view.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | 1.25 ns, slack >= 0 | -209.7 ps in `signoff`'s slack check on the routed design, extracted parasitics (273 of 28,537 endpoints, TNS -27.8 ns; run 36, no ECO). With global-route parasitics: -56.5 ps after the repair on them (run 36); the paired column plan +4.0 ps before any repair (run 39) and +10.4 ps after it (run 38); the flow's repair with its 70 ps setup margin +70.2 ps (run 40). Paired plan routed: -55.3 ps (163 endpoints) in `signoff`'s slack check (run 39, no ECO, SIGNOFF FAIL) | runs 36, 38, 39 and 40 |
| Ring clock | 10 ns | met after the clock tree | run 15 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | -7.7 ps (19 endpoints) in `signoff`'s slack check (run 36); +9.7 ps with global-route parasitics after the repair (run 36), +1.9 ps before any repair in the paired plan and -10.6 ps (26 endpoints) routed (run 39); +10.2 ps after the flow's repair at global route (run 40) | runs 36, 39 and 40 |
| Cells | about 52,000, ceiling 104,000 | 52,032 standard cells and 8 SRAMs at synthesis; 66,899 placed cells in the routed design, taps and fill excluded | runs 11 and 19 |
| Lanes | 6 to 8 | 8 | runs 1 and 2 |
| Full-warp issue interval | at most 100% of ceil(16/L) | 100% | bench `test=workload`, CI at `bf69436` |
| Issue interval of at most L threads | at most 100% of 1 cycle | 100% | bench `test=workload`, CI at `bf69436` |
| Starting utilization | 48% | 48.06% as derived, frozen with the outline (run 11); 47.95% by that rule with the placed taps, 49.29% over the paired plan's own free core (run 40) | runs 11 and 40 |
| Outline | rectangle about 2:1 | 242.136 x 120.960 um (29,288.8 um2), frozen | run 11 |
| Routing layers | M1 to M7 | M2 to M7. Run 36: 60 overflow units after global route, 4,906 violations after eight detailed-route iterations (stopped there), 0 of 66,190 nets open. Paired plan: no overflow (run 39); 2,966 violations after seven iterations with the channel rows kept (run 38), 560 without them (run 39); the committed flow 136 after 14 iterations, stopped (run 40) | runs 36, 38, 39 and 40 |
| SLVT share | at most 35% of cells | 11.43% of 66,899 cells in the routed design | run 19 |
| Clock insertion delay | 350 ps at SS | 420.3 ps routed, extracted (run 36); 322.4 ps with global-route parasitics and 357.5 ps routed in the paired plan (run 39) | runs 36 and 39 |
| Clock skew, SRAMs included | 80 ps at SS | 131.3 ps routed (run 36); 92.8 ps with global-route parasitics in the paired plan, set by one early SRAM tap, and 108.7 ps routed (run 39); 65.5 ps with global-route parasitics after the tap trim (run 40) | runs 36, 39 and 40 |
| Port registers from the mean arrival | within 30 ps | 56.7 ps routed, 369 of 2,241 over (run 36; `signoff`'s clocks check passes its own spread limit); 16.2 ps with global-route parasitics and 31.0 ps routed in the paired plan (run 39) | runs 36 and 39 |
| Collector to lane result skew | under 20 ps | 64.6 ps routed (run 36); 29.4 ps with global-route parasitics and 49.9 ps routed in the paired plan (run 39); 29.3 ps with global-route parasitics (run 40) | runs 36, 39 and 40 |
| Static IR drop per rail | 2% at SS, SRAMs at 2 mW | 8.7 mV (1.38%), `signoff`'s ir check on the present grid, pass | run 36 |
| Liberty views against extracted timing | within 10 ps | late and early views within 10 ps at SS, TT and FF of run 36's extracted SPEF (view-check passes); the views are built, not committed | run 36 |
| Two-instance row at SS and FF | setup and hold met | met with run 36's views: worst setup 647.1 ps at SS and 927.3 ps at FF, worst hold 157.4 ps at SS and 75.3 ps at FF | run 36 |
| Scan shift through every chain | every chain | 9 of 9 chains, 8,737 flops, on the routed netlist | run 36 |
| Four-state reset check | no control output unknown | pass, 0 misses | `make xcheck` in run 36 |
| Mutants | 85% of 30 and 70% of 20 in control logic | `signoff`'s mutants check passes | run 36 |
| Coverage | 90% of lines and branches | `signoff`'s coverage check passes | run 36, CI |
| Power | no target | 52.5 mW on the bench's workload at SS, of which 34.7 mW from the SRAMs (their views' figures and the specification's 2 mW for each, an estimate: the views are typical only) | run 36 |
| DRC, LVS, antennas, full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; routing, drc (12 of 15 items), lvs (261 shorts), slack and electrical (973 slew misses at SS) open; clocks failed only on run 19's stale pending row (removed); antenna N/A (no rules in the kit) | run 36 |

## Test command

`make ci` is the test command, and `.ci/run` calls it. It runs the model's tests,
`signoff run signoff/crf.toml --only lock,design,bench,mutants,coverage`, the flow through global
placement with its checks (unconstrained endpoints, constraints that match nothing, macro
legality, supply connections and `scripts/check_floorplan.tcl`), and `signoff run --early` on the
placed database.

| Target | What it does |
|---|---|
| `make model-test` | pytest of the reference and timing models |
| `make bench` | `signoff` lock, design, bench, mutants and coverage |
| `make synth`, `floorplan`, `place` | the flow, stage by stage, in `build/flow` |
| `make ci-flow` | the flow through global placement and its checks |
| `make early` | `signoff run --early` on the placed database |
| `make flow` | the whole flow to GDS (`build/flow`, variant `base`) |
| `make signoff` | `make flow`, then `signoff run signoff/crf.toml` and every check below; fails if any fails |
| `make xcheck` | four-state reset check with Icarus: no control output unknown after reset |
| `make scan-sim` | scan shift simulation of every chain of the final netlist (Verilator) |
| `make clock-check` | insertion delay, skew, port-register spread and EX-branch skew at SS |
| `make layout-check` | `scripts/check_floorplan.tcl` on the final database: outline, utilization, SLVT share, pins, chains, layers |
| `make views` | Liberty at SS, TT and FF (a session each), LEF abstract, netlist, SDC, GDS and SPEF in `build/views/base` |
| `make view-check` | each Liberty view's port timing against the macro's extracted timing, within 10 ps |
| `make row-check` | two instances abutted, timed with the views at SS and FF across every west-east link |
| `make grt-reports` | on the global route: routing budget by region and layer, overflow map, timing and the clock tree with global-route parasitics; fails while the tree misses its limits |
| `make link-arrivals` | clock arrival at the west-east link registers at SS and FF (a session each), for the integration notes |
| `make publish-views` | copies the LEF abstract and the six Liberty views from `build/views/base` to `views/` |
| `make bad-inputs` | xcheck, scan-sim and row-check each on a bad input made from the good one; passes only if all three fail |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog 13, OpenSTA (`sta`) and Python 3 with pytest (Debian's
`python3-pytest`, which `.ci/run` installs). Only SIGNOFF PASS from `signoff` counts as signed
off. The flow is set to 8 threads (`NUM_CORES` in `flow/config.mk`), and repeats exactly at a fixed
thread count: run 17's synthesis, floorplan, placement and clock tree, made with 8, equal run 11's
and run 15's byte for byte, and run 19's repeat run 17's global route on a new machine. Run 19 ran
global routing and everything after it with 12 (`make signoff NUM_CORES=12`), run 29 its
route stage with 12, and run 36 its route stage, fill, final report and GDS with 12 and its
`signoff run` with `-j 4`. Run 40 ran every stage with the pinned 8. `make signoff` runs
`signoff run` with `SIGNOFF_ARGS` (`-j 8` unless set; run 19 added `--record`) beside the own
checks, and prints its log when both are done.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and `rtl/model/` with the project's simulation models of the SRAM and the clock gate |
| `tb/` | the self-checking testbench |
| `model/` | Python functional and issue-timing models |
| `tests/` | pytest tests of the models, `tests/cases/` with generated and typed test inputs, `tests/xcheck/` |
| `constraints/` | SDC by mode (`func`, `shift`), and the SDC from which the Liberty views are written |
| `flow/` | ORFS configuration by stage and the project's floorplan, pin, power-grid, scan, clock-tree, global-route and report hooks |
| `scripts/` | the project's own checks, the views and the layout picture |
| `signoff/` | the locked limits and the sign-off configuration |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Not signed off, and release 1.0 not made. No database of the committed flow is routed: run 40
  (`make signoff` from a clean checkout at the pinned 8 threads) was stopped in detailed routing
  after 14 iterations with 136 violations, so `make signoff` has not yet given a verdict on the
  present flow, `signoff run --release` has not run, and the views are not built from it.
  Run 36 (centre plan) and run 39 (paired plan, from a work tree) remain the only signed
  databases, both SIGNOFF FAIL with routing, drc, lvs, slack and electrical open under
  `signoff/pending`, and clock-check failing among the own checks. Their builds are gone with
  the machine. `make publish-views` and the `views/` folder for the `[[rebuilt]]` entries wait
  for a signed database; `signoff/crf.toml` lists no `[[rebuilt]]` entry yet.
- Detailed route of the paired plan: run 40 fell from 59,182 violations to 136 in 14 iterations,
  by less than a tenth an iteration from iteration 11 while each took 5 to 8 minutes. After
  iteration 10, 91 of 258 markers stood at the five M7 strap pairs over the writeback pins (the
  grid ends them 2.16 um above the edge since `be2a8a9`, seen on a floorplan and held by the
  layout check; run 41 took it to global route with no overflow and setup -12.0 ps before repair,
  not yet routed), and 167 in region L at x = 100 to 130 um, y = 80 to 100 um,
  M2 and M3 end-of-line and spacing among cell pins, where run 39's markers gathered too. Its
  tiles hold the highest pin density of region L (up to 32.1 pins per um2 at 61 to 66% cell
  area); no density cap or padding has been tried there, and the cause is not confirmed.
- Hold margin at global route: a margin above the flow's 10 ps buffers thousands of scan inputs
  that the clock tree's repair leaves just above 10 ps (6,306 buffers at 20 ps), and the router's
  first iteration then doubled (126,674 against 59,182). The flow repairs hold to 10 ps there, so
  run 39's routed hold misses (-10.6 ps, 26 endpoints) are left to the ECO, which is off.
- The ECO on the routed database stopped in its setup repair with GRT-0703 on run 36, with and
  without the SRAM tap trim; the cause is not traced, and the ECO is off (`CRF_ECO ?= 0`). The
  installed OpenROAD's message of that kind is "Fail to restore routing segments from guides";
  `global_route -start_incremental` runs without it on run 40's repaired global route, so the
  cause lies in the routed database or in the repair that follows, which were not read.
- The clock tree at global route in the paired plan (run 40): insertion 322.4 ps, skew 65.5 ps
  after the SRAM tap trim, port registers 16.2 ps, all within limits; collector to lane result
  29.3 ps misses its 20 ps. Routed (run 39, before the trim): insertion 357.5 ps, skew 108.7 ps,
  port registers 31.0 ps and collector to lane result 49.9 ps miss. A double-spacing rule on the
  trunk and feeders is not applied, because the global router drops such rules one net at a time
  wherever congestion is left and reruns all its iterations (runs 22, 23 and 27).
- Starting utilization: the outline was sized for 48% (47.95% by that rule with the real taps).
  In the paired plan the halos of columns B and C no longer overlap, so the same cells and taps
  take 49.29% of the plan's own free core. The layout check holds the outline to its rule and
  reports the plan's figure.
- Run 38 (channel rows kept) left 2,669 of its 2,966 router violations at the north-west corner
  where the west ports' nets enter above column A; a spread of those pins was not tried, since
  the flow takes the rows out of the channels.
- The timing at global route depends on where the router detours a few long nets. With the
  critical tenth of the nets first and resistance-aware layers, run 29 read -96.8 ps before
  repair against run 27's -887.0 ps, but run 30, whose placement differs from run 24's, read
  -774.3 ps (both within 10 ps after repair). Why run 30 places differently was not traced beyond
  the SDC's scan-budget exceptions of that commit, the only change to the placer's inputs besides
  comments.
- The scan enable now has a tree of its own (8,737 register loads and 107 clock-gate enables on
  a second tree, `flow/scan_tree.tcl`), and the crossings of its two budgets are bounded with
  both clocks' arrivals. At global route the tree is no faster than the chain it replaced (500 ps
  from the port, three levels of long wires at 90 to 118 ps each), so the scan enable still
  depends on the bound (`runs/floorplan-candidates.rst`, section 15). Runs 28 to 30 set those
  crossings false, which `signoff`'s constrained check rejects; their timing equals the bound's
  on run 29's repaired global route (+10.2 ps). A probe that gave balanced trees to the 63 other
  nets of at least 32 loads over 100 um took the placed setup from +25.4 to -88.2 ps and was not
  taken into the flow.
- Not measured or not traced: the effect of resistance-aware layer assignment alone (run 29 adds
  it to run 28's critical-net order, and no run had it alone); run 28's clock tree and its
  repair, which was stopped; the heads of run 27's tree, and why its setup TNS grew against run
  24's (`runs/floorplan-candidates.rst`, sections 8 and 11).
- `signoff`'s ir check judged the present grid for the first time on run 36's routed database:
  1.38% (8.7 mV), pass.
- The router's 252,550 violations after run 19's repair at global route are traced to the 6,327
  repair cells legalized into bins that were already full: at equal utilization such bins held two
  to three times the markers (`runs/floorplan-candidates.rst`, section 5). The trace counts the
  first 10,000 markers of each kind in the router's report, 60,000 of the 252,550.
- The DRC deck of `signoff` runs on a sample of the die's windows (65 of 325 in run 19); the other
  windows are not judged.
- The last-row load mutant of `crf_issue` is set aside by `signoff` without proof in the default
  draw. `scripts/prove_last_load.tcl` proves it equivalent with `scan_en` held at 0, as the
  sign-off configuration holds it for the RTL, in three checks that took 1 min 14 s, and fails on
  mutants that drop a real load. With `scan_en` free the mutant is not equivalent, since an open
  clock gate loads an operand half from that row. An induction over the whole core was stopped at
  its 40-minute limit.
- CI took 27 to 43 minutes on clean checkouts in earlier sessions (`bf69436`, `3203b4a`,
  `5c1ac91`, and `eadb5bb` and `7629746` beside a routing run), and 1,068 to 1,248 s since
  (`e2fc395`, `a984321`). It passed in 1,179 s on a clean clone of `756291d`, just under its
  20-minute aim, in 1,256 s on `2694950`, just over it, and in 1,151 s on `d7322ae` beside a
  routing run, and in 1,022 s on `5d88ded` beside run 40, after a run on `3998c9a` failed `signoff`'s early constrained check on the
  scan budgets' false paths (1,031 s). Timing- and routability-driven global placement is its
  longest step. The ring test's million discarded writebacks add 7 s on the RTL, and in
  `signoff`'s gate-level check 52 s a run on the synthesized netlist and about 590 s on the
  clock-tree netlist, which took that check to 32 minutes with 2 threads. In run 19 (`-j 8`,
  routed netlist) it ended 1,498 s after the run began.
- The shift-mode CI report waives 11,072 endpoints that it finds unconstrained, each launched from
  behind a clock gate: OpenSTA passes no clock edge through an ICG whose scan enable is held at 1.
  Each is listed with its launching register, and `signoff` times them in its own run.
- The four-state check runs on the RTL. On a Yosys netlist the ring domain's request flop stays
  unknown until the ring reset takes effect, about 20 ns after the core reset in that testbench,
  and X-pessimism spreads it. In hardware the core's armed flag discards such a request.
- The flow targets keep a SHA-256 manifest of each stage's inputs (`scripts/stage_stamps.py`) and
  date a kept result up to date when its inputs are unchanged. In run 17's clone it stamped the 17
  stages through placement after each pull and reran only the stages whose inputs had changed.
  A run stopped by a signal saves no manifest, so its finished stages stop the next run until
  `stage_stamps.py save` records them or they are removed. Command-line settings such as
  `DONT_USE_CELLS` and `NUM_CORES`, and ORFS's own scripts, are not among the hashed inputs.
