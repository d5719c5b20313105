place-01: first placement of the full netlist
=============================================

:Commit: 27235c0
:Command: ``make ci`` on a clean clone (``make synth place``, 4 threads)
:Netlist: 20,522 cells, 4,249 registers, ten SRAM macros, ``ENGINES`` 4

This run took the first full synthesized netlist through the floorplan, scan
insertion and placement, to judge the floorplan and the RTL's pipelining
against the placed-design target of -0.43 ns.

The outline came out at 2,440.32 by 1,538.46 um (1.59:1) for 52% after the
floorplan and 53% after repair. The channels between macro columns are 81.5 um
wide, just above the plan's 80 um, since the core was sized by area alone.
Scan swapped 4,249 flops and stitched seven chains of 570 or 571 flops on
``core_clk`` and one of 255 on ``fabric_clk``.

Worst setup slack after placement and repair is +1.112 ns with ideal clocks,
well inside the target. The worst register-to-register paths are in the
mapper, from the registered render level through the present and rewrite tests
of the next read::

    Startpoint: u_mapper.read_level[3]  Endpoint: u_mapper.rewrite_hold
    ... 6.238 ^ u_mapper._08253_/Y (sg13g2_a22oi_1)
    1.112   slack (MET)

The longest asynchronous path is the synchronized core reset to the link
register, through a chain of about 30 buffers that repair built (1.99 ns of
recovery slack). It does not limit the block, but a reset tree should replace
the chain once the clock tree is in.

The picture shows the engine logic against the banks' pin edges and the
readout gather in the east corridor, as planned. The pyramid and control
logic form large clusters northwest and southwest of the pyramid column
instead of staying in its channel, and the vertical channels are almost
empty.

Not checked in this run: the clock tree, hold, routing and congestion.
