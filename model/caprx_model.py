"""Bit-exact, cycle-exact model of the CAP receive equalizer (caprx_tile and caprx).

The tile model keeps every register that can show at the tile's ports and
moves it at the edges given in the Almandine-CAPRX specification (Pipeline).
The top model adds the lane input and pipe_en registers, the reference
generator, the output register and the MSE monitors around twelve tiles. The
register ring is not modelled, so configuration writes are applied directly to
the registers they address.
"""

import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "caprx_pkg.sv"


def read_package_parameter(name, path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{path}: no integer localparam {name}")
    return int(match.group(1))


EQ_TAPS = read_package_parameter("EQ_TAPS")
CENTRE_TAP = (EQ_TAPS - 1) // 2
MF_SHIFT = read_package_parameter("MF_SHIFT")

LANES = 4
BANDS = 3
TILES = LANES * BANDS
SAMPLES = 8
MF_TAPS = 16
FILL_DEPTH = 9
REF_ENTRIES = 32
TOP_TARGET = 12
BROADCAST_TARGET = 15

# Register addresses
MF_TAP_I = 0x00
MF_TAP_Q = 0x10
EQ_TAP = 0x20
CONTROL = 0x30
REF_DELAY = 0x31
PARAMS = 0x32

PRBS_CONTROL = 0x00
PRBS_STATE = 0x01
MSE_WINDOW = 0x02

CONTROL_RESET = 0x41
UNIT_TAP = 4096

# Gray code of each 2-bit symbol part
CODE_LEVEL = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}
LEVEL_CODE = {level: code for code, level in CODE_LEVEL.items()}


# Formats

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def sat8(value):
    return saturate(value, 8)


def sat14(value):
    return saturate(value, 14)


def filter_output(total):
    return sat8((total + (1 << (MF_SHIFT - 1))) >> MF_SHIFT)


def rounded_product(sample, tap):
    return (sample * tap + 2048) >> 12


def sign(value):
    return 1 if value >= 0 else -1


def slice_level(value):
    if value < -64:
        return -3
    if value < 0:
        return -1
    if value < 64:
        return 1
    return 3


def symbol_code(level_i, level_q):
    return LEVEL_CODE[level_i] << 2 | LEVEL_CODE[level_q]


def symbol_levels(code):
    return CODE_LEVEL[code >> 2 & 3], CODE_LEVEL[code & 3]


def equalizer_output(window_i, window_q, taps_i, taps_q):
    y_i = 0
    y_q = 0
    for u_i, u_q, w_i, w_q in zip(window_i, window_q, taps_i, taps_q):
        y_i += rounded_product(u_i, w_i) - rounded_product(u_q, w_q)
        y_q += rounded_product(u_i, w_q) + rounded_product(u_q, w_i)
    return y_i, y_q


def pack_vector(samples):
    word = 0
    for k, sample in enumerate(samples):
        word |= (sample & 0x3F) << (6 * k)
    return word


ZERO_VECTOR = (0,) * SAMPLES
ZERO_WINDOW = ((0,) * EQ_TAPS, (0,) * EQ_TAPS)


class Tile:
    """One band tile, seen at its ports. Call step() once per clock edge."""

    def __init__(self):
        # The reset boundary register powers up unknown. We start it
        # deasserted and leave the outputs unchecked until a reset edge.
        self.reset_sampled = 1
        self.checked = False
        self.clear()

    def clear(self):
        # Configuration
        self.mf_i = [0] * MF_TAPS
        self.mf_q = [0] * MF_TAPS
        self.taps_i = [0] * EQ_TAPS
        self.taps_q = [0] * EQ_TAPS
        self.taps_i[CENTRE_TAP] = UNIT_TAP
        self.freeze = 1
        self.decision = 0
        self.step_shift = 4
        self.ref_delay = 0

        # Configuration boundary and read data
        self.access = None
        self.cfg_rdata = 0

        # Reference boundary register R0 and delay line D1 to D31
        self.ref_line = [0] * REF_ENTRIES

        # Pipeline, from S0 to the output registers. Every stage carries the
        # reference and the whole flag of its symbol as its last two fields.
        self.s0 = (ZERO_VECTOR, 0, 0)
        self.history1 = ZERO_VECTOR
        self.history2 = ZERO_VECTOR
        self.s1 = (0, 0, 0, 0, 0, 0)
        self.s2 = (0, 0, 0, 0, 0, 0)
        self.s3 = (0, 0, 0, 0, 0, 0)
        self.e0 = (ZERO_WINDOW, 0, 0)
        self.e1 = (0, 0, ZERO_WINDOW, 0, 0)
        self.e2 = self.e1
        self.e3 = self.e1
        self.e4 = (0, 0, 0, ZERO_WINDOW, 0)
        self.dec_sym = 0
        self.err_i = 0
        self.err_q = 0

        # Ungated valid logic and gap flags
        self.fill = 0
        self.dec_valid = 0
        self.err_valid = 0
        self.gap1 = 0
        self.gap2 = 0

        # Taps before and after the last update, for the case generator
        self.last_update = None

    # Register map

    def read(self, address):
        if address < 0x10:
            value = self.mf_i[address]
        elif address < 0x20:
            value = self.mf_q[address - 0x10]
        elif address < EQ_TAP + 2 * EQ_TAPS:
            index = (address - EQ_TAP) >> 1
            value = self.taps_q[index] if address & 1 else self.taps_i[index]
        elif address == CONTROL:
            value = self.freeze | self.decision << 1 | self.step_shift << 4
        elif address == REF_DELAY:
            value = self.ref_delay
        elif address == PARAMS:
            value = EQ_TAPS
        else:
            value = 0
        return value & 0xFFFF

    def write(self, address, data):
        if address < 0x10:
            self.mf_i[address] = to_signed(data, 6)
        elif address < 0x20:
            self.mf_q[address - 0x10] = to_signed(data, 6)
        elif address < EQ_TAP + 2 * EQ_TAPS:
            index = (address - EQ_TAP) >> 1
            if address & 1:
                self.taps_q[index] = to_signed(data, 14)
            else:
                self.taps_i[index] = to_signed(data, 14)
        elif address == CONTROL:
            self.freeze = data & 1
            self.decision = data >> 1 & 1
            self.step_shift = data >> 4 & 7
        elif address == REF_DELAY:
            self.ref_delay = data & 0x1F

    # Clock edge

    def step(self, rst_n, pipe_en, cfg_sel, cfg_we, samples, ref_sym, cfg_addr, cfg_wdata):
        """Apply the inputs of one cycle and take the edge that ends it."""
        if not self.reset_sampled:
            self.clear()
            self.checked = True
            self.reset_sampled = rst_n
            return
        self.reset_sampled = rst_n

        access = self.access
        self.access = (cfg_we, cfg_addr, cfg_wdata) if cfg_sel else None
        if access is not None and not access[0]:
            self.cfg_rdata = self.read(access[1])

        selected = self.ref_line[self.ref_delay]
        self.ref_line = [ref_sym] + self.ref_line[:-1]

        self.dec_valid = int(bool(pipe_en) and self.fill == FILL_DEPTH)
        self.err_valid = int(self.dec_valid and self.e4[4])
        self.last_update = None
        whole = int(self.gap1 and self.gap2)
        self.gap2 = self.gap1
        self.gap1 = int(bool(pipe_en))
        if pipe_en:
            self.fill = min(self.fill + 1, FILL_DEPTH)
            self.advance(tuple(samples), selected, whole)

        # A write acts after the update, so it wins on the part it names
        if access is not None and access[0]:
            self.write(access[1], access[2])

    def advance(self, samples, reference, whole):
        # E1 products use the taps before the edge
        window, e0_ref, e0_whole = self.e0
        y_i, y_q = equalizer_output(window[0], window[1], self.taps_i, self.taps_q)
        e1 = (y_i, y_q, window, e0_ref, e0_whole)

        # E5: tap update and output registers. A symbol that is not whole
        # trains no tap.
        code, error_i, error_q, e4_window, e4_whole = self.e4
        if not self.freeze and e4_whole:
            self.update_taps(error_i, error_q, e4_window)
        self.dec_sym = code
        self.err_i = sat8(error_i)
        self.err_q = sat8(error_q)

        # E4: slicer and error
        y3_i, y3_q, window3, ref3, whole3 = self.e3
        level_i = slice_level(y3_i)
        level_q = slice_level(y3_q)
        if self.decision:
            target_i = 32 * level_i
            target_q = 32 * level_q
        else:
            ref_i, ref_q = symbol_levels(ref3)
            target_i = 32 * ref_i
            target_q = 32 * ref_q
        self.e4 = (symbol_code(level_i, level_q), y3_i - target_i, y3_q - target_q, window3, whole3)
        self.e3 = self.e2
        self.e2 = self.e1
        self.e1 = e1

        # E0: two new samples enter the window
        z3_i, z3_q, z7_i, z7_q, ref_s3, whole_s3 = self.s3
        old_i, old_q = window
        new_window = ((z7_i, z3_i) + old_i[:EQ_TAPS - 2], (z7_q, z3_q) + old_q[:EQ_TAPS - 2])
        self.e0 = (new_window, ref_s3, whole_s3)

        # S3: rounded and saturated filter outputs
        sum3_i, sum3_q, sum7_i, sum7_q, ref_s2, whole_s2 = self.s2
        self.s3 = (filter_output(sum3_i), filter_output(sum3_q),
                   filter_output(sum7_i), filter_output(sum7_q), ref_s2, whole_s2)
        self.s2 = self.s1

        # S1: filter sums over the vector and its two predecessors
        vector, ref_s0, whole_s0 = self.s0
        self.s1 = self.filter_sums(vector) + (ref_s0, whole_s0)
        self.history2 = self.history1
        self.history1 = vector

        # S0, whole when the two edges before were enabled edges too
        self.s0 = (samples, reference, whole)

    def filter_sums(self, vector):
        # x[8c-16] to x[8c+7], so x[8c+j] is at index 16+j
        x = self.history2 + self.history1 + vector
        sum3_i = 0
        sum3_q = 0
        sum7_i = 0
        sum7_q = 0
        for k in range(MF_TAPS):
            h_i = self.mf_i[k]
            h_q = self.mf_q[k]
            x3 = x[19 - k]
            x7 = x[23 - k]
            sum3_i += h_i * x3
            sum3_q += h_q * x3
            sum7_i += h_i * x7
            sum7_q += h_q * x7
        return (sum3_i, sum3_q, sum7_i, sum7_q)

    def update_taps(self, error_i, error_q, window):
        sign_i = sign(error_i)
        sign_q = sign(error_q)
        before = (tuple(self.taps_i), tuple(self.taps_q))
        for k in range(EQ_TAPS):
            a = window[0][k] >> self.step_shift
            b = window[1][k] >> self.step_shift
            self.taps_i[k] = sat14(self.taps_i[k] - (sign_i * a + sign_q * b))
            self.taps_q[k] = sat14(self.taps_q[k] - (sign_q * a - sign_i * b))
        self.last_update = (before, (tuple(self.taps_i), tuple(self.taps_q)))

    def outputs(self):
        return (self.dec_valid, self.err_valid, self.dec_sym, self.err_i, self.err_q, self.cfg_rdata)


class TileInput:
    """Inputs of one tile cycle."""

    __slots__ = ("rst_n", "pipe_en", "cfg_sel", "cfg_we", "samples", "ref_sym", "cfg_addr", "cfg_wdata")

    def __init__(self, rst_n=1, pipe_en=0, samples=ZERO_VECTOR, ref_sym=0,
                 cfg_sel=0, cfg_we=0, cfg_addr=0, cfg_wdata=0):
        self.rst_n = rst_n
        self.pipe_en = pipe_en
        self.cfg_sel = cfg_sel
        self.cfg_we = cfg_we
        self.samples = tuple(samples)
        self.ref_sym = ref_sym
        self.cfg_addr = cfg_addr
        self.cfg_wdata = cfg_wdata

    def word(self):
        return (self.rst_n << 79 | self.pipe_en << 78 | self.cfg_sel << 77 | self.cfg_we << 76
                | pack_vector(self.samples) << 28 | self.ref_sym << 24
                | self.cfg_addr << 16 | self.cfg_wdata)


def expect_word(tile):
    return (tile.dec_valid << 39 | int(tile.checked) << 38 | tile.err_valid << 37 | tile.dec_sym << 32
            | (tile.err_i & 0xFF) << 24 | (tile.err_q & 0xFF) << 16 | tile.cfg_rdata)


def run_tile(inputs, tile=None):
    """Run a list of TileInput and return the tile and its expect words."""
    tile = tile or Tile()
    words = []
    for line in inputs:
        tile.step(line.rst_n, line.pipe_en, line.cfg_sel, line.cfg_we, line.samples,
                  line.ref_sym, line.cfg_addr, line.cfg_wdata)
        words.append(expect_word(tile))
    return tile, words


# Reference generator

def prbs_advance(state, steps):
    """Step the PRBS-15 (x^15 + x^14 + 1) and return the new state and bits."""
    bits = []
    for _ in range(steps):
        new = (state >> 14 ^ state >> 13) & 1
        state = (state << 1 | new) & 0x7FFF
        bits.append(new)
    return state, bits


def prbs_symbol(state):
    state, bits = prbs_advance(state, 4)
    return state, bits[0] << 3 | bits[1] << 2 | bits[2] << 1 | bits[3]


def prbs_symbols(state, count):
    symbols = []
    for _ in range(count):
        state, symbol = prbs_symbol(state)
        symbols.append(symbol)
    return state, symbols


class MseMonitor:
    def __init__(self):
        self.window_log2 = 10
        self.restart()
        self.result = 0
        self.windows = 0

    def restart(self):
        self.total = 0
        self.seen = 0

    def add(self, err_i, err_q):
        self.total = (self.total + err_i * err_i + err_q * err_q) & 0xFFFFFFFF
        self.seen += 1
        if self.seen == 1 << self.window_log2:
            self.result = self.total
            self.windows = (self.windows + 1) & 0xFFFF
            self.restart()


class Top:
    """The clk side of caprx after reset and configuration. Call step() once per stim cycle."""

    def __init__(self):
        self.tiles = [Tile() for _ in range(TILES)]
        for tile in self.tiles:
            tile.reset_sampled = 0
            tile.step(1, 0, 0, 0, ZERO_VECTOR, 0, 0, 0)
        self.lane_data = [ZERO_VECTOR] * LANES
        self.pipe_en = [0] * LANES
        self.prbs_enable = 1
        self.prbs_arm = 0
        self.prbs_state = 1
        self.ref_sym = 0
        self.monitors = [MseMonitor() for _ in range(TILES)]
        self.dec_data = 0
        self.dec_valid = 0
        self.decisions = []

    def write(self, target, address, data):
        if target == TOP_TARGET:
            if address == PRBS_CONTROL:
                self.prbs_enable = data & 1
                self.prbs_arm = data >> 1 & 1
                if self.prbs_arm:
                    self.ref_sym = 0
            elif address == PRBS_STATE:
                self.prbs_state = data & 0x7FFF
            elif address == MSE_WINDOW:
                for monitor in self.monitors:
                    monitor.window_log2 = data & 0xF
                    monitor.restart()
        elif target == BROADCAST_TARGET:
            for tile in self.tiles:
                tile.write(address, data)
        elif target < TILES:
            self.tiles[target].write(address, data)

    def step(self, adc_valid, lanes):
        # Tile outputs before the edge feed the output register and monitors
        all_valid = all(tile.dec_valid for tile in self.tiles)
        packed = 0
        for t, tile in enumerate(self.tiles):
            packed |= tile.dec_sym << (4 * t)
            if tile.err_valid:
                self.monitors[t].add(tile.err_i, tile.err_q)
        self.dec_data = packed
        self.dec_valid = int(all_valid)
        if all_valid:
            self.decisions.append(packed)

        for t, tile in enumerate(self.tiles):
            lane = t // BANDS
            tile.step(1, self.pipe_en[lane], 0, 0, self.lane_data[lane], self.ref_sym, 0, 0)

        # Reference generator, gated by lane 0's pipe_en before the edge
        started = self.pipe_en[0]
        if self.prbs_enable and (not self.prbs_arm or started):
            self.prbs_state, self.ref_sym = prbs_symbol(self.prbs_state)
        if self.prbs_arm and started:
            self.prbs_arm = 0

        for lane in range(LANES):
            self.pipe_en[lane] = adc_valid
            if adc_valid:
                self.lane_data[lane] = tuple(lanes[lane])

    def mse_words(self):
        return [(m.windows, m.result >> 16, m.result & 0xFFFF) for m in self.monitors]
