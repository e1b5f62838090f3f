# Quinebaug-CRF

Quinebaug-CRF is the compacting register file and INT32 execution sub-partition of a ray-tracing
shader core, hardened as one flat ASAP7 macro (`crf`) at 800 MHz. A warp has 16 threads of 32
bits. The block reads its operands from four banks of two 64x256 SRAMs, packs the active threads
of each instruction into eight lanes, executes add, subtract, compare, minimum and maximum, logic
and shift operations, and merges the results back into thread order. A 512-bit export port and a
512-bit masked writeback port serve the shared load-store and ray-intersection unit, and a 272-bit
return path and a register ring pass through from west to east, so that four instances abut in a
row.

![crf routed (run 48): SRAM columns A and B at the west edge and C and D at the east edge, logic region L between them and the north strip, wires on M2 to M7, no violation markers](runs/crf_run48_routed.png)

The RTL at `cb1a2bd` mends two faults of release 1.1's RTL: a matched writeback that had aged
could wait for as long as a stream of instructions writing its partial half-bank ran, and
`inst_ready` was low in the first cycle after a one-sample core reset taken during a drain
(interface specification, sections 4 and 9). The bench's tests of both fail on release 1.1's RTL
and pass on the present RTL, the timing model follows the new writeback priority, and `signoff`'s
lock, design, bench, mutants and coverage checks pass on it (CI at `4e9b39b`). **The mended RTL
has no signed-off layout yet.** Run 50, `make signoff SIGNOFF_ARGS="-j 8 --record"` in a clean
clone of `4e9b39b` at the pinned 8 threads, synthesized it to 51,757 cells, met timing after the
repair at global route with no overflow, and routed it to zero violations after 41 router
iterations; its ECO on the routed database then stopped with DRT-1231 (a pin without access
point) in the router's second iteration (`runs/floorplan-candidates.rst`, section 36). Its GDS,
views, own checks and `signoff run` were not reached. Until they are, the layout,
the views in `views/` and every layout figure below are release 1.1's, of the RTL before the
mends (`d8b22d1`).

Release 1.1 is the commit tagged `v1.1` (`c16c8d9`). Run 49 is its sign-off run:
`make signoff SIGNOFF_ARGS="-j 8 --record"` in a clean clone of `c16c8d9` from an empty build, at
the pinned 8 threads, gave **SIGNOFF PASS** (28 passed; lock, frozen, antenna, levels, faults and
record not applicable) and every own check passed (`runs/floorplan-candidates.rst`, section 35).
It repeated run 48 (`18f40a6`, the same flow inputs; sections 32 and 33) stage for stage: the same
routed netlist, DEF and SPEF, the same views, byte for byte the committed ones, and the same
figures. The design routed to zero violations, and the ECO on the routed database swapped 37
clock buffers of the EX branch to their threshold twins, repaired the last setup, hold and slew
misses and routed its changes to zero violations; the collector to lane result skew is 14.4 ps
against 20 ps. `signoff run --release` passed on run 48's database with these views (29 passed,
section 33) and on run 49's own database (29 passed, section 35). `signoff/pending`
is empty. The figures below name run 48, whose outputs run 49 repeated exactly.

Release 1.0 (`v1.0`, `bf1c352`, run 44's database) left the collector to lane result skew open at
26.2 ps.

The layouts of runs 11 to 49 are of the RTL at `d8b22d1`; the mends of `cb1a2bd` change no port,
clock or memory. The outline is the one that the 48% derivation gave: a die of 242.136
by 120.960 um (29,288.8 um2) and a core of 239.976 by 118.800 um. The flow uses the paired column
plan (columns A and B at the west edge, C and D at the east edge, one logic region L between B
and C, no rows in the channels beside A and D), with the M7 supply straps kept off the writeback
pins.

## Targets and results

The specification's targets are listed below against the figures measured so far. Each figure
names the run that gave it (see `runs/index.rst`). Figures before routing use parasitics
estimated from placement, so they are estimates of what routing will give, and every SRAM figure
rests on the kit's typical-only SRAM view.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | 1.25 ns, slack >= 0 | +14.1 ps in `signoff`'s slack check on the routed design after the ECO, extracted parasitics, every endpoint met (TNS 0). Before the ECO -1.8 ps on 1 of 28,483 endpoints (runs 41, 44 and 48 alike) | run 48 |
| Ring clock | 10 ns | met after the clock tree | run 15 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +8.5 ps, the worst of every corner and both modes in `signoff`'s slack check, after the ECO's 71 hold buffers | run 48 |
| Cells | about 52,000, ceiling 104,000 | 52,032 standard cells and 8 SRAMs at synthesis; 60,165 placed cells in the routed design, taps and fill excluded | runs 11 and 48 |
| Lanes | 6 to 8 | 8 | runs 1 and 2 |
| Full-warp issue interval | at most 100% of ceil(16/L) | 100% | bench `test=workload`, CI at `4e9b39b` |
| Issue interval of at most L threads | at most 100% of 1 cycle | 100% | bench `test=workload`, CI at `4e9b39b` |
| Starting utilization | 48% | 48.06% as derived, frozen with the outline (run 11); 47.95% by that rule with the placed taps, 49.29% over the paired plan's own free core (run 40) | runs 11 and 40 |
| Outline | rectangle about 2:1 | 242.136 x 120.960 um (29,288.8 um2), frozen | run 11 |
| Routing layers | M1 to M7 | M2 to M7. No overflow after global route; 0 violations after 22 detailed-route iterations, and the ECO's route 0 after 8; 881,600 um of wire | run 48 |
| SLVT share | at most 35% of cells | 14.51% of 60,165 cells in the routed design (layout-check's count) | run 48 |
| Clock insertion delay | 350 ps at SS | 344.2 ps routed, extracted (SRAM clock pins from 276.1 ps) | run 48 |
| Clock skew, SRAMs included | 80 ps at SS | 68.1 ps over 8,520 sinks, routed, extracted | run 48 |
| Port registers from the mean arrival | within 30 ps | 21.6 ps, 0 of 2,239 over | run 48 |
| Collector to lane result skew | under 20 ps | 14.4 ps routed after the ECO (means 329.4 and 332.1 ps); 33.6 ps before the ECO's threshold swaps, 14.5 ps after them on the extracted clock | run 48 |
| Static IR drop per rail | 2% at SS, SRAMs at 2 mW | 8.7 mV (1.38%) on the worse rail in `signoff`'s ir check, every M7 strap an ideal supply | run 48 |
| Liberty views against extracted timing | within 10 ps | late and early views at SS, TT and FF, every arc within 10 ps of the extracted timing (view-check passes); committed under `views/` | run 48 |
| Two-instance row at SS and FF | setup and hold met | met with run 48's views: worst setup 770.0 ps at SS and 978.1 ps at FF (`pass_valid`), worst hold 156.2 ps at SS and 69.7 ps at FF (`pass_data`) | run 48 |
| Scan shift through every chain | every chain | 9 of 9 chains, 8,737 flops, on the routed netlist | run 48 |
| Four-state reset check | no control output unknown | pass, 0 misses | `make xcheck` in run 48 |
| Mutants | 85% of 30 and 70% of 20 in control logic | `signoff`'s mutants check passes (100% and 100%), on release 1.1's RTL and on the present RTL | run 48; CI at `4e9b39b` |
| Coverage | 90% of lines and branches | `signoff`'s coverage check passes (100% and 100%), on release 1.1's RTL and on the present RTL | run 48; CI at `4e9b39b` |
| Power | no target | 50.5 mW on the bench's workload at SS (`power_mw=50.509`); the SRAMs' share 34.8 mW (their views' figures and the specification's 2 mW for each, an estimate: the views are typical only) | run 48 |
| DRC, LVS, antennas, full sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff` of `v1.1` (`c16c8d9`) from a clean checkout, 28 checks passing, rebuilt included; `signoff run --release` on run 49's database, 29 passing (and on run 48's); antenna N/A (no rules in the kit) | runs 49 and 48 |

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
`signoff run` with `-j 4`. Runs 40, 41, 44 and 48 ran every stage with the pinned 8. `make signoff` runs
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
| `scripts/` | the project's own checks, the views, the layout picture and traces (`access_trace.py`) |
| `signoff/` | the locked limits and the sign-off configuration |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `views/` | the LEF abstract and the Liberty views at SS, TT and FF (late and early) of run 48, generated by `make views` and copied by `make publish-views`; `signoff` confirms that a build gives them again |

## Open items

- The mended RTL (`cb1a2bd`) has no signed-off layout. Run 50 (section 36 of
  `runs/floorplan-candidates.rst`) routed it to zero violations and met timing at global route,
  but its ECO's router stopped with DRT-1231 in iteration 1, at
  `u_core.u_merge.gen_half[0].last_half[2]$_DFF_P_/D`, after a probe of one iteration had run
  through. The flow's probes now route as many iterations as the ECO's route (`flow/eco.tcl`).
  Taken again from run 50's routed database with that change, the first probe stopped at the
  same pin in iteration 1, on `u_core.merge_row[2]`, a net that the ECO had not changed, which
  then lost its wires for the second probe; the second probe ran past the point of that stop in iteration 1 and was ended 30% into it, with the rest of the ECO. `scripts/access_trace.py` lists no pin on
  run 50's routed database.
  The ECO stage, fill, GDS, views, own checks and `signoff run` are still to be run; a run from an empty build
  took 4 h 20 min and 5 h 20 min in runs 48 and 49, and run 50's detailed route alone took 3 h 55 min.
  Until then `views/`, `runs/signoff.csv` and the layout figures are release 1.1's (run 48).
- The ECO's router stops with DRT-1231 (a pin without access point) at
  `u_core.u_wb_buffer.gen_payload[0].row[155]$_DFF_P_/SE` on a net that the ECO does not change
  (`scan_en_tree_0_0_3_2_2_net`), in runs 42, 43, 44, 47 and 48. The cause is traced
  (`runs/floorplan-candidates.rst`, section 34): the net's wire is split, with a truncated end,
  at x = 103.740 um on the pin's own M2 bar, a boundary of the router's first-iteration worker
  boxes, and all of the pin's access points lie east of it, so the worker west of the boundary
  takes in the pin and finds no access point in its box. `scripts/access_trace.py` lists such
  pins on a routed database and lists exactly this one on run 48's, and none on run 50's. The
  flow still finds such pins by probe routes, each in a session of its own, and drops their
  nets' wires before its own route; the trace has not replaced the probes in a run. Up to run 50
  each probe routed one iteration (about 13 minutes and 21 GB at 7 threads); a probe now routes
  as many iterations as the ECO's route, which makes the ECO stage longer by at least one such
  route; its first use, run 50's second ECO, was ended during its second probe.
- The ECO's threshold swaps must come before any edit by the resizer in its session: once
  `insert_buffer` has run, a swap makes the timer estimate the nets on the swapped pins again,
  and a parent net then read no wire at all (section 32 of `runs/floorplan-candidates.rst`). The
  swaps therefore run first, and the parasitics are set up again after them, because the
  resizer's next edit otherwise stops with EST-0104 (run 47's first try).
- The clock tree builder balances each operand gate's subtree of the collector and lane result
  registers on its own, so whole subtrees arrive apart (33.6 ps routed before the ECO, each leaf
  net within 1.7 ps). The ECO's threshold swaps correct that after routing; the tree itself is
  not built to the 20 ps budget.
- Hold at FF is +8.5 ps after the ECO (run 48). The ECO repairs hold to a 10 ps margin on its
  own extraction before its route; the flow repairs hold to 10 ps at global route, and a larger
  margin there buffers thousands of scan inputs (6,306 buffers at 20 ps, first router iteration
  126,674 against 59,182, run 40).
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
- `signoff`'s ir check judged the present grid on run 36's, run 41's and run 44's routed databases:
  1.38% (8.7 mV) on each, pass.
- The router's 252,550 violations after run 19's repair at global route are traced to the 6,327
  repair cells legalized into bins that were already full: at equal utilization such bins held two
  to three times the markers (`runs/floorplan-candidates.rst`, section 5). The trace counts the
  first 10,000 markers of each kind in the router's report, 60,000 of the 252,550.
- The DRC deck of `signoff` runs on a sample of the die's windows (65 of 325 in runs 19 and 41); the other
  windows are not judged. In run 41 the sampled windows hold 46,563 markers of 15 rules that
  stock blocks break too, which the check does not judge.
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
  routing run, in 1,022 s on `5d88ded` beside run 40, and in 1,060 s on `859d0b2`, in 1,135 s on `47c7338` beside run 44, in 1,182 s on `18f40a6` beside run 48, in 1,025 s on `4e9b39b` beside run 50's synthesis and placement, and in 1,288 s on `7cea7d1` beside run 50's second ECO, over its 20-minute aim, after a run on `3998c9a` failed `signoff`'s early constrained check on the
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
