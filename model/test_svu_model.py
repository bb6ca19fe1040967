# Reference model self-tests

import cmath
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import svu_model as svu

ONE = 0x4000_0000
HALF = 0x2000_0000
TARGET_PAIRS = [(3, 4), (4, 3), (5, 11), (12, 7), (0, 6), (9, 2), (0, 1), (2, 1), (0, 12)]
LANE_SELECT_PAIRS = [(0, 1), (1, 0), (0, 2), (2, 0), (1, 2), (2, 1)]


def random_chunk(seed):
    rng = random.Random(seed)
    return [rng.getrandbits(32) for _ in range(svu.CHUNK_WORDS)]


def permutation_unitary(mapping):
    # Build U with out[r] = in[mapping[r]]
    unitary = [0] * 16
    for r, c in enumerate(mapping):
        unitary[4 * r + c] = ONE
    return unitary


def diagonal_unitary(entry):
    unitary = [0] * 16
    for r in range(4):
        unitary[5 * r] = entry
    return unitary


def random_unitary(seed):
    # Use a Hadamard pair with random phases, so that every entry is 0.5 in magnitude
    rng = random.Random(seed)
    signs = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
    phases = [cmath.exp(1j * rng.uniform(0, 2 * cmath.pi)) for _ in range(4)]
    return svu.unitary_from_complex([[0.5 * sign * phases[r] for sign in signs[r]] for r in range(4)])


def tile_chunk(values):
    chunk = [0] * svu.CHUNK_WORDS
    chunk[0:len(values)] = values
    return chunk


def swap_bits(index, first, second):
    if (index >> first & 1) != (index >> second & 1):
        index ^= 1 << first | 1 << second
    return index


def fed(*packets, chunk=None):
    cluster = svu.Cluster(chunk)
    for packet in packets:
        cluster.feed(packet)
    return cluster


def bad_header(last=True, **fields):
    return [(last, svu.header_beat(svu.header_word(**fields)))]


# Formats

def test_header_check_byte():
    assert svu.header_word(svu.OP_LOAD) == 0xA510_00EF
    assert svu.header_word(svu.OP_GATE, 2, 3) == 0xA522_30ED
    assert svu.header_word(svu.OP_STORE) == 0xA530_00CF


def test_beat_word_order():
    data = svu.beat([0x1000_0000 + w for w in range(8)])
    for w in range(8):
        assert data >> (32 * w) & svu.WORD_MASK == 0x1000_0000 + w
    assert svu.beat_words(data) == [0x1000_0000 + w for w in range(8)]


def test_load_store_mapping():
    chunk = random_chunk(1)
    cluster = fed(svu.load_packet(chunk), svu.store_packet())
    assert cluster.status == [svu.ST_LOAD_DONE, svu.ST_STORE_DONE]
    assert cluster.chunk == chunk
    beats = cluster.stores[0]
    assert len(beats) == 1024
    for k in (0, 1, 517, 1023):
        for lane in range(8):
            assert beats[k] >> (32 * lane) & svu.WORD_MASK == chunk[8 * k + lane]


def test_complex_to_word():
    assert svu.complex_to_word(1.0, -1.0, 15) == 0x7FFF_8000
    assert svu.complex_to_word(0.7071067811865476, -0.7071067811865476, 14) == 0x2D41_D2BF
    assert svu.complex_to_word(2.5 / 32768, -2.5 / 32768, 15) == 0x0003_FFFD
    assert svu.unitary_from_complex([[2 + 2j, -2, 0, 1], [0] * 4, [0] * 4, [0] * 4])[0:4] == [
        0x7FFF_7FFF, 0x8000_0000, 0, ONE]


# Gate arithmetic

def test_identity_gate():
    chunk = random_chunk(2)
    identity = permutation_unitary([0, 1, 2, 3])
    for t0, t1 in TARGET_PAIRS + LANE_SELECT_PAIRS:
        assert svu.apply_gate(chunk, t0, t1, identity) == chunk, (t0, t1)


def test_pauli_x_and_swap_permute():
    chunk = random_chunk(3)
    flip_slot0 = permutation_unitary([1, 0, 3, 2])
    flip_slot1 = permutation_unitary([2, 3, 0, 1])
    swap = permutation_unitary([0, 2, 1, 3])
    for t0, t1 in TARGET_PAIRS + LANE_SELECT_PAIRS:
        result = svu.apply_gate(chunk, t0, t1, flip_slot0)
        assert result == [chunk[i ^ 1 << t0] for i in range(svu.CHUNK_WORDS)], (t0, t1)
        result = svu.apply_gate(chunk, t0, t1, flip_slot1)
        assert result == [chunk[i ^ 1 << t1] for i in range(svu.CHUNK_WORDS)], (t0, t1)
        result = svu.apply_gate(chunk, t0, t1, swap)
        assert result == [chunk[swap_bits(i, t0, t1)] for i in range(svu.CHUNK_WORDS)], (t0, t1)


def test_cnot_slot_order():
    chunk = random_chunk(4)
    cnot = permutation_unitary([0, 3, 2, 1])
    forward = svu.apply_gate(chunk, 2, 3, cnot)
    backward = svu.apply_gate(chunk, 3, 2, cnot)
    assert forward == [chunk[i ^ 8] if i & 4 else chunk[i] for i in range(svu.CHUNK_WORDS)]
    assert backward == [chunk[i ^ 4] if i & 8 else chunk[i] for i in range(svu.CHUNK_WORDS)]
    assert forward != backward

    # Check the packet path gives the same order
    cluster = fed(svu.load_packet(chunk), svu.gate_packet(2, 3, cnot))
    assert cluster.chunk == forward
    cluster = fed(svu.load_packet(chunk), svu.gate_packet(3, 2, cnot))
    assert cluster.chunk == backward


def test_complex_row_by_hand():
    # Row (0.5 + 0.25i, -0.25, 0.5i, 1 - 1i) on (0.5, 0.5i, 0.25 - 0.25i, 0.0625) gives 0.4375 + 0.0625i
    unitary = [0x2000_1000, 0xF000_0000, 0x0000_2000, 0x4000_C000] + [0] * 12
    inputs = [0x4000_0000, 0x0000_4000, 0x2000_E000, 0x0800_0000]
    result = svu.apply_gate(tile_chunk(inputs), 0, 1, unitary)
    assert result[0:4] == [0x3800_0800, 0, 0, 0]


def test_rounding_ties_away_from_zero():
    for acc, expected in [(8191, 0), (8192, 1), (-8191, 0), (-8192, -1), (24575, 1), (24576, 2),
                          (-24575, -1), (-24576, -2), (-24577, -2), (40960, 3), (-40960, -3)]:
        assert svu.round_accumulator(acc) == expected, acc

    # Halve a tile: 0.5 x (1 + 3i) = 0.5 + 1.5i rounds to 1 + 2i
    inputs = [0x0001_0003, 0xFFFF_FFFD, 0x0002_FFFF, 0xFFFE_0005]
    result = svu.apply_gate(tile_chunk(inputs), 0, 1, diagonal_unitary(HALF))
    assert result[0:4] == [0x0001_0002, 0xFFFF_FFFE, 0x0001_FFFF, 0xFFFF_0003]

    # Multiply by 0.5i: (3 + 1i) x 0.5i = -0.5 + 1.5i rounds to -1 + 2i
    result = svu.apply_gate(tile_chunk([0x0003_0001]), 0, 1, diagonal_unitary(0x0000_2000))
    assert result[0] == 0xFFFF_0002


def test_saturation():
    # Negate -1 - 1i, which gives +1 + 1i and saturates
    inputs = [0x8000_8000, 0x7FFF_7FFF, 0x8000_7FFF, 0x0001_8000]
    result = svu.apply_gate(tile_chunk(inputs), 0, 1, diagonal_unitary(0xC000_0000))
    assert result[0:4] == [0x7FFF_7FFF, 0x8001_8001, 0x7FFF_8001, 0xFFFF_7FFF]

    # Scale -1.0 by 1.99994, which gives -65534 before saturation
    result = svu.apply_gate(tile_chunk([0x8000_0000]), 0, 1, diagonal_unitary(0x7FFF_0000))
    assert result[0] == 0x8000_0000

    # Sum four halves in one row
    unitary = [ONE] * 4 + [0] * 12
    result = svu.apply_gate(tile_chunk([0x4000_C000] * 4), 0, 1, unitary)
    assert result[0] == 0x7FFF_8000


def test_accumulator_corner():
    # Wrap the one sum of 2**33 to -2**33, which saturates negative
    unitary = [0x8000_8000] * 4 + [0] * 12
    result = svu.apply_gate(tile_chunk([0x8000_8000] * 4), 0, 1, unitary)
    assert result[0] == 0x0000_8000

    # Accept the largest sum that fits: imag 2**33 - 2**15 saturates, real 2**15 rounds to 2
    unitary = [0x8000_8000] * 3 + [0x8000_8001] + [0] * 12
    result = svu.apply_gate(tile_chunk([0x8000_8000] * 4), 0, 1, unitary)
    assert result[0] == 0x0002_7FFF


def test_random_gates_through_packets():
    chunk = random_chunk(5)
    expected = chunk
    packets = [svu.load_packet(chunk)]
    for seed, (t0, t1) in enumerate(TARGET_PAIRS):
        unitary = random_unitary(seed)
        expected = svu.apply_gate(expected, t0, t1, unitary)
        packets.append(svu.gate_packet(t0, t1, unitary))
    packets.append(svu.store_packet())
    cluster = fed(*packets)
    assert cluster.status == [svu.ST_LOAD_DONE] + [svu.ST_GATE_DONE] * len(TARGET_PAIRS) + [svu.ST_STORE_DONE]
    assert cluster.stores == [svu.chunk_to_store_beats(expected)]
    assert expected != chunk


def test_quad_tiles():
    # Rebuild each result from the lanes of its quad: position p = {lane bit t1, lane bit t0} holds component p
    chunk = random_chunk(16)
    for seed, (t0, t1) in enumerate(LANE_SELECT_PAIRS):
        unitary = random_unitary(100 + seed)
        result = svu.apply_gate(chunk, t0, t1, unitary)
        for lane in range(svu.LANES):
            position = (lane >> t0 & 1) | (lane >> t1 & 1) << 1
            base = lane & ~(1 << t0 | 1 << t1)
            members = [base | (c & 1) << t0 | (c >> 1) << t1 for c in range(4)]
            for local in (0, 1, 2, 3, 517, 1023):
                inputs = [chunk[svu.LANES * local + member] for member in members]
                expected = svu.multiply_row(unitary[4 * position:4 * position + 4], inputs)
                assert result[svu.LANES * local + lane] == expected, (t0, t1, lane, local)


def test_lane_select_gates_back_to_back():
    # Expect one GATE done word for each gate on two lane-select bits, whatever its pass
    chunk = random_chunk(17)
    expected = chunk
    packets = [svu.load_packet(chunk)]
    for seed, (t0, t1) in enumerate(LANE_SELECT_PAIRS):
        unitary = random_unitary(200 + seed)
        expected = svu.apply_gate(expected, t0, t1, unitary)
        packets.append(svu.gate_packet(t0, t1, unitary))
    packets.append(svu.store_packet())
    cluster = fed(*packets)
    assert cluster.status == [svu.ST_LOAD_DONE] + [svu.ST_GATE_DONE] * 6 + [svu.ST_STORE_DONE]
    assert cluster.stores == [svu.chunk_to_store_beats(expected)]

    # Check that the two orders of one pair differ, as slot bit 0 follows the first target
    cnot = permutation_unitary([0, 3, 2, 1])
    for t0, t1 in LANE_SELECT_PAIRS:
        result = svu.apply_gate(chunk, t0, t1, cnot)
        assert result == [chunk[i ^ 1 << t1] if i >> t0 & 1 else chunk[i] for i in range(svu.CHUNK_WORDS)]


# Decoder errors

def test_header_errors():
    word = svu.header_word(svu.OP_STORE)
    cases = [
        bad_header(opcode=svu.OP_STORE, sync=0x5A),
        bad_header(opcode=svu.OP_STORE, check=(word ^ 1) & 0xFF),
        bad_header(opcode=svu.OP_STORE, reserved=8),
        [(True, 0)],
        [(True, 1 << 255)],
    ]
    for packet in cases:
        cluster = fed(packet, svu.store_packet())
        assert cluster.status == [0xE1, svu.ST_STORE_DONE], packet
        assert len(cluster.stores) == 1


def test_opcode_errors():
    for opcode in (0, 4, 7, 15):
        cluster = fed(bad_header(opcode=opcode), svu.store_packet())
        assert cluster.status == [0xE2, svu.ST_STORE_DONE], opcode


def test_target_errors():
    chunk = random_chunk(6)
    unitary = random_unitary(6)
    for t0, t1 in [(5, 5), (0, 0), (13, 0), (0, 13), (15, 4), (3, 15)]:
        cluster = fed(svu.gate_packet(t0, t1, unitary), svu.store_packet(), chunk=chunk)
        assert cluster.status == [0xE3, svu.ST_STORE_DONE], (t0, t1)
        assert cluster.chunk == chunk

    # Ignore targets outside a GATE
    cluster = fed(bad_header(opcode=svu.OP_STORE, t0=15, t1=15))
    assert cluster.status == [svu.ST_STORE_DONE]


def test_length_errors():
    chunk = random_chunk(7)
    gate = svu.gate_packet(0, 5, random_unitary(7))
    cases = [
        [(True, svu.header_beat(svu.header_word(svu.OP_LOAD)))],
        [(True, gate[0][1])],
        [gate[0], (True, gate[1][1])],
        [gate[0], gate[1], (False, gate[2][1]), (False, 0), (True, 0)],
        [(False, svu.store_packet()[0][1])] + gate,
    ]
    for packet in cases:
        cluster = fed(packet, svu.store_packet(), chunk=chunk)
        assert cluster.status == [0xE4, svu.ST_STORE_DONE], len(packet)
        assert cluster.chunk == chunk
        assert len(cluster.stores) == 1


def test_load_without_final_last():
    old = random_chunk(8)
    new = random_chunk(9)
    packet = svu.load_packet(new)
    packet[-1] = (False, packet[-1][1])
    trailer = [(False, svu.header_beat(svu.header_word(svu.OP_STORE))), (True, 0)]
    cluster = fed(packet, trailer, svu.store_packet(), chunk=old)
    assert cluster.status == [0xE4, svu.ST_STORE_DONE]
    assert cluster.chunk == new
    assert cluster.stores == [svu.chunk_to_store_beats(new)]


def test_error_with_last_discards_nothing():
    chunk = random_chunk(10)
    unitary = random_unitary(10)
    cluster = fed(bad_header(opcode=svu.OP_GATE, sync=0), svu.gate_packet(1, 4, unitary), chunk=chunk)
    assert cluster.status == [0xE1, svu.ST_GATE_DONE]
    assert cluster.chunk == svu.apply_gate(chunk, 1, 4, unitary)


def test_error_without_last_discards_to_last():
    chunk = random_chunk(11)
    unitary = random_unitary(11)
    packets = [bad_header(last=False, opcode=svu.OP_GATE, sync=0), svu.gate_packet(1, 4, unitary),
               svu.store_packet()]
    cluster = fed(*packets, chunk=chunk)
    assert cluster.status == [0xE1, svu.ST_STORE_DONE]
    assert cluster.chunk == chunk


def test_one_error_word_per_run():
    run = bad_header(last=False, opcode=9)
    run += [(False, svu.header_beat(svu.header_word(svu.OP_STORE, sync=k))) for k in range(50)]
    run += [(False, svu.store_packet()[0][1]), (True, 0)]
    cluster = fed(run, svu.store_packet())
    assert cluster.status == [0xE2, svu.ST_STORE_DONE]
    assert len(cluster.stores) == 1


def test_truncated_load_then_gate():
    chunk = random_chunk(12)
    packet = svu.load_packet(chunk)[0:502]
    packet[-1] = (True, packet[-1][1])
    cluster = fed(packet, svu.gate_packet(3, 8, random_unitary(12)), svu.store_packet(), chunk=chunk)
    assert cluster.status == [0xE4, svu.ST_GATE_DONE, svu.ST_STORE_DONE]
    assert cluster.chunk == [None] * svu.CHUNK_WORDS
    assert cluster.stores == [[None] * 1024]


def test_every_packet_gives_one_word():
    chunk = random_chunk(13)
    unitary = random_unitary(13)
    packets = [svu.load_packet(chunk), bad_header(opcode=0), svu.gate_packet(0, 1, unitary),
               svu.gate_packet(4, 4, unitary), svu.store_packet(), bad_header(last=False, opcode=svu.OP_LOAD, reserved=1),
               [(False, 0), (True, 0)], svu.gate_packet(2, 12, unitary), svu.store_packet()]
    cluster = fed(*packets)
    assert cluster.status == [0x10, 0xE2, 0x20, 0xE3, 0x30, 0xE1, 0x20, 0x30]
    assert len(cluster.stores) == 2


# Reset

def test_reset_status_and_chunk():
    chunk = random_chunk(14)
    cluster = svu.Cluster(chunk)
    assert cluster.status == []
    cluster.reset()
    assert cluster.status == [svu.ST_RESET]
    assert cluster.chunk == chunk
    cluster.reset(keep_chunk=False)
    assert cluster.status == [svu.ST_RESET, svu.ST_RESET]
    assert cluster.chunk == [None] * svu.CHUNK_WORDS


def test_reset_mid_load_sends_data_as_header():
    chunk = [0x0123_4567 + k for k in range(svu.CHUNK_WORDS)]
    packet = svu.load_packet(chunk)
    cluster = fed(packet[0:101])
    cluster.reset()
    cluster.feed(packet[101:])
    cluster.feed(svu.store_packet())
    assert cluster.status == [svu.ST_RESET, 0xE1, svu.ST_STORE_DONE]
    assert cluster.chunk == [None] * svu.CHUNK_WORDS


def test_reset_mid_lane_select_gate():
    # Drop the chunk of a gate on two lane-select bits whose pass a reset cuts, then load again
    chunk = random_chunk(18)
    cluster = fed(svu.gate_packet(2, 0, random_unitary(18)), chunk=chunk)
    cluster.reset(keep_chunk=False)
    cluster.feed(svu.store_packet())
    assert cluster.status == [svu.ST_GATE_DONE, svu.ST_RESET, svu.ST_STORE_DONE]
    assert cluster.stores == [[None] * 1024]
    cluster.feed(svu.load_packet(chunk))
    cluster.feed(svu.store_packet())
    assert cluster.status[-2:] == [svu.ST_LOAD_DONE, svu.ST_STORE_DONE]
    assert cluster.stores[-1] == svu.chunk_to_store_beats(chunk)


def test_reset_mid_gate():
    chunk = random_chunk(15)
    packet = svu.gate_packet(6, 7, permutation_unitary([3, 2, 1, 0]))
    cluster = fed(packet[0:2], chunk=chunk)
    cluster.reset()
    cluster.feed(packet[2:])
    cluster.feed(svu.store_packet())
    assert cluster.status == [svu.ST_RESET, 0xE1, svu.ST_STORE_DONE]
    assert cluster.chunk == chunk


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
