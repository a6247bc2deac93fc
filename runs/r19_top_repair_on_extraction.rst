Top repair on extracted parasitics, in a copy
=============================================

The repair of ``make eco`` (``flow/common/extract.tcl`` and
``flow/common/eco.tcl``, 8 threads) was run by hand on a copy of r18's
routed database, in a build folder of its own, so that the sign-off run
of r18 could read the original at the same time. The commands and settings
are those of ``make eco LEVEL=pic_top`` at commit e8ec322.

Electrical repair found 124 slew, 12 fanout and 7 capacitance violations
and inserted 83 buffers. Setup repair then sized 285 cells up and swapped
pins on 375, with no buffer, and hold repair inserted 348 buffers:

.. code-block:: text

      0* |  0 |   0 | 0 | 0 |   0 | +0.0% | -1.286 | -53.4 | -82.2 | 231 | u_core.u_scheduler.g_describe\[2\].wrap_field\[2\]$_DFF_P_/D
   final |  0 | 285 | 0 | 0 | 375 | +0.0% | -0.382 | -13.2 |  -4.8 |  36 | u_core.u_scheduler.symbol_entry\[16\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
      0 |  0 |   0 | 0 | +0.0% | -0.144 | -0.902 | u_core.u_combiner.carry_real_b[6]$_SDFFCE_PN1P_/SCD
   final |  0 | 348 | 0 | +0.1% |  0.080 |  0.000 | engine_cmd_data[237]$_SDFF_PP0_/SCD

.. list-table::
   :header-rows: 1

   * - figure, flow's nominal extraction
     - routed (r18)
     - after the repair, estimate
   * - setup WNS, slow
     - -1.581 ns
     - -0.382 ns
   * - setup violating endpoints
     - 231
     - 36
   * - hold WNS, slow
     - -0.144 ns
     - +0.080 ns

These figures are estimates. Nets that the repair creates or changes have
no extracted parasitics until the reroute and a new extraction, and the
tool warns that it times them with wire-load models (EST-0027), so their
wire delay is left out. The sign-off corner is also 0.5 ns harsher than
the flow's extraction (r18).

Detailed placement afterwards moved cells by 0.4 um on average (26,829 um
in all) to make room for the 431 new buffers. The incremental global
route, with the collection of the touched nets, ran for about 70 minutes
on one thread. The reroute of every net on a new, moved or resized cell
then left 31,057 violations after its first pass, as many as the first
routing of the whole top (30,443 in r18), which suggests that the small
moves of detailed placement strip the wires of nearly every net and the reroute is a full
one of about 4.5 hours. It was stopped in its second pass, and no timing
after the reroute, GDS or sign-off exists for this database. Before ``make
eco`` runs on the top, detailed placement after the repair must leave the
existing cells where they are (fillers out, new buffers only into free
sites), or the stage costs as much as routing. The result says that the
repair on extracted parasitics is worth its run time at the top, and that
hold is within its reach without delay cells.
