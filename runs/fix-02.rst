fix-02: the byte mask of the level-0 macro
==========================================

:Command: ``make fix-layout``, then ``signoff run signoff/siarnaq_adr_fix.toml
   --record``
:Sources: as ``fix-01``, with the crossing bound of half the core period from
   the fabric registers alone
:Layout: as ``fix-01``

The layout met timing and the sign-off passed: SIGNOFF PASS, 31 checks,
setup +0.197 ns, hold +0.100 ns, power 47.81 mW against 46.31 mW for release
3.0 (``fast-05``). ``scripts/power_units.py`` put the rise in two places:

.. list-table::
   :header-rows: 1

   * - Unit, mW
     - Release 3.0 (``fast-05``)
     - ``fix-02``
   * - ``u_pyramid`` macros
     - 4.972
     - 5.625
   * - ``u_cdc``
     - 0.636
     - 1.574

``u_pyramid.u_mem0`` drew 2.834 mW against 2.183 mW in release 3.0, while
``u_mem1`` stayed at 2.79 mW. The level-0 word write of release 3.0 drives
the macro's byte mask with a constant. With the end write, the mask took the
slots of a partly written word outside every write, so its 64 pins toggled
twice every four cycles. The ``u_cdc`` rise is the candidate, whose 96
registers now take the fabric settings in every cycle while no hand-over
runs (the design plan, section Settings crossing).

Fix
---

The mask of ``u_mem0`` stays at the whole word outside an end write. The
candidate's clocking is the price of the settings mend and stays.
