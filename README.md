# Quinebaug-CRF

Quinebaug-CRF is the compacting register file and INT32 execution sub-partition of a ray-tracing
shader core, hardened as one flat ASAP7 macro (`crf`) at 800 MHz. A warp has 16 threads of 32
bits. The block reads its operands from four banks of two 64x256 SRAMs, packs the active threads
of each instruction into eight lanes, executes add, subtract, compare, minimum and maximum, logic
and shift operations, and merges the results back into thread order. A 512-bit export port and a
512-bit masked writeback port serve the shared load-store and ray-intersection unit, and a 272-bit
return path and a register ring pass through from west to east, so that four instances abut in a
row.

![crf after the clock tree (run 13): SRAM columns A to D and the standard-cell regions](runs/crf_cts.png)

The design is not signed off. The RTL is frozen at `d8b22d1`, with the outline that the 48%
derivation gave: a die of 242.136 by 120.960 um (29,288.8 um2) and a core of 239.976 by
118.800 um. `make signoff` has run end to end on the full design from an empty build (run 19):
the flow to GDS, with timing repaired on global-route parasitics ahead of one detailed-route
iteration, then `signoff run` and every own check. Sign-off's verdict is SIGNOFF FAIL: 22 checks
pass, and routing, drc, lvs, slack, clocks and electrical fail, each listed in `signoff/pending`
with its figures; with those rows in place, a second `signoff run` on the same GDS reads SIGNOFF
OPEN. The design is dirty: 252,550 detailed-route violations after the router's
first iteration, setup -352.2 ps at SS and hold -114.3 ps at FF, and a clock tree skewed by the
global router's detours (`runs/signoff-pass.rst`).

Closure has started at the floorplan. Nine candidates were judged at global route (runs 22 to 30,
`runs/floorplan-candidates.rst`), and the flow now has a sparser power grid over the cells, an M6
pair across each SRAM, pin-escape keep-outs beside the SRAM pin bands, a placement density held
with them, slew repair after the clock-gate copies, repeaters on the clock trunk, a balanced tree
for the scan enable, a global route that takes the critical nets first with resistance-aware
layers, the detailed router set to run to zero violations, and the ECO switched on. On run 24's placement
(run 29) the global route has no overflow and setup +9.8 ps and hold +10.0 ps after the repair on
its parasitics, but its detailed route was stopped at the two-hour limit with 13,542 violations,
gathered in the north strip over column C. The committed flow from an empty build (run 30) places
differently and reads -8.6 ps after that repair, with a clock feeder routed long, and its
detailed route started worse than run 29's (63,560 violations after two iterations against
43,681) before it was stopped. The new flow has
not yet run to GDS or through `signoff`, so every routed figure below is still run 19's, from the
flow of `66f4370`.

![crf routed (run 19), the flow's routing image; white crosses are violation markers](runs/crf_routed.png)

## Targets and results

The specification's targets are listed below against the figures measured so far. Each figure
names the run that gave it (see `runs/index.rst`). Figures before routing use parasitics
estimated from placement, so they are estimates of what routing will give, and every SRAM figure
rests on the kit's typical-only SRAM view.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | 1.25 ns, slack >= 0 | +7.0 ps after the clock tree and repair, placement parasitics, one corner a session (run 15); -352.2 ps (8,935 endpoints, TNS -1,252 ns) in `signoff`'s slack check on the routed design, extracted parasitics (run 19). The present flow with global-route parasitics: -96.8 ps before the repair on them and +9.8 ps after it (run 29), -774.3 ps and -8.6 ps from an empty build (run 30), not yet routed | run 15, run 19, runs 29 and 30 |
| Ring clock | 10 ns | met after the clock tree | run 15 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +9.7 ps after 4,366 hold buffers (run 15); -114.3 ps (105 endpoints) in `signoff`'s slack check, the capture clock late by the tree's detours (run 19). The present flow with global-route parasitics after repair: +10.0 ps (run 29), +3.5 ps (run 30) | run 15, run 19, runs 29 and 30 |
| Cells | about 52,000, ceiling 104,000 | 52,032 standard cells and 8 SRAMs at synthesis; 66,899 placed cells in the routed design, taps and fill excluded | runs 11 and 19 |
| Lanes | 6 to 8 | 8 | runs 1 and 2 |
| Full-warp issue interval | at most 100% of ceil(16/L) | 100% | bench `test=workload`, CI at `bf69436` |
| Issue interval of at most L threads | at most 100% of 1 cycle | 100% | bench `test=workload`, CI at `bf69436` |
| Starting utilization | 48% | 48.06% as derived, frozen with the outline | run 11 |
| Outline | rectangle about 2:1 | 242.136 x 120.960 um (29,288.8 um2), frozen | run 11 |
| Routing layers | M1 to M7 | M2 to M7; run 19 routed dirty: 252,550 violations after the router's one iteration, `signoff` 111,140 rule markers, 69,238 traced shorts, 0 opens. The present flow: no overflow after 30 congestion iterations (run 29), 1 after layer assignment (run 30); run 29's detailed route stopped at its two-hour limit with 13,542 violations after iteration 6 | run 19, runs 29 and 30 |
| SLVT share | at most 35% of cells | 11.43% of 66,899 cells in the routed design | run 19 |
| Clock insertion delay | 350 ps at SS | 324.1 ps on placement estimates (run 15); 635.3 ps with the routed tree's extracted parasitics (run 19); with global-route parasitics 351.5 ps (run 29) and 557.5 ps (run 30) | run 15, run 19, runs 29 and 30 |
| Clock skew, SRAMs included | 80 ps at SS | 55.5 ps on placement estimates (run 15); 329.2 ps routed (run 19); with global-route parasitics 108.7 ps, set by one early SRAM tap (70 ps once the ECO's trim is applied), and 309.4 ps (run 30) | run 15, run 19, runs 29 and 30 |
| Port registers from the mean arrival | within 30 ps | 17.2 ps on placement estimates (run 15); 153.9 ps routed, and 144.8 ps in `signoff`'s clocks check (run 19); with global-route parasitics 14.8 ps (run 29) and 142.2 ps (run 30) | run 15, run 19, runs 29 and 30 |
| Collector to lane result skew | under 20 ps | 20.5 ps on placement estimates (run 15); 264.7 ps routed (run 19); with global-route parasitics 26.8 ps (run 29) and 67.3 ps (run 30) | run 15, run 19, runs 29 and 30 |
| Static IR drop per rail | 2% at SS, SRAMs at 2 mW | 10.2 mV (1.62%), `signoff`'s ir check with ideal supplies on the M7 pins (run 19). The present grid: 1.60% on VDD and 1.36% on VSS, the flow's own estimate on run 19's placement, not yet judged by `signoff` | run 19 |
| Liberty views against extracted timing | within 10 ps | late and early views within 0.3 ps at SS, TT and FF of the routed design's extracted SPEF | run 19 |
| Two-instance row at SS and FF | setup and hold met | met with the routed views: worst setup 703.6 ps at SS and 936.7 ps at FF, worst hold 190.9 ps at SS and 100.0 ps at FF, on `pass` | run 19 |
| Scan shift through every chain | every chain | 9 of 9 chains, 8,737 flops, on the routed netlist | run 19 |
| Four-state reset check | no control output unknown | pass, 0 misses | `make xcheck` in run 19 |
| Mutants | 85% of 30 and 70% of 20 in control logic | 100% and 100% | run 19 |
| Coverage | 90% of lines and branches | 100% of lines and branches (526 and 197 at `7629746`) | run 19, CI |
| Power | no target | 53.0 mW on the bench's workload at SS: 18.3 mW in the standard cells, 18.7 mW from the SRAMs' views (an estimate, their views being typical only) and 16.0 mW that the specification's limits add as 2 mW for each SRAM | run 19 |
| DRC, LVS, antennas, full sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, drc (9,486 markers on 65 of 325 windows), lvs (1,207 shorts), slack, clocks and electrical (1,180 slew misses at SS) fail; 22 checks pass; antenna N/A (no rules in the kit) | run 19 |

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
| `make bad-inputs` | xcheck, scan-sim and row-check each on a bad input made from the good one; passes only if all three fail |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog 13, OpenSTA (`sta`) and Python 3 with pytest (Debian's
`python3-pytest`, which `.ci/run` installs). Only SIGNOFF PASS from `signoff` counts as signed
off. The flow is set to 8 threads (`NUM_CORES` in `flow/config.mk`), and repeats exactly at a fixed
thread count: run 17's synthesis, floorplan, placement and clock tree, made with 8, equal run 11's
and run 15's byte for byte, and run 19's repeat run 17's global route on a new machine. Run 19 ran
global routing and everything after it with 12 (`make signoff NUM_CORES=12`), and run 29 its
route stage with 12. `make signoff` runs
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

- `make signoff` ran end to end once (run 19) and failed: routing, drc, lvs, slack, clocks and
  electrical in `signoff`, and `clock-check` among the own checks. Each miss stands in
  `signoff/pending` with its figures; the own check's rows have keys of the project's own
  (`own:clock-check:*`). Run 19's pass was dirty by setting: its detailed router stopped after
  the first iteration (252,550 violations left) and the ECO on the routed database was off. The
  flow now runs the router to zero violations within its 64 iterations and the ECO after it
  (`flow/route.mk`), but no run has yet completed a detailed route with these settings.
- In run 19 the global router detoured the clock nets around the crowding. The tree, balanced on
  placement estimates (insertion 324.1 ps, skew 55.5 ps), read 635.3 ps of insertion and 329.2 ps
  of skew once routed, and the hold misses (-114.3 ps at FF) are the capture clock's lateness
  (`runs/signoff-pass.rst`, section 2). The flow's answer so far is in the clock item below.
- The crossing of the SRAM columns is the binding limit. About 1,800 nets span the core's centre
  line after placement (the plan counted about 1,100), and the horizontal supply there holds
  them only with the platform's quarter reserve on M2 to M4; with a larger reserve the global
  route overflows over the columns (runs 31, 33, 34 and 37: 446 to 1,433). The lanes stand
  mostly in region E and over the columns, not in region W as the plan has them; region W cannot
  take them all (run 32), and splitting them between W and E moved the crossing to the operands
  and left the clock and timing far worse at global route (run 35). The flow of `e6d2cca` ends
  its global route with 60 overflow units (run 36). None of runs 31 to 37 was routed in detail
  (`runs/floorplan-candidates.rst`, sections 18 to 21).
- Run 29's detailed route was stopped at its two-hour limit with 13,542 violations after seven
  iterations (80,149 after the first). Of the 14,229 after iteration 5, 8,490 lie in the north
  strip between x = 120 and 180 um, over column C, and 4,617 along region E's west edge below it,
  mostly on M2 to M4 and on the nets of the fanout repair's buffers that distribute the crossbar's
  selects (`runs/floorplan-candidates.rst`, section 12). The global route saw no overflow there,
  and the cells fill less of that strip (52 to 58%) than of region W (68%), which routed nearly
  clean. The cause is to be removed at placement; a probe shows that the placer honours a partial
  blockage there (34.0% of the strip under cells plain, 18.4% with a 50% blockage), but no such
  candidate has been routed.
- The clock tree misses its limits on the global routes. Run 29: insertion 351.5 ps, skew
  108.7 ps (one SRAM tap 37 ps early of the others), collector to lane result 26.8 ps; the port
  registers pass at 14.8 ps. Run 30, the committed flow from an empty build: insertion 557.5 ps,
  skew 309.4 ps, port registers 142.2 ps, collector to lane result 67.3 ps, from a feeder to the
  export buffer's clock gates that the global route made long (500.9 ps of slew at their clock
  pins after repair). The tree is still balanced on placement estimates, and the heads are not
  balanced again on the routes. The ECO trims early SRAM taps (`flow/tap_trim.tcl`), which took
  run 29's skew to 70 ps in a test session on its global route, but the trim has not run on a
  routed database. A double-spacing rule on the trunk and feeders is not applied, because the
  global router drops such rules one net at a time wherever congestion is left and reruns all its
  iterations (runs 22, 23 and 27).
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
- `signoff`'s ir check has not judged the present power grid: it needs a routed database, and on
  run 29's clock-tree database it stopped with "extraction found no routed net". The flow's own
  estimate on run 19's placement is 1.60% on VDD and 1.36% on VSS.
- The router's 252,550 violations after run 19's repair at global route are traced to the 6,327
  repair cells legalized into bins that were already full: at equal utilization such bins held two
  to three times the markers (`runs/floorplan-candidates.rst`, section 5). The trace counts the
  first 10,000 markers of each kind in the router's report, 60,000 of the 252,550.
- The DRC deck of `signoff` ran on 65 of the die's 325 windows (its sampling); the other windows
  are not judged in run 19.
- The last-row load mutant of `crf_issue` is set aside by `signoff` without proof in the default
  draw. `scripts/prove_last_load.tcl` proves it equivalent with `scan_en` held at 0, as the
  sign-off configuration holds it for the RTL, in three checks that took 1 min 14 s, and fails on
  mutants that drop a real load. With `scan_en` free the mutant is not equivalent, since an open
  clock gate loads an operand half from that row. An induction over the whole core was stopped at
  its 40-minute limit.
- CI took 27 to 43 minutes on clean checkouts in earlier sessions (`bf69436`, `3203b4a`,
  `5c1ac91`, and `eadb5bb` and `7629746` beside a routing run), and 1,068 to 1,248 s since
  (`e2fc395`, `a984321`). It passed in 1,179 s on a clean clone of `756291d`, just under its
  20-minute aim, and in 1,256 s on `2694950`, just over it, after a run on `3998c9a` failed `signoff`'s early constrained check on the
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
