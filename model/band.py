from dataclasses import dataclass, field

from .lane import RUN_CYCLES, run_round
from .loop import loop_filter

ROUNDS = 8


@dataclass
class ChannelResult:
    records: list = field(default_factory=list)
    rates: list = field(default_factory=list)
    locks: list = field(default_factory=list)
    dumps: list = field(default_factory=list)
    context: list = None
    f0: int = 0
    f1: int = 0
    lock: bool = False


def schedule(lanes=3):
    """(round, lane, channel) in the order a block serves them."""
    return [(r, lane, 8 * lane + r) for r in range(ROUNDS) for lane in range(lanes)]


def run_band(regs, gains, channels, blocks, lanes=3):
    """Blocks of 128 words through the enabled channels of one band.

    channels maps a channel number to (W0..W4, F0, F1). The result maps the
    channel number to its epoch records (F0, F1, R0..R5 as written), the rate
    words written to W0, the lock flag of each close, and the final context
    and filter state.
    """
    state = {}
    for c, (context, f0, f1) in channels.items():
        if not 0 <= c < 8 * lanes:
            raise ValueError(f"no channel {c} at {lanes} lanes")
        state[c] = ChannelResult(context=list(context), f0=f0, f1=f1)

    for block in blocks:
        if len(block) != RUN_CYCLES:
            raise ValueError("a block is 128 words")
        for round_index, _, c in schedule(lanes):
            if c not in state:
                continue
            ch = state[c]

            def filter_dump(dump, ch=ch):
                result = loop_filter(dump.sums, dump.fc, dump.fk, ch.f0, ch.f1, gains,
                                     dump.boc)
                ch.f0, ch.f1 = result.f0, result.f1
                ch.records.append(result.record)
                ch.rates.append(result.rate_word)
                ch.locks.append(result.lock)
                ch.lock = result.lock
                ch.context[0] = result.rate_word
                return result.fc, result.fk

            dumps, words = run_round(regs, block, ch.context, filter_dump, round_index)
            ch.dumps.extend(dumps)
            ch.context[1:] = words[1:]
    return state
