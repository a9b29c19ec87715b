#!/usr/bin/env python3
# ==============================================================================
# gen_arith.py  arithmetic vectors for the datapath unit tests
# ==============================================================================

import os
import random
import sys

from sddmm_model import bf16_mul, edge_score, fp32_add, pack_row

COMMAND    = "python3 model/gen_arith.py"
OUTPUT_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "arith")
SEED       = 20240607


# ------------------------------------------------------------------------------
# Operand sets
# ------------------------------------------------------------------------------

BF16_SPECIAL = [
    0x0000, 0x8000,                          # zeros
    0x0001, 0x8001, 0x0040, 0x007F, 0x807F,  # subnormals
    0x0080, 0x8080,                          # smallest normals
    0x1F80, 0x2000, 0x9F80,                  # 2^-64, 2^-63
    0x3F80, 0xBF80, 0x3F81, 0x3FC0, 0x3FFF,  # near one
    0x4000, 0xC040,
    0x5F00, 0x5F80, 0x5F7F, 0xDF80,          # 2^63, 2^64
    0x7F00, 0x7F7F, 0xFF7F,                  # largest
    0x7F80, 0xFF80,                          # infinities
    0x7FC0, 0xFFC0, 0x7F81,                  # NaNs
]

FP32_SPECIAL = [
    0x00000000, 0x80000000,                          # zeros
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,  # subnormals
    0x00800000, 0x80800000, 0x00800001, 0x80800001,  # smallest normals
    0x01000000,
    0x33800000, 0xB3800000, 0x33800001, 0x34000000,  # 2^-24, 2^-23
    0x3F800000, 0xBF800000, 0x3F800001, 0xBF800001,  # near one
    0x73800000, 0x7F000000,                          # 2^104, 2^127
    0x7F7FFFFF, 0xFF7FFFFF,                          # largest
    0x7F800000, 0xFF800000,                          # infinities
    0x7FC00000, 0xFFC00001, 0x7F800001,              # NaNs
]


class Source:
    """Random operands built on getrandbits only, so files stay stable."""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def bits(self, count):
        return self.random.getrandbits(count)

    def below(self, limit):
        width = max(1, (limit - 1).bit_length())
        while True:
            value = self.random.getrandbits(width)
            if value < limit:
                return value

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def bf16(self, low=1, high=254):
        return self.bits(1) << 15 | self.between(low, high) << 7 | self.bits(7)

    def fp32(self, low=1, high=254):
        return self.bits(1) << 31 | self.between(low, high) << 23 | self.bits(23)


# ------------------------------------------------------------------------------
# Multiply vectors
# ------------------------------------------------------------------------------

def mul_pairs(source):
    pairs = [(a, b) for a in BF16_SPECIAL for b in BF16_SPECIAL]

    # products near 2^128 and 2^-126
    for _ in range(200):
        a = source.bf16(128, 254)
        b_exponent = max(1, min(254, 381 - ((a >> 7) & 0xFF) + source.between(-2, 1)))
        pairs.append((a, source.bits(1) << 15 | b_exponent << 7 | source.bits(7)))
    for _ in range(200):
        a = source.bf16(1, 126)
        b_exponent = max(1, min(254, 127 - ((a >> 7) & 0xFF) + source.between(-1, 2)))
        pairs.append((a, source.bits(1) << 15 | b_exponent << 7 | source.bits(7)))

    # subnormal inputs
    for _ in range(150):
        subnormal = source.bits(1) << 15 | source.between(1, 0x7F)
        pairs.append((subnormal, source.bf16(100, 254)))

    # random values, all classes
    for _ in range(250):
        pairs.append((source.bits(16), source.bits(16)))
    for _ in range(200):
        pairs.append((source.bf16(100, 154), source.bf16(100, 154)))
    return pairs


# ------------------------------------------------------------------------------
# Add vectors
# ------------------------------------------------------------------------------

def add_pairs(source):
    pairs = [(x, y) for x in FP32_SPECIAL for y in FP32_SPECIAL]

    # rounding ties, the shifted-out bits of y equal to one half
    for _ in range(150):
        x = source.fp32(30, 220)
        distance = source.between(1, 25)
        x_exponent = (x >> 23) & 0xFF
        y_fraction = (source.bits(23) >> distance << distance) | 1 << (distance - 1)
        y_fraction &= 0x7FFFFF
        pairs.append((x, source.bits(1) << 31 | (x_exponent - distance) << 23 | y_fraction))

    # cancellation, operands of opposite sign and close magnitude
    for _ in range(150):
        x = source.fp32(2, 253)
        y = (x ^ 0x80000000) + source.between(-3, 3) * source.between(1, 1 << source.between(0, 22))
        pairs.append((x, y & 0xFFFFFFFF))

    # sums that fall below 2^-126
    for _ in range(100):
        x = source.bits(1) << 31 | source.between(1, 3) << 23 | source.bits(23)
        y = (x ^ 0x80000000) + source.between(-0x7FFFFF, 0x7FFFFF)
        pairs.append((x, y & 0xFFFFFFFF))

    # sums that round up to 2^128
    for _ in range(50):
        sign = source.bits(1) << 31
        x = sign | 0xFE << 23 | (0x7FFFFF - source.below(4))
        y = sign | source.between(0xE4, 0xFE) << 23 | source.bits(23)
        pairs.append((x, y))

    # random normal operands, wide and close exponents
    for _ in range(300):
        pairs.append((source.fp32(), source.fp32()))
    for _ in range(300):
        x = source.fp32(27, 227)
        x_exponent = (x >> 23) & 0xFF
        y = source.fp32(x_exponent - 26, x_exponent + 26)
        pairs.append((x, y))
    return pairs


# ------------------------------------------------------------------------------
# Edge vectors
# ------------------------------------------------------------------------------

def edge_rows(source):
    one = [0x3F80] * 64
    zero = [0x0000] * 64
    rows = [
        (zero, zero),
        (one, one),
        (one, [0x8000] * 64),
        ([0x8000] * 64, one),
        (one, [0x3F80, 0x0000, 0x3380, 0x3380] + [0x0000] * 60),
        (one, [0x3F80, 0x3380, 0x3380, 0x0000] + [0x0000] * 60),
        (one, [0x3F80, 0xBF80] * 32),
        (one, [0x7F80] + [0x0000] * 31 + [0xFF80] + [0x0000] * 31),
        (one, [0x7F80] + [0x3F80] * 63),
        (one, [0x7FC0] + [0x3F80] * 63),
        ([0x7F80] + [0x3F80] * 63, zero),
        ([0x7F7F] * 64, [0x7F7F] * 64),
        ([0x7F00] * 64, [0x3F80] * 64),
        ([0x0001] * 64, [0x7F00] * 64),
        ([0x0040] * 64, [0x3F80] * 64),
        ([0x0040] * 64, [0x4000] * 64),
        ([0x7E80, 0xFE80] * 32, [0x3F80] * 64),
    ]

    # random rows of each class
    for _ in range(100):
        rows.append(([source.bf16(110, 144) for _ in range(64)],
                     [source.bf16(110, 144) for _ in range(64)]))
    for _ in range(60):
        rows.append(([source.bits(16) for _ in range(64)],
                     [source.bits(16) for _ in range(64)]))
    for _ in range(60):
        rows.append(([source.bf16(0, 127) for _ in range(64)],
                     [source.bf16(100, 254) for _ in range(64)]))

    # second half cancels the first, apart from a few changed elements
    for count in range(60):
        src_row = [source.bf16(120, 134) for _ in range(32)] * 2
        dst_row = [source.bf16(120, 134) for _ in range(32)]
        dst_row += [value ^ 0x8000 for value in dst_row]
        for _ in range(count % 5):
            dst_row[source.below(64)] = source.bf16(110, 134)
        rows.append((src_row, dst_row))
    return rows


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def render():
    """Text of each vector file, by file name."""
    source = Source(SEED)
    mul_lines = ["%04x%04x%08x" % (a, b, bf16_mul(a, b)) for a, b in mul_pairs(source)]
    add_lines = ["%08x%08x%08x" % (x, y, fp32_add(x, y)) for x, y in add_pairs(source)]
    edge_lines = ["%0256x%0256x%08x" % (pack_row(s), pack_row(d), edge_score(s, d))
                  for s, d in edge_rows(source)]

    files = {
        "mul.hex":  (mul_lines, "{a[63:48], b[47:32], product[31:0]}"),
        "add.hex":  (add_lines, "{x[95:64], y[63:32], sum[31:0]}"),
        "edge.hex": (edge_lines, "{src_row[2079:1056], dst_row[1055:32], score[31:0]}"),
    }
    texts = {}
    for name, (lines, layout) in files.items():
        header = ["// Generated by %s, do not edit" % COMMAND,
                  "// %d vectors of %s" % (len(lines), layout)]
        texts[name] = "\n".join(header + lines) + "\n"
    return texts


def main():
    os.makedirs(OUTPUT_DIR, exist_ok=True)
    for name, text in render().items():
        with open(os.path.join(OUTPUT_DIR, name), "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
