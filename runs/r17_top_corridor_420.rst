Top with a 420 um corridor
==========================

``make global_route LEVEL=pic_top`` from synthesis, 4 threads, in a scratch
checkout of commit 8a07fe6 with the corridor widened from 360 to 420 um
and the south strip 16 rows (60.48 um) taller, which keeps the notch at
1,462.56 x 1,462.86 um. The side of the square grows from 3,024.00 to
3,084.48 um. The change is commit f0ce902, and the database was taken into
the working build from there.

The width follows from run r15: in each row of gcells across the corridor
just north of the inside corner the vertical demand was 15 to 25% above
the capacity. Sixty more micrometres give each row about 17% more vertical
tracks, and the hub took part of the new room, so the corridor north of
about 1.9 mm is left to the engine buses.

.. list-table::
   :header-rows: 1

   * - figure
     - r15, 360 um
     - r17, 420 um
   * - placed setup WNS, TNS (ns, estimate)
     - -0.775, -11.6
     - -0.328, -2.96
   * - setup after the tree (ns, estimate)
     - -0.593
     - -0.620 (TNS -15.3)
   * - hold after the tree, slow and fast (ns)
     - +0.123, +0.067
     - +0.094, +0.069
   * - global route overflow
     - 2,409
     - 0
   * - global route, stage time
     - stopped after 80 minutes
     - 15 minutes
   * - setup at the global-route estimate (ns)
     - -1.441 (TNS -188)
     - -1.455 (TNS -177)
   * - utilization after the tree
     - 63.7%
     - 61.2%

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          426596        169188           39.66%             0 /  0 /  0
   Metal4          583818        165034           28.27%             0 /  0 /  0
   Total          2464648        614999           24.95%             0 /  0 /  0

The congestion report of the stage still lists 8 gcells with one resource
over, from a round before the last. The placement stage's quick estimate,
which uses the stock layer adjustments and 10 rounds, now reads 5,244
congested gcells, nearly all of them gcells without capacity along the
engines' pin edges; it no longer predicts the stage's result here.

The worst path at the global-route estimate is the scheduler's code-state
wrap for a finger descriptor (``g_describe[*].wrap_field``), whose capture
clock arrives at 3.16 ns against 3.65 ns at its launch register. A full
clock report of the path on the tree's database shows why: the two
registers hang on separate trees that share only the clock port, the
launch register on the register tree (``clkbuf_*_clk_regs``) behind 13
balancing buffers, and the capture register behind a clock gate on the
root net's tree (``clkbuf_*_clk``), behind 11 of its own. With no common path the 5% derates act on
the whole 3.5 ns of both, and clock reconvergence pessimism gives nothing
back. Setup is repaired on extracted parasitics after routing
(``make eco``).

Detailed routing (``make route LEVEL=pic_top``, commit f0ce902; 8 threads were
set, but the router ran on 4, see r18)
was started on this database. Its pin access took 14.5 minutes and its
first pass 46.7 minutes, which left 30,443 violations, nearly half of them
on Metal2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30443.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
   Metal Spacing        0      0   5548      0    200      0    264      0    253      0    277
   Short                0     73   9369     73   1906      8    838     65    617    154    404
   Recheck            101      0   4820      0   2108      0   2068      0   1047      0    115

The engine's first pass left 4,826 and it was clean after four more. The
run was in its second pass when this record was written, so whether the
top's routing converges is not known yet.
