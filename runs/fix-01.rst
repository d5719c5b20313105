fix-01: the crossing bound on the ports
=======================================

:Command: ``make fix-layout``
:Sources: release 3.0 with ``fix/rtl.patch`` (the five mends of release 3.1),
   whose constraints bound every path from ``fabric_clk`` to ``core_clk`` by
   half the core period
:Layout: the stages and settings of release 3.0 (``flow/fix.mk``)

Placement met the period with ideal clocks (worst slack -0.143 ns before the
tree, the SRAM ``DOUT`` to the self-test's compare, as in release 3.0). After
the tree the worst path ran from ``test_mode`` to the ``RESET_B`` pins of
the engines' registers, and repair could not close it:

.. code-block:: text

   cts.log   worst slack max -5.287
   grt.log   The worst path runs from test_mode to
             g_engine\[1\].u_engine.write_data_older\[5\]$_DFF_PN0_/RESET_B, with slack -2.862.
   grt.log   tns max -12759.620
   route.log tns max -13224.451

The functional constraints time ``scan_en`` and ``test_mode`` against
``fabric_clk`` as well as ``core_clk``, so a bound written from the clock
``fabric_clk`` took in the test inputs' paths through the core reset
multiplexer to every core register's clear. The settings crossing needs the
tighter bound only from the fabric registers.

Fix
---

The bound of half the core period starts at ``[all_registers -clock
fabric_clk]``, as in ``shift``, and the bound of one core period from the
clock stays for the ports. Run ``fix-02`` lays out the same RTL with it.
