fast-05: port buffers at their pins
===================================

:Command: ``make fast-gds``, the own checks of release 3.0 in
   ``scripts/signoff.sh``, then ``signoff run signoff/siarnaq_adr_fast.toml
   --record``
:Sources: as ``fast-02``, with ``fast/tb.patch`` for the bench
:Layout: ``fast-04`` with the port buffers moved to their pins and held,
   from placement on

``fast-04`` left two scan inputs without a buffer at the pin. The timing-driven
global placement had buffered six ports already (``core_rst_n``,
``fabric_rst_n``, ``test_mode``, ``scan_in[0]``, ``scan_in[4]`` and
``scan_in[5]``), with ``rebuffer`` cells placed near their loads, so the port
buffering passed them by, and the two scan buffers stood 1,100 um from their
pins. With the port nets held, the antenna repair could not mend them.

Fix
---

In release 3.0's placement (``PLACE_KEEP_PORT_NETS = buffers``) each port's
one buffer is moved to its pin when it stands more than 20 um from it,
before the nets and the buffers are held: four buffers moved. The layout's
antenna check then found no net over its ratio, and the sign-off's antenna
check passed.

The hold buffers came to 1,037 (``fast-04``: 822): 652 to SRAM inputs, 12
to scan inputs, 261 to register data inputs, 94 to logic and 18 to pins of
several kinds. The layouts differ from placement on, and the register data
paths between two gated branches vary with it.

Worst path of each group
------------------------

``make fast-groups`` and ``make lowpower-groups`` report the worst path of
each group on the routed layouts with their own constraints (release 2.0 at
8.695 ns, release 3.0 at 8.0 ns), on the layout's extraction, setup at the
slow corner and hold at the fast one. The sign-off's own figures are in the
next section.

.. list-table::
   :header-rows: 1

   * - Group, worst slack (ns)
     - Release 2.0 at 8.695 ns
     - ``fast-01``
     - ``fast-05``
   * - ``DOUT`` to read registers, slow
     - +1.118
     - +0.535
     - +0.413
   * - ``DOUT`` to self-test compare, slow
     - +0.813
     - +0.253
     - +0.236
   * - registers to memory inputs, slow
     - +1.817
     - +2.026
     - +1.716
   * - raster loop, slow
     - +4.643
     - +4.020
     - +4.062
   * - ``DOUT`` of ``g_engine[0].u_engine.u_bank0``, slow
     - +0.889
     - +0.287
     - +0.262
   * - ``DOUT`` of ``g_engine[0].u_engine.u_bank1``, slow
     - +0.946
     - +0.310
     - +0.275
   * - ``DOUT`` of ``g_engine[1].u_engine.u_bank0``, slow
     - +0.890
     - +0.323
     - +0.292
   * - ``DOUT`` of ``g_engine[1].u_engine.u_bank1``, slow
     - +0.961
     - +0.289
     - +0.324
   * - ``DOUT`` of ``g_engine[2].u_engine.u_bank0``, slow
     - +0.974
     - +0.268
     - +0.289
   * - ``DOUT`` of ``g_engine[2].u_engine.u_bank1``, slow
     - +0.867
     - +0.268
     - +0.259
   * - ``DOUT`` of ``g_engine[3].u_engine.u_bank0``, slow
     - +0.822
     - +0.253
     - +0.236
   * - ``DOUT`` of ``g_engine[3].u_engine.u_bank1``, slow
     - +0.813
     - +0.362
     - +0.272
   * - ``DOUT`` of ``u_pyramid.u_mem0``, slow
     - +1.049
     - +0.392
     - +0.342
   * - ``DOUT`` of ``u_pyramid.u_mem1``, slow
     - +0.988
     - +0.486
     - +0.375
   * - clock gate enables, slow
     - +1.808
     - +1.383
     - +1.206
   * - ``smp_*`` to registers, slow
     - +3.650
     - +2.980
     - +2.912
   * - ``rl_ready`` to registers, slow
     - +0.961
     - +0.072
     - +0.832
   * - registers to ``rl_*``, slow
     - +2.670
     - +2.076
     - +2.092
   * - ``ahb_*`` to registers, slow
     - +1.410
     - +1.783
     - +1.622
   * - registers to ``ahb_*``, slow
     - +3.219
     - +3.288
     - +3.277
   * - ``scan_in`` to registers, slow
     - +4.267
     - +3.827
     - +3.252
   * - registers to ``scan_out``, slow
     - +3.796
     - +3.487
     - +2.992
   * - ``core_clk`` to ``fabric_clk``, slow
     - +5.157
     - +4.499
     - +4.003
   * - ``fabric_clk`` to ``core_clk``, slow
     - +7.375
     - +7.012
     - +6.815
   * - ``core_rst_n``, slow
     - +7.958
     - +6.905
     - +6.792
   * - ``core_clk`` to ``core_clk``, slow
     - +0.813
     - +0.253
     - +0.236
   * - ``fabric_clk`` to ``fabric_clk``, slow
     - +4.717
     - +5.043
     - +4.712
   * - hold, memory inputs, fast
     - +0.099
     - +0.101
     - +0.115
   * - hold, ``core_clk``, fast
     - +0.099
     - +0.101
     - +0.115
   * - hold, ``fabric_clk``, fast
     - +0.136
     - +0.153
     - +0.142
   * - hold, inputs, fast
     - +0.124
     - +0.159
     - +0.162
   * - Hold buffers
     - 1,531
     - 1,376
     - 1,037

Sign-off
--------

::

    PASS  antenna      1 of 1 items passed, 107 s
    PASS  slack        42 of 42 items passed, 188 s
    PASS  clocks       16 of 16 items passed, 367 s
    PASS  power        4 of 4 items passed, 370 s
    PASS  drc          3 of 3 items passed, 1558 s
    PASS  mutants      2 of 2 items passed, 1639 s
    PASS  ir           2 of 2 items passed, 1718 s
    PASS  lvs          11 of 11 items passed, 1782 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS siarnaq_adr-fast: 31 passed; not applicable: rebuilt, levels, record
    figures: ... synth_cells=18130 ... cell_area_um2=5.1725e+05 wire_length_um=1.8371e+06
      power_mw=46.306 period_ns=8 setup_slack_ns=0.25193 hold_slack_ns=0.085424 ...

The worst setup path is ``DOUT`` of ``g_engine[3].u_engine.u_bank0`` to its
compare register, +0.252 ns, and ``shift`` has +3.511 ns. Hold is +0.085 ns
at the fast corner. The power at the workload is 46.31 mW (clock 6.41,
sequential 5.77, macros 32.49, combinational 1.64 mW), and the static drop
0.40 mV (0.03%). ``bench_ingest_msps`` is 1,000 and ``bench_selftest_cycles``
10,256. The mutant check caught 27 of 30 and 20 of 20; the three survivors
are those of release 2.0 (the README, section Open).

Every own check of release 3.0 in ``scripts/signoff.sh`` passed on this
layout, the clock check at both corners: routed, the insertion delay is
1.933 ns and the skew 0.373 ns at the slow corner, and the least SRAM lead
+0.132 ns at the slow corner and +0.059 ns at the fast one. The models check
passed 144 items, and the abstract was placed and routed in a new top with
241 of 241 pins reached.

Decks on the GDS
----------------

The kit's DRC deck with its extra rules ran once on this GDS (``make
fast-drc``, ``signoff/siarnaq_adr_fast_drc.toml``), and the deck with its
density rules on a copy filled by ``scripts/fill_gds.py`` (``make
fast-fill-check``), while other runs shared the machine::

    fast-drc   PASS  drc  3 of 3 items passed, 4199 s
               deck: ran 862 KLayout rules, 0 markers
    fast-fill  PASS  drc  3 of 3 items passed, 2295 s
               deck: ran 590 KLayout rules, density, 0 markers

The fill took Activ to 6.7%, GatPoly to 4.0%, Metal1 to 15.1%, Metal5 to
30.3%, TopMetal1 to 12.3% and TopMetal2 to 45.3% of the die in fill.

Not done
--------

- The release run of ``make signoff`` over all six configurations.
- The level-9 mutant survives (the README, section Open).

The release 3.0 part of ``make signoff`` on a clean clone
---------------------------------------------------------

On a clean clone of commit 7f1bb79 with an empty ``build/`` and ``HOME``,
``make fast-layout lowpower-layout`` rebuilt the release 3.0 DEF
byte-identical to this run's and the release 2.0 DEF byte-identical to
release 2.0's. The release 3.0 steps of ``scripts/signoff.sh`` (the function
``respin_steps`` for release 3.0 and ``fast-groups``) then ran there with
``SIGNOFF_ARGS=--release``: 23 of 23 steps passed in 38 min 40 s, and the
sign-off gave ``SIGNOFF PASS siarnaq_adr-fast: 32 passed`` with the record
of ``runs/signoff.csv`` compared (20 of 20 items). Releases 1.0 to 1.3 were
not rebuilt in that tree, so this is not the release run.
