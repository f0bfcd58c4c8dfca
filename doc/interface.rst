Almandine-CAPRX interface
=========================

This page gives what is seen at the ports and registers of the block (``caprx``)
and of its band tile (``caprx_tile``). The function behind them is in the
specification. Every time is counted in rising edges of the named clock, and
"cycle n" is the clock period that ends with edge n+1.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz, south edge centre
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low, synchronized inside
   * - ``adc_data``
     - in
     - 192
     - clk
     - lane L in bits [48L+47:48L], sample k of a lane in [6k+5:6k], two's complement
   * - ``adc_valid``
     - in
     - 1
     - clk
     - the vector on ``adc_data`` is a received vector
   * - ``dec_data``
     - out
     - 48
     - clk
     - decision of band b of lane L in bits [12L+4b+3:12L+4b]
   * - ``dec_valid``
     - out
     - 1
     - clk
     - ``dec_data`` holds new decisions in this cycle
   * - ``dac_in_data``
     - in
     - 256
     - clk
     - DAC bus from the TX DSP, west edge
   * - ``dac_in_valid``
     - in
     - 1
     - clk
     - DAC bus valid
   * - ``dac_out_data``
     - out
     - 256
     - clk
     - DAC bus, exactly 2 cycles after ``dac_in_data``, east edge
   * - ``dac_out_valid``
     - out
     - 1
     - clk
     - ``dac_in_valid`` 2 cycles later, 0 while the clk side is in reset
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, at most 250 MHz, asynchronous to ``clk``, east edge
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, synchronized inside
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - register ring byte in
   * - ``ring_in_frame``
     - in
     - 1
     - ring_clk
     - marks the bytes of a request frame
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - register ring byte out, 0 between frames
   * - ``ring_out_frame``
     - out
     - 1
     - ring_clk
     - marks the bytes of a response frame, 0 while the ring side is in reset
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 19
     - clk, ring_clk
     - chain inputs (see Scan)
   * - ``scan_out``
     - out
     - 19
     - clk, ring_clk
     - chain outputs (see Scan)

Every input has a minimum delay of 0 and the maximum delays of the
specification's limits: samples 0.50 ns, DAC bus 0.45 ns, ring 1.8 ns, counted
from the mean clock arrival at the registers. Outputs must be valid within
0.40 ns (decisions), 0.45 ns (DAC bus) and 1.8 ns (ring) of the mean clock.

Tile ports
----------

The tile's inputs are on its south edge and its outputs on its north edge.
Every input but ``pipe_en`` is captured by a boundary register, and every
output leaves from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock, south edge centre
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's distribution register
   * - ``pipe_en``
     - in
     - 1
     - registered ``adc_valid`` of the lane, straight to the pipeline clock gate enables
   * - ``smp_data``
     - in
     - 48
     - lane vector, sample k in bits [6k+5:6k]
   * - ``ref_sym``
     - in
     - 4
     - training reference symbol, a new one every cycle
   * - ``cfg_sel``
     - in
     - 1
     - selects this tile for the access in this cycle
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - register address
   * - ``cfg_wdata``
     - in
     - 16
     - write data
   * - ``cfg_rdata``
     - out
     - 16
     - read data of the last read, held until the next read
   * - ``dec_sym``
     - out
     - 4
     - decision, I code in [3:2] and Q code in [1:0]
   * - ``dec_valid``
     - out
     - 1
     - ``dec_sym``, ``err_i`` and ``err_q`` are new in this cycle
   * - ``err_i``
     - out
     - 8
     - in-phase error, saturated two's complement
   * - ``err_q``
     - out
     - 8
     - quadrature error, saturated two's complement
   * - ``err_valid``
     - out
     - 1
     - ``err_i`` and ``err_q`` are new and belong to a whole symbol (no gap or reset in its window)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 4
     - chain inputs, south edge
   * - ``scan_out``
     - out
     - 4
     - chain outputs, north edge (tied low in the RTL, driven after scan insertion)

The tile's budgets follow from the top's: ``pipe_en`` arrives 0.45 ns after
the mean clock, ``scan_en`` 2.5 ns after it in shift mode, every other input
0.60 ns after it, and every output must be
stable within 0.40 ns of the mean clock and must not change earlier than
0.07 ns after it. The specification derives them.

Symbol code
-----------

A 16-QAM symbol is 4 bits, the in-phase code in [3:2] and the quadrature code
in [1:0]. Each 2-bit code is Gray coded onto a level:

.. list-table::
   :header-rows: 1

   * - code
     - level
     - value at the equalizer output
   * - ``00``
     - -3
     - -96
   * - ``01``
     - -1
     - -32
   * - ``11``
     - +1
     - +32
   * - ``10``
     - +3
     - +96

The same code is used for ``ref_sym``, ``dec_sym`` and ``dec_data``.

Tile registers
--------------

Addresses are 8 bits and data 16 bits. A read of an address that is not listed
returns 0, and a write to it has no effect. Signed fields read back sign
extended to 16 bits, other bits that are not listed read 0, and only the
listed bits are written. Reset clears ``cfg_rdata`` to 0.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 12 44

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00 + k
     - ``mf_tap_i[k]``
     - [5:0]
     - 0
     - in-phase matched filter tap k, k = 0 to 15, signed
   * - 0x10 + k
     - ``mf_tap_q[k]``
     - [5:0]
     - 0
     - quadrature matched filter tap k, signed
   * - 0x20 + 2k
     - ``eq_tap_i[k]``
     - [13:0]
     - see note
     - real part of equalizer tap k, Q2.12, k = 0 to EQ_TAPS-1
   * - 0x21 + 2k
     - ``eq_tap_q[k]``
     - [13:0]
     - 0
     - imaginary part of equalizer tap k, Q2.12
   * - 0x30
     - ``control``
     - [0]
     - 1
     - ``freeze``: 1 holds the equalizer taps
   * -
     -
     - [1]
     - 0
     - ``decision``: 1 takes the error against the decision, 0 against the reference
   * -
     -
     - [6:4]
     - 4
     - ``step``: the update shift, 0 to 7
   * - 0x31
     - ``ref_delay``
     - [4:0]
     - 0
     - reference delay in clk cycles, 0 to 31
   * - 0x32
     - ``params``
     - [3:0]
     - EQ_TAPS
     - read only: the number of equalizer taps

The real part of the centre tap, k = (EQ_TAPS-1)/2, resets to 4096 (1.0), and
every other equalizer tap part resets to 0.

Access timing. An access presented at the tile's ports in cycle n (``cfg_sel``
at 1) is captured at edge n+1. A write updates its register at edge n+2. A
read loads ``cfg_rdata`` at edge n+2 with the register's value before that
edge, and ``cfg_rdata`` then holds until the next read. Accesses may come in
every cycle. They complete whatever ``pipe_en`` does, so an access during a
stall is never lost. An access is lost while the tile is in reset, and that
includes the cycle in which ``rst_n`` first returns to 1, because the reset
boundary register still holds the reset at the edge that would capture it.
The tile takes accesses from the second cycle with ``rst_n`` at 1.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A write to an equalizer tap part at the edge where the LMS update would load
  it wins: the register takes the written value and that edge's update of
  that part is dropped. The other part of the same tap updates as usual.
- A read of an adapting tap returns its value before the read's edge n+2. Two
  reads of the two parts of one tap may come from different updates. Set
  ``freeze`` first to read a consistent tap.
- A write to ``ref_delay`` takes effect at once: the reference that S0
  captures at the next enabled edge is taken from the new position of the
  delay line.
- ``mf_tap`` writes take effect for the products formed from the next enabled
  edge on. Writes during traffic give one or two vectors filtered with a mix
  of old and new taps, so they are made during a stall or before the taps
  matter.

Top registers
-------------

Top registers are ring target 12.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 12 44

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``prbs_control``
     - [0]
     - 1
     - ``enable``: 1 advances the reference generator every clk cycle, 0 holds it
   * -
     -
     - [1]
     - 0
     - ``arm``: with ``enable`` at 1, holds the generator until the first edge at which the registered ``adc_valid`` holds 1, where it takes its first step and ``arm`` clears
   * - 0x01
     - ``prbs_state``
     - [14:0]
     - 0x0001
     - write loads the generator state, read returns it
   * - 0x02
     - ``mse_window``
     - [3:0]
     - 10
     - the MSE window is 2^N valid errors (``err_valid`` at 1), N = 0 to 15
   * - 0x03
     - ``stall_count``
     - [15:0]
     - 0
     - release 1.1 only, read only: the clk cycles in which the tiles' ``pipe_en`` was 0 since the end of the top's reset or since the last read of this word, saturating at 0xFFFF; the read clears it
   * - 0x10 + 4t
     - ``mse_low[t]``
     - [15:0]
     - 0
     - tile t's last completed MSE sum, bits [15:0]; the read also takes a snapshot of the two words below
   * - 0x11 + 4t
     - ``mse_high[t]``
     - [15:0]
     - 0
     - bits [31:16] of that sum, from the snapshot
   * - 0x12 + 4t
     - ``mse_count[t]``
     - [15:0]
     - 0
     - number of windows completed since reset, modulo 2^16, from the snapshot

A read of an address of target 12 that is not listed returns 0, and writes
to it and to the read-only ``mse_*`` words have no effect. A write of
``prbs_control`` at the edge at which ``arm`` would clear sets ``arm`` to the
written bit, and the generator still takes its step at that edge. A write of 0 to
``prbs_state`` stops the generator at 0 until a nonzero state is written. A write to ``mse_window`` restarts every monitor's window, so the
next completed sum covers a whole window of the new length. Reading
``mse_high`` and ``mse_count`` without a read of ``mse_low`` before them
returns the words of the last snapshot, so software reads low, high, count in
that order and never mixes two windows.

Stall counter
~~~~~~~~~~~~~

``stall_count`` exists from release 1.1 on; in releases 1.0 and 1.0.1
address 0x03 reads 0 like any unlisted address. It counts the clk cycles in which the tiles were
held, that is, in which ``pipe_en`` was 0. ``pipe_en`` in cycle c is the
registered ``adc_valid`` of cycle c-1, gated by the lane reset, so a cycle
without a vector at the ports is counted one cycle later. Firmware reads the
word once when training starts, to clear it, and again after a calibration
hold, and extends training by the cycles that the second read returns. A
value of 0xFFFF means 65,535 held cycles or more. The count holds only the
held cycles. After each gap the next two symbols are not whole and train no
tap (see the specification, Gaps), which the count does not include. A
calibration hold is one long gap, so those two cycles are small beside it.

A read of 0x03 presented to the top registers in cycle n acts at edge n+2
(the read edge). It loads ``top_rdata`` with the count before that edge, which
covers every held cycle up to and including the cycle that ends at edge n+1.
At the read edge the count restarts: it becomes 1 if ``pipe_en`` was 0 in the
cycle that ends at the read edge, else 0. Writes to 0x03 have no effect on
the count.

Where requests meet:

- A held cycle that ends at the read edge is not in the returned value and is
  the first cycle of the new count, so no held cycle is lost or counted
  twice across a read.
- At saturation the count stays at 0xFFFF through held cycles. A read then
  returns 0xFFFF and the count restarts at 1 or 0 as above.
- ``rst_n`` in mid-count: from the first edge at which the top's reset is
  set (edge j+4 for ``rst_n`` low in cycle j) the count is 0 and stays 0
  while the reset lasts; the cycles of the reset itself are not counted. The
  first cycle after the top's reset ends is always held, because the lanes'
  ``pipe_en`` registers load ``adc_valid`` only from the edge after their
  reset ends, so the count is 1 after that cycle and counts on from there.
- A read in the first cycles after ``rst_n`` ends: until the ring side has
  seen the release, every request is answered with status 1 and performs
  nothing. The bridge starts no access while the top's reset is set, and an
  access takes two more edges to reach the top registers, so the first read
  that is performed acts at least two edges after the top's reset ends and
  returns at least 1. A read of ``stall_count`` in flight when ``rst_n`` is
  asserted is answered with status 3 and read data 0, and the reset clears
  the count.
- ``ring_rst_n`` in mid-count: the count is not cleared and counts on
  through the ring reset. A read performed after the ring reset returns
  every held cycle since the last read or the top's reset, the cycles of the
  ring reset included.
- A read of ``stall_count`` in flight when ``ring_rst_n`` is asserted acts
  at the top registers if the bridge's clk half started it before the ring
  reset reached that half. With edge e the clk edge that first samples
  ``ring_rst_n`` low, that is the case when the bridge's request register
  loaded at or before edge e+2, and the read then acts at edge e+5 at the
  latest. The count is returned into ``top_rdata`` and restarts, but the
  ring node sends no response, so those cycles are lost to firmware. If the
  access had not started, the count is untouched. Either way, the next read
  of ``stall_count`` after a ring reset returns at most the held cycles
  since the last read that firmware received, and at least those of the
  cycles after edge e+5.

Register ring
-------------

The ring runs on ``ring_clk``. A request frame is a run of cycles with
``ring_in_frame`` at 1. Its first four bytes are used and any more are
ignored. A run shorter than four bytes is discarded with no response. A run
that begins while the node ignores ``ring_in`` is ignored as a whole, even
where it lasts beyond the release. Frames are separated by at least one cycle
with ``ring_in_frame`` at 0.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - ``{write, 3'b000, target[3:0]}``
     - ``{write, 1'b1, status[1:0], target[3:0]}``
   * - 1
     - ``address[7:0]``
     - ``address[7:0]``
   * - 2
     - ``wdata[15:8]``
     - read data [15:8] of a performed read, else ``wdata[15:8]`` of a write, else 0
   * - 3
     - ``wdata[7:0]``
     - read data [7:0], or ``wdata[7:0]``, or 0

Bits [6:4] of request byte 0 are ignored. Targets 0 to 11 are the tiles
(t = 3 x lane + band), 12 the top registers, and 15 writes every tile at once. Targets 13 and 14, and a read of target 15, are
answered with status 2 and perform nothing.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - performed
   * - 1
     - not performed: the clk side was in reset when the request arrived
   * - 2
     - not performed: no such target
   * - 3
     - the clk side entered reset while the request was in flight; the access may or may not have been made, and the reset has cleared its effect

Busy rule. The node takes one request at a time. It is busy from the first
byte of a request it takes until the last byte of that request's response has
left, including the cycle in which that byte is on ``ring_out``. A frame whose
first byte arrives while the node is busy is ignored as a whole, even where it
lasts beyond the busy time: it is neither performed nor answered. A frame that
starts in the cycle after the last response byte is taken. A controller
therefore waits for each response before it sends the next frame.
``ring_in_data`` outside frames is ignored.

The response follows the request after a bounded time. For a tile or top
access it is at most 12 ring_clk cycles from the fourth byte of the request
frame to the first response byte at the nominal clocks. For status 1 and 2 it
starts in the second cycle after the fourth byte. A response can therefore
start while a longer request frame is still arriving.

Resets at the ring. While ``ring_rst_n`` is asserted, or its synchronized
release has not yet reached the node, the node ignores ``ring_in`` and holds
``ring_out_frame`` and ``ring_out_data`` at 0. The node samples
``ring_rst_n`` with a two-flop synchronizer and takes ``ring_in`` again from
the third ring_clk edge that samples it high, so a frame whose first byte is
sampled at that edge or later is taken. While ``rst_n`` is asserted, and
until its release has reached the ring side, every request is answered with
status 1, whatever its target. A request that is in flight when ``rst_n`` is
asserted is answered with status 3. The ring side samples ``rst_n`` with a
two-flop synchronizer of its own. A request whose fourth byte is sampled at
ring_clk edge E gets status 1 if ``rst_n`` was low at edge E-1, and a
request waiting for the clk side gets status 3 if its acknowledge has not
arrived by the second ring_clk edge that samples ``rst_n`` low. A write's response echoes
its data whatever the status.

Scan
----

``scan_in[4L+i]`` enters chain i of band 0 of lane L. The top joins chain i
through bands 0, 1 and 2 of the lane, and ``scan_out[4L+i]`` leaves chain i of
band 2. ``scan_in[17:16]`` and ``scan_out[17:16]`` are the two chains of the
top's own clk registers, and ``scan_in[18]`` and ``scan_out[18]`` the chain of
its ring_clk registers. In the RTL the top's three chain outputs and every
tile's ``scan_out`` are tied low, and scan insertion drives them. In shift mode
``scan_en`` is 1, both resets are held inactive, and both clocks run at
10 ns.
