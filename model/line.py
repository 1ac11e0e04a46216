"""Expected result of a whole line for a given mark and table state."""

from dataclasses import dataclass, field

import decoder
import inline
import rs
import trial

CLEAN = 0
CORRECTED = 1
TRIAL_CORRECTED = 2
POISONED = 3

PATH_INLINE = 0
PATH_DECODER = 1
PATH_TRIAL = 2
PATH_NO_TABLES = 3


@dataclass
class LineResult:
    path: int
    status: int
    beats: list
    kinds: list
    devices: list
    decoder_count: int = 0
    hits: list = field(default_factory=list)
    inline_counts: list = field(default_factory=lambda: [0, 0])


def expected(halves, mark=None, table=None, tables_valid=True):
    """Follow a line (two 320-bit half-bursts) through the in-line corrector, decoder or trial bank.

    A poisoned line keeps its raw data beats here. Its data is not defined at the pins, so it
    is only a placeholder.
    """
    raw = [rs.half_to_symbols(h) for h in halves]
    verdicts = [inline.correct(c, mark) for c in raw]
    kinds = [v[0] for v in verdicts]
    devices = [v[1] for v in verdicts]
    raw_beats = [rs.data_beat(c) for c in raw]
    counts = [inline.symbols_changed(c, v[2]) for c, v in zip(raw, verdicts)]

    if inline.NOT_FIXABLE not in kinds:
        status = CLEAN if kinds == [inline.CLEAN, inline.CLEAN] else CORRECTED
        return LineResult(PATH_INLINE, status, [rs.data_beat(v[2]) for v in verdicts], kinds, devices,
                          inline_counts=counts)

    if mark is None:
        results = [decoder.decode(c) for c in raw]
        count = sum(r[2] for r in results)
        if all(r[0] for r in results):
            return LineResult(PATH_DECODER, CORRECTED, [rs.data_beat(r[1]) for r in results], kinds, devices, count)
        return LineResult(PATH_DECODER, POISONED, raw_beats, kinds, devices)

    if not tables_valid:
        return LineResult(PATH_NO_TABLES, POISONED, raw_beats, kinds, devices)

    syndrome = rs.line_syndrome_word(raw)
    hits = trial.search(syndrome, mark, table)
    if len(hits) == 1:
        corrected = trial.apply_hit(raw, syndrome, mark, table, hits[0])
        return LineResult(PATH_TRIAL, TRIAL_CORRECTED, [rs.data_beat(c) for c in corrected], kinds, devices, hits=hits)
    return LineResult(PATH_TRIAL, POISONED, raw_beats, kinds, devices, hits=hits)
