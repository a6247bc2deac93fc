# Gunnison-PIC

Gunnison-PIC is a two-stage soft partial interference canceller for a WCDMA
uplink receiver. For each 512-chip window of two antennas at two samples a
chip it takes the RAKE receiver's finger list and first-pass symbols,
regenerates and subtracts every user's signal twice (stage 1 from the RAKE's
symbols, stage 2 from tanh soft decisions), and returns the cleaned residual
to the secondary RAKE and the final soft symbols to the decoder. It is built
on IHP SG13G2 (the `ihp-sg13g2` kit) at 138.24 MHz as a top level `pic_top`
with four copies of the hardened engine `pic_engine` and 20 SRAMs.

![pic_top after the kit-update ECO](runs/pic_top_eco.png)

*pic_top after the kit-update ECO (run r32): engines 0 to 2 on the west
leg, engine 3 mirrored in the southeast corner, the top SRAMs under the
notch, and the hub logic around the inside corner and up the corridor.*

## Status

The design is **not signed off**. The engine gives `SIGNOFF PASS
pic_engine` (run r30) and, after the kit-update ECO, `SIGNOFF PASS
pic_engine_eco` (run r31). The top misses setup at the slow corner and
has one LVS short (run r30, below). Its first `signoff run` on r30 ended
`SIGNOFF FAIL pic_top`, with slack open and two faults of the pending
list itself: the LVS short was not yet on it, and the port-skew row of
r28 no longer failed. With both rows corrected, the whole run repeated
on the same database ends `SIGNOFF OPEN pic_top` (29 passed; open: lvs,
slack). The top's ECO runs on r30's routed database all the same (run
r32): it closes the shift-mode miss, but setup at func slow stays at
-0.415 ns and the LVS short is carried over, so its sign-off ends
`SIGNOFF OPEN pic_top_eco` (30 passed; open: lvs, slack).

Run r30 rebuilt both levels on commit 7b9000d (the engine) and 6570a85
(the top, with the RTL changes tabled below): the engine to GDS and views
in 21 minutes, the top in 1 h 25 min (detailed route 2,432 s), with 4
threads a step and 8 for the top's detailed route. What changed against
run r28:

- The flow now times every corner as sign-off does: estimates with a
  wire capacitance for each corner, calibrated on r28's extraction, and
  after routing the extracted SPEF scaled to each corner and one timing
  session for each mode and corner. On r28's databases and on r30's
  engine the flow's final figures equal sign-off's to 0.1 ps (run r30's
  record).
- Setup repairs keep 0.2 ns for the kit update, whose 8% on Metal1 to
  Metal5 cost r28 0.16 ns (engine) and 0.19 ns (top).
- The top's scan chains keep each clock gate's flops together and start
  and end on root-branch flops, and the routed repair gives no useful skew
  to a gate that clocks a port-path register. Hold buffers at the top fell
  from 6,554 (r28; 2,817 of them on scan hops) to 1,754 (117 on scan
  hops), and the port-skew miss of r28 is gone
  (`scripts/check_skew_buffers.tcl` passes on r30, fails on r28).
- Three RTL restructures without added latency (below) removed r28's
  worst paths.

Open at the top (run r30; the flow's final report and sign-off agree to
0.1 ps on it):

- Setup -0.405 ns at func slow (TNS -3.86 ns, 29 endpoints), at the
  combiner's sum array (`sum_quad[155]`, `[128]`, `sum_real[180]`). The
  paths start at the engines' partial-sum outputs: `u_engine2/prt_valid`
  leaves the engine 4.53 ns after the edge, crosses the corridor through
  three `buf_8` repeaters (0.79 ns) and reaches a gate whose output wire
  across the hub takes 1.0 ns, which a larger gate does not shorten (tried
  on the ECO'd database); the 26-bit sum then takes 3.3 ns. The engine
  buses need repeaters placed by design and the hub's gating placed near
  them; the routed repair cannot rebuffer (RSZ-0075).
- Setup -0.652 ns in shift slow on the test-mode reset path: `rst_n`
  through the test bypass multiplexer and a fan-out tree of `buf_2` and
  `buf_4` to the flops' reset pins, against its 3.6 ns bound. r28 met it
  by 0.159 ns; the tree's buffers are not sized for it in the flow, which
  times the functional reset only.
- LVS: one short between `net13630` and `_31488_`, which the router,
  sign-off's routing trace and the kit's DRC deck do not flag, and which
  a KLayout connectivity trace of the layout around both nets does not
  reproduce; not yet located (run r30's record).
- Flat timing reads the same sum-array paths; with the port budgets now
  counted from the top's own registers and each corner's SPEF, it agrees
  with the top's sign-off on r28's databases.
- The top's logic is 40,972 cells after the RTL changes against the
  plan's 15,000 (the specification's sign-off size allows 45,000); the
  engine's is 21,130 against 17,000. Neither was padded or cut.
- Mutant survivors on the default draw (r30: 29 of 30 and 18 of 20
  caught, with one proved equivalent in each draw; numbered by the RTL's
  lines): mutant 93, a step condition of the
  finger-delay minimum whose value is read only where the design gives
  the same one; mutant 6, an APB start condition
  that only re-captures inputs which the APB protocol keeps stable during
  an access; and mutant 95 (94 before the RTL changes), a coefficient-write condition in
  `engine_symbol` for local symbol 0, which is always the first product of
  a finger and lands no later than the cycle in which the finger can
  first start. No legal stimulus at the ports tells any of them from the
  design; the design review gives the argument for each. Engine 3's reset
  synchroniser stage (mutant 29) is caught by the core reset inside a D1
  pass in the bench run core_reset.

## RTL freeze

The RTL is frozen at commit 5b0fec2, the last change that a run called for
(the scheduler's amplitude saturation, run r11). From there on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. Seven changes have been made since, in the scheduler and the
combiner:

| commit | change | reason |
|---|---|---|
| fdbed88 | the code base is registered a cycle ahead of the first descriptor issue | the code-state wrap needed 7.6 ns of logic in the routed top (run r18) |
| 8ea8448 | the slot select of the stage-1 amplitude follows the multiply | worst setup path of run r23 (-0.662 ns), through the select's fan-out into the multipliers |
| 26d5bfa | the engines' code starts are registered and stepped by one segment an issue | the code-state wrap again, 7.7 ns after the tree in run r26 |
| b903e8a | the combiner's column selects are decoded before their registers, one copy for each half of each sum | worst setup path of run r28's sign-off (-0.474 ns), `route[1]` into `sum_real[155]` |
| a6727cc | the finger-delay minimum and maximum take one word a prep step | run r28's sign-off, `word[6]` into `delay_max[7:5]` (-0.370 ns) |
| 97ea0f2 | the amplitude product reads registered entries and precomputed multiples of the stage weight | run r29's sign-off (-0.749 ns on `entry_select` into `amplitude_change`), which needed useful skew that broke port skew |
| cd7f470 | the engine drives `prt_data` to zero between words, and the combiner adds it without gating by `prt_valid` | run r30's sign-off (-0.405 ns), `u_engine2/prt_valid` through a gate whose output crosses the hub into `sum_quad[155]` |

Each was checked by the bench against the model. 26d5bfa adds one cycle
to a window (16,989 cycles); the last three add none, and the turnaround
stays at 12 cycles. 97ea0f2's multiply was also proved equal to the old
one for every input by a SAT proof in Yosys (outside the repository's
scripts); the bench alone does not see a one-LSB rounding error in it.

## Targets and results

Figures come from the runs named (see `runs/runs.rst`); r30 is the frozen
design at commit 6570a85 (top) and 7b9000d (engine), r31 and r32 its
kit-update ECO at commit 33a2ba6.

| target | limit | measured | run |
|---|---|---|---|
| window throughput | 18,432 cycles a window | 16,989 cycles at 32 users, SF 64 | bench workload, r30 |
| stage turnaround | at most 12 cycles | 12 | bench, all runs, r30 |
| residual update, read to write-back | at most 4 cycles | 3 in every engine and pass next to a stream access | `make update_latency`, RTL of r30 |
| engine setup, slow, 5% OCV, 0.22 ns | slack at least 0 | +0.450 ns; +0.399 ns under the update | r30; r31 |
| engine hold, fast, 50 ps | slack at least 0 | +0.059 ns; +0.069 ns under the update | r30; r31 |
| engine start utilization | 54% | 53.9% | r30 |
| engine outline | at most 1,094,800 um2, 1:1.3 | 1,191.84 x 918.54 um (1,094,750 um2) | r30 |
| engine static IR drop | at most 1.5% (half of 3%) | passes `signoff` ir (figures in its report) | r30, r31 |
| engine DRC, LVS | clean | 0 markers, LVS pass | r30, r31 |
| top setup, slow, 5% OCV, 0.22 ns | slack at least 0 | -0.405 ns func (29 endpoints), recovery -0.652 ns shift; -0.415 ns func and +0.064 ns shift under the update | r30; r32 |
| top hold, every corner, 50 ps | slack at least 0 | +0.033 ns; +0.037 ns under the update | r30; r32 |
| top port skew, registers on port paths | within 0.5 ns of the mean (with macros) | met (no port-path register behind a skew buffer) | r30, r32 |
| top slew, capacitance, fanout | within the cells' limits | met | r30, r32 |
| top routing, antennas | clean | 0 router violations, 0 antenna violations | r30 |
| top LVS | clean | one short, `net13630` with `_31488_` | r30 |
| top outline | at most 9,514,100 um2 | 3,084.48 um notched square | r30 |
| channels between engines | at most 25 um | 22.68 um (engines 0 to 2) | r30 |
| flow against sign-off | within 30 ps at every mode and corner | equal to 0.1 ps at both levels | r30 (also on r28's databases) |
| ECO: withdrawn cells | 0 at either level | 0 | r31, r32 |
| ECO: instances changed | at most 10% a level | engine 0.007%, top 0.239% | r31, r32 |
| ECO: outline, macros, pins | unchanged | unchanged (`check_eco` and sign-off's frozen check) | r31, r32 |
| coverage | 90% lines and branches | top 99.1% lines, 96.6% branches | r30 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 18 of 20 caught; survivors 6, 93 and 95, each argued unobservable at the ports | r30 |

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
| `scripts/` | the project's own checks: floorplan and pins, scan shift, four-state reset, flat timing, IR-drop share, latency, skew buffers at port registers, the kit update's copies, the ECO's targets; the RC calibration and the hold-buffer count |
| `eco/` | the kit update (withdrawn cells, capacitance factor), the generator of its run-time copies, and the ECO script |
| `signoff/` | sign-off configurations of the frozen design and of its ECO, the specification's limits for both levels, and the open items |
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
| `make finish LEVEL=pic_engine` | clock tree, routing, the routed repair rounds where the level has them (`make repair`), fill, GDS and the final timing of every mode and corner |
| `make views LEVEL=pic_engine` | the engine's abstract and timing views for the top, one corner a session |
| `make kit_update`, `make check_kit_update` | the kit update's scaled copies of the extraction rules (one for each corner), technology LEF and layer RC under `build/kit_update/`, and their check against the kit's files |
| `make eco LEVEL=pic_engine` | the kit-update ECO of a level's frozen routed database in `build/LEVEL_eco/` (the engine first, then the top) |
| `make check_eco LEVEL=pic_top` | withdrawn cells, changed instances, outline, macros and pins of the ECO against its frozen start |
| `make handoff` | the hand-off views of the ECO'd design in `build/handoff/` |
| `make signoff` | both levels to GDS, `signoff run` on each, the own checks, then the ECO at both levels, its sign-off and checks, and the hand-off |
| `make four_state`, `make scan_shift` | four-state reset simulation and scan shift through every chain (Icarus, kit cell models) |
| `make flat_timing` | both levels' final netlists and parasitics in one STA session a mode and corner, with each engine's bus paths |
| `make check_final`, `make check_ir`, `make update_latency`, `make check_latency`, `make pin_order`, `make check_skew_buffers`, `make hold_buffers` | the targets that `signoff` does not measure, the RAKE-edge pin order, and the hold buffers by class |

`.ci/run` installs what the tests need and runs `make test`. On commit
55bb08b it passed in a fresh clone with an empty `HOME` in 7 minutes
14 seconds.
