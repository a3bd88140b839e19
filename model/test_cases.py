import os

import pytest

import sce_model as model

CASES = os.environ.get('SCE_CASES', os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                 '..', 'tests', 'cases'))
MASK64 = (1 << 64) - 1


def case_folders(level):
    folder = os.path.join(CASES, level)
    return sorted(os.listdir(folder)) if os.path.isdir(folder) else []


def read_hex(path, present_bit=None):
    entries = []
    with open(path) as source:
        for line in source:
            text = line.split('//')[0].strip()
            if not text:
                continue
            value = int(text, 16)
            if present_bit is not None and not value >> present_bit & 1:
                break
            entries.append(value)
    return entries


def unpack_bases(beats, length):
    return [beats[j // 32] >> (2 * (j % 32)) & 3 for j in range(length)]


def expected_beats(records):
    return [1 << 65 | (beat == len(record) - 1) << 64 | data
            for record in records for beat, data in enumerate(record)]


# PARTITION CASES

def parse_seq(entries):
    reads = []
    position = 0
    while position < len(entries):
        first, second = entries[position:position + 2]
        assert first >> 66 & 1 and second >> 66 & 1
        header = first & MASK64
        length = header >> 32 & 0x7FFF
        config = {
            'k': header >> 47 & 0x1F,
            'w': header >> 52 & 0x1F,
            'max_dist': second & 0xFFFF,
            'band': second >> 16 & 0x3FF,
            'max_skip': second >> 26 & 0x3F,
            'gap_scale': second >> 32 & 0xFF,
            'min_score': second >> 40 & 0x7FFF,
        }
        count = (length + 31) // 32
        body = entries[position + 2:position + 2 + count]
        assert not any(beat >> 66 & 1 for beat in body)
        last = [beat >> 65 & 1 for beat in [second] + body]
        assert last == [0] * count + [1]
        reads.append((header & model.MASK32, unpack_bases([beat & MASK64 for beat in body], length), config))
        position += 2 + count
    return reads


def part_lookup(folder, bucket_bits):
    positions = read_hex(os.path.join(folder, 'positions.hex'))
    table = {}
    for entry in read_hex(os.path.join(folder, 'buckets.hex'), 63):
        start = entry & 0xFFFFFF
        count = entry >> 24 & 0xFF
        assert count <= model.MAX_BUCKET
        if entry >> 62 & 1:
            table[entry >> 32 & 0xFFFFFF] = ('error', [])
        else:
            table[entry >> 32 & 0xFFFFFF] = ('found', positions[start:start + count])
    return lambda h: table.get(model.bucket(h, bucket_bits), ('empty', []))


@pytest.mark.parametrize('name', case_folders('part'))
def test_part_case(name):
    folder = os.path.join(CASES, 'part', name)
    for suffix in ('', '2'):
        if not os.path.exists(os.path.join(folder, 'seq%s.hex' % suffix)):
            continue
        params = read_hex(os.path.join(folder, 'params%s.hex' % suffix))
        lookup = part_lookup(folder, params[0])
        reads = parse_seq(read_hex(os.path.join(folder, 'seq%s.hex' % suffix), 67))
        results = [model.map_read(read_id, bases, config, lookup) for read_id, bases, config in reads]
        records = [record for result in results for record in result['records']]

        assert read_hex(os.path.join(folder, 'expect%s.hex' % suffix), 65) == expected_beats(records)
        assert params[1:] == [len(reads), sum(result['scored'] for result in results), len(records)]


# TOP CASES

def parse_reads(entries):
    reads = []
    position = 0
    while position < len(entries):
        header = entries[position] & MASK64
        length = header >> 32 & 0xFFFFFF
        count = (length + 31) // 32
        body = entries[position + 1:position + 1 + count]
        last = [beat >> 64 & 1 for beat in entries[position:position + 1 + count]]
        assert last == [0] * count + [1]
        reads.append((header & model.MASK32, unpack_bases([beat & MASK64 for beat in body], length)))
        position += 1 + count
    return reads


@pytest.mark.parametrize('name', case_folders('top'))
def test_top_case(name):
    folder = os.path.join(CASES, 'top', name)
    memory = {}
    for entry in read_hex(os.path.join(folder, 'memory.hex'), 295):
        memory[entry >> 256 & ((1 << 38) - 1)] = (bool(entry >> 294 & 1), entry & ((1 << 256) - 1))
    entries = read_hex(os.path.join(folder, 'regs.hex'), 63)
    assert all(entry >> 48 & 0x7FFF == 0 for entry in entries)
    writes = [(entry >> 40 & 0xFF, entry >> 32 & 0xFF, entry & model.MASK32) for entry in entries]

    for suffix in ('', '2'):
        if not os.path.exists(os.path.join(folder, 'reads%s.hex' % suffix)):
            continue
        records = []
        scored = 0
        anchors = 0
        accesses = 0
        lookups = 0
        reads = parse_reads(read_hex(os.path.join(folder, 'reads%s.hex' % suffix), 65))
        for number, (read_id, bases) in enumerate(reads):
            registers = dict(model.REGISTER_DEFAULTS)
            registers.update({address: data for before, address, data in writes if before <= number})
            result = model.top_read(read_id, bases, registers, memory)
            records += result['records']
            scored += result['scored']
            anchors += result['anchors']
            lookups += result['minimizers']
            for h in result['lookups']:
                block = registers[model.REG_TABLE_BASE] + model.bucket(h, registers[model.REG_BUCKET_BITS] & 0x1F)
                record = memory.get(block, (False, 0))[1]
                n = min(record & 0xFF, model.MAX_BUCKET)
                accesses += (n > 0) + len(model.rest_bursts(record >> 32 & model.MASK32, n))

        params = read_hex(os.path.join(folder, 'params%s.hex' % suffix))
        assert read_hex(os.path.join(folder, 'expect%s.hex' % suffix), 65) == expected_beats(records)
        assert params == [len(reads), scored, round(100 * anchors / max(accesses, 1)),
                          round(100 * anchors / max(lookups, 1)), accesses, lookups]
