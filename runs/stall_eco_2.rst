Stall counter ECO, second run (stall-eco-2)
===========================================

The ECO stage as fixed after ``stall-eco-1`` (commit eed9b90, the scripts of
d672520), run by ``make stall-synth stall-eco stall-gds`` in a second
development build on the same 1.0 database, detailed router at 6 threads,
from 01:42 to 03:01 UTC on 2026-12-25, then ``signoff run
signoff/caprx_stall.toml`` (8 threads) from a worktree at eed9b90, where
``lock`` is not applicable.

.. code-block:: text

   stall: adc_valid carried by 5 buffers
   [INFO FLW-0931] stall: 154 cells added, 17 of them flops
   [INFO FLW-0932] stall: 17 flops spliced into the chain from scan_in[16] between u_prbs.state\[10\]$_SDFFE_PP0P_ and u_prbs.state\[7\]$_SDFFE_PP0P_
   [INFO FLW-0933] stall: 11 hold buffers
   [INFO FLW-0934] stall: 165 cells added, 19.770 um2
   stall detailed route: 0 violations

Three faults of the first run are gone. Parasitics pass on every net (the
finish stage read its SPEF with no STA-1650 warning), the slew check passes
with the ``adc_valid`` chain, and power and drop now run and pass. Also
passed: size, structure, corners, placement, crossings, grid, design,
equiv, clocks, constrained, exceptions, sdc, rtl, macros, bench, coverage,
LVS, routing and gatesim (24 of 24). Two checks fail:

.. code-block:: text

   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.014697 ns (at least 0), u_top_registers.addr_q[0]$_SDFF_PP0_/QN to u_top_registers.top_rdata[12]$_SDFF_PP0_/D; 2 of 7016 endpoints miss, by 0.02624 ns in all
   FAIL  frozen       6 of 8 items passed
           fail logic: 1 changes: u_prbs.state[7] (its logic differs from u_top_registers.u_stall_counter.count[1]$_SDFFE_PP0P_.QN on)
           fail listed: 1 frozen.except names that match no change: u_prbs.state?7?

The rest of the run: DRC passes (nothing beyond the 16 stock classes),
mutants pass (30 of 30, 20 of 20) and the ECO's goals pass (165 cells added,
none removed, moved or resized, 19.77 um2 added). ``levels`` fails because
the development build holds no sign-off run of the tile, and ``record``
because ``runs/signoff.csv`` has no row for the ECO yet:

.. code-block:: text

   SIGNOFF FAIL caprx_stall (not signed off): 26 passed; failed: frozen, slack, levels, record; not applicable: lock, antenna, rebuilt, faults

Other figures of the run: the top's static drop 1.50%, port skew 25.6 ps,
and the worst clock pin slew 54.8 ps at TT (35.4 ps in 1.0; the limit is
60 ps). That slew rose on the clock leaves that took the new flops, and it
is the next thing to read when the stage runs again. Power came out at
8.00 mW with no tile run to count, so it is not comparable with 1.0's
block figure.

Diagnosis
---------

- Frozen. An except name is matched against the whole register name, with
  its suffix, so ``u_prbs.state?7?`` matched nothing. The list now has
  ``u_prbs.state?7?*``, the form that already serves the read-data
  registers.
- Setup. The two misses are ``top_rdata[12]`` (-14.7 ps) and
  ``top_rdata[3]`` (-11.5 ps) at SS, both from ``addr_q[0]`` through the
  1.0 read multiplexer. The OR2x2 join beside the flop takes 28.6 ps there,
  only 5 ps less than the AO21x1 of the first run, and the released path
  reaches the old D net at 1.404 ns against a required time of 1.418 ns, so
  any join gate on that net misses. The cut at the old D net cannot close
  these two bits. Two ways remain for the next run: give the read-data
  flops a later clock with a buffer after their clock gate (their D paths
  gain at least 28 ps of hold from the join, but their SI hops hold only
  15.6 ps at FF and need buffers then), or join the term one level earlier
  in the released cone, which means changing or resizing a released gate.

Before and after
----------------

Worst slack in ps over every path group, from sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``signoff-clean-4``)
     - 1.1 (``stall-eco-1``)
     - 1.1 (``stall-eco-2``)
   * - setup func SS / TT / FF
     - +10.2 / +164.4 / +204.9
     - -13.8 / +157.2 / +191.3
     - -14.7 / +156.8 / +198.0
   * - setup shift SS / TT / FF
     - +593.7 / +711.8 / +773.9
     - +593.8 / +712.1 / +774.2
     - +593.4 / +711.8 / +774.0
   * - hold SS / TT / FF (both modes)
     - +10.5 / +14.7 / +9.5
     - +9.9 / +13.2 / +5.0
     - +11.7 / +16.7 / +9.4
   * - cells added, area
     -
     - 163, 19.493 um2
     - 165, 19.770 um2
   * - worst clock pin slew at TT
     - 35.4 ps
     - not read
     - 54.8 ps

Not run on 1.1: flat timing, skew through the hierarchy, drop per rail
summed with the tile, SLVT share, floorplan, views, ``liberty-check``, the
``--release`` run, and ``make signoff-1.1`` in one piece.
