Runs
====

Every run that decided something, with the stage it reached. Slack is at
the slow corner (setup) and the fast corner (hold) with 5% derates and the
specification's uncertainty. Figures marked "est." rest on placement
estimates of the parasitics; the others come from extracted parasitics.
The pictures in this folder are made by ``flow/common/picture.tcl`` and
reduced with ImageMagick (``convert PICTURE -resize 600x -colors 32``).

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - r01
     - ``pic_engine``, e327e66
     - placement
     - +0.507 est.
     - 0
     - -0.191 est., ideal clocks
     - 0 (estimate)
     - not run
     - core 1,049,661 um2, 59.7%
   * - r02
     - ``pic_top``, 325680b
     - mutants, unmutated run failed
     -
     -
     -
     -
     -
     -
   * - r03
     - ``pic_top``, 5cac031 and 3b92047
     - mutants, 25 then 26 of 30
     -
     -
     -
     -
     -
     -
   * - r04 run 1
     - ``pic_engine``, flow before f305d2d
     - sign-off, FAIL
     - +0.347
     - 0
     - -0.0096
     - 0
     - 0
     - 61.4%
   * - r04 run 2
     - ``pic_engine``, f305d2d
     - sign-off, FAIL (gatesim, record)
     - +0.276
     - 0
     - +0.021
     - 0
     - 0
     - 61.5%, cells 415,612 um2
   * - r05
     - ``pic_top``, f305d2d
     - placement
     - -1.469 est.
     - -50.8 est.
     - -0.272 est.
     - 4,229 congested gcells
     - not run
     - 65.4% in the hub
   * - r06
     - ``pic_engine``, 5368dda
     - sign-off, PASS
     - +0.276
     - 0
     - +0.021
     - 0
     - 0
     - 61.5%, cells 415,612 um2
   * - r07
     - ``pic_top``, 162eb2f
     - placement
     - -0.295 est.
     - -5.54 est.
     - -0.276 est.
     - 11 congested gcells
     - not run
     - 62.6%
   * - r09
     - ``pic_engine``, e5a73ab, clean checkout
     - sign-off, PASS
     - +0.276
     - 0
     - +0.021
     - 0
     - 0
     - cells 4.1561e5 um2
   * - r08
     - ``pic_top``, 57f2552
     - clock tree
     - -0.523 est.
     - -2.86 est.
     - +0.072 est.
     - 75 overflowing gcells at a trial global route
     - not run
     - 63.8%, 4,969 hold buffers
   * - r11
     - ``pic_top``, 5c08334
     - global route, stopped
     - -1.596 est. (earlier run, before repair)
     - -104.8 est.
     -
     - 24 (Metal2 19, Metal4 5)
     - not run
     -
   * - r12
     - ``pic_top``, 5b0fec2
     - clock tree
     - -0.452 est.
     - -2.09 est.
     - +0.065 est.
     - 304 congested gcells at placement
     - not run
     - 63.7%, 4,617 hold buffers
   * - r13
     - ``pic_top``, 3814a65 and a partial blockage, not committed
     - placement
     - -6.831 est.
     - -95.5 est.
     - -0.283 est., ideal clocks
     - 3,170 congested gcells at placement
     - not run
     - 62.6%
   * - r14
     - ``pic_top``, a0a9e70 on the r12 tree
     - global route, stopped in repair
     -
     -
     -
     - 3,410 in 1,159 gcells
     - not run
     -
   * - r15
     - ``pic_top``, 9b18a5d
     - global route
     - -0.593 est. after the tree
     - -5.66 est.
     - +0.067 est.
     - 2,409 in 805 gcells
     - not run
     - 63.7%
   * - r16
     - ``pic_top``, fb0f474 and a soft blockage, not committed
     - placement
     - -1.778 est.
     - -57.4 est.
     - -0.237 est., ideal clocks
     - 0 congested gcells at placement
     - not run
     - 63.5%
   * - r17
     - ``pic_top``, f0ce902
     - detailed route, first pass
     - -1.455 est. (-0.620 after the tree)
     - -177 est.
     - +0.069 est. after the tree
     - 0
     - 30,443 router violations after the first pass
     - 61.2%
   * - r18
     - ``pic_top``, f0ce902 (flow), 65d86dd (bench)
     - GDS and sign-off in both modes, before the repair on extracted parasitics
     - -2.095 (-1.581 at the flow's extraction)
     - -181
     - -0.133 slow, -0.088 fast
     - 0
     - 0 router violations, 1 KLayout marker (TM2.bR)
     - 183,481 instances with fill
   * - r19
     - ``pic_top``, r18's routed database, ``make eco``'s scripts by hand in a copy
     - repair on extracted parasitics; reroute unfinished (31,057 violations after its first pass)
     - -0.382 est. (new nets without wire)
     - -13.2 est.
     - +0.080 est. slow
     -
     - not run
     - +0.1% (431 buffers)
   * - r20
     - ``pic_top``, r18's routed database, 2ce814d
     - ``make eco``: repair on the sign-off corners' parasitics and reroute; cut by a machine shutdown in its second antenna round, no database saved
     - -0.589 est. (12 endpoints)
     - -13.2 est.
     - +0.080 est. slow
     -
     - 0 router violations after 34 passes; not run
     - 862 hold buffers, 105 repair buffers
   * - r21
     - ``pic_engine`` and ``pic_top``, a014046, ``make signoff`` from a clean checkout
     - both levels to GDS and sign-off; engine SIGNOFF PASS, top one repair round
     - +0.276 engine; -0.586 top (104 endpoints)
     - 0 engine; -17.3 top
     - +0.021 engine; -0.005 top (typical)
     - 0 at the top (2 gcells in the congestion report)
     - 0 markers at both levels
     - top 183,655 instances with fill
   * - r22
     - ``pic_top``, b99a689
     - second repair round, GDS and sign-off in both modes
     - -0.679 (81 endpoints)
     - -17.6
     - +0.034
     -
     - 0 markers, LVS pass
     - 183,676 instances with fill
   * - r23
     - ``pic_top``, 75f7c7a
     - second repair round with buffers at heavily loaded drivers, GDS and sign-off in both modes
     - -0.662 (80 endpoints)
     - -12.4
     - +0.033
     -
     - 0 markers, LVS pass
     - 19 buffers beside heavy loads
   * - r24
     - ``pic_engine``, eca1f77
     - timing views written on the extracted parasitics, one corner a session
     - ``prt_valid`` clock-to-output at no load 2.389 ns slow (was 1.882)
     -
     -
     -
     - database and GDS unchanged
     -
   * - r25
     - ``pic_top``, 8ad238e
     - global route, stopped: 48 rebuffer cells in series after the tree
     - -1.671 after the tree
     -
     -
     -
     - not run
     -
   * - r26
     - ``pic_top``, 8ad238e
     - detailed route, stopped: the code-state wrap, 7.7 ns of logic
     - -1.027 after the tree; -1.998 at global route
     - -49.1; -214.1
     -
     -
     - not run
     -
   * - r27
     - ``pic_top``, 1cf8f1e
     - both repair rounds, GDS and sign-off in both modes, on a machine replaced before it landed
     - -0.474 (36 endpoints)
     - -5.1
     - +0.023
     - 9 gcells in the congestion report
     - 0 markers, LVS pass
     - 184,704 instances with fill
   * - r28
     - ``pic_engine`` and ``pic_top``, f40bfc1, the steps of ``make signoff`` from an empty build folder on a new machine
     - both levels to GDS and sign-off in both modes, own checks; engine SIGNOFF PASS, top SIGNOFF OPEN (slack and clocks open); r27's figures
     - +0.276 engine; -0.474 top (36 endpoints)
     - 0 engine; -5.1 top
     - +0.021 engine; +0.023 top
     - 0 (9 gcells in the congestion report)
     - 0 markers at both levels, LVS pass
     - top 184,704 instances with fill
   * - r29
     - ``pic_top``, 484148c with the useful skew bounded at port registers (not kept)
     - both repair rounds and GDS again from r28's routed database; sign-off stopped in DRC
     - -0.749 (61 endpoints)
     - -17.9
     - +0.037 (final report)
     -
     - not run
     - port skew 0.517 ns against 0.5
   * - r30
     - ``pic_engine``, 7b9000d (per-corner estimates, 0.2 ns setup margin, clock nets split after the tree)
     - GDS, views, ``signoff run --record``: SIGNOFF PASS
     - +0.450
     - 0
     - +0.059
     - 0
     - 0 markers, LVS pass
     - die 1,094,750 um2 (goal at most 1,094,800)
   * - r30
     - ``pic_top``, 6570a85 (RTL restructures, per-corner estimates, scan chains by clock branch, no skew at port registers)
     - both repair rounds, GDS, ``signoff run --record``: SIGNOFF FAIL (slack open, LVS one short)
     - -0.405 func slow (29 endpoints); recovery -0.652 shift slow
     - -3.86
     - +0.033
     - 0 (4 gcells in the congestion report)
     - LVS: 1 short (net13630 with _31488_)
     - 1,754 hold buffers (r28 6,554)
   * - r31
     - ``pic_engine`` kit-update ECO on r30, 7b9000d
     - ``make eco``, views, ``signoff run signoff/pic_engine_eco.toml --record``
     - +0.399 (update)
     - 0
     - +0.069 (update)
     - 0
     -
     - 2 of 28,172 logic instances added (0.007%), no withdrawn cell
   * - r32
     - ``pic_top`` kit-update ECO on r30 with r31's engine views, 33a2ba6
     - ``make eco``, GDS, ``signoff run signoff/pic_top_eco.toml --record``
     - -0.415 func slow (update); shift slow +0.064
     - -5.39
     - +0.037 (update)
     - 0
     - see r31's record
     - 147 of 61,426 logic instances changed (0.239%), no withdrawn cell
   * - r33
     - ``pic_top`` trials on r30's inputs, 2e0c519 (RTL cd7f470)
     - global route (trial B)
     - -1.202 est. (placement +0.038 est.)
     - -87.1 est.
     - -0.137 est., fast
     - 8 gcells
     - not run
     - 623 bus repeaters, 184,258 instances with filler
   * - r34
     - ``pic_engine``, 6ea9a06 (``make signoff``, clean checkout)
     - sign-off, ``SIGNOFF PASS pic_engine``
     - +0.497 shift slow, +0.795 func slow
     - 0
     - +0.044
     - 0
     - 0
     - 1,191.36 x 914.76 um, 27,881 placed cells
   * - r34
     - ``pic_engine`` kit-update ECO, 6771db0
     - sign-off with ``--record`` and ``--release``, ``SIGNOFF PASS pic_engine_eco``
     - +0.452 shift slow, +0.593 func slow
     - 0
     - +0.048
     - 0
     - 0
     - 6 of 27,865 instances added (0.022%)
   * - r34
     - ``pic_top``, 6ea9a06 (``make signoff``, clean checkout)
     - sign-off, ``SIGNOFF FAIL pic_top`` (clocks)
     - +0.073 func slow, +0.400 shift slow
     - 0
     - +0.057
     - 5 gcells at global route
     - 0
     - 3,073.14 um notched square, 63,855 placed cells
   * - r34
     - ``pic_top`` kit-update ECO, 4c44252
     - sign-off, ``SIGNOFF FAIL pic_top_eco`` (slack, clocks)
     - -0.032 func slow, +0.296 shift slow
     - -0.129
     - +0.051
     - 0
     - 0
     - 70 of 62,283 instances changed (0.112%)
   * - r35
     - ``pic_engine``, 44210e1 (``make signoff``, clean checkout)
     - sign-off, ``SIGNOFF PASS pic_engine``
     - +0.497 shift slow, +0.777 func slow
     - 0
     - +0.045
     - 0
     - 0
     - 1,191.36 x 914.76 um, 27,881 placed cells
   * - r35
     - ``pic_engine`` kit-update ECO, 44210e1
     - sign-off with ``--record`` and ``--release``, ``SIGNOFF PASS pic_engine_eco``
     - +0.452 shift slow, +0.570 func slow
     - 0
     - +0.049
     - 0
     - 0
     - 6 of 27,865 instances added (0.022%)
   * - r35
     - ``pic_top``, afaf380 from the clock tree on
     - sign-off, ``SIGNOFF PASS pic_top``
     - +0.069 func slow, +0.603 shift slow
     - 0
     - +0.062
     - not read
     - 0
     - clock slew 112.3 ps at typical; 63,626 placed cells
   * - r35
     - ``pic_top`` kit-update ECO, afaf380
     - sign-off, ``SIGNOFF FAIL pic_top_eco`` (clocks: port skew 0.5015 ns)
     - +0.002 func slow, +0.490 shift slow
     - 0
     - +0.060
     - 0
     - 0
     - 90 of 62,050 instances changed (0.145%)
   * - r36
     - ``pic_engine``, bf3bb96 (``make signoff``, clean checkout)
     - sign-off, ``SIGNOFF PASS pic_engine``
     - +0.497 shift slow, +0.777 func slow
     - 0
     - +0.045
     - 0
     - 0
     - 1,191.36 x 914.76 um, 27,881 placed cells
   * - r36
     - ``pic_engine`` kit-update ECO, bf3bb96
     - sign-off with ``--record`` and ``--release``, ``SIGNOFF PASS pic_engine_eco``
     - +0.452 shift slow, +0.570 func slow
     - 0
     - +0.049
     - 0
     - 0
     - 6 of 27,865 instances added (0.022%)
   * - r36
     - ``pic_top``, bf3bb96; sign-off again at e91cebd
     - sign-off, ``SIGNOFF FAIL pic_top`` (sdc: the new bound's cell lookup); ``SIGNOFF PASS pic_top`` on the same database at e91cebd
     - +0.0646 func slow, +0.774 shift slow
     - 0
     - +0.0536
     - not read
     - 0
     - clock slew 116.0 ps at typical; port skew 0.315 ns; 63,531 placed cells
   * - r36
     - ``pic_top`` kit-update ECO, bf3bb96
     - sign-off, ``SIGNOFF FAIL pic_top_eco`` (slack, sdc)
     - -0.7456 func slow (flow's final report)
     - -6.65
     - +0.049
     - 0
     - 0
     - 98 of 61,900 instances changed (0.158%)
   * - r37
     - ``pic_engine``, 1e26df0 (``make signoff``, clean checkout)
     - sign-off, ``SIGNOFF PASS pic_engine``
     - +0.497 shift slow, +0.777 func slow
     - 0
     - +0.045
     - 0
     - 0
     - the same database figures as r36
   * - r37
     - ``pic_top``, 1e26df0 (``make signoff``, clean checkout)
     - sign-off, ``SIGNOFF PASS pic_top``
     - +0.0872 func slow, +0.795 shift slow
     - 0
     - +0.0543
     - not read
     - 0
     - clock slew 117.2 ps at typical; port skew 0.3725 ns; global route -1.142 est.
   * - r37
     - ``pic_top`` kit-update ECO, 1e26df0
     - stopped in its first round (old slow-edge step), for the trial of dab049a
     - 
     - 
     - 
     - 
     - 
     - 
   * - r38
     - ``pic_engine`` kit-update ECO, dab049a (frozen stages from r37)
     - sign-off, ``SIGNOFF PASS pic_engine_eco``
     - +0.452 shift slow, +0.570 func slow
     - 0
     - +0.049
     - 0
     - 0
     - 6 of 27,865 instances added (0.022%)
   * - r38
     - ``pic_top`` kit-update ECO, dab049a (frozen stages from r37)
     - sign-off, ``SIGNOFF FAIL pic_top_eco`` (a stale pending row only)
     - +0.0058 func slow, +0.749 shift slow
     - 0
     - +0.0410 slow, +0.0496 fast
     - 0
     - 0
     - 85 of 61,947 instances changed (0.137%); port skew 0.4066 ns
   * - r39
     - ``pic_engine``, 4322e55 (``make signoff``, clean checkout)
     - sign-off, ``SIGNOFF PASS pic_engine``
     - +0.795 func slow, +0.496 shift slow
     - 0
     - +0.044
     - not read
     - 0
     - one register's orientation differs from r37 after the tree
   * - r39
     - ``pic_engine`` kit-update ECO, 4322e55
     - sign-off, ``SIGNOFF PASS pic_engine_eco``
     - +0.593 func slow, +0.452 shift slow
     - 0
     - +0.048
     - 0
     - 0
     - 6 of 27,865 instances added (0.022%)
   * - r39
     - ``pic_top``, 4322e55 (``make signoff``, clean checkout)
     - sign-off, ``SIGNOFF FAIL pic_top`` (parasitics, clocks)
     - +0.0198 func slow, +0.721 shift slow
     - 0
     - +0.057
     - not read
     - 0
     - one net in two pieces after extraction; clock slew 154.1 ps at typical; global route -0.812 est.
   * - r39
     - ``pic_top`` kit-update ECO, 4322e55
     - sign-off, ``SIGNOFF FAIL pic_top_eco`` (parasitics, slack, clocks)
     - -0.058 func slow, +0.673 shift slow
     - -0.058
     - +0.069
     - 0
     - 0
     - one round; 74 of 62,039 instances changed (0.119%); clock slew 165.1 ps
   * - r40
     - ``pic_top``, a2db1bb (r39's route, stages from the first routed repair)
     - sign-off: 26 groups pass; LVS passes when run again with the engine's report; DRC unfinished
     - +0.0219 func slow, +0.605 shift slow (flow)
     - 0
     - +0.057
     - not read
     - not finished
     - no net in pieces after the first repair; clock slew 110.6 ps at typical
   * - r40
     - ``pic_engine`` kit-update ECO, a2db1bb (r39's engine)
     - sign-off, ``SIGNOFF PASS pic_engine_eco``
     - +0.593 func slow, +0.452 shift slow
     - 0
     - +0.048
     - 0
     - 0
     - the same figures as r39
   * - r40
     - ``pic_top`` kit-update ECO, a2db1bb
     - sign-off of slack, parasitics and clocks, ``SIGNOFF FAIL pic_top_eco`` (slack)
     - -0.0545 func slow, +0.673 shift slow
     - -0.0545
     - +0.053
     - 0
     - not run
     - three rounds; 92 of 62,037 instances changed (0.148%); clock slew 109.3 ps; port skew 0.424 ns
   * - r41
     - ``pic_engine``, 44bb26c (``make signoff``; frozen build taken over from identical inputs)
     - sign-off, ``SIGNOFF PASS pic_engine``
     - +0.497 shift slow, +0.777 func slow
     - 0
     - +0.045
     - 0
     - 0
     - the same figures as r37
   * - r41
     - ``pic_engine`` kit-update ECO, 44bb26c
     - sign-off, ``SIGNOFF PASS pic_engine_eco``
     - +0.452 shift slow, +0.570 func slow
     - 0
     - +0.049
     - 0
     - 0
     - 6 of 27,865 instances added (0.022%)
   * - r41
     - ``pic_top``, 44bb26c (repaired hub RTL)
     - final database after two routed repair rounds (GDS stopped at the session's end); not signed off
     - -0.518 on the final database (-0.903 before the second round), func slow, on ``ss_write_data`` (D2 store write)
     - -3.388 on the final database
     - +0.061 fast on the final database
     - 2 congested gcells at global route
     - 0 router violations after ``6_route``
     - 183,351 instances at global route (fill included); global route -1.043 est. on the D2 store write path
   * - r42
     - ``pic_engine`` and its kit-update ECO, 6812e66 (frozen build taken over from r41's identical inputs)
     - sign-off, ``SIGNOFF PASS pic_engine`` and ``SIGNOFF PASS pic_engine_eco``
     - the figures of r41
     - 0
     - +0.045; +0.049 under the update
     - 0
     - 0
     - the same figures as r41
   * - r42
     - ``pic_top``, 6812e66 (register ahead of the store write)
     - clock tree; stopped during global route
     - -1.647 est. at placement, -2.322 after the tree, func slow, into ``final_word_d``
     - -11.349 est., -16.423
     - +0.074 fast after the tree
     - not measured
     - not run
     - 64,956 instances after the tree; the add's operands about 1.4 mm apart
   * - r43
     - ``pic_engine`` and its kit-update ECO, 27449b5 (frozen build taken over from r41's identical inputs)
     - sign-off, ``SIGNOFF PASS pic_engine`` and ``SIGNOFF PASS pic_engine_eco``
     - the figures of r41
     - 0
     - +0.045; +0.049 under the update
     - 0
     - 0
     - the same figures as r41
   * - r43
     - ``pic_top``, 27449b5 (carry add and saturated word registered)
     - sign-off, ``SIGNOFF OPEN pic_top`` (slack); the kit-update ECO stopped with DRT-0222
     - -0.0443 func slow, on ``total_real_d[16]`` (the carry add's register); +0.615 shift slow
     - -0.0443
     - +0.0525
     - 8 congested gcells at global route
     - 0 (sign-off drc)
     - 181,823 instances (fill included); placement -0.334 est., tree -0.080, global route -0.717 est.
   * - r43, ECO retried
     - ``pic_top`` kit-update ECO on a copy of r43's database, with the ECO scripts of 13058f9
     - final database and GDS; ``signoff --only slack``: fail on setup func slow
     - -1.041 func slow, on ``total_real_d[16]`` behind three stacked slow-edge buffers; +0.545 shift slow
     - -2.412
     - +0.0353
     - 0 router violations in every round
     - not run
     - DRT-0222 gone (the emptied clock buffer is removed); the buffer stacking led to 77203a9
   * - r43, ECO retried again
     - ``pic_top`` kit-update ECO on a copy of r43's database, with the ECO scripts of 77203a9
     - final database and GDS
     - -0.495 func slow, on ``total_real_d[16]``
     - -0.868
     - +0.040 slow
     - 0 router violations in every round
     - not run
     - no slow-edge buffer in series on a light net; -1.041 before
   * - r44
     - ``pic_engine`` and its kit-update ECO, 13058f9 (frozen build taken over from r43's identical inputs)
     - sign-off, ``SIGNOFF PASS pic_engine`` and ``SIGNOFF PASS pic_engine_eco``
     - the figures of r41
     - 0
     - +0.045; +0.049 under the update
     - 0
     - 0
     - the same figures as r41
   * - r44
     - ``pic_top``, 13058f9 (edge records owned by their entry, carry add on the ungated clock)
     - sign-off, ``SIGNOFF FAIL pic_top`` (slack: hold at fast, and a stale pending row); kit-update ECO in its third round when this was written
     - +0.0638 func slow, +0.6603 shift slow (sign-off); -0.829 after detailed route and extraction
     - 0
     - -0.004014 fast (``ring_identity[712]``, sign-off), +0.0725 slow
     - 0 at global route (29 congested gcells)
     - 0 (sign-off drc)
     - 10,798 flops in synthesis (9,149 in r43); placement -0.359 est., tree -0.215, global route -1.093 est.; first start stopped in placement with RSZ-3006 (mended in baef5a6)
   * - r44
     - ``pic_top`` kit-update ECO, 13058f9 with the ECO scripts of 77203a9
     - final database and GDS; sign-off not run when this was written
     - -0.116 func slow, on ``sum_real[153]`` (flow's final report)
     - -0.212
     - +0.039 fast, +0.079 slow
     - 0 router violations in every round
     - not run
     - frozen start under the update -0.160; rounds 1 and 2 -0.113 and -0.145 after extraction; one gate moved up for port skew
   * - r44, flat timing of the ECO
     - ``make flat_timing_eco`` on the ECO'd hierarchy of the row above
     - flat timing, both modes, slow and fast
     - -0.1439 func slow (``u_engine2/prt_data[2]`` to ``sum_real[153]``), +0.6499 shift slow
     - -0.2674
     - +0.0386 fast, +0.0792 slow
     - not applicable
     - not applicable
     - fails at func slow, 28 ps below the flow's figure on the engine model
   * - r44, hold stage tried
     - ``pic_top`` stage ``6_hold`` of 57882a7 on a copy of r44's second repair round
     - final database and GDS
     - +0.0663 func slow, +0.6603 shift slow (flow's final report)
     - 0
     - +0.0315 fast, +0.0727 slow
     - 0 router violations
     - not run
     - three hold buffers, six nets routed again; the 4 ps miss came from a clock leaf split after the round's hold repair
   * - r44, ECO retried
     - ``pic_top`` kit-update ECO on a copy of r44's frozen database, with the ECO scripts of 184ad9e
     - final database and GDS, flat timing of the ECO'd hierarchy
     - +0.0358 func slow, +0.5906 shift slow (flow's final report and flat timing)
     - 0
     - +0.0385 fast, +0.0791 slow
     - 0 router violations
     - not run
     - one round; a buffer beside six gates without a stronger size (o21ai_1 ``_53982_`` at 107 fF among them); -0.116 before
   * - r45
     - ``pic_engine`` and its kit-update ECO, 57882a7 (frozen build taken over from r44's identical inputs)
     - sign-off, ``SIGNOFF PASS pic_engine`` and ``SIGNOFF PASS pic_engine_eco``
     - the figures of r41
     - 0
     - +0.045; +0.049 under the update
     - 0
     - 0
     - the same figures as r41
   * - r45
     - ``pic_top``, 57882a7 to the second routed repair round, then stage ``6_hold`` of 031301c
     - sign-off, ``SIGNOFF FAIL pic_top: 29 passed; failed: slack``
     - -0.003392 func slow (``sum_quad[154]``, sign-off); -0.614 after detailed route, -0.837 and -0.449 after the first and second repair rounds
     - -0.003392; -7.513; -18.217; -2.410
     - +0.009943 fast (sign-off); -0.029, +0.017 and +0.039 fast after route and the rounds
     - 0 at global route (11 congested gcells)
     - 0 (sign-off drc, antenna groups passed)
     - 10,799 flops; placement -0.336 est., tree -0.373 est., global route -0.997 est.; the last round put 27 skew buffers on 8 clock leaves; IR 0.244%, clock slew 117.2 ps, port skew 0.3549 ns
   * - r45, last round tried
     - ``pic_top`` stage ``6_hold`` with long-wire repeaters, then sizing and pin swaps, on the second round's database
     - final database and GDS
     - -0.4663 func slow (flow's final report)
     - -2.506
     - +0.0389 fast
     - not applicable
     - 0 router violations
     - 5 repeaters on 2 nets; the repeated net took 0.84 ns against 0.79 before; the swaps' estimate (+0.013) was not real
   * - r45, flat timing
     - ``make flat_timing`` on the frozen hierarchy of run r45
     - flat timing, both modes, slow and fast
     - -0.0295 func slow (``u_engine2/prt_data[24]`` to ``sum_quad[154]``), +0.5714 shift slow
     - -0.0439
     - +0.0100 fast
     - not applicable
     - not applicable
     - 26 ps below sign-off's figure, which times the engine by its model
   * - r45, ECO
     - ``pic_top`` kit-update ECO of run r45's frozen top, 031301c
     - sign-off, ``SIGNOFF FAIL pic_top_eco: 30 passed; failed: slack``
     - -0.086229 func slow (``sum_quad[232]``, sign-off); flat timing of the hierarchy -0.1130
     - -0.09699
     - +0.032442 fast
     - 0 router violations in every round
     - 0 (sign-off drc)
     - frozen start under the update -0.177; rounds 1 and 2 -0.105 and -0.134 after extraction; 13 skew buffers in round 1, none after (the worst register's fast hold of 0.074 ns bound it); one register moved up for port skew
   * - r45, ECO round tried
     - ECO round 3 of 1baf5ba on a copy of run r45's second ECO round
     - extracted round, no final database
     - -0.012 func slow
     - -0.017
     - +0.010 fast
     - not applicable
     - not run
     - two more skew buffers on ``sum_quad[232]``, whose hold path the hold repair could delay alone; -0.134 before
