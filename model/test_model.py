import os
import random

import pytest

import fbc_model as fm
import gen_cases as gc

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")


def random_vector(rng, density=0.5):
    value = 0
    for g in range(16):
        if rng.random() < density:
            value |= rng.randint(1, 15) << (4 * g)
    return value


def random_pattern(rng, length, fail_rate):
    return [random_vector(rng, rng.random()) if rng.random() < fail_rate else 0 for _ in range(length)]


def decode_windows(stream):
    items, fails, truncated = fm.decode_stream(stream)
    assert not truncated
    return items, fails


# RECORD FORMAT

def test_window_record_layout():
    vectors = [0xA1, 0, 0xF << 60]
    window = fm.split_windows(vectors)[0]
    stream = fm.fragments_stream(fm.window_fragments(window))
    expected = 0x05 | 0x0003 << 8 | 0x1 << 24 | 0xA << 28 | 0x8000 << 32 | 0xF << 48
    assert (stream.value, stream.length) == (expected, 52)


def test_fragment_sizes():
    full = (1 << 64) - 1
    first, second = fm.window_fragments(fm.split_windows([full, full])[0])
    assert first.bits == 88 and second.bits == 80
    assert first.fails == 64 and second.fails == 64
    empty = fm.window_fragments(fm.split_windows([0] * 8)[0])
    assert len(empty) == 1 and empty[0].bits == 8 and empty[0].nibbles == [0, 0]


def test_escape_layout_and_saturation():
    escape = fm.escape_fragment(3)
    assert fm.fragments_stream([escape]).value == 0x01 | 0x0000 << 8 | 0x0003 << 24
    assert escape.bits == 40 and escape.fails == 0
    assert fm.fragments_stream([fm.escape_fragment(70000)]).value >> 24 == 0xFFFF


def test_escape_positions():
    windows = fm.split_windows([1] * 40)
    fragments = fm.pattern_fragments(windows, frozenset({0, 1, 3, 4}))
    kinds = ["escape %d" % (f.nibbles[6] | f.nibbles[7] << 4) if f.escape else "vector" for f in fragments]
    assert kinds[0] == "escape 2"
    assert kinds[1:9] == ["vector"] * 8
    assert kinds[9] == "escape 2"
    assert len(kinds) == 10


def test_zero_group_mask_rules():
    bad = fm.Stream()
    bad.append(0x03, 8)
    bad.append(0, 16)
    bad.append(0, 16)
    with pytest.raises(fm.FormatError):
        fm.decode_stream(bad)
    empty_group = fm.Stream()
    empty_group.append(0x01, 8)
    empty_group.append(0x0001, 16)
    empty_group.append(0, 4)
    with pytest.raises(fm.FormatError):
        fm.decode_stream(empty_group)


@pytest.mark.parametrize("seed", range(40))
def test_encoder_decoder_round_trip(seed):
    rng = random.Random(seed)
    vectors = random_pattern(rng, rng.randint(1, 70), rng.random())
    windows = fm.split_windows(vectors)
    dropped = frozenset(w.index for w in windows if rng.random() < 0.3)
    stream = fm.fragments_stream(fm.pattern_fragments(windows, dropped))
    items, fails = decode_windows(stream)

    index = 0
    kept_fails = 0
    for item in items:
        if isinstance(item, fm.Escape):
            assert all(w in dropped for w in range(index, index + item.count))
            index += item.count
            continue
        window = windows[index]
        assert index not in dropped
        assert (item.vmask, item.fails) == (window.vmask, window.fails)
        kept_fails += sum(bin(v).count("1") for v in window.fails)
        index += 1
    assert index == len(windows)
    assert fails == kept_fails


def test_window_split_lengths():
    for length in range(1, 40):
        windows = fm.split_windows([0] * length)
        assert len(windows) == -(-length // 8)
        assert windows[-1].length == (length % 8 or 8)
        assert windows[-1].first_vector == 8 * (len(windows) - 1)


# PACKER

def join_words(words):
    stream = fm.Stream()
    for word in words:
        if word.kind in (fm.KIND_DATA, fm.KIND_FLUSH):
            stream.append(*fm.payload_bits(word.kind, word.payload))
    return stream


@pytest.mark.parametrize("seed", range(40))
def test_flush_timing_keeps_the_stream(seed):
    rng = random.Random(seed)
    windows = fm.split_windows(random_pattern(rng, rng.randint(1, 60), rng.random()))
    fragments = fm.pattern_fragments(windows)
    reference = fm.fragments_stream(fragments)
    fewest, most = fm.word_bounds(fragments)
    for rate in (0.0, 0.3, 1.0):
        plan = fm.PatternPlan(flush_after=frozenset(i for i in range(len(fragments)) if rng.random() < rate))
        words = fm.channel_words([windows], [plan])
        assert words[0] == fm.restart_marker()
        assert words[-1] == fm.end_marker(0)
        data = words[1:-1]
        assert join_words(data) == reference
        assert fewest <= len(data) <= most
        assert sum(w.fails for w in data) == sum(f.fails for f in fragments)
        assert all(w.fails < 64 for w in data)
    plan_all = fm.PatternPlan(flush_after=frozenset(range(len(fragments))))
    assert len(fm.channel_words([windows], [plan_all])) - 2 == most
    assert len(fm.channel_words([windows])) - 2 == fewest


def test_flush_word_layout():
    packer = fm.Packer()
    packer.accept(fm.Fragment([0x3] * 14, [True] * 14))
    packer.flush()
    word, = packer.take()
    assert word.kind == fm.KIND_FLUSH
    assert word.payload == int("1" + "3" * 14, 16)
    assert word.fails == 28
    packer.flush()
    assert packer.take() == []


def test_exact_fill_gives_no_flush():
    packer = fm.Packer()
    packer.accept(fm.Fragment([0x1] * 7, [False] * 7))
    packer.accept(fm.Fragment([0x2] * 8, [True] * 8))
    packer.end(overflow=0)
    words = packer.take()
    assert [w.kind for w in words] == [fm.KIND_DATA, fm.KIND_MARK]
    assert words[0].fails == 8


def test_straddling_fragment_counts_fails_per_word():
    packer = fm.Packer()
    packer.accept(fm.Fragment([0] * 12, [False] * 12))
    packer.accept(fm.Fragment([0xF] * 6, [True] * 6))
    packer.flush()
    first, second = packer.take()
    assert (first.kind, first.fails) == (fm.KIND_DATA, 12)
    assert (second.kind, second.fails) == (fm.KIND_FLUSH, 12)
    assert second.payload == 0xFFF | 1 << 12


def test_markers():
    assert fm.restart_marker().payload == 1 << 59
    assert fm.end_marker(1, 1).payload == 0x3
    windows = [fm.split_windows([1]) for _ in range(4)]
    plans = [fm.PatternPlan(), fm.PatternPlan(frozenset({0})), fm.PatternPlan(dropped_whole=True),
             fm.PatternPlan(dropped_whole=True)]
    words = fm.channel_words(windows, plans, order_lost=1)
    marks = [w.payload for w in words if w.kind == fm.KIND_MARK]
    assert marks == [1 << 59, 0x2, 0x3, 0x3, 0x3]
    with pytest.raises(fm.FormatError):
        fm.channel_words(windows[:1], [fm.PatternPlan(dropped_whole=True)])


def test_dropped_pattern_count_saturates():
    windows = [fm.split_windows([0]) for _ in range(300)]
    plans = [fm.PatternPlan()] + [fm.PatternPlan(dropped_whole=True)] * 260 + [fm.PatternPlan()] * 39
    marks = [w.payload for w in fm.channel_words(windows, plans) if w.kind == fm.KIND_MARK]
    assert marks[1:] == [0x2] + [0x3] * 255 + [0x2] * 39


# VECTOR INPUT

def test_pattern_framing_rules():
    L = fm.Line
    lines = [
        L(1, 0, 0, 0x1),   # outside, ignored
        L(1, 0, 1, 0x1),   # pend without a pattern, ignored
        L(0, 1, 0, 0x1),   # not valid, ignored
        L(1, 1, 0, 0x2),
        L(0, 0, 1, 0x4),   # not valid, ignored
        L(1, 1, 0, 0x8),   # pstart inside, ordinary vector
        L(1, 0, 1, 0x10),
        L(1, 0, 0, 0x20),  # outside, ignored
        L(1, 1, 1, 0x40),  # one-vector pattern
        L(1, 1, 0, 0x80),
    ]
    parsed = fm.parse_channel(lines, mask=0x8)
    assert parsed.patterns == [[0x2, 0x0, 0x10], [0x40]]
    assert parsed.open_at_end
    assert parsed.counters[0] == 0 and parsed.counters[3] == 0
    assert parsed.counters[1] == 1 and parsed.counters[4] == 1 and parsed.counters[6] == 1
    assert parsed.counters[7] == 1


def test_counter_saturation():
    lines = [fm.Line(1, i == 0, i == 4999, 1 << 63 | 1) for i in range(5000)]
    parsed = fm.parse_channel(lines, mask=1)
    assert parsed.counters[63] == 4095
    assert parsed.counters[0] == 0


# MERGE AND DRAIN

def queues_for(patterns_per_channel, rng, flush_rate=0.5):
    queues = []
    for vectors in patterns_per_channel:
        windows = [fm.split_windows(v) for v in vectors]
        plans = [fm.random_plan(rng, w, 0.0, flush_rate) for w in windows]
        queues.append(fm.channel_words(windows, plans))
    return queues


def run_merge(queues, cap, enable, rng):
    merge = fm.Merge(cap, enable)
    merge.set_enable(enable)
    merge.arm()
    left = merge.run(queues, rng, arrival=rng.uniform(0.2, 1.0))
    return merge, left


@pytest.mark.parametrize("seed", range(20))
def test_cap_keeps_a_prefix_per_channel(seed):
    rng = random.Random(seed)
    cap = rng.choice([0, 1, 5, 20, 4095])
    vectors = [[random_pattern(rng, rng.randint(1, 60), 0.6) for _ in range(3)] for _ in range(4)]
    queues = queues_for(vectors, rng)
    merge, left = run_merge(queues, cap, 0xF, rng)
    assert left == [0] * 4
    assert len(merge.closed) == 3
    for p, (number, entry, log) in enumerate(merge.closed):
        expect = fm.expect_pattern(p, [v[p] for v in vectors], cap, 0xF)
        got = fm.split_drain(log + [fm.trailer_word(number, entry.pack())])[0]
        assert fm.check_pattern(expect, got, 0xF) == []
        assert entry.words <= cap + 1
        offered = sum(1 for c in range(4) for w in queues[c] if w.kind in (0, 1))
        if entry.capped:
            assert entry.words == cap + 1
            tag = log[-1]
            assert tag >> 60 & 3 == fm.KIND_TAG and tag >> 62 == 0
            assert tag >> 32 & 0xFFFF >= 1
        if cap == 0:
            assert entry.capped and entry.words == 1


def test_cap_tag_and_count_at_4095():
    rng = random.Random(7)
    vectors = [[[random_vector(rng, 0.9) for _ in range(1200)]] for _ in range(4)]
    queues = queues_for(vectors, rng, flush_rate=0.0)
    merge, _ = run_merge(queues, 4095, 0xF, rng)
    number, entry, log = merge.closed[0]
    assert entry.capped and entry.words == 4096
    assert entry.pack() >> 11 & 0x1FFF == 4096
    data = sum(len(q) - 2 for q in queues)
    tag = log[-1]
    assert tag >> 32 & 0xFFFF == data - 4095
    expect = fm.expect_pattern(0, [v[0] for v in vectors], 4095, 0xF)
    assert expect.capped_certain
    assert fm.check_pattern(expect, fm.split_drain(fm.drain_stream(merge.closed))[0], 0xF) == []


def test_start_addresses_wrap():
    rng = random.Random(3)
    vectors = [[random_pattern(rng, 200, 0.8) for _ in range(6)] for _ in range(4)]
    merge, _ = run_merge(queues_for(vectors, rng), 4095, 0xF, rng)
    address = 0
    total = 0
    for number, entry, log in merge.closed:
        assert entry.start == address
        address = (address + entry.words) % fm.LOG_WORDS
        total += entry.words
    assert total > fm.LOG_WORDS


def test_disabled_channel_and_enable_timing():
    rng = random.Random(5)
    vectors = [[random_pattern(rng, 20, 0.5) for _ in range(2)] for _ in range(4)]
    queues = queues_for(vectors, rng)
    merge = fm.Merge(4095, 0xF)
    merge.set_enable(0x5)
    merge.arm()
    merge.run(queues, rng)
    for number, entry, log in merge.closed:
        assert {w >> 62 for w in log} <= {0, 2}
    merge = fm.Merge(4095, 0xF)
    merge.arm()
    merge.set_enable(0x1)
    assert merge.enable == 0xF


def test_arming_discards_words_before_the_restart_marker():
    rng = random.Random(11)
    vectors = [[random_pattern(rng, 10, 0.5)] for _ in range(4)]
    queues = queues_for(vectors, rng)
    queues[2] = [fm.ChannelWord(0, 123, 1), fm.end_marker(1)] + queues[2]
    merge, left = run_merge(queues, 4095, 0xF, rng)
    assert left == [0] * 4
    number, entry, log = merge.closed[0]
    assert entry.overflow == 0 and number == 0


def test_restart_marker_while_armed_closes_with_reset_flag():
    rng = random.Random(13)
    vectors = [[random_pattern(rng, 30, 0.5)] for _ in range(4)]
    queues = queues_for(vectors, rng)
    queues[1] = queues[1][:2] + [fm.restart_marker()]
    merge, left = run_merge(queues, 4095, 0xF, rng)
    assert merge.state == fm.Merge.DISARMED
    number, entry, log = merge.closed[0]
    assert entry.reset == 1 and entry.overflow >> 1 & 1
    merge = fm.Merge()
    merge.arm()
    merge.run([[fm.restart_marker()] for _ in range(4)])
    merge.disarm()
    assert merge.closed == [] and merge.state == fm.Merge.DISARMED


def test_trailer_and_entry_layout():
    entry = fm.DirectoryEntry(0x7FF, 4096, 0xA, 1, 1, 1)
    packed = entry.pack()
    assert packed == 0x7FF | 4096 << 11 | 0xA << 24 | 1 << 28 | 1 << 29 | 1 << 30
    assert fm.DirectoryEntry.unpack(packed) == entry
    trailer = fm.trailer_word((1 << 28) + 5, packed)
    assert trailer >> 62 == 0 and trailer >> 60 & 3 == 3
    assert trailer >> 32 & 0xFFFFFFF == 5 and trailer & 0xFFFFFFFF == packed


def test_split_drain_rejects_bad_words():
    with pytest.raises(fm.FormatError):
        fm.split_drain([fm.log_word(1, fm.KIND_FLUSH, 0)])
    with pytest.raises(fm.FormatError):
        fm.split_drain([fm.log_word(1, fm.KIND_FLUSH, 0x3 | 1 << 6)])
    with pytest.raises(fm.FormatError):
        fm.split_drain([fm.log_word(0, fm.KIND_DATA, 0)])


# GENERATED CASES

def simulate(result, rng):
    """Runs a case through the model with random flush points, drops and arrival order."""
    case = result.case
    queues = []
    for c in range(fm.CHANNELS):
        windows = [p.channels[c].windows for p in result.patterns]
        plans = []
        for p, expect in enumerate(result.patterns):
            drop_rate = rng.choice([0.0, 0.2, 1.0]) if expect.overflow_allowed else 0.0
            plan = fm.random_plan(rng, windows[p], drop_rate, rng.random())
            if expect.overflow_allowed and p and rng.random() < 0.1:
                plan = fm.PatternPlan(dropped_whole=True)
            plans.append(plan)
        queues.append(fm.channel_words(windows, plans))
    merge, left = run_merge(queues, case.cap, case.enable, rng)
    assert left == [0] * 4
    return fm.split_drain(fm.drain_stream(merge.closed))


def generated(name):
    for builder, seed in gc.CASES:
        case = builder(seed)
        if case.name == name:
            return gc.evaluate(case)
    raise KeyError(name)


CASE_NAMES = [builder(seed).name for builder, seed in gc.CASES]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_expectations_hold_under_random_timing(name):
    result = generated(name)
    rng = random.Random(name)
    got = simulate(result, rng)
    assert len(got) == len(result.patterns)
    errors = []
    for expect, pattern in zip(result.patterns, got):
        errors += fm.check_pattern(expect, pattern, result.case.enable)
    assert errors == []


def test_checks_catch_a_corrupted_log():
    result = generated("r3_stuck")
    rng = random.Random(1)
    got = simulate(result, rng)
    pattern = got[5]
    pattern.streams[2].value ^= 1 << 30
    assert fm.check_pattern(result.patterns[5], pattern, 0xF)
    pattern = got[6]
    pattern.entry.overflow = 1
    assert fm.check_pattern(result.patterns[6], pattern, 0xF)
    pattern = got[7]
    pattern.streams[0] = pattern.streams[0].prefix(pattern.streams[0].length - 4)
    assert fm.check_pattern(result.patterns[7], pattern, 0xF)


def test_checks_catch_a_wrong_window_after_overflow():
    result = generated("dense")
    expect = result.patterns[0]
    windows = expect.channels[1].windows
    dropped = frozenset(range(3, 9))
    fragments = fm.pattern_fragments(windows, dropped)
    stream = fm.fragments_stream(fragments)
    assert fm.check_overflow_stream("p", 1, expect.channels[1], stream, 0) == []
    fewer = fm.fragments_stream(fm.pattern_fragments(windows, frozenset(range(3, 8))))
    assert fm.check_overflow_stream("p", 1, expect.channels[1], fewer, 0) == []
    shifted = fm.fragments_stream(fm.pattern_fragments(windows[:3] + windows[4:], frozenset()))
    assert fm.check_overflow_stream("p", 1, expect.channels[1], shifted, 0)


def test_case_sizes_and_settings():
    results = {name: generated(name) for name in CASE_NAMES}
    for name, result in results.items():
        assert len(result.lines[0]) <= 3000, name
    assert results["cap_max"].patterns[0].capped_certain
    assert results["cap_max"].patterns[0].entry >> 11 & 0x1FFF == 4096
    assert sum(ch.fewest_words for ch in results["r1_long"].patterns[0].channels) > 4096
    small = results["cap_small"].patterns
    assert any(p.capped_certain for p in small) and any(p.uncapped_certain for p in small)
    assert any(not p.capped_certain and not p.uncapped_certain for p in small)
    lengths = {p.channels[0].vectors for p in results["r3_stuck"].patterns}
    assert {8 * k + j for k in range(1, 5) for j in range(8)} <= lengths
    assert len(results["r6_short"].patterns) == 300
    assert len(results["dir_full"].patterns) > 257
    r2 = results["r2_single"].patterns
    assert all(p.channels[1].fails == 0 for p in r2)
    assert all(bin(v).count("1") and fm.group_mask(v).bit_count() == 9
               for p in r2 for w in p.channels[0].windows for v in w.fails)


def read_hex(path, digits):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gc.HEADER
    values = []
    for line in lines[1:]:
        assert len(line) == digits, (path, line)
        values.append(int(line, 16))
    return values


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_files_are_current(name):
    result = generated(name)
    folder = os.path.join(CASES_FOLDER, name)
    for file_name, (values, digits) in gc.case_files(result).items():
        assert read_hex(os.path.join(folder, file_name), digits) == values, file_name


def test_committed_readme_is_current():
    results = [gc.evaluate(builder(seed)) for builder, seed in gc.CASES]
    with open(os.path.join(CASES_FOLDER, "README.md")) as handle:
        assert handle.read() == gc.readme(results)


def test_files_round_trip_through_the_format(tmp_path):
    result = generated("cap_small")
    gc.write_case(result, str(tmp_path))
    folder = tmp_path / "cap_small"
    meta = read_hex(folder / "meta.hex", 8)
    table = read_hex(folder / "pat.hex", 8)
    assert meta[0] == gc.FORMAT_ID and meta[3] == len(result.patterns)
    for c in range(4):
        streams = read_hex(folder / ("str%d.hex" % c), 15)
        windows = read_hex(folder / ("win%d.hex" % c), 16)
        vectors = read_hex(folder / ("vec%d.hex" % c), 17)
        assert len(vectors) == meta[1]
        lines = [fm.Line(v >> 66 & 1, v >> 65 & 1, v >> 64 & 1, v & fm.MASK64) for v in vectors]
        assert fm.parse_channel(lines).patterns == fm.parse_channel(result.lines[c]).patterns
        for p, expect in enumerate(result.patterns):
            row = table[32 * p:32 * p + 32]
            length, first = row[4 + c], row[8 + c]
            value = 0
            for k in range(-(-length // 60)):
                value |= streams[first + k] << (60 * k)
            assert fm.Stream(value, length) == expect.channels[c].stream
            line = row[16 + c]
            for w in range(row[12 + c]):
                header = windows[line]
                count = header >> 8 & 0xF
                window = expect.channels[c].windows[w]
                assert header & 0xFF == window.vmask and header >> 16 & 0xFFFF == w
                assert windows[line + 1:line + 1 + count] == window.fails
                line += 1 + count


def test_order_lost_case_reports_the_loss():
    result = generated("order_lost")
    rng = random.Random(2)
    queues = []
    for c in range(fm.CHANNELS):
        windows = [p.channels[c].windows for p in result.patterns]
        plans = [fm.PatternPlan(dropped_whole=300 <= p < 600) for p in range(len(windows))]
        queues.append(fm.channel_words(windows, plans))
    merge, left = run_merge(queues, 4095, 0xF, rng)
    got = fm.split_drain(fm.drain_stream(merge.closed))
    assert len(got) == len(result.patterns) - 45
    assert [p.number for p in got if p.entry.order_lost] == list(range(299, len(got)))
    for expect, pattern in zip(result.patterns[:257], got):
        assert fm.check_pattern(expect, pattern, 0xF) == []
