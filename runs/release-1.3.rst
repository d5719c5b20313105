release-1.3: siarnaq_adr, release 1.3
=====================================

:Commit: df2fcc0
:Command: ``SIGNOFF_ARGS=--release make signoff`` on a clean checkout with an
   empty ``build/`` and an empty ``HOME``, beside the locked limits
:Layouts: release 1.0 (``route-07``), rebuilt from the frozen files, the ECO of
   release 1.1 on it (``eco-01``), the tape-out ECO of release 1.2 on that
   (``tapeout-01``), and the metal-only change of release 1.3 on that
   (``metalfix-01``)
:Time: 147 min, of which the sign-off command took 17 min on release 1.0,
   19 min on release 1.1, 20 min on release 1.2 and 21 min on release 1.3

Release 1.3 is commit ``df2fcc0``. ``make signoff`` ran 70 steps: 68 passed
and two failed, the sign-off of release 1.3 on its one ``tool:`` row and the
release 1.2 vectors check, which this release had newly moved into ``make
signoff``. Later commits add the results of the extra-rule DRC and of the
density rules to the run record ``metalfix-01`` (``0ee636a``), mend that
vectors check (``fde4809``), and add this record and name the commit in the
README. None of them changes the design, the flow of any layout or a check of
release 1.3.

``make signoff`` rebuilt release 1.0 from synthesis to GDS, applied the ECOs of
releases 1.1 and 1.2 and the metal-only change of release 1.3, built the
hand-off views of each, and ran the sign-off command on each layout with
``--release`` and the own checks. The rebuilt release 1.2 DEF is
byte-identical to that of the release run of 1.2, its GDS matched the
committed digests of the shipped masks on all 34 layers before the change
began, and the release 1.3 DEF is byte-identical to that of run
``metalfix-01``. The release 1.3 GDS differs from the shipped masks in
Metal1, Via1, Metal2, Via2 and Metal3 alone.

Sign-off of releases 1.0 to 1.2
-------------------------------

::

    SIGNOFF PASS siarnaq_adr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS siarnaq_adr-selftest: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS siarnaq_adr-tapeout: 31 passed; not applicable: rebuilt, levels, faults

All three with the figures of ``release-1.2``.

Sign-off of release 1.3
-----------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        16 of 16 items passed, 30 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  antenna      1 of 1 items passed, 80 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  parasitics   3 of 3 items passed, 138 s
    PASS  electrical   19 of 19 items passed, 142 s
    PASS  slack        42 of 42 items passed, 148 s
    PASS  corners      12 of 12 items passed, 150 s
    PASS  crossings    11 of 11 items passed, 157 s
    PASS  macros       11 of 11 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  mutants      2 of 2 items passed, 234 s
    PASS  gatesim      24 of 24 items passed, 246 s
    PASS  constrained  19 of 19 items passed, 264 s
    PASS  clocks       16 of 16 items passed, 264 s
    PASS  exceptions   3 of 3 items passed, 264 s
    PASS  sdc          23 of 23 items passed, 266 s
    PASS  frozen       12 of 12 items passed, 293 s
    PASS  rtl          6 of 6 items passed, 317 s
    PASS  power        4 of 4 items passed, 318 s
    PASS  equiv        6 of 6 items passed, 779 s
    PASS  routing      6 of 6 items passed, 833 s
    PASS  ir           2 of 2 items passed, 1008 s
    PASS  lvs          11 of 11 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 1226 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        10 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 54 s
    PASS  record       20 of 20 items passed, 0 s
    FAIL metalfix-sign-off (1285 s)
            fail cells_added: 1 (at most 0) [open: tool: frozen counts
            u_regs.g_revision[0].u_bit.u_tie_hi as an added cell ...]
    SIGNOFF FAIL siarnaq_adr-metalfix (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels
    figures: bench_tile_cycles=1055 bench_step_cycles=9 bench_dropped_beats=0 bench_ingest_msps=920
             bench_selftest_cycles=10256 synth_cells=21290 die_area_um2=3.9419e+06 cell_area_um2=5.3209e+05
             wire_length_um=1.9787e+06 power_mw=56.74 setup_slack_ns=0.34387 hold_slack_ns=0.054607
             timed_endpoints=33163 exceptions=15 excepted_endpoints=13347

Every check passed, every figure matched ``runs/signoff.csv``, both faults
were caught and 28 of 30 mutants, and every goal was met but
``cells_added``. The command counts the tie-high of revision bit 0 as added
because it had no connected pin in release 1.2; its placement and base-layer
comparisons find no change. The row stands in ``signoff/pending`` with a
``tool:`` reason. Without ``--release`` the verdict is SIGNOFF OPEN, and with
it the row fails the release. ``make metalfix-cells-check`` stands in and
passed in this run: all 132,236 cells of release 1.2 stand in release 1.3
unchanged.

Own checks
----------

::

    PASS layout (310 s)
    PASS sign-off (1010 s)
    PASS scan-shift (2 s)
    PASS reset-known (1 s)
    PASS clock (4 s)
    PASS utilization (7 s)
    PASS macros (0 s)
    PASS raster-loop (0 s)
    PASS exceptions (13 s)
    PASS models (15 s)
    PASS abstract (5 s)
    PASS units (1 s)
    PASS eco-layout (459 s)
    PASS eco-frozen (3 s)
    PASS eco-sign-off (1160 s)
    PASS eco-equivalence (22 s)
    PASS eco-scan-shift (4 s)
    PASS eco-reset-known (2 s)
    PASS eco-clock (4 s)
    PASS eco-utilization (9 s)
    PASS eco-macros (0 s)
    PASS eco-timing (10 s)
    PASS eco-raster-loop (0 s)
    PASS eco-exceptions (15 s)
    PASS eco-models (17 s)
    PASS eco-abstract (5 s)
    PASS eco-units (0 s)
    PASS tapeout-layout (375 s)
    PASS tapeout-frozen (5 s)
    PASS tapeout-sign-off (1216 s)
    PASS tapeout-equivalence (21 s)
    PASS tapeout-scan-shift (5 s)
    PASS tapeout-reset-known (1 s)
    PASS tapeout-clock (6 s)
    PASS tapeout-utilization (8 s)
    PASS tapeout-macros (0 s)
    PASS tapeout-timing (8 s)
    PASS tapeout-raster-loop (1 s)
    PASS tapeout-exceptions (17 s)
    PASS tapeout-models (18 s)
    PASS tapeout-abstract (5 s)
    PASS tapeout-units (0 s)
    PASS tapeout-spares (7 s)
    PASS tapeout-chains (7 s)
    PASS tapeout-revision (10 s)
    PASS tapeout-two-engines (428 s)
    PASS eco-function (132 s)
    FAIL tapeout-vectors (245 s)
    PASS tapeout-four-state (182 s)
    PASS metalfix-layout (816 s)
    PASS metalfix-masks-selftest (201 s)
    FAIL metalfix-sign-off (1285 s)
    PASS metalfix-equivalence (20 s)
    PASS metalfix-scan-shift (6 s)
    PASS metalfix-reset-known (1 s)
    PASS metalfix-clock (7 s)
    PASS metalfix-utilization (6 s)
    PASS metalfix-macros (0 s)
    PASS metalfix-timing (9 s)
    PASS metalfix-raster-loop (0 s)
    PASS metalfix-exceptions (14 s)
    PASS metalfix-models (15 s)
    PASS metalfix-abstract (4 s)
    PASS metalfix-cells (9 s)
    PASS metalfix-spares (9 s)
    PASS metalfix-chains (9 s)
    PASS metalfix-revision (9 s)
    PASS metalfix-bench (63 s)
    PASS metalfix-two-engines (463 s)
    PASS metalfix-coverage (97 s)

    68 passed, 2 failed

``tapeout-vectors`` failed because the release 1.2 check compared the whole
of ``tests/cases`` with the 1.2 model, which cannot write the 1.3 suite:

::

    comparing tests/cases with the release 1.2 model
    Only in tests/cases: metalfix

Commit ``fde4809`` leaves the later suites out of that comparison. Run again
in this run's tree at that commit, the step passed (``tests/cases matches the
release 1.2 model``, 3 min 25 s). ``metalfix-vectors`` in CI regenerates
every vector of every release with the 1.3 model, 1.2's included.

The clock check of release 1.3 gave 1.996 ns of insertion delay and 0.508 ns
of skew over every sink, as release 1.2. Eleven spares are used and the rest
reach every logic cell within 142.7 um, the chains pass as release 1.2 cut
them, and the revision's ties give 0x13. Every run of releases 1.0 to 1.3
passed in Verilator (``metalfix-bench``) and four-state at two engines
(``metalfix-two-engines``), with ``tapeout/registers`` failing at its nine
``REVISION`` reads alone, as listed; CI runs them four-state at four
engines.

Hand-off views
--------------

``make metalfix-handoff`` built the views of release 1.3 into
``build/metalfix/handoff/`` from its database: ``siarnaq_adr.gds``,
``siarnaq_adr.lef``, the Liberty models of ``func`` and ``shift`` at the
slow, typical and fast corners, ``siarnaq_adr.v``, ``siarnaq_adr.spef``,
``func.sdc``, ``shift.sdc`` and ``pin_order.csv``. The model check passed 144
items and the abstract was placed in a new top with every signal pin routed.
The views of releases 1.0 to 1.2 were built as before.

CI
--

``.ci/run`` passed on a clean clone of ``fe678fe``, which differs from
``df2fcc0`` in the README and the run records alone: 29 steps in 14 min 44 s
while a sign-off run and the extra-rule DRC shared the machine.

Not run
-------

- The kit's DRC with its extra rules and the density rules on a filled copy
  are not part of ``make signoff``. They ran once on the GDS of release 1.3,
  from the same layout as this run (run record ``metalfix-01``): 862 rules and
  590 rules, no marker in either.
- ``metalfix/result_reset`` is outside the sign-off's twelve; it ran in
  ``make metalfix-bench``, the four-state and two-engine steps above, and the
  sign-off's M1 fault.
- No layout at two engines.
