"""In-line corrector: one device alone, or the marked device plus one symbol."""

import gf
import rs

CLEAN = 0
ONE_DEVICE = 1
MARKED_PLUS_ONE = 2
NOT_FIXABLE = 3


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


def correct(codeword, mark=None):
    """Return (kind, device, corrected codeword).

    A fit to one device alone is tried before the marked device plus one symbol. Both can hold at
    once only when the two errors differ by a weight-9 codeword, and then the device alone wins.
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
            return MARKED_PLUS_ONE, symbol // 4, corrected

    return NOT_FIXABLE, 0, list(codeword)
