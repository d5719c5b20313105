route-05: the record-end fix, signed off
========================================

:Commit: 3115ef1 (design files as of 754a047)
:Command: ``make signoff`` with ``SIGNOFF_ARGS=--record`` on a clean clone,
   with ``build/`` empty

The mapper changed after the RTL freeze for two findings of the second
review of the plan (R9 and R10 in the review table): the record's end now
rounds up to one pair of the render level, and a column that reaches into the
record from before its start is clipped instead of dropped. The outline, the
floorplan and every flow setting stayed as in ``route-04``, and the whole
layout was rebuilt from synthesis.

Before the fix, the RTL failed all nine regenerated runs that the change
touches, and both new directed runs (``record_phase``: first mismatch at
cycle 4,216, a column that the plan draws came out empty; ``record_edges``:
at cycle 3,171 the blank tile was read out early). After it, all twelve runs
pass in Verilator and in the four-state simulator, at four and at two
engines.

The sign-off command passed every check in both modes at the slow, typical
and fast corners, and every own check of ``make signoff`` passed::

    PASS  bench       16 of 16 items passed
    PASS  equiv       6 of 6 items passed
    PASS  coverage    3 of 3 items passed
    PASS  mutants     2 of 2 items passed
    PASS  crossings   6 of 6 items passed
    PASS  slack       42 of 42 items passed
    PASS  clocks      16 of 16 items passed
    PASS  electrical  19 of 19 items passed
    PASS  ir          2 of 2 items passed
    PASS  lvs         11 of 11 items passed
    PASS  drc         3 of 3 items passed
    SIGNOFF PASS siarnaq_adr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    PASS: scan shift of build/route/siarnaq_adr.v
    PASS: known outputs after reset of build/route/siarnaq_adr.v
    check_clock: insertion delay 1.877 ns (limit 3.00), skew 0.446 ns (limit 0.60)
    check_floorplan: core 2480.6 x 1553.6 um, utilization 52.0% (target 52 +- 3)
    raster loop: 5 paths, worst setup slack 3.873 ns

The lock check is not applicable on a clean clone, which holds no copy of
the locked limits to compare with. ``--record`` wrote ``runs/signoff.csv``
from this run, so the record check had nothing to compare.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-04
     - route-05
   * - Setup, ``func``, slow (ns)
     - +0.904
     - +1.284
   * - Setup, ``shift``, slow (ns)
     - +0.285
     - +0.969
   * - Hold, fast (ns)
     - +0.074
     - +0.102
   * - Cells after synthesis
     - 20,512
     - 20,734
   * - Cells placed
     - 27,133
     - 27,471
   * - Utilization, routed
     - 51.9%
     - 52.0%
   * - Insertion delay, skew (ns)
     - 1.90, 0.44
     - 1.88, 0.45
   * - Power, workload (mW)
     - 50.5
     - 51.2
   * - Static IR drop
     - 0.05%
     - 0.03%
   * - Line and branch coverage
     - 99.2%, 98.0%
     - 99.2%, 98.3%

The worst paths are where they were: ``rl_ready`` into the link register
(setup, ``func``), ``core_rst_n`` under its 8.695 ns bound in test mode
(``shift``), and an engine's update address into port B of its bank (hold,
fast, +0.102 ns). Synthesis gives 222 more cells than before, for the
record's first beat, the clip of the column's first beat and the wider
outside test. Placement differs from ``route-04`` throughout, so the slack
changes are not all the change's own.

Not done: the 793 hold buffers are as many as before, and the render still
waits at levels 1 to 9 for the word that holds the record's last pair.
