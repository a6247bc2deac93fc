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
   * - detailed route, extracted
     - -0.614 (TNS -7.513)
     - -0.029
     - 0 violations, 0 antenna violations
   * - first repair round, rerouted, extracted
     - -0.837 (TNS -18.217)
     - +0.017
     - 15 clock nets split, 1,012 nets rerouted
   * - second repair round, rerouted, extracted
     - -0.449 (TNS -2.410)
     - +0.039
     - worst ``sum_quad[232]``

Detailed routing ran from 15:00 to 17:37 with two antenna rounds. After
extraction the worst setup paths are the stage-1 carry register
``carry_real_b[10]`` and the slice-3 decision registers (-0.61 ns), then
``total_real_d[16]`` (-0.38 ns), against -0.829 ns for run r44 at the
same stage. The figure comes from a session of its own on the routed
database and its extracted SPEF, as the repair rounds read it.

The first repair round read -0.259 ns before its reroute, with its new nets
estimated without wire, and -0.837 ns after it. Its worst paths end on the
carry entries' data registers ``new_data[*]``, whose write enable now also
reads ``new_valid[2]``: a ``fanout27056`` buffer (buf_2) that the round's
design repair added on the enable drives 521 fF at a 1.63 ns edge, 1.22
ns for the buffer and 1.21 ns for the buf_2 after it. The second round's
slow-edge step buffers drivers above a 0.4 ns edge on failing paths, so it
is the step that meets this one.

In the second round (from 18:45) the slow-edge and sizing steps took the
estimate from -0.714 ns (``new_data[81]``) to -0.213 ns (TNS -9.5, worst
``sum_quad[129]``), again with the new nets unwired, and six hold buffers
went in. After its reroute and extraction (19:40) the top reads -0.449 ns
setup (TNS -2.410) on ``sum_quad[232]`` to ``sum_quad[228]``, and +0.039
ns hold at fast. The last hold repair (``6_hold``) repairs hold only, so
the frozen top will miss setup. A setup step in that stage, without the
clock split that caused r44's hold miss, is the change to make. The final
database and every later step of ``make signoff`` have no figure here, and
the run goes on past this record.

Commit e55e114 (bench, model, documents and the ECO's slow-edge rule of
184ad9e) was pulled into the clone at 16:23. It changes no input of a
frozen top stage. The top's ECO will run with 184ad9e's scripts, and the
engine's ECO will run again inside the top's finish with them. The
engine's ECO leaves no net to sizing, so its database cannot change.
