Clean sign-off run (signoff-clean-2)
====================================

``make signoff`` in one piece at commit a1f0c14, in a fresh git worktree
with an empty build folder, from 23:10:27 to 03:58:14 UTC (4 h 48 min;
times below, from ``build/signoff_times.txt``). It exited with status 2,
on ``liberty-check`` alone.

Verdicts
--------

.. code-block:: text

   caprx_tile: exit 0 SIGNOFF PASS caprx_tile: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   caprx: exit 0 SIGNOFF PASS caprx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   handoff: exit 0
   scan-shift: exit 0
   four-state: exit 0
   four-state-gates: exit 0
   measure: exit 0
   liberty-check: exit 2

Both levels give SIGNOFF PASS in one piece. Since ``signoff-clean-1`` at
1f2f170, only ``runs/signoff.csv`` and documents changed, so the flow,
pinned to its thread counts, gave the same databases: every figure of both
levels and of ``measure`` equals that run's to the last digit shown
(``signoff_clean_1.rst``), and the top's ``record`` now passes. ``lock`` is
N/A because the worktree lies outside the project's folder. The release
runs in the checkout compare it (``release_runs_2.rst``).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - minutes
   * - tile: synthesis to GDS, setup ECO, views at SS, TT and FF, hand-off
     - 00:29:28
     - 79
   * - tile: ``signoff run`` (4 threads), beside the top's build
     - 00:39:16
     - 10
   * - top: synthesis to route, hold ECO with its detailed route, finish, GDS merge, hand-off
     - 02:25:05
     - 116
   * - top: ``signoff run`` (8 threads)
     - 02:55:47
     - 31
   * - top's Liberty views and hand-off manifest
     - 03:00:03
     - 4
   * - scan shift, four-state on RTL and on the final netlists
     - 03:12:21
     - 12
   * - measure (SLVT, floorplan, drop per rail, skew at SS and FF, flat timing)
     - 03:38:04
     - 26
   * - liberty-check (views of both levels at SS, TT and FF against flat timing)
     - 03:58:14
     - 20

The tile took 79 minutes against 99 in ``signoff-clean-1``, which shared the
machine with CI for its first half hour.

Figures
-------

The top's hold ECO found the same 120 endpoints and inserted the same 148
BUFx2, and its detailed route of 24,082 nets ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - 
     - SS
     - TT
     - FF
   * - top hold, func and shift
     - +10.1 ps
     - +13.1 ps
     - +8.6 ps
   * - top setup, func
     - +13.6 ps
     - +164.8 ps
     - +205.3 ps
   * - top setup, shift
     - +593.6 ps
     - +711.7 ps
     - +773.8 ps
   * - tile setup / hold
     - +5.3 ps setup
     - 
     - +12.8 ps hold
   * - flat, func: setup / hold
     - +5.2 / +22.7 ps
     - 
     - +207.0 / +6.2 ps
   * - flat, shift: setup / hold
     - +884.9 / +22.7 ps
     - 
     - +942.7 / +9.9 ps

- Skew of ``clk`` through the hierarchy (``measure-skew``): 70.4 ps at SS,
  42.2 ps at FF; the top's farthest register 36.2 ps from the tiles' mean
  at SS, over its 30 ps share.
- Drop: top VDD 1.681%, VSS 1.747%; summed with the tile's per rail 1.902%
  and 2.035%.
- Power at TT: block 178.68 mW, the top's own cells 7.94 mW.
- Port skew 19.5 ps at SS and 24.5 ps at FF, worst clock pin slew 35.8 ps
  at TT, DRC 0 beyond the 16 stock classes.

The excerpts of both sign-off reports are ``signoff_caprx.txt`` and
``signoff_caprx_tile.txt``; the hand-off manifest of commit a1f0c14 lists
21 files.

liberty-check
-------------

It failed as in ``signoff-clean-1``, with the same counts: the tile's views
on 84 items at each corner (all earliest clock-to-output), the top's on 747
items at SS, 745 at TT and 722 at FF. The fixes were tried on this run's
databases in ``liberty_views_1.rst`` and landed after a1f0c14, so they are
not in this run.
