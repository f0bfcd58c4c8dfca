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
| throughput | 12 symbols per cycle | 12 (`bench_symbols_per_cycle`) | `ci-function`, caprx_tb workload, commit of this table |
| tile throughput | 1 symbol per cycle | 1 | caprx_tile_tb workload |
| bit-exact against the model | every output | all 7 tile cases and 2 top cases | `make bench` |
| LMS loop | at most 8 cycles | 5 enabled edges (RTL assertion) | caprx_tile_tb, all runs |
| tile timing at SS, placed | WNS no worse than -50 ps | -7.2 ps (flow SDC, a scan hop), TNS -7.2 ps; +6.0 ps on functional paths; hold at FF +8.6 ps (ideal clocks) | `tile-eq3` |
| top timing at SS, placed | 1.0 GHz | WNS +30.4 ps, TNS 0 on the placed tile's Liberty | `top-place-1` |
| tile size | 26,000 cells | 28,865 synthesized (EQ_TAPS 3), 31,344 placed | `tile-eq3`, `size_eq_taps` |
| top size | 14,000 cells of its own | 21,209 placed standard cells and 9,798 taps | `top-place-1` |
| tile utilization at start | 58% | 58.2% (91.5 x 67.8 um) | `tile-eq3` |
| block outline | about 1.7:1 | 430.4 x 257.0 um (1.67:1) | `top-place-1` |
| channels | at most 12 um | 10.05 um between lanes, 10.54 um between bands | `top-place-1` |
| SLVT share | at most 28% per level | tile 2.3%, top 0% | `tile-eq3`, `top-place-1` |
| mutants | 85% and 70% | tile 100% and 100%; top 90% and 75% with 8 survivors open | `ci-function` |
| coverage | 90% lines and branches | tile and top pass | `ci-function` |
| DAC bus | exactly 2 cycles | 2 (bench assertion) | caprx_tb dac |
| ring response | at most 12 ring_clk cycles | 7 worst case by analysis, 6 in simulation | caprx_tb ring |
| skew, IR drop, DRC, LVS, routed timing | see the specification | not measured yet | open |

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
counts as signed off.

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
- Eight surviving mutants at the top (listed in `signoff/pending`).
- The tile is 10.6% over its planned cell count at the smallest accepted
  EQ_TAPS.
