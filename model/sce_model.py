MASK32 = 0xFFFFFFFF
MAX_LENGTH = 16384
MAX_ANCHORS = 1024
MAX_BUCKET = 38
WINDOW = 32
PAGE_BLOCKS = 128

CAUSE_NORMAL = 0
CAUSE_OVERFLOW = 1
CAUSE_ERROR = 2
CAUSE_TOO_LONG = 3

RECORD_CHAIN = 1
RECORD_END = 2

DEFAULT_CONFIG = {
    'k': 15,
    'w': 10,
    'max_dist': 5000,
    'band': 500,
    'max_skip': 25,
    'gap_scale': 38,
    'min_score': 40,
}

# REGISTER MAP
REG_SEED = 0x08
REG_CHAIN0 = 0x0C
REG_CHAIN1 = 0x10
REG_TABLE_BASE = 0x14
REG_BUCKET_BITS = 0x18

REGISTER_DEFAULTS = {
    REG_SEED: 0x00000A0F,
    REG_CHAIN0: 0x01F41388,
    REG_CHAIN1: 0x00282619,
    REG_TABLE_BASE: 0,
    REG_BUCKET_BITS: 24,
}


# BASES AND K-MERS

BASE_CODES = {'A': 0, 'C': 1, 'G': 2, 'T': 3}


def encode(text):
    return [BASE_CODES[letter] for letter in text]


def canonical(bases, q, k):
    forward = 0
    reverse = 0
    for j in range(q - k + 1, q + 1):
        forward = forward << 2 | bases[j]
    for j in range(q, q - k, -1):
        reverse = reverse << 2 | (3 - bases[j])
    if forward < reverse:
        return forward, 0
    if reverse < forward:
        return reverse, 1
    return None


def hash32(x):
    h = (~x + (x << 15)) & MASK32
    h ^= h >> 12
    h = (h + (h << 2)) & MASK32
    h ^= h >> 4
    h = (h + (h << 3) + (h << 11)) & MASK32
    h ^= h >> 16
    return h


# MINIMIZERS

def minimizers(bases, k, w):
    keys = {}
    for q in range(k - 1, len(bases)):
        code = canonical(bases, q, k)
        if code is not None:
            keys[q] = (hash32(code[0]), code[1])

    chosen = set()
    for end in range(k + w - 2, len(bases)):
        best = None
        for q in range(end - w + 1, end + 1):
            # Scanning oldest first with <= hands ties to the later k-mer.
            if q in keys and (best is None or keys[q][0] <= keys[best][0]):
                best = q
        if best is not None:
            chosen.add(best)

    return [(q, keys[q][0], keys[q][1]) for q in sorted(chosen)]


def bucket(h, bucket_bits):
    return h & ((1 << bucket_bits) - 1)


# INDEX RECORDS

def bucket_record(count, rest, positions):
    value = (count & 0xFF) | (rest & MASK32) << 32
    for slot, position in enumerate(positions[:6]):
        value |= (position & MASK32) << (64 + 32 * slot)
    return value


def rest_block(positions):
    value = 0
    for slot, position in enumerate(positions[:8]):
        value |= (position & MASK32) << (32 * slot)
    return value


def rest_blocks_needed(n):
    return 0 if n <= 6 else (n - 6 + 7) // 8


def rest_bursts(rest, n):
    # Bursts stay inside one 4 KB page of 128 blocks, so a list across a page boundary takes two.
    bursts = []
    block = rest
    left = rest_blocks_needed(n)
    while left:
        length = min(left, PAGE_BLOCKS - block % PAGE_BLOCKS)
        bursts.append((block, length))
        block += length
        left -= length
    return bursts


def memory_lookup(memory, table_base, bucket_bits, h):
    error, data = memory.get(table_base + bucket(h, bucket_bits), (False, 0))
    if error:
        return 'error', []
    n = min(data & 0xFF, MAX_BUCKET)
    if n == 0:
        return 'empty', []

    positions = [(data >> (64 + 32 * slot)) & MASK32 for slot in range(min(n, 6))]
    rest = (data >> 32) & MASK32
    for block in range(rest_blocks_needed(n)):
        error, data = memory.get(rest + block, (False, 0))
        if error:
            return 'error', []
        positions += [(data >> (32 * slot)) & MASK32 for slot in range(8)]
    return 'found', positions[:n]


# ANCHORS

def anchor(strand, position, q):
    return (strand ^ (position >> 31), position & 0x7FFFFFFF, q)


def anchor_word(item):
    strand, r, q = item
    return q | r << 14 | strand << 45


def query_y(item, length, k):
    strand, r, q = item
    return q if strand == 0 else length + k - 2 - q


# CHAINING

def lg8(dd):
    e = dd.bit_length() - 1
    return 8 * e + (((dd << 3) >> e) & 7)


def pen(dd, gap_scale):
    if dd == 0:
        return 0
    return (dd * gap_scale + 16 * lg8(dd)) >> 8


def gain(older, newer, length, config):
    if older[0] != newer[0]:
        return None
    k = config['k']
    dr = newer[1] - older[1]
    dq = query_y(newer, length, k) - query_y(older, length, k)
    dd = abs(dr - dq)
    if not (0 < dr <= config['max_dist'] and 0 < dq <= config['max_dist'] and dd <= config['band']):
        return None
    return min(dq, dr, k) - pen(dd, config['gap_scale'])


def chain(anchors, length, config):
    scores = []
    links = []
    for i in range(len(anchors)):
        best = config['k']
        link = None
        skips = 0
        marked = set()
        for j in range(i - 1, max(0, i - WINDOW) - 1, -1):
            step = gain(anchors[j], anchors[i], length, config)
            if step is None:
                continue
            candidate = scores[j] + step
            if candidate > best:
                best = candidate
                link = j
                if skips > 0:
                    skips -= 1
            elif j in marked:
                skips += 1
                if skips > config['max_skip']:
                    break
            if links[j] is not None:
                marked.add(links[j])
        scores.append(best)
        links.append(link)
    return scores, links


def score_entry(i, link, slot):
    entry = slot & 0x3FF
    if link is not None:
        entry |= 1 << 15 | (i - link - 1) << 10
    return entry


def store_slots(arrival):
    stored = []
    for start in range(0, len(arrival), WINDOW):
        stored += sorted(arrival[start:start + WINDOW])
    return sorted(range(len(stored)), key=lambda slot: (stored[slot], slot))


# BACKTRACKING

def signed16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def backtrack(anchors, links, length, config):
    claims = {}
    closed = []
    for i in range(len(anchors) - 1, -1, -1):
        open_chain = claims.pop(i, None)
        if open_chain is None:
            open_chain = {'end': i, 'head': i, 'score': config['k'], 'count': 1}
        else:
            step = gain(anchors[i], anchors[open_chain['head']], length, config)
            open_chain['score'] = signed16(open_chain['score'] + step)
            open_chain['count'] += 1
            open_chain['head'] = i

        link = links[i]
        if link is None:
            closed.append(open_chain)
        elif link not in claims:
            claims[link] = open_chain
        elif open_chain['score'] > claims[link]['score']:
            closed.append(claims[link])
            claims[link] = open_chain
        else:
            closed.append(open_chain)
    return closed


# RECORDS

def chain_record(read_id, found, anchors):
    head = anchors[found['head']]
    end = anchors[found['end']]
    return [
        read_id | (found['score'] & 0xFFFF) << 32 | found['count'] << 48 | head[0] << 59
        | RECORD_CHAIN << 62,
        head[1] | end[1] << 32,
        head[2] | end[2] << 16,
    ]


def end_record(read_id, count, cause):
    return [read_id | count << 32 | cause << 48 | RECORD_END << 62]


# READS

def map_read(read_id, bases, config, lookup):
    k = config['k']
    found = minimizers(bases, k, config['w'])
    anchors = []
    error = False
    for q, h, strand in found:
        status, positions = lookup(h)
        if status == 'error':
            error = True
        else:
            anchors += [anchor(strand, position, q) for position in positions]

    result = {'minimizers': len(found), 'lookups': [h for q, h, strand in found],
              'anchors': len(anchors), 'scored': 0, 'chains': []}
    if error or len(anchors) > MAX_ANCHORS:
        result['cause'] = CAUSE_ERROR if error else CAUSE_OVERFLOW
        result['records'] = [end_record(read_id, 0, result['cause'])]
        return result

    anchors.sort()
    scores, links = chain(anchors, len(bases), config)
    closed = backtrack(anchors, links, len(bases), config)
    sent = [item for item in closed if item['score'] >= config['min_score']]
    result.update(cause=CAUSE_NORMAL, scored=len(anchors), chains=sent, sorted=anchors,
                  scores=scores, links=links)
    result['records'] = [chain_record(read_id, item, anchors) for item in sent]
    result['records'].append(end_record(read_id, len(sent), CAUSE_NORMAL))
    return result


def register_config(registers):
    seed = registers[REG_SEED]
    chain0 = registers[REG_CHAIN0]
    chain1 = registers[REG_CHAIN1]
    return {
        'k': min(max(seed & 0x1F, 1), 16),
        'w': min(max((seed >> 8) & 0x1F, 1), 16),
        'max_dist': chain0 & 0xFFFF,
        'band': (chain0 >> 16) & 0x3FF,
        'max_skip': chain1 & 0x3F,
        'gap_scale': (chain1 >> 8) & 0xFF,
        'min_score': (chain1 >> 16) & 0x7FFF,
    }


def top_read(read_id, bases, registers, memory):
    if len(bases) > MAX_LENGTH:
        return {'minimizers': 0, 'lookups': [], 'anchors': 0, 'scored': 0, 'chains': [],
                'cause': CAUSE_TOO_LONG, 'records': [end_record(read_id, 0, CAUSE_TOO_LONG)]}

    table_base = registers[REG_TABLE_BASE]
    bucket_bits = registers[REG_BUCKET_BITS] & 0x1F
    return map_read(read_id, bases, register_config(registers),
                    lambda h: memory_lookup(memory, table_base, bucket_bits, h))


# STREAM BEATS

def base_beats(bases, padding=0):
    beats = []
    for start in range(0, len(bases), 32):
        word = 0
        for offset, base in enumerate(bases[start:start + 32]):
            word |= base << (2 * offset)
        used = min(32, len(bases) - start)
        if used < 32:
            word |= (padding << (2 * used)) & ((1 << 64) - (1 << (2 * used)))
        beats.append(word)
    return beats


def read_header(read_id, length):
    return read_id | length << 32


def seq_headers(read_id, length, config):
    return [
        read_id | length << 32 | config['k'] << 47 | config['w'] << 52,
        config['max_dist'] | config['band'] << 16 | config['max_skip'] << 26
        | config['gap_scale'] << 32 | config['min_score'] << 40,
    ]
