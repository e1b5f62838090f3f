# Quinebaug-CRF

Quinebaug-CRF is the compacting register file and INT32 execution sub-partition of a ray-tracing
shader core, hardened as one flat ASAP7 macro (`crf`) at 800 MHz. A warp has 16 threads of 32
bits. The block reads its operands from four banks of two 64x256 SRAMs, packs the active threads
of each instruction into eight lanes, executes add, subtract, compare, minimum and maximum, logic
and shift operations, and merges the results back into thread order. A 512-bit export port and a
512-bit masked writeback port serve the shared load-store and ray-intersection unit, and a 272-bit
return path and a register ring pass through from west to east, so that four instances abut in a
row.

![crf routed (run 51): SRAM columns A and B at the west edge and C and D at the east edge, logic region L between them and the north strip, wires on M2 to M7, no violation markers](runs/crf_run51_routed.png)

**Release 1.2 is signed off.** `make signoff SIGNOFF_ARGS="-j 6 --record"` on a clean checkout of
`48cbf86` gave SIGNOFF PASS with every own check passing, and `signoff run --release` on the same
database gave SIGNOFF PASS (run 51, `runs/floorplan-candidates.rst`, section 37). The layout, the
views in `views/` and the figures below are run 51's, of the RTL of `cb1a2bd`.

Run 51 built every flow stage from an empty build in a clean clone, at the pinned 8 threads: the
stages up to fill at `e8832ea` and the final report at `13f1ef6`. At the signed-off commit the
stage manifests (`scripts/stage_stamps.py`) found the inputs of every stage unchanged, so `make
signoff` kept them and took the GDS, the views and every check there. A second clean clone, of
`292d264`, rebuilt synthesis through global route and its repair byte for byte equal to run 51;
its detailed route, ECO and final report were not rebuilt. The design routes to zero violations. The ECO on the routed database swaps 86 clock
buffers of the EX branch to their threshold twins, repairs the setup, hold and slew misses that it
sees on its own extraction, and routes its changes to zero violations. The final report then
extracts the routed wires, judges every net against its max slew, capacitance and fanout limits
at every corner, and swaps the driver of each pin over its slew limit to its faster threshold twin
(`flow/final_swap.tcl`): in run 51 one driver, `u_core.u_export_buffer.exp_data[462]`, from
SDFHx1 L to SL, after which no pin is over. No ECO script or patch is retired: the ECO stage
(`flow/eco.tcl`, with `tap_trim.tcl` and `branch_trim.tcl`) and the final report's swap run in
every build.

The outline is the one that the 48% derivation gave: a die of 242.136 by 120.960 um (29,288.8
um2) and a core of 239.976 by 118.800 um. The flow uses the paired column plan (columns A and B at
the west edge, C and D at the east edge, one logic region L between B and C, no rows in the
channels beside A and D), with the M7 supply straps kept off the writeback pins.

## Targets and results

The specification's targets are listed below against run 51's figures, from `make signoff` and
the release run of release 1.2 unless the row names another run (see `runs/index.rst`). Every
SRAM figure rests on the kit's typical-only SRAM view.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | 1.25 ns, slack >= 0 | +18.5 ps in `signoff`'s slack check on the routed design after the ECO, extracted parasitics, every endpoint met. Before the ECO -16.3 ps (TNS -119.6 ps) on the ECO's own extraction | run 51 |
| Ring clock | 10 ns | met: every `ring_clk` path in `signoff`'s slack check | run 51 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +8.8 ps, the worst of every corner and both modes in `signoff`'s slack check, after the ECO's 138 hold buffers | run 51 |
| Cells | about 52,000, ceiling 104,000 | 51,749 standard cells and 8 SRAMs at synthesis; 60,529 placed cells in the routed design, taps and fill excluded | run 51 |
| Lanes | 6 to 8 | 8 | runs 1 and 2 |
| Full-warp issue interval | at most 100% of ceil(16/L) | 100% | bench `test=workload` in run 51's `signoff run` |
| Issue interval of at most L threads | at most 100% of 1 cycle | 100% | bench `test=workload` in run 51's `signoff run` |
| Starting utilization | 48% | 48.06% as derived, frozen with the outline (run 11); 47.92% by that rule with the placed taps, 49.26% over the paired plan's own free core (run 51) | runs 11 and 51 |
| Outline | rectangle about 2:1 | 242.136 x 120.960 um (29,288.8 um2), frozen | run 11 |
| Routing layers | M1 to M7 | M2 to M7. No overflow after global route; 0 violations after 41 detailed-route iterations, and the ECO's route 0 after 12; 894,941 um of wire | run 51 |
| SLVT share | at most 35% of cells | 11.81% of 60,529 cells in the routed design (layout-check's count) | run 51 |
| Clock insertion delay | 350 ps at SS | 349.1 ps routed, extracted (SRAM clock pins from 274.8 ps) | run 51 |
| Clock skew, SRAMs included | 80 ps at SS | 74.3 ps over 8,520 sinks, routed, extracted | run 51 |
| Port registers from the mean arrival | within 30 ps | 28.0 ps, 0 of 2,235 over | run 51 |
| Collector to lane result skew | under 20 ps | 17.8 ps routed after the ECO (means 325.9 and 324.4 ps); 46.6 ps before the ECO's threshold swaps, 16.1 ps after them on the extracted clock | run 51 |
| Electrical limits (`signoff`'s electrical check) | Liberty's: slew at most 320 ps, each output's max capacitance | 0 pins over in both modes at every corner; worst slew 318.0 ps at SS (`u_core.u_execute.lane_result[185]$_DFF_P_/SI`), worst load 18.6 of 23.0 fF | run 51 |
| Static IR drop per rail | 2% at SS, SRAMs at 2 mW | 8.7 mV (1.38%) on the worse rail in `signoff`'s ir check, every M7 strap an ideal supply | run 51 |
| Liberty views against extracted timing | within 10 ps | late and early views at SS, TT and FF, every arc within 0.3 ps of the extracted timing (view-check passes); committed under `views/` | run 51 |
| Two-instance row at SS and FF | setup and hold met | met with run 51's views: worst setup 778.1 ps at SS and 981.5 ps at FF (`pass_valid`), worst hold 178.6 ps at SS and 80.6 ps at FF (`pass_data`) | run 51 |
| Scan shift through every chain | every chain | 9 of 9 chains, 8,737 flops, on the routed netlist | run 51 |
| Four-state reset check | no control output unknown | pass, 0 misses (RTL) | `make xcheck` in run 51 |
| Gate-level simulation (`signoff`'s gatesim check) | every bench test passes on the synthesized and final netlists | all 12 tests pass on both netlists from random initial states (three seeds) and all ones | run 51 |
| Mutants | 85% of 30 and 70% of 20 in control logic | `signoff`'s mutants check passes (100% and 100%) | run 51 |
| Coverage | 90% of lines and branches | `signoff`'s coverage check passes (100% and 100%) | run 51 |
| Power | no target | 50.2 mW on the bench's workload at SS (`power_mw=50.173`); the SRAMs' share 34.8 mW (their views' figures and the specification's 2 mW for each, an estimate: the views are typical only) | run 51 |
| DRC, LVS, antennas, full sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff` and in `signoff run --release`, 29 checks passing in `make signoff` and 30 in the release run, which also compares the recorded figures (DRC, LVS, electrical, gatesim, slack and IR among them); antenna N/A (no rules in the kit) | run 51 |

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
off. The flow is set to 8 threads (`NUM_CORES` in `flow/config.mk`), and repeats exactly at a
fixed thread count: run 51, from an empty build on another machine, repeated run 50's synthesis,
placement, clock tree, global route, detailed-route counts after each of its 41 iterations and
ECO. `make signoff` runs `signoff run` with `SIGNOFF_ARGS` (`-j 8` unless set) beside the own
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
| `views/` | the LEF abstract and the Liberty views at SS, TT and FF (late and early) of run 51, generated by `make views` and copied by `make publish-views`; `signoff` confirms that a build gives them again |

## Open items

These hold for release 1.2. The run records in `runs/` give the traces and runs behind them.

- Power-on: the block relies on the power-on order that the interface specification (section 9)
  states: `rst_n` is released only after `ring_rst_n` has been sampled low at four rising edges
  of `ring_clk`. If `rst_n` is released first, a request that the ring node raises from its
  power-up state can reach the running core and change its configuration; the RTL has no guard
  against it.
- The final report's repair (`flow/final_swap.tcl`) mends only slew, by threshold swaps that keep
  every wire. A net over its max capacitance or max fanout limit after the ECO's route, or a pin
  still over its slew limit once its driver is SLVT, stops the stage, and would need a new ECO
  round. Its check was seen to stop the stage on a bad input (a fanout limit of 16 set on run
  51's filled database: 1,165 pins named). Run 51's worst slew after it is 318.0 ps against 320.
- The ECO's router can stop with DRT-1231 (a pin without access point) on nets that the ECO does
  not change. One such stop is traced (`runs/floorplan-candidates.rst`, section 34): a net's wire
  split, with a truncated end, on the pin's own M2 bar at a boundary of the router's
  first-iteration worker boxes, with all of the pin's access points on the other side.
  `scripts/access_trace.py` lists such pins on a routed database, and lists none on run 51's, so
  its stop at `u_core.u_merge.gen_half[0].last_half[2]$_DFF_P_/D` (`u_core.merge_row[2]`) in
  router iteration 1 is of another, untraced kind. The flow finds such nets by probe routes, each
  in a session of its own and of as many iterations as the ECO's own route, and drops their wires
  before its route: in run 51 the first probe stopped there and the second ran through (12
  iterations, 44 min), and the ECO stage took 1 h 55 min.
- The ECO's threshold swaps must come before any edit by the resizer in its session: once
  `insert_buffer` has run, a swap makes the timer estimate the nets on the swapped pins again, and
  a parent net then reads no wire at all (`runs/floorplan-candidates.rst`, section 32). The swaps
  therefore run first, and the parasitics are set up again after them, because the resizer's next
  edit otherwise stops with EST-0104.
- The clock tree builder balances each operand gate's subtree of the collector and lane result
  registers on its own, so whole subtrees arrive apart (46.6 ps routed before the ECO in run 51).
  The ECO's threshold swaps correct that after routing; the tree itself is not built to the 20 ps
  budget.
- Hold at FF is +8.8 ps after the ECO. The ECO repairs hold to a 10 ps margin on its own
  extraction before its route, and the flow repairs hold to 10 ps at global route; a larger margin
  there buffers thousands of scan inputs and slows the router (`runs/floorplan-candidates.rst`,
  section 26).
- Starting utilization: the outline was sized for 48% (47.92% by that rule with the placed taps).
  In the paired plan the halos of columns B and C do not overlap, so the same cells and taps take
  49.26% of the plan's own free core. The layout check holds the outline to its rule and reports
  the plan's figure.
- The scan enable has a tree of its own (8,737 register loads and 107 clock-gate enables,
  `flow/scan_tree.tcl`), and the crossings of its two budgets are bounded with both clocks'
  arrivals. At global route the tree is no faster than a chain (500 ps from the port, three
  levels of long wires at 90 to 118 ps each), so the scan enable depends on the bound
  (`runs/floorplan-candidates.rst`, section 15).
- Not traced (`runs/floorplan-candidates.rst`, sections 8, 11 and 13): why the timing at global
  route moves with where the router detours a few long nets, and why one placement changed when
  only the SDC's scan-budget exceptions and comments had changed; the effect of resistance-aware
  layer assignment alone, which no run had without the critical-net order.
- The DRC deck of `signoff` runs on a sample of the die's windows; the other windows are not
  judged. The sampled windows also hold markers of rules that the kit's stock blocks break too
  (48,838 in run 51), which the check does not judge.
- The last-row load mutant of `crf_issue` is set aside by `signoff` without proof in the default
  draw. `scripts/prove_last_load.tcl` proves it equivalent with `scan_en` held at 0, as the
  sign-off configuration holds it for the RTL, in three checks that took 1 min 14 s, and fails on
  mutants that drop a real load. With `scan_en` free the mutant is not equivalent, since an open
  clock gate loads an operand half from that row. An induction over the whole core was stopped at
  its 40-minute limit.
- CI aims at 20 minutes, and its time depends on what runs beside it: 1,022 s alone on a clean
  clone of `fb76281`, 1,076 s on `48cbf86` beside the release run. Timing- and routability-driven
  global placement is its longest step.
- `signoff`'s gatesim check, which runs each test on the synthesized and the final netlist from
  four starts, took 1,704 s with `-j 6` in run 51's signed-off `make signoff`.
- The shift-mode CI report waives 11,072 endpoints that it finds unconstrained, each launched from
  behind a clock gate: OpenSTA passes no clock edge through an ICG whose scan enable is held at 1.
  Each is listed with its launching register, and `signoff` times them in its own run.
- The four-state reset check runs on the RTL only; the gate-level simulation starts the netlists
  from random and all-ones states instead.
- The flow targets keep a SHA-256 manifest of each stage's inputs (`scripts/stage_stamps.py`) and
  date a kept result up to date when its inputs are unchanged. A run stopped by a signal saves no
  manifest, so its finished stages stop the next run until `stage_stamps.py save` records them or
  they are removed. Command-line settings such as `DONT_USE_CELLS` and `NUM_CORES`, and ORFS's own
  scripts, are not among the hashed inputs.
