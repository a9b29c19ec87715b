# ==============================================================================
# sddmm_model.py  bit-exact reference of the edge score engine
# ==============================================================================

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

ELEMENTS          = 64
CANONICAL_NAN     = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
LINE_BYTES        = 128
ADDRESS_MASK      = (1 << 40) - 1

# flag byte, score_data[63:56]
FLAG_FILL_ERROR   = 0x01
FLAG_REPLAYED     = 0x02


# ------------------------------------------------------------------------------
# Rounding
# ------------------------------------------------------------------------------

def _round_pack(sign, significand, exponent):
    """FP32 bits of (-1)^sign * significand * 2^exponent, significand > 0.

    Rounds to 24 bits, nearest even, with an unbounded exponent, and then
    applies overflow to infinity and flush to zero on the rounded magnitude.
    """
    length = significand.bit_length()
    if length > 24:
        shift = length - 24
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        exponent += shift
        if kept >> 24:
            kept >>= 1
            exponent += 1
    else:
        kept = significand << (24 - length)
        exponent -= 24 - length

    # kept is in [2^23, 2^24), so the magnitude is in [2^scale, 2^(scale+1))
    scale = exponent + 23
    if scale >= 128:
        return sign << 31 | POSITIVE_INFINITY
    if scale < -126:
        return sign << 31
    return sign << 31 | (scale + 127) << 23 | (kept & 0x7FFFFF)


# ------------------------------------------------------------------------------
# BF16 multiply
# ------------------------------------------------------------------------------

def _bf16_significand(exponent, fraction):
    if exponent == 0:
        return fraction, -133
    return 0x80 | fraction, exponent - 134


def bf16_mul(a, b):
    """FP32 bits of the product of BF16 values a and b."""
    sign = ((a ^ b) >> 15) & 1
    a_exponent = (a >> 7) & 0xFF
    b_exponent = (b >> 7) & 0xFF
    a_fraction = a & 0x7F
    b_fraction = b & 0x7F

    # special operands
    a_nan = a_exponent == 0xFF and a_fraction != 0
    b_nan = b_exponent == 0xFF and b_fraction != 0
    if a_nan or b_nan:
        return CANONICAL_NAN
    a_zero = a_exponent == 0 and a_fraction == 0
    b_zero = b_exponent == 0 and b_fraction == 0
    if a_exponent == 0xFF or b_exponent == 0xFF:
        if a_zero or b_zero:
            return CANONICAL_NAN
        return sign << 31 | POSITIVE_INFINITY
    if a_zero or b_zero:
        return sign << 31

    # exact product, 16 significant bits at most
    a_significand, a_scale = _bf16_significand(a_exponent, a_fraction)
    b_significand, b_scale = _bf16_significand(b_exponent, b_fraction)
    return _round_pack(sign, a_significand * b_significand, a_scale + b_scale)


# ------------------------------------------------------------------------------
# FP32 add
# ------------------------------------------------------------------------------

def fp32_add(x, y):
    """FP32 bits of x + y, nearest even, subnormal inputs and results flushed."""
    x_sign = x >> 31
    y_sign = y >> 31
    x_exponent = (x >> 23) & 0xFF
    y_exponent = (y >> 23) & 0xFF
    x_fraction = x & 0x7FFFFF
    y_fraction = y & 0x7FFFFF

    # NaN and infinity
    if (x_exponent == 0xFF and x_fraction) or (y_exponent == 0xFF and y_fraction):
        return CANONICAL_NAN
    if x_exponent == 0xFF and y_exponent == 0xFF:
        return x if x_sign == y_sign else CANONICAL_NAN
    if x_exponent == 0xFF:
        return x
    if y_exponent == 0xFF:
        return y

    # zeros, subnormals counted as zeros of their own sign
    if x_exponent == 0 and y_exponent == 0:
        return (x_sign & y_sign) << 31
    if x_exponent == 0:
        return y
    if y_exponent == 0:
        return x

    # exact sum on a common scale
    x_scale = x_exponent - 150
    y_scale = y_exponent - 150
    low = min(x_scale, y_scale)
    x_value = (0x800000 | x_fraction) << (x_scale - low)
    y_value = (0x800000 | y_fraction) << (y_scale - low)
    total = (-x_value if x_sign else x_value) + (-y_value if y_sign else y_value)
    if total == 0:
        return 0
    return _round_pack(int(total < 0), abs(total), low)


# ------------------------------------------------------------------------------
# Edge score
# ------------------------------------------------------------------------------

def tree_sum(values):
    """Pairwise sum of FP32 bits in element order, len(values) a power of two."""
    level = list(values)
    if not level or len(level) & (len(level) - 1):
        raise ValueError("tree_sum needs a power-of-two count, got %d" % len(level))
    while len(level) > 1:
        level = [fp32_add(level[i], level[i + 1]) for i in range(0, len(level), 2)]
    return level[0]


def _check_row(row):
    if len(row) != ELEMENTS or any(not 0 <= value <= 0xFFFF for value in row):
        raise ValueError("a row is %d BF16 values in 0..0xFFFF" % ELEMENTS)


def edge_score(src_row, dst_row):
    """FP32 bits of the score of one edge, six-level tree over 64 products."""
    _check_row(src_row)
    _check_row(dst_row)
    return tree_sum([bf16_mul(s, d) for s, d in zip(src_row, dst_row)])


# ------------------------------------------------------------------------------
# Rows, beats and bank words
# ------------------------------------------------------------------------------

def pack_row(row):
    """1024-bit integer of a row, element 0 in bits [15:0]."""
    _check_row(row)
    value = 0
    for index, element in enumerate(row):
        value |= element << (16 * index)
    return value


def unpack_row(value):
    return [(value >> (16 * index)) & 0xFFFF for index in range(ELEMENTS)]


def _split(value, width, count):
    mask = (1 << width) - 1
    return [(value >> (width * index)) & mask for index in range(count)]


def _join(parts, width):
    value = 0
    for index, part in enumerate(parts):
        value |= part << (width * index)
    return value


def row_to_beats(row):
    """Four 256-bit beats, beat k holding elements 16k to 16k+15."""
    return _split(pack_row(row), 256, 4)


def beats_to_row(beats):
    if len(beats) != 4:
        raise ValueError("a row is four beats")
    return unpack_row(_join(beats, 256))


def row_to_words(row):
    """Eight 128-bit bank words, word w holding elements 8w to 8w+7."""
    return _split(pack_row(row), 128, 8)


def words_to_row(words):
    if len(words) != 8:
        raise ValueError("a row is eight bank words")
    return unpack_row(_join(words, 128))


# ------------------------------------------------------------------------------
# Stream fields
# ------------------------------------------------------------------------------

def pack_edge(source, destination, edge_id):
    """edge_data: source [63:44], destination [43:24], edge ID [23:0]."""
    if not (0 <= source < 1 << 20 and 0 <= destination < 1 << 20 and 0 <= edge_id < 1 << 24):
        raise ValueError("edge field out of range")
    return source << 44 | destination << 24 | edge_id


def unpack_edge(word):
    return (word >> 44) & 0xFFFFF, (word >> 24) & 0xFFFFF, word & 0xFFFFFF


def pack_score(score, edge_id, flags=0):
    """score_data: score [31:0], edge ID [55:32], flags [63:56].

    A fill error replaces the score with the canonical NaN.
    """
    if flags & ~(FLAG_FILL_ERROR | FLAG_REPLAYED):
        raise ValueError("flags bits 63:58 are zero")
    if flags & FLAG_FILL_ERROR:
        score = CANONICAL_NAN
    return flags << 56 | (edge_id & 0xFFFFFF) << 32 | (score & 0xFFFFFFFF)


def unpack_score(word):
    """(score, edge ID, flags) of a score_data word."""
    return word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFF, (word >> 56) & 0xFF


# ------------------------------------------------------------------------------
# Engine reference
# ------------------------------------------------------------------------------

def feature_address(feature_base, destination):
    """Byte address of a destination row, as sent on axi_araddr."""
    if feature_base % LINE_BYTES:
        raise ValueError("FEATURE_BASE is 128-byte aligned")
    return (feature_base + destination * LINE_BYTES) & ADDRESS_MASK


def layer_scores(edges, source_rows, memory, feature_base):
    """Expected clean score of every edge of one graph layer.

    edges are (source, destination, edge ID) tuples or edge_data words, in
    stream order. source_rows holds one row per run of equal sources, in run
    order. memory maps the byte address of a 128-byte line to its row, and
    each destination is read at feature_address(feature_base, destination).

    Returns {edge ID: score bits}. Scores may leave the engine in any order.
    The flags depend on timing (REPLAYED) and on AXI responses (FILL_ERROR),
    so they are not predicted here. The testbench checks them and, for a
    fill error, expects pack_score(..., FLAG_FILL_ERROR) instead.
    """
    scores = {}
    run = -1
    previous = None
    for edge in edges:
        source, destination, edge_id = unpack_edge(edge) if isinstance(edge, int) else edge
        if source != previous:
            run += 1
            previous = source
            if run >= len(source_rows):
                raise ValueError("more source runs than source rows")
        if edge_id in scores:
            raise ValueError("edge ID %d appears twice in one layer" % edge_id)
        address = feature_address(feature_base, destination)
        if address not in memory:
            raise KeyError("no row at address 0x%010x" % address)
        scores[edge_id] = edge_score(source_rows[run], memory[address])
    if run + 1 != len(source_rows):
        raise ValueError("%d source runs but %d source rows" % (run + 1, len(source_rows)))
    return scores
