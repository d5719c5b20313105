route-02: the pyramid channel and the fixed outline
===================================================

:Commit: 5454e72
:Command: ``make gds handoff power-sources``, then ``signoff run
   signoff/siarnaq_adr.toml --record``

This run checked the floorplan change that ``route-01`` called for, on the
outline that RTL freeze fixed, with the crossings described.

The pyramid macros now stand at the top edge and above the south strip, and
the builder, the mapper, the ingest and the control sit in the channel between
them. The slew misses are gone and the wire length fell by 5%. The routed
design shows exactly the planned utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-01
     - route-02
   * - Core (um)
     - 2,420.16 x 1,515.78
     - 2,480.64 x 1,553.58
   * - Utilization, routed
     - 54.8%
     - 52.0%
   * - Wire length
     - 1.834 m
     - 1.735 m
   * - Setup, func, slow
     - +1.161 ns
     - +1.100 ns
   * - Hold, func, fast
     - +0.086 ns
     - +0.066 ns
   * - core_clk mean latency, skew
     - 1.82 ns, 0.38 ns
     - 1.83 ns, 0.34 ns
   * - Slew misses
     - 4 pins
     - none
   * - Static drop
     - 0.05%
     - 0.03%
   * - Power, workload
     - 51.1 mW
     - 50.5 mW

The verdict was SIGNOFF FAIL on one item::

    FAIL  crossings    fail synchroniser/u_cdc.core_state: u_cdc.snapshot_request
          to u_cdc.u_snapshot_request_sync.meta: stage 1 of 2 must feed one
          flip-flop of its own clock and nothing else, and feeds scan_out[7]

The fabric chain ended on a synchronizer's first stage. The stitching script
and the floorplan check knew a first stage by a name pattern that fitted only
some of the synchronizers. Both now go by the wrappers' own register name, and
the corrected floorplan check failed on this run's layout before the fix
(``own_checks.rst``).
