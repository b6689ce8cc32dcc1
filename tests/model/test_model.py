import os
import random
import sys
import tempfile
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import ufr_field
from ufr_field import MASK31, P, R, R2_MOD_P, R_MOD_P, mont, mont_unreduced, times_p
from ufr_model import (BLOCK_COUNT, CHALLENGE_BASE, COSET, DONE, FABRIC_RESET, IDLE, LANE_MASK, LANE_SUM_BITS,
                       MAX_BLOCKS, PACKET, QUOTIENT_K, ROUND, TOP_SUM_BITS, CarrySave, final_reduce, Decoder, buffer_words, challenge_slots, config_beat,
                       config_packet, coset_column, deal_blocks, decode_stream, eq_direct,
                       result_order, result_words,
                       forward_transform, high_product, inverse_transform, low_table, ring_words,
                       round_beats, round_direct, round_hardware, round_lanes, round_rows, row_beat,
                       scale_table, weight_words)

ROOT_OF_UNITY = pow(31, (P - 1) // 8, P)
EDGES = [0, 1, P - 1, P, P + 1, MASK31]


def random_rows(rng, count, edges=False):
    rows = []
    for _ in range(8 * count):
        if edges and rng.random() < 0.5:
            rows.append(tuple(rng.choice(EDGES) for _ in range(3)))
        else:
            rows.append(tuple(rng.getrandbits(31) for _ in range(3)))
    return rows


def evaluate(values, point):
    """Value at point of the polynomial through (omega^i, values[i]), by Lagrange's formula."""
    total = 0
    for i in range(8):
        numerator = 1
        denominator = 1
        for m in range(8):
            if m != i:
                numerator = numerator * (point - pow(ROOT_OF_UNITY, m, P)) % P
                denominator = denominator * (pow(ROOT_OF_UNITY, i, P) - pow(ROOT_OF_UNITY, m, P)) % P
        total += values[i] * numerator * pow(denominator, P - 2, P)
    return total % P


# FIELD

def test_constants():
    assert P == 2013265921
    assert R_MOD_P == 268435454
    assert R2_MOD_P == 1172168163
    assert ufr_field.P_NEG_INVERSE == 2013265919
    assert P * ufr_field.P_NEG_INVERSE % R == R - 1
    assert ufr_field.INVERSE_8 == 1761607681
    assert ufr_field.OMEGA == 1592366214
    assert ufr_field.OMEGA == ROOT_OF_UNITY
    assert pow(ufr_field.OMEGA, 4, P) == P - 1


def test_shift_form():
    rng = random.Random(1)
    values = [0, 1, (1 << 27) - 1, 1 << 27, (1 << 31) - 1, R - 1] + [rng.getrandbits(32) for _ in range(10000)]
    for m in values:
        assert times_p(m) == m * P


def test_mont():
    rng = random.Random(2)
    inverse_r = pow(R, P - 2, P)
    pairs = [(a, b) for a in EDGES for b in EDGES]
    pairs += [(rng.getrandbits(31), rng.getrandbits(31)) for _ in range(20000)]
    for a, b in pairs:
        product = a * b
        m = (product % R) * (P - 2) % R
        assert (product + m * P) % R == 0
        unreduced = mont_unreduced(a, b)
        assert unreduced < 2 * P and unreduced < R
        assert mont(a, b) == a * b * inverse_r % P


# BLOCK TRANSFORM

def test_inverse_transform():
    rng = random.Random(3)
    for _ in range(50):
        values = [rng.randrange(P) for _ in range(8)]
        output = inverse_transform(values)
        for i in range(8):
            k = int(f"{i:03b}"[::-1], 2)
            expected = sum(values[n] * pow(ROOT_OF_UNITY, (8 - n * k % 8) % 8, P) for n in range(8)) % P
            assert output[i] == expected


def test_inverse_transform_plain_first():
    rng = random.Random(31)
    inverse_r = pow(R, P - 2, P)
    for _ in range(50):
        values = [rng.randrange(P) for _ in range(8)]
        output = inverse_transform(values, plain_first=True)
        for i, exact in enumerate(inverse_transform(values)):
            assert output[i] == (exact if i == 0 else exact * inverse_r % P)


def test_forward_transform():
    rng = random.Random(4)
    for _ in range(50):
        coefficients = [rng.randrange(P) for _ in range(8)]
        reversed_order = [coefficients[int(f"{i:03b}"[::-1], 2)] for i in range(8)]
        output = forward_transform(reversed_order)
        for j in range(8):
            point = pow(ROOT_OF_UNITY, j, P)
            assert output[j] == sum(c * pow(point, k, P) for k, c in enumerate(coefficients)) % P


def test_scale_table():
    for g in [0, 1, 5, P - 1, 123456789]:
        table = scale_table(g)
        for k in range(8):
            plain = pow(g, k, P) * pow(8, P - 2, P) % P
            assert table[k] == plain * R % P
            assert table[8 + k] == (plain if k == 0 else table[k])
    assert scale_table(0)[1:8] == [0] * 7


def test_coset_values():
    rng = random.Random(5)
    inverse_r = pow(R, P - 2, P)
    for g in [0, 1, ROOT_OF_UNITY, P - 1] + [rng.randrange(P) for _ in range(20)]:
        table = scale_table(g)
        for values in ([0] * 8, [P - 1] * 8, [rng.randrange(P) for _ in range(8)]):
            points = [g * pow(ROOT_OF_UNITY, j, P) % P for j in range(8)]
            expected = [evaluate(values, point) for point in points]
            assert coset_column(values, table[0:8]) == expected
            assert coset_column(values, table[8:16], plain_first=True) == [v * inverse_r % P for v in expected]


def test_word_layout():
    a = [0x100 + i for i in range(8)]
    b = [0x200 + i for i in range(8)]
    c = [P - 1 - i for i in range(8)]
    words = buffer_words(a, b, c)
    assert words == ring_words(a, b, c)
    assert len(words) == 12
    assert words[0] == 0x100 | (0x104 << 32)
    assert words[3] == 0x103 | (0x107 << 32)
    assert words[4 + 2] == 0x202 | (0x206 << 32)
    assert words[8 + 1] == (P - 2) | ((P - 6) << 32)
    assert all(word >> 63 == 0 and (word >> 31) & 1 == 0 for word in words)


# EVALUATOR AND ACCUMULATORS

def test_carry_save():
    rng = random.Random(6)
    accumulator = CarrySave()
    total = 0
    for _ in range(MAX_BLOCKS):
        term = P - 1 if rng.random() < 0.5 else rng.randrange(P)
        accumulator.add(term)
        total += term
    assert accumulator.sum < 1 << LANE_SUM_BITS and accumulator.carry < 1 << LANE_SUM_BITS
    assert accumulator.drained() == total
    assert MAX_BLOCKS * (P - 1) < 1 << LANE_SUM_BITS
    assert total < 1 << TOP_SUM_BITS


def test_final_reduce():
    # Both sides of the quotient are non-decreasing in a, so matching floor(a/15)
    # at a = 15q and 15q + 14 for every q matches it everywhere below 2^24.
    assert MAX_BLOCKS * (P - 1) < 1 << TOP_SUM_BITS
    for quotient in range(((1 << 24) - 1) // 15 + 1):
        for high in (15 * quotient, 15 * quotient + 14):
            if high < 1 << 24:
                assert (high * QUOTIENT_K + QUOTIENT_K) >> 24 == quotient, high
    rng = random.Random(21)
    totals = [0, P - 1, P, 1 << 27, MAX_BLOCKS * (P - 1), (1 << TOP_SUM_BITS) - 1]
    totals += [rng.getrandbits(TOP_SUM_BITS) for _ in range(20000)]
    totals += [P * rng.randrange(1 << 20) + rng.choice([0, 1, P - 1]) for _ in range(2000)]
    for total in totals:
        assert final_reduce(total) == total % P, hex(total)
    for bad in (-1, 1 << TOP_SUM_BITS):
        try:
            final_reduce(bad)
        except ValueError:
            continue
        raise AssertionError(f"sum {bad:#x} was accepted")


def test_carry_save_wrap():
    rng = random.Random(13)
    for _ in range(20):
        accumulator = CarrySave()
        accumulator.sum = rng.getrandbits(LANE_SUM_BITS)
        accumulator.carry = rng.getrandbits(LANE_SUM_BITS - 1) << 1
        total = accumulator.sum + accumulator.carry
        for _ in range(200):
            term = rng.randrange(P)
            accumulator.add(term)
            total += term
        assert accumulator.drained() == total % (1 << LANE_SUM_BITS)


# EQUALITY WEIGHTS

def test_eq_random_blocks():
    rng = random.Random(7)
    for _ in range(4):
        slots = [rng.randrange(P) for _ in range(20)]
        table = low_table(slots)
        for _ in range(500):
            block = rng.randrange(MAX_BLOCKS)
            weight = mont(table[block & 15], high_product(slots, block >> 4))
            expected = 1
            for k in range(20):
                expected = expected * (slots[k] if (block >> k) & 1 else 1 - slots[k]) % P
            assert eq_direct(slots, block) == expected
            assert weight == expected * R2_MOD_P % P


def test_eq_forms():
    rng = random.Random(8)
    slots = [rng.randrange(P) for _ in range(20)]
    table = low_table(slots)
    for x in range(16):
        low = 1
        for k in range(4):
            low = low * (slots[k] if (x >> k) & 1 else 1 - slots[k]) % P
        assert table[x] == low * R % P
    for high in [0, 1, 0xFFFF, rng.getrandbits(16)]:
        product = 1
        for k in range(4, 20):
            product = product * (slots[k] if (high >> (k - 4)) & 1 else 1 - slots[k]) % P
        assert high_product(slots, high) == product * R2_MOD_P % P


def test_eq_missing_challenges():
    rng = random.Random(9)
    for count in [1, 2, 3, 5, 16, 17, 40]:
        challenges = [rng.randrange(P) for _ in range(20)]
        slots = challenge_slots(challenges, count)
        used = (count - 1).bit_length()
        assert slots[used:] == [0] * (20 - used)
        words = weight_words(slots, count)
        assert words == [eq_direct(slots, b) * R2_MOD_P % P for b in range(count)]
        assert sum(eq_direct(slots, b) for b in range(1 << used)) % P == 1


# ROUND

def test_deal_blocks():
    assert deal_blocks(5, 0x05, 8) == [0, 2, 0, 2, 0]
    assert deal_blocks(10, 0xFF, 8) == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1]
    assert deal_blocks(4, 0xC1, 6) == [0, 0, 0, 0]
    assert deal_blocks(3, 0x60, 7) == [5, 6, 5]


def test_rounds_against_interpolation():
    rng = random.Random(10)
    cases = []
    for count in [1, 2, 3, 8, 13, 64]:
        for lanes, mask in [(8, 0xFF), (8, 0x05), (7, 0x7F), (6, 0x3F), (6, 0xE1)]:
            cases.append((count, mask, lanes))
    cases.append((300, 0xA7, 8))
    for index, (count, mask, lanes) in enumerate(cases):
        coset = 0 if index % 3 == 0 else rng.choice([rng.getrandbits(31), P - 1, P, MASK31])
        challenges = [rng.choice([rng.getrandbits(31), 0, P - 1, P]) for _ in range(20)]
        rows = random_rows(rng, count, edges=index % 2 == 1)
        hardware = round_hardware(count, mask, lanes, coset, challenges, rows)
        assert hardware == round_direct(count, mask, lanes, coset, challenges, rows), (count, mask, lanes)


def test_round_zero_coset():
    rng = random.Random(11)
    rows = random_rows(rng, 4)
    challenges = [rng.randrange(P) for _ in range(2)]
    words = round_hardware(4, 0xFF, 8, 0, challenges, rows)
    assert words == [words[0]] * 8
    slots = challenge_slots(challenges, 4)
    expected = 0
    for block in range(4):
        at_zero = [evaluate([row[c] % P for row in rows[8 * block:8 * block + 8]], 0) for c in range(3)]
        expected += eq_direct(slots, block) * (at_zero[0] * at_zero[1] - at_zero[2])
    assert words[0] == expected % P


def test_lane_split():
    rng = random.Random(12)
    rows = random_rows(rng, 13)
    challenges = [rng.randrange(P) for _ in range(4)]
    drained = round_lanes(13, 0x36, 8, 77, challenges, rows)
    for lane in [0, 3, 6, 7]:
        assert drained[lane] == [0] * 8
    assert all(value < 1 << LANE_SUM_BITS for lane in drained for value in lane)
    total = [sum(lane[j] for lane in drained) % P for j in range(8)]
    assert total == round_direct(13, 0x36, 8, 77, challenges, rows)


def test_round_config_checks():
    for count, mask, lanes in [(0, 1, 8), (MAX_BLOCKS + 1, 1, 8), (1, 0x100, 8), (1, 0xC0, 6), (1, 1, 5)]:
        try:
            round_hardware(count, mask, lanes, 1, [], [(0, 0, 0)] * 8)
        except ValueError:
            continue
        raise AssertionError(f"config {count} {mask:#x} {lanes} was not refused")


# STREAM PROTOCOL

def clean_round(rng, count, mask=0xFF, lanes=8):
    coset = rng.randrange(P)
    challenges = [rng.randrange(P) for _ in range(20)]
    rows = random_rows(rng, count)
    beats = round_beats(count, mask, coset, challenges, rows)
    return beats, round_direct(count, mask, lanes, coset, challenges, rows)


def test_packet_format():
    beats = config_packet(5, 0xFF, 9, [11, 12, 13, 14])
    headers = [tdata >> 96 for tdata, _ in beats]
    assert headers == [BLOCK_COUNT, LANE_MASK, COSET, CHALLENGE_BASE + 2, CHALLENGE_BASE + 1, CHALLENGE_BASE]
    assert [last for _, last in beats] == [False] * 5 + [True]
    assert [tdata & 0xFFFFFFFF for tdata, _ in beats] == [5, 0xFF, 9, 13, 12, 11]
    assert len(config_packet(1, 1, 0, [])) == 3
    assert row_beat(1, 2, 3)[0] == (3 << 64) | (2 << 32) | 1


def test_protocol_clean_rounds():
    rng = random.Random(20)
    beats = []
    expected = []
    for count in [1, 3, 17]:
        round_stream, words = clean_round(rng, count)
        beats += round_stream
        expected.append(words)
    packets, flags = decode_stream(beats)
    assert packets == expected
    assert not any(flags)


def test_protocol_zero_mask():
    rng = random.Random(21)
    for lanes, mask in [(8, 0), (8, 0x100), (6, 0xC0)]:
        beats = config_packet(2, mask, 5, [7]) + round_rows(random_rows(rng, 2))
        packets, flags = decode_stream(beats, lanes)
        assert packets == []
        assert flags == [False] + [True] * (len(beats) - 1)


def test_protocol_mask_cut():
    rng = random.Random(22)
    coset = rng.randrange(P)
    rows = random_rows(rng, 3)
    packets, flags = decode_stream(round_beats(3, 0xFF05, coset, [1, 2], rows), 8)
    assert packets == [round_direct(3, 0x05, 8, coset, [1, 2], rows)]
    assert not any(flags)


def test_protocol_block_count_limits():
    for count in [0, MAX_BLOCKS + 1, 0xFFFFFFFF]:
        beats = [config_beat(BLOCK_COUNT, count), config_beat(LANE_MASK, 1), config_beat(COSET, 0, True)]
        packets, flags = decode_stream(beats)
        assert packets == [] and flags == [True, True, True]
    decoder = Decoder()
    beats = config_packet(MAX_BLOCKS, 0xFF, 3, list(range(1, 21)))
    assert len(beats) == 23
    assert not any(decoder.beat(tdata, last) for tdata, last in beats)
    assert decoder.state == ROUND


def test_protocol_row_without_config():
    rng = random.Random(23)
    round_stream, words = clean_round(rng, 1)
    beats = round_rows(random_rows(rng, 1))[:1] + round_stream
    packets, flags = decode_stream(beats)
    assert packets == [words]
    assert flags[0] and flags[1] and flags[2]
    assert not flags[3] and not flags[-1]


def test_protocol_stray_config_in_idle():
    for header in [LANE_MASK, COSET, CHALLENGE_BASE, 0x4, CHALLENGE_BASE + 20, 0xFFFFFFFF]:
        packets, flags = decode_stream([config_beat(header, 1, True)])
        assert packets == [] and flags == [True]


def test_protocol_round_tlast_early():
    rng = random.Random(24)
    beats = config_packet(2, 0xFF, 1, [2])
    rows = round_rows(random_rows(rng, 2))
    rows[9] = (rows[9][0], True)
    beats += rows
    packets, flags = decode_stream(beats)
    assert packets == []
    assert flags[:4 + 9] == [False] * 13
    assert all(flags[13:])


def test_protocol_round_tlast_missing():
    rng = random.Random(25)
    beats = config_packet(1, 0xFF, 1, []) + [row_beat(*row) for row in random_rows(rng, 1)]
    decoder = Decoder()
    flags = [decoder.beat(tdata, last) for tdata, last in beats]
    assert decoder.packets == [] and decoder.state == IDLE
    assert flags == [False] * 10 + [True]


def test_protocol_packet_tlast_early():
    beats = [config_beat(BLOCK_COUNT, 4), config_beat(LANE_MASK, 1, True), config_beat(COSET, 0),
             config_beat(CHALLENGE_BASE + 1, 1), config_beat(CHALLENGE_BASE, 1, True)]
    packets, flags = decode_stream(beats + round_rows([(1, 2, 3)] * 32))
    assert packets == []
    assert flags[0] is False and all(flags[1:])
    packets, flags = decode_stream([config_beat(BLOCK_COUNT, 1, True)])
    assert flags == [True]


def test_protocol_packet_tlast_missing():
    beats = config_packet(4, 0xFF, 0, [1, 2])
    beats[-1] = (beats[-1][0], False)
    decoder = Decoder()
    flags = [decoder.beat(tdata, last) for tdata, last in beats]
    assert flags == [False] * 4 + [True]
    assert decoder.state == IDLE


def test_protocol_packet_wrong_beat():
    wrong = [
        [config_beat(BLOCK_COUNT, 2), config_beat(COSET, 0), config_beat(LANE_MASK, 1), config_beat(CHALLENGE_BASE, 1, True)],
        [config_beat(BLOCK_COUNT, 2), config_beat(LANE_MASK, 1), config_beat(COSET, 0), row_beat(1, 2, 3, True)],
        [config_beat(BLOCK_COUNT, 2), config_beat(LANE_MASK, 1), config_beat(COSET, 0), config_beat(0x4, 1, True)],
        [config_beat(BLOCK_COUNT, 4), config_beat(LANE_MASK, 1), config_beat(COSET, 0), config_beat(CHALLENGE_BASE, 1),
         config_beat(CHALLENGE_BASE + 1, 1, True)],
    ]
    for beats in wrong:
        packets, flags = decode_stream(beats + round_rows([(1, 2, 3)] * 16))
        assert packets == []
        assert all(flags[flags.index(True):])


def test_protocol_config_mid_round():
    rng = random.Random(26)
    beats = config_packet(2, 0xFF, 4, [5]) + round_rows(random_rows(rng, 2))[:7]
    beats.append(config_beat(COSET, 9))
    beats += round_rows(random_rows(rng, 2))[7:]
    decoder = Decoder()
    flags = [decoder.beat(tdata, last) for tdata, last in beats]
    assert decoder.packets == []
    assert flags[:11] == [False] * 11
    assert all(flags[11:])
    assert decoder.state == IDLE


def test_protocol_abort_keeps_flag():
    rng = random.Random(27)
    first = config_packet(4, 0xFF, 1, [2, 3]) + round_rows(random_rows(rng, 4))[:12]
    second, second_words = clean_round(rng, 2)
    third, third_words = clean_round(rng, 1)
    packets, flags = decode_stream(first + second + third)
    assert packets == [second_words, third_words]
    start = len(first)
    assert not any(flags[:start])
    assert all(flags[start:start + len(second)])
    assert flags[start + len(second) + 2] is False
    assert not any(flags[start + len(second) + 2:])


def test_protocol_block_count_mid_packet():
    rng = random.Random(28)
    cut = config_packet(4, 0xFF, 1, [2, 3])[:3]
    second, second_words = clean_round(rng, 2)
    packets, flags = decode_stream(cut + second)
    assert packets == [second_words]
    assert flags[:3] == [False] * 3 and all(flags[3:])


def test_protocol_done_state():
    rng = random.Random(29)
    first, first_words = clean_round(rng, 1)
    second, second_words = clean_round(rng, 2)
    decoder = Decoder()
    flags = [decoder.beat(tdata, last) for tdata, last in first]
    assert decoder.state == DONE and not any(flags)
    assert decoder.beat(*row_beat(1, 2, 3)) is True
    assert decoder.state == DONE
    flags = [decoder.beat(tdata, last) for tdata, last in second]
    assert decoder.packets == [first_words, second_words]
    assert flags[0] is True and flags[len(config_packet(2, 1, 0, [0])) - 1] is False


def test_protocol_reduced_values():
    rng = random.Random(30)
    rows = random_rows(rng, 2, edges=True)
    raw_rows = [tuple(value | (rng.getrandbits(1) << 31) for value in row) for row in rows]
    coset = P + 12345
    challenges = [MASK31 | 1 << 31]
    packets, flags = decode_stream(round_beats(2, 0xFF, coset, challenges, raw_rows))
    reduced_rows = [tuple((value & MASK31) % P for value in row) for row in raw_rows]
    assert packets == [round_direct(2, 0xFF, 8, 12345, [MASK31 - P], reduced_rows)]
    assert not any(flags)


def test_protocol_challenges_cleared():
    rng = random.Random(31)
    first, first_words = clean_round(rng, 64)
    second, second_words = clean_round(rng, 2)
    packets, flags = decode_stream(first + second)
    assert packets == [first_words, second_words]
    assert not any(flags)


def check_fabric_reset(flags, packets, cut, clean_start, clean_packet, words):
    """Clear up to the reset, set from it to the clean packet's TLAST beat, clear after it."""
    clean_last = clean_start + clean_packet - 1
    assert not any(flags[:cut])
    assert all(flags[cut:clean_last])
    assert not any(flags[clean_last:])
    assert packets == [words]


def test_protocol_fabric_reset_in_packet():
    rng = random.Random(32)
    for count in [1, 2, 4, 17, 100]:
        challenges = [rng.randrange(P) for _ in range(20)]
        aborted = config_packet(count, 0x3F, rng.randrange(P), challenges)
        clean, words = clean_round(rng, count, mask=0x81)
        clean_packet = len(config_packet(count, 0x81, 0, challenges))
        for cut in range(1, len(aborted)):
            decoder = Decoder()
            assert not any(decoder.beat(tdata, last) for tdata, last in aborted[:cut])
            assert decoder.state == PACKET
            assert decoder.fabric_reset() is True
            assert decoder.state == IDLE

            # The packet's tail may follow from a source that missed the reset.
            for tail in ([], aborted[cut:]):
                beats = aborted[:cut] + [FABRIC_RESET] + tail + clean
                packets, flags = decode_stream(beats)
                check_fabric_reset(flags, packets, cut, cut + 1 + len(tail), clean_packet, words)


def test_protocol_fabric_reset_in_round():
    rng = random.Random(33)
    first = config_packet(4, 0xFF, rng.randrange(P), [rng.randrange(P) for _ in range(2)])
    first_rows = round_rows(random_rows(rng, 4))
    clean, words = clean_round(rng, 3, mask=0x06)
    clean_packet = len(config_packet(3, 0x06, 0, [0, 0]))
    for taken in [0, 1, 7, 8, 31]:
        for tail in ([], first_rows[taken:]):
            beats = first + first_rows[:taken] + [FABRIC_RESET] + tail + clean
            packets, flags = decode_stream(beats)
            cut = len(first) + taken
            check_fabric_reset(flags, packets, cut, cut + 1 + len(tail), clean_packet, words)


def test_protocol_fabric_reset_idle_and_done():
    rng = random.Random(34)
    decoder = Decoder()
    assert decoder.fabric_reset() is False and decoder.state == IDLE

    assert decoder.beat(*config_beat(COSET, 1)) is True
    assert decoder.fabric_reset() is True and decoder.state == IDLE

    first, first_words = clean_round(rng, 2)
    second, second_words = clean_round(rng, 1)
    assert [decoder.beat(tdata, last) for tdata, last in first][-1] is False
    assert decoder.state == DONE
    assert decoder.fabric_reset() is False
    assert decoder.state == DONE and decoder.packets == [first_words]
    assert not any(decoder.beat(tdata, last) for tdata, last in second)
    assert decoder.packets == [first_words, second_words]


# GENERATED CASES

def case_lines(name):
    with open(os.path.join(ROOT, "tests", "cases", name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// Generated by model/gen_cases.py")
    return [[int(field, 16) for field in line.split()] for line in lines[1:]]


def test_mont_pairs_file():
    inverse_r = pow(R, P - 2, P)
    lines = case_lines("mont_pairs.txt")
    assert len(lines) == 256
    for a, b, y in lines:
        assert a <= MASK31 and b <= MASK31 and y == a * b * inverse_r % P
    for value in [0, P - 1, P, MASK31]:
        assert any(line[0] == value for line in lines)


def test_bfly_blocks_file():
    inverse_r = pow(R, P - 2, P)
    lines = case_lines("bfly_blocks.txt")
    assert len(lines) == 64
    for fields in lines:
        assert len(fields) == 53
        g = fields[0]
        values = fields[1:25]
        assert fields[25:41] == scale_table(g)
        ring = fields[41:53]
        for column in range(3):
            points = [evaluate(values[8 * column:8 * column + 8], g * pow(ROOT_OF_UNITY, j, P) % P) for j in range(8)]
            if column == 2:
                points = [value * inverse_r % P for value in points]
            for q in range(4):
                assert ring[4 * column + q] == points[q] | points[q + 4] << 32


def test_eq_weights_file():
    lines = case_lines("eq_weights.txt")
    slots = lines[0]
    assert len(slots) == 20
    blocks = [line[0] for line in lines[1:]]
    assert blocks[:64] == list(range(64)) and blocks[-64:] == list(range(MAX_BLOCKS - 64, MAX_BLOCKS))
    assert all(b in blocks for b in range(0, MAX_BLOCKS, 4099))
    for block, word in lines[1:]:
        assert word == eq_direct(slots, block) * R2_MOD_P % P


def test_round_files():
    folder = os.path.join(ROOT, "tests", "cases", "rounds")
    names = sorted(name[:-6] for name in os.listdir(folder) if name.endswith(".beats"))
    assert names == ["n1", "n3_mask05", "n64_edges", "protocol_abort"]
    for name in names:
        beats = case_lines(f"rounds/{name}.beats")
        results = case_lines(f"rounds/{name}.results")
        packets, flags = decode_stream([(tdata, last == 1) for tdata, last, _ in beats])
        assert flags == [flag == 1 for _, _, flag in beats]
        assert packets == results
        assert all(len(words) == 8 and all(word < P for word in words) for words in results)


def test_cases_current():
    saved = gen_cases.CASES
    with tempfile.TemporaryDirectory() as directory:
        gen_cases.CASES = directory
        try:
            gen_cases.main()
        finally:
            gen_cases.CASES = saved
        for folder, _, files in os.walk(directory):
            for name in files:
                fresh = os.path.join(folder, name)
                committed = os.path.join(saved, os.path.relpath(fresh, directory))
                with open(fresh, "rb") as one, open(committed, "rb") as other:
                    assert one.read() == other.read(), f"{committed} is out of date"


def test_result_order():
    assert result_order("1.0") == [0, 1, 2, 3, 4, 5, 6, 7]
    assert result_order("1.1") == [0, 4, 2, 6, 1, 5, 3, 7]
    values = [100 + j for j in range(8)]
    assert result_words(values, "1.0") == values
    assert result_words(values, "1.1") == [100, 104, 102, 106, 101, 105, 103, 107]
    for bad in ("1.2", "", None):
        try:
            result_order(bad)
        except ValueError:
            continue
        raise AssertionError(f"release {bad!r} was accepted")
    try:
        result_words(values[:7], "1.1")
    except ValueError:
        pass
    else:
        raise AssertionError("a short round was accepted")


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=3)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
