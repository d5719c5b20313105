"""siarnaq-adr reference model"""

FILL, ARMED, RENDER, DRAIN, READOUT = range(5)
STATE_NAMES = ("FILL", "ARMED", "RENDER", "DRAIN", "READOUT")

IDLE, SETUP1, SETUP2, SETUP3, COL_A, COL_B, READ, WAIT1, WAIT2, DISPATCH = range(10)

LEVELS = 12
# levels written as whole words
WORD_LEVELS = 4
TILE_WORDS = 2048
FIFO_DEPTH = 8
LOAD_WINDOW = 64

OFFSETS = {
    "ID": 0x000,
    "CONTROL": 0x004,
    "STATUS": 0x008,
    "POST": 0x010,
    "WINDOW": 0x014,
    "ORIGIN": 0x018,
    "STEP": 0x01C,
    "TILE": 0x020,
    "PERSIST": 0x024,
    "BEATS": 0x030,
    "RECORDS": 0x034,
    "TIMING": 0x038,
    "LOADS": 0x03C,
}
SETTING_NAMES = ("POST", "WINDOW", "ORIGIN", "STEP", "TILE", "PERSIST")
DEFAULTS = {
    "POST": 1024,
    "WINDOW": 2048,
    "ORIGIN": 0xFF80_0000,
    "STEP": 0x0004_0000,
    "TILE": 0,
    "PERSIST": 0x101,
}
STEP_LIMIT = 0x0200_0000


class ModelError(Exception):
    pass


def store_setting(name, value):
    value &= 0xFFFF_FFFF
    if name in ("POST", "WINDOW"):
        return value & 0xFFF
    if name == "STEP":
        return min(value & 0x3FF_FFFF, STEP_LIMIT)
    if name == "TILE":
        return value & 0xF
    if name == "PERSIST":
        return value & 0x3FF
    return value


def render_level(step):
    samples = step >> 10
    if samples < 16:
        return 0
    return min(11, samples.bit_length() - 1 - 3)


def granule(level):
    return 1 << level


def signed32(value):
    return value - (1 << 32) if value & 0x8000_0000 else value


def increment_word(word, lo, hi, first_row):
    result = []
    for p in range(4):
        count = word[p]
        if lo <= first_row + p <= hi and count < 255:
            count += 1
        result.append(count)
    return tuple(result)


class Engine:
    def __init__(self, local_columns):
        self.raster = [bytearray(256) for _ in range(local_columns)]
        self.reset()

    def reset(self):
        for column in self.raster:
            column[:] = bytes(256)
        self.queue = []
        self.word = None
        self.access = None
        self.update = None
        self.issued = [None, None]
        self.written = [None, None]
        self.clear_count = 0
        self.forwarded = [0, 0]

    def idle(self):
        return not self.queue and self.access is None and self.update is None

    def busy(self):
        return bool(self.queue) or self.access is not None or self.update is not None \
            or self.written[0] is not None or self.written[1] is not None \
            or self.issued[0] is not None or self.issued[1] is not None


class AdrModel:
    def __init__(self, engines=4):
        if engines not in (2, 4):
            raise ModelError("ENGINES must be 2 or 4")
        self.engines = engines
        self.cycle = 0
        self.mem0 = [[(0, 0)] * 4 for _ in range(512)]
        self.mem1 = [[(0, 0)] * 4 for _ in range(512)]
        self.engine = [Engine(64 // engines) for _ in range(engines)]
        self.fabric = dict(DEFAULTS)
        self.fabric_load_bit = False
        self.sync1 = False
        self.sync2 = False
        self.in_reset = True
        self.auto_load_cycle = None
        self.auto_load_ambiguous = False
        self.reset_core()

    # core reset state
    def reset_core(self):
        self.s0 = (False, False, 0)
        self.s1 = (False, False, 0, 0)
        self.s2 = (False, False, 0, 0)
        self.beat_count = 0
        self.state = FILL
        self.records_done = 0
        self.triggers_ignored = 0
        self.render_cycles = 0
        self.step_cycles = 0
        self.overrun = False
        self.loads_done = 0
        self.staged = dict(DEFAULTS)
        self.staged_ambiguous = False
        self.active = dict(DEFAULTS)
        self.level = render_level(DEFAULTS["STEP"])
        self.frame_records = 0
        self.timer_start = 0
        self.noted = 0
        self.pending_loads = []

        self.level0_held = [(0, 0)] * 3
        self.level_hold = [None] * LEVELS
        self.level_out = [None] * LEVELS
        self.word_buffer = [[(0, 0)] * 4 for _ in range(LEVELS)]
        self.pending = [None] * LEVELS
        self.written_pairs = [0] * LEVELS

        # u_mem1 busy stretches and the reads they hold
        self.mem1_run = 0
        self.mem1_longest = 0
        self.held_reads = 0
        self.measured_held = 0

        self.mapper = IDLE
        self.column = 0
        self.step_edge = 0
        self.measure_next = False
        self.read_words = []
        self.read_index = 0
        self.span_lo = 255
        self.span_hi = 0
        self.trigger_beat = 0
        self.mapper_level = 0
        self.render_lo = 0
        self.render_hi = 0
        self.positions = [0] * 65
        self.address_lo = 0
        self.address_hi = 0
        self.pair_first = 0
        self.pair_span = 0

        for engine in self.engine:
            engine.reset()

        self.link_valid = False
        self.link_data = 0
        self.link_last = False
        self.tile_taken = False
        self.fifo = []
        self.readout_stage1 = None
        self.readout_stage2 = None
        self.sequencer_active = False
        self.readout_first = False
        self.next_word = 0
        self.credits = FIFO_DEPTH
        self.credit_return = 0

    # fabric registers
    def write_register(self, offset, value):
        name = self.register_name(offset)
        if name in SETTING_NAMES:
            self.fabric[name] = store_setting(name, value)

            # A write held during a hand-over may or may not reach the copy, so the
            # loaded set is marked and must never be armed.
            if self.pending_loads or self.auto_load_cycle is not None:
                for load in self.pending_loads:
                    load[2] = True
                self.auto_load_ambiguous = True
        elif name == "CONTROL" and value & 1:
            if self.pending_loads or self.auto_load_cycle is not None:
                raise ModelError("LOAD written while a load is handed over")
            if self.in_reset:
                self.fabric_load_bit = True
            else:
                # The crossing is not timed: the load counts as committed a fixed
                # window after the write.
                self.pending_loads.append([self.cycle + LOAD_WINDOW, dict(self.fabric), False])

    def fabric_reset(self, commit_pending=False):
        if self.auto_load_cycle is not None:
            raise ModelError("fabric reset during the load after a core reset")
        self.fabric = dict(DEFAULTS)
        self.fabric_load_bit = False
        if not commit_pending:
            self.pending_loads = []

    def register_name(self, offset):
        for name, address in OFFSETS.items():
            if address == offset:
                return name
        return None

    def status_snapshot(self):
        core_ready = not self.in_reset and self.engine[0].clear_count >= 512
        return {
            "BEATS": self.beat_count & 0xFFFF_FFFF,
            "RECORDS": (self.records_done & 0xFFFF) | ((self.triggers_ignored & 0xFFFF) << 16),
            "TIMING": (self.render_cycles & 0xFFFF) | ((self.step_cycles & 0xFF) << 16),
            "LOADS": self.loads_done & 0xFF,
            "OVERRUN": int(self.overrun),
            "STATE": self.state if not self.in_reset else None,
            "CORE_READY": int(core_ready),
        }

    # settings hand-over
    def commit(self, settings, ambiguous):
        self.staged = dict(settings)
        self.staged_ambiguous = ambiguous
        self.loads_done = (self.loads_done + 1) & 0xFF
        self.overrun = False

    def enter_armed(self):
        if self.pending_loads or self.auto_load_cycle is not None:
            raise ModelError("record armed at cycle %d while a load is in flight" % self.cycle)
        if self.staged_ambiguous:
            raise ModelError("record armed at cycle %d on an ambiguous settings set" % self.cycle)
        self.state = ARMED
        self.active = dict(self.staged)
        self.level = render_level(self.staged["STEP"])

    # one core cycle, returning the outputs seen during it
    def step(self, rst_n, valid, trigger, data, ready):
        outputs = (self.link_last, self.link_valid, self.link_data)
        cycle = self.cycle
        self.cycle += 1

        # assert the reset at once
        if not rst_n:
            if not self.in_reset and self.pending_loads:
                self.fabric_load_bit = True
            self.in_reset = True
            self.sync1 = False
            self.sync2 = False
            self.auto_load_cycle = None
            self.reset_core()
            return outputs

        # release through the two synchronizer stages
        if not self.sync2:
            self.sync2 = self.sync1
            self.sync1 = True
            if self.sync2:
                self.in_reset = False
                self.auto_load_cycle = self.cycle + LOAD_WINDOW
                self.auto_load_ambiguous = False
            return outputs

        # commit the loads due this cycle
        if self.auto_load_cycle is not None and cycle >= self.auto_load_cycle:
            self.auto_load_cycle = None
            self.fabric_load_bit = False
            self.commit(self.fabric, self.auto_load_ambiguous)
        while self.pending_loads and self.pending_loads[0][0] <= cycle:
            _, settings, ambiguous = self.pending_loads.pop(0)
            self.commit(settings, ambiguous)

        pair_valid, pair_trigger, pair_min, pair_max = self.s2
        beat = self.beat_count & 0xF_FFFF
        mem0_busy = pair_valid and (beat & 3) == 3
        mem1_busy = any(entry is not None for entry in self.pending)
        engines_idle = all(engine.idle() for engine in self.engine)

        # count the builder's stretch on u_mem1
        self.mem1_run = self.mem1_run + 1 if mem1_busy else 0
        self.mem1_longest = max(self.mem1_longest, self.mem1_run)

        # run the mapper, then the engines that hold work
        mapper_done, push = self.mapper_cycle(cycle, mem0_busy, mem1_busy)
        for index, engine in enumerate(self.engine):
            if engine.busy() or (push is not None and push[0] == index):
                self.engine_cycle(engine, cycle)
        if push is not None:
            self.engine[push[0]].queue.append(push[1])
        tile_done = self.readout_cycle(ready)

        # record control
        if pair_valid and pair_trigger and self.state != ARMED:
            self.triggers_ignored = (self.triggers_ignored + 1) & 0xFFFF_FFFF
        if self.state == FILL:
            if self.beat_count >= 2048 and self.engine[0].clear_count >= 512:
                self.enter_armed()
        elif self.state == ARMED:
            if pair_valid and pair_trigger:
                self.state = RENDER
                self.timer_start = cycle + 1
                self.noted = 0
                self.start_mapper(beat)
        elif self.state == RENDER:
            if mapper_done:
                self.records_done = (self.records_done + 1) & 0xFFFF_FFFF
                self.frame_records += 1
                if self.frame_records >= max(1, self.active["PERSIST"] & 0xFF):
                    self.frame_records = 0
                    self.state = DRAIN
                else:
                    self.enter_armed()
        elif self.state == DRAIN:
            if engines_idle:
                self.state = READOUT
                self.render_cycles = self.noted
                self.readout_first = True
        elif self.state == READOUT:
            if tile_done:
                self.sequencer_active = False
                self.enter_armed()

        self.pyramid_cycle(pair_valid, beat, pair_min, pair_max)

        # count the beat and shift the ingest stages
        if pair_valid:
            self.beat_count = (self.beat_count + 1) & 0xFFFF_FFFF
        v1, t1, lo1, hi1 = self.s1
        self.s2 = (v1, t1 and v1, lo1, hi1)
        v0, t0, d0 = self.s0
        if v0:
            samples = d0.to_bytes(8, "little")
            self.s1 = (True, t0, min(samples), max(samples))
        else:
            self.s1 = (False, False, 0, 0)
        self.s0 = (bool(valid), bool(trigger), data)

        # advance the raster clear
        for engine in self.engine:
            if engine.clear_count < 512:
                engine.clear_count += 1
        return outputs

    # pyramid builder
    def pyramid_cycle(self, pair_valid, beat, pair_min, pair_max):
        outputs = list(self.level_out)
        outputs[0] = (beat, (pair_min, pair_max)) if pair_valid else None

        # write the finest pending level to u_mem1
        for level in range(1, LEVELS):
            entry = self.pending[level]
            if entry is not None:
                address, slots = entry
                word = list(self.mem1[address])
                for slot, pair in slots:
                    word[slot] = pair
                self.mem1[address] = word
                self.pending[level] = None
                units = 4 if level <= WORD_LEVELS else 1
                self.written_pairs[level] = (self.written_pairs[level] + units) % (1 << (20 - level))
                break

        # pack level 0 into u_mem0
        if pair_valid:
            pair = (pair_min, pair_max)
            if beat & 3 == 3:
                held = self.level0_held
                self.mem0[(beat >> 2) & 511] = [held[0], held[1], held[2], pair]
                self.written_pairs[0] = (self.written_pairs[0] + 4) & 0xF_FFFF
            else:
                self.level0_held[beat & 3] = pair

        # hold the words completed by levels 1 to 11
        for level in range(1, LEVELS):
            output = outputs[level]
            if output is None:
                continue
            index, pair = output
            if level <= WORD_LEVELS:
                self.word_buffer[level][index & 3] = pair
                if index & 3 == 3:
                    words = 512 >> level
                    address = 512 - (1024 >> level) + ((index >> 2) % words)
                    self.pending[level] = (address, list(enumerate(self.word_buffer[level])))
            elif level <= 9:
                words = 512 >> level
                address = 512 - (1024 >> level) + ((index >> 2) % words)
                self.pending[level] = (address, [(index & 3, pair)])
            elif level == 10:
                self.pending[level] = (511, [(index & 1, pair)])
            else:
                self.pending[level] = (511, [(2, pair)])

        # merge pairs into the next level
        for level in range(1, LEVELS):
            source = outputs[level - 1]
            merged = None
            if source is not None:
                index, pair = source
                if index & 1 == 0:
                    self.level_hold[level] = pair
                else:
                    held = self.level_hold[level]
                    merged = (index >> 1, (min(held[0], pair[0]), max(held[1], pair[1])))
            self.level_out[level] = merged

    # zoom mapper
    def start_mapper(self, trigger_beat):
        settings = self.active
        level = self.level
        size = granule(level)
        post = settings["POST"]
        window = settings["WINDOW"]
        step = settings["STEP"]
        origin = signed32(settings["ORIGIN"])
        end_rel = post + ((-(trigger_beat + post)) % size)
        self.trigger_beat = trigger_beat
        self.render_lo = 8 * (end_rel - window)
        self.render_hi = 8 * end_rel
        base = 64 * settings["TILE"]
        self.positions = [(origin + (base + c) * step) >> 10 for c in range(65)]
        self.mapper_level = level
        self.mapper = SETUP1
        self.measure_next = True

    def mapper_cycle(self, cycle, mem0_busy, mem1_busy):
        state = self.mapper
        if state == IDLE:
            return False, None
        if state == SETUP1:
            self.mapper = SETUP2
        elif state == SETUP2:
            self.mapper = SETUP3
        elif state == SETUP3:
            self.mapper = COL_A
            self.column = 0
            self.step_edge = cycle + 1
        elif state == COL_A:
            c = self.column
            q = self.positions[c]
            last = max(q, self.positions[c + 1] - 1)
            if q >= self.render_hi or last < self.render_lo:
                return self.next_column(cycle), None
            b = max(q, self.render_lo)
            e = min(last, self.render_hi - 1)
            self.address_lo = (8 * self.trigger_beat + b) & 0x7F_FFFF
            self.address_hi = (8 * self.trigger_beat + e) & 0x7F_FFFF
            self.mapper = COL_B
        elif state == COL_B:
            level = self.mapper_level
            modulus = 1 << (20 - level)
            j0 = (self.address_lo >> (3 + level)) % modulus
            j1 = (self.address_hi >> (3 + level)) % modulus
            self.pair_first = j0
            self.pair_span = (j1 - j0) % modulus
            if level <= WORD_LEVELS:
                word_modulus = modulus >> 2
                first = j0 >> 2
                count = ((j1 >> 2) - first) % word_modulus + 1
                self.read_words = [(first + i) % word_modulus for i in range(count)]
            else:
                self.read_words = [(j0 + i) % modulus for i in range(self.pair_span + 1)]
            self.read_index = 0
            self.held_reads = 0
            self.span_lo = 255
            self.span_hi = 0
            self.mapper = READ
        elif state == READ:
            level = self.mapper_level
            word = self.read_words[self.read_index]
            units = 4 if level <= WORD_LEVELS else 1
            modulus = 1 << (20 - level)
            distance = (self.written_pairs[level] - units * (word + 1)) % modulus
            present = distance < (modulus >> 1)
            busy = mem0_busy if level == 0 else mem1_busy
            if present and busy:
                self.held_reads += 1
            if present and not busy:
                if distance >= (2048 >> level):
                    self.overrun = True

                # Merge at the grant rather than in WAIT2. Nothing changes the
                # read register's word in between.
                self.merge_word(level, word)
                self.read_index += 1
                if self.read_index == len(self.read_words):
                    self.mapper = WAIT1
        elif state == WAIT1:
            self.mapper = WAIT2
        elif state == WAIT2:
            self.mapper = DISPATCH
        elif state == DISPATCH:
            c = self.column
            target = c % self.engines
            if len(self.engine[target].queue) < 2:
                span = (c // self.engines, self.span_lo, self.span_hi, self.measure_next, self.step_edge)
                if self.measure_next:
                    self.measured_held = self.held_reads
                self.measure_next = False
                return self.next_column(cycle), (target, span)
        return False, None

    def next_column(self, cycle):
        if self.column == 63:
            self.mapper = IDLE
            return True
        self.column += 1
        self.mapper = COL_A
        self.step_edge = cycle + 1
        return False

    def merge_word(self, level, word):
        modulus = 1 << (20 - level)
        if level == 0:
            data = self.mem0[word & 511]
            pairs = [(4 * word + s, data[s]) for s in range(4)]
        elif level <= WORD_LEVELS:
            data = self.mem1[512 - (1024 >> level) + (word % (512 >> level))]
            pairs = [((4 * word + s) % modulus, data[s]) for s in range(4)]
        elif level <= 9:
            data = self.mem1[512 - (1024 >> level) + ((word >> 2) % (512 >> level))]
            pairs = [(word, data[word & 3])]
        elif level == 10:
            pairs = [(word, self.mem1[511][word & 1])]
        else:
            pairs = [(word, self.mem1[511][2])]
        for index, (low, high) in pairs:
            if (index - self.pair_first) % modulus <= self.pair_span:
                self.span_lo = min(self.span_lo, low)
                self.span_hi = max(self.span_hi, high)

    # column engine
    def engine_cycle(self, engine, cycle):
        # update stage
        write = None
        update = engine.update
        if update is not None:
            column, k, lo, hi, measured, step_edge, match1, match2, read_value = update
            if match1:
                old = engine.written[0][2]
            elif match2:
                old = engine.written[1][2]
            else:
                old = read_value
            new = increment_word(old, lo, hi, 4 * k)
            write = (column, k, new)
            edge = cycle + 1
            self.noted = min(65535, edge - self.timer_start)
            if measured:
                self.step_cycles = min(255, edge - step_edge)

        # issue stage
        issued = None
        access = None
        if engine.queue and engine.clear_count >= 512:
            column, lo, hi, measure, step_edge = engine.queue[0]
            k = engine.word if engine.word is not None else lo >> 2
            first = engine.word is None
            key = (column, k)
            match1 = engine.issued[0] == key
            match2 = engine.issued[1] == key
            read_value = None
            if match1:
                engine.forwarded[0] += 1
            elif match2:
                engine.forwarded[1] += 1
            else:
                raster = engine.raster[column]
                read_value = tuple(raster[4 * k:4 * k + 4])
            issued = key
            access = (column, k, lo, hi, measure and first, step_edge, match1, match2, read_value)
            if k == hi >> 2:
                engine.queue.pop(0)
                engine.word = None
            else:
                engine.word = k + 1

        # write port B and shift the pipeline
        if write is not None:
            column, k, new = write
            engine.raster[column][4 * k:4 * k + 4] = bytes(new)
        engine.written = [write, engine.written[0]]
        engine.issued = [issued, engine.issued[0]]
        engine.update = engine.access
        engine.access = access

    # readout and link
    def readout_cycle(self, ready):
        # flag the last word one cycle after the link took it
        tile_done = self.tile_taken
        self.tile_taken = self.link_valid and ready and self.link_last

        # load the link register
        credit_return = 0
        if not self.link_valid or ready:
            if self.fifo:
                number, word = self.fifo.pop(0)
                self.link_valid = True
                self.link_data = word
                self.link_last = number == TILE_WORDS - 1
                credit_return = 1
            else:
                self.link_valid = False

        # push the word read three cycles ago
        if self.readout_stage2 is not None:
            self.fifo.append(self.readout_stage2)
        self.readout_stage2 = self.readout_stage1
        self.readout_stage1 = None

        # issue the next word while a credit is held
        if self.sequencer_active and self.next_word < TILE_WORDS and self.credits > 0:
            n = self.next_word
            column = n >> 5
            pair = n & 31
            engine = self.engine[column % self.engines]
            raster = engine.raster[column // self.engines]
            word = int.from_bytes(raster[8 * pair:8 * pair + 8], "little")
            # Write the decayed counts now instead of at edge i+3. The tile reads
            # each word once, so nothing reads them in between.
            shift = (self.active["PERSIST"] >> 8) & 3
            if shift == 3:
                raster[8 * pair:8 * pair + 8] = bytes(8)
            elif shift:
                raster[8 * pair:8 * pair + 8] = bytes(b >> shift for b in raster[8 * pair:8 * pair + 8])
            self.readout_stage1 = (n, word)
            self.next_word += 1
            self.credits -= 1
        self.credits += self.credit_return
        self.credit_return = credit_return

        if self.readout_first:
            self.readout_first = False
            self.sequencer_active = True
            self.next_word = 0
            self.credits = FIFO_DEPTH
            self.credit_return = 0
        return tile_done
