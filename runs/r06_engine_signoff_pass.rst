Engine sign-off
===============

``signoff run signoff/pic_engine.toml --record`` on the routed engine of
r04 run 2, after the bench change of commit 6787eac and with no pending
rows for the engine.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 888 s
   PASS  ir           2 of 2 items passed, 958 s
   PASS  mutants      2 of 2 items passed, 1193 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pic_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The figures (setup slack 0.276 ns, hold slack 0.021 ns, power 29.08 mW,
window 16,986 cycles, turnaround 12) are in ``runs/signoff.csv``. The
engine's timing views for the top come from this routed database. The
kit-update ECO has not been applied to it.
