# Quinebaug-CRF

Quinebaug-CRF is the compacting register file and INT32 execution sub-partition of a ray-tracing
shader core, hardened as one flat ASAP7 macro (`crf`) at 800 MHz. A warp has 16 threads of 32
bits. The block reads its operands from four banks of two 64x256 SRAMs, packs the active threads
of each instruction into eight lanes, executes add, subtract, compare, minimum and maximum, logic
and shift operations, and merges the results back into thread order. A 512-bit export port and a
512-bit masked writeback port serve the shared load-store and ray-intersection unit, and a 272-bit
return path and a register ring pass through from west to east, so that four instances abut in a
row.

![crf routed (run 50): SRAM columns A and B at the west edge and C and D at the east edge, logic region L between them and the north strip, wires on M2 to M7, no violation markers](runs/crf_run50_routed.png)

**The macro is not signed off.** The layout, the views in `views/` and the layout figures below
are run 50's, of the present RTL (`cb1a2bd`). Run 50 was `make signoff SIGNOFF_ARGS="-j 8 --record"`
in a clean clone of `4e9b39b` from an empty build at the pinned 8 threads. Its ECO stage was taken
again from its routed database with the `flow/eco.tcl` of `7cea7d1`, and `make signoff
SIGNOFF_ARGS="-j 8 --record"` then ran on that clone checked out at `9d10e49`, where every flow
stage was up to date (`runs/floorplan-candidates.rst`, section 36). The design routed to zero
violations; the ECO on the routed database swapped 86 clock buffers of the EX branch to their
threshold twins, repaired the setup, hold and slew misses that it saw and routed its changes to
zero violations. Every own check passed. `signoff run` gave **SIGNOFF FAIL**: 26 checks passed and
two failed, and both now stand in `signoff/pending` with their figures:

- gatesim: on run 50's synthesized netlist, the ring test from a random initial state (seed 2)
  read `CONFIG` 3 after power-on where 1 is expected. The bench then released `rst_n` 20 `clk`
  cycles after power-on, so the core left its reset at about 28 ns, before the ring node's reset
  took effect at its `ring_clk` edge at 38 ns; at its 28 ns edge the ring node, still in its
  power-up state, raised a request carrying a change, which the core drained and applied
  (swizzle 1). The interface specification (section 9) now states the power-on order: `rst_n` is
  released only after `ring_rst_n` has been sampled low at four rising edges of `ring_clk`. The
  bench follows it, and no longer counts a falling clock edge at time 0 as a cycle (with the new
  sequence that race failed every test from the all-ones and seed-1 starts at cycle 3).
  `signoff run --only gatesim` with this bench passed all 12 items on the synthesized netlist of
  run 51, a new build of the same RTL and flow, from the three random starts and all ones. No
  final netlist has been simulated with it, so the row stays until a sign-off run of a layout.
- electrical: one scan input, `u_core.u_collector.gen_operand[3].operand[62]$_DFF_P_/SI`, has a
  slew of 0.3219 ns at SS against 0.32 ns in both modes. The ECO repairs slew before its route, and
  the route left this net over.

`signoff run --release` was not run, since its bars allow nothing open. No ECO script or patch was
retired: the flow's ECO stage (`flow/eco.tcl`, with `tap_trim.tcl` and `branch_trim.tcl`) runs in
every build. The last signed-off release is 1.1 (`c16c8d9`, runs 48 and 49), of the RTL before
`cb1a2bd`; its records stay in `runs/`.

Run 51, `make flow` in a clean clone of `e8832ea` on a new machine at the pinned 8 threads, is the
same RTL and flow with the final report's slew repair. It repeated every figure of run 50 that it
reached, through the route and the ECO (its route at zero violations after 12 iterations); the
final report's slew repair made one threshold swap and left no pin over its slew limit. It was
stopped in the rest of the final report (`runs/floorplan-candidates.rst`, section 37): it has no final
database, views or sign-off run, and no figure below is its.

The outline is the one that the 48% derivation gave: a die of 242.136 by 120.960 um (29,288.8
um2) and a core of 239.976 by 118.800 um. The flow uses the paired column plan (columns A and B at
the west edge, C and D at the east edge, one logic region L between B and C, no rows in the
channels beside A and D), with the M7 supply straps kept off the writeback pins.

## Targets and results

The specification's targets are listed below against the figures measured so far. Each figure
names the run that gave it (see `runs/index.rst`). Figures before routing use parasitics
estimated from placement, so they are estimates of what routing will give, and every SRAM figure
rests on the kit's typical-only SRAM view.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | 1.25 ns, slack >= 0 | +18.5 ps in `signoff`'s slack check on the routed design after the ECO, extracted parasitics, every endpoint met. Before the ECO -16.3 ps (TNS -119.6 ps) on the ECO's own extraction | run 50 |
| Ring clock | 10 ns | met after the clock tree | run 15 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +8.8 ps, the worst of every corner and both modes in `signoff`'s slack check, after the ECO's 138 hold buffers | run 50 |
| Cells | about 52,000, ceiling 104,000 | 51,749 standard cells and 8 SRAMs at synthesis; 60,529 placed cells in the routed design, taps and fill excluded | run 50 |
| Lanes | 6 to 8 | 8 | runs 1 and 2 |
| Full-warp issue interval | at most 100% of ceil(16/L) | 100% | bench `test=workload` in run 50's `signoff run` |
| Issue interval of at most L threads | at most 100% of 1 cycle | 100% | bench `test=workload` in run 50's `signoff run` |
| Starting utilization | 48% | 48.06% as derived, frozen with the outline (run 11); 47.92% by that rule with the placed taps, 49.26% over the paired plan's own free core (run 50) | runs 11 and 50 |
| Outline | rectangle about 2:1 | 242.136 x 120.960 um (29,288.8 um2), frozen | run 11 |
| Routing layers | M1 to M7 | M2 to M7. No overflow after global route; 0 violations after 41 detailed-route iterations, and the ECO's route 0 after 12; 894,941 um of wire | run 50 |
| SLVT share | at most 35% of cells | 11.81% of 60,529 cells in the routed design (layout-check's count) | run 50 |
| Clock insertion delay | 350 ps at SS | 349.1 ps routed, extracted (SRAM clock pins from 274.8 ps) | run 50 |
| Clock skew, SRAMs included | 80 ps at SS | 74.3 ps over 8,520 sinks, routed, extracted | run 50 |
| Port registers from the mean arrival | within 30 ps | 28.0 ps, 0 of 2,235 over | run 50 |
| Collector to lane result skew | under 20 ps | 17.8 ps routed after the ECO (means 325.9 and 324.4 ps); 46.6 ps before the ECO's threshold swaps, 16.1 ps after them on the extracted clock | run 50 |
| Static IR drop per rail | 2% at SS, SRAMs at 2 mW | 8.7 mV (1.38%) on the worse rail in `signoff`'s ir check, every M7 strap an ideal supply | run 50 |
| Liberty views against extracted timing | within 10 ps | late and early views at SS, TT and FF, every arc within 0.3 ps of the extracted timing (view-check passes); committed under `views/` | run 50 |
| Two-instance row at SS and FF | setup and hold met | met with run 50's views: worst setup 778.1 ps at SS and 981.5 ps at FF (`pass_valid`), worst hold 178.6 ps at SS and 80.6 ps at FF (`pass_data`) | run 50 |
| Scan shift through every chain | every chain | 9 of 9 chains, 8,737 flops, on the routed netlist | run 50 |
| Four-state reset check | no control output unknown | pass, 0 misses (RTL) | `make xcheck` in run 50 |
| Mutants | 85% of 30 and 70% of 20 in control logic | `signoff`'s mutants check passes (100% and 100%) | run 50 |
| Coverage | 90% of lines and branches | `signoff`'s coverage check passes (100% and 100%) | run 50 |
| Power | no target | 50.4 mW on the bench's workload at SS (`power_mw=50.352`); the SRAMs' share 34.8 mW (their views' figures and the specification's 2 mW for each, an estimate: the views are typical only) | run 50 |
| DRC, LVS, antennas, full sign-off | SIGNOFF PASS | not met: SIGNOFF FAIL in run 50's `make signoff`, 26 checks passing (DRC, LVS, slack, IR and rebuilt among them); gatesim (power-on on the synthesized netlist) and electrical (one pin's slew 0.3219 ns against 0.32 ns) fail and stand in `signoff/pending`; antenna N/A (no rules in the kit); `signoff run --release` not run | run 50 |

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
`signoff run` with `-j 4`. Runs 40, 41, 44, 48, 49 and 50 ran every stage with the pinned 8. `make signoff` runs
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
| `views/` | the LEF abstract and the Liberty views at SS, TT and FF (late and early) of run 50, generated by `make views` and copied by `make publish-views`; `signoff` confirms that a build gives them again |

## Open items

- Power-on: the block relies on the power-on order that the interface specification (section 9)
  states. If `rst_n` is released before the ring node's reset has taken effect, a request that the
  ring node raises from its power-up state can reach the running core and change its
  configuration; the RTL has no guard against it, and run 50's gatesim miss above was such a case.
- The ECO repairs slew before its route and does not time the routed result, so a net that its
  route changes can end over the limit: run 50 left one scan input at 0.3219 ns against 0.32 ns
  (second item of the sign-off misses above), which the flow's final report shows as well
  (321.88 ps). The final report now first swaps the driver of each pin over its slew limit to its
  faster threshold twin, which keeps every wire (`flow/final_swap.tcl`). Run outside the flow on
  run 50's filled database, it made one swap (`u_core.u_export_buffer.exp_data[462]`, SDFHx1 from
  L to SL) and left no pin over, and in run 51's final report it made the same swap with the same
  outcome. No sign-off run has judged its result.
- The ECO's router stops with DRT-1231 (a pin without access point) on nets that the ECO does not
  change: at `u_core.u_wb_buffer.gen_payload[0].row[155]$_DFF_P_/SE`
  (`scan_en_tree_0_0_3_2_2_net`) in runs 42, 43, 44, 47 and 48, and at
  `u_core.u_merge.gen_half[0].last_half[2]$_DFF_P_/D` (`u_core.merge_row[2]`) in router
  iteration 1 of run 50's ECO. The cause of the first is traced (`runs/floorplan-candidates.rst`,
  section 34): the net's wire is split, with a truncated end, at x = 103.740 um on the pin's own
  M2 bar, a boundary of the router's first-iteration worker boxes, and all of the pin's access
  points lie east of it, so the worker west of the boundary takes in the pin and finds no access
  point in its box. `scripts/access_trace.py` lists such pins on a routed database: exactly that
  one on run 48's, and none on run 50's, so the second stop is not of that kind and is not traced.
  The flow finds such nets by probe routes, each in a session of its own and of as many iterations
  as the ECO's own route, and drops their wires before its route. In run 50 the first probe
  stopped in iteration 1 and the second ran through (12 iterations, 34 min), so the ECO stage took
  1 h 45 min, of which 44 min were its own route of the same 12 iterations.
- The ECO's threshold swaps must come before any edit by the resizer in its session: once
  `insert_buffer` has run, a swap makes the timer estimate the nets on the swapped pins again,
  and a parent net then read no wire at all (section 32 of `runs/floorplan-candidates.rst`). The
  swaps therefore run first, and the parasitics are set up again after them, because the
  resizer's next edit otherwise stops with EST-0104 (run 47's first try).
- The clock tree builder balances each operand gate's subtree of the collector and lane result
  registers on its own, so whole subtrees arrive apart (33.6 ps routed before the ECO, each leaf
  net within 1.7 ps). The ECO's threshold swaps correct that after routing; the tree itself is
  not built to the 20 ps budget.
- Hold at FF is +8.8 ps after the ECO (run 50). The ECO repairs hold to a 10 ps margin on its
  own extraction before its route; the flow repairs hold to 10 ps at global route, and a larger
  margin there buffers thousands of scan inputs (6,306 buffers at 20 ps, first router iteration
  126,674 against 59,182, run 40).
- Starting utilization: the outline was sized for 48% (47.92% by that rule with the real taps in run 50).
  In the paired plan the halos of columns B and C no longer overlap, so the same cells and taps
  take 49.26% of the plan's own free core (run 50). The layout check holds the outline to its rule and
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
- `signoff`'s ir check judged the present grid on run 36's, 41's, 44's, 48's and 50's routed
  databases: 1.38% (8.7 mV) on each, pass.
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
- CI passed in 947 s on a clean clone of `5411ce0` beside run 51's clock tree and global route,
  and in 1,308 s on `8cfd513` beside run 50's third ECO, over its 20-minute aim; its time depends
  on what runs beside it. Timing- and routability-driven global placement is its longest step.
- The ring test's million discarded writebacks add 7 s on the RTL. `signoff`'s gatesim check,
  which runs each test on the synthesized and the final netlist from four starts, took 1,338 s
  with `-j 8` in run 50.
- The shift-mode CI report waives 11,072 endpoints that it finds unconstrained, each launched from
  behind a clock gate: OpenSTA passes no clock edge through an ICG whose scan enable is held at 1.
  Each is listed with its launching register, and `signoff` times them in its own run.
- The four-state check runs on the RTL only. On a Yosys netlist, with a testbench that released
  the core reset before the ring reset took effect, the ring domain's request flop stayed unknown
  after the core's reset had ended, and X-pessimism spread it. The testbench now follows the
  power-on order of the interface specification (section 9); it has not been run on a netlist
  since.
- The flow targets keep a SHA-256 manifest of each stage's inputs (`scripts/stage_stamps.py`) and
  date a kept result up to date when its inputs are unchanged. In run 17's clone it stamped the 17
  stages through placement after each pull and reran only the stages whose inputs had changed.
  A run stopped by a signal saves no manifest, so its finished stages stop the next run until
  `stage_stamps.py save` records them or they are removed. Command-line settings such as
  `DONT_USE_CELLS` and `NUM_CORES`, and ORFS's own scripts, are not among the hashed inputs.
