siarnaq-adr interface
=====================

This document gives what you see at the ports and registers of
``siarnaq_adr``. The behaviour behind it, to the cycle, is in the design plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south, within 50 um of the southwest corner
     - core clock, 115 MHz (release 3.0: 125 MHz)
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low, synchronized inside
   * - ``smp_data``
     - in
     - 64
     - core
     - west
     - eight samples; sample ``i`` is ``smp_data[8i+7:8i]``, sample 0 the oldest
   * - ``smp_valid``
     - in
     - 1
     - core
     - west
     - the cycle carries a beat
   * - ``smp_trigger``
     - in
     - 1
     - core
     - west
     - the beat holds the trigger
   * - ``rl_data``
     - out
     - 64
     - core
     - east
     - raster link word
   * - ``rl_valid``
     - out
     - 1
     - core
     - east
     - a word is offered
   * - ``rl_last``
     - out
     - 1
     - core
     - east
     - the word is the tile's last
   * - ``rl_ready``
     - in
     - 1
     - core
     - east
     - the compositor takes the word
   * - ``fabric_clk``
     - in
     - 1
     -
     - south
     - fabric clock, 100 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - south
     - fabric reset, asserted asynchronously for at least one ``fabric_clk``
       period, released on a ``fabric_clk`` edge
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_haddr[11:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fabric
     - south
     - AHB-Lite slave outputs, from registers
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - south
     - scan shift enable, test mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8 each
     - per chain
     - south
     - chains 0 to 6 on ``core_clk``, chain 7 on ``fabric_clk``

In ``func`` mode hold ``scan_en`` and ``test_mode`` low. ``scan_out`` is low in
the RTL. The chains exist only in the netlist after scan insertion.

Sample bus
----------

A beat is a cycle with ``smp_valid`` high. There is no back-pressure: the block
takes a beat in every cycle, 920 MS/s at 115 MHz and 1,000 MS/s at 125 MHz
(release 3.0), and drops none. A trigger mark
counts only on a beat. The block ignores the sample bus during a core reset and
in the first two cycles after ``core_rst_n`` rises. Beats are counted from the
first beat after that.

Raster link
-----------

A finished tile leaves as 2,048 words, column by column from column 0, 32 words
a column. Byte ``i`` of word ``j`` of a column is the count of row ``8j+i``
(row 0 is sample value 0). A word moves at each rising edge of ``core_clk``
at which ``rl_valid`` and ``rl_ready`` are both high. Once ``rl_valid`` is high
it stays high, with ``rl_data`` and ``rl_last`` unchanged, until the word moves.
``rl_last`` is high with the tile's word 2,047 only. ``rl_data`` and
``rl_last`` are defined only while ``rl_valid`` is high. ``rl_valid`` is low
during a core reset.

A count is the number of records of the frame whose span at that column
covered that row, plus what remained of the count after the previous readout
(the count shifted right by ``DECAY``). Counts saturate at 255. A column whose
position lies outside the record gets no hit from that record.

AHB-Lite slave
--------------

The slave has 32-bit registers at word-aligned offsets in a 4 KB region
(``ahb_haddr[11:0]``). A transfer is taken in its address phase, at a rising
edge of ``fabric_clk`` with ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
high.

- A read of a register returns its value in the data phase with no wait state.
  A read right after a write to the same register returns the value that the
  write stored.
- A write takes ``ahb_hwdata`` in the data phase. A write to a settings
  register (``POST`` to ``PERSIST``) while a load is being handed over
  (``STATUS.LOAD_BUSY``) is held with ``ahb_hreadyout`` low until the hand-over
  ends, at most eight fabric cycles while the core is running. Other writes
  and all reads have no wait state.
- A transfer with ``ahb_hsize`` other than 2 (word), an address with
  ``ahb_haddr[1:0]`` not zero, or an offset that is not in the register table
  gets the two-cycle ERROR response: ``ahb_hreadyout`` low and ``ahb_hresp``
  high for one cycle, then both high for one cycle. A transfer that gets ERROR
  gets it at once, during a hand-over too. Such a write changes nothing.
  ``ahb_hrdata`` is zero in every data phase but that of a good read.
- A write to a read-only register is ignored, with an OKAY response.
- While ``fabric_rst_n`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` low
  and ``ahb_hrdata`` zero, and no transfer is taken. The slave takes a transfer
  at the first rising edge at which ``fabric_rst_n`` is high.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x4144_5241
     - identity; bits 7:4 give ``ENGINES`` (0x4144_5221 at two engines)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - 0
     - ``LOAD``: write 1 to hand the settings to the core; reads 1 until the core
       has taken them. Writing 0 has no effect.
   * - 0x008
     - ``STATUS``
     - RO
     - 5:0
     - 0
     - bit 0 ``CORE_READY`` (out of reset, raster cleared), bit 1 ``ARMED``,
       bit 2 ``RENDERING``, bit 3 ``READOUT``, bit 4 ``OVERRUN`` (sticky, cleared
       when the core takes a load), bit 5 ``LOAD_BUSY``
   * - 0x010
     - ``POST``
     - RW
     - 11:0
     - 1024
     - beats recorded after the trigger beat, before rounding up to a pair of
       the render level
   * - 0x014
     - ``WINDOW``
     - RW
     - 11:0
     - 2048
     - record length in beats; 0 gives an empty record, from which no column
       gets a hit
   * - 0x018
     - ``ORIGIN``
     - RW
     - 31:0
     - 0xFF80_0000
     - signed position of column 0 of tile 0 in samples relative to the first
       sample of the trigger beat, 10 fraction bits (reset value -8,192.0)
   * - 0x01C
     - ``STEP``
     - RW
     - 25:0
     - 0x0004_0000
     - samples per column, 10 fraction bits (reset value 256.0); bits
       31:26 of a write are ignored, and a value of bits 25:0 above
       0x0200_0000 is stored as 0x0200_0000
   * - 0x020
     - ``TILE``
     - RW
     - 3:0
     - 0
     - tile index; the tile's column ``c`` is at ``ORIGIN + (64 * TILE + c) *
       STEP``
   * - 0x024
     - ``PERSIST``
     - RW
     - 9:0
     - 0x101
     - bits 7:0 ``RECORDS`` per frame (0 counts as 1); bits 9:8 ``DECAY``, the
       right shift applied to each count at readout (3 clears)
   * - 0x030
     - ``BEATS``
     - RO
     - 31:0
     - 0
     - beats taken since the core reset
   * - 0x034
     - ``RECORDS``
     - RO
     - 31:0
     - 0
     - bits 15:0 records rendered, bits 31:16 trigger marks ignored while not
       armed, both since the core reset
   * - 0x038
     - ``TIMING``
     - RO
     - 23:0
     - 0
     - bits 15:0 ``RENDER_CYCLES`` of the last frame, bits 23:16
       ``STEP_CYCLES`` of the last record
   * - 0x03C
     - ``LOADS``
     - RO
     - 7:0
     - 0
     - loads the core has taken since its reset
   * - 0x040
     - ``SELFTEST``
     - RW
     - 0
     - 0
     - ``START``: write 1 to run one memory self-test. Reads 1 (``BUSY``)
       from the write until the result is in or the test is aborted. Writing
       0 has no effect.
   * - 0x044
     - ``SELFTEST_RESULT``
     - RO
     - 25:16, 1:0
     - 0
     - bit 0 ``DONE``, bit 1 ``FAIL`` (any macro failed), bits 25:16
       ``MACRO_FAIL``, one bit for each macro in the order of the self-test's
       macro table; cleared by a write of ``START``
   * - 0x050
     - ``REVISION``
     - RO
     - 7:0
     - 0x31
     - release of the layout as two BCD digits (0x31 is release 3.1,
       release 3.0 reads 0x30, release 2.0 0x20, release 1.3 0x13 and release
       1.2 0x12)

Offsets 0x048 and 0x04C are not in the table and answer ERROR. ``REVISION``
is held in tie cells, one tie-high and one tie-low cell for each bit, so a
metal-only change of the layout can change it (see the integration notes).
Release 1.3 changed it in this way from 0x12 to 0x13. Release 2.0 is a new
layout and sets 0x20 in its sources. Nothing else at the ports changes in
release 2.0, and every run of release 1.3 gives the same outputs in the same
cycles.

Release 3.0 is the speed grade of release 2.0 with ``core_clk`` at 125 MHz
(8.0 ns) and ``fabric_clk`` at 100 MHz as before. It sets 0x30 in its
sources and changes nothing else at the ports: every core cycle and every
register behaves as in release 2.0. At the faster clock a fabric write lands
in a different core cycle, since four fabric cycles now span exactly five
core cycles and not 4.6, so the handshakes and the self-test finish after
other counts of core cycles than at 115 MHz.

Release 3.1 is release 3.0 with five defects mended and sets 0x31 in its
sources. Its ports, pins and clocks are those of release 3.0. A render at
levels 0 to 4 no longer waits for beats after its record, ``WINDOW`` 0 gives
an empty record, ``STEP_CYCLES`` counts each measured span from its own
column step, a fabric reset during a hand-over leaves the previous or the new
settings, and a short core reset never lets the fabric copy a snapshot while
the core loads it. Runs whose renders end inside a word at levels 0 to 4 take
different cycles than on release 3.0, and after a core reset the first
snapshot arrives five core cycles later. Releases 1.0 to 3.0 carry all five
defects.

The clamp of ``STEP`` judges bits 25:0 of the write alone. Release 1.2 judged
the whole word, so that a write with any of bits 31:26 set stored
0x0200_0000.

.. list-table::
   :header-rows: 1

   * - Write to ``STEP``
     - ``STEP`` reads
   * - 0x0400_0000
     - 0x0000_0000
   * - 0xFC00_0100
     - 0x0000_0100
   * - 0xFFFF_FFFF
     - 0x0200_0000

Unused bits read 0 and ignore writes. The settings registers (``POST`` to
``PERSIST``) hold what you wrote, whether or not the core has taken it. The
read-only registers from ``BEATS`` on show the core's values as a snapshot that
is at most 19 core cycles old, and 0 after a fabric reset until the next
snapshot arrives. For the first 15 fabric cycles after ``fabric_rst_n``
rises, that snapshot can date from before the reset. Bits 3:0 of
``STATUS`` read 0 for the first four fabric cycles after ``fabric_rst_n``
rises, until the reset synchronizer and the status synchronizers have caught
up. During a core reset the registers from ``BEATS`` on hold their last
values and ``CORE_READY`` is 0. ``BEATS``, both halves of ``RECORDS`` and
``LOADS`` wrap to 0. ``RENDER_CYCLES`` and ``STEP_CYCLES`` saturate.

Memory self-test
----------------

The self-test runs March C- on the ten SRAMs at once, at the core clock,
through the macros' own BIST ports. It writes and reads every word of every
macro, first with a solid background and then with a checkerboard, and
compares each read with the word that the march expects.

Running a test
~~~~~~~~~~~~~~

1. Write ``SELFTEST`` = 1. ``SELFTEST`` reads 1 from the next cycle on, and
   ``SELFTEST_RESULT`` reads 0. The one exception is a write while the
   fabric sees the core in reset (see Resets below).
2. The core takes the request and raises the hold as soon as no tile is on
   the link. A tile already on the link, or one whose readout starts before
   the hold rises, runs until its last word has moved. A render still in
   progress when the hold rises is abandoned.
3. The core then holds all of its logic but the self-test in reset and runs
   the march. This takes 10,240 core cycles, 89 us at 115 MHz and 82 us at
   125 MHz.
4. The core leaves the hold as it leaves a core reset. It clears the raster,
   starts its counters (``BEATS``, ``RECORDS``, ``TIMING``, ``LOADS``) again
   from 0, takes the settings that stand in the fabric registers, and arms
   after 2,048 beats.
5. ``SELFTEST_RESULT.DONE`` rises and ``SELFTEST`` reads 0 at most three
   fabric cycles after the hold ends. ``FAIL`` and ``MACRO_FAIL`` then
   hold the result until the next write of ``START`` or a fabric reset.

From the write of ``START`` to the first read that shows ``DONE`` takes at
most 10,500 core cycles when no tile is on the link.

.. list-table::
   :header-rows: 1

   * - ``MACRO_FAIL`` bit
     - Macro
   * - 16
     - ``u_pyramid.u_mem0``
   * - 17
     - ``u_pyramid.u_mem1``
   * - 18 + ``BANKS`` x e + b
     - ``g_engine[e].u_engine.u_bank<b>``, where ``BANKS`` is 8 / ``ENGINES``
       (two banks an engine at four engines, four at two)

A macro's bit is set when any read of the march returned a word other than
the one expected. ``FAIL`` is the OR of the ten bits. A result with ``DONE``
low means that no test has finished since the last write of ``START``.

The march
~~~~~~~~~

The march has six elements, applied to addresses 0 to 511 in the order
given. Each operation takes one cycle, and every macro does the same
operation on the same address in the same cycle.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations at each address
   * - 1
     - up
     - write 0
   * - 2
     - up
     - read 0, write 1
   * - 3
     - up
     - read 1, write 0
   * - 4
     - down
     - read 0, write 1
   * - 5
     - down
     - read 1, write 0
   * - 6
     - up
     - read 0

The march runs twice, first with the solid background and then with the
checkerboard. Data value ``v`` is the word with every bit equal to ``v`` in
the solid background. In the checkerboard, bit ``i`` of the word at address
``a`` is ``v`` XOR (``i`` mod 2) XOR the parity of ``a`` (the XOR of its nine
bits). Every write is a whole word.

A raster macro is written through port B and read through port A, as in
function, so a read and a write are never on one address in one edge. A
pyramid macro uses its one port.

What the ports do
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - While the core waits for the link
     - During the hold and the march
   * - ``smp_*``
     - beats are taken
     - ignored, as in a core reset; the 2,048 beats before the first arm
       count from the end of the hold
   * - ``rl_*``
     - a tile already on the link runs until its last word moves; no tile
       starts
     - ``rl_valid`` and ``rl_last`` low
   * - AHB-Lite
     - every register as usual
     - every register as usual; ``STATUS`` and the core's counters read as
       during a core reset, and ``LOAD`` waits for the end of the hold
   * - ``scan_*``, ``test_mode``
     - hold low
     - hold low

Test mode
~~~~~~~~~

``test_mode`` high is for the tester. It forces three things, whatever the
self-test's registers hold:

- every macro's ``A_BIST_EN`` (and ``B_BIST_EN`` on the raster macros) is low,
  so each macro takes its functional pins and the BIST pins are never used;
- the core hold is low, so the core and its counters run on as without a
  self-test;
- the core reset synchronizers are bypassed, so ``core_rst_n`` resets every
  core register directly, except the ten fail flags, which have no reset
  (see Resets below).

A write of ``SELFTEST`` = 1 with ``test_mode`` high is still taken, and the
sequencer runs its march, but no macro sees it. ``SELFTEST_RESULT`` is then
meaningless. Run the self-test with ``test_mode`` low. Scan sees the design
without the self-test, plus the self-test's registers in the chains.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Phase
     - Outcome
   * - Core
     - before the core has taken the request
     - The fabric withdraws the request. ``SELFTEST`` reads 0,
       ``SELFTEST_RESULT`` reads 0, and no test runs.
   * - Core
     - waiting for the link, or during the march
     - The test is aborted. ``SELFTEST`` reads 0 and ``SELFTEST_RESULT``
       reads 0 once the fabric has seen the reset. The core starts as after
       any core reset, with no new march.
   * - Core
     - around the end of the march
     - If the fabric has seen ``done``, that is, its load edge has passed,
       ``SELFTEST_RESULT`` keeps the result of the march. Otherwise the test
       is aborted as above, and ``SELFTEST_RESULT`` reads 0. After a failing
       march it never reads ``DONE`` with ``FAIL`` clear.
   * - Core
     - after a test
     - ``SELFTEST_RESULT`` keeps the result, and no new march starts.
   * - Fabric
     - any
     - ``SELFTEST`` and ``SELFTEST_RESULT`` read 0 from the reset on, and the
       result of a march in progress is never shown. A march that the core
       has already taken runs to its end, and the core then restarts as usual.
       A ``START`` written while that march runs is taken when it has ended
       and runs as a new test, whose result alone is shown.

The self-test's own registers in the core are reset only by ``core_rst_n``,
never by the hold, with the exception of the fail flags below. A core reset
never starts a test. The core takes a request only on a rise of it that
follows a low level seen since the core's reset ended.

Each macro has one fail flag in the core, ``u_selftest.march_fail`` in the
macro's wrapper (``u_pyramid.u_mem0``, ``u_pyramid.u_mem1`` and
``g_engine[e].u_engine.u_bank<b>``). From release 1.3 these ten flags have no
reset. They are the only core registers that ``core_rst_n`` does not reset,
with ``test_mode`` high as well. They power up unknown, are cleared when a
march begins and then hold until the next march begins, so that a core reset
after the end of a march cannot clear them before the fabric has copied
them. ``done`` keeps its reset. A reset-capture pattern made from the
netlist of release 1.2 must mask these ten cells, or be made again from the
netlist of release 1.3.

In release 1.2 the core reset cleared the ten flags. A core reset that fell
after the fabric's first synchronizer stage had taken ``done`` and before
its load edge made ``SELFTEST_RESULT`` read 0x0000_0001 (``DONE`` without
``FAIL``) after a failing march, until the next ``START``. On a part that
reads ``REVISION`` as 0x12, keep ``core_rst_n`` high from the write of
``START`` until ``SELFTEST_RESULT`` shows ``DONE``.

Using the block
---------------

1. Leave both resets, write the settings and write ``CONTROL.LOAD`` = 1. The
   core also takes the settings by itself after each core reset.
2. Drive beats. The block arms once 2,048 beats have been taken after the core
   reset and the raster is clear (512 cycles), and renders a record at each
   trigger mark while armed.
3. After ``RECORDS`` records the tile is read out on the raster link, each
   count is decayed by ``DECAY``, and the next frame's first record is armed
   once the link has taken the last word.

Render timing
-------------

A record ends at ``R = roundup(T + POST, 2^L)`` and starts ``WINDOW`` beats
earlier, where ``T`` is the trigger beat and ``2^L`` the beats of one pair of
the render level ``L`` (see the design plan). The record therefore moves with
the trigger's phase by less than one column. A render covers the 64 columns at
positions ``ORIGIN + (64 * TILE + c) * STEP``. A column that covers part of the
record is drawn from that part, and a column that covers none of it stays
empty. A render starts when the trigger beat reaches the
record control, three cycles after the block sampled it, and reads while the
builder goes on writing. With input at one beat per cycle, a render is free of
overrun while the pre-trigger depth ``WINDOW - POST`` is at most 1,840 beats for
steps of 128 samples or more at four engines. At two engines the limit is 1,019
beats for steps of 128 samples or more and 2,027 beats for steps of 256 samples
or more. ``STATUS.OVERRUN`` reports a render that read a word the builder had
already rewritten.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A builder write and a mapper read on one pyramid macro in one cycle
     - The write goes ahead. The read is issued in the next cycle in which the
       macro is free.
   * - A mapper read of a word not yet written
     - The read waits until the level's write count has passed the word.
   * - A mapper read of a word already rewritten
     - The read goes ahead with the new data, and ``OVERRUN`` is set. A word
       whose first pairs were replaced by the write of a record's last word
       counts as rewritten.
   * - Several levels completing words in one cycle
     - Each holds its word. The finest level writes first, one level per cycle.
   * - A pair that holds the record's last beat
     - The record's end is rounded up to a pair of the render level, so the
       pair is complete. From level 5 each pair is written as it completes.
       Up to level 4 the word that holds the pair is written once the pair
       is complete and a read of that word waits, under the mask of the pairs
       it holds, and written whole once its last pair arrives. The render needs no beat after the
       record and merges only the record's pairs.
   * - Two accesses to one raster word within two edges
     - The later access takes the earlier one's write data, so both hits count.
   * - Render, readout and clear on one engine
     - They never overlap. The clear ends before the first arm. Readout starts
       when every engine is idle, and the next record is armed only when the
       link has taken the tile's last word.
   * - A setting written during a render
     - It has no effect on that render. It takes effect after a load, at the
       next arm.
   * - A setting written while a load is handed over
     - The write is held with wait states until the hand-over ends, and then
       takes effect in the fabric register.
   * - ``LOAD`` written while a load is handed over, or while the core is in
       reset
     - ``LOAD`` stays set and a new hand-over starts once the current one ends
       or the core is out of reset.
   * - A trigger while not armed
     - It is ignored and counted in ``RECORDS[31:16]``.
   * - ``rl_ready`` low with words in flight
     - Words wait in the readout FIFO and the link register. None is lost and
       none is read from the raster without a FIFO entry for it.
   * - An AHB access in the first cycle after ``fabric_rst_n`` rises
     - It is taken and completes normally.
   * - A beat in the first cycle after the core reset ends
     - Ignored: the first two cycles after ``core_rst_n`` rises are inside the
       reset. The first beat taken is the one in the third cycle.
   * - A fabric reset during a hand-over
     - The core keeps either its previous settings or the new ones, never a
       mixture. ``LOADS`` tells which.
   * - A core reset during a hand-over
     - The fabric withdraws the request and the core, on leaving reset, takes
       the fabric registers as they are then.
   * - ``START`` written during a render
     - The hold rises one cycle after the core takes the request, and the
       render is abandoned. No word of that frame reaches the link, and its
       counts are cleared with the raster after the test.
   * - ``START`` written while the link is stalled in mid-tile
     - The tile goes on. The hold rises once the word with ``rl_last`` has
       moved, and ``SELFTEST`` reads 1 throughout.
   * - ``START`` written while a load is handed over
     - The hold ends the hand-over as a core reset would. On leaving the hold
       the core takes the fabric registers as they are then, and ``LOAD``
       stays set until it does.
   * - ``START`` written while ``SELFTEST`` reads 1
     - Ignored, with an OKAY response. The running test goes on and is the
       only one.
   * - ``START`` written after a finished test
     - The result is cleared and a new test runs.
   * - ``START`` written during a core reset
     - The request is withdrawn as in the reset table above, and no test
       runs. ``SELFTEST`` reads 0 from the next cycle if the fabric has
       already seen the reset, and otherwise reads 1 for at most two fabric
       cycles.

Builder writes hold the first column of a render for at most 12 cycles in
all, because ``u_mem1`` is busy for at most 12 cycles in a row, once every
2,048 beats, and the write of a record's last word is made only while the
mapper waits for that word. With the span queues empty, ``STEP_CYCLES`` is
therefore at most 21 for a first column of one read (9 without a write) and
23 for one of three reads, and the ``contention`` test measures 21 with the
first read at the start of a stretch of 12.
