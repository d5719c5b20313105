release-2.0: siarnaq_adr, release 2.0
=====================================

:Commit: c92bf96
:Command: ``SIGNOFF_ARGS=--release make signoff`` on a clean checkout with an
   empty ``build/`` and an empty ``HOME``, beside the locked limits
:Layouts: release 1.0 (``route-07``), rebuilt from the frozen files, the ECO of
   release 1.1 on it (``eco-01``), the tape-out ECO of release 1.2 on that
   (``tapeout-01``), the metal-only change of release 1.3 on that
   (``metalfix-01``), and release 2.0 laid out again from synthesis
   (``lowpower-03``)
:Time: 186 min, of which the sign-off command took 20 min on release 1.0,
   22 min on release 1.1, 19 min on release 1.2, 19 min on release 1.3 and
   21 min on release 2.0

Release 2.0 is commit ``c92bf96``. ``make signoff`` ran 95 steps:
94 passed and one failed, the sign-off of release 1.3 on its ``tool:``
row, as in the release run of 1.3. Later commits add the results of the
extra-rule DRC and of the density rules on the release 2.0 GDS to the run
record ``lowpower-03``, README notes, and this record. None of them changes
the design, the flow of any layout or a check.

The rebuilt DEFs of releases 1.0, 1.1, 1.2 and 1.3 are byte-identical to
those of the release run of 1.3, the rebuilt release 1.2 GDS matched the
committed digests of the shipped masks on all 34 layers, and the release 2.0
DEF is byte-identical to that of run ``lowpower-03``.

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

Releases 1.0 to 1.2 passed with the figures of ``release-1.2``, and release
1.3 failed on its one ``tool:`` row alone with every other check and figure
as in ``release-1.3``. Release 2.0::

    PASS  electrical   19 of 19 items passed, 151 s
    PASS  slack        42 of 42 items passed, 158 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 262 s
    PASS  frozen       4 of 4 items passed, 292 s
    PASS  power        4 of 4 items passed, 309 s
    PASS  drc          3 of 3 items passed, 1221 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 52 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS siarnaq_adr-lowpower: 32 passed; not applicable: rebuilt, levels
    figures: ... synth_cells=17883 ... power_mw=42.591 period_ns=8.695 setup_slack_ns=0.81414 hold_slack_ns=0.078268 ...

Every figure matched ``runs/signoff.csv`` (``lowpower-03``), the power is
42.59 mW against the goal of 50.0 mW, and the fault of review L1 was caught.
The step ``lowpower-power`` split it by unit and kind with the same totals
of each kind as the design plan's table of ``lowpower-03`` (registers 5.333,
clock buffers 5.569, clock gates 0.447, macros 29.895, logic 1.346 mW).

Own checks
----------

::

    PASS layout (390 s)
    PASS sign-off (1227 s)
    PASS scan-shift (2 s)
    PASS reset-known (1 s)
    PASS clock (5 s)
    PASS utilization (8 s)
    PASS macros (1 s)
    PASS raster-loop (0 s)
    PASS exceptions (13 s)
    PASS models (15 s)
    PASS abstract (4 s)
    PASS units (0 s)
    PASS eco-layout (426 s)
    PASS eco-frozen (4 s)
    PASS eco-sign-off (1295 s)
    PASS eco-equivalence (24 s)
    PASS eco-scan-shift (5 s)
    PASS eco-reset-known (1 s)
    PASS eco-clock (6 s)
    PASS eco-utilization (8 s)
    PASS eco-macros (0 s)
    PASS eco-timing (12 s)
    PASS eco-raster-loop (0 s)
    PASS eco-exceptions (17 s)
    PASS eco-models (18 s)
    PASS eco-abstract (6 s)
    PASS eco-units (0 s)
    PASS tapeout-layout (436 s)
    PASS tapeout-frozen (4 s)
    PASS tapeout-sign-off (1145 s)
    PASS tapeout-equivalence (24 s)
    PASS tapeout-scan-shift (4 s)
    PASS tapeout-reset-known (2 s)
    PASS tapeout-clock (5 s)
    PASS tapeout-utilization (7 s)
    PASS tapeout-macros (0 s)
    PASS tapeout-timing (7 s)
    PASS tapeout-raster-loop (0 s)
    PASS tapeout-exceptions (15 s)
    PASS tapeout-models (16 s)
    PASS tapeout-abstract (4 s)
    PASS tapeout-units (0 s)
    PASS tapeout-spares (7 s)
    PASS tapeout-chains (6 s)
    PASS tapeout-revision (9 s)
    PASS tapeout-two-engines (305 s)
    PASS eco-function (108 s)
    PASS tapeout-vectors (144 s)
    PASS tapeout-four-state (123 s)
    PASS metalfix-layout (631 s)
    PASS metalfix-masks-selftest (166 s)
    FAIL metalfix-sign-off (1151 s)
    PASS metalfix-equivalence (21 s)
    PASS metalfix-scan-shift (7 s)
    PASS metalfix-reset-known (1 s)
    PASS metalfix-clock (7 s)
    PASS metalfix-utilization (7 s)
    PASS metalfix-macros (0 s)
    PASS metalfix-timing (9 s)
    PASS metalfix-raster-loop (0 s)
    PASS metalfix-exceptions (14 s)
    PASS metalfix-models (16 s)
    PASS metalfix-abstract (4 s)
    PASS metalfix-cells (10 s)
    PASS metalfix-spares (8 s)
    PASS metalfix-chains (8 s)
    PASS metalfix-revision (10 s)
    PASS metalfix-bench (67 s)
    PASS metalfix-two-engines (339 s)
    PASS metalfix-coverage (77 s)
    PASS metalfix-vectors (135 s)
    PASS metalfix-function (127 s)
    PASS metalfix-four-state (186 s)
    PASS lowpower-layout (360 s)
    PASS lowpower-outline (3 s)
    PASS lowpower-sign-off (1281 s)
    PASS lowpower-power (3 s)
    PASS lowpower-equivalence (7 s)
    PASS lowpower-scan-shift (3 s)
    PASS lowpower-reset-known (1 s)
    PASS lowpower-clock (5 s)
    PASS lowpower-utilization (6 s)
    PASS lowpower-macros (0 s)
    PASS lowpower-timing (6 s)
    PASS lowpower-raster-loop (0 s)
    PASS lowpower-exceptions (13 s)
    PASS lowpower-models (16 s)
    PASS lowpower-abstract (4 s)
    PASS lowpower-units (0 s)
    PASS lowpower-spares (4 s)
    PASS lowpower-chains (5 s)
    PASS lowpower-revision (6 s)
    PASS lowpower-bench (102 s)
    PASS lowpower-two-engines (367 s)
    PASS lowpower-coverage (135 s)

    94 passed, 1 failed

The own checks of release 2.0 passed: the outline, ports, pins and pin order
against the rebuilt release 1.3 DEF, equivalence, scan shift, known outputs
after reset, the clock (insertion 2.079 ns, skew 0.409 ns, least SRAM lead
+0.088 ns), utilization, the macros, slack and the raster loop, exceptions,
the timing models (144 items), the abstract, the units, 85 spare groups
within 142.6 um of every logic cell, the chains and the revision's ties
(0x20). Every run of releases 1.0 to 2.0 passed in Verilator
(``lowpower-bench``), four-state at two engines (``lowpower-two-engines``) and
under coverage (``lowpower-coverage``), with ``tapeout/registers`` and
``metalfix/registers`` failing at their nine ``REVISION`` reads alone, as
listed; CI runs them four-state at four engines.

``make signoff`` took 186 min, against about three and a half hours, and
release 2.0's steps 39 min of it.

Hand-off views
--------------

``make lowpower-handoff`` built the views of release 2.0 into
``build/lowpower/handoff/`` from its database: ``siarnaq_adr.gds``,
``siarnaq_adr.lef``, the Liberty models of ``func`` and ``shift`` at the
slow, typical and fast corners, ``siarnaq_adr.v``, ``siarnaq_adr.spef``,
``func.sdc``, ``shift.sdc`` and ``pin_order.csv``. The model check passed 144
items and the abstract was placed in a new top with every signal pin routed.
The views of releases 1.0 to 1.3 were built as before.

CI
--

``.ci/run`` passed on a clean clone of ``c92bf96``: 34 steps in 17 min 13 s,
while this run shared the machine.

Not run
-------

- The kit's DRC with its extra rules and the density rules on a filled copy
  are not part of ``make signoff``. They ran once on the GDS of release 2.0,
  from the same layout as this run (run record ``lowpower-03``): 862 rules and
  590 rules, no marker in either.
- ``lowpower/reset_start`` and ``metalfix/result_reset`` are outside the
  sign-off's twelve; they ran in ``make lowpower-bench``, the four-state and
  two-engine steps.
- No layout at two engines.
