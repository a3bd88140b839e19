import random

import pytest

import sce_model as model


CONFIG = dict(model.DEFAULT_CONFIG)


def fixed_lookup(table):
    return lambda h: table.get(h, ('empty', []))


def random_bases(seed, length):
    rng = random.Random(seed)
    return [rng.randrange(4) for _ in range(length)]


def forbidden_lookup(h):
    raise AssertionError('lookup issued for %08x' % h)


# HASH AND K-MERS

def test_hash_values():
    # Cross-checked against a uint32_t build of the same six steps.
    assert model.hash32(0x00000000) == 0xCAA3CAA3
    assert model.hash32(0x00000001) == 0x12D60BF6
    assert model.hash32(0x00000006) == 0x710506B9
    assert model.hash32(0x12345678) == 0xC7E424BA
    assert model.hash32(0xFFFFFFFF) == 0xBD55FC18


def test_canonical_codes():
    assert model.canonical(model.encode('ACG'), 2, 3) == (0b000110, 0)
    assert model.canonical(model.encode('TTT'), 2, 3) == (0, 1)
    assert model.canonical(model.encode('GTAC'), 3, 3) == (0b101100, 1)
    assert model.canonical(model.encode('ACGT'), 3, 4) is None


def test_window_ties_go_to_later():
    found = model.minimizers(model.encode('A' * 30), 5, 4)
    assert [q for q, h, strand in found] == list(range(7, 30))


def test_read_without_minimizers():
    result = model.map_read(0x11, random_bases(1, 23), CONFIG, forbidden_lookup)
    assert result['records'] == [[0x8000000000000011]]

    palindromes = dict(CONFIG, k=4, w=2)
    result = model.map_read(0x12, model.encode('AT' * 40), palindromes, forbidden_lookup)
    assert result['minimizers'] == 0
    assert result['records'] == [[0x8000000000000012]]


# GAIN

def test_lg8_and_pen():
    assert [model.lg8(dd) for dd in (1, 2, 3, 5, 10, 100, 500, 1023)] == [0, 8, 12, 18, 26, 52, 71, 79]
    assert [model.pen(dd, 38) for dd in (0, 1, 2, 3, 10, 100, 500)] == [0, 0, 0, 1, 3, 18, 78]
    assert model.pen(1023, 255) == 1023


def test_gain_pairs():
    assert model.gain((0, 1000, 100), (0, 1005, 105), 300, CONFIG) == 5
    assert model.gain((0, 1000, 100), (0, 1040, 140), 300, CONFIG) == 15
    assert model.gain((0, 100, 60), (0, 250, 140), 300, CONFIG) == 2
    assert model.gain((0, 100, 120), (0, 200, 15), 300, CONFIG) is None
    assert model.gain((0, 100, 60), (0, 100, 70), 300, CONFIG) is None
    assert model.gain((0, 100, 60), (1, 110, 70), 300, CONFIG) is None
    assert model.gain((0, 100, 60), (0, 700, 70), 300, CONFIG) is None

    # strand 1 runs y = L + k - 2 - q backwards along the read
    assert model.gain((1, 1000, 200), (1, 1010, 190), 300, CONFIG) == 10
    assert model.gain((1, 1000, 200), (1, 1010, 210), 300, CONFIG) is None


# CHAINING

def test_diagonal_ties_go_to_newest():
    anchors = [(0, 1000 + 5 * t, 100 + 5 * t) for t in range(6)]
    scores, links = model.chain(anchors, 300, CONFIG)
    assert scores == [15, 20, 25, 30, 35, 40]
    assert links == [None, 0, 1, 2, 3, 4]

    closed = model.backtrack(anchors, links, 300, CONFIG)
    assert closed == [{'end': 5, 'head': 0, 'score': 40, 'count': 6}]


def skip_break_anchors():
    older = [(0, q + 40, q) for q in (60, 80, 100, 120)]
    newer = [(0, q + 185, q) for q in (15, 25, 35, 45, 55)]
    return sorted(older + newer + [(0, 250, 140)])


def test_skip_break_changes_link():
    anchors = skip_break_anchors()

    scores, links = model.chain(anchors, 150, dict(CONFIG, max_skip=2))
    assert scores == [15, 30, 45, 60, 15, 25, 35, 45, 55, 51]
    assert links == [None, 0, 1, 2, None, 4, 5, 6, 7, 8]

    scores, links = model.chain(anchors, 150, dict(CONFIG, max_skip=63))
    assert scores[9] == 62
    assert links[9] == 3


def test_skip_break_records():
    anchors = skip_break_anchors()
    config = dict(CONFIG, max_skip=2)
    scores, links = model.chain(anchors, 150, config)
    closed = model.backtrack(anchors, links, 150, config)
    assert closed == [{'end': 9, 'head': 4, 'score': 51, 'count': 6},
                      {'end': 3, 'head': 0, 'score': 60, 'count': 4}]
    for item in closed:
        assert item['score'] == scores[item['end']] - scores[item['head']] + config['k']


def test_window_of_32():
    fillers = [(0, 101 + t, 300) for t in range(31)]
    anchors = [(0, 100, 100)] + fillers + [(0, 200, 200)]
    scores, links = model.chain(anchors, 400, CONFIG)
    assert (scores[32], links[32]) == (30, 0)

    anchors = [(0, 100, 100)] + fillers + [(0, 133, 300), (0, 200, 200)]
    scores, links = model.chain(anchors, 400, CONFIG)
    assert (scores[33], links[33]) == (15, None)


def test_skipped_candidate_marks_nothing():
    # The anchor at (200, 250) is no candidate, so its link to (190, 240) is not marked.
    anchors = [(0, 150, 250), (0, 190, 240), (0, 200, 250), (0, 200, 300)]
    scores, links = model.chain(anchors, 400, dict(CONFIG, max_skip=0))
    assert links == [None, None, 1, 0]
    assert scores == [15, 15, 25, 30]


def test_claimed_predecessor_closes_chain():
    # Both later anchors link to anchor 0, so the second one to be visited closes alone.
    anchors = [(0, 100, 100), (0, 120, 120), (0, 124, 118)]
    scores, links = model.chain(anchors, 300, CONFIG)
    assert links == [None, 0, 0]
    closed = model.backtrack(anchors, links, 300, dict(CONFIG, min_score=0))
    assert closed == [{'end': 1, 'head': 1, 'score': 15, 'count': 1},
                      {'end': 2, 'head': 0, 'score': 28, 'count': 2}]


# ANCHORS

def test_anchor_word_and_key():
    assert model.anchor(1, 0x80000005, 3) == (0, 5, 3)
    assert model.anchor_word((0, 5, 3)) == 0x14003
    assert model.anchor_word((1, 0x7FFFFFFF, 0x3FFF)) == 0x3FFFFFFFFFFF
    anchors = [(1, 2, 0), (0, 9, 7), (0, 9, 2), (1, 1, 9)]
    assert sorted(anchors) == sorted(anchors, key=model.anchor_word)


# RECORDS

def test_record_layout():
    anchors = [(1, 0x1234, 7), (1, 0x7FFFFFFF, 0x3FFF)]
    found = {'head': 0, 'end': 1, 'score': -35, 'count': 2}
    assert model.chain_record(0xDEADBEEF, found, anchors) == [
        0x4802FFDDDEADBEEF, 0x7FFFFFFF00001234, 0x3FFF0007]
    assert model.end_record(0x01020304, 3, model.CAUSE_ERROR) == [0x8002000301020304]


def test_score_entry_and_slots():
    assert model.score_entry(40, 33, 0x155) == 0x9955
    assert model.score_entry(0, None, 7) == 0x0007

    arrival = [(0, 50 - t, 0) for t in range(40)]
    slots = model.store_slots(arrival)
    assert slots[:8] == [32, 33, 34, 35, 36, 37, 38, 39]
    assert slots[8] == 0


# CAUSES

def counted_lookups(bases, config, total, error_at=None):
    found = model.minimizers(bases, config['k'], config['w'])
    table = {}
    left = total
    for index, (q, h, strand) in enumerate(found):
        count = min(left, model.MAX_BUCKET)
        table[h] = ('found', [index << 8 | slot for slot in range(count)])
        left -= count
    assert left == 0 and len(table) == len(found)
    if error_at is not None:
        table[found[error_at][1]] = ('error', [])
    return table


@pytest.mark.parametrize('total, cause', [(1024, model.CAUSE_NORMAL), (1025, model.CAUSE_OVERFLOW)])
def test_overflow(total, cause):
    bases = random_bases(2, 400)
    result = model.map_read(5, bases, CONFIG, fixed_lookup(counted_lookups(bases, CONFIG, total)))
    assert result['anchors'] == total
    assert result['cause'] == cause
    assert result['records'][-1] == [0x8000000000000005 | cause << 48 | len(result['chains']) << 32]
    assert result['scored'] == (total if cause == model.CAUSE_NORMAL else 0)


def test_error_before_overflow():
    bases = random_bases(2, 400)
    table = counted_lookups(bases, CONFIG, 1100, error_at=60)
    result = model.map_read(6, bases, CONFIG, fixed_lookup(table))
    assert result['records'] == [[0x8002000000000006]]


def test_memory_record_and_rest():
    positions = [0x80000000 | 100 + slot for slot in range(40)]
    memory = {
        0x1000 + 5: (False, model.bucket_record(200, 0x2000, positions)),
        0x2000: (False, model.rest_block(positions[6:14])),
        0x2001: (False, model.rest_block(positions[14:22])),
        0x2002: (False, model.rest_block(positions[22:30])),
        0x2003: (False, model.rest_block(positions[30:38])),
    }
    assert model.memory_lookup(memory, 0x1000, 12, 0xABC005) == ('found', positions[:38])

    memory[0x2003] = (True, 0)
    assert model.memory_lookup(memory, 0x1000, 12, 0xABC005) == ('error', [])
    assert model.memory_lookup(memory, 0x1000, 12, 0xABC006) == ('empty', [])


def test_rest_bursts():
    assert model.rest_bursts(0x2000007F, 38) == [(0x2000007F, 1), (0x20000080, 3)]
    assert model.rest_bursts(0x2000007C, 38) == [(0x2000007C, 4)]
    assert model.rest_bursts(0x2000017E, 22) == [(0x2000017E, 2)]
    assert model.rest_bursts(0xFFFFFFFF, 20) == [(0xFFFFFFFF, 1), (0x100000000, 1)]
    assert model.rest_bursts(0x2000007F, 6) == []


def test_too_long_and_clamp():
    registers = dict(model.REGISTER_DEFAULTS)
    result = model.top_read(9, [0] * 16385, registers, {})
    assert result['records'] == [[0x8003000000000009]]

    registers[model.REG_SEED] = 20 | 0 << 8
    assert model.register_config(registers)['k'] == 16
    assert model.register_config(registers)['w'] == 1


# STREAM BEATS

def test_stream_beats():
    assert model.seq_headers(7, 300, CONFIG) == [0x00A7812C00000007, 0x0000282665F41388]
    assert model.base_beats([1, 2, 3]) == [0x39]
    assert model.base_beats([1, 2, 3], padding=(1 << 64) - 1) == [0xFFFFFFFFFFFFFFF9]
    assert len(model.base_beats([0] * 33)) == 2
