from dataclasses import dataclass
from functools import lru_cache

MASK14 = 0x3FFF


@dataclass(frozen=True)
class CodeRegs:
    t1: int
    o1: int
    seed1: int
    t2: int
    o2: int
    length: int
    reload1: int = 0


def parity(value):
    return bin(value).count("1") & 1


def lfsr_step(state, taps):
    return ((state << 1) & MASK14) | parity(state & taps)


def chip_of(regs, s1, s2):
    return parity(s1 & regs.o1) ^ parity(s2 & regs.o2)


def next_index(regs, seed2, s1, s2, g):
    """Move the generator from index g to g + 1 by the reload rules."""
    if g + 1 == regs.length:
        return regs.seed1, seed2, 0
    if g + 1 == regs.reload1:
        return regs.seed1, lfsr_step(s2, regs.t2), g + 1
    return lfsr_step(s1, regs.t1), lfsr_step(s2, regs.t2), g + 1


@lru_cache(maxsize=64)
def code_table(regs, seed2):
    """States (s1, s2) and chips of indices 0 to LEN - 1."""
    states = []
    chips = []
    s1, s2, g = regs.seed1, seed2, 0
    for _ in range(regs.length):
        states.append((s1, s2))
        chips.append(chip_of(regs, s1, s2))
        s1, s2, g = next_index(regs, seed2, s1, s2, g)
    return tuple(states), tuple(chips)


def code_chips(regs, seed2):
    return list(code_table(regs, seed2)[1])


# context word 2

def pack_w2(s1, s2, n, window, boc, seed2):
    return ((s1 & MASK14)
            | (s2 & MASK14) << 14
            | (n & MASK14) << 28
            | (window & 0x1F) << 42
            | (boc & 1) << 47
            | (seed2 & MASK14) << 48)


def unpack_w2(word):
    return {
        "s1": word & MASK14,
        "s2": (word >> 14) & MASK14,
        "n": (word >> 28) & MASK14,
        "window": (word >> 42) & 0x1F,
        "boc": (word >> 47) & 1,
        "seed2": (word >> 48) & MASK14,
    }


def make_w2(regs, seed2, n, boc=0):
    """Consistent W2 for prompt chip index n."""
    length = regs.length
    if not 0 <= n < length:
        raise ValueError("chip index out of range")
    states, chips = code_table(regs, seed2)
    g = (n + 4) % length
    s1, s2 = states[g]
    window = 0
    for x in range(5):
        window |= chips[(n - 1 + x) % length] << x
    return pack_w2(s1, s2, n, window, boc, seed2)


# code families as band registers

def stage_mask(stages):
    return sum(1 << (s - 1) for s in stages)


# G2 phase selection of PRN 1 to 32 (IS-GPS-200, Table 3-Ia)
CA_SELECT = (
    (2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9),
    (3, 10), (2, 3), (3, 4), (5, 6), (6, 7), (7, 8), (8, 9), (9, 10),
    (1, 4), (2, 5), (3, 6), (4, 7), (5, 8), (6, 9), (1, 3), (4, 6),
    (5, 7), (6, 8), (7, 9), (8, 10), (1, 6), (2, 7), (3, 8), (4, 9),
)

CA_REGS = CodeRegs(
    t1=stage_mask((3, 10)),
    o1=stage_mask((10,)),
    seed1=stage_mask(range(1, 11)),
    t2=stage_mask((2, 3, 6, 8, 9, 10)),
    o2=stage_mask((10,)),
    length=1023,
)


def ca_seed2(prn):
    """G2 state whose stage-10 output is the two-tap G2i sequence."""
    first, second = CA_SELECT[prn - 1]
    state = stage_mask(range(1, 11))
    taps = CA_REGS.t2
    outputs = []
    for _ in range(10):
        outputs.append(((state >> (first - 1)) ^ (state >> (second - 1))) & 1)
        state = lfsr_step(state, taps) & 0x3FF
    # stage j holds the output due at chip 10 - j
    return sum(outputs[10 - j] << (j - 1) for j in range(1, 11))


def gps_ca(prn):
    return CA_REGS, ca_seed2(prn)


# initial XB states of I5, stages 1 to 13 (IS-GPS-705, Table 3-Ia)
L5_I5_XB = {
    1: "0101011100100", 2: "1100000110101", 3: "0100000001000",
    4: "1011000100110", 5: "1110111010111", 6: "0110011111010",
    7: "1010010011111", 8: "1011110100100", 9: "1111100101011",
    10: "0111111011110",
}

L5_REGS = CodeRegs(
    t1=stage_mask((9, 10, 12, 13)),
    o1=stage_mask((13,)),
    seed1=stage_mask(range(1, 14)),
    t2=stage_mask((1, 3, 4, 6, 7, 8, 12, 13)),
    o2=stage_mask((13,)),
    length=10230,
    reload1=8190,
)


def xb_state(bits):
    return sum(int(b) << i for i, b in enumerate(bits))


def gps_l5_i5(prn):
    return L5_REGS, xb_state(L5_I5_XB[prn])
