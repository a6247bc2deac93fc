Run r43: the top laid out from the pipelined D2 store write
===========================================================

Commit 27449b5 registers the D2 combine's 17-bit sums after the carry add
and the saturated word ahead of the symbol store write (run r42's record
gives the cause). ``make signoff`` ran in a fresh clone of 27449b5 from
23:17, on 15 cores. Its build folder started empty except for the engine's
frozen build, its ECO and the kit update, copied from run r41's build
folder: the engine's inputs are unchanged, the content hashes of its
stages matched, and ``make signoff`` only redid the engine's final timing
reports. Every other step ran in this run.

Results
-------

.. code-block:: text

   SIGNOFF PASS pic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN pic_top (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, faults, record

Both engine configurations sign off with the figures of runs r41 and r42.
The engine's own checks passed (``check_final``, ``check_skew_buffers``,
``four_state``, ``scan_shift`` and ``check_eco``). The power figure of
both moved by 2.4 uW, since the top's bench activity changed.

Top flow
--------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, func slow (ns)
     - TNS (ns)
     - hold (ns)
     - notes
   * - placement (estimate, ideal clocks)
     - -0.334
     - -0.852
     - -0.294 fast
     - 58,103 instances, 61.2% utilization, 13 congested gcells in the estimate; worst ``fill_word[35]`` (symbol store read)
   * - clock tree
     - -0.080
     - -0.271
     - +0.072 fast
     - 63,123 instances, 62.1%; worst ``total_real_d[16]`` and ``u_dec_out.u_held_gate`` (-0.08 each)
   * - global route
     - -0.717
     - -76.980
     - -0.060 fast, +0.034 slow
     - 8 congested gcells; the estimate reads about 0.6 ns pessimistic here
   * - detailed route
     - not reported by the stage
     -
     -
     - 0 violations after the antenna rounds, 7,512 s (8 threads)
   * - first routed repair round, extracted before it
     - -0.163
     - -0.752
     - +0.019 slow, -0.044 fast
     - 0 nets in pieces, 9 clock nets split
   * - after its repair, new nets without wire
     - -0.233
     - -0.233
     - +0.168 slow, +0.080 fast
     - one endpoint, ``fill_word[33]``; 304 hold buffers; 1,079 nets rerouted
   * - second routed repair round, repair's own count
     - -0.746 before, -0.165 after its sizing
     - -12.8 before, -9.9 after
     -
     - 82 endpoints below the repair's target before, 1 after (``engine_cmd_data[140]``)
   * - second round, rerouted and extracted
     - -0.330
     - -3.093
     - +0.167 slow, +0.051 fast
     - 182 nets rerouted; 27 macro output buffers, 7 slow-edge buffers
   * - final database (``6_final.rpt``)
     - -0.045
     - -0.045
     - +0.164 slow, +0.052 fast
     - 181,823 instances (fill included); one endpoint below zero

The D2 store write path of runs r41 and r42 is gone: at the final database
``ss_write_data`` and ``final_word_e`` are not among the worst paths. One
endpoint misses, the top bit of the carry add's new register:

.. code-block:: text

   u_core.u_combiner.total_real_d[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.09   10.13   -0.04 (VIOLATED)
   u_core.u_combiner.sum_quad[231]$_DFF_P_/D (sg13g2_sdfrbpq_1)      10.49   10.42    0.08 (MET)

The path runs from ``add_real_c[1]`` (launch clock 3.986 ns) through 30
gates of the 17-bit add, 6.1 ns of logic in all, into ``total_real_d[16]``,
whose clock comes through the final-word clock gate at 3.418 ns, 0.57 ns
before the launch clock. The add as synthesised is a carry ripple in
``and2``/``a21o`` pairs. Sizing in the second round did not recover it.
The ``dec_ready`` path into ``u_dec_out.u_held_gate``, -0.08 ns after the
tree, is not among the five worst at the final database.

Timing of the steps
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - engine (taken over, final timing reports only)
     - 23:17:27
     - 23:19:51
   * - engine sign-off and its checks
     - 23:19:51
     - 00:04
   * - engine ECO (taken over) and its sign-off and check
     - 23:19:51
     - 00:08
   * - top, synthesis to global route
     - 23:19:51
     - 00:28
   * - top, detailed route with antenna rounds
     - 00:28
     - 02:33
   * - top, first routed repair round
     - 02:33
     - 03:05
   * - top, second routed repair round
     - 03:05
     - 03:46
   * - top, final database and reports
     - 03:46
     - 03:49, then GDS

The top's ECO
-------------

``make eco LEVEL=pic_top`` started at 03:52 and stopped at 04:03 in its
first round's detailed route:

.. code-block:: text

   [ERROR DRT-0222] Pin clkbuf_leaf_9_clk/X is not visited by any guide
   Error: eco.tcl, 31 DRT-0222

Before the route, the round's setup repair had brought the updated kit's
-0.426 ns (on ``u_decision.level_quad[10]``) to +0.031 ns by its own
estimate, with 27 cells sized up, 14 resized and 21 buffers inserted by the
electrical repair. The ECO's sign-off, ``check_eco``, the ECO'd skew-buffer
check and ``make flat_timing_eco`` then failed for want of its database.

``clkbuf_leaf_9_clk`` drives only four clock gates of ``u_weights``
(``g_staged_gate``), which the round's port-skew step may move up one
driver to ``delaynet_26_clk``, as it does with a late port-path register's
nearest gate when the upper net has fewer than 8 sinks. That would leave
the buffer with no load and its net with a single pin, which the router
cannot connect.

The ECO retried on this database
--------------------------------

The top's ECO was run again after the run, outside ``make signoff``, on a
copy of this run's build folder with the scripts of commit 13058f9 (the
buffer left without a load is removed with its net). Round 1's report
confirms the cause:

.. code-block:: text

   u_weights.g_staged_gate\[15\].u_gate.u_cell/CLK (8 late port-path registers, ...) moved from clknet_leaf_9_clk to delaynet_26_clk
   ... (gates 17, 13 and 0 the same)
   clkbuf_leaf_9_clk removed with clknet_leaf_9_clk, which has no load left

Round 2 moved the same four gates up once more and removed
``delaybuf_26_clk``. All three rounds routed with 0 violations and no
DRT-0222, and the ECO reached its GDS and final timing.

.. list-table::
   :header-rows: 1

   * - step
     - setup, func slow (ns)
     - TNS (ns)
     - hold (ns)
   * - frozen start, updated kit
     - -0.243
     - -0.773
     - +0.169 slow, +0.058 fast
   * - round 1, repair's estimate
     - +0.031
     - 0
     - +0.127 slow, +0.058 fast
   * - round 1, extracted
     - -0.861
     - -1.604
     - +0.039 slow, +0.051 fast
   * - round 2, extracted
     - -0.837
     - -1.687
     - +0.041 slow, +0.052 fast
   * - final database
     - -1.041
     - -2.412
     - +0.040 slow, +0.051 fast

``signoff run signoff/pic_top_eco.toml --only slack`` on that database gave
``fail setup/func/slow_1p08V_125C: -1.0407 ns``, from ``carry_real_c[1]``
to ``total_real_d[16]``, 4 of 19,316 endpoints, with hold +0.0353 ns. The
round's slow-edge step had put a buffer behind the nand3 ``_48847_/Y``,
whose one load is on that path, in every round, so three buffers stood in
series (about 0.7 ns); five other light nets got one each. Commit 77203a9
leaves a net whose loads are all critical and lighter than 150 fF, or that
a buffer already drives, to the sizing repair. A second retry with the
scripts of 77203a9 left six light nets to sizing in round 1, read -0.222
ns after round 1's extraction (-0.861 before), -0.585 ns after round 2's,
and ended at -0.495 ns (TNS -0.868) with hold +0.040 ns, again on
``total_real_d[16]``, which this run's RTL clocks through the final-word
gate. These figures are of retries on this run's database and are not in
``runs/signoff.csv``.

Not finished when this record was written
-----------------------------------------

The top's sign-off (03:52 to 05:05) is open on one item,
``setup/func/slow_1p08V_125C``: -0.044334 ns from ``add_real_c[1]`` to
``total_real_d[16]``, 1 of 19,316 endpoints, within 1 ps of the flow's
final report. Every other group passes: hold +0.0525 ns, shift setup
+0.615 ns, clock slew 116.5 ps, port skew 0.399 ns, static IR drop 0.249%,
0 DRC markers, LVS (13 of 13), 0 router violations. The top's own checks
after it (``check_final``, ``pin_order``, ``check_skew_buffers``,
``hold_buffers``, ``update_latency``, ``check_latency``, ``four_state``,
``scan_shift``) and flat timing of the frozen hierarchy were still running
when this record was written, and ``check_ir`` and the hand-off had not
started.

Before the run, 27449b5 passed the bench (16 of 16 items), coverage (99.3%
lines, 96.8% branches) and mutants (29 of 30, 18 of 20 in control, the
same three survivors 6, 93 and 95) with
``signoff run --only lock,design,bench,coverage,mutants``.
