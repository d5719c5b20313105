fix-03: an SRAM lead 1 ps short at the fast corner
==================================================

:Command: ``make fix-layout``, ``signoff run signoff/siarnaq_adr_fix.toml
   --record``, then the own checks of release 3.1 in ``scripts/signoff.sh``
:Sources: as ``fix-02``, with the byte mask of ``u_mem0`` at the whole word
   outside an end write
:Layout: as ``fix-02``

``u_pyramid.u_mem0`` came back to 2.183 mW, and the sign-off passed at
47.35 mW (SIGNOFF PASS, 31 checks, setup +0.186 ns, hold +0.088 ns). Of the
own checks, 17 passed and the clock check failed at the fast corner:

.. code-block:: text

   check_clock: g_engine[1].u_engine.u_bank1.u_macro     clock 0.741 ns,  40 read registers from 0.790 ns, lead +0.049 ns
   check_clock: FAIL 1 SRAMs lead their read registers by less than +0.050 ns

The tree builder delays a macro's read registers when they lead its clock by
less than ``CTS_SRAM_LEAD`` (0.1 ns), judged at the slow corner before
routing, where that macro led by +0.155 ns. Routing and the fast corner
left +0.049 ns.

Fix
---

``FIX_CTS_SRAM_LEAD = 0.12`` in ``flow/fix.mk``, from the tree on.
