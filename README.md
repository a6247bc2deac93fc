# Gunnison-PIC

Gunnison-PIC is a two-stage soft partial interference canceller for a WCDMA
uplink receiver. For each 512-chip window of two antennas at two samples a
chip it takes the RAKE receiver's finger list and first-pass symbols,
regenerates and subtracts every user's signal twice (stage 1 from the RAKE's
symbols, stage 2 from tanh soft decisions), and returns the cleaned residual
to the secondary RAKE and the final soft symbols to the decoder. It is built
on IHP SG13G2 (the `ihp-sg13g2` kit) at 138.24 MHz as a top level `pic_top`
with four copies of the hardened engine `pic_engine` and 20 SRAMs.

![pic_top after routing](runs/pic_top_route.png)

*pic_top after routing and both repair rounds (run r28): engines 0 to 2
on the west leg, engine 3 mirrored in the southeast corner, the top SRAMs
under the notch, and the hub logic around the inside corner and up the
corridor.*

## Status

The design is **not signed off**: the top's `signoff run` ends
`SIGNOFF OPEN pic_top` (28 checks passed; slack and clocks open), with the
setup and port-skew misses below on its open list. The engine
`pic_engine` gives `SIGNOFF PASS pic_engine` in a whole `signoff run`, with the same slack, area and wire length since run r06.

Run r28 rebuilt both levels from an empty build folder on commit f40bfc1
with the steps of `make signoff`, the engine's sign-off and the own checks
run beside the top's build and sign-off rather than after them: the
engine to GDS and its views in 20 minutes, the top to GDS in 2 h 8 min,
the top's `signoff run` in 35 minutes, 3 h 2 min in all on a 15-core
machine with 4 to 8 threads a step. The top's figures equal those of run
r27, the same sources built on an earlier machine. The last whole
`make signoff` in series was run r21 (2 h 53 min, commit a014046, before
the second repair round).

The top `pic_top` is placed, clocked, routed, repaired on its extracted
parasitics in two rounds (`make repair`), streamed to GDS and run through a
whole `signoff run` in both modes. Placement, grid, routing, antennas,
power, static IR drop, crossings, electrical limits, equivalence with the
RTL and with the synthesized netlist, gate-level simulation, DRC, LVS, the
bench, coverage and mutants pass there. What is open (see
`signoff/pending` and runs r27 to r29):

- Setup misses by 0.474 ns at the slow corner on 36 of 17,843 endpoints
  (TNS -5.1 ns). Of the five worst paths in the report, two run from the
  combiner's `route[1]` into its sums `sum_real[155]` and `[154]`
  (-0.474 and -0.412 ns) and three from the scheduler's `word[6]` into
  `delay_max[7:5]` (-0.370 to -0.275 ns); the other endpoints were not
  listed. The repair cannot rebuffer on a routed database (RSZ-0075 under
  the incremental global route), so it sizes, swaps pins and buffers only
  heavily loaded drivers, slow edges and SRAM outputs. Hold and recovery
  pass.
- Port skew: the register `amplitude_change_real[15]`, the head of scan
  chain 5, is clocked 1.206 ns after the mean at the slow corner (limit
  0.5 ns with macros), because the first repair round delays the
  amplitude gate's clock by eight buffers for useful skew. Run r29 bounded
  that chain to two buffers: the register was still 0.517 ns late, since
  its branch of the gated tree is about 0.28 ns late without any skew
  buffer, and setup fell to -0.749 ns on the amplitude product, so the
  change was not kept. The amplitude product needs its own pipeline
  stage, or the chain head a register off this gate.
- Flat timing across both levels reads setup -0.221 ns (the same
  combiner sums; engine 3's outputs -0.066 ns) and hold -0.015 ns at the
  input register `u_rake_in.word[36]`. The engine views written on the
  extracted parasitics (run r24) closed the 0.35 to 0.45 ns gap between
  flat timing and sign-off. The hold miss is on an input port, whose delay
  counts from the register nearest the mean clock arrival; flat timing
  takes that mean over the engines' leaf registers too, so its reference
  differs from sign-off's, which times the engines by their views.
- The kit-update ECO has not started.
- The top's logic is 39,264 cells (run r12) against the plan's 15,000 (the
  specification's sign-off size is 30,000, with 1.5 times allowed); the
  engine's is 21,130 against 17,000. Neither was padded or cut.
- Mutant survivors on the default draw (`signoff run`, 29 of 30 and 19 of
  20 caught): mutant 6, an APB start condition that only re-captures
  inputs which the APB protocol keeps stable during an access, and
  mutant 94, a coefficient-write condition in `engine_symbol` for local
  symbol 0, which is always the first product of a finger and lands no
  later than the cycle in which the finger can first start. No legal stimulus at the ports tells either from
  the design; the design review gives the argument for each. Engine 3's
  reset synchroniser stage (mutant 29) is caught by the core reset inside
  a D1 pass in the bench run core_reset.
- No bench run puts a stream access next to an R1 read in engines 2 and 3
  (the stream loads the next window from chip 0 as R1 starts); the update
  latency there is measured in R2 only.

## RTL freeze

The RTL is frozen at commit 5b0fec2, the last change that a run called for
(the scheduler's amplitude saturation, run r11). From there on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. Three changes have been made since, all in the scheduler:

| commit | change | reason |
|---|---|---|
| fdbed88 | the code base is registered a cycle ahead of the first descriptor issue | the code-state wrap needed 7.6 ns of logic in the routed top (run r18) |
| 8ea8448 | the slot select of the stage-1 amplitude follows the multiply | worst setup path of run r23 (-0.662 ns), through the select's fan-out into the multipliers |
| 26d5bfa | the engines' code starts are registered and stepped by one segment an issue | the code-state wrap again, 7.7 ns after the tree in run r26 |

Each was checked by the bench against the model; the last adds one cycle
to a window (16,989 cycles).

## Targets and results

Figures come from the runs named (see `runs/runs.rst`).

| target | limit | measured | run |
|---|---|---|---|
| window throughput | 18,432 cycles a window | 16,989 cycles at 32 users, SF 64 | bench workload, r28 |
| stage turnaround | at most 12 cycles | 12 | bench, all runs; `make check_latency`, r28 |
| residual update, read to write-back | at most 4 cycles | 3 in every bank, 3 next to a stream access | `make update_latency`, r28 |
| engine setup, slow, 5% OCV, 0.22 ns | slack at least 0 | +0.276 ns | r28 |
| engine hold, fast, 50 ps | slack at least 0 | +0.021 ns | r28 |
| engine start utilization | 54% | 53.9% | r28 |
| engine outline | 1:1.3 | 1,191.84 x 918.54 um (1.298) | r28 |
| engine static IR drop | at most 1.5% (half of 3%) | 0.063% VDD, 0.051% VSS | r28 |
| engine DRC, LVS | clean | 0 markers, LVS pass | r28 |
| top setup at placement | -0.36 ns or better | -0.321 ns (estimate) | r28 |
| top setup and hold after the clock tree | slack at least 0 | setup -0.565 ns, hold -0.193 ns slow, -0.291 ns fast (estimates, before the repair rounds) | r28 |
| top global route | no overflow | 0 overflowing resources (9 gcells in its congestion report) | r28 |
| top setup, slow, 5% OCV, 0.22 ns | slack at least 0 | -0.474 ns, 36 endpoints, after two repair rounds | r28 |
| top hold, every corner, 50 ps | slack at least 0 | +0.023 ns | r28 |
| top port skew, registers on port paths | within 0.5 ns of the mean (with macros) | 1.206 ns at one register, slow | r28 |
| top slew, capacitance, fanout | within the cells' limits | met | r28 |
| top routing, antennas, LVS | clean | 0 router violations, 0 antenna violations, LVS pass | r28 |
| top DRC | clean | 0 markers | r28 |
| top static IR drop | at most 1.5% (half of 3%) | 0.267% VDD, 0.276% VSS; with the engine 0.330% and 0.327% | r28 |
| top power | | 139.3 mW, the engines' own runs included | r28 |
| channels between engines | at most 25 um | 22.68 um (engines 0 to 2) | r28 |
| ECO: banned cells, changed instances | 0, at most 10% | not run; the banned cells are kept out from synthesis on | |
| coverage | 90% lines and branches | engine 100% lines, 98.8% branches; top 99.1% lines, 96.6% branches | engine r04 run 2; top r28 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 95% (top) | r28 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `pic_pkg.sv` holds `LANES` and the shared constants |
| `model/` | bit-exact reference model in Python, its tests, and the generators of `tests/cases/` and `rtl/pic_tanh_pkg.sv` |
| `tb/` | the self-checking top-level testbench, the four-state reset bench and the update-latency probe |
| `tests/cases/` | stimulus and expected outputs made by the model |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | the make-driven Tcl flow: `common/` stages, `pic_engine/` and `pic_top/` settings, floorplan, grid and clock scripts |
| `mk/` | make targets of the project's own checks |
| `scripts/` | the project's own checks: floorplan and pins, scan shift, four-state reset, flat timing, IR-drop share, latency |
| `signoff/` | sign-off configurations, the specification's limits for both levels, and the open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it at both levels counts as signed off. The flow
uses Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout, Verilator,
Icarus Verilog and the `ihp-sg13g2` kit in `$PDK_ROOT`, with Python 3 and
NumPy for the model and pytest for its tests.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, `signoff` groups lock, design, bench, coverage and mutants, the engine through global placement with its checks, and the early constraint checks of both levels |
| `make place LEVEL=pic_engine` | synthesis, scan, floorplan, grid and placement of a level (`LEVEL=pic_top` for the top) |
| `make gds LEVEL=pic_engine` | clock tree, routing, fill and GDS |
| `make views LEVEL=pic_engine` | the engine's abstract and timing views for the top, one corner a session |
| `make signoff` | both levels to GDS, `signoff run` on each, and the own checks below |
| `make four_state`, `make scan_shift` | four-state reset simulation and scan shift through every chain (Icarus, kit cell models) |
| `make flat_timing` | both levels' final netlists and parasitics in one STA session a mode and corner, with each engine's bus paths |
| `make check_final`, `make check_ir`, `make update_latency`, `make check_latency`, `make pin_order` | the targets that `signoff` does not measure, and the RAKE-edge pin order |

`.ci/run` installs what the tests need and runs `make test`. On commit
8d42b7e it passed in a fresh clone with an empty `HOME` in 7 minutes
39 seconds.
