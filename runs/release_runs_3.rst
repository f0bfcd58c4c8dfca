Release runs (release-runs-3)
=============================

``signoff run signoff/NAME.toml --release`` for both levels, in the
checkout at commit 3bb1b44, the commit of ``signoff-clean-3``, on that
run's build folder. The tile's ran beside the top's build, the top's beside
the clean run's own scripts. These are the runs of release 1.0.

.. code-block:: text

   signoff run signoff/caprx_tile.toml --release -j 3 --out build/release/caprx_tile-3bb1b44
   SIGNOFF PASS caprx_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   (07:37:17 to 07:49:26 UTC, 12 minutes)

   signoff run signoff/caprx.toml --release -j 6 --out build/release/caprx-3bb1b44
   SIGNOFF PASS caprx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (10:03:22 to 10:45:58 UTC, 2,556 s)

Both compare the lock (``lock`` passes). The figures are those of
``signoff-clean-3``: the top's setup +10.2 ps and hold +9.5 ps (worst over
modes and corners), 178.69 mW, 14,628 timed endpoints; the tile's setup
+5.3 ps, hold +12.8 ps, 14.228 mW.
