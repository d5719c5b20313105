fast-02: setup margins of 0.2 ns
================================

:Command: ``make fast-gds``, then ``signoff run signoff/siarnaq_adr_fast.toml
   --only slack,electrical``
:Sources: as ``fast-01``, with ``REVISION`` 0x30 in ``fast/rtl.patch``
:Layout: ``fast-01`` with setup repaired to a margin of 0.2 ns after the tree
   (``FAST_CTS_SETUP_MARGIN``, release 2.0: 0.1) and at global routing
   (``FAST_ROUTE_SETUP_MARGIN``, release 2.0: 0.05)

The margins cover the 0.15 ns by which the layout's reference register for
the port budgets lay earlier than the sign-off's in ``fast-01``. Setup
passed at sign-off, with +0.197 ns at the slow corner (``fast-01``:
-0.067 ns), and hold gave +0.089 ns. The electrical check failed::

    FAIL  electrical   18 of 19 items passed, 130 s
      fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    PASS  slack        42 of 42 items passed, 130 s

Cause
-----

The placed netlist already had the reset's test-mode multiplexer on
``core_rst_n``, beside a new ``load_slew`` buffer. Release 2.0 holds the
port nets only once placement is done (``lowpower-03``). Here the setup
repair inside placement had already rebuilt the net. The layout constraints
free ``test_mode``, so the reset bypass is timed from that port to the
``RESET_B`` pin of every core register (-1.958 ns before repair), and the
repair of those paths restructured the net behind the port buffer.

Fix
---

``PLACE_KEEP_PORT_NETS = buffers`` holds each port on its buffer from port
buffering on, before any repair (``flow/place.tcl``). Releases 1.0 and 2.0
keep their settings, and the 2.0 DEF rebuilds byte-identical. The count of
hold buffers rose to 1,615 (``fast-01``: 1,376), 160 of them to register
data inputs where ``fast-01`` had 59, since setup repair at the larger
margin sped up 2,343 cells.
