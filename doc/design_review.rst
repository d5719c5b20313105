Design review
=============

The plan was reviewed before any design work, against the requirements
alone, by working concrete cases through it. Each finding below shows a
failing case. The plan carries every fix, and each finding has a bench run or
a flow run that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With columns visited 0, 16, 32, 48 and each engine owning 16 adjacent
       columns, a full-record view (step 256, level 5) read engine 0's column
       6 about 264 cycles after the record ended, after the builder had
       rewritten its word at 256. Columns 6 to 15 overran.
     - Column ``c`` belongs to engine ``c mod ENGINES`` and the mapper visits
       the columns in order, so the oldest words are read first.
     - ``full_record``: overrun flag clear and the tile equal to the model's
   * - R2
     - high
     - The next record was armed before the tile was read out. With one
       record per frame, a record ending 110 cycles into a 2,048-cycle
       readout waited while 2,135 more beats entered a 2,048-beat ring, and
       with ``rl_ready`` low the wait had no bound.
     - Inside a frame the next record is armed when the mapper has dispatched
       the last span. At a frame's end it is armed after the link has taken
       the last word.
     - ``stalls``: frames of one and of several records with long stalls,
       overrun clear, tiles equal to the model's
   * - R3
     - high
     - The toggle handshake was not reset-safe. A fabric reset after one load
       made the core copy the defaults. A core reset after two loads left the
       core on defaults while the fabric read back the programmed values. A
       fabric reset during the copy tore it.
     - A four-phase handshake, low in both reset states. The fabric holds the
       settings while the request is high, and a fabric reset clears them only
       after the request. The core copies the settings at the edge at which it
       sees the request, keeps the copy only if the request is still high two
       cycles later, and asks for a load when it leaves reset. The fabric
       registers reach the core within half the core period.
     - ``fabric_reset`` and ``core_reset``: each reset alone at each phase of
       a load, then a render that shows the settings in force;
       ``make fix-cdc``: fabric resets swept in 10 ps steps across the copy
       edge with the resets' arrival times modelled, and short core resets
       swept against the status handshake
   * - R4
     - high
     - With a two-flop release, an AHB write in the first cycle after
       ``fabric_rst_n`` rose completed with OKAY while the slave was still in
       reset, and the register kept its default.
     - ``fabric_rst_n`` is released on a ``fabric_clk`` edge and the slave
       uses it directly, with recovery and removal timed. The limits give it
       the AHB input budget.
     - ``fabric_reset``: a write in the first cycle after the reset, read
       back; recovery and removal slack in the sign-off timing
   * - R5
     - medium
     - Positions had 14 integer bits. With origin 8,192 and step 256, column 32
       landed on 16,384, wrapped to 0, and columns 32 to 63 redrew the start of
       the record. The largest step was below ``8 * 2^11``, so level 11 was
       never used.
     - Positions have 38 bits (28 integer bits), a position outside the record
       gives no span, and the step may reach ``2^15`` samples.
     - ``zoom``: a window past the record's end and a step that selects
       level 11
   * - R6
     - medium
     - A trigger soon after a core reset made the mapper read pyramid words
       that were never written: X in a four-state simulation, random data on
       silicon, and beyond the model.
     - The record control stays disarmed until the rings hold 2,048 beats, and
       the mapper's read waits until the level's write count has passed the
       word.
     - ``core_reset``: a reset in mid-traffic with triggers right after it;
       the four-state run of the bench
   * - R7
     - medium
     - At coarse levels the newest beats were still in the level's registers
       when the mapper read them. With step 2,048 (level 8) and a record
       ending 100 beats past a word boundary, the last column was drawn from
       data 2,048 beats old, with no flag.
     - The record end rounds up to a granule of the render level, and a read
       waits until its word is written.
     - ``zoom``: renders at levels 8 to 11 with triggers at unaligned beats
   * - R8
     - medium
     - At three engines the tile became 48 columns, the visit order named
       column 48, and ``rl_last`` at word 2,047 never came. At two engines the
       tile was 32 columns.
     - The tile is 64 columns at any engine count. ``ENGINES`` is 2 or 4,
       with ``8 / ENGINES`` banks an engine, so there are always eight raster
       macros.
     - the synthesis count at two and four engines; every bench run at two
       engines (``make bench-engines2``) on vectors the model writes for two
       engines
   * - R9
     - high
     - The record's end was rounded up to a word, four pairs, of the render
       level. At level 8 with ``POST`` 1,024 and ``WINDOW`` 2,048, a trigger
       on a word boundary kept 1,024 beats before the trigger and a trigger
       one beat later kept one, so the shown pre-trigger half came and went
       with the trigger's phase, and persistence mixed both. At level 5 up to
       four columns were lost.
     - The end rounds up to one pair, which moves the record by less than one
       column. Levels 5 to 11 write each pair as it completes, and up to level
       4 the word that holds the record's last pair is written under the mask
       of its pairs as soon as that pair is out, so no render needs a beat
       after the record. The read merges only the record's pairs.
     - ``record_phase``: one view at levels 3, 5 and 8 with triggers on a word
       boundary, one beat after it and inside a word, each tile checked
       against columns computed from the samples
   * - R10
     - high
     - Only a column's first sample was tested against the record. With step
       32,768 and column 0 starting 8,192 samples before the record, column 0
       covered the whole record but was dropped, and the tile was blank.
     - A column is dropped only when its whole interval misses the record, and
       every column misses an empty record (``WINDOW`` 0). Otherwise the
       interval is clipped to the record at both ends, and no read waits for
       beats after the record at any level.
     - ``record_edges``: the blank-tile case, a finer column across the
       record's start, and columns across the record's end at levels 6, 9
       and 11 with ``smp_valid`` stopped after the record's last beat;
       ``fix/mends``: records ending on each slot of a word at levels 0, 1
       and 3 with ``smp_valid`` stopped after the record, and renders with
       ``WINDOW`` 0
   * - R11
     - medium
     - The engine count was to be set by the synthesized cell count, taking
       the value nearer 31,000. Counts 15% over the estimate would have chosen
       two engines, which need at least 2,048 cycles for a full-height tile
       against the bound of 1,100.
     - ``ENGINES`` is 4. The cell count sizes the outline only.
     - ``make bench-engines2``: ``tile_cycles`` 2,066 at two engines; the
       sign-off bench at four engines: 1,055

A second review covered the record's ends and the engine count. At the
record's end a column was already clipped, so at level 11 no read waited for
the pair after the record. Rounding the end to a pair (R9) would have made a
render at levels 5 to 9 wait for the rest of the last word, up to 1,536 beats,
so those levels now write pairs as well, which raises the writes to
``u_mem1`` from about 0.25 to about 0.3 a beat.

The review found these sound: the ten macros' area of 1.505 mm2 and the three
macro columns, the pins on each edge, the SRAM read slack of about 1.2 ns, the
pyramid memory map and its write load of about one word in four beats, the
raster and readout addressing, 920 MS/s at one beat per cycle, and the
workload figures at four engines. The core clock's insertion delay was found
tight, and feasible only with a trunk of large buffers 600 to 800 um apart.

The self-test of release 1.1 was reviewed in the same way, against the
requirements and the plan's section on the self-test, before its RTL was
written. Rows T1 to T5 are the findings on the tape-out changes of release
1.2. Bench runs named ``selftest/NAME`` are ``+test=NAME +suite=selftest``,
and those named ``tapeout/NAME`` are ``+test=NAME +suite=tapeout``.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - ``START`` was a level whose fall aborted the test. A second write of
       1 after a finished test changed nothing, and the old ``DONE`` made it
       read as a pass. A core reset with ``START`` still high started a new
       march about two cycles after release, holding the engines for another
       90 us.
     - One write of 1 is one test. The core starts only on a rise of the
       synchronized request that it has seen low since its reset ended, and
       the fabric clears the request when the core has taken it or is in
       reset.
     - ``selftest/resets``: two tests back to back, the second with a fault
       planted, reports the fault; a core reset in mid-test and one after a
       test, with no new march
   * - S2
     - high
     - The result was read from the core's levels qualified by a
       synchronized ``done``. A core reset clears ``done`` and the fail bits
       at once, and for two fabric edges a read returned done with no fail
       after a failed test. After a restart, reads returned the old result
       for five to seven fabric cycles.
     - The fabric keeps its own copy of the result, cleared by a write of
       ``START`` and loaded only on a rise of the synchronized ``done``.
     - ``selftest/resets``: a failing test and a core reset, with
       ``SELFTEST_RESULT`` read in every fabric cycle around the reset, and a
       restart read in every cycle after the write
   * - S3
     - medium
     - A start while the link was stalled at word 1,000 of a tile reset the
       link register, so ``rl_valid`` fell before the transfer and the
       compositor saw 1,000 words, then a whole tile, with one ``rl_last``
       after 3,048 words.
     - The hold rises only when no tile is on the link, so a readout in
       progress runs to the tile's last word. ``SELFTEST`` reads busy during
       the wait.
     - ``selftest/traffic``: a start during a long ``rl_ready`` stall in
       mid-tile; the tile completes with ``rl_last``, then the test runs
   * - S4
     - medium
     - The new flops (about 300, some 26 beside each raster bank) were to
       join existing clock-tree leaves, which the kit's fanout limit of 8
       already fills, so those leaves would reach about 14 sinks and break
       the fanout check.
     - The ECO gives the new flops leaf buffers of their own from the branch
       that feeds each macro's read registers, then checks fanout, skew and
       the macros' clock lead again.
     - ECO run record ``eco-01``: clock-tree cells added, worst fanout,
       insertion delay and skew over every sink, and the SRAM lead, before
       and after
   * - T1
     - high
     - The spare flip-flops had their clock pins tied low. The sign-off's
       constrained check reads them as register clock pins without a clock
       and fails, and a later fix could not use a spare flop as a register
       without a new clock wire.
     - Every spare flop is a clock sink on a leaf buffer of its own, added by
       release 1.1's tap method. The new clock cells are listed as exceptions
       to the kept clock tree in the sign-off's frozen list.
     - the sign-off's constrained and clock checks on the release 1.2
       layout; ``make tapeout-clock-check``: insertion delay, skew and SRAM
       lead over every sink, the spares included
   * - T2
     - medium
     - ``REVISION`` at 0x04C would answer OKAY to the read at which the frozen
       ``selftest/registers`` expects ERROR.
     - ``REVISION`` is at 0x050.
     - every run of release 1.1, unchanged, on the release 1.2 RTL;
       ``tapeout/registers``
   * - T3
     - high
     - Synthesis folded a tie cell into the read logic, and the ECO's
       difference step read a tie output as a constant. Six bits that read 0
       kept the read cone of release 1.1 and had no tie pair.
     - The ties are under ``dont_touch``, each wrapper output is a leaf of
       the difference step, both ties are copied by name and every read cone
       is changed. ``scripts/check_revision.py`` reads the tie pairs.
     - ``make tapeout-revision-check`` on the release 1.2 netlist and DEF;
       ``make tapeout-equiv``, the ECO netlist against the patched RTL
   * - T4
     - high
     - Release 1.1 was filled after routing, so Metal1 wires and Via1 pads
       lie over free sites. A decoupling cell on such a site would short or
       crowd them.
     - Decoupling cells go only on sites that no routed Metal1 or Via1 shape
       touches, plain fill goes elsewhere, and no wire of release 1.1 moves.
     - the sign-off's routing, LVS and DRC on the release 1.2 layout; run
       record ``tapeout-01``: the decoupling cell count and the free and
       clean sites
   * - T5
     - medium
     - Seven equal chains of 557 registers, as first estimated, leave core
       registers off scan, since the core holds 4,105 and each chain needs 586
       or 587. Relinking a chain also changes the load and route of
       functional Q nets.
     - Chains of 586 and 587. The relinked Q nets and scan-out drivers are
       rerouted and timed again in ``func`` and ``shift``, and are counted in
       ``nets_rerouted``. No chain ends on a first stage.
     - the scan shift simulation (``make tapeout-scan``); ``make
       tapeout-chains-check``; the sign-off's slack in both modes

For the self-test the review found these sound: tying each ``*_BIST_CLK`` to
the functional clock net (the pins are 1.5 um apart and ``DOUT`` is timed from
the functional clock), switching ``*_BIST_EN`` with one idle cycle on both
sides, the settings hand-over under the hold at every phase, scan with
``test_mode`` forcing the hold and the enables off, 18 BIST ports and 384
compared bits, a march of 10,240 cycles, the extra load on ``DOUT``, room for
the compare cells, no hold risk on ``DOUT`` (2.4 ns clock-to-output at the
fast corner), and 1,500 to 2,000 added cells. The compare path passes setup
with about +0.45 ns, not the 1.0 ns first stated, and the plan says so.

Defects of release 1.2 and the metal-only change
------------------------------------------------

The RTL, model and documents of release 1.2 were read against the interface
document, by reading only, for AHB-Lite corners, the valid/ready link, the
clock-domain hand-over, register resets and read-back, counters, and the
self-test's start, abort and result under resets. Two defects were found, M1
and M2, and no bench run of release 1.2 reaches either. The plan's section on
the metal-only change that fixes them was then reviewed in one round against
the requirements, the rest of the plan and the released RTL. Rows U1 to U5
are its findings. Bench runs named ``metalfix/NAME`` are ``+test=NAME
+suite=metalfix``.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - A march fails in one macro. The core sets ``done``, the fabric's
       first synchronizer stage takes it, and ``core_rst_n`` falls before
       the fabric's load edge. The reset clears the ten ``march_fail`` flags
       at once, the fabric loads zeros, and ``SELFTEST_RESULT`` reads
       0x0000_0001, ``DONE`` without ``FAIL`` or ``MACRO_FAIL``, until the
       next ``START``. A failed memory reads as good.
     - ``march_fail`` has no reset and clears only when the next march
       begins, and ``done`` keeps its reset. In metal, ``RESET_B`` of the
       ten flags moves to the constant high of a spare inverter whose input
       stays on its group's tie-low.
     - ``metalfix/result_reset``, which fails on release 1.2 at offsets -2
       and -1 with ``DONE`` without ``FAIL`` and passes on release 1.3; the
       sign-off's fault that takes the fix back
   * - M2
     - medium
     - A write of 0x0400_0000 to ``STEP`` stores and reads 0x0200_0000, and
       0xFC00_0100 likewise, because the clamp judges the whole word. Bits
       31:26 are unused and must ignore writes, and the reference model
       masks to bits 25:0 before it clamps.
     - The clamp compares ``hwdata[25:0]`` with 0x0200_0000. In metal, the
       18 gate inputs that took bits 31:26 into the compare and its two
       copies move to a constant 0 from a spare buffer.
     - ``metalfix/registers``, whose five ``STEP`` read-backs fail on
       release 1.2; the sign-off's fault that takes the fix back
   * - U1
     - high
     - The bench cannot see the end of a march before the fabric loads the
       result, and the model bounds that end only within about 290 core
       cycles. Resets at fixed offsets from a guessed end would all land in
       mid-march, where release 1.2 is correct, so the run would pass on
       release 1.2 and its fault would not be caught.
     - The compare accepts 0 or the full failing result at every read and
       fails on ``DONE`` with ``FAIL`` clear. The run measures the end on an
       unreset failing march, 8,916 fabric cycles after ``START``, and places
       one reset in each fabric cycle from 7 before to 2 after it.
     - ``metalfix/result_reset`` seen to fail on the release 1.2 sources; it
       also fails unless some resets keep the result and some leave it at 0;
       the sign-off's fault check
   * - U2
     - medium
     - The sign-off takes at most twelve runs, and release 1.2 uses twelve.
       ``tapeout/registers`` among them reads ``REVISION`` as 0x12 and fails
       on release 1.3, and two new runs make fourteen.
     - ``metalfix/registers`` takes the place of ``tapeout/registers``. The
       M1 run would fit in time (the twelve with it took 21.8 s), but only
       in the place of ``forwarding``, and without ``forwarding`` one more
       mutant survived, so it stays outside the twelve and its fault runs it
       by command and reads its report.
     - the sign-off's design, bench and fault checks on the release 1.3
       configuration
   * - U3
     - high
     - The frozen check compares release 1.3 with the release 1.2 database
       as make rebuilds it. If a tool change or a route that does not repeat
       moved one Via1, the decoupling query would place differently, and the
       base layers of the rebuild would differ from the shipped masks while
       every check still passed against the rebuild.
     - Digests of each layer of the release 1.2 release GDS are committed.
       The metal-only stage checks the rebuilt release 1.2 against them
       first and stops on a difference, and the changed masks are listed
       against them.
     - the check on the rebuilt release 1.2, where all 34 layers match;
       ``make masks-selftest``, where one Metal2 shape moved by 5 nm fails
       the check on that layer alone; the list of changed masks from the
       compare
   * - U4
     - medium
     - The integration notes said that in test mode the reset ports drive
       every register. Without a reset, the ten ``march_fail`` flags keep a
       1 through a reset-capture pattern made from release 1.2, so good
       parts fail ten bits.
     - The interface document and the integration notes name the ten flags
       as the only core registers that ``core_rst_n`` does not reset, in test
       mode too, and say that a reset-capture pattern must mask them or be
       made from the release 1.3 netlist.
     - the interface document, section Memory self-test, and the
       integration notes, sections Test and Metal-only change;
       ``tapeout/test_mode`` still passing on release 1.3
   * - U5
     - low
     - The router had no layer range, so a constant net routed over a macro
       could take Metal5 and Via4, and a list of frozen layers written after
       the route would simply leave them out.
     - The router is given Metal1 to Metal3 before it routes. The sign-off's
       frozen layers list Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1
       before the run, and each flag's spare stands on the flag's own side of
       its macro.
     - the sign-off's frozen check on the release 1.3 layout; the list of
       changed masks

For the metal-only change the review found these sound: M1's fix at every
phase of the reset against both clocks (after ``done`` the flag cannot move,
no clear starts before the fabric loads, and a fabric reset leaves
``request_taken`` low), four-state simulation after reset, scan shift, the
qualified crossing and equivalence register by register, a spare ``inv_1``
on its group's tie-low as the constant for ``RESET_B``, constants at the
compare's inputs from bits 31:26, where the compare is OR-like, and the move
of ``REVISION`` bit 0 as the integration notes describe it.

Low-power respin
----------------

The plan's section on the low-power respin of release 2.0 was reviewed in one
round against the requirements, the rest of the plan and the RTL of release
1.3. Rows L1 to L3 are its findings. Bench runs named ``lowpower/NAME`` are
``+test=NAME +suite=lowpower``.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - The self-test's registers go behind a gate that opens on a request.
       After a core reset ``in_reset`` is 1 and falls only on a clock edge,
       so with its clock stopped it stays 1. The fabric then drops
       ``START`` because the core reads as in reset, the request never
       rises, and the gate never opens. ``request_valid`` and
       ``request_low_seen`` stick in the same way, and a gate that closes
       when the fabric has taken ``done`` needs a new crossing.
     - The request synchronizer and the handshake registers (``in_reset``,
       ``request_valid``, ``request_low_seen``, ``taken``, ``done``) stay on
       the free clock. Only the march position, the broadcast and the ports'
       registers are gated, from the sequencer's own state, so the gate
       closes in the cycle in which ``done`` is set.
     - ``lowpower/reset_start``: six core resets of 2 to 40 cycles at
       different phases of the fabric clock, each followed at once by
       ``START`` writes, alternately with a planted fault, each march ending
       with its own result; the runs of releases 1.1 and 1.3 unchanged
   * - L2
     - high
     - 56.74 mW less the self-test's 3.2 mW, the spares' 2.1 mW and 2.0 mW of
       crossing copies, FIFO entries and settings is 49.44 mW only if every
       item is fully recovered and the new gates cost nothing. At 80%
       recovery it is 50.5 mW, so the 50.0 mW goal had no margin.
     - The budget is built from the instance power of release 1.3 by unit and
       kind before the RTL patch, counts each gate's clock pin, and names
       items for at least 1 mW of margin. The goal stays at 50.0 mW.
     - the plan's budget table beside the measured table of release 2.0 by
       unit and kind; the sign-off's ``power_mw`` against its goal
   * - L3
     - medium
     - The compare registers of release 1.1 (96 of the 352) already sit
       behind ``u_compare_gate``, so less of the 3.2 mW is left, and a new
       gate in front of the wrapper puts two gates in series on leaves beside
       every macro, where the east engines are near the 3.0 ns insertion
       limit.
     - One gate level. The compare gate's enable is a port register that is
       gated itself and high only in a march, so the self-test's activity is
       in it and no gate stands in series. The self-test's share is
       recomputed from the instance power of release 1.3.
     - the own clock check's insertion, skew and SRAM lead at the east
       wrappers, in the first tree run and at sign-off

The review did not question gating the clock-crossing copies and the FIFO
entries, the spare flip-flops behind a disabled spare gate, or the outline,
pins and pin order held by ``[frozen]``.

Speed grade
-----------

The plan's section on the speed grade of release 3.0 was reviewed in one
round against the requirements, the rest of the plan and the layout of
release 2.0. Rows G1 to G5 are its findings. Runs named ``fast-NN`` are
layout runs with their records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - high
     - The SRAMs' read and compare registers sit behind clock gates while
       the SRAM clock pins are free. If the gate's delay (0.26 to 0.36 ns at
       the slow corner) is what gives the SRAM clock its lead, balancing the
       gated branches against the free ones turns the lead negative and takes
       the same time from the paths on ``DOUT``.
     - Every SRAM clock must lead its read and compare registers by at least
       +0.05 ns at both corners. The first tree run reports each wrapper's
       lead and worst ``DOUT`` slack before any change to the tree.
     - the clock check at both corners with a least lead of 0.05 ns (``make
       fast-clock-check``), on the tree and routed; ``fast-01`` lists each
       wrapper. The tree builder already balances the gated branches (gated
       and free registers within 0.034 ns on average), and the SRAM clock
       pins are its earliest sinks, so the lead does not come from the
       gates: +0.132 ns slow and +0.059 ns fast at least, routed
       (``fast-05``)
   * - G2
     - high
     - The constraints are locked with the files of release 1.0 and set
       8.695 ns in ``create_clock``, in the crossings' ``set_max_delay`` and
       in the scan budgets of a quarter period. Editing them fails ``signoff
       lock``, and leaving them times release 3.0 at 8.695 ns.
     - ``fast/rtl.patch`` sets the period of 8.0 ns once in ``func.sdc``
       (and the crossings' bound in ``shift.sdc``) of the build copy. The
       release 3.0 configuration and flow read the patched constraints.
     - ``signoff lock``; the sign-off's ``sdc`` check and ``period_ns`` of
       8.0 ns in ``siarnaq_adr-fast``
   * - G3
     - medium
     - The vectors come from the model at 8.695 ns. Made again in place at
       8.0 ns they fail every run of releases 1.0 to 2.0, and kept as they
       are, the runs at 8.0 ns compare against fabric writes that land in
       other core cycles.
     - The patched model, with a core period of 8.0 ns, writes every run
       into ``tests/cases/period-8ns``, which every run of the 3.0 design
       description reads. The earlier vectors stay as they are.
     - ``make fast-cases-check``; the vector checks and benches of releases
       1.1 to 2.0 in ``make signoff``, unchanged
   * - G4
     - medium
     - ``ingest_msps`` is computed as ``floor(8.0 * beats / span_us)`` in
       floating point. With one beat in every 8.0 ns cycle the exact value
       is 1,000, but for about 8% of run lengths the quotient prints 999.
     - ``fast/tb.patch`` computes the figure in integers from the span in
       picoseconds. The goal stays at least 1,000.
     - the sign-off's goal ``bench_ingest_msps`` at least 1,000 (1,000) with
       ``bench_dropped_beats`` at 0
   * - G5
     - medium
     - Release 2.0 has twelve runs in its design description, the sign-off's
       most, so a run for the surviving mutant at the level-9 pyramid gate
       would be a thirteenth, outside the mutant check.
     - A level-9 read that meets its write, in a run whose vectors are made
       again anyway. ``zoom`` already holds such reads, and the mutant
       survives them for the reason given below the table, so no case was
       added.
     - the sign-off's ``mutants`` check on ``siarnaq_adr-fast``: 27 of 30,
       the level-9 mutant a survivor (not met)

The level-9 mutant inverts ``core_clk`` at the clock gate of pyramid level
9, so levels 9 to 11 take their inputs half a cycle early and look a cycle
early to the rest of the design. Level 9's completion then comes in the
same cycle as level 8's, and the pyramid's write arbiter grants the finer
level first, so every write to ``u_mem1`` happens in the same cycle with the
same address and data. The level's written count moves early only within
its write cycle, in which ``mem1_busy`` holds off every read. A cycle trace
of ``zoom`` at 8.0 ns, normal against mutant, differs only in ``pending``
and that count in all 34,510 cycles, and a probe of eleven level-9 renders
with twelve reads within five cycles of their write passed with the mutant
in. No run at the ports can catch it, and the design was not changed to
remove it.

The review found these sound: the SRAMs' clock-to-output of 6.56 to 6.70 ns
at the slow corner and about 0.6 ns left from ``DOUT`` to its register at
8.0 ns, the power estimate, the ports' 4.5 and 3.7 ns inside the block, the
crossings' bound of 8.0 ns and ``selftest_cycles`` at the new ratio. It did
not check the recovery slack at 8.0 ns or the model's handshake at the 4:5
ratio. Both were checked since: recovery in the sign-off's ``slack`` check (the
``asynchronous`` group's worst path at the slow corner, +3.125 ns in run
``fast-05``), and the handshake by every run of the bench at 8.0 ns.

Defects of release 3.0
----------------------

Five defects of release 3.0, shared by every earlier release, were reached by
no bench run. Release 3.1 mends each at its cause, and each has a run that
fails on release 3.0 and passes on release 3.1.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - At levels 0 to 4 the word that holds the record's last pair was
       written only with its fourth pair. With ``STEP`` 20 samples (level 1),
       a record ending at beat 9,298 and ``smp_valid`` low after beat 9,297,
       the read of column 63 waited for pairs that never came, and the block
       stayed in RENDERING with no tile on the link.
     - The render level writes the word that holds the record's last pair
       under the mask of its pairs once that pair is out and the mapper waits
       for that word, its written count counts pairs, and the read of the
       record's last word asks only for the pairs up to the record's end.
     - ``fix/mends``: records ending on every slot of a word at levels 0, 1
       and 3 with ``smp_valid`` low after the record, beats that resume
       later, and one end write a record; two level-1 records ending in slot
       0 whose first column meets the longest run of ``u_mem1`` writes, with
       ``STEP_CYCLES`` 21 for one read and 22 for two
   * - D2
     - medium
     - With ``WINDOW`` 0 the column that held the empty record's position
       stayed inside, and its word walk went once round the whole ring, so
       each frame took 2^20 beats.
     - Every column is outside an empty record (``lo_rel = hi_rel``).
     - ``fix/mends``: two frames at ``WINDOW`` 0, each tile the previous one
       decayed, read out 68 cycles after the render starts
   * - D3
     - medium
     - ``STEP_CYCLES`` came from one timer that each column step restarted.
       When a render started before the previous record's measured span was
       written, the older span took the new count and read 1 where 38 was
       right.
     - Two start timers, taken by the renders in turn, each span's engine
       noted at its push, and each measured write matched to its own span.
     - ``fix/mends``: a span queued across the next render's first steps,
       two measured spans on one engine and two engines writing measured
       spans at one edge, each read in ``TIMING``
   * - D4
     - high
     - The settings registers cleared from the raw ``fabric_rst_n`` and the
       launch through the reset synchronizer, with no bound between them,
       and the core's commit saw the request only up to its copy edge. A
       fabric reset 0.15 to 0.85 ns before the copy edge committed defaults
       or a mixture of defaults and new settings, with ``LOADS`` counting a
       load.
     - The settings clear only once the launch has fallen, the candidate
       follows the settings until the synchronized request rises, so the
       last check samples the launch one core period after the copy, and
       every path from a fabric register into the core is bounded by half the
       core period.
     - ``make fix-cdc``, settings: 38,928 runs of a load with ``fabric_rst_n``
       falling from 20 ns before to 46 ns after the copy edge, the settings'
       clears 0.1 and 0.5 ns and the crossing 0.9 ns after the pin, the
       launch 0 to 7.9 ns late; 8,832 runs fail on release 3.0, none on 3.1
   * - D5
     - medium
     - A core reset cleared the acknowledge synchronizer while the fabric's
       acknowledge could still be high. After a pulse of 1 to 12 ns the
       core loaded the snapshot again 1 to 3 ns before a fabric copy, which
       could take bits of both loads.
     - The core loads and requests the snapshot only from the sixth cycle
       after it leaves reset, once any acknowledge of a request cut short has
       reached its synchronizer.
     - ``make fix-cdc``, snapshot: 52,804 runs with one ``core_rst_n`` pulse
       of 1 to 50 ns at phases in 100 ps steps and the handshake's paths
       delayed up to their bounds; 7,573 runs fail on release 3.0, none on
       3.1
