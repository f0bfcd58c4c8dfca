#!/usr/bin/env python3
"""Self-test of the bit-exact model against the worked examples of the Almandine-CAPRX specification."""

import sys

import caprx_model as model

failures = []
count = 0


def check(name, got, want):
    global count
    count += 1
    if got != want:
        failures.append(f"{name}: got {got!r}, want {want!r}")


# Filter output rounding and saturation
check("filter shift", model.MF_SHIFT, 4)
check("filter sum -9", model.filter_output(-9), -1)
check("filter sum -8", model.filter_output(-8), 0)
check("filter sum 2040", model.filter_output(2040), 127)
check("filter sum 2023", model.filter_output(2023), 126)
check("filter sum -2056", model.filter_output(-2056), -128)
check("filter sum -2072", model.filter_output(-2072), -128)
check("filter sum -15872", model.filter_output(-15872), -128)

# Each product is rounded on its own
check("u = 1+1j, w = 1024-1024j", model.equalizer_output((1,), (1,), (1024,), (-1024,)), (0, 0))
check("u = -128-128j, w = -8192+8191j", model.equalizer_output((-128,), (-128,), (-8192,), (8191,)), (512, 0))

# Slicer and symbol code
check("slicer", [model.slice_level(v) for v in (-65, -64, -1, 0, 63, 64)], [-3, -1, -1, 1, 1, 3])
check("code of +3-1j", model.symbol_code(3, -1), 0b1001)

# Tap update: sgn(0) = +1, and the shift falls on the sample before the sign
tile = model.Tile()
tile.step_shift = 4
tile.update_taps(0, 0, ((16,) * model.EQ_TAPS, (0,) * model.EQ_TAPS))
check("sgn(0) real part", tile.taps_i[model.CENTRE_TAP], model.UNIT_TAP - 1)
check("sgn(0) imaginary part", tile.taps_q[model.CENTRE_TAP], -1)
tile = model.Tile()
tile.step_shift = 7
tile.update_taps(5, -5, ((-1,) * model.EQ_TAPS, (1,) * model.EQ_TAPS))
check("step 7, u = -1+1j, real part", tile.taps_i[0], 1)
check("step 7, u = -1+1j, imaginary part", tile.taps_q[0], -1)
tile.taps_i[0] = 8191
tile.update_taps(-5, -5, ((64,) * model.EQ_TAPS, (0,) * model.EQ_TAPS))
check("tap saturates at 8191", tile.taps_i[0], 8191)

# PRBS-15 from state 1, worked by hand from b(n) = b(n-14) xor b(n-15)
state, symbols = model.prbs_symbols(1, 12)
check("first PRBS symbols", symbols, [0, 0, 0, 6, 0, 0, 1, 4, 0, 0, 7, 8])
check("PRBS state after 12 symbols", state, 0x0078)

# Tile registers: reset values, sign extension, unmapped addresses, timing
inputs = [model.TileInput(rst_n=0), model.TileInput()]
inputs += [model.TileInput(cfg_sel=1, cfg_addr=a) for a in (model.CONTROL, model.PARAMS, 0x80)]
inputs += [model.TileInput(cfg_sel=1, cfg_we=1, cfg_addr=model.MF_TAP_Q + 3, cfg_wdata=0x0020),
           model.TileInput(cfg_sel=1, cfg_addr=model.MF_TAP_Q + 3),
           model.TileInput(), model.TileInput()]
_, words = model.run_tile(inputs)
reads = [word & 0xFFFF for word in words]
check("unchecked before reset", words[0] >> 38 & 1, 0)
check("checked from the reset edge", words[1] >> 38 & 1, 1)
check("read data after edge n+2", reads[3:6], [model.CONTROL_RESET, model.EQ_TAPS, 0])
check("write then read in the next cycle", reads[7], 0xFFE0)

# Tile latency: first dec_valid 9 enabled edges after S0
inputs = [model.TileInput(rst_n=0), model.TileInput()] + [model.TileInput(pipe_en=1) for _ in range(12)]
_, words = model.run_tile(inputs)
check("first dec_valid", [n for n, w in enumerate(words) if w >> 39], [11, 12, 13])

# Whole symbols. Each run gives the vector numbers whose symbols leave with
# err_valid at 0, counting the vectors received after the reset from 0.
def unwhole_vectors(valid_pattern, freeze=1, step=4, samples=(5, -3, 7, 1, -6, 2, 4, -1)):
    tile = model.Tile()
    tile.reset_sampled = 0
    tile.step(1, 0, 0, 0, model.ZERO_VECTOR, 0, 0, 0)
    tile.freeze = freeze
    tile.step_shift = step
    tile.mf_i[0] = 10
    tile.mf_q[1] = -7
    decided = 0
    unwhole = []
    steady = []
    for pipe_en in list(valid_pattern) + [1] * 12:
        taps = (tuple(tile.taps_i), tuple(tile.taps_q))
        tile.step(1, pipe_en, 0, 0, samples, 3, 0, 0)
        moved = taps != (tuple(tile.taps_i), tuple(tile.taps_q))
        if tile.err_valid and not tile.dec_valid:
            unwhole.append("err_valid without dec_valid")
        if tile.dec_valid:
            if not tile.err_valid:
                unwhole.append(decided)
                steady.append(not moved and tile.last_update is None)
            elif not freeze:
                steady.append(moved)
            decided += 1
    return unwhole, all(steady)


for gap in (1, 2, 3, 40):
    pattern = [1] * 30 + [0] * gap + [1] * 30
    check(f"gap of {gap}: not whole", unwhole_vectors(pattern)[0], [0, 1, 30, 31])
check("no gap: only the two after reset", unwhole_vectors([1] * 60)[0], [0, 1])
check("gaps two vectors apart", unwhole_vectors([1] * 20 + [0, 1, 1, 0] + [1] * 20)[0], [0, 1, 20, 21, 22, 23])
check("gaps one vector apart", unwhole_vectors([1] * 20 + [0, 1, 0] + [1] * 20)[0], [0, 1, 20, 21, 22])
check("every other cycle", unwhole_vectors([1, 0] * 12)[0], list(range(14)))

# Example from the Almandine-CAPRX specification (Gaps), with vectors 100 and 151 on either side of a gap
pattern = [1] * 101 + [0] * 50 + [1] * 20
check("vectors 100 and 151", unwhole_vectors(pattern)[0], [0, 1, 101, 102])

# Adapting taps: a symbol that is not whole leaves them as they were, and a
# whole one moves them (step 0 with a nonzero window)
unwhole, steady = unwhole_vectors([1] * 30 + [0] + [1] * 20 + [0] * 3 + [1] * 20, freeze=0, step=0)
check("adapting, not whole", unwhole, [0, 1, 30, 31, 50, 51])
check("taps held for symbols that are not whole, moved for whole ones", steady, True)

# A reset in traffic is a gap too
tile = model.Tile()
tile.reset_sampled = 0
tile.step(1, 0, 0, 0, model.ZERO_VECTOR, 0, 0, 0)
flags = []
for n in range(70):
    rst_n = 0 if n == 30 else 1
    # rst_n low in cycle 30 clears the tile at the edge that ends cycle 31
    if n == 31:
        before_reset = len(flags)
    tile.step(rst_n, 1, 0, 0, model.ZERO_VECTOR, 0, 0, 0)
    if tile.dec_valid:
        flags.append(tile.err_valid)
check("after a reset in traffic", [n for n, flag in enumerate(flags) if not flag],
      [0, 1, before_reset, before_reset + 1])

# Tile latency: err_valid two cycles after the first dec_valid
inputs = [model.TileInput(rst_n=0), model.TileInput()] + [model.TileInput(pipe_en=1) for _ in range(14)]
_, words = model.run_tile(inputs)
check("first err_valid", [n for n, w in enumerate(words) if w >> 37 & 1], [13, 14, 15])

# Top: the MSE monitors count the errors with err_valid only
top = model.Top()
top.write(model.TOP_TARGET, model.MSE_WINDOW, 2)
pattern = [0] * 3 + [1] * 20 + [0] * 2 + [1] * 10 + [0] + [1] * 13 + [0] * 20
valid_errors = 0
for valid in pattern:
    valid_errors += top.tiles[0].err_valid
    top.step(valid, [(1, 2, 3, 4, 5, 6, 7, 8)] * model.LANES)
# 43 vectors, 9 of them still in the tiles, and 6 not whole
check("valid errors at the top", valid_errors, 43 - 9 - 6)
check("MSE windows of 4", top.monitors[0].windows, 7)
check("MSE errors left in the open window", top.monitors[0].seen, 0)

# Top: latency from adc_data to dec_data, and the reference that meets a vector
top = model.Top()
top.write(model.TOP_TARGET, model.PRBS_CONTROL, 3)
top.write(model.TOP_TARGET, model.PRBS_STATE, 1)
ref_delay = 6
top.write(5, model.REF_DELAY, ref_delay)
references = []
first_decision = None
met = {}
for n in range(40):
    references.append(top.ref_sym)
    top.step(int(n >= 3), [model.ZERO_VECTOR] * model.LANES)
    if top.dec_valid and first_decision is None:
        first_decision = n
    # The vector of cycle c enters S0 at edge c+2, the edge that ends step c+1
    if n >= 1:
        met[n - 1] = top.tiles[5].s0[1]
check("first dec_valid after edge n+12", first_decision + 1, 3 + 12)
check("reference of the vector of cycle c", [met[c] for c in range(ref_delay, 30)],
      [references[c - ref_delay] for c in range(ref_delay, 30)])
check("first generator symbol", references[5:9], [0, 0, 0, 6])

if failures:
    for failure in failures:
        print("FAIL", failure)
    print(f"model self-test: {len(failures)} of {count} checks failed")
    sys.exit(1)
print(f"model self-test: {count} checks passed")
