Top on the new engine views: a chain of 48 buffers after the tree
=================================================================

The top was rebuilt from synthesis on the engine views of run r24, with
the scheduler's stage-1 amplitude select moved behind the multiply (see
run r26), in a build folder of its own (``make gds LEVEL=pic_top
BUILD=... THREADS=4``). Placement gave a setup estimate of -0.480 ns
(r21: -0.541 ns), now led by the combiner's partial-sum registers, because
the engines' clock-to-output carries their full insertion delay while the
hub's clocks are still ideal.

After the tree, setup read -1.671 ns (r21: -0.471 ns). The worst path ran
from the combiner's ``add_quad_c[1]`` to the symbol store's write data
through 48 ``sg13g2_buf_2`` cells in series, all named ``rebuffer*``:

.. code-block:: text

   0.389    4.475 ^ u_core.u_combiner.add_quad_c[1]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.342    4.817 ^ _87237_/X (sg13g2_xor2_1)
   0.256    5.074 ^ rebuffer18942/X (sg13g2_buf_2)
   ...
   0.125   10.914 ^ rebuffer18898/X (sg13g2_buf_2)
   0.136   11.050 ^ place14206/X (sg13g2_buf_2)
          11.716   data arrival time
          -1.671   slack (VIOLATED)

Setup repair at placement already leaves rebuffering out at the top, for
this reason, but the repair after the tree still used the full move list.
``cts.tcl`` now takes the level's ``repair_sequence`` as ``place.tcl``
does. The run was stopped during its global route and started again (run
r26). The comment that this added to the top's settings made synthesis and
placement run again too, and they came out the same.

The change to ``cts.tcl`` also reran the engine's tree step, whose
database came out byte for byte the same, so nothing after it was rebuilt.
