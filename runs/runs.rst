Runs
====

Each row is a layout run that decided something. Slacks are at the slow
corner in ``func`` mode, with 5% derates and the specification's
uncertainty. Runs before the clock tree use ideal clocks. The record of each
run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Die (mm2), utilization
   * - ``place-01.rst``
     - 27235c0
     - placement, ideal clocks
     - +1.112
     - 0
     - not timed
     - not routed
     - not routed
     - 3.754, 53%
   * - ``route-01.rst``
     - 6717ce5
     - GDS, sign-off FAIL (crossings, electrical, rtl, record)
     - +1.161
     - 0
     - +0.086
     - 0
     - 0
     - 3.754, 54.8%
   * - ``route-02.rst``
     - 5454e72
     - GDS, sign-off FAIL (crossings)
     - +1.100
     - 0
     - +0.066
     - 0
     - 0
     - 3.942, 52.0%
   * - ``route-03.rst``
     - 4b8d159
     - GDS, SIGNOFF PASS; own clock check FAIL (one SRAM late by 1 ps)
     - +0.766
     - 0
     - +0.071
     - 0
     - 0
     - 3.942, 51.9%
   * - ``route-04.rst``
     - 4934226
     - GDS, SIGNOFF PASS, own checks PASS
     - +0.904
     - 0
     - +0.074
     - 0
     - 0
     - 3.942, 51.9%
   * - ``route-05.rst``
     - 3115ef1
     - GDS, SIGNOFF PASS, own checks PASS; record-end fix
     - +1.284
     - 0
     - +0.102
     - 0
     - 0
     - 3.942, 52.0%
   * - ``route-06.rst``
     - 4335e49
     - GDS, SIGNOFF PASS, own checks PASS; pair writes at levels 5 to 9
     - +1.256
     - 0
     - +0.094
     - 0
     - 0
     - 3.942, 51.4%
   * - ``route-07.rst``
     - 9da086e
     - GDS, SIGNOFF PASS with the lock compared, own checks PASS;
       ``scan_en`` timed, one hold margin kept
     - +1.090
     - 0
     - +0.089
     - 0
     - 0
     - 3.942, 51.4%
   * - ``eco-01.rst``
     - 7947b47
     - release 1.1: the self-test as an ECO on ``route-07``, GDS, SIGNOFF
       PASS of ``siarnaq_adr-selftest`` after the bench's fault package was
       mended, own checks PASS
     - +0.344
     - 0
     - +0.055
     - 0
     - 0
     - 3.942, 52.4%
   * - ``tapeout-01.rst``
     - e8d9887
     - release 1.2: spares, revision, chains and decap as an ECO on
       ``eco-01``, GDS, SIGNOFF PASS of ``siarnaq_adr-tapeout`` after the
       read cones' repair margin and the bench's BIST bookkeeping were
       mended, own checks PASS
     - +0.344
     - 0
     - +0.055
     - 0
     - 0
     - 3.942, 52.9%
   * - ``metalfix-01.rst``
     - fe678fe
     - release 1.3: metal-only change on ``tapeout-01``, 41 pins moved, 28
       nets rerouted in Metal1 to Metal3, five masks changed, GDS, sign-off
       OPEN on one ``tool:`` row (cells_added), own checks PASS
     - +0.344
     - 0
     - +0.055
     - 0
     - 0
     - 3.942, 52.9%
   * - ``lowpower-01.rst``
     - ee3895a
     - release 2.0 from synthesis: spares with their gates, decap before
       routing, GDS, SIGNOFF PASS of ``siarnaq_adr-lowpower`` at 42.85 mW,
       but five branches unreachable behind the gates
     - +0.869
     - 0
     - +0.083
     - 0
     - 0
     - 3.942, 52.8%
   * - ``lowpower-02.rst``
     - c77a99f
     - release 2.0 with the dead load conditions taken out, GDS, sign-off
       FAIL on one port without its buffer
     - +0.714
     - 0
     - +0.060
     - 0
     - 0
     - 3.942, 52.7%
   * - ``lowpower-03.rst``
     - 985432c
     - release 2.0 with the port nets held after placement, GDS, SIGNOFF
       PASS at 42.59 mW, own checks PASS
     - +0.814
     - 0
     - +0.078
     - 0
     - 0
     - 3.942, 52.7%
   * - ``fast-01.rst``
     - 80e8756
     - release 2.0 RTL at 8.0 ns: placed, tree and routed; sign-off setup
       FAIL on the ``rl_ready`` port path
     - -0.067
     - -0.077
     - +0.089
     - 0
     - 0
     - 3.942, 53%
   * - ``fast-02.rst``
     - 2bc239d, port nets held after placement
     - setup margins of 0.2 ns; sign-off setup PASS, electrical FAIL on
       ``core_rst_n`` without its buffer
     - +0.197
     - 0
     - +0.089
     - 0
     - 0
     - 3.942, 53%
   * - ``fast-03.rst``
     - 2bc239d
     - port nets held from port buffering on; sign-off slack and electrical
       PASS; 1,586 hold buffers
     - +0.235
     - 0
     - +0.077
     - 0
     - 0
     - 3.942, 53%
   * - ``fast-04.rst``
     - 0441f61
     - chains stitched gate by gate, 822 hold buffers; whole sign-off FAIL on
       two scan inputs' antennas and the workload's name
     - +0.169
     - 0
     - +0.084
     - 0
     - 0
     - 3.942, 52.4%
   * - ``fast-05.rst``
     - 638a015
     - port buffers at their pins; GDS, SIGNOFF PASS of ``siarnaq_adr-fast``
       at 46.31 mW, own checks PASS; 1,037 hold buffers
     - +0.252
     - 0
     - +0.085
     - 0
     - 0
     - 3.942, 52.5%
   * - ``fix-01.rst``
     - f511ee4, with the crossing bound from the clock ``fabric_clk``
     - routed, not signed off; ``test_mode`` to the core registers' clears
     - -2.876 (after global routing)
     - -13,224
     - not timed
     - 0
     - not checked
     - 3.942, not checked
   * - ``fix-02.rst``
     - f511ee4
     - GDS, SIGNOFF PASS of ``siarnaq_adr-fix`` at 47.81 mW; ``u_mem0``'s
       byte mask toggling
     - +0.197
     - 0
     - +0.100
     - 0
     - 0
     - 3.942, 52.8%
   * - ``fix-03.rst``
     - e577e59
     - GDS, SIGNOFF PASS at 47.35 mW; own clock check FAIL (one SRAM lead
       +0.049 ns at the fast corner)
     - +0.186
     - 0
     - +0.088
     - 0
     - 0
     - 3.942, 52.9%
   * - ``fix-04.rst``
     - 4d41ceb
     - GDS, SIGNOFF PASS of ``siarnaq_adr-fix`` at 47.34 mW, own checks
       PASS; 960 hold buffers
     - +0.187
     - 0
     - +0.057
     - 0
     - 0
     - 3.942, 52.8%
   * - ``fix-05.rst``
     - the commit that adds the record
     - end write only while the mapper waits for the word; GDS, SIGNOFF PASS
       of ``siarnaq_adr-fix`` at 47.56 mW, own checks PASS; 927 hold buffers
     - +0.227
     - 0
     - +0.080
     - 0
     - 0
     - 3.942, 52.8%

The bench record ``metalfix-repro`` gives the runs that reproduced both
defects of release 1.2. The hand-off records ``abstract-02`` and ``models-02``
and the release records ``release-1.0`` to ``release-3.1`` stand beside these.
The release run of 1.1 (commit 0c75cb2) rebuilt both layouts with the figures
of ``route-07`` and ``eco-01``, and the release run of 1.2 (commit 0016d98)
rebuilt all three with those and the figures of ``tapeout-01``. The release
run of 1.3 (commit df2fcc0) rebuilt all four, the last with the figures of
``metalfix-01``. The release run of 2.0 (commit c92bf96) rebuilt all five,
the last with the figures of ``lowpower-03``. Runs ``fast-01`` to
``fast-05`` lay out release 3.0, and ``fast-05`` is its layout. The release
run of 3.0 (commit ec3a19c) rebuilt all six, the release 2.0 DEF
byte-identical to ``lowpower-03``'s and the release 3.0 DEF to ``fast-05``'s.
Runs ``fix-01`` to ``fix-05`` lay out release 3.1, and ``fix-05`` is its
layout. The release run of commit 91214af rebuilt all seven, every DEF
byte-identical to the release run of 3.0 and the release 3.1 DEF to
``fix-04``'s, and the release run of 3.1 (commit 973f7a2) rebuilt them
again, the release 3.1 DEF byte-identical to ``fix-05``'s. The record ``retimed-01`` gives the registers that synthesis moved in
each release, from partial runs of the sign-off's ``equiv`` and ``rtl``
checks.
