"""RS(40,32) over GF(2^8): encoder, syndromes, erasures and the pin layout."""

import gf

SYMBOLS = 40
DATA_SYMBOLS = 32
CHECKS = 8
DEVICES = 10
BEATS = 8
HALF_BITS = 320
BEAT_BITS = 256

LOCATORS = [gf.alpha_pow(i) for i in range(SYMBOLS)]
LOCATOR_INDEX = {x: i for i, x in enumerate(LOCATORS)}


def _encoder_matrix():
    vandermonde = [[gf.alpha_pow((DATA_SYMBOLS + k) * j) for k in range(CHECKS)] for j in range(CHECKS)]
    columns = []
    for i in range(DATA_SYMBOLS):
        rhs = [gf.alpha_pow(i * j) for j in range(CHECKS)]
        columns.append(gf.solve(vandermonde, rhs))
    return [[columns[i][k] for i in range(DATA_SYMBOLS)] for k in range(CHECKS)]


# check symbol k = sum over data i of ENCODER[k][i] * d_i
ENCODER = _encoder_matrix()


def encode(data):
    assert len(data) == DATA_SYMBOLS
    checks = []
    for row in ENCODER:
        value = 0
        for coefficient, symbol in zip(row, data):
            value ^= gf.mul(coefficient, symbol)
        checks.append(value)
    return list(data) + checks


def syndromes(codeword):
    result = []
    for j in range(CHECKS):
        value = 0
        for i, symbol in enumerate(codeword):
            if symbol:
                value ^= gf.mul(symbol, gf.alpha_pow(i * j))
        result.append(value)
    return result


def syndrome_word(syndrome):
    return sum(s << (8 * j) for j, s in enumerate(syndrome))


def word_syndrome(word):
    return [(word >> (8 * j)) & 0xFF for j in range(CHECKS)]


# pin layout

def half_to_symbols(half):
    symbols = [0] * SYMBOLS
    for t in range(BEATS):
        row = (half >> (SYMBOLS * t)) & ((1 << SYMBOLS) - 1)
        for i in range(SYMBOLS):
            if (row >> i) & 1:
                symbols[i] |= 1 << t
    return symbols


def symbols_to_half(symbols):
    half = 0
    for i, symbol in enumerate(symbols):
        for t in range(BEATS):
            if (symbol >> t) & 1:
                half |= 1 << (SYMBOLS * t + i)
    return half


def data_beat(symbols):
    beat = 0
    for i in range(DATA_SYMBOLS):
        for t in range(BEATS):
            if (symbols[i] >> t) & 1:
                beat |= 1 << (DATA_SYMBOLS * t + i)
    return beat


def line_syndrome_word(codewords):
    return syndrome_word(syndromes(codewords[0])) | (syndrome_word(syndromes(codewords[1])) << 64)


def line_bit_location(bit, device):
    """Codeword, symbol and beat of a device's line bit (0..63)."""
    return bit // 32, 4 * device + bit % 4, (bit % 32) // 4


# erasures of one device

def device_locators(device):
    return [LOCATORS[4 * device + k] for k in range(4)]


def erasure_polynomial(device):
    """Coefficients p0..p4 of the product of (z + X) over the device's four locators."""
    poly = [1]
    for x in device_locators(device):
        shifted = [0] + poly
        scaled = [gf.mul(x, c) for c in poly] + [0]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    return poly


ERASURE_POLYNOMIALS = [erasure_polynomial(d) for d in range(DEVICES)]


def poly_eval(poly, x):
    value = 0
    for coefficient in reversed(poly):
        value = gf.mul(value, x) ^ coefficient
    return value


def modified_syndromes(syndrome, device):
    """T0..T3, all zero exactly when the syndromes fit the device alone."""
    poly = ERASURE_POLYNOMIALS[device]
    result = []
    for j in range(4):
        value = 0
        for l in range(5):
            value ^= gf.mul(poly[l], syndrome[j + l])
        result.append(value)
    return result


def erasure_values(syndrome, device):
    """The device's four error values that explain S0..S3."""
    locators = device_locators(device)
    matrix = [[gf.pow_(x, j) for x in locators] for j in range(4)]
    return gf.solve(matrix, syndrome[:4])


def error_syndromes(errors):
    """Syndromes of a {symbol: value} error."""
    result = [0] * CHECKS
    for i, value in errors.items():
        for j in range(CHECKS):
            result[j] ^= gf.mul(value, gf.alpha_pow(i * j))
    return result
