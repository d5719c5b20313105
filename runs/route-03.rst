route-03: first SIGNOFF PASS, and an SRAM clocked late
======================================================

:Commit: 4b8d159
:Command: ``make gds handoff power-sources``, ``signoff run
   signoff/siarnaq_adr.toml --record``, then the own checks of ``make
   signoff``

With every scan chain off the synchronizers' first stages, the sign-off
command passed every check in both modes at all three corners::

    PASS  crossings    6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS siarnaq_adr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack was +0.766 ns in ``func`` and +0.268 ns in ``shift`` at the slow
corner, and hold slack +0.071 ns at the fast one.

The project's own clock check failed on one macro::

    check_clock: u_pyramid.u_mem1.u_macro   clock 1.720 ns,  64 read registers from 1.719 ns, lead -0.001 ns
    check_clock: FAIL 1 SRAMs are clocked after their read registers

The plan lets a macro's clock arrive early but never late against its read
registers, since the read data has only about 1.2 ns after the SRAM's
clock-to-output. The tree builder balances the macros' clock pins like any
other sink, so a macro can land on either side of its read registers. The
clock stage now checks each macro after the tree is legalized and gives the
read registers of a macro that leads them by less than 0.1 ns a buffer on
their leaf nets, and it prices clock wires as the check does. The next run
(``route-04``) has every SRAM 0.145 ns or more ahead of its read registers.
