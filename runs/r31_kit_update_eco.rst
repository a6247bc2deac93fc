Kit-update ECO of both levels
=============================

The kit update withdraws ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1``, ``sg13g2_inv_1`` and
``sg13g2_buf_16`` and raises wire capacitance by 8% on Metal1 to Metal5.
``make kit_update`` writes the scaled copies under ``build/kit_update/``
(the extraction rules, once nominal for the flow and once for each
sign-off corner, the technology LEF and the layer RC), and
``make check_kit_update`` compares each copy with the kit's file value by
value. It passed, and it failed on a slow-corner copy that lacked the
corner's factor:

.. code-block:: text

   rcx_patterns.rules          1267 lines equal,  838 values 1.08 times the kit's (Metal1 84, Metal2 156, ...)
   rcx_patterns_slow.rules     1026 lines equal,  838 values 1.21 times the kit's (...)
   rcx_patterns_fast.rules     1026 lines equal,  838 values 0.9504 times the kit's (...)
   kit update check passed
   (bad copy) rcx_patterns_slow.rules line 100: Metal1 capacitance 6.80414e-05 became 7.3484712e-05,
              expected 8.230287744e-05 ... and 1210 more; exit 1

``make eco LEVEL=pic_engine`` (run r31, on r30's engine) and then
``make eco LEVEL=pic_top`` (run r32, on r30's top with the ECO'd engine's
views) copy the frozen ``6_final.odb``, extract it with the scaled rules,
replace withdrawn cells (none were present: the flow has kept them out
since synthesis), buffer SRAM outputs and slow edges on failing paths,
size, swap pins and repair hold with the remaining cells, reroute the
changed nets and finish the level with the update's extraction.

A first sign-off of the engine's ECO used one 1.08 copy of the rules at
every corner. Sign-off reads a corner's own rules as they are, so its slow
corner then had nominal capacitance times 1.08 instead of times 1.12 and
1.08, and read setup +0.892 ns where the flow read +0.696 ns at func slow.
Each corner now has its own copy; after that change the two agree.

.. list-table::
   :header-rows: 1

   * - level
     - setup before, frozen kit
     - setup, updated kit, before repair
     - setup after the ECO
     - hold after the ECO
     - instances changed
   * - ``pic_engine`` (r31)
     - +0.450 (shift slow)
     - +0.508 (flow, both corners in one session)
     - +0.399 shift slow, +0.696 func slow
     - +0.069 fast
     - 2 of 28,172 added (0.007%)
   * - ``pic_top`` (r32)
     - -0.405 func slow, -0.652 shift slow (recovery)
     - -0.901 (flow; at ``u_engine2/scan_en``, which the flow leaves free)
     - -0.415 func slow, +0.064 shift slow
     - +0.037 fast
     - 61 added, 86 resized of 61,426 (0.239%)

.. code-block:: text

   signoff run signoff/pic_engine_eco.toml: SIGNOFF PASS pic_engine_eco: 30 passed
     setup_slack_ns=0.3992 hold_slack_ns=0.069232 (the flow's final report: +0.3992, +0.0692)
   signoff run signoff/pic_top_eco.toml --record:
     SIGNOFF FAIL pic_top_eco (not signed off): 29 passed; failed: lvs, slack
     FAIL slack  setup/func/slow_1p08V_125C: -0.41495 ns, u_engine2/prt_valid to
                 u_core.u_combiner.sum_quad[155]$_DFF_P_/D; 34 of 18211 endpoints miss, by 5.391 ns in all
     FAIL lvs    shorts: 1 shorts: net13630 [place13630/X (1674.48, 1578.15)] with _31488_ [_77330_/Y (1661.28, 1544.13)]
     PASS frozen, drc, ir, clocks, electrical, goals (die area), equiv, rtl, gatesim, mutants
   make check_ir (the ECO'd levels): engine and top VDD 0.3040%, VSS 0.3319% of 1.20 V: passed
   signoff run signoff/pic_top_eco.toml, repeated with the pending rows for the ECO'd top:
     SIGNOFF OPEN pic_top_eco (not signed off): 30 passed; open: lvs, slack
   make check_eco LEVEL=pic_engine: banned 0, changed 0.007%, outline, macros and pins unchanged: passed
   make check_eco LEVEL=pic_top:    banned 0, changed 0.239%, outline, macros and pins unchanged: passed

The ECO's hold repair added no buffer at either level; the update's added
capacitance slows data more than clocks. At the top the ECO's sizing also
closed the shift-mode recovery of the test reset tree that run r30 left
at -0.652 ns. It did not reach the sum-array paths of run r30, which the
update made worse by about 0.2 ns and the ECO brought back to -0.415 ns.
The engine-bus paths need repeaters placed by design (run r30's record).
``check_skew_buffers`` passes on the ECO'd top (no port-path register
behind a skew buffer), and ``hold_buffers`` counts 1,754 hold buffers as
in r30.
