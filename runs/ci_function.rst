Run ci-function: function checks of both levels
===============================================

``signoff run --only lock,design,bench,coverage,mutants`` on both
configurations, as CI runs it (commits d53a402 and later).

.. list-table::
   :header-rows: 1

   * - figure
     - caprx_tile
     - caprx
   * - bench runs
     - 7 pass
     - 6 pass (12 with the bridge runs from commit 8d93e6c on, two failing)
   * - symbols per cycle
     - 1
     - 12
   * - RTL simulation
     - 0.36 s
     - 9.6 s
   * - lines, branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 96.7% and 100%, then 100% and 100%
     - 90% and 75%, then 93% and 95%
   * - mutant run time
     - 59 to 71 s at 3 to 4 threads
     - 583 to 647 s at 6 to 8 threads

The tile's one survivor was a window line entry's reset value: every update
from the cleared window ran at step 3 or more, where its bits shift out. The
``tile_reset`` case gained updates at step 0 from a cleared window with a
read of every tap, and the tile's run then had no survivor.

The top's survivors were a deep reference delay line bit, the MSE snapshot
decode (two mutants), the ring half of the bridge left unreset by
``ring_rst_n`` alone, the MSE monitor's valid flag at reset, the reference
register's hold while the generator is stopped, a tile reference boundary
register's clear, and one tile's tap write decode. The top testbench and
``top_train`` gained a test for each, and seven of the eight are now caught.
The tile reference stage's clear cannot show at the top: a reset of the
minimum length shifts at least nine zeros through the already cleared delay
line into it, and any stale value meets only symbols without ``dec_valid``.
The tile's own testbench catches it.

The bridge fix brought two new survivors, ``top_reset_delay_q[3]`` stuck at
0 and ``ring_reset_clk`` stuck at 0 in the clk half's clear. Either leaves
the clk half uncleared through a reset, whose only effect is at most one
extra read of tile 0 at address 0 after the reset, which no port shows.
The final run (CI of commit 023761e) caught 28 of 30 and 19 of 20,
with survivors 20, 23 and 110.

The two ``bridge_main`` runs, added with the top testbench's bridge runs,
failed on a fault of the ring bridge's reset order (a read in flight when
``rst_n`` falls 12 to 16 ns after its last byte got status 0 and data 0).
After the fix all 12 top runs pass, ``bridge_main`` at seeds 1 to 100 too.
