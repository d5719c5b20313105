Synthesis cell count
====================

:Commit: 856e2eb (RTL as of that commit)
:Command: ``make synth-count``
:Corner: slow, 1.08 V, 125 C, against the functional constraints at 8.695 ns

The block was synthesized flat at four and at two engines. Each unit was kept
as a group of cells so that its cells could be counted, while logic was free
to move across the unit borders. Both netlists meet the core clock by the
synthesis estimate of the layout, with 0.03 ns (four engines) and 0.07 ns (two
engines) to spare after an extra 5% derate on register paths. Each netlist
was proved equal to the RTL at its own number of engines.

Cells per unit
--------------

The counts hold every standard cell of the unit, buffers and tie cells
included, and leave out the SRAM macros. The top level holds the port
buffers, the tie cells of constant outputs and the glue that synthesis moved
out of the units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cells, 4 engines
     - Registers, 4 engines
     - Cells, 2 engines
     - Registers, 2 engines
   * - Ingest
     - ``adr_ingest``
     - 558
     - 118
     - 564
     - 118
   * - Pyramid builder
     - ``adr_pyramid``
     - 5,013
     - 1,248
     - 5,034
     - 1,248
   * - Record control
     - ``adr_record``
     - 806
     - 224
     - 804
     - 224
   * - Zoom mapper
     - ``adr_mapper``
     - 4,740
     - 573
     - 4,760
     - 573
   * - Column engines, all
     - ``adr_engine``
     - 4,316
     - 900
     - 3,264
     - 602
   * - Readout
     - ``adr_readout``
     - 2,659
     - 617
     - 2,705
     - 617
   * - Register file
     - ``adr_ahb_regs``
     - 636
     - 137
     - 629
     - 137
   * - Settings and status crossing
     - ``adr_cdc``
     - 1,349
     - 430
     - 1,352
     - 430
   * - Core reset synchronizer
     - ``adr_reset_sync``
     - 2
     - 2
     - 2
     - 2
   * - Top level
     - ``siarnaq_adr``
     - 443
     - 0
     - 392
     - 0
   * - Total
     -
     - 20,522
     - 4,249
     - 19,506
     - 3,951

One engine holds 1,083 cells at four engines and 1,635 at two, where it drives
four banks in place of two. The totals stay at two thirds of the planned
31,000 cells and a third of the 62,000 allowed. Registers are 21% of the
cells.

Worst synthesized paths
-----------------------

The synthesis tool builds each path just fast enough for its period, so its
own estimate shows every long path within 0.1 ns of the clock. These are the
latest at four engines, all ending in the zoom mapper::

    u_mapper/read_level[2]     -> u_mapper/rewrite_bump         slack 0.026
    u_mapper/tile_product[1]   -> u_mapper/absolute_next[32]    slack 0.036
    u_mapper/read_level[2]     -> u_mapper/rewrite_hold         slack 0.062
    u_record/active_origin[7]  -> u_mapper/position_next[35]    slack 0.066

They are the rewrite test, whose modulus follows the render level, and the
38-bit position sums of the setup states. Timed by OpenSTA on the same
netlist, with ideal clocks and no wire load, the worst endpoint of each unit
is:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoint
     - Slack (ns)
     - Limited by
   * - Column engine
     - ``read_register``
     - 1.34
     - the raster bank's 6.6 ns clock-to-output, with no logic after it
   * - Pyramid builder
     - ``mem0_data``, ``mem1_data``
     - 1.49
     - the pyramid macro's clock-to-output
   * - Zoom mapper
     - ``position_next[35]``
     - 2.04
     - the 38-bit position sum
   * - Readout
     - ``rl_data``
     - 2.17
     - ``rl_ready`` arriving at 4.3 ns into the link register's load
   * - Record control
     - ``records_done[15]``
     - 2.21
     - the 16-bit count behind ``mapper_done``

The SRAM read paths set the margin of the block. They have no logic to
shorten, so the clock tree must not deliver a macro's clock later than the
clock of its read registers.

What was not checked
--------------------

Hold was not timed at synthesis. Before repair, the SRAM data and address
inputs miss the macros' hold time by up to 0.8 ns, which placement is
expected to mend. The asynchronous reset nets are left unbuffered for the
layout (3,895 loads on the core reset). Crossings and glitches are not
judged by the equivalence check, which holds ``scan_en`` and ``test_mode``
at 0.
