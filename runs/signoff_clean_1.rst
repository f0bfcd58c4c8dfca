Clean sign-off run (signoff-clean-1)
====================================

``make signoff`` in one piece at commit 1f2f170, in a fresh git worktree
with an empty build folder, from 17:30:41 to 22:51:50 UTC (5 h 21 min;
times below, from ``build/signoff_times.txt``). It exited with status 2. CI (``ci-lanes-2``)
ran beside its first half hour.

Verdicts
--------

.. code-block:: text

   caprx_tile: exit 0 SIGNOFF PASS caprx_tile: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   caprx: exit 1 SIGNOFF FAIL caprx (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
   handoff: exit 0

The tile signs off. The top fails one check, ``record``, and passes every
other group, slack among them:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail hold_slack_ns: 0.008552, recorded as -0.012111 (within 0.02)

``runs/signoff.csv`` still held the hold slack of ``top-route-3``, the top
before its hold ECO. The ECO moved the worst hold by 20.7 ps, 0.7 ps beyond
the record's 2% of the period. The figures were renewed by ``signoff run
signoff/caprx.toml --only slack --record`` on this run's build and committed
(d8f8608). This run therefore does not give SIGNOFF PASS for the top, and
``make signoff`` exited with a failure; the release runs of both levels on
d8f8608, on this run's build, are recorded in ``release_runs_1.rst``.

``lock`` is N/A in this run because the worktree lies outside the project's
folder and finds no locked copy to compare; ``signoff lock`` in the checkout
gives LOCK PASS, and the release runs compare the lock.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - minutes
   * - tile: synthesis to GDS, setup ECO, views at SS, TT and FF, hand-off
     - 19:09:32
     - 99
   * - tile: ``signoff run`` (4 threads), beside the top's build
     - 19:21:31
     - 12
   * - top: synthesis to route (detailed route 54 min at 8 threads), hold ECO with its detailed route (about 45 min), finish, GDS merge, hand-off
     - 21:15:39
     - 126
   * - top: ``signoff run`` (8 threads)
     - 21:48:11
     - 33
   * - top's Liberty views and hand-off manifest
     - 21:52:02
     - 4
   * - scan shift, four-state on RTL and on the final netlists
     - 22:06:57
     - 15
   * - measure (SLVT, floorplan, drop per rail, skew at SS and FF, flat timing)
     - 22:32:54
     - 26
   * - liberty-check (views of both levels at SS, TT and FF against flat timing)
     - 22:51:50
     - 19

Top hold ECO
------------

The hold endpoints under 10 ps were the same as in ``top-eco-2``: 62 and 66
in func at SS and FF, 62 and 104 in shift, 120 endpoints in all; 148 BUFx2
were inserted, none left out for setup. The new ECO route (commit 1f2f170)
took out the wires of 24,082 nets and routed in detail from the kept global
routes: 6,745 violations after the first iteration (17 minutes), 0 at the
end. No DRT-1231.

Figures of the top (sign-off, extracted, both modes alike in hold)
---------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - 
     - SS
     - TT
     - FF
     - ``top-route-3`` (before the ECO)
   * - hold, func and shift
     - +10.1 ps
     - +13.1 ps
     - +8.6 ps
     - -12.1, -2.5, -1.2 ps
   * - setup, func
     - +13.6 ps
     - +164.8 ps
     - +205.3 ps
     - +11.1 ps at SS
   * - setup, shift
     - +593.6 ps
     - +711.7 ps
     - +773.8 ps
     - +594.5 ps at SS

- Placed cells of the top 23,549 (23,401 before the ECO), cell area
  3,171.6 um2, wire 416,550 um; DRC and router violations 0 (16 stock
  classes, 71,743 markers, not judged).
- Clocks: port skew 19.5 ps at SS, 24.5 ps at FF; worst clock pin slew at
  TT 35.8 ps; sign-off's clock skew figure 40.2 ps.
- Drop: VDD 1.681% (11.8 mV), VSS 1.747% (12.2 mV).
- Power at TT, workload of 18,866 ns: block 178.68 mW; the top's own cells
  3.747 internal, 4.156 switching, 0.034 leakage (7.94 mW); twelve tiles
  170.74 mW at 14.23 mW each; 100% of 79,969 pins annotated.

Tile: setup +5.3 ps at SS, hold +12.8 ps at FF, 14.228 mW, the figures of
``tile-signoff-2`` again, as the flow repeats at its pinned thread counts.

Own scripts
-----------

.. code-block:: text

   scan-shift: exit 0
   four-state: exit 0
   four-state-gates: exit 0
   measure: exit 0
   liberty-check: see below

``measure`` (own checks, ``build/own_measure.log``):

- SLVT share: tile 9.0%, top 0.0%; floorplan of both levels passes.
- Drop summed per rail (``measure-ir-sum``): VDD 1.902% (13.35 mV), VSS
  2.035% (14.22 mV), at most 3%.
- Skew of ``clk`` through the hierarchy (``measure-skew``, 19,764
  registers): 70.4 ps at SS and 42.2 ps at FF; inside a tile 32.4 and
  21.6 ps, between the tiles' means 16.3 and 12.7 ps, the top's farthest
  register 36.2 ps (SS, over its 30 ps share) and 22.7 ps (FF) from the
  tiles' mean; ``ring_clk`` 11.1 and 6.4 ps.
- Flat timing of both levels (``measure-flat-timing``, per-corner sign-off
  SPEF of each level): func setup +5.2 ps at SS, hold +22.7 ps at SS and
  +6.2 ps at FF; shift setup +884.9 ps at SS, hold +22.7 ps at SS and
  +9.9 ps at FF. Before the ECO (``top-route-3``) the flat hold missed by
  0.2 ps at SS and 2.7 ps at FF; its pending row is removed.

``liberty-check`` (exit 2) failed on every view it compared: the tile's at
SS, TT and FF on 84 items each, all earliest clock-to-output; the top's on
747 items at SS, 745 at TT and 722 at FF. At FF the worst are
``dac_out_data[91]`` latest clock-to-output -19.5 ps, ``scan_out[0]``
-33.3 ps and ``scan_in[7]`` hold -6.4 ps. Worst differences, model less
flat, at SS:

.. code-block:: text

   interface        kind         arcs  worst model - flat (ps)  port
   cfg_rdata        output_min     32                   +16.36  cfg_rdata[13]    (tile)
   dac_out_data     output_max    512                   -15.33  dac_out_data[91]
   dac_out_data     output_min    512                   +17.10  dac_out_data[119]
   dec_data         output_min     96                   +14.27  dec_data[20]
   scan_in          hold           38                   -12.76  scan_in[7]
   scan_in          setup          38                   +10.93  scan_in[7]
   scan_out         output_max     38                   -41.73  scan_out[0]
   scan_out         output_min     38                   +24.51  scan_out[16]

These are the three causes of ``signoff/pending``, with the same figures as
on the views of ``top-route-3`` within 0.3 ps: the ECO did not move the ports' drivers.
