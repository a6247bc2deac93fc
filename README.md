# Gunnison-PIC

Gunnison-PIC is a two-stage soft partial interference canceller for a WCDMA
uplink receiver. For each 512-chip window of two antennas at two samples a
chip it takes the RAKE receiver's finger list and first-pass symbols,
regenerates and subtracts every user's signal twice (stage 1 from the RAKE's
symbols, stage 2 from tanh soft decisions), and returns the cleaned residual
to the secondary RAKE and the final soft symbols to the decoder. It is built
on IHP SG13G2 (the `ihp-sg13g2` kit) at 138.24 MHz as a top level `pic_top`
with four copies of the hardened engine `pic_engine` and 20 SRAMs.

![pic_top, routed (run r45)](runs/pic_top_r45_route.png)

*pic_top from commit 57882a7 after detailed routing (run r45): engines 0
to 2 on the west leg, engine 3 mirrored in the southeast corner, the top
SRAMs under the notch, and the hub logic around the inside corner and up
the corridor.*

## Status and releases

Release 1.0 is tagged `v1.0` (commit a102054, figures from run r34,
`runs/r34_release_signoff.rst`); it is not signed off, and no later commit
has been released. The design is not signed off.

The hub RTL was repaired after runs r37 and r38, the last in which every
level signed off: design review R-16 to R-20 (edge symbols under moving
finger delays, stale carries of a returning user or of one that replaced
another at its index, lists with N = 0, the torn `USER_HI` read and a user
that breaks the delay-spread rule), and the D2 combine's store write path
was pipelined and its carry add moved to the ungated clock (see the RTL
freeze table). None of these changes touches the engine.

Run r45 (`runs/r45_spread_top.rst`) is `make signoff` of the current RTL
(88a5f71), with the top's last routed repair round and the ECO rounds of
031301c. Both engine configurations sign off. The frozen top fails on one
setup endpoint by 3.4 ps (`sum_quad[154]`, from engine 2's partial sums)
and passes every other check, and flat timing of the frozen hierarchy
reads -0.0295 ns there. The ECO'd top fails setup by 0.086 ns on three
endpoints of the same register group (`sum_quad[232]`), and flat timing of
its hierarchy by 0.113 ns. Every other check passes at both levels and in
the ECO. These paths cross 1.7 mm of the corridor ahead of a 26-bit ripple
add, and sizing does not move them. The last repair round and the ECO
rounds therefore delay the capturing registers' clocks as far as their
hold allows (031301c), which took the frozen top from -0.449 ns to -0.0034
ns. On a copy of the ECO's second round, letting that skew go below the
hold bound where the register's hold path can be delayed alone took the
round to -0.012 ns (commit 1baf5ba, not yet laid out).

| configuration | run r45 (88a5f71, flow 031301c) | run r44 (13058f9) | runs r37 and r38 (hub RTL before the repairs) |
|---|---|---|---|
| `signoff/pic_engine.toml` | `SIGNOFF PASS pic_engine: 29 passed` | `SIGNOFF PASS pic_engine: 29 passed` | `SIGNOFF PASS pic_engine: 29 passed` |
| `signoff/pic_engine_eco.toml` | `SIGNOFF PASS pic_engine_eco: 30 passed` | `SIGNOFF PASS pic_engine_eco: 30 passed` | `SIGNOFF PASS pic_engine_eco: 30 passed` |
| `signoff/pic_top.toml` | `SIGNOFF FAIL pic_top: 29 passed; failed: slack` (setup -0.003392 ns at func slow, 1 of 22,616 endpoints) | `SIGNOFF FAIL pic_top: 29 passed; failed: slack` (hold -0.004014 ns at fast) | `SIGNOFF PASS pic_top: 30 passed` |
| `signoff/pic_top_eco.toml` | `SIGNOFF FAIL pic_top_eco: 30 passed; failed: slack` (setup -0.086229 ns at func slow, 3 of 22,616 endpoints) | not run; flow's final report -0.116 ns setup | `SIGNOFF PASS pic_top_eco: 32 passed` (with `--release` at f715f8b) |

`signoff/pending` lists the misses of run r45 with their figures and
causes: the frozen and the ECO'd top's setup and the flat timing of both
hierarchies. The design is not signed off.

The kit-update ECO scripts in `eco/` are the ones that run on the new
layout. No other ECO script, patch or metal change exists.

## RTL freeze
The RTL is frozen at commit 5b0fec2, the last change that a run called for
(the scheduler's amplitude saturation, run r11). From there on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. Fourteen changes have been made since, in the scheduler, the
combiner, the carry table, the list port, the APB slave and the engine's
partial-sum register:

| commit | change | reason |
|---|---|---|
| fdbed88 | the code base is registered a cycle ahead of the first descriptor issue | the code-state wrap needed 7.6 ns of logic in the routed top (run r18) |
| 8ea8448 | the slot select of the stage-1 amplitude follows the multiply | worst setup path of run r23 (-0.662 ns), through the select's fan-out into the multipliers |
| 26d5bfa | the engines' code starts are registered and stepped by one segment an issue | the code-state wrap again, 7.7 ns after the tree in run r26 |
| b903e8a | the combiner's column selects are decoded before their registers, one copy for each half of each sum | worst setup path of run r28's sign-off (-0.474 ns), `route[1]` into `sum_real[155]` |
| a6727cc | the finger-delay minimum and maximum take one word a prep step | run r28's sign-off, `word[6]` into `delay_max[7:5]` (-0.370 ns) |
| 97ea0f2 | the amplitude product reads registered entries and precomputed multiples of the stage weight | run r29's sign-off (-0.749 ns on `entry_select` into `amplitude_change`), which needed useful skew that broke port skew |
| cd7f470 | the engine drives `prt_data` to zero between words, and the combiner adds it without gating by `prt_valid` | run r30's sign-off (-0.405 ns), `u_engine2/prt_valid` through a gate whose output crosses the hub into `sum_quad[155]` |
| 9d0e4ad | a write to an entry no longer clears the kept `USER_HI` word | a `USER_HI` read after a write returned the new high word beside the old low word (design review R-19) |
| 17129a3 | a list with N = 0 is processed as a window without users | the list port took the next header early and the scheduler never finished the window, so the canceller stopped (R-18) |
| 7633884 | each window leaves an edge record for each user, valid for the next window only, and unconsumed carries are sent from three leading store slots | moving finger delays lost or repeated edge symbols, and a returning user took stale carries (R-16, R-17) |
| 6812e66 | the D2 combine's saturated word is registered ahead of the symbol store write | run r41's routed top, -0.518 ns on `ss_write_data` (the carry add, the saturation and the store write multiplexer in one period) |
| 27449b5 | the D2 combine's 17-bit sums are registered ahead of the saturation as well | run r42's placement of 6812e66, -1.65 ns into the new register (the add's operands lie about 1.4 mm apart) |
| ecdd9bd | each edge record keeps the 50 used bits of the user-table entry that wrote it and is used only for the same entry; the carry add's operand and sum registers take the ungated clock | a user that replaced another at its index took the former user's record (R-17); run r43's sign-off, -0.044 ns on `total_real_d[16]`, which the final-word clock gate clocked 0.57 ns ahead of its operands |
| 88a5f71 | a user with more end-cut symbols than carry entries leaves no edge record | after a list that broke the delay-spread rule, the next window sent carried parts under wrong frame symbol numbers and withheld symbols (R-20) |

Each was checked by the bench against the model, 9d0e4ad, 17129a3,
7633884, ecdd9bd and 88a5f71 with cases that fail without them (`moving`,
`returns`, `nouser`, `replace`, `spread` and the `USER_HI` reads of the
`tables` run). 26d5bfa adds one cycle to a
window, the leading slots of 7633884 add three, 6812e66 and 27449b5 one
each, and the turnaround stays at 12 cycles. 97ea0f2's multiply was also proved equal to the old
one for every input by a SAT proof in Yosys (outside the repository's
scripts); the bench alone does not see a one-LSB rounding error in it.

## Targets and results

The figures come from run r45 (RTL 88a5f71, flow 031301c): the sign-off
of each level and of its kit-update ECO, the project's own checks, and the
bench inside the top's sign-off. The engine's figures are those of its
frozen build, whose inputs are unchanged since run r41. Figures of the
top before the repairs (runs r37 and r38) stand where run r45 has none.

| target | limit | measured | status |
|---|---|---|---|
| window throughput | 18,432 cycles a window | 16,992 cycles between window completions at 32 users, SF 64 (sign-off's bench); `WINDOW_CYCLES` at most 16,993 against the specification's bound of 16,999 (bench at e6a2cc6) | met on the RTL |
| stage turnaround | at most 12 cycles | 12 (sign-off's bench, and `make check_latency`) | met on the RTL |
| residual update, read to write-back | at most 4 cycles | 3 in every engine and pass, also next to a stream access (`make update_latency`) | met on the RTL |
| engine setup, slow, 5% OCV, 0.22 ns | slack at least 0 | +0.497 ns (shift), +0.777 ns (func); +0.452 ns and +0.570 ns under the update | met |
| engine hold, every corner, 50 ps | slack at least 0 | +0.045 ns; +0.049 ns under the update | met |
| engine start utilization | 54% | 54.1% | met |
| engine outline | at most 1,094,800 um2, 1:1.3 | 1,191.36 x 914.76 um (1,089,808 um2) | met |
| engine static IR drop | at most 1.5% (half of 3%) | 0.060%; 0.061% under the update | met |
| engine DRC, LVS, antennas | clean | 0, pass, 0 | met |
| top setup, slow, 5% OCV, 0.22 ns | slack at least 0 | -0.003392 ns (func, 1 of 22,616 endpoints, `sum_quad[154]`), +0.5713 ns (shift); under the update -0.086229 ns (func, 3 endpoints, `sum_quad[232]`), +0.4760 ns (shift) | not met (frozen by 3.4 ps, ECO'd by 0.086 ns) |
| top hold, every corner, 50 ps | slack at least 0 | +0.009943 ns at fast; +0.032442 ns under the update | met |
| top clock slew at the registers | at most 150 ps at typical | 117.2 ps; 124.6 ps under the update | met |
| top port skew, registers on port paths | within 0.5 ns of the mean (with macros) | 0.3549 ns, no port-path register behind a skew buffer; 0.4459 ns under the update | met |
| top slew, capacitance, fanout | within the cells' limits | electrical group passed; under the update the same | met |
| top routing, antennas, DRC | clean | 0 router violations, antenna and drc groups passed (0 markers); the same under the update | met |
| top LVS | clean | pass (13 of 13 items); under the update the same | met |
| top static IR drop | at most 1.5% | 0.244%; 0.247% under the update (engine and top together 0.304%, 0.307% under the update, `make check_ir`) | met |
| top outline | at most 9,514,100 um2 | 3,073.14 um notched square (9,444,189 um2) | met |
| channels between engines | at most 25 um | 22.68 um (engines 0 to 2, `make check_final`) | met |
| flow against sign-off | within 30 ps at every mode and corner | the flow's final report equals sign-off's to 0.1 ps: frozen top -0.0034 and +0.0100 ns against -0.003392 and +0.009943 ns; ECO'd top -0.0862 ns against -0.086229 ns | met |
| ECO: withdrawn cells | 0 at either level | 0 at both levels (`make check_eco`) | met |
| ECO: instances changed | at most 10% a level | engine 6 of 27,865 added (0.022%), top 52 of 68,719 (48 added, 4 resized, 0.076%) | met |
| ECO: outline, macros, pins | unchanged | unchanged at both levels (`make check_eco`) | met |
| coverage | 90% lines and branches | top 99.4% lines, 97.0% branches (`make test` at e6a2cc6); engine 100% and 98.8% | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 18 of 20 caught at the top; survivors 6, 93 and 95, each argued unobservable at the ports in the design review | met |
| scan shift, four-state reset | every chain, no unknown control output | 9 chains (21,771 flops) and 8 engine chains (2,743 flops) shift exactly; 8 control outputs of the top and 3 of the engine known after reset | met |
| flat timing, frozen and ECO'd hierarchy | slack at least 0 in every mode and corner | frozen (`make flat_timing`): setup -0.0295 ns func slow (`u_engine2/prt_data[24]` to `sum_quad[154]`, TNS -0.0439 ns), +0.5714 ns shift slow; hold +0.0100 ns at fast. ECO'd (`make flat_timing_eco`, SPEF extracted under the update): setup -0.1130 ns func slow (to `sum_quad[232]`, TNS -0.1505 ns), +0.4759 ns shift slow; hold +0.0324 ns at fast | not met (frozen by 0.030 ns, ECO'd by 0.113 ns) |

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
| `eco/` | the kit update (withdrawn cells, capacitance factor), the generator of its run-time copies, and the ECO's repair rounds |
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
| `make eco LEVEL=pic_engine` | the kit-update ECO of a level's frozen routed database in `build/LEVEL_eco/` (the engine first, then the top): up to three repair rounds, each after the first on the previous round's extraction |
| `make check_eco LEVEL=pic_top` | withdrawn cells, changed instances, outline, macros and pins of the ECO against its frozen start |
| `make handoff` | the hand-off views of the ECO'd design in `build/handoff/` |
| `make signoff` | both levels to GDS, `signoff run --record` on each, the own checks, then the ECO at both levels, its sign-off and checks, and the hand-off, with independent steps side by side (2 h 59 min on 15 cores, run r39) |
| `make four_state`, `make scan_shift` | four-state reset simulation and scan shift through every chain (Icarus, kit cell models) |
| `make flat_timing`, `make flat_timing_eco` | both levels' final netlists and parasitics in one STA session a mode and corner, with each engine's bus paths; the first on the frozen design, the second on the ECO'd netlists with SPEF extracted under the kit update |
| `make check_final`, `make check_ir`, `make update_latency`, `make check_latency`, `make pin_order`, `make check_skew_buffers`, `make hold_buffers` | the targets that `signoff` does not measure, the RAKE-edge pin order, and the hold buffers by class |

`.ci/run` installs what the tests need and runs `make test`. On commit
1666bbe it passed in a fresh clone with an empty `HOME` in 15 minutes 10
seconds, beside a layout run.
