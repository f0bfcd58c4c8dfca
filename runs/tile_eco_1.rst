Run tile-eco-1: setup ECO on the routed tile by threshold swaps
=================================================================

The routed tile of ``tile-route-1`` missed setup at SS by 17.7 ps on 15
endpoints, and neither a larger repair margin at global route nor the
resizer on the routed database helped (see ``tile_route_1.rst``). LVT and
SLVT cells of ASAP7 share footprint and pins, so a swap between them moves
no cell and no wire. ``make tile-eco`` runs ``flow/caprx_tile/eco.tcl`` on a
copy of the routed database with its extracted parasitics: in each round it
takes the 20 worst paths under a 5 ps margin, swaps their LVT logic cells to
SLVT, and times again. The stock finish stage then extracts the result and
writes the GDS, and ``signoff/caprx_tile_eco.toml`` signs it off with a
``[frozen]`` table that holds placement, clock tree, pins, outline and every
wire on M1 to M5 to the routed tile.

.. list-table::
   :header-rows: 1

   * - round
     - cells swapped
     - worst setup at SS before the round (ps)
   * - 1
     - 209
     - -17.7
   * - 2
     - 126
     - -6.3
   * - 3
     - 9
     - -2.4
   * - 4
     - 10
     - +1.1
   * - 5
     - 5
     - +3.3

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-route-1``
     - ``tile-eco-1``
   * - setup at SS, func (ps)
     - -17.7
     - +5.3
   * - hold at FF (ps)
     - +12.8
     - +12.8
   * - SLVT cells
     - 2,611 (7.9%)
     - 2,970 (9.0%)
   * - cell area in sign-off (um2)
     - 3,921.9
     - 3,921.9
   * - power in sign-off (mW)
     - 14.20
     - 14.23

``signoff run signoff/caprx_tile_eco.toml`` gave SIGNOFF PASS: 28 groups
passed, ``frozen`` among them (no cell moved, no wire changed on M1 to M5),
and the worst setup and hold per mode and corner were:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - +5.3 / +37.9
     - +165.8 / +21.5
     - +211.8 / +12.8
   * - shift
     - +139.2 / +37.9
     - +210.7 / +21.5
     - +250.9 / +12.8

The top of run ``top-route-1`` was built on the views and GDS of the routed
tile before this ECO, so its ``levels`` check still reads the tile's OPEN run.
The tile's views and hand-off stay on the routed tile until the top is built
again on the ECO's result.
