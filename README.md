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

![Routed top of release 1.0, M2 to M7: twelve tiles, the top's M6 and M7 routing over them (signoff-clean-4)](runs/pictures/caprx_routed.png)

Sign-off status. Release 1.0 (commit 3bb1b44) is signed off: the
one-piece `make signoff` at that commit (run `signoff-clean-3`) gave
SIGNOFF PASS for both levels and every own script passed, and so did the
release runs (`runs/release_runs_3.rst`). Release 1.0 has a fault in the
ring node: a request frame that begins while the node is held in ring reset
has its tail taken as a new request and performed. The RTL on main mends
it, its bench checks it, sign-off now times `scan_en` in shift mode at both
levels, and the hand-off SDC stands alone. The tile is unchanged and passes
sign-off, also under `--release`. The top was laid out again for the mended
RTL (`signoff-clean-5`, and its ECO stage again in `signoff-clean-6`), and
that layout is not signed off: it misses hold on two DAC bus inputs, by
9.8 ps at SS and 3.6 ps at FF, and the row stands in `signoff/pending`. Until the top passes, the block to integrate is release
1.0, with the ring fault listed under Open.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 12 symbols per cycle | 12 (`bench_symbols_per_cycle`) | `ci-function`, `signoff-clean-3` |
| tile throughput | 1 symbol per cycle | 1 | `ci-function`, `tile-signoff-2` |
| bit-exact against the model | every output | all 9 tile cases and the 3 top cases, on RTL and on the final netlists | `ci-function`, `signoff-clean-3` |
| LMS loop | at most 8 cycles | 5 enabled edges (RTL assertion in every run) | `ci-function` |
| tile timing, routed | 1.0 GHz, setup and hold at SS, TT and FF | setup +5.3 ps at SS, hold +12.8 ps at FF, both modes; SIGNOFF PASS | `signoff-clean-3` |
| top timing, routed | 1.0 GHz | after the ECO stage, both modes: setup +10.2 ps at SS; hold +10.5 ps at SS, +14.7 ps at TT, +9.5 ps at FF (before it -12.1, -2.5 and -1.2 ps in `top-route-3`); SIGNOFF PASS | `signoff-clean-3` |
| flat timing of both levels | setup and hold met | func: setup +5.2 ps at SS, hold +24.5 ps at SS and +6.3 ps at FF; shift: setup +884.9 ps at SS, hold +23.1 ps at SS and +9.3 ps at FF | `signoff-clean-3` |
| clock skew, tile | 40 ps | 32.4 ps at SS, extracted (insertion 182.7 ps mean) | `tile-signoff-2` |
| clock skew through the hierarchy | at most 100 ps | 69.8 ps at SS, 41.7 ps at FF over 19,764 registers (`measure-skew`); tile means 15.6 ps apart at SS | `signoff-clean-3` |
| port skew, clock slew | at most 50 ps, 60 ps at TT | top port skew 19.9 ps at SS, 24.7 ps at FF, worst clock pin slew 35.4 ps at TT; the clocks group passes at both levels | `signoff-clean-3` |
| static drop | 3% (1% tile, 2% top) | tile 0.29%; top VDD 1.68%, VSS 1.75%; summed per rail 1.90% and 2.04% (`measure-ir-sum`) | `signoff-clean-3` |
| DRC | no class beyond a stock block's | tile clean; top only the 16 classes that stock blocks break | `signoff-clean-3` |
| LVS, antennas, routing | clean | clean at both levels (LVS by tracing, the kit has no deck; the kit has no antenna rules) | `signoff-clean-3` |
| slew and load | Liberty limits | no pin over them at either level | `signoff-clean-3` |
| tile utilization at start | 58% | 58.3% (91.654 x 67.896 um), 67% routed | `tile-route-1` |
| block outline | about 1.7:1, fixed at RTL freeze | 431.784 x 257.040 um (1.68:1), in the die_area goals of both levels | `signoff-clean-3` |
| channels | at most 12 um | 10.298 um between lanes, 10.404 um between bands | `top-route-1` |
| routing layers | tile M1 to M5, top to M7 | met at both levels | `signoff-clean-3` |
| SLVT share | at most 28% per level | tile 9.0% (count of cells); top 0.0% (`measure-slvt`) | `signoff-clean-3` |
| scan | every register but the synchronizers' first stages, shift through every chain | tile 4 chains of 352; top 19 chains; shift simulation passes at both levels | `signoff-clean-3` |
| four-state reset | no control output unknown after reset | passes on RTL and on the final netlists | `signoff-clean-3` |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `ci-function`, `signoff-clean-3` |
| mutants | 85% and 70% caught | pass at both levels with no survivor; mutant 20 (a bridge reset) is caught at 29 of 73 release offsets, the other 44 show no effect at any port | `ci-function`, `signoff-clean-3` |
| DAC bus | exactly 2 cycles | 2 (port rule in every top run) | `ci-function`, caprx_tb dac |
| ring response | at most 12 ring_clk cycles | 7 worst case by analysis, 6 in simulation | caprx_tb ring |
| hand-off views | Liberty of both levels at SS and FF agree with flat timing | within 1.35 ps at the tile and 1.22 ps at the top, at SS, TT and FF (`liberty-check`, tolerance 3 ps + 0.5%) | `signoff-clean-3` |
| CI | about 20 minutes | 770 s for the three lanes from a clean worktree of e788ee1, empty HOME and build folder; the top lane alone 13 min 43 s at 5 threads beside the top's build at b6e9659 | `ci-lanes-5`, `ci-top-1` |

Sizes. The plan estimated about 26,000 cells for a tile and 14,000 for the
top's own logic, about 326,000 for the block. The corrected plan in the
specification (section Cell counts) takes the synthesized netlists as they
are, since the filter's and equalizer's Booth rows and carry-save trees hold
84% of a tile and the twelve MSE monitors 80% of the top:

| | estimate | corrected plan, synthesized | placed, without fill, tap and decap |
|---|---|---|---|
| tile | 26,000 cells | 29,109 cells, 1,408 flops | 32,956 |
| top, own cells | 14,000 cells | 19,153 cells, 2,967 flops | 24,484 (`top-route-1`) |
| block | about 326,000 | 368,461 | 419,956 |

Power at TT with the workload test's activity (sign-off's power group,
100% of pins annotated): a tile takes 14.23 mW (8.30 internal, 5.85
switching, 0.07 leakage), and the block 178.69 mW: 170.74 mW in the twelve
tiles and 7.95 mW in the top's own cells (3.75 internal, 4.16 switching,
0.03 leakage), run `signoff-clean-3`. The integration notes give the split
by level and the Vt counts.

The table gives release 1.0. The top of the mended RTL was laid out in run
`signoff-clean-5` (`runs/signoff_clean_5.rst`, picture
`runs/pictures/caprx_routed_clean5.png`), and its ECO stage ran again in
`signoff-clean-6` (`runs/signoff_clean_6.rst`) with a second look at hold
and the one far clock sink moved to its leaf. There it meets setup by
+5.3 ps at SS, every clock pin's slew (43.2 ps at TT) and shift setup
(+799 ps), and misses hold on two DAC bus inputs (-9.8 ps at SS, -3.6 ps
at FF). The paragraph below gives `signoff-clean-5`, before that rerun.
In `signoff-clean-5` the top passed every sign-off group but slack, clocks,
record and levels (the tile's run in that folder was the one that failed on
its record). It meets setup by +7.7 ps at SS,
misses hold by 1.3 ps at SS and 4.1 ps at FF on five DAC bus inputs into
`u_dac_stage1`, and one register's clock pin (`u_config_bus.cfg_we`) sees
78.0 ps at TT against 60 ps. Its shift setup read -2.181 ns on the 97
ring_clk scan enables because the shift SDC put them under the bridge's
1 ns crossing bound; commit c094f23 gives them a bound of their own, with
which the same layout reads +779 ps. Skew through the hierarchy is 89.9 ps
at SS and 71.2 ps at FF (69.8 and 41.7 in 1.0), the drop summed per rail is
1.90% and 2.04% as in 1.0, and the scan shift, four-state runs, hand-off
views (within 1.35 ps of flat timing) and stand-alone hand-off SDC pass.
Flat timing of both levels misses hold on the same DAC bus inputs, by
6.3 ps at SS and 14.9 ps at FF, and meets setup (+5.2 ps at SS).

The figures come from the runs recorded in `runs/`; the run names refer to
its table.

## Release

Release 1.0 is commit 3bb1b44 (tag `caprx-1.0`). It was signed off by
`make signoff` in one piece from a clean worktree with an empty build
folder (`signoff-clean-3`, 5 h 2 min), in which both levels gave SIGNOFF
PASS and every own script passed, and by `signoff run signoff/NAME.toml
--release` for each level in the checkout on that build, with the lock
compared: SIGNOFF PASS for caprx_tile (12 minutes) and caprx (2,556 s),
run `release-runs-3`. Its hand-off is GDS (the top merged with the
tile's), LEF, final netlist, SPEF at SS and FF, SDC for the func and shift
modes, and Liberty at SS, TT and FF with a min view beside each; the
manifest of the release build (27 files) is `runs/handoff_manifest.txt`.
Release 1.0 has the ring fault described above, and its SDC sources the
sign-off installation, so another timer cannot read it as it stands.

The next release, 1.0.1, is the mended RTL on a new top with the tile of
1.0. Its tile gives SIGNOFF PASS under `--release` at commit d3af641 (run
`release-runs-4`); its top is not signed off yet (`signoff-clean-5`). Its
hand-off has twelve SDC files in place of the four, one per level, mode
and corner, with every port budget as a number. `doc/integration.rst`
tells the chip how to place and close the block, and lists what changes
in 1.0.1.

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
layers (`make measure-slvt measure-floorplan`), the static drop of tile
and top added per rail (`make measure-ir-sum`), the hand-off Liberty
views of both levels against flat timing (`make liberty-check`) and the
hand-off SDC, which stands alone and must give the sign-off SDC's port
slacks in a plain OpenSTA session (`make handoff-sdc`). Each has a
self-test target that feeds it a bad input and expects it to fail
(`scan-shift-selftest`, `four-state-selftest`, `measure-selftest`,
`measure-selftest-flat`, `liberty-check-selftest`,
`handoff-sdc-selftest`). Their
misses stand in `signoff/pending` under keys without a colon.

## Building and testing

The test command is

    make ci

which runs three lanes side by side with fixed thread counts: the top's
`signoff run --only lock,design,bench,coverage,mutants` (5 threads), the
model's self-test, the check that the committed cases are what the model
writes and the tile's function checks (2 threads), and the tile through
placement with its floorplan and scan check and `signoff run --early` on the
placed tile and on the top's netlist, synthesized on views of the placed
tile (4 threads). `.ci/run` installs what this needs and calls it. From an
empty build folder and an empty HOME, in a clean worktree of commit
e788ee1, the three lanes of that time passed in 770 s (run `ci-lanes-5`).

`make signoff` rebuilds both levels from a clean checkout: the tile to GDS
with its setup ECO and its views, then the tile's `signoff run` beside the
top's build, and once the top is built and the tile's run has ended, side by side, the top's `signoff
run` followed by measure, the top's Liberty views and the hand-off followed
by liberty-check, and the scan shift and four-state simulations. It writes
the time of each stage to `build/signoff_times.txt` and a summary to
`build/signoff_summary.txt`, and fails unless both levels give SIGNOFF PASS
and every own script passes. Run in one piece at 3bb1b44
(`signoff-clean-3`, with the own scripts one after another), it took 5 h
2 min and passed. On the mended RTL (`signoff-clean-5`) it took 3 h 55
min: 81 minutes for the tile, 112 for the top with its ECO stage, and 38
for the three lanes after it. A stage reruns when the content
of its inputs changes, not their dates. `make handoff` builds the hand-off
alone: GDS, LEF, netlist, SPEF at SS and FF from the sign-off extraction,
SDC by mode and corner with each port budget as a number, and Liberty at
SS, TT and FF of both levels with a min view
beside each, the top's written from flat timing of both levels, listed
with sizes, md5 and commit in `build/handoff/MANIFEST.txt`.
`doc/integration.rst` is the integration note for the chip.

The stall counter of release 1.1 was written as a functional ECO on the
routed top of release 1.0: the patches in `eco/`, `flow/caprx/stall.mk`,
`flow/caprx/stall_eco.tcl`, `stall_patch.py` and `stall_patch.sv`,
`scripts/stall_dump.tcl` and `signoff/caprx_stall.toml`. The top of
release 1.0.1 is a new layout, so these files are outside the build and
CI. They run at commit 18f4b4e, where `make signoff` and then `make
signoff-1.1` build 1.0 and the ECO on it; there the ECO misses setup at SS
(`stall-eco-2`) and is not signed off.

Other targets: `make bench`, `make cases`, `make tile-place`, `tile-cts`,
`tile-route`, `tile-eco`, `tile-views`, `top-place`, `top-route`, `top-eco`,
`top-views`, `top-bumps` (the bump array of the drop analysis, written into
`signoff/caprx.toml`), `make sizes` (cells per RTL unit), `make pictures`
and `make check-floorplan`. The build folder is `build/`.

## Open

`signoff/pending` holds one row of the top of the mended RTL
(`signoff-clean-6`): `caprx:slack`, hold -9.8 ps at SS and -3.6 ps at FF on
two DAC bus inputs into `u_dac_stage1`. Its cause and the fix that the next
run needs are in `runs/signoff_clean_6.rst`. `runs/signoff.csv` holds the
figures of that layout. These
findings fail no check and stay open, each with its figure:

- Release 1.0, the signed-off block, performs the tail of a request frame
  that began while the ring node was held in ring reset, as described
  above. The mend is in the RTL on main and in the top of
  `signoff-clean-5`, which is not signed off.
- The skew split gives 30 ps between the top's registers and the tiles'
  mean. In release 1.0 the top's earliest register lies 36.1 ps before that
  mean at SS (22.6 ps at FF), while skew through the hierarchy stays at
  69.8 ps of its 100 ps (`signoff-clean-3`). On the new top the skew
  through the hierarchy is 89.9 ps at SS and 71.2 ps at FF
  (`signoff-clean-5`), with `u_bridge_clk.ack_rdata[6]` the earliest
  register.
- The clock review's open findings: the same share exceeded at FF at the
  clock tree stage (33.5 ps, CLK-2), and the feeds from the register pair
  buffers to the taps are long and slow (CLK-7).
- In release 1.0's draw, mutant 20 is caught at 29 of the 73 release
  offsets of the bench's sweep. The other 44 show no effect at any port.
- The sign-off extraction has one set of wire resistance and capacitance
  for every corner, so the hand-off SPEF files at SS and FF are the same
  file (same md5 in the manifest).
- A read of the RTL against the style rules found long comments, an unused
  constant and four assertions that restate an assignment. The RTL keeps
  them, since it is frozen (specification, section RTL freeze).
- Release 1.1 (the stall counter) is specified but not built on the new
  top. Its ECO, written for the layout of release 1.0, runs at commit
  18f4b4e and misses setup at SS there (-14.7 ps, `stall-eco-2`).
- A GDS carries the date of its writing, so the tile's GDS of a rebuild
  matches release 1.0's in size but not in md5.
- `make ci` from a clean worktree of 62d8f78 with an empty HOME took
  12 min 38 s beside the top's ECO stage and failed in the tile lane's
  `cases-check` (`ci-lanes-6`): on this machine `model/gen_cases.py` writes
  stimuli that differ from the committed cases in thousands of lines, with
  NumPy 2.4.6 (`python3`) and with 2.2.4 (`/usr/bin/python3`) alike. The
  model and the cases have not changed since the CI that passed, so the
  generator's floating-point channel depends on the NumPy build. The top
  lane and the flow lane passed; the tile's function checks did not run.
