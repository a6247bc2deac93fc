Run r42: placement of the store write register
==============================================

Run r41's top missed setup on the D2 store write path (-0.518 ns on its
final database). Commit 6812e66 put a register (``final_word_d``) between
the saturated word and the store write. ``make signoff`` ran in a fresh
clone of 6812e66 from 22:29, with the engine's frozen build, its ECO and
the kit update taken over from run r41's build folder (identical inputs, so
the content hashes matched). It was stopped at about 23:13, during the top's
global route, once the clock tree stage had shown that the new register
did not close the path.

Results
-------

.. code-block:: text

   SIGNOFF PASS pic_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pic_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The engine's own checks of the run passed as well (``check_final``,
``check_skew_buffers``, ``four_state``, ``scan_shift`` and ``check_eco``).

.. list-table::
   :header-rows: 1

   * - top stage
     - setup, func slow (ns)
     - TNS (ns)
     - hold, fast (ns)
     - notes
   * - placement (estimate, ideal clocks)
     - -1.647
     - -11.349
     - -0.294
     - 60,039 instances, 61.4% utilization; 6 endpoints below zero, all ``final_word_d``
   * - clock tree
     - -2.322
     - -16.423
     - +0.074
     - 64,956 instances

The worst path runs from ``add_quad_c[1]`` through the 17-bit add and the
saturation into ``final_word_d[11]``. In the placed database the add's
operand register ``add_quad_c[1]`` stands at (1,836, 590) um and the add's
last gate at (1,604, 1,731) um, so the add alone spans about 1.4 mm and
arrives at 4.1 ns. The saturation's gates then run on towards the symbol
stores (2,278, 1,170) um, beside which the placer put ``final_word_d``, with
a 1.15 ns stage on an ``o21ai_1`` driving a long wire.

A trial outside the repository's scripts moved the 32 ``final_word_d``
registers to the centre of the add's operand registers after global
placement and ran an incremental global placement. The incremental run
stopped at once (its overflow was already below the target), so only the
registers moved, and placement read -2.003 ns.

Commit 27449b5 registers the 17-bit sums after the add as well, so that
the add, the saturation and the wire to the stores each have a period.
Run r43 lays out the top from it.
