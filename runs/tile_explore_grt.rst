Run tile-explore-grt: stock clock tree and global route of the tile
===================================================================

To learn what routing the placed tile will need, a copy of the placed
database of run ``tile-eq3`` was taken through the flow's stock clock tree
and global route stages (``do-cts do-grt`` on 4 threads, commit 44c33da).
The flow's own clock and route stages are not written yet, so this run
decides nothing for the design; it sets the starting point of that work.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0 on M2 to M5 (M2 64%, M3 45%, M4 40%, M5 5% used)
   * - wire length
     - 208,497 um on 33,596 nets
   * - utilization after repair
     - 70% (4,079 um2)
   * - setup slack at SS after global route repair
     - -28.0 ps
   * - skew reported by the stock tree
     - 167 ps (setup skew, from a clock gate's clock pin at 120 ps to a
       register at 258 ps)
   * - run time
     - global route stage with repair 14 min 9 s

Notes for the real clock and route stages: the stock tree sees the clock
gates' clock pins as sinks beside the registers, so the gated branches are
not balanced against the free ones and the skew is far over the 40 ps that
the specification gives the tile. The constraints must also be read again
after the tree with ``clock_tree_built`` set, so that the port budgets follow
the tree. The tile routes without overflow on M2 to M5 at 70%, so its
outline at 58% is not the limit.
