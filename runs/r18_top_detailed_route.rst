Top detailed route, GDS and first sign-off run
==============================================

``make route LEVEL=pic_top`` on the global route of r17 (commit f0ce902),
then ``make finish gds LEVEL=pic_top ROUTED_STAGE=6_route``, which streams
the routed database without the timing repair of ``make eco``. The stage
took 16,702 s (4 h 38 min) and ended with no router violation and no
antenna violation.

The router ran on 4 threads although the top's configuration asks for 8
(``ROUTE_THREADS``). The flow's common set-up sets the thread count from
``THREADS`` after the command line has set it, so the router's own count
never reached it. The Makefile now passes ``ROUTE_THREADS`` as ``THREADS`` to
the routing and repair stages. The router was not run again on 8 threads.

Convergence
-----------

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time (min)
   * - pin access
     -
     - 14.1
   * - 0
     - 30,443
     - 50.2
   * - 1
     - 11,895
     - 38.8
   * - 2
     - 11,067
     - 36.1
   * - 3
     - 712
     - 16.3
   * - 4
     - 11
     - 2.3
   * - 5 to 7
     - 9, 9, 0
     - 4.1

The first pass took 2 h 28 min. The antenna check then found 213 nets over
the ratio, and the repair placed 306 diodes and 3 jumpers. The router
works again on every region that a diode touches, with its own pin access
(13 min), and took 36 minutes to clear the 7,446 violations that this
left. A second antenna round found 6 nets and placed 9 diodes, and its
reroute took 48 minutes, 30 of them in one late pass on one thread. The
two antenna rounds cost 1 h 50 min of the stage.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 213 net violations.
   [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
   [INFO GRT-0015] Inserted 306 diodes.
   ...
   [INFO ANT-0002] Found 0 net violations.
   6_route 16702.35 s 10058520 kB

Timing after routing
--------------------

``6_final.rpt`` on the extracted parasitics (one nominal SPEF at both
corners), before any repair on them:

.. list-table::
   :header-rows: 1

   * - figure
     - global-route estimate (r17)
     - routed and extracted
   * - setup WNS, slow
     - -1.455 ns
     - -1.581 ns
   * - setup TNS, slow
     - -177 ns
     - -89.1 ns
   * - hold WNS, slow / fast
     - -0.116 / -0.008 ns
     - -0.144 / -0.077 ns
   * - instances
     -
     - 183,481 with fill

The worst setup paths are now the combiner's cross-engine sum
(``sum_quad``, -1.58 ns) and the scheduler's code-state wrap
(``wrap_field``, -1.29 ns). The wrap path has about 35 logic levels (the
finger delay subtracted from the window start, the segment offset added
and the result wrapped into the frame twice) and needs 7.6 ns of data path
alone, which is more than the period, so no repair of the layout can close
it. The hold misses are scan-data inputs of the combiner's carry table.
The final electrical report lists 27 pins over their fanout or
capacitance limits, among them three gated-clock roots that drive 16
buffers.

The GDS is 105 MB and streamed in 19 s with no orphan cell.

Sign-off run
------------

``signoff run signoff/pic_top.toml -j 6 --record`` on this GDS and final
database, in both modes. The lines as printed (long ones cut):

.. code-block:: text

   PASS  lock, design, size, bench, placement, grid, coverage, parasitics, corners,
         constrained, exceptions, sdc, macros
   FAIL  structure    5 of 6 items passed: apb_penable unread
   FAIL  crossings    1 of 3 items passed: 213 crossings with no [[crossing]] entry;
                      rst_n reaches u_engine0.rst_n, which is no flip-flop
   FAIL  electrical   5 of 19 items passed
   OPEN  slack        32 of 39 items passed: setup/func/slow -2.0946 ns, 349 of 17804 endpoints
   OPEN  clocks       14 of 16 items passed: slew/func/typ 280.49 ps (at most 150)
   FAIL  equiv        5 of 6 items passed: 32 of 1672 macro inputs differ (u_engine*/scan_in)
   FAIL  rtl          4 of 6 items passed: 354 of 8489 registers' next states differ
   FAIL  routing, antenna, power, ir, gatesim, lvs: only "nothing fails under the
         pending row ...: remove the row"
   PASS  mutants      2 of 2 items passed (28 of 30, 19 of 20)
   OPEN  drc          3 of 4 items passed, 4518 s: rule/TM2.bR 1 at (1725.14, 1544.27)
   FAIL  levels       0 of 1 items passed: the engine's report is older than the RTL
   figures: ... power_mw=137.9 setup_slack_ns=-2.0946 hold_slack_ns=-0.13303 ...
   SIGNOFF FAIL pic_top (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure,
         crossings, routing, antenna, power, ir, lvs, electrical, levels; open: drc, slack, clocks

The whole run took 75 minutes, most of it in DRC. Its setup slack is
0.51 ns worse than the flow's own report on the same database, mainly
because sign-off times the slow corner with the extraction's capacitance times
1.12, where the flow uses the nominal figure. KLayout finds one
violation of the kit's deck in the top's own layout: TopMetal2 lines closer
than 5.0 um where one is wider than 2.5 um over more than 50 um of parallel
run (TM2.bR), at (1725.14, 1544.27). The marker lies on the south edge of
the grid's 6 um VSS stripe at y = 1545.54 um; no other special net has a
TopMetal2 shape within 30 um, so the other shape is probably a routed wire, not yet
identified. The router reported no violation there.
Density was not checked. The levels check refuses the engine's sign-off
report of r09, because top RTL files changed after it (the RTL freeze
commit); the engine is unchanged and its sign-off is run again.

Routing, antennas, power, static IR drop, gate-level simulation of the
final netlist and LVS pass on their own items, and failed only because the
open items of r17 still stood. Those rows are removed.

Three failures were in the configuration. The APB slave starts an access
from PSEL in its setup phase and answers with a registered PREADY, so it
never reads PENABLE; this is now listed as an unread input with that
reason, and the interface specification says so. The crossings between the
APB and core domains were not listed at all, because no earlier run had a
final netlist: the handshake's request and acknowledge are listed as
synchronisers, its held fields as qualified by them, and the engines'
reset inputs, which feed each engine's own reset synchroniser, as listed
with a reason. The engines' scan inputs carry the top's chains, which the
synthesized netlist does not have, so equivalence now holds them at 0 with
scan_en. Runs of the single checks on this database with the new
configuration (``--only structure``, ``--only crossings``, ``--only equiv``,
each in its own folder) pass.

The register mismatch against the RTL is not understood. Of the 354
registers, 243 have no partner (merged or duplicated by synthesis, for
example ``u_core.u_combiner.exit_symbol`` and ``engine_cmd_data``), and 111
differ, all of them in the APB slave and its handshake fields. With the
engines' scan inputs held, 196 macro inputs are still not matched, the
bit-mask and data pins of both symbol stores and 12 command pins of
engines 1 to 3. The same
final netlist is equal to the synthesized one, so the difference lies
between the RTL as the check reads it and as the flow synthesizes it.
The synthesis log shows the likely cause: Yosys extracts the slave's
state register and recodes it from 2 to 3 bits (``Recoding FSM
`$fsm$\u_apb.state$4076' ... using `auto' encoding``), and every one of the
111 registers takes its next state from that register. Synthesis was not
changed in this run.

The own checks on the final netlist of the top:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check_final LEVEL=pic_top``
     - passed: outline 3,084.48 um square, notch 1,462.56 x 1,462.86 um, channels 22.68 um, pins on their sides and in order, 8,395 scan flip-flops in 8 clk chains of 1,028 or 1,029 and one pclk chain
   * - ``make scan_shift LEVEL=pic_top``
     - passed: 9 chains, 19,367 flip-flops through the engines' chains, every pattern back after exactly its chain's length
   * - ``make four_state LEVEL=pic_top`` (top and engine final netlists)
     - passed: 8 control outputs known after reset over 400 cycles
   * - ``make flat_timing``
     - failed: setup -2.129 ns func slow (engine 1's partial sums into the combiner), hold -0.142 ns slow and -0.076 ns fast
   * - ``make update_latency``, ``make check_latency LEVEL=pic_top``
     - passed: turnaround at most 12 cycles, update latency at most 3
   * - ``make pin_order LEVEL=pic_top``
     - written to the RAKE pin order document
   * - ``make check_ir``
     - passed: top 0.238% on VDD and 0.245% on VSS against 1.5%, engine and top together 0.301% and 0.296% against 3%

Flat timing shows a clock cause for the engine output paths: on the worst
path to every combiner endpoint, the capturing register's clock arrives up
to 1.0 ns before the launching engine register's. The likely cause, from the tree
builder's log, is that the hub's clock gates
hang on the tree that is balanced for the engines' clock pins, which must
be early by the engines' own insertion delay, and the trees behind the
gates are short, so the gated registers of the combiner are early. The
clock tree was not changed in this run.

Engine sign-off again
---------------------

``signoff run signoff/pic_engine.toml -j 8 --record`` on the unchanged
engine database gave ``SIGNOFF PASS pic_engine`` (28 passed) in 24
minutes. Every figure equals r09's except power, 29.0758 mW against
29.0764 mW, since the bench's APB master now drives free fields between
accesses. With this report the top's levels check passes
(``--only levels`` in its own folder).
