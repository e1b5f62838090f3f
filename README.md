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
118.800 um. The flow has placed it, built the clock tree and routed it globally; detailed routing, GDS
and the whole `signoff run` on the routed design are the open part of the first full pass.

## Targets and results

The specification's targets are listed below against the figures measured so far. Each figure
names the run that gave it (see `runs/index.rst`). Figures before routing use parasitics
estimated from placement, so they are estimates of what routing will give, and every SRAM figure
rests on the kit's typical-only SRAM view.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | 1.25 ns, slack >= 0 | +7.0 ps after the clock tree and repair, placement parasitics, one corner a session (run 13, the tree of run 14: -45.6 ps) | run 15 |
| Ring clock | 10 ns | met after the clock tree | run 15 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +9.7 ps after 4,366 hold buffers (run 13: -12.0 ps) | run 15 |
| Cells | about 52,000, ceiling 104,000 | 52,032 standard cells and 8 SRAMs at synthesis | run 11 |
| Lanes | 6 to 8 | 8 | runs 1 and 2 |
| Full-warp issue interval | at most 100% of ceil(16/L) | 100% | bench `test=workload`, CI at `bf69436` |
| Issue interval of at most L threads | at most 100% of 1 cycle | 100% | bench `test=workload`, CI at `bf69436` |
| Starting utilization | 48% | 48.06% as derived, frozen with the outline | run 11 |
| Outline | rectangle about 2:1 | 242.136 x 120.960 um (29,288.8 um2), frozen | run 11 |
| Routing layers | M1 to M7 | M2 to M7; global-route overflow 0 after 30 congestion iterations (31 minutes) | run 14 |
| SLVT share | at most 35% of cells | 11.98% of 59,358 cells after the clock tree | run 13 |
| Clock insertion delay | 350 ps at SS | 324.1 ps (run 13: 363.9 ps) | run 15 |
| Clock skew, SRAMs included | 80 ps at SS | 55.5 ps (run 13: 88.8 ps) | run 15 |
| Port registers from the mean arrival | within 30 ps | 17.2 ps (run 13: 40.9 ps) | run 15 |
| Collector to lane result skew | under 20 ps | 20.5 ps, 0.5 ps over (run 13: 19.4 ps) | run 15 |
| Static IR drop per rail | 2% at SS, SRAMs at 2 mW | not yet on the routed design | |
| Liberty views against extracted timing | within 10 ps | inputs within 0.2 ps; earliest clock-to-output 11 to 25 ps off, latest on `exp` 18 to 24 ps off (placement parasitics) | run 13 |
| Two-instance row at SS and FF | setup and hold met | met: worst hold 171.3 ps at SS and 78.6 ps at FF on `pass` (placement parasitics) | run 13 |
| Scan shift through every chain | every chain | 9 of 9 chains, 8,737 flops | run 13 |
| Four-state reset check | no control output unknown | pass, 0 misses | `make xcheck`, `d8b22d1` |
| Mutants | 85% of 30 and 70% of 20 in control logic | 100% and 95% | CI at `bf69436` |
| Coverage | 90% of lines and branches | passes (100% of 512 lines and 197 branches at `11d6296`) | CI at `bf69436` |
| DRC, LVS, antennas, full sign-off | SIGNOFF PASS | not yet | |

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

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog 13, OpenSTA (`sta`) and Python 3 with pytest (Debian's
`python3-pytest`, which `.ci/run` installs). Only SIGNOFF PASS from `signoff` counts as signed
off. The flow runs with 4 threads up to placement and 10 after it in the figures below, and repeats
exactly at a fixed thread count.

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

- The first full pass (run 14) routed globally with no overflow, but the repair that follows
  global routing took about 50 minutes and its incremental global route did not end within the
  session, so detailed
  routing, the GDS, the routed figures and a whole `signoff run` of the routed design are still
  to come (`runs/first-pass.rst`). `make signoff` runs all of it from a clean checkout.
- The clock-tree hooks of `caea3bb` gave some feeder, tap, branch and delay nets the names of
  their buffers, which Verilog does not allow. Run 14's database keeps the clash, so `signoff`'s
  equivalence, RTL, structure, crossing and gate-level checks could not read its netlist (listed
  in `signoff/pending`). The hooks are fixed and `make layout-check` now fails on such a clash.
- The routed pass carries run 13's clock tree, which misses insertion delay (363.9 ps), skew
  (88.8 ps) and the port spread (40.9 ps), and whose timing, read one corner a session, misses
  setup at SS by 45.6 ps and hold at FF by 12.0 ps. The flow now builds run 15's tree, which meets
  all of them but the EX-branch skew (20.5 ps against 20) at the clock-tree stage, and has not been
  routed (`runs/clock-tree.rst`).
- The Liberty views miss the 10 ps check on clock-to-output arcs: `write_timing_model` writes one
  value for each arc, which lies 11 to 25 ps above the earliest arrival at the port, so a top
  would read hold optimistically from them.
- Global routing needs the full 30 congestion iterations over the hot spot at column C's pin edge
  and the north strip above the central columns, and the detours cost timing
  (`runs/congestion.rst`). Spreading the crossing buses over the column height is the next
  floorplan change.
- Two mutants of the default draw survive: bit 20 of the discarded-writeback counter, which a
  short run cannot reach, and the load enable of the last-written register, which changes nothing
  at the ports.
- CI took 27 to 34 minutes on clean checkouts (`bf69436`, `3203b4a`, `5c1ac91`), over its
  20-minute aim, because timing- and routability-driven global placement alone takes 16 to 20.
- The shift-mode CI report waives 11,072 endpoints that it finds unconstrained, each launched from
  behind a clock gate: OpenSTA passes no clock edge through an ICG whose scan enable is held at 1.
  Each is listed with its launching register, and `signoff` times them in its own run.
- The four-state check runs on the RTL. On a Yosys netlist the ring domain's request flop stays
  unknown until the ring reset takes effect, about 20 ns after the core reset in that testbench,
  and X-pessimism spreads it. In hardware the core's armed flag discards such a request.
- The flow targets now keep a SHA-256 manifest of each stage's inputs
  (`scripts/stage_stamps.py`) and date a kept result up to date when its inputs are unchanged, so
  a fresh checkout does not rebuild from synthesis. It was shown on a scratch copy with stand-in
  results, and CI runs it on a clean build, but it has not yet met a kept full build. Results that have no manifest stop the flow
  until they are removed. Command-line settings such as `DONT_USE_CELLS` and ORFS's own scripts
  are not among the hashed inputs.
