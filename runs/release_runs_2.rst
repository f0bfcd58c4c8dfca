Release runs (release-runs-2)
=============================

``signoff run signoff/NAME.toml --release`` for both levels, in the
checkout at commit a1f0c14, the commit of ``signoff-clean-2``, on that
run's build folder. The tile's ran beside the top's build, the top's beside
the clean run's own scripts.

.. code-block:: text

   signoff run signoff/caprx_tile.toml --release -j 3 --out build/release/caprx_tile-a1f0c14
   SIGNOFF PASS caprx_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   (00:30 to 00:43 UTC, about 13 minutes)

   signoff run signoff/caprx.toml --release -j 6 --out build/release/caprx-a1f0c14
   SIGNOFF PASS caprx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (02:57 to 03:41 UTC, 2,654 s)

Both compare the lock (``lock`` passes). The figures are those of
``signoff-clean-2``: the top's setup +13.6 ps and hold +8.6 ps (worst over
modes and corners), 178.68 mW, 14,628 timed endpoints; the tile's setup
+5.3 ps, hold +12.8 ps, 14.228 mW.

This is not release 1.0. ``liberty-check`` failed in ``signoff-clean-2``,
so not every own script passed. Its fixes (``liberty_views_1.rst``) came
after a1f0c14 and change the top's ECO stage, so 1.0 waits for a clean run
that holds them.
