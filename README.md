# Gunnison-PIC

Gunnison-PIC is a two-stage soft partial interference canceller for a WCDMA
uplink receiver. For each 512-chip window of two antennas at two samples a
chip it takes the RAKE receiver's finger list and first-pass symbols,
regenerates and subtracts every user's signal twice (stage 1 from the RAKE's
symbols, stage 2 from tanh soft decisions), and returns the cleaned residual
to the secondary RAKE and the final soft symbols to the decoder. It is built
on IHP SG13G2 (the `ihp-sg13g2` kit) at 138.24 MHz as a top level `pic_top`
with four copies of the hardened engine `pic_engine` and 20 SRAMs.

![pic_engine after placement](runs/pic_engine_place.png)

*pic_engine after placement (run r01): four banks at the west end, the
lanes and the read-modify-write logic between their pin edges, the ports on
the east edge.*

## Status

The design is **not signed off**. The engine `pic_engine` is taken to GDS and gives
`SIGNOFF PASS pic_engine` in a whole `signoff run` (run r06, figures recorded in
`runs/signoff.csv`); the top `pic_top` is synthesized and placed on
its designed floorplan but misses placed timing by about 1.5 ns and is not yet
routed (run r05). The RTL is not frozen. What is open:

- `pic_top`: placed setup slack -1.47 ns at the slow corner against the
  -0.36 ns aimed at, congestion in the hub; no clock tree, routing, GDS or
  sign-off run yet.
- The kit-update ECO has not started.
- The top's logic is 39,303 cells against the plan's 15,000 (the
  specification's sign-off size is 30,000, with 1.5 times allowed); the
  engine's is 21,130 against 17,000. Neither was padded or cut.
- Flat timing across the levels, the scan-shift simulation, the four-state
  reset simulation and the floorplan targets that `signoff` does not measure
  (channels, IR-drop share, pin order) are not scripted yet, except the
  floorplan and scan check of `scripts/check_floorplan.tcl`.
- One mutant class that a better test should catch survives: a carry table
  that a core reset leaves valid (run r03).

## Targets and results

Figures come from the runs named, on commit f305d2d or later (see
`runs/runs.rst`).

| target | limit | measured | run |
|---|---|---|---|
| window throughput | 18,432 cycles a window | 16,986 cycles at 32 users, SF 64 | bench workload |
| stage turnaround | at most 12 cycles | 12 | bench, all runs |
| residual update, read to write-back | at most 4 cycles | 3 (RTL assertion on every pass read) | bench, all runs |
| engine setup, slow, 5% OCV, 0.22 ns | slack at least 0 | +0.276 ns (shift), +0.445 ns (func) | r04 run 2 |
| engine hold, fast, 50 ps | slack at least 0 | +0.021 ns | r04 run 2 |
| engine start utilization | 54% | 53.9% | r01 |
| engine outline | 1:1.3 | 1,191.84 x 918.54 um (1.298) | r01 |
| engine static IR drop | at most 1.5% (half of 3%) | 0.063% | r04 run 2 |
| engine DRC, LVS | clean | 0 markers, LVS pass | r04 run 2 |
| top setup at placement | -0.36 ns or better | -1.469 ns | r05 |
| top static IR drop | at most 1.5% | not run | |
| channels between engines | at most 25 um | 22.68 um (engines 0 to 2) | r05 |
| ECO: banned cells, changed instances | 0, at most 10% | not run; the banned cells are kept out from synthesis on | |
| coverage | 90% lines and branches | 100% lines, 98.8% branches | r04 run 2 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 90% (top), 93.3% and 80% (engine) | r03, r04 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `pic_pkg.sv` holds `LANES` and the shared constants |
| `model/` | bit-exact reference model in Python, its tests, and the generators of `tests/cases/` and `rtl/pic_tanh_pkg.sv` |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | stimulus and expected outputs made by the model |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | the make-driven Tcl flow: `common/` stages, `pic_engine/` and `pic_top/` settings, floorplan, grid and clock scripts |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations and the specification's limits for both levels |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it at both levels counts as signed off. The flow
uses Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout, Verilator and
the `ihp-sg13g2` kit in `$PDK_ROOT`, with Python 3 and NumPy for the model
and pytest for its tests.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test command: model tests, `signoff` groups lock, design, bench, coverage and mutants, the engine through global placement with its checks, and the early constraint checks of both levels |
| `make place LEVEL=pic_engine` | synthesis, scan, floorplan, grid and placement of a level (`LEVEL=pic_top` for the top) |
| `make gds LEVEL=pic_engine` | clock tree, routing, fill and GDS |
| `make views LEVEL=pic_engine` | the engine's abstract and timing views for the top |
| `signoff run signoff/pic_engine.toml` | sign-off of a level, after its GDS exists |

`.ci/run` installs what the tests need and runs `make test`.
