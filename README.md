# Quinebaug-CRF

Quinebaug-CRF is the compacting register file and INT32 execution sub-partition of a ray-tracing
shader core, hardened as one flat ASAP7 macro (`crf`) at 800 MHz. A warp has 16 threads of 32
bits. The block reads its operands from four banks of two 64x256 SRAMs, packs the active threads
of each instruction into eight lanes, executes add, subtract, compare, minimum and maximum, logic
and shift operations, and merges the results back into thread order. A 512-bit export port and a
512-bit masked writeback port serve the shared load-store and ray-intersection unit, and a 272-bit
return path and a register ring pass through from west to east, so that four instances abut in a
row.

![Placed crf, SRAM columns A to D and the standard-cell regions](runs/crf_placed.png)

The design is not signed off. It has been synthesized, floorplanned and placed; clock tree,
routing and sign-off are still to come.

## Targets and results

The specification's targets are listed below against the figures measured so far. Each figure
names the run that gave it (see `runs/index.rst`); "not yet" means that no run has measured it.
Placed timing uses ideal clocks and parasitics estimated from placement, so it is an estimate of
what routing will give, and every SRAM figure rests on the kit's typical-only SRAM view.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | 1.25 ns, slack >= 0 | +32.3 ps after detailed placement, TNS 0 | run 5 |
| Ring clock | 10 ns | met at placement (slack above 5 ns) | run 3 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | -14.4 ps before the clock tree (SRAM write-data pins) | run 5 |
| Cells | about 52,000, ceiling 104,000 | 51,759 standard cells and 8 SRAMs at synthesis | run 1 |
| Lanes | 6 to 8 | 8 | run 1 and 2 |
| Full-warp issue interval | at most 100% of ceil(16/L) | 100% | bench `test=workload`, 9c9fb51 |
| Issue interval of at most L threads | at most 100% of 1 cycle | 100% | bench `test=workload`, 9c9fb51 |
| Starting utilization | 48% | 47.92% as derived | run 5 |
| Outline | rectangle about 2:1 | 242.352 x 121.230 um (29,380 um2) | run 5 |
| Routing layers | M1 to M7 | M2 to M7 set; global route overflows (26,076 after 2 iterations) | run 6 |
| SLVT share | at most 35% of cells | 10.97% of 54,364 placed cells | run 5 |
| Clock insertion delay and skew | 350 ps and 80 ps at SS | not yet (no clock tree) | |
| Port registers from the mean arrival | within 30 ps | not yet | |
| Static IR drop per rail | 2% at SS, SRAMs at 2 mW | not yet (a trial estimate read 1.5 to 1.6%) | |
| Liberty views against extracted timing | within 10 ps | not yet | |
| Two-instance row at SS and FF | setup and hold met | not yet | |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | CI, 9c9fb51 |
| Coverage | 90% of lines and branches | 100% of 512 lines, 100% of 197 branches | `signoff --only coverage`, 11d6296 |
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
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and the project's floorplan, pin, power-grid, scan and report hooks |
| `scripts/` | the project's own checks |
| `signoff/` | the locked limits and the sign-off configuration |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- The clock tree, routing, GDS, the hand-off views and a whole `signoff run` have not been made,
  so nothing is signed off and RTL freeze has not been declared.
- Global routing of the first placement overflows over the central SRAM columns, because the
  placer gathers the nets that cross them into a 20 um band (`runs/congestion.rst`). The crossing
  buses must be spread along the columns before detailed routing.
- The four-state reset check cannot run, because Icarus Verilog 13 does not compile some of the
  RTL's SystemVerilog forms. It stands in `signoff/pending` under `xcheck`.
- Two mutants of the default draw survive: bit 20 of the discarded-writeback counter, which a
  short run cannot reach, and the load enable of the last-written register, which changes nothing
  at the ports.
- CI took 37 and 46 minutes on a clean checkout, over its 20-minute aim, because timing- and
  routability-driven global placement alone takes 21.
- The shift-mode CI report waives 11,072 endpoints that it finds unconstrained, each launched from
  behind a clock gate: OpenSTA passes no clock edge through an ICG whose scan enable is held at 1.
  Each is listed with its launching register, and `signoff` times them in its own run.
