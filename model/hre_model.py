# -----------------------------------------------------------------------------
# hre_model.py  reference model of the reject engine at its ports
# -----------------------------------------------------------------------------

PIXELS = 128
BANDS = 32
SAMPLES = PIXELS * BANDS
VECTORS = 8
TERMS = 45
SLOTS = 1024
CLASSES = 5
QUEUE_DEPTH = 4
OBJECT_IDS = 256
MAX_RUNS = 32

ID_VALUE = 0x48524533
VALVE_MASK_RESET = 0xFFFF

# register addresses
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
IRQ_ENABLE = 0x03
THRESHOLD = 0x04
REJECT = 0x05
VALVE_DISTANCE = 0x06
ENC_PITCH = 0x07
TABLE_ADDR = 0x08
TABLE_DATA_LO = 0x09
TABLE_DATA_HI = 0x0A
FILL = 0x0B
BIST = 0x0C
SLOT = 0x0D
LINE_COUNT = 0x0E
REJECT_COUNT = 0x0F
OBJECT_COUNT = 0x10
VALVE_MASK = 0x11

# CONTROL bits
RX_ENABLE = 1 << 0
VALVE_ENABLE = 1 << 1
RX_RESET = 1 << 4
PIPE_RESET = 1 << 5

# STATUS bits
WRITE_PENDING = 1 << 0
WRITE_REFUSED = 1 << 1
LINE_ERROR = 1 << 2
FIFO_OVERFLOW = 1 << 3
RUN_OVERFLOW = 1 << 4
OBJECT_OVERFLOW = 1 << 5
REJECT_DROPPED = 1 << 6
REJECT_LATE = 1 << 7
ENC_ERROR = 1 << 8
BIST_DONE = 1 << 9
BIST_FAIL = 1 << 10
BIST_REFUSED = 1 << 11
INIT_BUSY = 1 << 12
BIST_BUSY = 1 << 13
STICKY = 0x0FFE
IRQ_BITS = 0x0FFE

# tables
TABLE_CORRECTION = 0
TABLE_WEIGHTS = 1
TABLE_COEFFICIENTS = 2
TABLE_NONE = 3

# quadrature order for a forward step: 00 -> 10 -> 11 -> 01 -> 00, as (a, b)
QUADRATURE = [(0, 0), (1, 0), (1, 1), (0, 1)]


# -----------------------------------------------------------------------------
# arithmetic helpers
# -----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def pair_terms():
    pairs = []
    for i in range(VECTORS):
        for j in range(i, VECTORS):
            pairs.append((i, j))
    return pairs


PAIRS = pair_terms()


def correction_entry(dark, gain, defect=0):
    return (dark & 0xFFF) | ((gain & 0xFFFF) << 12) | ((defect & 1) << 28)


def correction_word_address(pixel, band):
    return pixel * 16 + band // 2


# -----------------------------------------------------------------------------
# data path
# -----------------------------------------------------------------------------

def correct_pixel(samples, entries):
    """Corrects the 32 bands of one pixel; entries are 32-bit table entries."""
    out = []
    last = 0
    for band, sample in enumerate(samples):
        entry = entries[band]
        dark = entry & 0xFFF
        gain = (entry >> 12) & 0xFFFF
        defect = (entry >> 28) & 1
        if defect:
            value = last if band > 0 else 0
        else:
            value = sample - dark
            if value < 0:
                value = 0
            value = (value * gain + 8192) >> 14
            if value > 4095:
                value = 4095
        out.append(value)
        last = value
    return out


def weight_of(weight_words, recipe, band, vector):
    lane = vector // 2
    phase = vector % 2
    word = weight_words[recipe * 64 + band * 2 + phase]
    return signed(word >> (16 * lane), 16)


def project_pixel(corrected, weight_words, recipe):
    result = []
    for vector in range(VECTORS):
        acc = 0
        for band in range(BANDS):
            acc += corrected[band] * weight_of(weight_words, recipe, band, vector)
        result.append(saturate((acc + 2048) >> 12, 16))
    return result


def term_values(x):
    values = [(x[i] * x[j]) >> 12 for (i, j) in PAIRS]
    values += list(x)
    values.append(4096)
    return values


def coefficient_of(coefficient_words, recipe, term, cls):
    word = coefficient_words[recipe * 64 + term]
    return signed(word >> (12 * cls), 12)


def score_pixel(x, coefficient_words, recipe, threshold, classes=CLASSES):
    values = term_values(x)
    scores = []
    for cls in range(classes):
        total = 0
        for term in range(TERMS):
            total += coefficient_of(coefficient_words, recipe, term, cls) * values[term]
        scores.append(total)
    best = 0
    for cls in range(1, classes):
        if scores[cls] > scores[best]:
            best = cls
    label = best + 1 if (scores[best] >> 8) >= signed(threshold, 32) else 0
    return label, scores


def find_runs(labels):
    runs = []
    start = None
    for pixel in range(PIXELS + 1):
        label = labels[pixel] if pixel < PIXELS else 0
        if start is not None and label != labels[start]:
            runs.append((start, pixel - 1, labels[start]))
            start = None
        if start is None and label != 0:
            start = pixel
    return runs


# -----------------------------------------------------------------------------
# object merge
# -----------------------------------------------------------------------------

class ObjectRecord:
    def __init__(self, slot):
        self.area = 0
        self.votes = [0] * 5
        self.x_min = 127
        self.x_max = 0
        self.slot_first = slot
        self.slot_last = slot


class ObjectMerge:
    def __init__(self):
        self.reset()

    def reset(self):
        self.objects = {}
        self.previous = []
        self.run_overflow = False
        self.object_overflow = False

    def earlier(self, slot_a, slot_b, line_slot):
        age_a = (line_slot - slot_a) % SLOTS
        age_b = (line_slot - slot_b) % SLOTS
        return slot_a if age_a >= age_b else slot_b

    def free_id(self):
        for ident in range(OBJECT_IDS):
            if ident not in self.objects:
                return ident
        return None

    def process_line(self, labels, line_slot):
        """Runs one line's labels; returns the objects closed at its end."""
        runs = find_runs(labels)
        if len(runs) > MAX_RUNS:
            self.run_overflow = True
            runs = runs[:MAX_RUNS]
        remap = {}
        current = []

        def resolve(ident):
            return remap.get(ident, ident)

        for (start, end, label) in runs:
            touching = []
            for (prev_start, prev_end, prev_ident) in self.previous:
                if prev_start <= end + 1 and prev_end + 1 >= start:
                    ident = resolve(prev_ident)
                    if ident not in touching:
                        touching.append(ident)
            if not touching:
                ident = self.free_id()
                if ident is None:
                    self.object_overflow = True
                    continue
                self.objects[ident] = ObjectRecord(line_slot)
                survivor = ident
            else:
                touching.sort()
                survivor = touching[0]
                keep = self.objects[survivor]
                for other in touching[1:]:
                    gone = self.objects.pop(other)
                    keep.area = min(0xFFFF, keep.area + gone.area)
                    for cls in range(5):
                        keep.votes[cls] = min(0xFFF, keep.votes[cls] + gone.votes[cls])
                    keep.x_min = min(keep.x_min, gone.x_min)
                    keep.x_max = max(keep.x_max, gone.x_max)
                    keep.slot_first = self.earlier(keep.slot_first, gone.slot_first, line_slot)
                    remap[other] = survivor
                    for key in list(remap):
                        if remap[key] == other:
                            remap[key] = survivor
            record = self.objects[survivor]
            length = end - start + 1
            record.area = min(0xFFFF, record.area + length)
            record.votes[label - 1] = min(0xFFF, record.votes[label - 1] + length)
            record.x_min = min(record.x_min, start)
            record.x_max = max(record.x_max, end)
            record.slot_last = line_slot
            current.append((start, end, survivor))

        current = [(start, end, resolve(ident)) for (start, end, ident) in current]
        still_open = set(ident for (_, _, ident) in current)
        closed = []
        for (_, _, prev_ident) in self.previous:
            ident = resolve(prev_ident)
            if ident not in still_open and ident in self.objects:
                closed.append(self.objects.pop(ident))
        self.previous = current
        return closed


def close_decision(record, reject_register, classes=CLASSES):
    votes = record.votes[:classes]
    best = 0
    for cls in range(1, classes):
        if votes[cls] > votes[best]:
            best = cls
    mask_bits = reject_register & 0x1F
    min_area = (reject_register >> 16) & 0xFFFF
    if not (mask_bits >> best) & 1 or record.area < min_area:
        return None
    length = min(255, (record.slot_last - record.slot_first) % SLOTS + 1)
    valves = 0
    for valve in range(record.x_min >> 3, (record.x_max >> 3) + 1):
        valves |= 1 << valve
    return (record.slot_first, length, valves)



# -----------------------------------------------------------------------------
# correction table port
# -----------------------------------------------------------------------------

TABLE_WORDS = 2048
IDLE_FILL_CYCLES = 2049
STREAM_FILL_CYCLES = 2733
PIN_DELAY = 2


class TablePort:
    """Reads and commits of the correction table, cycle by cycle.

    Cycles count from any origin. A line is (cycle of sample 0, samples,
    pixel offset); its samples come every second cycle and its end event two
    cycles after the last one. A post is (cycle in which its write is taken,
    fill, word address, word). The window opens with no line open, no post
    pending and word 0 current in the pin register of u_ct0.
    """

    def __init__(self, table):
        self.table = list(table)
        self.pins = {0: [(None, 0, self.table[0])], 1: [(None, None, None)]}
        self.stale = False
        self.commits = []
        self.outcomes = []
        self.pending_spans = []
        self.entries = {}
        self.faults = []

    def held(self, macro, cycle):
        """Word address and value in the pin register in a cycle."""
        reads = self.pins[macro]
        index = len(reads) - 1
        while index > 0 and reads[index][0] > cycle - PIN_DELAY:
            index -= 1
        return reads[index][1], reads[index][2]

    def run(self, lines, posts):
        samples = {}
        ends = {}
        spans = []
        for index, (start, count) in enumerate(lines):
            for n in range(count):
                samples[start + 2 * n] = (index, n)
            ends[start + 2 * count] = index
            spans.append((start, start + 2 * count))
        queue = sorted(posts)
        last = max([end for (_, end) in spans] + [0])
        cycle = min([start for (start, _) in spans] + [post[0] for post in queue]) - 4
        pending = None
        while queue or pending is not None or cycle <= last + 4:
            # a post sees WRITE_PENDING of its own cycle
            while queue and queue[0][0] == cycle:
                taken, fill, address, word = queue.pop(0)
                if pending is not None:
                    self.outcomes.append((taken, False))
                    continue
                self.outcomes.append((taken, True))
                pending = {"taken": taken, "fill": fill, "address": 0 if fill else address,
                           "word": word, "commits": []}

            waiting = pending is not None and pending["taken"] < cycle
            inside = any(start <= cycle <= end for (start, end) in spans)
            read = None
            if cycle in samples:
                index, n = samples[cycle]
                pixel, band = divmod(n, 32)
                if band & 1:
                    read = (pixel * 16 + band // 2 + 1) % TABLE_WORDS
                self.sample_entry(cycle, index, pixel, band)
            elif cycle in ends:
                read = 0
            elif not inside and self.stale and not waiting:
                read = 0

            if read is not None:
                self.pins[read >> 10].append((cycle, read, self.table[read]))
                if read == 0:
                    self.stale = False
            elif waiting:
                address = pending["address"]
                self.table[address] = pending["word"]
                pending["commits"].append(cycle)
                self.commits.append((cycle, address))
                if address == 0:
                    self.stale = True
                if pending["fill"] and address < TABLE_WORDS - 1:
                    pending["address"] = address + 1
                else:
                    self.pending_spans.append((pending["taken"] + 1, cycle + 1, pending["commits"]))
                    pending = None
            cycle += 1
        return self

    def sample_entry(self, cycle, index, pixel, band):
        address, word = self.held(pixel >> 6, cycle)
        wanted = pixel * 16 + band // 2
        if address != wanted or word is None:
            self.faults.append((cycle, index, pixel, band, address))
            self.entries[(index, pixel * 32 + band)] = None
            return
        self.entries[(index, pixel * 32 + band)] = (word >> (32 * (band & 1))) & 0xFFFFFFFF

    def pending_at(self, cycle):
        return any(first <= cycle < clear for (first, clear, _) in self.pending_spans)

    def fill_time(self, taken):
        """Cycles from the take of a post to the first cycle without WRITE_PENDING."""
        for (first, clear, _) in self.pending_spans:
            if first == taken + 1:
                return clear - taken
        return None

    def line_entries(self, index, count):
        return [self.entries[(index, n)] for n in range(count)]

# -----------------------------------------------------------------------------
# chip
# -----------------------------------------------------------------------------

class HreModel:
    """Cycle-free model: events are applied in the order the bench makes them."""

    def __init__(self, classes=CLASSES):
        self.classes = classes
        self.correction = [None] * 2048
        self.weights = [None] * 256
        self.coefficients = [None] * 256
        self.enc_state = (0, 0)
        self.burst_limit = None
        self.correction_dirty = False
        self.underflow_next = False
        self.reset()

    # resets ------------------------------------------------------------------

    def reset(self):
        self.control = 0
        self.status = 0
        self.irq_enable = 0
        self.threshold = 0
        self.reject = 0
        self.valve_distance = 0
        self.enc_pitch = 1
        self.valve_mask = VALVE_MASK_RESET
        self.table_addr = 0
        self.data_lo = 0
        self.data_hi = 0
        self.bist_result = 0
        self.line_count = 0
        self.reject_count = 0
        self.object_count = 0
        self.slot = 0
        self.count = 0
        self.pending = None
        self.streaming = False
        self.open_line = None
        self.merge = ObjectMerge()
        self.timeline = [0] * SLOTS
        self.valve_q = 0
        self.hold_zero = True
        self.test_mode = False
        self.init_busy = True
        self.bist_busy = False

    def pipe_reset(self):
        """PIPE_RESET pulse: pipeline and queue reset, then the timeline clears."""
        # the receiver goes on, but the units wait for the next first sample
        if self.open_line is not None:
            self.open_line = ("count", None, None, None, None, 0)
        self.merge.reset()
        self.timeline = [0] * SLOTS
        self.init_busy = True
        self.hold_zero = True

    def init_done(self):
        self.init_busy = False

    # registers ---------------------------------------------------------------

    def status_value(self):
        value = self.status
        if self.pending is not None:
            value |= WRITE_PENDING
        if self.init_busy:
            value |= INIT_BUSY
        if self.bist_busy:
            value |= BIST_BUSY
        return value

    def irq(self):
        return 1 if (self.status & self.irq_enable & IRQ_BITS) else 0

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CONTROL:
            return self.control
        if address == STATUS:
            return self.status_value()
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == THRESHOLD:
            return self.threshold
        if address == REJECT:
            return self.reject
        if address == VALVE_DISTANCE:
            return self.valve_distance
        if address == ENC_PITCH:
            return self.enc_pitch
        if address == TABLE_ADDR:
            return self.table_addr
        if address == TABLE_DATA_LO:
            return self.data_lo
        if address == TABLE_DATA_HI:
            return self.data_hi
        if address == BIST:
            return self.bist_result | (1 if self.bist_busy else 0)
        if address == SLOT:
            return self.slot
        if address == LINE_COUNT:
            return self.line_count
        if address == REJECT_COUNT:
            return self.reject_count
        if address == OBJECT_COUNT:
            return self.object_count
        if address == VALVE_MASK:
            return self.valve_mask
        return 0

    # RX_RESET is written in the middle of a line, after pixel 64 has arrived;
    # scenarios keep the later pixels background so the exact cut does not matter
    rx_reset_pixel = 64

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address in (TABLE_ADDR, TABLE_DATA_HI) and self.pending is not None:
            self.status |= WRITE_REFUSED
            return
        if address == CONTROL:
            old = self.control
            self.control = data & 0x3F
            if (self.control & RX_RESET) and not (old & RX_RESET) and self.open_line is not None:
                # the line stops, and ends as a short line when the next one starts
                if self.open_line[0] == "line":
                    self.open_line = ("short",) + self.open_line[1:5] + (self.rx_reset_pixel,)
                else:
                    self.open_line = None
            if (old & PIPE_RESET) and not (self.control & PIPE_RESET):
                self.pipe_reset()
                # a post held by the reset commits once its owner runs again
                if self.pending is not None and not self.pending[0] \
                        and not (self.streaming and self.pending[1] == TABLE_WEIGHTS):
                    self.commit()
        elif address == STATUS:
            self.status &= ~(data & STICKY)
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0x0FFE
        elif address == THRESHOLD:
            self.threshold = data
        elif address == REJECT:
            self.reject = data & 0xFFFF001F
        elif address == VALVE_DISTANCE:
            self.valve_distance = data & 0x3FF
        elif address == ENC_PITCH:
            self.enc_pitch = data & 0xFFFF
        elif address == VALVE_MASK:
            self.valve_mask = data & 0xFFFF
        elif address == TABLE_ADDR:
            self.table_addr = data & 0x37FF
        elif address == TABLE_DATA_LO:
            self.data_lo = data
        elif address == TABLE_DATA_HI:
            self.data_hi = data
            self.post(False)
        elif address == FILL:
            if data & 1:
                self.post(True)
        elif address == BIST:
            if data & 1:
                self.bist_start()

    def post(self, fill):
        table = (self.table_addr >> 12) & 3
        if self.pending is not None or self.bist_busy or (table == TABLE_NONE and not fill):
            self.status |= WRITE_REFUSED
            return
        word = (self.data_hi << 32) | self.data_lo
        self.pending = (fill, table, self.table_addr & 0x7FF, word)
        # Without a timed window the sample at which a fill overtakes the reads is
        # unknown, so such a fill is refused here rather than guessed.
        if fill and self.streaming and self.open_line is not None:
            raise ValueError("a fill posted while a line streams needs a timed window")
        # a fill takes its own time, weights wait for the end of the line in
        # flight, and every table waits while PIPE_RESET holds its owner
        if self.control & PIPE_RESET:
            return
        if not fill and not (self.streaming and table == TABLE_WEIGHTS):
            self.commit()

    def commit(self):
        if self.pending is None:
            return
        fill, table, address, word = self.pending
        self.pending = None
        if fill:
            self.correction = [word] * 2048
            return
        if table == TABLE_CORRECTION:
            self.correction[address] = word
            self.correction_dirty = self.streaming
        elif table == TABLE_WEIGHTS:
            self.weights[address & 0xFF] = word
        else:
            self.coefficients[address & 0xFF] = word
        self.table_addr = (self.table_addr & 0x3000) | ((address + 1) & 0x7FF)

    # BIST --------------------------------------------------------------------

    def bist_idle(self):
        issuing = self.streaming and self.open_line is not None
        return not issuing and self.pending is None and not self.init_busy and not self.bist_busy

    def bist_start(self):
        if not self.bist_idle():
            self.status |= BIST_REFUSED
            return
        self.bist_busy = True
        self.bist_result = 0
        self.hold_zero = True

    def bist_done(self, fail_mask=0):
        self.bist_busy = False
        self.bist_result = 0x2 | (0x4 if fail_mask else 0) | (fail_mask << 8)
        self.status |= BIST_DONE
        if fail_mask:
            self.status |= BIST_FAIL
        self.correction = [0] * 2048
        self.weights = [0] * 256
        self.coefficients = [0] * 256
        self.timeline = [0] * SLOTS
        self.merge.reset()
        self.init_busy = True

    # camera ------------------------------------------------------------------

    def entries_of_pixel(self, pixel):
        entries = []
        for band in range(BANDS):
            word = self.correction[correction_word_address(pixel, band)]
            if word is None:
                raise ValueError("correction word for pixel %d band %d not loaded" % (pixel, band))
            entries.append((word >> (32 * (band & 1))) & 0xFFFFFFFF)
        return entries

    def labels_of_line(self, samples, recipe, entries=None):
        labels = []
        pixels = []
        for pixel in range(PIXELS):
            chunk = samples[pixel * BANDS:(pixel + 1) * BANDS]
            if len(chunk) < BANDS:
                labels.append(0)
                pixels.append(None)
                continue
            if entries is None:
                used = self.entries_of_pixel(pixel)
            else:
                used = entries[pixel * BANDS:(pixel + 1) * BANDS]
                if None in used:
                    raise ValueError("pixel %d corrected with another word" % pixel)
            corrected = correct_pixel(chunk, used)
            for band in range(BANDS):
                for phase in range(2):
                    if self.weights[recipe * 64 + band * 2 + phase] is None:
                        raise ValueError("weights of recipe %d not loaded" % recipe)
            x = project_pixel(corrected, self.weights, recipe)
            for term in range(TERMS):
                if self.coefficients[recipe * 64 + term] is None:
                    raise ValueError("coefficients of recipe %d not loaded" % recipe)
            label, scores = score_pixel(x, self.coefficients, recipe, self.threshold, self.classes)
            labels.append(label)
            pixels.append((corrected, x, scores))
        return labels, pixels

    def line(self, samples, entries=None):
        """A line starts: the previous one ends, this one takes slot and recipe.

        Entries, where given, are those of a timed window, one per sample.
        """
        self.finish_line()
        underflow = self.underflow_next
        self.underflow_next = False
        enabled = (self.control & RX_ENABLE) and not self.init_busy and not self.bist_busy \
            and not (self.control & RX_RESET)
        self.streaming = True
        if not enabled:
            self.open_line = None
            return None
        length = len(samples)
        if length != SAMPLES:
            self.status |= LINE_ERROR
        # a camera stall that empties the FIFO inside the line
        if underflow:
            self.status |= LINE_ERROR
        samples = samples[:SAMPLES]
        recipe = (self.control >> 2) & 3
        if self.control & PIPE_RESET:
            self.open_line = ("count", None, None, None, None, 0)
            return None
        labels, _ = self.labels_of_line(samples, recipe, entries)
        self.open_line = ("line", labels, self.slot, samples, recipe, PIXELS)
        return labels

    def finish_line(self):
        """End of the line in flight: counters, merge and closes."""
        # correction words written in the line serve the pixels still to come; a
        # scenario writes only words of pixels that have not arrived yet
        if self.correction_dirty and self.open_line is not None and self.open_line[0] in ("line", "short"):
            kind, labels, line_slot, samples, recipe, delivered = self.open_line
            labels, _ = self.labels_of_line(samples, recipe)
            labels = labels[:delivered] + [0] * (PIXELS - delivered)
            self.open_line = (kind, labels, line_slot, samples, recipe, delivered)
        self.correction_dirty = False
        if self.streaming:
            self.streaming = False
            if not self.control & PIPE_RESET:
                self.commit()
        if self.open_line is None:
            return
        kind, labels, line_slot = self.open_line[:3]
        self.open_line = None
        if kind != "short":
            self.line_count = (self.line_count + 1) & 0xFFFF
        if kind == "count":
            return
        closed = self.merge.process_line(labels, line_slot)
        if self.merge.run_overflow:
            self.status |= RUN_OVERFLOW
            self.merge.run_overflow = False
        if self.merge.object_overflow:
            self.status |= OBJECT_OVERFLOW
            self.merge.object_overflow = False
        accepted = 0
        self.last_closed = []
        for record in closed:
            self.object_count = (self.object_count + 1) & 0xFFFF
            decision = close_decision(record, self.reject, self.classes)
            self.last_closed.append((record, decision))
            if decision is None:
                continue
            # the queue holds four; a larger burst depends on timing the specification leaves open
            limit = QUEUE_DEPTH if self.burst_limit is None else self.burst_limit
            if accepted >= limit:
                if self.burst_limit is None:
                    raise ValueError("more than %d rejects close at one line end" % QUEUE_DEPTH)
                self.status |= REJECT_DROPPED
                continue
            accepted += 1
            self.schedule(*decision)

    def schedule(self, slot, length, valves):
        elapsed = (self.slot - slot) % SLOTS
        if elapsed >= self.valve_distance:
            self.status |= REJECT_LATE
            return
        for k in range(length):
            target = (slot + self.valve_distance + k) % SLOTS
            if target == self.slot:
                continue
            self.timeline[target] |= valves
        self.reject_count = (self.reject_count + 1) & 0xFFFF

    # encoder -----------------------------------------------------------------

    def encoder_input(self, new_state):
        """The encoder pins take new_state; returns True on a slot tick."""
        old = self.enc_state
        self.enc_state = new_state
        if old == new_state:
            return False
        index_old = QUADRATURE.index(old)
        index_new = QUADRATURE.index(new_state)
        if index_new == (index_old + 1) % 4:
            step = 1
        elif index_new == (index_old - 1) % 4:
            step = -1
        else:
            self.status |= ENC_ERROR
            return False
        self.count += step
        pitch = self.enc_pitch if self.enc_pitch else 1
        if self.count == pitch:
            self.count = 0
            self.tick()
            return True
        return False

    def tick(self):
        self.slot = (self.slot + 1) % SLOTS
        if self.init_busy or self.bist_busy:
            return
        self.valve_q = self.timeline[self.slot]
        self.timeline[self.slot] = 0
        self.hold_zero = False

    def slot_word(self):
        """Returns the valve pins before VALVE_MASK, or None where the model cannot tell."""
        if self.test_mode:
            return None
        # the valves while PIPE_RESET is held are not specified
        if self.control & PIPE_RESET:
            return None
        if self.init_busy or self.bist_busy or self.hold_zero or not (self.control & VALVE_ENABLE):
            return 0
        return self.valve_q

    def valve_output(self):
        """Returns the valve pins, or None where the model cannot tell."""
        word = self.slot_word()
        return None if word is None else word & self.valve_mask


# -----------------------------------------------------------------------------
# test mode clocking and SPI frame
# -----------------------------------------------------------------------------

# group-3 pulse numbers of a read frame in test mode, counted from rst_n
REQUEST_PULSE = 8
CAPTURE_PULSE = 12
FIRST_DATA_PULSE = 16
FRAME_PULSES = 48


class TestClock:
    """Round sequencer of the clock root, one round of four clk slots per call.

    Round 0 is the round in which rst_n rises. It is idle, and the applied
    scan enable leaves reset at 1.
    """

    def __init__(self):
        self.applied = 1
        self.round = 0

    def next_round(self, sampled):
        """Pulsing slots of group 3 in the next round, from scan_en at the slot-1 edge."""
        self.round += 1
        if sampled != self.applied:
            self.applied = sampled
            return []
        return [3] if self.applied else [0]


class TestFrame:
    """SPI slave and register read path on group-3 pulses, cleared by rst_n only."""

    def __init__(self, model):
        self.model = model
        self.pulses = 0
        self.command = 0
        self.select_seen = False
        self.hold = 0
        self.miso = 0

    def pulse(self, mosi, cs_n):
        if self.pulses < FRAME_PULSES:
            self.pulses += 1
        count = self.pulses
        if count <= REQUEST_PULSE:
            self.command = ((self.command << 1) | mosi) & 0xFF
            # chip select high at pulse n arms the register block at pulse n + 2
            self.select_seen = self.select_seen or bool(cs_n)
        reading = self.command & 0x80 and self.select_seen
        if count == CAPTURE_PULSE and reading:
            self.hold = self.model.read(self.command & 0x7F)
        if reading and FIRST_DATA_PULSE <= count < FRAME_PULSES:
            self.miso = (self.hold >> (31 - (count - FIRST_DATA_PULSE))) & 1
        else:
            self.miso = 0
        return self.miso
