Rebuild of release 1.0 (signoff-clean-4)
========================================

``make signoff`` at commit 790bdb6, in a fresh git worktree with an empty
build folder, from 20:31:18 UTC on 2026-12-24. The commits after the release
commit 3bb1b44 change comments, documents, two unused names of the model and
one message ID, so this run checks that ``make`` still builds release 1.0.
Its sign-off figures equal those of ``signoff-clean-3`` to the last digit
that the report gives. The machine also ran the 1.1 work beside it (bench
builds, mutants, the ECO's first run), so the stage times are longer than
those of ``signoff-clean-3``.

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

``measure`` gave the figures of ``signoff-clean-3``: flat timing func setup
+5.2 ps at SS and +206.8 ps at FF, hold +24.5 ps at SS and +6.3 ps at FF;
shift setup +884.9 and +942.7 ps, hold +23.1 and +9.3 ps; skew through the
hierarchy 69.8 ps at SS and 41.7 ps at FF; drop summed per rail 1.902% (VDD) and 2.035% (VSS).
``liberty-check`` passed too: every view of both levels agrees with flat
timing at SS, TT and FF (500 arcs on 128 ports at the tile, 3,272 arcs on
817 ports at the top). The run ended at 02:14:33 UTC, 5 h 43 min after it
started, with every line of the summary at exit 0.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - minutes
   * - tile: synthesis to GDS, setup ECO, views, hand-off
     - 22:06:47
     - 95
   * - tile: ``signoff run`` (4 threads), beside the top's build
     - 22:19:36
     - 13
   * - top: synthesis to route, hold ECO stage, finish, GDS merge, hand-off
     - 00:21:42
     - 135 from the tile's hand-off
   * - top: ``signoff run`` (8 threads)
     - 00:58:49
     - 37
   * - top's Liberty views, hand-off manifest
     - 01:11:19
     - 12
   * - scan shift, four-state on RTL and on the final netlists
     - 01:23:31
     - 12
   * - measure (SLVT, floorplan, drop per rail, skew, flat timing)
     - 01:48:57
     - 25
   * - liberty-check
     - 02:14:33
     - 26

Figures against signoff-clean-3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-clean-3
     - signoff-clean-4
   * - tile setup, func SS / TT / FF (ps)
     - +5.3 / +165.8 / +211.8
     - +5.3 / +165.8 / +211.8
   * - tile hold SS / TT / FF (ps)
     - +37.9 / +21.5 / +12.8
     - +37.9 / +21.5 / +12.8
   * - top setup, func SS / TT / FF (ps)
     - +10.2 / +164.4 / +204.9
     - +10.2 / +164.4 / +204.9
   * - top setup, shift SS / TT / FF (ps)
     - +593.7 / +711.8 / +773.9
     - +593.7 / +711.8 / +773.9
   * - top hold SS / TT / FF (ps)
     - +10.5 / +14.7 / +9.5
     - +10.5 / +14.7 / +9.5
   * - port skew, clock slew at TT
     - 24.7 ps, 35.4 ps
     - 24.7 ps, 35.4 ps
   * - power at TT (block, tile)
     - 178.69 mW, 14.228 mW
     - 178.69 mW, 14.228 mW
   * - static drop of the top
     - 1.747%
     - 1.747%

The hand-off manifest differs from ``runs/handoff_manifest.txt`` in the
md5 of both GDS files and of the SPEF files (the SPEF two bytes shorter),
with the same GDS sizes, and in the shift SDC of the top, whose comment was
corrected after the release. GDS and SPEF files carry the date of their
writing in their headers; nothing beyond the sizes was compared here.

``runs/signoff.csv`` was renewed from this build by ``signoff run
signoff/caprx.toml --record`` with ``--only timing`` and then ``--only
placement,routing,power``: the top's setup and hold slack, cell area, wire
length and power now come from the release build instead of
``signoff-clean-1``.
