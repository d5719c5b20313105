abstract-02: pins cut out of the abstract's obstructions, every pin routed
=========================================================================

:Commit: 56c36c4 (hand-off scripts)
:Command: ``make handoff abstract-check`` on the release 1.0 database, and
   ``make eco-handoff eco-abstract-check`` on the ECO database of release 1.1
:Layout: ``route-07`` as rebuilt, and ``eco-01``

The abstract of release 1.0 covered every layer from Metal1 to TopMetal1
with one obstruction over the whole block, pins included, and no router was
run to the final abstract (run record ``abstract-01``). The abstract now
keeps those obstructions everywhere except a channel on each signal pin's own
layer, from the pin to the die edge, as wide as the pin plus the layer's
minimum spacing of 0.21 um on each side. A first cut at the wide-metal
spacing of 0.24 um uncovered 15 nm of a neighbouring wire at
``ahb_haddr[3]`` and at ``scan_out[6]``, which the check below found. The
abstract went from 6 obstruction rectangles to 250.

``make abstract-check`` now also routes the block in a new top. Each signal
pin gets a port of its own on the facing edge of the top, and OpenROAD's
global and detailed routers connect them. The check fails unless every pin
is reached, the router reports no violation, and no wire comes closer to an
obstruction than the layer's spacing.

The router alone does not show the fault. On the abstract of release 1.0 it
reached all 241 pins through the obstruction with no violation, and the
stock OpenROAD binary did the same. The clearance test is what fails it.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Pins clear to the edge
     - Pins routed
     - Router violations
     - Wires too close to an obstruction
     - Verdict
   * - release 1.0, obstructions over the pins
     - 0 of 241
     - 241
     - 0
     - 241
     - FAIL
   * - release 1.0, cut back
     - 241 of 241
     - 241
     - 0
     - 0
     - PASS
   * - release 1.1 (ECO database), cut back
     - 241 of 241
     - 241
     - 0
     - 0
     - PASS

Bad inputs that the check failed on: one pin covered again (1 pin not clear,
1 net too close), a Metal1 obstruction shortened (15,655 um2 left open), the
cut at 0.24 um (Metal2 and Metal3 open away from the pins), and a GDS shape
0.1 um from a pin (the cut of ``ahb_haddr[0]`` uncovers another wire).

Not checked: the test top has straight wires, the block in R0 only, no other
nets and no supply grid, and its routing was not run through the kit's DRC
deck. The router added antenna jumpers on 63 nets. A wire as wide as the pin
sits exactly at the threshold of the spacing table.
