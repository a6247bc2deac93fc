Both levels rebuilt with the flow timing every corner as sign-off does
=====================================================================

Run r28's final reports read the nominal SPEF at both corners, so the
top's flow report gave -0.221 ns where sign-off gave -0.474 ns on the same
database. ``flow/common/finish.tcl`` now writes the extracted SPEF scaled
to each corner as sign-off scales it (1.12 slow, 0.88 fast), and
``flow/common/final_timing.tcl`` times every mode and corner in a session
of its own, with only that corner's libraries and the engine's view of
that corner. Both were run on r28's routed databases (engine and top) and
compared with sign-off's figures: the engine's from its r28 report, the
top's from ``signoff run signoff/pic_top.toml --only timing`` run again on
the same database.

.. list-table::
   :header-rows: 1

   * - level, mode
     - corner
     - setup, flow (ns)
     - setup, sign-off (ns)
     - hold, flow (ns)
     - hold, sign-off (ns)
   * - engine, func
     - slow / typ / fast
     - +0.4446 / +2.2379 / +2.6932
     - +0.4446 / +2.2379 / +2.6932
     - +0.1007 / +0.0831 / +0.0207
     - +0.1007 / +0.0831 / +0.0207
   * - engine, shift
     - slow / typ / fast
     - +0.2757 / +1.5576 / +2.2680
     - +0.2757 / +1.5576 / +2.2680
     - +0.1007 / +0.0831 / +0.0207
     - +0.1007 / +0.0831 / +0.0207
   * - top, func
     - slow / typ / fast
     - -0.4736 / +1.5871 / +2.2402
     - -0.4736 / +1.5871 / +2.2402
     - +0.1220 / +0.0822 / +0.0234
     - +0.1220 / +0.0822 / +0.0234
   * - top, shift
     - slow / typ / fast
     - +0.1590 / +1.5159 / +2.2644
     - +0.1590 / +1.5159 / +2.2644
     - +0.1220 / +0.0821 / +0.0234
     - +0.1220 / +0.0821 / +0.0234

The two agree to 0.1 ps at every mode and corner of both levels. The
TNS of the top's func slow corner is -5.075 ns in the flow.

Estimates
---------

``scripts/calibrate_rc.tcl`` compares the wire capacitance of the
global-route estimate (platform RC, nominal) with the nominal extraction
of the same routed database, net by net:

.. code-block:: text

   engine  nets 27729, estimate 229.0 pF, extracted 164.7 pF, extracted/estimate 0.719
             extracted below 10 fF:  23283 nets, 0.542     below 200 fF:   389 nets, 1.084
             extracted below 50 fF:   4056 nets, 0.801     below 1000 fF:    1 net,  1.086
   top     nets 64801, estimate 845.9 pF, extracted 800.9 pF, extracted/estimate 0.947
             extracted below 10 fF:  47583 nets, 0.682     below 200 fF:  2595 nets, 1.119
             extracted below 50 fF:  14182 nets, 0.942     below 1000 fF:  441 nets, 1.123

The error depends on the net's length, which one factor a layer cannot
follow. ``flow/common/layer_rc.tcl`` therefore sets the slow corner from
the long nets, which carry the setup paths (1.10 times the platform's
value, times sign-off's 1.12, so 1.23), and the fast corner from the nets
of 10 to 50 fF, where most hold paths lie (0.87 times 0.88, so 0.76).
TopMetal1 and TopMetal2, which the platform leaves out, take their values
from the technology LEF. How close the estimates come to the extraction
after this change is judged on the next rebuild's stage reports.

Kit update on the same databases
--------------------------------

With every wire's capacitance 8% higher (SPEF scaled 1.2096 at slow and
0.9504 at fast), func mode moved as follows. The update raises Metal1 to
Metal5 only, so the top's loss is slightly overstated.

.. code-block:: text

   engine  setup slow +0.4446 -> +0.2841 (-0.160)   hold fast +0.0207 -> +0.0294
   top     setup slow -0.4736 -> -0.6623 (-0.189)   hold fast +0.0234 -> +0.0295   TNS -5.07 -> -16.28

The flow's setup repairs keep 0.2 ns for this from now on (the
specification's section on timing margins).

Other checks on the same databases
----------------------------------

``scripts/check_skew_buffers.tcl`` (new) fails on the top, as it should:

.. code-block:: text

   FAIL u_core.u_scheduler.amplitude_change_real\[15\]$_DFF_P_ (input port path): 8 skew buffers, buf_u_core.u_scheduler.u_amplitude_gate.u_cell_skew7
   port-path registers checked 1392, with skew buffers 1

``scripts/hold_buffers.tcl`` (new) counts the hold buffers by what the
end of their chain feeds:

.. code-block:: text

   top     hold buffers 6554: scan 2817, macro 350, logic 2186, port 2, mixed 1199
   engine  hold buffers  158: scan   41, macro 116, logic    1

Flat timing, with each corner's SPEF and the port budgets counted from
the top's own registers (not the engines' leaves), read func slow setup
-0.4736 ns at ``sum_real[155]``, the top's sign-off figure, with the
engines' outputs at -0.071 to -0.346 ns into the same adder; hold at
func fast passed (it read -0.015 ns with the mean over every leaf).

The rebuild
-----------

Both levels were then rebuilt: the engine on commit 7b9000d (synthesis
unchanged, the rest from the floorplan, 21 minutes) and the top on
6570a85 (from synthesis, 1 h 25 min, detailed route 2,432 s), with the
per-corner estimates, the 0.2 ns setup margin, the top's scan chains by
clock branch, no useful skew at port-path registers and the three RTL
restructures of the README's table. Threads: 4 a step, 8 for the top's
detailed route. The engine's first build had a gated clock root driving
16 loads, which sign-off's electrical check failed
(``clkbuf_0_u_stream.hold_clk``, limit 8); the split of over-fanout clock
nets now also runs right after the tree, and the engine was built again
from the tree.

.. code-block:: text

   engine  4_place   setup +0.283 est. (r28 +0.507 with nominal estimates and 0.05 margin)
           5_groute  setup -0.463 est., after repair -0.011; 0 overflow
           signoff   SIGNOFF PASS pic_engine: setup +0.450 (shift slow), hold +0.059 (fast)
   top     4_place   setup -1.328 est. (r28 -0.321), 4,359 congested gcells (r28 7,113)
           5_groute  setup -1.701 est., 4 gcells in the congestion report
           repair1   routed -1.340, 684 hold buffers (r28 1,735), skew: command gate 7 buffers,
                     amplitude gate none
           repair    rerouted -1.333, 35 SRAM-output and 25 slow-edge buffers
           final     setup -0.405 func slow (TNS -3.86), recovery -0.652 shift slow, hold +0.033

The flow's final report agreed with sign-off again at both levels: engine
shift slow +0.4505 against +0.450475, hold +0.0590 against +0.059042; top
func slow -0.4054 against -0.40538 and shift slow -0.6522 against
-0.65221. The estimates before routing are now pessimistic for setup at
the top: -1.70 ns at global route against -1.34 ns extracted on the same
placement after routing.

.. code-block:: text

   signoff run signoff/pic_top.toml (r30)
   OPEN  slack  fail setup/func/slow_1p08V_125C: -0.40538 ns, u_engine2/prt_valid to
                u_core.u_combiner.sum_quad[155]$_DFF_P_/D; 29 of 18211 endpoints miss, by 3.86 ns in all
                fail recovery/shift/slow_1p08V_125C: -0.65221 ns, rst_n to out_shift[0]$_DFF_PN0_/RESET_B;
                36 of 1108 endpoints miss, by 15.23 ns in all
   FAIL  lvs    fail shorts: 1 shorts: net13630 [place13630/X (1674.48, 1578.15)] with _31488_
                [_77330_/Y (1661.28, 1544.13)]
   PASS  clocks (the port skew of r28 is gone; its pending row was removed)
   repeated with the pending list corrected (LVS row added, port-skew row removed):
   SIGNOFF OPEN pic_top (not signed off): 29 passed; open: lvs, slack

The remaining setup paths start at the engines' partial-sum outputs. In
the worst one ``u_engine2/prt_valid`` leaves the engine at 4.53 ns (clock
at the pin 1.97 ns, clock-to-output 2.56 ns), passes three ``buf_8``
repeaters (0.79 ns) and a ``nand2_1`` that drives the gating of the part
values across the hub (1.0 ns), then the 26-bit sum (3.3 ns). In r28 the
same paths were 0.07 to 0.35 ns short in flat timing and hidden behind
the combiner's route select. The recovery miss is the test-mode reset:
``rst_n`` through the bypass multiplexer and a tree of ``buf_2`` and
``buf_4`` to every flop's reset pin against a 3.6 ns bound, which r28 met
by 0.159 ns.

The LVS short was not found by the router (0 violations after each
detailed route), by sign-off's routing trace or by the kit's DRC deck,
which all passed. A connectivity trace of the flattened GDS in KLayout
(diffusion, contact, poly and Metal1 to Metal4 in a 60 x 90 um window
around both nets, a script kept outside the repository) keeps the two
nets apart; the nearest approach in the DEF is two Via1 pin accesses
0.41 um apart at y 1574.555 um. The merge that sign-off's extraction sees
was not located in this run.

The top's own checks on r30: ``check_final``, ``pin_order``,
``check_skew_buffers`` (1,429 port-path registers, none behind a skew
buffer), ``four_state`` (8 control outputs known after reset) and
``scan_shift`` (9 chains, 19,570 flops) pass. ``hold_buffers`` counts
1,754 hold buffers: 117 on scan hops, 252 at macro inputs, 1,365 on logic
and 20 mixed, against r28's 6,554 (2,817 on scan hops). Flat timing fails
at func slow (-0.484 ns, the same sum-array paths) and shift slow (the
reset tree) and passes at both fast corners.
