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


# pilot sequences

def gold_registers(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(length - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return x1, x2


def test_gold_registers_by_hand():
    x1, x2 = gold_registers(0, 64)
    assert x1[31] == 1 and x1[32] == 0 and x1[33] == 0 and x1[34] == 0
    assert x1[59] == 1 and x1[62] == 1
    assert not any(x2)
    _, x2 = gold_registers(1, 64)
    assert x2[31] == 1 and x2[32] == 0 and x2[59] == 1 and x2[60] == 1


def test_gold_offset():
    for c_init in (0, 1, 0x5A5A5A5, 0x7FFFFFFF):
        x1, x2 = gold_registers(c_init, 1600 + 100)
        expect = [x1[n + 1600] ^ x2[n + 1600] for n in range(100)]
        assert list(tm.gold_c(c_init, 100)) == expect


def gf2_power(matrix, exponent):
    result = np.eye(matrix.shape[0], dtype=np.int64)
    while exponent:
        if exponent & 1:
            result = (result @ matrix) % 2
        matrix = (matrix @ matrix) % 2
        exponent >>= 1
    return result


def companion(taps):
    """State update of x(n + 31) = sum of x(n + t) for t in taps."""
    matrix = np.zeros((31, 31), dtype=np.int64)
    for i in range(30):
        matrix[i, i + 1] = 1
    for t in taps:
        matrix[30, t] = 1
    return matrix


def test_gold_against_matrix_power():
    # jump both registers 1600 steps by a GF(2) matrix power
    jump1 = gf2_power(companion([0, 3]), 1600)
    jump2 = gf2_power(companion([0, 1, 2, 3]), 1600)
    for c_init in (0, 12345, (1 << 10) * 7 * 3 + 1):
        state1 = jump1 @ np.array([1] + [0] * 30) % 2
        state2 = jump2 @ np.array([(c_init >> i) & 1 for i in range(31)]) % 2
        assert list(tm.gold_c(c_init, 31)) == list(state1 ^ state2)


def test_gold_linear_in_c_init():
    a, b = 0x1234567, 0x0ABCDEF
    left = tm.gold_c(a ^ b, 200) ^ tm.gold_c(0, 200)
    right = tm.gold_c(a, 200) ^ tm.gold_c(b, 200)
    assert np.array_equal(left, right)


def test_sss_sequences_by_hand():
    x0 = tm.sss_x0()
    x1 = tm.sss_x1()
    assert list(x0[:7]) == [1, 0, 0, 0, 0, 0, 0]
    assert (x0[7], x0[8], x0[9], x0[10], x0[11], x0[14]) == (1, 0, 0, 1, 0, 1)
    assert (x1[7], x1[8], x1[13], x1[14], x1[15]) == (1, 0, 1, 1, 0)
    assert x0.sum() == 64 and x1.sum() == 64
    assert tm.sss_bits(0)[7] == 0 and tm.sss_bits(0)[10] == 1


def test_sss_shifts():
    # N_ID = 3 * 120 + 2: N_ID1 = 120, m0 = 15 + 10, m1 = 8
    bits = tm.sss_bits(362)
    x0 = tm.sss_x0()
    x1 = tm.sss_x1()
    for n in (0, 50, 126):
        assert bits[n] == x0[(n + 25) % 127] ^ x1[(n + 8) % 127]


def test_c_init_formulas():
    # LTE: ns = 1, l = 4, N_ID = 10, normal CP
    assert tm.crs_c_init(10, 1, 4, 1) == 1024 * (14 + 5) * 21 + 21
    # PBCH DMRS: ISSB = 2, N_ID = 13
    assert tm.pbch_c_init(13, 2) == 2048 * 3 * 4 + 64 * 3 + 1


def settings_with(**values):
    regs = tm.reset_registers()
    regs.update(values)
    return tm.commit_settings(regs)


def test_commit_range_rules():
    s = settings_with(WINDOW_TILES=0, DELTA=0x7FFF, SEQ=3, PILOTS=0)
    assert s["window_tiles"] == 256 and s["delta"] == 24576
    assert s["kind"] == 0 and s["pilot_count"] == 256
    s = settings_with(WINDOW_TILES=300, DELTA=24576, SEQ=0x07FFFFFE, PILOTS=0xFFFF0001)
    assert s["window_tiles"] == 256 and s["delta"] == 24576
    assert (s["kind"], s["ncp"], s["ns"], s["symbol"], s["issb"]) == (2, 1, 31, 15, 7)
    assert s["pilot_count"] == 1 and s["pilot_start"] == 255
    assert settings_with(WINDOW_TILES=1)["window_tiles"] == 1


def test_pilot_words_sss():
    ids = list(range(100, 116))
    s = settings_with(SEQ=1, PILOTS=127, **{"CELL%d" % k: ids[k] for k in range(16)})
    words = tm.pilot_bits(s, 3)
    for c in (0, 7, 15):
        bits = tm.sss_bits(ids[c])
        for k in (0, 1, 62, 63):
            n = 64 * 3 + k
            word = words[k // 2] >> (32 * (k % 2) + 2 * c)
            assert word & 3 == 3 * bits[n % 127]


def test_pilot_words_wrap_in_tile():
    # P = 100 and START = 5 wrap inside tile 1, at RE 36
    s = settings_with(SEQ=2 | 3 << 24, PILOTS=100 | 5 << 16, CELL4=77)
    words = tm.pilot_bits(s, 1)
    c = tm.gold_c(tm.pbch_c_init(77, 3), 2 * 256)
    for k in (35, 36, 37):
        m = 5 + (64 + k) % 100
        bits = (words[k // 2] >> (32 * (k % 2) + 8)) & 3
        assert bits == c[2 * m] | c[2 * m + 1] << 1


def test_pilot_words_lte():
    s = settings_with(SEQ=1 << 4 | 6 << 8 | 4 << 16, PILOTS=200 | 10 << 16, CELL0=301)
    words = tm.pilot_bits(s, 0)
    c = tm.gold_c(tm.crs_c_init(301, 6, 4, 1), 2 * 80)
    for k in range(64):
        bits = (words[k // 2] >> (32 * (k % 2))) & 3
        assert bits == c[2 * (10 + k)] | c[2 * (10 + k) + 1] << 1


# correlator

def test_record_walsh_gram():
    pilots = walsh_pilots()
    samples = np.zeros(tm.TILE_RES, dtype=complex)
    record = tm.tile_record(beats_of(samples), pilot_words_of(pilots),
                            {"index": 7, "first": 0, "last": 1, "entry": 2}, 100)
    gram, cn, fields = tm.parse_record(record)
    for j in range(tm.CELLS):
        for i in range(j + 1):
            assert gram[i, j] == ((64, 0) if i == j else (0, 0))
    assert all(v == (0, 0) for v in cn)
    assert (fields["mt"], fields["xt"], fields["e"]) == (0, 8, 0)
    assert (fields["index"], fields["first"], fields["last"]) == (7, 0, 1)
    assert (fields["entry"], fields["delta"]) == (2, 100)


def test_record_matches_float():
    rng = np.random.default_rng(21)
    pilots = random_pilots(rng)
    samples = (rng.integers(-3000, 3000, tm.TILE_RES)
               + 1j * rng.integers(-3000, 3000, tm.TILE_RES))
    record = tm.tile_record(beats_of(samples), pilot_words_of(pilots),
                            {"index": 0, "first": 1, "last": 0, "entry": 0}, 0)
    gram, cn, fields = tm.parse_record(record)
    float_gram = (np.conj(pilots) @ pilots.T) / 2
    corr = np.conj(pilots) @ samples
    assert gram[3, 9] == (float_gram[3, 9].real, float_gram[3, 9].imag)
    e = fields["e"]
    assert max(np.max(np.abs(corr.real)), np.max(np.abs(corr.imag))) >= (1 << (12 + e))
    for c in range(tm.CELLS):
        assert cn[c] == (int(corr[c].real) >> e, int(corr[c].imag) >> e)
    energy = int(np.sum(samples.real ** 2 + samples.imag ** 2))
    st = fields["xt"] - 8
    assert fields["mt"] == energy >> st and (energy >> st).bit_length() == 16


def test_record_full_scale():
    pilots = -np.ones((tm.CELLS, tm.TILE_RES)) * (1 + 1j)
    samples = np.full(tm.TILE_RES, -32768 - 32768j)
    record = tm.tile_record(beats_of(samples), pilot_words_of(pilots),
                            {"index": 0, "first": 1, "last": 1, "entry": 0}, 0)
    _, cn, fields = tm.parse_record(record)
    assert fields["e"] == 9 and cn[0] == (8192, 0)
    assert fields["mt"] << (fields["xt"] - 8) == 1 << 37


# C/I values

def test_log_table():
    assert tm.LOG_TABLE[0] == 0 and tm.LOG_TABLE[32] == 150 and tm.LOG_TABLE[63] == 253
    assert tm.log_q8(1) == 0 and tm.log_q8(2) == 256 and tm.log_q8(3) == 256 + 150
    assert tm.log_q8(1 << 20 | 1 << 19) == 20 * 256 + 150


def test_ci_rules():
    assert tm.ci_byte(0, 20, 0, 8) == -128
    assert tm.ci_byte(0, 20, 100, 8) == -128
    assert tm.ci_byte(100, 8, 100, 8) == 127
    assert tm.ci_byte(100, 8, 50, 8) == 127
    # E_k = E_tot / 2 reads 0 dB, E_k = E_tot / 11 reads -10 dB
    assert tm.ci_byte(1 << 14, 9, 1 << 14, 10) == 0
    assert tm.ci_byte(1000, 8, 11000, 8) == -20
    assert tm.ci_byte(1, 1, 60000, 38) == -128


def test_clean_cell_reads_high():
    # The reciprocal square root reads low by up to 2^-11 and enters E_k four
    # times, so a clean cell reads about +27 dB, not the +63.5 dB ceiling.
    rng = np.random.default_rng(31)
    for amplitude in (100, 1000, 8000):
        pilots = random_pilots(rng)
        result = one_tile(pilots, amplitude * pilots[4], 0)
        assert ci_of_tile(result, 4) >= 50
        assert max(result["energy"][:4] + result["energy"][5:]) == 0


def test_two_equal_orthogonal_cells():
    pilots = walsh_pilots()
    for amplitude in (100, 1000, 5000):
        result = one_tile(pilots, amplitude * (pilots[2] + pilots[9]), 0)
        assert abs(ci_of_tile(result, 2)) <= 1 and abs(ci_of_tile(result, 9)) <= 1


def test_silent_tile():
    rng = np.random.default_rng(32)
    pilots = random_pilots(rng)
    loud = one_tile(pilots, 500 * pilots[1] + 300 * pilots[6], 64, index=0, last=0)
    silent = one_tile(pilots, np.zeros(tm.TILE_RES), 64, index=1, first=0)
    assert silent["mt"] == 0 and max(silent["energy"]) == 0
    beats = tm.window_packet(0, [loud, silent])
    assert beats[11] == (1, 0x8080808080808080)


def test_delta_pulls_energy_down():
    pilots = walsh_pilots()
    plain = one_tile(pilots, 1000 * pilots[0], 0)
    loaded = one_tile(pilots, 1000 * pilots[0], 4096)
    ratio = (loaded["energy"][0] << loaded["xe"]) / (plain["energy"][0] << plain["xe"])
    assert abs(ratio - (64 / 128) ** 2) < 0.01


# accumulator and ranking

def test_rank_ties_to_lower_index():
    sums = [5] * 16
    sums[9] = 7
    sums[3] = 7
    assert tm.rank(sums) == [3, 9, 0, 1, 2, 4, 5, 6]


def test_wideband_alignment():
    result = {"energy": [1000] * 15 + [0], "xe": 3}
    assert tm.wideband_add([0] * 16, result)[0] == 1000 >> 5
    result["xe"] = 40
    sums = tm.wideband_add([tm.SUM_MAX - 5] + [0] * 15, result)
    assert sums[0] == tm.SUM_MAX and sums[1] == 1000 << 32


def test_wideband_sum_passes_2_32():
    pilots = walsh_pilots()
    strong = one_tile(pilots, 4000 * pilots[5] + 700 * pilots[8], 16)
    tiles = [strong] * 256
    beats = tm.window_packet(0, tiles)
    term = tm.aligned_energy(strong["energy"][5], strong["xe"])
    assert beats[1][1] & 0xF == 5
    assert beats[2][1] == 256 * term
    assert beats[2][1] > 1 << 32 and beats[2][1] < tm.SUM_MAX
    assert beats[0][1] == 256 << 16 | 0x544E << 48
    assert len(beats) == 10 + 256 and beats[-1][0] == 1


# whole block

CELL_WRITES = ["W %03X %08X" % (0x40 + 4 * k, 6 * k + 1) for k in range(16)]


def tile_lines(rng, first):
    lines = []
    for b in range(32):
        data = int(rng.integers(0, 1 << 63)) & 0x0FFF0FFF0FFF0FFF
        lines.append("B %d %d %016X" % (int(first and b == 0), int(b == 31), data))
    return lines


def test_window_tiles_one():
    rng = np.random.default_rng(41)
    lines = CELL_WRITES + ["W 010 00000001", "W 004 00000001"]
    for _ in range(3):
        lines += tile_lines(rng, True)
    beats = tm.run_stream(lines + ["E"])
    assert len(beats) == 3 * 11
    for w in range(3):
        header = beats[11 * w][1]
        assert header & 0xFFFF == w and (header >> 16) & 0x1FF == 1
        assert beats[11 * w + 10][0] == 1


def test_window_tiles_zero_acts_as_256():
    rng = np.random.default_rng(42)
    lines = CELL_WRITES + ["W 010 00000000", "W 004 00000001"]
    for t in range(256):
        lines += tile_lines(rng, t == 0)
    block = tm.Block()
    block.run(lines[:-32])
    assert block.output == []
    beats = block.run(lines[-32:])
    assert len(beats) == 266 and (beats[0][1] >> 16) & 0x1FF == 256


def test_framing_rules():
    rng = np.random.default_rng(43)
    lines = CELL_WRITES + ["W 010 00000002", "W 004 00000001"]
    lines += tile_lines(rng, False)[:13]
    lines += tile_lines(rng, True) + tile_lines(rng, False)
    block = tm.Block()
    block.run(lines)
    assert len(block.output) == 12 and not block.framing

    # missing tuser: dropped until the next tuser
    block.run(tile_lines(rng, False))
    assert block.framing and block.seeking
    block.framing = False

    # early tuser and a wrong tlast keep the window's length
    window = tile_lines(rng, True) + tile_lines(rng, True)
    window[5] = window[5][:4] + "1" + window[5][5:]
    block.run(window)
    assert block.framing and len(block.output) == 24


def test_dropped_rules():
    rng = np.random.default_rng(45)
    status = tm.REGISTER_ADDRESS["STATUS"]
    block = tm.Block()
    block.run(CELL_WRITES + ["W 010 00000001", "W 004 00000001"] + tile_lines(rng, True))
    assert len(block.output) == 11 and block.read(status) == 0

    # missing tuser: the beat is dropped and both bits are set
    block.run(tile_lines(rng, False)[:1])
    assert block.read(status) == tm.STATUS_FRAMING | tm.STATUS_DROPPED
    block.run(["W 008 00000001"])
    assert block.read(status) == tm.STATUS_DROPPED

    # only a 1 in bit 2 clears it
    block.run(["W 008 00000000", "W 008 FFFFFFFB"])
    assert block.read(status) == tm.STATUS_DROPPED
    block.run(["W 008 00000004"])
    assert block.read(status) == 0

    # beats dropped while seeking set DROPPED alone
    block.run(tile_lines(rng, False)[:3])
    assert block.read(status) == tm.STATUS_DROPPED
    block.run(["W 008 00000004"])

    # framing faults inside a window drop nothing
    window = tile_lines(rng, True) + tile_lines(rng, True)
    window[40] = window[40][:2] + "1" + window[40][3:]
    window[5] = window[5][:4] + "1" + window[5][5:]
    block.run(["W 010 00000002", "W 004 00000001"] + window)
    assert block.read(status) == tm.STATUS_FRAMING and len(block.output) == 11 + 12


def test_dropped_while_seeking_after_reset():
    rng = np.random.default_rng(46)
    block = tm.Block()
    block.run(CELL_WRITES + ["W 010 00000001", "W 004 00000001"] + tile_lines(rng, False)[19:])
    assert block.seeking and not block.framing and block.dropped
    block.run(["W 008 00000004"] + tile_lines(rng, True))
    assert not block.dropped and len(block.output) == 11


def test_revision_1_registers():
    rng = np.random.default_rng(47)
    lines = (CELL_WRITES + ["W 010 00000001", "W 004 00000001"] + tile_lines(rng, False)[:5]
             + tile_lines(rng, True) + tile_lines(rng, False)[:1])
    first = tm.Block(revision=1)
    second = tm.Block(revision=2)
    assert first.run(lines) == second.run(lines) == tm.run_stream(lines, revision=1)
    assert first.read(tm.REGISTER_ADDRESS["ID"]) == 0x544E4901
    assert second.read(tm.REGISTER_ADDRESS["ID"]) == 0x544E4902
    assert first.read(tm.REGISTER_ADDRESS["STATUS"]) == tm.STATUS_FRAMING
    assert second.read(tm.REGISTER_ADDRESS["STATUS"]) == tm.STATUS_FRAMING | tm.STATUS_DROPPED
    assert tm.Block().revision == 2
    try:
        tm.Block(revision=3)
    except ValueError:
        pass
    else:
        raise AssertionError("revision 3 accepted")


def test_commit_after_tuser_applies_to_next_window():
    rng = np.random.default_rng(44)
    first = tile_lines(rng, True)
    second = tile_lines(rng, True)
    base = CELL_WRITES + ["W 010 00000001", "W 004 00000001"]
    late = base + first[:1] + ["W 014 00001000", "W 004 00000001"] + first[1:] + second
    early = base + ["W 014 00001000"] + first + ["W 004 00000001"] + second
    assert tm.run_stream(late) == tm.run_stream(early)
    plain = tm.run_stream(base + first + second)
    assert tm.run_stream(late)[:11] == plain[:11]
    assert tm.run_stream(late)[11:] != plain[11:]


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
