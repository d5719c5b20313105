retimed-01: the registers that synthesis moved
==============================================

:Command: ``signoff run CONFIGURATION --only equiv,rtl --out ...`` for each
   sign-off configuration, on layouts rebuilt from a clean checkout of
   ``e91b5c6`` (every DEF byte-identical to the release run of 3.0)
:Configurations: ``siarnaq_adr``, ``-selftest``, ``-tapeout``,
   ``-metalfix``, ``-lowpower`` and ``-fast``

Every configuration listed the whole readout (``u_readout.*``) as retimed,
about 600 registers, so the RTL-to-netlist check of the link's data path
rested on random runs where the reason named only the last flags. Each
configuration was first checked with no ``[[retimed]]`` entry at all, to
find the registers that synthesis really moved.

.. list-table::
   :header-rows: 1

   * - Release
     - ``rtl`` with no entry
     - Registers that differ from the RTL
   * - 1.0
     - FAIL, 9 of 4,030 registers
     - ``u_readout.fifo_last[0]`` to ``[7]``, ``u_readout.rl_last``
   * - 1.1
     - FAIL, 9 of 4,382 registers
     - the same nine
   * - 2.0
     - PASS, 4,382 of 4,382 proved
     - none
   * - 3.0
     - PASS, 4,382 of 4,382 proved
     - none

In releases 1.0 and 1.1 synthesis rebuilt the FIFO's last flags and the
link's last flag and nothing else. Releases 1.2 and 1.3 keep the release 1.1
netlist with ECO cells, so they carry the same nine. From release 2.0 on the
FIFO entries are registers of their own behind their gates (``g_entry*``),
and synthesis keeps every register as the RTL has it.

Fix
---

Releases 1.0 to 1.3 list ``u_readout.fifo_last`` and ``u_readout.rl_last``
with the reason as it stood. Releases 2.0 and 3.0 list nothing, and neither
does release 3.1. With these entries:

.. code-block:: text

   siarnaq_adr           PASS equiv 6 of 6 items, PASS rtl 6 of 6 items (4,030 registers)
   siarnaq_adr-selftest  PASS equiv 6 of 6 items, PASS rtl 6 of 6 items (4,382 registers)
   siarnaq_adr-tapeout   PASS equiv 6 of 6 items, PASS rtl 6 of 6 items
   siarnaq_adr-metalfix  PASS equiv 6 of 6 items, PASS rtl 6 of 6 items
   siarnaq_adr-lowpower  PASS equiv 6 of 6 items, PASS rtl 6 of 6 items (4,382 registers)
   siarnaq_adr-fast      PASS equiv 6 of 6 items, PASS rtl 6 of 6 items (4,382 registers)

These are partial runs of the two checks. The whole sign-off of each
configuration with these entries runs in ``make signoff``.
