# Brubru-LL reference model

BLOCK_ENTRIES = 24
SKIP_INTERVAL = 16
SKIP_BLOCKS_SENT = 2
CODEWORD_BYTES = 99
GEN3 = 3
GEN2 = 2

TAG_DATA = 0b01
TAG_CONTROL = 0b10
TAG_MARKER = 0b00

DATA_MASK = (1 << 64) - 1


# GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1 and alpha = 0x02

FIELD_POLYNOMIAL = 0x11D

EXP = [0] * 510
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL
for _power in range(255, 510):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def alpha_power(exponent):
    return EXP[exponent % 255]


# RS(99,97) codewords of an FEC block

def data_byte(data, index):
    return (data >> (8 * index)) & 0xFF


def set_data_byte(data, index, value):
    shift = 8 * index
    return (data & ~(0xFF << shift) & DATA_MASK) | (value << shift)


def tag_bytes(entries):
    groups = []
    for group in range(6):
        value = 0
        for member in range(4):
            value |= entries[4 * group + member][0] << (2 * member)
        groups.append(value)
    return groups


def codeword_location(codeword, position):
    """Map a codeword byte to ('data', entry, byte) or ('tag', tag byte)."""
    if position < 96:
        return ("data", position // 4, codeword + 2 * (position % 4))
    return ("tag", codeword + 2 * (position - 96))


def codeword(entries, index):
    values = []
    for tag, data in entries:
        for byte in range(index, 8, 2):
            values.append(data_byte(data, byte))
    values.extend(tag_bytes(entries)[index::2])
    return values


def syndromes(values):
    s0 = 0
    s1 = 0
    for value in values:
        s0 ^= value
        s1 = gf_mul(s1, 2) ^ value
    return s0, s1


def locate(s0, s1):
    """Return ('clean' | 'corrected' | 'uncorrectable', position, value)."""
    if s0 == 0 and s1 == 0:
        return "clean", None, 0
    if s0 != 0 and s1 != 0:
        power = (LOG[s1] - LOG[s0]) % 255
        if power <= CODEWORD_BYTES - 1:
            return "corrected", CODEWORD_BYTES - 1 - power, s0
    return "uncorrectable", None, 0


def decode_codeword(values):
    return locate(*syndromes(values))


def check_block(entries):
    if len(entries) != BLOCK_ENTRIES:
        raise ValueError(f"an FEC block has {BLOCK_ENTRIES} entries, got {len(entries)}")


def encode_block(entries):
    """Fill the parity bytes 4 to 7 of E23."""
    check_block(entries)
    entries = list(entries)
    tag, data = entries[23]
    entries[23] = (tag, data & 0xFFFFFFFF)

    # Parity sits at codeword bytes 94 and 95, the coefficients of x^4 and x^3
    alpha3 = alpha_power(3)
    alpha4 = alpha_power(4)
    for index in (0, 1):
        r1, ralpha = syndromes(codeword(entries, index))
        high = gf_div(ralpha ^ gf_mul(r1, alpha3), alpha4 ^ alpha3)
        low = r1 ^ high
        tag, data = entries[23]
        data = set_data_byte(data, 4 + index, high)
        data = set_data_byte(data, 6 + index, low)
        entries[23] = (tag, data)
    return entries


def apply_error(entries, index, position, value):
    """XOR an error value into one byte of codeword index."""
    entries = list(entries)
    location = codeword_location(index, position)
    if location[0] == "data":
        entry, byte = location[1], location[2]
        tag, data = entries[entry]
        entries[entry] = (tag, data ^ (value << (8 * byte)))
    else:
        group = location[1]
        for member in range(4):
            entry = 4 * group + member
            tag, data = entries[entry]
            entries[entry] = (tag ^ ((value >> (2 * member)) & 0b11), data)
    return entries


def decode_block(entries):
    """Return the corrected entries and the status of each codeword."""
    check_block(entries)
    corrected = list(entries)
    statuses = []
    for index in (0, 1):
        status, position, value = decode_codeword(codeword(entries, index))
        statuses.append(status)
        if status == "corrected":
            corrected = apply_error(corrected, index, position, value)
    return corrected, statuses


# Scrambler: x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1

LFSR_START = 0x7FFFFF
LFSR_MASK = 0x7FFFFF
LFSR_PERIOD = (1 << 23) - 1


class Scrambler:
    def __init__(self, state=LFSR_START):
        self.state = state & LFSR_MASK

    def step(self):
        state = self.state
        output = (state >> 22) & 1
        feedback = ((state >> 22) ^ (state >> 20) ^ (state >> 15) ^ (state >> 7)
                    ^ (state >> 4) ^ (state >> 1)) & 1
        self.state = ((state << 1) | feedback) & LFSR_MASK
        return output

    def keystream(self, bits=64):
        value = 0
        for bit in range(bits):
            value |= self.step() << bit
        return value

    def scramble(self, data):
        return data ^ self.keystream(64)


# Ordered sets

OS_CODES = {
    "SYNC": 0xE1,
    "SLOS1": 0x4B,
    "SLOS2": 0x2D,
    "TS1": 0x1E,
    "TS2": 0x3C,
    "SKIP": 0x99,
    "SKIP_END": 0x78,
}


def bytes_to_data(values):
    data = 0
    for index, value in enumerate(values):
        data |= value << (8 * index)
    return data


def ordered_set(name, lane=0, seed=0):
    values = [OS_CODES[name]] * 8
    if name in ("TS1", "TS2"):
        values[1] = lane & 1
    if name == "SKIP_END":
        values[2] = seed & 0xFF
        values[3] = (seed >> 8) & 0xFF
        values[4] = (seed >> 16) & 0x7F
    return bytes_to_data(values)


def recognize(data):
    """Return (name, lane or seed) for an ordered set, or (None, None)."""
    values = [data_byte(data, index) for index in range(8)]
    for name, code in OS_CODES.items():
        if name == "SKIP_END":
            matches = sum(values[index] == code for index in (0, 1, 5, 6, 7))
            if matches >= 4:
                seed = values[2] | (values[3] << 8) | ((values[4] & 0x7F) << 16)
                return name, seed
            continue
        positions = (0, 2, 3, 4, 5, 6, 7) if name in ("TS1", "TS2") else range(8)
        if sum(values[index] == code for index in positions) >= 6:
            if name in ("TS1", "TS2"):
                return name, values[1] & 1
            return name, None
    return None, None


# Block framing and PHY words

def entries_per_block(rate):
    if rate == GEN3:
        return 2
    if rate == GEN2:
        return 1
    raise ValueError(f"unknown rate {rate}")


def data_bits(value, width):
    return [(value >> bit) & 1 for bit in range(width)]


def frame(entries, rate):
    """Turn entries into line bits, earliest first."""
    size = entries_per_block(rate)
    if len(entries) % size:
        raise ValueError(f"Gen {rate} needs a multiple of {size} entries")
    bits = []
    for start in range(0, len(entries), size):
        block = entries[start:start + size]
        for tag, _ in block:
            bits.extend(data_bits(tag, 2))
        for _, data in block:
            bits.extend(data_bits(data, 64))
    return bits


def deframe(bits, rate):
    size = entries_per_block(rate)
    block_bits = 66 * size
    entries = []
    for start in range(0, len(bits) - block_bits + 1, block_bits):
        block = bits[start:start + block_bits]
        for index in range(size):
            tag = block[2 * index] | (block[2 * index + 1] << 1)
            offset = 2 * size + 64 * index
            data = sum(bit << position for position, bit in enumerate(block[offset:offset + 64]))
            entries.append((tag, data))
    return entries


def header_valid(bits, rate):
    size = entries_per_block(rate)
    for index in range(size):
        tag = bits[2 * index] | (bits[2 * index + 1] << 1)
        if tag not in (TAG_DATA, TAG_CONTROL):
            return False
    return True


def to_words(bits):
    """Pack line bits into 32-bit words, padding the last word with zeros."""
    return [sum(bit << position for position, bit in enumerate(bits[start:start + 32]))
            for start in range(0, len(bits), 32)]


def from_words(words):
    bits = []
    for word in words:
        bits.extend(data_bits(word, 32))
    return bits


def ordered_set_block(name, rate, lane=0, seed=0):
    data = ordered_set(name, lane, seed)
    return [(TAG_CONTROL, data)] * entries_per_block(rate)


# Block lock

HEADER_LOCK_BLOCKS = 8
SYNC_SEARCH_BLOCKS = 16
SYNC_LOCK_MATCHES = 6


def block_bits(rate):
    return 66 * entries_per_block(rate)


def sync_block(bits, rate):
    """Return the polarity (True when inverted) of a SYNC that gives block lock, else None."""
    if len(bits) != block_bits(rate):
        raise ValueError(f"a Gen {rate} block is {block_bits(rate)} bits, got {len(bits)}")
    entries = deframe(bits, rate)
    first = entries[0][1]
    last = entries[-1][1]
    code = OS_CODES["SYNC"]
    for inverted, tag, value in ((False, TAG_CONTROL, code), (True, TAG_DATA, code ^ 0xFF)):
        if any(entry_tag != tag for entry_tag, _ in entries):
            continue
        if data_byte(first, 0) != value or data_byte(first, 1) != value:
            continue
        if sum(data_byte(last, index) == value for index in range(8)) >= SYNC_LOCK_MATCHES:
            return inverted
    return None


def align(bits, rate):
    """Return (offset, inverted, bits used) at block lock, or None if the bits run out first."""
    size = block_bits(rate)
    start = 0
    valid = 0
    searched = 0
    while start + size <= len(bits):
        block = bits[start:start + size]
        start += size

        # Slip on an invalid header or a search without a SYNC
        if not header_valid(block, rate):
            start += 1
            valid = 0
            searched = 0
            continue
        if valid < HEADER_LOCK_BLOCKS:
            valid += 1
            continue
        inverted = sync_block(block, rate)
        if inverted is not None:
            return (start - size) % size, inverted, start
        searched += 1
        if searched == SYNC_SEARCH_BLOCKS:
            start += 1
            valid = 0
            searched = 0
    return None


# Lane transmit and receive in the data state

def lane_transmit(fec_blocks, rate, skip_blocks=SKIP_BLOCKS_SENT):
    """Return the line entries for FEC blocks, with SKIP ordered sets and scrambling."""
    scrambler = Scrambler()
    line = []
    for number, block in enumerate(fec_blocks):
        check_block(block)
        if number % SKIP_INTERVAL == 0:
            for _ in range(skip_blocks):
                line.extend(ordered_set_block("SKIP", rate))
            line.extend(ordered_set_block("SKIP_END", rate, seed=scrambler.state))
        for tag, data in block:
            line.append((tag, scrambler.scramble(data)))
    return line


def lane_receive(line, rate):
    """Return the FEC blocks and the seed mismatch count from line entries."""
    size = entries_per_block(rate)
    scrambler = None
    disagreements = 0
    mismatches = 0
    blocks = []
    current = []
    index = 0
    while index < len(line):
        name, value = recognize(line[index][1])
        at_boundary = not current
        if at_boundary and name == "SKIP":
            index += size
            continue
        if at_boundary and name == "SKIP_END":
            if scrambler is None:
                scrambler = Scrambler(value)
            elif scrambler.state != value:
                mismatches += 1
                disagreements += 1
                if disagreements == 2:
                    scrambler = Scrambler(value)
                    disagreements = 0
            else:
                disagreements = 0
            index += size
            continue
        if scrambler is None:
            index += 1
            continue
        tag, data = line[index]
        current.append((tag, scrambler.scramble(data)))
        if len(current) == BLOCK_ENTRIES:
            blocks.append(current)
            current = []
        index += 1
    return blocks, mismatches


# Striping across a port

def idle_entry():
    return (TAG_CONTROL, 0)


def stripe_bonded(slots):
    """Fill block pairs from a sequence of port words, None for a slot with no word.

    Each block pair takes 47 items: 46 whole slots and the split E23 slot.
    Returns the unencoded blocks of lane A and lane B.
    """
    slots = list(slots)
    pair_items = 2 * (BLOCK_ENTRIES - 1) + 1
    if len(slots) % pair_items:
        raise ValueError(f"a bonded block pair takes {pair_items} slots")
    lane_a = []
    lane_b = []
    for start in range(0, len(slots), pair_items):
        items = slots[start:start + pair_items]
        block_a = []
        block_b = []
        for entry in range(BLOCK_ENTRIES - 1):
            for block, word in ((block_a, items[2 * entry]), (block_b, items[2 * entry + 1])):
                block.append(idle_entry() if word is None else (TAG_DATA, word))
        word = items[-1]
        if word is None:
            block_a.append(idle_entry())
            block_b.append(idle_entry())
        else:
            block_a.append((TAG_DATA, word & 0xFFFFFFFF))
            block_b.append((TAG_DATA, word >> 32))
        lane_a.append(block_a)
        lane_b.append(block_b)
    return lane_a, lane_b


def merge_bonded(lane_a, lane_b):
    """Return the port words from corrected block pairs, dropping control entries."""
    words = []
    for block_a, block_b in zip(lane_a, lane_b, strict=True):
        for entry in range(BLOCK_ENTRIES - 1):
            for tag, data in (block_a[entry], block_b[entry]):
                if tag == TAG_DATA:
                    words.append(data)
        tag_a, data_a = block_a[-1]
        tag_b, data_b = block_b[-1]
        if tag_a == TAG_DATA and tag_b == TAG_DATA:
            words.append((data_a & 0xFFFFFFFF) | ((data_b & 0xFFFFFFFF) << 32))
    return words


def stripe_single(slots):
    """Fill single-lane blocks, 23 slots each. E23 never carries payload."""
    slots = list(slots)
    block_items = BLOCK_ENTRIES - 1
    if len(slots) % block_items:
        raise ValueError(f"a single-lane block takes {block_items} slots")
    blocks = []
    for start in range(0, len(slots), block_items):
        block = [idle_entry() if word is None else (TAG_DATA, word)
                 for word in slots[start:start + block_items]]
        block.append(idle_entry())
        blocks.append(block)
    return blocks


def merge_single(blocks):
    words = []
    for block in blocks:
        words.extend(data for tag, data in block[:BLOCK_ENTRIES - 1] if tag == TAG_DATA)
    return words


def receive_port(lane_a, lane_b, reversed_lanes=False):
    """Decode both lanes' blocks and merge the pairs that both decoders accept."""
    if reversed_lanes:
        lane_a, lane_b = lane_b, lane_a
    words = []
    dropped = 0
    for block_a, block_b in zip(lane_a, lane_b, strict=True):
        corrected_a, status_a = decode_block(block_a)
        corrected_b, status_b = decode_block(block_b)
        if "uncorrectable" in status_a + status_b:
            dropped += 1
            continue
        words.extend(merge_bonded([corrected_a], [corrected_b]))
    return words, dropped
