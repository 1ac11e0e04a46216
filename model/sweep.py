"""False-acceptance sweep: device 3 marked and dead, three bits flipped on three DQs of device 5."""

import argparse
import math
import sys

import numpy as np

import gf
import inline
import rs

MARK = 3
VICTIM = 5
MUL = gf.mul_table()
INV = np.array([0] + [gf.inv(a) for a in range(1, 256)], dtype=np.uint8)


def make_codewords(count, generator):
    data = generator.integers(0, 256, size=(count, rs.DATA_SYMBOLS), dtype=np.uint8)
    checks = np.zeros((count, rs.CHECKS), dtype=np.uint8)
    for k, row in enumerate(rs.ENCODER):
        for i, coefficient in enumerate(row):
            checks[:, k] ^= MUL[coefficient, data[:, i]]
    return np.concatenate([data, checks], axis=1)


def inject(codewords, generator):
    received = codewords.copy()
    count = len(received)
    received[:, 4 * MARK:4 * MARK + 4] = generator.integers(0, 256, size=(count, 4), dtype=np.uint8)

    # three distinct DQs, one random beat each
    order = np.argsort(generator.random((count, 4)), axis=1)[:, :3]
    beats = generator.integers(0, 8, size=(count, 3))
    rows = np.arange(count)[:, None]
    received[rows, 4 * VICTIM + order] ^= (1 << beats).astype(np.uint8)
    return received


def syndromes(received):
    result = np.zeros((len(received), rs.CHECKS), dtype=np.uint8)
    for j in range(rs.CHECKS):
        for i in range(rs.SYMBOLS):
            result[:, j] ^= MUL[gf.alpha_pow(i * j), received[:, i]]
    return result


def modified(syndrome, device):
    poly = rs.ERASURE_POLYNOMIALS[device]
    result = np.zeros((len(syndrome), 4), dtype=np.uint8)
    for j in range(4):
        for l in range(5):
            result[:, j] ^= MUL[poly[l], syndrome[:, j + l]]
    return result


def unmarked_locators():
    return np.array([rs.LOCATORS[i] for i in range(rs.SYMBOLS) if i // 4 != MARK], dtype=np.uint8)


def single_fit(t):
    t0, t1, t2, t3 = t.T
    geometric = (t0 != 0) & (MUL[t1, t1] == MUL[t0, t2]) & (MUL[t2, t2] == MUL[t1, t3])
    x = MUL[t1, INV[t0]]
    return geometric & np.isin(x, unmarked_locators())


def inline_accepts(syndrome):
    accepted = single_fit(modified(syndrome, MARK))
    for device in range(rs.DEVICES):
        accepted |= ~modified(syndrome, device).any(axis=1)
    return accepted


def two_extra_accepts(syndrome):
    t = modified(syndrome, MARK)
    t0, t1, t2, t3 = t.T
    determinant = MUL[t1, t1] ^ MUL[t0, t2]
    inverse = INV[determinant]
    sigma1 = MUL[MUL[t1, t2] ^ MUL[t0, t3], inverse]
    sigma2 = MUL[MUL[t1, t3] ^ MUL[t2, t2], inverse]
    x = unmarked_locators()[None, :]
    value = MUL[x, x] ^ MUL[sigma1[:, None], x] ^ sigma2[:, None]
    two = (determinant != 0) & ((value == 0).sum(axis=1) == 2)
    return two | single_fit(t) | ~t.any(axis=1)


def two_extra_decode(codeword):
    """Scalar decode of the marked device plus up to two symbols, None if it does not fit."""
    syndrome = rs.syndromes(codeword)
    t = rs.modified_syndromes(syndrome, MARK)
    poly = rs.ERASURE_POLYNOMIALS[MARK]
    candidates = [i for i in range(rs.SYMBOLS) if i // 4 != MARK]
    errors = {}
    if any(t):
        determinant = gf.mul(t[1], t[1]) ^ gf.mul(t[0], t[2])
        if determinant:
            sigma1 = gf.div(gf.mul(t[1], t[2]) ^ gf.mul(t[0], t[3]), determinant)
            sigma2 = gf.div(gf.mul(t[1], t[3]) ^ gf.mul(t[2], t[2]), determinant)
            roots = [i for i in candidates
                     if gf.mul(rs.LOCATORS[i], rs.LOCATORS[i]) ^ gf.mul(sigma1, rs.LOCATORS[i]) ^ sigma2 == 0]
            if len(roots) != 2:
                return None
            xs = [rs.LOCATORS[i] for i in roots]
            scaled = gf.solve([[1, 1], xs], t[:2])
            errors = {i: gf.div(y, rs.poly_eval(poly, x)) for i, x, y in zip(roots, xs, scaled)}
        else:
            fit = inline.fit_marked_plus_one(syndrome, MARK)
            if fit is None:
                return None
            errors = {fit[0]: fit[1]}
    corrected = list(codeword)
    for i, value in errors.items():
        corrected[i] ^= value
    for k, value in enumerate(rs.erasure_values(rs.syndromes(corrected), MARK)):
        corrected[4 * MARK + k] ^= value
    assert not any(rs.syndromes(corrected))
    return corrected


def every_victim_pattern():
    """All 2048 ways to flip one bit on each of three DQs of the victim device."""
    rows = []
    for dqs in ((0, 1, 2), (0, 1, 3), (0, 2, 3), (1, 2, 3)):
        for beats in np.ndindex(8, 8, 8):
            row = np.zeros(rs.SYMBOLS, dtype=np.uint8)
            for q, t in zip(dqs, beats):
                row[4 * VICTIM + q] = 1 << t
            rows.append(row)
    return np.array(rows)


def wrong_data(accepted, received, codewords, correct):
    wrong = 0
    for n in np.flatnonzero(accepted):
        corrected = correct([int(s) for s in received[n]])
        if corrected is not None and corrected[:rs.DATA_SYMBOLS] != [int(s) for s in codewords[n, :rs.DATA_SYMBOLS]]:
            wrong += 1
    return wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator = np.random.default_rng(args.seed)
    codewords = make_codewords(args.count, generator)
    received = inject(codewords, generator)
    syndrome = syndromes(received)

    inline_wrong = wrong_data(inline_accepts(syndrome), received, codewords,
                              lambda c: inline.correct(c, MARK)[2])
    two_wrong = wrong_data(two_extra_accepts(syndrome), received, codewords, two_extra_decode)

    # The marked device drops out of T0..T3, so the two-extra decoder's verdict depends only on
    # the victim pattern and we can count it over all of them.
    patterns = every_victim_pattern()
    exact = two_extra_accepts(syndromes(patterns))

    # a random 32-bit remainder lands within two of the 36 unmarked symbols of a codeword
    estimate = (math.comb(36, 2) * 255 ** 2 + 36 * 255 + 1) / 2 ** 32
    print(f"codewords                       {args.count}")
    print(f"in-line corrector, wrong data   {inline_wrong}  rate {inline_wrong / args.count:.3e}")
    print(f"two extra symbols, wrong data   {two_wrong}  rate {two_wrong / args.count:.3e}"
          f"  (random remainder {estimate:.3e})")
    print(f"two extra symbols, all {len(patterns)} victim patterns: {int(exact.sum())} accepted,"
          f" rate {exact.mean():.3e}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
