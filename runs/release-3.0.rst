release-3.0: siarnaq_adr, release 3.0
=====================================

:Commit: ec3a19c
:Command: ``SIGNOFF_ARGS=--release make signoff`` on a clean checkout with an
   empty ``build/`` and an empty ``HOME``, beside the locked limits
:Layouts: release 1.0 (``route-07``), rebuilt from the frozen files, the ECO of
   release 1.1 on it (``eco-01``), the tape-out ECO of release 1.2 on that
   (``tapeout-01``), the metal-only change of release 1.3 on that
   (``metalfix-01``), release 2.0 laid out again from synthesis
   (``lowpower-03``) and release 3.0 laid out again from synthesis on the
   outline and pins of the rebuilt release 2.0 (``fast-05``)
:Time: 229 min, of which the sign-off command took 16 min on release 1.0,
   18 min on release 1.1, 17 min on release 1.2, 21 min on release 1.3,
   21 min on release 2.0 and 23 min on release 3.0

Release 3.0 is commit ``ec3a19c``, whose design, flow and checks are those
of commit ``7f1bb79`` that signed off run ``fast-05``; the commits between
them add run records and README text. ``make signoff`` ran 121 steps: 120
passed and one failed, the sign-off of release 1.3 on its ``tool:`` row, as
in the release runs of 1.3 and 2.0. The steps of each release took 23 min
(1.0), 28 min (1.1), 37 min (1.2), 59 min (1.3), 43 min (2.0) and 38 min
(3.0).

The release 2.0 DEF is byte-identical to that of run ``lowpower-03`` and of
the release run of 2.0, and the release 3.0 DEF is byte-identical to that of
run ``fast-05``. The rebuilt release 1.2 GDS matched the committed digests
of the shipped masks on all 34 layers before the change of release 1.3
began. No digest of the DEFs of releases 1.0 to 1.3 was kept from the
release run of 2.0, so their byte identity with it was not checked; their
sign-off figures, wire length and cell area among them, matched
``runs/signoff.csv`` in the sign-off's ``record`` check. The digests of this
run, for the next one to compare with (sha256)::

    ee76dec89c60e2f0ef4cafcea807ca7c41bc191958ced5581e7f0ef13a0ee464  route/siarnaq_adr.def (1.0)
    8cfd53364d8bf3176d5af2c147b7c9fffe3afcc4a1779c5bd9b1a06ce234d8e4  eco/layout/siarnaq_adr.def (1.1)
    3f00a01eb8ca60272d4cc2c95faa7459c385eafdf16405e824219713098ae59d  tapeout/layout/siarnaq_adr.def (1.2)
    2538229b43f60677f0b1158460dda3887e21a774e1044a409bea1a6a097461a8  metalfix/layout/siarnaq_adr.def (1.3)
    e956faf6e2c1f48cabf10693459b57983c8e35e194f01f1020607d4f4cd7995e  lowpower/route/siarnaq_adr.def (2.0)
    ccef52a16c6b9aef241983ad2f9addca026ecd9123a0ad5b3cdc8a58f31f51cd  fast/route/siarnaq_adr.def (3.0)

Sign-off
--------

::

    SIGNOFF PASS siarnaq_adr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS siarnaq_adr-selftest: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS siarnaq_adr-tapeout: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL siarnaq_adr-metalfix (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels
            fail cells_added: 1 (at most 0) [open: tool: frozen counts
            u_regs.g_revision[0].u_bit.u_tie_hi as an added cell ...]
    SIGNOFF PASS siarnaq_adr-lowpower: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS siarnaq_adr-fast: 32 passed; not applicable: rebuilt, levels

Releases 1.0 to 1.2 and 2.0 passed with the figures of their records, each
``record`` check passing. Release 1.3 failed on its one ``tool:`` row alone,
with every other check and figure as in ``release-1.3``; the row was tried
again here with the same command (signoff 1.6d) and gave ``cells_added`` 1
as before. Release 3.0::

    PASS  slack        42 of 42 items passed, 158 s
    PASS  corners      12 of 12 items passed, 159 s
    PASS  crossings    11 of 11 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  gatesim      24 of 24 items passed, 243 s
    PASS  mutants      2 of 2 items passed, 273 s
            note: survivor 7 (all): ...adr_clock_gate.sv:10: ... inverted at pin CLK of
                  u_pyramid.g_level[9].u_level.u_clock_gate.u_cell
            note: survivor 12 (all): ...adr_sync.sv:14: u_cdc.u_snapshot_request_sync.sync_out is never reset
            note: survivor 18 (all): ...adr_engine.sv:236: g_engine[3].u_engine.access_address is never reset
    PASS  frozen       4 of 4 items passed, 280 s
    PASS  power        4 of 4 items passed, 361 s
    PASS  ir           2 of 2 items passed, 992 s
    PASS  lvs          11 of 11 items passed, 1111 s
    PASS  drc          3 of 3 items passed, 1217 s
    PASS  routing      6 of 6 items passed, 1322 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 51 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS siarnaq_adr-fast: 32 passed; not applicable: rebuilt, levels
    figures: ... bench_ingest_msps=1000 bench_selftest_cycles=10256 synth_cells=18130 ...
             power_mw=46.306 period_ns=8 setup_slack_ns=0.25193 hold_slack_ns=0.085424 ...

Every figure matched ``runs/signoff.csv`` (``fast-05``): 8.0 ns, 1,000 MS/s,
46.31 mW against the goal of 50.0 mW, setup +0.252 ns and hold +0.085 ns.
The mutant check caught 27 of 30 with the three survivors that the README
lists under Open, and the fault of review L1 was caught. The step
``fast-power`` split the power by unit and kind with the totals of the
design plan's table (registers 5.768, clock buffers 6.079, clock gates
0.476, macros 32.491, logic 1.491 mW).

Own checks
----------

::

    PASS layout (400 s)                  PASS metalfix-layout (890 s)
    PASS sign-off (942 s)                PASS metalfix-masks-selftest (224 s)
    PASS scan-shift (2 s)                FAIL metalfix-sign-off (1235 s)
    PASS reset-known (1 s)               PASS metalfix-equivalence (24 s)
    PASS clock (4 s)                     PASS metalfix-scan-shift (7 s)
    PASS utilization (7 s)               PASS metalfix-reset-known (1 s)
    PASS macros (0 s)                    PASS metalfix-clock (8 s)
    PASS raster-loop (0 s)               PASS metalfix-utilization (7 s)
    PASS exceptions (16 s)               PASS metalfix-macros (1 s)
    PASS models (18 s)                   PASS metalfix-timing (9 s)
    PASS abstract (5 s)                  PASS metalfix-raster-loop (0 s)
    PASS units (1 s)                     PASS metalfix-exceptions (14 s)
    PASS eco-layout (412 s)              PASS metalfix-models (16 s)
    PASS eco-frozen (3 s)                PASS metalfix-abstract (5 s)
    PASS eco-sign-off (1070 s)           PASS metalfix-cells (9 s)
    PASS eco-equivalence (20 s)          PASS metalfix-spares (9 s)
    PASS eco-scan-shift (4 s)            PASS metalfix-chains (9 s)
    PASS eco-reset-known (2 s)           PASS metalfix-revision (11 s)
    PASS eco-clock (4 s)                 PASS metalfix-bench (79 s)
    PASS eco-utilization (6 s)           PASS metalfix-two-engines (384 s)
    PASS eco-macros (0 s)                PASS metalfix-coverage (92 s)
    PASS eco-timing (9 s)                PASS metalfix-vectors (185 s)
    PASS eco-raster-loop (0 s)           PASS metalfix-function (136 s)
    PASS eco-exceptions (13 s)           PASS metalfix-four-state (200 s)
    PASS eco-models (14 s)               PASS lowpower-layout (367 s)
    PASS eco-abstract (4 s)              PASS lowpower-outline (2 s)
    PASS eco-units (1 s)                 PASS lowpower-sign-off (1230 s)
    PASS tapeout-layout (356 s)          ... 22 more lowpower steps, all PASS
    PASS tapeout-frozen (4 s)            PASS fast-layout (379 s)
    PASS tapeout-sign-off (1041 s)       PASS fast-outline (2 s)
    ... 18 more tapeout steps, all PASS  PASS fast-sign-off (1381 s)
    PASS eco-function (111 s)            ... 20 more fast steps, all PASS

    120 passed, 1 failed

The own checks of release 3.0 passed: the outline, ports, pins and pin order
against the rebuilt release 2.0 DEF (243 ports, 0 differ), equivalence, scan
shift, known outputs after reset, the clock at both corners, utilization,
the macros, slack and the raster loop, exceptions, the timing models (144
items), the abstract (241 of 241 signal pins routed), the units, 81 spare
groups within 138.3 um of every logic cell, 4,382 scan flip-flops on eight
chains, the revision's ties (0x30), and the worst path of each group
(``fast-groups``). Every run of releases 1.0 to 3.0 passed at 8.0 ns in
Verilator (``fast-bench``), four-state at two engines (``fast-two-engines``)
and under coverage (``fast-coverage``), 24 runs in all, with no listed
miss: the vectors for 8.0 ns come from the patched model, so the
``registers`` runs of releases 1.2 to 2.0 expect ``REVISION`` 0x30.

``make signoff`` took 229 min, against about four hours asked, and release
3.0's steps 38 min of it.

Hand-off views
--------------

``make fast-handoff`` built the views of release 3.0 into
``build/fast/handoff/`` from its database: ``siarnaq_adr.gds``,
``siarnaq_adr.lef``, the Liberty models of ``func`` and ``shift`` at the
slow, typical and fast corners, each written in a session with that corner
alone, ``siarnaq_adr.v``, ``siarnaq_adr.spef``, ``func.sdc``, ``shift.sdc``
and ``pin_order.csv``. The model check passed 144 items and the abstract was
placed in a new top with every signal pin routed. The views of releases 1.0
to 2.0 were built as before.

CI
--

``.ci/run`` passed on a clean clone of ``c8ec476``, the commit that adds
this record: 39 steps in 13 min 42 s.

Not run
-------

- The kit's DRC with its extra rules and the density rules on a filled copy
  are not part of ``make signoff``. They ran once on the GDS of release 3.0,
  from the same layout as this run (run record ``fast-05``): 862 rules and
  590 rules, no marker in either.
- ``lowpower/reset_start`` and ``metalfix/result_reset`` are outside the
  sign-off's twelve; they ran in ``make fast-bench`` and the four-state and
  two-engine steps.
- No layout at two engines.
