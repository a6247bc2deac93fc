Engine views from the extracted parasitics
==========================================

Flat timing had read the engines' partial-sum paths 0.35 to 0.45 ns worse
than sign-off did through the engine's timing view (runs r21 and r23). The
engine's own netlist and SPEF, timed alone at the slow corner with the 5%
late derate, put the ``prt_valid`` flop's clock pin at 1.874 ns and the
port at 2.550 ns after the clock edge, with the 20 fF load of the engine's
constraints. The view gave 1.93 ns at that load, before any derate.

``views.tcl`` extracted the routed engine in its session, but the
extraction reaches OpenSTA only through a SPEF, and none was read. The
models were therefore written with no wire load at all. A model written in
the same way from the engine's ``6_final.spef`` gave 2.340 ns at no load,
in line with the engine's own timing, and one written after the
in-session extraction alone gave the old view's 1.882 ns exactly.

The fix writes the extraction to a SPEF, scales its capacitance by 1.12 for
the slow view and 0.88 for the fast one (the same scaling that the repair
rounds use, now in ``flow/common/spef.tcl``), and reads it before the model
is written. ``make views LEVEL=pic_engine`` on r21's engine database:

.. list-table::
   :header-rows: 1

   * - figure, engine view
     - before
     - after
   * - ``prt_valid`` clock-to-output at no load, slow
     - 1.882 ns
     - 2.389 ns
   * - clock tree path, min and max, slow
     - 0.969 and 1.491 ns
     - 1.256 and 1.857 ns
   * - ``prt_valid`` clock-to-output at no load, fast
     - 0.813 ns
     - 0.990 ns
   * - clock tree path, min and max, fast
     - 0.423 and 0.648 ns
     - 0.527 and 0.781 ns
   * - ``cmd_valid`` setup and hold, slow
     - 1.128 and -1.051 ns
     - 1.391 and -1.314 ns

Every top run up to r23 was placed, clocked and repaired on the old views.
The top's tree balanced the engines' clock pins with 0.37 ns too little
insertion delay, so the engines launched their outputs late against the
hub, which is the partial-sum miss that sign-off and flat timing both
show. The top is rebuilt on the new views (run r26). The engine's database
and GDS do not change, so its sign-off (run r21) stands.
