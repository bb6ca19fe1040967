# Paternoster-SVU reference model

import math

SYNC = 0xA5
OP_LOAD, OP_GATE, OP_STORE = 1, 2, 3
ST_RESET, ST_LOAD_DONE, ST_GATE_DONE, ST_STORE_DONE = 0x01, 0x10, 0x20, 0x30
ST_ERROR = 0xE0
ERR_HEADER, ERR_OPCODE, ERR_TARGETS, ERR_LENGTH = 1, 2, 3, 4

CHUNK_WORDS = 8192
CHUNK_BITS = 13
LANES = 8
LOAD_BEATS = 1024
UNITARY_ENTRIES = 16
WORD_MASK = 0xFFFF_FFFF
ACC_LIMIT = 1 << 33
PART_MIN, PART_MAX = -32768, 32767


# Words and beats

def header_word(opcode, t0=0, t1=0, reserved=0, sync=SYNC, check=None):
    word = (sync & 0xFF) << 24
    word |= (opcode & 0xF) << 20
    word |= (t0 & 0xF) << 16
    word |= (t1 & 0xF) << 12
    word |= (reserved & 0xF) << 8
    if check is None:
        check = (word >> 24) ^ (word >> 16 & 0xFF) ^ (word >> 8 & 0xFF) ^ 0x5A
    return word | (check & 0xFF)


def beat(words):
    words = list(words)
    if len(words) != LANES:
        raise ValueError(f"a beat holds {LANES} words, got {len(words)}")
    data = 0
    for index, word in enumerate(words):
        data |= (word & WORD_MASK) << (32 * index)
    return data


def beat_words(data):
    return [data >> (32 * index) & WORD_MASK for index in range(LANES)]


def header_beat(word):
    return beat([word] + [0] * (LANES - 1))


# Packets

def load_packet(chunk):
    if len(chunk) != CHUNK_WORDS or None in chunk:
        raise ValueError("a LOAD needs a fully defined chunk of 8192 words")
    packet = [(False, header_beat(header_word(OP_LOAD)))]
    for k in range(LOAD_BEATS):
        packet.append((k == LOAD_BEATS - 1, beat(chunk[LANES * k:LANES * k + LANES])))
    return packet


def gate_packet(t0, t1, unitary):
    if len(unitary) != UNITARY_ENTRIES:
        raise ValueError("a unitary has 16 entries")
    return [
        (False, header_beat(header_word(OP_GATE, t0, t1))),
        (False, beat(unitary[0:8])),
        (True, beat(unitary[8:16])),
    ]


def store_packet():
    return [(True, header_beat(header_word(OP_STORE)))]


def chunk_to_store_beats(chunk):
    beats = []
    for k in range(LOAD_BEATS):
        words = chunk[LANES * k:LANES * k + LANES]
        beats.append(None if None in words else beat(words))
    return beats


# Fixed-point helpers

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_word(word):
    return signed16(word >> 16), signed16(word)


def pack_word(real, imag):
    return (real & 0xFFFF) << 16 | (imag & 0xFFFF)


def saturate16(value):
    return max(PART_MIN, min(PART_MAX, value))


def to_fixed(value, frac_bits):
    scaled = value * (1 << frac_bits)
    magnitude = math.floor(abs(scaled) + 0.5)
    return saturate16(-magnitude if scaled < 0 else magnitude)


def complex_to_word(re, im, frac_bits):
    return pack_word(to_fixed(re, frac_bits), to_fixed(im, frac_bits))


def word_to_complex(word, frac_bits):
    real, imag = split_word(word)
    return complex(real, imag) / (1 << frac_bits)


def unitary_from_complex(matrix4x4):
    rows = list(matrix4x4)
    if len(rows) != 4 or any(len(row) != 4 for row in rows):
        raise ValueError("a unitary is a 4x4 matrix")
    entries = []
    for row in rows:
        for value in row:
            value = complex(value)
            entries.append(complex_to_word(value.real, value.imag, 14))
    return entries


# Gate arithmetic

def round_accumulator(acc):
    # Wrap to 34 bits as the hardware does. Only entries of -2 - 2i, which no unitary has, reach 2**33.
    acc = ((acc + ACC_LIMIT) % (2 * ACC_LIMIT)) - ACC_LIMIT
    return saturate16((acc + (1 << 13) - (1 if acc < 0 else 0)) >> 14)


def multiply_row(row, inputs):
    real = 0
    imag = 0
    for entry, amplitude in zip(row, inputs):
        entry_real, entry_imag = split_word(entry)
        amp_real, amp_imag = split_word(amplitude)
        real += entry_real * amp_real - entry_imag * amp_imag
        imag += entry_real * amp_imag + entry_imag * amp_real
    return pack_word(round_accumulator(real), round_accumulator(imag))


def check_targets(t0, t1):
    if t0 == t1 or not 0 <= t0 < CHUNK_BITS or not 0 <= t1 < CHUNK_BITS:
        raise ValueError(f"illegal targets ({t0}, {t1})")


def tile_indices(base, t0, t1):
    return [base | (c & 1) << t0 | (c >> 1) << t1 for c in range(4)]


def apply_gate(chunk, t0, t1, unitary):
    check_targets(t0, t1)
    if len(chunk) != CHUNK_WORDS or len(unitary) != UNITARY_ENTRIES:
        raise ValueError("apply_gate needs 8192 amplitudes and 16 unitary entries")
    rows = [list(unitary[4 * r:4 * r + 4]) for r in range(4)]
    result = list(chunk)

    # Compute every tile directly. SPLIT and QUAD passes only decide which lane computes a tile, so the
    # result does not depend on the pass kind that runs the gate.
    for base in range(CHUNK_WORDS):
        if base >> t0 & 1 or base >> t1 & 1:
            continue
        slots = tile_indices(base, t0, t1)
        inputs = [chunk[index] for index in slots]
        if None in inputs:
            for index in slots:
                result[index] = None
            continue
        for r, index in enumerate(slots):
            result[index] = multiply_row(rows[r], inputs)
    return result


# Cluster at packet level

class Cluster:

    def __init__(self, chunk=None):
        if chunk is None:
            self.chunk = [None] * CHUNK_WORDS
        elif len(chunk) == CHUNK_WORDS:
            self.chunk = list(chunk)
        else:
            raise ValueError("a chunk has 8192 words")
        self.status = []
        self.stores = []
        self.state = "header"
        self.count = 0
        self.targets = (0, 0)
        self.unitary = []

    def reset(self, keep_chunk=None):
        # Drop the chunk when the reset cuts a LOAD. After a GATE the pass may still be running in the
        # hardware, so the caller passes keep_chunk=False where that matters.
        if keep_chunk is None:
            keep_chunk = self.state != "load"
        if not keep_chunk:
            self.chunk = [None] * CHUNK_WORDS
        self.state = "header"
        self.count = 0
        self.unitary = []
        self.status.append(ST_RESET)

    def feed(self, beats):
        handlers = {
            "header": self.take_header,
            "load": self.take_load,
            "gate": self.take_gate,
            "discard": self.take_discard,
        }
        for last, data in beats:
            handlers[self.state](bool(last), data)

    def report_error(self, code, last):
        self.status.append(ST_ERROR | code)
        self.state = "header" if last else "discard"

    def take_header(self, last, data):
        word = data & WORD_MASK
        sync = word >> 24
        opcode = word >> 20 & 0xF
        t0 = word >> 16 & 0xF
        t1 = word >> 12 & 0xF
        reserved = word >> 8 & 0xF
        check = sync ^ (word >> 16 & 0xFF) ^ (word >> 8 & 0xFF) ^ 0x5A

        # Check in code order, so the lowest code wins
        if sync != SYNC or reserved != 0 or check != word & 0xFF:
            self.report_error(ERR_HEADER, last)
        elif opcode not in (OP_LOAD, OP_GATE, OP_STORE):
            self.report_error(ERR_OPCODE, last)
        elif opcode == OP_GATE and (t0 == t1 or t0 >= CHUNK_BITS or t1 >= CHUNK_BITS):
            self.report_error(ERR_TARGETS, last)
        elif opcode == OP_STORE:
            self.run_store(last)
        elif last:
            self.report_error(ERR_LENGTH, last)
        elif opcode == OP_LOAD:
            self.state = "load"
            self.count = 0
        else:
            self.state = "gate"
            self.targets = (t0, t1)
            self.unitary = []

    def run_store(self, last):
        if not last:
            self.report_error(ERR_LENGTH, last)
            return
        self.stores.append(chunk_to_store_beats(self.chunk))
        self.status.append(ST_STORE_DONE)

    def take_load(self, last, data):
        for lane, word in enumerate(beat_words(data)):
            self.chunk[LANES * self.count + lane] = word
        self.count += 1

        # Abort on an early ld_last
        if self.count < LOAD_BEATS:
            if last:
                self.chunk = [None] * CHUNK_WORDS
                self.report_error(ERR_LENGTH, last)
            return

        # Keep the data when only the final ld_last is missing
        if last:
            self.status.append(ST_LOAD_DONE)
            self.state = "header"
        else:
            self.report_error(ERR_LENGTH, last)

    def take_gate(self, last, data):
        self.unitary.extend(beat_words(data))
        if len(self.unitary) < UNITARY_ENTRIES:
            if last:
                self.report_error(ERR_LENGTH, last)
            return
        if not last:
            self.report_error(ERR_LENGTH, last)
            return
        self.chunk = apply_gate(self.chunk, self.targets[0], self.targets[1], self.unitary)
        self.status.append(ST_GATE_DONE)
        self.state = "header"

    def take_discard(self, last, data):
        if last:
            self.state = "header"
