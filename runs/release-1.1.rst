release-1.1: siarnaq_adr, release 1.1
=====================================

:Commit: 0c75cb2
:Command: ``SIGNOFF_ARGS=--release make signoff`` on a clean checkout with an
   empty ``build/`` and an empty ``HOME``, beside the locked limits
:Layouts: release 1.0 (``route-07``), rebuilt from the frozen files, and the
   ECO of release 1.1 on it (``eco-01``)
:Time: 56 min, of which the sign-off command took 18 min on release 1.0 and
   21 min on release 1.1

Release 1.1 is commit ``0c75cb2``. Later commits add this record, name the
commit in the README and add figures to the documents, and change no design,
flow or check file.

``make signoff`` rebuilt release 1.0 from synthesis to GDS and its hand-off
views, ran the sign-off command on it with ``--release`` and its own checks,
then applied the ECO, built the hand-off views of release 1.1, ran the
sign-off command on the ECO layout with ``--release`` and the same own checks
on it. Both sign-off runs compared the lock, matched every figure of
``runs/signoff.csv`` and found nothing open. The ECO came out with the change
list that ``signoff/siarnaq_adr_selftest.frozen.toml`` holds, and both
layouts with the figures of ``route-07`` and ``eco-01``.

Sign-off of release 1.0
-----------------------

::

    SIGNOFF PASS siarnaq_adr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_tile_cycles=1055 bench_step_cycles=9 setup_slack_ns=1.0902 hold_slack_ns=0.089476
             cell_area_um2=4.7503e+05 power_mw=51.353

Sign-off of release 1.1
-----------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  placement    3 of 3 items passed, 74 s
    PASS  antenna      1 of 1 items passed, 105 s
    PASS  grid         7 of 7 items passed, 149 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  slack        42 of 42 items passed, 196 s
    PASS  corners      12 of 12 items passed, 199 s
    PASS  crossings    11 of 11 items passed, 209 s
    PASS  macros       11 of 11 items passed, 211 s
    PASS  mutants      2 of 2 items passed, 266 s
    PASS  gatesim      24 of 24 items passed, 285 s
    PASS  clocks       16 of 16 items passed, 327 s
    PASS  constrained  19 of 19 items passed, 327 s
    PASS  exceptions   3 of 3 items passed, 328 s
    PASS  sdc          23 of 23 items passed, 337 s
    PASS  power        4 of 4 items passed, 364 s
    PASS  rtl          6 of 6 items passed, 386 s
    PASS  frozen       7 of 7 items passed, 387 s
    PASS  routing      6 of 6 items passed, 759 s
    PASS  equiv        6 of 6 items passed, 866 s
    PASS  ir           2 of 2 items passed, 913 s
    PASS  lvs          11 of 11 items passed, 1208 s
    PASS  drc          3 of 3 items passed, 1263 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_tile_cycles=1055 bench_step_cycles=9 bench_dropped_beats=0 bench_ingest_msps=920
             bench_selftest_cycles=10256 synth_cells=21267 die_area_um2=3.9419e+06 cell_area_um2=5.1538e+05
             wire_length_um=1.9276e+06 power_mw=54.626 setup_slack_ns=0.34392 hold_slack_ns=0.054735
             timed_endpoints=33182 exceptions=15 excepted_endpoints=13365
    SIGNOFF PASS siarnaq_adr-selftest: 31 passed; not applicable: rebuilt, levels, faults

Own checks
----------

::

    PASS layout (403 s)              PASS eco-layout (487 s)
    PASS sign-off (1063 s)           PASS eco-frozen (4 s)
    PASS scan-shift (2 s)            PASS eco-sign-off (1272 s)
    PASS reset-known (1 s)           PASS eco-equivalence (20 s)
    PASS clock (4 s)                 PASS eco-scan-shift (4 s)
    PASS utilization (6 s)           PASS eco-reset-known (1 s)
    PASS macros (0 s)                PASS eco-clock (5 s)
    PASS raster-loop (0 s)           PASS eco-utilization (8 s)
    PASS exceptions (14 s)           PASS eco-macros (0 s)
    PASS models (16 s)               PASS eco-timing (10 s)
    PASS abstract (4 s)              PASS eco-raster-loop (0 s)
    PASS units (1 s)                 PASS eco-exceptions (14 s)
                                     PASS eco-models (16 s)
                                     PASS eco-abstract (4 s)
                                     PASS eco-units (1 s)

    27 passed, 0 failed

Hand-off views
--------------

``make eco-handoff`` built the views of release 1.1 into
``build/eco/handoff/`` from the ECO database: ``siarnaq_adr.gds``,
``siarnaq_adr.lef``, the Liberty models ``siarnaq_adr_slow.lib``,
``_typ.lib``, ``_fast.lib`` of ``func`` and ``siarnaq_adr_shift_slow.lib``,
``_typ.lib``, ``_fast.lib`` of ``shift``, ``siarnaq_adr.v``,
``siarnaq_adr.spef``, ``func.sdc``, ``shift.sdc`` and ``pin_order.csv``.
``make handoff`` built the same views of release 1.0 into
``build/handoff/``. The model check's table, ``models_check.tsv``, stands
beside each set.

Not run
-------

- The kit's DRC with its extra rules is not part of ``make signoff``. It ran
  once on the GDS of release 1.1, from the same layout as this run, in
  configuration ``siarnaq_adr-selftest-drc``: 862 rules, no marker (run
  record ``eco-01``).
- The density rules on either GDS, which carries no fill. A filled copy of
  release 1.0 passed them in run ``fill-01``; the ECO's GDS was not filled.
- ``make eco-bench``, ``eco-bench-four-state``, ``eco-bench-engines2`` and
  ``eco-coverage``, and the four-state and two-engine runs of release 1.0,
  which CI runs at every landing (the first three) or which were run by hand
  (coverage). ``contention``, ``full_record``, ``record_phase`` and
  ``record_edges`` run there only.
- No layout at two engines.
