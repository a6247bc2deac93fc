Run r38: the kit-update ECO with load groups on slow edges
==========================================================

Run r36's ECO'd top missed setup by 0.746 ns, and its rounds made it worse
(-0.291, -0.364, then -0.746 ns). Each round put one buffer beside a slow
driver for all the loads of its net. Where that net had more than 8 loads,
``repair_design`` then split the new buffer for fanout with the weakest
buffer left (``sg13g2_buf_2``; OpenROAD's fanout repair always starts from
the lowest drive), and the next round found that buffer slow and stacked
another pair on the same combiner net.

Commit dab049a changes the ECO's slow-edge step (``eco/eco_round.tcl``,
specification "Timing margins"). A buffer or inverter with at most 8 loads
is sized up to drive strength 8. Otherwise the loads with at least 0.3 ns
of setup slack move behind buffers beside the driver, in groups of at most
8 that lie close together, and the critical loads stay on the driver. The
frozen flow's own slow-edge step is unchanged, so that the frozen stages
keep their inputs.

Trial before the run
--------------------

The three rounds were run by hand (8 threads) on a copy of run r37's
frozen top under the update, outside the repository's build folders, and
each round's extraction was timed in the func mode at the slow corner the
way the flow's final report does:

.. list-table::
   :header-rows: 1

   * - after
     - func slow setup (ns)
     - flow's constraint set (ns)
     - change
   * - frozen start, update
     - not timed
     - -0.380 (TNS -1.32)
     - 
   * - round 1
     - -0.060 (TNS -0.232)
     - -0.391
     - 12 SRAM output buffers, 1 buffer sized up, 14 load buffers, 235 nets rerouted
   * - round 2
     - -0.004 (1 endpoint)
     - -0.389
     - 3 SRAM output buffers, 3 load buffers, 74 nets rerouted
   * - round 3
     - +0.0058 (shift +0.471, hold +0.0496 fast)
     - -0.386
     - sizing only, 2 nets rerouted

The flow's constraint set reads about 0.38 ns worse than the func mode
because of one endpoint, ``dec_ready`` into the decoder port's clock gate
(run r37), so every round sees a setup miss and all three rounds run.

The run
-------

``make signoff`` was run in a fresh clone of dab049a. Its build folder
held copies of run r37's frozen engine and top folders (``pic_engine``,
``pic_top``, the technology LEF copy and the kit update), whose stages make
did not redo, because their inputs' content equals r37's. It ran
everything else: the frozen levels' sign-off and own checks again on the
same databases, both ECOs, their sign-off and checks, and the hand-off.
It started at 22:27:38 and ended at 00:07:04 (5,966 s), with status 2.
The checkout was not moved during the run.

Results
-------

.. code-block:: text

   SIGNOFF PASS pic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pic_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL pic_top_eco (not signed off): 30 passed; failed: slack; not applicable: rebuilt, faults, record

   FAIL  slack        39 of 40 items passed, 157 s
         fail pending/*: nothing fails under the pending row pic_top_eco:slack: remove the row

Every timing item of the ECO'd top passed. The one failure is
``signoff/pending``: its row for run r36's setup miss was still there, and
a row under which nothing fails makes the verdict FAIL. Commit f715f8b
empties the file.

The ECO's three rounds on the top repeated the trial line for line (the
same changes and the same extracted figures). The frozen levels' sign-off
figures equal run r37's.

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup (ns)
     - hold (ns)
     - note
   * - engine ECO, sign-off
     - +0.452 shift, +0.570 func
     - +0.049
     - 6 of 27,865 instances added (0.022%); the same figures as r36 and r37
   * - top ECO, frozen start under the update
     - -0.380 (flow's constraint set)
     - +0.045 fast
     - r36: -0.286
   * - top ECO, rounds 1 to 3
     - -0.060, -0.004, +0.0058 func slow
     - +0.0496 fast after round 3
     - r36: -0.291, -0.364, -0.746
   * - top ECO, sign-off
     - +0.0058 func, +0.749 shift
     - +0.0410 slow, +0.0496 fast
     - port skew 0.4066 ns (``rake_res_first``); IR 0.242%; 85 of 61,947 instances changed (42 added, 43 resized, 0.137%)

Sign-off's worst setup path of the ECO'd top is the one that the flow's
constraint set reads 0.38 ns worse: ``dec_ready`` into the decoder port's
clock gate, at +0.0058 ns. The specification asks the flow to keep 0.2 ns
of setup for the ECO, and the frozen top kept +0.087 ns, so the ECO closed
with almost nothing to spare. No port-path register reached the ECO's
port-skew guard (0.45 ns).

Own checks
----------

- Passed, on the ECO: ``check_eco`` at both levels (no withdrawn cell;
  engine 6 of 27,865 instances changed, top 85 of 61,947; fill at the top
  164 added, 204 removed, 26 resized; outline, 8 macros and 347 pins
  unchanged), ``check_skew_buffers`` of the ECO'd top (1,428 port-path
  registers, none behind a skew buffer), ``check_ir`` of the ECO'd levels
  (engine and top together 0.3025% on VDD, 0.2915% on VSS), the kit
  update's copies, and ``make handoff``.
- Passed again, on r37's frozen databases: every frozen-level check of
  run r37, flat timing included.
- Failed: none of the own checks.

Release bars
------------

After the run, from a clone of f715f8b whose ``runs/signoff.csv`` holds
this run's figures, on this run's build folder, each into a folder of its
own:

.. code-block:: text

   SIGNOFF PASS pic_engine_eco: 31 passed; not applicable: rebuilt, levels, faults     (-j 3, 00:05 to 00:20)
   SIGNOFF PASS pic_top_eco: 32 passed; not applicable: rebuilt, faults                (-j 11, 00:12 to 00:33)

With the release bars, the record check compared each level with the
figures that this run recorded, and passed.

Times
-----

Engine ECO 7 min and its sign-off 18 min; top ECO 39 min (three rounds
and the final timing); sign-off of the ECO'd top 34 min; the frozen
levels' sign-off again 18 and 35 min beside them.
