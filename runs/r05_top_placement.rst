Top through placement
=====================

``pic_top`` synthesized with the engine as a hard block (views from the
placed engine, estimates) and placed on its notched floorplan (``make
place LEVEL=pic_top``, 4 threads).

Synthesis gave 39,303 logic cells (8,088 flip-flops) and 685,885 um2 of
logic, with 13,077 ABC buffers counted apart. The core units take most of
it (scheduler about 10,100, combiner with its four slices and the carry
table about 21,400, of which the carry table's 3,557 flip-flops are set by
the three carry entries a user). The plan estimated 15,000 cells for the
top; the specification's planned size is 30,000.

Engines 0 to 2 stand on the west leg with 22.68 um channels, engine 3 in
the southeast corner mirrored with its pins facing west, the four top SRAMs
along the notch's south edge, and every top cell in the corridor and the
hub, at 65.4% utilization there.

.. list-table::
   :header-rows: 1

   * - attempt
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS, fast (ns)
     - congested gcells
   * - first placement
     - -14.316
     - -401.5
     - -0.307
     - 20,000
   * - second
     - -2.653
     - -73.3
     - -0.288
     - 4,523
   * - third
     - -2.027
     - -67.1
     - -0.288
     - 4,474
   * - final, density 0.75, no buffering in setup repair
     - -1.469
     - -50.8
     - -0.272
     - 4,229

At a placement density of 0.60 the logic spread over the whole L and
global routing overflowed (49,287 after a 74-minute route); at 0.75 it
stays in the hub. Setup repair had strung about 30 buffers in series on
single paths, so it now only resizes. The worst paths of the final run end
at the core's store write-data register and carry-miss status, 30 to 35
gate levels from engine outputs, some detouring about 2 mm towards engine 2:

.. code-block:: text

   ss_write_data[9]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    6.65    8.12   -1.47 (VIOLATED)
   ss_write_data[8]$_SDFF_PP0_/D (sg13g2_sdfrbpq_1)    6.66    8.10   -1.44 (VIOLATED)

Those paths need another register stage in the combiner RTL. Of the 4,229
congested gcells, 1,357 are routes cut through the notch and 564 detours
over the engines, which the router must keep out of, and 2,308 lie in the
hub and the corridor. One bank input slew (symbol store 0 A_DIN[3], 0.62 ns
against 0.60 ns) is over at placement. Neither was fixed in this run: the next step is the RTL
stage on the store write path and a hub area that follows the top's real
cell count. Not run: clock tree, routing, IR drop and sign-off of the top.
