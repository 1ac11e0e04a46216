"""GF(2^8) arithmetic over x^8+x^4+x^3+x^2+1 with alpha = 2."""

POLY = 0x11D
ORDER = 255

EXP = [0] * 512
LOG = [0] * 256

value = 1
for e in range(ORDER):
    EXP[e] = value
    LOG[value] = e
    value <<= 1
    if value & 0x100:
        value ^= POLY
for e in range(ORDER, 512):
    EXP[e] = EXP[e - ORDER]

# LOG[0] stays 0 and must never be used; every caller tests for zero first


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF division by zero")
    if a == 0:
        return 0
    return EXP[LOG[a] - LOG[b] + ORDER]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("GF inverse of zero")
    return EXP[ORDER - LOG[a]]


def pow_(a, n):
    if a == 0:
        return 1 if n == 0 else 0
    return EXP[(LOG[a] * n) % ORDER]


def alpha_pow(n):
    return EXP[n % ORDER]


def solve(matrix, vector):
    """Gaussian elimination over the field, None if singular."""
    size = len(vector)
    rows = [list(matrix[r]) + [vector[r]] for r in range(size)]
    for col in range(size):
        pivot = next((r for r in range(col, size) if rows[r][col]), None)
        if pivot is None:
            return None
        rows[col], rows[pivot] = rows[pivot], rows[col]
        scale = inv(rows[col][col])
        rows[col] = [mul(scale, x) for x in rows[col]]
        for r in range(size):
            if r != col and rows[r][col]:
                factor = rows[r][col]
                rows[r] = [x ^ mul(factor, y) for x, y in zip(rows[r], rows[col])]
    return [rows[r][size] for r in range(size)]


def mul_table():
    """256x256 product table as a numpy array, for the vectorized runs."""
    import numpy as np

    logs = np.array(LOG, dtype=np.int64)
    exps = np.array(EXP, dtype=np.uint8)
    table = exps[(logs[:, None] + logs[None, :]) % ORDER]
    table[0, :] = 0
    table[:, 0] = 0
    return table
