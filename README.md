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

![Routed top, M2 to M7: twelve tiles, the top's M6 and M7 routing over them](runs/pictures/caprx_routed.png)

The design is **not signed off**. Both levels are routed to GDS and have had a
full `signoff run` (runs `tile-route-1` and `top-route-1`). The routed tile
missed setup by 17.7 ps, and after a setup ECO on its routed database it
gives SIGNOFF PASS (run `tile-eco-1`); the top, still built on the tile
before the ECO, is not signed off. Every miss of either level is listed in
`signoff/pending` with its figure. The RTL is frozen at commit
42b55de (see the specification, section RTL freeze).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 12 symbols per cycle | 12 (`bench_symbols_per_cycle`) | `ci-function`, `top-route-1` |
| tile throughput | 1 symbol per cycle | 1 | `ci-function`, `tile-route-1` |
| bit-exact against the model | every output | all 9 tile cases and the 3 top cases, on RTL and on the final netlists | `ci-function`, `tile-route-1`, `top-route-1` |
| LMS loop | at most 8 cycles | 5 enabled edges (RTL assertion in every run) | `ci-function` |
| tile timing, routed | 1.0 GHz, setup and hold at SS, TT and FF | setup -17.7 ps at SS in func (15 endpoints) before the ECO, +5.3 ps after it; hold +12.8 ps at FF | `tile-route-1`, `tile-eco-1` |
| top timing, routed | 1.0 GHz | setup +13.6 ps at SS; hold -13.0 ps at SS, -8.7 ps at TT, -9.6 ps at FF | `top-route-1` |
| flat timing of both levels | setup and hold met | func setup -17.7 ps, hold -36.3 ps at SS and -25.7 ps at FF; shift hold -30.8 ps at SS | `top-route-1` |
| clock skew, tile | 40 ps | 32.8 ps at SS, extracted (insertion 182.7 ps mean) | `tile-route-1` |
| clock skew through the hierarchy | at most 100 ps | 172.6 ps at SS, 112.4 ps at FF; tile clock pins 119 ps apart | `top-route-1` |
| port skew | at most 50 ps | tile 10.1 ps; top 104.2 ps at SS | `tile-route-1`, `top-route-1` |
| static drop | 3% (1% tile, 2% top) | tile 0.29%; top VDD 1.41%, VSS 4.57% | `tile-route-1`, `top-route-1` |
| DRC | no class beyond a stock block's | tile clean; top 1,333 markers of M6.W.2 | `tile-route-1`, `top-route-1` |
| LVS, antennas, routing | clean | clean at both levels (LVS by tracing, the kit has no deck) | `tile-route-1`, `top-route-1` |
| tile size | 26,000 cells | 29,109 synthesized, 26,441 logic cells, 32,956 placed | `tile-route-1` |
| top size | 14,000 cells of its own | 19,153 synthesized, 24,496 in the final netlist | `top-route-1` |
| tile utilization at start | 58% | 58.3% (91.654 x 67.896 um), 67% routed | `tile-route-1` |
| block outline | about 1.7:1 | 431.784 x 257.040 um (1.68:1) | `top-route-1` |
| channels | at most 12 um | 10.298 um between lanes, 10.404 um between bands | `top-route-1` |
| routing layers | tile M1 to M5, top to M7 | met at both levels | `tile-route-1`, `top-route-1` |
| SLVT share | at most 28% per level | tile 7.9%, 9.0% after the ECO (count of cells); top 0.0% | `tile-route-1`, `tile-eco-1`, `top-route-1` |
| scan | every register but the synchronizers' first stages, shift through every chain | tile 4 chains of 352; top 19 chains; shift simulation passes at both levels | `top-route-1` |
| four-state reset | no control output unknown after reset | passes on RTL and on the final netlists | `top-route-1` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `ci-function`, `tile-route-1`, `top-route-1` |
| mutants | 85% and 70% caught | pass at both levels; the top's last two survivors (bridge resets) are caught since commit a63e2a2 | `tile-route-1`, `top-route-1` |
| DAC bus | exactly 2 cycles | 2 (port rule in every top run) | `ci-function`, caprx_tb dac |
| ring response | at most 12 ring_clk cycles | 7 worst case by analysis, 6 in simulation | caprx_tb ring |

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
Verilator, Icarus Verilog and KLayout's Python module. Only `SIGNOFF PASS`
from `signoff run` counts as signed off. The checks that the command does not
make are the project's own scripts in `scripts/`: the scan shift simulation
of every chain (`make scan-shift`), the four-state reset simulation in Icarus
(`make four-state four-state-gates`), flat timing of both levels together
and clock skew through the hierarchy in OpenSTA (`make measure-flat-timing
measure-skew`), the SLVT share, outline, utilization, channels and routing
layers (`make measure-slvt measure-floorplan`) and the static drop of tile
and top added per rail (`make measure-ir-sum`). Each has a self-test target
that feeds it a bad input and expects it to fail (`scan-shift-selftest`,
`four-state-selftest`, `measure-selftest`, `measure-selftest-flat`). Their
misses stand in `signoff/pending` under keys without a colon.

## Building and testing

The test command is

    make ci

which runs the model's self-test, checks that the committed cases are what
the model writes, runs `signoff run --only lock,design,bench,coverage,mutants`
for both levels, takes the tile through placement with its floorplan and scan
check, and runs `signoff run --early` on the placed tile and on the top's
netlist, synthesized on views of the placed tile. `.ci/run` installs what
this needs and calls it. From an empty build folder and an empty HOME, in a
clean checkout of commit 7594f7c, it passed in 28 minutes on 4 threads, over
the 20 minutes aimed at; the mutation runs take most of it.

`make signoff` rebuilds both levels from a clean checkout to GDS and their
hand-off views, runs the tile's setup ECO (`make tile-eco`), runs `signoff
run` on the tile, on the tile after its ECO (`signoff/caprx_tile_eco.toml`)
and on the top, and then the project's own scripts. Its stages took about four and a half hours
together on 8 cores in the runs of `runs/`; `make signoff` itself has not yet
been run in one piece from a clean checkout. Once both levels are built it
runs every check even when one before it fails, and writes a summary to
`build/signoff_summary.txt`; it fails unless both levels give SIGNOFF PASS and
every own script passes. `make handoff` builds the hand-off views alone:
`build/caprx_tile/handoff` and `build/caprx/handoff` hold the GDS, LEF,
Liberty (tile, SS, TT and FF), netlist, SPEF and SDC.

Other targets: `make bench` (both testbenches), `make cases` (regenerate the
vectors), `make tile-place`, `tile-cts`, `tile-route`, `tile-views`,
`top-place`, `top-route`, `top-bumps` (the bump array of the drop analysis,
written into `signoff/caprx.toml`) and `make check-floorplan`. The build
folder is `build/`.

## Open

Every miss of the sign-off runs and of the own scripts stands in
`signoff/pending` with its figure. The classes are:

- The top is built on the routed tile before its ECO (run `tile-route-1`,
  setup -17.7 ps at SS), so the top's `levels` check reads that OPEN run.
  The ECO'd tile passes (run `tile-eco-1`); its views go into the next top
  build.
- The top's clock tree: tile clock pins 119 ps apart, port skew 104 ps and
  skew through the hierarchy 173 ps at SS, and 5 clock pins with 200 ps of
  slew (run `top-route-1`). The top's hold misses (-13.0 ps, on scan hops
  between top registers) and the flat hold misses on the DAC bus inputs
  (-36.3 ps) are not traced yet; the skew is the first suspect.
- The top's VSS drop (4.57% against 2.0%) and the M6 width markers at the
  grid's stacked vias (run `top-route-1`).
- Slew over 0.32 ns on 19 pins of the top (run `top-route-1`).
- The tile has 1,408 flops and 29,109 synthesized cells, against the plan's
  3,400 and 26,000.
