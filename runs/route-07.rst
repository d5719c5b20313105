route-07: scan enable timed, hold margin tried at the SRAM inputs alone
=======================================================================

:Commit: 9da086e (flow and constraints); the variant with the margin at the
   SRAM inputs alone is commit 5f53034
:Command: ``make gds handoff``, then ``signoff run signoff/siarnaq_adr.toml
   --record`` in the working tree, beside the locked limits
:Layout: rebuilt from synthesis; outline, floorplan and every other setting
   as in ``route-06``

This run closes four findings on the constraints and the flow of
``route-06``: the scan-enable network was timed by nothing, the exceptions
were not counted by mode, hold was repaired with one margin for every
endpoint, and the clock figures were not tracked from run to run. The locked
limits now carry the outline as a goal (``die_area_um2`` at most
3,941,912 um2), and the run compares the lock::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s

The die is 2,500.80 by 1,576.26 um, 3,941,911 um2, as fixed at RTL freeze.

Scan enable
-----------

``func.sdc`` holds ``scan_en`` at 0 and ``shift.sdc`` held it at 1, and the
layout read ``func.sdc`` too, so no step timed the scan-enable network, which
reaches about 4,100 scan inputs, clock-gate test enables and SRAM enables.
``constraints/flow.sdc``, which frees ``scan_en`` and ``test_mode``, existed
but was not read by any stage. Timed at the functional periods on the layout
of ``route-06``, the network missed by 2.9 ns: repair had sized it for slew
alone, as chains of ``sg13g2_buf_1`` of about 0.4 ns each::

    setup scan_en (fabric_clk) core_clk registers (bounded)  -2.904  g_engine[2].u_engine.clear_done/SCE
    setup scan_en (core_clk)   core_clk registers            -2.588  g_engine[2].u_engine.u_bank1.u_macro/B_MEN

Three changes:

- Every layout stage reads ``flow.sdc``, so repair builds the network for
  the functional periods.
- ``shift.sdc`` holds ``test_mode`` at 1 and leaves ``scan_en`` free, so
  sign-off times its rise before the shift and its fall before the capture
  edge, against a quarter of the 40 ns period.
- The crossing bounds of ``shift.sdc`` start at the registers of each clock.
  ``scan_en`` has a budget against both clocks, and with the bound starting
  at the clock it fell under the 8.695 ns crossing bound from its 10 ns input
  budget (-10.4 ns on ``route-06``).

With ``scan_en`` free, the sign-off's crossing check found the test-mode
reset bypass in ``shift`` (3,678 crossings from ``core_rst_n``), which is
now listed with scheme ``other`` for that mode.

.. list-table:: Worst ``scan_en`` paths (``make exceptions-report``)
   :header-rows: 1

   * - Check
     - route-06
     - route-07
   * - ``shift``, setup, slow
     - +20.890 ns (not checked by sign-off)
     - +25.718 ns, ``g_engine[3].u_engine.u_bank1.u_macro/A_MEN``
   * - ``shift``, hold, fast
     - +0.256 ns (not checked by sign-off)
     - +0.220 ns, ``u_cdc.staged[23]/SCE``
   * - functional periods (``flow.sdc``), setup, slow
     - -2.904 ns
     - +1.741 ns
   * - functional periods, hold, fast
     - +0.270 ns
     - +0.220 ns

Exceptions
----------

``make exceptions-report`` counts the endpoints under each exception, by
mode, two ways, and classes them by start and end clock. The table is in the
design plan, section Timing budgets. In ``func`` the six exceptions cover
206 endpoints for setup and 206 for hold, all between the two clocks or from
``core_rst_n`` to the reset synchronizer, and none between registers of one
clock::

    summary func slow: 6 exceptions, 206 setup and 206 hold endpoints excepted of 12752 timed (412 summed over exceptions), 0 classes inside one clock
    summary shift slow: 6 exceptions, 3881 setup and 7950 hold endpoints excepted of 16802 timed (11831 summed over exceptions), 0 classes inside one clock

The sign-off's ``excepted_endpoints`` is these counts summed over the
exceptions of both modes, 12,243 of 29,554 (8,174 of 24,871 before). It
grew because ``shift`` now times ``scan_en``: the hold false paths between
the clocks also take ``scan_en``'s hold checks against the other clock, while
each register keeps its check against its own. The large share from
``core_rst_n`` (3,678) is in ``shift``, through the test-mode bypass. In
``func`` it reaches only the two synchronizer flops and one bypass
multiplexer input, since the timer does not pass through the synchronizer's
asynchronous clear.

Hold margin
-----------

Hold was repaired with a margin of 0.10 ns at the tree and 0.15 ns at global
route for every endpoint, sized for the SRAM inputs. The margin was given to
the SRAM inputs alone, as a hold uncertainty on their clock pins, with the
other endpoints left at the constraints' 50 ps. On the same placement and
tree (the files of both variants are equal up to the hold repair), that took
more buffers, not fewer, and a two-pass repair (all endpoints at 50 ps, then
the SRAM inputs with their margin) took more still:

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Hold cells
     - At SRAM inputs
     - At scan inputs
     - Flow hold, fast
     - Design area (um2)
   * - one margin (``route-06`` settings)
     - 677
     - 468
     - 79
     - +0.090 ns
     - 1,980,436
   * - SRAM inputs alone
     - 888
     - 671
     - 0
     - +0.066 ns
     - 1,983,274
   * - two passes
     - 1,041
     - 751
     - 1
     - +0.088 ns
     - 1,983,963

With the SRAM margin alone, the sign-off still passed (hold +0.070 ns at the
fast corner in both modes, cell area 477,868 um2, 51.40 mW at the
workload), but the repair placed 402 of the largest delay cells
(``sg13g2_dlygate4sd3_1``) against 186, and the sample-bus inputs took 66
chains of their own. The one margin is kept, and the reason stands beside
the setting in ``flow/flow.mk``. The 79 buffers on shift paths are its cost.
The counts trace each chain of hold cells to its loads in the routed DEF.

Clock
-----

.. list-table::
   :header-rows: 1

   * - Figure (``make clock-check``, slow, routed)
     - route-06
     - route-07
   * - Insertion delay, latest sink
     - 2.052 ns
     - 1.838 ns
   * - Skew over every sink, macros included
     - 0.526 ns
     - 0.412 ns
   * - SRAM clock lead over its read registers
     - +0.074 to +0.442 ns
     - +0.144 to +0.378 ns
   * - Clock tree cells
     - 1,024
     - 748

The placement changed, since repair now times the scan-enable network. On it
the tree builder's trial of deliberate skew on the gated branches gained
nothing, so it balanced them (``The tree is balanced: the trees that were
built with skew on purpose did not pay in a trial repair``), where in
``route-06`` it kept up to 231 ps of planned skew. The latest sinks were the
level-1 staging registers behind their clock gate at the west edge (2.05 ns)
and are now ``u_pyramid.write_word`` (1.84 ns). No clock setting changed.

Sign-off
--------

The sign-off command passed every check on the kept layout, in the working
tree beside the locked limits (excerpt; 29 checks passed)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 151 s
    PASS  crossings    9 of 9 items passed, 154 s
    PASS  clocks       16 of 16 items passed, 256 s
    PASS  constrained  19 of 19 items passed, 256 s
    PASS  exceptions   3 of 3 items passed, 256 s
    PASS  ir           2 of 2 items passed, 818 s
    PASS  lvs          11 of 11 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 1038 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS siarnaq_adr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks of ``make signoff`` on the same layout::

    check_clock: insertion delay 1.838 ns (limit 3.00), skew 0.412 ns (limit 0.60)
    check_models: PASS 72 items, every one within 5 ps or untimed on both sides
    check_abstract: passed
    place_abstract: passed, the block is placed in abstract_top
    report_exceptions: 0 classes inside one clock in func

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-06
     - route-07
   * - Setup, ``func``, slow (ns)
     - +1.256
     - +1.090
   * - Setup, ``shift``, slow (ns)
     - +2.569
     - +3.971
   * - Hold, fast, ``func`` and ``shift`` (ns)
     - +0.094, +0.098
     - +0.089, +0.089
   * - Hold cells
     - 902
     - 677
   * - Cells placed (sign-off)
     - 26,587
     - 26,817
   * - Cell area (um2)
     - 475,997
     - 475,030
   * - Utilization, routed
     - 51.4%
     - 51.4%
   * - Power, workload (mW)
     - 52.5
     - 51.4
   * - Static IR drop
     - 0.05%
     - 0.03%
   * - Timed and excepted endpoints
     - 24,871, 8,174
     - 29,554, 12,243

Setup in ``func`` lost 0.17 ns: the worst path is still an SRAM read into an
engine's read register, and the placement moved with the scan-enable repair.
In ``shift`` the worst setup path in both runs is the 8.695 ns bound from
``core_rst_n`` through the test-mode bypass to the ingest registers. The layout
now frees ``test_mode`` and so times that path too, which took it from +2.569
to +3.971 ns.

Not done
--------

- The 79 hold buffers on shift paths stay, as the cost of one margin.
- Scan-enable hold at the fast corner is +0.220 ns in ``shift``; its setup
  has over 25 ns to spare, so a faster shift was not tried.
- The timing of ``scan_en`` in ``shift`` uses the sign-off's port budget of
  a quarter of the period against each clock. The tester's real skew between
  ``scan_en`` and the clocks is the chip's to budget.
