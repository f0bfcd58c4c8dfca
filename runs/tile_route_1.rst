Run tile-route-1: the tile routed, its views and its first full sign-off run
=============================================================================

The tile went from synthesis to GDS at commit 4f66ed9 (RTL of 42b55de), with
``make tile-route tile-handoff`` on 4 threads and 8 for detailed routing. The
views were written one corner per session after the latency report was
mended (b410976), and ``signoff run
signoff/caprx_tile.toml`` ran on the result with 4 jobs.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - other
   * - synthesis
     - n/a
     - n/a
     - 29,109 cells, 3,426.5 um2, 1,408 flops
   * - placement, after repair
     - +10.0
     - +10.1
     - four chains of 352 scan flops, 39 scan-hop buffers taken out
   * - clock tree, before repair
     - -43.6
     - -17.3
     - free and gated registers balanced at 221 ps
   * - clock tree, after repair
     - +9.1
     - +14.2
     - latency 155.8 ps mean at SS, skew 24.4 ps (estimated)
   * - global route, after repair
     - +0.7
     - +15.0
     - 0 overflow, 38% of resources used
   * - detailed route
     - n/a
     - n/a
     - 11,360, 2,429, 1,866 violations in the first passes, 0 at the end, 0 antenna violations
   * - sign-off, extracted
     - -17.7
     - +12.8
     - latency 182.7 ps mean at SS, skew 32.8 ps

The sign-off run gave SIGNOFF FAIL, but every failing item other than the
three below was a stale row of the pending list, written before the tile was
routed. DRC (the kit's deck on 36 of 70 windows, markers in stock classes
aside), LVS by tracing, antennas, routing, IR drop (0.29% on VSS, 0.22% on
VDD), slew, capacitance, clock slew (41.4 ps), port skew (10.1 ps), hold in
both modes at every corner, equivalence, the gate-level bench, crossings,
coverage (100% of lines and branches) and mutants (100%) passed.

- ``slack``: setup in func at SS is -17.7 ps, 15 of 2,894 endpoints, TNS
  -78.5 ps. The worst path runs from a matched filter tap register
  (``u_config.g_bank[5].u_bank.q[18]``) through the filter's product to
  ``u_filter.g_output[1].u_row_carry.q[11]``. Global routing had it at
  +0.7 ps with a repair margin of 5 ps, so detailed routing cost about 18 ps
  on these paths.
- ``structure``: ``cfg_wdata[15:14]`` have no load. Writes take only a
  register's listed bits and the widest tile field is 14 bits, so this is
  the design's intent and is now listed under ``[[allow]]``.
- ``record``: no row yet in ``runs/signoff.csv``.

The worst setup and hold per mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - -17.7 / +37.9
     - +165.8 / +21.5
     - +211.8 / +12.8
   * - shift
     - +139.2 / +37.9
     - +210.7 / +21.5
     - +250.9 / +12.8

A timing ECO on the routed database was tried three ways in one session of
the flow, and each stopped before any change was made: with incremental
global routing the resizer could not rebuild the touched nets from the
global routes (``RSZ-0074 Failed to build tree from global routes ... found
route to 1 pins, expected 3``), and with placement estimates under the
extracted parasitics it stopped with ``EST-0104 inconsistent parasitics
state``. The routed slack that the session read before the repair equalled
the sign-off figure (-17.7 ps setup, +12.3 ps hold at FF).

Global route with a larger repair margin
----------------------------------------

To see whether repair at global route could leave room for the 18 ps that
detailed routing takes, the tile was taken again from its clock tree
database through global route with ``TILE_GRT_SETUP_MARGIN`` at 25 ps in
place of 5 (run ``tile-grt-margin``, a copy of the run's database, stopped
after global route).

.. list-table::
   :header-rows: 1

   * - margin
     - endpoints repaired
     - setup at SS after repair (ps)
     - hold at FF (ps)
   * - 5 ps
     - 150
     - +0.7
     - +15.0
   * - 25 ps
     - 219 (2,320 cells resized, 2,086 of them to another Vt)
     - -1.1
     - +15.0

The repair stops at the same place, so a larger margin buys nothing there.
The path is the limit: a matched filter tap register behind its bank's clock
gate launches about 25 ps after the mean clock (ICG and two buffer levels),
and the product, carry-save tree and row carry after it take about 925 ps at
SS. Detailed routing was not repeated.
