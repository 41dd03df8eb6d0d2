# python3 -m model.pull_in RATE [RATE ...] prints the code loop's pull-in range
# and lock offset at code rates given in chip per sample
import argparse
import math
import random
from multiprocessing import Pool

from . import cases
from .codes import CodeRegs, make_w2
from .lane import run_channel
from .loop import loop_filter

REGS = CodeRegs(0x8E, 0x80, 0xFF, 0x2D, 0x80, 256, 0)
SEED2 = 0x5A


def first_dd(fk, start, error, boc):
    """DD of the first epoch, replica at chip phase start, clean signal error chips ahead."""
    fc = int(0.0031 * 2**32)
    pc = 0x1234567
    n = math.floor(start) % REGS.length
    pk = int((start - math.floor(start)) * 2**32) & 0xFFFFFFFF
    rounds = math.ceil((REGS.length * 2**32 / fk + 8) / 512) + 1
    words = cases.signal_words(random.Random(1), rounds, REGS, SEED2, n, pk, fk, pc, fc, boc=boc,
                               amplitude=1.0, offset=error, noise=0.0, threshold=0.9)
    blocks = [words[i:i + 128] for i in range(0, len(words), 128)]
    context = [fc | fk << 32, pc | pk << 32, make_w2(REGS, SEED2, n, boc), 0, 0]
    dumps, _ = run_channel(REGS, blocks, context)
    dump = dumps[0]
    return loop_filter(dump.sums, dump.fc, dump.fk, 0, 0, 0, boc).dd


def settle(dd, i):
    """Error index where the loop comes to rest from index i."""
    # a positive DD speeds the replica up and lowers the error
    seen = set()
    while 0 < i < len(dd) - 1 and dd[i] != 0 and i not in seen:
        seen.add(i)
        j = i - 1 if dd[i] > 0 else i + 1
        if dd[j] != 0 and (dd[j] > 0) != (dd[i] > 0):
            return (i + j) / 2
        i = j
    return i


def one_alignment(args):
    fk, alignment, boc, span, step, bound = args
    count = round(span / step)
    dd = [first_dd(fk, 10 + alignment - k * step, k * step, boc) for k in range(-count, count + 1)]
    held = 0.0
    for k in range(count):
        ends = [(settle(dd, count + side * k) - count) * step for side in (1, -1)]
        if max(abs(end) for end in ends) > bound:
            break
        held = k * step
    offset = abs(settle(dd, count) - count) * step
    return held, offset


def pull_in(rate, boc=1, alignments=16, pool=None):
    """Worst pull-in range and lock offset, in chips, over alignments of the samples."""
    fk = round(rate * 2**32)
    if not 0 < fk < 2**31:
        raise ValueError("code rate outside 0 to 1/2 chip per sample")
    # held means settling within a quarter chip (BOC) or half a chip (BPSK)
    span, step, bound = (0.45, 0.0025, 0.25) if boc else (1.6, 0.01, 0.5)
    # golden-ratio steps spread the alignments over the gaps of any sample lattice
    golden = (math.sqrt(5) - 1) / 2
    jobs = [(fk, k * golden % 1, boc, span, step, bound) for k in range(alignments)]
    results = (pool or Pool()).map(one_alignment, jobs)
    return min(held for held, _ in results), max(offset for _, offset in results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rates", nargs="+", type=float)
    parser.add_argument("--bpsk", action="store_true")
    parser.add_argument("--alignments", type=int, default=16)
    args = parser.parse_args()
    with Pool() as pool:
        for rate in args.rates:
            held, offset = pull_in(rate, 0 if args.bpsk else 1, args.alignments, pool)
            print(f"{rate:.6f} chip per sample: pull-in {held:.4f} chip, lock offset {offset:.4f} chip")


if __name__ == "__main__":
    main()
