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
setup (TNS -2.410) on ``sum_quad[232]`` to ``sum_quad[227]``, and +0.039
ns hold at fast. The stage ``6_hold`` of 57882a7 repairs hold only, and
the session ended while it ran.

Third repair round
------------------

The failing registers are entries 8 and 5 of the stage-2 quadrature sum
array, which add engine 2's partial sum to the next entry. The worst path:

.. code-block:: text

   2.593    4.486 ^ u_engine2/prt_data[24] (pic_engine)
   0.274    4.783 ^ rep_u_engine2_prt_data_24_020206/X (sg13g2_buf_8)
   0.172    4.971 ^ place19145/X (sg13g2_buf_8)
   0.191    5.172 ^ rebuffer23273/X (sg13g2_buf_8)    365 fF, 1.2 mm to its loads
   0.259    5.773 v _47238_/Y (sg13g2_nand2_2)         0.678 ns edge at its input
   ...      (26-bit ripple add, 29 cells)
  -0.449   slack (VIOLATED)

The bus from engine 2 crosses 1.7 mm of the corridor, and the adder's carry
chain takes 4.6 ns. The sum registers have 1.4 to 2.5 ns to spare on the
paths they launch and 0.3 to 0.45 ns of hold at fast. Three versions of the
stage were tried on the second round's database in this clone:

.. list-table::
   :header-rows: 1

   * - stage ``6_hold``
     - estimate after repair (ns)
     - final report, func slow (ns)
   * - repeaters every 500 um on long wires of failing paths (5 buf_8 on 2 nets), then sizing and pin swaps
     - +0.013
     - -0.4663 (TNS -2.506); the net took 0.84 ns against 0.79 before
   * - sizing alone (47 cells upsized), then leaf skew on what sizing left
     - -0.449 before the sizer's last phase, +0.013 after its 28 pin swaps, so the skew step found no miss
     - stopped in detailed routing
   * - leaf skew (27 buf_8 on 8 leaves), then sizing without pin swaps and hold (031301c)
     - -0.012
     - -0.0034 (TNS -0.0034, one endpoint)

The swaps are judged on pins that have no extracted wire, so their gain is
not real, and sizing alone does not move these paths. Commit 031301c moves
the failing registers of a clock leaf behind buffers where their launch
slack and their hold at D and RESET_B allow it. The final database reads
-0.0034 ns setup on ``sum_quad[154]`` (-0.008 ns after the second round,
so the skew step never saw it), +0.5713 ns in shift, +0.0100 ns hold at
fast and +0.1062 ns at slow, with a clock slew of 117.2 ps at typical. The
stage's report:

.. code-block:: text

   skew: clknet_leaf_35_u_core.u_combiner.sum_clk, 1 registers, capture -0.449, launch 1.455, hold 0.842 slow 0.299 fast, 5 buffers
   skew: clknet_leaf_12_u_core.u_combiner.sum_clk, 4 registers, capture -0.438, launch 1.933, hold 1.085 slow 0.395 fast, 5 buffers
   skew: clknet_5_0_0_u_core.u_combiner.carry_clk, 1 registers, capture -0.199, launch 5.644, hold 0.785 slow 0.278 fast, 3 buffers
   leaf skew buffers 27
   repaired, new nets without wire: setup -0.012 ns (total -0.014), hold 0.107 ns slow, 0.039 ns fast

Every kit-update ECO round runs the same skew step since 031301c. The
engine's ECO ran again with it (0 skew buffers, the database unchanged by
its report) and its sign-off was repeated.

Commit e55e114 (bench, model, documents and the ECO's slow-edge rule of
184ad9e) was pulled into the clone at 16:23. It changes no input of a
frozen top stage. The top's ECO will run with 184ad9e's scripts, and the
engine's ECO will run again inside the top's finish with them. The
engine's ECO leaves no net to sizing, so its database cannot change.
