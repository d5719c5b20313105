fill-01: the routed block filled and held to the kit's density rules
====================================================================

:Commit: 9da086e (layout of run route-07)
:Command: ``make fill-check``

The block is delivered without fill, and the chip fills over it. This run
shows once that the routed layout can take the kit's fill on every layer that
the kit's density deck measures, and that the filled copy then passes that
deck and the kit's main rules. ``make fill`` writes the copy to
``build/fill/siarnaq_adr.gds`` and leaves the delivered GDS as it is.
``make fill-check`` then runs ``signoff/siarnaq_adr_fill.toml`` on the copy,
for its decks alone. That configuration takes the database from
``build/route``, so you must fill the GDS of the layout that stands there.

Unfilled (on the layout of ``route-06``), the block fails the density deck on
every layer that it measures but GatPoly. Metal1 to Metal5 also fall under 25% in 12 to 18 of the deck's
800 um windows each.

Fill
----

``scripts/fill_gds.py`` adds boxes on the kit's filler datatype (22) to the
block's top cell, and to no other cell. It reads the keep-out distances and
the shapes from the kit's rule values (the technology data that its KLayout
decks read), and follows the kit's KLayout fill macros where those values say
nothing.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape (um)
     - Gap (um)
     - Kept from
     - Placed
   * - Activ
     - 3.4 x 3.4, columns staggered by 2.5
     - 1.6
     - Activ by 0.42, GatPoly and Cont by 1.1, NWell by 1.0
     - outside every cell
   * - GatPoly
     - 5.0 x 1.4 across each Activ square
     - 0.8
     - Activ, GatPoly, Cont, pSD and NWell by 1.1
     - outside every cell
   * - Metal1 to Metal5
     - 5.0 x 2.0 along the layer's direction, rows staggered by 3.1, then
       1.0 x 1.0 in what is left
     - 1.2
     - the same metal by 0.42
     - over the cells, not over the SRAMs
   * - TopMetal1, TopMetal2
     - 5.0 x 10.0
     - 3.05
     - the same metal by 3.0
     - everywhere

The kit's own metal fill places squares of 3.5 um (Metal1, Metal2) or 4.0 um
(Metal3 to Metal5) on one raster. A first trial with those squares, and with
every layer kept off the SRAMs, reached only an estimated 32.9% on Metal1,
34.9% on Metal2 and 28.5% on Metal5. Most of the room on Metal1 lies in the
2.5 um between the rails of the filler cells, where no such square fits. The
run therefore uses the kit's documented 5.0 x 2.0 shape, on rasters at eight
phases across the rows, so that one phase meets the gaps of every row. The
SRAMs draw Metal1 to Metal4 alone, and their LEF obstructs nothing above, so
Metal5 and both TopMetal layers are filled over them, as the router uses
Metal5 and TopMetal1 there. TopMetal fill keeps 3.05 um between its shapes,
as the kit's macro does, because exactly 3.0 gave false markers there.

The die is cut into tiles of 400 um in four colours, and the tiles of one
colour are filled in parallel, each apart from the fill that the tiles before
it placed along its edges. Before it writes the copy, the script checks that
no two fill shapes of a layer come closer than their gap.

The fill was developed on the layout of ``route-06``, where two runs placed
the same shapes. On the layout of ``route-07`` it took 128 s on four
processes::

    fill_gds: layer         shapes        um2  of die
    fill_gds: Activ          22988     265741   6.74%
    fill_gds: GatPoly        22314     156198   3.96%
    fill_gds: Metal1         90221     736502  18.68%
    fill_gds: Metal2        124320     710760  18.03%
    fill_gds: Metal3        109357     728233  18.47%
    fill_gds: Metal4        134719     806668  20.46%
    fill_gds: Metal5        170884    1226503  31.11%
    fill_gds: TopMetal1      10390     519500  13.18%
    fill_gds: TopMetal2      35685    1784250  45.26%

Results
-------

The sign-off command passed the decks on the filled copy, the kit's density
deck included::

    PASS  drc          3 of 3 items passed, 1264 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    SIGNOFF PARTIAL siarnaq_adr-fill (not signed off): 1 passed; not run: lock, design, bench, ...

The check found the GDS equal to the database (no missing wire or cell) and
ran 590 KLayout rules of the kit and its density deck, with no marker. The density
deck measures the whole die (3,941,911 um2). Its global figures after the
fill are below. The unfilled figures come from the same deck run on the
delivered GDS of ``route-06``; the deck was not run on the unfilled GDS of
``route-07``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Unfilled (``route-06``)
     - Filled
     - Bounds
   * - Activ
     - 29.18%
     - 35.90%
     - 35% to 55%
   * - GatPoly
     - 20.57%
     - 24.54%
     - 15% or more
   * - Metal1
     - 23.78%
     - 42.44%
     - 35% to 60%
   * - Metal2
     - 18.04%
     - 36.07%
     - 35% to 60%
   * - Metal3
     - 20.34%
     - 38.81%
     - 35% to 60%
   * - Metal4
     - 19.99%
     - 40.48%
     - 35% to 60%
   * - Metal5
     - 12.12%
     - 43.23%
     - 35% to 60%
   * - TopMetal1
     - 22.84%
     - 35.98%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 45.26%
     - 25% to 70%

No 800 um window broke a bound after the fill (25% to 75% on Metal1 to
Metal5, 25% to 65% on Activ). The density deck took 779 s on one core,
which sets the time of the check.

What the chip must fill
-----------------------

Over the block, the chip must fill Activ, Metal1 to Metal5, TopMetal1 and
TopMetal2. GatPoly passes without fill. Activ fits only outside the cells
(the SRAM halos and channels and the die's margin), and the kit's pattern
there leaves 0.9 points above the 35% bound, so the chip's fill must reach
into those areas at the kit's density or make up for them elsewhere.

Not checked
-----------

* The kit's extra rules were not run, as on every run of this block. The
  fill's own rules among them (minimum width and space of each fill layer,
  and the GatPoly end cap over Activ fill) are met by the shapes and gaps
  above, and the script checks the gaps.
* LVS of the filled copy was not run, and timing was not extracted with the
  fill's coupling capacitance.
* The deck's window figures were read as markers only: none was reported.
