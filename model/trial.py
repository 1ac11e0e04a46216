"""Example on-die code, its aliasing patterns, the pattern tables and the trial search."""

import itertools

import numpy as np

import gf
import rs

# We stand in for a vendor matrix with the cyclic Hamming code of x^8+x^6+x^5+x^4+1 shortened to
# 136 bits. Code bit n has the column beta^n, so check bits 0..7 get the unit columns and data bit k
# is code bit 8+k. The polynomial differs from the outer field's to keep the two codes unrelated.
# The code corrects single errors and detects nothing more, so a double cell error whose syndrome
# equals a third column is "corrected" into three bad bits.
INNER_POLY = 0x171
INNER_CHECKS = 8
INNER_DATA = 128
LINE_BITS = 64
TABLE_SIZE = 1024
DERIVATIVE_TABLE_SIZE = 2048
PAIRS = 4
ROWS = 256


def _inner_columns():
    columns = []
    value = 1
    for _ in range(INNER_CHECKS + INNER_DATA):
        columns.append(value)
        value <<= 1
        if value & 0x100:
            value ^= INNER_POLY
    assert len(set(columns)) == len(columns)
    return columns


INNER_COLUMNS = _inner_columns()


def data_column(bit):
    return INNER_COLUMNS[INNER_CHECKS + bit]


# A line carries one BL16 burst, so DQ q in burst beat 8c+t is on-die data bit 32c+4t+q, which
# is line bit p. Data bits 64..127 and the check bits never reach the line.
def _visible(code_bit):
    return INNER_CHECKS <= code_bit < INNER_CHECKS + LINE_BITS


def needs_bank(positions):
    """True if the pattern puts two or more symbol errors into one codeword of its device."""
    symbols = {(p // 32, p % 4) for p in positions}
    return any(sum(1 for s in symbols if s[0] == c) >= 2 for c in (0, 1))


def aliasing_candidates():
    """Visible 2- and 3-bit patterns that the on-die decoder leaves, by group.

    triple: three cell bits of the line whose columns sum to zero, so any two of them in error
    make the decoder flip the third.
    hidden: two line bits whose columns sum to a column outside the line, so the third bad bit
    is never seen.
    unmatched: two line bits whose column sum matches no column, left as they are.
    """
    code_bit = {column: n for n, column in enumerate(INNER_COLUMNS)}
    triple = [t for t in itertools.combinations(range(LINE_BITS), 3)
              if data_column(t[0]) ^ data_column(t[1]) ^ data_column(t[2]) == 0]
    hidden = []
    unmatched = []
    for pair in itertools.combinations(range(LINE_BITS), 2):
        n = code_bit.get(data_column(pair[0]) ^ data_column(pair[1]))
        if n is None:
            unmatched.append(pair)
        elif not _visible(n):
            hidden.append(pair)
    return {"triple": triple, "hidden": hidden, "unmatched": unmatched}


def select_patterns(candidates=None, size=TABLE_SIZE):
    """The table patterns in table order, at most `size` of them.

    Patterns that the in-line corrector cannot fix with a device marked come first (triple, then
    hidden, then unmatched, each in ascending position order). There are fewer than 1024 of them,
    so the rest of the table is filled with the other patterns in the same group order. Those
    are harmless, because a line that one of them explains never leaves the in-line path.
    The block's 1024 entries take the first 1024 patterns. The derivative's 2048 take all 1620,
    so its first 1024 entries are the block's table.
    """
    if candidates is None:
        candidates = aliasing_candidates()
    groups = [candidates[name] for name in ("triple", "hidden", "unmatched")]
    ordered = [p for group in groups for p in group if needs_bank(p)]
    ordered += [p for group in groups for p in group if not needs_bank(p)]
    assert len(ordered) >= TABLE_SIZE
    return ordered[:size]


# table entries

def pattern_errors(positions, device=0):
    """Per-codeword {symbol: value} errors of a pattern placed in a device."""
    errors = [{}, {}]
    for p in positions:
        codeword, symbol, beat = rs.line_bit_location(p, device)
        errors[codeword][symbol] = errors[codeword].get(symbol, 0) ^ (1 << beat)
    return errors


def contribution(positions):
    errors = pattern_errors(positions)
    return (rs.syndrome_word(rs.error_syndromes(errors[0]))
            | rs.syndrome_word(rs.error_syndromes(errors[1])) << 64)


def position_word(positions):
    word = 0
    for field, p in enumerate(sorted(positions)):
        word |= (0x40 | p) << (7 * field)
    return word


def word_positions(word):
    positions = []
    for field in range(3):
        value = (word >> (7 * field)) & 0x7F
        if value & 0x40:
            positions.append(value & 0x3F)
    return positions


def build_table(patterns=None, size=TABLE_SIZE):
    """List of (contribution, position word), one per pattern index.

    Entries beyond the patterns hold zeros, which never hit: a zero trial leaves the line's
    syndromes as they were, and a line that already fits the marked device is fixed in line.
    """
    assert size in (TABLE_SIZE, DERIVATIVE_TABLE_SIZE)
    if patterns is None:
        patterns = select_patterns(size=size)
    assert len(patterns) <= size
    return [(contribution(p), position_word(p)) for p in patterns] + [(0, 0)] * (size - len(patterns))


# memory layout

def entry_place(index):
    """(pair, row, half) of a table entry: entry 4r + m in the low half of row r of pair m, and
    entry 1024 + 4r + m in the high half."""
    return index % PAIRS, (index % (PAIRS * ROWS)) // PAIRS, index // (PAIRS * ROWS)


def memory_rows(table):
    """Row words of each pair, [pair][row] = (syndrome word, position word), with entry halves
    of 128 and 32 bits side by side, low half first."""
    rows = [[(0, 0) for _ in range(ROWS)] for _ in range(PAIRS)]
    for index, (contrib, position) in enumerate(table):
        pair, row, half = entry_place(index)
        contribs, positions = rows[pair][row]
        rows[pair][row] = (contribs | contrib << (128 * half), positions | position << (32 * half))
    return rows


def scale_contribution(word, device):
    scaled = 0
    for byte in range(16):
        value = (word >> (8 * byte)) & 0xFF
        j = byte % 8
        scaled |= gf.mul(value, gf.alpha_pow(4 * device * j)) << (8 * byte)
    return scaled


# trial search

MUL = gf.mul_table()


def _bytes(words):
    out = np.zeros((len(words), 16), dtype=np.uint8)
    for k, word in enumerate(words):
        out[k] = np.frombuffer(word.to_bytes(16, "little"), dtype=np.uint8)
    return out


def search(line_syndrome, mark, table):
    """All (pattern index, device) pairs whose remainder fits the marked device alone."""
    contributions = _bytes([entry[0] for entry in table])
    syndrome = _bytes([line_syndrome])[0]
    poly = rs.ERASURE_POLYNOMIALS[mark]
    hits = []
    for device in range(rs.DEVICES):
        if device == mark:
            continue
        factors = np.array([gf.alpha_pow(4 * device * (b % 8)) for b in range(16)], dtype=np.uint8)
        remainder = MUL[contributions, factors[None, :]] ^ syndrome[None, :]
        fits = np.ones(len(table), dtype=bool)
        for codeword in range(2):
            for i in range(4):
                modified = np.zeros(len(table), dtype=np.uint8)
                for l in range(5):
                    modified ^= MUL[poly[l], remainder[:, 8 * codeword + i + l]]
                fits &= modified == 0
        hits += [(int(k), device) for k in np.flatnonzero(fits)]
    hits.sort()
    return hits


def apply_hit(codewords, line_syndrome, mark, table, hit):
    """Corrected codewords for one hit: pattern bits flipped, erasure values from the remainder."""
    index, device = hit
    corrected = [list(c) for c in codewords]
    for p in word_positions(table[index][1]):
        codeword, symbol, beat = rs.line_bit_location(p, device)
        corrected[codeword][symbol] ^= 1 << beat
    remainder = line_syndrome ^ scale_contribution(table[index][0], device)
    for codeword in range(2):
        syndrome = rs.word_syndrome(remainder >> (64 * codeword))
        for k, value in enumerate(rs.erasure_values(syndrome, mark)):
            corrected[codeword][4 * mark + k] ^= value
    return corrected
