#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py    Self-checks of the reference model
# ------------------------------------------------------------------

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kws_model as km  # noqa: E402
from kws_model import Chip, LAYERS, STREAMS, FEATURES  # noqa: E402


# ------------------------------------------------------------------
# Model variants
# ------------------------------------------------------------------

class NeverSkipChip(Chip):
    def runs_compare(self, stream, layer, upstream_columns):
        return True


class DroppedReplayChip(Chip):
    def replay_deltas(self, stream, layer, frame, tap):
        return []


class FrameBeforeClearChip(Chip):
    """Serves one held frame before a clear written together with RUN."""

    def _write_register(self, address, value):
        if address == km.CONTROL and value & km.CONTROL_CLEAR and value & km.CONTROL_RUN:
            self.run = True
            if any(self.pending):
                stream = next(s for step in range(1, STREAMS + 1)
                              for s in [(self.last_served + step) % STREAMS] if self.pending[s])
                self.pending[stream] = False
                self.last_served = stream
                self.process_frame(stream)
        super()._write_register(address, value)


class SkipWholeLayerChip(Chip):
    """Skips the replays of a layer together with its compare pass."""

    def process_frame(self, stream):
        self.skipping = set()
        super().process_frame(stream)

    def copy_slot(self, stream, layer, frame):
        self.skipping.add(layer)
        super().copy_slot(stream, layer, frame)

    def replay_deltas(self, stream, layer, frame, tap):
        if layer in self.skipping:
            return []
        return super().replay_deltas(stream, layer, frame, tap)


# ------------------------------------------------------------------
# Host access written from the address map
# ------------------------------------------------------------------

RING_BASES = (0, 20, 56, 116, 224)
ROW_BASES = (0, 6, 12, 18, 24)


def host_write_weight(chip, layer, tap, channel, output, value):
    spec = LAYERS[layer]
    groups = 2 if layer == 4 else 6
    base = 720 if layer == 4 else 0
    bank = 0 if layer == 4 else layer
    word = base + (tap * spec.inputs + channel) * groups + output // 8
    chip.write(0x020000 + 0x2000 * bank + 8 * word + output % 8, value & 0xFF)


def host_write_acc(chip, stream, layer, output, value):
    row = 32 * stream + ROW_BASES[layer] + output // 8
    for k in range(3):
        chip.write(0x040000 + 32 * row + 4 * (output % 8) + k, (value >> (8 * k)) & 0xFF)


def host_read_acc(chip, stream, layer, output):
    row = 32 * stream + ROW_BASES[layer] + output // 8
    value = 0
    for k in range(3):
        value |= chip.read(0x040000 + 32 * row + 4 * (output % 8) + k) << (8 * k)
    return km.signed(value, 24)


def host_read_ring_row(chip, stream, layer, frame):
    spec = LAYERS[layer]
    row = []
    for group in range(spec.groups):
        word = 256 * stream + RING_BASES[layer] + (frame % spec.slots) * spec.groups + group
        row.extend(chip.read(0x030000 + 8 * word + j) for j in range(8))
    return row


# ------------------------------------------------------------------
# Traffic
# ------------------------------------------------------------------

class Network:
    """A random network, its register values and its feature traffic."""

    def __init__(self, seed, density=0.2, wrap=False):
        rng = random.Random(seed)
        self.weights = []
        for spec in LAYERS:
            table = {}
            for tap in range(spec.taps):
                for channel in range(spec.inputs):
                    for output in range(spec.outputs):
                        if rng.random() < density:
                            table[(tap, channel, output)] = rng.randint(-128, 127)
            self.weights.append(table)
        self.thresholds = [rng.randint(0, 10) for _ in range(5)]
        self.scales = [rng.randint(20, 255) for _ in range(4)]
        self.shifts = [rng.randint(10, 14) for _ in range(4)]
        self.biases = {}
        for stream in range(STREAMS):
            for layer, spec in enumerate(LAYERS):
                for output in range(spec.outputs):
                    if wrap:
                        bias = rng.choice((1, -1)) * ((1 << 23) - rng.randint(1, 20000))
                    else:
                        bias = rng.randint(-5000, 20000)
                    self.biases[(stream, layer, output)] = bias
        self.rng = rng

    def load(self, chip):
        for layer, table in enumerate(self.weights):
            for (tap, channel, output), value in table.items():
                host_write_weight(chip, layer, tap, channel, output, value)
        for (stream, layer, output), value in self.biases.items():
            host_write_acc(chip, stream, layer, output, value)
        for layer in range(5):
            chip.write(km.THRESHOLD + layer, self.thresholds[layer])
        for layer in range(4):
            chip.write(km.SCALE + layer, self.scales[layer])
            chip.write(km.SHIFT + layer, self.shifts[layer])

    def traffic(self, frames, quiet_after=None):
        """Yields (stream, features); features go silent after quiet_after frames."""
        rng = random.Random(self.rng.random())
        staged = [[rng.randrange(256) for _ in range(FEATURES)] for _ in range(STREAMS)]
        for number in range(frames):
            stream = rng.randrange(STREAMS)
            if quiet_after is None or number < quiet_after:
                mode = rng.random()
                if mode < 0.3:
                    staged[stream] = [rng.randrange(256) for _ in range(FEATURES)]
                elif mode < 0.8:
                    for feature in rng.sample(range(FEATURES), rng.randint(1, 4)):
                        staged[stream][feature] = rng.randrange(256)
            yield stream, list(staged[stream])


def run_frame(chip, stream, features):
    for feature, value in enumerate(features):
        chip.write(km.staging_address(stream, feature), value)
    chip.write(km.COMMIT, 1 << stream)


def new_chip(chip_class, network):
    chip = chip_class()
    chip.memory_test()
    network.load(chip)
    chip.write(km.CONTROL, km.CONTROL_RUN)
    return chip


# ------------------------------------------------------------------
# Independent checks
# ------------------------------------------------------------------

def convolution_mismatches(chip, network, stream, history, biases):
    """Compares every accumulator of a stream with bias plus the convolution of x-hat.

    history[layer] holds the x-hat rows of the stream since the last clear,
    one row a frame, as read back from the ring after each frame.
    """
    mismatches = []
    for layer, spec in enumerate(LAYERS):
        rows = history[layer]
        frame = len(rows) - 1
        for output in range(spec.outputs):
            total = biases[(stream, layer, output)]
            for tap in range(spec.taps):
                origin = frame - tap * spec.dilation
                if origin < 0:
                    continue
                for channel in range(spec.inputs):
                    weight = network.weights[layer].get((tap, channel, output), 0)
                    total += weight * rows[origin][channel]
            expected = km.signed(total, 24)
            actual = host_read_acc(chip, stream, layer, output)
            if actual != expected:
                mismatches.append((stream, frame, layer, output, actual, expected))
    return mismatches


class DirectReference:
    """Non-incremental network: x-hat by the threshold rule, accumulators by convolution."""

    def __init__(self, network):
        self.network = network
        self.xhat = [[[] for _ in LAYERS] for _ in range(STREAMS)]

    def frame(self, stream, features):
        net = self.network
        inputs = features
        accumulators = []
        for layer, spec in enumerate(LAYERS):
            rows = self.xhat[stream][layer]
            previous = rows[-1] if rows else [0] * spec.inputs
            row = [
                x if abs(x - old) > net.thresholds[layer] else old
                for x, old in zip(inputs, previous)
            ]
            rows.append(row)
            frame = len(rows) - 1
            values = []
            for output in range(spec.outputs):
                total = net.biases[(stream, layer, output)]
                for tap in range(spec.taps):
                    origin = frame - tap * spec.dilation
                    if origin >= 0:
                        for channel in range(spec.inputs):
                            weight = net.weights[layer].get((tap, channel, output), 0)
                            total += weight * rows[origin][channel]
                values.append(km.signed(total, 24))
            accumulators.append(values)
            if layer < 4:
                inputs = [km.activation(v, net.scales[layer], net.shifts[layer]) for v in values]
        return accumulators


def run_with_convolution_check(chip_class, network, frames, quiet_after=None):
    """Runs traffic and returns every convolution mismatch found after every frame."""
    chip = new_chip(chip_class, network)
    history = [[[] for _ in LAYERS] for _ in range(STREAMS)]
    mismatches = []
    for stream, features in network.traffic(frames, quiet_after):
        run_frame(chip, stream, features)
        frame = chip.frame_count[stream] - 1
        for layer in range(len(LAYERS)):
            history[stream][layer].append(host_read_ring_row(chip, stream, layer, frame))
        mismatches += convolution_mismatches(chip, network, stream, history[stream], network.biases)
    return chip, mismatches


def event_network(seed):
    """A network at rest in which one feature steps once."""
    network = Network(seed, density=0.15)
    network.thresholds = [6, 2, 2, 2, 1]
    for key in network.biases:
        if key[1] < 4:
            network.biases[key] = -abs(network.biases[key]) // 8
    for table in network.weights[:4]:
        for key in table:
            table[key] = abs(table[key]) // 4 + 1
    network.scales = [255, 255, 255, 255]
    network.shifts = [10, 10, 10, 10]
    return network


def run_event(chip_class, network, step_frame=3, frames=45):
    chip = new_chip(chip_class, network)
    features = [3] * FEATURES
    history = [[] for _ in LAYERS]
    mismatches = []
    for frame in range(frames):
        if frame == step_frame:
            features[7] = 200
        run_frame(chip, 0, features)
        for layer in range(len(LAYERS)):
            history[layer].append(host_read_ring_row(chip, 0, layer, frame))
        mismatches += convolution_mismatches(chip, network, 0, history, network.biases)
    return chip, mismatches


# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

def test_memory_layout():
    assert [spec.slots for spec in LAYERS] == [4, 6, 10, 18, 2]
    base = 0
    for layer, spec in enumerate(LAYERS):
        assert spec.history_base == base == RING_BASES[layer]
        assert spec.acc_base == ROW_BASES[layer]
        if layer < 4:
            assert spec.slots == 2 * spec.dilation + 2
        base += spec.slots * spec.groups
    assert base == 236

    words = [0] * 4
    for layer, spec in enumerate(LAYERS):
        for tap in range(spec.taps):
            for channel in range(spec.inputs):
                for output in range(spec.outputs):
                    bank, word, byte = km.weight_location(layer, tap, channel, output)
                    words[bank] = max(words[bank], word + 1)
                    assert byte == output % 8
    assert words == [816, 864, 864, 864]
    assert km.weight_location(4, 0, 0, 0) == (0, 720, 0)
    assert km.weight_location(0, 2, 39, 47) == (0, 719, 7)

    assert km.history_word(3, 4, 5, 5) == 768 + 224 + 6 + 5
    assert km.acc_row(3, 4, 1) == 96 + 25
    assert km.acc_address(255, 7, 2) == 0x041FFE
    assert km.weight_address(3, 1023, 7) == 0x027FFF
    assert km.history_address(1023, 7) == 0x031FFF


def test_host_memory_image():
    chip = Chip()
    chip.write(0x020000 + 0x2000 * 2 + 8 * 5 + 3, 0x81)
    assert chip.weight(2, 0, 0, 43) == -127
    assert chip.read(0x020000 + 0x2000 * 2 + 8 * 5 + 3) == 0x81

    # accumulator bytes and the unused fourth byte
    chip.write(0x040000 + 32 * 40 + 4 * 3 + 0, 0x56)
    chip.write(0x040000 + 32 * 40 + 4 * 3 + 1, 0x34)
    chip.write(0x040000 + 32 * 40 + 4 * 3 + 2, 0x92)
    chip.write(0x040000 + 32 * 40 + 4 * 3 + 3, 0x77)
    assert chip.read(0x040000 + 32 * 40 + 4 * 3 + 3) == 0
    assert chip.accumulator(1, 1, 19) == km.signed(0x923456, 24)
    assert chip.read(0x040000 + 32 * 40 + 4 * 3 + 1) == 0x34

    # history bytes
    chip.write(0x030000 + 8 * 1000 + 6, 0xC3)
    assert chip.read(0x030000 + 8 * 1000 + 6) == 0xC3

    # the memory test leaves zeros
    chip.memory_test()
    assert chip.read(0x030000 + 8 * 1000 + 6) == 0
    assert chip.accumulator(1, 1, 19) == 0


def test_weight_placement():
    chip = Chip()
    for layer, spec in enumerate(LAYERS):
        for tap in range(spec.taps):
            for channel in (0, spec.inputs - 1):
                for output in (0, 9, spec.outputs - 1):
                    value = (layer * 31 + tap * 7 + channel + output) % 200 - 100
                    host_write_weight(chip, layer, tap, channel, output, value)
                    assert chip.weight(layer, tap, channel, output) == value


def test_registers():
    chip = Chip()
    assert chip.read(km.CHIP_ID) == 0x4B
    assert chip.read(km.REVISION) == 0x06
    assert km.IDCODE_VALUE == 0x64B57001
    assert km.IDCODE_RECT_VALUE == 0x64B58001
    for address in (km.CONTROL, km.STATUS, km.COMMIT, km.PENDING, km.OVERRUN, km.WAKE):
        assert chip.read(address) == 0

    chip.write(km.CONTROL, 0xFD)
    assert chip.read(km.CONTROL) == 0x01
    chip.write(km.SHIFT + 2, 0xFF)
    assert chip.read(km.SHIFT + 2) == 0x1F
    chip.write(km.CLASS_THRESHOLD + 4 * 15 + 3, 0x12)
    assert chip.read(km.CLASS_THRESHOLD + 4 * 15 + 3) == 0
    chip.write(km.WAKE_HITS, 0xFF)
    assert chip.read(km.WAKE_HITS) == 0
    for address in (0x0F, 0x28, 0x98, 0xFF, 0x010028, 0x028000, 0x050000):
        chip.write(address, 0x5A)
        assert chip.read(address) == 0


def test_counter_snapshot():
    network = Network(5)
    chip = new_chip(Chip, network)
    run_frame(chip, 1, list(range(FEATURES)))
    columns = chip.counters["columns"]
    assert columns > 0

    # bytes above 0x80 read the snapshot of the last read of 0x80
    assert chip.read(km.COLUMNS) == 0
    assert chip.read(km.FRAMES) == 1
    assert chip.read(km.COLUMNS) == columns & 0xFF
    assert chip.read(km.COLUMNS + 1) == columns >> 8
    assert chip.read(km.COLUMN_CYCLES) is None
    assert chip.read(km.BEATS) == chip.counters["beats"] & 0xFF

    chip.write(km.FRAMES, 0)
    assert chip.read(km.FRAMES) == 0
    assert chip.read(km.COLUMNS) == 0


def test_overrun_and_pending():
    chip = Chip()
    run_frame(chip, 2, [9] * FEATURES)
    assert chip.read(km.PENDING) == 0x04
    assert chip.frame_count[2] == 0

    chip.write(km.staging_address(2, 0), 100)
    chip.write(km.COMMIT, 0x04)
    assert chip.read(km.OVERRUN) == 0x04
    assert chip.staging[2][0] == 9
    chip.write(km.staging_address(1, 0), 100)
    assert chip.staging[1][0] == 100

    chip.write(km.OVERRUN, 0x0B)
    assert chip.read(km.OVERRUN) == 0x04
    chip.write(km.OVERRUN, 0x04)
    assert chip.read(km.OVERRUN) == 0

    chip.write(km.COMMIT, 0x09)
    chip.write(km.CONTROL, km.CONTROL_RUN)
    assert chip.read(km.PENDING) == 0
    assert [report.stream for report in chip.reports] == [0, 2, 3]


def test_activation():
    assert km.activation(-5, 255, 0) == 0
    assert km.activation(100, 0, 0) == 0
    assert km.activation(1000, 1, 3) == 125
    assert km.activation(1024, 1, 3) == 127
    assert km.activation((1 << 23) - 1, 255, 31) == 0
    assert km.activation((1 << 23) - 1, 255, 24) == 127
    assert km.activation(300, 3, 4) == 56


def test_accumulators_follow_convolution():
    network = Network(101)
    chip, mismatches = run_with_convolution_check(Chip, network, frames=90, quiet_after=50)
    assert not mismatches, mismatches[:5]
    assert all(count > 8 for count in chip.frame_count)
    assert chip.counters["skips"] > 0


def test_accumulators_wrap():
    network = Network(202, density=0.5, wrap=True)
    chip, mismatches = run_with_convolution_check(Chip, network, frames=24)
    assert not mismatches, mismatches[:5]
    wrapped = 0
    for (stream, layer, output), bias in network.biases.items():
        if (bias > 0) != (chip.accumulator(stream, layer, output) > 0):
            wrapped += 1
    assert wrapped > 0


def test_direct_reference():
    network = Network(303)
    chip = new_chip(Chip, network)
    reference = DirectReference(network)
    for stream, features in network.traffic(50):
        run_frame(chip, stream, features)
        expected = reference.frame(stream, features)
        frame = chip.frame_count[stream] - 1
        for layer in range(len(LAYERS)):
            assert chip.accumulators(stream, layer) == expected[layer], (stream, frame, layer)
            ring = host_read_ring_row(chip, stream, layer, frame)
            assert ring == reference.xhat[stream][layer][-1], (stream, frame, layer)


def test_skip_rule_changes_nothing():
    network = Network(404)
    skipping = new_chip(Chip, network)
    comparing = new_chip(NeverSkipChip, network)
    for stream, features in network.traffic(80, quiet_after=30):
        run_frame(skipping, stream, features)
        run_frame(comparing, stream, features)
        assert skipping.acc == comparing.acc
        assert skipping.history == comparing.history
        assert skipping.wake_hits == comparing.wake_hits
    assert skipping.counters["skips"] > 20
    assert comparing.counters["skips"] == 0
    assert skipping.counters["columns"] == comparing.counters["columns"]


def test_register_writes_mark_full_compare():
    network = Network(505)
    chip = new_chip(Chip, network)
    features = [50] * FEATURES
    for _ in range(40):
        run_frame(chip, 0, features)
        run_frame(chip, 1, features)
    quiet = [True, False, False, False, False]
    assert chip.reports[-1].compared == quiet
    assert chip.reports[-2].compared == quiet

    # every stream keeps its mark until its own next frame
    chip.write(km.SCALE + 1, network.scales[1] // 2)
    run_frame(chip, 0, features)
    assert chip.reports[-1].compared == [True] * 5
    run_frame(chip, 0, features)
    assert chip.reports[-1].compared == quiet
    run_frame(chip, 1, features)
    assert chip.reports[-1].compared == [True] * 5

    host_write_acc(chip, 3, 2, 0, 77)
    run_frame(chip, 0, features)
    assert chip.reports[-1].compared == [True] * 5

    # the unused fourth accumulator byte ignores writes and marks nothing
    chip.write(km.acc_address(0, 0, 3), 0x12)
    run_frame(chip, 0, features)
    assert chip.reports[-1].compared == quiet


def test_event_replays_reach_layer_3():
    network = event_network(606)
    chip, mismatches = run_event(Chip, network)
    assert not mismatches, mismatches[:5]
    last = [max(r.frame for r in chip.reports if r.columns[layer]) for layer in range(4)]
    assert last[0] == 3 + 2
    assert last[0] < last[1] < last[2] < last[3], last
    replay_only = [
        r for r in chip.reports if r.columns[3] and not any(r.columns[:3]) and not r.compared[3]
    ]
    assert replay_only


def test_check_fails_without_replays():
    network = Network(101)
    _, mismatches = run_with_convolution_check(DroppedReplayChip, network, frames=20)
    assert mismatches


def test_check_fails_when_skips_drop_replays():
    network = event_network(606)
    _, mismatches = run_event(SkipWholeLayerChip, network)
    assert mismatches
    assert {layer for _, _, layer, _, _, _ in mismatches} <= {1, 2, 3, 4}


def test_wake_decision():
    chip = Chip()
    chip.write(km.WAKE_MASK + 2, 0x05)
    chip.write(km.WAKE_MASK + 3, 0x80)
    thresholds = {0: -10, 2: 0x7FFFFF, 15: -(1 << 23)}
    for cls, value in thresholds.items():
        for k in range(3):
            chip.write(km.CLASS_THRESHOLD + 4 * cls + k, (value >> (8 * k)) & 0xFF)
    host_write_acc(chip, 1, 4, 0, -9)
    host_write_acc(chip, 1, 4, 2, 0x7FFFFF)
    host_write_acc(chip, 1, 4, 15, -(1 << 23) + 1)
    host_write_acc(chip, 1, 4, 3, 1000)
    chip.write(km.CONTROL, km.CONTROL_RUN)
    run_frame(chip, 1, [0] * FEATURES)
    assert chip.read(km.WAKE_HITS + 2) == 0x01
    assert chip.read(km.WAKE_HITS + 3) == 0x80
    assert chip.read(km.WAKE) == 0x02

    # hits follow every frame, the pin stays until written with 1
    host_write_acc(chip, 1, 4, 0, -10)
    host_write_acc(chip, 1, 4, 15, -(1 << 23))
    run_frame(chip, 1, [0] * FEATURES)
    assert chip.read(km.WAKE_HITS + 2) == 0
    assert chip.read(km.WAKE_HITS + 3) == 0
    assert chip.read(km.WAKE) == 0x02
    chip.write(km.WAKE, 0x01)
    assert chip.read(km.WAKE) == 0x02
    chip.write(km.WAKE, 0x02)
    assert chip.read(km.WAKE) == 0


# ------------------------------------------------------------------
# Wake confirmation
# ------------------------------------------------------------------

# Scores stay at their bias of 0 with zero weights. Class 0 (threshold
# -2^23) is a hit where it is enabled, class 1 (threshold 2^23 - 1) never.
MASK_HIT = 0x0003
MASK_MISS = 0x0002


def confirm_chip():
    chip = Chip()
    for cls, value in ((0, -(1 << 23)), (1, (1 << 23) - 1)):
        for k in range(3):
            chip.write(km.CLASS_THRESHOLD + 4 * cls + k, (value >> (8 * k)) & 0xFF)
    chip.write(km.CONTROL, km.CONTROL_RUN)
    return chip


def play_rounds(chip, frames, pins):
    """One string a stream, one character a round: H hit, M miss, - none.

    Pins after the round: 0 low, 1 high, C high and then written with 1.
    """
    for round_ in range(len(frames[0])):
        bits = 0
        for stream in range(STREAMS):
            kind = frames[stream][round_]
            if kind == "-":
                continue
            mask = MASK_HIT if kind == "H" else MASK_MISS
            chip.write(km.WAKE_MASK + 2 * stream, mask & 0xFF)
            chip.write(km.WAKE_MASK + 2 * stream + 1, mask >> 8)
            bits |= 1 << stream
        chip.write(km.COMMIT, bits)
        expected = sum(1 << s for s in range(STREAMS) if pins[s][round_] != "0")
        assert chip.read(km.WAKE) == expected, (round_, chip.read(km.WAKE), expected, frames, pins)
        for stream in range(STREAMS):
            if frames[stream][round_] != "-":
                hits = 1 if frames[stream][round_] == "H" else 0
                assert chip.read(km.WAKE_HITS + 2 * stream) == hits
        cleared = sum(1 << s for s in range(STREAMS) if pins[s][round_] == "C")
        if cleared:
            chip.write(km.WAKE, cleared)


def test_wake_confirm_register():
    chip = Chip()
    assert chip.read(km.WAKE_CONFIRM) == 0
    for value in (0xFF, 0xA5, 0x5A, 0xE4, 0x1B, 0x00):
        chip.write(km.WAKE_CONFIRM, value)
        assert chip.read(km.WAKE_CONFIRM) == value
        assert chip.confirm == [(value >> (2 * s)) & 3 for s in range(STREAMS)]
    chip.write(km.WAKE_CONFIRM, 0x3C)
    chip.write(0x0E, 0xFF)
    chip.write(0x0F, 0xFF)
    assert [chip.read(a) for a in (0x0C, 0x0D, 0x0E, 0x0F)] == [0, 0x3C, 0, 0]
    chip.write(km.CONTROL, km.CONTROL_CLEAR)
    assert chip.read(km.WAKE_CONFIRM) == 0x3C
    chip.reset()
    assert chip.read(km.WAKE_CONFIRM) == 0


def test_confirm_n_one_is_revision_one():
    chip = confirm_chip()
    play_rounds(chip, ["HHMH", "MHHM", "H-MH", "MMMM"], ["CC01", "0CC0", "C001", "0000"])


def test_confirm_one_field_a_stream():
    chip = confirm_chip()
    chip.write(km.WAKE_CONFIRM, 0xE4)
    play_rounds(chip, ["MHHHH"] * 4, ["01111", "00111", "00011", "00001"])


def test_confirm_streams_interleaved():
    chip = confirm_chip()
    chip.write(km.WAKE_CONFIRM, 0b11_00_01_10)
    play_rounds(chip, ["MH--H--H", "MHM-HHH-", "M-HHM-H-", "MHH-HH-M"],
                ["00000001", "00000111", "00CC00C0", "00000111"])


def test_confirm_one_frame_short():
    for needed in range(1, 5):
        chip = confirm_chip()
        chip.write(km.WAKE_CONFIRM, (needed - 1) * 0x55)
        frames = "M" + "H" * (needed - 1) + "M" + "H" * (needed - 1) + "H"
        pins = "0" * (2 * needed) + "1"
        play_rounds(chip, [frames] * 4, [pins] * 4)


def test_confirm_run_saturates_and_goes_on():
    chip = confirm_chip()
    chip.write(km.WAKE_CONFIRM, 0b10_00_01_11)
    play_rounds(chip, ["MHHHHHHHHHH", "MHHHHMHHHHH", "MHHMHHMHHMH", "MHHHHHHHHHH"],
                ["0000CCCCCCC", "00CCC00CCCC", "0CC0CC0CC0C", "000CCCCCCCC"])
    assert chip.runs == [km.RUN_LIMIT, km.RUN_LIMIT, 1, km.RUN_LIMIT]


def test_confirm_changed_in_runs():
    chip = confirm_chip()
    chip.write(km.WAKE_CONFIRM, 0b00_01_11_11)
    play_rounds(chip, ["MHHH", "MHHH", "M-MH", "M-H-"], ["0000", "0000", "0000", "0011"])
    chip.write(km.WAKE_CONFIRM, 0b10_11_00_01)
    assert chip.read(km.WAKE) == 0x08
    chip.write(km.WAKE, 0x08)
    play_rounds(chip, ["HMH", "MHH", "HHH", "HH-"], ["C00", "0C1", "001", "011"])


def test_confirm_clear_ends_runs():
    chip = confirm_chip()
    chip.write(km.WAKE_CONFIRM, 0xAA)
    play_rounds(chip, ["MHH"] * 4, ["000"] * 4)
    chip.write(km.CONTROL, km.CONTROL_RUN | km.CONTROL_CLEAR)
    assert chip.runs == [0] * STREAMS
    play_rounds(chip, ["HHH"] * 4, ["001"] * 4)
    assert chip.read(km.WAKE_CONFIRM) == 0xAA


def test_confirm_memory_test_and_reset():
    chip = confirm_chip()
    chip.write(km.WAKE_CONFIRM, 0b11_00_01_10)
    play_rounds(chip, ["MHH", "MHH", "MHM", "MHH"], ["000", "001", "0C0", "000"])
    chip.memory_test()
    assert chip.runs == [0] * STREAMS
    assert chip.read(km.WAKE) == 0x02
    assert chip.read(km.WAKE_CONFIRM) == 0b11_00_01_10
    assert chip.read(km.WAKE_HITS + 4) == 0
    chip.write(km.WAKE, 0x0F)
    play_rounds(chip, ["HHHH", "HH--", "H---", "HHHH"], ["0011", "0111", "1111", "0001"])

    chip.write(km.WAKE_CONFIRM, 0b11_01_00_10)
    chip.reset()
    assert chip.read(km.WAKE) == 0 and chip.read(km.WAKE_CONFIRM) == 0
    assert chip.runs == [0] * STREAMS and chip.read(km.CONTROL) == 0


def test_confirm_run_kept_without_run():
    chip = confirm_chip()
    chip.write(km.WAKE_CONFIRM, 0b00_00_01_11)
    play_rounds(chip, ["MH", "MH", "--", "--"], ["00", "00", "00", "00"])
    play_rounds(chip, ["H", "-", "-", "-"], ["0", "0", "0", "0"])
    chip.write(km.CONTROL, 0)
    chip.write(km.COMMIT, 0x03)
    assert chip.read(km.PENDING) == 0x03 and chip.read(km.WAKE) == 0
    chip.write(km.CONTROL, km.CONTROL_RUN)
    assert chip.read(km.PENDING) == 0 and chip.read(km.WAKE) == 0x02
    play_rounds(chip, ["H", "-", "-", "-"], ["1", "1", "0", "0"])


def test_confirm_writes_at_the_decision():
    chip = confirm_chip()
    chip.write(km.WAKE_CONFIRM, 0b00_00_00_01)
    play_rounds(chip, ["MHH", "M--", "M--", "M--"], ["001", "000", "000", "000"])

    # below N the write clears the bit and the frame still counts
    chip.write(km.WAKE_CONFIRM, 0b00_00_00_11)
    chip.write_at_decision(km.WAKE, 0x01)
    play_rounds(chip, ["H", "-", "-", "-"], ["0", "0", "0", "0"])
    play_rounds(chip, ["H", "-", "-", "-"], ["C", "0", "0", "0"])

    # at N the bit stays, the other streams' bits are cleared
    chip.write(km.WAKE_MASK + 2, MASK_HIT)
    chip.write(km.COMMIT, 0x02)
    assert chip.read(km.WAKE) == 0x02
    chip.write_at_decision(km.WAKE, 0x0F)
    play_rounds(chip, ["H", "-", "-", "-"], ["1", "0", "0", "0"])

    # a new N in the decision cycle applies from the next frame
    chip.write(km.WAKE, 0x0F)
    play_rounds(chip, ["M", "-", "-", "-"], ["0", "0", "0", "0"])
    chip.write_at_decision(km.WAKE_CONFIRM, 0x00)
    chip.write(km.WAKE_CONFIRM, 0x03)
    play_rounds(chip, ["H", "-", "-", "-"], ["0", "0", "0", "0"])
    assert chip.read(km.WAKE_CONFIRM) == 0
    play_rounds(chip, ["H", "-", "-", "-"], ["1", "0", "0", "0"])


# ------------------------------------------------------------------
# Missed wakes
# ------------------------------------------------------------------

class MissedWriteWinsChip(Chip):
    """A write of 1 to WAKE_MISSED in the decision cycle wins over the new bit."""

    def process_frame(self, stream):
        writes = [(a, v) for a, v in self.decision_writes if a == km.WAKE_MISSED]
        super().process_frame(stream)
        for address, value in writes:
            self._write_register(address, value)


class MissedUnservedChip(Chip):
    """A write of 1 to WAKE in the decision cycle does not count as service."""

    def process_frame(self, stream):
        waiting = self.wake
        super().process_frame(stream)
        if self.reports[-1].hits and waiting >> stream & 1 and self.runs[stream] > self.confirm[stream]:
            self.wake_missed |= 1 << stream


def test_missed_second_wake():
    chip = confirm_chip()
    play_rounds(chip, ["HHH", "HHH", "HMH", "H-H"], ["111", "CC1", "111", "C01"])
    assert chip.read(km.WAKE_MISSED) == 0x05
    chip.write(km.WAKE, 0x0F)
    chip.write(km.WAKE_MISSED, 0x0F)
    play_rounds(chip, ["HHH", "HHH", "HMH", "H-H"], ["CC1", "111", "C01", "111"])
    assert chip.read(km.WAKE_MISSED) == 0x0A


def test_missed_write_of_one_bit():
    chip = confirm_chip()
    play_rounds(chip, ["HH"] * 4, ["11"] * 4)
    assert chip.read(km.WAKE_MISSED) == 0x0F
    chip.write(km.WAKE_MISSED, 0x04)
    assert chip.read(km.WAKE_MISSED) == 0x0B
    chip.write(km.WAKE_MISSED, 0xF0)
    assert chip.read(km.WAKE_MISSED) == 0x0B
    chip.write(km.WAKE, 0x0F)
    assert chip.read(km.WAKE_MISSED) == 0x0B
    chip.write(km.WAKE_MISSED, 0x09)
    assert chip.read(km.WAKE_MISSED) == 0x02
    assert chip.read(km.WAKE) == 0


def test_missed_at_n_four():
    chip = confirm_chip()
    chip.write(km.WAKE_CONFIRM, 0b00_11_11_11)
    play_rounds(chip, ["MHHHHH----", "MHHHHH----", "MHHHHMHHHH", "MHMH--HH--"],
                ["0000111111", "0000C11111", "0000111111", "0111111111"])
    assert chip.read(km.WAKE_MISSED) == 0x0D


def test_missed_kept_by_clear_and_memory_test():
    chip = confirm_chip()
    play_rounds(chip, ["HH", "HH", "H-", "--"], ["11", "11", "11", "00"])
    assert chip.read(km.WAKE_MISSED) == 0x03
    chip.write(km.CONTROL, km.CONTROL_RUN | km.CONTROL_CLEAR)
    assert chip.read(km.WAKE_MISSED) == 0x03
    chip.write(km.CONTROL, 0)
    chip.write(km.COMMIT, 0x04)
    chip.memory_test()
    assert chip.read(km.WAKE_MISSED) == 0x03 and chip.read(km.PENDING) == 0
    chip.reset()
    assert chip.read(km.WAKE_MISSED) == 0


def missed_at_the_decision(chip_class):
    """WAKE and WAKE_MISSED after writes in the decision cycle of a second wake."""
    chip = chip_class()
    for cls, value in ((0, -(1 << 23)), (1, (1 << 23) - 1)):
        for k in range(3):
            chip.write(km.CLASS_THRESHOLD + 4 * cls + k, (value >> (8 * k)) & 0xFF)
    chip.write(km.CONTROL, km.CONTROL_RUN)
    for stream in range(STREAMS):
        chip.write(km.WAKE_MASK + 2 * stream, MASK_HIT)
    results = []
    chip.write(km.COMMIT, 0x0F)
    chip.write(km.COMMIT, 0x0F)
    results.append((chip.read(km.WAKE), chip.read(km.WAKE_MISSED)))
    chip.write_at_decision(km.WAKE_MISSED, 0x0F)
    chip.write(km.COMMIT, 0x01)
    results.append((chip.read(km.WAKE), chip.read(km.WAKE_MISSED)))
    chip.write(km.WAKE_MISSED, 0x0F)
    chip.write_at_decision(km.WAKE, 0x01)
    chip.write(km.COMMIT, 0x01)
    results.append((chip.read(km.WAKE), chip.read(km.WAKE_MISSED)))
    chip.write_at_decision(km.WAKE, 0x02)
    chip.write(km.COMMIT, 0x01)
    results.append((chip.read(km.WAKE), chip.read(km.WAKE_MISSED)))
    return results


def test_missed_writes_at_the_decision():
    # the new bit wins over its clear, the others clear; WAKE written with 1
    # serves the earlier wake; a write of another stream's bit does not
    assert missed_at_the_decision(Chip) == [(0x0F, 0x0F), (0x0F, 0x01), (0x0F, 0x00), (0x0D, 0x01)]


def test_missed_check_fails_on_wrong_rules():
    assert missed_at_the_decision(MissedWriteWinsChip) != missed_at_the_decision(Chip)
    assert missed_at_the_decision(MissedUnservedChip) != missed_at_the_decision(Chip)


def test_clear_keeps_accumulators():
    network = Network(707)
    chip = new_chip(Chip, network)
    traffic = list(network.traffic(30))
    for stream, features in traffic[:15]:
        run_frame(chip, stream, features)
    kept = list(chip.acc)

    chip.write(km.CONTROL, km.CONTROL_RUN | km.CONTROL_CLEAR)
    assert chip.read(km.CONTROL) == km.CONTROL_RUN
    assert chip.acc == kept
    assert not any(chip.history)
    assert chip.frame_count == [0] * STREAMS

    # after a clear the accumulators continue from their kept values
    biases = {}
    for stream in range(STREAMS):
        for layer, spec in enumerate(LAYERS):
            for output in range(spec.outputs):
                biases[(stream, layer, output)] = chip.accumulator(stream, layer, output)
    history = [[[] for _ in LAYERS] for _ in range(STREAMS)]
    for stream, features in traffic[15:]:
        run_frame(chip, stream, features)
        frame = chip.frame_count[stream] - 1
        for layer in range(len(LAYERS)):
            history[stream][layer].append(host_read_ring_row(chip, stream, layer, frame))
        mismatches = convolution_mismatches(chip, network, stream, history[stream], biases)
        assert not mismatches, mismatches[:5]


def held_frames_after_clear(chip_class, control):
    """History, frame counts and accumulators after three frames held with
    RUN at 0 and a write of CONTROL."""
    network = Network(808)
    chip = new_chip(chip_class, network)
    chip.write(km.CONTROL, 0)
    features = [values for _, values in network.traffic(3)]
    for stream, values in zip((1, 2, 3), features):
        run_frame(chip, stream, values)
    for value in control:
        chip.write(km.CONTROL, value)
    return bytes(chip.history), list(chip.frame_count), list(chip.acc)


def test_held_frames_run_after_clear_and_run():
    together = held_frames_after_clear(Chip, [km.CONTROL_RUN | km.CONTROL_CLEAR])
    clear_first = held_frames_after_clear(Chip, [km.CONTROL_CLEAR, km.CONTROL_RUN])
    assert together == clear_first
    assert together[1] == [0, 1, 1, 1]
    assert any(together[0])


def test_check_fails_when_a_frame_passes_the_clear():
    together = held_frames_after_clear(FrameBeforeClearChip, [km.CONTROL_RUN | km.CONTROL_CLEAR])
    clear_first = held_frames_after_clear(Chip, [km.CONTROL_CLEAR, km.CONTROL_RUN])
    assert together != clear_first


def test_history_writes_feed_the_encoder():
    chip = Chip()
    chip.write(km.THRESHOLD, 4)
    chip.write(km.CONTROL, km.CONTROL_RUN)
    word = km.history_word(2, 0, -1, 1)
    chip.write(km.history_address(word, 3), 90)
    run_frame(chip, 2, [92] * FEATURES)
    assert chip.reports[-1].columns[0] == FEATURES - 1
    assert chip.history_row(2, 0, 0) == [92] * 11 + [90] + [92] * 28


def test_generated_cases_are_current():
    import gen_cases

    here = os.path.dirname(os.path.abspath(__file__))
    cases, dense_columns, _ = gen_cases.build_all()
    with open(os.path.join(here, "gen_cases.py")) as handle:
        header = handle.read().split("\nimport", 1)[0]
    for case in cases:
        case.emit(gen_cases.OP_END)
        lines = [gen_cases.BANNER] + [
            "%016x" % ((op << 56) | (address << 32) | argument) for op, address, argument in case.ops
        ]
        with open(os.path.join(here, "..", "tests", "cases", case.name + ".hex")) as handle:
            assert handle.read().splitlines() == lines, case.name

        assert case.ops[0][0] == gen_cases.OP_BIST
        assert case.ops[1][:2] == (gen_cases.OP_POLL, km.STATUS)
        assert case.ops[-1][0] == gen_cases.OP_END
        row = "#   %-8s %8d %11d" % (case.name, len(case.chip.reports), case.spi_bytes())
        assert row in header, row

    stated = ", ".join(str(count) for count in dense_columns[:-1])
    assert stated + " and %d columns" % dense_columns[-1] in " ".join(header.replace("#", "").split())
    total = STREAMS * sum(dense_columns)
    assert "issue %d columns in all" % total in " ".join(header.replace("#", "").split())


# ------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------

def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
