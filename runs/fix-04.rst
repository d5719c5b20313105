fix-04: release 3.1
===================

:Command: ``make fix-layout``, ``signoff run signoff/siarnaq_adr_fix.toml
   --record``, the own checks of release 3.1 in ``scripts/signoff.sh``, and
   ``make fix-cdc``
:Sources: release 3.0 with ``fix/rtl.patch`` and ``fix/tb.patch`` of commit
   ``4d41ceb``
:Layout: ``fix-03`` with ``FIX_CTS_SRAM_LEAD = 0.12``, from the tree on

SIGNOFF PASS for ``siarnaq_adr-fix``, 31 checks passed in 10 min:

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        9 of 9 items passed
   figures: bench_tile_cycles=1056 bench_step_cycles=9 ... synth_cells=18615 ...
            power_mw=47.343 period_ns=8 setup_slack_ns=0.18741 hold_slack_ns=0.056843
   SIGNOFF PASS siarnaq_adr-fix: 31 passed; not applicable: rebuilt, levels, record

All 18 own checks passed, among them the clock check at both corners:

.. code-block:: text

   check_clock: insertion delay 2.050 ns (limit 3.00), skew 0.407 ns (limit 0.60)
   check_clock: g_engine[1].u_engine.u_bank1.u_macro     clock 0.739 ns,  40 read registers from 0.791 ns, lead +0.052 ns
   check_spares: 88 groups, 1320 spare cells, 176 spare flip-flops, 88 spare clock gates
   check_spares: 25439 logic cells, distance to the nearest group: worst 138.4 um
   check_chains: 4439 of 4439 scan flip-flops on 8 chains
   hold_buffers: 960 in all
   hold_buffers:   669 to SRAM input

The larger lead moved the least fast-corner lead from +0.049 ns to +0.052 ns
only: the tree delayed the read registers of two macros, and that of
``g_engine[1]``'s second bank, at +0.155 ns at the slow corner, was not one
of them. The check passes by 2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (``fast-05``)
     - ``fix-04``
   * - Setup, ``func`` slow; ``shift`` slow
     - +0.252 ns; +3.511 ns
     - +0.187 ns; +2.841 ns
   * - Hold, fast
     - +0.085 ns
     - +0.057 ns
   * - Power at the workload
     - 46.31 mW
     - 47.34 mW
   * - Clock, sequential, macro, combinational power
     - 6.41, 5.77, 32.49, 1.64 mW
     - 7.01, 6.36, 32.35, 1.62 mW
   * - Cells after synthesis, placed; utilization
     - 18,130, 26,061; 52.5%
     - 18,615, 26,761; 52.8%
   * - Registers
     - 4,382
     - 4,439
   * - Hold buffers
     - 1,037
     - 960
   * - Spare groups, worst distance
     - 81, 138.3 um
     - 88, 138.4 um
   * - Mutants, coverage
     - 27 of 30, 20 of 20; 99.57%, 98.84%
     - 28 of 30, 19 of 20; 99.60%, 99.13%
   * - Static IR drop
     - 0.03%
     - 0.03% (0.42 mV)

Power by unit (``scripts/power_units.py``), where it moved:

.. list-table::
   :header-rows: 1

   * - Unit, mW
     - Release 3.0
     - ``fix-04``
   * - ``u_cdc``
     - 0.636
     - 1.608
   * - ``u_pyramid``
     - 7.582
     - 7.560
   * - ``u_mapper``
     - 0.748
     - 0.832
   * - total
     - 46.306
     - 47.343

The candidate of the settings crossing, which takes the fabric settings in
every cycle while no hand-over runs, accounts for 0.97 mW. The mapper's
second step timer and the end write's logic add 0.08 mW.

The mutant survivor in new logic is ``check_here[0] || end_written`` stuck at
0 in ``u_mapper.present_bump``, which is used only in the cycle after a
granted read when the level's count moved by a whole word, and such a move
needs a write in the grant cycle, which the busy macro forbids; a probe saw no
such cycle in 25 runs. The other two are those of release 3.0.

``make fix-cdc`` passed both crossing benches in the simulator and in
Verilator (settings 38,928 runs, snapshot 52,804 runs, 2 min 28 s).
