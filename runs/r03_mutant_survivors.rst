Mutant survivors
================

With the design read correctly (r02), ``signoff run signoff/pic_top.toml
--only coverage,mutants`` (commit 5cac031) passed coverage and missed the
mutant bar by one:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   survivor 5:  rtl/top_apb.sv:118: 'state == IDLE' stuck at 1 in '(state == IDLE) && apb_psel'
   survivor 16: rtl/top_fe_ingest.sv:64: '!in_window' inverted, in the logic of u_fe_ingest.chip_dropped
   survivor 21: rtl/top_carry_table.sv:33: u_core.u_combiner.u_carry_table.ring_valid is never reset
   survivor 22: rtl/top_decision.sv:19: bit 8 of '~(26'h3FFFFFF << shift)' stuck at 0
   survivor 29: rtl/pic_reset_sync.sv:10: u_engine3.u_reset_sync.stages[1] stuck at 1

The control-logic bar passed (two survivors of twenty).

Survivor 16 counted front-end chips inside a window as dropped. The bench
read only the carry-miss field of ``ERRORS``. It now also requires the
dropped-list and dropped-chip fields to stay zero in every run.

Survivor 21 kept carry entries valid through a core reset. The core-reset
run now resets once window 1 has written its carries, whose tags window 0
meets again after the restart at SF 64. The mutant still survived, because
the users of the case it replays (``small``) do not put a carried symbol
on the same tag after the restart. It stays a known weakness of the bench.

Survivors 5, 22 and 29 were left: the first only recaptures the address of
an access that is already answering, the second changes the magnitude only
for a Z shift above 8, which no case uses, and the third lets engine 3 keep
running its queued finger through a reset, which no port shows before the
top restarts the window.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - all (30)
     - control (20)
   * - before
     - 5cac031
     - 25 caught, fail
     - pass
   * - after the bench change
     - 3b92047
     - 26 caught, pass
     - pass
