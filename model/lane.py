from dataclasses import dataclass, field

from .codes import MASK14, chip_of, next_index, pack_w2, unpack_w2

M20 = 0xFFFFF
M32 = 0xFFFFFFFF
RUN_CYCLES = 128
RATE_LATENCY = 25

# carrier at the middle of each eighth, (cos, sin)
CARRIER = ((2, 1), (1, 2), (-1, 2), (-2, 1), (-2, -1), (-1, -2), (1, -2), (2, -1))

# 4-bit sample {I[1:0], Q[1:0]} to values
LEVEL = (1, 3, -1, -3)
SAMPLE = tuple((LEVEL[nibble >> 2], LEVEL[nibble & 3]) for nibble in range(16))


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Dump:
    round: int
    t: int
    ie: int
    qe: int
    ip: int
    qp: int
    il: int
    ql: int
    fc: int
    fk: int
    split: int
    boc: int = 0
    rate_fc: int = None
    rate_fk: int = None
    applied: bool = False

    @property
    def sums(self):
        return (self.ie, self.qe, self.ip, self.qp, self.il, self.ql)


@dataclass
class LaneState:
    fc: int
    fk: int
    pc: int
    pk: int
    s1: int
    s2: int
    n: int
    window: int
    boc: int
    seed2: int
    sums: list = field(default_factory=lambda: [0] * 6)

    @classmethod
    def load(cls, words):
        w0, w1, w2, w3, w4 = words
        code = unpack_w2(w2)
        sums = [(w3 >> s) & M20 for s in (0, 20, 40)] + [(w4 >> s) & M20 for s in (0, 20, 40)]
        return cls(fc=w0 & M32, fk=w0 >> 32 & M32, pc=w1 & M32, pk=w1 >> 32 & M32,
                   s1=code["s1"], s2=code["s2"], n=code["n"], window=code["window"],
                   boc=code["boc"], seed2=code["seed2"], sums=sums)

    def words(self):
        ie, qe, ip, qp, il, ql = self.sums
        return [
            self.fc | self.fk << 32,
            self.pc | self.pk << 32,
            pack_w2(self.s1, self.s2, self.n, self.window, self.boc, self.seed2),
            ie | qe << 20 | ip << 40,
            qp | il << 20 | ql << 40,
        ]


def run_round(regs, words, context, rate_return=None, round_index=0, events=None):
    """One channel in one lane over the 128 words of a round.

    context is W0..W4 as loaded. rate_return(dump) gives the new (fc, fk)
    of a closed epoch, or None for no return. A return is used from run
    cycle t + 25 when that is at most 127 and dropped otherwise, whenever
    it is delivered, so no delivery cycle enters here. Returns the dumps and
    the state words W0..W4 after the last run cycle (W0 as held by the lane,
    which a store never writes back). events, when given, collects
    (t, kind, chip of the advance, advance) for every "wrap" and "reload".
    """
    if len(words) != RUN_CYCLES:
        raise ValueError("a round is 128 words")
    st = LaneState.load(context)
    length = regs.length
    if not 256 <= length <= MASK14:
        raise ValueError("code length out of range")
    ie, qe, ip, qp, il, ql = (sext(v, 20) for v in st.sums)
    fc, fk, pc, pk = st.fc, st.fk, st.pc, st.pk
    n, window, s1, s2 = st.n, st.window, st.s1, st.s2
    if n >= length:
        raise ValueError("prompt chip index at or above the code length")
    g = (n + 4) % length
    dumps = []
    pending = None

    for t, word in enumerate(words):
        if pending is not None and pending[0] == t:
            _, fc, fk = pending
            pending = None
        if fk >> 31:
            raise ValueError("code rate at or above 2^31")

        # four samples: wipe-off and replicas
        acc = [0] * 12
        split = 4
        for k in range(4):
            i_val, q_val = SAMPLE[(word >> (4 * k)) & 0xF]
            cos, sin = CARRIER[((pc + k * fc) & M32) >> 29]
            bi = i_val * cos + q_val * sin
            bq = q_val * cos - i_val * sin

            u = pk + k * fk
            carry = u >> 32
            half = (u >> 31) & 1
            prompt = 1 - 2 * ((window >> (1 + carry)) & 1)
            if half:
                early = 1 - 2 * ((window >> (2 + carry)) & 1)
                late = prompt
            else:
                early = prompt
                late = 1 - 2 * ((window >> carry) & 1)
            if st.boc:
                b = -1 if half else 1
                early *= -b
                prompt *= b
                late *= -b

            if n + carry >= length and split == 4:
                split = k
            base = 0 if k < split else 6
            acc[base + 0] += bi * early
            acc[base + 1] += bq * early
            acc[base + 2] += bi * prompt
            acc[base + 3] += bq * prompt
            acc[base + 4] += bi * late
            acc[base + 5] += bq * late

        ie += acc[0]
        qe += acc[1]
        ip += acc[2]
        qp += acc[3]
        il += acc[4]
        ql += acc[5]

        # code advance and generator
        u4 = pk + 4 * fk
        advance = u4 >> 32
        closes = n + advance >= length
        for step in range(advance):
            if events is not None and g + 1 in (length, regs.reload1):
                kind = "wrap" if g + 1 == length else "reload"
                events.append((t, kind, step + 1, advance))
            window = (window >> 1) | (chip_of(regs, s1, s2) << 4)
            s1, s2, g = next_index(regs, st.seed2, s1, s2, g)
        pk = u4 & M32
        n = (n + advance) % length
        pc = (pc + 4 * fc) & M32

        if closes:
            dump = Dump(round_index, t, ie & M20, qe & M20, ip & M20, qp & M20,
                        il & M20, ql & M20, fc, fk, split, st.boc)
            if rate_return is not None:
                rates = rate_return(dump)
                if rates is not None:
                    dump.rate_fc, dump.rate_fk = (r & M32 for r in rates)
                    # used from t + 25 within the round, else dropped
                    if t + RATE_LATENCY < RUN_CYCLES:
                        pending = (t + RATE_LATENCY, dump.rate_fc, dump.rate_fk)
                        dump.applied = True
            dumps.append(dump)
            ie, qe, ip, qp, il, ql = acc[6:12]

    st.fc, st.fk, st.pc, st.pk = fc, fk, pc, pk
    st.n, st.window, st.s1, st.s2 = n, window, s1, s2
    st.sums = [v & M20 for v in (ie, qe, ip, qp, il, ql)]
    return dumps, st.words()


def run_channel(regs, rounds, context, rate_return=None, events=None):
    """One channel over successive rounds, as the lane vectors define them.

    Before each later round the lane takes W1..W4 as it left them and W0
    as the latest rates returned, applied or not.
    """
    w0 = context[0]
    words = list(context)
    all_dumps = []
    states = []
    for k, block in enumerate(rounds):
        dumps, state = run_round(regs, block, [w0] + words[1:], rate_return, k, events)
        for dump in dumps:
            if dump.rate_fc is not None:
                w0 = dump.rate_fc | dump.rate_fk << 32
        all_dumps.extend(dumps)
        states.append(state)
        words = state
    return all_dumps, states
