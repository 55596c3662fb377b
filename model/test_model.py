#!/usr/bin/env python3
# Ophicleide-TCC model tests

import os
import random
import tempfile
import unittest

import gen_cases
import tcc_model as model
from tcc_decode import DecodeError, SliceDecoder, decode, parse_header, split_beats

NETS = model.NETS


def zero_window():
    return [(0, 0)] * NETS


def random_window(rng, activity, reference=None):
    # Mix unchanged nets, small steps and full-range jumps.
    counters = []
    for net in range(NETS):
        base = reference[net] if reference else (0, 0)
        roll = rng.random()
        if roll >= activity:
            counters.append(base)
        elif roll < activity * 0.7:
            counters.append(tuple(min(model.COUNTER_MASK, max(0, value + rng.randint(-40, 40)))
                                  for value in base))
        else:
            counters.append((rng.randrange(65536), rng.randrange(65536)))
    return counters


def split_length(extra):
    # Split len_a + len_b so that even values of both signs keep their bit length.
    if extra <= model.MAX_LENGTH:
        return extra, 0
    if extra - model.MAX_LENGTH >= 3:
        return model.MAX_LENGTH, extra - model.MAX_LENGTH
    return extra - 3, 3


def sized_counter(length):
    if length == 0:
        return 0
    return ((1 << (length - 1)) | 2) >> 1


def sized_window(sizes):
    # Build a window whose net records, coded against zero, have the given sizes (0 for no record).
    counters = []
    for size in sizes:
        if size == 0:
            counters.append((0, 0))
            continue
        if not 13 <= size <= 44:
            raise ValueError("record size %d" % size)
        length_a, length_b = split_length(size - 2 * model.LENGTH_BITS)
        counters.append((sized_counter(length_a), sized_counter(length_b)))
    return counters


def filler_sizes(bits):
    # Split a bit count into net record sizes of 13 to 44 bits.
    sizes = []
    while bits > 44:
        take = 44 if bits - 44 >= 13 else bits - 13
        sizes.append(take)
        bits -= take
    if bits:
        sizes.append(bits)
    return sizes


def decoded_list(windows):
    return [(window.number, window.counters) for window in windows]


def flip(beats, index, bit):
    data, keep, slices, header = beats[index]
    corrupt = list(beats)
    corrupt[index] = model.Beat(data ^ (1 << bit), keep, slices, header)
    return corrupt


class RecordTests(unittest.TestCase):

    def round_trip(self, windows, first=0):
        encoder = model.SliceEncoder(0)
        for offset, counters in enumerate(windows):
            encoder.window(first + offset, counters)
        encoder.flush()
        result = decode(model.merge([encoder.words, [], [], []]))
        self.assertEqual([window.counters for window in result[0]], list(windows))
        self.assertEqual([window.number for window in result[0]], list(range(first, first + len(windows))))
        return encoder

    def test_zigzag(self):
        self.assertEqual(model.zigzag(0), 0)
        self.assertEqual(model.zigzag(-1), 1)
        self.assertEqual(model.zigzag(1), 2)
        self.assertEqual(model.zigzag(65535), 131070)
        self.assertEqual(model.zigzag(-65535), 131069)
        for delta in list(range(-300, 300)) + [-65535, -32768, 32767, 32768, 65535]:
            self.assertEqual(model.unzigzag(model.zigzag(delta)), delta)

    def test_incompressible(self):
        rng = random.Random(11)
        first = [(rng.randrange(0x8001, 0x10000), rng.randrange(0x8001, 0x10000)) for _ in range(NETS)]
        second = [(a - rng.randrange(0x8001, a + 1), b - rng.randrange(0x8001, b + 1)) for a, b in first]
        for reference, counters in ((None, first), (first, second)):
            sizes = [record.bits for record in model.window_records(counters, reference)]
            self.assertEqual(sizes, [44] * NETS + [5])
        self.assertAlmostEqual(model.bits_per_net([first, second]), 44 + 5 / NETS)
        encoder = self.round_trip([first, second])
        self.assertEqual(len(encoder.words), -(-2 * (44 * NETS + 5) // 128))

    def test_counter_wrap(self):
        high = [(0xFFFF, 0)] * NETS
        low = [(0, 0xFFFF)] * NETS
        records = list(model.window_records(low, high))
        self.assertEqual(records[0].bits, 44)
        self.assertEqual(records[0].value & 31, 17)
        self.assertEqual((records[0].value >> 5) & 0x1FFFF, 131069)
        self.assertEqual((records[0].value >> 27) & 0x1FFFF, 131070)
        self.round_trip([high, low, high])

    def test_full_run(self):
        records = list(model.window_records(zero_window()))
        self.assertEqual([(record.kind, record.value, record.bits) for record in records],
                         [("run", 31 | (NETS - 1) << 5, 16), ("eow", 30, 5)])
        encoder = self.round_trip([zero_window()] * 3)
        pattern = 0xFFFF | 30 << 16
        self.assertEqual(encoder.words[0].data, pattern | pattern << 21 | pattern << 42)

    def test_header_layout(self):
        self.assertEqual(model.header_value(2, True, True, 5, 0x1234), 0x12345EC3A5)
        self.assertEqual(parse_header(0x12345EC3A5, 2), (True, True, 5, 0x1234))

    def test_single_runs(self):
        counters = [(net & 1, 0) for net in range(NETS)]
        records = list(model.window_records(counters))
        runs = [record for record in records if record.kind == "run"]
        self.assertEqual(len(runs), NETS // 2)
        self.assertTrue(all(record.value >> 5 == 0 for record in runs))
        self.assertEqual(records[-2].kind, "net")
        self.round_trip([counters, zero_window(), counters])

    def test_single_net(self):
        for net in (0, NETS - 1):
            counters = zero_window()
            counters[net] = (5, 0x1234)
            kinds = [(record.kind, record.net) for record in model.window_records(counters)]
            if net == 0:
                self.assertEqual(kinds, [("net", 0), ("run", 1), ("eow", NETS)])
            else:
                self.assertEqual(kinds, [("run", 0), ("net", NETS - 1), ("eow", NETS)])
            self.round_trip([counters, zero_window(), counters])


class StreamTests(unittest.TestCase):

    def check(self, encoders, beats):
        result = decode(beats)
        for encoder in encoders:
            self.assertEqual(decoded_list(result[encoder.slice_index]), encoder.expected(),
                             "slice %d" % encoder.slice_index)
        return result

    def test_random_round_trip(self):
        rng = random.Random(5)
        encoders = [model.SliceEncoder(index) for index in range(model.SLICES)]
        for index, encoder in enumerate(encoders):
            counters = None
            for number in range(65533, 65533 + 6):
                counters = random_window(rng, (0.02, 0.2, 0.6, 1.0)[index], counters)
                encoder.window(number, counters)
            encoder.flush()
        for policy in (model.round_robin, model.RandomPolicy(1), model.RandomPolicy(2, single=0.9)):
            beats = model.merge([encoder.words for encoder in encoders], policy)
            result = self.check(encoders, beats)
            self.assertEqual([window.number for window in result[0]], [65533, 65534, 65535, 0, 1, 2])
            self.assertNotIn(0b10, [beat.keep for beat in beats])

    def test_seven_codes_a_word(self):
        encoder = model.SliceEncoder(1)
        for number in range(70):
            encoder.window(number, zero_window())
        encoder.flush()
        counts = [word.eow_count for word in encoder.words]
        self.assertEqual(max(counts), 7)
        self.assertEqual(counts.index(7), 10)
        self.assertEqual(sum(counts), 70)
        beats = model.merge([[], encoder.words, [], []])
        headers = [(beat.data >> 20) & 7 for beat in beats if beat.header & 1]
        self.assertIn(7, headers)
        self.check([encoder], beats)

    def test_flush_restart(self):
        rng = random.Random(7)
        encoder = model.SliceEncoder(2)
        counters = None
        for number in range(6):
            counters = random_window(rng, 0.3, counters)
            encoder.window(number, counters)
            if number == 2:
                words_before = len(encoder.words)
                fill = encoder.record_bits % model.WORD_BITS
                encoder.flush()
        encoder.flush()
        self.assertNotEqual(fill, 0)
        padded = encoder.words[words_before]
        self.assertEqual(padded.data >> fill, 0)
        self.assertEqual(padded.data >> (fill - model.EOW_BITS), model.EOW_CODE)
        restart = encoder.words[words_before + 1]
        self.assertTrue(restart.restart)
        self.assertFalse(restart.zero_ref)
        self.assertEqual(restart.window, 3)
        beats = model.merge([[], [], encoder.words, []])
        result = self.check([encoder], beats)
        self.assertEqual([window.zero_ref for window in result[2]], [True] + [False] * 5)

    def test_flush_on_word_boundary(self):
        # Fill exactly two words so that the flush finds an empty packer.
        sizes = filler_sizes(256 - 16 - 5)
        counters = sized_window(sizes + [0] * (NETS - len(sizes)))
        self.assertEqual(model.window_bits(counters), 256)
        encoder = model.SliceEncoder(0)
        encoder.window(0, counters)
        encoder.flush()
        self.assertEqual(len(encoder.words), 2)
        encoder.window(1, counters)
        encoder.flush()
        self.assertEqual(len(encoder.words), 3)
        self.assertTrue(encoder.words[2].restart)
        self.assertFalse(encoder.words[2].zero_ref)
        self.check([encoder], model.merge([encoder.words, [], [], []]))

    def test_zero_ref_after_reset(self):
        rng = random.Random(9)
        encoder = model.SliceEncoder(3)
        counters = None
        for number in range(3):
            counters = random_window(rng, 0.5, counters)
            encoder.window(number, counters)
        aborted = random_window(rng, 0.5, counters)
        encoder.abort(3, aborted, 1500, lost_words=1)
        first = random_window(rng, 0.5)
        encoder.window(7, first)
        encoder.window(8, random_window(rng, 0.5, first))
        encoder.flush()
        restart = [word for word in encoder.words if word.restart]
        self.assertEqual([(word.zero_ref, word.window) for word in restart], [(True, 0), (True, 7)])
        beats = model.merge([[], [], [], encoder.words])
        result = self.check([encoder], beats)
        self.assertEqual([(window.number, window.zero_ref) for window in result[3]],
                         [(0, True), (1, False), (2, False), (7, True), (8, False)])

    def test_zero_ref_after_memory_test(self):
        rng = random.Random(10)
        encoder = model.SliceEncoder(0)
        counters = random_window(rng, 0.5)
        encoder.window(0, counters)
        encoder.flush()
        encoder.bist()
        encoder.window(1, random_window(rng, 0.5, counters))
        encoder.flush()
        result = self.check([encoder], model.merge([encoder.words, [], [], []]))
        self.assertEqual([window.zero_ref for window in result[0]], [True, True])

    def test_marker_in_record_word(self):
        # Place net 2047 at a word boundary so that its record and the end-of-window code spell a header.
        base = zero_window()
        base[NETS - 1] = (0x100, 0x5000)
        start = model.window_bits(base)
        sizes = filler_sizes((-(start + model.RUN_RECORD_BITS)) % model.WORD_BITS + model.WORD_BITS)
        counters = sized_window(sizes + [0] * (NETS - len(sizes)))
        counters[NETS - 1] = (0x100 + model.unzigzag(29), 0x5000 + model.unzigzag(0x8021))
        encoder = model.SliceEncoder(0)
        encoder.window(0, base)
        encoder.window(1, counters)
        encoder.flush()
        lookalike = encoder.words[-1].data
        self.assertEqual(lookalike & 0xFFFF, model.MARKER)
        self.assertEqual(parse_header(lookalike, 0).eow_count, 1)
        beats = model.merge([encoder.words, [], [], []])
        self.check([encoder], beats)

        # Classify slots by marker alone and watch the parse fail
        guessed = []
        for data, keep, slices, header in beats:
            marked = 0
            for slot in range(model.SLOTS):
                if (keep >> slot) & 1 and (data >> (128 * slot)) & 0xFFFF == model.MARKER:
                    marked |= 1 << slot
            guessed.append(model.Beat(data, keep, slices, marked))
        with self.assertRaises(DecodeError):
            decode(guessed)

    def test_vectors(self):
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.write_cases(folder)
            total = 0
            for name in sorted(os.listdir(folder)):
                path = os.path.join(folder, name)
                total += os.path.getsize(path)
                with open(path) as handle:
                    self.assertIn("model/gen_cases.py", handle.readline())
            self.assertLess(total, 1 << 20)

            # Compare with the vectors kept in the repository
            for name in sorted(os.listdir(folder)):
                with open(os.path.join(folder, name)) as fresh, \
                        open(os.path.join(gen_cases.DEFAULT_FOLDER, name)) as kept:
                    self.assertEqual(fresh.read(), kept.read(), "tests/cases/%s is stale" % name)

            for index in range(model.SLICES):
                for case in gen_cases.CASES:
                    def path(kind):
                        return os.path.join(folder, gen_cases.file_name(index, case, kind))
                    counters = gen_cases.read_hex(path("cin"))
                    words = [gen_cases.unpack_word(value) for value in gen_cases.read_hex(path("rec"))]
                    headers = {value >> 40: value & ((1 << 40) - 1)
                               for value in gen_cases.read_hex(path("hdr"))}
                    decoder = SliceDecoder(index)
                    for number, word in enumerate(words):
                        self.assertEqual(number in headers, word.restart or word.eow_count > 0)
                        if number in headers:
                            header = parse_header(headers[number], index)
                            self.assertEqual((header.restart, header.zero_ref, header.eow_count),
                                             (word.restart, word.zero_ref, word.eow_count))
                            decoder.feed(True, headers[number])
                        decoder.feed(False, word.data)
                    windows = decoder.finish()
                    flat = [model.net_value(a, b) for window in windows for a, b in window.counters]
                    self.assertEqual(flat, counters)


class FaultTests(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        rng = random.Random(3)
        cls.encoders = [model.SliceEncoder(index) for index in range(model.SLICES)]
        for encoder in cls.encoders:
            counters = None
            for number in range(3):
                counters = random_window(rng, 0.05, counters)
                encoder.window(number, counters)
            encoder.flush()
        cls.beats = model.merge([encoder.words for encoder in cls.encoders])
        cls.expected = {encoder.slice_index: encoder.expected() for encoder in cls.encoders}

    def outcome(self, beats):
        try:
            result = decode(beats)
        except DecodeError as error:
            return str(error)
        restored = {index: decoded_list(windows) for index, windows in result.items()}
        return None if restored == self.expected else "wrong"

    def test_clean_stream(self):
        self.assertIsNone(self.outcome(self.beats))

    def test_bit_flips(self):
        rng = random.Random(4)
        raised = 0
        for _ in range(60):
            index = rng.randrange(len(self.beats))
            bit = rng.randrange(model.WORD_BITS * (2 if self.beats[index].keep == 3 else 1))
            result = self.outcome(flip(self.beats, index, bit))
            self.assertIsNotNone(result, "flip of beat %d bit %d went unseen" % (index, bit))
            raised += result != "wrong"
        self.assertGreater(raised, 30)

    def test_end_code_flip(self):
        words = self.encoders[0].words
        position = next(index for index, word in enumerate(words) if word.eow_count)
        items = model.slice_items(0, words)
        decoder = SliceDecoder(0)
        corrupt = [(is_header, value) for is_header, value in items]
        word_item = [index for index, (is_header, _) in enumerate(items) if not is_header][position]
        end = (model.window_bits(self.encoders[0].windows[0].counters) - 1) % model.WORD_BITS
        corrupt[word_item] = (False, corrupt[word_item][1] ^ (1 << end))
        with self.assertRaises(DecodeError):
            for is_header, value in corrupt:
                decoder.feed(is_header, value)
            decoder.finish()

    def test_header_faults(self):
        headers = [(index, slot) for index, beat in enumerate(self.beats)
                   for slot in range(model.SLOTS) if (beat.header >> slot) & 1]
        for field, shift in (("marker", 0), ("slice", 16), ("restart", 18), ("zero_ref", 19),
                             ("eow_count", 20), ("eow_count", 21), ("reserved", 23), ("window", 24),
                             ("reserved", 40)):
            for index, slot in headers[:6]:
                with self.subTest(field=field, beat=index):
                    self.assertIsNotNone(self.outcome(flip(self.beats, index, 128 * slot + shift)))

    def test_missing_header(self):
        for index, beat in enumerate(self.beats):
            if beat.header:
                corrupt = list(self.beats)
                corrupt[index] = beat._replace(header=0)
                self.assertIsNotNone(self.outcome(corrupt))

    def test_duplicate_header(self):
        index = next(index for index, beat in enumerate(self.beats) if beat.header == 0b10)
        beat = self.beats[index]
        copy = model.Beat(beat.data >> model.WORD_BITS, 0b01, beat.slice >> 2, 0b01)
        self.assertIsNotNone(self.outcome(self.beats[:index + 1] + [copy] + self.beats[index + 1:]))

    def test_padding_flip(self):
        words = self.encoders[1].words
        fill = self.encoders[1].record_bits % model.WORD_BITS
        self.assertNotEqual(fill, 0)
        decoder = SliceDecoder(1)
        items = model.slice_items(1, words)
        items[-1] = (False, items[-1][1] ^ (1 << fill))
        with self.assertRaises(DecodeError):
            for is_header, value in items:
                decoder.feed(is_header, value)
            decoder.finish()

    def test_lost_and_swapped_words(self):
        for index in (5, 40, len(self.beats) // 2):
            self.assertIsNotNone(self.outcome(self.beats[:index] + self.beats[index + 1:]))
            swapped = list(self.beats)
            swapped[index], swapped[index + 4] = swapped[index + 4], swapped[index]
            self.assertIsNotNone(self.outcome(swapped))

    def test_slot_rules(self):
        beat = self.beats[0]
        for keep in (0b00, 0b10):
            with self.assertRaises(DecodeError):
                split_beats([beat._replace(keep=keep)])
        single = model.Beat(beat.data | (1 << 200), 0b01, beat.slice, beat.header)
        with self.assertRaises(DecodeError):
            split_beats([single])

    def test_restart_needs_zero_ref_after_abort(self):
        rng = random.Random(12)
        encoder = model.SliceEncoder(0)
        encoder.window(0, zero_window())
        encoder.abort(1, random_window(rng, 0.5), 1000)

        # Restart at window 1 after a zero window so that only the discarded bits show the fault
        encoder.window(1, random_window(rng, 0.5))
        encoder.flush()
        items = model.slice_items(0, encoder.words)
        restart_index = [index for index, (is_header, value) in enumerate(items)
                         if is_header and (value >> 18) & 1][1]
        items[restart_index] = (True, items[restart_index][1] & ~(1 << 19))
        decoder = SliceDecoder(0)
        with self.assertRaises(DecodeError):
            for is_header, value in items:
                decoder.feed(is_header, value)
            decoder.finish()

    def test_unflushed_tail(self):
        encoder = model.SliceEncoder(0)
        encoder.window(0, random_window(random.Random(13), 0.5))
        beats = model.merge([encoder.words, [], [], []])
        with self.assertRaises(DecodeError):
            decode(beats)
        self.assertEqual(decode(beats, allow_tail=True)[0], [])


class FigureTests(unittest.TestCase):

    def test_bounds(self):
        self.assertEqual(model.block_bound(), 15.9375)
        self.assertEqual(model.slice_bound(), 32.0)
        self.assertGreaterEqual(model.nets_per_cycle([model.block_bound()] * model.SLICES), 16.0)
        self.assertLess(model.nets_per_cycle([16.0] * model.SLICES), 16.0)
        self.assertLess(model.nets_per_cycle([40.0, 6.0, 6.0, 6.0]), 16.0)
        self.assertEqual(model.nets_per_cycle([32.0, 8.0, 8.0, 8.0]), 16.0)

    def test_exact_sixteen_bits(self):
        # Code windows of exactly 16 bits a net and count the slots they take.
        sizes = [16] * (NETS - 2) + [13, 14]
        full = sized_window(sizes)
        self.assertEqual(model.window_bits(full), 16 * NETS)
        windows = [full, zero_window(), full]
        self.assertEqual(model.bits_per_net(windows[1:], full), 16.0)
        encoders = [model.SliceEncoder(index) for index in range(model.SLICES)]
        for encoder in encoders:
            for number, counters in enumerate(windows):
                encoder.window(number, counters)
            encoder.flush()
        words, headers, count = model.measured_slots(encoders)
        self.assertEqual(count, model.SLICES * len(windows))
        self.assertEqual(words, count * 256)
        self.assertEqual(headers, count + model.SLICES)
        self.assertEqual(model.slots_per_window([16.0] * model.SLICES), 1028)
        self.assertEqual((words + headers - model.SLICES) / len(windows), 1028)


if __name__ == "__main__":
    unittest.main(verbosity=2)
