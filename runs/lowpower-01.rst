lowpower-01: release 2.0 laid out from synthesis
================================================

:Command: ``make lowpower-gds`` and the own checks of ``flow/lowpower.mk``,
   then ``signoff run signoff/siarnaq_adr_lowpower.toml --only
   slack,electrical``
:Sources: ``build/lowpower/src``, the release 1.3 sources with
   ``lowpower/rtl.patch`` (71 clock gates, ``REVISION`` 0x20); the first
   layout took the release 1.3 sources before the patch

Release 2.0 runs the stages of release 1.0 through one make template, with
two stages of its own: the spare groups and the revision ties after
placement, and decap with the fill after global routing. Release 1.0 goes
through the same template, and a clean rebuild gives a DEF byte-identical
to the one before.

Faults found and fixes
----------------------

- Revision ties. Placement repair rebuilt the tie cells and moved the read
  multiplexer's inputs of five bits onto the ties of two others, and the
  stitching's rule dropped every tie cell that drives nothing, which takes
  the unused tie of each bit. The floorplan now marks both ties of each bit
  ``dont_touch``, and the stitching drops only the ties that drove a scan
  output.
- Spare reach. With groups chosen to reach the placed logic cells, as in
  release 1.2, 59 groups reached them within 143.7 um, but the tree and
  repair later put four cells beyond 150 um, the worst a buffer in the south
  strip 324.7 um from a group. The groups now reach every row, weighted by the
  logic cells in it: 85 groups, and the routed design's worst cell is at
  140.9 um. Four empty bins of 10 um in the middle of the channels beside the
  east raster macros lie beyond reach of any free site and are left out. A
  logic cell there stops the stage.
- Spare clocks. Each group's ``sg13g2_slgcp_1`` takes ``core_clk`` and
  clocks the group's two flip-flops, with ``GATE`` and ``SCE`` on the group's
  tie-low. The timer propagates the tie-low as a constant and stops the
  clock at the gate, so the clock check found the flip-flops without an
  arrival. The check now disconnects the enables of the spare gates in its
  own session, which writes nothing, and fails when a spare flip-flop has no
  arrival. The tree builder balanced the 85 gates with the design's 100.
- Raster loop. The patch clocks each bank's read registers behind a gate and
  names them ``g_capture``, so the route stage's report found no start
  points and stopped. The report takes either name.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 sources
     - Release 2.0 sources
   * - Cells, without fill and decap (10 SRAMs included)
     - 29,298
     - 27,252
   * - Spare groups, cells
     - 59, 885
     - 85, 1,275
   * - Hold cells
     - 1,072
     - 1,586
   * - Decap cells (area)
     - 36,849
     - 38,411 (408,171 um2)
   * - Utilization, routed, without fill and decap
     - 52.8%
     - 52.8%
   * - Setup, ``core_clk``, slow, flow constraints (ns)
     - +0.800
     - +0.859
   * - Hold, ``core_clk``, fast, flow constraints (ns)
     - +0.118
     - +0.093
   * - Insertion delay and skew, routed (ns)
     - not run
     - 1.900, 0.375
   * - Router markers
     - 0
     - 0

The 1.3 column is the first layout, with the groups that reach the logic
cells alone, and its spare check failed. On the 2.0 layout the sign-off's
slack and electrical checks passed::

    PASS  electrical   19 of 19 items passed, 94 s
    PASS  slack        42 of 42 items passed, 95 s
    figures: period_ns=8.695 setup_slack_ns=0.86861 hold_slack_ns=0.083087

The worst setup path is the self-test compare of ``g_engine[1]``'s upper
bank (``A_DOUT[3]`` to ``mismatch[0]``). In ``shift`` the worst setup slack
is +4.146 ns and hold +0.083 ns at the fast corner.

Clock
-----

The east engines' SRAM wrappers, behind the patch's new capture gates, stay
well inside the limits (``make lowpower-clock-check``, slow corner):

.. list-table::
   :header-rows: 1

   * - Wrapper
     - After the tree (ns)
     - Routed (ns)
   * - ``g_engine[1].u_engine.u_bank0``
     - 1.773 to 2.110
     - 1.525 to 1.833
   * - ``g_engine[1].u_engine.u_bank1``
     - 1.740 to 2.097
     - 1.556 to 1.842
   * - ``g_engine[3].u_engine.u_bank0``
     - 1.741 to 2.074
     - 1.531 to 1.863
   * - ``g_engine[3].u_engine.u_bank1``
     - 1.809 to 2.075
     - 1.538 to 1.808

Over every sink, 4,293 with the 18 SRAM clock pins and the 170 spare
flip-flops, the insertion delay is 2.110 ns after the tree and 1.900 ns
routed, and the skew 0.369 and 0.375 ns. Every SRAM clock leads its read
registers, by +0.164 to +0.298 ns routed.

Whole sign-off
--------------

The whole sign-off then ran on this layout, ``signoff run
signoff/siarnaq_adr_lowpower.toml --record``, and passed, with the power far
under the budget's estimate of 46.7 mW::

    PASS  power        4 of 4 items passed, 303 s
    PASS  mutants      2 of 2 items passed, 420 s
    PASS  faults       1 of 1 items passed, 57 s
    SIGNOFF PASS siarnaq_adr-lowpower: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - This layout
   * - Power at the workload (mW)
     - 56.74
     - 42.85
   * - Clock, sequential, macro, combinational (mW)
     - 11.14, 14.17, 29.89, 1.54
     - 6.15, 5.31, 29.89, 1.49
   * - Lines, branches covered
     - 99.6%, 98.8%
     - 99.47%, 97.71%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20

The coverage fell below release 1.3's. Five of the ten points that no run
reaches are new, and each is a branch that the patch's gates make
unreachable: the register keeps its load condition inside an always block
that the gate clocks only when that same condition holds, so its ``else``
can never run. These are the mapper's level registers (``else if ((state ==
IDLE) && render_start)``), its span bounds (``else if (merge_valid[1])``),
the walk's ``case`` default, and the engine queue's two ``else if
(span_valid)``. Run ``lowpower-02`` takes the dead conditions out.

The three surviving mutants are a ``core_clk`` inverted at the ``CLK`` pin of
the pyramid's level 9 gate, which zero-delay simulation cannot tell from the
true clock since the registers behind it take the same data half a cycle
earlier, the synchronizer output that is never reset, a survivor of every
release, and ``g_engine[3].u_engine.access_address`` never reset, which the
capture registers of release 2.0 no longer read before the first access.

Not done
--------

- The 85 groups cost more than the 61 that the power budget counts: 24 more
  gate clock pins at about 4 uW each, and their tree.
- A metal fix that opens a spare gate moves its ``GATE`` off the tie-low, and
  ``scripts/check_spares.py --clock-gate`` then reports that pin as not tied.
  The check needs a list of opened gates before such a fix.
