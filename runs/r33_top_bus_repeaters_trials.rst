Top placement trials: bus repeaters, rebuffering and the ungated sum array
==========================================================================

Run r30's top failed setup at func slow by 0.405 ns on the combiner's sum
array. Sign-off's worst path starts at engine 2's partial-sum output:

.. code-block:: text

   1.9060 ^ u_engine2/clk (pic_engine)
   4.4223 ^ u_engine2/prt_valid (pic_engine)
   4.6362 ^ place16920/X (sg13g2_buf_8)        248 fF
   5.0087 ^ fanout17912/X (sg13g2_buf_8)
   5.1764 ^ place16919/X (sg13g2_buf_8)
   5.8794 v _47318_/Y (sg13g2_nand2_2)         183 fF, slew 0.894
   6.2938 v place16824/X (sg13g2_buf_8)
   ...    26-bit sum, 24 cells
  10.5392 ^ u_core.u_combiner.sum_quad[155]$_DFF_P_/D
  -0.4054   slack (VIOLATED)

``prt_valid`` gated every bit of the partial sums (``valid ? data : 0``),
so each engine's valid fanned out to 52 gates, and one of those gates,
a ``sg13g2_nand2_2`` with no larger size in the library, drove its
result across the hub. The routed repair cannot rebuffer (RSZ-0075), and
the top's setup repair before routing did not rebuffer either. The
trials below took r30's databases (global placement, engine views) and
ran the stages from placement to global route by hand with 4 threads,
with the flow changed step by step. The figures are the flow's estimates
at the slow corner.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placement WNS / TNS (ns)
     - after the tree WNS / TNS (ns)
     - global route WNS / TNS (ns)
     - overflow (gcells)
   * - r30
     - as built
     - -1.328 / -8.97
     - -0.967 / -18.18
     - -1.701 / -152.2
     - 4
   * - A
     - bus repeaters (560), rebuffering at placement with chains removed
     - -0.279 / -0.48
     - -0.504 / -9.57
     - -1.241 / -115.7
     - 4
   * - B
     - A, rebuffering after the tree, ``scan_en`` setup untimed, RTL of cd7f470 (new synthesis and global placement)
     - +0.038 / 0
     - -0.536 / -0.60
     - -1.202 / -87.1
     - 8

In trial A the placement repair added 895 buffers, 652 of them in chains
of more than four, which were removed without any loss of slack. The
sum-array path kept its ungated ``nand2_2`` across the hub. After the tree
the repair could not rebuffer, and with ``scan_en`` free at zero input
delay it started from a 2.03 ns miss at the sum gate's test enable
(``u_core.u_combiner.u_sum_gate.u_cell/SCE``), which sign-off never times
because it holds ``scan_en`` constant. Given rebuffering there, it spent
over nine minutes on that net and the trial was stopped.

Trial B has the engine drive ``prt_data`` to zero between words, so the
combiner adds the data ungated and ``prt_valid`` leaves the sum paths.
The flow holds ``scan_en`` and ``test_mode`` out of setup timing. After
the tree the sum array passes (+0.07 ns at ``sum_quad[230]``), and the
worst endpoints are a port path from ``dec_ready`` to the decoder's clock
gate (-0.536 ns, +0.520 ns in r30's sign-off) and the decision slice's
``level_quad`` from ``select[38]`` (-1.20 ns at global route, +0.017 ns in
r30's sign-off). Hold at global route reads -0.137 ns at the fast corner
on five endpoints (scan hops and an SRAM input), which the routed repair
handles. The hold repair after the tree added 1,548 buffers (r30: 1,059).
The engine on the same flow and RTL reached +0.281 ns at placement, as in
r30, and its detailed route with 0.23 um cuts finished with 0 violations.

The congestion estimate of the placement stage (a global route capped at
10 rip-up rounds) rose from 4,359 to 8,320 gcells in trial B, most of
them over engine 3, where the top has TopMetal2 only. The global route
proper ended at 8 overflowing gcells (r30: 4), so detailed routing was
started.

Not run in these trials: detailed routing and the routed repair of the
top, and sign-off. Trial B's changes are in the clean ``make signoff`` run
r34.
