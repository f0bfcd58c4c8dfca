Run tile-eq3: the tile at EQ_TAPS 3
===================================

After EQ_TAPS was set to 3 and the filter shift to 4, the tile was run
again from synthesis to its views (commit 1ac24f6, and again at 820a8ee
with a cosmetic RTL change, giving the same database). ``make tile-abstract
check-floorplan`` on 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 28,865 (1,396 flops, 77 clock gates)
   * - die
     - 91.47 x 67.76 um
   * - utilization at start, after repair
     - 58.2%, 64%
   * - placed cells
     - 31,344, every flop a scan flop
   * - scan chains
     - four of 349 flops
   * - SLVT
     - 727 cells (2.3%)
   * - setup at SS, flow constraints
     - WNS -7.2 ps, TNS -7.2 ps
   * - next worst setup paths
     - +6.0 to +6.8 ps
   * - hold at FF, ideal clocks
     - +8.6 ps

The one failing endpoint is a scan hop, ``u_config.g_bank[6].u_bank.q[9]``
to the scan input of ``q[12]``, which carries a chain of 42 buffers from
timing repair (957 ps of arrival against 950 ps required). The flow
constraints leave ``scan_en`` free, so this hop is timed at 1 ns there. In
the functional mode ``scan_en`` is 0 and the path is not timed, and in shift
it has 10 ns. So the functional worst slack is +6.0 ps. The buffer chain is
a fault of the repair that is open: the same hop has +418 ps of hold slack
at FF with ideal clocks, so the chain is not needed for hold either. It must
be understood before the clock tree, since it wastes area and would hide a
real miss.

The placement checks passed in every mode (flow, func, shift, view): no
constraint that matches nothing, no unconstrained endpoint in func,
``check_placement`` and ``check_power_grid`` clean. ``check-floorplan``
passed: CORE_UTILIZATION 58, start utilization 58.2%, no cell outside the
core, pins on their sides, all 1,396 scan flops on four balanced chains. The
early sign-off run on this database passed lock, placement (taps), sdc,
constrained and exceptions.

Log lines::

    worst slack max -7.23
    worst slack min 8.59
    cells 31344, flops 1396 (scan 1396), clock gates 77, SLVT 727 (2.3%)
    pass: start utilization 58.2% (3413 um2 of cells in 5867 um2 of core, die 91.47 x 67.76 um)
    pass: chain lengths 349 349 349 349 are balanced
