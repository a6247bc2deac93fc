Run r37: make signoff from a clean checkout with the engines' reset bound by pin
===============================================================================

``make signoff`` was run in a fresh clone of commit 1e26df0 with an empty
build folder, on a new machine of the same kind (15 cores; 4 threads a
flow step, 8 in the top's detailed route and ECO, sign-off with ``-j 4``
for the engine and ``-j 6`` for the top). It started at 19:20:04 and ended
at 22:19:48 (10,784 s), with status 2. The checkout was not moved during
the run. 1e26df0 carries the constraint fix e91cebd, so the frozen design
is built and signed off exactly as the repository stands.

The top's ECO in this run still had run r36's slow-edge step. Once the
frozen top was routed, the ECO's first round (started 21:33) was stopped at
21:45 during its detailed route, to give the cores to a trial of the new
step on a copy of the same start (below, and run r38). The ECO'd top's
sign-off, ``check_eco``, ``check_skew_buffers`` and ``check_ir`` of the
ECO'd top, and ``make handoff`` then failed for want of its database. They
are not results of this run. Run r38 made them.

Results
-------

.. code-block:: text

   SIGNOFF PASS pic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pic_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL pic_top_eco (not signed off): 6 passed; failed: gatesim, equiv, ... (no database, ECO stopped)

Both frozen levels sign off from one clean ``make signoff``. The engine
came out with run r36's figures exactly (func slow +0.7765 ns, shift slow
+0.4966 ns, hold +0.0451 ns), and so did its ECO. The top did not: its
global route read -1.142 ns against r36's -0.967 ns, and it ended better.

.. list-table::
   :header-rows: 1

   * - top, stage
     - setup (ns)
     - hold (ns)
     - note
   * - global route
     - -1.142 est.
     - +0.012 est. fast
     - r36: -0.967
   * - routed, before repair
     - -0.929 (TNS -12.8)
     - -0.010 fast
     - detailed route 3,138 s
   * - first routed repair
     - +0.087 est.; -0.279 extracted after reroute
     - +0.080 est.
     - 3 clock nets split (6 buffers), 843 nets rerouted, 1,276 s
   * - second routed repair
     - -0.276 est.
     - +0.052 est.
     - 29 SRAM output buffers, 3 slow-edge buffers, 296 nets rerouted, 638 s
   * - final (flow, func slow) and sign-off
     - +0.0872 func, +0.795 shift
     - +0.0543
     - clock slew 117.2 ps at typical; port skew 0.3725 ns (``rake_res_first``); IR 0.239%

Sign-off's worst setup path is ``dec_ready`` into the decoder port's clock
gate ``u_dec_out.u_held_gate`` (+0.087 ns). The flow's own summary
(``6_final.rpt``, timed with ``scan_en`` and ``test_mode`` free) reads
-0.276 ns on the same endpoint, while its report of the func mode at the
slow corner reads +0.0871 ns, as sign-off does. The difference lies in the
flow's constraint set, not in the database, and was not traced further in
this run. It matters for the ECO, whose rounds judge setup by that set:
they see a miss there in every round (run r38).

Own checks
----------

- Passed: ``flat_timing`` in all four mode and corner pairs (func slow
  setup +0.0871 ns, hold +0.045 ns fast; every engine's bus and reset paths
  included), ``check_final`` at both levels, ``pin_order``,
  ``check_skew_buffers`` (frozen top and engine), ``four_state`` (3 control
  outputs of the engine and 8 of the top known after reset), ``scan_shift``
  (8 engine chains of 2,743 flops, 9 top chains of 19,570), ``update_latency`` and
  ``check_latency``, the kit update's copies (``check_kit_update``),
  ``check_eco`` of the engine, and ``check_ir`` of the frozen levels.
- Hold buffers at the top (``make hold_buffers``): 1,651, of them 231 on
  scan hops, 289 at SRAM inputs, 1,080 in logic and 51 mixed (r36: 1,607).
- Not results of this run: the ECO'd top's checks and the hand-off (above).

Times
-----

Engine to GDS and views 25 min (stages 1,540 s); top to GDS 108 min
(stages 6,568 s, detailed route 3,138 s, routed repair rounds 1,276 s and
638 s); sign-off of the engine 19 min, of the top 36 min; flat timing
5 min.
