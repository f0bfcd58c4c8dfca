Release runs (release-runs-5)
=============================

``signoff run signoff/NAME.toml --release`` for both levels, side by side,
in the checkout at commit 51c8cb1 on the build of ``signoff-clean-7``.
The checkout differed from that commit only in documents and run records.
These are the runs of release 1.0.1.

.. code-block:: text

   signoff run signoff/caprx_tile.toml --release -j 4 --out /var/cache/build/s11/tile_release
   SIGNOFF PASS caprx_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   (18:54 to 19:03:48 UTC, about 10 minutes)

   signoff run signoff/caprx.toml --release -j 8 --out /var/cache/build/s11/top_release
   SIGNOFF PASS caprx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   (18:54 to 19:19:26 UTC, about 25 minutes, of which DRC 1,438 s)

Both compare the lock (``lock`` passes) and their records (``record``
passes, 16 and 17 figures). The figures are those of ``signoff-clean-7``:
the top's setup +10.1 ps and hold +9.6 ps (worst over modes and corners),
178.78 mW, 17,671 timed endpoints; the tile's setup +5.3 ps, hold +12.8 ps,
14.222 mW, 7,358 timed endpoints.

The tile's earlier release run of this RTL (``release-runs-4``) read the
cases of before 19c8872. This run is on the cases that every machine now
writes.
