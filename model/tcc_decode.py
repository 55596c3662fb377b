#!/usr/bin/env python3
# Ophicleide-TCC stream decoder

from collections import namedtuple

from tcc_model import (EOW_CODE, LENGTH_BITS, MARKER, MAX_LENGTH, NETS, RUN_BITS, RUN_CODE, SLICES,
                       SLOTS, WINDOW_MASK, WORD_BITS, WORD_MASK, COUNTER_MASK, unzigzag)

DecodedWindow = namedtuple("DecodedWindow", "number counters zero_ref")
Header = namedtuple("Header", "restart zero_ref eow_count window")


class DecodeError(Exception):
    pass


class Truncated(DecodeError):
    pass


def split_beats(beats):
    # Sort slots by pk_slice, keeping the order within each slice.
    streams = {index: [] for index in range(SLICES)}
    for number, (data, keep, slices, header) in enumerate(beats):
        if keep not in (0b01, 0b11):
            raise DecodeError("beat %d: pk_keep is %s" % (number, format(keep, "02b")))
        if data >> (SLOTS * WORD_BITS):
            raise DecodeError("beat %d: pk_data wider than %d bits" % (number, SLOTS * WORD_BITS))
        if keep == 0b01 and data >> WORD_BITS:
            raise DecodeError("beat %d: empty slot 1 does not read 0" % number)
        for slot in range(SLOTS):
            if not (keep >> slot) & 1:
                continue
            index = (slices >> (2 * slot)) & 3
            value = (data >> (WORD_BITS * slot)) & WORD_MASK
            streams[index].append((bool((header >> slot) & 1), value, (number, slot)))
    return streams


def parse_header(value, slice_index):
    if value & 0xFFFF != MARKER:
        raise DecodeError("header marker is %04X" % (value & 0xFFFF))
    if value >> 40 or (value >> 23) & 1:
        raise DecodeError("header has reserved bits set")
    if (value >> 16) & 3 != slice_index:
        raise DecodeError("header names slice %d" % ((value >> 16) & 3))
    header = Header(bool((value >> 18) & 1), bool((value >> 19) & 1), (value >> 20) & 7,
                    (value >> 24) & WINDOW_MASK)
    if header.zero_ref and not header.restart:
        raise DecodeError("header has zero_ref without restart")
    if not header.restart and header.eow_count == 0:
        raise DecodeError("header with neither restart nor eow_count")
    return header


class SliceDecoder:

    def __init__(self, slice_index):
        self.slice_index = slice_index
        self.windows = []
        self.header = None
        self.started = False
        self.words = []
        self.position = 0
        self.window = None
        self.zero_ref = False
        self.reference = None
        self.location = None

    def feed(self, is_header, value, location=None):
        self.location = location
        try:
            self._feed(is_header, value)
        except DecodeError as error:
            raise DecodeError("slice %d%s: %s" % (self.slice_index, self._where(), error)) from None

    def finish(self, allow_tail=False):
        self.location = None
        try:
            if self.header is not None:
                raise DecodeError("stream ends after a header")
            if self.started:
                self._close_segment(allow_tail)
        except DecodeError as error:
            raise DecodeError("slice %d at end: %s" % (self.slice_index, error)) from None
        return self.windows

    def _where(self):
        if self.location is None:
            return ""
        return " beat %d slot %d" % self.location

    def _feed(self, is_header, value):
        if is_header:
            if self.header is not None:
                raise DecodeError("two headers in a row")
            self.header = parse_header(value, self.slice_index)
            return

        header = self.header
        self.header = None
        if not self.started and (header is None or not header.restart):
            raise DecodeError("stream does not begin with a restart header")
        if header is not None and header.restart:
            if self.started:
                self._close_segment(header.zero_ref)
            self._open_segment(header)
        elif header is not None and header.window != self.window:
            raise DecodeError("header window %d, stream is in window %d" % (header.window, self.window))

        self.words.append(value)
        if header is not None:
            for _ in range(header.eow_count):
                self._parse_window(complete=True)

    # Segment bounds

    def _open_segment(self, header):
        if header.zero_ref:
            self.reference = [(0, 0)] * NETS
        elif self.reference is None:
            raise DecodeError("restart without zero_ref but no window to reference")
        elif header.window != (self.windows[-1].number + 1) & WINDOW_MASK:
            raise DecodeError("restart without zero_ref at window %d after window %d"
                              % (header.window, self.windows[-1].number))
        self.started = True
        self.words = []
        self.position = 0
        self.window = header.window
        self.zero_ref = header.zero_ref

    def _close_segment(self, unfinished_allowed):
        # Discard bits after the last end-of-window code, which are padding or an aborted window.
        left = len(self.words) * WORD_BITS - self.position
        if left == 0:
            return
        if left < WORD_BITS and self._peek_rest() == 0:
            return
        if not unfinished_allowed:
            raise DecodeError("%d bits after the last end-of-window code are not padding" % left)
        self._parse_window(complete=False)
        self.reference = None

    def _peek_rest(self):
        index = self.position // WORD_BITS
        value = self.words[index] >> (self.position % WORD_BITS)
        for word in self.words[index + 1:]:
            value |= word
        return value

    # Bit reading

    def _read(self, bits):
        if bits == 0:
            return 0
        end = self.position + bits
        if end > len(self.words) * WORD_BITS:
            raise Truncated("stream ends inside window %d" % self.window)
        index = self.position // WORD_BITS
        offset = self.position % WORD_BITS
        value = self.words[index] >> offset
        if offset + bits > WORD_BITS:
            value |= self.words[index + 1] << (WORD_BITS - offset)
        self.position = end
        return value & ((1 << bits) - 1)

    def _length(self, net):
        code = self._read(LENGTH_BITS)
        if code > MAX_LENGTH:
            raise DecodeError("window %d net %d: length code %d" % (self.window, net, code))
        return code

    def _value(self, length, net):
        value = self._read(length)
        if length and value >> (length - 1) != 1:
            raise DecodeError("window %d net %d: value %d is not %d bits long"
                              % (self.window, net, value, length))
        return value

    # Window parsing

    def _parse_window(self, complete):
        try:
            counters = self._parse_records()
        except Truncated:
            if complete:
                raise DecodeError("end-of-window code of window %d is not in the word that counts it"
                                  % self.window) from None
            return
        if not complete:
            raise DecodeError("window %d ends in a word whose header did not count it" % self.window)

        last_word = (self.position - 1) // WORD_BITS
        if last_word != len(self.words) - 1:
            raise DecodeError("end-of-window code of window %d ends %d words before the word that counts it"
                              % (self.window, len(self.words) - 1 - last_word))
        self.windows.append(DecodedWindow(self.window, counters, self.zero_ref))
        self.reference = counters
        self.window = (self.window + 1) & WINDOW_MASK
        self.zero_ref = False

    def _parse_records(self):
        reference = self.reference
        counters = []
        after_run = False
        while True:
            net = len(counters)
            code = self._read(LENGTH_BITS)
            if code == EOW_CODE:
                if net != NETS:
                    raise DecodeError("window %d ends after %d nets" % (self.window, net))
                return counters
            if net == NETS:
                raise DecodeError("window %d has a record after net %d" % (self.window, NETS - 1))

            # Run of unchanged nets
            if code == RUN_CODE:
                if after_run:
                    raise DecodeError("window %d net %d: two run records in a row" % (self.window, net))
                count = self._read(RUN_BITS) + 1
                if net + count > NETS:
                    raise DecodeError("window %d net %d: run of %d passes the window end"
                                      % (self.window, net, count))
                counters.extend(reference[net:net + count])
                after_run = True
                continue

            # Net record
            if code > MAX_LENGTH:
                raise DecodeError("window %d net %d: length code %d" % (self.window, net, code))
            value_a = self._value(code, net)
            length_b = self._length(net)
            value_b = self._value(length_b, net)
            if code == 0 and length_b == 0:
                raise DecodeError("window %d net %d: net record with both deltas zero" % (self.window, net))
            a = reference[net][0] + unzigzag(value_a)
            b = reference[net][1] + unzigzag(value_b)
            if not (0 <= a <= COUNTER_MASK and 0 <= b <= COUNTER_MASK):
                raise DecodeError("window %d net %d: counters (%d, %d) out of range"
                                  % (self.window, net, a, b))
            counters.append((a, b))
            after_run = False


def decode(beats, allow_tail=False):
    # Restore every slice's windows from output beats (pk_data, pk_keep, pk_slice, pk_header).
    result = {}
    for index, items in split_beats(beats).items():
        decoder = SliceDecoder(index)
        for is_header, value, location in items:
            decoder.feed(is_header, value, location)
        result[index] = decoder.finish(allow_tail)
    return result
