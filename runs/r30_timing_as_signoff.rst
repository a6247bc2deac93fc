Flow timing read as sign-off reads it, on run r28's databases
=============================================================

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
