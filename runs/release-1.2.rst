release-1.2: siarnaq_adr, release 1.2
=====================================

:Commit: 0016d98
:Command: ``SIGNOFF_ARGS=--release make signoff`` on a clean checkout with an
   empty ``build/`` and an empty ``HOME``, beside the locked limits
:Layouts: release 1.0 (``route-07``), rebuilt from the frozen files, the ECO of
   release 1.1 on it (``eco-01``), and the tape-out ECO of release 1.2 on that
   (``tapeout-01``)
:Time: 95 min, of which the sign-off command took 22 min on release 1.0,
   21 min on release 1.1 and 18 min on release 1.2

Release 1.2 is commit ``0016d98``. A later commit adds this record, names the
commit in the README and adds the results of the extra-rule DRC and of the
density rules to the run record ``tapeout-01``, and changes no design, flow or
check file.

``make signoff`` rebuilt release 1.0 from synthesis to GDS and its hand-off
views, applied the ECO of release 1.1 and then the tape-out ECO of release
1.2, built the hand-off views of each, and ran the sign-off command on each
layout with ``--release`` and the own checks. All three sign-off runs
compared the lock, matched every figure of ``runs/signoff.csv`` and found
nothing open. Each ECO came out with the change list that its ``[frozen]``
table holds, and the tape-out layout's DEF is byte-identical to that of run
``tapeout-01``.

Sign-off of releases 1.0 and 1.1
--------------------------------

::

    SIGNOFF PASS siarnaq_adr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS siarnaq_adr-selftest: 31 passed; not applicable: rebuilt, levels, faults

Both with the figures of ``release-1.1``.

Sign-off of release 1.2
-----------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        16 of 16 items passed, 29 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  antenna      1 of 1 items passed, 79 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  parasitics   3 of 3 items passed, 128 s
    PASS  electrical   19 of 19 items passed, 132 s
    PASS  slack        42 of 42 items passed, 138 s
    PASS  corners      12 of 12 items passed, 143 s
    PASS  crossings    11 of 11 items passed, 148 s
    PASS  macros       11 of 11 items passed, 168 s
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  gatesim      24 of 24 items passed, 236 s
    PASS  mutants      2 of 2 items passed, 236 s
    PASS  clocks       16 of 16 items passed, 239 s
    PASS  constrained  19 of 19 items passed, 239 s
    PASS  exceptions   3 of 3 items passed, 240 s
    PASS  sdc          23 of 23 items passed, 241 s
    PASS  frozen       7 of 7 items passed, 263 s
    PASS  power        4 of 4 items passed, 328 s
    PASS  rtl          6 of 6 items passed, 454 s
    PASS  equiv        6 of 6 items passed, 660 s
    PASS  routing      6 of 6 items passed, 686 s
    PASS  ir           2 of 2 items passed, 856 s
    PASS  lvs          11 of 11 items passed, 981 s
    PASS  drc          3 of 3 items passed, 1079 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS siarnaq_adr-tapeout: 31 passed; not applicable: rebuilt, levels, faults
    figures: bench_tile_cycles=1055 bench_step_cycles=9 bench_dropped_beats=0 bench_ingest_msps=920
             bench_selftest_cycles=10256 synth_cells=21282 die_area_um2=3.9419e+06 cell_area_um2=5.3209e+05
             wire_length_um=1.9775e+06 power_mw=56.739 setup_slack_ns=0.34387 hold_slack_ns=0.054607
             timed_endpoints=33182 exceptions=15 excepted_endpoints=13365

Own checks
----------

::

    PASS layout (704 s)           PASS eco-layout (481 s)          PASS tapeout-layout (302 s)
    PASS sign-off (1305 s)        PASS eco-frozen (4 s)            PASS tapeout-frozen (4 s)
    PASS scan-shift (3 s)         PASS eco-sign-off (1253 s)       PASS tapeout-sign-off (1085 s)
    PASS reset-known (2 s)        PASS eco-equivalence (22 s)      PASS tapeout-equivalence (21 s)
    PASS clock (6 s)              PASS eco-scan-shift (5 s)        PASS tapeout-scan-shift (4 s)
    PASS utilization (7 s)        PASS eco-reset-known (2 s)       PASS tapeout-reset-known (1 s)
    PASS macros (1 s)             PASS eco-clock (5 s)             PASS tapeout-clock (5 s)
    PASS raster-loop (0 s)        PASS eco-utilization (8 s)       PASS tapeout-utilization (6 s)
    PASS exceptions (24 s)        PASS eco-macros (1 s)            PASS tapeout-macros (0 s)
    PASS models (21 s)            PASS eco-timing (10 s)           PASS tapeout-timing (6 s)
    PASS abstract (4 s)           PASS eco-raster-loop (1 s)       PASS tapeout-raster-loop (1 s)
    PASS units (1 s)              PASS eco-exceptions (14 s)       PASS tapeout-exceptions (13 s)
                                  PASS eco-models (15 s)           PASS tapeout-models (15 s)
                                  PASS eco-abstract (3 s)          PASS tapeout-abstract (5 s)
                                  PASS eco-units (1 s)             PASS tapeout-units (1 s)
                                                                   PASS tapeout-spares (6 s)
                                                                   PASS tapeout-chains (8 s)
                                                                   PASS tapeout-revision (9 s)
                                                                   PASS tapeout-two-engines (333 s)

    46 passed, 0 failed

The clock check of release 1.2 gave 1.996 ns of insertion delay and 0.508 ns
of skew over 4,245 sinks, with SRAM clock leads of +0.078 to +0.307 ns. The
spare groups reach every logic cell within 142.7 um, the chains hold 586 or
587 registers (277 on ``fabric_clk``), the revision's ties give 0x12, and the
two-engine runs of release 1.2 pass four-state.

Hand-off views
--------------

``make tapeout-handoff`` built the views of release 1.2 into
``build/tapeout/handoff/`` from the tape-out database: ``siarnaq_adr.gds``,
``siarnaq_adr.lef``, the Liberty models ``siarnaq_adr_slow.lib``,
``_typ.lib``, ``_fast.lib`` of ``func`` and ``siarnaq_adr_shift_slow.lib``,
``_typ.lib``, ``_fast.lib`` of ``shift``, ``siarnaq_adr.v``,
``siarnaq_adr.spef``, ``func.sdc``, ``shift.sdc`` and ``pin_order.csv``. The
model check passed 144 items and the abstract was placed in a new top with
every signal pin routed. The views of releases 1.0 and 1.1 were built as in
``release-1.1``.

CI
--

``.ci/run`` passed on a clean clone of ``0016d98``, 25 steps in 24 min 52 s
while this run shared the machine.

Not run
-------

- The kit's DRC with its extra rules and the density rules on a filled copy
  are not part of ``make signoff``. They ran once on the GDS of release 1.2,
  from the same layout as this run (run record ``tapeout-01``): 862 rules and
  590 rules, no marker in either.
- ``make tapeout-coverage`` and ``make tapeout-cases-check`` were run by hand
  and in CI; the runs ``gaps``, ``selftest/registers`` and ``tapeout/faults``
  are outside the sign-off's twelve and run in ``make tapeout-bench``, CI's
  four-state runs and the two-engine step above.
- No layout at two engines.
