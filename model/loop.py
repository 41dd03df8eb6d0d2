from dataclasses import dataclass

from .lane import M32, sext

M16 = 0xFFFF


def sat16(value):
    return max(-32768, min(32767, value))


def env(a, b):
    a, b = abs(a), abs(b)
    return max(a, b) + (min(a, b) >> 1)


def split_gains(gains):
    """GAINS register to (KC1, KC0, KF, KK1, KK0)."""
    return tuple((gains >> shift) & 0xF for shift in (0, 4, 8, 12, 16))


def pack_gains(kc1, kc0, kf, kk1, kk0):
    return kc1 | kc0 << 4 | kf << 8 | kk1 << 12 | kk0 << 16


def half_words(high, low):
    return (high & M16) << 16 | (low & M16)


@dataclass
class LoopResult:
    fc: int
    fk: int
    f0: int
    f1: int
    results: tuple
    lock: bool
    dp: int
    dd: int
    df: int

    @property
    def record(self):
        """Filter RAM words 0 to 7 as written."""
        return (self.f0, self.f1) + self.results

    @property
    def rate_word(self):
        return self.fc | self.fk << 32


def loop_filter(sums, fc, fk, f0, f1, gains, boc=0):
    """One epoch dump: 20-bit sums IE, QE, IP, QP, IL, QL and the rates in use."""
    ie, qe, ip, qp, il, ql = (sext(v, 20) for v in sums)
    kc1, kc0, kf, kk1, kk0 = split_gains(gains)

    # discriminators
    dp = sat16(qp if ip >= 0 else -qp)
    # early and late sit on the side peaks of a BOC(1,1) correlation, where
    # their difference has the opposite slope
    if boc:
        dd = sat16(env(il, ql) - env(ie, qe))
    else:
        dd = sat16(env(ie, qe) - env(il, ql))
    ip8, qp8 = ip >> 12, qp >> 12
    ip0, qp0 = sext(f1 >> 24, 8), sext(f1 >> 16, 8)
    cross = ip0 * qp8 - qp0 * ip8
    dot = ip0 * ip8 + qp0 * qp8
    df = sat16(cross if dot >= 0 else -cross)

    # velocity-form filters
    dp0, dd0 = sext(f0 >> 16, 16), sext(f0, 16)
    new_fc = (fc + (dp << kc1) - (dp0 << kc0) + (df << kf)) & M32
    new_fk = (fk + (dd << kk1) - (dd0 << kk0)) & M32

    # record
    count = (f1 + 1) & M16
    new_f0 = half_words(dp, dd)
    new_f1 = (ip8 & 0xFF) << 24 | (qp8 & 0xFF) << 16 | count
    results = (
        half_words(ie >> 4, qe >> 4),
        half_words(ip >> 4, qp >> 4),
        half_words(il >> 4, ql >> 4),
        half_words(dp, dd),
        half_words(df, count),
        new_fc,
    )
    lock = abs(ip) > 2 * abs(qp)
    return LoopResult(new_fc, new_fk, new_f0, new_f1, results, lock, dp, dd, df)
