Gunnison-PIC integration notes
==============================

Gunnison-PIC is delivered as one hard top level, ``pic_top``, that holds
four placed copies of the hardened engine ``pic_engine``. The chip sees
only ``pic_top``. The ports, register map and resets are given in the
Gunnison-PIC interface description, and the processing in the Gunnison-PIC
specification.

Hand-off views
--------------

The flow writes the views below into ``build/LEVEL/``: ``make gds`` the
layout, netlist, DEF and parasitics (``6_final.*``), and ``make views`` the
abstract and the timing models. The constraints are the files in
``constraints/``. Nothing under ``build/`` is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - ``pic_top``
     - ``pic_engine``
   * - layout
     - GDS
     - GDS
   * - abstract
     - LEF
     - LEF
   * - timing
     - Liberty, slow, typical and fast
     - Liberty, slow, typical and fast, each written in a session of its own from the routed block's extracted parasitics, with 12% more wire capacitance at slow and 12% less at fast
   * - netlist
     - Verilog, with scan
     - Verilog, with scan
   * - parasitics
     - SPEF
     - SPEF
   * - constraints
     - SDC for ``func`` and ``shift``
     - SDC for ``func`` and ``shift``

Clocks and resets
-----------------

``clk`` (138.24 MHz) and ``pclk`` (50 MHz) are asynchronous. Both enter on
the south edge. The block's own tree balances the engines' clock pins
against the hub registers, so the chip tree drives each clock pin as a
single sink. ``rst_n`` and ``presetn`` are asynchronous, active low and
synchronised inside; ``rst_n`` must stay low for at least four ``pclk``
periods.

In ``shift`` both clocks run at 25 MHz with ``scan_en`` and ``test_mode``
high. Chains 0 to 7 are on ``clk`` and chain 8 on ``pclk``.

Placement in the chip
---------------------

The block is a square with its northeast quarter notched out for the RAKE
and searcher block. The notch is a placement and routing blockage on every
layer. Front-end samples enter on the west edge, the RAKE finger list on
the notch's south edge and the residual leaves on the notch's west edge,
both next to the inside corner. Decoder, APB, clocks, resets and scan are
on the south edge. The order of the RAKE-edge pins is written by the top
floorplan script (``flow/pic_top/floorplan.tcl``) and checked by
``scripts/check_floorplan.tcl``.

The block routes signals up to TopMetal2. Its supply grid is fed at the
block boundary, where the chip mesh must join it. The block takes 1.5% of
the 3% static IR-drop budget per rail, and the engines inside it the other
1.5%.

Kit update
----------

The kit update withdraws ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1``, ``sg13g2_inv_1`` and
``sg13g2_buf_16`` and raises wire capacitance by 8% on Metal1 to Metal5.
The implementation keeps these cells out from synthesis on.
