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
