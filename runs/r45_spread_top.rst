Run r45: the top laid out with the spread-rule repair
=====================================================

Commit 88a5f71 makes a user with more end-cut symbols than carry entries
leave no edge record (design review R-20), which adds one flop to the
combiner (10,799 in synthesis). Commit 57882a7 adds the top's last hold
repair (stage ``6_hold``) after the second routed repair round. ``make
signoff`` of 57882a7 started at 13:56 in a fresh clone, on 15 cores, with
the engine's frozen build, its ECO and the kit update copied from run
r44's build folder, whose inputs are the same. The engine's stages were
not run again.

Results so far
--------------

.. code-block:: text

   SIGNOFF PASS pic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The top's stages, by their reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, func slow (ns)
     - hold, fast (ns)
     - note
   * - placement
     - -0.336 est.
     - -0.293 est.
     - 62.6% utilization
   * - clock tree
     - -0.373 est.
     - +0.070 est.
     -
   * - global route
     - -0.997 est.
     - -0.014 est.
     - 0 overflow, 11 congested gcells

Detailed routing began at 15:00. Nothing later had run when this was
written.
