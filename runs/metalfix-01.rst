metalfix-01: the metal-only change of release 1.3 on the routed release 1.2 database
====================================================================================

:Commit: fe678fe (the release 1.3 flow, ``flow/metalfix.mk``), patches
   ``eco/metalfix/rtl.patch`` and ``eco/metalfix/tb.patch``
:Command: ``make metalfix-layout metalfix-gds metalfix-masks``, then
   ``signoff run signoff/siarnaq_adr_metalfix.toml --record`` in the working
   tree
:Start: ``build/tapeout/layout/siarnaq_adr.*``, the layout of ``tapeout-01``
   as make rebuilds it, checked first against the committed digests of the
   release 1.2 GDS: all 34 layers match

This round decided how the two fixes of release 1.3 enter the shipped masks
of release 1.2. The bench runs that reproduce both defects on the 1.2 sources
are in the record ``metalfix-repro``.

What changed
------------

The difference step compared the syntheses of releases 1.2 and 1.3 endpoint
by endpoint, with each revision tie read as a leaf: of 16,403 endpoints, 62
changed after 25 rounds of proof (``RESET_B`` of the ten ``march_fail``
flops, the D inputs of ``step[25:0]`` and of ``hrdata[25:0]``, whose read
cones carry the clamp). The mapping script found the change in three kinds:
resets that became a constant 1, cones that no longer read
``hwdata[31:26]``, which give the new function with those bits at 0, and
bit 0 of the revision read from the tie-high in place of the tie-low. It
turned them into 41 pin moves on existing cells, and proved the 62 changed
cones of the edited routed netlist equal to the new synthesis.

.. list-table::
   :header-rows: 1

   * - Change
     - Pins
     - Driven by
   * - ``RESET_B`` of the ten flags
     - 10
     - ten spare ``inv_1``, inputs on their groups' tie-low, 15.9 to
       133.3 um from their flags
   * - clamp inputs from ``hwdata[31:26]`` on six gates
     - 18
     - ``spare_g05_buf_4``, input on its tie-low, 68.3 um away
   * - read multiplexer, revision bit 0
     - 1
     - ``u_regs.g_revision[0].u_bit.u_tie_hi``
   * - outputs of the 11 spares and the tie-high
     - 12
     - (the drivers of the 12 new nets)

Sixteen nets lost pins. The trim dropped only the Metal1 to Metal3, Via1 and
Via2 pieces that led to a lost pin, and kept every wire above Metal3. Where a
dead branch had climbed to Metal4, its upper part stays as a stub of the net,
with a Metal3 patch of the layer's least area under the via (seven places).
Two nets lost every load: ``net13819``, the reset buffer ``load_slew13936``
whose input stays driven, and the tie-low of revision bit 0. The router then
routed the 12 new nets in Metal1 to Metal3, in a session in which every other
wire was held as special wiring, and the routes were taken into the layout:
1,389 um of wire, 98 vias. No cell was added, removed, moved or resized.

Faults found and trials
-----------------------

- Held wires. A first route of the new nets on the whole database would
  have moved neighbours, and a net that lost a pin cannot be rerouted on
  Metal1 to Metal3 alone, since 13 of the 16 have wires on Metal4 or above.
  The routing session therefore holds every wire as special wiring, and the
  trims are made on the DEF.
- Least area. The first trim cut dead branches back to the upper layers and
  left eight Via3 without their Metal3 wire (Min Area on Metal3). Those vias
  now get a patch.
- Covered pins. On two flags (``u_pyramid.u_mem1``, ``g_engine[3]``'s bank 0)
  the old reset net ran on Metal2 straight over the lost ``RESET_B`` pin and
  had dropped its Via1 from that line, so the new net could not land a via on
  the pin (two shorts). Moving those hops to Metal3 crossed 14 horizontal
  Metal3 wires of other nets. Now every remaining lower piece of the net
  within 0.4 um of a lost pin goes too, the net is trimmed again, and the
  router joins its parts at pins of their own (four nets: ``net13840``,
  ``net14351``, ``net8865``, ``net8867``).
- A spare's output. ``spare_g33_inv_1_a`` lies under held Metal2 wires, and
  the router could leave it only on Metal1 into the next cell's pin (Metal
  Spacing against ``hold12515``). The mapping now passes it over
  (``METALFIX_AVOID``) and takes ``spare_g33_inv_1_b``.
- Checks of the router. The routing session reports violations of the
  bridged nets against their own pins, which the session unhooks; the final
  stage therefore checks the joined layout by the router's rules in a box
  around each of the 28 nets, and fails on any violation. That check was seen
  to fail on a copy with one Metal2 segment shifted onto a neighbour (three
  shorts and a spacing violation).

Results
-------

The sign-off of the release 1.3 layout passed every check but one goal: it
counts the tie-high of revision bit 0 as an added cell, since the cell had
no connected pin in release 1.2, while its placement and base-layer
comparisons find no change (``signoff/pending``, a ``tool:`` row; ``make
metalfix-cells-check`` finds all 132,236 cells unchanged).

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 283 s
   OPEN  goals        10 of 11 items passed, 0 s
   PASS  faults       2 of 2 items passed, 92 s
   SIGNOFF OPEN siarnaq_adr-metalfix (not signed off): 30 passed; open: goals;
     not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, ``func`` slow (the compare path)
     - +0.34387 ns
     - +0.34387 ns
   * - Setup, ``shift`` slow
     - +3.4325 ns
     - +3.4325 ns
   * - Hold, fast
     - +0.054607 ns
     - +0.054607 ns
   * - AHB read, ``ahb_haddr[8]`` to ``hrdata[17]``, slow
     - +0.8039 ns
     - +0.7764 ns
   * - Insertion delay, skew (``make metalfix-clock-check``)
     - 1.996, 0.508 ns
     - 1.996, 0.508 ns
   * - Power at the workload
     - 56.74 mW
     - 56.74 mW
   * - Wire length
     - 1,977,509 um
     - 1,978,696 um
   * - Cells added, removed, moved, resized (sign-off)
     - 
     - 1, 0, 0, 0
   * - Cells added, removed, moved, resized (``metalfix-cells-check``)
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 28 (12 new, 16 trimmed, 4 of them joined again)
   * - Masks that differ from the shipped ones
     - 
     - Metal1, Via1, Metal2, Via2, Metal3 (``make metalfix-masks``)
   * - Router's rules around the 28 nets
     - 
     - no violation
   * - Equivalence with the patched RTL, scan shift
     - 
     - proved; eight chains pass
   * - Mutants, faults
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20; both faults caught

The AHB read path lost 27 ps because the new net from ``spare_g05_buf_4``
runs among the register slave's gates beside it. Nothing else in the timing
moved by more than a picosecond, and the masks of Via3 to TopMetal1 and every
base layer are those of release 1.2, digest for digest.

Decks
-----

The kit's DRC deck with its extra rules ran once on the release 1.3 GDS
(``make metalfix-drc``, ``signoff/siarnaq_adr_metalfix_drc.toml``): 862 rules
and no marker, in 42 minutes. A copy of that GDS filled by
``scripts/fill_gds.py`` passed the deck with its density rules (``make
metalfix-fill-check``): 590 rules and no marker. The SRAMs are black boxes to
both, as in every earlier run.

