"""Checks of the reference model and of the committed vectors. Exits non-zero on any failure."""

import argparse
import os
import random
import sys
import traceback

import decoder
import gen_vectors
import gf
import inline
import line
import rs
import sweep
import trial

rng = random.Random(5)


def random_codeword():
    return rs.encode([rng.randrange(256) for _ in range(rs.DATA_SYMBOLS)])


def slow_mul(a, b):
    product = 0
    for bit in range(8):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(15, 7, -1):
        if (product >> bit) & 1:
            product ^= gf.POLY << (bit - 8)
    return product


def check_field():
    for a in range(256):
        for b in range(256):
            assert gf.mul(a, b) == slow_mul(a, b), (a, b)
        if a:
            assert gf.mul(a, gf.inv(a)) == 1
    assert len(set(gf.EXP[:255])) == 255


def check_code():
    for _ in range(200):
        codeword = random_codeword()
        assert not any(rs.syndromes(codeword))
        half = rs.symbols_to_half(codeword)
        assert rs.half_to_symbols(half) == codeword
        beat = rs.data_beat(codeword)
        for _ in range(8):
            i, t = rng.randrange(32), rng.randrange(8)
            assert (beat >> (32 * t + i)) & 1 == (half >> (40 * t + i)) & 1 == (codeword[i] >> t) & 1

    # one flipped pin moves exactly one symbol bit
    codeword = random_codeword()
    bad = rs.half_to_symbols(rs.symbols_to_half(codeword) ^ (1 << (40 * 5 + 17)))
    assert [i for i in range(40) if bad[i] != codeword[i]] == [17] and bad[17] ^ codeword[17] == 1 << 5


def check_inline():
    for _ in range(300):
        codeword = random_codeword()
        device = rng.randrange(rs.DEVICES)
        mark = rng.choice([None, rng.randrange(rs.DEVICES)])
        received = list(codeword)
        for k in rng.sample(range(4), rng.randint(1, 4)):
            received[4 * device + k] ^= rng.randrange(1, 256)
        kind, found, corrected = inline.correct(received, mark)
        assert (kind, found, corrected) == (inline.ONE_DEVICE, device, codeword)

    for _ in range(300):
        codeword = random_codeword()
        mark = rng.randrange(rs.DEVICES)
        received = list(codeword)
        for k in range(4):
            received[4 * mark + k] = rng.randrange(256)
        symbol = rng.choice([i for i in range(40) if i // 4 != mark])
        received[symbol] ^= rng.randrange(1, 256)
        kind, found, corrected = inline.correct(received, mark)
        assert (kind, found, corrected) == (inline.BEYOND_ONE_DEVICE, symbol // 4, codeword)
        if sum(a != b for a, b in zip(received, codeword)) > 2:
            assert inline.correct(received, None)[0] == inline.NOT_FIXABLE

    # two symbols in two devices: in line without a mark, never beside one
    for _ in range(300):
        codeword = random_codeword()
        received = list(codeword)
        symbols = rng.sample(range(40), 2)
        while symbols[0] // 4 == symbols[1] // 4:
            symbols = rng.sample(range(40), 2)
        for i in symbols:
            received[i] ^= rng.randrange(1, 256)
        kind, found, corrected = inline.correct(received, None)
        assert (kind, found, corrected) == (inline.BEYOND_ONE_DEVICE, min(symbols) // 4, codeword)
        mark = rng.choice([d for d in range(rs.DEVICES) if d not in (symbols[0] // 4, symbols[1] // 4)])
        assert inline.correct(received, mark)[0] == inline.NOT_FIXABLE

    # three to six symbols over several devices are left to the decoder
    for _ in range(300):
        received = random_codeword()
        symbols = rng.sample(range(40), rng.randint(3, 6))
        while len({i // 4 for i in symbols}) < 2:
            symbols = rng.sample(range(40), len(symbols))
        for i in symbols:
            received[i] ^= rng.randrange(1, 256)
        assert inline.correct(received, None)[0] == inline.NOT_FIXABLE
        assert inline.fit_two_symbols(rs.syndromes(received)) is None

    # two devices with two symbols each are never fixed in line
    for _ in range(100):
        received = random_codeword()
        for device in rng.sample(range(rs.DEVICES), 2):
            for k in rng.sample(range(4), 2):
                received[4 * device + k] ^= rng.randrange(1, 256)
        assert inline.correct(received, rng.randrange(rs.DEVICES))[0] == inline.NOT_FIXABLE


def check_ambiguous():
    builder = gen_vectors.Builder(3)
    error = gen_vectors.ambiguous_error(builder, 2, 6, 33)
    syndrome = rs.error_syndromes(error)
    assert inline.fit_device(syndrome, 6) is not None
    assert inline.fit_marked_plus_one(syndrome, 2)[0] == 33
    codeword = random_codeword()
    received = list(codeword)
    for symbol, value in error.items():
        received[symbol] ^= value
    assert inline.correct(received, 2) == (inline.ONE_DEVICE, 6, codeword)


def check_decoder():
    for _ in range(300):
        codeword = random_codeword()
        received = list(codeword)
        count = rng.randint(0, 4)
        for i in rng.sample(range(40), count):
            received[i] ^= rng.randrange(1, 256)
        assert decoder.decode(received) == (True, codeword, count)

    # beyond four symbols: poisoned or another valid codeword, never a half-fixed word
    for _ in range(300):
        received = random_codeword()
        for i in rng.sample(range(40), rng.randint(5, 12)):
            received[i] ^= rng.randrange(1, 256)
        ok, corrected, _ = decoder.decode(received)
        assert not ok or not any(rs.syndromes(corrected))


def check_tables(table):
    patterns = trial.select_patterns()
    assert len(table) == trial.TABLE_SIZE and len(set(table)) == trial.TABLE_SIZE
    for k, (contribution, position) in enumerate(table):
        positions = trial.word_positions(position)
        assert positions == sorted(patterns[k]), k
        assert contribution == trial.contribution(positions), k
        assert position >> 21 == 0

    # every pattern is a real outcome of the on-die decoder
    columns = {c: n for n, c in enumerate(trial.INNER_COLUMNS)}
    for positions in patterns:
        total = 0
        for p in positions:
            total ^= trial.data_column(p)
        if len(positions) == 3:
            assert total == 0
        else:
            assert not trial.INNER_CHECKS <= columns.get(total, 0) < trial.INNER_CHECKS + trial.LINE_BITS

    # scaling a device-0 entry equals placing the pattern in that device
    for k in rng.sample(range(trial.TABLE_SIZE), 20):
        device = rng.randrange(rs.DEVICES)
        errors = trial.pattern_errors(patterns[k], device)
        placed = rs.syndrome_word(rs.error_syndromes(errors[0])) | rs.syndrome_word(rs.error_syndromes(errors[1])) << 64
        assert trial.scale_contribution(table[k][0], device) == placed


def trial_line(patterns, index, device, mark):
    codewords = [random_codeword() for _ in range(2)]
    received = [list(c) for c in codewords]
    for codeword in received:
        for k in range(4):
            codeword[4 * mark + k] = rng.randrange(256)
    for codeword, error in zip(received, trial.pattern_errors(patterns[index], device)):
        for symbol, value in error.items():
            codeword[symbol] ^= value
    return codewords, received


def check_trial(table):
    patterns = trial.select_patterns()
    banked = [k for k, p in enumerate(patterns) if trial.needs_bank(p)]
    for index in rng.sample(banked, 40) + [banked[0], banked[-1]]:
        mark = rng.randrange(rs.DEVICES)
        device = rng.choice([d for d in range(rs.DEVICES) if d != mark])
        codewords, received = trial_line(patterns, index, device, mark)
        result = line.expected([rs.symbols_to_half(c) for c in received], mark, table)
        assert result.path == line.PATH_TRIAL and result.status == line.TRIAL_CORRECTED, index
        assert result.hits == [(index, device)]
        assert result.beats == [rs.data_beat(c) for c in codewords]

    # a pattern outside the table is poisoned
    codewords, received = trial_line(patterns, 0, 4, 1)
    result = line.expected([rs.symbols_to_half(c) for c in received], 1, table[1:])
    assert result.status == line.POISONED and result.hits == []


def check_tables_2k(table, table_2k):
    assert len(table_2k) == trial.DERIVATIVE_TABLE_SIZE
    assert table_2k[:trial.TABLE_SIZE] == table
    patterns = trial.select_patterns(size=trial.DERIVATIVE_TABLE_SIZE)
    assert len(patterns) == 1620 and len(set(patterns)) == 1620
    assert table_2k[len(patterns):] == [(0, 0)] * (trial.DERIVATIVE_TABLE_SIZE - len(patterns))

    # entry 4r + m in the low half of row r of pair m, entry 1024 + 4r + m in the high half
    assert [trial.entry_place(k) for k in (0, 5, 1023, 1024, 1029, 2047)] == [
        (0, 0, 0), (1, 1, 0), (3, 255, 0), (0, 0, 1), (1, 1, 1), (3, 255, 1)]
    rows = trial.memory_rows(table_2k)
    for index in rng.sample(range(trial.DERIVATIVE_TABLE_SIZE), 200) + [0, 1023, 1024, 2047]:
        pair, row, half = trial.entry_place(index)
        contribs, positions = rows[pair][row]
        assert (contribs >> (128 * half)) & ((1 << 128) - 1) == table_2k[index][0], index
        assert (positions >> (32 * half)) & ((1 << 32) - 1) == table_2k[index][1], index
    assert max(c.bit_length() for pair in rows for c, _ in pair) > 128
    assert max(p.bit_length() for pair in rows for _, p in pair) > 32
    assert trial.memory_rows(table) == [[(c & ((1 << 128) - 1), p & ((1 << 32) - 1)) for c, p in pair] for pair in rows]


def check_trial_2k(table_2k):
    patterns = trial.select_patterns(size=trial.DERIVATIVE_TABLE_SIZE)
    banked = [k for k, p in enumerate(patterns) if trial.needs_bank(p)]
    assert max(banked) < trial.TABLE_SIZE

    # A bank pattern in each half of one row of every pair. Entries are swapped, so every
    # pattern stays in the table once.
    for pair in range(trial.PAIRS):
        row = rng.randrange(trial.ROWS)
        low = trial.PAIRS * row + pair
        high = trial.TABLE_SIZE + low
        table = list(table_2k)
        sources = rng.sample([k for k in banked if k != low], 2)
        table[low], table[sources[0]] = table[sources[0]], table[low]
        table[high], table[sources[1]] = table[sources[1]], table[high]
        placed = {low: patterns[sources[0]], high: patterns[sources[1]]}
        rows = trial.memory_rows(table)
        assert rows[pair][row][0] == table[low][0] | table[high][0] << 128
        for index, pattern in placed.items():
            assert trial.needs_bank(pattern)
            mark = rng.randrange(rs.DEVICES)
            device = rng.choice([d for d in range(rs.DEVICES) if d != mark])
            codewords, received = trial_line([pattern], 0, device, mark)
            result = line.expected([rs.symbols_to_half(c) for c in received], mark, table)
            assert (result.path, result.status) == (line.PATH_TRIAL, line.TRIAL_CORRECTED), (pair, index)
            assert result.hits == [(index, device)], (pair, index, result.hits)
            assert result.beats == [rs.data_beat(c) for c in codewords]

    # a table of zeros never hits
    zeros = [(0, 0)] * trial.DERIVATIVE_TABLE_SIZE
    for index in rng.sample(banked, 24):
        mark = rng.randrange(rs.DEVICES)
        device = rng.choice([d for d in range(rs.DEVICES) if d != mark])
        codewords, received = trial_line(patterns, index, device, mark)
        result = line.expected([rs.symbols_to_half(c) for c in received], mark, zeros)
        assert (result.path, result.status, result.hits) == (line.PATH_TRIAL, line.POISONED, []), index
        assert line.expected([rs.symbols_to_half(c) for c in received], mark, table_2k).hits == [(index, device)]


def check_line(table):
    codewords = [random_codeword() for _ in range(2)]
    halves = [rs.symbols_to_half(c) for c in codewords]
    beats = [rs.data_beat(c) for c in codewords]
    assert line.expected(halves).status == line.CLEAN

    # one bad DQ in each of two devices stays in line
    received = [list(c) for c in codewords]
    received[0][3] ^= 0x40
    received[0][22] ^= 0x11
    received[1][39] ^= 0x80
    result = line.expected([rs.symbols_to_half(c) for c in received])
    assert (result.path, result.status, result.beats) == (line.PATH_INLINE, line.CORRECTED, beats)
    assert (result.kinds, result.devices, result.inline_counts) == ([inline.BEYOND_ONE_DEVICE, inline.ONE_DEVICE], [0, 9], [2, 1])

    # a third symbol sends the line to the decoder
    received[0][30] ^= 0x05
    result = line.expected([rs.symbols_to_half(c) for c in received])
    assert (result.path, result.status, result.beats, result.decoder_count) == (line.PATH_DECODER, line.CORRECTED, beats, 4)
    assert result.inline_counts == [0, 0]

    # with a mark the same line goes to the trial bank and misses
    result = line.expected([rs.symbols_to_half(c) for c in received], 7, table)
    assert (result.path, result.status) == (line.PATH_TRIAL, line.POISONED)
    result = line.expected([rs.symbols_to_half(c) for c in received], 7, table, tables_valid=False)
    assert (result.path, result.status) == (line.PATH_NO_TABLES, line.POISONED)


def check_sweep():
    import numpy as np

    generator = np.random.default_rng(3)
    codewords = sweep.make_codewords(2000, generator)
    assert not sweep.syndromes(codewords).any()
    syndrome = sweep.syndromes(sweep.inject(codewords, generator))
    assert not sweep.inline_accepts(syndrome).any()
    assert int(sweep.two_extra_accepts(sweep.syndromes(sweep.every_victim_pattern())).sum()) > 0


def check_committed(files):
    for name, lines in files.items():
        path = os.path.join(gen_vectors.CASES, name)
        with open(path) as handle:
            committed = handle.read().splitlines()
        assert committed == lines, f"{name} differs from the generator's output"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corrupt-table", type=int, metavar="INDEX",
                        help="flip one contribution bit of this table entry before checking")
    args = parser.parse_args()

    files = gen_vectors.generate()
    table = trial.build_table()
    table_2k = trial.build_table(size=trial.DERIVATIVE_TABLE_SIZE)
    if args.corrupt_table is not None:
        contribution, position = table[args.corrupt_table]
        table[args.corrupt_table] = (contribution ^ (1 << 77), position)
        files["tables.hex"] = gen_vectors.table_lines(table)

    checks = [
        ("field", check_field),
        ("code", check_code),
        ("in-line corrector", check_inline),
        ("ambiguous fit", check_ambiguous),
        ("decoder", check_decoder),
        ("tables", lambda: check_tables(table)),
        ("trial bank", lambda: check_trial(table)),
        ("2,048-entry tables", lambda: check_tables_2k(table, table_2k)),
        ("2,048-entry trial bank", lambda: check_trial_2k(table_2k)),
        ("line paths", lambda: check_line(table)),
        ("sweep", check_sweep),
        ("committed vectors", lambda: check_committed(files)),
    ]
    failed = 0
    for name, check in checks:
        try:
            check()
            print(f"pass  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc(limit=2, file=sys.stdout)
    print("selftest", "FAILED" if failed else "passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
