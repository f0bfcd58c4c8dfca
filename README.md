# Almandine-CAPRX

Almandine-CAPRX is the receive equalizer of a four-lane short-reach optical
transceiver DSP. Each lane carries three CAP bands, and each lane and band is
equalized by one of twelve copies of a hardened band tile (`caprx_tile`): a
16-tap in-phase and quadrature matched filter pair, a T/2-spaced complex
equalizer with sign-error LMS, and a 16-QAM slicer. The top level (`caprx`)
broadcasts the converter samples, generates the PRBS training reference,
packs the decisions and holds the register ring, twelve MSE monitors and a
pass-through DAC bus. It is built on ASAP7 for 1.0 GHz and delivers twelve
symbols per cycle (48 Gb/s raw).

![Placed top: twelve tiles, DAC stages in the channels, monitors in the north strip](runs/pictures/caprx_placed.png)

The design is **not signed off**. Both levels are placed; clock trees,
routing, GDS and the full sign-off run are the next work, and every open item
is listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 12 symbols per cycle | 12 (`bench_symbols_per_cycle`) | `ci-function`, caprx_tb workload |
| tile throughput | 1 symbol per cycle | 1 | `ci-function`, caprx_tile_tb workload |
| bit-exact against the model | every output | all 7 tile cases and both top cases | `ci-function` |
| LMS loop | at most 8 cycles | 5 enabled edges (RTL assertion in every run) | `ci-function` |
| tile timing at SS, placed | WNS no worse than -50 ps | -7.2 ps with the flow's constraints (one over-buffered scan hop), +6.0 ps on functional paths, TNS -7.2 ps; hold at FF +8.6 ps with ideal clocks | `tile-eq3` |
| top timing at SS, placed | 1.0 GHz | WNS +30.4 ps, TNS 0, on the placed tile's Liberty | `top-place-1` |
| tile size | 26,000 cells | 28,865 synthesized at EQ_TAPS 3 (+11%), 31,344 placed | `tile-eq3`, `size-sweep` |
| top size | 14,000 cells of its own | 19,235 synthesized, 21,209 placed and 9,798 taps | `top-place-1` |
| tile utilization at start | 58% | 58.2% (91.5 x 67.8 um) | `tile-eq3` |
| block outline | about 1.7:1 | 430.4 x 257.0 um (1.67:1) | `top-place-1` |
| channels | at most 12 um | 10.05 um between lanes, 10.54 um between bands | `top-place-1` |
| SLVT share | at most 28% per level | tile 2.3%, top 0% | `tile-eq3`, `top-place-1` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `ci-function` |
| mutants | 85% and 70% caught | tile 100% and 100%; top 93% and 95% (28 of 30, 19 of 20) | `ci-function` |
| DAC bus | exactly 2 cycles | 2 (port rule in every top run) | `ci-function`, caprx_tb dac |
| ring response | at most 12 ring_clk cycles | 7 worst case by analysis, 6 in simulation | caprx_tb ring |
| tile routability | M1 to M5 | global route with 0 overflow at 70% after a stock tree | `tile-explore-grt` |
| skew, IR drop, DRC, LVS, routed timing | the specification's limits | not measured yet | open |

The figures come from the runs recorded in `runs/`; the run names refer to
its table.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review table |
| `rtl/` | SystemVerilog of the tile and the top |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/` | vector files written by the model (generated, committed) |
| `tb/` | testbenches of the tile and the top |
| `constraints/` | SDC of each level by mode (func, shift) and for the flow |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks of each level |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, limits and open items |
| `scripts/` | the project's own checks and picture scripts |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the machine's OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys,
Verilator and KLayout's Python module. Only `SIGNOFF PASS` from `signoff run`
counts as signed off. The checks that the command does not make (scan shift
simulation, flat timing, skew through the hierarchy, IR drop added per rail,
the four-state simulation) are not written yet and stand as open rows in
`signoff/pending`.

## Building and testing

The test command is

    make ci

which runs the model's self-test, checks that the committed cases are what
the model writes, runs `signoff run --only lock,design,bench,coverage,mutants`
for both levels, takes the tile through placement with its floorplan and scan
check, and runs `signoff run --early` on the placed tile and on the top's
synthesized netlist. `.ci/run` installs what this needs and calls it.

Other targets: `make bench` (both testbenches), `make cases` (regenerate the
vectors), `make tile-place`, `make tile-abstract` (the tile's LEF and
Liberty at SS, TT and FF), `make top-place`, `make check-floorplan`. The
build folder is `build/`.

## Open

- Clock trees, routing, GDS, the hand-off views from the routed tile, and a
  full `signoff run` of both levels.
- The project's own checks for scan shift, flat timing, skew through the
  hierarchy, IR drop per rail and the four-state simulation.
- Three surviving mutants at the top: a tile reference stage's clear, which
  cannot show at the top within the minimum reset length (the tile's own
  testbench catches it), and two in the bridge's delayed reset, whose only
  effect is one extra read of tile 0 after a reset, invisible at the ports.
- One scan hop of the tile carries 42 buffers from timing repair (run
  `tile-eq3`), which is not understood yet.
- The tile is 10.6% over its planned cell count at the smallest accepted
  EQ_TAPS.
