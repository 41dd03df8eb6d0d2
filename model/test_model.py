import random
from dataclasses import replace

import pytest

from model import cases
from model.agc import agc_gains, full_scale, gray
from model.band import run_band, schedule
from model.codes import (CA_REGS, CodeRegs, L5_REGS, ca_seed2, code_chips, gps_ca, gps_l5_i5,
                         make_w2, unpack_w2, xb_state)
from model.lane import CARRIER, M20, M32, SAMPLE, run_channel, run_round, sext
from model.loop import loop_filter, pack_gains, sat16


# published code values

# first 10 chips in octal, IS-GPS-200 (Navstar GPS Space Segment/Navigation User
# Interfaces), Table 3-Ia
CA_FIRST_CHIPS = {1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744, 5: 0o1133}

# G2 delay in chips, same table
CA_DELAY = {1: 5, 2: 6, 3: 7, 4: 8, 5: 17}

# XB code advance in chips and initial XB state (stages 1 to 13) of I5,
# IS-GPS-705 (Navstar GPS Space Segment/User Segment L5 Interfaces), Table 3-Ia
I5_TABLE = {
    1: (266, "0101011100100"),
    2: (365, "1100000110101"),
    3: (804, "0100000001000"),
    4: (1138, "1011000100110"),
    5: (1509, "1110111010111"),
}

XB_TAPS = (1, 3, 4, 6, 7, 8, 12, 13)
XA_TAPS = (9, 10, 12, 13)


def first_chips(chips, count=10):
    return int("".join(str(c) for c in chips[:count]), 2)


@pytest.mark.parametrize("prn", sorted(CA_FIRST_CHIPS))
def test_ca_first_chips(prn):
    regs, seed2 = gps_ca(prn)
    assert first_chips(code_chips(regs, seed2)) == CA_FIRST_CHIPS[prn]


def test_ca_first_chips_bad_tap():
    regs, seed2 = gps_ca(1)
    bad = replace(regs, o1=regs.o1 | 1 << 2)
    assert first_chips(code_chips(bad, seed2)) != CA_FIRST_CHIPS[1]


def direct_g2(count):
    reg = [1] * 10
    out = []
    for _ in range(count):
        out.append(reg[9])
        feedback = reg[1] ^ reg[2] ^ reg[5] ^ reg[7] ^ reg[8] ^ reg[9]
        reg = [feedback] + reg[:9]
    return out


def direct_g1(count):
    reg = [1] * 10
    out = []
    for _ in range(count):
        out.append(reg[9])
        reg = [reg[2] ^ reg[9]] + reg[:9]
    return out


@pytest.mark.parametrize("prn", sorted(CA_DELAY))
def test_ca_g2_delay(prn):
    g1 = direct_g1(1023)
    g2 = direct_g2(1023)
    delayed = [g2[(i - CA_DELAY[prn]) % 1023] for i in range(1023)]
    assert code_chips(*gps_ca(prn)) == [a ^ b for a, b in zip(g1, delayed)]


@pytest.mark.parametrize("prn", sorted(I5_TABLE))
def test_i5_xb_state(prn):
    advance, bits = I5_TABLE[prn]
    reg = [1] * 13
    for _ in range(advance):
        feedback = 0
        for tap in XB_TAPS:
            feedback ^= reg[tap - 1]
        reg = [feedback] + reg[:12]
    assert "".join(str(b) for b in reg) == bits
    assert gps_l5_i5(prn)[1] == xb_state(bits)


@pytest.mark.parametrize("prn", sorted(I5_TABLE))
def test_i5_first_chips(prn):
    # xa starts at all ones and xb shows stages 13 down to 4 first
    bits = I5_TABLE[prn][1]
    expected = [1 ^ int(b) for b in reversed(bits[3:])]
    assert code_chips(*gps_l5_i5(prn))[:10] == expected


# register form against a direct implementation over a whole epoch

def direct_ca(prn, t1=(3, 10)):
    first, second = (
        (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9), (3, 10), (2, 3),
    )[prn - 1]
    g1 = [1] * 10
    g2 = [1] * 10
    out = []
    for _ in range(1023):
        out.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])
        f1 = 0
        for tap in t1:
            f1 ^= g1[tap - 1]
        f2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [f1] + g1[:9]
        g2 = [f2] + g2[:9]
    return out


def direct_i5(prn):
    xb = [int(b) for b in I5_TABLE[prn][1]]
    out = []
    for i in range(10230):
        if i % 8190 == 0:
            xa = [1] * 13
        out.append(xa[12] ^ xb[12])
        fa = 0
        for tap in XA_TAPS:
            fa ^= xa[tap - 1]
        fb = 0
        for tap in XB_TAPS:
            fb ^= xb[tap - 1]
        xa = [fa] + xa[:12]
        xb = [fb] + xb[:12]
    return out


@pytest.mark.parametrize("prn", range(1, 11))
def test_ca_register_form(prn):
    assert code_chips(*gps_ca(prn)) == direct_ca(prn)


@pytest.mark.parametrize("prn", sorted(I5_TABLE))
def test_i5_register_form(prn):
    assert code_chips(*gps_l5_i5(prn)) == direct_i5(prn)


@pytest.mark.parametrize("field, value", [("t1", CA_REGS.t1 ^ 1 << 4), ("t2", CA_REGS.t2 ^ 1 << 6),
                                          ("o2", CA_REGS.o2 | 1)])
def test_ca_register_form_bad_tap(field, value):
    bad = replace(CA_REGS, **{field: value})
    assert code_chips(bad, ca_seed2(3)) != direct_ca(3)


@pytest.mark.parametrize("field, value", [("t1", L5_REGS.t1 ^ 1 << 10), ("t2", L5_REGS.t2 ^ 1 << 1),
                                          ("reload1", 0), ("reload1", 8191)])
def test_i5_register_form_bad_tap(field, value):
    bad = replace(L5_REGS, **{field: value})
    assert code_chips(bad, gps_l5_i5(2)[1]) != direct_i5(2)


def test_direct_ca_bad_tap():
    assert code_chips(*gps_ca(1)) != direct_ca(1, t1=(3, 9))


# lane against an absolute chip position reference

def reference_round(regs, words, context):
    """Sums and state from absolute chip positions, without the window."""
    w0, w1, w2, w3, w4 = context
    code = unpack_w2(w2)
    length = regs.length
    chips = code_chips(regs, code["seed2"])
    fc, fk = w0 & M32, w0 >> 32
    pc = w1 & M32
    position = code["n"] << 32 | w1 >> 32
    sums = [sext(w3 >> s, 20) for s in (0, 20, 40)] + [sext(w4 >> s, 20) for s in (0, 20, 40)]
    ie, qe, ip = sums[:3]
    qp, il, ql = sums[3:]
    sums = [ie, qe, ip, qp, il, ql]
    dumps = []
    for t, word in enumerate(words):
        fresh = [0] * 6
        for k in range(4):
            i_val, q_val = SAMPLE[word >> 4 * k & 15]
            cos, sin = CARRIER[(pc + k * fc) % 2**32 >> 29]
            bi, bq = i_val * cos + q_val * sin, q_val * cos - i_val * sin
            at = position + k * fk
            index, half = at >> 32, at >> 31 & 1

            def value(i):
                return 1 - 2 * chips[i % length]

            early, prompt, late = value(index + half), value(index), value(index + half - 1)
            if code["boc"]:
                sub = -1 if half else 1
                early, prompt, late = -sub * early, sub * prompt, -sub * late
            target = sums if index < length else fresh
            for j, product in enumerate((bi * early, bq * early, bi * prompt, bq * prompt,
                                         bi * late, bq * late)):
                target[j] += product
        position += 4 * fk
        pc = (pc + 4 * fc) % 2**32
        if position >> 32 >= length:
            position -= length << 32
            dumps.append((t, [v & M20 for v in sums]))
            sums = fresh
        else:
            sums = [a + b for a, b in zip(sums, fresh)]
    n = position >> 32
    state = [
        (pc | (position & M32) << 32),
        make_w2(regs, code["seed2"], n, code["boc"]),
        sum((v & M20) << s for v, s in zip(sums[:3], (0, 20, 40))),
        sum((v & M20) << s for v, s in zip(sums[3:], (0, 20, 40))),
    ]
    return dumps, state


def random_lane_setup(rng):
    choice = rng.randrange(3)
    if choice == 0:
        regs, seed2 = gps_ca(rng.randrange(1, 33))
    elif choice == 1:
        regs, seed2 = gps_l5_i5(rng.randrange(1, 11))
    else:
        regs = CodeRegs(rng.getrandbits(14), rng.getrandbits(14), rng.getrandbits(14),
                        rng.getrandbits(14), rng.getrandbits(14), rng.randrange(256, 700),
                        rng.randrange(0, 700))
        seed2 = rng.getrandbits(14)
    n = rng.randrange(regs.length)
    if rng.random() < 0.5:
        n = (regs.length - rng.randrange(1, 256)) % regs.length
    if regs.reload1 and rng.random() < 0.3:
        n = (regs.reload1 - rng.randrange(1, 250)) % regs.length
    fk = rng.choice([rng.getrandbits(31), 2**31 - 1 - rng.getrandbits(20), 2**30])
    context = [
        rng.getrandbits(32) | fk << 32,
        rng.getrandbits(64),
        make_w2(regs, seed2, n, rng.getrandbits(1)),
        rng.getrandbits(60),
        rng.getrandbits(60),
    ]
    return regs, context


def test_lane_against_reference():
    rng = random.Random(7)
    closes = set()
    for _ in range(120):
        regs, context = random_lane_setup(rng)
        words = [rng.getrandbits(16) for _ in range(128)]
        dumps, state = run_round(regs, words, context)
        ref_dumps, ref_state = reference_round(regs, words, context)
        assert [(d.t, list(d.sums)) for d in dumps] == ref_dumps
        assert state[1:] == ref_state
        assert state[0] == context[0]
        closes.update(d.split for d in dumps)
    assert closes == {1, 2, 3, 4}


def test_reference_sees_bad_window():
    rng = random.Random(8)
    regs, context = random_lane_setup(rng)
    words = [rng.getrandbits(16) for _ in range(128)]
    bad = list(context)
    bad[2] ^= 1 << 44
    dumps, state = run_round(regs, words, bad)
    assert ([(d.t, list(d.sums)) for d in dumps], state[1:]) != reference_round(regs, words, context)


def test_split_point_and_advance():
    regs, seed2 = gps_ca(1)
    # n = 1022 with pk + fk just past a chip: only sample 0 is in the epoch
    context = [0x7000_0000 << 32, 0x9100_0000 << 32, make_w2(regs, seed2, 1022), 0, 0]
    dumps, state = run_round(regs, [0] * 128, context)
    assert (dumps[0].t, dumps[0].split) == (0, 1)
    assert unpack_w2(state[2])["n"] == (1022 + (0x9100_0000 + 512 * 0x7000_0000 >> 32)) % 1023


def test_window_stays_consistent():
    for case in cases.build_cases():
        for state in case.states:
            code = unpack_w2(state[2])
            assert state[2] == make_w2(case.regs, code["seed2"], code["n"], code["boc"])


def test_sums_wrap():
    # output taps of zero give chip 0 (+1) everywhere
    regs = CodeRegs(0x1B00, 0, 0x1FFF, 0x18ED, 0, 256)
    near = (2**19 - 10) | 5 << 20
    context = [0, 0, make_w2(regs, 0, 10), near, near]
    # +3 in i and q at carrier phase 0 gives bi = 9 and bq = 3, and no chip advance
    dumps, state = run_round(regs, [0x5555] * 128, context)
    assert not dumps
    assert state[3] & M20 == (2**19 - 10 + 9 * 512) % 2**20 == 0x811F6
    assert state[3] >> 20 & M20 == 5 + 3 * 512
    assert state[4] & M20 == (2**19 - 10 + 3 * 512) & M20


# rate return timing

def first_close_case(t_close):
    regs, seed2 = gps_ca(3)
    n = 1022 - t_close
    context = [0x0100_0000 | 2**30 << 32, 0, make_w2(regs, seed2, n), 0, 0]
    rng = random.Random(t_close)
    words = [rng.getrandbits(16) for _ in range(128)]
    return regs, words, context


def test_rate_used_from_t_plus_25():
    regs, words, context = first_close_case(102)
    step = 0x10_0000
    plain = run_round(regs, words, context)[1]
    dumps, state = run_round(regs, words, context, lambda d: (d.fc + step, d.fk))
    assert dumps[0].applied
    # only run cycle 127 sees the new carrier rate
    assert state[1] & M32 == (plain[1] + 4 * step) & M32
    assert state[0] & M32 == 0x0100_0000 + step


def test_rate_dropped_late():
    regs, words, context = first_close_case(103)
    plain = run_round(regs, words, context)[1]
    dumps, state = run_round(regs, words, context, lambda d: (d.fc + 5, d.fk + 7))
    assert not dumps[0].applied
    assert state == plain


def test_next_round_takes_returned_rates():
    regs, words, context = first_close_case(110)
    dumps, states = run_channel(regs, [words, words], context, lambda d: (d.fc + 5, d.fk + 7))
    second = run_round(regs, words, [context[0] + 5 + (7 << 32)] + states[0][1:])[1]
    assert states[1] == second


def test_delivery_time_does_not_matter():
    case = cases.build_cases()[0]
    again = cases.Case(case.name, case.regs, case.ctx, case.words, 22 - case.delay + 1)
    assert again.exp_text() == case.exp_text()


def test_lane_vectors_are_current(tmp_path):
    cases.main(["cases", str(tmp_path)])
    stored = cases.OUT
    names = sorted(p.name for p in tmp_path.iterdir())
    assert names == sorted(p.name for p in stored.iterdir())
    for name in names:
        assert (tmp_path / name).read_text() == (stored / name).read_text(), name


def test_lane_vectors_replay():
    for vec in sorted(cases.OUT.glob("*.vec")):
        regs, delay, ctx, words = cases.read_vec(vec)
        assert 1 <= delay <= 22
        case = cases.Case(vec.stem, regs, ctx, words, delay)
        assert case.exp_text() == vec.with_suffix(".exp").read_text(), vec.name


# loop filter

def test_loop_filter_example():
    sums = [v & M20 for v in (3000, -1000, 70000, -5000, 1000, 2000)]
    gains = pack_gains(kc1=4, kc0=3, kf=2, kk1=5, kk0=1)
    result = loop_filter(sums, 0x0123_4567, 0x4000_0000, 0xF060_0384, 0x10FF_0005, gains)
    assert (result.dp, result.dd, result.df) == (-5000, 1000, -15)
    assert result.fc == 0x0122_89AB
    assert result.fk == 0x4000_75F8
    assert result.lock
    assert result.record == (0xEC78_03E8, 0x11FE_0006, 0x00BB_FFC1, 0x1117_FEC7,
                             0x003E_007D, 0xEC78_03E8, 0xFFF1_0006, 0x0122_89AB)


def test_loop_filter_saturation():
    low = -(2**19)
    result = loop_filter([0, 0, 5, low & M20, 0, 0], 0, 0, 0, 0, 0)
    assert result.dp == -32768 and not result.lock
    result = loop_filter([0, 0, (-5) & M20, low & M20, 0, 0], 0, 0, 0, 0, 0)
    assert result.dp == 32767
    result = loop_filter([low & M20, 0, 0, 0, 0, 0], 0, 0, 0, 0, 0)
    assert result.dd == 32767
    assert sat16(-40000) == -32768


def test_loop_filter_wraps():
    result = loop_filter([0, 0, 0, 32767, 0, 0], 0xFFFF_FFF0, 0, 0, 0, pack_gains(15, 0, 0, 0, 0))
    assert result.fc == (0xFFFF_FFF0 + (32767 << 15)) & M32
    # epoch count wraps at 2^16
    assert loop_filter([0] * 6, 0, 0, 0, 0xFFFF, 0).f1 & 0xFFFF == 0
    assert loop_filter([0] * 6, 0, 0, 0, 0x7FFF, 0).results[4] & 0xFFFF == 0x8000


def test_fll_sign():
    # prompt turned from (64, 0) to (64, 16) in the 8-bit view: positive cross
    sums = [0, 0, 64 << 12, 16 << 12, 0, 0]
    result = loop_filter(sums, 0, 0, 0, 64 << 24, 0)
    assert result.df == 64 * 16
    result = loop_filter([0, 0, 64 << 12, (-16 << 12) & M20, 0, 0], 0, 0, 0, 64 << 24, 0)
    assert result.df == -(64 * 16)
    # a data bit flip between the epochs leaves the sign
    result = loop_filter([0, 0, (-64 << 12) & M20, (-16 << 12) & M20, 0, 0], 0, 0, 0, 64 << 24, 0)
    assert result.df == 64 * 16


# band

def test_schedule():
    order = schedule(3)
    assert len(order) == 24
    assert all(c // 8 == lane and c % 8 == r for r, lane, c in order)
    assert [c for _, _, c in order[:3]] == [0, 8, 16]


def test_band_channels_independent():
    rng = random.Random(11)
    regs = CodeRegs(0x1B00, 0x1000, 0x1FFF, 0x18ED, 0x1000, 256, 0)
    blocks = [[rng.getrandbits(16) for _ in range(128)] for _ in range(5)]
    start = {}
    for c in (3, 9, 21):
        start[c] = ([rng.getrandbits(32) | rng.randrange(2**29, 2**30) << 32, rng.getrandbits(64),
                     make_w2(regs, c, rng.randrange(256), c & 1), 0, 0], 0, 0)
    gains = pack_gains(1, 0, 0, 1, 0)
    together = run_band(regs, gains, start, blocks)
    for c in start:
        alone = run_band(regs, gains, {c: start[c]}, blocks)[c]
        assert alone.records == together[c].records
        assert alone.context == together[c].context
        assert len(alone.records) >= 2
        assert [r[1] & 0xFFFF for r in alone.records] == list(range(1, len(alone.records) + 1))
        assert alone.context[0] == alone.rates[-1]


def test_band_tracks_signal():
    # a code rate off the sample grid keeps the discriminators free of flat steps
    rng = random.Random(12)
    regs = CodeRegs(0x1B00, 0x1000, 0x1FFF, 0x18ED, 0x1000, 256, 0)
    seed2 = 0x0123
    fk = int(0.2371 * 2**32)
    fc = 0x0040_0000
    signal = cases.signal_words(rng, 40, regs, seed2, 100, 2**31, fk, 0, fc, offset=-0.35,
                                amplitude=1.5)
    blocks = [signal[i:i + 128] for i in range(0, len(signal), 128)]
    start = {5: ([(fc - 0x10000) | fk << 32, 0, make_w2(regs, seed2, 100), 0, 0], 0, 0)}
    result = run_band(regs, pack_gains(kc1=6, kc0=5, kf=0, kk1=6, kk0=5), start, blocks)[5]
    assert len(result.locks) >= 15 and all(result.locks)
    for dump in result.dumps[-8:]:
        ie, _, ip, _, il, _ = (sext(v, 20) for v in dump.sums)
        assert abs(ie - il) < ip // 2
    assert abs((result.context[0] & M32) - fc) < 0x10000


# boc(1,1) code loop

BOC_REGS = CodeRegs(0x8E, 0x80, 0xFF, 0x2D, 0x80, 256, 0)
BOC_GAINS = pack_gains(kc1=7, kc0=7, kf=0, kk1=7, kk0=6)


def test_loop_filter_boc_sign():
    sums = [v & M20 for v in (3000, -1000, 70000, -5000, 1000, 2000)]
    plain = loop_filter(sums, 0, 0, 0, 0, 0)
    boc = loop_filter(sums, 0, 0, 0, 0, 0, boc=1)
    assert (plain.dd, boc.dd) == (1000, -1000)
    assert boc.dp == plain.dp and boc.df == plain.df


def first_dd(boc, offset):
    """DD of the first epoch of a clean signal whose code leads the channel by offset chips."""
    fk = int(0.4213 * 2**32)
    fc = int(0.0031 * 2**32)
    words = cases.signal_words(random.Random(1), 2, BOC_REGS, 0x5A, 0, 0, fk, 0, fc, boc=boc,
                               amplitude=1.0, offset=offset, noise=0.0, threshold=0.9)
    start = {3: ([fc | fk << 32, 0, make_w2(BOC_REGS, 0x5A, 0, boc), 0, 0], 0, 0)}
    result = run_band(BOC_REGS, 0, start, [words[:128], words[128:]])[3]
    return sext(result.records[0][0], 16)


@pytest.mark.parametrize("offset", [0.05, 0.1, 0.2, -0.05, -0.1, -0.2])
def test_boc_dll_restores_within_a_quarter_chip(offset):
    assert first_dd(1, offset) * offset > 0
    assert first_dd(0, offset) * offset > 0


@pytest.mark.parametrize("offset", [0.3, 0.4, -0.3, -0.4])
def test_boc_dll_pushes_away_beyond_a_quarter_chip(offset):
    assert first_dd(1, offset) * offset < 0


def track_from(rng, boc, offset, blocks=45):
    """Code error in chips after a run started offset chips behind the signal, and the locks."""
    fk = int(rng.uniform(0.40, 0.45) * 2**32)
    fc = int(rng.uniform(0.001, 0.005) * 2**32)
    n = rng.randrange(256)
    pk = rng.getrandbits(32)
    pc = rng.getrandbits(32)
    words = cases.signal_words(rng, blocks, BOC_REGS, 0x5A, n, pk, fk, pc, fc, boc=boc,
                               amplitude=1.0, offset=offset, noise=0.5, threshold=0.9)
    blocks_in = [words[i:i + 128] for i in range(0, len(words), 128)]
    start = {3: ([(fc + rng.randrange(40000, 100000)) | fk << 32, pc | pk << 32,
                  make_w2(BOC_REGS, 0x5A, n, boc), 0, 0], 0, 0)}
    result = run_band(BOC_REGS, BOC_GAINS, start, blocks_in)[3]
    end = unpack_w2(result.context[2])["n"] + (result.context[1] >> 32) / 2**32
    error = end - (n + (pk + 512 * blocks * fk) / 2**32 + offset)
    return (error + 128) % 256 - 128, result.locks


# the same start statistics as the chip-level BOC tracking case, over 20 starts
@pytest.mark.parametrize("boc, low, high, bound", [(1, 0.025, 0.05, 0.1), (0, 0.1, 0.3, 0.25)])
def test_dll_tracks_from_20_starts(boc, low, high, bound):
    rng = random.Random(40 + boc)
    for _ in range(20):
        offset = rng.uniform(low, high) * rng.choice((-1, 1))
        error, locks = track_from(rng, boc, offset)
        assert abs(error) < bound, (offset, error)
        assert all(locks[-12:]), (offset, locks)


# gain control

def test_agc_steps():
    assert full_scale(0x5555) == 8 and full_scale(0xAAAA) == 0
    loud = [0x5555] * 64
    quiet = [0xAAAA] * 64
    steps = agc_gains(loud + loud + quiet * 6, 256, 100, 200)
    assert [g for _, g in steps] == [3, 2, 3, 4, 5, 6, 7, 7]
    assert steps[0][0] == 63
    assert [gray(g) for g in range(8)] == [0, 1, 3, 2, 6, 7, 5, 4]
    steps = agc_gains([0x0011] * 64 * 3, 256, 100, 200)
    assert [g for _, g in steps] == [4, 4, 4]

    # restart from the code that a capture stop held
    assert [g for _, g in agc_gains(loud + quiet * 2, 256, 100, 200, 0)] == [0, 1, 2]
    assert [g for _, g in agc_gains(quiet + loud * 2, 256, 100, 200, 7)] == [7, 6, 5]


def test_agc_thresholds():
    # 64 words of two full-scale values count 128, and one word more counts 129
    window = [0x0011] * 64
    plus = [0x0011] * 63 + [0x0111]
    minus = [0x0011] * 63 + [0x0001]
    assert [g for _, g in agc_gains(window + plus, 256, 128, 128)] == [4, 3]
    assert [g for _, g in agc_gains(window + minus, 256, 128, 128)] == [4, 5]
    assert [g for _, g in agc_gains(window * 2, 256, 128, 128)] == [4, 4]
    with pytest.raises(ValueError):
        agc_gains(window, 258, 0, 0)
