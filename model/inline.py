"""In-line corrector: one device alone, else the marked device plus one symbol, else two symbols."""

import decoder
import gf
import rs

CLEAN = 0
ONE_DEVICE = 1
BEYOND_ONE_DEVICE = 2
NOT_FIXABLE = 3

PAIR_ERRORS = 2


def fit_device(syndrome, device):
    """Error values if the syndromes fit this device alone, else None."""
    values = rs.erasure_values(syndrome, device)
    locators = rs.device_locators(device)
    for j in range(4, rs.CHECKS):
        predicted = 0
        for x, value in zip(locators, values):
            predicted ^= gf.mul(value, gf.pow_(x, j))
        if predicted != syndrome[j]:
            return None
    return values


def fit_marked_plus_one(syndrome, mark):
    """(symbol, value, erasure values) if the syndromes fit the marked device and one more symbol."""
    t0, t1, t2, t3 = rs.modified_syndromes(syndrome, mark)
    if t0 == 0:
        return None
    if gf.mul(t1, t1) != gf.mul(t0, t2) or gf.mul(t2, t2) != gf.mul(t1, t3):
        return None
    symbol = rs.LOCATOR_INDEX.get(gf.div(t1, t0))
    if symbol is None or symbol // 4 == mark:
        return None
    x = rs.LOCATORS[symbol]
    value = gf.div(t0, rs.poly_eval(rs.ERASURE_POLYNOMIALS[mark], x))
    remainder = [s ^ gf.mul(value, gf.pow_(x, j)) for j, s in enumerate(syndrome)]
    return symbol, value, rs.erasure_values(remainder, mark)


def fit_two_symbols(syndrome):
    """{symbol: value} of one or two symbol errors that explain the syndromes, else None.

    Bounded-distance decoding with t = 2: the shortest register that generates all eight
    syndromes must have length 1 or 2 and exactly that many roots among the 40 locators.
    """
    locator, length = decoder.berlekamp_massey(syndrome)
    if not 1 <= length <= PAIR_ERRORS:
        return None
    positions = [i for i in range(rs.SYMBOLS) if rs.poly_eval(locator, gf.alpha_pow(-i)) == 0]
    if len(positions) != length:
        return None
    matrix = [[gf.alpha_pow(i * j) for i in positions] for j in range(length)]
    errors = dict(zip(positions, gf.solve(matrix, syndrome[:length])))
    if rs.error_syndromes(errors) != list(syndrome) or not all(errors.values()):
        return None
    return errors


def correct(codeword, mark=None):
    """Return (kind, device, corrected codeword).

    A fit to one device alone is tried first. Both it and a second rule can hold at once only
    when the two errors differ by a codeword of weight 9 or more, and then the device alone wins.
    With a mark the second rule is the marked device plus one symbol. With no mark it is up to
    two symbol errors anywhere, reported with the device of the lower symbol. Two symbols beside
    a mark are never taken, because beside four erasures that rule returns wrong data for some
    lines with three errors.
    """
    syndrome = rs.syndromes(codeword)
    if not any(syndrome):
        return CLEAN, 0, list(codeword)

    for device in range(rs.DEVICES):
        values = fit_device(syndrome, device)
        if values is not None:
            corrected = list(codeword)
            for k, value in enumerate(values):
                corrected[4 * device + k] ^= value
            return ONE_DEVICE, device, corrected

    if mark is not None:
        fit = fit_marked_plus_one(syndrome, mark)
        if fit is not None:
            symbol, value, values = fit
            corrected = list(codeword)
            corrected[symbol] ^= value
            for k, erased in enumerate(values):
                corrected[4 * mark + k] ^= erased
            return BEYOND_ONE_DEVICE, symbol // 4, corrected
    else:
        errors = fit_two_symbols(syndrome)
        if errors is not None:
            corrected = list(codeword)
            for symbol, value in errors.items():
                corrected[symbol] ^= value
            return BEYOND_ONE_DEVICE, min(errors) // 4, corrected

    return NOT_FIXABLE, 0, list(codeword)


def symbols_changed(codeword, corrected):
    return sum(a != b for a, b in zip(codeword, corrected))
