Top repair with the useful skew bounded at port registers
=========================================================

Run r28 left one port-skew miss: the first repair round delays the
scheduler's amplitude gate by 8 ``sg13g2_buf_2`` for useful skew, and
among the gate's 96 registers is ``amplitude_change_real[15]``, the head of
scan chain 5 (its scan input comes from ``scan_in[5]``), which sign-off
holds within 0.5 ns of the mean clock arrival. It was 1.206 ns late at
the slow corner.

The trial bounded the chain of a gate whose registers launch to or capture
from a port or a hardened block to what fits in 0.4 ns at 0.15 ns a
buffer, that is 2 buffers, and reran ``make gds LEVEL=pic_top`` from the
routed database of run r28 (both repair rounds, fill and GDS). The change
to ``flow/common/eco.tcl`` was not kept: the flow stays as in run r28.

.. code-block:: text

   first round   skew: amplitude gate capture -0.669 launch 1.420, 2 buffers (bounded from 8)
                 skew: command gate capture -0.161 launch 4.310, 2 buffers (bounded from 3)
                 repaired: setup -0.459 ns est. (TNS -5.853; r28 -3.761), 4,203 nets rerouted
   second round  rerouted: setup -0.903 ns (TNS -39.4); repaired -0.761 est. (r28 -0.646)
   final report  setup -0.525 ns (TNS -8.678), hold +0.037 ns fast

``signoff run signoff/pic_top.toml -j 8`` was stopped in DRC once slack
and clocks had been judged; every check before it passed as in run r28.

.. code-block:: text

   setup      -0.74943 ns func slow, 61 of 17,843 endpoints, TNS -17.92 ns (r28: -0.474, 36, -5.1)
              -0.7494  u_core.u_scheduler.entry_select[24] -> amplitude_change_real[42]
              -0.7409  u_core.u_scheduler.entry_select[24] -> amplitude_change_real[41]
              -0.7205  u_core.u_scheduler.entry_select[24] -> amplitude_change_quad[42]
              -0.7080  u_core.u_scheduler.entry_select[24] -> amplitude_change_quad[41]
              -0.6516  u_core.u_scheduler.entry_select[0]  -> amplitude_change_quad[8]
   port skew  amplitude_change_real[15] at 4.255 ns against a mean of 3.739 ns: 0.517 ns (at most 0.5) func slow;
              typical, fast and shift pass

Eight buffers put the register's clock at 4.96 ns and two at 4.255 ns,
so a buffer adds about 0.12 ns at the slow corner (0.705 ns for six), not
the 0.15 ns assumed, and without any skew buffer the register would sit
about 0.28 ns after the mean: its branch of the gated tree is late by
itself. Bounding the chain therefore cannot
meet the port skew with any useful skew left, and it hands the amplitude
product (``entry_select`` to ``amplitude_change_*``, -0.75 ns) back to the
worst path. The amplitude product needs its own pipeline stage, or the
chain head moved to a register off this gate; either is a change for a
later run.

Flat timing on this database read setup -0.5251 ns at
``amplitude_change_real[42]`` and hold -0.0176 ns at
``u_rake_in.finger_enable``. ``check_final``, ``pin_order``,
``four_state`` and ``scan_shift`` passed on it.
