#!/usr/bin/env python3
# python3 tb/make_cases.py writes the chip-level cases under tests/cases/
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.agc import agc_gains  # noqa: E402
from model.band import run_band  # noqa: E402
from model.codes import (CodeRegs, L5_REGS, code_chips, gps_ca, lfsr_step, make_w2,  # noqa: E402
                         unpack_w2)
from model.lane import M32  # noqa: E402
from model.loop import pack_gains  # noqa: E402

OUT = ROOT / "tests" / "cases"

FS = 40.96e6
BLOCK_WORDS = 128
BLOCK_SAMPLES = 512
LANES = 2
CHANNELS = 8 * LANES
NONE = 0xFFFFFFFF

CONFIG_WORDS = 64 + 48 * 128
RUN_WORDS = 48
RECORD_WORDS = 16
STATE_WORDS = 16

# XB code advance of I5 in chips, IS-GPS-705 (Navstar GPS Space Segment/User
# Segment L5 Interfaces), Table 3-Ia
I5_ADVANCE = (
    266, 365, 804, 1138, 1509, 1559, 1756, 2084, 2170, 2303, 2527, 2687,
    2930, 3471, 3940, 4132, 4332, 4924, 5343, 5443, 5641, 5816, 5898, 5918,
)

L1_HZ = 1575.42e6
L5_HZ = 1176.45e6


def i5_seed2(prn):
    state = (1 << 13) - 1
    for _ in range(I5_ADVANCE[prn - 1]):
        state = lfsr_step(state, L5_REGS.t2) & 0x1FFF
    return state


class Satellite:
    """A code and carrier in the samples, with its phases at data sample 0."""

    def __init__(self, regs, seed2, n, pk, fk, fc, pc, amplitude, boc=0):
        self.regs = regs
        self.seed2 = seed2
        self.n = n
        self.pk = pk
        self.fk = fk
        self.fc = fc & M32
        self.pc = pc & M32
        self.amplitude = amplitude
        self.boc = boc

    def code_at(self, sample):
        """Prompt chip index and fraction at a data sample, exactly."""
        total = (self.n << 32) + self.pk + sample * self.fk
        return (total >> 32) % self.regs.length, total & M32

    def carrier_at(self, sample):
        return (self.pc + sample * self.fc) & M32


def signed32(value):
    value &= M32
    return value - (1 << 32) if value >> 31 else value


def quantize(values, threshold):
    return ((values < 0).astype(np.int64) << 1) | (np.abs(values) > threshold).astype(np.int64)


def synthesize(rng, samples, satellites, noise=1.0, threshold=1.0):
    """2-bit I and Q samples packed four to a word, first sample low."""
    index = np.arange(samples, dtype=np.float64)
    i_sum = rng.normal(0.0, noise, samples)
    q_sum = rng.normal(0.0, noise, samples)
    for satellite in satellites:
        chips = 1 - 2 * np.array(code_chips(satellite.regs, satellite.seed2), dtype=np.int64)
        phase = satellite.n + (satellite.pk + index * float(satellite.fk)) / 2**32
        chip = chips[np.floor(phase).astype(np.int64) % satellite.regs.length].astype(np.float64)
        if satellite.boc:
            chip = np.where(np.mod(phase, 1.0) >= 0.5, -chip, chip)
        theta = 2 * np.pi * (satellite.pc + index * float(signed32(satellite.fc))) / 2**32
        i_sum += satellite.amplitude * chip * np.cos(theta)
        q_sum += satellite.amplitude * chip * np.sin(theta)
    nibble = (quantize(i_sum, threshold) << 2) | quantize(q_sum, threshold)
    words = nibble[0::4] | nibble[1::4] << 4 | nibble[2::4] << 8 | nibble[3::4] << 12
    return [int(w) for w in words]


def doppler_rates(chip_rate, carrier_hz, doppler):
    fc = int(round(doppler / FS * 2**32)) & M32
    fk = int(round(chip_rate * (1 + doppler / carrier_hz) / FS * 2**32))
    return fc, fk


class Run:
    """One channel enabled from block start up to block stop, exclusive."""

    def __init__(self, band, chan, start, stop, context, f0, f1, states=False):
        self.band = band
        self.chan = chan
        self.start = start
        self.stop = stop
        self.context = list(context)
        self.f0 = f0 & M32
        self.f1 = f1 & M32
        self.keep_states = states
        self.records = []
        self.states = []
        self.final = None


def tracked_run(band, chan, start, stop, satellite, f0, f1, code_error=0, carrier_error=0,
                phase_error=0, boc=None, w3=0, w4=0, states=False):
    """A channel set up on a satellite as it stands at the start block."""
    n, pk = satellite.code_at(start * BLOCK_SAMPLES)
    total = ((n << 32) + pk + code_error) % (satellite.regs.length << 32)
    n, pk = total >> 32, total & M32
    pc = (satellite.carrier_at(start * BLOCK_SAMPLES) + phase_error) & M32
    fc = (satellite.fc + carrier_error) & M32
    boc = satellite.boc if boc is None else boc
    context = [fc | satellite.fk << 32, pc | pk << 32,
               make_w2(satellite.regs, satellite.seed2, n, boc), w3, w4]
    return Run(band, chan, start, stop, context, f0, f1, states)


class Case:
    def __init__(self, name, regs, gains, words, runs, events=(), wrap=0):
        self.name = name
        self.regs = regs
        self.gains = gains
        self.words = words
        self.runs = runs
        self.events = list(events)
        self.wrap = wrap
        self.blocks = len(words[0]) // BLOCK_WORDS
        self.extra = {}

    def simulate(self):
        for run in self.runs:
            regs = self.regs[run.band]
            gains = self.gains[run.band]
            context, f0, f1 = list(run.context), run.f0, run.f1
            for block in range(run.start, run.stop):
                words = self.words[run.band][block * BLOCK_WORDS:(block + 1) * BLOCK_WORDS]
                result = run_band(regs, gains, {run.chan: (context, f0, f1)}, [words],
                                  lanes=LANES)[run.chan]
                for record, rate, lock, dump in zip(result.records, result.rates,
                                                    result.locks, result.dumps):
                    run.records.append((record, rate, block, dump.round, dump.t, lock,
                                        dump.applied))
                context, f0, f1 = list(result.context), result.f0, result.f1
                run.states.append((list(context), f0, f1, run.records[-1][5] if run.records
                                   else False, len(run.records), block))
            run.final = (context, f0, f1, run.records[-1][5] if run.records else False)
        return self

    def check_epochs(self):
        """Record counts of two runs on one channel must not share epoch numbers."""
        seen = {}
        for run in self.runs:
            e0 = run.f1 & 0xFFFF
            numbers = {(e0 + k + 1) & 0xFFFF for k in range(len(run.records))}
            key = (run.band, run.chan)
            if numbers & seen.get(key, set()):
                raise ValueError(f"{self.name}: epoch numbers repeat on band {run.band} "
                                 f"channel {run.chan}")
            seen.setdefault(key, set()).update(numbers | {e0})

    def write(self):
        self.check_epochs()
        folder = OUT / self.name
        folder.mkdir(parents=True, exist_ok=True)
        config = [0] * CONFIG_WORDS
        config[0] = len(self.runs)
        config[1] = self.blocks
        config[2] = self.wrap
        for i, value in enumerate(self.events):
            config[4 + i] = value & M32
        for band in (0, 1):
            r = self.regs[band]
            base = 16 + 8 * band
            config[base:base + 8] = [r.t1, r.o1, r.seed1, r.t2, r.o2, r.length, r.reload1,
                                     self.gains[band]]
        records = []
        states = []
        for i, run in enumerate(self.runs):
            base = 64 + RUN_WORDS * i
            entry = [0] * RUN_WORDS
            entry[0:4] = [run.band, run.chan, run.start, run.stop]
            entry[4] = len(records) // RECORD_WORDS
            entry[5] = len(run.records)
            entry[6] = len(states) // STATE_WORDS if run.keep_states else NONE
            entry[7] = run.f1 & 0xFFFF
            entry[8] = run.records[0][2] if run.records else NONE
            entry[9] = run.records[-1][2] if run.records else NONE
            entry[16:26] = halves(run.context)
            entry[26:28] = [run.f0, run.f1]
            context, f0, f1, lock = run.final
            entry[32:42] = halves(context)
            entry[42:46] = [f0, f1, int(lock), int(bool(run.records))]
            config[base:base + RUN_WORDS] = entry
            for record, rate, block, round_index, t, lock, applied in run.records:
                records += list(record) + [rate & M32, rate >> 32, block, round_index, t,
                                           int(lock), int(applied), 0]
            if run.keep_states:
                for context, f0, f1, lock, count, block in run.states:
                    states += halves(context) + [f0, f1, int(lock), count, block, 0]
        write_hex(folder / "config.hex", config[:64 + RUN_WORDS * len(self.runs)], 8)
        write_hex(folder / "records.hex", records or [0], 8)
        write_hex(folder / "states.hex", states or [0], 8)
        write_hex(folder / "l1.hex", self.words[0], 4)
        write_hex(folder / "l5.hex", self.words[1], 4)
        for name, words in self.extra.items():
            write_hex(folder / name, words, 8)
        closes = sum(len(run.records) for run in self.runs)
        print(f"{self.name}: {self.blocks} blocks, {len(self.runs)} runs, {closes} records")


def halves(context):
    out = []
    for word in context:
        out += [word & M32, word >> 32 & M32]
    return out


def write_hex(path, words, digits):
    path.write_text("".join(f"{w:0{digits}x}\n" for w in words))


# tracking: a GPS L1 C/A or L5 I5 satellite with Doppler on every channel

def tracking_case():
    rng = np.random.default_rng(11)
    blocks = 88
    regs = [gps_ca(1)[0], L5_REGS]
    gains = [pack_gains(1, 0, 2, 1, 0), pack_gains(0, 0, 1, 2, 1)]
    satellites = [[], []]
    for band in (0, 1):
        for prn in range(1, CHANNELS + 1):
            doppler = rng.uniform(-30e3, 30e3)
            if band == 0:
                seed2 = gps_ca(prn)[1]
                fc, fk = doppler_rates(1.023e6, L1_HZ, doppler)
                n = int(rng.integers(1023 - 80, 1023 - 4))
            else:
                seed2 = i5_seed2(prn)
                fc, fk = doppler_rates(10.23e6, L5_HZ, doppler)
                n = int(rng.integers(10230 - 800, 10230 - 40))
            satellites[band].append(Satellite(regs[band], seed2, n, int(rng.integers(0, 2**32)), fk,
                                        fc, int(rng.integers(0, 2**32)), 0.06))
    words = [synthesize(rng, blocks * BLOCK_SAMPLES, satellites[band]) for band in (0, 1)]
    runs = []
    for band in (0, 1):
        for chan in range(CHANNELS):
            e0 = 0xFFFF if chan == 5 else int(rng.integers(0, 0xFFF0))
            w3 = int(rng.integers(0, 2**60)) if chan % 3 == 0 else 0
            w4 = int(rng.integers(0, 2**60)) if chan % 3 == 0 else 0
            runs.append(tracked_run(band, chan, 0, blocks, satellites[band][chan], 0,
                                    int(rng.integers(0, 2**16)) << 16 | e0,
                                    code_error=int(rng.integers(-2**29, 2**29)),
                                    carrier_error=int(rng.integers(-3000, 3000)),
                                    phase_error=int(rng.integers(-2**27, 2**27)),
                                    w3=w3, w4=w4))
    case = Case("tracking", regs, gains, words, runs, events=[blocks - 1, blocks // 2])
    case.simulate()
    for run in case.runs:
        if len(run.records) < 2:
            raise RuntimeError(f"tracking: band {run.band} channel {run.chan} closes "
                               f"{len(run.records)} epochs")
    return case


# boc(1,1): one channel of each band set up a little off the code, which must
# end on it and in lock

BOC_REGS = CodeRegs(t1=0x8E, o1=0x80, seed1=0xFF, t2=0x2D, o2=0x80, length=256, reload1=0)


def code_error(run, satellite):
    """Chips by which a run's final code phase leads the satellite's."""
    context = run.final[0]
    n, pk = unpack_w2(context[2])["n"], context[1] >> 32
    true_n, true_pk = satellite.code_at(run.stop * BLOCK_SAMPLES)
    length = satellite.regs.length
    error = (((n - true_n) << 32) + pk - true_pk) / 2**32
    return (error + length / 2) % length - length / 2


def boc_case():
    rng = np.random.default_rng(20)
    blocks = 45
    gains = pack_gains(7, 7, 0, 7, 6)
    words = []
    runs = []
    satellites = []
    for band, chan in ((0, 3), (1, 12)):
        fk = round(rng.uniform(0.40, 0.45) * 2**32)
        fc = round(rng.uniform(0.001, 0.005) * 2**32)
        satellite = Satellite(BOC_REGS, 0x5A, int(rng.integers(0, 256)),
                              int(rng.integers(0, 2**32)), fk, fc, int(rng.integers(0, 2**32)),
                              1.0, boc=1)
        satellites.append(satellite)
        words.append(synthesize(rng, blocks * BLOCK_SAMPLES, [satellite], noise=0.5,
                                threshold=0.9))
        offset = rng.uniform(0.025, 0.05) * rng.choice((-1, 1))
        runs.append(tracked_run(band, chan, 0, blocks, satellite, 0, 0,
                                code_error=round(offset * 2**32),
                                carrier_error=int(rng.integers(40000, 100000))))
    case = Case("boc", [BOC_REGS, BOC_REGS], [gains, gains], words, runs, events=[blocks - 1])
    case.simulate()
    for run, satellite in zip(case.runs, satellites):
        error = code_error(run, satellite)
        locks = [record[5] for record in run.records[-12:]]
        if abs(error) > 0.1 or not all(locks):
            raise RuntimeError(f"boc: band {run.band} ends {error:+.3f} chip off, in lock in "
                               f"{sum(locks)} of the last 12 epochs")
        print(f"boc: band {run.band} ends {error:+.3f} chip off")
    return case


# power virus: every word inverts the last, BOC and the highest rates, 256 chips

VIRUS_REGS = (
    CodeRegs(t1=0x3802, o1=0x2AAA, seed1=0x1ACE, t2=0x2015, o2=0x1555, length=256, reload1=128),
    CodeRegs(t1=0x2C01, o1=0x3333, seed1=0x2B5D, t2=0x3009, o2=0x0F0F, length=256, reload1=0),
)


def virus_words(first, blocks):
    return [first ^ (0xFFFF if j & 1 else 0) for j in range(blocks * BLOCK_WORDS)]


def virus_case():
    rng = np.random.default_rng(12)
    blocks = 16
    words = [virus_words(0x9C36, blocks), virus_words(0x5AC3, blocks)]
    runs = []
    for band in (0, 1):
        regs = VIRUS_REGS[band]
        for chan in range(CHANNELS):
            fk = 0x7FFAAAAB - 0x1111 * chan
            fc = 0x7FFD5555 - 0x1111 * chan
            n = (chan * 37 + 11 * band) % regs.length
            context = [fc | fk << 32,
                       int(rng.integers(0, 2**32)) | int(rng.integers(0, 2**32)) << 32,
                       make_w2(regs, int(rng.integers(1, 2**14)), n, 1),
                       int(rng.integers(0, 2**60)), int(rng.integers(0, 2**60))]
            e0 = int(rng.integers(0, 0xFF00))
            runs.append(Run(band, chan, 0, blocks, context, int(rng.integers(0, 2**32)),
                            int(rng.integers(0, 2**16)) << 16 | e0))
    case = Case("virus", list(VIRUS_REGS), [0, 0], words, runs, events=[blocks - 1])
    case.simulate()
    for run in case.runs:
        if len(run.records) < blocks - 1:
            raise RuntimeError("virus: a lane misses an epoch in a round")
    return case


# lanes closing in one cycle: both bands see the same samples and setup

SHORT_REGS = CodeRegs(t1=0x3802, o1=0x2000, seed1=0x3FFF, t2=0x2015, o2=0x2000, length=256,
                      reload1=0)


def lockstep_case():
    rng = np.random.default_rng(13)
    blocks = 14
    fk = round(256 * 2**32 / 552)
    n, pk = 200, 0x40000000
    seeds = [int(s) for s in rng.choice(np.arange(1, 2**14), CHANNELS, replace=False)]
    fcs = [int(rng.integers(-2**22, 2**22)) & M32 for _ in range(CHANNELS)]
    pcs = [int(rng.integers(0, 2**32)) for _ in range(CHANNELS)]
    satellites = [Satellite(SHORT_REGS, seeds[c], n, pk, fk, fcs[c], pcs[c], 0.25, c % 2)
            for c in (9 * lane for lane in range(LANES))]
    shared = synthesize(rng, blocks * BLOCK_SAMPLES, satellites)
    words = [shared, list(shared)]
    gains = pack_gains(1, 1, 0, 0, 0)
    runs = []
    for band in (0, 1):
        for chan in (c for c in range(CHANNELS) if c % 8 < 4):
            context = [fcs[chan] | fk << 32, pcs[chan] | pk << 32,
                       make_w2(SHORT_REGS, seeds[chan], n, chan % 2), 0, 0]
            runs.append(Run(band, chan, 0, blocks, context, 0, 0x100 * chan))
    case = Case("spi", [SHORT_REGS, SHORT_REGS], [gains, gains], words, runs,
                events=[blocks - 1])
    case.simulate()
    together = 0
    for block in range(blocks):
        for round_index in range(8):
            times = set()
            lanes = [run for run in case.runs if run.band == 0 and run.chan % 8 == round_index]
            for run in lanes:
                times |= {r[4] for r in run.records if r[2] == block and r[3] == round_index}
            together += len(lanes) == LANES and len(times) == 1 and all(
                any(r[2] == block and r[3] == round_index for r in run.records)
                for run in lanes)
    if together < 20:
        raise RuntimeError(f"spi: only {together} rounds close every lane in one cycle")
    print(f"spi: {together} rounds close every lane in one cycle")
    return case


# host rules: channels started and stopped while others run

HOST_REGS = (
    CodeRegs(t1=gps_ca(1)[0].t1, o1=gps_ca(1)[0].o1, seed1=gps_ca(1)[0].seed1,
             t2=gps_ca(1)[0].t2, o2=gps_ca(1)[0].o2, length=511, reload1=0),
    CodeRegs(t1=L5_REGS.t1, o1=L5_REGS.o1, seed1=L5_REGS.seed1, t2=L5_REGS.t2,
             o2=L5_REGS.o2, length=700, reload1=500),
)


def host_case():
    rng = np.random.default_rng(14)
    blocks = 42
    rates = (round(0.45 * 2**32), round(0.40 * 2**32))
    satellites = [[], []]
    for band in (0, 1):
        for chan in range(CHANNELS):
            regs = HOST_REGS[band]
            seed2 = int(rng.integers(1, 2**10 if band == 0 else 2**13))
            fc = int(rng.integers(-2**23, 2**23))
            satellites[band].append(Satellite(regs, seed2, int(rng.integers(0, regs.length)),
                                        int(rng.integers(0, 2**32)), rates[band], fc,
                                        int(rng.integers(0, 2**32)), 0.12))
    words = [synthesize(rng, blocks * BLOCK_SAMPLES, satellites[band]) for band in (0, 1)]
    gains = [pack_gains(1, 0, 0, 1, 0), pack_gains(2, 1, 1, 0, 0)]
    runs = []

    # l1: channels 0 to 11 start and stop while others run, 1 and 3 run again
    for chan in range(12):
        start = 1 + chan % 4
        stop = start + 7 + chan % 3
        runs.append(tracked_run(0, chan, start, stop, satellites[0][chan], 0, 0x1000 * chan))
    for chan in (1, 3):
        runs.append(tracked_run(0, chan, 30 + chan, blocks - 2, satellites[0][chan], 0,
                                0x1000 * chan + 0x800, code_error=2**30))

    # l5: every other channel from block 0 to the end
    for chan in range(0, CHANNELS, 2):
        runs.append(tracked_run(1, chan, 0, blocks, satellites[1][chan], 0, 0x0400 * chan))
    live = 5
    stopping = 3
    case = Case("host", list(HOST_REGS), gains, words, runs, events=[blocks - 1, live, stopping])
    case.simulate()
    return case


# gps l5 code through the xa cut-short at chip 8,190 on l5, and on l1 a short
# code whose lfsr 1 reloads a few chips after the wrap

EARLY_RELOAD_REGS = replace(SHORT_REGS, reload1=6)


def l5code_case():
    rng = np.random.default_rng(15)
    blocks = 20
    stop = 18
    setups = (
        # chip index, code rate, boc
        (8180, 0x7FFE0000, 0),
        (8186, 2**30 + 1000, 0),
        (8189, 0x7FFFF000, 1),
        (8190, 0x7FF00000, 0),
        (8191, 0x6000_0000, 0),
        (8000, 0x7F000000, 1),
        (9000, 0x7FFE0000, 0),
        (10220, 0x7FFE0000, 0),
        (100, 0x7FFE0000, 0),
        (8170, 2**30 - 777, 0),
    )
    satellites = []
    runs = []
    for chan, (n, fk, boc) in enumerate(setups):
        prn = chan + 1
        satellite = Satellite(L5_REGS, i5_seed2(prn), n, int(rng.integers(0, 2**32)), fk,
                        int(rng.integers(-2**22, 2**22)), int(rng.integers(0, 2**32)), 0.3,
                        boc)
        satellites.append(satellite)
    for chan, satellite in enumerate(satellites):
        runs.append(tracked_run(1, chan * CHANNELS // len(setups), 0, stop, satellite, 0,
                                0x2000 * chan))

    # l1: rates of 1.04 to 1.96 chips a cycle mix one- and two-chip advances
    # through the wrap and the reload just after it, on both lanes
    early = (
        # channel, chip index, code rate
        (1, 240, 0.26),
        (3, 250, 0.375),
        (4, 200, 0.45),
        (6, 120, 0.30),
        (8, 251, 0.30),
        (10, 230, 0.49),
        (13, 252, 0.26),
        (15, 180, 0.375),
    )
    short = []
    for chan, n, rate in early:
        short.append((chan, Satellite(EARLY_RELOAD_REGS, int(rng.integers(1, 2**14)), n,
                                      int(rng.integers(0, 2**32)), round(rate * 2**32),
                                      int(rng.integers(-2**22, 2**22)),
                                      int(rng.integers(0, 2**32)), 0.3)))
    for chan, satellite in short:
        runs.append(tracked_run(0, chan, 0, stop, satellite, 0, 0x4000 + 0x100 * chan))

    words = [synthesize(rng, blocks * BLOCK_SAMPLES, [s for _, s in short]),
             synthesize(rng, blocks * BLOCK_SAMPLES, satellites)]
    gains = pack_gains(0, 0, 0, 0, 0)
    case = Case("l5code", [EARLY_RELOAD_REGS, L5_REGS], [gains, gains], words, runs,
                events=[blocks - 1, stop])
    case.simulate()
    passed = sum(1 for run in case.runs if run.band == 1 and run.records)
    if passed < 8:
        raise RuntimeError("l5code: too few channels close an epoch")
    for run in case.runs:
        if run.band == 0 and len(run.records) < stop // 2:
            raise RuntimeError(f"l5code: l1 channel {run.chan} closes {len(run.records)} epochs")
    return case


# resets: l5 runs throughout, l1 through a capture reset, a tracking reset and
# tracking resets aimed at record writes

RESET_REGS = (
    CodeRegs(t1=0x3802, o1=0x2000, seed1=0x3FFF, t2=0x2015, o2=0x2000, length=256, reload1=77),
    CodeRegs(t1=L5_REGS.t1, o1=L5_REGS.o1, seed1=L5_REGS.seed1, t2=L5_REGS.t2,
             o2=L5_REGS.o2, length=1000, reload1=0),
)

SWEEP_ATTEMPTS = 5
SWEEP_FIRST = 28
SWEEP_STRIDE = 13
SWEEP_ROUND = 5


def resets_case():
    rng = np.random.default_rng(16)
    blocks = 130
    rates = (round(256 * 2**32 / 530), round(0.4 * 2**32))
    satellites = [[], []]
    for band in (0, 1):
        for chan in range(CHANNELS):
            regs = RESET_REGS[band]
            satellites[band].append(Satellite(regs, int(rng.integers(1, 2**13)),
                                        int(rng.integers(0, regs.length)),
                                        int(rng.integers(0, 2**32)), rates[band],
                                        int(rng.integers(-2**22, 2**22)),
                                        int(rng.integers(0, 2**32)), 0.2))
    words = [synthesize(rng, blocks * BLOCK_SAMPLES, satellites[band]) for band in (0, 1)]
    gains = [pack_gains(1, 0, 0, 1, 0), pack_gains(0, 0, 0, 0, 0)]
    runs = []
    capture_block = 4
    resume = 5
    trk_start, trk_block, trk_release = 7, 10, 12
    l5_stop = 122

    # l5 throughout
    for chan in range(0, CHANNELS, 3):
        runs.append(tracked_run(1, chan, 0, l5_stop, satellites[1][chan], 0, 0x100 * chan))

    # l1 up to the capture reset
    for chan in (0, 1, 2) + tuple(8 * lane for lane in range(1, LANES)):
        runs.append(tracked_run(0, chan, 0, capture_block + 1, satellites[0][chan], 0,
                                0x1000 * chan))

    # l1 through the tracking reset, with states after every block
    for chan in (8 * lane + r for r in (3, 4) for lane in range(LANES)):
        runs.append(tracked_run(0, chan, trk_start, trk_block + 1, satellites[0][chan], 0,
                                0x1000 * chan + 0x100, states=True))

    # aimed tracking resets: every lane closes in one cycle of its round, in
    # the start block and in the next
    for attempt in range(SWEEP_ATTEMPTS):
        start = SWEEP_FIRST + SWEEP_STRIDE * attempt
        for lane in range(LANES):
            chan = 8 * lane + SWEEP_ROUND
            satellite = satellites[0][chan]
            n = satellite.regs.length - 1 - 3
            context = [satellite.fc | rates[0] << 32, satellite.pc | 0x30000000 << 32,
                       make_w2(satellite.regs, satellite.seed2, n, lane == 1), 0, 0]
            runs.append(Run(0, chan, start, start + 2, context, 0,
                            0x1000 * chan + 0x200 + 0x10 * attempt))
    case = Case("resets", list(RESET_REGS), gains, words, runs,
                events=[capture_block, resume, trk_start, trk_block, trk_release,
                        SWEEP_FIRST, SWEEP_STRIDE, SWEEP_ATTEMPTS, l5_stop])
    case.simulate()
    for run in case.runs[-LANES * SWEEP_ATTEMPTS:]:
        blocks_closed = [r[2] for r in run.records]
        if blocks_closed != [run.start, run.start + 1]:
            raise RuntimeError(f"resets: sweep run closes in blocks {blocks_closed}")
    return case


# overrun: long epochs on a periodic signal so that the lock flag stays down
# until the next close

def overrun_case():
    rng = np.random.default_rng(17)
    regs = gps_ca(1)[0]
    fk = 2**29
    period = 1023 * 8
    blocks = 17
    stop = 4
    satellites = [[], []]
    for band in (0, 1):
        for chan in range(4):
            prn = 3 + chan + 4 * band
            seed2 = gps_ca(prn)[1]
            n = 1023 - 110 - 10 * chan
            satellites[band].append(Satellite(regs, seed2, n, 0, fk, 0, int(rng.integers(0, 2**32)),
                                        0.5))
    one_period = [synthesize(rng, period, satellites[band]) for band in (0, 1)]
    words = []
    for band in (0, 1):
        count = blocks * BLOCK_WORDS
        words.append([one_period[band][j % (period // 4)] for j in range(count)])
    runs = []
    for band in (0, 1):
        for chan in range(4):
            runs.append(tracked_run(band, 3 * chan, 0, stop, satellites[band][chan], 0,
                                    0x100 * chan))
    case = Case("overrun", [regs, regs], [0, 0], words, runs, events=[3, 4], wrap=period)
    case.simulate()
    for run in case.runs:
        if len(run.records) != 1 or not run.records[0][5]:
            raise RuntimeError("overrun: a channel is not in lock after its first close")
    return case


# short functional check after the memory BIST

def bist_case():
    rng = np.random.default_rng(18)
    blocks = 5
    rate = round(0.49 * 2**32)
    satellites = [[], []]
    for band in (0, 1):
        for chan in range(LANES):
            satellites[band].append(Satellite(SHORT_REGS, int(rng.integers(1, 2**14)),
                                        int(rng.integers(0, 256)), int(rng.integers(0, 2**32)),
                                        rate, int(rng.integers(-2**22, 2**22)),
                                        int(rng.integers(0, 2**32)), 0.3))
    words = [synthesize(rng, blocks * BLOCK_SAMPLES, satellites[band]) for band in (0, 1)]
    runs = []
    for band in (0, 1):
        for lane in range(LANES):
            runs.append(tracked_run(band, 8 * lane + 2, 0, blocks, satellites[band][lane], 0,
                                    0x40 * lane))
    case = Case("bist", [SHORT_REGS, SHORT_REGS], [0, pack_gains(1, 0, 0, 0, 0)], words, runs,
                events=[blocks - 1])
    case.simulate()
    return case


# gain control: windows of set full-scale counts, capture stops at the gains
# of AGC_STOPS, then a second setting

AGC_FIRST = (64, 80, 100)
AGC_SECOND = (256, 300, 400)
AGC_STOPS = (0, 7, 1, 6)


def window_words(rng, counts, window, margin):
    """Words whose windows hold the given full-scale counts, placed away from
    the window edges by margin samples."""
    words = []
    for count in counts:
        samples = [0] * window
        places = list(range(margin, window - margin))
        if count > 2 * len(places):
            raise ValueError("count does not fit the window")
        doubles = max(0, count - len(places))
        singles = count - 2 * doubles
        chosen = rng.permutation(places)[:doubles + singles]
        for k, place in enumerate(chosen):
            if k < doubles:
                samples[place] = 0x5
            else:
                samples[place] = 0x4 if rng.integers(0, 2) else 0x1
        for k in range(window):
            samples[k] |= int(rng.integers(0, 4)) & 0xA
        for k in range(0, window, 4):
            words.append(samples[k] | samples[k + 1] << 4 | samples[k + 2] << 8
                         | samples[k + 3] << 12)
    return words


def agc_case():
    rng = np.random.default_rng(19)
    window, low, high = AGC_FIRST
    hold = 90
    first = [
        [hold, high, high + 1, low, low - 1, hold, 128, 128, 128, 128, 128, 128, hold, hold,
         hold, 0, 0, 0, 0, 0, 0, 0, 0, 0, hold, hold, hold, high + 1, hold, hold, 127, low,
         hold, hold, hold, hold],
        [hold, low - 1, low - 1, low - 1, low - 1, hold, hold, high + 1, high + 1, hold, low,
         high, 0, 128, 0, 128, hold, hold, hold, hold, 5, 120, 101, 101, 101, 101, 101, 101,
         hold, hold, hold, hold],
    ]
    window2, low2, high2 = AGC_SECOND
    hold2 = 350
    second = [
        [hold2, high2, high2 + 1, low2, low2 - 1, hold2, hold2, 448, 448, hold2, hold2],
        [hold2, low2 - 1, 10, 0, hold2, high2 + 1, high2, 420, hold2, hold2, hold2],
    ]
    words = []
    expected = []
    for band in (0, 1):
        part1 = window_words(rng, first[band], window, 0)
        part1 += window_words(rng, [hold] * (-len(part1) % BLOCK_WORDS // (window // 4)),
                              window, 0)
        part2 = window_words(rng, second[band], window2, 16)
        part2 += window_words(rng, [hold2] * (-len(part2) % BLOCK_WORDS // (window2 // 4)),
                              window2, 16)
        words.append([part1, part2])

    # one split block for both bands, holding windows to fill
    split = max(len(w[0]) for w in words) // BLOCK_WORDS + 1
    length = max(len(w[1]) for w in words) // BLOCK_WORDS + 1
    for band in (0, 1):
        part1, part2 = words[band]
        part1 += window_words(rng, [hold] * ((split * BLOCK_WORDS - len(part1)) // (window // 4)),
                              window, 0)
        part2 += window_words(rng, [hold2] * ((length * BLOCK_WORDS - len(part2))
                                              // (window2 // 4)), window2, 16)
        words[band] = part1 + part2
        expected.append((agc_gains(part1, window, low, high),
                         agc_gains(part2, window2, low2, high2, AGC_STOPS[-1])))
    blocks = split + length
    case = Case("agc", [SHORT_REGS, SHORT_REGS], [0, 0], words, [],
                events=[split, blocks] + list(AGC_FIRST) + list(AGC_SECOND) + list(AGC_STOPS))
    # expected gain after each window: index of the closing word, gain
    gains = []
    for band in (0, 1):
        for part, steps in enumerate(expected[band]):
            offset = 0 if part == 0 else split * BLOCK_WORDS
            for index, gain in steps:
                gains.append(band << 28 | part << 24 | (offset + index) << 4 | gain)
    gains.append(NONE)
    case.extra["gains.hex"] = gains
    return case


CASES = {
    "tracking": tracking_case,
    "boc": boc_case,
    "virus": virus_case,
    "spi": lockstep_case,
    "host": host_case,
    "l5code": l5code_case,
    "resets": resets_case,
    "overrun": overrun_case,
    "bist": bist_case,
    "agc": agc_case,
}


def main(argv):
    names = argv[1:] or list(CASES)
    for name in names:
        CASES[name]().write()


if __name__ == "__main__":
    main(sys.argv)
