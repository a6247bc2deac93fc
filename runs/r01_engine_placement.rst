Engine through placement
========================

First full-size synthesis and placement of ``pic_engine`` (commit e327e66,
``make place LEVEL=pic_engine``, 4 threads).

Synthesis gave 21,130 logic cells (2,743 flip-flops) and 311,752 um2 of
logic, with 1,921 ABC buffers and 2 tie cells counted apart. The plan
estimated 17,000 cells. ``LANES`` stays at 4: the engine always has one
lane for each bank, because the rotator moves code signs rather than
samples, so 2 lanes would halve the throughput and save no datapath. The
specification's planned size (34,000 cells) is not approached.

The outline follows from 54% of standard cells and banks over the core:
die 1,191.84 x 918.54 um (1.298:1), core 1,171.68 x 895.86 um, 53.9% at
the start and 59.7% after placement with scan (8 chains of 342 or 343
flip-flops).

.. code-block:: text

   setup_wns_slow_ns  +0.507   (5% derates and 0.22 ns uncertainty, ideal clocks)
   setup_tns_slow_ns   0.000
   hold_wns_fast_ns   -0.191   (reset removal, before the clock tree)
   global route estimate: 0 congested cells, Metal2 38%, Metal3 38%

Not run here: clock tree, routing and sign-off (r04).
