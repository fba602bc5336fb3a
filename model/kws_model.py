# ------------------------------------------------------------------
# kws_model.py    Bit-exact reference model of the detector
# ------------------------------------------------------------------

from collections import namedtuple


STREAMS = 4
FEATURES = 40
ACC_BITS = 24
ACC_MASK = (1 << ACC_BITS) - 1

Layer = namedtuple(
    "Layer",
    "inputs outputs taps dilation slots groups out_groups "
    "weight_bank weight_base history_base acc_base",
)

# inputs, outputs, taps, dilation, ring slots, input groups, output groups,
# weight bank, first weight word, first history word, first accumulator row
LAYERS = (
    Layer(40, 48, 3, 1,  4, 5, 6, 0,   0,   0,  0),
    Layer(48, 48, 3, 2,  6, 6, 6, 1,   0,  20,  6),
    Layer(48, 48, 3, 4, 10, 6, 6, 2,   0,  56, 12),
    Layer(48, 48, 3, 8, 18, 6, 6, 3,   0, 116, 18),
    Layer(48, 16, 1, 0,  2, 6, 2, 0, 720, 224, 24),
)

CLASSES = LAYERS[4].outputs
HISTORY_WORDS_PER_STREAM = 256
ACC_ROWS_PER_STREAM = 32

# address map
STAGING_BASE = 0x010000
WEIGHT_BASE = 0x020000
WEIGHT_BANK_SPAN = 0x2000
HISTORY_BASE = 0x030000
ACC_BASE = 0x040000

WEIGHT_BANKS = 4
WEIGHT_WORDS = 1024
HISTORY_WORDS = 1024
ACC_ROWS = 256
LANES = 8

# registers
CHIP_ID = 0x00
REVISION = 0x01
CONTROL = 0x02
STATUS = 0x03
COMMIT = 0x04
PENDING = 0x05
OVERRUN = 0x06
WAKE = 0x07
THRESHOLD = 0x08
WAKE_CONFIRM = 0x0D
WAKE_MISSED = 0x0E
SCALE = 0x10
SHIFT = 0x14
WAKE_MASK = 0x18
WAKE_HITS = 0x20
CLASS_THRESHOLD = 0x40
FRAMES = 0x80
COLUMNS = 0x84
COLUMN_CYCLES = 0x88
BEATS = 0x8C
HOST_SLOTS = 0x90
SKIPS = 0x94

CHIP_ID_VALUE = 0x4B
REVISION_VALUE = 0x06
IDCODE_VALUE = 0x64B57001
IDCODE_RECT_VALUE = 0x64B58001
RUN_LIMIT = 3
CONTROL_RUN = 0x01
CONTROL_CLEAR = 0x02
STATUS_CLEARING = 0x01
STATUS_BUSY = 0x02
STATUS_BIST = 0x04

COUNTER_NAMES = ("frames", "columns", "column_cycles", "beats", "host_slots", "skips")
TIMED_COUNTERS = ("column_cycles", "host_slots")


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def activation(acc, scale, shift):
    return min(127, (max(acc, 0) * scale) >> shift)


# ------------------------------------------------------------------
# Memory layout
# ------------------------------------------------------------------

def weight_location(layer, tap, channel, output):
    spec = LAYERS[layer]
    word = spec.weight_base + (tap * spec.inputs + channel) * spec.out_groups + output // 8
    return spec.weight_bank, word, output % 8


def history_word(stream, layer, frame, group):
    spec = LAYERS[layer]
    slot = frame % spec.slots
    return HISTORY_WORDS_PER_STREAM * stream + spec.history_base + slot * spec.groups + group


def acc_row(stream, layer, group):
    return ACC_ROWS_PER_STREAM * stream + LAYERS[layer].acc_base + group


def weight_address(bank, word, byte=0):
    return WEIGHT_BASE + WEIGHT_BANK_SPAN * bank + 8 * word + byte


def history_address(word, byte=0):
    return HISTORY_BASE + 8 * word + byte


def acc_address(row, lane=0, byte=0):
    return ACC_BASE + 32 * row + 4 * lane + byte


def staging_address(stream, feature):
    return STAGING_BASE + 64 * stream + feature


# ------------------------------------------------------------------
# Chip
# ------------------------------------------------------------------

FrameReport = namedtuple("FrameReport", "stream frame columns compared hits")


class Chip:
    """Pin- and memory-level state of the chip, without cycles.

    Reads return what a settled chip returns, with no clear, frame or memory
    test in progress. Frames are processed as soon as they may start, so a
    caller predicts a read only after the chip it models has gone idle.
    Bytes of the cycle-dependent counters read as None.
    """

    def __init__(self):
        self.weights = [bytearray(8 * WEIGHT_WORDS) for _ in range(WEIGHT_BANKS)]
        self.acc = [0] * (ACC_ROWS * LANES)
        self.staging = [bytearray(FEATURES) for _ in range(STREAMS)]

        self.run = False
        self.pending = [False] * STREAMS
        self.overrun = 0
        self.wake = 0
        self.wake_missed = 0
        self.confirm = [0] * STREAMS
        self.thresholds = [0] * 5
        self.scales = [0] * 4
        self.shifts = [0] * 4
        self.wake_masks = [0] * STREAMS
        self.wake_hits = [0] * STREAMS
        self.class_thresholds = [0] * CLASSES
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.snapshot = dict.fromkeys(COUNTER_NAMES, 0)
        self.last_served = STREAMS - 1
        self.decision_writes = []
        self.reports = []

        self.clear()

    # state of the sequencer

    def reset(self):
        """rst_n: registers and staging to their reset values, memories kept."""
        weights, acc, reports = self.weights, self.acc, self.reports
        self.__init__()
        self.weights, self.acc, self.reports = weights, acc, reports

    def clear(self):
        self.history = bytearray(8 * HISTORY_WORDS)
        self.frame_count = [0] * STREAMS
        self.runs = [0] * STREAMS
        self.activity = [
            [[False] * (2 * spec.dilation) for spec in LAYERS[:4]] for _ in range(STREAMS)
        ]
        self.mark_full_compare()

    def mark_full_compare(self):
        self.full_compare = [[True] * len(LAYERS) for _ in range(STREAMS)]

    def memory_test(self):
        self.weights = [bytearray(8 * WEIGHT_WORDS) for _ in range(WEIGHT_BANKS)]
        self.acc = [0] * (ACC_ROWS * LANES)
        self.pending = [False] * STREAMS
        self.clear()

    # memory words

    def weight(self, layer, tap, channel, output):
        bank, word, byte = weight_location(layer, tap, channel, output)
        return signed(self.weights[bank][8 * word + byte], 8)

    def history_row(self, stream, layer, frame):
        row = []
        for group in range(LAYERS[layer].groups):
            base = 8 * history_word(stream, layer, frame, group)
            row.extend(self.history[base:base + 8])
        return row

    def accumulator(self, stream, layer, output):
        row = acc_row(stream, layer, output // 8)
        return signed(self.acc[LANES * row + output % 8], ACC_BITS)

    def accumulators(self, stream, layer):
        return [self.accumulator(stream, layer, o) for o in range(LAYERS[layer].outputs)]

    def class_scores(self, stream):
        return self.accumulators(stream, 4)

    def set_accumulator(self, stream, layer, output, value):
        row = acc_row(stream, layer, output // 8)
        self.acc[LANES * row + output % 8] = value & ACC_MASK

    # host access

    def read(self, address):
        if address < 0x100:
            return self._read_register(address)

        if STAGING_BASE <= address < STAGING_BASE + 0x100:
            stream, feature = (address >> 6) & 3, address & 63
            if feature < FEATURES:
                return self.staging[stream][feature]
            return 0

        if WEIGHT_BASE <= address < WEIGHT_BASE + WEIGHT_BANKS * WEIGHT_BANK_SPAN:
            offset = address - WEIGHT_BASE
            return self.weights[offset // WEIGHT_BANK_SPAN][offset % WEIGHT_BANK_SPAN]

        if HISTORY_BASE <= address < HISTORY_BASE + 8 * HISTORY_WORDS:
            return self.history[address - HISTORY_BASE]

        if ACC_BASE <= address < ACC_BASE + 32 * ACC_ROWS:
            offset = address - ACC_BASE
            byte = offset & 3
            if byte == 3:
                return 0
            return (self.acc[offset >> 2] >> (8 * byte)) & 0xFF

        return 0

    def write(self, address, value):
        value &= 0xFF
        if address < 0x100:
            self._write_register(address, value)
            return

        if STAGING_BASE <= address < STAGING_BASE + 0x100:
            stream, feature = (address >> 6) & 3, address & 63
            if feature >= FEATURES:
                return
            if self.pending[stream]:
                self.overrun |= 1 << stream
                return
            self.staging[stream][feature] = value
            return

        if WEIGHT_BASE <= address < WEIGHT_BASE + WEIGHT_BANKS * WEIGHT_BANK_SPAN:
            offset = address - WEIGHT_BASE
            self.weights[offset // WEIGHT_BANK_SPAN][offset % WEIGHT_BANK_SPAN] = value
            return

        if HISTORY_BASE <= address < HISTORY_BASE + 8 * HISTORY_WORDS:
            self.history[address - HISTORY_BASE] = value
            return

        if ACC_BASE <= address < ACC_BASE + 32 * ACC_ROWS:
            offset = address - ACC_BASE
            byte = offset & 3
            if byte == 3:
                return
            index = offset >> 2
            self.acc[index] = (self.acc[index] & ~(0xFF << (8 * byte))) | (value << (8 * byte))
            self.mark_full_compare()

    def _read_register(self, address):
        if address == CHIP_ID:
            return CHIP_ID_VALUE
        if address == REVISION:
            return REVISION_VALUE
        if address == CONTROL:
            return CONTROL_RUN if self.run else 0
        if address == PENDING:
            return sum(1 << s for s in range(STREAMS) if self.pending[s])
        if address == OVERRUN:
            return self.overrun
        if address == WAKE:
            return self.wake
        if address == WAKE_CONFIRM:
            return sum(self.confirm[s] << (2 * s) for s in range(STREAMS))
        if address == WAKE_MISSED:
            return self.wake_missed
        if THRESHOLD <= address < THRESHOLD + 5:
            return self.thresholds[address - THRESHOLD]
        if SCALE <= address < SCALE + 4:
            return self.scales[address - SCALE]
        if SHIFT <= address < SHIFT + 4:
            return self.shifts[address - SHIFT]
        if WAKE_MASK <= address < WAKE_MASK + 2 * STREAMS:
            offset = address - WAKE_MASK
            return (self.wake_masks[offset // 2] >> (8 * (offset % 2))) & 0xFF
        if WAKE_HITS <= address < WAKE_HITS + 2 * STREAMS:
            offset = address - WAKE_HITS
            return (self.wake_hits[offset // 2] >> (8 * (offset % 2))) & 0xFF
        if CLASS_THRESHOLD <= address < CLASS_THRESHOLD + 4 * CLASSES:
            offset = address - CLASS_THRESHOLD
            if offset % 4 == 3:
                return 0
            return (self.class_thresholds[offset // 4] >> (8 * (offset % 4))) & 0xFF
        if FRAMES <= address < FRAMES + 4 * len(COUNTER_NAMES):
            if address == FRAMES:
                self.snapshot = dict(self.counters)
            offset = address - FRAMES
            name = COUNTER_NAMES[offset // 4]
            if name in TIMED_COUNTERS:
                return None
            return (self.snapshot[name] >> (8 * (offset % 4))) & 0xFF

        # STATUS, COMMIT and unmapped addresses of a settled chip
        return 0

    def _write_register(self, address, value):
        if address == CONTROL:
            self.run = bool(value & CONTROL_RUN)
            if value & CONTROL_CLEAR:
                self.clear()
            self._serve_frames()
        elif address == COMMIT:
            for stream in range(STREAMS):
                if not value >> stream & 1:
                    continue
                if self.pending[stream]:
                    self.overrun |= 1 << stream
                else:
                    self.pending[stream] = True
            self._serve_frames()
        elif address == OVERRUN:
            self.overrun &= ~value
        elif address == WAKE:
            self.wake &= ~value
        elif address == WAKE_CONFIRM:
            self.confirm = [(value >> (2 * s)) & 3 for s in range(STREAMS)]
        elif address == WAKE_MISSED:
            self.wake_missed &= ~value
        elif THRESHOLD <= address < THRESHOLD + 5:
            self.thresholds[address - THRESHOLD] = value
            self.mark_full_compare()
        elif SCALE <= address < SCALE + 4:
            self.scales[address - SCALE] = value
            self.mark_full_compare()
        elif SHIFT <= address < SHIFT + 4:
            self.shifts[address - SHIFT] = value & 0x1F
            self.mark_full_compare()
        elif WAKE_MASK <= address < WAKE_MASK + 2 * STREAMS:
            offset = address - WAKE_MASK
            self.wake_masks[offset // 2] = _set_byte(self.wake_masks[offset // 2], offset % 2, value)
        elif CLASS_THRESHOLD <= address < CLASS_THRESHOLD + 4 * CLASSES:
            offset = address - CLASS_THRESHOLD
            if offset % 4 != 3:
                self.class_thresholds[offset // 4] = _set_byte(
                    self.class_thresholds[offset // 4], offset % 4, value
                )
        elif address == FRAMES:
            self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def write_at_decision(self, address, value):
        """A write of WAKE, WAKE_CONFIRM or WAKE_MISSED in the decision cycle of the next frame."""
        if address not in (WAKE, WAKE_CONFIRM, WAKE_MISSED):
            raise ValueError("no decision-cycle rule for address 0x%02x" % address)
        self.decision_writes.append((address, value & 0xFF))

    # frames

    def _serve_frames(self):
        while self.run and any(self.pending):
            for step in range(1, STREAMS + 1):
                stream = (self.last_served + step) % STREAMS
                if self.pending[stream]:
                    break
            self.pending[stream] = False
            self.last_served = stream
            self.process_frame(stream)

    def runs_compare(self, stream, layer, upstream_columns):
        if layer == 0 or upstream_columns > 0:
            return True
        return self.full_compare[stream][layer]

    def compare_pass(self, stream, layer, frame, inputs):
        threshold = self.thresholds[layer]
        deltas = []
        for group in range(LAYERS[layer].groups):
            previous = 8 * history_word(stream, layer, frame - 1, group)
            current = 8 * history_word(stream, layer, frame, group)
            word = self.history[previous:previous + 8]
            for j in range(8):
                channel = 8 * group + j
                delta = inputs[channel] - word[j]
                if abs(delta) > threshold:
                    deltas.append((channel, delta))
                    word[j] = inputs[channel]
            self.history[current:current + 8] = word
        return deltas

    def copy_slot(self, stream, layer, frame):
        for group in range(LAYERS[layer].groups):
            previous = 8 * history_word(stream, layer, frame - 1, group)
            current = 8 * history_word(stream, layer, frame, group)
            self.history[current:current + 8] = self.history[previous:previous + 8]

    def recorded(self, stream, layer, frame):
        if frame < 0:
            return False
        bits = self.activity[stream][layer]
        return bits[frame % len(bits)]

    def replay_deltas(self, stream, layer, frame, tap):
        origin = frame - tap * LAYERS[layer].dilation
        deltas = []
        for group in range(LAYERS[layer].groups):
            new = 8 * history_word(stream, layer, origin, group)
            old = 8 * history_word(stream, layer, origin - 1, group)
            for j in range(8):
                delta = self.history[new + j] - self.history[old + j]
                if delta:
                    deltas.append((8 * group + j, delta))
        return deltas

    def apply_column(self, stream, layer, tap, channel, delta):
        spec = LAYERS[layer]
        bank = self.weights[spec.weight_bank]
        word = spec.weight_base + (tap * spec.inputs + channel) * spec.out_groups
        for group in range(spec.out_groups):
            index = LANES * acc_row(stream, layer, group)
            for lane in range(LANES):
                weight = signed(bank[8 * (word + group) + lane], 8)
                self.acc[index + lane] = (self.acc[index + lane] + weight * delta) & ACC_MASK

    def process_frame(self, stream):
        frame = self.frame_count[stream]
        inputs = list(self.staging[stream])
        columns_per_layer = []
        compared = []
        upstream_columns = 0

        for layer, spec in enumerate(LAYERS):

            # compare pass or slot copy
            if self.runs_compare(stream, layer, upstream_columns):
                new_deltas = self.compare_pass(stream, layer, frame, inputs)
                compared.append(True)
            else:
                self.copy_slot(stream, layer, frame)
                new_deltas = []
                compared.append(False)
                self.counters["skips"] += 1
            columns = [(0, channel, delta) for channel, delta in new_deltas]

            # replays and activity record
            if layer < 4:
                for tap in (1, 2):
                    if self.recorded(stream, layer, frame - tap * spec.dilation):
                        deltas = self.replay_deltas(stream, layer, frame, tap)
                        columns.extend((tap, channel, delta) for channel, delta in deltas)
                # The bit of this frame takes the place of frame t-2d, which
                # tap 2 has just read.
                bits = self.activity[stream][layer]
                bits[frame % len(bits)] = bool(new_deltas)

            # engine
            for tap, channel, delta in columns:
                self.apply_column(stream, layer, tap, channel, delta)
            if layer < 4:
                self.counters["columns"] += len(columns)
            self.counters["beats"] += spec.out_groups * len(columns)
            columns_per_layer.append(len(columns))
            upstream_columns = len(columns)

            if layer < 4:
                inputs = [
                    activation(acc, self.scales[layer], self.shifts[layer])
                    for acc in self.accumulators(stream, layer)
                ]

        self.full_compare[stream] = [False] * len(LAYERS)

        # wake decision
        hits = 0
        for cls, score in enumerate(self.class_scores(stream)):
            mask_bit = self.wake_masks[stream] >> cls & 1
            if mask_bit and score > signed(self.class_thresholds[cls], ACC_BITS):
                hits |= 1 << cls
        self.wake_hits[stream] = hits

        # The run before this frame saturates at RUN_LIMIT, which is the
        # largest CONFIRM, so the compare below is exact for every N.
        confirmed = (1 << stream) if hits and self.runs[stream] >= self.confirm[stream] else 0

        # A wake that finds its bit still set is missed, unless the host
        # writes 1 to that bit of WAKE in the decision cycle.
        writes, self.decision_writes = self.decision_writes, []
        serviced = 0
        for address, value in writes:
            if address == WAKE:
                serviced |= value
        missed = confirmed & self.wake & ~serviced
        self.wake |= confirmed
        if hits:
            self.runs[stream] = min(self.runs[stream] + 1, RUN_LIMIT)
        else:
            self.runs[stream] = 0

        # A write in the decision cycle follows the decision, except that
        # the bits this frame sets win over their clear.
        for address, value in writes:
            self._write_register(address, value)
        self.wake |= confirmed
        self.wake_missed |= missed

        self.frame_count[stream] += 1
        self.counters["frames"] += 1
        for name in COUNTER_NAMES:
            self.counters[name] &= 0xFFFFFFFF
        self.reports.append(FrameReport(stream, frame, columns_per_layer, compared, hits))


def _set_byte(word, byte, value):
    return (word & ~(0xFF << (8 * byte))) | (value << (8 * byte))
