Release run: make signoff from a clean checkout
===============================================

``make signoff`` was run once in a fresh clone of commit 6ea9a06 with an
empty build folder, on 15 cores (4 threads a flow step, 8 in the top's
detailed route, sign-off with ``-j 4`` for the engine and ``-j 6`` for the
top). It rebuilds both levels with the RTL of cd7f470 and the flow of
2e0c519 (run r33's trial B), signs them off with ``--record``, runs the
own checks, the kit update and the ECO of both levels, their sign-off and
the hand-off. It took 11,472 s (3 h 11 min) and ended with status 2,
since three sign-off steps failed. The steps ran in the groups of ``scripts/make_signoff.sh``:

.. list-table::
   :header-rows: 1

   * - group
     - start
     - end
     - steps
   * - engine
     - 03:39
     - 04:05
     - engine to GDS and views (stages 1,570 s)
   * - engine_signoff
     - 04:05
     - 04:29
     - ``signoff run signoff/pic_engine.toml --record``, check_final, skew buffers, four-state, scan shift
   * - top
     - 04:05
     - 06:00
     - top to GDS (detailed route 3,156 s, routed repair rounds 1,440 s and 731 s)
   * - engine_eco
     - 04:05
     - 04:24
     - kit update and its check, engine ECO, its sign-off (stopped, see below), check_eco
   * - top_signoff
     - 06:00
     - 06:47
     - ``signoff run signoff/pic_top.toml --record`` and the top's own checks, flat timing
   * - top_eco
     - 06:00
     - 06:50
     - top ECO, ``signoff run signoff/pic_top_eco.toml --record``, check_eco, skew buffers
   * - final
     - 06:50
     - 06:51
     - IR shares of the frozen and the ECO'd levels, hand-off views

The engine's ECO sign-off failed its routing check on one item:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 249 s
         fail platform: 4 layers, vias or cells of the database are not platform.lef's
         (name the files that the flow read, or run it again): Via1, Via2, Via3, Via4

Since 2e0c519 the router reads a copy of the technology LEF with Via1 to
Via4 cuts 0.23 um apart, and the databases carry that spacing, while the
kit update's LEF copy, which the ECO configurations name, was still made
from the kit's file. It was stopped there, and 6771db0 makes the kit
update's LEF from the router's copy (its check then compares with that
copy, passes, and fails on a copy with Metal3's capacitance left
unscaled). In the same checkout, pulled to 6771db0 before any top ECO
step had run, the kit update was rebuilt, ``make eco LEVEL=pic_engine``
ran again (the changed copy reran the extraction), and the engine's ECO
was signed off with ``--record`` and then with ``--release``. The top's
ECO steps of the run used the corrected copies.

The release bars were applied to both final configurations after their
recorded runs (``signoff run signoff/pic_engine_eco.toml --release``,
12 min at ``-j 4``, and ``signoff/pic_top_eco.toml --release``, 16 min at
``-j 8``, each into a folder of its own). Verdicts as printed:

.. code-block:: text

   SIGNOFF PASS pic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine_eco: 31 passed; not applicable: rebuilt, levels, faults      (--release)
   SIGNOFF FAIL pic_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL pic_top_eco (not signed off): 29 passed; failed: slack, clocks; not applicable: rebuilt, faults, record
   SIGNOFF FAIL pic_top_eco (not signed off): 30 passed; failed: slack, clocks; not applicable: rebuilt, faults   (--release)

The top's two misses:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 501 s
         fail slew/func/typ_1p20V_25C: 152.43 ps (at most 150), u_core.u_combiner.end_symbol_c$_DFF_P_/CLK; 3 of 8598 pins over
   (ECO) fail slew/func/typ_1p20V_25C: 162.1 ps (at most 150), u_core.u_combiner.end_symbol_c$_DFF_P_/CLK; 4 of 8598 pins over
   (ECO) fail setup/func/slow_1p08V_125C: -0.032044 ns (at least 0), u_core.u_combiner.g_slice[0].u_decision.z_shift[0]$_DFF_PN0_/Q
         to u_core.u_combiner.g_slice[2].u_decision.level_real[7]$_SDFF_PP1_/D; 5 of 18211 endpoints miss, by 0.1289 ns in all

The slow clock pins hang on ``clknet_3_4_1_u_core.u_combiner.carry_clk_split0``,
a net that the flow's clock split made (after the tree or in the first
routed repair, which both split clock nets): one
``sg13g2_buf_8`` at (1853, 1389) drives four leaf buffers and two
flip-flops between x = 1428 and 2295 um, 0.25 pF of wire, 0.245 ns at
the slow corner. ``split_clock_nets`` gives a net with a slow edge and up
to 8 loads a single group, whose buffer stands at the loads' centre
beside the driver, so it shortened no wire. The flow times slow and fast
only; sign-off judges clock slew at typical (150 ps). Splitting such a
net along its longer side into two groups, and checking the slew at the
typical corner, is the fix; it was not made in this session.

Under the kit update the frozen top read -0.086 ns (TNS -0.80 ns) on the
update's extraction. The ECO buffered 5 SRAM outputs and 14 slow edges,
sized and swapped pins to a margin of 0.03 ns, reaching +0.003 ns before
it rerouted 232 nets, and the reroute cost 35 ps. A second round on the
ECO's own extraction, as the frozen flow has, is the likely fix; it was
not made in this session.

Figures at the slow corner (setup) and the fast corner (hold), flow
estimates before routing, extracted after:

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - note
   * - engine, sign-off
     - +0.795 func, +0.497 shift
     - 0
     - +0.044
     - r30: +0.450 shift, +0.059
   * - engine ECO, sign-off
     - +0.593 func, +0.452 shift
     - 0
     - +0.048
     - 6 instances added (0.022%)
   * - top, placement
     - +0.097 est.
     - 0
     - -0.297 est., ideal clocks
     - 474 bus repeaters, 116 repair buffers, 38 of them in chains removed
   * - top, after the tree
     - -0.733 est.
     - -0.733
     - +0.072
     - 1,763 hold buffers; 226 repair buffers, 121 in chains removed
   * - top, global route
     - -0.776 est.
     - -90.9
     - -0.069
     - 5 overflowing gcells (r30: -1.701)
   * - top, routed
     - -0.463
     - -4.25
     - -0.007
     - extracted, before repair (r30: -1.340, TNS -27.6)
   * - top, final (flow)
     - +0.074 func, +0.400 shift
     - 0
     - +0.057
     - every mode and corner met
   * - top, sign-off
     - +0.073 func, +0.400 shift
     - 0
     - +0.057
     - r30: -0.405 func, -0.652 shift; LVS passes
   * - top ECO, sign-off
     - -0.032 func, +0.296 shift
     - -0.129
     - +0.051
     - 70 of 62,283 instances changed (0.112%)

Hold buffers at the top (``make hold_buffers``): 2,049, of them 202 on
scan hops, 405 at SRAM inputs, 1,394 in logic and 48 mixed (r30: 1,754,
with 117, 252, 1,365 and 20). The tree's hold repair added 1,763 (r30:
1,059), so rebuffering and the bus repeaters cost about 300 hold buffers.

The own checks all passed: the floorplan and pins of both levels
(``check_final``, 134 RAKE pins in order), skew buffers at port-path
registers (0 of 1,429 at the top, also after the ECO), four-state reset
at both levels, scan shift through every chain (8 engine chains of 2,743
flops, 9 top chains of 19,570), the turnaround (12 cycles) and update
latency (3 cycles), flat timing in every mode and corner (func slow
+0.058 ns setup, fast +0.042 ns hold, every engine's bus paths included),
the IR shares of the frozen and the ECO'd levels (engine and top
together 0.313% VDD and 0.287% VSS after the ECO), the kit update's
copies, and ``check_eco`` at both levels. ``make handoff`` built the
views from the ECO's databases.

The flow's final figures and sign-off's agree: top func slow +0.0735 and
+0.0735 ns, fast hold +0.0571 and +0.0571 ns; engine func slow +0.7954
and +0.795 ns.

Also found in this run and fixed after it (not used by the run):
``scripts/make_signoff.sh`` passed the calling make's ``LEVEL`` and
``BUILD`` on to every step, so steps without ``BUILD`` on their command
line wrote their logs into ``build/pic_engine`` (79c069e), and the top's
``check_eco`` would have compared with the engine's frozen database
(4c44252, pulled into the run before that step).
