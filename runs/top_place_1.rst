Run top-place-1: the top on its floorplan
=========================================

The top was synthesized with the tile as a black box and placed on its
floorplan with the placed tile's abstract from run ``tile-eq3`` (commit
820a8ee). Synthesis 46 s, floorplan 37 s, placement 214 s on 4 threads.

The floorplan script computes the die from the tile's LEF: four lane columns
by three band rows of R0 tiles, channels of 10.05 um between lanes and
10.54 um between bands (the nominal 10 um rounded up to the placement grid),
strips of 14.26 um (west), 20.01 um (east), 16.2 um (south) and 16.48 um
(north). The die is 430.38 x 257.04 um, 1.67:1, smaller than the first plan
of 456 x 268 um because the tile came out at 91.5 x 67.8 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS
     - WNS +30.4 ps, TNS 0
   * - hold at FF, ideal clocks
     - +2.4 ps
   * - cells
     - 21,209 standard cells and 9,798 taps, 3,196 um2
   * - row utilization
     - 10.0% of 31,872 um2
   * - scan
     - 2,952 flops swapped, 6 synchronizer first stages kept; chains of
       1,428 and 1,428 (clk) and 96 (ring_clk)
   * - worst path
     - ``u_top_registers.mse_window_q[2]`` to
       ``g_monitor[4].u_mse_monitor.symbols_q[11]``, 909 ps of arrival

The DAC stages sit in the channels between lanes 0 and 1 and lanes 2 and 3,
the ring node and the ring side of the bridge in the east strip, the lane
input and pipe_en registers in the south strip under their columns, and the
MSE monitors and output packing in the north strip. The placer's regions
diverged on small boxes in this OpenROAD, so the region members are spread
over their boxes and held during global placement; five ended up outside
their box after legalization, by at most 1.0 um. The clk half of the bridge
is left free, since holding it in the east strip cost 10.6 ps.

Not checked: the tap distance rule (taps at both row ends and every 40 um by
construction), the via stack to the tiles' M5 straps, DRC on M6 to M9, the
clock tree, and hold with a real tree. The top's own cell count (21,209
placed, 15,455 in a first synthesis) is above the plan's 14,000, mostly in
the twelve MSE monitors (1,932 of 2,958 flops).
