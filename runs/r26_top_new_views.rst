Top on the new engine views, with the amplitude select after the multiply
========================================================================

The top was built from synthesis on the engine views of run r24, with the
scheduler's slot select moved behind the stage-1 amplitude multiply
(commit 8ea8448 for the RTL) and the tree-stage repair of run r25
(``make gds LEVEL=pic_top THREADS=4`` in a build folder of its own).

With the engines' full insertion delay in their views, the tree now clocks
the engines' pins 1.7 ns ahead of the hub's registers (2.21 to 2.27 ns
against a mean of 3.96 ns at the slow corner), and the partial-sum paths
fall to -0.51 ns after the tree. The amplitude product starts at the read
register (-0.25 ns). The scheduler's code-state wrap became the worst path
instead:

.. code-block:: text

   after the tree   setup -1.027 ns (TNS -49.1), worst describe_issued -> g_describe[*].wrap_field, 32 endpoints
   global route     setup -1.998 ns (TNS -214.1), the same path

.. list-table::
   :header-rows: 1

   * - stage
     - r21
     - r26
   * - placement, setup estimate
     - -0.541 ns
     - -0.480 ns
   * - after the tree, setup
     - -0.471 ns (TNS -9.3)
     - -1.027 ns (TNS -49.1)
   * - global route, setup
     - -0.996 ns (TNS -115.1)
     - -1.998 ns (TNS -214.1)

The path runs from ``describe_issued`` through the segment offset, the
frame wrap of the code start, the wrap test and the wrap chip into the
per-engine wrap fields, 7.7 ns of logic after the tree. Run r23 had met it
only through the first repair round's useful skew on the issue gates,
which needs launch slack worth the lack. The RTL was changed instead (run
r27), and this run was stopped in its detailed route, which had 21,773
violations at 60% of its first pass.
