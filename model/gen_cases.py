#!/usr/bin/env python3
"""Write the tile and top test cases from the bit-exact model."""

import argparse
import math
import sys
from decimal import Decimal, ROUND_HALF_EVEN, localcontext
from fractions import Fraction
from pathlib import Path

import numpy as np

import caprx_model as model

ROOT = Path(__file__).resolve().parent.parent
MASK16 = 0xFFFF

# Far end and line
#
# The far end's shaping filters are the dual of the tile's matched filters
# (Hann-windowed cosine and sine taps at 8 samples per symbol, flat at the
# 6-bit limit), so at every band's symbol points they give only that band's
# own symbol, rotated by -45 degrees. The equalizer then only has the line to
# correct, and the rotation lets both parts of the centre tap carry gain.

CARRIERS = (0.10, 0.25, 0.40)
TRANSMIT_TAPS = 40

# The generator must write the same cases on every machine, so nothing that
# a rounding step can amplify comes from a floating-point library routine
# whose last bit depends on the NumPy, BLAS or CPU build (np.linalg.solve,
# np.convolve and NumPy's vector sin and cos all do). The transmit filters are
# solved in integers and rounded in decimal, and the channel only adds and
# multiplies element by element, which IEEE 754 rounds the same everywhere.
# The noise is NumPy's legacy Gaussian, whose sequence NumPy keeps fixed; it
# calls the C library's log and sqrt.
TRANSMIT_PLACES = 7
TRANSMIT_SCALE = 10 ** TRANSMIT_PLACES

# Every lane carries its three bands at BAND_LEVEL, the symbol unit in the
# filter sum, which gives 17.5 at the filter output, a centre tap near
# 1.3 + 1.3j for the slicer's unit of 32 and a converter rms near 7.8. We keep
# the converter that low because three bands sum to nearly Gaussian peaks and
# every clipped peak can cost a symbol (at 13 LSB rms about 2% of the samples
# clip and the symbol error rate is near 1%, and even at 8.4 LSB rms a few
# symbols in 10^5 are lost).
BAND_LEVEL = 280.0
LEVELS = (BAND_LEVEL,) * model.BANDS


def receive_taps(carrier):
    window = [math.sin(math.pi * (n + 1) / 17) ** 2 for n in range(model.MF_TAPS)]
    phase = [2 * math.pi * carrier * (n - 7.5) for n in range(model.MF_TAPS)]
    pair = ([w * math.cos(p) for w, p in zip(window, phase)],
            [w * math.sin(p) for w, p in zip(window, phase)])
    scale = 1.5 * 31 / max(abs(v) for part in pair for v in part)
    return tuple(tuple(min(31, max(-32, round(v * scale))) for v in part) for part in pair)


def solve_exact(gram, right):
    """Solve gram @ x = right for integer matrices, exactly, by fraction-free elimination."""
    size = len(gram)
    rows = [list(gram[r]) + [right[r]] for r in range(size)]
    previous = 1
    for k in range(size):
        pivot = next(r for r in range(k, size) if rows[r][k] != 0)
        rows[k], rows[pivot] = rows[pivot], rows[k]
        for r in range(k + 1, size):
            rows[r] = [(rows[k][k] * rows[r][c] - rows[r][k] * rows[k][c]) // previous
                       if c > k else 0 for c in range(size + 1)]
        previous = rows[k][k]
    solution = [None] * size
    for r in reversed(range(size)):
        total = Fraction(rows[r][size])
        for c in range(r + 1, size):
            total -= rows[r][c] * solution[c]
        solution[r] = total / rows[r][r]
    return solution


def transmit_filters(receive):
    """Shaping filters that are orthogonal to the receive filter bank at the symbol points.

    Each filter is the least-squares solution, with a 1e-9 ridge, for targets of
    0 and of the rotated unit symbol, whose parts are +-1/sqrt(2). It is solved
    exactly for targets of 0 and +-1 with the ridge as 1 / 10^9, scaled by
    1/sqrt(2) in 50-digit decimal and rounded to TRANSMIT_PLACES places. Filters
    are returned as integers in units of 10^-TRANSMIT_PLACES.
    """
    span = TRANSMIT_TAPS + model.MF_TAPS - 1
    best = None
    with localcontext() as context:
        context.prec = 50
        half_root = Decimal(2).sqrt() / 2
        quantum = Decimal(1).scaleb(-TRANSMIT_PLACES)
        for peak in range(7, span, 8):
            lags = range(peak % 8, span, 8)
            filters = []
            residual = Decimal(0)
            for band in range(model.BANDS):
                # The rotated unit symbol (1 - 1j)/sqrt(2) times part 1 or 1j,
                # as signs of the I and Q targets.
                for want in ((1, -1), (1, 1)):
                    rows = []
                    signs = []
                    for other, (taps_i, taps_q) in enumerate(receive):
                        for lag in lags:
                            hit = other == band and lag == peak
                            for taps, sign in ((taps_i, want[0]), (taps_q, want[1])):
                                rows.append([taps[lag - k] if 0 <= lag - k < model.MF_TAPS else 0
                                             for k in range(TRANSMIT_TAPS)])
                                signs.append(sign if hit else 0)
                    columns = list(zip(*rows))
                    gram = [[10 ** 9 * sum(a * b for a, b in zip(columns[i], columns[j]))
                             + (1 if i == j else 0) for j in range(TRANSMIT_TAPS)]
                            for i in range(TRANSMIT_TAPS)]
                    right = [10 ** 9 * sum(a * s for a, s in zip(columns[i], signs))
                             for i in range(TRANSMIT_TAPS)]
                    units = []
                    for value in solve_exact(gram, right):
                        scaled = Decimal(value.numerator) / Decimal(value.denominator) * half_root
                        units.append(int(scaled.quantize(quantum, rounding=ROUND_HALF_EVEN).scaleb(TRANSMIT_PLACES)))
                    for row, sign in zip(rows, signs):
                        reached = Decimal(sum(a * u for a, u in zip(row, units))).scaleb(-TRANSMIT_PLACES)
                        residual = max(residual, abs(reached - sign * half_root))
                    filters.append(units)
            power = sum(u * u for f in filters for u in f)
            if residual < Decimal("1e-3") and (best is None or power < best[0]):
                best = (power, peak, filters)
    return best[1], [np.array(f, dtype=np.int64) for f in best[2]]


def convolve(signal, kernel):
    """Full convolution in a fixed order of element-wise operations."""
    out = np.zeros(len(signal) + len(kernel) - 1, dtype=np.result_type(signal, np.asarray(kernel)))
    for k, tap in enumerate(kernel):
        out[k:k + len(signal)] += tap * signal
    return out


RECEIVE = [receive_taps(carrier) for carrier in CARRIERS]
PEAK, TRANSMIT = transmit_filters(RECEIVE)


class SymbolStream:
    """Far-end symbol codes of one band, indexed from a first (negative) symbol."""

    def __init__(self, codes, first):
        self.codes = np.asarray(codes, dtype=np.int64)
        self.first = first

    def __getitem__(self, index):
        return self.codes[np.asarray(index) - self.first]

    @classmethod
    def prbs(cls, state, first, count):
        return cls(model.prbs_symbols(state, count)[1], first)

    @classmethod
    def random(cls, seed, first, count):
        return cls(np.random.RandomState(seed).randint(0, 16, count), first)


LEVEL_OF_CODE = np.array([-3, -1, 3, 1])


def code_levels(codes):
    return LEVEL_OF_CODE[codes >> 2 & 3], LEVEL_OF_CODE[codes & 3]


class Lane:
    """One lane: three bands from the far end, the line, and the converter."""

    def __init__(self, levels, delays, line=(1.0,), line_delay=0, gain=1.0, noise=0.3, seed=1):
        self.levels = levels
        self.delays = delays
        self.line = np.array(line)
        self.line_delay = line_delay
        self.gain = gain
        self.noise = noise
        self.seed = seed

    def vectors(self, streams, cycles):
        """Vector c carries symbol c - delay of each band at the centre tap."""
        samples = cycles * model.SAMPLES
        margin = 256
        total = samples + 2 * margin
        signal = np.zeros(total)
        centre = 7 - 4 * model.CENTRE_TAP
        for band, stream in enumerate(streams):
            if self.levels[band] == 0:
                continue
            offset = 8 * self.delays[band] + centre - PEAK - self.line_delay
            symbols = np.arange((-margin - offset) // 8 - 1, (samples + margin - offset) // 8 + 1)
            level_i, level_q = code_levels(stream[symbols])
            position = 8 * symbols + offset + margin
            keep = (position >= 0) & (position < total)
            pulses_i = np.zeros(total, dtype=np.int64)
            pulses_q = np.zeros(total, dtype=np.int64)
            pulses_i[position[keep]] = level_i[keep]
            pulses_q[position[keep]] = level_q[keep]
            # Exact in integers, in units of 10^-TRANSMIT_PLACES
            shaped = convolve(pulses_i, TRANSMIT[2 * band]) + convolve(pulses_q, TRANSMIT[2 * band + 1])
            signal += self.levels[band] * (shaped[:total] / TRANSMIT_SCALE)
        received = self.gain * convolve(signal, self.line)[margin:margin + samples]
        received += self.noise * np.random.RandomState(self.seed).randn(samples)
        self.clipped = float(np.mean(np.abs(received) > 31.5))
        self.rms = float(np.std(received))
        quantized = np.clip(np.floor(received + 0.5), -32, 31).astype(np.int64)
        return [tuple(int(v) for v in row) for row in quantized.reshape(cycles, model.SAMPLES)]


def lane_delays(band, delay):
    # The far end trains every band with the same PRBS. Offsetting the bands
    # by several symbols keeps the three copies from adding up in phase and
    # clipping the converter.
    return [delay + 5 * ((b - band) % model.BANDS) for b in range(model.BANDS)]


# Register writes and reads

def mf_writes(band):
    taps_i, taps_q = RECEIVE[band]
    return ([(model.MF_TAP_I + k, v & MASK16) for k, v in enumerate(taps_i)]
            + [(model.MF_TAP_Q + k, v & MASK16) for k, v in enumerate(taps_q)])


def tap_writes(taps_i, taps_q, skip_reset=False):
    writes = []
    for k in range(model.EQ_TAPS):
        reset_i = model.UNIT_TAP if k == model.CENTRE_TAP else 0
        if not (skip_reset and taps_i[k] == reset_i):
            writes.append((model.EQ_TAP + 2 * k, taps_i[k] & MASK16))
        if not (skip_reset and taps_q[k] == 0):
            writes.append((model.EQ_TAP + 2 * k + 1, taps_q[k] & MASK16))
    return writes


def control(freeze=0, decision=0, step=4):
    return freeze | decision << 1 | step << 4


def write(address, data):
    return (1, address, data & MASK16)


def read(address):
    return (0, address, 0)


# Figures of a run

def mse_db(errors):
    errors = np.asarray(errors, dtype=float)
    if len(errors) == 0:
        return float("nan")
    return float(10 * np.log10(np.mean(errors[:, 0] ** 2 + errors[:, 1] ** 2) / 32 ** 2))


# Tile cases

class TileBench:
    """Builds a tile stimulus cycle by cycle and runs the model beside it."""

    def __init__(self, vectors=None, references=None):
        self.tile = model.Tile()
        self.vectors = vectors
        self.references = references
        self.lines = []
        self.expect = []
        self.valid = []
        self.error_valid = []

    @property
    def now(self):
        return len(self.lines)

    def cycle(self, pipe_en=0, rst_n=1, access=None, samples=None, ref=None, select=1):
        n = self.now
        if samples is None:
            samples = self.vectors[n] if self.vectors is not None else model.ZERO_VECTOR
        if ref is None:
            ref = int(self.references[n]) if self.references is not None else 0
        line = model.TileInput(rst_n=rst_n, pipe_en=pipe_en, samples=samples, ref_sym=ref)
        if access is not None:
            line.cfg_sel = select
            line.cfg_we, line.cfg_addr, line.cfg_wdata = access
        self.lines.append(line)
        self.tile.step(line.rst_n, line.pipe_en, line.cfg_sel, line.cfg_we, line.samples,
                       line.ref_sym, line.cfg_addr, line.cfg_wdata)
        self.expect.append(model.expect_word(self.tile))
        if self.tile.dec_valid:
            self.valid.append((n, self.tile.dec_sym, self.tile.err_i, self.tile.err_q))
            self.error_valid.append(self.tile.err_valid)

    def reset(self, cycles, pipe_en=0, settle=True):
        for _ in range(cycles):
            self.cycle(pipe_en=pipe_en, rst_n=0)
        # The reset boundary register still clears the tile at the edge after
        # rst_n rises, so an access in that cycle is dropped.
        if settle:
            self.cycle()

    def run(self, cycles, pipe_en=1):
        for _ in range(cycles):
            self.cycle(pipe_en=pipe_en)

    def access(self, accesses, pipe_en=0):
        for item in accesses:
            self.cycle(pipe_en=pipe_en, access=item)

    def configure(self, writes, pipe_en=0):
        self.access([write(a, d) for a, d in writes], pipe_en)

    def decisions(self):
        return len(self.valid)


def decided_vectors(lines):
    """The cycle and the whole flag of each decided vector, in decision order, from the stimulus alone.

    Line n is sampled at edge n+1, which clears the tile when rst_n was 0 in
    line n-1. A vector is whole when the two edges before the one that took
    it into S0 were enabled edges of the same reset period. Its decision
    leaves 9 enabled edges later, so each reset drops the last 9 vectors of
    its period.
    """
    decided = []
    period = []
    enabled = []
    for n, line in enumerate(lines):
        if n > 0 and not lines[n - 1].rst_n:
            decided += period[:max(len(period) - model.FILL_DEPTH, 0)]
            period = []
            enabled = []
            continue
        enabled.append(bool(line.pipe_en))
        if line.pipe_en:
            period.append((n, len(enabled) >= 3 and enabled[-2] and enabled[-3]))
    return decided + period[:max(len(period) - model.FILL_DEPTH, 0)]


def vector_cycles(bench):
    """The cycle in which each decided vector was on smp_data, in decision order."""
    return [n for n, _ in decided_vectors(bench.lines)]


def clean_decisions(valid_cycles):
    """Indices of the decisions whose vector and its four predecessors came in consecutive cycles.

    After a stall the history and the window join vectors that were not
    adjacent on the line, so the next few outputs are filtered badly whatever
    the taps are. We leave those out of the figures.
    """
    return [index for index, n in enumerate(valid_cycles)
            if index >= 4 and all(valid_cycles[index - k] == n - k for k in range(1, 5))]


def clean_rows(bench):
    taken = vector_cycles(bench)
    return [(bench.valid[index][0], taken[index], bench.valid[index][1], bench.valid[index][2:])
            for index in clean_decisions(taken) if index < len(bench.valid)]


def symbol_errors(rows, stream, delay):
    return sum(int(sym != stream[vector - delay]) for _, vector, sym, _ in rows)


def training_figures(bench, stream, delay, switch_cycle):
    """MSE at the start, at the end of training and decision-directed, and the decision-directed symbol errors."""
    rows = clean_rows(bench)
    before = [e for _, _, _, e in rows[:256]]
    training = [e for cycle, _, _, e in rows if cycle < switch_cycle][-512:]
    directed = [row for row in rows if row[0] > switch_cycle + 16]
    errors = symbol_errors(directed, stream, delay)
    return (mse_db(before), mse_db(training), mse_db([e for *_, e in directed]), errors, len(directed))


class TileCase:
    def __init__(self, name, bench, note=""):
        self.name = name
        self.bench = bench
        self.note = note
        # The model's err_valid must follow the gap rule worked from the stimulus
        whole = [flag for _, flag in decided_vectors(bench.lines)]
        seen = [bool(flag) for flag in bench.error_valid]
        if whole != seen:
            first = next((k for k, (a, b) in enumerate(zip(whole, seen)) if a != b), min(len(whole), len(seen)))
            raise AssertionError(f"tile_{name}: err_valid of decision {first} differs from the gap rule")

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        bench = self.bench
        (folder / "length.hex").write_text(f"{len(bench.lines):08x}\n")
        (folder / "stim.hex").write_text("".join(f"{line.word():020x}\n" for line in bench.lines))
        (folder / "expect.hex").write_text("".join(f"{word:010x}\n" for word in bench.expect))


def prbs_references(state, count):
    return model.prbs_symbols(state, count)[1]


def training_lane(band, cycles, state, seed, line, line_delay, delay):
    stream = SymbolStream.prbs(state, -64, cycles + 128)
    lane = Lane(LEVELS, lane_delays(band, delay), line, line_delay, seed=seed)
    streams = [stream] * model.BANDS
    return lane.vectors(streams, cycles), stream, lane


def trained_taps(band, vectors, stream, delay, cycles, step=3):
    """Train a tile offline on a lane and return its taps, for preloading."""
    bench = TileBench(vectors, [int(stream[m]) for m in range(cycles)])
    bench.reset(2)
    bench.configure(mf_writes(band) + [(model.REF_DELAY, delay - 1), (model.CONTROL, control(step=step))])
    bench.run(cycles - bench.now)
    return list(bench.tile.taps_i), list(bench.tile.taps_q)


def tile_workload():
    band = 1
    cycles = 2600
    delay = 6
    line = (-0.12, 1.0, 0.12)
    train_vectors, train_stream, _ = training_lane(band, 6000, 0x2A5F, 11, line, 1, delay)
    taps_i, taps_q = trained_taps(band, train_vectors, train_stream, delay, 6000)

    streams = [SymbolStream.random(100 + b, -64, cycles + 128) for b in range(model.BANDS)]
    lane = Lane(LEVELS, lane_delays(band, delay), line, 1, seed=12)
    vectors = lane.vectors(streams, cycles)
    references = prbs_references(0x0001, cycles)

    bench = TileBench(vectors, references)
    bench.reset(4)
    bench.configure(mf_writes(band) + tap_writes(taps_i, taps_q)
                    + [(model.REF_DELAY, delay - 1), (model.CONTROL, control(decision=1, step=4))])
    bench.run(2)
    bench.run(2200)
    bench.run(cycles - bench.now, pipe_en=0)
    rows = clean_rows(bench)
    errors = symbol_errors(rows, streams[band], delay)
    start = mse_db([e for *_, e in rows[:256]])
    directed = mse_db([e for *_, e in rows])
    note = (f"MSE {start:.1f} dB at start, {directed:.1f} dB decision-directed, "
            f"symbol errors {errors}/{len(rows)}, converter rms {lane.rms:.1f}")
    return TileCase("workload", bench, note)


def tile_train():
    band = 0
    cycles = 8200
    delay = 4
    line = (0.1, 1.0, -0.15)
    vectors, stream, lane = training_lane(band, cycles, 0x5B3C, 21, line, 1, delay)
    references = [int(stream[m]) for m in range(cycles)]

    bench = TileBench(vectors, references)
    bench.reset(3)
    bench.configure(mf_writes(band) + [(model.REF_DELAY, delay - 1), (model.CONTROL, control(step=3))])
    bench.access([read(model.CONTROL), read(model.REF_DELAY), read(model.PARAMS)])
    bench.run(40)

    # Training, with reads of the adapting taps
    for k in range(12):
        bench.run(400)
        tap = k % model.EQ_TAPS
        bench.access([read(model.EQ_TAP + 2 * tap), read(model.EQ_TAP + 2 * tap + 1)], pipe_en=1)

    # Switch to decision-directed operation in traffic
    switch = bench.now
    bench.access([write(model.CONTROL, control(decision=1, step=4)), read(model.CONTROL)], pipe_en=1)
    for k in range(6):
        bench.run(400)
        tap = (k + 2) % model.EQ_TAPS
        bench.access([read(model.EQ_TAP + 2 * tap), read(model.EQ_TAP + 2 * tap + 1)], pipe_en=1)
    bench.run(60)

    # Freeze and read a consistent set of taps
    bench.access([write(model.CONTROL, control(freeze=1, decision=1, step=4))], pipe_en=1)
    bench.run(4)
    bench.access([read(model.EQ_TAP + k) for k in range(2 * model.EQ_TAPS)], pipe_en=1)
    bench.run(cycles - bench.now, pipe_en=0)

    before, training, directed, errors, total = training_figures(bench, stream, delay, switch)
    note = (f"MSE {before:.1f} dB at start, {training:.1f} dB after training, {directed:.1f} dB "
            f"decision-directed, symbol errors {errors}/{total}, converter rms {lane.rms:.1f}")
    return TileCase("train", bench, note)


def tile_stalls():
    band = 2
    cycles = 9000
    delay = 9
    line = (-0.1, 1.0, 0.1, -0.05)
    vectors, stream, lane = training_lane(band, cycles, 0x1F0D, 31, line, 1, delay)
    references = [int(stream[m]) for m in range(cycles)]

    bench = TileBench(vectors, references)
    bench.reset(3)
    bench.configure(mf_writes(band) + [(model.REF_DELAY, delay - 1), (model.CONTROL, control(step=3))])
    bench.run(200)

    def stall_patterns(rounds):
        for k in range(rounds):
            # One-cycle stalls
            for _ in range(8):
                bench.run(23)
                bench.run(1, pipe_en=0)
            # A long stall with accesses in it
            bench.run(57)
            bench.run(3, pipe_en=0)
            tap = k % model.EQ_TAPS
            bench.access([read(model.EQ_TAP + 2 * tap), read(model.EQ_TAP + 2 * tap + 1),
                          read(model.CONTROL), write(model.REF_DELAY, delay - 1), read(model.REF_DELAY)])
            bench.run(32, pipe_en=0)
            # Every other cycle, then two valid and three stalled. The history and
            # the window span every gap, so these vectors are filtered badly and
            # we keep the runs short to let training go on.
            for _ in range(30):
                bench.run(1)
                bench.run(1, pipe_en=0)
            for _ in range(8):
                bench.run(2)
                bench.run(3, pipe_en=0)
            bench.run(400)

    stall_patterns(7)

    # Switch to decision-directed operation in a stall
    bench.run(2, pipe_en=0)
    switch = bench.now
    bench.access([write(model.CONTROL, control(decision=1, step=4)), read(model.CONTROL)])
    bench.run(2, pipe_en=0)
    stall_patterns(2)
    bench.run(cycles - bench.now - 20)
    bench.run(20, pipe_en=0)

    before, training, directed, errors, total = training_figures(bench, stream, delay, switch)
    note = (f"MSE {before:.1f} dB at start, {training:.1f} dB after training, {directed:.1f} dB "
            f"decision-directed, symbol errors {errors}/{total}, converter rms {lane.rms:.1f}")
    return TileCase("stalls", bench, note)


def all_addresses():
    return list(range(0x00, 0x33)) + [0x33, 0x3F, 0x40, 0x7F, 0x80, 0xC3, 0xFF]


def config_values(seed):
    rng = np.random.RandomState(seed)
    values = {}
    for k in range(16):
        values[model.MF_TAP_I + k] = int(rng.randint(0, 1 << 16))
        values[model.MF_TAP_Q + k] = int(rng.randint(0, 1 << 16))
    for k in range(2 * model.EQ_TAPS):
        values[model.EQ_TAP + k] = int(rng.randint(0, 1 << 16))
    values[model.CONTROL] = int(rng.randint(0, 1 << 16)) | 1
    values[model.REF_DELAY] = int(rng.randint(0, 1 << 16))
    values[model.PARAMS] = int(rng.randint(0, 1 << 16))
    for address in (0x2A, 0x2F, 0x33, 0x40, 0xFF):
        if address >= model.EQ_TAP + 2 * model.EQ_TAPS:
            values[address] = int(rng.randint(0, 1 << 16))
    return values


def tile_config():
    band = 1
    cycles = 1900
    delay = 5
    vectors, stream, _ = training_lane(band, cycles, 0x3C71, 41, (1.0,), 0, delay)
    references = [int(stream[m]) for m in range(cycles)]
    bench = TileBench(vectors, references)
    bench.reset(2)

    # Reset values, every address back to back
    bench.access([read(a) for a in all_addresses()])

    # Every register written and read back with pipe_en low
    values = config_values(51)
    bench.access([write(a, d) for a, d in values.items()])
    bench.access([read(a) for a in all_addresses()])

    # Extreme values and sign extension
    extremes = [(model.MF_TAP_I, 0x0020), (model.MF_TAP_I + 1, 0x001F), (model.MF_TAP_Q + 15, 0xFFE0),
                (model.EQ_TAP, 0x2000), (model.EQ_TAP + 1, 0x1FFF), (model.EQ_TAP + 2, 0xC000),
                (model.CONTROL, 0xFF8E), (model.REF_DELAY, 0xFFFF)]
    for address, data in extremes:
        bench.access([write(address, data), read(address)])

    # Write then read of the same address in the next cycle, and a deselected access
    bench.access([write(model.REF_DELAY, 0x0011), read(model.REF_DELAY), write(model.REF_DELAY, 0x0003),
                  read(model.REF_DELAY), read(model.REF_DELAY)])
    bench.cycle(access=write(model.REF_DELAY, 0x001C), select=0)
    bench.cycle(access=read(model.CONTROL), select=0)
    bench.access([read(model.REF_DELAY)])
    bench.cycle()
    bench.cycle()

    # Again with pipe_en toggling and the taps frozen
    bench.configure(mf_writes(band) + [(model.REF_DELAY, delay - 1), (model.CONTROL, control(freeze=1, step=3))])
    values = config_values(52)
    values[model.CONTROL] = control(freeze=1, step=5)
    values.update(dict(mf_writes(band)))
    values[model.REF_DELAY] = delay - 1
    def toggling():
        return (1, 1, 0)[bench.now % 3]

    for address, data in values.items():
        bench.cycle(pipe_en=toggling(), access=write(address, data))
        bench.cycle(pipe_en=toggling(), access=read(address))
    for address in all_addresses():
        bench.cycle(pipe_en=toggling(), access=read(address))
    bench.run(12, pipe_en=0)

    # Back to a working tile and adapting taps
    bench.configure(tap_writes([0] * model.CENTRE_TAP + [model.UNIT_TAP] + [0] * model.CENTRE_TAP,
                               [0] * model.EQ_TAPS)
                    + [(model.CONTROL, control(step=2))])
    bench.run(300)

    # A tap write at an enabled edge where both parts update: the written part
    # wins and the other part takes the update
    target = model.CENTRE_TAP
    for part in (0, 1):
        address = model.EQ_TAP + 2 * target + part
        written = 0x0123 if part == 0 else 0x3E00
        bench.cycle(pipe_en=1, access=write(address, written))
        bench.cycle(pipe_en=1)
        before, updated = bench.tile.last_update
        wrote = model.to_signed(written, 14)
        now = (bench.tile.taps_i[target], bench.tile.taps_q[target])
        other = 1 - part
        assert now[part] == wrote
        assert updated[part][target] not in (before[part][target], wrote)
        assert now[other] == updated[other][target] != before[other][target]
        bench.cycle(pipe_en=1, access=read(address))
        bench.cycle(pipe_en=1, access=read(address ^ 1))
        bench.run(40)

    # A tap write at an edge that is not enabled
    bench.cycle(pipe_en=1, access=write(model.EQ_TAP + 2, 0x0456))
    bench.cycle(pipe_en=0)
    assert bench.tile.last_update is None and bench.tile.taps_i[1] == 0x0456
    bench.cycle(pipe_en=0, access=read(model.EQ_TAP + 2))
    bench.cycle(pipe_en=1, access=read(model.EQ_TAP + 2))
    bench.cycle(pipe_en=1, access=read(model.EQ_TAP + 2))
    bench.run(60)

    # Writes that act at once in traffic: reference delay and step
    bench.access([write(model.REF_DELAY, delay + 2), write(model.CONTROL, control(step=7))], pipe_en=1)
    bench.run(80)
    bench.access([write(model.REF_DELAY, delay - 1), write(model.CONTROL, control(step=0))], pipe_en=1)
    bench.run(40)
    bench.access([write(model.CONTROL, control(freeze=1, step=0))], pipe_en=1)
    bench.run(4)
    bench.access([read(model.EQ_TAP + k) for k in range(2 * model.EQ_TAPS)], pipe_en=1)
    bench.run(cycles - bench.now, pipe_en=0)
    return TileCase("config", bench)


def tile_reset():
    band = 1
    cycles = 3600
    delay = 7
    vectors, stream, _ = training_lane(band, cycles, 0x0F0F, 61, (0.08, 1.0, -0.08), 1, delay)
    references = [int(stream[m]) for m in range(cycles)]
    bench = TileBench(vectors, references)
    setup = mf_writes(band) + [(model.REF_DELAY, delay - 1), (model.CONTROL, control(step=3))]

    bench.reset(2)
    bench.configure(setup)
    bench.run(700)

    # One cycle of reset in traffic, with accesses on both sides of its end
    bench.cycle(pipe_en=1, access=write(model.CONTROL, control(step=6)))
    bench.reset(1, pipe_en=1, settle=False)
    bench.cycle(pipe_en=1, access=write(model.REF_DELAY, 0x15))
    bench.cycle(pipe_en=1, access=read(model.CONTROL))
    bench.cycle(pipe_en=1, access=read(model.REF_DELAY))
    bench.run(20)
    bench.configure(setup, pipe_en=1)
    bench.run(500)

    # Sixteen cycles of reset in traffic, a read in flight at its start
    bench.access([read(model.EQ_TAP + 2 * model.CENTRE_TAP)], pipe_en=1)
    bench.reset(16, pipe_en=1, settle=False)
    bench.cycle(pipe_en=1, access=read(model.EQ_TAP + 2 * model.CENTRE_TAP))
    bench.cycle(pipe_en=1, access=read(model.CONTROL))
    bench.run(12)
    bench.configure(setup)
    bench.run(500)

    # Reset with pipe_en held low, traffic resuming later
    bench.run(10, pipe_en=0)
    bench.cycle(pipe_en=0, access=write(model.EQ_TAP, 0x0777))
    bench.reset(16, pipe_en=0, settle=False)
    bench.cycle(pipe_en=0, access=read(model.EQ_TAP))
    bench.cycle(pipe_en=0, access=read(model.CONTROL))
    bench.configure(setup)
    bench.run(30, pipe_en=0)
    bench.run(400)

    # Updates from the cleared window at step 0, where every bit of it counts
    bench.reset(2)
    bench.configure([(model.CONTROL, control(step=0))])
    bench.run(14)
    bench.access([read(model.EQ_TAP + part) for part in range(2 * model.EQ_TAPS)])
    bench.configure(setup)
    bench.run(200)

    # A short reset during a stall pattern
    for _ in range(20):
        bench.run(1)
        bench.run(1, pipe_en=0)
    bench.reset(3, pipe_en=1, settle=False)
    bench.cycle(pipe_en=0, access=read(model.PARAMS))
    bench.cycle(pipe_en=1, access=read(model.PARAMS))
    bench.configure(setup, pipe_en=1)
    bench.run(cycles - bench.now - 10)
    bench.run(10, pipe_en=0)
    return TileCase("reset", bench)


def constant(value):
    return (value,) * model.SAMPLES


def tile_saturation():
    bench = TileBench()
    bench.reset(2)

    def filters(taps_i, taps_q):
        bench.configure([(model.MF_TAP_I + k, v & MASK16) for k, v in enumerate(taps_i)]
                        + [(model.MF_TAP_Q + k, v & MASK16) for k, v in enumerate(taps_q)])

    def hold(value, cycles, ref=0, pipe_en=1):
        for _ in range(cycles):
            bench.cycle(pipe_en=pipe_en, samples=constant(value), ref=ref)

    # Filter outputs through a unit centre tap, errors against the decisions
    bench.configure([(model.CONTROL, control(freeze=1, decision=1))])
    filters([31] * 16, [-32] * 16)
    hold(-32, 16)
    hold(31, 16)
    hold(0, 4)
    cases = [
        ([-32] * 7 + [-31] + [0] * 8, [1] + [0] * 15, -8),          # 2040 gives 127, -8 gives 0
        ([-32] * 7 + [-29] + [0] * 8, [0] * 15 + [-1], -8),         # 2024 gives 127, 8 gives 1
        ([-32] * 7 + [-28] + [0] * 8, [-1] * 16, -8),               # 2016 gives 126, 128 gives 8
        ([31] * 8 + [9] + [0] * 7, [31] * 8 + [11] + [0] * 7, -8),  # -2056 gives -128, -2072 gives -129
        ([-5, -4] + [0] * 14, [-4, -4] + [0] * 14, 1),              # -9 gives -1, -8 gives 0
        ([31] * 16, [-31] * 16, 31),                                # 15376 and -15376
        ([-17] * 16, [17] * 16, 31),                                # -8432 and 8432
        ([-4] * 16, [4] * 16, 17),                                  # -1088 gives -68, 1088 gives 68
    ]
    for taps_i, taps_q, value in cases:
        filters(taps_i, taps_q)
        hold(value, 14)
        hold(0, 2, pipe_en=0)

    # Equalizer corner cases: every product rounded on its own
    filters([1] * 16, [1] * 16)
    bench.configure(tap_writes([1024] * model.EQ_TAPS, [-1024] * model.EQ_TAPS))
    hold(1, 14)
    filters([31] * 16, [31] * 16)
    corner_i = [-8192, 8191] + [0] * (model.EQ_TAPS - 2)
    corner_q = [8191, -8000] + [0] * (model.EQ_TAPS - 2)
    bench.configure(tap_writes(corner_i, corner_q))
    hold(-32, 14)
    bench.configure(tap_writes([-8192] * model.EQ_TAPS, [8191] * model.EQ_TAPS))
    hold(-32, 14)
    bench.configure(tap_writes([8191] * model.EQ_TAPS, [-8192] * model.EQ_TAPS))
    hold(-32, 14)
    hold(31, 14)
    bench.access([read(model.EQ_TAP + k) for k in range(2 * model.EQ_TAPS)])

    # Taps driven into both limits by the reference and held there. A filter
    # output of 9 keeps the equalizer output below 96 even with every tap at
    # its limit, so the error never changes sign.
    filters([9] * 16, [0] * 16)
    bench.configure(tap_writes([0] * model.EQ_TAPS, [0] * model.EQ_TAPS))
    bench.configure([(model.CONTROL, control(step=0))])
    toward_high = model.symbol_code(3, -3)
    toward_low = model.symbol_code(-3, 3)
    for _ in range(14):
        hold(1, 95, ref=toward_high)
        bench.access([read(model.EQ_TAP), read(model.EQ_TAP + 1)], pipe_en=1)
    assert all(v == 8191 for v in bench.tile.taps_i) and all(v == -8192 for v in bench.tile.taps_q)
    for _ in range(20):
        hold(1, 95, ref=toward_low)
        bench.access([read(model.EQ_TAP + 2), read(model.EQ_TAP + 3)], pipe_en=1)
    assert all(v == -8192 for v in bench.tile.taps_i) and all(v == 8191 for v in bench.tile.taps_q)

    # Step 7: negative samples move the taps by one, positive ones not at all
    bench.configure([(model.CONTROL, control(step=7))])
    hold(-1, 60, ref=toward_high)
    hold(-1, 60, ref=toward_low)
    hold(1, 60, ref=toward_low)
    bench.access([read(model.EQ_TAP + k) for k in range(2 * model.EQ_TAPS)])
    bench.configure([(model.CONTROL, control(freeze=1, decision=1))])
    hold(0, 20, pipe_en=0)
    return TileCase("saturation", bench)


def tile_random():
    rng = np.random.RandomState(71)
    cycles = 6000
    band = 2
    vectors, stream, _ = training_lane(band, cycles, 0x7ACE, 81, (0.05, 1.0, -0.1), 1, 6)
    bench = TileBench()
    bench.reset(1 + rng.randint(4))
    addresses = all_addresses()
    mode = 0
    while bench.now < cycles - 40:
        if rng.rand() < 0.01:
            mode = rng.randint(3)
        density = (0.95, 0.5, 0.15)[mode]
        pipe_en = int(rng.rand() < density)
        rst_n = 0 if rng.rand() < 0.003 else 1
        if rst_n == 0:
            bench.reset(1 + rng.randint(20), pipe_en=pipe_en, settle=False)
            continue
        if rng.rand() < 0.25:
            samples = tuple(int(v) for v in rng.randint(-32, 32, model.SAMPLES))
        else:
            samples = vectors[bench.now]
        ref = int(rng.randint(16)) if rng.rand() < 0.5 else int(stream[bench.now])
        access = None
        if rng.rand() < 0.2:
            address = int(addresses[rng.randint(len(addresses))])
            if rng.rand() < 0.5:
                data = int(rng.randint(1 << 16))
                if address == model.CONTROL and rng.rand() < 0.7:
                    data &= ~1
                access = write(address, data)
            else:
                access = read(address)
        bench.cycle(pipe_en=pipe_en, access=access, samples=samples, ref=ref)
    bench.run(cycles - bench.now, pipe_en=0)
    return TileCase("random", bench)


def tile_gaps():
    band = 0
    cycles = 10000
    delay = 8
    line = (0.12, 1.0, -0.1)
    vectors, stream, lane = training_lane(band, cycles, 0x2C4D, 91, line, 1, delay)
    references = [int(stream[m]) for m in range(cycles)]
    bench = TileBench(vectors, references)
    bench.reset(2)
    bench.configure(mf_writes(band) + [(model.REF_DELAY, delay - 1), (model.CONTROL, control(step=3))])

    # Gaps of 1, 2, 3 and many cycles, each after a run long enough for the
    # whole symbols between them to train
    def gap_round(pause):
        for gap in (1, 2, 3, 1, 17, 2, 1, 3):
            bench.run(pause)
            bench.run(gap, pipe_en=0)
        bench.run(pause)
        bench.run(300, pipe_en=0)
        # Gaps shorter than the three vectors of a window, back to back
        for pattern in ((1, 1), (2, 1), (1, 2), (3, 1)):
            for valid, stalled in (pattern,) * 6:
                bench.run(valid)
                bench.run(stalled, pipe_en=0)
            bench.run(pause)

    gap_round(140)
    bench.access([read(model.EQ_TAP + part) for part in range(2 * model.EQ_TAPS)], pipe_en=1)

    # A reset in traffic, and training again from the reset taps
    bench.reset(1, pipe_en=1, settle=False)
    bench.cycle(pipe_en=1)
    bench.configure(mf_writes(band) + [(model.REF_DELAY, delay - 1), (model.CONTROL, control(step=3))], pipe_en=1)
    gap_round(140)
    gap_round(140)
    bench.run(600)

    # Decision-directed, with the same gaps
    switch = bench.now
    bench.access([write(model.CONTROL, control(decision=1, step=4))], pipe_en=1)
    gap_round(120)
    bench.access([read(model.EQ_TAP + part) for part in range(2 * model.EQ_TAPS)], pipe_en=1)
    bench.run(cycles - bench.now - 24)
    bench.run(24, pipe_en=0)

    unwhole = len(bench.error_valid) - sum(bench.error_valid)
    before, training, directed, errors, total = training_figures(bench, stream, delay, switch)
    note = (f"{unwhole} errors not valid, MSE {before:.1f} dB at start, {training:.1f} dB after training, "
            f"{directed:.1f} dB decision-directed, symbol errors {errors}/{total}, converter rms {lane.rms:.1f}")
    return TileCase("gaps", bench, note)


def tile_tap_write():
    band = 1
    cycles = 3600
    delay = 5
    line = (-0.1, 1.0, 0.12)
    vectors, stream, lane = training_lane(band, cycles, 0x6A17, 93, line, 1, delay)
    references = [int(stream[m]) for m in range(cycles)]
    bench = TileBench(vectors, references)
    bench.reset(2)
    bench.configure(mf_writes(band) + [(model.REF_DELAY, delay - 1), (model.CONTROL, control(step=3))])
    bench.run(1200)

    # One write to one tap part in traffic, then no access for a while. The
    # part must adapt away from the written value: every read that follows
    # differs from the write and from the read before it.
    def write_and_watch(address, offset, pipe_en):
        index = (address - model.EQ_TAP) >> 1
        taps = bench.tile.taps_q if address & 1 else bench.tile.taps_i
        written = model.sat14(taps[index] + offset)
        bench.cycle(pipe_en=pipe_en, access=write(address, written))
        if not pipe_en:
            bench.run(3, pipe_en=0)
        seen = [written]
        for _ in range(4):
            bench.run(90)
            bench.cycle(pipe_en=1, access=read(address))
            bench.cycle(pipe_en=1)
            seen.append(model.to_signed(bench.tile.cfg_rdata, 16))
        assert all(a != b for a, b in zip(seen, seen[1:])), f"tap {address:#x} did not adapt after the write: {seen}"
        assert abs(seen[-1] - seen[0]) > 64, f"tap {address:#x} stayed near the written value: {seen}"
        watched.append(f"{address:#04x}: " + " ".join(str(v) for v in seen))

    watched = []

    # Training: a side tap's imaginary part and the centre's real part
    write_and_watch(model.EQ_TAP + 1, 700, 1)
    write_and_watch(model.EQ_TAP + 2 * model.CENTRE_TAP, -600, 1)
    bench.run(200)

    # Decision-directed: the last tap's real part, written in traffic and in a stall
    bench.access([write(model.CONTROL, control(decision=1, step=3))], pipe_en=1)
    bench.run(200)
    write_and_watch(model.EQ_TAP + 2 * (model.EQ_TAPS - 1), 500, 1)
    write_and_watch(model.EQ_TAP + 2 * model.CENTRE_TAP + 1, -500, 0)
    bench.run(cycles - bench.now - 20)
    bench.run(20, pipe_en=0)
    return TileCase("tap_write", bench, "written then read " + ", ".join(watched))


# Top cases

class TopCase:
    def __init__(self, name):
        self.name = name
        self.top = model.Top()
        self.config = []
        self.stim = []
        self.gaps = []
        self.pending_gaps = {}
        self.errors = [[] for _ in range(model.TILES)]

    def configure(self, target, address, data):
        self.config.append((target, address, data & MASK16))
        self.top.write(target, address, data & MASK16)

    def configure_tile(self, tile, writes):
        for address, data in writes:
            self.configure(tile, address, data)

    def gap_write(self, target, address, data):
        # The ring write lands somewhere in the gap. We apply it half way, after
        # the last enabled edge and well before the gap ends.
        cycle = len(self.stim)
        self.gaps.append((cycle, target, address, data & MASK16))
        self.pending_gaps[cycle + 128] = (target, address, data & MASK16)

    def step(self, valid, lanes):
        cycle = len(self.stim)
        if cycle in self.pending_gaps:
            assert not any(line[0] for line in self.stim[-127:]) and not valid
            self.top.write(*self.pending_gaps.pop(cycle))
        self.stim.append((valid, lanes))
        self.top.step(valid, lanes)
        for tile, errors in zip(self.top.tiles, self.errors):
            if tile.dec_valid:
                errors.append((tile.err_i, tile.err_q))

    def finish(self):
        assert not self.pending_gaps
        for first, *_ in self.gaps:
            run = self.stim[first:first + 256]
            assert len(run) == 256 and not any(valid for valid, _ in run)
        count = len(self.top.decisions)
        for _ in range(64):
            self.top.step(0, [model.ZERO_VECTOR] * model.LANES)
        assert len(self.top.decisions) == count

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        decisions = self.top.decisions
        gaps = self.gaps or [(0, 0, 0, 0)]
        (folder / "length.hex").write_text(
            "".join(f"{v:08x}\n" for v in (len(self.config), len(self.stim), len(self.gaps), len(decisions))))
        (folder / "config.hex").write_text(
            "".join(f"{t << 24 | a << 16 | d:07x}\n" for t, a, d in self.config))
        lines = []
        for valid, lanes in self.stim:
            word = valid << 192
            for lane, samples in enumerate(lanes):
                word |= model.pack_vector(samples) << (48 * lane)
            lines.append(f"{word:049x}\n")
        (folder / "stim.hex").write_text("".join(lines))
        (folder / "gaps.hex").write_text(
            "".join(f"{c << 28 | t << 24 | a << 16 | d:012x}\n" for c, t, a, d in gaps))
        (folder / "decisions.hex").write_text("".join(f"{d:012x}\n" for d in decisions))
        (folder / "mse.hex").write_text(
            "".join(f"{c << 32 | h << 16 | l:012x}\n" for c, h, l in self.top.mse_words()))


TOP_LINES = [
    ((-0.10, 1.0, 0.10), 1, 1.00),
    ((0.12, 1.0, -0.12), 1, 0.97),
    ((-0.06, 1.0, 0.14, -0.04), 1, 1.02),
    ((0.08, 1.0, -0.10, 0.04), 1, 0.99),
]


def top_filters(case):
    # Every lane has the same three filters. For each address we broadcast
    # the value that leaves the fewest tiles to write one by one, or nothing
    # where the reset value of 0 does better.
    band_writes = [dict(mf_writes(band)) for band in range(model.BANDS)]
    for address in band_writes[0]:
        values = [writes[address] for writes in band_writes]
        best = None
        for shared in [None] + values:
            differ = [band for band, value in enumerate(values) if value != (shared or 0)]
            cost = (shared is not None) + model.LANES * len(differ)
            if best is None or cost < best[0]:
                best = (cost, shared, differ)
        _, shared, differ = best
        if shared is not None:
            case.configure(model.BROADCAST_TARGET, address, shared)
        for lane in range(model.LANES):
            for band in differ:
                case.configure(model.BANDS * lane + band, address, values[band])


def top_delays(lane):
    return [(3, 7, 12)[band] + lane + 1 for band in range(model.BANDS)]


# Training delays, one per tile, spread over the reference delay line up to
# its last entries
TRAIN_REF_DELAYS = ((2, 13, 24), (5, 16, 27), (8, 19, 31), (11, 30, 21))


def train_delays(lane):
    return [ref_delay + 1 for ref_delay in TRAIN_REF_DELAYS[lane]]


def top_lane(lane, streams, cycles, seed, delays=None):
    line, line_delay, gain = TOP_LINES[lane]
    channel = Lane(LEVELS, delays or top_delays(lane), line, line_delay, gain, seed=seed)
    return channel.vectors(streams, cycles), channel


def top_figures(case, first, last):
    """MSE range over the tiles, in dB, for clean vectors from stim cycle first to last - 1."""
    valid_cycles = [n for n, (valid, _) in enumerate(case.stim) if valid]
    taken = [index for index in clean_decisions(valid_cycles) if first <= valid_cycles[index] < last]
    figures = [mse_db([errors[index] for index in taken if index < len(errors)][:512]) for errors in case.errors]
    return min(figures), max(figures)


def top_symbol_errors(case, sent, first, delays=top_delays):
    """Decisions that differ from the far-end symbols, for clean vectors from stim cycle first on."""
    valid_cycles = [n for n, (valid, _) in enumerate(case.stim) if valid]
    errors = 0
    counted = 0
    for index in clean_decisions(valid_cycles):
        n = valid_cycles[index]
        if n < first or index >= len(case.top.decisions):
            continue
        decision = case.top.decisions[index]
        counted += model.TILES
        for lane in range(model.LANES):
            for band in range(model.BANDS):
                tile = model.BANDS * lane + band
                errors += int((decision >> (4 * tile) & 15) != sent[lane][band][n - delays(lane)[band]])
    return errors, counted


def top_workload():
    case = TopCase("workload")
    cycles = 1640
    lanes = []
    streams = []
    for lane in range(model.LANES):
        lane_streams = [SymbolStream.random(300 + 3 * lane + b, -64, cycles + 128) for b in range(model.BANDS)]
        streams.append(lane_streams)
        lanes.append(top_lane(lane, lane_streams, cycles, 200 + lane))

    case.configure(model.TOP_TARGET, model.PRBS_CONTROL, 3)
    case.configure(model.TOP_TARGET, model.MSE_WINDOW, 9)
    top_filters(case)

    # Centre taps from an offline training run on each lane. The side taps
    # stay at 0 and adapt in traffic, which saves two thirds of the tap writes.
    training_stream = SymbolStream.prbs(0x4321, -64, 6200)
    for lane in range(model.LANES):
        training_vectors, _ = top_lane(lane, [training_stream] * model.BANDS, 6000, 400 + lane)
        for band in range(model.BANDS):
            delay = top_delays(lane)[band]
            taps_i, taps_q = trained_taps(band, training_vectors, training_stream, delay, 6000, step=2)
            centre = model.EQ_TAP + 2 * model.CENTRE_TAP
            case.configure_tile(model.BANDS * lane + band,
                                [(centre, taps_i[model.CENTRE_TAP] & MASK16),
                                 (centre + 1, taps_q[model.CENTRE_TAP] & MASK16)])
    case.configure(model.BROADCAST_TARGET, model.CONTROL, control(decision=1, step=4))

    for n in range(cycles):
        valid = int(8 <= n < cycles - 16)
        case.step(valid, [lanes[lane][0][n] for lane in range(model.LANES)])
    case.finish()

    errors, counted = top_symbol_errors(case, streams, 0)
    start = top_figures(case, 0, 300)
    end = top_figures(case, cycles - 600, cycles)
    rms = max(channel.rms for _, channel in lanes)
    case.note = (f"MSE {start[0]:.1f} to {start[1]:.1f} dB at start, {end[0]:.1f} to {end[1]:.1f} dB at end, "
                 f"symbol errors {errors}/{counted}, converter rms up to {rms:.1f}")
    return case


def top_train():
    case = TopCase("train")
    cycles = 3900
    first_valid = 10
    far_state = 0x6D2B
    stream = SymbolStream.prbs(far_state, -64, cycles + 128)
    lanes = [top_lane(lane, [stream] * model.BANDS, cycles, 500 + lane, train_delays(lane))
             for lane in range(model.LANES)]

    # The generator's first symbol must be the far end's symbol first_valid + 1
    load, _ = model.prbs_advance(far_state, 4 * (first_valid + 1 + 64))
    case.configure(model.TOP_TARGET, model.PRBS_CONTROL, 3)
    case.configure(model.TOP_TARGET, model.PRBS_STATE, load)
    case.configure(model.TOP_TARGET, model.MSE_WINDOW, 8)
    top_filters(case)
    for lane in range(model.LANES):
        for band in range(model.BANDS):
            case.configure(model.BANDS * lane + band, model.REF_DELAY, TRAIN_REF_DELAYS[lane][band])
    case.configure(model.BROADCAST_TARGET, model.CONTROL, control(step=2))

    # Valid pattern: training with gaps of one and of many cycles, a long gap
    # for the switch to decisions, then decision-directed traffic
    pattern = [0] * first_valid
    pattern += [1] * 900
    for _ in range(6):
        pattern += [0] + [1] * 70
    pattern += [0] * 45 + [1] * 300
    pattern += [0, 1] * 30
    pattern += [0] * 3 + [1] * 400
    switch = len(pattern)
    pattern += [0] * 300
    pattern += [1] * (cycles - len(pattern) - 12) + [0] * 12

    for n, valid in enumerate(pattern):
        if n == switch:
            case.gap_write(model.BROADCAST_TARGET, model.CONTROL, control(decision=1, step=4))
        case.step(valid, [lanes[lane][0][n] for lane in range(model.LANES)])
    case.finish()

    errors, counted = top_symbol_errors(case, [[stream] * model.BANDS] * model.LANES, switch + 300, train_delays)
    start = top_figures(case, 0, 300)
    trained = top_figures(case, switch - 400, switch)
    directed = top_figures(case, switch + 300, cycles)
    rms = max(channel.rms for _, channel in lanes)
    case.note = (f"MSE {start[0]:.1f} to {start[1]:.1f} dB at start, {trained[0]:.1f} to {trained[1]:.1f} dB "
                 f"after training, {directed[0]:.1f} to {directed[1]:.1f} dB decision-directed, "
                 f"symbol errors {errors}/{counted}, converter rms up to {rms:.1f}")
    return case


def top_gaps():
    case = TopCase("gaps")
    cycles = 2600
    first_valid = 6
    far_state = 0x1B7E
    stream = SymbolStream.prbs(far_state, -64, cycles + 128)
    lanes = [top_lane(lane, [stream] * model.BANDS, cycles, 700 + lane, train_delays(lane))
             for lane in range(model.LANES)]

    # Training from the reset taps, with windows of 32 valid errors so that
    # many windows complete between the gaps
    load, _ = model.prbs_advance(far_state, 4 * (first_valid + 1 + 64))
    case.configure(model.TOP_TARGET, model.PRBS_CONTROL, 3)
    case.configure(model.TOP_TARGET, model.PRBS_STATE, load)
    case.configure(model.TOP_TARGET, model.MSE_WINDOW, 5)
    top_filters(case)
    for lane in range(model.LANES):
        for band in range(model.BANDS):
            case.configure(model.BANDS * lane + band, model.REF_DELAY, TRAIN_REF_DELAYS[lane][band])
    case.configure(model.BROADCAST_TARGET, model.CONTROL, control(step=2))

    # Random runs and gaps. Most gaps are 1 to 3 cycles, shorter than the
    # three vectors of a window, and some are long.
    rng = np.random.RandomState(97)
    pattern = [0] * first_valid
    while len(pattern) < cycles - 40:
        pattern += [1] * int(rng.choice([1, 2, 3, 5, 8, 20, 60]))
        gap = int(rng.choice([1, 1, 1, 2, 2, 3, 7, 30]))
        pattern += [0] * gap
    pattern = pattern[:cycles - 40] + [1] * 28 + [0] * 12

    for valid in pattern:
        case.step(valid, [lanes[lane][0][len(case.stim)] for lane in range(model.LANES)])
    case.finish()

    valid_errors = [monitor.windows * 32 + monitor.seen for monitor in case.top.monitors]
    decisions = len(case.top.decisions)
    end = top_figures(case, cycles - 800, cycles)
    case.note = (f"{sum(pattern)} vectors in {cycles} cycles, {min(valid_errors)} to {max(valid_errors)} valid "
                 f"errors of {decisions} per tile, MSE {end[0]:.1f} to {end[1]:.1f} dB at the end")
    return case


TILE_CASES = [tile_workload, tile_train, tile_stalls, tile_config, tile_reset, tile_saturation, tile_random,
              tile_gaps, tile_tap_write]
TOP_CASES = [top_workload, top_train, top_gaps]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    for make in TILE_CASES:
        case = make()
        case.write(args.out / f"tile_{case.name}")
        print(f"tile_{case.name}: {len(case.bench.lines)} cycles, {case.bench.decisions()} decisions"
              + (f", {case.note}" if case.note else ""))
    for make in TOP_CASES:
        case = make()
        case.write(args.out / f"top_{case.name}")
        print(f"top_{case.name}: {len(case.stim)} stim cycles, {len(case.config)} configuration writes, "
              f"{len(case.top.decisions)} decisions, {case.note}")


if __name__ == "__main__":
    sys.exit(main())
