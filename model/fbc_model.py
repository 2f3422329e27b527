import random
from dataclasses import dataclass

PINS = 64
GROUPS = 16
CHANNELS = 4
WINDOW_VECTORS = 8
PAYLOAD_BITS = 60
PAYLOAD_NIBBLES = PAYLOAD_BITS // 4
COUNTER_MAX = 4095
ESCAPE_MAX = 0xFFFF
DROPPED_PATTERNS_MAX = 255
LOG_WORDS = 2048
PATTERN_NUMBER_BITS = 28

KIND_DATA = 0
KIND_FLUSH = 1
KIND_TAG = 2
KIND_MARK = 3

MASK64 = (1 << 64) - 1
MASK60 = (1 << 60) - 1
RESTART_BIT = 59


class FormatError(Exception):
    pass


# VECTOR INPUT

@dataclass
class Line:
    valid: int
    pstart: int
    pend: int
    fail: int


@dataclass
class ChannelInput:
    patterns: list
    counters: list
    open_at_end: bool


def parse_channel(lines, mask=0):
    patterns = []
    counters = [0] * PINS
    current = None
    for line in lines:
        if not line.valid:
            continue
        if current is None:
            if not line.pstart:
                continue
            current = []
        masked = line.fail & ~mask & MASK64
        current.append(masked)
        pin = 0
        while masked:
            if masked & 1:
                counters[pin] = min(counters[pin] + 1, COUNTER_MAX)
            masked >>= 1
            pin += 1
        if line.pend:
            patterns.append(current)
            current = None
    return ChannelInput(patterns, counters, current is not None)


# WINDOWS

@dataclass
class Window:
    index: int
    first_vector: int
    length: int
    vmask: int
    fails: list


def split_windows(vectors):
    windows = []
    for start in range(0, len(vectors), WINDOW_VECTORS):
        chunk = vectors[start:start + WINDOW_VECTORS]
        vmask = 0
        fails = []
        for i, value in enumerate(chunk):
            if value:
                vmask |= 1 << i
                fails.append(value)
        windows.append(Window(len(windows), start, len(chunk), vmask, fails))
    return windows


# FRAGMENTS

@dataclass
class Fragment:
    nibbles: list
    group: list
    escape: bool = False

    @property
    def bits(self):
        return 4 * len(self.nibbles)

    @property
    def fails(self):
        return sum(bin(n).count("1") for n, g in zip(self.nibbles, self.group) if g)


def group_mask(value):
    gmask = 0
    for g in range(GROUPS):
        if value >> (4 * g) & 0xF:
            gmask |= 1 << g
    return gmask


def field_nibbles(value, bits):
    return [value >> (4 * i) & 0xF for i in range(bits // 4)]


def vector_fragment(value, vmask=None):
    nibbles = []
    group = []
    if vmask is not None:
        nibbles += field_nibbles(vmask, 8)
        group += [False, False]
    gmask = group_mask(value)
    nibbles += field_nibbles(gmask, 16)
    group += [False] * 4
    for g in range(GROUPS):
        if gmask >> g & 1:
            nibbles.append(value >> (4 * g) & 0xF)
            group.append(True)
    return Fragment(nibbles, group)


def window_fragments(window):
    if not window.vmask:
        return [Fragment(field_nibbles(0, 8), [False, False])]
    fragments = []
    for position, value in enumerate(window.fails):
        fragments.append(vector_fragment(value, window.vmask if position == 0 else None))
    return fragments


def escape_fragment(count):
    count = min(count, ESCAPE_MAX)
    nibbles = field_nibbles(0x01, 8) + field_nibbles(0, 16) + field_nibbles(count, 16)
    return Fragment(nibbles, [False] * 10, escape=True)


def pattern_fragments(windows, dropped=frozenset()):
    fragments = []
    pending = 0
    for window in windows:
        if window.index in dropped:
            pending += 1
            continue
        if pending:
            fragments.append(escape_fragment(pending))
            pending = 0
        fragments += window_fragments(window)
    if pending:
        fragments.append(escape_fragment(pending))
    return fragments


# STREAMS

@dataclass
class Stream:
    value: int = 0
    length: int = 0

    def append(self, value, bits):
        self.value |= (value & ((1 << bits) - 1)) << self.length
        self.length += bits

    def prefix(self, bits):
        return Stream(self.value & ((1 << bits) - 1), bits)


def fragments_stream(fragments):
    stream = Stream()
    for fragment in fragments:
        for nibble in fragment.nibbles:
            stream.append(nibble, 4)
    return stream


def word_bounds(fragments):
    bits = sum(f.bits for f in fragments)
    fewest = -(-bits // PAYLOAD_BITS)
    most = sum(-(-f.bits // PAYLOAD_BITS) for f in fragments)
    return fewest, most


# PACKER

@dataclass
class ChannelWord:
    kind: int
    payload: int
    fails: int = 0


def restart_marker():
    return ChannelWord(KIND_MARK, 1 << RESTART_BIT, 0)


def end_marker(overflow, order_lost=0):
    return ChannelWord(KIND_MARK, (overflow & 1) | (order_lost & 1) << 1, 0)


class Packer:
    def __init__(self):
        self.nibbles = []
        self.group = []
        self.words = []

    def _emit(self, kind, count):
        payload = 0
        fails = 0
        for i in range(count):
            payload |= self.nibbles[i] << (4 * i)
            if self.group[i]:
                fails += bin(self.nibbles[i]).count("1")
        if kind == KIND_FLUSH:
            payload |= 1 << (4 * count)
        self.words.append(ChannelWord(kind, payload, fails))
        del self.nibbles[:count]
        del self.group[:count]

    def accept(self, fragment):
        self.nibbles += fragment.nibbles
        self.group += fragment.group
        while len(self.nibbles) >= PAYLOAD_NIBBLES:
            self._emit(KIND_DATA, PAYLOAD_NIBBLES)

    def flush(self):
        if self.nibbles:
            self._emit(KIND_FLUSH, len(self.nibbles))

    def end(self, overflow, order_lost=0, dropped_patterns=0):
        self.flush()
        self.words.append(end_marker(overflow, order_lost))
        for _ in range(dropped_patterns):
            self.words.append(end_marker(1, order_lost))

    def take(self):
        words = self.words
        self.words = []
        return words


@dataclass
class PatternPlan:
    dropped: frozenset = frozenset()
    dropped_whole: bool = False
    flush_after: frozenset = frozenset()


def channel_words(pattern_windows, plans=None, order_lost=0):
    packer = Packer()
    packer.words.append(restart_marker())
    plans = plans or [PatternPlan() for _ in pattern_windows]
    index = 0
    while index < len(pattern_windows):
        plan = plans[index]
        if plan.dropped_whole:
            raise FormatError("the first pattern after a restart cannot be folded")
        fragments = pattern_fragments(pattern_windows[index], plan.dropped)
        for position, fragment in enumerate(fragments):
            packer.accept(fragment)
            if position in plan.flush_after:
                packer.flush()
        folded = 0
        while index + 1 + folded < len(pattern_windows) and plans[index + 1 + folded].dropped_whole:
            folded += 1

        # Pattern ends past the saturated count are lost, and every later marker reports it.
        if folded > DROPPED_PATTERNS_MAX:
            order_lost = 1
        overflow = 1 if plan.dropped else 0
        packer.end(overflow, order_lost, min(folded, DROPPED_PATTERNS_MAX))
        index += 1 + folded
    return packer.take()


def random_plan(rng, windows, drop_rate=0.0, flush_rate=0.3):
    dropped = frozenset(w.index for w in windows if rng.random() < drop_rate)
    fragments = pattern_fragments(windows, dropped)
    flush_after = frozenset(i for i in range(len(fragments)) if rng.random() < flush_rate)
    return PatternPlan(dropped, False, flush_after)


# MERGE

@dataclass
class DirectoryEntry:
    start: int = 0
    words: int = 0
    overflow: int = 0
    capped: int = 0
    reset: int = 0
    order_lost: int = 0

    def pack(self):
        return (self.start & 0x7FF) | (self.words & 0x1FFF) << 11 | (self.overflow & 0xF) << 24 \
            | (self.capped & 1) << 28 | (self.reset & 1) << 29 | (self.order_lost & 1) << 30

    @staticmethod
    def unpack(value):
        return DirectoryEntry(value & 0x7FF, value >> 11 & 0x1FFF, value >> 24 & 0xF,
                              value >> 28 & 1, value >> 29 & 1, value >> 30 & 1)


def log_word(channel, kind, payload):
    return (channel & 3) << 62 | (kind & 3) << 60 | (payload & MASK60)


def cap_tag(lost, suppressed_words, suppressed_fails):
    return log_word(0, KIND_TAG, (lost & 0xF) << 48 | min(suppressed_words, 0xFFFF) << 32
                    | min(suppressed_fails, 0xFFFFFFFF))


def trailer_word(number, entry):
    return log_word(0, KIND_MARK, (number & ((1 << PATTERN_NUMBER_BITS) - 1)) << 32 | entry)


class Merge:
    DISARMED = 0
    ARMING = 1
    ARMED = 2

    def __init__(self, cap=4095, enable=0xF):
        self.cap = cap
        self.enable = enable
        self.enable_next = enable
        self.state = self.DISARMED
        self.pointer = 0
        self.log = []
        self.closed = []
        self.priority = 0
        self.synced = 0
        self.number = 0
        self._open()

    def arm(self):
        self.state = self.ARMING
        self.synced = 0
        self.number = 0
        self.enable = self.enable_next

    def disarm(self):
        if self.state == self.ARMED and self.consumed:
            self._close(reset=1)
        self.state = self.DISARMED

    def set_enable(self, value):
        self.enable_next = value & 0xF
        if self.state == self.DISARMED:
            self.enable = self.enable_next

    def _open(self):
        self.count = 0
        self.suppressed_words = 0
        self.suppressed_fails = 0
        self.lost = 0
        self.ended = 0
        self.overflow = 0
        self.order_lost = 0
        self.consumed = False
        self.start = self.pointer
        self.pattern_log = []

    def _write(self, word):
        self.log.append(word)
        self.pattern_log.append(word)
        self.pointer = (self.pointer + 1) % LOG_WORDS

    def _close(self, reset=0):
        capped = 1 if self.suppressed_words else 0
        if capped:
            self._write(cap_tag(self.lost, self.suppressed_words, self.suppressed_fails))
        entry = DirectoryEntry(self.start, self.count + capped, self.overflow, capped, reset, self.order_lost)
        self.closed.append((self.number, entry, self.pattern_log))
        self.number += 1
        self.enable = self.enable_next
        self._open()

    def eligible(self, channel):
        if self.state != self.ARMED:
            return True
        return not (self.ended >> channel & 1)

    def consume(self, channel, word):
        if word.kind == KIND_MARK and word.payload >> RESTART_BIT & 1:
            if self.state == self.ARMING:
                self.synced |= 1 << channel
                if self.synced == 0xF:
                    self.state = self.ARMED
                    self._open()
            elif self.state == self.ARMED:
                if self.consumed:
                    self.overflow |= 1 << channel
                    self._close(reset=1)
                self.state = self.DISARMED
            return
        if self.state != self.ARMED:
            return
        self.consumed = True
        if word.kind == KIND_MARK:
            self.ended |= 1 << channel
            self.overflow |= (word.payload & 1) << channel
            self.order_lost |= word.payload >> 1 & 1
            if self.ended == 0xF:
                self._close()
            return
        if not (self.enable >> channel & 1):
            return
        if self.count < self.cap:
            self._write(log_word(channel, word.kind, word.payload))
            self.count += 1
        else:
            self.suppressed_words += 1
            self.suppressed_fails += word.fails
            self.lost |= 1 << channel

    def run(self, queues, rng=None, arrival=1.0):
        # Arrival is a random availability per channel per cycle, so the grant order varies as timing would.
        rng = rng or random.Random(0)
        heads = [0] * CHANNELS
        seen = [0] * CHANNELS
        while any(heads[c] < len(queues[c]) for c in range(CHANNELS)):
            for c in range(CHANNELS):
                if seen[c] < len(queues[c]) and rng.random() < arrival:
                    seen[c] += 1
            granted = 0
            progress = False
            for step in range(CHANNELS):
                channel = (self.priority + step) % CHANNELS
                if granted == 2:
                    break
                if heads[channel] >= seen[channel]:
                    continue
                word = queues[channel][heads[channel]]
                if self.state == self.ARMING and (self.synced >> channel & 1):
                    continue
                if not self.eligible(channel):
                    continue
                heads[channel] += 1
                granted += 1
                progress = True
                self.priority = (channel + 1) % CHANNELS
                self.consume(channel, word)
            if not progress and all(seen[c] == len(queues[c]) for c in range(CHANNELS)):
                break
        return [len(queues[c]) - heads[c] for c in range(CHANNELS)]


# DRAIN

def drain_stream(closed):
    words = []
    for number, entry, pattern_log in closed:
        words += pattern_log
        words.append(trailer_word(number, entry.pack()))
    return words


# DECODER

@dataclass
class Escape:
    count: int


@dataclass
class DecodedWindow:
    vmask: int
    fails: list


@dataclass
class DrainPattern:
    number: int
    entry: DirectoryEntry
    streams: list
    words: list
    data_words: int = 0
    tag: int = None


def payload_bits(kind, payload):
    if kind == KIND_DATA:
        return payload & MASK60, PAYLOAD_BITS
    if kind == KIND_FLUSH:
        if not payload:
            raise FormatError("flushed word without its end bit")
        top = payload.bit_length() - 1
        if top % 4:
            raise FormatError("flushed word end bit off a nibble boundary")
        return payload & ((1 << top) - 1), top
    raise FormatError("kind %d carries no stream bits" % kind)


def split_drain(words):
    patterns = []
    streams = [Stream() for _ in range(CHANNELS)]
    pending = []
    data_words = 0
    tag = None
    for word in words:
        channel = word >> 62 & 3
        kind = word >> 60 & 3
        payload = word & MASK60
        if kind == KIND_MARK:
            if channel:
                raise FormatError("trailer with a channel number")
            entry = DirectoryEntry.unpack(word & 0xFFFFFFFF)
            patterns.append(DrainPattern(word >> 32 & ((1 << PATTERN_NUMBER_BITS) - 1), entry, streams,
                                         pending, data_words, tag))
            streams = [Stream() for _ in range(CHANNELS)]
            pending = []
            data_words = 0
            tag = None
            continue
        pending.append(word)
        if kind == KIND_TAG:
            if tag is not None:
                raise FormatError("two cap tags in one pattern")
            tag = word
            continue
        if tag is not None:
            raise FormatError("data word after the cap tag")
        value, bits = payload_bits(kind, payload)
        streams[channel].append(value, bits)
        data_words += 1
    if pending:
        raise FormatError("words after the last trailer")
    return patterns


class StreamReader:
    def __init__(self, stream):
        self.stream = stream
        self.position = 0

    def left(self):
        return self.stream.length - self.position

    def take(self, bits):
        if self.left() < bits:
            raise EOFError
        value = self.stream.value >> self.position & ((1 << bits) - 1)
        self.position += bits
        return value


def decode_stream(stream):
    reader = StreamReader(stream)
    items = []
    fails = 0
    while reader.left():
        mark = reader.position
        try:
            vmask = reader.take(8)
            if vmask == 0:
                items.append(DecodedWindow(0, []))
                continue
            values = []
            for i in range(WINDOW_VECTORS):
                if not vmask >> i & 1:
                    continue
                gmask = reader.take(16)
                if gmask == 0:
                    if vmask != 0x01:
                        raise FormatError("zero group mask inside a window at bit %d" % mark)
                    items.append(Escape(reader.take(16)))
                    values = None
                    break
                value = 0
                for g in range(GROUPS):
                    if gmask >> g & 1:
                        nibble = reader.take(4)
                        if not nibble:
                            raise FormatError("empty group value at bit %d" % (reader.position - 4))
                        fails += bin(nibble).count("1")
                        value |= nibble << (4 * g)
                values.append(value)
            if values is not None:
                items.append(DecodedWindow(vmask, values))
        except EOFError:
            # A stream cut by the cap ends inside a record. The group values read so far still count,
            # because lw_fails counted them in the kept words.
            return items, fails, True
    return items, fails, False


# EXPECTATIONS

@dataclass
class ChannelExpect:
    windows: list
    stream: Stream
    fails: int
    vectors: int
    fewest_words: int
    most_words: int


@dataclass
class PatternExpect:
    number: int
    channels: list
    entry: int = 0
    entry_mask: int = 0
    overflow_allowed: bool = False
    capped_certain: bool = False
    uncapped_certain: bool = False
    unmatched: bool = False


def expect_channel(vectors):
    windows = split_windows(vectors)
    fragments = pattern_fragments(windows)
    fewest, most = word_bounds(fragments)
    return ChannelExpect(windows, fragments_stream(fragments), sum(f.fails for f in fragments),
                         len(vectors), fewest, most)


def expect_pattern(number, channel_vectors, cap, enable, overflow_allowed=False, order_checked=True):
    channels = [expect_channel(v) for v in channel_vectors]
    expect = PatternExpect(number, channels, overflow_allowed=overflow_allowed)
    entry = DirectoryEntry()
    mask = DirectoryEntry(reset=1).pack()
    if order_checked:
        mask |= DirectoryEntry(order_lost=1).pack()
    if not overflow_allowed:
        mask |= DirectoryEntry(overflow=0xF).pack()
        enabled = [channels[c] for c in range(CHANNELS) if enable >> c & 1]
        fewest = sum(c.fewest_words for c in enabled)
        most = sum(c.most_words for c in enabled)
        if fewest > cap:
            expect.capped_certain = True
            entry.capped = 1
            entry.words = cap + 1
            mask |= DirectoryEntry(words=0x1FFF, capped=1).pack()
        elif most <= cap:
            expect.uncapped_certain = True
            mask |= DirectoryEntry(capped=1).pack()
            if fewest == most:
                entry.words = fewest
                mask |= DirectoryEntry(words=0x1FFF).pack()
    expect.entry = entry.pack()
    expect.entry_mask = mask
    return expect


# CHECKS

def check_pattern(expect, got, enable):
    errors = []
    label = "pattern %d" % expect.number
    if got.number != expect.number & ((1 << PATTERN_NUMBER_BITS) - 1):
        errors.append("%s: trailer number %d" % (label, got.number))
    packed = got.entry.pack()
    if (packed ^ expect.entry) & expect.entry_mask:
        errors.append("%s: directory entry %08x, expected %08x under mask %08x"
                      % (label, packed, expect.entry, expect.entry_mask))
    capped = got.entry.capped
    if (got.tag is not None) != bool(capped):
        errors.append("%s: cap tag presence does not match the capped flag" % label)
    if got.entry.words != got.data_words + capped:
        errors.append("%s: word count %d, received %d" % (label, got.entry.words, got.data_words + capped))
    if expect.unmatched:
        return errors

    lost = 0
    kept_fails = 0
    any_overflow = False
    for c, channel in enumerate(expect.channels):
        stream = got.streams[c]
        overflow = got.entry.overflow >> c & 1
        any_overflow |= bool(overflow)
        if not (enable >> c & 1):
            if stream.length:
                errors.append("%s: disabled channel %d has words" % (label, c))
            continue
        if overflow and not expect.overflow_allowed:
            errors.append("%s: channel %d overflow" % (label, c))
        if not overflow:
            full = channel.stream
            if stream.length > full.length or full.prefix(stream.length).value != stream.value:
                errors.append("%s: channel %d stream differs" % (label, c))
                continue
            if stream.length < full.length:
                if not capped:
                    errors.append("%s: channel %d stream short by %d bits without the cap"
                                  % (label, c, full.length - stream.length))
                lost |= 1 << c
            kept_fails += decode_stream(stream)[1]
            continue
        errors += check_overflow_stream(label, c, channel, stream, capped)
    if capped and not any_overflow:
        tag = got.tag
        if (tag >> 48 & 0xF) != lost:
            errors.append("%s: cap tag lost channels %x, expected %x" % (label, tag >> 48 & 0xF, lost))
        total = sum(ch.fails for c, ch in enumerate(expect.channels) if enable >> c & 1)
        if (tag & 0xFFFFFFFF) != min(total - kept_fails, 0xFFFFFFFF):
            errors.append("%s: cap tag fail sum %d, expected %d" % (label, tag & 0xFFFFFFFF, total - kept_fails))
    return errors


def check_overflow_stream(label, c, channel, stream, capped):
    errors = []
    try:
        items, _, truncated = decode_stream(stream)
    except FormatError as error:
        return ["%s: channel %d undecodable: %s" % (label, c, error)]
    if truncated and not capped:
        errors.append("%s: channel %d stream ends inside a record" % (label, c))
    index = 0
    for item in items:
        if isinstance(item, Escape):
            if item.count == 0:
                errors.append("%s: channel %d escape of zero windows" % (label, c))
            index += item.count
            continue
        if index >= len(channel.windows):
            errors.append("%s: channel %d window %d beyond the pattern" % (label, c, index))
            return errors
        window = channel.windows[index]
        if item.vmask != window.vmask or item.fails != window.fails:
            errors.append("%s: channel %d window %d differs" % (label, c, index))
        index += 1
    if stream.length and not truncated and not capped and index != len(channel.windows):
        errors.append("%s: channel %d accounts for %d of %d windows" % (label, c, index, len(channel.windows)))
    return errors
