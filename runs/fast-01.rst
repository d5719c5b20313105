fast-01: the release 2.0 RTL at 8.0 ns
======================================

:Command: ``make fast-gds fast-groups``, the clock check at both corners,
   then ``signoff run signoff/siarnaq_adr_fast.toml --only
   slack,electrical``
:Commit: 80e8756
:Sources: ``build/fast/src``: the release 2.0 sources with the constraints
   of ``fast/rtl.patch`` (``core_clk`` at 8.0 ns, the crossings' bound of
   8.0 ns and the scan budgets of a quarter period). No RTL change.
:Layout: the stages of release 2.0 through the respin template, from
   synthesis, with its settings unchanged

This run asks what the faster clock costs before anything in the RTL moves.
The release 2.0 RTL was synthesized, placed, given its tree and routed with
``core_clk`` at 8.0 ns, with the scan registers, the 102 clock gates, the
derates and the uncertainty in. Every path group met timing in the layout's
own reports, and the sign-off then missed setup on one port path.

Worst path of each group
------------------------

Slacks in ns at the slow corner in ``func``, from ``scripts/report_groups.tcl``
with the patched ``func.sdc``. Placement times ideal clocks; after the tree
the clocks are propagated on placement estimates; routed is on the extracted
wires. Release 2.0 is its routed layout at 8.695 ns.

.. list-table::
   :header-rows: 1

   * - Group
     - 2.0 at 8.695, routed
     - Placed
     - Tree
     - Routed
   * - ``DOUT`` to the read registers
     - +1.118
     - +0.341
     - +0.513
     - +0.535
   * - ``DOUT`` to the self-test's compare
     - +0.813
     - +0.103
     - +0.267
     - +0.253
   * - Registers to the SRAM inputs
     - +1.817
     - +2.422
     - +1.765
     - +2.026
   * - Raster loop
     - +4.643
     - +4.499
     - +4.246
     - +4.020
   * - Clock gate enables
     - +1.808
     - +1.998
     - +1.019
     - +1.383
   * - ``smp_*`` to registers
     - +3.650
     - +3.595
     - +3.064
     - +2.980
   * - ``rl_ready`` to registers
     - +0.961
     - +0.816
     - +0.135
     - +0.072
   * - Registers to ``rl_*``
     - +2.670
     - +2.041
     - +1.814
     - +2.076
   * - ``ahb_*`` to registers
     - +1.410
     - +2.500
     - +1.893
     - +1.783
   * - Registers to ``ahb_*``
     - +3.219
     - +3.536
     - +3.452
     - +3.288
   * - ``core_clk`` to ``fabric_clk`` (bound 8.0)
     - +5.157
     - +3.831
     - +3.816
     - +4.499
   * - ``fabric_clk`` to ``core_clk`` (bound 8.0)
     - +7.375
     - +7.018
     - +6.993
     - +7.012
   * - ``core_rst_n`` (bound 8.0)
     - +7.958
     - +6.970
     - +6.746
     - +6.905

The self-test's compare is the tightest path on ``DOUT``: the macro's
clock-to-output is 6.956 ns derated, and the XOR and reduction after it take
0.35 ns. It keeps +0.25 ns because every SRAM clock leads its read and
compare registers. ``rl_ready`` drives the readout's 64 output registers
through seven levels of small cells (an input buffer ``sg13g2_buf_1`` with a
0.36 ns slew, a ``nand3_1`` at 0.52 ns), which repair left at the 0.05 ns
margin of release 2.0.

Clock tree and the SRAMs (G1)
-----------------------------

The clock check (``CHECK_CORNER``, ``CHECK_MIN_LEAD`` 0.05 ns) on the tree
and on the routed layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree, slow
     - Tree, fast
     - Routed, slow
     - Routed, fast
   * - Insertion, skew over every sink (ns)
     - 2.176, 0.435
     - 0.987, 0.203
     - 1.930, 0.389
     - 0.839, 0.176
   * - Free registers, mean arrival (ns)
     - 2.086 (234)
     - 0.918
     - 1.840
     - 0.787
   * - Registers behind 183 gates, mean arrival (ns)
     - 2.052 (4,037)
     - 0.922
     - 1.846
     - 0.802
   * - Least SRAM lead (ns)
     - +0.152, ``g_engine[1].u_bank1``
     - +0.055, ``g_engine[1].u_bank1``
     - +0.172, ``g_engine[2].u_bank0``
     - +0.077, ``g_engine[2].u_bank0``

Each wrapper's SRAM lead and worst ``DOUT`` slack after the tree, slow corner:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Lead, slow (ns)
     - Lead, fast (ns)
     - Worst ``DOUT`` slack (ns)
   * - ``g_engine[0].u_engine.u_bank0``
     - +0.203
     - +0.092
     - +0.297
   * - ``g_engine[0].u_engine.u_bank1``
     - +0.278
     - +0.122
     - +0.302
   * - ``g_engine[1].u_engine.u_bank0``
     - +0.284
     - +0.131
     - +0.336
   * - ``g_engine[1].u_engine.u_bank1``
     - +0.152
     - +0.055
     - +0.275
   * - ``g_engine[2].u_engine.u_bank0``
     - +0.182
     - +0.083
     - +0.277
   * - ``g_engine[2].u_engine.u_bank1``
     - +0.162
     - +0.067
     - +0.277
   * - ``g_engine[3].u_engine.u_bank0``
     - +0.237
     - +0.113
     - +0.267
   * - ``g_engine[3].u_engine.u_bank1``
     - +0.266
     - +0.118
     - +0.370
   * - ``u_pyramid.u_mem0``
     - +0.313
     - +0.121
     - +0.392
   * - ``u_pyramid.u_mem1``
     - +0.293
     - +0.138
     - +0.483

The registers behind the gates arrive within 0.034 ns of the free ones on
average, at both corners, and the widest gate lies 0.127 ns early. The tree
builder counts the time behind the design's own gates when it balances, so
the gated branches are not late by the gate's delay, here or in the rebuilt
release 2.0 (routed, slow: free 1.991 ns, gated 2.008 ns). The SRAM clock
pins come earliest: the tree balances the macros' own insertion delay, so
every lead is positive at both corners without the read-register delay of
``flow/cts.tcl`` (0 leaves delayed).

Hold buffers
------------

``scripts/report_hold_buffers.tcl`` follows each hold buffer through further
buffers to the pins it feeds. Of 1,376 (release 2.0: 1,531), 617 lead to
SRAM inputs, whose hold time at the fast corner is large (-0.507 ns before
repair), 540 to scan inputs, 59 to register data inputs, 91 to logic and the
rest to pins of several kinds.

Sign-off
--------

::

    PASS  electrical   19 of 19 items passed, 110 s
    FAIL  slack        41 of 42 items passed, 111 s
      fail setup/func/slow_1p08V_125C: -0.06668 ns (at least 0), rl_ready to
      u_readout.rl_data[30]$_DFFE_PN0P_/D; 3 of 10035 endpoints miss, by 0.07689 ns in all
    figures: period_ns=8 setup_slack_ns=-0.06668 hold_slack_ns=0.08921

The layout's own routed report gave this path +0.072 ns. The port budgets
count from the register clock pin nearest the mean arrival. The sign-off
picks it at the slow corner alone, ``u_pyramid.mem1_data[21]`` at 1.933 ns,
while the layout's session holds both corners and picks a pin that serves
both, 0.15 ns earlier at the slow corner. The input's 4.3 ns therefore starts
0.15 ns later at sign-off.

Fix
---

Release 3.0 repairs setup with a 0.2 ns margin after the tree and at global
routing, where release 2.0 used 0.1 and 0.05 ns (run ``fast-02``). No RTL
change is called for: at 8.0 ns every group but this port path met with the
2.0 RTL, and that path closes in the layout.
