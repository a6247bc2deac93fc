Run r45: the top laid out with the spread-rule repair
=====================================================

Commit 88a5f71 makes a user with more end-cut symbols than carry entries
leave no edge record (design review R-20), which adds one flop to the
combiner (10,799 in synthesis). ``make signoff`` of 57882a7 started at
13:56 in a fresh clone, on 15 cores, with the engine's frozen build, its
ECO and the kit update copied from run r44's build folder, whose inputs
are the same. The engine's stages were not run again. The session that
started the run ended during the top's last routed repair round. The
next one changed that round (031301c, see below), ran it again in the
same clone from the second round's database, and ran the rest of ``make
signoff`` step by step with the same commands.

Engine
------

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
184ad9e) was pulled into the clone at 16:23, and 031301c at 22:08, after
its stage had run from the clone's working copy of the same files.

Sign-off of the frozen top
--------------------------

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 1185 s
         fail setup/func/slow_1p08V_125C: -0.003392 ns (at least 0), u_engine2/prt_data[24] to
         u_core.u_combiner.sum_quad[154]$_DFF_P_/D; 1 of 22616 endpoints miss, by 0.003392 ns in all
   SIGNOFF FAIL pic_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

Every other group passed: hold +0.009943 ns at fast, shift setup +0.5713
ns, clock slew 117.2 ps, port skew 0.3549 ns, IR drop 0.244%, 0 DRC
markers, LVS, gate-level simulation, 29 of 30 mutants caught, and the
bench's 16,992 cycles a window. The project's checks passed:
``check_final`` (channels 22.68 um, pins in order), ``check_skew_buffers``
(1,469 port-path registers, none behind a skew buffer), update latency 3
cycles, turnaround 12, four-state reset and scan shift (9 chains, 21,771
flops). ``make hold_buffers`` counts 2,048 hold buffers (248 scan, 409
macro, 1,333 logic, 58 mixed).

``make flat_timing`` fails at func slow on the same endpoint, by 0.0295
ns (TNS -0.0439 ns), and passes the other three mode and corner pairs
(hold +0.0100 ns at fast, shift setup +0.5714 ns). Flat timing reads the
engine's netlist where sign-off reads its model, and was 26 ps worse here.

``sum_quad[154]`` read -0.008 ns in the final database of the first
version of the last round. The skew step of 031301c did not list its
leaf, so it did not fail when the step ran, and the sizing and hold
repair after the step left it 3.4 ps short.

Kit-update ECO of the top
-------------------------

The ECO started from the frozen top at -0.177 ns under the update and
ran three rounds. Round 1 replaced no withdrawn cell (the flow already
avoids them), split two clock nets, buffered three macro outputs and six
slow edges, and put 13 skew buffers on 7 leaves. Rounds 2 and 3 read
-0.105 and -0.134 ns after extraction, and the final report -0.0862 ns
(TNS -0.0970 ns). ``make check_eco``: 0 withdrawn cells, 52 of 68,719
instances changed (48 added, 4 resized, 0.076%), outline, macros and pins
unchanged. The engine's ECO changed 6 of 27,865 instances (0.022%).

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 891 s
         fail setup/func/slow_1p08V_125C: -0.086229 ns (at least 0), u_engine2/prt_data[24] to
         u_core.u_combiner.sum_quad[232]$_DFF_P_/D; 3 of 22616 endpoints miss, by 0.09699 ns in all
   SIGNOFF FAIL pic_top_eco (not signed off): 30 passed; failed: slack; not applicable: rebuilt, faults, record

Every other group passed, the frozen check among them: hold +0.032442 ns
at fast, shift setup +0.4760 ns, clock slew 124.6 ps, port skew 0.4459
ns, IR drop 0.247%, 0 DRC markers and LVS. ``check_skew_buffers`` found no
port-path register behind a skew buffer. ``make flat_timing_eco`` fails at
func slow by 0.1130 ns (TNS -0.1505 ns) on the same register and passes
the other pairs (hold +0.0324 ns at fast). ``make check_ir`` gives 0.304%
for engine and top together, and 0.307% under the update. ``make
handoff`` wrote the hand-off views of the ECO'd design.

The second round's worst register is ``sum_quad[232]``, behind five
skew buffers from the frozen flow, with 0.074 ns of hold left at fast.
Its worst hold path comes from ``sum_quad[257]`` (the next entry of the
array) through a gate input that the setup path does not use:

.. code-block:: text

   0.165    1.483 v u_core.u_combiner.sum_quad[257]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.043    1.526 ^ _59034_/Y (sg13g2_nand3_1)
   0.043    1.569 v _59040_/Y (sg13g2_nand2_1)
            0.071   slack (MET)      frozen top, fast corner

The setup path enters ``_59040_`` through ``_59039_``. A third round on a
copy of the second round's database, with a skew step that counts 0.15 ns
more of hold where a register's hold path enters through a pin with more
than 1.0 ns of setup slack, put two more buffers on that register and
ended at -0.012 ns (TNS -0.017 ns) after extraction, with +0.010 ns hold
at fast. That rule is commit 1baf5ba. No layout has been made with it.

Not run
-------

The top was not laid out again at 1baf5ba. The stage ``6_hold`` keeps its
name although it now repairs setup too, since the top's ``config.mk``
names it and every stage's hash reads that file.
