tapeout-01: spares, revision, chains and decap laid into the routed release 1.1 database
=========================================================================================

:Commit: 4857469 (tape-out flow), patches ``eco/tapeout/rtl.patch`` and
   ``eco/tapeout/tb.patch``
:Command: ``make tapeout-layout tapeout-gds tapeout-handoff``, then
   ``signoff run signoff/siarnaq_adr_tapeout.toml --record`` in the working
   tree
:Start: ``build/eco/layout/siarnaq_adr.*``, the layout of ``eco-01`` as make
   rebuilds it from the frozen files (byte-identical DEF)

This round decided how release 1.2 enters the released layout of 1.1. Each
trial below ran the whole ECO, which takes about 90 s, and was judged on the
clock check, the own checks and the ECO's extracted timing before the
sign-off ran.

What changed
------------

The difference step compared the synthesis of the patched sources with
release 1.1's and with the routed netlist, with each revision tie read as a
leaf. Ten endpoints changed (``hrdata[7:0]``, ``hresp``, ``hreadyout``),
14,950 were the same and 1,451 differed only in mapping and were proved equal.
The edit added 236 cells, the 16 revision ties among them, and removed 101.
Stage 0 placed 61 spare groups (854 cells), the clock stage gave the 122
spare flip-flops 81 buffers, the chain stage moved 18 links, repair added 49
buffers, and the decap stage placed 24,169 decap cells on 564,490 clean sites
of 654,686 free ones.

Faults found and trials
-----------------------

- Names. The difference step and the clock stage named new cells ``eco_*``,
  so the second ECO gave new cells the names of cells that release 1.1 had
  added, and 203 endpoints came out wrong. Both now take a prefix
  (``tapeout_``), whose default keeps release 1.1's names; the rebuilt
  release 1.1 DEF is byte-identical.
- Register names. The routed netlist of 1.1 keeps release 1.0's register
  names where release 1.1's synthesis named 3,676 registers anew, so the
  first comparison saw them all as new. ``scripts/tapeout_diff.py`` gives the
  old synthesis the routed names first.
- Chains. A first restitch moved the pin of each link that sat on the old
  predecessor's net. Where a repair buffer on a Q net drove both functional
  loads and the next scan input, it moved the buffer, and ``scan_in[4]``
  then drove functional logic in ``u_mapper`` (setup -1.13 ns at global
  route). A second cut an inverter pair in half and broke chain 2. A link now
  moves at its first pin after which every cell serves the scan path alone,
  on a net of the source's polarity: 18 links, 22 nets, no functional change.
- Decap. With decap on every clean site, 86,671 cells went in. Decap now
  stays within 20 um of a macro supply pin or a clock cell, and plain fill
  takes the rest.
- Spare clocks. Offering the whole tree hung spares on trunk nets, 0.75 ns
  early (skew 1.04 ns on the estimates). Offering the nets above the leaves
  gave shared leaves of eight flip-flops at the centre of four distant
  groups, one of them 218 um from any group. One leaf a group with eight
  groups a tap gave 0.684 ns of skew, since a tap aims only its latest leaf.
  Four groups a tap gave 0.454 ns (0.463 ns routed). Tighter bounds on how
  far a tap may move an existing sink, 0.02 and 0.04 ns, left one spare's tap
  at 2.83 ns, so the bound stays at release 1.1's 0.06 ns.
- Macro clocks. With those settings a spare's tap climbed to
  ``clknet_3_2_0``, the net of a ``sg13g2_buf_2`` that also clocks the banks
  of ``g_engine[1]``. It moved their clocks by about 0.055 ns: the SRAM lead
  of ``u_bank0`` fell from +0.075 to +0.035 ns, the sign-off's fast hold from
  +0.0547 to +0.0294 ns, and the compare path from +0.34392 to +0.34350 ns.
  Branches below a small buffer that clocks a macro are no longer offered to
  the spares (seven nets). The lead is +0.078 ns again, the hold +0.0546 ns
  and the compare path +0.34387 ns, and the skew rose from 0.463 to 0.508
  ns, since the spares near those banks now hang on branches further away.
- AHB inputs. The first sign-off run missed setup by 0.048 ns from
  ``ahb_haddr[8]`` to ``u_regs.hrdata[17]``. The new read cones load release
  1.1's address decode gates (an ``or4_1`` driving 0.079 pF, a ``nor3_1`` at
  1.06 ns slew), which cut that path from +0.90 to +0.21 ns on the ECO's
  wires. The repair of the nets that reach new cells now aims at +0.7 ns, and
  the path is back at +0.95 ns.
- Bench. The gate-level ``tapeout/test_mode`` run failed from seed 1, seed 3
  and all ones: a change of a model's ``BIST_EN`` at time zero reached the
  fault package before the model's path string and flag had their initial
  values. The package now keeps each pin's state by its full name. The
  layout did not change.

Figures
-------

Clock figures from ``make tapeout-clock-check``, slack from the ECO's
extracted wires (``make tapeout-timing``), at the slow corner unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (start)
     - Release 1.2
   * - Setup, ``func``, ``core_clk``
     - +0.396 ns
     - +0.395 ns
   * - Setup, ``func``, ``fabric_clk``
     - +0.878 ns
     - +0.975 ns
   * - Hold, fast, ``core_clk``
     - +0.055 ns
     - +0.058 ns
   * - Insertion delay, skew, every ``core_clk`` sink
     - 1.909 ns, 0.443 ns (4,123 sinks)
     - 1.996 ns, 0.508 ns (4,245 sinks)
   * - SRAM clock lead over the read registers
     - +0.075 to +0.318 ns
     - +0.078 to +0.307 ns
   * - Longest chain
     - 659
     - 587
   * - Cells placed (``scripts/count_units.py``)
     - 28,583
     - 29,702
   * - Utilization (``scripts/check_floorplan.py``)
     - 52.4%
     - 52.9%
   * - Worst distance from a logic cell to a spare group
     -
     - 142.7 um (``make tapeout-spares-check``)

The lowest SRAM lead is still at ``g_engine[1].u_engine.u_bank0``, whose
clock release 1.1's ECO moved. The sign-off figures of this layout are those
of the release record ``release-1.2``.

The kit's DRC deck with its extra rules (``signoff run
signoff/siarnaq_adr_tapeout_drc.toml --only drc``) ran 862 rules on the GDS of
this layout in 3,546 s, beside other runs, and found no marker. A copy of the
GDS with the kit's fill (``make tapeout-fill``, 234 s) passed the deck with
its density rules (``signoff/siarnaq_adr_tapeout_fill.toml``): 590 rules, no
marker, in 2,044 s. The decap placed after routing therefore left rule M1.b
and the other Metal1 rules clean.
