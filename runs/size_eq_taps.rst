Size run: choice of EQ_TAPS
===========================

The first synthesis of the tile was repeated with EQ_TAPS from 3 to 7, with
the flow's own synthesis settings (``tile-synth``: flat, LVT, empty adder
map, no SLVT), on the RTL of commit 6b04d2e with the filter shift of 6.
Each count is the synthesized netlist's total, buffers included.

.. list-table::
   :header-rows: 1

   * - EQ_TAPS
     - cells
     - flops
     - clock gates
     - against 26,000
   * - 3
     - 28,767
     - 1,384
     - 77
     - +10.6%
   * - 4
     - 32,508
     - 1,552
     - 88
     - +25.0%
   * - 5
     - 37,017
     - 1,722
     - 99
     - +42.4%
   * - 6
     - 40,965
     - 1,890
     - 110
     - +57.6%
   * - 7
     - 44,066
     - 2,058
     - 121
     - +69.5%

EQ_TAPS is set to 3, the value nearest the planned 26,000 cells, which it
still misses by 2,767 cells (10.6%). Without buffers and inverters the counts
are 24,436 and 27,581 for 3 and 4 taps, and 3 is again the nearest, by 17
cells. The design was neither padded nor cut to reach the plan.

The tile is larger than planned mainly in logic. It has fewer flops than
planned (1,396 against 3,400 at 3 taps, because the window of each symbol is
carried in eight extra entries of the window line and the product registers
keep only the bits they need), and about 27,000 logic cells against 22,000:
the explicit carry-save trees for 64 filter products and 4 x EQ_TAPS
equalizer products map to many small XOR and majority cells. A yosys run with
ABC's area mapping gave 18,105 cells at 3 taps and 26,569 at 7, so the count
depends strongly on the mapping script. We chose by the flow's own mapping,
because that is the netlist that is placed.

After the choice, the tile synthesized to 28,865 cells at EQ_TAPS 3 with the
filter shift of 4 (run ``tile-eq3``).
