release-3.1: siarnaq_adr, release 3.1
=====================================

:Commit: 973f7a2
:Command: ``SIGNOFF_ARGS=--release make signoff`` on a clean checkout with an
   empty ``build/`` and an empty ``HOME``, beside the locked limits
:Layouts: releases 1.0 to 3.0 as in ``release-3.0``, and release 3.1 laid out
   again from synthesis on the outline and pins of the rebuilt release 3.0
   (``fix-05``)
:Time: 108 min, of which the sign-off command took 6 to 8 min for each of
   the seven configurations

Release 3.1 is commit ``973f7a2``, whose end write is taken only while the
mapper waits for the record's last word (run ``fix-05``). It replaces the
release commit ``91214af``, whose release run this record held before.
``make signoff`` ran 148 steps: 147 passed and one failed, the sign-off of
release 1.3 on its ``tool:`` row, as in every release run since 1.3, with
signoff 1.6d.

The DEFs of releases 1.0 to 3.0 are byte-identical to those of the release
runs of 3.0 and of ``91214af``, and the release 3.1 DEF to that of run
``fix-05``. The rebuilt release 1.2 GDS matched the committed digests of
the shipped masks on all 34 layers. The digests of this run (sha256)::

    ee76dec89c60e2f0ef4cafcea807ca7c41bc191958ced5581e7f0ef13a0ee464  route/siarnaq_adr.def (1.0)
    8cfd53364d8bf3176d5af2c147b7c9fffe3afcc4a1779c5bd9b1a06ce234d8e4  eco/layout/siarnaq_adr.def (1.1)
    3f00a01eb8ca60272d4cc2c95faa7459c385eafdf16405e824219713098ae59d  tapeout/layout/siarnaq_adr.def (1.2)
    2538229b43f60677f0b1158460dda3887e21a774e1044a409bea1a6a097461a8  metalfix/layout/siarnaq_adr.def (1.3)
    e956faf6e2c1f48cabf10693459b57983c8e35e194f01f1020607d4f4cd7995e  lowpower/route/siarnaq_adr.def (2.0)
    ccef52a16c6b9aef241983ad2f9addca026ecd9123a0ad5b3cdc8a58f31f51cd  fast/route/siarnaq_adr.def (3.0)
    4404d22fff4e70d434b89f4d4eac97cbca7b605250016cbe7a2993f8e21d8cf6  fix/route/siarnaq_adr.def (3.1)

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
    SIGNOFF PASS siarnaq_adr-fix: 32 passed; not applicable: rebuilt, levels

Every configuration ran its ``equiv`` and ``rtl`` checks with the retimed
registers of ``retimed-01``: the FIFO's and the link's last flags in
releases 1.0 to 1.3, none from release 2.0 on, and both checks passed in all
seven. Every ``record`` check passed. Release 3.1::

    PASS  equiv        6 of 6 items passed, 57 s
    PASS  crossings    11 of 11 items passed, 62 s
    PASS  frozen       4 of 4 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  rtl          6 of 6 items passed, 113 s
    PASS  mutants      2 of 2 items passed, 168 s
            note: survivor 8 (all): ...adr_clock_gate.sv:10: ... inverted at pin CLK of
                  u_pyramid.g_level[9].u_level.u_clock_gate.u_cell
            note: survivor 12 (all): ...adr_sync.sv:14: u_cdc.u_snapshot_request_sync.sync_out is never reset
            note: survivor 91 (control): ...adr_mapper.sv:549: 'check_here[0] || end_written' stuck at 0,
                  in the logic of u_mapper.present_bump
    PASS  power        4 of 4 items passed, 183 s
    PASS  drc          3 of 3 items passed, 422 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 23 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS siarnaq_adr-fix: 32 passed; not applicable: rebuilt, levels
    figures: ... synth_cells=18510 ... power_mw=47.561 period_ns=8 setup_slack_ns=0.22657
             hold_slack_ns=0.079945 ...

Every figure matched ``runs/signoff.csv`` (``fix-05``).

Own checks
----------

Release 3.1's 24 steps passed: the layout and its views, the sign-off, the
power by unit, the outline, ports, pins and pin order against the rebuilt
release 3.0 DEF, equivalence, scan shift, known outputs after reset, the
clock at both corners, utilization, the macros, slack and the raster loop,
exceptions, the timing models, the abstract, the units, the spare groups,
the chains, the revision's ties (0x31), every run of releases 1.0 to 3.1 in
Verilator and at two engines, coverage, the worst path of each group, and
both crossing benches in the simulator and in Verilator. Release 3.0's
vectors, function and four-state runs, which CI now leaves to this run,
passed as well.
