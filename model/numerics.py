import struct

NAN = 0x7FC00000
MIN_EXPONENT = -126
MAX_EXPONENT = 127


def _decode(bits, width):
    # width is the significand width including the hidden bit (24 or 8)
    total = width + 8
    sign = bits >> (total - 1) & 1
    exponent = bits >> (width - 1) & 0xFF
    fraction = bits & ((1 << (width - 1)) - 1)
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, 0, 0
    if exponent == 0:
        return "zero", sign, 0, 0
    bias = 127 + width - 1
    return "finite", sign, (1 << (width - 1)) | fraction, exponent - bias


def decode_f32(bits):
    return _decode(bits & 0xFFFFFFFF, 24)


def decode_bf16(bits):
    return _decode(bits & 0xFFFF, 8)


def _pack(sign, exponent, fraction, width):
    return sign << (width + 7) | exponent << (width - 1) | fraction


def round_to(sign, magnitude, scale, width=24):
    """Round sign * magnitude * 2**scale to width bits, nearest even, then flush or overflow."""
    if magnitude == 0:
        return _pack(sign, 0, 0, width)
    excess = magnitude.bit_length() - width
    if excess > 0:
        kept = magnitude >> excess
        rest = magnitude & ((1 << excess) - 1)
        half = 1 << (excess - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> width:
            kept >>= 1
            excess += 1
    else:
        kept = magnitude << -excess
    exponent = scale + excess + width - 1
    if exponent > MAX_EXPONENT:
        return _pack(sign, 0xFF, 0, width)
    if exponent < MIN_EXPONENT:
        return _pack(sign, 0, 0, width)
    return _pack(sign, exponent + 127, kept - (1 << (width - 1)), width)


def fms(p, v, x):
    """p - v * x with p and x FP32, v BF16, one rounding."""
    p_kind, p_sign, p_man, p_scale = decode_f32(p)
    v_kind, v_sign, v_man, v_scale = decode_bf16(v)
    x_kind, x_sign, x_man, x_scale = decode_f32(x)
    product_sign = v_sign ^ x_sign
    kinds = (p_kind, v_kind, x_kind)

    # specials
    if "nan" in kinds:
        return NAN
    if {v_kind, x_kind} == {"inf", "zero"}:
        return NAN
    if "inf" in (v_kind, x_kind):
        if p_kind == "inf" and p_sign == product_sign:
            return NAN
        return _pack(product_sign ^ 1, 0xFF, 0, 24)
    if p_kind == "inf":
        return p & 0xFFFFFFFF

    # zeros
    if "zero" in (v_kind, x_kind):
        if p_kind == "zero":
            return (p_sign & (product_sign ^ 1)) << 31
        return p & 0xFFFFFFFF
    product = v_man * x_man
    product_scale = v_scale + x_scale
    if p_kind == "zero":
        return round_to(product_sign ^ 1, product, product_scale)

    # exact difference
    scale = min(p_scale, product_scale)
    addend = p_man << (p_scale - scale)
    subtrahend = product << (product_scale - scale)
    difference = (-addend if p_sign else addend) - (-subtrahend if product_sign else subtrahend)
    if difference == 0:
        return 0
    return round_to(int(difference < 0), abs(difference), scale)


def mul(p, r):
    """p * r with p FP32 and r BF16, one rounding."""
    p_kind, p_sign, p_man, p_scale = decode_f32(p)
    r_kind, r_sign, r_man, r_scale = decode_bf16(r)
    sign = p_sign ^ r_sign
    kinds = {p_kind, r_kind}
    if "nan" in kinds or kinds == {"inf", "zero"}:
        return NAN
    if "inf" in kinds:
        return _pack(sign, 0xFF, 0, 24)
    if "zero" in kinds:
        return sign << 31
    return round_to(sign, p_man * r_man, p_scale + r_scale)


# conversions for test generation

def f32_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def bf16_to_float(bits):
    return f32_to_float((bits & 0xFFFF) << 16)


def _from_float(value, width):
    if value != value:
        return NAN >> (32 - width - 8)
    sign = int(value < 0 or (value == 0 and struct.pack("<d", value)[7] >> 7))
    if value in (float("inf"), float("-inf")):
        return _pack(sign, 0xFF, 0, width)
    numerator, denominator = abs(value).as_integer_ratio()
    return round_to(sign, numerator, 1 - denominator.bit_length(), width)


def f32_from_float(value):
    return _from_float(value, 24)


def bf16_from_float(value):
    return _from_float(value, 8)
