# ==============================================================================
# test_model.py  checks of the reference model arithmetic
# ==============================================================================

import os
import random
from fractions import Fraction

import pytest

import gen_arith
from sddmm_model import (
    CANONICAL_NAN, FLAG_FILL_ERROR, FLAG_REPLAYED,
    beats_to_row, bf16_mul, edge_score, feature_address, fp32_add, layer_scores,
    pack_edge, pack_row, pack_score, row_to_beats, row_to_words, tree_sum,
    unpack_edge, unpack_row, unpack_score, words_to_row,
)

PLUS_ZERO     = 0x00000000
MINUS_ZERO    = 0x80000000
PLUS_INF      = 0x7F800000
MINUS_INF     = 0xFF800000
ONE           = 0x3F800000
SMALLEST      = 0x00800000
LARGEST       = 0x7F7FFFFF

BF16_ONE      = 0x3F80
BF16_TWO      = 0x4000
BF16_INF      = 0x7F80


# ------------------------------------------------------------------------------
# Exact values
# ------------------------------------------------------------------------------

def power(exponent):
    return Fraction(2) ** exponent


def bf16_value(bits):
    sign = -1 if bits >> 15 else 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0:
        return sign * fraction * power(-133)
    return sign * (0x80 | fraction) * power(exponent - 134)


def fp32_value(bits):
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    return sign * (0x800000 | (bits & 0x7FFFFF)) * power(exponent - 150)


def nearest_fp32(value):
    """Nearest FP32 by search on the exact value, with the engine's range rules."""
    if value == 0:
        return PLUS_ZERO
    sign = int(value < 0)
    magnitude = abs(value)
    scale = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while power(scale) > magnitude:
        scale -= 1
    while power(scale + 1) <= magnitude:
        scale += 1

    scaled = magnitude / power(scale - 23)
    kept = scaled.numerator // scaled.denominator
    rest = scaled - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        scale += 1

    if scale >= 128:
        return sign << 31 | PLUS_INF
    if scale < -126:
        return sign << 31
    return sign << 31 | (scale + 127) << 23 | (kept - (1 << 23))


def bf16_of(value):
    """BF16 bits of a value that BF16 holds exactly (normal range only)."""
    bits = nearest_fp32(Fraction(value))
    assert bits & 0xFFFF == 0
    return bits >> 16


# ------------------------------------------------------------------------------
# Multiply
# ------------------------------------------------------------------------------

def test_mul_exact_products():
    assert bf16_mul(BF16_ONE, BF16_ONE) == ONE
    assert bf16_mul(0x3FC0, 0x3FC0) == 0x40100000
    assert bf16_mul(0x3FFF, 0x3FFF) == nearest_fp32(bf16_value(0x3FFF) ** 2)
    assert bf16_mul(0x3FFF, 0x3FFF) == 0x407E0100
    assert bf16_mul(0xC040, 0x3F81) == 0xC0418000


def test_mul_overflow_at_2_128():
    assert bf16_mul(0x7F00, BF16_TWO) == PLUS_INF
    assert bf16_mul(0x5F80, 0x5F80) == PLUS_INF
    assert bf16_mul(0xDF80, 0x5F80) == MINUS_INF
    assert bf16_mul(0x7F7F, BF16_ONE) == 0x7F7F0000
    assert bf16_mul(0x5F80, 0x5F7F) == 0x7F7F0000
    assert bf16_mul(0x7F7F, 0x7F7F) == PLUS_INF


def test_mul_flush_below_2_minus_126():
    assert bf16_mul(0x2000, 0x2000) == SMALLEST
    assert bf16_mul(0x2000, 0x1F80) == PLUS_ZERO
    assert bf16_mul(0xA000, 0x1F80) == MINUS_ZERO
    assert bf16_mul(0x207F, 0x1FFF) == 0x00FE0100
    assert bf16_mul(0x1FFF, 0x1FFF) == PLUS_ZERO
    assert bf16_mul(0x0080, 0x3F81) == 0x00810000


def test_mul_subnormal_inputs():
    assert bf16_mul(0x0001, 0x7F00) == 0x3C800000
    assert bf16_mul(0x0040, BF16_TWO) == SMALLEST
    assert bf16_mul(0x0040, BF16_ONE) == PLUS_ZERO
    assert bf16_mul(0x807F, 0x4300) == nearest_fp32(bf16_value(0x807F) * 128)
    assert bf16_mul(0x0001, 0x0001) == PLUS_ZERO
    assert bf16_mul(0x8001, 0x0001) == MINUS_ZERO


def test_mul_nan_and_infinity():
    for nan in (0x7FC0, 0xFFC0, 0x7F81, 0xFFFF):
        assert bf16_mul(nan, BF16_ONE) == CANONICAL_NAN
        assert bf16_mul(0x8000, nan) == CANONICAL_NAN
        assert bf16_mul(nan, BF16_INF) == CANONICAL_NAN
    assert bf16_mul(BF16_INF, 0x0000) == CANONICAL_NAN
    assert bf16_mul(0x8000, 0xFF80) == CANONICAL_NAN
    assert bf16_mul(BF16_INF, 0x8001) == MINUS_INF
    assert bf16_mul(0xFF80, 0xFF80) == PLUS_INF
    assert bf16_mul(0xFF80, 0x1F80) == MINUS_INF


def test_mul_signed_zeros():
    assert bf16_mul(0x0000, 0x0000) == PLUS_ZERO
    assert bf16_mul(0x8000, 0x0000) == MINUS_ZERO
    assert bf16_mul(0x8000, 0x8000) == PLUS_ZERO
    assert bf16_mul(0x8000, 0x7F7F) == MINUS_ZERO
    assert bf16_mul(0x0000, 0x8001) == MINUS_ZERO


def test_mul_matches_exact_products():
    source = random.Random(1)
    for _ in range(4000):
        a = source.getrandbits(16)
        b = source.getrandbits(16)
        if (a >> 7) & 0xFF == 0xFF or (b >> 7) & 0xFF == 0xFF:
            continue
        product = bf16_value(a) * bf16_value(b)
        expected = nearest_fp32(product)
        if product == 0:
            expected = ((a ^ b) >> 15) << 31
        elif PLUS_ZERO < expected & 0x7FFFFFFF < PLUS_INF:
            assert fp32_value(expected) == product
        assert bf16_mul(a, b) == expected, (hex(a), hex(b))


# ------------------------------------------------------------------------------
# Add
# ------------------------------------------------------------------------------

def test_add_nan_and_infinity():
    assert fp32_add(PLUS_INF, MINUS_INF) == CANONICAL_NAN
    assert fp32_add(MINUS_INF, PLUS_INF) == CANONICAL_NAN
    assert fp32_add(PLUS_INF, PLUS_INF) == PLUS_INF
    assert fp32_add(MINUS_INF, LARGEST) == MINUS_INF
    assert fp32_add(PLUS_ZERO, PLUS_INF) == PLUS_INF
    assert fp32_add(0xFFC00001, ONE) == CANONICAL_NAN
    assert fp32_add(0x7F800001, PLUS_INF) == CANONICAL_NAN
    assert fp32_add(PLUS_INF, 0x7FC00000) == CANONICAL_NAN


def test_add_signed_zeros():
    assert fp32_add(PLUS_ZERO, PLUS_ZERO) == PLUS_ZERO
    assert fp32_add(MINUS_ZERO, MINUS_ZERO) == MINUS_ZERO
    assert fp32_add(PLUS_ZERO, MINUS_ZERO) == PLUS_ZERO
    assert fp32_add(MINUS_ZERO, PLUS_ZERO) == PLUS_ZERO
    assert fp32_add(ONE, 0xBF800000) == PLUS_ZERO
    assert fp32_add(0xBF800000, ONE) == PLUS_ZERO
    assert fp32_add(MINUS_ZERO, 0xBF800000) == 0xBF800000


def test_add_subnormal_inputs_are_zeros():
    assert fp32_add(0x00000001, ONE) == ONE
    assert fp32_add(0x007FFFFF, 0x007FFFFF) == PLUS_ZERO
    assert fp32_add(0x807FFFFF, 0x80000001) == MINUS_ZERO
    assert fp32_add(0x80000001, MINUS_ZERO) == MINUS_ZERO
    assert fp32_add(0x80000001, 0x00000001) == PLUS_ZERO
    assert fp32_add(0x007FFFFF, SMALLEST) == SMALLEST


def test_add_ties_to_even():
    assert fp32_add(ONE, 0x33800000) == ONE
    assert fp32_add(0x3F800001, 0x33800000) == 0x3F800002
    assert fp32_add(0xBF800001, 0xB3800000) == 0xBF800002
    assert fp32_add(ONE, 0x33800001) == 0x3F800001
    assert fp32_add(0x4B800000, 0x3F800000) == 0x4B800000
    assert fp32_add(0x4B800001, 0x3F800000) == 0x4B800002
    assert fp32_add(ONE, 0xB3000000) == ONE
    assert fp32_add(ONE, 0xB3800000) == 0x3F7FFFFF


def test_add_overflow_after_rounding():
    assert fp32_add(LARGEST, 0x73000000) == PLUS_INF
    assert fp32_add(LARGEST, 0x72FFFFFF) == LARGEST
    assert fp32_add(0xFF7FFFFF, 0xF3000000) == MINUS_INF
    assert fp32_add(LARGEST, LARGEST) == PLUS_INF


def test_add_flushed_subnormal_sums():
    assert fp32_add(0x00C00000, 0x80800000) == PLUS_ZERO
    assert fp32_add(0x80C00000, 0x00800000) == MINUS_ZERO
    assert fp32_add(0x00800001, 0x80800000) == PLUS_ZERO
    assert fp32_add(0x80800001, 0x00800000) == MINUS_ZERO
    assert fp32_add(0x01000000, 0x80800000) == SMALLEST
    assert fp32_add(0x00800000, 0x00800000) == 0x01000000


def test_add_matches_exact_sums():
    source = random.Random(2)

    def normal(low=1, high=254):
        exponent = low + source.randrange(high - low + 1)
        return source.getrandbits(1) << 31 | exponent << 23 | source.getrandbits(23)

    for index in range(12000):
        x = normal()
        if index % 3 == 0:
            y = normal()
        elif index % 3 == 1:
            exponent = (x >> 23) & 0xFF
            y = normal(max(1, exponent - 30), min(254, exponent + 30))
        else:
            y = (x ^ 0x80000000) + source.randrange(-(1 << 20), 1 << 20)
            if (y >> 23) & 0xFF in (0, 0xFF):
                continue
        total = fp32_value(x) + fp32_value(y)
        expected = nearest_fp32(total)
        assert fp32_add(x, y) == expected, (hex(x), hex(y))


def test_add_is_commutative():
    for x in gen_arith.FP32_SPECIAL:
        for y in gen_arith.FP32_SPECIAL:
            assert fp32_add(x, y) == fp32_add(y, x)


# ------------------------------------------------------------------------------
# Edge score
# ------------------------------------------------------------------------------

def sequential_sum(values):
    total = values[0]
    for value in values[1:]:
        total = fp32_add(total, value)
    return total


def test_tree_order_matters():
    ones = [BF16_ONE] * 64
    quarter_ulp = bf16_of(power(-24))
    row = [BF16_ONE, 0x0000, quarter_ulp, quarter_ulp] + [0x0000] * 60
    products = [bf16_mul(s, d) for s, d in zip(ones, row)]
    assert edge_score(ones, row) == 0x3F800001
    assert sequential_sum(products) == ONE


def test_tree_pairs_in_element_order():
    ones = [BF16_ONE] * 64
    row = [0x0000] * 64
    row[31] = bf16_of(power(-24))
    row[32] = BF16_ONE
    row[33] = bf16_of(power(-24))
    assert edge_score(ones, row) == ONE
    row[30] = row[31]
    assert edge_score(ones, row) == 0x3F800001


def test_score_special_rows():
    ones = [BF16_ONE] * 64
    assert edge_score(ones, [0x8000] * 64) == MINUS_ZERO
    assert edge_score(ones, [BF16_ONE, 0xBF80] * 32) == PLUS_ZERO
    assert edge_score(ones, ones) == 0x42800000
    assert edge_score(ones, [BF16_INF] + [0x0000] * 31 + [0xFF80] + [0x0000] * 31) == CANONICAL_NAN
    assert edge_score(ones, [0x7FC0] + ones[1:]) == CANONICAL_NAN
    assert edge_score([BF16_INF] + ones[1:], [0x0000] * 64) == CANONICAL_NAN
    assert edge_score([0x7F00] * 64, ones) == PLUS_INF


def test_score_random_rows_match_tree():
    source = random.Random(3)
    for _ in range(50):
        src_row = [source.getrandbits(16) for _ in range(64)]
        dst_row = [source.getrandbits(16) for _ in range(64)]
        products = [bf16_mul(s, d) for s, d in zip(src_row, dst_row)]
        halves = [tree_sum(products[:32]), tree_sum(products[32:])]
        assert edge_score(src_row, dst_row) == fp32_add(*halves)
        words = [tree_sum(products[8 * w:8 * w + 8]) for w in range(8)]
        assert edge_score(src_row, dst_row) == tree_sum(words)


def test_score_rejects_bad_rows():
    with pytest.raises(ValueError):
        edge_score([0] * 63, [0] * 64)
    with pytest.raises(ValueError):
        edge_score([0x10000] + [0] * 63, [0] * 64)


# ------------------------------------------------------------------------------
# Field layouts
# ------------------------------------------------------------------------------

def test_row_beats_and_words():
    row = list(range(0x100, 0x140))
    beats = row_to_beats(row)
    words = row_to_words(row)
    assert beats[0] & 0xFFFF == 0x100
    assert beats[1] & 0xFFFF == 0x110
    assert beats[3] >> 240 == 0x13F
    assert words[0] & 0xFFFF == 0x100
    assert words[1] & 0xFFFF == 0x108
    assert words[7] >> 112 == 0x13F
    assert words[2] == beats[1] & ((1 << 128) - 1)
    assert words[3] == beats[1] >> 128
    assert beats_to_row(beats) == row
    assert words_to_row(words) == row
    assert unpack_row(pack_row(row)) == row
    assert pack_row(row) & 0xFFFF == 0x100


def test_edge_fields():
    word = pack_edge(0xABCDE, 0x12345, 0x6789AB)
    assert word == 0xABCDE12345_6789AB
    assert unpack_edge(word) == (0xABCDE, 0x12345, 0x6789AB)
    with pytest.raises(ValueError):
        pack_edge(1 << 20, 0, 0)


def test_score_fields():
    assert pack_score(ONE, 0x123456) == 0x00123456_3F800000
    assert pack_score(ONE, 0x123456, FLAG_REPLAYED) == 0x02123456_3F800000
    assert pack_score(ONE, 0x123456, FLAG_FILL_ERROR) == 0x01123456_7FC00000
    assert pack_score(ONE, 7, FLAG_FILL_ERROR | FLAG_REPLAYED) >> 56 == 0x03
    assert unpack_score(0x02ABCDEF_40000000) == (0x40000000, 0xABCDEF, 0x02)
    with pytest.raises(ValueError):
        pack_score(ONE, 0, 0x04)


# ------------------------------------------------------------------------------
# Engine reference
# ------------------------------------------------------------------------------

def test_layer_scores():
    base = 0x12_3456_7880
    ones = [BF16_ONE] * 64
    twos = [BF16_TWO] * 64
    memory = {
        feature_address(base, 5): ones,
        feature_address(base, 9): twos,
    }
    edges = [(3, 5, 100), (3, 9, 101), pack_edge(4, 5, 102), (3, 9, 103)]
    scores = layer_scores(edges, [ones, twos, ones], memory, base)
    assert scores == {100: 0x42800000, 101: 0x43000000, 102: 0x43000000, 103: 0x43000000}

    assert feature_address(base, 9) == base + 9 * 128
    assert feature_address(0xFF_FFFF_FF80, 1) == 0


def test_layer_scores_checks_inputs():
    ones = [BF16_ONE] * 64
    memory = {0: ones}
    with pytest.raises(ValueError):
        layer_scores([(1, 0, 1), (2, 0, 2)], [ones], memory, 0)
    with pytest.raises(ValueError):
        layer_scores([(1, 0, 1)], [ones, ones], memory, 0)
    with pytest.raises(ValueError):
        layer_scores([(1, 0, 1), (1, 0, 1)], [ones], memory, 0)
    with pytest.raises(KeyError):
        layer_scores([(1, 1, 1)], [ones], memory, 0)
    with pytest.raises(ValueError):
        feature_address(64, 0)


# ------------------------------------------------------------------------------
# Vector files
# ------------------------------------------------------------------------------

def test_vector_files_are_current():
    texts = gen_arith.render()
    for name, text in texts.items():
        path = os.path.join(gen_arith.OUTPUT_DIR, name)
        with open(path) as handle:
            assert handle.read() == text, "%s is stale, run %s" % (name, gen_arith.COMMAND)
        assert text.count("\n") < 2100


def test_vector_files_agree_with_exact_values():
    texts = gen_arith.render()
    for line in texts["mul.hex"].splitlines()[2:]:
        a, b, product = int(line[0:4], 16), int(line[4:8], 16), int(line[8:16], 16)
        if (a >> 7) & 0xFF == 0xFF or (b >> 7) & 0xFF == 0xFF:
            continue
        exact = bf16_value(a) * bf16_value(b)
        if exact:
            assert product == nearest_fp32(exact)
    for line in texts["add.hex"].splitlines()[2:]:
        x, y, total = int(line[0:8], 16), int(line[8:16], 16), int(line[16:24], 16)
        if 0 < (x >> 23) & 0xFF < 0xFF and 0 < (y >> 23) & 0xFF < 0xFF:
            assert total == nearest_fp32(fp32_value(x) + fp32_value(y))
