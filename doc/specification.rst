Almandine-CAPRX specification
=============================

Almandine-CAPRX is the receive equalizer of a four-lane short-reach optical
DSP. Each lane carries three CAP bands, and each of the twelve lane and band
pairs is equalized by one copy of the band tile ``caprx_tile``. The top level
``caprx`` registers the converter samples and broadcasts them to the tiles,
generates the training reference, packs the decisions, and holds the register
ring, the MSE monitors and the pass-through DAC bus. The block runs at
1.0 GHz on ASAP7 and gives twelve 16-QAM symbols per cycle (48 Gb/s raw).
Ports and registers are in the interface description.

Sample stream and formats
-------------------------

A lane delivers 8 samples of 6 bits per cycle. We number the samples of a
lane x[m] in time order, so the vector of cycle c holds x[8c] to x[8c+7] and
x[8c+k] is in ``smp_data[6k+5:6k]``. A symbol lasts 8 samples (one cycle),
and the equalizer works at two samples per symbol, at the points p = 8c+3 and
p = 8c+7.

.. list-table:: Formats
   :header-rows: 1

   * - signal
     - format
     - rule
   * - sample x
     - 6-bit signed
     - as received
   * - matched filter tap h
     - 6-bit signed
     - programmed
   * - filter sum s
     - 16-bit signed
     - exact, 16 products of 12 bits
   * - filter output z
     - 8-bit signed
     - sat8((s + 8) >> 4)
   * - equalizer tap w
     - 14-bit signed, Q2.12
     - saturated to [-8192, 8191] after each update
   * - rounded product r
     - 10-bit signed
     - (a x b + 2048) >> 12
   * - tap term
     - 11-bit signed
     - two rounded products added or subtracted
   * - equalizer output y
     - 11 + clog2(EQ_TAPS) bits, signed
     - exact sum of the tap terms
   * - error e
     - one bit wider than y
     - y minus the target, exact
   * - error port
     - 8-bit signed
     - sat8(e)

Here ``>>`` is an arithmetic shift (floor), ``sat8`` clips to [-128, 127], and
the rounding of the filter output and of each product is half up. As an
example, a filter sum of -9 gives (-9 + 8) >> 4 = -1, and a sum of 2040
gives 128, which saturates to 127. The shift of 4 brings a band's filter
output near the slicer's levels when three equal bands share the converter's
6 bits at about 8 LSB rms, with the centre tap near 1.3 per part. A shift of
6 left a band about 12 dB short, beyond what taps of at most 2.0 can make up.
Note that the converter's loading, not the equalizer, limits the error rate:
three bands add up to nearly Gaussian peaks, and at 13 LSB rms about 2% of
the samples clip and about 1% of the symbols are lost whatever the taps do.
The model's cases run at about 7.8 LSB rms, where no sample clips.

Tile function
-------------

Matched filters
~~~~~~~~~~~~~~~

The in-phase and quadrature filters of the Hilbert pair have 16 taps each,
``mf_tap_i`` and ``mf_tap_q``. At each point p,

    s_I(p) = sum over k = 0..15 of mf_tap_i[k] x x[p-k]

and s_Q alike. The point p = 8c+3 needs samples from cycles c-2, c-1 and c,
so the tile keeps the two vectors before the current one. The two complex
outputs of cycle c are z(8c+3) and z(8c+7), each with z_I = sat8((s_I + 8)
>> 4) and z_Q likewise.

Equalizer
~~~~~~~~~

The equalizer is a T/2-spaced complex FIR of EQ_TAPS taps. Its window u[0]
to u[EQ_TAPS-1] holds the newest filter outputs, u[0] the newest. At each
enabled edge two samples enter: u[0] takes z(8c+7), u[1] takes z(8c+3), and
u[k] takes the old u[k-2]. The output is

    y_I = sum over k of r(u_I[k], w_I[k]) - r(u_Q[k], w_Q[k])

    y_Q = sum over k of r(u_I[k], w_Q[k]) + r(u_Q[k], w_I[k])

where r(a, b) = (a x b + 2048) >> 12 rounds each real product on its own.
Rounding the complex sum instead gives other results. For u = 1+1j and
w = 1024-1024j each product rounds to 0, so y_I = 0, where the rounded sum
would be 1. The tap term needs 11 bits: for u = -128-128j and w = -8192+8191j
the real term is 256 + 256 = 512.

Slicer and error
~~~~~~~~~~~~~~~~

Each part of y is sliced on its own to one of four levels: below -64 gives -3,
from -64 to -1 gives -1, from 0 to 63 gives +1 and from 64 up gives +3. The
decision d is the level times 32, and its code is in the interface's symbol
table. The target t is d when ``decision`` is 1, and the aligned reference
symbol's level times 32 when it is 0. The error is e = y - t for each part.

Tap update
~~~~~~~~~~

The taps follow the sign-error LMS rule w = w - 2^-step csgn(e) conj(u),
applied with the error e of one symbol and the window u that produced it, when
that window is whole (see Gaps below). We
take sgn(v) = +1 for v >= 0 and -1 for v < 0, so sgn(0) = +1. The shift
falls on the window sample before the sign, which keeps the floor of the
shift from biasing the taps:

    a = u_I[k] >> step,  b = u_Q[k] >> step

    w_I[k] = sat14(w_I[k] - (sgn(e_I) a + sgn(e_Q) b))

    w_Q[k] = sat14(w_Q[k] - (sgn(e_Q) a - sgn(e_I) b))

``step`` runs from 0 to 7. At step 7 every nonzero a and b is -1 or 0. The
update happens at every enabled edge while ``freeze`` is 0 and the symbol at
E4 is whole, and a register
write to a tap part wins over that edge's update of that part. With
``freeze`` at 1 the taps hold.

Reference alignment
~~~~~~~~~~~~~~~~~~~

The top's reference generator advances every clk cycle, because the far-end
transmitter keeps sending while ``adc_valid`` is 0 and the symbols lost in a
gap must be skipped in the reference too. The tile captures ``ref_sym`` in a
boundary register at every edge and passes it through a delay line of 32
entries that also moves at every edge. S0 captures the entry selected by
``ref_delay`` together with the sample vector, and from there the reference
moves with the vector to E4. The reference compared with the symbol of the
vector that arrived at the top's ports in cycle c is therefore the one that
the top's generator put on ``ref_sym`` in cycle c - ``ref_delay``. Software
sets the generator's phase with ``prbs_state`` and trims the channel delay
with ``ref_delay``.

Pipeline
~~~~~~~~

Every register of the table loads only at an enabled edge, one at which
``pipe_en`` was 1 in the cycle before, and every register of the tile clears
to 0 (taps and configuration to their reset values) at an edge where the
tile's registered reset is asserted.

.. list-table:: Tile pipeline, by enabled edge after S0
   :header-rows: 1

   * - stage
     - edge
     - work
   * - S0
     - 0
     - sample vector, delayed reference symbol
   * - S1
     - 1
     - 64 products, compressed to carry-save sums; the two older vectors
   * - S2
     - 2
     - the four 16-term sums
   * - S3
     - 3
     - rounded and saturated filter outputs z(8c+3), z(8c+7)
   * - E0
     - 4
     - equalizer window u (the equalizer input register)
   * - E1
     - 5
     - 4 x EQ_TAPS real products in carry-save form
   * - E2
     - 6
     - 4 x EQ_TAPS rounded products
   * - E3
     - 7
     - equalizer output y
   * - E4
     - 8
     - decision and error
   * - E5 and output
     - 9
     - taps updated; ``dec_sym``, ``err_i``, ``err_q`` loaded

The window of each symbol is carried beside the pipeline from E0 to E4. The
loop from the equalizer input register (edge 4) to the taps that its error
updates (edge 9) is 5 enabled edges, within the bound of 8. The taps that an
update writes at edge 9 are first used by the E1 products formed at edge 10.

The tile's latency is 9 enabled edges from S0 to the output registers. At the
top, a vector on ``adc_data`` in cycle n with ``adc_valid`` at 1 is in the
lane input register after edge n+1 and in S0 after edge n+2, so with
``adc_valid`` held at 1 its decisions are in the tiles' output registers after
edge n+11 and on ``dec_data`` after edge n+12.

Stall rule
~~~~~~~~~~

``adc_valid`` is registered once at the top, in one register for each lane
column, and that register drives ``pipe_en`` of the lane's three tiles, which
goes straight to the tiles' pipeline clock gates. So a stall reaches every
pipeline enable in all twelve tiles in the cycle after ``adc_valid`` is
registered. Taps, history, window and every pipeline stage hold during a stall.

Three groups of registers are exempt:

- the configuration boundary registers, the configuration registers and
  ``cfg_rdata``, whose clock gates are opened by the access itself;
- the reference boundary register and delay line, which move at every edge;
- ``dec_valid``, ``err_valid``, the fill counter and the two gap flags, which
  are not gated.

Valid and fill
~~~~~~~~~~~~~~

The fill counter counts enabled edges after reset up to 9. ``dec_valid`` loads
at every edge the value (``pipe_en`` and fill counter = 9), so it is 1 for
exactly one cycle after each output register load that carries a vector
received after reset, and 0 during stalls. Every tile shares the latency and the enables of its
lane, so a lane's three bands leave together. The top's ``dec_valid`` is the
AND of the twelve tiles' ``dec_valid``, registered with ``dec_data``.

Gaps
~~~~

A gap in ``adc_valid`` loses received samples, because the far end keeps
sending. The filter of vector c reads vectors c-2 to c, and the equalizer
window of its symbol holds z(8c+7), z(8c+3) and z(8c-1), so a symbol depends on
vectors c-2, c-1 and c. We call a symbol whole when those three vectors
entered S0 at three consecutive edges after the last reset, that is, when the
two edges before the one that loaded vector c into S0 were enabled edges too.
After a gap, the first two symbols are not whole. Their output mixes samples
from both sides of the gap, and their reference belongs to neither, so their
errors must not train the taps or enter the MSE.

Each symbol carries a whole flag from S0 to E4 with its vector. At E5 a symbol
that is not whole updates no tap, and its decision and error still leave
through the output registers. ``dec_valid`` marks every output load, as
before, so the decisions keep one-to-one with the received vectors. The
output ``err_valid`` is ``dec_valid`` and the whole flag together, and the MSE
monitors count only errors with ``err_valid`` at 1. A reset counts as a gap,
so the first two symbols after a reset, whose windows hold the cleared
history, are not whole either.

As an example, take vectors 100 and 151 on either side of a gap. The symbol of
vector 151 reads 99, 100 and 151, and that of 152 reads 100, 151 and 152. Both
leave with ``dec_valid`` at 1 and ``err_valid`` at 0 and leave the taps
unchanged. The symbol of vector 153 is whole again.

Clock gates
~~~~~~~~~~~

Clock gates are ICG cells whose test enable is ``scan_en``. Every enable is
ORed with the tile's registered reset, so a reset clears every register
whatever ``adc_valid`` does. The tap registers' gate opens on an update
(``pipe_en``, not ``freeze`` and a whole symbol at E4), on a write to a tap,
or on reset.

Top function
------------

Lane input and enable
~~~~~~~~~~~~~~~~~~~~~

The four lane input registers load ``adc_data`` when ``adc_valid`` is 1. Four
copies of the ``adc_valid`` register, one under each lane column, give the
lanes' ``pipe_en``. They are kept apart in synthesis and clear to 0 while the
clk side is in reset, so no sample enters a tile during reset.

Reference generator
~~~~~~~~~~~~~~~~~~~

The generator is a PRBS-15 with the polynomial x^15 + x^14 + 1. Its state s
steps by new = s[14] xor s[13], s = {s[13:0], new}, and four steps are taken
each cycle. The four new bits b0 (first) to b3 form the symbol {b0, b1, b2,
b3}, which loads the ``ref_sym`` register that drives all twelve tiles. Reset
loads the state 0x0001 and ``ref_sym`` 0. While ``enable`` is 0 the state
holds, and ``ref_sym`` holds unless ``arm`` is 1.

The ``arm`` bit starts the generator with the traffic. While ``arm`` and
``enable`` are 1 the generator holds, and at the first edge at which the
registered ``adc_valid`` (lane 0's copy) is 1 it clears ``arm`` and takes its
first step, together with that edge. After that it steps at every edge, gaps
or not. So the reference that meets the first vector after arming is a known
function of the loaded state and ``ref_delay``, which is how a bench or a
bring-up script aligns it without knowing the ring's timing.

Decisions and MSE
~~~~~~~~~~~~~~~~~

The output register loads at every edge, with the tiles' ``dec_sym`` packed
into ``dec_data`` and the AND of their ``dec_valid``. Each of the twelve MSE
monitors registers its tile's errors and ``err_valid``, and adds
err_i^2 + err_q^2 of each valid error to a 32-bit sum. After 2^N valid
errors (N from ``mse_window``) the sum is copied to the monitor's result, the
window count increments and the sum restarts. Reads follow the snapshot rule
of the interface.

DAC bus
~~~~~~~

The DAC bus is two register stages that load at every edge and are never
stalled, so ``dac_out`` follows ``dac_in`` by exactly 2 cycles. The valid bit
of both stages clears while the clk side is in reset. The first stage sits in
the channel between lanes 0 and 1 and the second in the channel between lanes
2 and 3, so the longest unbuffered run is about 220 um.

Register ring and bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The ring node runs on ``ring_clk``. It collects a request frame, decodes the
target, and either answers at once (status 1 or 2) or hands the request to the
bridge. The bridge's ring half holds the request in ring_clk registers and
toggles a request bit. The clk half passes the toggle through a two-flop
synchronizer, captures the held request (the words are qualified by the
toggle and never synchronized bit by bit), performs the access over the
configuration bus, and returns the read data with a toggled acknowledge that
is synchronized back. The node then sends the response.

The configuration bus is registered at every hop: the bridge's request
register, the top's bus register that drives the tiles, the tile's boundary
register, the tile's ``cfg_rdata``, the top's read-back register. It has no
multicycle path.

Resets
------

Each clock has its own reset. ``rst_n`` and ``ring_rst_n`` are active low and
asynchronous at the ports. Each is sampled by a two-flop synchronizer in its
own domain, and everything after the synchronizer uses the reset
synchronously. Each reset is also synchronized into the other domain.

.. list-table:: What each reset does
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - clears every clk register of the top but the DAC bus data, which follows ``dac_in`` through a reset, and, through the distribution registers and the tiles' reset boundary registers, every tile register. ``pipe_en``, ``dec_valid`` and ``dac_out_valid`` are 0. Both halves of the bridge are held in reset. The ring node stays up and answers every request with status 1, and a request in flight gets status 3.
   * - ``ring_rst_n`` alone
     - clears the ring node and both halves of the bridge. ``ring_out_frame`` is 0 and ``ring_in`` is ignored. The clk side outside the bridge runs on: decisions, MSE monitors and the DAC bus are unaffected.
   * - both
     - both of the above.

Minimum length. Each reset must be held low for at least 16 clk cycles and at
least 4 ring_clk cycles (16 ns at the nominal clocks), with both clocks
running. That covers the two flops of each synchronizer, the distribution and
tile boundary stages (2 clk cycles), the cross-domain synchronizers (2 cycles
of the other clock) and the longest bridge handshake: a request toggle that
changed just before the reset must reach the other side's synchronizer and
settle while that side is still held, which takes 3 cycles of the other
clock.

Reset and traffic. A sample vector on ``adc_data`` during ``rst_n`` is
dropped. The first vector after reset is the first one with ``adc_valid`` at 1
once ``pipe_en`` is free of the reset, and it meets a history and a window of
zeros. Its symbol and the next are not whole, so their errors are not valid
and train no tap. The first reference symbol after reset is 0 until the generator's
first step has reached the tile's delay line, and the delay line itself starts
from zeros.

Register-level rules
--------------------

The model is cycle-exact at the tile's ports, so the following rules are part
of the function. "Before the edge" means the value that a register holds in
the cycle that ends with that edge.

Tile
~~~~

- The reset boundary register samples ``rst_n`` at every edge. While it holds
  the asserted value, every edge clears every tile register (taps and
  configuration to their reset values). A ``rst_n`` low in cycle n therefore
  clears the tile at edge n+2, and one cycle of ``rst_n`` at 0 is enough for
  the tile alone.
- An enabled edge is an edge with ``pipe_en`` at 1 in the cycle before it and
  the reset boundary register not asserted.
- The reference boundary register R0 loads ``ref_sym`` at every edge, and the
  delay line D1 to D31 shifts at every edge (D1 from R0, Dk from Dk-1). The
  selected entry is R0 for ``ref_delay`` = 0 and Dk for ``ref_delay`` = k.
  S0 captures the selected entry before the edge. So the vector on
  ``smp_data`` in cycle m-1 meets the reference that was on ``ref_sym`` in
  cycle m-2-``ref_delay``.
- At the S1 edge the products use S0 (vector c) and the history H1 (c-1) and
  H2 (c-2) before the edge, and the history then shifts (H1 from S0, H2 from
  H1).
- The E1 products use the taps before the edge. The E4 edge uses ``decision``
  before the edge, and the tap update uses ``freeze`` and ``step`` before the
  edge, with E4's error, window and whole flag.
- A configuration access is captured by the configuration boundary registers
  at edge n+1 and acts at edge n+2, as the interface describes. A write to a
  tap part at an enabled edge replaces that part's update.
- The fill counter clears on reset and increments at each enabled edge up to
  9. ``dec_valid`` loads (``pipe_en`` and fill counter = 9) at every edge that
  is not a reset edge, using the counter before the edge.
- Gap flag G1 loads at every edge whether that edge is an enabled edge, and
  G2 loads G1. Both clear on reset. S0's whole flag loads (G1 and G2) before
  the edge, and moves with the vector to E4.
- ``err_valid`` loads (``pipe_en``, fill counter = 9 and E4's whole flag) at
  every edge that is not a reset edge, with the values before the edge.

Top
~~~

- ``rst_n`` passes a two-flop synchronizer and then five distribution
  registers: one for each lane column, which drives the reset of the lane's
  tiles and of its ``pipe_en`` register, and one for the rest of the top's clk
  registers. A ``rst_n`` low in cycle j clears the top's clk registers at edge
  j+4 and the tiles at edge j+5, and the release follows the same delays.
- Lane L's ``pipe_en`` register loads ``adc_valid`` at every edge and clears
  on reset. The lane input register loads ``adc_data`` at each edge with
  ``adc_valid`` at 1.
- The reference generator steps at an edge when ``enable`` is 1 and either
  ``arm`` is 0 or lane 0's ``pipe_en`` register holds 1. ``arm`` clears at the
  first edge at which lane 0's ``pipe_en`` holds 1. A write to ``prbs_state``
  loads the state at its edge and no step is taken there. The ``ref_sym``
  register loads the four new bits at each step, holds otherwise, and is 0
  while ``arm`` is 1, so the tiles' delay lines fill with zeros while a start
  is armed.
- Each MSE monitor counts the errors of its tile that have ``err_valid`` at 1.
  The window starts at reset and at every write to ``mse_window``, and each
  completed window of exactly 2^N valid errors updates the result and the
  window count. A monitor registers its tile's error, registers
  err_i^2 + err_q^2 at the next edge and adds it to the sum at the edge
  after, where a completed window also loads the result and the count. A
  write to ``mse_window`` restarts the windows at the edge after the one at
  which it acts, and the energy that a monitor holds in that cycle counts in
  neither window.

Floorplan and clocking
----------------------

The table below is the first plan. The outlines that the flow uses were
fixed at RTL freeze (see RTL freeze below).

.. list-table:: Tile
   :header-rows: 1

   * - quantity
     - value
   * - planned cells
     - 3,400 scan flops, 200 clock gates, 22,000 logic cells
   * - cell area
     - about 4,000 um2
   * - core at 58%
     - about 6,900 um2, a first outline of 98 x 72 um
   * - pins
     - inputs on the south edge, outputs on the north, ``clk`` at the south centre
   * - layers
     - signals and supply on M1 to M5, supply straps on M5 as the tile's pins

At the top the twelve tiles stand in four lane columns (lane 0 west) by three
band rows (band 0 south), all in orientation R0, with 10 um channels between
them. The array is 4 x 98 + 3 x 10 = 422 um wide and 3 x 72 + 2 x 10 = 236 um
tall. The strips around it are 16 um (south), 16 um (north), 14 um (west) and
20 um (east), so the die is 456 x 268 um, 1.70:1. The channels hold rows for
the DAC bus stages, repeaters, clock buffers and hold buffers, and their tap
cells are placed by the flow's own script.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 42b55de. A later change needs a reason from a
report, a review or a failing test, and its commit and run record give that
reason. One such change followed release 1.0: the ring node's frame-start
register follows ``ring_in_frame`` through the ring reset, so that a frame
that began while the node was held is ignored as a whole (see the interface
description, Register ring). It changes the top alone, which was laid out
again for release 1.0.1. The tile's RTL is unchanged. The first routed runs of both levels
(``tile-route-1``, ``tile-eco-1`` and ``top-route-1`` in the run records)
called for no RTL change: the tile's setup miss closed by an ECO, and the
top's misses lie in its clock tree, grid and hold repair.

A read of the RTL against the team's style rules, after the release
commit, found comments that run to four or more sentences in
``caprx_reset_sync``, ``caprx_ring_bridge_clk`` and ``caprx_tile``, two that
string facts along with a colon (``caprx``, ``caprx_pkg``), an unused
constant (``RING_BYTES`` in ``caprx_pkg``) and four assertions that restate
the assignment above them (``pipe_gate_enable`` in the filter, equalizer,
reference and slicer). They stay as they are, because the RTL is frozen and
a change would rebuild every stage of both levels.

The tile outline follows from the synthesized cell area of that RTL,
3,426.5 um2 (29,109 cells before scan, repair and the tree). At 58%
utilization the core is 5,877.7 um2. With the plan's height over width of
0.735 and 1 um margins, snapped to the site and row grid, the tile is
91.654 x 67.896 um (core 89.586 x 65.610 um).

The top outline is built from the tile outline. The column pitch is the tile
width plus the 10 um channel, rounded up to 0.432 um (a multiple of the site
and of the M5 pitch), which gives 101.952 um and channels of 10.298 um
between lanes. The row pitch is the tile height plus 10 um, rounded up to two
rows (0.54 um), which gives 78.300 um and channels of 10.404 um between
bands. The strips are 14.256 um (west, rounded from 14 um), 16.200 um (south,
from 16 um), 20.018 um (east) and 16.344 um (north), the last two set by
rounding the die to the grid. The die is 431.784 x 257.040 um, 1.68:1.

Cell counts
~~~~~~~~~~~

With EQ_TAPS at 3 the tile synthesizes to 29,109 cells (3,426.5 um2), of
which 1,408 are flops and 78 are clock gates. The top without its tiles
synthesizes to 19,153 cells (2,497.9 um2) with 2,967 flops and 70 clock
gates. The tables below split the flow's flat netlists by RTL unit. A register
belongs to the unit in its instance name, and a logic cell to the unit whose
registers it feeds. Cells that feed registers of more than one unit are counted
as shared, and they are mostly buffers and inverters on nets that fan out to
several units. The top's own logic is 523 inverters and four other cells that
drive the tile inputs and the top's ports.

The last column is each unit synthesized on its own, with the hierarchy kept
at the unit and flattened below it. Synthesis cannot merge or simplify logic
across the unit ports there, so the totals come out 8.4% higher in the tile
(31,562 cells) and 0.9% higher in the top (19,331). We use that column only as
a cross-check.

.. Unit tables written by scripts/unit_sizes.py --keep units

.. list-table:: Tile by unit
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - share
     - cells, synthesized apart
   * - ``caprx_tile_filter``
     - 15,213
     - 292
     - 1,791.3
     - 52.3%
     - 16,510
   * - ``caprx_tile_equalizer``
     - 9,335
     - 574
     - 1,090.2
     - 32.1%
     - 10,420
   * - ``caprx_tile_taps``
     - 1,682
     - 84
     - 203.9
     - 5.8%
     - 2,243
   * - ``caprx_tile_config``
     - 1,011
     - 240
     - 148.7
     - 3.5%
     - 1,382
   * - shared by several units
     - 965
     - 0
     - 70.1
     - 3.3%
     - n/a
   * - ``caprx_tile_reference``
     - 596
     - 160
     - 83.7
     - 2.0%
     - 596
   * - ``caprx_tile_slicer``
     - 213
     - 40
     - 28.3
     - 0.7%
     - 329
   * - ``caprx_tile_valid``
     - 49
     - 17
     - 7.9
     - 0.2%
     - 59
   * - ``caprx_tile`` own logic
     - 45
     - 1
     - 2.4
     - 0.2%
     - 23
   * - total
     - 29,109
     - 1,408
     - 3,426.5
     - 100%
     - 31,562

.. list-table:: Top by unit, without the tiles
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - share
     - cells, synthesized apart
   * - ``caprx_mse_monitor`` (x12)
     - 15,235
     - 1,932
     - 1,962.9
     - 79.5%
     - 15,180
   * - ``caprx_top_registers``
     - 986
     - 46
     - 107.6
     - 5.1%
     - 1,205
   * - ``caprx_dac_stage`` (x2)
     - 772
     - 514
     - 161.3
     - 4.0%
     - 1,032
   * - ``caprx`` own logic
     - 527
     - 0
     - 23.1
     - 2.8%
     - 6
   * - ``caprx_lane_input`` (x4)
     - 413
     - 196
     - 76.7
     - 2.2%
     - 620
   * - ``caprx_ring_node``
     - 350
     - 62
     - 43.9
     - 1.8%
     - 366
   * - ``caprx_ring_bridge_clk``
     - 255
     - 53
     - 38.1
     - 1.3%
     - 170
   * - shared by several units
     - 194
     - 0
     - 13.1
     - 1.0%
     - n/a
   * - ``caprx_prbs``
     - 121
     - 21
     - 15.5
     - 0.6%
     - 159
   * - ``caprx_output_pack``
     - 105
     - 49
     - 19.2
     - 0.5%
     - 156
   * - ``caprx_config_bus``
     - 84
     - 38
     - 15.4
     - 0.4%
     - 285
   * - ``caprx_ring_bridge_ring``
     - 74
     - 33
     - 13.3
     - 0.4%
     - 104
   * - ``caprx_reset_sync``
     - 37
     - 23
     - 7.7
     - 0.2%
     - 48
   * - total
     - 19,153
     - 2,967
     - 2,497.9
     - 100%
     - 19,331

Why the counts exceed the first plan
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The filter and the equalizer hold 84% of the tile's cells. Their 64 products of
6 by 6 bits and 12 products of 14 by 8 bits are written out as radix-4 Booth
rows and reduced by 3:2 carry-save trees. With no adder map each compressor
bit maps to about one majority cell and two XOR cells (the tile has 2,074
MAJx2 and 4,952 XOR and XNOR cells), and the mapping adds 2,667 buffers for
fan-out, 2,410 of them in these two units or shared between units. That
makes 27,623 logic cells where the plan had 22,000. When every module is
synthesized apart, the Booth rows and trees (``caprx_product_sum`` and
``caprx_csa_tree``) are 74% of the tile.

In the top, the twelve MSE monitors take 80% of the cells. Each one squares
two 8-bit errors and adds them into a 32-bit sum, with a 32-bit result and a
32-bit snapshot behind it, which is about 1,270 cells and 161 flops per
monitor. The DAC bus adds 514 flops and the lane input registers 196.

The tile has 1,408 flops because no stage registers single products or
full-width sums. S1 keeps a sum row and a carry row per filter output, of
which synthesis leaves 92 flops for all 64 products. E1 keeps the upper ten bits of each product's
sum and carry rows and the carry out of its fraction, 21 flops per product.
The tag fields of the window line and of the product registers are read only
by assertions, so synthesis removes them.

.. list-table:: Tile register groups
   :header-rows: 1

   * - group
     - unit
     - flops
   * - E1 product pairs (12 x 21)
     - equalizer
     - 252
   * - matched filter taps (32 x 6)
     - configuration
     - 192
   * - window line (11 x 16)
     - equalizer
     - 176
   * - reference delay line (32 x 4)
     - reference
     - 128
   * - E2 rounded products (12 x 10)
     - equalizer
     - 120
   * - sample vector and history
     - filter
     - 120
   * - S1 sum and carry rows
     - filter
     - 92
   * - equalizer taps (6 x 14)
     - taps
     - 84
   * - S2 and S3, reference stages, slicer, configuration access, fill and gap state
     - several
     - 244
   * - total
     - 
     - 1,408

Corrected plan
^^^^^^^^^^^^^^

The corrected plan takes the synthesized netlists of the frozen RTL as they
are. Scan replaces each flop by its scan twin, so the flop count is also the
scan flop count (four chains of 352 in the tile). Timing repair, hold buffers
and the clock tree then add 13.2% to the tile and 27.8% to the top, which gives
the placed figures. The block is twelve tiles and the top. Against the
specification's first plan of about 326,000 cells (12 x 26,000 + 14,000), the
block is 13.0% larger at synthesis and 28.8% larger when placed.

.. list-table:: Corrected plan
   :header-rows: 1

   * - quantity
     - tile
     - top without tiles
     - block
   * - scan flops
     - 1,408
     - 2,967
     - 19,863
   * - clock gates
     - 78
     - 70
     - 1,006
   * - logic cells
     - 27,623
     - 16,116
     - 347,592
   * - cells at synthesis
     - 29,109
     - 19,153
     - 368,461
   * - cell area at synthesis (um2)
     - 3,426.5
     - 2,497.9
     - 43,616.3
   * - cells placed, without fill, tap and decap
     - 32,956
     - 24,484
     - 419,956
   * - cell area placed (um2)
     - 3,921.9
     - 3,241.4
     - 50,304.0

Placed totals
^^^^^^^^^^^^^

The placed figures come from the final databases of the tile after its setup
ECO (run ``tile-eco-1``) and of the top (run ``top-route-1``). The ECO only
swaps cells, so the tile of ``tile-route-1`` has the same 32,956 cells. The top's
count leaves out its twelve tile instances.

.. Placed counts written by scripts/unit_sizes.py --keep units

.. list-table:: Placed instances
   :header-rows: 1

   * - instances
     - tile
     - top without tiles
     - block
   * - fill
     - 17,993
     - 22,743
     - 238,659
   * - tap
     - 853
     - 9,792
     - 20,028
   * - decap
     - 11,608
     - 98,472
     - 237,768
   * - other cells
     - 32,956
     - 24,484
     - 419,956
   * - total
     - 63,410
     - 155,491
     - 916,411

Clocking
~~~~~~~~

The clock budget is 100 ps of skew through the hierarchy: 40 ps inside a tile,
30 ps between tile clock pins, and 30 ps between top registers and tile
registers. A tile register sees its tile's clock pin arrival plus the tile's
own insertion delay, which its Liberty view gives as the clock tree path arcs
of ``clk``. We take the mean of the minimum and maximum arcs, each read at
the middle of its table, 184.8 ps at SS and 111.8 ps at FF (run
``tile-eco-1``). The top therefore has two jobs: bring
``clk`` to the twelve tile pins at one time, and bring it to its own registers
one tile insertion delay later.

The top's clock is built in three parts, all from ``clk`` at the south
centre. A tile distribution of placed and fixed buffers reaches the tile pins
along matched branches. The top's registers and clock gates are split into 35
segments by strip and channel, each with a tap buffer at the centre of its
sinks, and the tree builder makes a small tree under each tap and under each
clock gate, never a tree across the tile array. A register distribution
alongside the tile distribution feeds the taps, each through a delay chain
that puts its registers on the target. ``ring_clk`` keeps its own small tree
in the east strip.

.. list-table:: Tile distribution (positions in um, bands 0 to 2 from the south)
   :header-rows: 1

   * - buffer
     - cell
     - position
     - drives
     - wire
   * - ``clkbuf_root``
     - BUFx12
     - centre channel (213.0), 3 um above ``clk``
     - both trunks
     - 7 um from the port
   * - ``clkbuf_trunk``
     - BUFx12
     - centre channel, band 1 row (y 91.7)
     - the three band drivers
     - 89 um up from the root, 78 um on to bands 0 and 2
   * - ``clkbuf_band0`` to ``clkbuf_band2``
     - BUFx12 (band 1: BUFx8)
     - centre channel, 3 um below the band's tile pins
     - the band's two pair buffers
     - 2 x 102 um along the band's strip or channel
   * - ``clkbuf_band<b>_west``, ``_east``
     - BUFx8
     - midway between lanes 0 and 1 (x 111.0) or 2 and 3 (x 315.0)
     - two tile clock pins
     - 2 x 51 um, and 3 um up to the pins

The positions follow from the floorplan. The tile clock pins sit at the south
centre of each tile, so the four lanes' pins are at x 60.1, 162.0, 264.0 and
365.9 um, and the three bands' at y 16.4, 94.7 and 173.0 um. Each band's
branch runs 3 um below its pins, in the south strip (band 0) or in the band
channels (bands 1 and 2), and the pair buffers sit in the vertical channels
halfway between two pins. So every pair buffer sees two 51 um stubs, every
band driver a 204 um spine with a pair buffer at each end, and the x
direction is matched exactly. In y the trunk buffer stands at band 1, so the
band 0 and band 2 drivers are each 78 um away and matched to one another,
while band 1's driver is at the trunk. Band 1 would be early by the 78 um of
wire and its load, about 10 ps at SS. The flow's script sizes band 1's driver
to the cell that brings its pins nearest the others: BUFx8, which leaves the
twelve pins 4.6 ps apart at SS (run ``top-route-2``, clock tree stage, from
14.7 ps with BUFx12).

The script (``clock_tree.tcl`` of the top's flow) finds the tile pins and the
strips by query, from the tile instances' names and outlines, so it follows
any change of outline. Buffers are placed at their computed points, legalized
and then fixed. Each buffer is named ``clkbuf_`` after the ``clk_`` net that
it drives, since a SPEF reader takes a name shared by an instance and a net
for the instance and drops the net's parasitics.

.. list-table:: Register distribution and taps
   :header-rows: 1

   * - buffer
     - cell
     - position
     - drives
   * - ``clkbuf_trunk_registers``
     - BUFx12
     - 3 um below ``clkbuf_trunk``
     - three register band drivers
   * - ``clkbuf_registers_band<b>``
     - BUFx12
     - 3 um below ``clkbuf_band<b>``
     - two register pair buffers
   * - ``clkbuf_registers_band<b>_west``, ``_east``
     - BUFx12
     - 3 um below the tile pair buffers
     - the tap chains of that quarter
   * - ``clkbuf_tap_<segment>``
     - BUFx12
     - centre of the segment's sinks
     - a small tree built by the tree builder
   * - ``clkbuf_tap_<segment>_delay<n>``
     - BUFx4, the last one BUFx2 to BUFx8
     - beside the tap
     - the next chain buffer or the tap

A segment is the part of a strip or channel between two cuts. The strips and
channels that run east to west (the south strip, the two band channels and
the north strip) are cut into four at the middle of the vertical channels,
and those that run south to north (the west and east strips and the three
vertical channels) into three at the middle of the band channels. Clock gates
get taps of their own, since their registers come a gate and a small tree
later than the registers of a register tap. A row segment hangs from the
register pair of the nearest band row (the north strip from band 2), and a
column segment from the band that it runs beside.

Each tap's chain is chosen by measurement at SS with the placement estimate.
The target is the mean tile pin arrival plus the tile insertion delay, and
the chain adds BUFx4 stages of about 30 ps until the tap's registers are
within half a stage of it. The chain's last buffer is then sized from BUFx2
to BUFx8 to trim the rest. Taps whose registers are late even with no chain
set the target instead: the four clock gate taps of the MSE monitors in the
north strip were up to 87 ps late, so the tile trunk gets three BUFx4 stages
in front of it. With the chains, the taps' means are within -14.9 and +3.9 ps
of the target at SS (run ``top-route-2``, clock tree stage).

Once the top is routed, a clock trim on the extraction at SS and FF resizes
the pair buffers and band drivers to give the least spread of the tile pins,
and sets each tap's chain again by whole BUFx4 stages and the size of its
last buffer. The cells in these tables are those of the clock tree stage.

.. list-table:: Clock arrivals at the clock tree stage, placement estimate (run ``top-route-2``)
   :header-rows: 1

   * - corner
     - tile pins
     - tile registers (pins plus insertion, mean)
     - top registers
   * - SS
     - 316.0 to 320.6 ps
     - 500.7 to 505.3 ps
     - 484.5 to 516.2 ps
   * - FF
     - 192.5 to 203.1 ps
     - 304.2 to 314.9 ps
     - 293.0 to 337.7 ps

Adding the tile's own spread (172.5 to 205.3 ps about its mean at SS), every
``clk`` register of both levels lies within about 42 ps at SS and 45 ps at FF
at this stage, against 100 ps. The FF spread is the larger because the chains
carry more wire than buffers in some taps, and wire delay does not shrink at
FF as cell delay does. The routed figures are in the run records.

Clock nets route on M4 to M7, whose resistance per micron is a third to a half
of M2 and M3's, as the tree's estimate assumes (``set_wire_rc -clock -layer
M5``). The 21 nets of the distribution keep three times the minimum spacing
on M4 to M7 at minimum width, and the register branch runs 3 um below the
tile branch, because a long clock net's routed delay otherwise depends on the
nets that the router lays beside it.

Clock gates. The top's 70 clock gates (five in each MSE monitor, one in each
lane input, and the bridge, bus and register file gates) are sinks of gate
taps, and the tree builder makes a tree under each gate's output. A gate's
registers are measured through the gate, so a gate tap's chain is matched on
the registers that it finally clocks.

Scan shift uses the same tree at 10 ns. Its hold checks between top and tile
registers see the same skew as in func mode, and the hold repair of the flow
covers both modes. The shift mode leaves ``scan_en`` free, so sign-off times
it from the port to the scan enable of every scan flop and the test enable of
every clock gate, which covers its turns into and out of capture at the
shift clocks. The functional mode holds it at 0.

Tile port budgets
~~~~~~~~~~~~~~~~~

The top drives ``pipe_en`` from a register under the lane column. Its wire
climbs at most 260 um, so the tile is given 0.45 ns after the mean clock for
it, which leaves about 0.40 ns inside the tile for the fan-out to its clock
gates after 30 ps of uncertainty and the gate's setup. Other inputs come from
top registers whose wires are shorter or buffered in the channels; they are
given 0.60 ns, except ``scan_en`` in shift mode, which gets the top's 2.0 ns
and 0.5 ns for the top's ``scan_en`` tree, 2.5 ns in all. Tile outputs must
be at their pins within 0.40 ns of the mean
clock, leaving 0.60 ns minus uncertainty for the top's wire to its next
register. They must not change earlier than 0.07 ns after the mean clock, so
that a tile is hold-safe on its own and a scan hop from one tile to the next
has margin for 30 ps of skew between tile clock pins, 20 ps of early flops
inside a tile and the 5% derates.

Power
~~~~~

The tile has M1 and M2 rails and vertical M5 straps. The top has horizontal
M8 and vertical M9 straps over the die, stacked vias to the tiles' M5 straps,
and its own rails and straps in the strips. The 3% static drop is shared as
1.0% inside a tile and 2.0% from the bumps (each rail on a 50 um pitch) to the
tile pins.

Scan
~~~~

Every register but the synchronizers' first stages is a scan flop. A tile has
four chains stitched by location, joined through the bands of each lane
column by the top. The top adds two chains of its own clk registers and one
of its ring_clk registers, so no chain crosses clocks.

Release 1.1: stall counter
--------------------------

Release 1.1 adds one read-only word to the top registers, ``stall_count`` at
address 0x03 (see the interface description, Top registers and Stall
counter). Firmware reads it to learn how long the converters' background
calibration held the equalizers, and extends training by that many cycles.
The change is a functional ECO on the routed top of release 1.0. The tile,
its views and its GDS do not change, and the top keeps its ports and its set
of timing arcs. The ECO below was written for the layout of release 1.0 and
runs at commit 18f4b4e, where ``make signoff`` builds release 1.0. It is not
signed off. Release 1.0.1 lays the top out again, so the ECO is outside the
build and has to be run anew on that layout.

Function
~~~~~~~~

A new module ``caprx_stall_counter`` in the top registers holds two things.

- ``run_q`` is a copy of the lanes' ``pipe_en`` registers. It clears while
  ``top_reset`` is 1 and otherwise loads ``adc_valid``. The lane resets and
  ``top_reset`` are loaded from the same synchronizer output at the same
  edge, so ``run_q`` equals every lane's ``pipe_en`` in every cycle. The
  count is taken from this copy, not from ``pipe_en``, so the ``pipe_en``
  nets, the block's widest fan-out, carry no new load. An assertion in
  ``caprx`` checks ``run_q == pipe_en`` for every lane in every cycle after
  reset.
- ``count_q`` (16 bits) clears while ``top_reset`` is 1. At a read of 0x03 it
  loads 1 if ``run_q`` is 0, else 0. Otherwise it adds 1 in each cycle with
  ``run_q`` at 0, unless it is 0xFFFF.

The read returns ``count_q`` through the existing read multiplexer and the
``top_rdata`` register. That register's clock gate opens on every read of
the top registers (and on reset), and in release 1.0 the multiplexer gives 0
for address 0x03, so a read of 0x03 loaded ``top_rdata`` with 0.

Seventeen flops are added (16 count, 1 run). No flop of release 1.0 changes
its function except the sixteen ``top_rdata`` flops, whose next state now
includes the count at address 0x03.

The patches
~~~~~~~~~~~

``eco/`` holds the change as two patches, applied by make to copies of
``rtl/`` and ``tb/`` under the build folder:

- the RTL patch adds ``rtl/caprx_stall_counter.sv`` (one module) and changes
  ``caprx_top_registers`` (the instance, the address and the read
  multiplexer entry) and ``caprx`` (``adc_valid`` to the top registers, and
  the assertion above);
- the bench patch adds the stall counter's checks to the top bench.

The patched RTL is synthesized with the top's own synthesis settings. That
netlist is the reference of the ECO's equivalence check.

ECO stage
~~~~~~~~~

The stage starts from the routed top after its hold ECO stage, the database
of release 1.0, and changes it as follows.

1. The new registers' logic is synthesized from ``caprx_stall_counter`` as
   it stands in the patched RTL, with the top's cells and exclusions. Its
   cells are added under their synthesized register names, with their inputs
   joined to the existing nets of ``top_reset``, ``adc_valid`` and the top
   registers' boundary registers (``sel_q``, ``we_q``, ``addr_q``). Each
   input joins the buffered copy of its signal that is driven nearest to the
   read-data flops, except ``adc_valid``, which is taken at its port by a
   buffer and carried north by a chain of buffers about 60 um apart.
2. The sixteen ``top_rdata`` flops keep their 1.0 D-input logic. Since a
   read of 0x03 loaded 0 in release 1.0, the new next state is the old next
   state OR the term "read at 0x03, not in reset, count bit". One OR2x2 per
   bit, placed at its flop, joins that term to the old D net, and one
   address decode serves the sixteen bits. The released registers are DFFHQN cells, so the patch reads
   the inverted values on their QN nets. The patched synthesis would rebuild the whole
   read multiplexer, which this cut at the old D net leaves in place. The
   equivalence check proves the result against the patched synthesis
   register by register.
3. The filler cells are taken out, as in the 1.0 ECO stage. New cells start
   at the mean of the pins they connect and are legalized into free sites
   with every other 1.0 cell locked. The ``adc_valid`` buffers stand on the
   straight way from the port to the top registers, so the port net gains
   one short branch. The rest serve the read path and the boundary
   registers, so they land beside the top register block. No 1.0 logic,
   clock or tap cell moves.
4. Each new flop takes ``clk`` from the leaf net of the nearest 1.0 register
   on the ungated clock, at most four new flops a leaf. The leaves keep their
   drivers, so no tap, trunk or tile clock buffer changes, and the new flops
   arrive with the 1.0 registers of their leaf. The run record gives their
   arrivals at SS and FF beside the 1.0 figures.
5. The new flops are SDFH scan flops like every other top register. They are
   spliced into the link of the top's clk chains (16, west, or 17, east)
   whose two flops lie nearest them, which lengthens that chain by 17
   flops. The other chains are unchanged.
6. Setup and hold are checked on every endpoint whose fan-in changed: the
   new flops' D and SI pins, the sixteen ``top_rdata`` D pins and the SI pin
   after the splice. The check runs at SS and FF with the flow constraints,
   in which ``scan_en`` is free, so functional and shift paths are both
   timed, with the released nets' extracted parasitics and an estimate for
   the new ones. An endpoint under the 10 ps hold margin of the 1.0 ECO
   stage gets buffers in front of it, unless it has less than 60 ps of
   setup slack. That margin stands on top of sign-off's zero,
   which already holds the 8 ps hold uncertainty.
7. Global routing runs incrementally for the new nets. As in the 1.0 ECO
   stage, every signal and clock wire is then taken out and routed again
   from the kept guides, because the incremental detailed router stopped on
   pins of untouched nets there (``top-eco-2``). Fill is placed again, and
   the GDS is merged with the unchanged tile.

The stage reports the cells and area that it adds. The ECO has its own
sign-off configuration with the same locked limits, whose ``[frozen]`` table
starts from the release 1.0 top database and keeps the ports, pins and their
order, the outline, the clock tree, the logic and the placement of every
1.0 cell. Its except list names the added cells and the registers whose
logic the ECO changes: the sixteen read-data registers and the flop after
the scan splice. Its own targets bound the added cells and area from the patch
netlist, and give setup and hold per mode and corner beside those of 1.0.
