from fractions import Fraction

E4M3 = 0
E5M2 = 1
FORMAT_NAMES = {E4M3: "E4M3", E5M2: "E5M2"}

FINITE = "finite"
INFINITE = "infinite"
NAN = "nan"

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

PRODUCT_EXPONENT_BIAS = 28
ALIGN_FRACTION_BITS = 16
SUM_EXPONENT_OFFSET = 50


def decode(code, fmt):
    sign = (code >> 7) & 1
    if fmt == E4M3:
        field = (code >> 3) & 0xF
        mantissa = code & 0x7
        if field == 0xF and mantissa == 0x7:
            return NAN, sign, 0, 0
        significand = (int(field != 0) << 3) | mantissa
        exponent = max(field, 1) - 7
    elif fmt == E5M2:
        field = (code >> 2) & 0x1F
        mantissa = code & 0x3
        if field == 0x1F:
            return (INFINITE if mantissa == 0 else NAN), sign, 0, 0
        significand = (int(field != 0) << 3) | (mantissa << 1)
        exponent = max(field, 1) - 15
    else:
        raise ValueError(f"unknown format {fmt}")
    return FINITE, sign, significand, exponent


DECODED = {fmt: [decode(code, fmt) for code in range(256)] for fmt in (E4M3, E5M2)}


def fp8_value(code, fmt):
    kind, sign, significand, exponent = decode(code, fmt)
    if kind != FINITE:
        raise ValueError(f"code {code:#04x} is not finite")
    value = Fraction(significand) * Fraction(2) ** (exponent - 3)
    return -value if sign else value


def fp32_is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def fp32_is_infinite(bits):
    return bits & 0x7FFFFFFF == 0x7F800000


def fp32_scaled(bits):
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0xFF:
        raise ValueError(f"{bits:#010x} is not finite")
    if field == 0:
        integer, exponent = fraction, -149
    else:
        integer, exponent = (1 << 23) | fraction, field - 150
    return (-integer if bits >> 31 else integer), exponent


def fp32_value(bits):
    integer, exponent = fp32_scaled(bits)
    return Fraction(integer) * Fraction(2) ** exponent


def round_ratio(numerator, denominator):
    if numerator == 0:
        return 0x00000000
    sign = 1 if numerator < 0 else 0
    numerator = abs(numerator)

    # exponent of the leading bit
    exponent = numerator.bit_length() - denominator.bit_length()
    if (numerator << max(0, -exponent)) < (denominator << max(0, exponent)):
        exponent -= 1

    # below the normal range the scale stays at 2^-149
    exponent = max(exponent, -126)
    shift = 23 - exponent
    if shift >= 0:
        top, bottom = numerator << shift, denominator
    else:
        top, bottom = numerator, denominator << -shift
    quotient, remainder = divmod(top, bottom)

    # nearest, ties to even
    if 2 * remainder > bottom or (2 * remainder == bottom and quotient & 1):
        quotient += 1
    if quotient == 1 << 24:
        quotient >>= 1
        exponent += 1

    if exponent > 127:
        return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY
    if quotient < 1 << 23:
        magnitude = quotient
    else:
        magnitude = ((exponent + 127) << 23) | (quotient - (1 << 23))
    return (sign << 31) | magnitude


def round_scaled(integer, exponent):
    if exponent >= 0:
        return round_ratio(integer << exponent, 1)
    return round_ratio(integer, 1 << -exponent)


def round_to_fp32(value):
    value = Fraction(value)
    return round_ratio(value.numerator, value.denominator)


def dot8(activations, weights, afmt, wfmt):
    if len(activations) != 8 or len(weights) != 8:
        raise ValueError("a dot product takes exactly eight pairs")

    any_nan = False
    positive_infinity = False
    negative_infinity = False
    products = []
    for a_code, w_code in zip(activations, weights):
        a_kind, a_sign, a_significand, a_exponent = DECODED[afmt][a_code]
        w_kind, w_sign, w_significand, w_exponent = DECODED[wfmt][w_code]
        sign = a_sign ^ w_sign

        if a_kind == NAN or w_kind == NAN:
            any_nan = True
            continue
        if a_kind == INFINITE or w_kind == INFINITE:
            a_zero = a_kind == FINITE and a_significand == 0
            w_zero = w_kind == FINITE and w_significand == 0
            if a_zero or w_zero:
                any_nan = True
            elif sign:
                negative_infinity = True
            else:
                positive_infinity = True
            continue

        product = a_significand * w_significand
        biased = a_exponent + w_exponent + PRODUCT_EXPONENT_BIAS if product else 0
        assert 0 <= biased <= 58
        products.append((sign, product, biased))

    if any_nan or (positive_infinity and negative_infinity):
        return CANONICAL_NAN
    if positive_infinity:
        return POSITIVE_INFINITY
    if negative_infinity:
        return NEGATIVE_INFINITY

    # align to the largest product and drop the bits shifted out
    window_top = max(biased for _, _, biased in products)
    total = 0
    for sign, product, biased in products:
        aligned = (product << ALIGN_FRACTION_BITS) >> (window_top - biased)
        total += -aligned if sign else aligned
    assert abs(total) < 1 << 27

    return round_scaled(total, window_top - SUM_EXPONENT_OFFSET)


def fp32_add(x, y):
    if fp32_is_nan(x) or fp32_is_nan(y):
        return CANONICAL_NAN
    if fp32_is_infinite(x) and fp32_is_infinite(y):
        return x if x == y else CANONICAL_NAN
    if fp32_is_infinite(x):
        return x
    if fp32_is_infinite(y):
        return y

    # an exact zero sum is +0.0 whatever the signs of the inputs
    x_integer, x_exponent = fp32_scaled(x)
    y_integer, y_exponent = fp32_scaled(y)
    exponent = min(x_exponent, y_exponent)
    total = (x_integer << (x_exponent - exponent)) + (y_integer << (y_exponent - exponent))
    return round_scaled(total, exponent)
