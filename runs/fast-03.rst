fast-03: the port nets held from buffering on
=============================================

:Command: ``make fast-gds``, then ``signoff run signoff/siarnaq_adr_fast.toml
   --only slack,electrical``
:Sources: as ``fast-02``
:Layout: ``fast-02`` with ``FAST_PLACE_KEEP_PORT_NETS = buffers``

Every port drives only its buffer after routing, and the sign-off passed
both groups::

    PASS  electrical   19 of 19 items passed, 135 s
    PASS  slack        42 of 42 items passed, 135 s
    figures: period_ns=8 setup_slack_ns=0.23489 hold_slack_ns=0.076542

Hold buffers
------------

The layout held 1,586 hold buffers, more than release 2.0's 1,531. Behind
them lay 658 scan inputs of the next flop in a chain, 609 SRAM inputs and
174 register data inputs. A probe timed the path into each of these at the
fast corner and traced both registers' clocks to their gates:

.. list-table::
   :header-rows: 1

   * - Launching and capturing registers
     - Endpoints behind a hold buffer
   * - Behind two different gates
     - 777
   * - Behind the same gate
     - 16
   * - Free to gated, and gated to free
     - 39
   * - Into an SRAM from a gated register
     - 604

The capture clock of these paths arrived 0.087 ns (scan) and 0.095 ns (data)
after the launch clock on average, at the fast corner, while the registers
behind the gates arrive with the free ones on average (routed, fast: free
0.787 ns, gated 0.802 ns in ``fast-01``). So the gates' delay was balanced.
What the paths lack is a shared clock path: where two branches part near the
root, the derates act on nearly the whole insertion delay of each, and the
layout's hold margin of 0.15 ns comes on top.

Fix
---

The chains are stitched gate by gate (``SCAN_ORDER = gates``, run
``fast-04``): each gate's flops in a row of the chain, in serpentine order,
and the gates in the order of their first flop on the serpentine. The chains
keep their equal lengths.
