Run r36: make signoff with the engines' reset bound and the ECO's port-skew step
================================================================================

``make signoff`` was run in a fresh clone of commit bf3bb96 with an empty
build folder, on 15 cores (4 threads a flow step, 8 in the top's detailed
route, sign-off with ``-j 4`` for the engine and ``-j 6`` for the top).
It started at 14:56 and ended at 18:38:17 (13,339 s), with status 2,
since the two sign-offs of the top failed (below).
The checkout was not moved during the run.

bf3bb96 carries two changes against run r35:

- The top's constraints bound the engines' ``rst_n`` pins on their own
  (1.4 ns plus the engine view's setup value there), since the view
  subtracts the engine's clock insertion, which the 3.6 ns reset bound,
  ignoring clock latency, must not (specification, Resets). In r35 flat
  timing missed the bound by 0.04 ns into engine 2 while the top's
  sign-off passed.
- Each ECO round first measures port skew as sign-off does and moves the
  branch of a port-path register more than 0.45 ns late one driver up the
  tree (``eco/eco_round.tcl``).

Trials before the run (outside the repository's build folders, 4 threads)
-------------------------------------------------------------------------

- On a copy of r35's ECO'd top, a second round with the port-skew step
  found 65 port-path registers of the RAKE word gate 0.47 to 0.5015 ns
  after the mean (sign-off had read 0.50153 ns at ``u_rake_in.word[25]``),
  moved the gate's clock pin from ``clknet_leaf_2_clk`` to the input of
  that leaf buffer, and after reroute and extraction left the latest
  port-path register at 0.425 ns, setup +0.008 ns, hold +0.060 ns fast.
- On r35's routed top with the engines' views, the new bound read -0.40 ns
  and -0.41 ns at engines 1 and 2, whose pins ``rst_n`` reached at 2.25 and
  2.26 ns behind two ``sg13g2_buf_2`` (``rebuffer19821``, 0.40 ns, and
  ``rebuffer19820``, 0.74 ns into 0.22 pF). A flat session on r35's
  netlists with the same file kept only the 3.6 ns bound (the engines' pins
  are hierarchical there), with the same -0.047 ns as before.

Results
-------

.. code-block:: text

   SIGNOFF PASS pic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine_eco: 31 passed; not applicable: rebuilt, levels, faults      (--release, -j 4, 16:23 to 16:35)
   SIGNOFF FAIL pic_top (not signed off): 29 passed; failed: sdc; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL pic_top_eco (not signed off): 29 passed; failed: slack, sdc; not applicable: rebuilt, faults, record

   FAIL  sdc          19 of 21 items passed, 273 s
         fail read/func: constraints/pic_top.func.sdc:95 from constraints/pic_top.func.sdc:93: pin 'u_engine3_7811/rst_n' not found
         fail read/shift: constraints/pic_top.shift.sdc:92 from constraints/pic_top.shift.sdc:90: pin 'u_engine3_7811/rst_n' not found

The top's constraint check failed on the new bound itself: it selected the
engines as cells named ``u_engine*``, and the flow's tie cell
``u_engine3_7811`` (``sg13g2_tiehi``) matched, so ``get_pins
u_engine3_7811/rst_n`` found nothing. OpenROAD and OpenSTA only warn
there, so the flow and CI's early check (run on the synthesized netlist,
which has no such cell) applied the four engine bounds as intended; the
final report of the flow lists all four pins in its path-delay group.
Commit e91cebd takes the pins ``u_engine*/rst_n`` whose instance is a leaf
instead. On r36's routed top the four pins then read the same slack, and
flat timing on r36's netlists keeps only the 3.6 ns bound (reset slack
+1.15 ns or more into every engine).

While the run's top ECO went on, ``signoff run signoff/pic_top.toml --record
-j 4`` was run again on r36's frozen top from a clone of e91cebd (the build
folder of r36, its own ``--out``), from 17:48 to 18:35:

.. code-block:: text

   SIGNOFF PASS pic_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures equal those of the run's sign-off (the checks other than the
constraint check read the same database). ``runs/signoff.csv`` holds
them. A ``make signoff`` from a clean checkout of e91cebd has not been run.

The ECO'd top's sign-off in the run failed the same constraint check, and
its slack:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 246 s
         fail setup/func/slow_1p08V_125C: -0.74563 ns (at least 0), u_core.u_combiner.carry_symbol_b[2]$_DFFE_PP_/Q
         to u_core.u_combiner.new_data[46]$_DFFE_PP_/D; 16 of 18211 endpoints miss, by 6.652 ns in all

After the run, ``signoff run signoff/pic_top_eco.toml --release -j 12``
was run on the ECO'd top from the clone of e91cebd (its own ``--out``,
18:42 to 18:58):

.. code-block:: text

   SIGNOFF FAIL pic_top_eco (not signed off): 30 passed; failed: slack, record; not applicable: rebuilt, faults

   FAIL  record       13 of 17 items passed, 0 s
         fail excepted_endpoints: 2872, recorded as 2864 (within 0.02)
         fail exceptions: 22, recorded as 20 (within 0.02)
         fail max_delays_ns: 52.234, recorded as 50.834 (within 1.02)
         fail setup_slack_ns: -0.74563, recorded as 0.001984 (within 0.145)

With the corrected constraints the constraint check passes (21 of 21). The
slack miss is the same. The record check compared against the clone's
``runs/signoff.csv``, which still held run r35's ECO figures, since only
the frozen top's sign-off had been recorded there. The committed file
holds r36's figures, against which this check was not run.

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup (ns)
     - hold (ns)
     - note
   * - engine, sign-off
     - +0.497 shift, +0.777 func
     - +0.045
     - the same figures as r35's engine
   * - engine ECO, sign-off
     - +0.452 shift, +0.570 func
     - +0.049
     - one round, no port-path register past the guard; rounds 2 and 3 found no miss
   * - top, global route
     - -0.967 est.
     - +0.021 est. fast
     - r35: -0.762
   * - top, routed, before repair
     - -0.676
     - -0.014 slow, -0.011 fast
     - r35: -0.502
   * - top, first routed repair
     - +0.098 est.; -0.663 extracted after reroute
     - +0.080 est.
     - 3 clock nets split (6 buffers), 816 nets rerouted
   * - top, second routed repair
     - -0.190 est.
     - +0.050 est.
     - 25 SRAM output buffers, 8 slow-edge buffers, 228 nets rerouted
   * - top, final (flow) and sign-off
     - +0.0646 func, +0.774 shift
     - +0.0536
     - clock slew 116.0 ps at typical; port skew 0.315 ns; engines' ``rst_n`` pins +0.82 ns or more
   * - top ECO, frozen start under the update
     - -0.286 (TNS -1.699)
     - +0.049
     - r35: -0.154
   * - top ECO, round 1
     - -0.283 est., -0.291 extracted
     - +0.048
     - 14 SRAM output buffers, 9 slow-edge buffers, 221 nets rerouted; no port-path register past the guard
   * - top ECO, round 2
     - -0.288 est., -0.364 extracted
     - +0.049
     - 2 SRAM output buffers, 8 slow-edge buffers, 93 nets rerouted
   * - top ECO, round 3 and final
     - -0.286 est., -0.7456 final (TNS -6.65)
     - +0.049
     - 2 slow-edge buffers, 21 nets rerouted
   * - top ECO, sign-off
     - -0.7456 func slow (16 endpoints, TNS -6.652)
     - +0.049
     - 98 of 61,900 instances changed (55 added, 43 resized, 0.158%)

The frozen top's sign-off passed every check but the constraint check:
setup +0.0646 ns func and +0.774 ns shift at slow, hold +0.0536 ns fast,
clock slew 116.0 ps at typical, port skew 0.315 ns (``rake_res_first``),
IR drop 0.2395%, 0 DRC markers, LVS passed.

The ECO'd top does not close, and its rounds make it worse. The worst path
(``u_core.u_combiner.carry_symbol_b[2]`` to ``new_data[46]``) runs through
a ladder of buffers on one net: each round's slow-edge step puts a buffer
beside the driver (``heavy_load_buffer6``, ``heavy_load_buffer7``, then
``eco2_load_buffer1`` and ``2``, then ``eco3_load_buffer1``), and the
round's ``repair_design`` splits the buffer's fanout with a new, weaker
buffer (``fanout21896``, ``fanout22087``, ``fanout22161``, ``fanout22182``,
``fanout22189``). The last of them, an ``sg13g2_buf_2``, takes 0.86 ns,
and the frozen design's ``place13599`` (``sg13g2_buf_2``) behind it
0.85 ns. Sizing and pin swaps, the only setup moves of the ECO, do not
undo the ladder. The specification has the flow keep 0.2 ns of setup for
the ECO; the frozen top reached +0.065 ns, and under the update it starts
at -0.286 ns, against r35's -0.154 ns. Not fixed in this run. What a fix
needs: a slow-edge step that sizes up a buffer that an earlier round or
repair added rather than stacking another one, and splits a heavy net's
loads into groups; and the frozen top's setup margin.

Own checks
----------

- Passed: ``flat_timing`` in all four mode and corner pairs (r35 failed in
  shift slow; the engines' reset paths now have +1.15 ns or more in shift
  slow), ``check_final`` at both levels, ``check_skew_buffers`` (frozen
  and ECO'd top), ``four_state`` (8 control outputs known after reset),
  ``scan_shift`` (8 engine chains of 2,743 flops, 9 top chains of 19,570),
  ``update_latency`` and ``check_latency``, the kit update's copies,
  ``check_eco`` at both levels (no withdrawn cell; outline, macros and pins
  unchanged; top 98 of 61,900 instances changed), ``check_ir`` of the
  frozen and the ECO'd levels, and ``make handoff``.
- Hold buffers at the top (``make hold_buffers``): 1,607, of them 210 on
  scan hops, 293 at SRAM inputs, 1,056 in logic and 48 mixed (r35: 1,860).
- Failed: none of the own checks.

Times: engine to GDS and views 21 min (stages 1,256 s); top to GDS 112 min (stages 6,733 s; detailed route 3,031 s);
top ECO 53 min (stages 3,162 s, three rounds); sign-off of the top 33 min, of its ECO 38 min.
