Run r39: make signoff from a clean checkout of 4322e55
=====================================================

``make signoff`` was run in a fresh clone of commit 4322e55 with an empty
build folder, on the machine of runs r37 and r38, with the same thread
counts. It started at 01:01:52 and ended at 04:01:14 (10,762 s), with
status 2. 4322e55 was meant to become release 1.0, and its flow and ECO
scripts are those of run r38.

Results
-------

.. code-block:: text

   SIGNOFF PASS pic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL pic_top (not signed off): 28 passed; failed: parasitics, clocks; not applicable: frozen, rebuilt, faults, record
   SIGNOFF FAIL pic_top_eco (not signed off): 28 passed; failed: parasitics, slack, clocks; not applicable: rebuilt, faults, record

Both engine configurations sign off. The top fails at both stages, so
4322e55 was not made a release.

.. list-table::
   :header-rows: 1

   * - level
     - setup (ns)
     - hold (ns)
     - other
   * - engine
     - +0.795 func, +0.496 shift (recovery)
     - +0.044
     - IR 0.060%
   * - engine, ECO
     - +0.593 func, +0.452 shift (recovery)
     - +0.048
     - 6 instances added
   * - top
     - +0.0198 func, +0.721 shift
     - +0.057
     - clock slew 154.1 ps at typical; port skew 0.408 ns; IR 0.262%
   * - top, ECO
     - -0.058 func (``dec_ready``), +0.673 shift
     - +0.069
     - clock slew 165.1 ps at typical; port skew 0.422 ns; 74 of 62,039
       instances changed (31 added, 43 resized)

Not the same design as r37
--------------------------

The inputs of the frozen flow are those of run r37, on the same machine and
at the same thread counts, and yet the engine differs from the clock tree
on. Synthesis, floorplan, grid and placement give byte-identical databases.
After the tree one register, ``u_symbol.send_sum[85]``, stands at the same
place with the other orientation (``FN`` in r37, ``N`` here), and that is
the only difference in the DEF. The engine then ends at +0.451 ns in the
flow's summary against +0.454 ns, and its views differ, so the top is
placed differently (global route -0.812 ns against -1.142 ns). Runs of
this flow are therefore not repeatable, even on one machine.

Split net at the top
--------------------

Sign-off's ``parasitics`` check found one net of the top whose extracted
network does not reach all its pins:

.. code-block:: text

   slow_1p08V_125C | 1 of 62502 loaded nets have no or partial parasitics (unrouted or open?): engine_stm_res_valid\[0\]

The net carries engine 0's ``stm_res_valid`` to the residual egress, with
122 loads (60 NAND gates, one buffer and 61 antenna diodes). In the extraction
it falls into two pieces, 39 pins with the driver and 84 without. The
router reported no violation, and sign-off's routing check (0 opens) and
LVS (0 opens) find the net connected, so the wire is whole and its
extraction is not. The flow's own extraction shows the same two pieces
from the detailed route on (``6_route``), and OpenSTA's
``report_parasitic_annotation`` lists the driver as partially annotated.
OpenRCX turns each net's wires into a resistor network by its own wire
ordering, and that ordering left one part of this net unjoined. The
exact shape where the join is lost was not found. The extractions of runs r37 and
r38 (route, first repair, final) have no such net.

The flow's own flat timing check counted this net as one unannotated
boundary net (driver ``u_engine0/output8715/X``) and passed, because it
allowed up to 10 of them, a limit left from the placed-top development
runs. Runs r37 and r38 had none. The limit is now 0. With it, the func
mode at the slow corner fails on this run's databases (``1 loaded nets
unannotated, limit 0``) and passes on run r38's.

Slow clock leaf at the top
--------------------------

.. code-block:: text

   slew/func/typ_1p20V_25C | 154.07 ps (at most 150), cross_read_data[56]$_SDFF_PN0_/CLK; 3 of 8598 pins over

The leaf ``clknet_4_6__leaf_u_weights.response_clk`` drives four of the
APB read-data registers over 876 um, as the tree builder made it. The
flow splits a clock net with a sink over 0.18 ns at the slow corner
(about 0.12 ns at typical) in the first routed repair round only. At
``6_route`` this leaf read 0.171 ns and was kept. That round's reroute
took it to 0.243 ns, and nothing looked at it again.

ECO'd top: a setup miss that its rounds did not see
--------------------------------------------------

The ECO's first round ended at +0.018 ns by the flow's own constraint set,
with no miss of any kind, so rounds 2 and 3 saved its database unchanged.
Sign-off found -0.058 ns on ``dec_ready`` into the decoder port's clock
gate. The port budgets count from the register nearest the mean clock
arrival (``at_mean_arrival``), and the flow read its constraints before
the parasitics, so the register was picked with unextracted wires. On run
r37's frozen top this was shown by one session each way:

.. list-table::
   :header-rows: 1

   * - order
     - reference register of ``clk``
     - ``dec_ready`` input arrival
     - worst setup, func slow
   * - constraints, then parasitics (the flow)
     - ``rake_res_data[0]``, 4.405 ns
     - 7.705 ns
     - -0.276 ns
   * - parasitics, then constraints (sign-off)
     - ``u_core.u_combiner.u_carry_table.ring_data[346]``, 4.051 ns
     - 7.351 ns
     - +0.078 ns

That is the 0.36 ns gap between the flow's summary and sign-off that runs
r37 and r38 noted. There it made the rounds pessimistic, and here it made
them miss a real setup failure. The ECO'd top also kept the split net and
the slow leaf (165.1 ps under the update).

Own checks
----------

Every own check of the run passed: ``check_kit_update``, ``check_eco`` at
both levels (the top's 74 changed instances are 0.119%), ``check_final``,
``pin_order``, ``check_skew_buffers`` (engine, top and ECO'd top),
``hold_buffers`` (1,866 at the top: 232 on scan hops, 346 at SRAM inputs,
1,230 in logic, 58 mixed), ``update_latency`` and ``check_latency``,
``four_state``, ``scan_shift``, ``flat_timing`` (func slow +0.0198 ns,
with the weakness above) and ``check_ir`` on both stages. The hand-off
views were built.

Times
-----

Engine to GDS and views 23 min; top to GDS 94 min; sign-off of the engine
18 min and of its ECO 17 min; top ECO 23 min (one round); sign-off of the
top 35 min and of the ECO'd top 38 min.
