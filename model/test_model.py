"""Checks of the reference model against hand values and floating point."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tni_model as tm


# helpers

def random_pilots(rng, cells=tm.CELLS):
    return ((1 - 2 * rng.integers(0, 2, (cells, tm.TILE_RES)))
            + 1j * (1 - 2 * rng.integers(0, 2, (cells, tm.TILE_RES))))


def float_record(rng, pilots, gains, noise, delta):
    """Record built in floating point from pilots, for the solver checks."""
    gram = (np.conj(pilots) @ pilots.T) / 2
    y = gains @ pilots + noise * (rng.normal(size=tm.TILE_RES)
                                  + 1j * rng.normal(size=tm.TILE_RES))
    y = np.round(y.real) + 1j * np.round(y.imag)
    corr = np.conj(pilots) @ y
    e = 0
    while np.max(np.abs(np.concatenate([corr.real, corr.imag]))) >= (1 << (13 + e)):
        e += 1
    cn = [(int(v.real) >> e, int(v.imag) >> e) for v in corr]
    entries = {(i, j): (int(gram[i, j].real), int(gram[i, j].imag))
               for j in range(tm.CELLS) for i in range(j + 1)}
    header = tm.record_header(0, 8, e, 0, 1, 1, 0, delta)
    return tm.make_record(entries, cn, header), gram, cn


def walsh_pilots():
    """Rows of a 64-point Hadamard matrix times (1 + j), so G = 64 I."""
    hadamard = np.array([[1]])
    while hadamard.shape[0] < tm.TILE_RES:
        hadamard = np.block([[hadamard, hadamard], [hadamard, -hadamard]])
    return hadamard[:tm.CELLS] * (1 + 1j)


def pilot_words_of(pilots):
    """Pilot words for a 16 x 64 array of QPSK points."""
    words = []
    for b in range(tm.TILE_BEATS):
        word = 0
        for c in range(tm.CELLS):
            for half in range(2):
                p = pilots[c, 2 * b + half]
                bits = int(p.real < 0) | int(p.imag < 0) << 1
                word |= bits << (32 * half + 2 * c)
        words.append(word)
    return words


def beats_of(samples):
    """Input beats for 64 complex integer REs."""
    beats = []
    for b in range(tm.TILE_BEATS):
        word = 0
        for half in range(2):
            v = samples[2 * b + half]
            word |= tm.pack_complex(int(v.real), int(v.imag), 16) << (32 * half)
        beats.append(word)
    return beats


def one_tile(pilots, samples, delta, index=0, first=1, last=1):
    desc = {"index": index, "first": first, "last": last, "entry": 0}
    record = tm.tile_record(beats_of(samples), pilot_words_of(pilots), desc, delta)
    return tm.engine_solve(record)


def ci_of_tile(result, cell):
    return tm.ci_byte(result["energy"][cell], result["xe"], result["mt"], result["xt"])


# reciprocal square root

def test_rsqrt_table_ends():
    assert tm.RSQRT_TABLE[0] == 32268
    assert tm.RSQRT_TABLE[47] == 16448
    assert len(tm.RSQRT_TABLE) == 48


def test_rsqrt_hand_values():
    # D = 2^24 is 1.0, so r is 1.0 in Q4.12 less the seed's error
    assert abs(tm.rsqrt_q(1 << 24) - 4096) <= 2
    assert abs(tm.rsqrt_q(1 << 18) - 32768) <= 16
    assert abs(tm.rsqrt_q(4 << 24) - 2048) <= 2


def test_rsqrt_error():
    # Q4.12 output steps exceed 2^-11 relative once r < 2048, so allow one LSB
    for h2 in (-6, -4, -2, 0, 2):
        for m in range(4096, 16384, 3):
            for low in (0, (1 << (12 + h2)) - 1):
                D = (m << (12 + h2)) + low
                if not (1 << 18) <= D < (1 << 27):
                    continue
                exact = 4096 / math.sqrt(D / 2 ** 24)
                assert abs(tm.rsqrt_q(D) - exact) < exact * 2 ** -11 + 1, D


def test_rsqrt_range():
    for bad in ((1 << 18) - 1, 1 << 27):
        try:
            tm.rsqrt_q(bad)
        except ValueError:
            continue
        raise AssertionError("accepted %d" % bad)


# solver engine

def test_solve_matches_float():
    rng = np.random.default_rng(11)
    for delta in (0, 64, 1000, 4096, 24576):
        for _ in range(4):
            pilots = random_pilots(rng)
            gains = (rng.normal(size=tm.CELLS) + 1j * rng.normal(size=tm.CELLS)) * 300
            record, gram, cn = float_record(rng, pilots, gains, 40, delta)
            result = tm.engine_solve(record)
            scaled = (gram + delta / 64 * np.eye(tm.CELLS)) / 64
            if np.linalg.cond(scaled) > 10:
                continue
            x = np.linalg.solve(scaled, np.array([complex(*v) for v in cn]))
            q = np.array([complex(*v) for v in result["q"]])
            assert np.max(np.abs(np.conj(q) - x)) < 2e-3 * np.max(np.abs(x)) + 4


def test_solve_factor_matches_float():
    rng = np.random.default_rng(12)
    pilots = random_pilots(rng)
    record, gram, _ = float_record(rng, pilots, np.zeros(tm.CELLS), 0, 2048)
    result = tm.engine_solve(record)
    factor = np.linalg.cholesky((gram + 32 * np.eye(tm.CELLS)) / 64)
    for j in range(tm.CELLS):
        assert abs(result["r"][j] / 4096 - 1 / factor[j, j].real) < 2e-3
        for i in range(j + 1, tm.CELLS):
            assert abs(complex(*result["L"][i][j]) / 4096 - factor[i, j]) < 2e-3


def test_solve_pivot_floor():
    # a cell listed twice with DELTA = 0 is singular, so its pivot hits the floor
    rng = np.random.default_rng(13)
    pilots = random_pilots(rng)
    pilots[5] = pilots[2]
    record, _, _ = float_record(rng, pilots, np.ones(tm.CELLS) * 100, 10, 0)
    result = tm.engine_solve(record)
    assert result["d"][5] < (1 << 18)
    assert result["D"][5] == 1 << 18
    assert result["r"][5] == tm.rsqrt_q(1 << 18)


def test_corrupted_record_differs():
    rng = np.random.default_rng(14)
    pilots = random_pilots(rng)
    gains = np.zeros(tm.CELLS, dtype=complex)
    gains[3] = 500
    record, _, _ = float_record(rng, pilots, gains, 20, 64)
    good = tm.engine_solve(record)
    bad_record = list(record)
    bad_record[35] ^= 1 << 20
    bad = tm.engine_solve(bad_record)
    assert bad["energy"] != good["energy"]


# runner

def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
        else:
            print("ok   %s" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
