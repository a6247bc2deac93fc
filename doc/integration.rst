Gunnison-PIC integration notes
==============================

Gunnison-PIC is delivered as one hard top level, ``pic_top``, that holds
four placed copies of the hardened engine ``pic_engine``. The chip sees
only ``pic_top``. The ports, register map and resets are given in the
Gunnison-PIC interface description, and the processing in the Gunnison-PIC
specification.

Hand-off views
--------------

The views handed over are those of the design after the kit-update ECO.
``make handoff`` gathers them into ``build/handoff/`` from the ECO builds
``build/pic_engine_eco/`` and ``build/pic_top_eco/`` (``make eco`` at each
level), writes the top's abstract and the RAKE-edge pin order from the
ECO'd top, and copies the constraints. Nothing under ``build/`` is kept in
the repository.

.. list-table::
   :header-rows: 1

   * - view
     - ``pic_top``
     - ``pic_engine``
     - written from
   * - layout
     - ``pic_top.gds``
     - ``pic_engine.gds``
     - the final DEF streamed by KLayout with the kit's cell and SRAM layouts (the top with the engine's GDS)
   * - abstract
     - ``pic_top.lef``
     - ``pic_engine.lef``
     - the final database, every used layer blocked whole, pins and supply stripes open
   * - timing model
     -
     - ``pic_engine_slow.lib``, ``_typ``, ``_fast``
     - the routed engine's extracted parasitics under the update, one corner a session, without a driving cell on the clock port
   * - netlist
     - ``pic_top.v``
     - ``pic_engine.v``
     - the final database, with scan, without fill cells
   * - parasitics
     - ``pic_top_slow.spef``, ``_typ``, ``_fast``
     - ``pic_engine_slow.spef``, ``_typ``, ``_fast``
     - extraction with the update's rules, capacitance scaled 1.12 at slow and 0.88 at fast as sign-off does
   * - constraints
     - ``pic_top.func.sdc``, ``pic_top.shift.sdc``
     - ``pic_engine.func.sdc``, ``pic_engine.shift.sdc``
     - ``constraints/``, as signed off
   * - pin order
     - ``rake_pin_order.rst``
     -
     - the ECO'd top's database (``make pin_order``)

The top's SPEF holds the top's nets only. A chip-level timing run reads
the engine's SPEF once for each of ``u_engine0`` to ``u_engine3`` (or uses
the engine's timing model in place of its netlist). The timing model leaves
out the engine's internal register-to-register paths, which its own
sign-off covers, and it carries no noise or power data.

Clocks and resets
-----------------

``clk`` (138.24 MHz) and ``pclk`` (50 MHz) are asynchronous. Both enter on
the south edge. The block's own tree balances the engines' clock pins
against the hub registers, so the chip tree drives each clock pin as a
single sink. ``rst_n`` and ``presetn`` are asynchronous, active low and
synchronised inside; ``rst_n`` must stay low for at least four ``pclk``
periods. ``pclk`` may stop between APB accesses while ``rst_n`` is high.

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
The implementation keeps these cells out from synthesis on. The ECO
(``make eco``) repairs the frozen routed databases under the update, places
no withdrawn cell, and leaves the outline, macros and pins as they were
(``make check_eco``). Whether each ECO'd level meets its timing targets is
given, with the run that measured it, in the README's table of targets.
