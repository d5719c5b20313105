route-01: first routed design and first sign-off run
====================================================

:Commit: 6717ce5
:Command: ``make signoff`` (the layout, then the sign-off command in both modes
   at the slow, typical and fast corners)

This run took the netlist of ``place-01`` through the clock trees, routing and
the GDS, and ran the sign-off command on it for the first time. It decided the
pyramid's place in the floorplan and the outline that RTL freeze fixed.

The layout closed on the first pass. The router left no marker and no antenna
fault, and the kit's DRC and LVS decks passed. Setup slack is +1.161 ns at the
slow corner and hold slack +0.086 ns at the fast one. ``core_clk`` arrives at
its registers after 1.82 ns on average with 0.38 ns of skew, from a trunk of
four large buffers. The block draws 51.1 mW in the workload, 27.8 mW of it in
the SRAMs, and the static drop is 0.05% with the supply fed where the chip's
TopMetal2 straps cross the block's pins at a 100 um pitch.

The verdict was SIGNOFF FAIL on four checks::

    FAIL  crossings    fail unlisted/func: 205 crossings with no [[crossing]] entry
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 4 pins over; worst
                       u_pyramid._2360_/B1 2.568 ns (at most 2.507)
    FAIL  rtl          fail sync/fabric_rst_n: the design's JSON says "sync": true,
                       but fabric_rst_n resets registers only asynchronously
                       fail registers: 9 of 4249 registers' next states differ from
                       the RTL: u_readout.fifo_last[0] ...
    FAIL  record       no runs/signoff.csv yet

Diagnosis and fixes:

- The crossings were not yet described. The configuration now lists the reset
  port, the two-flop synchronizers of the handshakes and state flags, and the
  settings and snapshot as qualified crossings.
- The slew misses were on one net of the builder, driven from behind
  ``u_mem1`` across the macro. The layout picture showed 58% of the builder's
  cells north of ``u_mem1``, on the side away from its pins, because the
  corridor alone was too small for the builder and the mapper. The pyramid
  macros now stand at the top edge and just above a strip along the south
  edge, so that these units share a channel of about 1,000 um.
- ``fabric_rst_n`` is asserted asynchronously, so the design description now
  calls it an asynchronous reset.
- Synthesis rebuilt the readout FIFO's last flags with conditions that hold
  from reset on. The equivalence check proves the netlist equal to the RTL
  from reset, so the readout's registers are listed as rebuilt.

The routed design's utilization was 54.8%, above the 52% of the plan, since
the trees, port buffers and 800 hold buffers grew the cells by 8%. RTL freeze
fixed the outline from this run's cell area (the design plan, section
Floorplan).

.. list-table:: Before and after the floorplan change (``route-02``)
   :header-rows: 1

   * - Figure
     - route-01
     - route-02
   * - Core (um)
     - 2,420.16 x 1,515.78
     - 2,480.64 x 1,553.58
   * - Utilization, routed
     - 54.8%
     - see ``route-02.rst``
   * - Wire length
     - 1.834 m
     - see ``route-02.rst``
