Run r40: run r39's top through the fixed repair and ECO stages
==============================================================

Commit a2db1bb fixes the three causes of run r39's failures at the top
(``runs/r39_signoff.rst``): the routed stages read the parasitics before
the constraints, every routed repair and ECO round routes again a net
whose extraction is in pieces, and the second repair round and every ECO
round split slow clock leaves again. This run checks those fixes on r39's
own routed top, so that the comparison is not blurred by a new placement.

Two fresh clones of a2db1bb (the top's run with a2db1bb's stage scripts
copied in before the commit) used build folders that held copies of r39's
folders. ``make finish LEVEL=pic_top`` redid the top from the first routed
repair round, since that round's scripts had changed, and ``make eco``
redid the ECO at both levels. The sign-offs were run without
``--record``. The frozen top's first sign-off lacked the engine's
sign-off report in its build folder, so its LVS item on the engine's
inside could not be decided. That group was run again with ``--only lvs``
once r39's engine report was copied in. The ECO'd top was signed off in
the groups ``slack``, ``parasitics`` and ``clocks`` only, for time.

Results
-------

.. code-block:: text

   SIGNOFF PASS pic_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   pic_top: 26 groups PASS, parasitics and clocks among them
   ERROR lvs          13 of 14 items passed
           error inside/pic_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   SIGNOFF PARTIAL pic_top (not signed off): 1 passed (--only lvs, with r39's engine report copied in)
   pic_top drc: still running at 06:30, 100 minutes into the sign-off, and not a result of this run
   SIGNOFF FAIL pic_top_eco (not signed off): 2 passed; failed: slack; not run: (every other group)
   fail setup/func/slow_1p08V_125C: -0.054507 ns (at least 0), dec_ready to u_dec_out.u_held_gate.u_cell/GATE; 1 of 18211 endpoints miss

.. list-table::
   :header-rows: 1

   * - top
     - r39
     - r40
   * - nets in pieces after extraction (route, first repair, final)
     - 1, 1, 1
     - 1, 0, 0
   * - clock nets split in the second repair round
     - not checked
     - 1 (2 buffers)
   * - worst clock slew at typical, frozen top
     - 154.1 ps
     - 110.6 ps by the flow's report (``u_engine2/clk``), clocks group passed
   * - setup, func slow, frozen top (flow's summary, per-mode report)
     - +0.088, +0.0198 ns
     - +0.020, +0.0219 ns
   * - ECO rounds run
     - 1 (+0.018 ns by its own reading)
     - 3 (-0.092, -0.060 ns after rounds 1 and 2)
   * - setup, func slow, ECO'd top (per-mode report)
     - -0.058 ns
     - -0.0545 ns
   * - ECO'd top: instances changed
     - 74 (0.119%)
     - 92 of 62,037 (37 added, 55 resized, 0.148%)

The split net is routed again in the first repair round, and no later
extraction finds one. The APB read-data leaf is split in the second round,
and sign-off's clock checks pass at both stages (109.3 ps at typical
under the update). The flow's own summary now reads what its per-mode
report reads, to within 2 ps at the top.

The ECO'd top still misses setup
--------------------------------

With the reference register picked as sign-off picks it, the frozen start
reads -0.144 ns under the update on the same endpoint as r39's miss,
``dec_ready`` into the decoder port's clock gate
``u_dec_out.u_held_gate``. Three rounds take it to -0.0545 ns, and the
third round's sizing, pin swaps and slow-edge buffers gain nothing. The
frozen path holds 2.6 ns of data delay, half of it in seven placement
buffers between six gates, and the gate's clock arrives 0.88 ns before the
mean that the input budget counts from:

.. code-block:: text

   3.300    7.221 v input external delay
   0.012    7.233 v dec_ready (in)
   ...      (nand2b, nor2, nand2, nand2, inv, nand2, inv, each behind a buf_8)
   0.038    9.815 v u_dec_out.u_held_gate.u_cell/GATE (sg13g2_slgcp_1)
   3.037   10.271   clock network delay (propagated)
  -0.214    9.837   library setup time
            0.022   slack (MET)

The frozen top keeps +0.02 ns there against the 0.2 ns that the
specification sets aside for the ECO, and run r37's kept +0.087 ns, which
was just enough in run r38. The fix belongs to the frozen design (the
placement of the decoder port's hold logic, or its structure), not to the
ECO. It was not attempted in this run.

Not run
-------

The frozen top's DRC had not finished when this record was written, so
the frozen top is not shown to sign off here. The engine ECO's own
checks, flat timing, the hand-off, and the ECO'd top's sign-off groups
other than slack, parasitics and clocks were not run on these databases.
``check_eco`` of the top was run and passed (92 changed, 0.148%).
