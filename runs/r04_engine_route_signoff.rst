Engine clock tree, routing and sign-off
=======================================

``pic_engine`` from its placement to GDS (``make cts``, ``global_route``,
``route``, ``gds``; 4 threads) and whole ``signoff run``s.

Clock tree
----------

The banks' clock pins lie west of the free-running tree, so each bank hangs
from a tap of that tree by a chain of ``sg13g2_buf_8`` every 100 um. The
tap is chosen for an arrival 0.4 ns ahead of the register mean (1.748 ns
slow). The leads came out at 0.407, 0.384, 0.401 and 0.394 ns slow. Hold
was repaired with 152 ``sg13g2_buf_2`` and no delay cells.

Routing
-------

Global route had no overflow (Metal2 53%, Metal3 47%, Metal4 13%, Metal5
10%). Detailed routing ended with 0 violations after five iterations, and
one antenna net took a diode and another route.

Sign-off
--------

The first whole run failed on hold, slew and four checks that could not
build the bench.

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.009629 ns, bank[1].u_bank.b_address[4]$_DFF_P_/Q to
        bank[1].u_bank.u_sram.u_macro/B_ADDR[4]; 5 of 5632 endpoints miss
   fail slew/func/slow_1p08V_125C: 1 pins over; worst bank[3].u_bank.u_sram.u_macro/B_ADDR[1]
        0.6079 ns (at most 0.5952)
   error synth/build: the bench does not build: %Error-MODMISSING: rtl/pic_sram_1p_64x64.sv

The flow's hold margin of 0.03 ns was met at nominal RC, and sign-off's
fast corner uses minimum RC, so the margin became 0.08 ns. The bank input
slew limit is 0.595 ns and one hold buffer's wire reached 0.608 ns at
maximum RC, so repair_design runs with a 20% slew margin. The engine is
tested in the top's bench, which needs the top's SRAM models, so the
engine configuration names them.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup slack, slow (shift / func)
     - 0.347 ns
     - 0.276 / 0.445 ns
   * - hold slack, fast
     - -0.0096 ns
     - +0.021 ns
   * - worst bank input slew, slow
     - 0.608 ns
     - within 0.595 ns
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - static IR drop
     - not run
     - 0.063% (0.75 mV)
   * - power, workload
     - not run
     - 29.1 mW

Run 2 failed only gatesim, where the top's RTL assertions fired from the
random start before the resets acted (fixed in the bench, commit 6787eac),
and the record check, which needs ``runs/signoff.csv``.
