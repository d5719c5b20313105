Integration notes
=================

siarnaq-adr is delivered as one hard block, ``siarnaq_adr``, for the
oscilloscope ASIC's top level in IHP SG13G2. This page tells you how to place
it, feed it and time it. The ports and registers are in the interface
document.

Hand-off views
--------------

``make eco-handoff`` builds the views of release 1.1 into
``build/eco/handoff/`` from the ECO database, and ``make handoff`` those of
release 1.0 into ``build/handoff/``, both from a clean checkout. The views of
releases 1.2 and 1.3 come the same way from ``make tapeout-handoff`` and
``make metalfix-handoff``, into ``build/tapeout/handoff/`` and
``build/metalfix/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Written from
   * - Layout
     - ``siarnaq_adr.gds``
     - none
     - the routed database, streamed with the kit's cell and SRAM layouts;
       a text label on every port, no metal fill
   * - Abstract
     - ``siarnaq_adr.lef``
     - none
     - the routed database; every layer from Metal1 to TopMetal1 is
       obstructed over the whole block, except a channel on each signal
       pin's own layer from the pin to the die edge, as wide as the pin plus
       the layer's spacing of 0.21 um on each side
   * - Timing models of ``func``
     - ``siarnaq_adr_slow.lib``, ``siarnaq_adr_typ.lib``,
       ``siarnaq_adr_fast.lib``
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C;
       the SRAMs' fast view is at -55 C, the kit's only one)
     - the routed netlist with ``siarnaq_adr.spef`` and ``func.sdc`` without
       its driving cells, one session for each corner
   * - Timing models of ``shift``
     - ``siarnaq_adr_shift_slow.lib``, ``siarnaq_adr_shift_typ.lib``,
       ``siarnaq_adr_shift_fast.lib``
     - as for ``func``
     - the same, with ``shift.sdc`` without its driving cells
   * - Netlist
     - ``siarnaq_adr.v``
     - none
     - the routed database, with scan, the clock trees and every buffer
   * - Parasitics
     - ``siarnaq_adr.spef``
     - nominal
     - the routed database, with the kit's extraction rules, which are
       nominal only
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
     - any
     - copies of ``constraints/``
   * - Pin order
     - ``pin_order.csv``
     - none
     - a copy of ``flow/pin_order.csv``

Figures that rest on the SRAMs' Liberty views are estimates, since the
macros' timing is the kit's characterized model, not silicon.

The timing models are written from nominal parasitics at every corner, while
the block's own sign-off times the slow corner with 12% more capacitance and
the fast corner with 12% less. ``make models-check`` times each model in a
wrapper against the block's own timing with the same parasitics and
constraints, in both modes, and every port group's setup and hold slack
agrees within 5 ps (run records ``models-01`` and ``models-02``). Note these differences when you time the block from
its models:

- The clock-to-output arcs are written without the 5% derates, which the
  setup and hold arcs of the inputs already hold. Apply your own derates to
  the model as you do to the chip's cells.
- ``core_rst_n`` is bounded inside the block by ``set_max_delay
  -ignore_clock_latency``. The model's arc includes the clock arrival, so it
  reads 0.7 to 1.6 ns better than the block's own bound.
- ``scan_en`` and ``test_mode`` have no arcs in the ``func`` models, where
  they are held at 0. The ``shift`` models time ``scan_en`` and the scan
  ports with ``test_mode`` held at 1. ``ahb_htrans[0]`` has no arc, since
  the block does not read it.
- The ``shift`` models leave out the two bounds on the crossings between
  the clocks, which start at registers inside the block, so they do not
  show in a model.
- The core clock's insertion delay is in the models'
  ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``core_clk``
  (without derates). Balance the block's neighbours against it.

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

The block carries no metal fill. Fill Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2 over it with the kit's fill; GatPoly meets its density without
fill. Activ fits only outside the cells, in the SRAM halos and channels and
the die's margin, and a copy filled there with the kit's pattern reached
35.9% against the 35% bound, so fill those areas at the kit's density. That
copy, with Metal5 and both TopMetal layers filled over the SRAMs, which draw
nothing above Metal4, passed the kit's density and main rules (run record
``fill-01``).

The pins lie on the technology LEF's tracks (Metal2 at 0.48 um, Metal3 at
0.42 um). The platform's stock track script sets other pitches for these two
layers, so build the top's tracks with the technology's pitches, and place
the block on the row grid, in steps of 0.48 um east-west and 3.78 um
north-south from its own core. ``make abstract-check`` reads the abstract
into an empty top with the kit's technology LEF and places it so, with every
pin on a track. It then gives every signal pin a port of its own on the
facing edge of that top and routes the 241 nets with OpenROAD's global and
detailed routers. The check fails unless every pin is reached, the router
reports no violation and no wire comes closer to an obstruction than the
layer's spacing. OpenROAD's router also reached every pin of the release 1.0
abstract, whose obstructions covered the pins, so the clearance is measured
as well (run record ``abstract-02``). The test top has straight wires, no
other nets and no supply grid, and its routing was not run through the kit's
DRC deck.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north-south, 5 um
wide at a 50 um pitch. Connect them from TopMetal2 straps that run east-west
across the block. The block's IR-drop figure is computed with the supply fed
only at the crossings of its TopMetal1 straps with TopMetal2 straps at a pitch
of 100 um, so your grid must cross the block at least that densely. The
block's static drop then stays within its share of the 3% budget, and the
chip's own drop down to TopMetal2 comes on top of it.

At the workload's activity (the bench run ``workload`` at 115 MHz, the
typical corner, ``func``) the block takes 51.4 mW, of which the ten SRAMs take
29.1 mW and the clock trees 8.6 mW. That is 42.8 mA from the 1.2 V supply on
average, for which the static drop is 0.4 mV (0.03%) with the feed above.

Clocks and resets
-----------------

``core_clk`` needs an insertion delay of at most 3.0 ns inside the block,
matching its neighbours, and the block's skew is at most 0.6 ns over every
sink. In the routed block it reaches its sinks between 1.43 ns (the SRAMs'
clock pins) and 1.84 ns at the slow corner, 0.41 ns of skew, and its mean
arrival at the registers is 1.74 ns. ``fabric_clk`` is asynchronous to
``core_clk``. Drive each clock port with at most the strength of
``sg13g2_buf_8``.

Assert ``core_rst_n`` at any time. It is synchronized inside. Release
``fabric_rst_n`` on a rising edge of ``fabric_clk``, as the AHB convention
requires: the slave uses it directly, and its recovery and removal are timed
with the AHB input budget of 4.5 ns.

From release 1.3, ``core_rst_n`` resets every core register except the ten
fail flags of the memory self-test, one beside each macro
(``u_selftest.march_fail`` in the macro's wrapper), and this holds in test
mode too. The flags power up unknown and are cleared when a march begins, so
that a core reset after the end of a march keeps its result. The interface
document, section Memory self-test, gives the outcome of a core reset at
each phase of a test.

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
to 6 are on ``core_clk`` and chain 7 on ``fabric_clk``. In test mode drive
both clocks at 40 ns and ``test_mode`` high, and raise ``scan_en`` to shift
and lower it for the capture edge. ``shift.sdc`` times both edges of
``scan_en`` against a quarter of the 40 ns period. ``test_mode`` lets the
reset ports drive every register directly but the ten fail flags below, so
assert and release them with the clocks stopped. The SRAMs are held idle
while ``scan_en`` is high, and ``test_mode`` holds their BIST enables low.

The ten ``march_fail`` flags of the self-test are the exception. From release
1.3 no reset reaches them, in test mode as well, so they keep through a
reset whatever was shifted or captured into them, and are unknown after
power-up. A reset-capture or power-up pattern made from the release 1.2
netlist expects them at 0 after the reset, so it must mask these ten cells,
or you make the patterns again from the release 1.3 netlist. Scan shift is
unchanged from release 1.2.

Memory test
-----------

From release 1.1 the block tests its ten SRAMs itself. The memory self-test
runs March C- on every macro at once, through the macros' own BIST ports, at
the core clock, with a solid and a checkerboard background. The interface
document, section Memory self-test, gives its registers and what each port
does while it runs.

Run it in either of two ways:

- At power-up, over the AHB: leave both resets, write ``SELFTEST`` = 1, and
  read ``SELFTEST_RESULT`` until ``DONE`` is 1. ``FAIL`` and ``MACRO_FAIL``
  then give the result, one bit a macro. The core then starts as after a
  core reset, so run the test before you load the settings and drive beats,
  or expect the block to re-arm after it.
- From the tester, in functional mode, with ``scan_en`` and ``test_mode``
  low and both clocks running: the same AHB write and reads, driven as
  patterns. With ``test_mode`` high every BIST enable and the core hold
  stay low (interface document, section Test mode). A test started then
  runs its march but reaches no macro, and ``SELFTEST_RESULT`` means
  nothing. Under scan the self-test's registers are only part of the
  chains.

A test takes 10,240 core cycles of march and about 10,256 from the write of
``START`` to the first read that shows ``DONE`` (89 us at 115 MHz, bench
figure ``selftest_cycles``), plus the rest of a tile that is on the link when
you start it.

.. list-table::
   :header-rows: 1

   * - Covered by the self-test
     - Not covered
   * - every cell of every array with both values, and the coupling and
       address-decoder faults that March C- detects, in both address
       orders
     - the functional input pins of each macro behind its BIST multiplexer
       (``A_*``, ``B_*`` but ``DOUT``), which the self-test never selects
   * - the sense path and ``DOUT`` of every read port that the design uses
       (port A of the raster macros, the one port of the pyramid macros),
       at the core clock
     - the bit masks: every BIST write has all mask bits at 1
   * - the BIST pins that the self-test drives, and the compare on ``DOUT``
     - the ports that the design never uses: port A's write path and port
       B's read path of the raster macros
   * -
     - the delay pins, tied high, data retention, and read margins beyond
       what the core clock shows

The functional patterns below still test the functional pins and the masks
that the design uses. Scan tests the logic up to each macro's pins, and the
self-test's own registers are in the chains. Without the self-test, scan
holds every macro idle, so the arrays and the logic between a macro's pins
and its nearest registers are tested only by functional patterns, with
``scan_en`` and ``test_mode`` low. You drive beats on ``smp_*``, set the view
through the registers and compare the tiles on the link.

.. list-table::
   :header-rows: 1

   * - Macro
     - Written by
     - Read by
   * - ``u_pyramid.u_mem0``
     - every fourth beat, a whole word of four pairs, in ring order
     - a render at level 0
   * - ``u_pyramid.u_mem1``
     - levels 1 to 4 as whole words, levels 5 to 11 one pair under its
       slot's byte mask
     - a render at the level that ``STEP`` selects
   * - Raster banks, two in each engine
     - the clear after a core reset (zero), each render (count plus one,
       saturating at 255) and each readout (count shifted by ``DECAY``)
     - each render's read-modify-write and each readout

A pyramid read reaches the link only through the span that it merges into,
and a raster read reaches it as a count of the tile. What a pattern can write
is limited. A slot holds a pair whose minimum never exceeds its maximum, so a
slot such as 0x55AA cannot be written, while all zeros, all ones and 0xAA55
can. ``u_mem0`` is always written as a whole word. Slot 3 of ``u_mem1`` word
511 is never written. A raster count only rises by one a record, shifts at
readout or clears at a core reset. Every sequence walks the arrays upwards.

``make memory-coverage`` builds the bench with a monitor bound into the macro
models, runs the thirteen bench runs and merges what each macro saw. A cell
counts as read after 0 (or 1) when a read returned that value from it after a
write of it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Addresses written, read (of 512)
     - Data bits both ways, written and read
     - Mask bits both ways
     - Read after 0
     - Read after 1
   * - ``u_mem0``
     - 512, 58
     - all 64
     - 0 of 64
     - 5.1%
     - 6.2%
   * - ``u_mem1``
     - 512, 323
     - all 64
     - 64 of 64
     - 41.6%
     - 45.0%
   * - each raster bank
     - 512, 512
     - all 32
     - 0 of 32 (tied high)
     - 100%
     - 40.4% to 44.1%

Only two runs render at level 0, and a raster count reaches 8 or more only in
the few columns that ``forwarding`` saturates. The bench runs are therefore a
start for the chip's memory test, not the test itself. A one-off probe with
fault-injecting macro models, which the repository does not keep, found that
these runs miss stuck-at faults on ``u_mem0`` address bits 6 to 8 and on the
slot-3 byte-mask bits of ``u_mem1`` stuck at 1.

Patterns that you can add, which have not been written or measured here:

- Pyramid: backgrounds of all zeros and all ones (every sample 0, then 255),
  each followed by renders at one pair a column (``STEP`` of ``8 * 2^L``
  samples) at every level, stepping ``TILE`` and ``ORIGIN`` until every word
  has been shown. Level 0 needs 32 such tiles. Include records older than
  1,024 beats at read time to reach the upper address bits.
- Raster: full-height spans in every column (each beat holds samples 0 and
  255) in frames of 85 records with ``DECAY`` 0, so that every count reads
  0x55, 0xAA and 0xFF at the readouts, then a readout with ``DECAY`` 3 and a
  frame that reads the zeros, about 270,000 core cycles in all.

Release 1.0 left slot 3 of ``u_mem1`` word 511, march-order coupling and
decoder faults, and faults that the min/max merge hides untested. The
self-test covers those in the arrays. What neither the self-test nor these
patterns cover is the delay pins, port A's write path and port B's read
path of the raster macros, ``u_mem0``'s byte mask when inactive, data
retention, and read margins beyond the core clock.

Tape-out database
-----------------

Release 1.2 is the database for tape-out. It was made as a second ECO on the
routed database of release 1.1 and adds spare cells, the ``REVISION``
register, shorter core scan chains and decoupling cells. Decoupling cells
and fill aside, the ECO adds 1,212 cells to release 1.1 and removes 101, moves
and resizes none, and reroutes 1,059 nets (figures of the sign-off's frozen
check). The block now holds 29,702 placed cells at 52.9% utilization, against
28,583 cells and 52% in release 1.1.

The spare flip-flops are ``core_clk`` sinks, so the core clock reaches 4,245
sinks. On the ECO's own extracted wires its insertion delay is 1.996 ns and
its skew 0.508 ns, within the bounds given under Clocks and resets.

Spare cells
~~~~~~~~~~~

The block holds 61 spare groups, ``spare_g00`` to ``spare_g60``, of 14 cells
each, 854 cells in all. Each group contains these cells, named after the
group (``NN`` is its number):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Instances
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``,
       ``sg13g2_dfrbp_1``
     - two each
     - ``spare_gNN_nand2_1_a`` and ``spare_gNN_nand2_1_b``, and so on
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``,
       ``sg13g2_mux2_1``, ``sg13g2_buf_4``
     - one each
     - ``spare_gNN_a21oi_1`` and so on
   * - ``sg13g2_tielo``
     - one
     - ``spare_gNN_tielo``, driving the net ``spare_gNN_low``

Every gate input and the D and ``RESET_B`` pins of both flip-flops are on the
group's tie-low net, 26 pins a group, and every output is open. The two
flip-flops of a group hang on a ``core_clk`` leaf buffer of their own
(``tapeout_clock_buffer_*``), and at most four groups share one tap of the
tree. The ECO added 81 clock buffers for them. With their reset held low the
flip-flops hold 0.

The groups were chosen from a 50 um lattice over the standard-cell rows so
that every logic cell has a group within 150 um. Over the 28,834 logic cells
the worst distance is 142.7 um and the 99th percentile 128.6 um. A 200 um grid
would have put points inside the macros and channels. The spares stand only
on free sites that no routed Metal1 or Via1 shape of release 1.1 touches, and
they are fixed. ``build/tapeout/layout/reports/spares.txt`` lists every group
with its centre and cells, and the picture below frames each group.

.. image:: images/spares.png

For a metal-only fix:

#. Pick the group nearest to the logic that you change, from the list or by
   querying the instances ``spare_*`` in the layout.
#. Disconnect the tie-low net from the inputs that you use and wire the cell
   in.
#. Leave the unused spares tied.

A spare flip-flop is already clocked, but only by ``core_clk``. A fix in the
``core_clk`` domain that needs a register therefore needs no new clock wire,
while one in the ``fabric_clk`` domain would also move a spare's clock pin
to the fabric clock tree.

Revision
~~~~~~~~

Read the release at ``REVISION`` (0x050). It reads 0x12 in release 1.2 and
0x13 in release 1.3. Each of the eight bits comes from an
``adr_revision_bit`` wrapper that holds a ``sg13g2_tiehi`` and a
``sg13g2_tielo`` under ``dont_touch``
(``u_regs.g_revision[i].u_bit.u_tie_hi`` and ``u_tie_lo``), and the read
multiplexer takes the output of the tie that gives the bit's value. Both
cells of a pair abut in one row next to the read logic. Bit 0 is at
(363.84, 309.96) um.

To change a bit by metal only, move the multiplexer's input net from the
output of one tie to the output of the other. The unused tie's output pin is
open, so the change needs Metal1, Via1 and the layers above only.

Scan chains
~~~~~~~~~~~

The seven ``core_clk`` chains were cut again along the serpentine in which
they were first stitched, so each holds 586 or 587 of the 4,105 core
registers. The ``fabric_clk`` chain is unchanged. The order of every chain,
from ``scan_in``, is in ``build/tapeout/layout/chains.txt``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers in release 1.1
     - Registers in release 1.2
   * - 0
     - ``core_clk``
     - 659
     - 586
   * - 1
     - ``core_clk``
     - 578
     - 586
   * - 2
     - ``core_clk``
     - 567
     - 587
   * - 3
     - ``core_clk``
     - 540
     - 586
   * - 4
     - ``core_clk``
     - 547
     - 587
   * - 5
     - ``core_clk``
     - 577
     - 586
   * - 6
     - ``core_clk``
     - 637
     - 587
   * - 7
     - ``fabric_clk``
     - 277
     - 277

Eighteen links moved (22 nets) and no hold buffer was needed. No chain ends
on a synchronizer's first stage, and no spare flip-flop is on a chain. At
25 MHz a pattern now shifts in 587 cycles, 23.48 us instead of 26.36 us, about
11% faster.

Decoupling cells
~~~~~~~~~~~~~~~~

The ECO placed 24,169 decoupling cells (14,737 ``sg13g2_decap_8`` and 9,432
``sg13g2_decap_4``, 255,625 um2) within 20 um of a macro supply pin, a clock
buffer or a clock gate. They stand only on clean free sites, which no routed
Metal1 or Via1 shape covers. Of the 654,686 free sites, 564,490 are clean.
The other free sites take plain fill, and no wire of release 1.1 moved.

Metal-only change
-----------------

Release 1.3 fixes two defects of release 1.2 in metal alone, on the routed
database of release 1.2, and moves ``REVISION`` to 0x13 in the same masks.

.. list-table::
   :header-rows: 1

   * - Defect
     - Release 1.2
     - Release 1.3
   * - Self-test false pass
     - A core reset between the fabric's first synchronizer stage taking
       ``done`` and its load edge cleared the ten ``march_fail`` flags, so
       ``SELFTEST_RESULT`` read 0x0000_0001 after a failing march.
     - ``march_fail`` has no reset and clears only when the next march
       begins. ``done`` keeps its reset.
   * - ``STEP`` clamp
     - The clamp judged the whole written word, so 0x0400_0000 and
       0xFC00_0100 stored 0x0200_0000.
     - The clamp compares ``hwdata[25:0]`` with 0x0200_0000, as the
       reference model does after masking to bits 25:0.

No cell is added, removed, moved or resized, and the decoupling cells and
fill stay. Only pins move between nets, 41 in all: the 29 inputs in the table
below, and the outputs of the 11 spares and of the tie-high that drive the
12 new nets.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Count
     - Now driven by
   * - ``RESET_B`` of the ten ``march_fail`` flip-flops
     - 10
     - ten new nets, each driven by a spare ``sg13g2_inv_1`` whose input
       stays on its group's tie-low, a constant 1
   * - the inputs that took ``hwdata[31:26]`` into the clamp, on
       ``u_regs._0507_``, ``u_regs._0510_``, ``eco_u_regs._0650_``,
       ``eco_u_regs._0651_``, ``tapeout_u_regs._0660_`` and
       ``tapeout_u_regs._0661_``
     - 18
     - one new net driven by ``spare_g05_buf_4``, whose input stays on its
       group's tie-low, a constant 0
   * - bit 0 of the read multiplexer (``tapeout_u_regs._0649_`` pin ``B1``)
     - 1
     - ``u_regs.g_revision[0].u_bit.u_tie_hi`` in place of the ``u_tie_lo``
       beside it

The six gates are the compare of the ``STEP`` register and the two copies of
it in the read cones that the ECOs of releases 1.1 and 1.2 added. The compare
is OR-like in bits 31:26, so a constant 0 there leaves the other bits in
control. The constant 0 comes through a spare ``buf_4`` rather than straight
from a tie-low net, because the tie-low nets' wires climb to Metal4 in
places, and rerouting one would change Metal4.

Each flag takes its constant from a spare within 150 um on the flag's own
side of its macro, where the straight line between them clears every macro
by 20 um. ``spare_g33_inv_1_a`` was passed over, because its output
lies under held Metal2 wires, where the router could only leave it on Metal1
into the next cell's pin.

.. list-table::
   :header-rows: 1

   * - Spare
     - Drives
     - Distance (um)
   * - ``spare_g34_inv_1_a``
     - the flag of ``g_engine[0].u_engine.u_bank0``
     - 67.0
   * - ``spare_g32_inv_1_a``
     - the flag of ``g_engine[0].u_engine.u_bank1``
     - 18.7
   * - ``spare_g37_inv_1_a``
     - the flag of ``g_engine[1].u_engine.u_bank0``
     - 87.8
   * - ``spare_g34_inv_1_b``
     - the flag of ``g_engine[1].u_engine.u_bank1``
     - 122.9
   * - ``spare_g31_inv_1_b``
     - the flag of ``g_engine[2].u_engine.u_bank0``
     - 79.8
   * - ``spare_g33_inv_1_b``
     - the flag of ``g_engine[2].u_engine.u_bank1``
     - 15.9
   * - ``spare_g36_inv_1_a``
     - the flag of ``g_engine[3].u_engine.u_bank0``
     - 88.0
   * - ``spare_g40_inv_1_b``
     - the flag of ``g_engine[3].u_engine.u_bank1``
     - 133.3
   * - ``spare_g07_inv_1_a``
     - the flag of ``u_pyramid.u_mem0``
     - 69.1
   * - ``spare_g11_inv_1_a``
     - the flag of ``u_pyramid.u_mem1``
     - 99.9
   * - ``spare_g05_buf_4``
     - the clamp's 18 inputs
     - 68.3 to the nearest pin

Neither fix needs a register, so no spare flip-flop is used. These spares are
left for a later change:

.. list-table::
   :header-rows: 1

   * - Cell
     - Left
   * - ``sg13g2_inv_1``
     - 112
   * - ``sg13g2_buf_4``
     - 60
   * - ``sg13g2_dfrbp_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 122 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``
     - 61 each

The 61 tie-low cells stay, and every spare input, those of the used spares
included, is still on its group's tie-low.

Nets and masks
~~~~~~~~~~~~~~

28 nets change: the 12 new nets are routed, and the 16 nets that lost pins
are trimmed. The trim drops only the Metal1 to Metal3, Via1 and Via2 pieces
that led to a lost pin, and keeps every wire above Metal3. A dead branch that
climbed to Metal4 stays as a short stub, with a Metal3 patch of the layer's
least area under its via, in 7 places. Where a net's remaining wire lay over
or beside a lost pin, within 0.4 um, that piece goes too, and the router
joins the net's parts again on Metal1 to Metal3 (4 nets: ``net13840``,
``net14351``, ``net8865`` and ``net8867``). Two nets lost every load and keep
only their driver: ``net13819``, from the reset buffer ``load_slew13936``,
whose input stays driven, and the tie-low net of revision bit 0.

The router works on Metal1 to Metal3 with Via1 and Via2 only, a range set
before it runs. Every other wire is held as special wiring in the routing
session, so that nothing else moves, and the routes are then taken into the
layout. The router's rule check around all 28 nets found no violation.

Only Metal1 to Metal3, Via1 and Via2 can change. The change costs the masks
of Metal1, Via1, Metal2, Via2 and Metal3. Before the change, the rebuilt
release 1.2 GDS is checked against digests of each layer of the shipped
release 1.2 GDS, and all 34 layers match.

Software and tester
~~~~~~~~~~~~~~~~~~~

Read ``REVISION`` at 0x050 over the AHB. It reads 0x13 for release 1.3. Its
bit 0 was changed by moving one multiplexer input from the tie-low to the
tie-high of the same bit, and a later revision changes the same way in metal.

A reset-capture or power-up pattern made from the release 1.2 netlist must
mask the ten ``march_fail`` cells, which no longer reset, or you make the
patterns again from the release 1.3 netlist (see Test above). Scan shift is
unchanged: the eight chains are those that release 1.2 cut, seven core
chains of 586 or 587 registers and the fabric chain of 277.

Low-power respin
----------------

Release 2.0 is a new layout of the block from the sources of release 1.3
with 71 more clock gates. Nothing changes at the pins: the outline, the
ports, the pin shapes and the pin order are those of release 1.3
(``make lowpower-outline-check`` compares them with the rebuilt release 1.3
DEF), and every bench run gives the same outputs in the same cycles. Your
top takes the block's views of release 2.0 in the place of those of 1.3
without other change. Every mask is new, so a pattern or a metal-only
change made for an earlier release does not apply to it.

Power and supply
~~~~~~~~~~~~~~~~

At the workload's activity (the bench run ``workload`` at 115 MHz, the
typical corner, ``func``) release 2.0 takes 42.6 mW against 56.7 mW for
release 1.3, which is 35.5 mA from the 1.2 V supply on average. The ten
SRAMs take 29.9 mW as before and the clock trees 5.9 mW against 11.1 mW.
The supply straps and the feed that the block needs are unchanged (see
Power above), and the static drop is 0.36 mV (0.03%).

Revision
~~~~~~~~

``REVISION`` (0x050) reads 0x20. The eight tie pairs are placed as in release
1.2, each pair side by side next to the read logic, so a later metal-only
change can move a bit in the same way.

Clock gates and scan
~~~~~~~~~~~~~~~~~~~~

The block has 102 clock gates, each a ``sg13g2_slgcp_1`` with its test
enable on ``scan_en``. With ``scan_en`` high every gate is open, so every
register shifts, and in the capture cycle each gate passes the edge only
if its enable, a register of the block, is set. An ATPG tool that models the
gate cell captures through it correctly, and the patterns must be made from
the release 2.0 netlist, since the chains are stitched anew: seven
``core_clk`` chains of 586 or 587 registers and the ``fabric_clk`` chain of
277, in the order that ``build/lowpower/place/chains.txt`` gives from each
``scan_in``.

The ten ``march_fail`` flags still have no reset, in test mode as well,
and in release 2.0 they stand behind their port's clock gate, which is open
in shift and closed in capture unless the pattern starts a march. A
reset-capture or power-up pattern must mask these ten cells, as for release
1.3.

Spare cells
~~~~~~~~~~~

Release 2.0 has 85 spare groups, ``spare_g00`` to ``spare_g84``, placed after
global placement so that every row has a group within 150 um. Each group
holds the 14 cells of release 1.2 and a spare clock gate
(``spare_gNN_slgcp_1``), whose ``CLK`` is on
``core_clk`` and whose ``GATE`` and ``SCE`` are on the group's tie-low. The
gate clocks the group's two flip-flops, so the tree times them but their
clock stands still. For a metal-only fix that takes a spare flip-flop:

#. Move the gate's ``GATE`` pin from the tie-low to a constant high: a spare
   ``inv_1`` of the group whose input stays on the tie-low.
#. Wire the flip-flop's ``D`` and ``RESET_B`` as the fix needs. Its clock is
   then the ``core_clk`` leaf that the tree built for the gate.
#. Leave ``SCE`` on the tie-low, unless the flip-flop must shift, which a
   metal-only fix cannot give it.

``build/lowpower/place/reports/spares.txt`` lists every group with its
centre and cells.

Speed grade
-----------

Release 3.0 is the block's 125 MHz speed grade. Drive ``core_clk`` at
8.0 ns and ``fabric_clk`` at 10 ns as before, so that four fabric cycles
span exactly five core cycles. The sample bus then delivers 1,000 MS/s.
The outline, the ports, the pin shapes and the pin order are those of
release 2.0 (``make fast-outline-check`` compares them with the rebuilt
release 2.0 DEF), so your top takes either grade's views in the same place
without other change. Every mask is new. The test mode is unchanged, with
both clocks at 40 ns.

Port budgets at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~

The budgets outside the block are those of the table above, in
nanoseconds, and the block keeps the rest of the shorter period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside the block, at 8.0 ns
   * - ``smp_*``
     - 3.5 ns input delay
     - 4.5 ns
   * - ``rl_ready``
     - 4.3 ns input delay
     - 3.7 ns
   * - ``rl_data``, ``rl_valid``, ``rl_last``
     - 4.3 ns output delay
     - 3.7 ns
   * - ``scan_*``, ``test_mode`` on ``core_clk``
     - a quarter of the period, 2.0 ns in ``func``
     - the rest of the period
   * - ``ahb_*``, ``fabric_rst_n``
     - unchanged, on ``fabric_clk``
     - unchanged

Each figure inside the block includes the 0.26 ns setup uncertainty of
``core_clk``. The crossings between the clocks are bounded by one period of
the faster clock, 8.0 ns. The constraints of release 3.0 are
``build/fast/handoff/func.sdc`` and ``shift.sdc``, written with the views.

Power and supply
~~~~~~~~~~~~~~~~

At the workload's activity, now at 125 MHz (the typical corner, ``func``),
release 3.0 takes 46.31 mW, which is 38.6 mA from the 1.2 V supply on
average. The ten SRAMs take 32.5 mW and the clock trees 6.4 mW. The
supply straps and the feed that the block needs are unchanged, and the
static drop is 0.40 mV (0.03%).

Revision, chains and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``REVISION`` (0x050) reads 0x30, from eight tie pairs side by side as in
release 2.0. The chains keep their lengths, seven ``core_clk`` chains of 586
or 587 registers and the ``fabric_clk`` chain of 277, but are stitched gate
by gate, so the patterns must be made from the release 3.0 netlist in the
order that ``build/fast/place/chains.txt`` gives. Release 3.0 has 81 spare
groups, ``spare_g00`` to ``spare_g80``, each with its spare clock gate, taken
by a metal-only fix as the section Low-power respin describes. The ten
``march_fail`` flags still have no reset.


Release 3.1
-----------

Release 3.1 takes the place of release 3.0 with its ports, pins, pin order,
outline, clocks and port budgets unchanged, so the top takes it as it takes
release 3.0. It mends five defects that every earlier release carries (see
the README). What changes for the integrator:

- Hold ``fabric_rst_n`` low for at least one ``fabric_clk`` period. During
  a hand-over the settings registers clear only after the reset has cleared
  the hand-over's launch inside the block.
- After a core reset the first snapshot of the counters reaches the fabric
  five core cycles later than in release 3.0, so ``BEATS`` and the other
  read-only counters keep their last values for that much longer.
- At levels 0 to 4 a render no longer needs beats after its record, so
  stopping ``smp_valid`` after a single-shot capture still gives the tile.
- The paths from the fabric registers into the core are bounded by half the
  core period, 4.0 ns, in ``build/fix/handoff/func.sdc`` and ``shift.sdc``.
  The bound of one period stays for the crossings from the core and from
  the ports.

At the workload the block takes 47.56 mW, 39.6 mA from the 1.2 V supply on
average, with a static drop of 0.65 mV (0.05%). ``REVISION`` reads 0x31 from
eight tie pairs. The chains hold seven ``core_clk`` chains of 594 or 595
registers and the ``fabric_clk`` chain of 277, stitched gate by gate, so make
the patterns from the release 3.1 netlist in the order of
``build/fix/place/chains.txt``. Release 3.1 has 86 spare groups,
``spare_g00`` to ``spare_g85``.
