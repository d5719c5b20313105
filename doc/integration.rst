Integration notes
=================

siarnaq-adr is delivered as one hard block, ``siarnaq_adr``, for the
oscilloscope ASIC's top level in IHP SG13G2. This page tells you how to place
it, feed it and time it. The ports and registers are in the interface
document.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from a clean
checkout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``siarnaq_adr.gds``
   * - Abstract
     - ``siarnaq_adr.lef``
   * - Timing models
     - ``siarnaq_adr_slow.lib``, ``siarnaq_adr_typ.lib``,
       ``siarnaq_adr_fast.lib``, each written in a session of its own
   * - Netlist
     - ``siarnaq_adr.v``
   * - Parasitics
     - ``siarnaq_adr.spef``, from the kit's extraction rules, which are
       nominal only
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
   * - Pin order
     - ``pin_order.csv``

Figures that rest on the SRAMs' Liberty views are estimates, since the
macros' timing is the kit's characterized model, not silicon.

Placement at the top
--------------------

The block abuts the ADC deinterleaver on its west edge, where the sample bus
enters at mid-height, and the display compositor lies to the east, where the
raster link leaves at the same height. The AHB-Lite port, both clocks, the
resets and the scan ports are on the south edge. ``core_clk`` sits within
50 um of the southwest corner, at the point that the top floorplan fixes for
the chip's clock generator. The pin order on each edge is in
``flow/pin_order.csv``.

Signals and the block's grid use Metal1 to TopMetal1. TopMetal2 is free over
the whole block for the chip's grid.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north-south, 5 um
wide at a 50 um pitch. Connect them from TopMetal2 straps that run east-west
across the block. The block's IR-drop figure is computed with the supply fed
only at the crossings of its TopMetal1 straps with TopMetal2 straps at a pitch
of 100 um, so your grid must cross the block at least that densely. The
block's static drop then stays within its share of the 3% budget, and the
chip's own drop down to TopMetal2 comes on top of it.

Clocks and resets
-----------------

``core_clk`` needs an insertion delay of at most 3.0 ns inside the block,
matching its neighbours, and the block's skew is at most 0.6 ns over every
sink. ``fabric_clk`` is asynchronous to ``core_clk``. Drive each clock port
with at most the strength of ``sg13g2_buf_8``.

Assert ``core_rst_n`` at any time. It is synchronized inside. Release
``fabric_rst_n`` on a rising edge of ``fabric_clk``, as the AHB convention
requires: the slave uses it directly, and its recovery and removal are timed
with the AHB input budget of 4.5 ns.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``smp_*``
     - ``core_clk``
     - 3.5 ns input delay
   * - ``rl_data``, ``rl_valid``, ``rl_last``
     - ``core_clk``
     - 4.3 ns output delay
   * - ``rl_ready``
     - ``core_clk``
     - 4.3 ns input delay
   * - ``ahb_*``, ``fabric_rst_n``
     - ``fabric_clk``
     - 4.5 ns input and 5.0 ns output delay
   * - ``scan_*``, ``test_mode``
     - the clock of the mode
     - a quarter of the period

The budgets count from the mean clock arrival at the block's registers.

Test
----

Scan is full, in eight chains, and needs no lockup latch at the top: chains 0
to 6 are on ``core_clk`` and chain 7 on ``fabric_clk``. In shift mode drive
both clocks at 40 ns, and ``scan_en`` and ``test_mode`` high. ``test_mode``
lets the reset ports drive every register directly. The SRAMs are held idle
while ``scan_en`` is high, and their BIST ports are tied off inside the
block.
