Run r44: the top laid out with edge records owned by their entry
================================================================

Commit ecdd9bd keeps with each edge record the user-table entry that
wrote it, which adds 1,600 ring flops and 50 context flops to the carry
table (9,149 flops to 10,798 in synthesis, cell area 5.21 to 5.31 mm2
with the engines), and moves the carry add's operand and sum registers to
the ungated clock. ``make signoff`` ran in a fresh clone from 06:04, on 15
cores, with the engine's frozen build, its ECO and the kit update copied
from run r43's build folder.

The first start, at 6e4c0a5, stopped in the top's placement:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'rep_u_engine2_cmd_data_17_020105/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net engine_cmd_data\[145\]
   Error: place.tcl, 13 RSZ-3006

The register ``engine_cmd_data[145]`` drives engine 2's command pin
through dont-touch bus repeaters, and the scan stitch had made it the last
top flop ahead of the engines in chain 5, so its Q net also ran 1.35 mm to
``u_engine0/scan_in[5]``. repair_design could not buffer that branch in
front of the repeater. Commit baef5a6 takes the flop ahead of the engines
from the registers that drive no engine pin. The run was stopped and
started again at 06:23 with it. The engine's sign-off and ECO groups were
stopped with it and ran again from the start. Commits 13058f9 (the
bench case ``replace`` and the ECO's handling of removed nets) and 77203a9
(the ECO's slow-edge step) were pulled into the clone at 06:51 and 08:35,
before the top's sign-off and ECO began. Neither touches a stage of the
frozen top. The engine's ECO moves no clock pin and inserts no slow-edge
buffer, and with 6e4c0a5's scripts it gave the database of run r43 again.

Results
-------

.. code-block:: text

   SIGNOFF PASS pic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both engine configurations sign off with the figures of runs r41 to r43,
and the engine's own checks passed (``check_final``,
``check_skew_buffers``, ``four_state``, ``scan_shift``, ``check_eco``).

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
     - -0.359
     - -0.542
     - -0.297 fast
     - 63,466 instances, 62.7% utilization; worst ``fill_word[43]`` (symbol store read). The placement's congestion estimate flags 5,023 gcells, nearly all with no capacity along the west engines' pin edges (x 1,130 to 1,195 um); the global route below has no overflow
   * - clock tree
     - -0.215
     - -0.337
     - +0.073 fast
     - 68,222 instances, 63.6%; worst ``amplitude_change_real[40]`` and ``fill_word[43]``
   * - global route
     - -1.093
     - -65.095
     - -0.050 fast, -0.035 slow
     - 0 overflow, 29 congested gcells, 6.62 m of wire (r43: 6.00 m); worst ``u_decision.level_real[1]`` of slice 2, launched by ``sum_real[142]`` 0.53 ns after its capture clock
   * - detailed route
     - not reported by the stage
     -
     -
     - 0 violations after three antenna rounds, 07:13 to 09:35 (8 threads)
   * - first routed repair round, repair's own count
     - -0.829 before
     - -21.7 before
     -
     - 61 endpoints below the repair's target, worst ``level_real[1]`` of slice 2
   * - first routed repair round, extracted before it
     - -0.829
     - -9.934
     - -0.090 slow, -0.043 fast
     - 0 nets in pieces, 13 clock nets split
   * - after its repair, new nets without wire
     - -0.332
     - -0.390
     - +0.122 slow, +0.080 fast
     - 1,631 nets rerouted
   * - first round, rerouted and extracted
     - -0.543
     - -3.193
     - -0.004 slow, -0.033 fast
     -
   * - second routed repair round, repair's own count
     - -0.973 before, -0.857 after its sizing
     - -29.7 before, -21.7 after
     -
     - 71 endpoints below the repair's target before (worst ``u_rake_in.magnitude_step[6]``), 10 after, worst ``level_real[1]`` of slice 2 again; 62 cells sized up, 125 pin swaps, 34 hold buffers
   * - after its repair, new nets without wire
     - -0.857
     - -1.951
     - +0.117 slow, +0.050 fast
     - 47 macro output buffers, 23 slow-edge buffers, 589 nets rerouted
   * - final database (``6_final_timing.txt``)
     - +0.0638
     - 0
     - +0.0725 slow, -0.0040 fast
     - 180,744 instances (fill included); shift +0.660 slow; hold -0.0040 at fast in both modes

The worst path at global route and after the route runs from
``sum_real[142]`` through the stage-2 decision of slice 2 into
``level_real[1]``: 6.2 ns of logic, with the launch clock at 4.602 ns and
the capture clock at 4.072 ns at global route. The routed repair sizes
gates and swaps pins but cannot move a clock, so it stopped about 0.86 ns
short. The decision logic is the same as in run r43, where this path was
met. Traced on the first repair round's database (slow corner, its own
extraction), the two clocks share the tree down to ``clkbuf_leaf_0_clk``
(3.064 ns). The launch branch then passes two delay buffers that the tree
builder added (``delaybuf_167_clk``, ``delaybuf_168_clk``, 0.29 ns), the
sum gate ``u_sum_gate`` and five buffer levels of its large tree, and
reaches ``sum_real[116]`` at 4.377 ns. The capture branch goes straight
into ``u_slice_gate`` and six levels of the slices' tree, and reaches
``level_real[1]`` at 3.877 ns. The 0.5 ns between them is what the
first round's sizing could not recover. After the second round's reroute
and extraction the path is met (+0.08 ns on ``level_real[4]`` of slice 2
at the final database), although that round's estimate without wire had
read -0.857 ns. The round added 47 macro output buffers and 23 slow-edge
buffers, and which of its changes recovered the path has not been traced.
The carry add, -0.044 ns in run r43,
is not among the worst paths in this run.

Timing of the steps
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - first start (6e4c0a5), stopped in the top's placement
     - 06:04
     - 06:23
   * - engine (taken over) and its sign-off and checks
     - 06:23
     - 07:07
   * - engine ECO and its sign-off and check
     - 06:23
     - 07:07
   * - top, synthesis to global route (synthesis to grid taken over from the first start)
     - 06:23
     - 07:13
   * - top, detailed route with three antenna rounds
     - 07:13
     - 09:35
   * - top, first routed repair round
     - 09:35
     - 10:24
   * - top, second routed repair round
     - 10:25
     - 11:11

Not finished when this record was written
-----------------------------------------

The final database misses hold by 4 ps at the fast corner, in both modes,
on one register of the carry table's ring, which takes the next
position's word with no logic between:

.. code-block:: text

   u_core.u_combiner.u_carry_table.ring_identity[712]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.56    1.55    0.00 (VIOLATED)
              -0.004   slack (VIOLATED)

The top's sign-off (``signoff run signoff/pic_top.toml --record``, 11:17
to 12:45) confirms it, and every group passed but slack:

.. code-block:: text

   SIGNOFF FAIL pic_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
   FAIL  slack        37 of 40 items passed, 451 s
         fail hold/func/fast_1p32V_m40C: -0.004014 ns (at least 0), u_core.u_combiner.u_carry_table.ring_identity[762]$_DFF_P_/Q to u_core.u_combiner.u_carry_table.ring_identity[712]$_DFF_P_/D; 1 of 22526 endpoints miss, by 0.004014 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.004015 ns (at least 0), ...
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row pic_top:slack:setup/func/slow_1p08V_125C: remove the row

Setup at func slow is +0.0638 ns by sign-off, as by the flow, and +0.6603
ns in shift. The third failing item is the clone's own ``signoff/pending``
of 13058f9, whose setup row (from run r43) nothing fails under any more.
The row has since been replaced by the two hold rows. Lock, design, size,
structure, bench (16 of 16, the case ``replace`` included), crossings,
grid, antenna, placement, equiv, electrical, parasitics, coverage,
corners, power, exceptions, clocks, constrained, macros, sdc, routing, ir,
LVS (13 of 13), gatesim, rtl, mutants and DRC (3 of 3, 5,276 s) passed.
With the hold rows in ``signoff/pending`` the result would read OPEN on
slack rather than FAIL. The top's own checks after it passed:
``check_final``, ``pin_order``, ``check_skew_buffers``, ``hold_buffers``
(1,954 hold buffers), ``update_latency`` (3 cycles), ``check_latency``,
``four_state`` (8 control outputs known after reset) and ``scan_shift`` (9
chains, 21,770 flops).

The second routed repair's hold step read +0.050 ns at the fast corner
(worst endpoint) before its reroute, and the final database reads -0.004
ns on this register pair. A last
hold repair after the final reroute, as a scripted stage on the routed
database, is the fix to try.

The top's kit-update ECO (``make eco LEVEL=pic_top``, from 11:17) moved one
gate up for port skew (``u_dec_out.u_data_gate``), with no buffer left
without a load. Its first round went from -0.160 ns setup and -0.011 ns
hold at fast (frozen start, updated kit) to -0.113 ns setup and +0.039 ns
hold after its reroute and extraction, and its second round to -0.145 ns
setup (TNS -0.296) and +0.039 ns hold. Its third round, final database
and GDS were done by 13:12, with the final database at -0.116 ns setup (TNS -0.212, worst
``sum_real[153]``, then ``sum_real[155]`` and ``level_real[4]`` of slice 2)
and +0.039 ns hold at fast, by the flow's final report. The engine's ECO
ran again inside the top's finish with the scripts of 77203a9 and gave
the same database. ``make flat_timing`` on the frozen hierarchy failed on the same hold miss
at the fast corner (-0.0040 ns in both modes) and passed at the slow
corner, with setup +0.0366 ns in func (``u_engine2``'s output paths, 0.027
ns below the engine model's figure) and +0.7244 ns in shift, every net
annotated. The ECO's sign-off, flat timing of the ECO'd hierarchy,
``check_ir`` and the hand-off were still to run, so none of them has a
figure here.

Before the run, 13058f9 passed ``make test`` in a fresh clone with an empty
``HOME`` (868 s): model tests, the bench (16 of 16 items, the case
``replace`` included), coverage (99.3% lines, 96.7% branches), mutants
(29 of 30, 18 of 20 in control, survivors 6, 93 and 95), the engine
through global placement and the early checks of both levels. ``make
update_latency`` at the same RTL gave 3 cycles.

Trials on this run's databases
------------------------------

Three trials ran afterwards on copies of this run's build folder, with the
scripts of the commits named. None changes the figures above.

``make flat_timing_eco`` (scripts as at 13058f9) on the ECO'd hierarchy
that the ECO above left: setup -0.1439 ns at func slow (TNS -0.2674), on
``u_engine2/prt_data[2]`` to ``sum_real[153]``, 28 ps below the flow's
figure for the top on the engine model; +0.6499 ns in shift; hold +0.0386
ns at fast and +0.0792 ns at slow in both modes. It fails at func slow.

The last hold repair of 57882a7 (stage ``6_hold``) on the second repair
round's database. The extraction confirmed the miss, three hold buffers
went in, six nets were routed again, and the final report reads:

.. code-block:: text

   rerouted: setup 0.064 ns (total 0.000), hold 0.072 ns slow, -0.004 ns fast
   repaired, new nets without wire: setup 0.064 ns (total 0.000), hold 0.072 ns slow, 0.032 ns fast
   setup_slack_func_slow_ns 0.0663      hold_slack_func_fast_ns 0.0315
   setup_slack_shift_slow_ns 0.6603     hold_slack_shift_fast_ns 0.0315

The miss came from the second round's clock split: the capture register's
leaf gained a split buffer (``buf_clknet_7_55_0_..._ring_clk_split0``,
0.22 ns at fast) after that round's hold repair had judged its net without
wire. The stage took 2,317 s, most of it the router's first passes, beside
other runs on the same cores.

The kit-update ECO with the slow-edge rule of 184ad9e, from this run's
frozen database. Six gates without a stronger size got a buffer (among
them ``_53982_``, an o21ai_1 at 107 fF and 1.27 ns on the worst path). One
round routed clean and the ECO stopped there:

.. code-block:: text

   frozen start, updated kit: setup -0.160 ns (total -1.194), hold 0.025 ns slow, -0.011 ns fast
   _53982_/Y: buffer for all 2 loads (107.3 fF)
   round 1, extracted: setup 0.036 ns (total 0.000), hold 0.079 ns slow, 0.039 ns fast
   no round 2: the database of round 1 is saved unchanged

Its final report reads +0.0358 ns setup at func slow, +0.5906 ns in shift
and +0.0385 ns hold at fast, with a clock slew of 136.5 ps at typical, and
``make flat_timing_eco`` on that hierarchy passed at slow and fast in both
modes (+0.0358 ns setup, +0.0385 ns hold). Its sign-off was not run,
because the top's RTL has changed since 13058f9.
