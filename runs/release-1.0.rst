release-1.0: siarnaq_adr, release 1.0
=====================================

:Commit: ea5b7f1
:Command: ``SIGNOFF_ARGS=--release make signoff`` on a clean checkout with an
   empty ``build/`` and an empty ``HOME``, beside the locked limits
:Layout: that of run ``route-07`` (layout commit ``9da086e``), rebuilt from
   synthesis
:Time: 18 min 45 s, of which the sign-off command took 14 min

Release 1.0 is commit ``ea5b7f1``. Later commits add this record and name
the commit in the README, and change no other file.

``make signoff`` synthesized the block, laid it out to GDS, wrote the
hand-off views, ran the sign-off command with ``--release`` and then the own
checks. The sign-off command compared the lock, met the outline goal, matched
every figure of ``runs/signoff.csv`` and found nothing open. Its report
marks the run as a release with no check left out. The layout came out
equal to that of ``route-07``: the same figures, and the same clock, model,
abstract and exception results.

Sign-off
--------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  bench        16 of 16 items passed, 19 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  placement    3 of 3 items passed, 33 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  antenna      1 of 1 items passed, 75 s
    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  electrical   19 of 19 items passed, 104 s
    PASS  slack        42 of 42 items passed, 108 s
    PASS  corners      12 of 12 items passed, 111 s
    PASS  crossings    9 of 9 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  macros       11 of 11 items passed, 122 s
    PASS  gatesim      24 of 24 items passed, 166 s
    PASS  mutants      2 of 2 items passed, 173 s
    PASS  clocks       16 of 16 items passed, 185 s
    PASS  constrained  19 of 19 items passed, 186 s
    PASS  exceptions   3 of 3 items passed, 186 s
    PASS  sdc          23 of 23 items passed, 186 s
    PASS  power        4 of 4 items passed, 229 s
    PASS  rtl          6 of 6 items passed, 351 s
    PASS  routing      6 of 6 items passed, 506 s
    PASS  ir           2 of 2 items passed, 646 s
    PASS  lvs          11 of 11 items passed, 805 s
    PASS  drc          3 of 3 items passed, 838 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_tile_cycles=1055 bench_step_cycles=9 bench_dropped_beats=0 bench_ingest_msps=920 synth_cells=20057 die_area_um2=3.9419e+06 core_area_um2=3.8539e+06 cell_area_um2=4.7503e+05 wire_length_um=1.6694e+06 power_mw=51.353 period_ns=8.695 setup_slack_ns=1.0902 hold_slack_ns=0.089476 timed_endpoints=29554 exceptions=15 excepted_endpoints=12243 max_delays_ns=8.695
    SIGNOFF PASS siarnaq_adr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

::

    PASS layout (245 s)
    PASS sign-off (844 s)
    PASS scan-shift (2 s)
    PASS reset-known (1 s)
    PASS clock (4 s)
    PASS utilization (6 s)
    PASS macros (0 s)
    PASS raster-loop (0 s)
    PASS exceptions (12 s)
    PASS models (7 s)
    PASS abstract (3 s)
    PASS units (0 s)

    PASS: scan shift of build/route/siarnaq_adr.v (1.6 s)
    PASS: known outputs after reset of build/route/siarnaq_adr.v (0.7 s)
    check_clock: insertion delay 1.838 ns (limit 3.00), skew 0.412 ns (limit 0.60)
    check_floorplan: core 2480.6 x 1553.6 um, utilization 51.4% (target 52 +- 3)
    raster loop: 5 paths, worst setup slack 4.309 ns, g_engine[0].u_engine.read_register[0][8]$_DFF_PP0_ to g_engine[0].u_engine.u_bank0.u_macro
    check_models: PASS 72 items, every one within 5 ps or untimed on both sides
    check_abstract: passed
    place_abstract: passed, the block is placed in abstract_top (build/abstract/abstract_top.def)
    summary func slow: 6 exceptions, 206 setup and 206 hold endpoints excepted of 12752 timed (412 summed over exceptions), 0 classes inside one clock

    12 passed, 0 failed

Hand-off views
--------------

``make handoff`` built these into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
   * - Layout
     - ``siarnaq_adr.gds``
     - 42.1 MB
   * - Abstract
     - ``siarnaq_adr.lef``
     - 112 kB
   * - Timing models
     - ``siarnaq_adr_slow.lib``, ``siarnaq_adr_typ.lib``,
       ``siarnaq_adr_fast.lib``
     - 767 to 770 kB each
   * - Netlist
     - ``siarnaq_adr.v``
     - 7.9 MB
   * - Parasitics
     - ``siarnaq_adr.spef``
     - 37.1 MB
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
     -
   * - Pin order
     - ``pin_order.csv``
     -

The model check's table, ``models_check.tsv``, stands beside them. The
integration notes give each view's corner and origin.

Not run
-------

- The kit's extra DRC rules, which a release of a block of over 10,000 cells
  leaves out.
- The density rules, on the delivered GDS, which carries no fill. A filled
  copy passed them in run ``fill-01``, which ``make fill-check`` repeats; it
  is not part of ``make signoff``.
- ``make bench-four-state`` and ``make bench-engines2``, which CI runs at
  every landing, and ``make memory-coverage``. ``contention`` and its figure
  ``step_cycles_contended`` run only there, since the sign-off repeats at
  most twelve bench runs.
- No layout at two engines.
