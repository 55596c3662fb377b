#!/usr/bin/env python3
# Ophicleide-TCC reference model

import random
import sys
from collections import namedtuple

NETS = 2048
SLICES = 4
LANES = 5
WORD_BITS = 128
WORD_MASK = (1 << WORD_BITS) - 1
SLOTS = 2
COUNTER_MASK = 0xFFFF
WINDOW_MASK = 0xFFFF

LENGTH_BITS = 5
MAX_LENGTH = 17
RUN_CODE = 31
EOW_CODE = 30
RUN_BITS = 11
RUN_RECORD_BITS = LENGTH_BITS + RUN_BITS
EOW_BITS = LENGTH_BITS

MARKER = 0xC3A5
STREAM_NETS_PER_CYCLE = 16
CYCLES_PER_WINDOW = SLICES * NETS // STREAM_NETS_PER_CYCLE

Record = namedtuple("Record", "kind value bits net")
Word = namedtuple("Word", "data eow_count restart zero_ref window")
Beat = namedtuple("Beat", "data keep slice header")
EncodedWindow = namedtuple("EncodedWindow", "number counters zero_ref last_word")


class ModelError(Exception):
    pass


# Net and field coding

def zigzag(delta):
    if delta >= 0:
        return 2 * delta
    return -2 * delta - 1


def unzigzag(value):
    if value & 1:
        return -((value + 1) >> 1)
    return value >> 1


def net_value(a, b):
    return (b << 16) | a


def net_record(current, previous):
    zig_a = zigzag(current[0] - previous[0])
    zig_b = zigzag(current[1] - previous[1])
    if zig_a == 0 and zig_b == 0:
        return None
    length_a = zig_a.bit_length()
    length_b = zig_b.bit_length()
    value = length_a
    position = LENGTH_BITS
    value |= zig_a << position
    position += length_a
    value |= length_b << position
    position += LENGTH_BITS
    value |= zig_b << position
    position += length_b
    return value, position


def run_record(count):
    if not 1 <= count <= NETS:
        raise ModelError("run of %d nets" % count)
    return RUN_CODE | ((count - 1) << LENGTH_BITS), RUN_RECORD_BITS


def check_window(counters):
    if len(counters) != NETS:
        raise ModelError("window holds %d nets, not %d" % (len(counters), NETS))
    for a, b in counters:
        if not (0 <= a <= COUNTER_MASK and 0 <= b <= COUNTER_MASK):
            raise ModelError("counter out of range: (%r, %r)" % (a, b))


def window_records(counters, reference=None, nets=NETS):
    # Yield net and run records in stream order, then the tail of a complete window.
    if reference is None:
        reference = [(0, 0)] * NETS
    run = 0
    for net in range(nets):
        record = net_record(counters[net], reference[net])
        if record is None:
            run += 1
            continue
        if run:
            value, bits = run_record(run)
            yield Record("run", value, bits, net - run)
            run = 0
        yield Record("net", record[0], record[1], net)
    if nets < NETS:
        return
    if run:
        value, bits = run_record(run)
        yield Record("run", value, bits, NETS - run)
    yield Record("eow", EOW_CODE, EOW_BITS, NETS)


def window_bits(counters, reference=None):
    return sum(record.bits for record in window_records(counters, reference))


# Slice encoder

class SliceEncoder:

    def __init__(self, slice_index=0):
        self.slice_index = slice_index
        self.words = []
        self.windows = []
        self.record_bits = 0
        self.reference = None
        self.accumulator = 0
        self.fill = 0
        self.eow_current = 0
        self.eow_next = 0
        self.word_window = None
        self.current_window = None
        self.restart = True
        self.zero_ref = True
        self.segment_first_word = 0
        self.previous_number = None

    def window(self, number, counters):
        self._code(number, counters, NETS)

    def abort(self, number, counters, nets, lost_words=0):
        if not 0 <= nets < NETS:
            raise ModelError("abort after %d nets" % nets)
        self._code(number, counters, nets)
        self.reset(lost_words)

    def flush(self):
        if self.fill:
            self._emit(self.accumulator)
            self.accumulator = 0
            self.fill = 0
            self.eow_current = 0
        self.restart = True
        self.segment_first_word = len(self.words)

    def reset(self, lost_words=0):
        # Drop the packer and any trailing words that were still in flight.
        self.accumulator = 0
        self.fill = 0
        self.eow_current = 0
        self.eow_next = 0
        segment_words = len(self.words) - self.segment_first_word
        if lost_words > segment_words:
            raise ModelError("only %d words of this segment can be lost" % segment_words)
        if lost_words:
            del self.words[-lost_words:]
        self.windows = [window for window in self.windows if window.last_word < len(self.words)]
        self.reference = None
        self.restart = True
        self.zero_ref = True
        self.segment_first_word = len(self.words)
        self.previous_number = None

    def bist(self):
        if self.fill:
            raise ModelError("memory test with %d bits in the packer" % self.fill)
        self.reference = None
        self.restart = True
        self.zero_ref = True
        self.segment_first_word = len(self.words)
        self.previous_number = None

    def expected(self):
        return [(window.number, window.counters) for window in self.windows]

    def _code(self, number, counters, nets):
        check_window(counters)
        number &= WINDOW_MASK
        last = self.previous_number
        if last is not None and number != (last + 1) & WINDOW_MASK:
            raise ModelError("window %d follows window %d without a reset" % (number, last))
        self.current_window = number
        zero_ref = self.reference is None
        last_word = None
        for record in window_records(counters, self.reference, nets):
            if record.kind == "eow":
                last_word = len(self.words) + (self.fill + record.bits - 1) // WORD_BITS
            self._write(record.value, record.bits, record.kind == "eow")
            self.record_bits += record.bits
        self.previous_number = number
        if nets == NETS:
            self.reference = list(counters)
            self.windows.append(EncodedWindow(number, list(counters), zero_ref, last_word))

    def _write(self, value, bits, eow):
        if self.fill == 0:
            self.word_window = self.current_window
        if eow:
            if self.fill + bits - 1 < WORD_BITS:
                self.eow_current += 1
            else:
                self.eow_next += 1
        self.accumulator |= value << self.fill
        self.fill += bits
        if self.fill < WORD_BITS:
            return

        # Release a full word and carry the rest of the record
        self._emit(self.accumulator & WORD_MASK)
        self.accumulator >>= WORD_BITS
        self.fill -= WORD_BITS
        self.eow_current = self.eow_next
        self.eow_next = 0
        if self.fill:
            self.word_window = self.current_window

    def _emit(self, data):
        if self.eow_current > 7:
            raise ModelError("%d end-of-window codes in one word" % self.eow_current)
        word = Word(data, self.eow_current, self.restart, self.restart and self.zero_ref, self.word_window)
        self.words.append(word)
        self.restart = False
        self.zero_ref = False


# Window headers

def header_value(slice_index, restart, zero_ref, eow_count, window):
    return (MARKER
            | (slice_index << 16)
            | (int(restart) << 18)
            | (int(zero_ref) << 19)
            | (eow_count << 20)
            | ((window & WINDOW_MASK) << 24))


def slice_items(slice_index, words):
    # Return (is_header, value) in slice order, with a header before every restart or eow word.
    items = []
    window = None
    for index, word in enumerate(words):
        if word.restart:
            window = word.window
        elif window is None:
            raise ModelError("slice %d starts without a restart word" % slice_index)
        if word.restart or word.eow_count:
            if word.window != window:
                raise ModelError("slice %d word %d: header window %d, stream window %d"
                                 % (slice_index, index, window, word.window))
            items.append((True, header_value(slice_index, word.restart, word.zero_ref,
                                             word.eow_count, window)))
        items.append((False, word.data))
        window = (window + word.eow_count) & WINDOW_MASK
    return items


# Output merge

def round_robin(pending, last):
    slots = []
    left = list(pending)
    cursor = last
    for _ in range(SLOTS):
        for step in range(1, SLICES + 1):
            candidate = (cursor + step) % SLICES
            if left[candidate]:
                break
        else:
            break
        slots.append(candidate)
        left[candidate] -= 1
        cursor = candidate
    return slots


class RandomPolicy:

    def __init__(self, seed, single=0.3):
        self.random = random.Random(seed)
        self.single = single

    def __call__(self, pending, last):
        left = list(pending)
        count = 1 if self.random.random() < self.single else SLOTS
        slots = []
        for _ in range(count):
            choices = [index for index in range(SLICES) if left[index]]
            if not choices:
                break
            pick = self.random.choice(choices)
            slots.append(pick)
            left[pick] -= 1
        return slots


def merge(slice_words, policy=round_robin):
    if len(slice_words) != SLICES:
        raise ModelError("merge takes the words of %d slices" % SLICES)
    queues = [slice_items(index, words) for index, words in enumerate(slice_words)]
    heads = [0] * SLICES
    beats = []
    last = SLICES - 1
    while any(heads[index] < len(queues[index]) for index in range(SLICES)):
        pending = [len(queues[index]) - heads[index] for index in range(SLICES)]
        slots = policy(pending, last)
        if not slots or len(slots) > SLOTS:
            raise ModelError("policy gave %r for pending %r" % (slots, pending))
        data = keep = slices = header = 0
        for slot, index in enumerate(slots):
            if heads[index] >= len(queues[index]):
                raise ModelError("policy picked empty slice %d" % index)
            is_header, value = queues[index][heads[index]]
            heads[index] += 1
            data |= value << (WORD_BITS * slot)
            keep |= 1 << slot
            slices |= index << (2 * slot)
            header |= int(is_header) << slot
        beats.append(Beat(data, keep, slices, header))
        last = slots[-1]
    return beats


# Figures

def bits_per_net(windows, reference=None):
    # Average record bits a net, runs and end-of-window codes included.
    total = 0
    for counters in windows:
        total += window_bits(counters, reference)
        reference = counters
    return total / (NETS * len(windows))


def slots_per_window(slice_bits_per_net):
    # Expected slots of one block window, one header a slice, while each window spans a word.
    return sum(NETS * bits / WORD_BITS + 1 for bits in slice_bits_per_net)


def measured_slots(encoders):
    # Count record words, headers and windows of whole encoded streams.
    words = 0
    headers = 0
    windows = 0
    for encoder in encoders:
        words += len(encoder.words)
        headers += sum(1 for word in encoder.words if word.restart or word.eow_count)
        windows += len(encoder.windows)
    return words, headers, windows


def nets_per_cycle(slice_bits_per_net):
    # Rate limited by the stream, the lanes, each FIFO and the output.
    cycles = max(CYCLES_PER_WINDOW,
                 NETS / LANES,
                 max(NETS * bits / WORD_BITS for bits in slice_bits_per_net),
                 slots_per_window(slice_bits_per_net) / SLOTS)
    return SLICES * NETS / cycles


def block_bound():
    record_slots = SLOTS * CYCLES_PER_WINDOW - SLICES
    return record_slots * WORD_BITS / (SLICES * NETS)


def slice_bound():
    return CYCLES_PER_WINDOW * WORD_BITS / NETS


def print_bounds():
    block = block_bound()
    slice_limit = slice_bound()
    total_slots = SLOTS * CYCLES_PER_WINDOW
    print("window: %d nets a slice, %d cycles at %d nets a cycle, %d output slots"
          % (NETS, CYCLES_PER_WINDOW, STREAM_NETS_PER_CYCLE, total_slots))
    print("block bound: %.4f bits a net (%d slots of records, %d headers)"
          % (block, total_slots - SLICES, SLICES))
    print("slice bound: %.4f bits a net (%d words into one FIFO)" % (slice_limit, CYCLES_PER_WINDOW))
    print("rate at exactly 16.0 bits a net: %.4f nets a cycle" % nets_per_cycle([16.0] * SLICES))


if __name__ == "__main__":
    if sys.argv[1:] == ["bounds"]:
        print_bounds()
    else:
        print("usage: tcc_model.py bounds", file=sys.stderr)
        sys.exit(2)
