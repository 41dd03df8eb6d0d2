# python3 -m model.cases writes tests/cases/lane/
import math
import random
import sys
from pathlib import Path

from .codes import CodeRegs, code_chips, gps_ca, gps_l5_i5, make_w2
from .lane import M32, RUN_CYCLES, run_channel, sext

OUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "lane"


def return_rates(dump):
    """Rates that the lane testbench returns for a dump."""
    fc = dump.fc + sext(dump.qp, 20)
    fk = dump.fk + sext(dump.ie, 20) - sext(dump.il, 20)
    return fc & M32, fk & M32


def encode(value, threshold):
    sign = 1 if value < 0 else 0
    magnitude = 1 if abs(value) > threshold else 0
    return sign << 1 | magnitude


def signal_words(rng, rounds, regs, seed2, n, pk, fk, pc, fc, boc=0,
                 amplitude=0.6, offset=0.0, noise=1.0, threshold=None):
    """Words that carry the code and carrier of the channel, plus noise."""
    if threshold is None:
        threshold = noise
    chips = code_chips(regs, seed2)
    length = regs.length
    words = []
    for s0 in range(0, 512 * rounds, 4):
        word = 0
        for k in range(4):
            s = s0 + k
            phase = n + (pk + s * fk) / 2**32 + offset
            chip = 1 - 2 * chips[int(math.floor(phase)) % length]
            if boc and (phase % 1.0) >= 0.5:
                chip = -chip
            theta = 2 * math.pi * ((pc + s * fc) / 2**32)
            i_val = amplitude * chip * math.cos(theta) + rng.gauss(0.0, noise)
            q_val = amplitude * chip * math.sin(theta) + rng.gauss(0.0, noise)
            word |= (encode(i_val, threshold) << 2 | encode(q_val, threshold)) << (4 * k)
        words.append(word)
    return words


def random_sums(rng):
    return rng.getrandbits(60)


def context(regs, seed2, n, boc, fc, fk, pc, pk, w3=0, w4=0):
    return [
        (fc & M32) | (fk & M32) << 32,
        (pc & M32) | (pk & M32) << 32,
        make_w2(regs, seed2, n, boc),
        w3,
        w4,
    ]


def advances(pk, fk, cycles):
    """Chip advance of each cycle at a constant code rate."""
    out = []
    for _ in range(cycles):
        u4 = pk + 4 * fk
        out.append(u4 >> 32)
        pk = u4 & M32
    return out


class Case:
    def __init__(self, name, regs, ctx, words, delay):
        self.name = name
        self.regs = regs
        self.ctx = ctx
        self.words = words
        self.delay = delay
        rounds = [words[i:i + RUN_CYCLES] for i in range(0, len(words), RUN_CYCLES)]
        self.events = []
        self.dumps, self.states = run_channel(regs, rounds, ctx, return_rates, self.events)

    @property
    def rounds(self):
        return len(self.words) // RUN_CYCLES

    def vec_text(self):
        r = self.regs
        lines = [f"{v:04x}" for v in (r.t1, r.o1, r.seed1, r.t2, r.o2, r.length, r.reload1)]
        lines.append(f"{self.delay:02x}")
        lines.append(f"{self.rounds:02x}")
        lines += [f"{w:016x}" for w in self.ctx]
        lines += [f"{w:04x}" for w in self.words]
        return "\n".join(lines) + "\n"

    def exp_text(self):
        lines = []
        for k, state in enumerate(self.states):
            for d in self.dumps:
                if d.round == k:
                    lines.append(
                        f"D {k:x} {d.t:02x} {d.ie:05x} {d.qe:05x} {d.ip:05x} {d.qp:05x} "
                        f"{d.il:05x} {d.ql:05x} {d.fc:08x} {d.fk:08x}")
            lines.append("S {:x} {:016x} {:016x} {:016x} {:016x}".format(k, *state[1:]))
        return "\n".join(lines) + "\n"


def build_cases():
    cases = []

    # gps c/a, 0.25 chip per sample, boc off and on
    rng = random.Random(101)
    regs, seed2 = gps_ca(1)
    fk, pk, fc, pc = 2**30 + 12345, 0x9000_0000, 0x0123_4567, 0x4000_0000
    n = 1023 - 128 - 40
    ctx = context(regs, seed2, n, 0, fc, fk, pc, pk, random_sums(rng), random_sums(rng))
    words = signal_words(rng, 3, regs, seed2, n, pk, fk, pc, fc)
    cases.append(Case("ca_prn1", regs, ctx, words, 8))

    rng = random.Random(102)
    regs, seed2 = gps_ca(7)
    fk, pk, fc, pc = 2**30 - 54321, 0x1234_5678, -0x0098_7654, 0xC000_0000
    n = 1023 - 256 - 60
    ctx = context(regs, seed2, n, 1, fc, fk, pc, pk)
    words = signal_words(rng, 4, regs, seed2, n, pk, fk, pc, fc, boc=1, amplitude=0.8,
                         offset=0.1)
    cases.append(Case("ca_prn7_boc", regs, ctx, words, 22))

    # two chips a cycle
    rng = random.Random(103)
    regs, seed2 = gps_ca(3)
    fk, pk, fc, pc = 0x7FFE_0000, 0xF000_0000, 0x0200_0000, 0
    n = 1023 - 2 * 90
    ctx = context(regs, seed2, n, 0, fc, fk, pc, pk)
    words = signal_words(rng, 6, regs, seed2, n, pk, fk, pc, fc, amplitude=0.5)
    cases.append(Case("two_chip", regs, ctx, words, 1))

    # shortest code, split points 1 to 4, boc on
    regs = CodeRegs(t1=0x1B00, o1=0x1000, seed1=0x1FFF, t2=0x18ED, o2=0x1000,
                    length=256, reload1=100)
    seed2 = 0x0A5C
    rng = random.Random(104)
    for attempt in range(200):
        fk = rng.randrange(0x7000_0000, 0x7F00_0000)
        pk = rng.getrandbits(32)
        pc, fc = rng.getrandbits(32), rng.getrandbits(32)
        n = rng.randrange(0, 256)
        words = [rng.getrandbits(16) for _ in range(6 * RUN_CYCLES)]
        ctx = context(regs, seed2, n, 1, fc, fk, pc, pk, random_sums(rng), random_sums(rng))
        case = Case("split", regs, ctx, words, 13)
        if {d.split for d in case.dumps} == {1, 2, 3, 4}:
            break
    else:
        raise RuntimeError("no case with every split point")
    cases.append(case)

    # late closes: t = 102 is used in the last run cycle, t = 103 and 121 are dropped
    for name, t_close, delay, prn in (("edge_102", 102, 22, 2), ("late_103", 103, 3, 4),
                                      ("late_121", 121, 22, 5)):
        rng = random.Random(t_close)
        regs, seed2 = gps_ca(prn)
        fk, pk, fc, pc = 2**30, 0, 0x0100_0000, 0
        n = 1022 - t_close
        ctx = context(regs, seed2, n, 0, fc, fk, pc, pk, random_sums(rng), random_sums(rng))
        words = signal_words(rng, 2, regs, seed2, n, pk, fk, pc, fc)
        cases.append(Case(name, regs, ctx, words, delay))

    # gps l5 i5, lfsr 1 reload inside a two-chip and a one-chip advance
    regs, seed2 = gps_l5_i5(3)
    fk, pk = 0x7FFE_0000, 0x8000_0000
    n = 8185 - 2 * 10
    assert advances(pk, fk, 11)[10] == 2
    rng = random.Random(105)
    ctx = context(regs, seed2, n, 0, 0x0300_0000, fk, 0, pk)
    words = signal_words(rng, 2, regs, seed2, n, pk, fk, 0, 0x0300_0000)
    cases.append(Case("l5_reload_two", regs, ctx, words, 6))

    fk, pk = 2**30 + 1000, 0
    n = 8185 - 40
    assert advances(pk, fk, 41)[40] == 1
    rng = random.Random(106)
    ctx = context(regs, seed2, n, 1, -0x0300_0000, fk, 0x8000_0000, pk)
    words = signal_words(rng, 2, regs, seed2, n, pk, fk, 0x8000_0000, -0x0300_0000, boc=1)
    cases.append(Case("l5_reload_one", regs, ctx, words, 11))

    # random samples and state
    rng = random.Random(107)
    prn = rng.randrange(1, 33)
    regs, seed2 = gps_ca(prn)
    fk = rng.randrange(0x1000_0000, 0x7FC0_0000)
    ctx = context(regs, seed2, rng.randrange(1023), 1, rng.getrandbits(32), fk,
                  rng.getrandbits(32), rng.getrandbits(32), random_sums(rng), random_sums(rng))
    words = [rng.getrandbits(16) for _ in range(4 * RUN_CYCLES)]
    cases.append(Case("random", regs, ctx, words, rng.randrange(1, 23)))

    # every generator step position, split point and rate outcome
    steps = {(kind, step, advance) for case in cases for _, kind, step, advance in case.events}
    assert steps == {(kind, step, advance) for kind in ("wrap", "reload")
                     for step, advance in ((1, 1), (1, 2), (2, 2))}
    dumps = [d for case in cases for d in case.dumps]
    assert {d.split for d in dumps} == {1, 2, 3, 4}
    assert {d.applied for d in dumps} == {False, True}
    return cases


def read_vec(path):
    """Code registers, delay, first context and words of a lane vector."""
    items = [int(line, 16) for line in Path(path).read_text().split()]
    regs = CodeRegs(*items[:7])
    delay, rounds = items[7], items[8]
    ctx = items[9:14]
    words = items[14:]
    if len(words) != RUN_CYCLES * rounds:
        raise ValueError(f"{path}: {len(words)} words for {rounds} rounds")
    return regs, delay, ctx, words


def main(argv):
    out = Path(argv[1]) if len(argv) > 1 else OUT
    out.mkdir(parents=True, exist_ok=True)
    for case in build_cases():
        (out / f"{case.name}.vec").write_text(case.vec_text())
        (out / f"{case.name}.exp").write_text(case.exp_text())
        closes = ", ".join(f"r{d.round} t{d.t} p{d.split}{'' if d.applied else ' dropped'}"
                           for d in case.dumps)
        steps = sorted({f"{kind} {step}/{advance}" for _, kind, step, advance in case.events})
        print(f"{case.name}: {case.rounds} rounds, d {case.delay}, closes: {closes or 'none'}; "
              f"{', '.join(steps)}")


if __name__ == "__main__":
    main(sys.argv)
