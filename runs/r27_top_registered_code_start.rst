Top with registered code starts, to GDS and sign-off
====================================================

The top was rebuilt from synthesis on the engine views of run r24, with the
scheduler's code starts registered and stepped by one segment an issue
(commit 26d5bfa), the tree-stage move list of run r25 and the second repair
round's buffers at slow edges and SRAM outputs (commit 1cf8f1e), with
``make gds LEVEL=pic_top THREADS=4`` (detailed route on 8 threads) in a
build folder of its own, then ``signoff run signoff/pic_top.toml -j 8``.
The machine that ran it was replaced before its results landed; the
figures below were read off its reports and logs at the time. Run r28
repeats the build from a clean checkout.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - TNS (ns)
     - note
   * - placement, estimate
     - -0.321
     -
     - r21: -0.541
   * - after the tree
     - -0.565
     - -12.9
     -
   * - global route
     - -1.451
     - -107.7
     - 9 congested gcells
   * - detailed route
     -
     -
     - 29,911 violations in the first pass, 0 at the end; antenna round 6,409 to 0
   * - first repair round, on extraction
     - -1.431 before, -0.459 est. after
     - -111 before
     - 9 clock nets split, useful skew on the amplitude gate (8 buffers) and the command gate (3), 1,735 hold buffers, 4,990 nets rerouted in 2,506 s
   * - second repair round
     - -0.904 before, -0.646 est. after
     - -31.8 before
     - 63 buffers at SRAM outputs, 59 at slow edges, 1,120 nets rerouted in 1,504 s
   * - final report
     - -0.221
     - -1.289
     - hold +0.029 (fast), 184,704 instances

Sign-off read the routed top as follows (SIGNOFF FAIL, 26 checks passed):

.. code-block:: text

   setup  -0.47361 ns  func slow   u_core.u_combiner.route[1] -> sum_real[155], 36 of 17,843 endpoints, TNS -5.075
   hold   +0.023 ns
   power  139.35 mW
   DRC, LVS, IR drop, routing, rtl, mutants, gatesim   pass
   electrical    no violation; the open row for the finger table's SRAM pin was stale
   clocks        port skew of u_core.u_scheduler.amplitude_change_real[15]: clock at 4.96 ns
                 against a mean of 3.755 ns (1.206 ns, limit 0.5) at func slow; 0.744 typical,
                 0.504 fast; 1.206 against 1.2 in shift
   levels        the engine's report was older than rtl/top_scheduler.sv
   record        cell area 1.0942e6 um2, setup -0.47361 ns and wire 4.5452e6 um differ from the recorded figures

Against run r23 (-0.662 ns, 80 endpoints, TNS -12.4), the worst slack
improved by 0.19 ns and TNS by a factor of 2.4. The worst path now runs
inside the combiner, from ``route[1]`` into ``sum_real[155]``; run r28,
which repeats this build, lists the five worst.

The port-skew miss is new. The register ``amplitude_change_real[15]``
sits behind the amplitude gate, whose branch the first repair round
delays for useful skew, and it is also on a port path; the repair does
not yet leave such registers out.

Flat timing (``make flat_timing``) on both levels' final netlists and
SPEF read setup -0.2211 ns at func slow (worst ``sum_real[155]``, engine 3
out -0.0663 ns), so the 0.35 to 0.45 ns gap of runs r21 and r23 is gone
with the engine views of run r24. It read hold -0.0150 ns at func fast and
shift fast at ``u_rake_in.word[36]``, a miss that sign-off of the top
alone (+0.023 ns) does not see. The other own checks were not run on this
database.
