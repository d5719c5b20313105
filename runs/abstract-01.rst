abstract-01: the LEF abstract against the routed block, and in a new top
========================================================================

:Commit: 9da086e (layout of run route-07)
:Command: ``make abstract-check``

The top level places ``siarnaq_adr`` from its abstract, ``siarnaq_adr.lef``,
which ``make handoff`` writes from the routed database with every occupied
layer bloated to an obstruction. The abstract must agree with the routed DEF
and with the GDS that goes to the chip, and the chip's tools must be able to
read and place it. ``make abstract-check`` tests both. Run it after ``make
handoff``, because the views are not its prerequisites. A missing view fails
it.

``scripts/check_abstract.py`` compares the LEF with the DEF and the GDS. It
takes the pin and label layers from the platform's layer map, which the
KLayout technology names (pins on datatype 2 and labels on datatype 25 of
each metal). ``scripts/place_abstract.tcl`` then reads the technology LEF,
the standard-cell LEF (for the site) and the abstract into a new session,
instantiates the block once in an empty top, ``abstract_top``, and places it
in a die of 2,701.44 x 1,780.38 um with 465 rows.

Both passed (excerpt)::

    check_abstract: LEF build/handoff/siarnaq_adr.lef: macro siarnaq_adr, 243 pins, 6 obstruction shapes
    check_abstract: GDS build/handoff/siarnaq_adr.gds: top cell siarnaq_adr, 366 cells
    check_abstract: die 2500.80 x 1576.26 um at (0.00, 0.00); LEF size 2500.80 x 1576.26, origin (0.00, 0.00), FOREIGN ('siarnaq_adr', (0, 0)); 544 of 544 LEF shapes inside; GDS outline 1
    check_abstract: signal pins: 241 in the DEF, 241 in the LEF, 241 in the pin order; 241 of the same layer, rectangle, direction and edge (west 66, east 67, south 108)
    check_abstract: labels: 241 of 241 signal ports labelled once on the text layer of their pin layer, inside a pin shape of the GDS; 2 of 2 supplies; 0 stray
    check_abstract: supply VDD: 147 shapes on TopMetal1 in the LEF, 147 in the DEF
    check_abstract: supply VSS: 150 shapes on TopMetal1 in the LEF, 150 in the DEF
    check_abstract: obstructions: 6 of 6 layers cover the core (10.08, 11.34) to (2490.72, 1564.92), 6 the whole die; 241 signal pins lie under an obstruction of their own layer
    check_abstract: TopVia2 and TopMetal2: 0 of the LEF's layers ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']; 0 shapes in 366 GDS cells on layer numbers [133, 134]
    check_abstract: passed
    place_abstract: grid 0.48 x 3.78 um
    place_abstract: die 2701.44 x 1780.38 um, 465 rows
    place_abstract: u_block at (100.32, 102.06) um, R0, FIRM
    place_abstract: 241 signal pin shapes, 241 on a track of their layer
    place_abstract: passed, the block is placed in abstract_top (build/abstract/abstract_top.def)

.. list-table::
   :header-rows: 1

   * - Check
     - Count
   * - LEF size and origin equal to the die, LEF shapes inside it
     - 2,500.80 x 1,576.26 um at (0, 0), 544 of 544
   * - Signal pins with the same layer, rectangle and direction in LEF and DEF
     - 241 of 241
   * - Signal pins on the edge that the pin order gives
     - 66 west, 67 east, 108 south
   * - Signal ports labelled once, on the text layer of their metal, at the pin
     - 241 of 241, and 2 of 2 supplies, no stray label
   * - Supply shapes, all on TopMetal1, equal in LEF and DEF
     - 147 (VDD), 150 (VSS)
   * - Layers whose obstruction covers the core, Metal1 to TopMetal1
     - 6 of 6, each over the whole die
   * - Shapes on TopMetal2 or TopVia2, in the LEF and in all 366 GDS cells
     - 0
   * - Block pins on a track of the new top
     - 241 of 241

Findings
--------

The bloated obstructions cover the whole die on each of the six layers,
including the 241 signal pins on Metal2 and Metal3. The abstract does not cut
them out. A router that treats a pin under an obstruction of its own layer as
blocked will need the obstruction cut around each pin.

The block's pins lie on the tracks of the technology LEF (Metal2 at a
0.48 um pitch, Metal3 at 0.42 um), which the block's own floorplan lays too.
The session lays its tracks with ``make_tracks`` at the technology's
pitches, and every pin lands on a track. The platform's stock track script
lays Metal2 at 0.42 um and Metal3 at 0.48 um instead, so the top must lay
the technology's pitches.

The block's origin must also step on a grid that keeps both the rows and the
pin tracks aligned. The session takes the least common multiple of the site
and the Metal2 pitch in x, and of the row height and the Metal3 pitch in y,
which gives 0.48 x 3.78 um. The block is placed at (100.32, 102.06) um, 188
steps east and 24 steps north of the top's core corner at (10.08, 11.34) um.
Place it at a multiple of these steps from the core in your own top.

The block is placed FIRM, which keeps the placers from moving it. ``place_macro``
would leave it LOCKED, which a first floorplan of the top does not need.

Bad input
---------

A copy of the abstract with ``ahb_haddr[0]`` moved one Metal2 track east
(``RECT 110.73 0 111.03 1`` for ``110.25 0 110.55 1``) failed the target::

    check_abstract: FAIL ahb_haddr[0] is [('Metal2', (110730, 0, 111030, 1000))] in the LEF but [('Metal2', (110250, 0, 110550, 1000))] in the DEF
    check_abstract: FAIL 1 mismatches
    make: *** [flow/abstract.mk:12: abstract-check] Error 1

A copy without the pin ``rl_last`` failed with ``FAIL rl_last is in the DEF,
not in the LEF``. Copies with a TopMetal2 obstruction, a Metal1 obstruction
cut short of the core, VSS on Metal5, a wrong size, an unknown statement, a
truncated DEF, and a GDS with one label moved and one TopMetal2 shape failed
as well, each on its own message. The session script stopped with an error on
the TopMetal2 copy and on a LEF that its reader discards. It places the copy
without ``rl_last`` as it should, since only the check knows the port list.

Not checked
-----------

The antenna figures of the LEF pins, the Liberty and netlist views against
the LEF, and the GDS shapes other than the pins, the labels, the die outline
and the TopMetal2 layers were not compared. The hand-off GDS was checked, not
the routed GDS that it copies. The block was placed in R0 only, with its
ports left open, and the target builds no grid or route of the top, so no
router was seen to reach the pins through their obstructions.
