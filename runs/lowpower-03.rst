lowpower-03: the port nets held after placement
===============================================

:Command: ``make lowpower-layout lowpower-handoff``, the own checks of
   ``scripts/signoff.sh`` for release 2.0, then ``signoff run
   signoff/siarnaq_adr_lowpower.toml --record``
:Sources: as ``lowpower-02``
:Layout: the flow of ``lowpower-02`` with ``LOWPOWER_PLACE_KEEP_PORT_NETS``
   set, from placement on

In ``lowpower-02`` the timing repair after the tree took the buffer off
``core_rst_n`` and hung the reset's test-mode multiplexer on the port, and
the sign-off's port buffer check failed. The placement stage now marks the
nets of every port but the clocks ``dont_touch`` once the ports are buffered
and placed, when the setting is on. Release 1.0 leaves it off, so its layout
is unchanged. After routing every port drives one cell, its buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lowpower-02``
     - ``lowpower-03``
   * - Ports that meet logic without a buffer
     - 1 (``core_rst_n``)
     - 0
   * - Power at the workload (mW)
     - 42.59
     - 42.59
   * - Setup, slow; hold, fast (ns)
     - +0.714, +0.060
     - +0.814, +0.078
   * - Lines, branches covered
     - not kept
     - 99.57%, 98.84% (release 1.3: 99.56%, 98.80%)
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Insertion delay, skew, least SRAM lead, routed (ns)
     - 2.090, 0.408, +0.105
     - 2.079, 0.409, +0.088

The sign-off::

    PASS  electrical   19 of 19 items passed, 143 s
    PASS  slack        42 of 42 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 302 s
    PASS  frozen       4 of 4 items passed, 304 s
    PASS  power        4 of 4 items passed, 403 s
    PASS  faults       1 of 1 items passed, 63 s
    SIGNOFF PASS siarnaq_adr-lowpower: 31 passed; not applicable: rebuilt, levels, record
    figures: ... synth_cells=17883 ... power_mw=42.591 period_ns=8.695 setup_slack_ns=0.81414 hold_slack_ns=0.078268 ...

All 16 own checks of release 2.0 in ``scripts/signoff.sh`` passed. After the
tree the insertion delay over every sink is 2.345 ns and the skew 0.399 ns.
The east engines' wrappers, routed, lie from 1.759 to 2.079 ns, and the
least SRAM clock lead is +0.088 ns, at ``g_engine[3].u_engine.u_bank1``.

Decks on the GDS
----------------

The kit's DRC deck with its extra rules ran once on this GDS (``make
lowpower-drc``, ``signoff/siarnaq_adr_lowpower_drc.toml``), and the deck
with its density rules on a copy filled by ``scripts/fill_gds.py`` (``make
lowpower-fill-check``), after the release commit::

    lowpower-drc   PASS  drc  3 of 3 items passed, 2943 s
                   deck: ran 862 KLayout rules, 0 markers
    lowpower-fill  PASS  drc  3 of 3 items passed, 1606 s
                   deck: ran 590 KLayout rules, density, 0 markers

The decap that went in before routing broke no rule. The fill added fill
shapes in the free area of every layer (Activ 6.7%, GatPoly 4.0%, Metal1
15.2% to Metal5 30.0%, TopMetal1 12.5%, TopMetal2 45.3% of the die in
fill).

Not done
--------

- The three mutants of ``lowpower-01`` survive (the README, section Open).

