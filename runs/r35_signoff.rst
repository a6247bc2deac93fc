Run r35: make signoff with the clock split in two groups and three ECO rounds
===========================================================================

``make signoff`` was run in a fresh clone of commit 44210e1 with an empty
build folder, on 15 cores (4 threads a flow step, 8 in the top's detailed
route, sign-off with ``-j 4`` for the engine and ``-j 6`` for the top).
It started at 08:19:20 and ended at 11:09:40 (10,216 s), with status 2,
since two steps failed (below).

The checkout was moved twice during the run, by fast-forward:

- at 08:44, to afaf380, while the top's clock tree step was building the
  tree and before it read ``flow/common/clock_split.tcl`` (its log prints
  the split only after the pull). afaf380 changes only that file: the
  SRAMs' and hardened blocks' clock pins count as sinks of the routed
  repair's split, and a macro load is placed by its pin. The engine's
  steps had run at 44210e1. The engine has no routed repair, and the split
  at its tree (one net of 18 ``sg13g2_buf_8``) has no macro load; the
  top's tree split (3 nets, 6 buffers) has none either, so both files give
  those stages the same result.
- at about 08:50, to 0e06ba9, which empties ``signoff/pending`` (the rows of run
  r34's misses), before any sign-off of the top.

The commits after 0e06ba9 change the documents, ``runs/`` and
``signoff/pending``.

Trials on run r34's databases (outside the repository's build folders, 4 threads)
--------------------------------------------------------------------------------

- The two-group clock split (f49a99e), run as r34's routed repair rounds
  and final report on r34's ``6_route.odb``: the two split nets' pins
  (``end_symbol_c`` 152.4 ps, ``engine_cmd_data[226]`` 151.5 ps at
  typical) came under 150 ps, and the finger table's ``A_CLK`` went from
  150.1 to 153.0 ps, since the split read slews only at ``*/CLK`` pins.
  afaf380 adds the SRAMs' clock pins; on r34's routed top the split then
  takes 7 nets (14 buffers), the SRAM's net among them. The flow's final
  report now prints the slowest clock-pin edge of each mode and corner;
  on r34's top at func typical it read 0.1524 ns at ``end_symbol_c``, as
  sign-off's 152.43 ps.
- ECO rounds on r34's top ECO: the second round (``eco/eco_next.tcl``)
  took setup from -0.032 ns to +0.010 ns before its reroute (49 nets) and
  -0.001 ns after it; a third from there to +0.010 and +0.004 ns (13
  nets). On r34's engine ECO the second round found no miss and saved the
  database unchanged.

Results
-------

.. code-block:: text

   SIGNOFF PASS pic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine_eco: 31 passed; not applicable: rebuilt, levels, faults      (--release, -j 4)
   SIGNOFF PASS pic_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL pic_top_eco (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, faults, record

   FAIL  clocks       15 of 16 items passed, 315 s
         fail port_skew/func/slow_1p08V_125C/clk: 0.50153 ns (at most 0.5), u_rake_in.word[25]$_DFF_P_/CLK
         at 4.15, mean 3.649; 1 of 269 port registers over

The release bars were applied after the recorded runs, each into a folder
of its own: ``signoff/pic_engine_eco.toml --release`` (``-j 4``, from
09:02) and ``signoff/pic_top_eco.toml --release`` (``-j 8``, from 12:30,
with ``signoff/pending`` of a225612, which lists the port skew):

.. code-block:: text

   SIGNOFF FAIL pic_top_eco (not signed off): 31 passed; failed: clocks; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup (ns)
     - hold (ns)
     - note
   * - engine, sign-off
     - +0.497 shift, +0.777 func
     - +0.045
     - r34: +0.497, +0.795, +0.044
   * - engine ECO, sign-off
     - +0.452 shift, +0.570 func
     - +0.049
     - 6 of 27,865 instances added (0.022%); rounds 2 and 3 found no miss
   * - top, routed, before repair
     - -0.502
     - -0.046 fast
     - r34: -0.463, -0.007
   * - top, first routed repair
     - +0.110 est.
     - +0.080 est.
     - 2 clock nets split (4 buffers), 842 nets rerouted
   * - top, second routed repair
     - +0.010 extracted, +0.145 est.
     - +0.057 est.
     - 39 SRAM output buffers, 120 nets rerouted
   * - top, final (flow) and sign-off
     - +0.0685 func, +0.603 shift
     - +0.0625
     - clock slew 112.3 ps at typical (r34: 152.43); port skew 0.483 ns
   * - top ECO, frozen start under the update
     - -0.154 (TNS -0.969)
     - +0.068
     - 
   * - top ECO, first round
     - +0.036 est., +0.002 extracted
     - +0.060
     - 5 SRAM output buffers, 24 slow-edge buffers, 253 nets rerouted; rounds 2 and 3 found no miss
   * - top ECO, sign-off
     - +0.002 func, +0.490 shift
     - +0.060
     - 90 of 62,050 instances changed (42 added, 48 resized, 0.145%); port skew 0.5015 ns

Under the update the port-path register ``u_rake_in.word[25]`` sits
0.5015 ns after the mean arrival (frozen: the top's port skew was
0.483 ns). Its clock runs through the tree's delay chain to leaf 2, the
RAKE word gate, the gate's root buffer, a split buffer of the tree and a
leaf buffer: the added wire capacitance lengthens that branch more than
the mean. The ECO's rounds judge setup, hold, slew and capacitance, not
port skew, so the third round did not run. Not fixed in this run. A
trial after the run, outside the repository (a copy of the ECO'd
database, a script in /tmp), was to move the clock pin of every port-path
register more than 0.45 ns after the mean one buffer up its branch (about
0.18 ns) and repair. It moved nothing: ``u_rake_in.word[25]`` is on a
port path (its D comes from ``rake_fin_data[25]`` alone), but the script
looked up each register's clock pin by its name, which holds brackets,
and found none, in two tries (``get_pins`` and ``sta::find_pin``). The
trial therefore says nothing about the fix.

Own checks
----------

- Passed: ``check_final`` (floorplan, pins, RAKE pin order) at both
  levels, ``check_skew_buffers`` (no port-path register behind a skew
  buffer, frozen and ECO'd top), ``four_state`` (8 control outputs known
  after reset), ``scan_shift`` (8 engine chains of 2,743 flops, 9 top
  chains of 19,570), ``update_latency`` and ``check_latency``, the kit
  update's copies, ``check_eco`` at both levels (no withdrawn cell;
  outline, macros and pins unchanged), ``check_ir`` of the frozen and
  the ECO'd levels, and ``make handoff``.
- Failed: ``flat_timing`` in shift mode at the slow corner, recovery
  -0.0385 ns (TNS -1.30 ns) at ``u_engine2/u_symbol.coefficient_started``
  (a reset into engine 2); func slow (+0.068 ns setup), func fast
  (+0.045 ns hold) and shift fast pass. The top's sign-off, which times the
  engines by their models, passes. Not diagnosed in this run.
- Hold buffers at the top (``make hold_buffers``): 1,860, of them 215 on
  scan hops, 319 at SRAM inputs, 1,275 in logic and 51 mixed (r34: 2,049).

Repeatability
-------------

The engine came out of the same inputs differently from r34: its tree
step's logs are identical up to the last detailed placement, which
mirrored 10,603 cells against r34's 10,602 (4 threads in both runs), and
from there the databases differ (func slow setup +0.777 against
+0.795 ns). The top then read different engine views. So two runs at the
same commit and thread count are not bit-identical on this machine.

Times: engine to GDS and views 20 min (stages 1,213 s); top to GDS 94 min
(detailed route 2,567 s, routed repair rounds 1,091 s and 894 s); top ECO
26 min (first round 810 s); sign-off of the top 29 min, of its ECO 29 min.
