metalfix-repro: the release 1.3 runs on the sources of 1.2 and of 1.3
=====================================================================

:Commit: f03bad9 with ``eco/metalfix/rtl.patch`` and ``eco/metalfix/tb.patch``
   in the working tree
:Release 1.2 sources: ``build/metalfix/repro/src``, the frozen files with
   ``eco/rtl.patch``, ``eco/tb.patch``, ``eco/tapeout/rtl.patch``,
   ``eco/tapeout/tb.patch`` and ``eco/metalfix/tb.patch``, but not
   ``eco/metalfix/rtl.patch``
:Release 1.3 sources: ``build/metalfix/src`` as ``make metalfix-src`` writes it
:Command: Verilator with the flags of ``make metalfix-bench`` on each copy,
   then ``run_tests.sh`` on ``registers result_reset`` with ``+suite=metalfix``

Both defects of release 1.2 lie outside every run of 1.2, so the two new runs
were first built on a copy of the 1.2 sources with only the bench patch of
1.3. Each must fail there at the read that shows its defect, and not only at
``REVISION``.

Self-test result under a core reset
-----------------------------------

A failing march sets ``done`` in the core. When ``core_rst_n`` falls after the
fabric's first synchronizer stage has taken ``done`` and before the load edge,
the reset of 1.2 clears the ten ``march_fail`` flags at once, the fabric loads
zeros, and ``SELFTEST_RESULT`` reads 0x0000_0001 (DONE without FAIL) until the
next ``START``. In 1.3 the flags have no reset and clear only when the next
march begins.

``metalfix/result_reset`` measures the end of an unreset failing march as the
fabric cycle of the first read that shows DONE (8,916 fabric cycles after the
write of ``START``). It then runs ten failing marches, each with a fault in
another macro, and places one core reset of three fabric cycles in each
fabric cycle from 7 before that end to 2 after it. ``SELFTEST_RESULT`` is read
in every fabric cycle from the middle of each march to its end, and each read
must give 0 or the full failing result. On 1.2 the sweep reached the window
at offsets -2 and -1:

.. code-block:: text

   core reset at fabric cycle 65387, 8914 after the write of START, -2 from the measured end
   ERROR cycle 75204: read 4220 of 044 gave 00000001 at fabric cycle 65390, expected 0 or 00400003 under mask 03ff0003
   388 of 4607 reads wrong, the last 00000001
   core reset at fabric cycle 74695, 8915 after the write of START, -1 from the measured end
   ERROR cycle 85908: read 4220 of 044 gave 00000001 at fabric cycle 74697, expected 0 or 00800003 under mask 03ff0003
   388 of 4607 reads wrong, the last 00000001
   core resets: 3 kept the result, 5 left it at 0, 2 gave a wrong read
   BENCH FAIL

On 1.3 the same two resets keep the result, and the sweep straddles the load:

.. code-block:: text

   core reset at -3 from the measured end left the result at 0
   core reset at -2 from the measured end kept the result
   core resets: 5 kept the result, 5 left it at 0, 0 gave a wrong read
   BENCH PASS

A first sweep from -12 to +6 showed the wrong reads at offsets -3 to -1 on
1.2, and the measured end moved between 8,916 and 8,917 fabric cycles from
one march to the next.

STEP clamp
----------

Release 1.2 clamps ``STEP`` on the whole written word, so a write with any of
bits 31:26 set stores 0x0200_0000. Release 1.3 clamps on bits 25:0, as the
model does. ``metalfix/registers`` repeats the checks of
``tapeout/registers`` with ``REVISION`` at 0x13 and then writes ``STEP`` with
0x0400_0000, 0xFC00_0100 and 0xFFFF_FFFF. On 1.2 it failed at its nine
``REVISION`` reads, as expected, and at five ``STEP`` read-backs:

.. code-block:: text

   ERROR cycle 7222: read of 050 gave 00000012, expected 00000013 under mask ffffffff
   ERROR cycle 7261: read of 01c gave 02000000, expected 00000000 under mask ffffffff
   ERROR cycle 7267: read of 01c gave 02000000, expected 00000100 under mask ffffffff
   ERROR cycle 7278: read of 01c gave 02000000, expected 00000000 under mask ffffffff
   ERROR cycle 7287: read of 01c gave 02000000, expected 00000100 under mask ffffffff
   ERROR cycle 7292: read of 01c gave 02000000, expected 00000100 under mask ffffffff
   checked 7314 of 7314 cycles, 187 of 187 AHB operations, 14 errors

The write of 0xFFFF_FFFF reads 0x0200_0000 on both releases, so it passes on
1.2 too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 sources
     - Release 1.3 sources
   * - ``metalfix/registers``
     - FAIL, 9 ``REVISION`` reads and 5 ``STEP`` reads
     - PASS, 0.4 s
   * - ``metalfix/result_reset``
     - FAIL, 2 reads of DONE without FAIL
     - PASS, 3.6 s, ``selftest_cycles`` 10,255

On 1.3 every run of releases 1.0 to 1.3 passes in Verilator, four-state in the
simulator, and four-state at two engines, except ``tapeout/registers``, which
expects ``REVISION`` at 0x12 and fails at exactly its nine reads of 0x050
(core cycles 6,931 to 7,222). At two engines its vectors come from the 1.3
model and it passes. The fault check of each fix, which takes that fix back in
``eco/metalfix/rtl.patch``, fails only its own run.

Not checked
-----------

The sweep is deterministic in both simulators, so it sees the phases of the
clocks that its marches happen to have. It does not run on the gate-level
netlist, and it does not cover the test-mode case, where ``core_rst_n``
drives the registers directly and the ten flags keep their value.
