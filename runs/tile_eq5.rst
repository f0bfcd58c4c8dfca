Run tile-eq5: first placed tile
===============================

The tile at EQ_TAPS 5 and filter shift 6 (commit 6b04d2e) went through the
flow to detailed placement on 4 threads: synthesis 1 min 26 s, floorplan
1.7 min, global placement 3 min 31 s, resize 1 min 10 s, repair and detailed
placement 2 min 24 s. It synthesized to 37,017 cells (1,722 flops, 99 clock
gates) and was placed at 58.3% utilization in a 102.68 x 76.00 um die. Every
flop became a scan flop, in four chains of 430 and 431.

The first pass repaired setup to a margin of 0 and missed by 6.2 ps, because
legalization moved the repaired cells afterwards. Repairing to a 10 ps margin
before legalization left it met:

.. list-table::
   :header-rows: 1

   * - setup margin
     - WNS
     - TNS
     - hold at FF
     - SLVT
     - cells
   * - 0 ps
     - -6.2 ps
     - -152 ps
     - +8.7 ps
     - 1.1%
     - 38,974
   * - 10 ps
     - +5.5 ps
     - 0
     - +8.9 ps
     - 2.6%
     - 39,030

The worst paths run through the filter sums (22 to 24 cells, mostly XNOR and
majority cells) from the sample registers and the configuration banks. The
placed views (LEF and Liberty at SS, TT and FF, one corner per session) were
written from this database, with ideal clocks, so they carry no clock
insertion delay. Not checked: clock tree, routing, and hold with a real
tree.
