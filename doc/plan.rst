siarnaq-adr design plan
=======================

siarnaq-adr is the acquisition memory and display rasterizer of the oscilloscope
ASIC. It takes eight 8-bit samples in every core cycle from the ADC
deinterleaver, keeps a min/max pyramid of the most recent 2,048 beats in two
single-port SRAMs, maps a zoomed window of that record onto a display tile of
64 columns by 256 rows, counts hits for every pixel in eight two-port SRAMs,
and streams finished tiles to the display compositor. An AHB-Lite slave on the
fabric clock holds the settings.

The block is one flat level, ``siarnaq_adr``, in IHP SG13G2 with the kit's
standard cells and SRAMs. Flat timing is the sign-off timing and the whole
IR-drop budget belongs to this level. What is seen at the ports and registers
is given in the interface document. This document gives the behaviour behind
it, exactly enough that a cycle-exact model can be written from it, and the
floorplan, clock and power plans.

Conventions
-----------

Every core-clock register changes on the rising edge. Cycle ``n`` is the time
between rising edge ``n`` and rising edge ``n+1``. A value that a unit "drives
in cycle n" is taken by the registers or SRAM at edge ``n+1``. An input port
driven in cycle ``n`` is sampled at edge ``n+1``. Unless it is stated
otherwise, every condition below is evaluated on register outputs and inputs
as they stand during a cycle, and every action is the register update at the
edge that ends that cycle.

Numbers are unsigned unless they are called signed. ``x mod 2^n`` is the
ordinary non-negative remainder. ``>>`` on a signed number is an arithmetic
shift (floor division by a power of two).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
   * - Ingest: input register, beat min/max in two stages
     - ``adr_ingest``
     - 1
   * - Pyramid builder: 12 levels, packing, write arbiter, read registers
     - ``adr_pyramid``, ``adr_pyramid_level``
     - 1, 12
   * - Record control: beat counter, arming, trigger capture, frame sequence
     - ``adr_record``
     - 1
   * - Zoom mapper: positions, level select, pyramid reads, merge, dispatch
     - ``adr_mapper``
     - 1
   * - Column engine: span queue, read-modify-write loop, clear, readout read
     - ``adr_engine``
     - ``ENGINES``
   * - Readout: tile sequencer, credit FIFO, link register
     - ``adr_readout``
     - 1
   * - Control: AHB-Lite slave and registers, crossing to the core
     - ``adr_ahb_regs``, ``adr_cdc``
     - 1, 1
   * - Wrappers: SRAMs, clock gate, synchronizer, reset synchronizer
     - ``adr_sram_1p512x64``, ``adr_sram_2p512x32``, ``adr_clock_gate``,
       ``adr_sync``, ``adr_reset_sync``
     -

``ENGINES`` is 4 in this block. The parameter also takes 2, with the same
64-column tile and eight raster macros, but two engines cannot meet the tile
time: each engine then owns 32 columns and writes one word per cycle, so a
tile of full-height spans takes at least 2,048 cycles against the bound of
1,100 (``tile_cycles`` is 2,079 at the worst phase of the trigger against the
builder). The synthesized cell count therefore sizes the outline and never
selects the engine count. Column ``c`` belongs to engine
``c mod ENGINES`` as its local column ``c / ENGINES``.

Size as built. The siarnaq-adr architecture, section Units, estimates
31,000 cells at four engines. The block as built has 20,067 cells after
synthesis and 26,827 placed, with scan, the clock trees, repair and hold
buffers, as ``scripts/count_units.py`` counts them from the synthesis report
and the routed design of run ``route-07``. These counts hold the ten SRAMs
in their units (the sign-off's 20,057 leaves them out), but no filler or tap
cell.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized
     - Placed
   * - Ingest
     - 1,500
     - 554
     - 554
   * - Pyramid builder
     - 5,000
     - 4,194
     - 4,237
   * - Record control
     - 1,000
     - 811
     - 768
   * - Zoom mapper
     - 5,000
     - 4,997
     - 4,661
   * - Column engines, four
     - 14,000
     - 4,332
     - 5,799
   * - Readout
     - 2,000
     - 2,669
     - 2,381
   * - Control and crossing
     - 2,500
     - 1,987
     - 1,793
   * - Top-level glue and reset synchronizer
     -
     - 523
     - 392
   * - Clock trees
     -
     -
     - 748
   * - Repair and hold buffers, antenna diodes
     -
     -
     - 5,494
   * - Total
     - 31,000
     - 20,067
     - 26,827

Nearly all of the difference is in the engines. Each keeps its pixels in its
two SRAMs and needs only the span queue, one read-modify-write pipeline, the
clear and the readout read, about 1,080 cells where 3,500 were estimated. The
ingest needs 554 cells for its two min/max stages. ``ENGINES`` is already at
its top value of 4, and no logic was added to reach the estimate, so the
block stays about a third under it. The outline was sized from the routed
cells, not from the estimate.

Resets and clocks
-----------------

``core_rst_n`` is asserted asynchronously and released through
``adr_reset_sync``: when ``core_rst_n`` rises in cycle ``n``, the core
registers leave reset after edge ``n+2``, and edge ``n+3`` is the first edge at
which they change. The first beat that the block takes is therefore the one
driven in cycle ``n+2``. With ``test_mode`` high the synchronizer is bypassed.

``fabric_rst_n`` is released on a ``fabric_clk`` edge by its source. The AHB
slave uses it directly. The fabric half of ``adr_cdc`` uses a synchronized
copy.

A core reset alone empties every core pipeline, restarts the beat count and
the raster clear, returns the core's settings copies to their defaults, and
makes the core ask for a fresh load (see `Settings crossing`_). The fabric
side keeps its registers and reports the core as not ready.

A fabric reset alone returns the fabric registers to their defaults. The
settings registers follow once the reset has cleared the launch of a
hand-over (see `Settings crossing`_), so ``fabric_rst_n`` must stay low for
at least one ``fabric_clk`` period. The core keeps running on its last
committed settings.

Ingest
------

Stage 0 registers ``smp_data``, ``smp_valid`` and ``smp_trigger`` at every
edge. Stage 1 registers the minimum and maximum of samples 0 to 3 and of
samples 4 to 7. Stage 2 registers the minimum and maximum of the two halves.
Valid and trigger travel with the data. A beat driven in cycle ``n`` is
therefore at the ingest output (``pair_valid``, ``pair_trigger``,
``pair_min``, ``pair_max``) in cycle ``n+3``. A cycle with ``smp_valid`` low
is not a beat: it makes ``pair_valid`` low and its trigger mark is dropped.

Beats are numbered from 0 after each core reset, in the order in which they
reach the ingest output. ``beat_count`` (32 bits) counts them and
``beat_number`` is its low 20 bits, the number of the beat at the output.

Pyramid
-------

A pair is an 8-bit minimum and an 8-bit maximum (minimum in the low byte).
Level 0 takes one pair from every beat. Level ``k`` (1 to 11) merges two
consecutive pairs of level ``k-1`` (minimum of the minima, maximum of the
maxima), so pair ``j`` of level ``k`` covers beats ``j*2^k`` to
``(j+1)*2^k - 1``. Four pairs pack into a 64-bit word, slot ``s`` in bits
``16s+15`` to ``16s``.

Each level is a ring that holds the most recent 2,048 beats.

.. list-table:: Pyramid memory map
   :header-rows: 1

   * - Level
     - Macro
     - Words
     - Address of word ``w``
     - Slot of pair ``j``
   * - 0
     - ``u_mem0``
     - 512
     - ``w mod 512``
     - ``j mod 4``
   * - 1 to 9
     - ``u_mem1``
     - ``512 >> k``
     - ``512 - (1024 >> k) + (w mod (512 >> k))``
     - ``j mod 4``
   * - 10
     - ``u_mem1``
     - 2 pairs
     - 511
     - ``j mod 2``
   * - 11
     - ``u_mem1``
     - 1 pair
     - 511
     - 2

For levels 0 to 9 word ``w`` holds pairs ``4w`` to ``4w+3``. Levels 0 to 4
write whole words, and the render level among them also writes the word that
holds the record's last pair as soon as that pair is out of the level (the end
write below). Levels 5 to 11 write each pair alone under its slot's byte mask,
into the word that holds it (word ``j >> 2`` up to level 9). A render
therefore never waits for a beat after its record. Slot 3 of word 511 is
never written.

Timing of the builder, where ``X`` is the cycle in which a level-0 pair is at
the ingest output:

- Level 0: if the beat number ``b`` has ``b mod 4 = 3``, ``u_mem0`` is written
  in cycle ``X`` at address ``(b >> 2) mod 512`` with the three held pairs in
  slots 0 to 2 and the new pair in slot 3. Otherwise the pair is held in slot
  ``b mod 4``. ``mem0_busy`` is high in cycle ``X`` exactly when it writes.
- Level ``k`` of 1 to 11 counts its own pairs from 0 after reset. When level
  ``k-1`` outputs a pair with an even index, level ``k`` holds it. When it
  outputs a pair with an odd index, level ``k`` outputs the merged pair in the
  next cycle. A level-``k`` pair therefore appears ``k`` cycles after the pair
  of its last beat.
- In the cycle in which a level of 1 to 4 outputs the pair for slot 3, or in
  which a level of 5 to 11 outputs any pair, the completed word (or pair, with
  its slot's byte mask) becomes pending at the end of that cycle.
- ``u_mem1`` arbiter: in every cycle in which some level is pending, the
  finest pending level writes and its pending flag clears at the end of the
  cycle. ``mem1_busy`` is high in every cycle in which some level is pending.
- End write. During a render at level ``L`` of 0 to 4, from its first COL_A
  cycle up to and including the cycle with ``mapper_done``, let ``p_end`` be
  the record's last pair at ``L`` (see `Record`_), ``w_end = p_end >> 2`` and
  ``s_end = p_end mod 4``. Let ``k`` be the number of pairs of its current
  word that level ``L`` has output. Level ``L`` takes the end write in a cycle
  in which the mapper is in READ with its unit not present (``read_absent``),
  its current word is ``w_end``, ``k > s_end``, its ``written_pairs`` is at
  most ``p_end``, it does not output the word's fourth pair, and, for ``L`` of
  1 to 4, no level from 1 to ``L-1`` is pending at the end of the cycle. While
  that word is the level's current one every earlier word of the record is
  written, so the unit that the mapper waits for is ``w_end``, and no other
  read can wait behind the end write. In the next cycle the word's slots 0 to
  ``k-1`` are written under their byte mask: level 0 into ``u_mem0``, with
  ``mem0_busy`` high, unless a beat with ``b mod 4 = 3`` completes the word in
  that cycle and the word is written whole instead; levels 1 to 4 into
  ``u_mem1`` as the level that the arbiter grants, with ``mem1_busy`` high.
  Outside an end write the byte mask of ``u_mem0`` stays at the whole word.

A level never completes a word or pair again before its pending one is
written: level 1 completes a word every 8 beats and the arbiter serves it
first, and the busiest pair level, level 5, completes one every 32 beats.
``u_mem1`` takes about 0.3 writes per beat, and at most one end write a record.

``written_pairs`` counts, for each level, the pairs that have been written,
modulo ``2^(20-k)``. At levels 0 to 4 a whole write of word ``w`` sets it to
``4(w+1)``, and an end write of ``k`` slots of word ``w`` sets it to
``4w + k``. The whole write that follows an end write rewrites those slots
with the same pairs. At levels 5 to 11 it rises by 1 at each write. The count
changes at the edge of the write, except that an end write counts at the edge
before its write, when its macro is already busy for the next cycle. The
pyramid shows the mapper the count of the level ``read_level``.

Mapper reads. The mapper drives ``read_enable`` with ``read_select`` (0 for
``u_mem0``) and ``read_address`` only in a cycle in which that macro is not
busy, so a builder write always wins and a mapper read waits for the next free
cycle. A read driven in cycle ``r`` is taken by the macro at edge ``r+1``, its
``DOUT`` is registered beside the macro at edge ``r+2``, and ``read_data`` (the
register of the macro that was read) is valid in cycle ``r+2``.

Record control and frame sequence
---------------------------------

``adr_record`` has five states.

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when, in a cycle
     - To
   * - FILL (after reset)
     - ``beat_count`` is at least 2,048 and every engine has finished its
       clear
     - ARMED
   * - ARMED
     - a beat with its trigger mark is at the ingest output
       (``render_start``)
     - RENDER
   * - RENDER
     - the mapper finishes (``mapper_done``), and fewer than ``RECORDS``
       records of the frame are done with this one
     - ARMED
   * - RENDER
     - ``mapper_done`` for the frame's last record
     - DRAIN
   * - DRAIN
     - every engine is idle (``engines_idle``)
     - READOUT
   * - READOUT
     - the cycle after the link took the tile's last word (``tile_done``)
     - ARMED

``RECORDS`` of 0 counts as 1. At every edge that enters ARMED, the active
settings are copied from the staged set (``active_*``), and the render level is
computed from the staged step (see `Level select`_). A trigger mark on a beat
outside ARMED is ignored and counted in ``triggers_ignored``. The beat number
of the accepted trigger beat is ``T``. The status bit ``rendering`` covers
RENDER and DRAIN. ``records_done`` counts ``mapper_done``.
``readout_start`` is high in the first cycle of READOUT.

``render_cycles``: a timer restarts at the edge that leaves ARMED (``E_t``). At
each raster write of a span (edge ``E_w``) it notes ``E_w - E_t``, and the noted
value is copied into ``render_cycles`` at the edge that enters READOUT. It is 0
when no span was written since ``E_t`` and saturates at 65,535.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Setting
     - Width
     - Meaning
   * - ``POST``
     - 12
     - beats after the trigger beat, before rounding
   * - ``WINDOW``
     - 12
     - length of the record in beats, counted back from its end
   * - ``ORIGIN``
     - 32, signed
     - position of column 0 of tile 0, in samples relative to the first sample
       of the trigger beat, 10 fraction bits
   * - ``STEP``
     - 26
     - samples per column, 10 fraction bits, at most ``2^15`` (writes above it
       are stored as ``2^15``)
   * - ``TILE``
     - 4
     - tile index
   * - ``RECORDS``
     - 8
     - records per frame
   * - ``DECAY``
     - 2
     - shift applied to each count at readout: 0 keeps, 1 halves, 2 quarters,
       3 clears

Level select
~~~~~~~~~~~~

With ``s = STEP >> 10``, the level ``L`` is 0 when ``s < 16``, otherwise
``min(11, floor(log2(s)) - 3)``. This is the coarsest level with
``8 * 2^L <= STEP`` (or 0). The granule ``g`` is one pair of the level,
``2^L`` beats.

Record
~~~~~~

The record ends at ``R = roundup(T + POST, g)``, the first pair boundary at
or after ``T + POST``, and starts at ``R - WINDOW``. Relative to the trigger
beat, ``end_rel = R - T`` (0 to 6,142), and in samples relative to the first
sample of the trigger beat the record covers ``[lo_rel, hi_rel)`` with
``lo_rel = 8 * (end_rel - WINDOW)`` (signed) and ``hi_rel = 8 * end_rel``.

The rounding keeps every pair that the render merges inside the record at its
end. At the start, the pair that holds the record's first beat is merged
whole, so when ``WINDOW`` is not a multiple of ``2^L`` a column can show up to
``2^L - 1`` beats from before the record. The rounding moves the record by
less than one pair, which is at most one column because a column covers at
least one pair, so the part of the record that is shown does not depend on the
trigger's phase against the beat counter. Rounding to a word instead would
move the record by up to four columns and could drop most of the pre-trigger
part. The record's last pair at the render level is
``p_end = ((T + end_rel - 1) mod 2^20) >> L``, which the mapper registers at
the end of SETUP3. From level 5 every pair is written as it completes, and up
to level 4 the end write puts ``p_end`` into its word once the level has
output it and the mapper waits for that word, so no render needs a beat after
its record. A ``WINDOW`` of 0
gives an empty record (``lo_rel = hi_rel``), and every column is outside it.

Zoom mapper
-----------

Column positions are fixed point with 10 fraction bits and 38 bits in all
(signed), which no position of any tile can overflow::

    P(c) = ORIGIN + (64 * TILE + c) * STEP        c = 0 .. 64
    q(c) = P(c) >> 10                             (signed samples)

Column ``c`` covers samples ``q(c)`` to ``max(q(c), q(c+1) - 1)``. It is
outside the record, and gets no span, when that interval misses the record,
that is when ``q(c) >= hi_rel``, when ``q(c) < lo_rel`` and
``q(c+1) <= lo_rel``, or when the record is empty (``lo_rel = hi_rel``).
Otherwise the interval is clipped to the record, and the
column covers samples ``b(c)`` to ``e(c)``::

    b(c)  = max(q(c), lo_rel)
    e(c)  = min(max(q(c), q(c+1) - 1), hi_rel - 1)
    A0    = (8*T + b(c)) mod 2^23
    A1    = (8*T + e(c)) mod 2^23
    j0    = A0 >> (3 + L)          j1 = A1 >> (3 + L)      (modulo 2^(20-L))
    w(j)  = j >> 2 for L <= 4, j for L >= 5

The column reads the units ``w(j0)`` to ``w(j1)`` in order, one read each. A
unit is a word up to level 4, one or two for a column, and a pair from level
5, up to three for a column, read from the word that holds it. From each read it merges the pairs ``j``
with ``j0 <= j <= j1`` that the unit holds: the span's ``lo`` is the minimum
of their minima and ``hi`` the maximum of their maxima.

A read of unit ``w`` waits until the pairs that the render needs from it are
written and the macro is free. With the level's ``written_pairs`` as ``wp``
and ``M = 2^(20-L)``::

    levels 0 to 4
    need    = p_end + 1 if w = w_end, else 4*(w+1)
    d       = (wp - 4*(w+1)) mod M
    present = ((wp - need) mod M) < M/2
    rewrite = (2048 >> L) - 3 <= d < M/2

    levels 5 to 11
    d       = (wp - (w+1)) mod M
    present = d < M/2
    rewrite = present and d >= (2048 >> L)

Up to level 4 the lower bound of ``rewrite`` lies three below ``2048 >> L``.
An end write replaces the first slots of the word one ring below ``w_end``,
which shares its address, so a later read of that word counts as a read of a
rewritten word. A word written whole gives the same tests as a count in whole
words.

A read is granted in a cycle in which the unit is present and its macro is not
busy. A granted read with ``rewrite`` sets the sticky ``overrun`` flag; the
data is used as read. ``overrun`` clears at a load commit.

The mapper's cycles. ``render_start`` is in cycle ``X``.

.. list-table::
   :header-rows: 1

   * - State
     - Cycles
     - Work
   * - SETUP1
     - ``X+1``
     - capture ``T``, ``end_rel``, ``(64 * TILE) * STEP``
   * - SETUP2
     - ``X+2``
     - ``P(0)``, ``lo_rel``, ``hi_rel``
   * - SETUP3
     - ``X+3``
     - ``P(1)``, column 0, ``p_end``
   * - COL_A
     - 1
     - ``q``, ``e``, ``A0``, ``A1``, outside test; an outside column steps to
       the next column at the end of this cycle
   * - COL_B
     - 1
     - ``j0``, ``j1``, word indices and addresses; the merge starts from
       ``lo = 255``, ``hi = 0``
   * - READ
     - 1 or more
     - one cycle for each granted read, the next unit in the next cycle;
       waits while the read is not granted
   * - WAIT1, WAIT2
     - 2
     - the last read's data is merged in WAIT2
   * - DISPATCH
     - 1 or more
     - push the span when the engine's queue is not full, and step to the
       next column at the end of the same cycle
   * - IDLE
     -
     - after the last column

A read granted in cycle ``r`` is merged in cycle ``r+2``. The edge that enters
COL_A for a column is that column's step. After column 63 the mapper finishes:
``mapper_done`` is high in the cycle that ends column 63 (its COL_A when it is
outside, its push cycle otherwise).

A span is pushed to engine ``c mod ENGINES`` with its local column
``c / ENGINES``, ``lo`` and ``hi``. ``queue_full`` is the engine's registered
flag for a full queue. The first span of each record carries ``span_measure``.
``step_cycles`` is the number of edges from that span's column step to the
raster write of its first word (saturating at 255). It is updated at that
write. Each measured span counts from its own step, also when the next
record's render steps its columns before the span is written, and the mapper
keeps two start timers for this, taken by the renders in turn: a measured
span is written at most 66 edges after its push, and the render after next
steps its first column at least 72 edges after that push. When two engines
write measured spans at one edge, the higher engine's count is kept. With no
contention it is 9: step (COL_A), COL_B, READ, WAIT1, WAIT2,
DISPATCH, engine issue, access, and the write at the end of update.

Column engine
-------------

With ``B = 8 / ENGINES`` banks, word ``k`` (0 to 63) of local column ``c``
holds rows ``4k`` to ``4k+3`` (row ``4k+p`` in bits ``8p+7`` to ``8p``) and lives
in bank ``k mod B`` at address ``{c, k / B}``. Port A reads and port B writes.

The queue holds two spans. A push at an edge is visible in the next cycle.
``queue_full`` is high while it holds two.

.. list-table:: Render pipeline of one word
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - ``i``
     - issue
     - the word ``k`` of the queue's head span: ``lo >> 2`` in the first cycle
       of the span, then one more in each cycle. Compare ``(c, k)`` with the
       words issued in cycles ``i-1`` and ``i-2``. Drive port A of bank
       ``k mod B``, unless one of them matches. After the word ``hi >> 2`` the
       span leaves the queue at the end of the cycle, and the next span issues
       in cycle ``i+1``
   * - ``i+1``
     - access
     - the bank reads at edge ``i+1``; its ``DOUT`` is registered beside the
       macro at edge ``i+2``
   * - ``i+2``
     - update
     - the old word is the write data of cycle ``i+1`` if the word matched the
       one issued at ``i-1``, else the write data of cycle ``i`` if it matched
       the one issued at ``i-2``, else the bank's read register. Each pixel
       whose row lies in ``[lo, hi]`` gains one, saturating at 255. Port B of
       the same bank writes at edge ``i+3``

A word is read at edge ``i+1`` and written at edge ``i+3``. A later access to
that word before ``i+3`` would read stale data, or read and write one address on
one edge, which the macro leaves undefined. The compare and the forwarding
cover exactly those two writes, so back-to-back spans of one column, whose last
and first words meet, count every hit. The loop from the read register to port
B is one cycle. ``render_write`` is high in each update cycle, and
``measured_write`` in the update cycle of the first word of a span with
``span_measure``.

The engine is ``idle`` when its queue is empty and no word is in the access
or update stage.

Clear. After a core reset the engine writes zero to every address of every
bank in its first 512 cycles (address ``a`` in cycle ``a``), then raises
``clear_done``. It takes no span before that.

Readout. In a cycle ``i`` with ``readout_read`` for local column ``c`` and pair
``j``, the engine reads words ``2j`` and ``2j+1`` of column ``c``: banks
``2j mod B`` and ``(2j+1) mod B`` at address ``{c, (2j) / B}``. In cycle
``i+2`` it drives ``readout_valid`` and ``readout_data`` with word ``2j`` in the
low half and ``2j+1`` in the high half, as read, and port B writes each count
shifted right by ``DECAY`` (zero for ``DECAY`` 3) at edge ``i+3``.

Render, readout and clear never overlap on an engine: the clear ends before
FILL does, and READOUT begins only when every engine is idle.

Readout and link
----------------

``readout_start`` is in cycle ``S``. From cycle ``S+1`` the sequencer issues
word ``n`` of the tile (0 to 2,047) in each cycle in which it holds a credit:
column ``n >> 5``, pair ``n mod 32``, to engine ``(n >> 5) mod ENGINES``. It
starts with 8 credits, one for each FIFO entry. Each issue takes a credit. The
word enters the FIFO at edge ``i+3``.

The link register drives ``rl_data``, ``rl_valid`` and ``rl_last``. At every
edge at which ``rl_valid`` is low or ``rl_ready`` is high, it takes the FIFO's
head if the FIFO held a word during the cycle, and otherwise drops
``rl_valid``. A word taken from the FIFO returns its credit one cycle later, so
``rl_ready`` reaches no read issue directly. ``rl_last`` marks word 2,047. ``tile_done`` is high in the cycle
after the edge at which the link takes that word (``rl_valid``, ``rl_ready``
and ``rl_last`` high), so ``rl_ready`` reaches no state register but the
link's. With
``rl_ready`` high, word ``n`` is on the link in cycle ``S + 5 + n``.

Settings crossing
-----------------

The fabric registers cross to the core by a four-phase handshake whose request
and acknowledge are low in both reset states.

Fabric half: when a load is wanted (the ``LOAD`` bit, or the core's
load-wanted flag, synchronized) and the core is alive (synchronized) and the
acknowledge is low, the request rises. While the request is high, writes to
the settings registers are held with wait states. When the acknowledge is seen
high, the request falls and the ``LOAD`` bit clears. If the core's alive flag
falls while the request is high, the request falls and ``LOAD`` stays set. The
launch, a copy of the request one fabric cycle later, is what reaches the
core's synchronizer: a settings write taken just before the request rose
completes in that cycle, and the copy must not see it change. A ``LOAD``
written during a hand-over is kept and starts the next one.

The settings registers are cleared by ``fabric_rst_n`` held off by the launch,
so a fabric reset clears them only once it has cleared the launch. With
``test_mode`` high their clear is ``fabric_rst_n`` alone. No settings write
completes while the launch is high, so the registers' clock gate is closed
whenever their clear is held off.

Core half: while the synchronized request is low, the candidate set takes the
fabric settings at every edge. If the synchronized request is first high in
cycle ``c``, the candidate holds the settings as they stood at edge ``c``. If
the core is not acknowledging, the check starts in cycle ``c``, and the core
keeps the candidate only if the synchronized request is still high in cycles
``c+1`` and ``c+2``. It then commits at edge ``c+3`` (``staged`` is set from
the candidate, ``load_commit`` is high in cycle ``c+3``, ``loads_done`` counts
up, the load-wanted flag clears) and raises the acknowledge at the same edge.
It lowers the acknowledge when the request is seen low. The alive and
load-wanted flags rise in the first cycle after a core reset, so the core asks
for a fresh load.

The commit rests on the first synchronizer stage's sample at edge ``c+1``, one
core period after the copy. Every path from a ``fabric_clk`` register to
``core_clk`` is bounded by half the core period, 4.0 ns, and both races of
the crossing are judged against that bound:

- A normal load. The last settings write lands at the fabric edge at which the
  launch rises, and the copy comes at least one core period after the launch
  can first reach the first stage. The settings reach the candidate within
  4.0 ns, which leaves 4.0 ns for setup and the skew of both trees, the clock
  gates of the settings registers and of the candidate included.
- A fabric reset during a hand-over. A setting changes only after the launch
  has fallen. If a changed setting reached the candidate before edge ``c``,
  the falling launch reaches the first stage within 4.1 ns after it (the
  clear-to-output of a flip-flop is about 0.1 ns slower than its
  clock-to-output), which is about 3 ns before edge ``c+1`` after setup and
  skew. The check then fails, the core keeps its previous settings and
  ``loads_done`` does not count.
- If the launch falls so late that the first stage goes metastable at edge
  ``c+1``, every setting was still whole at edge ``c``. The stage has a full
  core period to settle, and the core then either commits the new settings,
  counted in ``loads_done``, or keeps the previous ones.

A copy that a clearing setting leaves metastable at edge ``c`` is never
committed, by the second case. While the synchronized request is low, a
settings write may leave a candidate flip-flop metastable for one cycle, but
only the copy of edge ``c`` is ever committed, and the settings stand still
around that edge by the first case. The candidate's 96 registers clock in
every cycle while no hand-over runs, which costs 0.93 mW at the workload (see
`Release 3.1`_).

The request stays high for at most four fabric and five core cycles (80 ns at
125 MHz, 83.5 ns at 115 MHz): one fabric cycle to launch it, up to two core
cycles in its synchronizer, three to copy and commit, up to two fabric cycles
in the acknowledge's synchronizer and one to drop the request. A held settings
write therefore waits at most eight fabric cycles.

A load takes effect at the next entry to ARMED.

Status crossing
---------------

The core's counters (``beat_count``, ``records_done``, ``triggers_ignored``,
``render_cycles``, ``step_cycles``, ``loads_done``) and the ``overrun`` flag
cross as a snapshot under a second four-phase handshake that runs
continuously. In a cycle in which its request and the synchronized
acknowledge are low, the core loads the snapshot and raises the request at
the same edge. It drops the request when it sees the acknowledge, and loads
again only once it sees the acknowledge low, so the snapshot stands still from
the rise of the request until the fabric has acknowledged it. The fabric
copies the snapshot at the edge after it first sees the request, acknowledges,
and drops the acknowledge when it sees the request low. Each change of the
request or the acknowledge passes a two-flop synchronizer and one more
register, at most three cycles of the receiving clock, so the next snapshot
replaces a copy at most nine fabric and six core cycles after the core loaded
it. A read returns it at most one fabric cycle later, 148 ns at 125 MHz, so a
snapshot is at most 19 core cycles old. The beat count changes in every core cycle,
faster than the fabric samples, so Gray code alone would not give a coherent
value. The snapshot has no reset, so a copy that the fabric takes as the core
enters reset still sees the last values.

A fabric reset clears the copy, the fabric's acknowledge and its request
synchronizer, but the core's request can stand through it, because the core
waits for an acknowledge that the reset cleared. The snapshot under that
request was loaded before the reset or as it began, and it is the first that
the fabric copies. Counting fabric edges from the first one after
``fabric_rst_n`` rises, the synchronized reset releases at edge 2, the request
synchronizer passes the standing request at edges 3 and 4, and the fabric
copies at edge 5 and acknowledges. Three ``core_clk`` cycles (at most 26.1 ns
at 115 MHz) fit in three ``fabric_clk`` periods with setup to spare, so the
core drops its request in time for edge 8, the fabric drops its acknowledge at
edge 10, the core loads a new snapshot and raises its request in time for edge
13, and the fabric copies it at edge 15. A read returns the copy one fabric
cycle later, so for the first 15 fabric cycles after the release a read can
return a snapshot from before the reset, and from the 16th on the bound of 19
core cycles holds.

A core reset, or the self-test's hold, clears the request and the core's
acknowledge synchronizer. The fabric may still hold its acknowledge of the
last snapshot, or may still copy and acknowledge a request that the reset cut
short. The core therefore loads and requests again only from the sixth cycle
after it leaves reset, and only once it sees the acknowledge low. If
``core_rst_n`` rises in cycle ``n``, the first load is at edge ``n+9`` at the
earliest, decided on the first synchronizer stage's sample at edge ``n+7``.
The wait covers the latest acknowledge that a request cut short can bring:

.. list-table::
   :header-rows: 1

   * - Step
     - Bound
   * - Reset synchronizer clear to the request's fall: clear-to-output, reset
       tree within its recovery check, clear-to-output
     - 8.5 ns
   * - Request to the fabric's first stage, ``core_clk`` to ``fabric_clk``
     - 8.1 ns
   * - Last copy, two fabric edges later
     - 20.0 ns
   * - Acknowledge to the core's first stage, ``fabric_clk`` to ``core_clk``,
       with setup
     - 4.3 ns
   * - Total
     - 40.9 ns

The reset synchronizer clears before ``core_rst_n`` rises, so edge ``n+7``
comes more than 48 ns after that clear, 7 ns after the latest such
acknowledge. An acknowledge that is still high then falls only after the
fabric has seen the request low, and the core waits for it. The core
therefore never loads the snapshot while the fabric copies it.

The state bits (core ready, armed, rendering, readout) cross through two-flop
synchronizers on the synchronized fabric reset. After ``fabric_rst_n`` rises,
its synchronizer and theirs take four fabric edges, so a read taken at any of
those edges returns them as 0.

Overrun limit
-------------

The builder rewrites a beat's word 2,048 beats after it took the beat, so the
render must read every word of the tile before that. At four engines the
mapper reads column ``c`` no later than about ``200 + 16c`` cycles after the
trigger, even with full backlogs of full-height spans from the previous record
(each engine one span in progress and one queued). At one beat per cycle, a
render is therefore free of overrun when the oldest beat of each shown column
is newer than ``T - 1,840 + 16c``. For a tile whose columns cover 16 beats or
more, this means a pre-trigger depth ``WINDOW - POST`` of at most 1,840 beats.
The default settings (``WINDOW`` 2,048, ``POST`` 1,024) show the full record
with 1,024 beats before the trigger.

At two engines each engine owns 32 columns and a full-height span takes 64
cycles, so with the same backlogs the mapper reads column ``c`` no later than
``33 + 32c`` cycles after ``render_start``. Counting the time that the builder
takes to complete the unit that holds a column's oldest beat, the model finds a
render free of overrun at every trigger phase when that beat is newer than
``T - 2,028 + 32c``. Columns of 32 beats or more (``STEP`` of 256 samples or
more) therefore allow a pre-trigger depth of 2,027 beats. Columns of 16 beats
fall behind the mapper by 16 beats a column, so at ``STEP`` 128 samples column
63 limits the depth to 2,027 - 1,008 = 1,019 beats. The models of releases 3.0
and 3.1 give the same limits: with every one of the 2,048 trigger phases at
``POST`` 600, a depth of 1,020 overruns at 16 phases at ``STEP`` 128 samples and
one of 2,028 at 32 phases at ``STEP`` 256 samples.

Figures of the workload
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Bound
   * - ``tile_cycles``
     - ``render_cycles`` of a frame of one record of full-height spans whose
       beats are all in the ring at the trigger
     - at most 1,100
   * - ``step_cycles``
     - ``step_cycles`` of a render with no spans in the engines' queues and
       no builder write on the first read's macro
     - at most 11
   * - ``dropped_beats``
     - beats driven after the reset ended, less ``beat_count``
     - 0
   * - ``ingest_msps``
     - ``8 * beat_count`` over the time since the reset ended, in samples per
       microsecond
     - at least 920

A render whose record is still being taken waits for its words, so
``tile_cycles`` is measured with ``POST`` 0. A column's first read can also
wait behind the builder's ``u_mem1`` writes, up to 12 cycles once every
2,048 beats, when all eleven levels complete one after another, so
``step_cycles`` is measured at a trigger phase without such a write. At four
engines a full-height tile needs 16 spans of 64 words in each engine.
The first word is written 12 cycles after the trigger is captured, the engines
start 6 cycles apart, and the mapper visits each engine every 24 cycles, well
inside one span's 64. ``tile_cycles`` is about 1,055 and ``step_cycles`` is 9.

Floorplan
---------

The outline is a rectangle of 1.6:1, long east-west, with the core set for
52% utilization on the routed design (standard cells and macros over the
core area).

.. code-block:: text

    +---------------------------------------------------------------------------+
    | [P1 mem1 R0]   |  [E2 bank1 R0]      |  [E3 bank1 R0]     |               |
    |                |    E2 logic         |    E3 logic        |               |
    |  builder       |  [E2 bank0 MX]      |  [E3 bank0 MX]     |               |
    |  mapper  ======|== span dispatch ====|== readout gather ==|= readout      |=> rl_*
    |  ingest        |  [E0 bank1 R0]      |  [E1 bank1 R0]     |               |
    |  control       |    E0 logic         |    E1 logic        |               |
    | [P0 mem0 MX]   |  [E0 bank0 MX]      |  [E1 bank0 MX]     |               |
    +-core_clk--ahb_*--scan------------------------------------------------------+
    smp_* enters the west edge at the corridor's height.

The SRAMs' pins are all on their bottom edge. Macros above their logic are
placed R0 and those below it MX, so the pins face the logic. Each engine is a
sandwich of its two banks around its own channel, where a data bit's ``DOUT``
and ``DIN`` pins lie next to each other and the raster loop stays local. A
corridor runs west to east at mid-height, between the lower and the upper
engines, for the spans and the readout data. The macros block Metal1 to
Metal4, so the channels between the macro columns carry the vertical runs.

The pyramid is a sandwich of its own at the west, but its channel is far
taller than the corridor: the builder, the mapper, the ingest and the control
hold about 13,000 of the block's cells. ``u_mem1`` stands at the top edge and
``u_mem0`` just above a 60 um strip along the south edge, which carries the
south pins' wires east. The channel between them, about 1,000 um tall, holds
the corridor, so the sample bus enters it straight from the west edge and the
spans leave it east along the corridor. A first layout with the pyramid
macros on either side of the corridor left 58% of the builder behind
``u_mem1``, with its wires crossing the macro and four pins over the slew
limit.

Sizes. The pyramid macro is 784.48 by 191.34 um and the raster macro 685.49 by
219.77 um, 1.505 mm2 for the ten. The first routed design (run
``route-01``) held 0.503 mm2 of standard cells after scan, the clock trees
and repair. The cells and macros, 2.009 mm2, need a core of 3.86 mm2 at 52%,
about 2,485 by 1,553 um at 1.6:1. On the site and row grid the core is
2,480.64 by 1,553.58 um (5,168 sites by 411 rows, 1.597:1), and the die adds a
margin of about 10 um on each side, 2,500.80 by 1,576.26 um. This outline was
fixed at RTL freeze and never grows. It leaves three channels of 101.7 um
between and beside the macro columns, above the plan's 80 um, and channels of
209.7 um between the macro rows.

Clock
-----

``core_clk`` enters at the southwest corner. A root buffer at the pin drives a
trunk to the middle of the sinks, and the tree is built from there. The trunk
is three more ``sg13g2_buf_16`` about 380, 700 and 700 um apart along a path of
1,785 um, routed on Metal5 and TopMetal1 under a rule of double width and
spacing. A trunk rebuffered every 200 um would use up much of the insertion cap
on its own. The branches behind the 20 clock gates of ``core_clk`` are built
first and balanced with the rest when the tree is built from the trunk's end.
Every sink counts, the ten macros' clock pins with the registers, for at most
3.0 ns of insertion delay and 0.6 ns of skew at the slow corner. The macros'
clock-to-output leaves about 1.2 ns for their read registers, so a macro's
clock may arrive early but not late against its read registers. The kit's
fanout limit of 8 binds the tree's leaves. ``fabric_clk`` has its own root
buffer at its pin and a small tree.

Power
-----

The grid has Metal1 rails, Metal5 straps east-west and TopMetal1 straps
north-south, which are also the block's supply pins. A macro grid of Metal5
straps crosses each SRAM's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and
``VDDARRAY!`` joins ``VDD``. The chip's TopMetal2 straps cross the block's
TopMetal1 pins, and the IR analysis feeds the block only at those crossings.
Static drop stays at or below 3% on each rail. TopMetal2 stays empty.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - ``smp_*``
     - 3.5 ns input delay, registered at the west edge
   * - ``rl_data``, ``rl_valid``, ``rl_last``
     - 4.3 ns output delay, from registers at the east edge
   * - ``rl_ready``
     - 4.3 ns input delay, into the link register and FIFO only
   * - ``ahb_*``, ``fabric_rst_n``
     - 4.5 ns input and 5.0 ns output delay on ``fabric_clk``, outputs from
       registers
   * - crossings and ``core_rst_n``
     - ``set_max_delay -ignore_clock_latency`` of 8.695 ns, hold false
   * - SRAM read
     - ``DOUT`` to its register, about 1.2 ns after the 6.6 ns clock-to-output
   * - raster loop
     - read register to port B, one cycle
   * - ``scan_*``, ``test_mode``
     - a quarter of the period of each clock; ``scan_en`` is timed in
       ``shift`` against 40 ns and in the layout against the functional
       periods
   * - placed design
     - worst setup slack at least -0.43 ns (5% of the period), with scan flops,
       clock gates, 5% OCV and uncertainty

The layout reads ``constraints/flow.sdc``, which is ``func.sdc`` with
``scan_en`` and ``test_mode`` left free. Repair then also builds the
scan-enable network, about 4,100 pins, for the functional periods, and sees
the shift paths and the reset bypass. Hold is repaired with a margin of
0.10 ns at the clock tree and 0.15 ns at global route beyond the constraints'
50 ps, because extraction takes up to 0.06 ns of hold from the SRAM inputs.
The margin holds for every endpoint. Given to the SRAM inputs alone, as a
clock uncertainty on their clock pins, it took 888 hold buffers against 677
on the same placement and tree (run ``route-07``), so the shift paths keep
the margin too.

Path exceptions
~~~~~~~~~~~~~~~

Both modes carry three pairs of exceptions, a ``set_max_delay`` of 8.695 ns
with ``-ignore_clock_latency`` and a hold false path, on each crossing and on
``core_rst_n``. In ``shift`` the two bounds start at the registers, so that
``scan_en``, which has a budget against each clock, is timed against the
40 ns period instead. The table gives the endpoints that each exception covers
at the slow corner, as ``make exceptions-report`` counts them on the routed
design.

.. list-table::
   :header-rows: 1

   * - Exception
     - ``func``
     - ``shift``
   * - ``core_clk`` to ``fabric_clk``, bound
     - 105
     - 105
   * - ``core_clk`` to ``fabric_clk``, hold false
     - 105
     - 361
   * - ``fabric_clk`` to ``core_clk``, bound
     - 98
     - 98
   * - ``fabric_clk`` to ``core_clk``, hold false
     - 98
     - 3,911
   * - ``core_rst_n``, bound
     - 3
     - 3,678
   * - ``core_rst_n``, hold false
     - 3
     - 3,678

In ``func``, ``core_rst_n`` reaches only the two flops of the reset
synchronizer and the multiplexer input that ``test_mode`` turns off, since
the timer does not pass through the synchronizer's asynchronous clear. In
``shift`` it drives the 3,678 core registers that have a reset. The hold
false paths in ``shift`` also take the ``scan_en`` hold checks against the
other clock, while every register keeps its check against its own clock.
Each crossing exception names a start clock and a different end clock, and
the reset exception starts at a port, so none covers a path between
registers of one clock. The report fails if it finds such a path in
``func``. The sign-off figure ``excepted_endpoints`` is these counts summed
over both modes (12,243).

Scan and clock gating
---------------------

Scan is full, in eight chains: seven on ``core_clk`` and one on
``fabric_clk``. No chain mixes clocks and none ends on a synchronizer's first
stage. Clock gates are ``sg13g2_slgcp_1`` in ``adr_clock_gate``, with the test
enable on ``scan_en``. They gate the engines, the pyramid levels, the readout
and the register file. ``test_mode`` lets the reset ports drive the registers
directly. In ``shift`` both clocks run at 40 ns, ``test_mode`` is 1 and
``scan_en`` is left free, so that its rise before the shift and its fall before
the capture edge are timed; in ``func`` both are 0.

Memory self-test
----------------

Release 1.1 adds a memory built-in self-test that drives the ten macros'
own BIST ports. It is made as a functional ECO on the routed database of
release 1.0. The RTL, bench and scripts of release 1.0 stay as they are, so
that make still rebuilds that database, and the change is a patch in
``eco/`` that make applies to a copy. What you see at the registers is in the
interface document, section Memory self-test.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Cells, registers (synthesis, four engines)
     - Work
   * - Sequencer
     - ``adr_selftest``
     - 1, ``u_selftest``
     - 211, 40
     - takes the request, waits for the link, holds the core, steps through
       March C- twice and broadcasts each operation
   * - Macro interface
     - ``adr_selftest_port``
     - 10, ``u_selftest`` in each SRAM wrapper
     - 134, 36 at a pyramid macro; 77 to 81, 27 at a raster macro
     - registers the broadcast beside its macro and drives the BIST pins,
       compares ``DOUT`` and keeps a sticky fail flag
   * - Registers
     - in ``adr_ahb_regs``
     -
     - 101, 16 more
     - ``SELFTEST`` and ``SELFTEST_RESULT``, the request and the fabric's
       copy of the result
   * - Crossing
     - in ``adr_cdc``
     -
     - 7, 8 more
     - the request into the core, and the core's taken, done and in-reset
       flags into the fabric

The block grows from 20,067 to 21,277 cells in synthesis, and from 4,030 to
4,382 registers.

Sequence
~~~~~~~~

The sequencer has four states. In ``IDLE`` it takes a request on a rise of
the synchronized request that follows a low level seen since its reset. In
``WAIT`` it follows the tile on the link, a flag that the readout's start
sets and its ``tile_done`` clears, and raises the hold in the first cycle in
which no tile is on the link and none starts. In ``MARCH`` it issues one
operation a cycle, 10 operations an address over 512 addresses and two
backgrounds, 10,240 in all. ``FINISH`` waits five cycles until the last
read's compare has reached every fail flag, then sets ``done`` and drops the
hold. The hold lasts 10,245 cycles, and ``done`` rises 10,246 cycles after
the take.

The fabric sees ``done``, ``taken`` and the sequencer's in-reset flag through a
two-flop synchronizer, and ``SELFTEST`` and ``SELFTEST_RESULT`` read the values
that the next edge will store. ``done`` rises at the edge that ends the hold
and shows in the fabric at the second fabric edge after it, so a read taken at
the third shows ``DONE`` and ``SELFTEST`` 0. The in-reset flag rises as soon
as ``core_rst_n`` falls and shows at the second fabric edge after it, so a
``START`` written during a core reset reads 1 for at most two fabric cycles.

The sequencer's own registers and the request's synchronizer take the
synchronized core reset, and every other core register takes that reset
ANDed with the hold. The hold comes from a register and the AND gate stands
at the root of the core's reset tree, so the release stays synchronous and
the tree of release 1.0 is kept. The hold and every ``*_BIST_EN`` are ANDed
with ``~test_mode``.

BIST pins and their clock
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer registers its broadcast (enable, read, write, address and a
two-bit pattern) and each port registers it again beside its macro, so a
broadcast wire has a whole cycle to cross the block. A port drives its
macro's BIST pins from these registers. The data pattern holds the value of
an even and of an odd bit, and the port repeats it over the word. A raster
macro writes through ``B_BIST_*`` and reads through ``A_BIST_*``. A pyramid
macro uses ``A_BIST_*`` with an access enable of its own register.
``*_BIST_BM`` is all ones, and the unused ``A_BIST_DIN`` of a raster macro is 0.

Each ``*_BIST_CLK`` pin is tied to the net of the macro's functional clock
pin. The macro muxes its clock on ``*_BIST_EN``, and its Liberty times
``DOUT`` from the functional clock pin alone, so a separate BIST clock would
leave the read path untimed. ``*_BIST_EN`` rises one cycle before the first
operation and falls one cycle after the last, with the BIST enables of the
port low, so the macro switches over while idle. The functional pins then
carry the held core's reset values.

Compare path
~~~~~~~~~~~~

The compare is the only logic on ``DOUT`` besides the functional read
register. Each group of four bits is compared with the expected pattern and
reduced into a mismatch register beside the macro, clocked through a clock
gate that the read enables. The rest of the reduction reaches the sticky
fail flag a cycle later. The expected pattern is delayed with the read so
that it meets ``DOUT`` at the mismatch register.

At the slow corner the functional ``DOUT`` to read-register path had +1.09 ns
in release 1.0. The XOR and a four-bit reduction cost about 0.63 ns with the
derates, which leaves about +0.45 ns, and synthesis estimates +0.66 ns. The
mismatch registers must therefore stand right at the ``DOUT`` pins. The
functional path gains one gate input of load.

ECO method
~~~~~~~~~~

``make eco`` applies ``eco/`` to a copy of the release 1.0 sources,
synthesizes the copy with the script and settings of release 1.0, and edits
the routed database of release 1.0, which make rebuilds from the frozen files.
The database is read, never rebuilt by the ECO's rules.

1. The difference. Registers are matched by their RTL names. Each endpoint's
   fan-in cone (register, macro pin or output port) is compared with the 1.0
   synthesis by structure. Cones that differ only in how synthesis mapped
   them are told apart from changed ones by random simulation and then a
   proof, and only changed and new cones are copied. A changed input is
   rewired at the highest buffer whose loads all want the new signal, so the
   hold enters the core's reset once, at the root of its tree.
2. The edit. The script removes the tie cells that held the BIST pins and the
   gates of changed cones that nothing reads any more, adds the new cells and
   places them with every existing cell fixed. The mismatch registers stand
   beside the gates at their D pins, at the ``DOUT`` pins.
3. The clock. The new registers hang on leaf buffers of their own, at most
   eight sinks a buffer. They need the ungated clock, while the macros' read
   registers sit behind the engines' and the pyramid's clock gates, so the
   leaves hang on a small tap buffer beside the driver of each macro's own
   clock branch, not on the read registers' branch. The tap may move an
   existing sink's arrival by at most 0.06 ns.
4. Scan. The new registers become scan registers and join the nearest chain
   of their clock. No chain ends on a synchronizer's first stage.
5. Repair and route. Only nets that reach new cells are repaired, and no cell
   of the start is moved, resized or removed by repair. The router works
   incrementally on the touched nets.

The sign-off configuration ``siarnaq_adr-selftest`` includes the same locked
limits and holds the ECO to its start with a ``[frozen]`` table: ports, pins,
pin order, outline, placement and clock tree. Its ``except`` list is written
by ``scripts/eco_frozen.py`` from the ECO's change list, and ``make
eco-frozen-check`` fails when it differs from the layout's. The ECO's goals
bound the frozen check's figures at what the run needs: 3,097 cells added
(1,993 from the patch, 657 of them tie cells for the BIST byte masks, then
81 clock buffers and the repair's buffers), 1,341 removed (1,260 tie cells
and 81 gates), none moved or resized, and 6,007 nets rerouted. Any later change of
the ECO that needs more shows there first.

Tape-out database
-----------------

Release 1.2 prepares the block for tape-out as a second ECO, on the routed
database of release 1.1. It adds spare cells, decoupling capacitance beside
the macros and the clock cells, a revision register that software can read,
and chains of equal length. The patches of release 1.1 are frozen with the
files of release 1.0. The new change is the pair ``eco/tapeout/rtl.patch`` and
``eco/tapeout/tb.patch``, which make applies after them, and make rebuilds the
databases of releases 1.0 and 1.1 before it edits the second. No port, pin,
pin place, outline, macro place, grid shape or existing cell place changes.
Release 1.2 is the database that a later metal-only change starts from.

Spare groups
~~~~~~~~~~~~

A group holds fourteen cells: two each of ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_inv_1`` and ``sg13g2_dfrbp_1``, one each of
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
and ``sg13g2_buf_4``, and the group's ``sg13g2_tielo``. Its cells are named
``spare_gNN_`` followed by the cell, so that a later ECO finds them by query.
Every gate input and every flip-flop's ``D`` and ``RESET_B`` hang on the
group's tie-low (26 pins), so no input floats and no output toggles.

A fix is only as local as its nearest group, so the groups are spread by the
distance from each logic cell to a group, at most 150 um. On a plain 200 um
grid, points fall into the macros and the channels between them, and 82
groups would be needed. The groups are therefore taken from a 50 um lattice
over the standard-cell rows, each time the point that reaches the most cells
not yet within 150 um, and points found unneeded at the end are dropped. The
rows hold 28,834 logic cells, which 61 groups reach within 142.7 um (99% within
128.6 um): 854 cells, 2.9% of the placed cells. A group stands on free sites
that no routed Metal1 or Via1 shape of release 1.1 touches, with the Metal1
spacing as margin, so no wire moves for it, and its cells are fixed.

A spare flip-flop is a clock sink with its data and reset low, so it holds 0,
is clocked as the sign-off wants every register to be, and can take a
register of a later fix without a new clock wire. The two flip-flops of a
group share a leaf buffer of their own, and the leaves hang on taps added by
the tap method of release 1.1 on the nets one buffer above the registers'
leaves. At most four groups share a tap, because the method aims a tap's
latest leaf at the middle of the tree and leaves spread further apart come
out earlier. The tap may move an existing sink by at most 0.06 ns. A tap
that climbs to the net of a small tree buffer (``sg13g2_buf_1`` or
``sg13g2_buf_2``) that also clocks a macro moves that macro's clock and the
compare path beside it, so the branches below such a buffer are not offered
to the spares. Spares
carry no scan and no ``dont_touch`` on the flip-flops, which the tree builder
would stop on. The spare flip-flops and their 81 clock buffers are listed
under ``[frozen] except`` for ``clock_tree``.

Revision
~~~~~~~~

``REVISION`` (0x050) reads the release as two BCD digits, 0x12. Each bit
comes from ``adr_revision_bit``, which instantiates a tie-high and a tie-low
cell and drives its output from the one that its parameter names. Synthesis
keeps hierarchy with logic moving across it, so both cells carry
``dont_touch`` and the read multiplexer takes the wrapper's output as a live
input. A metal-only change flips a bit by moving that input to the other cell.

The difference step treats each wrapper's output as a leaf, like a register
output, so all eight read cones count as changed, and both ties of every bit
are copied by name. The layout puts each pair side by side in one row at the
read logic and fixes it.

Scan chains
~~~~~~~~~~~

The core chains hold 4,105 registers, which release 1.1 left at 659, 578,
567, 540, 547, 577 and 637. Release 1.0 cut them from one serpentine over the
core, so the seven chains in order still follow it. Release 1.2 cuts that
sequence again into 586 or 587 registers, and moves a cut by one register
where a chain would end on a synchronizer's first stage. Only the links at
the cuts and at the scan ports change: 18 links on 22 nets. The fabric chain
keeps its 277 registers, and the spare flip-flops are on no chain.

Each scan input is fed from the Q net of the register before it, so a moved
link adds or removes a load on a functional Q net. A link is moved at the
first pin after which its cells serve the scan path alone, and on a net of
the source's polarity, so that a buffer that also drives functional loads
stays where it is. The relinked nets are rerouted and timed in ``func`` and
``shift`` at both corners, and hold on them is repaired with every cell of
the start held. The longest chain falls from 659 to 587 registers, so a
pattern shifts in 23.48 us instead of 26.36 us at 25 MHz.

Decoupling
~~~~~~~~~~

The fill of release 1.1 went in after detailed routing, and plain fill draws
only the rails, so Metal1 wires and Via1 pads of release 1.1 stand over free
sites. A decap cell has Metal1 supply shapes inside the row, so it goes only
where a query on the routed wiring finds no Metal1 or Via1 shape over the
cell, with the Metal1 spacing as margin. Decap is placed within 20 um of a
macro's supply pins and of the clock buffers and gates, nearest first, and
plain fill takes every other free site. Of 654,686 free sites, 564,490 are
clean, and 24,169 decap cells (255,625 um2) go in. Static IR drop does not
change, and a decap cell leaks under 1 nW.

ECO method
~~~~~~~~~~

``make tapeout-layout`` runs these stages on the routed database of release
1.1, each from the database of the one before. Stages 1, 2, 5 and 6 are
release 1.1's scripts, run on the new folder. New cells and nets are named
with the prefix ``tapeout_``, so that they never take the name of a cell of
release 1.1.

0. Spares. The groups are placed and tied, and a change list for their clock
   pins is written.
1. Edit. The patched sources are synthesized with the script of release 1.0.
   The difference step compares that synthesis with release 1.1's and the
   routed netlist, with release 1.0's register names where release 1.1's
   synthesis named a register anew. The read cones of ``hrdata[7:0]``,
   ``hresp`` and ``hreadyout`` change: 236 cells come in, the 16 ties among
   them, and 101 go.
2. Clock. The spare flip-flops get their leaves and taps.
3. Chains. The revision ties are put side by side, and the core chains are
   cut again.
4. Repair. Only nets that reach new cells are repaired (49 buffers). The
   read cones load the address decode gates of release 1.1, which cut the
   AHB inputs' setup at the slow corner from +0.90 to +0.21 ns. Repair
   therefore aims at +0.7 ns on those nets, which brings the path back to
   +0.95 ns on the ECO's extracted wires.
5. Route. The router works incrementally on the touched nets, then repairs
   antennas and times the extracted wires.
6. Decap. Decap and fill go in, and no wire moves.

The sign-off configuration ``siarnaq_adr-tapeout`` includes the same locked
limits, runs both modes at every corner, and holds the ECO to its start with
a ``[frozen]`` table: ports, pins, pin order, outline, placement and clock
tree. ``scripts/tapeout_frozen.py`` writes its ``except`` list (the 101 cells
removed, the 81 clock buffers and the 122 spare flip-flops), and ``make
tapeout-frozen-check`` fails when it differs from the layout's. The goals
bound the frozen figures at what the run needs: 1,212 cells added (the 854
spares, their 81 clock buffers, the read cones and the repair's buffers, with
decap and fill not counted), 101 removed, none moved or resized, and
1,059 nets rerouted (the read cones, the spares' tie and clock nets, the
relinked chains and the nets that the router moved beside them).

Metal-only change
-----------------

Release 1.3 fixes two defects of release 1.2 as a metal-only change on the
routed database of release 1.2, and moves ``REVISION`` from 0x12 to 0x13 in
the same masks. The patches of release 1.2 are frozen with those of releases
1.0 and 1.1. The new change is the pair ``eco/metalfix/rtl.patch`` and
``eco/metalfix/tb.patch``, which make applies after them. No cell is added,
removed, moved or resized, and the decap and fill of release 1.2 stay. Only
pins move between nets, and the router reroutes only the nets whose pins
changed, on Metal1 to Metal3. What you see at the registers is in the
interface document, sections Registers and Memory self-test.

Defects
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Defect
     - Failing case in release 1.2
     - Fix in the RTL
   * - M1, self-test false pass
     - A march fails in a macro. The core sets ``done``, the fabric's first
       synchronizer stage takes it, and ``core_rst_n`` falls before the
       fabric's load edge two fabric cycles later. The core reset clears the
       ten ``march_fail`` flags at once, the fabric loads them as zeros in
       the cycle of the synchronized ``done``, and ``SELFTEST_RESULT`` reads
       0x0000_0001 until the next ``START``.
     - ``march_fail`` has no reset. It clears only when the next march
       begins, in the cycle in which the port's march enable rises, as it
       did before. ``done`` keeps its reset.
   * - M2, ``STEP`` clamp
     - A write of 0x0400_0000 or 0xFC00_0100 stores 0x0200_0000, because
       the clamp compares the whole written word. Bits 31:26 are unused and
       must ignore writes, and the reference model masks to bits 25:0 before
       it clamps.
     - The clamp compares ``hwdata[25:0]`` with 0x0200_0000.
   * - Revision
     - ``REVISION`` must read 0x13.
     - the parameter of the bit-0 wrapper

With M1 fixed, a flag stands still from the end of one march to the start of
the next, as the fabric's qualified copy assumes. A core reset after the
fabric's load edge keeps the finished march's result. One before it aborts
the test, and ``SELFTEST_RESULT`` reads 0. The ten flags are then the only
core registers that ``core_rst_n`` does not reset, in test mode too, where
``test_mode`` bypasses the reset synchronizer and the reset port drives
every other core register directly. They power up unknown and are cleared
when a march starts.

Pin edits
~~~~~~~~~

The difference step of release 1.1 compares the synthesis of the patched
sources with that of release 1.2, and ``scripts/metalfix_map.py`` turns the
changed endpoints into pin edits on the cells of the routed release 1.2
netlist. With the edits applied, every endpoint of that netlist is checked
against the new synthesis by random simulation, and the changed ones are
proved equal. The change moves 41 pins: 29 inputs, and the outputs of the 12
cells that drive the new nets.

- M1. ``RESET_B`` of each ``march_fail`` flip-flop moves from the core reset
  to a new net driven by a spare ``sg13g2_inv_1``, whose input stays on its
  group's tie-low, so its output is a constant 1. 10 inputs.
- M2. Six gates fold ``hwdata[31:26]`` into the clamp's compare:
  ``u_regs._0507_`` and ``u_regs._0510_`` in the ``STEP`` register, and
  ``eco_u_regs._0650_``, ``eco_u_regs._0651_``, ``tapeout_u_regs._0660_``
  and ``tapeout_u_regs._0661_``, the copies of the compare in the read cones
  that the ECOs of releases 1.1 and 1.2 added. The compare is OR-like in
  those bits, so their 18 inputs move to a constant 0, one new net driven by
  ``spare_g05_buf_4`` with its input on its group's tie-low. 18 inputs.
- Revision. Input ``B1`` of the read multiplexer ``tapeout_u_regs._0649_``
  moves from ``u_regs.g_revision[0].u_bit.u_tie_lo`` to the ``u_tie_hi``
  beside it. 1 input.

A constant 0 comes through a spare buffer rather than straight from a tie-low
net, because those nets' wires climb to Metal4 in places, and rerouting one
would change Metal4. A cell whose output loses every load stays in place
with its inputs driven.

Each flag takes the nearest free spare inverter within 150 um on the flag's
own side of its macro, that is, one to which the straight line clears every
macro by 20 um. The distances run from 15.9 to 133.3 um, and the buffer is
68.3 um from the nearest of its 18 pins. ``spare_g33_inv_1_a`` is passed
over, because its output lies under held Metal2 wires, where the router could
leave it only on Metal1 into the next cell's pin. The integration notes,
section Metal-only change, list the spares used and those left. The spare
flip-flops are ``core_clk`` sinks only, so a later fix in the ``fabric_clk``
domain that needs a register would also move a spare's clock pin. Neither
defect needs one.

Wires
~~~~~

28 nets change: 12 new nets and 16 nets that lost pins. A net that lost pins
is trimmed, not rerouted. The trim drops only the Metal1 to Metal3, Via1 and
Via2 pieces that led to a lost pin, and keeps every wire above Metal3. A dead
branch that climbed to Metal4 stays as a short stub, with a Metal3 patch of
the layer's least area under its via (7 such places). Where a net's remaining
wire lies over or beside a lost pin, within 0.4 um, that piece goes too, and
the router joins the net's parts again on Metal1 to Metal3 (4 nets:
``net13840``, ``net14351``, ``net8865`` and ``net8867``). Two nets lose every
load and keep only their driver: ``net13819``, from the reset buffer
``load_slew13936``, whose input stays driven, and the tie-low net of revision
bit 0.

The router is given Metal1 to Metal3 with Via1 and Via2 before it runs.
Every other wire is held as special wiring in the routing session, so that
the router takes it as fixed and routes nothing else, and the routes of the
new nets and the joins are then taken into the trimmed layout. The router's
rule check around all 28 nets must find no violation.

Masks
~~~~~

The change may alter Metal1 to Metal3, Via1 and Via2 only. The shipped masks
of release 1.2 are its release GDS, so the digests of each of its layers are
committed with release 1.3, never the GDS. The metal-only stage first checks
the rebuilt release 1.2 GDS against those digests, layer by layer, and stops
on any difference. All 34 layers match. The layers in which release 1.3
differs from the digests are the masks that the change costs: Metal1, Via1,
Metal2, Via2 and Metal3.

Method
~~~~~~

``make metalfix-layout`` runs these stages on the routed database of release
1.2, each from the result of the one before:

0. Masks. The rebuilt release 1.2 GDS is checked against the committed
   digests.
1. Map. The patched sources are synthesized with the script of release 1.0,
   and the difference is turned into pin edits.
2. Edit. The pins move between nets, and the new nets are made.
3. Trim. The nets that lost pins are trimmed, and the joins are listed.
4. Route. The new nets and the joins are routed on Metal1 to Metal3 with
   every other wire held.
5. Splice. The routes are taken into the trimmed layout.
6. Finish. The router's rule check around the changed nets, and the
   parasitics.

The sign-off configuration ``siarnaq_adr-metalfix`` includes the same locked
limits and holds the change to its start with a ``[frozen]`` table: ports,
pins, pin order, outline, base layers and clock tree, and the layers Via3,
Metal4, Via4, Metal5, TopVia1 and TopMetal1. The goals are 0 cells added,
removed, moved and resized, at most 28 nets rerouted, and
``bench_selftest_cycles`` at most 10,500 as before. Each fix has a fault
whose patch takes the fix back in ``eco/metalfix/rtl.patch``, and the bench
of the sign-off must catch it.

Tests
~~~~~

The bench cannot see the end of a march before the fabric loads the result,
and the model bounds that end only within about 290 core cycles. The M1 run
therefore measures the end on an unreset failing march of the same run, and
places one core reset in each fabric cycle from 7 before to 2 after it. Its
compare accepts 0 or the full failing result at every read and fails on
``DONE`` with ``FAIL`` clear. The M2 run writes ``STEP`` with bits 31:26 set
and reads it back. The sign-off's twelve stay twelve: ``metalfix/registers``,
which reads ``REVISION`` as 0x13 and carries the M2 writes, takes the place
of ``tapeout/registers``. The M1 run stays outside them, because the only
place it could take, ``forwarding``'s, catches a mutant that no other run
catches. Its fault runs it by command. The verification document gives the
runs.

Low-power respin
----------------

Release 2.0 is the next tape-out of the block, with every mask new. Its
sources are those of release 1.3 with a power patch, and it is laid out again
from synthesis at 115 MHz in the outline of release 1.3, with the same ports,
pins and pin order, so that the integrator's top takes it unchanged. The
target is at most 50.0 mW at the workload, against 56.74 mW for release 1.3,
with every other target of release 1.3 held.

Power of release 1.3
~~~~~~~~~~~~~~~~~~~~

``scripts/power_units.py`` reads the sign-off's instance power and the
routed netlist, and sums the power by unit and by kind. A clock buffer is
split between the units of the sinks below it, in proportion to their count.
On the release run of release 1.3 (``runs/release-1.3``), in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock buffers
     - Clock gates
     - Macros
     - Logic
     - Total
   * - ``u_pyramid``
     - 1.799
     - 1.823
     - 0.054
     - 4.575
     - 0.272
     - 8.523
   * - ``g_engine[0..3]``
     - 2.516
     - 2.779
     - 0.019
     - 25.320
     - 0.124
     - 30.758
   * - ``u_mapper``
     - 2.624
     - 1.191
     - 0
     - 0
     - 0.051
     - 3.866
   * - ``u_cdc``
     - 1.969
     - 0.838
     - 0
     - 0
     - 0.003
     - 2.810
   * - self-test
     - 1.156
     - 1.211
     - 0.017
     - 0
     - 0.001
     - 2.385
   * - ``u_readout``
     - 1.143
     - 1.051
     - 0.004
     - 0
     - 0.038
     - 2.235
   * - spares
     - 0.755
     - 1.314
     - 0
     - 0
     - 0
     - 2.069
   * - ``u_record``
     - 1.068
     - 0.476
     - 0
     - 0
     - 0.010
     - 1.555
   * - ``u_ingest``
     - 0.882
     - 0.224
     - 0
     - 0
     - 0.162
     - 1.269
   * - ``u_regs``, reset, top-level logic
     - 0.256
     - 0.137
     - 0.002
     - 0
     - 0.875
     - 1.270
   * - Total
     - 14.168
     - 11.045
     - 0.095
     - 29.895
     - 1.537
     - 56.740

The self-test counts the sequencer and the ten ports inside the SRAM
wrappers. A register with its clock running costs 4.4 to 4.8 uW in the
mapper, the crossing and the record, and about 1.8 uW behind a gate that is
mostly closed, as in the readout and the pyramid. Each unit's clock buffers
add 1.7 to 3.7 uW a register.

SRAM ports
~~~~~~~~~~

The macros' accesses are the function. A port clocked with its enable high
costs about 36 pJ for a read and 42 pJ for a write, and about 0.4 pJ with the
enable low. The workload run was probed at every ``core_clk`` edge (15,950
cycles): every cycle with a port enabled reads or writes, and no read is
dropped, since each read's data reaches the mapper's merge or the engine's
update two cycles later.

.. list-table::
   :header-rows: 1

   * - Port
     - Enabled
     - Reads
     - Writes
     - Writes that leave the word unchanged
   * - ``u_pyramid.u_mem0``
     - 3,940 (24.7%)
     - 0
     - 3,940
     - 774
   * - ``u_pyramid.u_mem1``
     - 5,389 (33.8%)
     - 722
     - 4,667
     - 900
   * - Raster port A, each of eight
     - 4,926 to 4,996 (about 31%)
     - all
     - 0
     - none
   * - Raster port B, each of eight
     - 5,471 to 5,541 (about 34.6%)
     - 0
     - all
     - 545 to 561

An unchanged write can only be known by a read, and about 512 of them in each
raster bank are the clear after reset, which the array needs since it powers
up unknown. No enable is idle, so the SRAM ports give nothing to the budget
and their enables stay as they are.

Budget
~~~~~~

A gate saves the power of the registers behind it, with their share of the
unit's clock buffers, in the cycles in which it is closed and was open in
release 1.3. The estimate below takes 70% of that, since a register that
loads still switches its data and output, and the tree above the gates keeps
running. Each new gate costs about 4 uW at its own clock pin. The open
shares were measured on the workload run of the patched RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3, mW
     - Registers gated
     - Expected saving, mW
   * - Mapper settings, walk and column registers
     - 3.815
     - 573 of 594
     - 2.42
   * - Crossing copies and snapshots
     - 2.807
     - 394 of 438
     - 1.68
   * - Self-test counters, broadcast and ports
     - 2.367
     - 223 of 328
     - 1.13
   * - Readout FIFO entries
     - 2.194
     - 520 of 617
     - 1.13
   * - Engines' queue and capture registers
     - 5.295 (registers and clock buffers)
     - 400 of 900
     - 1.06
   * - Pyramid staging, counters and pairs
     - 3.622 (registers and clock buffers)
     - 512 of 1,008
     - 0.93
   * - Record settings and counters
     - 1.544
     - 172 of 224
     - 0.79
   * - Spare flip-flops behind a closed spare gate
     - 2.069
     - 122 of 122
     - 1.20, after 61 spare gates
   * - New gates' clock pins, 71 in the RTL
     - 0
     - 
     - -0.28
   * - Total
     - 56.74
     - 
     - 10.06

The estimate gives 46.7 mW, a margin of 3.3 mW under the goal. A floor of
2.75 uW a register saved, with no clock buffer counted, gives 4.8 mW from
the RTL and 1.2 mW from the spares, 50.7 mW, which misses the goal. The
first layout of the patched RTL therefore decides the budget: its sign-off
power by unit and kind stands beside this table, and any item that falls
short of its estimate is named there.

Power of release 2.0
~~~~~~~~~~~~~~~~~~~~

The same script on the sign-off of run ``lowpower-03`` gives 42.590 mW, in
mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock buffers
     - Clock gates
     - Macros
     - Logic
     - Total
   * - ``u_pyramid``
     - 1.024
     - 0.959
     - 0.147
     - 4.575
     - 0.245
     - 6.949
   * - ``g_engine[0..3]``
     - 1.896
     - 2.113
     - 0.065
     - 25.320
     - 0.146
     - 29.540
   * - ``u_mapper``
     - 0.296
     - 0.325
     - 0.015
     - 0
     - 0.044
     - 0.680
   * - ``u_cdc``
     - 0.294
     - 0.270
     - 0.009
     - 0
     - 0.001
     - 0.573
   * - self-test
     - 0.049
     - 0.219
     - 0.036
     - 0
     - 0.001
     - 0.305
   * - ``u_readout``
     - 0.338
     - 0.401
     - 0.022
     - 0
     - 0.027
     - 0.787
   * - spares
     - 0
     - 0.524
     - 0.144
     - 0
     - 0
     - 0.669
   * - ``u_record``
     - 0.311
     - 0.302
     - 0.007
     - 0
     - 0.011
     - 0.632
   * - ``u_ingest``
     - 0.870
     - 0.284
     - 0
     - 0
     - 0.162
     - 1.317
   * - ``u_regs``, reset, top-level logic
     - 0.256
     - 0.173
     - 0.002
     - 0
     - 0.708
     - 1.138
   * - Total
     - 5.333
     - 5.569
     - 0.447
     - 29.894
     - 1.346
     - 42.590

Against the budget, the saving is 14.15 mW where 10.06 mW was expected, and
every item saved more than its estimate:

.. list-table::
   :header-rows: 1

   * - Item
     - Expected saving, mW
     - Measured, mW
   * - Mapper
     - 2.42
     - 3.19
   * - Crossing
     - 1.68
     - 2.24
   * - Self-test
     - 1.13
     - 2.08
   * - Pyramid
     - 0.93
     - 1.57
   * - Readout
     - 1.13
     - 1.45
   * - Spares, 85 gates in the place of 61
     - 1.20
     - 1.40
   * - Engines
     - 1.06
     - 1.22
   * - Record
     - 0.79
     - 0.92
   * - Ingest, registers slave, top-level logic
     - 0
     - 0.08

A register behind a closed gate loses nearly all of its power, not the 70%
that the estimate took, and the clock buffers fell from 11.05 to 5.57 mW
because the leaves behind the gates stand still. The new gates' own power is
0.45 mW with the spares' 85, against 0.10 mW for the 31 gates of release 1.3.
The margin under the goal is 7.4 mW.

Clock gates
~~~~~~~~~~~

``lowpower/rtl.patch`` adds 71 gates, so the block has 102. Each is an
``adr_clock_gate`` (``sg13g2_slgcp_1``) driven straight from ``core_clk``
or ``fabric_clk``, with its test enable on ``scan_en``, so no gate stands
behind another and every register shifts in ``shift``. Each enable is a
register or a short cone of registers of the same clock. Where a gate of
release 1.3 already covered the registers, the new enable includes it, so
every register loads in the cycles in which it loaded in release 1.3. The
open share is that of the workload run's 15,950 cycles.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
     - Open, 1.3 to 2.0
   * - ``u_selftest.u_march_gate``
     - ``state != IDLE``
     - 31
     - 100% to 0%
   * - ``u_pyramid.u_mem{0,1}.u_selftest.u_port_gate`` and
       ``g_engine[*].u_engine.u_bank{0,1}.u_selftest.u_port_gate``
     - the broadcast and the port's own operation registers
     - 20 or 19 each
     - 100% to 0%
   * - ``u_cdc.u_snapshot_gate``
     - ``snapshot_load``
     - 97
     - 100% to 9.2%
   * - ``u_cdc.u_candidate_gate``
     - ``start_copy``
     - 96
     - 100% to 0.02%
   * - ``u_cdc.u_staged_gate``
     - ``commit``
     - 104
     - 100% to 0.02%
   * - ``u_cdc.u_fabric_snapshot_gate`` (``fabric_clk``)
     - ``snapshot_copy``
     - 97
     - 100% to 10.6%
   * - ``u_readout.g_entry[0..7].u_entry_gate``
     - a write of the FIFO into that entry
     - 65 each
     - 38.6% to 4.8%
   * - ``u_mapper.u_level_gate``, ``u_tile_gate``, ``u_bounds_gate``
     - a render's start, set-up steps 1 and 2
     - 114, 76, 96
     - 100% to 0.04%
   * - ``u_mapper.u_column_gate``
     - set-up steps 2 and 3, the first column state, a push
     - 125
     - 100% to 5.7%
   * - ``u_mapper.u_walk_gate``
     - the column and read states
     - 130
     - 100% to 18.6%
   * - ``u_mapper.u_span_gate``, ``u_measure_gate``
     - the span state and merge, the step measurement
     - 16, 16
     - 100% to 7.3% and 13.1%
   * - ``u_record.u_settings_gate``
     - ``enter_armed``
     - 100
     - 100% to 0.05%
   * - ``u_record.u_count_gate``
     - the mapper's done, the readout's entry, a trigger seen
     - 56
     - 100% to 0.07%
   * - ``u_record.u_noted_gate``
     - a render's start or a raster write
     - 16
     - 100% to 45.9%
   * - ``u_pyramid.g_level[0..4]`` slot and written-word gates (20)
     - the level's output in that slot, a written word
     - 14 to 18 each
     - the level's gate to a quarter of it or less
   * - ``u_pyramid.g_level[1..3]`` pair gates (12)
     - an input with and without a held half
     - 16 each
     - 99%, 74% and 40% to about half of that
   * - ``g_engine[*].u_engine.u_queue_gate``
     - a span or the issue of the last word
     - 36 each
     - 57% to 1.3%
   * - ``g_engine[*].u_engine.g_capture[0,1].u_capture_gate``
     - a render or readout access to that bank
     - 32 each
     - 57% to 31%

After the patch 318 registers run on a free clock: the ingest, whose
registers load in every cycle, the record's beat count and render timer, the
AHB read data, the synchronizers and the self-test's handshake. The engines'
capture registers now load only after a read of their bank, so after a core
reset or a march they hold 0 where release 1.3 took the stale ``DOUT``.
Nothing reads them before a new read, so every port is cycle-exact, but a
register-by-register comparison with release 1.3 differs there.

Self-test
~~~~~~~~~

The request synchronizer and the handshake registers (``in_reset``,
``request_valid``, ``request_low_seen``, ``taken``, ``done``, the state and
the hold) stay on the free clock, so that after a core reset ``in_reset``
falls and a request is seen with every self-test gate closed (review L1).
The march position and the broadcast sit behind ``u_march_gate``, open while
the sequencer is not idle, so it closes in the cycle in which ``done`` is
set, with no new crossing. Each port's gate opens from the broadcast beside
its macro, which is the sequencer's state delayed, and every register of the
port follows the broadcast within three cycles. The compare registers keep
``u_compare_gate`` as their one gate level (review L3). Its enable,
``read_taken``, is a gated port register that is high only in a march, so
the self-test's activity is in it already. The ten ``march_fail`` flags hold
their value behind a closed gate and stay without reset.

Spare groups
~~~~~~~~~~~~

Each spare group holds the cells of release 1.2 and an ``sg13g2_slgcp_1``
whose ``CLK`` is on ``core_clk`` and whose ``GATE`` and ``SCE`` are on the
group's tie-low. It clocks the group's two flip-flops, so the tree builder
times and balances them as sinks while their clock stands still. A
metal-only fix takes a spare flip-flop by moving its gate's ``GATE`` to a
constant high, a spare inverter on the tie-low. The groups are chosen to
reach every row within 150 um, not only the placed logic, because the tree
and repair later add cells wherever there is room. That takes 85 groups.

Layout flow
~~~~~~~~~~~

Release 2.0 runs the stages of release 1.0 through one make template
(``LAYOUT_RULES`` in ``flow/flow.mk``) with the settings of release 1.0,
into ``build/lowpower``. Release 1.0 goes through the same template, and its
rebuild is byte-identical. Two stages are added, each saving its database:

#. Spares (``flow/spares.tcl``), after placement and before the tree. The
   revision ties of each bit are placed side by side next to the read logic,
   and the spare groups with their gates go on free sites. The floorplan
   marks the ties ``dont_touch``, so that repair cannot merge them.
#. Decap (``flow/decap.tcl``), after global routing and before the router
   draws any wire. Decap goes on free sites within 20 um of a macro supply
   pin or a clock cell, and plain fill everywhere else.

Release 2.0 also holds the nets of its ports after placement, so that the
repair after the tree cannot take a port's buffer out and hang logic on the
port.

The chains are stitched to equal length at once after global placement,
seven core chains of 586 or 587 flip-flops and the fabric chain of 277, and
none ends on a synchronizer's first stage. The floorplan, the pins and the
pin order are those of release 1.3, and the macros keep their places.

Sign-off
~~~~~~~~

``signoff/siarnaq_adr_lowpower.toml`` (``siarnaq_adr-lowpower``) includes
the same locked limits. Its ``[frozen]`` table starts from the release 1.3
DEF that make rebuilds and keeps ports, pins, pin order and outline. The
goals are ``power_mw`` at most 50.0 and ``bench_selftest_cycles`` at most
10,500, and the clock, sequential, macro and combinational power are
recorded. The sign-off's twelve runs take ``lowpower/registers`` in the
place of ``metalfix/registers``. A fault puts the self-test's handshake
behind a gate that opens on a request (review L1), and the bench must fail.

Speed grade
-----------

Release 3.0 is the block's 125 MHz speed grade, for a front end that
delivers 1.0 GS/s: eight samples in every cycle of an 8.0 ns ``core_clk``.
The function, the ports, the pins, the pin order and the outline are those
of release 2.0, so that the integrator's top takes either grade unchanged.
``fabric_clk`` stays at 10 ns, and ``shift`` at 40 ns for both clocks. The
block is laid out again from synthesis with every mask new. Every other
target of release 2.0 holds, with the power goal of 50.0 mW now at the
workload run at 125 MHz.

Sources and constraints
~~~~~~~~~~~~~~~~~~~~~~~

The sources are those of release 2.0 with the patch pair in ``fast/``.
``rtl.patch`` sets ``REVISION`` to 0x30 and, in the build copy of the
constraints, the period of 8.0 ns: ``func.sdc`` sets it once as
``core_period``, from which ``create_clock``, the crossings'
``set_max_delay`` and the scan budgets of a quarter period follow, and
``shift.sdc`` bounds its crossings by it. The committed constraints stay
those of releases 1.0 to 2.0. The port budgets are the locked ones in
nanoseconds, which leaves 4.5 ns inside the block behind ``smp_*`` and
3.7 ns in front of ``rl_*`` and behind ``rl_ready``, each less the 0.26 ns
of uncertainty.

``tb.patch`` gives the model ``REVISION`` 0x30 and a core period of 8.0 ns,
adds the run ``fast/registers`` (the checks of ``lowpower/registers`` at
0x30) and computes ``ingest_msps`` in integers. The model writes every run
for 8.0 ns into ``tests/cases/period-8ns``, since at the ratio of 4:5 the
fabric's writes land in other core cycles. No timing report called for a
change to the RTL, so every core cycle is that of release 2.0.

Timing budget
~~~~~~~~~~~~~

The first run (``runs/fast-01``) laid out the release 2.0 RTL unchanged at
8.0 ns. Its worst paths after routing, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 2.0 at 8.695 ns
     - Release 3.0, first run
   * - ``DOUT`` to the self-test's compare
     - +0.813 ns
     - +0.253 ns
   * - ``DOUT`` to the read registers
     - +1.118 ns
     - +0.535 ns
   * - ``rl_ready`` to the readout's output registers
     - +0.961 ns
     - +0.072 ns (sign-off: -0.067 ns)
   * - Registers to the SRAM inputs
     - +1.817 ns
     - +2.026 ns
   * - Raster loop
     - +4.643 ns
     - +4.020 ns
   * - Crossings, bound of one core period
     - +5.157 ns
     - +4.499 ns

The compare path is the SRAM's clock-to-output of 6.96 ns, derated, and
0.35 ns of XOR and reduction in front of a 0.35 ns setup time, with the
0.26 ns uncertainty. It meets because each SRAM clock leads its compare and
read registers. The ``rl_ready`` path fans out to the readout's 64 output
registers through seven levels of small cells. It met in the layout's own
report and missed at sign-off, because the port budgets count from the
register nearest the mean clock arrival and the sign-off picks that
register at the slow corner alone, 0.15 ns later than the layout's session,
which holds both corners. The layout repairs setup with a margin of 0.2 ns
after the tree and at global routing for that reason. Neither path needs a
change to the RTL.

Clock tree
~~~~~~~~~~

The tree builder counts the time behind the design's own clock gates when it
balances, so the registers behind the 102 gates and the spare gates arrive
with the free registers: on the first tree, 2.052 ns against 2.086 ns on
average at the slow corner, and routed within 0.02 ns at both corners. The
gates' delay is not what gives the SRAM clock its lead. The SRAM clock pins
are the tree's earliest sinks, since the tree balances the macros' own
insertion delay, and each SRAM clock leads its read and compare registers
by +0.15 to +0.31 ns at the slow corner and +0.06 to +0.14 ns at the fast
one on the first tree. The clock check fails a lead under +0.05 ns at
either corner.

The hold buffers of release 2.0 did not come from late gated branches
either. On the first layouts nearly every one on a path between registers
lay between registers behind two different gates, whose clock paths part
near the root, so that the derates act on nearly the whole insertion delay
of each. The chains of release 3.0 are therefore stitched gate by gate:
each gate's flops follow one another along the serpentine, and the gates
follow the order of their first flop on it. That took the hold buffers on
shift paths from 624 to 20, and all hold buffers from 1,586 to 822, against
1,531 in release 2.0. The released layout (``fast-05``), whose placement
differs in four port buffers, has 1,037, 12 of them on shift paths and 261
on register data paths between two gated branches. The SRAM inputs keep
about 650 in every run, since the SRAMs' hold time at the fast corner is
large.

Layout flow
~~~~~~~~~~~

Release 3.0 goes through the same template as release 2.0 (``RESPIN_RULES``
in ``flow/respin.mk``), with its sources, constraints, revision and outline
start as parameters (``flow/fast.mk``). It keeps the floorplan, the macro
places, the grid, the spare groups with their gated clocks, the decap with
the fill before routing, the revision ties side by side and chains of equal
length. It differs from release 2.0 in three settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 2.0
     - Release 3.0
     - Reason
   * - Setup margin after the tree, at global routing
     - 0.1, 0.05 ns
     - 0.2, 0.2 ns
     - the reference register of the port budgets (``fast-01``)
   * - Port nets held
     - after placement
     - from port buffering on
     - repair in placement took the buffer off ``core_rst_n`` (``fast-02``)
   * - Chain order
     - serpentine
     - gate by gate
     - hold buffers on shift paths (``fast-03``)

No violation was left after routing, so no ECO round on the routed database
was needed.

Power
~~~~~

``scripts/power_units.py`` on the sign-off of run ``fast-05``, at the
workload run at 125 MHz, gives 46.31 mW, 3.7 mW under the goal of 50.0 mW.
Energy per access stays, so every kind rises with the clock by about the
ratio of 125 to 115 MHz, 8.7%:

.. list-table::
   :header-rows: 1

   * - Kind, mW
     - Release 2.0 at 115 MHz (``lowpower-03``)
     - Release 3.0 at 125 MHz (``fast-05``)
   * - Registers
     - 5.333
     - 5.768
   * - Clock buffers
     - 5.569
     - 6.079
   * - Clock gates
     - 0.447
     - 0.476
   * - Macros
     - 29.894
     - 32.491
   * - Logic
     - 1.346
     - 1.491
   * - Total
     - 42.590
     - 46.306

By unit, in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock buffers
     - Clock gates
     - Macros
     - Logic
     - Total
   * - ``g_engine[0..3]``
     - 2.053
     - 2.296
     - 0.069
     - 27.518
     - 0.151
     - 32.090
   * - ``u_pyramid``
     - 1.122
     - 1.049
     - 0.158
     - 4.972
     - 0.281
     - 7.582
   * - ``u_ingest``
     - 0.951
     - 0.275
     - 0
     - 0
     - 0.179
     - 1.406
   * - ``u_readout``
     - 0.365
     - 0.428
     - 0.024
     - 0
     - 0.024
     - 0.841
   * - top level
     - 0
     - 0
     - 0
     - 0
     - 0.789
     - 0.789
   * - spare groups
     - 0
     - 0.604
     - 0.150
     - 0
     - 0
     - 0.755
   * - ``u_mapper``
     - 0.322
     - 0.359
     - 0.017
     - 0
     - 0.050
     - 0.748
   * - ``u_record``
     - 0.326
     - 0.335
     - 0.008
     - 0
     - 0.012
     - 0.681
   * - ``u_cdc``
     - 0.321
     - 0.305
     - 0.010
     - 0
     - 0.001
     - 0.636
   * - ``u_regs``
     - 0.247
     - 0.176
     - 0.002
     - 0
     - 0
     - 0.425
   * - self-test
     - 0.051
     - 0.242
     - 0.039
     - 0
     - 0.001
     - 0.334
   * - ``u_core_reset``
     - 0.011
     - 0.010
     - 0
     - 0
     - 0
     - 0.021

The estimate from release 2.0 scaled with the clock was 46.3 mW before
sizing and hold repair, and the layout came to the same figure.

Sign-off
~~~~~~~~

``signoff/siarnaq_adr_fast.toml`` (``siarnaq_adr-fast``) includes the locked
limits, which bound the period from above and hold at 8.0 ns as they stand.
Its design description ``designs/siarnaq_adr_fast.json`` sets ``core_clk``
at 8.0 ns, and its modes read the patched constraints. The ``[frozen]`` table
starts from the release 2.0 DEF that make rebuilds and keeps ports, pins, pin
order and outline. The goals are ``period_ns`` at most 8.0,
``bench_ingest_msps`` at least 1,000, ``power_mw`` at most 50.0 and
``bench_selftest_cycles`` at most 10,500, and the clock, sequential, macro
and combinational power are recorded. The twelve runs are those of release
2.0 on the vectors for 8.0 ns, with ``fast/registers`` in the place of
``lowpower/registers``.

Release 3.1
-----------

Release 3.1 is release 3.0 with five defects of its RTL mended: the end
write of the record's last word (see `Pyramid`_ and `Record`_), the empty
record and the step timer per measured span (see `Zoom mapper`_), and the
two reset races of the crossing (see `Settings crossing`_ and `Status
crossing`_). Its sources are those of release 3.0 with the patch pair in
``fix/``, and ``REVISION`` is 0x31. The RTL patch also bounds the paths from
the fabric registers into the core by half the core period in the build copy
of both modes' constraints, and keeps the bound of one period for the ports
timed against ``fabric_clk`` (``scan_en``, ``test_mode``), whose paths reach
every core register's clear through the reset multiplexer.

The layout takes the stages and settings of release 3.0 through the same
template (``flow/fix.mk``), in the outline, ports, pins and pin order of
release 3.0. The one other setting is the tree's SRAM lead of 0.12 ns, since
0.1 ns left one macro 1 ps short of the least lead of 0.05 ns at the fast
corner (run ``fix-03``).

Power
~~~~~

``scripts/power_units.py`` on the sign-off of run ``fix-05`` gives 47.56 mW
at the workload, 2.4 mW under the goal. By kind, in mW:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 3.0 (``fast-05``)
     - Release 3.1 (``fix-05``)
   * - Registers
     - 5.768
     - 6.361
   * - Clock buffers
     - 6.079
     - 6.753
   * - Clock gates
     - 0.476
     - 0.491
   * - Macros
     - 32.491
     - 32.491
   * - Logic
     - 1.491
     - 1.465
   * - Total
     - 46.306
     - 47.561

``u_cdc`` rises from 0.636 to 1.562 mW, because the candidate's 96 registers
clock in every cycle while no hand-over runs. The mapper rises from 0.748 to
0.858 mW with its second step timer and the end write's logic. The level-0
macro's byte mask stays at the whole word outside an end write, so the
macros draw what they drew in release 3.0.

Sign-off
~~~~~~~~

``signoff/siarnaq_adr_fix.toml`` (``siarnaq_adr-fix``) has the goals of
release 3.0. Its ``[frozen]`` table starts from the release 3.0 DEF that make
rebuilds and keeps ports, pins, pin order and outline. The crossing reasons
of the settings and the snapshot state the mended handshakes, and no
register is listed as retimed, since synthesis keeps every register of the
RTL. The twelve runs are those of release 3.0 on the vectors of release 3.1,
with ``fix/mends`` in the place of ``stalls``. ``make fix-cdc`` runs the two
crossing benches in ``make signoff`` and CI.
