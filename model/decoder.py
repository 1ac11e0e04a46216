"""Errors-only decoder for up to four symbols a codeword, used when no device is marked."""

import gf
import rs

MAX_ERRORS = 4


def berlekamp_massey(syndrome):
    """Error locator (lowest coefficient first) and its length register L."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last_discrepancy = 1
    for n in range(len(syndrome)):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf.mul(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        factor = gf.div(discrepancy, last_discrepancy)
        update = [0] * shift + [gf.mul(factor, c) for c in previous]
        size = max(len(locator), len(update))
        new = [(locator[i] if i < len(locator) else 0) ^ (update[i] if i < len(update) else 0) for i in range(size)]
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = new
    return locator, length


def derivative(poly):
    # odd powers survive in characteristic 2
    return [poly[i] if i % 2 else 0 for i in range(1, len(poly))]


def decode(codeword):
    """Return (ok, corrected codeword, symbols corrected)."""
    syndrome = rs.syndromes(codeword)
    if not any(syndrome):
        return True, list(codeword), 0

    locator, length = berlekamp_massey(syndrome)
    if length > MAX_ERRORS:
        return False, list(codeword), 0

    # Chien search over the 40 locators
    positions = [i for i in range(rs.SYMBOLS) if rs.poly_eval(locator, gf.alpha_pow(-i)) == 0]
    if len(positions) != length:
        return False, list(codeword), 0

    # Forney, first root alpha^0
    evaluator = [0] * rs.CHECKS
    for i, s in enumerate(syndrome):
        for k, c in enumerate(locator):
            if i + k < rs.CHECKS:
                evaluator[i + k] ^= gf.mul(s, c)
    slope = derivative(locator)
    corrected = list(codeword)
    for i in positions:
        x_inverse = gf.alpha_pow(-i)
        value = gf.mul(rs.LOCATORS[i], gf.div(rs.poly_eval(evaluator, x_inverse), rs.poly_eval(slope, x_inverse)))
        corrected[i] ^= value
    return True, corrected, len(positions)
