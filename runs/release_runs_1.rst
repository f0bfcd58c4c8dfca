Release runs (release-runs-1)
=============================

``signoff run signoff/NAME.toml --release`` for both levels, in the
checkout at commit d8f8608 (the commit of ``signoff-clean-1``, 1f2f170,
with the top's slack figures renewed in ``runs/signoff.csv``), on the build
folder of ``signoff-clean-1``. Nothing under ``flow/``, ``rtl/``,
``constraints/`` or ``signoff/*.toml`` changed between the two commits.

.. code-block:: text

   signoff run signoff/caprx_tile.toml --release -j 4 --out build/release/caprx_tile-d8f8608
   SIGNOFF PASS caprx_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   (707 s)

   signoff run signoff/caprx.toml --release -j 6 --out build/release/caprx-d8f8608
   SIGNOFF PASS caprx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (2,647 s, beside the own scripts of signoff-clean-1)

Both compare the lock (``lock`` passes). The top's figures: setup
+13.6 ps and hold +8.6 ps (worst over modes and corners), 178.68 mW,
14,628 timed endpoints; the tile's: setup +5.3 ps, hold +12.8 ps,
14.228 mW.

A first release run of each level at 1f2f170 gave SIGNOFF PASS for the tile
(686 s). The top's was stopped: its ``record`` check would fail as in
``signoff-clean-1``.

This is not release 1.0. Its conditions are not met: no one-piece
``make signoff`` has given SIGNOFF PASS for both levels with every own
script passing, and ``liberty-check`` fails on the hand-off views (see
``signoff_clean_1.rst`` and ``signoff/pending``).
