Both levels rebuilt from an empty build folder
==============================================

Both levels were rebuilt on commit f40bfc1 from an empty build folder, on
a new machine, with the steps of ``make signoff``. The serial target was
stopped once the engine's GDS and views were written, and the remaining
steps were run side by side: the engine's ``signoff run`` and its own
checks beside the top's ``make gds``, and the top's own checks beside its
``signoff run``, which recorded its figures (``--record``). Threads: 4 a
step, 8 for the top's detailed route and the top's sign-off, 4 for the
engine's sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - time
     - result
   * - engine, synthesis to GDS and views
     - 15:47
     - 20 min (detailed route 755 s)
     - views written one corner a session
   * - engine ``signoff run``
     - 16:06
     - 16 min
     - SIGNOFF PASS, setup +0.276 ns, hold +0.021 ns, as in run r21
   * - engine ``check_final``, ``four_state``, ``scan_shift``
     - 16:23
     - 1 min
     - pass: start utilization 53.9%, outline 1,191.84 x 918.54 um; 3 control outputs known after reset; 8 chains, 2,743 flops
   * - top, synthesis to GDS
     - 16:06
     - 2 h 8 min (detailed route 3,170 s, first repair round 2,022 s)
     - the figures of run r27, stage by stage
   * - top ``signoff run``
     - 18:14
     - 35 min (DRC 2,082 s of it)
     - SIGNOFF OPEN, 28 passed, slack and clocks open (see below)
   * - top own checks
     - 18:14
     - 9 min
     - see below

The top's ``signoff run`` ended ``SIGNOFF OPEN pic_top``: every check
passed but the two on the open list, and the levels check passed on the
engine's fresh report. Its figures went to ``runs/signoff.csv``.

.. code-block:: text

   setup      -0.47361 ns func slow, u_core.u_combiner.route[1] -> sum_real[155], 36 of 17,843 endpoints, TNS -5.075 ns
   worst five setup paths in the report (func slow):
              -0.4736  u_core.u_combiner.route[1]            -> u_core.u_combiner.sum_real[155]
              -0.4117  u_core.u_combiner.route[1]            -> u_core.u_combiner.sum_real[154]
              -0.3701  u_core.u_scheduler.g_word[0].word[6]  -> u_core.u_scheduler.delay_max[7]
              -0.3214  u_core.u_scheduler.g_word[0].word[6]  -> u_core.u_scheduler.delay_max[6]
              -0.2752  u_core.u_scheduler.g_word[0].word[6]  -> u_core.u_scheduler.delay_max[5]
   hold       +0.023 ns
   port skew  u_core.u_scheduler.amplitude_change_real[15] at 4.96 ns, mean 3.755 ns: 1.206 ns (at most 0.5) func slow,
              0.744 typical, 0.504 fast, 1.206 (at most 1.2) shift slow; 1 of 271 port registers
   power      139.34 mW, wire 4.5452e6 um, cell area 1.0942e6 um2, 52,998 synthesized cells

The top's stage figures repeat run r27 exactly: placement estimate
-0.321 ns, -0.565 ns after the tree (TNS -12.9), -1.451 ns at global route
with 9 congested gcells, -1.431 ns on the extracted routed database before
the first repair round, the same 11 useful-skew buffers and 4,990
rerouted nets, and a final report of -0.221 ns (TNS -1.289), hold
+0.029 ns at the fast corner, 184,704 instances.

Own checks on the top:

.. code-block:: text

   check_final     outline 3084.48 um square, notch 1462.56 x 1462.86 um, 4 engines,
                   channels 22.68/22.68 um, 134 pins in order, 8415 scan flops, 8 clk chains of 1031/1032
   pin_order       the same, and doc/rake_pin_order.rst unchanged
   four_state      8 control outputs known after reset over 400 cycles
   scan_shift      9 chains, 19,387 flops, every pattern back after exactly its chain's length
   update_latency  3 cycles, 3 next to a stream access, in every run
   flat_timing     FAIL: setup -0.2211 ns func slow (u_core.u_combiner.sum_real[155]; engine 3 out -0.0663 ns),
                   hold -0.0150 ns func fast and shift fast at u_rake_in.word[36]
   check_ir        VDD 0.2669% top, 0.0626% engine, 0.3295% together; VSS 0.2760%, 0.0511%, 0.3271%
   check_latency   turnaround at most 12 cycles, update latency at most 3 (4 allowed)

``check_final`` and ``pin_order`` first failed on this database: their
trace from a register's clock pin back to the clock port stopped at 32
cells, and the path to the amplitude gate's registers is 37 cells long
since the first repair round's useful-skew buffers. The bound, which only
guards against a loop, is now 256 (commit 70ece00), and both checks pass.

The flat hold miss is on the input port ``rake_fin_data[36]``. Its input
delay counts from the register nearest the mean clock arrival, which
flat timing takes over every leaf register, the engines' included
(``u_carry_table.ring_data[1536]``, 1.444 ns at the fast corner), while
sign-off of the top times the engines by their views. The path was read;
the two references were not compared in numbers.
