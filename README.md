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
118.800 um. The flow has run once from synthesis to GDS (run 18, `make signoff NUM_CORES=11`):
two detailed-route iterations, the ECO, one ECO route iteration, fill, the final report and the
GDS. The design is dirty: 303,747 detailed-route violations and -1,968.6 ps of setup slack at SS
after the ECO. The `signoff run` after the flow was stopped at the end of the session after 13 of
its checks, so its verdict, the own checks and the views of the routed design have not run
(`runs/routed-pass.rst`, section 5).

![crf routed (run 18), the flow's routing image; white crosses are violation markers](runs/crf_routed.png)

## Targets and results

The specification's targets are listed below against the figures measured so far. Each figure
names the run that gave it (see `runs/index.rst`). Figures before routing use parasitics
estimated from placement, so they are estimates of what routing will give, and every SRAM figure
rests on the kit's typical-only SRAM view.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 40 ps setup uncertainty | 1.25 ns, slack >= 0 | +7.0 ps after the clock tree and repair, placement parasitics, one corner a session; -1,418.5 ps with global-route parasitics before any repair of the detours (run 17); -1,968.6 ps (TNS -1,524.6 ns) in the final report after the ECO, extracted parasitics (run 18) | run 15, run 18 |
| Ring clock | 10 ns | met after the clock tree | run 15 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +9.7 ps after 4,366 hold buffers; -196.3 ps with global-route parasitics (run 17); +1.3 ps in the final report after 3,523 ECO hold buffers (run 18) | run 15, run 18 |
| Cells | about 52,000, ceiling 104,000 | 52,032 standard cells and 8 SRAMs at synthesis | run 11 |
| Lanes | 6 to 8 | 8 | runs 1 and 2 |
| Full-warp issue interval | at most 100% of ceil(16/L) | 100% | bench `test=workload`, CI at `bf69436` |
| Issue interval of at most L threads | at most 100% of 1 cycle | 100% | bench `test=workload`, CI at `bf69436` |
| Starting utilization | 48% | 48.06% as derived, frozen with the outline | run 11 |
| Outline | rectangle about 2:1 | 242.136 x 120.960 um (29,288.8 um2), frozen | run 11 |
| Routing layers | M1 to M7 | M2 to M7; global-route overflow 254 after 20 congestion iterations (31 minutes), left to detailed routing: 94,768 violations after its first iteration, 40,917 after its second, 303,747 after the ECO's route of 15,124 changed nets | runs 17 and 18 |
| SLVT share | at most 35% of cells | 11.98% of 59,358 cells after the clock tree | run 13 |
| Clock insertion delay | 350 ps at SS | 324.1 ps (run 13: 363.9 ps) | run 15 |
| Clock skew, SRAMs included | 80 ps at SS | 55.5 ps (run 13: 88.8 ps) | run 15 |
| Port registers from the mean arrival | within 30 ps | 17.2 ps (run 13: 40.9 ps) | run 15 |
| Collector to lane result skew | under 20 ps | 20.5 ps, 0.5 ps over (run 13: 19.4 ps) | run 15 |
| Static IR drop per rail | 2% at SS, SRAMs at 2 mW | not yet on the routed design | |
| Liberty views against extracted timing | within 10 ps | late and early views within 0.1 ps at SS, TT and FF (placement parasitics, no extracted SPEF yet) | run 15 |
| Two-instance row at SS and FF | setup and hold met | met: worst setup 694.0 ps (SS), worst hold 159.0 ps at SS and 72.2 ps at FF on `pass`, hold from the early views (placement parasitics) | run 15 |
| Scan shift through every chain | every chain | 9 of 9 chains, 8,737 flops | run 13 |
| Four-state reset check | no control output unknown | pass, 0 misses | `make xcheck`, `d8b22d1` |
| Mutants | 85% of 30 and 70% of 20 in control logic | 100% and 100% | `make bench` at `7629746` |
| Coverage | 90% of lines and branches | 100% of 526 lines and 197 branches | `make bench` at `7629746` |
| DRC, LVS, antennas, full sign-off | SIGNOFF PASS | not yet: `signoff run` on run 18's GDS stopped after 13 checks (lock, placement, size, grid, design, structure, macros, bench, coverage, crossings, equiv, mutants pass; antenna N/A); routing, drc and slack would fail on the violations and slack above | run 18 |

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
off. The flow is set to 8 threads (`NUM_CORES` in `flow/config.mk`), and repeats exactly at a fixed
thread count: run 17's synthesis, floorplan, placement and clock tree, made with 8, equal run 11's
and run 15's byte for byte. Run 17 ran global and detailed routing with 13
(`make signoff NUM_CORES=13`).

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

- `make signoff` ran its flow end to end once (run 18), dirty: the flow stops the detailed router
  after two iterations (`flow/route.mk`, 40,917 violations left) and the ECO's route after one,
  which left 303,747 violations on the 15,124 nets that the ECO changed and their neighbours.
  Setup slack at SS after the ECO is -1,968.6 ps (TNS -1,524.6 ns). The `signoff run` after the
  flow was stopped at the end of the session after 13 checks, so rtl, gatesim, routing, drc, lvs,
  power, ir, timing and the project checks have no verdict on the routed design; the own checks
  (scan shift, four-state, clock, layout, views, view check, row check) and the hand-off views
  have not run on it, and `runs/signoff.csv` has not been recorded.
- The crowding at the SRAM pin edges and over the central columns is the cause of both the
  router's counts and the detours. Each SRAM has 256 read-data and 256 write-data pins on every
  M4 track of its pin edge, and 889 nets cross the central columns, 216 of them within
  10 um (about 148 M6 tracks). A placement trial with keep-outs beside the pin bands had not
  given a figure when the session ended (`runs/routed-pass.rst`, section 6). Spreading the
  crossing buses and giving the pin bands room to escape needs a new placement.
- The collector-to-lane-result skew of run 15's tree, which run 17 builds again unchanged, is
  20.5 ps against 20 at the clock-tree stage.
- The last-row load mutant of `crf_issue` is set aside by `signoff` without proof in the default
  draw. `scripts/prove_last_load.tcl` compares `crf_core` with and without it: the bounded check
  passes and the proof fails on a mutant that drops a real load, but its induction had not ended
  after 70 minutes, so the proof is undecided.
- CI took 27 to 43 minutes on clean checkouts (`bf69436`, `3203b4a`, `5c1ac91`, and `eadb5bb`
  and `7629746` beside a routing run), over its 20-minute aim, because timing- and routability-driven
  global placement alone takes 16 to 20. The ring test's million discarded writebacks add 7 s
  on the RTL, and in `signoff`'s gate-level check 52 s a run on the synthesized netlist and about
  590 s on the clock-tree netlist, which took that check to 32 minutes with 2 threads.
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
