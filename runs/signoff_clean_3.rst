Clean sign-off run (signoff-clean-3)
====================================

``make signoff`` in one piece at commit 3bb1b44, in a fresh git worktree
with an empty build folder, from 06:03:00 to 11:04:36 UTC (5 h 2 min; times
below, from ``build/signoff_times.txt``). It exited with status 0: both
levels gave SIGNOFF PASS and every own script passed, ``liberty-check``
included. This is the run that release 1.0 rests on.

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
   liberty-check: exit 0

``lock`` is N/A because the worktree lies outside the project's folder. The
release runs in the checkout compare it (``release_runs_3.rst``).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - minutes
   * - tile: synthesis to GDS, setup ECO, views and min views at SS, TT and FF, hand-off
     - 07:36:22
     - 93
   * - tile: ``signoff run`` (4 threads), beside the top's build
     - 07:46:09
     - 10
   * - top: synthesis to route, ECO stage (hold and output buffers) with its detailed route, finish, GDS merge, hand-off
     - 09:26:28
     - 110 from the tile's hand-off
   * - top: ``signoff run`` (8 threads)
     - 09:59:12
     - 33
   * - top's Liberty views from flat timing at SS, TT and FF, hand-off manifest
     - 10:10:38
     - 11
   * - scan shift, four-state on RTL and on the final netlists
     - 10:22:26
     - 12
   * - measure (SLVT, floorplan, drop per rail, skew at SS and FF, flat timing)
     - 10:46:09
     - 24
   * - liberty-check (views of both levels at SS, TT and FF against flat timing)
     - 11:04:36
     - 18

The run took 14 minutes longer than ``signoff-clean-2``. The tile's stage
took 14 minutes more, of which the min views account for about 2, and the
top's views 7 more. The databases do not depend on the time taken, since
the flow runs at pinned thread counts. A bench and model check of another
worktree shared the machine for 18 minutes while the top was built.

Figures
-------

The tile is built as in ``signoff-clean-2``, and its figures are the same
to the last digit. The top's ECO stage found the same 120 hold endpoints
under its 10 ps margin and placed 148 BUFx2 for them, and now also a BUFx4
at the pin of each of the 20 outputs driven from more than 10 um inside
the edge. Its detailed route of 24,062 nets ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - 
     - SS
     - TT
     - FF
   * - top hold, func and shift
     - +10.5 ps
     - +14.7 ps
     - +9.5 ps
   * - top setup, func
     - +10.2 ps
     - +164.4 ps
     - +204.9 ps
   * - top setup, shift
     - +593.7 ps
     - +711.8 ps
     - +773.9 ps
   * - tile setup / hold
     - +5.3 ps setup
     - 
     - +12.8 ps hold
   * - flat, func: setup / hold
     - +5.2 / +24.5 ps
     - 
     - +206.8 / +6.3 ps
   * - flat, shift: setup / hold
     - +884.9 / +23.1 ps
     - 
     - +942.7 / +9.3 ps

Against ``signoff-clean-2`` the top's setup at SS fell from +13.6 to
+10.2 ps and its hold at FF rose from +8.6 to +9.5 ps, as the
``top-eco-3`` variant had shown. Both lie within the 20 ps of ``record``,
so ``runs/signoff.csv`` is not renewed.

- Skew of ``clk`` through the hierarchy (``measure-skew``): 69.8 ps at SS,
  41.7 ps at FF, over 19,764 registers. Inside a tile 32.4 and 21.6 ps,
  between the tiles' means 15.6 and 12.3 ps, the top's farthest register
  36.1 ps (SS) and 22.6 ps (FF) from the tiles' mean, against its 30 ps
  share.
- Port skew 19.9 ps at SS, 21.4 ps at TT and 24.7 ps at FF; worst clock pin
  slew 35.4 ps at TT.
- Drop: top VDD 1.681%, VSS 1.747%; summed with the tile's per rail 1.902%
  and 2.035%.
- Power at TT: block 178.69 mW, the top's own cells 7.95 mW (3.753
  internal, 4.159 switching, 0.034 leakage), 80,009 of 80,009 pins
  annotated.
- DRC: 0 beyond the 16 rule classes that stock blocks break.

liberty-check
-------------

Every view agrees with flat timing of its level at the same corner, within
the tolerance of 3 ps plus 0.5%:

.. list-table::
   :header-rows: 1

   * - views
     - arcs
     - worst difference, SS / TT / FF
     - at
   * - caprx_tile
     - 500 on 128 ports
     - 1.35 / 1.29 / 1.26 ps
     - ``err_i[0]`` clock-to-output
   * - caprx
     - 3,272 on 817 ports
     - 1.20 / 1.19 / 1.22 ps
     - ``scan_out[3]`` clock-to-output

In ``signoff-clean-2`` the same check failed on 84 items a corner at the
tile and 722 to 747 at the top. The min views, the top's views from flat
timing and the output buffers (``liberty_views_1.rst``) are what changed.

The excerpts of both sign-off reports are ``signoff_caprx.txt`` and
``signoff_caprx_tile.txt``, and the hand-off manifest of commit 3bb1b44
(27 files) is ``handoff_manifest.txt``, copied from
``build/handoff/MANIFEST.txt``.

Not run
-------

The layout pictures were not drawn again. They show the routed top of
``top-route-3``, before the ECO stage's 168 buffers.
