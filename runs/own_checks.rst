Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed as
it should. The bad inputs were made in a scratch folder and are not kept in
the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan.py``
     - a placed DEF with an engine bank turned to N instead of FS (MX)
     - ``FAIL macro g_engine[0].u_engine.u_bank0.u_macro is N, not FS (MX)``
   * - ``scripts/check_floorplan.py``
     - a placed DEF with ``core_clk`` moved along the south edge
     - ``FAIL core_clk is 300.0 um from the southwest corner``
   * - ``scripts/check_floorplan.py``
     - the routed design of ``route-02``, whose fabric chain ended on the
       snapshot request's synchronizer (an older name pattern had missed it)
     - ``FAIL chain 7 ends on the synchronizer first stage
       u_cdc.u_snapshot_request_sync.meta$_DFF_PP0_``
   * - ``scripts/check_clock.tcl`` (``make clock-check``)
     - the routed design with the skew limit lowered to 0.3 ns, and the
       placed design, which has no tree
     - exit status 1 on both, the second with 25.9 ns of insertion delay
   * - ``scripts/check_raster_loop.py``
     - the raster loop report with its worst slack edited to -0.120 ns, and a
       report of another path group
     - ``FAIL the raster loop misses one cycle by 0.120 ns``, and ``FAIL ...
       holds no path of the group raster_loop``
   * - ``scripts/check_macros.py``
     - a netlist with one bank as the withdrawn 1024x32 macro
     - ``FAIL the netlist holds the withdrawn macro RM_IHPSG13_2P_1024x32_c2_bm_bist``
   * - ``make gpl-check``
     - a copy of ``func.sdc`` naming ports that do not exist
     - ``FAIL the constraints name get_ports no_such_port, which matches nothing``
   * - ``make cases-check``
     - a hand edit of one committed vector file
     - the difference, and exit status 1
   * - scan shift simulation (``make gate-scan``)
     - a netlist whose chain 2 skips the flop at position 99
     - ``FAIL chain 2: recorded 570, walking one after 569 cycles``, then
       ``SCAN SHIFT FAIL``
   * - scan shift simulation
     - a chain record with one flop moved from chain 3 to chain 4
     - ``recorded 570, walking one after 571 cycles`` on both chains
   * - reset simulation (``make gate-reset``)
     - a netlist whose ``rl_valid`` flop has its reset tied off
     - ``ERROR ... rl_valid x``, then ``RESET KNOWN FAIL``
   * - reset simulation
     - a netlist with ``ahb_hresp`` undriven
     - ``ahb_hresp z``, 721 of 721 samples unknown, FAIL
   * - both simulations
     - a missing netlist, no simulator on the path, no ``PDK_ROOT``
     - ``ERROR missing ...`` or the missing tool or files, then FAIL
   * - the bench (``make bench``)
     - one bit of one expected link word flipped
     - a mismatch at exactly that cycle and ``BENCH FAIL``
   * - ``make exceptions-report``
     - a copy of ``func.sdc`` with a false path from ``core_clk`` to
       ``core_clk``
     - ``core_clk registers -> core_clk registers: 11801 setup 11801 hold
       INSIDE ONE CLOCK``, exit status 1
   * - ``make models-check``
     - a slow model with the ``rl_last`` delay tables scaled by 1.03, a
       typical model without the ``rl_ready`` setup arc, ``func.sdc`` in place
       of the models' constraints, a hand-off folder without the fast model
     - ``FAIL: -86.6 ps off``, ``FAIL: no path on the model side``,
       ``unparsed line: set_driving_cell ...``, ``FAIL ...
       siarnaq_adr_fast.lib is missing``
   * - ``make abstract-check``
     - an abstract with ``ahb_haddr[0]`` moved one track east, one without
       ``rl_last``, one with a TopMetal2 obstruction, a GDS with one label
       moved
     - ``FAIL ahb_haddr[0] is ... in the LEF but ... in the DEF`` and a
       failure on each of the others
   * - ``scripts/count_units.py``
     - a routed DEF with one instance renamed out of every class
     - ``count_units: no class for instance strange_cell...``, exit status 1
   * - the ``contention`` case generator
     - the read offset set to 5 cycles instead of 6
     - ``ModelError: contention: the first read was held 11 cycles, the
       longest stretch is 12``
   * - the bench (``make bench``), ``contention``
     - the expected ``TIMING`` word changed from 0x0015044b to 0x0014044b
     - ``ERROR cycle 5304: read of 038 gave 0015044b, expected 0014044b``
       and ``BENCH FAIL``
   * - ``make memory-coverage``
     - the summary of ``gaps`` removed and the log of ``zoom`` changed to
       ``BENCH FAIL``
     - ``FAIL 2 of 13 summaries unusable: gaps zoom``, exit status 1
   * - ``make abstract-check`` (release 1.1 form)
     - the release 1.0 abstract with the obstructions over the pins, one pin
       covered again, a Metal1 obstruction shortened, the cut at 0.24 um, a
       GDS shape 0.1 um from a pin
     - ``0 of 241`` pins clear and 241 nets too close to an obstruction, and
       a failure on each of the others (run record ``abstract-02``)
   * - ``make models-check`` (both modes)
     - the ``func`` slow model in place of the ``shift`` slow model, the
       ``shift`` slow model in place of the ``shift`` fast one
     - 4 items failed, among them ``scan_en`` with no path on the model
       side; 19 items failed (run record ``models-02``)
   * - ``scripts/eco_frozen.py``
     - the release 1.0 DEF given as the ECO's layout
     - ``...u_selftest.bist_address[0]$_DFF_PP0_ is not in
       build/route/siarnaq_adr.def``, ``u_regs._0543_ is still in ...``
       and ``FAIL the change list does not match the layout``, exit status 1
   * - the bench's macro models (``make eco-macro-models``)
     - a fault planted in the bench's model beside the kit's model
     - the comparison fails on the first read that differs
   * - ``scripts/check_spares.py`` (``make tapeout-spares-check``)
     - the release 1.2 DEF before the clock stage, and a trial layout whose
       shared spare leaf stood 217.9 um from any group
     - 122 ``spare flip-flop has no clock net`` faults, and
       ``tapeout_clock_buffer_4 is 217.9 um from the nearest group, over
       150.0 um``
   * - ``scripts/check_chains.py`` (``make tapeout-chains-check``)
     - the release 1.1 netlist, and a netlist with a chain flop renamed
       ``spare_*`` and the last fabric flop renamed ``*.meta*``
     - FAIL against 586 and 587 with the lengths 659 to 637, and a failure
       of both rules on the copy
   * - ``scripts/check_revision.py`` (``make tapeout-revision-check``)
     - a tie pair placed 1.44 um apart, and ``--value 0x13``
     - a failure on the pair, and a failure on bit 0
   * - the release 1.2 bench, ``tapeout/test_mode``
     - BIST enables not forced low by ``test_mode``
     - ``18 BIST_EN pins high under test_mode``, in Verilator and four-state
   * - the release 1.2 bench, ``tapeout/test_mode``
     - the core hold not forced low by ``test_mode``
     - ``read of 008 gave 00000000, expected 00000003``
   * - the release 1.2 bench, ``tapeout/test_mode``
     - the raster macro model not reporting its ``BIST_EN`` pins
     - ``the macro models show 2 BIST_EN pins, 18 expected``
   * - the release 1.2 bench, ``tapeout/registers``
     - ``REVISION`` at 0x13, a write to ``REVISION`` reaching the register
       file, 0x048 decoded as ``REVISION``
     - ``read of 050 gave 00000013, expected 00000012``, ``read of 010 gave
       00000123, expected 00000abc``, ``at 048: OKAY response, ERROR
       expected``
   * - the release 1.2 bench, ``tapeout/faults``
     - the pyramid macros' fail bits swapped, bit 21 of the pyramid compare
       masked
     - ``gave 00020003 before the rise``, ``gave 00000001 before the rise``
   * - ``make tapeout-cases-check``
     - the model's ``REVISION`` at 0x13
     - ``tapeout/registers/ahb.hex ... differ``, exit status 2

Mask digests of release 1.2
---------------------------

``scripts/gds_masks.py`` digests a GDS layer by layer, and
``eco/metalfix/release-1.2.masks`` holds its digests of the shipped release
1.2 GDS. For each layer and datatype drawn under the top cell, the script
flattens the geometry into top coordinates, merges the polygons in tiles of
100 um fixed at the origin, sorts them and hashes them with the texts (string
and placement). The time stamp in the GDS header, the cell hierarchy and the
way the shapes are split or ordered therefore leave the digest unchanged. Each
line gives the kit's layer name, the layer and datatype, the merged polygon
and text counts and a sha256.

You run ``make masks-check`` to compare a rebuilt release 1.2 GDS with the
shipped masks. It prints each layer as same, different or present on one
side only, and exits with status 1 on any difference. ``scripts/gds_masks.py
compare`` takes two GDS or digest files and lists the layers that differ,
which are the masks a change costs. It exits with status 0 and leaves the
decision to you.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - digest of the shipped GDS (46.3 MB, 61.0 million flattened shapes)
     - 34 layers, 17.7 million merged polygons and 9.0 million texts, in
       208 s on 4 processes (about 15 CPU minutes)
   * - check of the second rebuild in ``build/tapeout/layout``, whose file
       hash differs
     - ``PASS all 34 layers ... match eco/metalfix/release-1.2.masks``, in
       262 s beside other jobs
   * - a 300 um x 300 um window of the shipped GDS against a flat copy with
       half the polygons cut into trapezoids, a tenth drawn twice and each
       layer shuffled (1.0 MB and 66.7 MB)
     - ``differ in 0 of 30 layers``

``make masks-selftest`` writes a copy of the rebuilt GDS with one Metal2 wire
of the top cell moved 5 nm east (``scripts/gds_move_shape.py``) and passes
only if the check fails on Metal2.drawing and no other layer. The moved wire
stood at (1702.94, 444.815; 1703.14, 682.6) um, and the check printed:

.. code-block:: text

   gds_masks: Metal2.drawing         10/0    different: polygons 564747 -> 564747, texts 0 -> 0
   gds_masks: FAIL .../moved.gds and eco/metalfix/release-1.2.masks differ in 1 of 34 layers: Metal2.drawing 10/0
   masks-selftest: PASS the check failed on the moved 10/0 shape alone

The selftest was also seen to fail. On the window above, with the Via1
digest spoiled as well, the check named two layers and the selftest printed
``masks-selftest: FAIL the check did not name 10/0 alone``. A missing GDS, a
missing digest file, a garbled digest line, digests made with another tile
size and a wrong top cell each gave a ``FAIL`` line and exit status 1.

The digests depend on the merge of KLayout 0.30.12, which the file records.
The check notes another version, and a version that splits merged polygons
differently will show all layers as different. Texts are compared by string
and placement only, not by size.
