import random

import numpy as np
import pytest

from cmb_ref import (
    BF16_NAN, FP32_NAN, REG_CLEAR, REG_CTRL, REG_DESC_DROPS, REG_FILL_DROPS, REG_ID,
    REG_STATUS, REG_TOKENS, Descriptor, FillBeat, Instance, Registers, ReplayScheduler,
    Token, addr_of, bank_of, bf16_to_fp32, combine, combine_word, fp32_add, fp32_mul,
    fp32_to_bf16, tile_beats, weight_active,
)

ONE = 0x3F800000
TWO = 0x40000000
INF = 0x7F800000
NEG_INF = 0xFF800000
NEG_ZERO = 0x80000000
MIN_NORMAL = 0x00800000


def bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def normal_operands(generator, count):
    raw = generator.integers(0, 2 ** 32, size=count, dtype=np.uint64)
    exponents = generator.integers(64, 190, size=count, dtype=np.uint64)
    return (raw & np.uint64(0x807FFFFF)) | (exponents << np.uint64(23))


# NUMPY CROSS-CHECK

def test_mul_add_match_numpy_in_normal_range():
    generator = np.random.default_rng(7)
    left = normal_operands(generator, 20000).astype(np.uint32)
    right = normal_operands(generator, 20000).astype(np.uint32)
    products = (left.view(np.float32) * right.view(np.float32)).view(np.uint32)
    sums = (left.view(np.float32) + right.view(np.float32)).view(np.uint32)
    for a, b, product, total in zip(left.tolist(), right.tolist(), products.tolist(), sums.tolist()):
        assert fp32_mul(a, b) == product
        assert fp32_add(a, b) == total


def test_bf16_widening_is_exact():
    generator = np.random.default_rng(3)
    for b in generator.integers(0x0080, 0x7F80, size=2000).tolist():
        for sign in (0, 0x8000):
            widened = bf16_to_fp32(b | sign)
            assert widened == (b | sign) << 16
            assert fp32_to_bf16(widened) == b | sign


# ROUNDING

def test_ties_to_even():
    assert fp32_add(ONE, 0x33800000) == ONE
    assert fp32_add(0x3F800001, 0x33800000) == 0x3F800002
    assert fp32_to_bf16(0x3F808000) == 0x3F80
    assert fp32_to_bf16(0x3F818000) == 0x3F82
    assert fp32_to_bf16(0x3F808001) == 0x3F81
    assert fp32_to_bf16(0x3F807FFF) == 0x3F80


def test_carry_into_exponent():
    assert fp32_add(0x3FFFFFFF, 0x34000000) == TWO
    assert fp32_mul(0x3FFFFFFF, 0x3F800001) == TWO
    assert fp32_to_bf16(0x3FFF8000) == 0x4000
    assert fp32_to_bf16(0xBFFFC000) == 0xC000


def test_overflow_to_infinity():
    assert fp32_mul(0x7F7FFFFF, TWO) == INF
    assert fp32_mul(0xFF7FFFFF, TWO) == NEG_INF
    assert fp32_add(0x7F7FFFFF, 0x73000000) == INF
    assert fp32_add(0x7F7FFFFF, 0x72FFFFFF) == 0x7F7FFFFF
    assert fp32_to_bf16(0x7F7FFFFF) == 0x7F80
    assert fp32_to_bf16(0xFF7F8000) == 0xFF80
    assert fp32_to_bf16(0x7F7F7FFF) == 0x7F7F


def test_underflow_flushes_after_rounding():
    assert fp32_mul(0x20000000, 0x20000000) == MIN_NORMAL
    assert fp32_mul(0x20000000, 0x1F800000) == 0
    assert fp32_mul(0xA0000000, 0x1F800000) == NEG_ZERO
    assert fp32_mul(0x3F7FFFFF, MIN_NORMAL) == 0
    assert fp32_mul(0x3F7FFFFE, 0x00800001) == MIN_NORMAL
    assert fp32_mul(0xBF7FFFFE, 0x00800001) == 0x80800000
    assert fp32_add(0x00800001, 0x80800000) == 0
    assert fp32_add(0x80800001, MIN_NORMAL) == NEG_ZERO
    assert fp32_add(0x00800002, 0x80800000) == 0


def test_subnormal_inputs_flush():
    assert bf16_to_fp32(0x0001) == 0
    assert bf16_to_fp32(0x8001) == NEG_ZERO
    assert fp32_mul(0x00000001, ONE) == 0
    assert fp32_mul(0x80400000, ONE) == NEG_ZERO
    assert fp32_add(0x007FFFFF, MIN_NORMAL) == MIN_NORMAL
    assert fp32_to_bf16(0x007FFFFF) == 0


# SPECIAL VALUES

def test_nan_rules():
    assert fp32_mul(INF, 0) == FP32_NAN
    assert fp32_mul(NEG_ZERO, INF) == FP32_NAN
    assert fp32_mul(INF, 0x00000001) == FP32_NAN
    assert fp32_add(INF, NEG_INF) == FP32_NAN
    assert fp32_mul(0xFFC00001, ONE) == FP32_NAN
    assert fp32_add(ONE, 0x7F800001) == FP32_NAN
    assert fp32_to_bf16(0xFFC00001) == BF16_NAN
    assert fp32_to_bf16(0x7F800001) == BF16_NAN


def test_infinity_rules():
    assert fp32_mul(INF, 0xC0000000) == NEG_INF
    assert fp32_mul(NEG_INF, NEG_INF) == INF
    assert fp32_add(INF, 0xFF7FFFFF) == INF
    assert fp32_add(NEG_INF, NEG_INF) == NEG_INF
    assert fp32_to_bf16(NEG_INF) == 0xFF80


def test_sign_of_zero():
    assert fp32_mul(NEG_ZERO, ONE) == NEG_ZERO
    assert fp32_mul(NEG_ZERO, 0xBF800000) == 0
    assert fp32_add(NEG_ZERO, NEG_ZERO) == NEG_ZERO
    assert fp32_add(0, NEG_ZERO) == 0
    assert fp32_add(NEG_ZERO, 0) == 0
    assert fp32_add(0x3FA00000, 0xBFA00000) == 0
    assert fp32_add(0xBFA00000, 0x3FA00000) == 0
    assert fp32_add(NEG_ZERO, 0xBF800000) == 0xBF800000
    assert fp32_to_bf16(NEG_ZERO) == 0x8000


# COMBINE

def test_weight_active():
    assert weight_active(ONE)
    assert weight_active(INF)
    assert not weight_active(0)
    assert not weight_active(NEG_ZERO)
    assert not weight_active(0x00400000)


def test_combine_sums_pairs_first():
    values = [0x4E80, 0x3F80, 0xCE80, 0x3F80]
    assert combine(values, [ONE] * 4) == 0x0000
    assert combine([0x4E80, 0xCE80, 0x3F80, 0x3F80], [ONE] * 4) == 0x4000


def test_combine_inactive_slots():
    assert combine([0x7FC0, 0x3F80, 0xFF80, 0x4000], [0, ONE, 0x80000000, 0x3F000000]) == 0x4000
    assert combine([0x3F80] * 4, [0, NEG_ZERO, 0x00000001, 0]) == 0x0000
    assert combine([0xBF80, 0, 0, 0], [ONE, 0, 0, 0]) == 0xBF80
    assert combine([0x8000, 0x8000, 0x8000, 0x8000], [ONE] * 4) == 0x8000
    assert combine([0x8000, 0x8000, 0x8000, 0x8000], [ONE, ONE, ONE, 0]) == 0x0000


def test_combine_special_values():
    assert combine([0x7F80, 0, 0, 0], [ONE, ONE, 0, 0]) == 0x7F80
    assert combine([0x7F80, 0xFF80, 0, 0], [ONE, ONE, 0, 0]) == BF16_NAN
    assert combine([0x7F80, 0, 0, 0], [0x00000000, 0, 0, 0]) == 0
    assert combine([0x0000, 0, 0, 0], [INF, 0, 0, 0]) == BF16_NAN
    assert combine([0x7F7F, 0x7F7F, 0, 0], [ONE, ONE, 0, 0]) == 0x7F80


def test_combine_word_places_elements():
    words = [0x4000_3F80_BF80_0000, 0, 0x3F80_3F80_3F80_3F80, 0]
    weights = [ONE, ONE, 0x3F000000, ONE]
    assert combine_word(words, weights) == 0x4020_3FC0_BF00_3F00


def test_bank_and_address():
    assert bank_of(0, 0) == 0
    assert bank_of(5, 7) == 4
    assert bank_of(127, 15) == 6
    assert addr_of(0, 7) == 0
    assert addr_of(0, 8) == 1
    assert addr_of(127, 9) == 0xFF
    cells = {(bank_of(r, w), addr_of(r, w)) for r in range(128) for w in range(16)}
    assert len(cells) == 8 * 256


# INSTANCE

def random_tile(rng):
    return [[rng.getrandbits(64) for _ in range(16)] for _ in range(128)]


def expected_token(rows128, descriptor):
    words = []
    for w in range(16):
        slot_words = [rows128[r][w] for r in descriptor.rows]
        words.append(combine_word(slot_words, descriptor.weights))
    return words


def random_weight(rng):
    return rng.choice([0, NEG_ZERO, 0x00000010, rng.getrandbits(32) & 0x3FFFFFFF | 0x30000000])


def test_instance_reads_rows_through_fill_beats():
    rng = random.Random(11)
    contents = [random_tile(rng), random_tile(rng)]
    for lanes in (4, 2):
        instance = Instance(lanes)
        for tile in (0, 1):
            beats = tile_beats(tile, contents[tile])
            assert len(beats) == 512
            for beat in beats:
                instance.fill(FillBeat.from_ports(*beat.ports()))
        descriptors = []
        for k in range(12):
            rows = rng.sample(range(128), 4)
            weights = [random_weight(rng) for _ in range(4)]
            d = Descriptor(k % 2, 0, rows, weights)
            descriptors.append(d)
            instance.descriptor(Descriptor.from_ports(*d.ports()))
        assert len(instance.tokens) == 12
        for d, words in zip(descriptors, instance.tokens):
            masked = Descriptor(d.tile, 0, d.rows, [w if weight_active(w) else 0 for w in d.weights])
            assert words == expected_token(contents[d.tile], masked)
        beats_per_token = 16 if lanes == 4 else 32
        assert len(instance.results) == 12 * beats_per_token
        assert [last for _, last in instance.results].count(1) == 12
        if lanes == 2:
            first = instance.tokens[0][0]
            assert instance.results[0] == (first & 0xFFFFFFFF, 0)
            assert instance.results[1] == (first >> 32, 0)


def test_instance_tile_ownership():
    rng = random.Random(5)
    contents = random_tile(rng)
    instance = Instance(4)
    beats = tile_beats(0, contents)
    weights = [ONE, ONE, 0, 0]
    instance.descriptor(Descriptor(0, 0, [1, 2, 3, 4], weights))
    for beat in beats[:-1]:
        instance.fill(beat)
    assert instance.tokens == []
    instance.fill(beats[-1])
    assert len(instance.tokens) == 1

    overwrite = FillBeat(0, 1, 1, [addr_of(1, 0)] * 4, [0] * 4)
    instance.fill(overwrite)
    assert instance.fill_drops == 1
    instance.descriptor(Descriptor(0, 1, [1, 2, 3, 4], weights))
    assert instance.tokens[1] == instance.tokens[0]
    assert not instance.full[0]

    instance.fill(overwrite)
    assert instance.fill_drops == 1
    assert instance.full[0]
    assert instance.read_word(0, 1, 0) == 0


def test_instance_drop_sets_flag():
    instance = Instance(4)
    instance.full[0] = True
    instance.fill(FillBeat(0, 0, 0, [0] * 4, [0] * 4))
    assert instance.fill_drops == 1
    assert instance.registers.read(REG_STATUS) >> 10 & 3 == 1
    instance.reset()
    assert instance.registers.read(REG_STATUS) >> 10 & 3 == 0


def test_all_inactive_token_emits_zeros():
    instance = Instance(4)
    instance.full[0] = True
    instance.descriptor(Descriptor(0, 0, [0, 1, 2, 3], [0, NEG_ZERO, 0x00000001, 0x80000001]))
    assert instance.tokens == [[0] * 16]
    assert instance.results[-1] == (0, 1)


# SCHEDULER

def single_token(rows, lanes=4, depth=8, active=(True,) * 4, **options):
    scheduler = ReplayScheduler(lanes, depth, **options)
    token = Token(rows, active)
    scheduler.push(token)
    scheduler.run()
    return token


def test_collision_free_token_timing():
    token = single_token([0, 1, 2, 3])
    assert (token.start, token.end, token.cycles) == (2, 17, 16)
    assert token.releases[0] == 6
    assert token.releases[0] + ReplayScheduler.RELEASE_TO_OUTPUT == 18
    assert token.releases == list(range(6, 22))
    assert token.replays == 0


@pytest.mark.parametrize("rows, depth, options, cycles", [
    ([0, 8, 16, 24], 8, {}, 19),
    ([0, 8, 2, 4], 8, {}, 17),
    ([0, 8, 2, 4], 4, {"room_sees_release": True}, 20),
    ([0, 8, 2, 4], 4, {}, 23),
    ([0, 1, 2, 3], 4, {}, 19),
])
def test_directed_collisions(rows, depth, options, cycles):
    token = single_token(rows, depth=depth, **options)
    assert token.cycles == cycles
    assert token.longest_wait <= 3


def test_inactive_slots_pace_like_active():
    assert single_token([0, 8, 16, 24], active=(False,) * 4).cycles == 16
    token = single_token([0, 8, 16, 24], active=(True, False, False, True))
    assert token.cycles == 17
    assert len(token.releases) == 16


def test_stream_rates_and_wait_bound():
    rng = random.Random(2)
    for lanes, per_token in ((4, 16), (2, 32)):
        scheduler = ReplayScheduler(lanes, 8)
        tokens = [Token(rng.sample(range(128), 4)) for _ in range(200)]
        for token in tokens:
            scheduler.push(token)
        scheduler.run()
        spacing = 1 if lanes == 4 else 2
        span = tokens[-1].releases[-1] + spacing - tokens[0].releases[0]
        assert span >= 200 * per_token
        assert all(token.longest_wait <= 3 for token in tokens)
        assert all(len(token.releases) == 16 for token in tokens)
        if lanes == 2:
            assert span < 200 * per_token + 40
        releases = [edge for token in tokens for edge in token.releases]
        gaps = {b - a for a, b in zip(releases, releases[1:])}
        assert min(gaps) == spacing


# REGISTERS

def flags(registers):
    return registers.read(REG_STATUS) >> 10 & 3


def test_register_identity():
    assert Registers(4).read(REG_ID) == 0x434D0204
    assert Registers(2).read(REG_ID | 3) == 0x434D0202
    assert Registers(4, revision=1).read(REG_ID) == 0x434D0104
    assert Registers(4).read(REG_STATUS) == 0x003
    assert Registers(4).read(REG_CLEAR) == 0


@pytest.mark.parametrize("count_enable", [0, 1])
def test_drop_flags_set_whatever_count_enable(count_enable):
    registers = Registers(4)
    registers.step(write=(REG_CTRL, count_enable, 1))
    registers.step(fill_drop=1)
    assert flags(registers) == 1
    assert registers.read(REG_FILL_DROPS) == count_enable
    registers.step(desc_drop=1)
    assert flags(registers) == 3
    assert registers.read(REG_DESC_DROPS) == count_enable
    assert registers.read(REG_STATUS) >> 12 == 0


def test_drop_flags_cleared_only_by_their_clear_bits():
    registers = Registers(4)
    registers.step(fill_drop=1, desc_drop=1)
    for _ in range(3):
        registers.read(REG_STATUS)
        registers.step()
    assert flags(registers) == 3
    registers.step(write=(REG_CLEAR, 0xF, 0))
    registers.step(write=(REG_CLEAR, 0xF00, 1))
    registers.step(write=(REG_CLEAR, 0x3, 1))
    registers.step(write=(REG_STATUS, 0, 1))
    assert flags(registers) == 3
    registers.step(write=(REG_CLEAR, 0x8, 1))
    assert flags(registers) == 1
    registers.step(write=(REG_CLEAR, 0x4, 1))
    assert flags(registers) == 0


def test_drop_in_the_cycle_of_its_clear():
    # the sweep that the bench runs: drop before, with and after the clear
    outcomes = []
    for offset in (-2, -1, 0, 1, 2):
        registers = Registers(4)
        for cycle in range(-3, 4):
            write = (REG_CLEAR, 0x4, 1) if cycle == 0 else None
            registers.step(fill_drop=int(cycle == offset), write=write)
        outcomes.append((flags(registers) & 1, registers.read(REG_FILL_DROPS)))
    assert outcomes == [(0, 0), (0, 0), (1, 0), (1, 1), (1, 1)]

    registers = Registers(4)
    registers.step(desc_drop=1, write=(REG_CLEAR, 0x8, 1))
    assert flags(registers) == 2
    assert registers.read(REG_DESC_DROPS) == 0


def test_core_reset_clears_flags_and_counters():
    registers = Registers(4)
    registers.step(token=1, fill_drop=1, desc_drop=1, write=(REG_CTRL, 0, 1))
    registers.reset()
    assert flags(registers) == 0
    assert registers.read(REG_CTRL) == 1
    assert [registers.read(offset) for offset in (REG_TOKENS, REG_FILL_DROPS, REG_DESC_DROPS)] == [0, 0, 0]
