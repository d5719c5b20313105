fast-04: chains stitched gate by gate
=====================================

:Command: ``make fast-gds fast-groups``, the own checks of release 3.0, then
   ``signoff run signoff/siarnaq_adr_fast.toml --only
   placement,slack,electrical,routing``
:Sources: as ``fast-02``
:Layout: ``fast-03`` with ``FAST_SCAN_ORDER = gates``, from global placement

The chains hold 586 or 587 core flops (seven chains) and 277 fabric flops,
as before, and none ends on a synchronizer's first stage. The hold buffers
on shift paths fell from 624 to 20:

.. list-table::
   :header-rows: 1

   * - Hold buffers, leading to
     - Release 2.0
     - ``fast-02``
     - ``fast-04``
   * - SRAM inputs
     - 632
     - 618
     - 644
   * - Scan inputs
     - 632
     - 624
     - 20
   * - Register data inputs
     - 103
     - 160
     - 44
   * - Logic
     - 103
     - 101
     - 97
   * - Pins of several kinds
     - 61
     - 112
     - 17
   * - All
     - 1,531
     - 1,615
     - 822

``fast-03`` held 1,586, and the report of its kinds was not kept.

The sign-off::

    PASS  placement    3 of 3 items passed, 21 s
    PASS  electrical   19 of 19 items passed, 500 s
    PASS  slack        42 of 42 items passed, 500 s
    PASS  routing      6 of 6 items passed, 854 s
    figures: ... wire_length_um=1.8388e+06 period_ns=8 setup_slack_ns=0.16889 hold_slack_ns=0.084254

The clock check passed at both corners. Routed, the insertion delay is
1.998 ns and the skew 0.390 ns at the slow corner. The 234 free registers
arrive at 1.840 ns on average and the 4,033 behind 181 gates at 1.857 ns. The
least SRAM lead is +0.187 ns at the slow corner and +0.080 ns at the fast
one.

The SRAM inputs keep most of the remaining hold buffers. The SRAMs' hold
time at the fast corner is large (-0.507 ns before repair at the worst
input), and a larger SRAM lead, which would help, is bounded by the skew
limit of 0.6 ns, since the SRAM clock pins are already the earliest sinks.

The whole sign-off (``--record``) on this layout, with the release 3.0
bench, then failed four checks::

    ERROR power        0 of 1 items passed, 117 s
      error run: power.workload is plusargs, or one of the bench's runs:
      test=workload,cases=period-8ns, ...
    ERROR ir           0 of 1 items passed, 122 s
    FAIL  antenna      0 of 1 items passed, 127 s
      fail nets: 2 nets break an antenna rule: scan_in[4] on TopMetal1 at
      rebuffer7401/A (ratio 1171.32, at most 200.00), scan_in[5] on TopMetal1
      at rebuffer7402/A (ratio 1223.51, at most 200.00)
    ERROR goals        8 of 13 items passed, 0 s
    SIGNOFF FAIL siarnaq_adr-fast (not signed off): 27 passed; failed: antenna, power, ir, goals

The configuration named the workload by its plusargs with the vectors'
path, and the sign-off names the run ``test=workload,cases=period-8ns``, so
power, IR drop and the power goals had no workload. The configuration now
names the run.

Two scan inputs kept no buffer at the pin. Repair during placement had
removed their port buffers, and put a ``sg13g2_buf_1`` beside the chain's
first flop, 1,100 um from the pin, so the port net ran across the block on
TopMetal1. The layout's antenna repair left both (``GRT-0243``) because the
port nets are held from port buffering on. The placement now holds the port
buffers as well as the nets (run ``fast-05``).
