eco-01: the memory self-test laid into the routed release 1.0 database
=====================================================================

:Commit: 7947b47 (ECO flow), patches ``eco/rtl.patch`` and ``eco/tb.patch``
:Command: ``make eco eco-handoff``, then ``signoff run
   signoff/siarnaq_adr_selftest.toml`` in the working tree
:Start: ``build/route/siarnaq_adr.*``, the layout of ``route-07`` as make
   rebuilds it from the frozen files (sign-off PASS, same figures)

This round decided how the self-test enters a released layout. It is the
first round that passed every check; two earlier trial rounds of the same
scripts failed and are described below.

What changed
------------

The difference step matched 4,382 registers by their RTL names. The hold in
the core's reset renamed 3,676 of them in synthesis (a register with an
active-low reset on a new net), and they took their 1.0 names back. Of the
endpoints, 8,692 were the same, 1,680 differed only in how synthesis had
mapped them (proved equal), 4,953 had changed and 1,086 were new. Random
simulation alone missed 13 changed ``hrdata`` cones, which the proof found.

The edit removed 1,260 tie cells from the BIST pins and 81 gates of changed
``u_regs`` cones, and added 1,993 cells of the patch, among them 352
registers, 10 compare clock gates and 657 tie cells that hold the BIST byte
masks at 1. The hold entered the reset tree once, at its root.

Failed trial rounds
-------------------

- Skew. A first round placed the leaf buffers of the new registers on
  placement estimates alone and came out at 0.607 ns of skew over every sink
  on the routed design, above the 0.6 ns limit. The tap buffers are now sized
  and their tree level chosen so that no existing sink moves by more than
  0.06 ns, and ``make eco-clock-check`` is run on the routed result.
- Compare path. A later round missed setup by 0.037 ns from ``A_DOUT[31]``
  of ``g_engine[1].u_engine.u_bank0`` to its mismatch register, which the
  placer had left away from the gate that feeds it. Each mismatch register
  now stands beside the gate at its D pin, at the ``DOUT`` pins.

Figures
-------

Slack from the sign-off command, clock figures from ``make
eco-clock-check`` and ``make clock-check``, all at the slow corner unless
named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (start)
     - ECO
   * - Setup, every mode and corner
     - +1.090 ns
     - +0.344 ns (``DOUT`` to a mismatch register)
   * - Hold, every mode and corner
     - +0.089 ns
     - +0.055 ns (fast, raster-loop paths into the macros)
   * - Insertion delay, ``core_clk``, every sink
     - 1.838 ns
     - 1.909 ns
   * - Skew, every sink
     - 0.412 ns
     - 0.443 ns
   * - SRAM clock lead over the read registers
     - +0.144 to +0.378 ns
     - +0.075 to +0.318 ns
   * - Clock-tree cells
     - 748
     - 829 (81 leaf and tap buffers added, worst fanout 8)
   * - Cells placed (``scripts/count_units.py``)
     - 26,827
     - 28,583
   * - Cell area
     - 475,030 um2
     - 515,380 um2
   * - Utilization (``scripts/check_floorplan.py``)
     - 51.4%
     - 52.4%
   * - Power at the workload
     - 51.4 mW
     - 54.6 mW
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Cells added, removed, moved, resized (sign-off ``frozen``)
     -
     - 3,097, 1,341, 0, 0
   * - Nets rerouted
     -
     - 6,007

The lowest SRAM lead, +0.075 ns at ``g_engine[1].u_engine.u_bank0``, comes
from the tap of that macro's branch, which moved its clock from 1.598 to
1.676 ns. The fast-corner hold of +0.055 ns is on paths of release 1.0 into
the macros whose clock moved so. Repair holds every start cell, so those
paths were not repaired.

The first sign-off run on this layout failed two checks::

    FAIL  gatesim      20 of 24 items passed
    FAIL  record       (no row for siarnaq_adr-selftest yet)

The gate-level runs of ``selftest/macros`` and ``selftest/resets`` failed
because the sign-off's flattened netlist names each macro ``u_`` and its RTL
path, and the bench's fault package looked for the RTL path alone, so no
macro model took the planted fault. The package now accepts that prefix on
the first scope. The layout did not change. The run with ``--record`` that
followed wrote the row of ``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 1341 changes
            note: clock_tree: frozen.except allows 453 changes
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        11 of 11 items passed
    SIGNOFF PASS siarnaq_adr-selftest: 30 passed; not applicable: rebuilt, levels, faults, record

The kit's DRC deck with its extra rules (``signoff run
signoff/siarnaq_adr_selftest_drc.toml --only drc``) ran 862 rules on the GDS
in 2,301 s and found no marker. On the GDS of release 1.0 it had also found
none, in 1,950 s.

Own checks on the ECO layout: equivalence with the patched RTL (proved),
scan shift through all eight chains (core chains of 540 to 659 registers,
the fabric chain 277), known outputs after reset, the raster loop (+4.381
ns), utilization and floorplan rules, the macros, the exceptions report and
the unit counts all passed.

Weaknesses
----------

- New registers join the nearest chain of their clock, so chain 0 grew to
  659 registers against 540 in the others, and shift takes about 22% longer.
- 337 endpoints whose logic the 1.0 repair had restructured were left as
  they were, and new logic reuses a routed net only where the structure
  matches exactly, so some logic is duplicated.
- The layout tool's own netlist-update commands were not tried. The scripts
  follow the route of editing the database by query.
- The strict antenna deck was not run on the ECO's GDS.
