route-06: pair writes at levels 5 to 9, signed off
==================================================

:Commit: 4335e49
:Command: ``make signoff`` with ``SIGNOFF_ARGS=--record`` on a clean clone,
   with ``build/`` empty

With the record's end rounded to a pair (``route-05``), a render at levels 5
to 9 still waited for the rest of the word that held the record's last pair,
up to 1,536 beats at level 9. Levels 5 to 9 now write each pair alone as it
completes, and the mapper reads them a pair at a time. The outline, the
floorplan and every flow setting are those of ``route-04``, and the layout
was rebuilt from synthesis.

Before the change, the new end cases of ``record_edges`` at levels 6 and 9,
with ``smp_valid`` stopped after the record's last beat, stopped the model
written for whole words (``condition not met by cycle 18251 in RENDER``: the
frame never finished). After it, all twelve runs pass in Verilator and in
the four-state simulator, at four and at two engines.

The sign-off command passed every check::

    PASS  bench       16 of 16 items passed
    PASS  equiv       6 of 6 items passed
    PASS  coverage    3 of 3 items passed
    PASS  mutants     2 of 2 items passed
    PASS  crossings   6 of 6 items passed
    PASS  slack       42 of 42 items passed
    PASS  clocks      16 of 16 items passed
    PASS  ir          2 of 2 items passed
    PASS  lvs         11 of 11 items passed
    PASS  drc         3 of 3 items passed
    SIGNOFF PASS siarnaq_adr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    PASS: scan shift of build/route/siarnaq_adr.v
    PASS: known outputs after reset of build/route/siarnaq_adr.v
    check_clock: insertion delay 2.052 ns (limit 3.00), skew 0.526 ns (limit 0.60)
    check_floorplan: core 2480.6 x 1553.6 um, utilization 51.4% (target 52 +- 3)
    raster loop: 5 paths, worst setup slack 4.270 ns

The mutant check found a new survivor, ``u_record.raster_write`` stuck at 1,
which no TIMING read told apart. Commit ``932e6f4`` added two timed frames to
``zoom`` that catch it, and ``make signoff`` on a clean clone of that commit
rebuilt the same layout and passed again: the record check matched every
figure of ``runs/signoff.csv``, and the bench caught 28 of 30 mutants of the
general draw and 20 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-05
     - route-06
   * - Setup, ``func``, slow (ns)
     - +1.284
     - +1.256
   * - Setup, ``shift``, slow (ns)
     - +0.969
     - +2.569
   * - Hold, fast (ns)
     - +0.102
     - +0.094
   * - Cells after synthesis
     - 20,734
     - 20,057
   * - Registers
     - 4,269
     - 4,030
   * - Cells placed
     - 27,471
     - 26,587
   * - Utilization, routed
     - 52.0%
     - 51.4%
   * - Insertion delay, skew (ns)
     - 1.88, 0.45
     - 2.05, 0.53
   * - Power, workload (mW)
     - 51.2
     - 52.5
   * - Static IR drop
     - 0.03%
     - 0.05%

Levels 5 to 9 lost their three staged slots each (240 registers), which the
cell count shows. The worst setup path is now an SRAM read into an engine's
read register, and the worst hold path the write address into
``u_pyramid/u_mem1``. The skew grew by 0.08 ns: the latest sinks are the
level-1 staging registers at the west edge (2.05 ns), the earliest the clock
pins of engine 2's banks (1.53 ns). It stays 0.07 ns inside its limit, and no
flow setting was changed for it.

Not done: 902 hold buffers. Traced to their loads, 528 end at SRAM inputs,
which need the margin, and 243 at the scan inputs of flops, on shift paths.
