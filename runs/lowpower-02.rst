lowpower-02: the gates' dead conditions taken out, laid out again
=================================================================

:Command: ``make lowpower-layout lowpower-handoff``, the own checks of
   ``scripts/signoff.sh`` for release 2.0, then ``signoff run
   signoff/siarnaq_adr_lowpower.toml --record``
:Sources: ``build/lowpower/src`` with ``lowpower/rtl.patch`` as committed
   with this record
:Layout: the flow and settings of ``lowpower-01``

The sign-off of ``lowpower-01`` passed, but its coverage fell below release
1.3's because five branches of the patch could never run: each register kept
its load condition inside an always block that its gate clocks only when that
same condition holds. The patch now writes those registers without the dead
condition. The mapper's level registers and span bounds take an ``else`` for
their ``else if``, the word walk's ``READ`` arm becomes the ``case``
default, since the walk gate opens only in ``COL_A``, ``COL_B`` and
``READ``, and the engine queue's two ``else if (span_valid)`` become
``else``, since its gate opens only on ``span_valid`` or on a tail that
moves up. Every run of release 1.3 still gives the same outputs in the same
cycles, the two earlier ``registers`` runs fail at their nine ``REVISION``
reads alone, and the L1 fault still fails the self-test runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lowpower-01``
     - ``lowpower-02``
   * - Points that no run reaches
     - 10
     - 5, those of release 1.3
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Power at the workload (mW)
     - 42.85
     - 42.59
   * - Setup, slow; hold, fast (ns)
     - +0.869, +0.083
     - +0.714, +0.060
   * - Cells after synthesis
     - 18,193
     - 17,883
   * - Insertion delay, skew, least SRAM lead, routed (ns)
     - 1.900, 0.375, +0.164
     - 2.090, 0.408, +0.105

The sign-off failed on one item::

    FAIL  electrical   18 of 19 items passed, 142 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    SIGNOFF FAIL siarnaq_adr-lowpower (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, record

After placement ``core_rst_n`` drove one buffer. The timing repair after the
tree took that buffer out and hung the reset's test-mode multiplexer on the
port beside a new slew buffer, which ``lowpower-01`` happened to escape. Run
``lowpower-03`` holds the port nets after placement.

Own checks
----------

All 16 own checks of release 2.0 in ``scripts/signoff.sh`` passed on this
layout, among them the outline and pins against the rebuilt release 1.3
DEF, equivalence with the patched RTL, scan shift through the eight chains,
known outputs after reset with every gate closed and the spares' clocks
stopped, and the revision's ties (0x20). The east engines' wrappers after
the tree and routed (``make lowpower-clock-check``, slow corner):

.. list-table::
   :header-rows: 1

   * - Wrapper
     - After the tree (ns)
     - Routed (ns)
   * - ``g_engine[1].u_engine.u_bank0``
     - 1.983 to 2.288
     - 1.771 to 2.089
   * - ``g_engine[1].u_engine.u_bank1``
     - 2.009 to 2.319
     - 1.801 to 2.087
   * - ``g_engine[3].u_engine.u_bank0``
     - 2.066 to 2.316
     - 1.845 to 2.079
   * - ``g_engine[3].u_engine.u_bank1``
     - 2.068 to 2.270
     - 1.848 to 1.998

Over every sink the insertion delay is 2.344 ns after the tree and 2.090 ns
routed, against the limit of 3.0 ns, and the skew 0.399 and 0.408 ns against
0.6 ns. The least SRAM clock lead is +0.105 ns, at
``g_engine[3].u_engine.u_bank1``.

Not done
--------

- The three mutants that survived in ``lowpower-01`` survive again (the
  README, section Open).
- The sign-off's coverage percentages of this run were not kept, since the
  next run emptied its folder; its list of unreached points is the five of
  release 1.3.
