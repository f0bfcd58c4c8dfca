Design review
=============

The plan was reviewed before any design work against the customer's
requirements, by working concrete cases through it. Each finding below was
fixed in the plan, and none eased a requirement. The last column names the
test or run that covers the finding. A run named in it that has not been made
yet is marked as open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - After a completed write both bridge toggles are 1. ``rst_n`` alone
       clears the clk side, the node sees the acknowledge fall and sends an
       unrequested reply, and after release the last write is repeated.
       ``ring_rst_n`` alone drops the request toggle, so address 0 of tile 0
       is written with 0. A request taken while ``rst_n`` is held is never
       acknowledged and the node hangs.
     - high
     - Each reset is synchronized into the other domain and holds both
       halves of the bridge in reset. While the clk side is in reset the node
       answers with status 1 and performs nothing, and a request in flight
       gets status 3. The minimum reset length covers the cross-domain
       synchronizers.
     - ``caprx_tb`` runs ``bridge_main`` and ``bridge_ring`` (each reset
       alone at every clk offset of one bridge transfer) and ``resets`` (each
       reset alone and both together in traffic, at the minimum length, with
       an access in the first cycle after each reset ends).
   * - DR-2
     - ``rst_n`` is held while the converters calibrate (``adc_valid`` 0). No
       gated register gets an edge, so taps, delay lines and valid flags keep
       random state, and a PRBS that powers up at zero stays there.
     - high
     - Every clock gate enable is ORed with the local reset. The PRBS loads
       the nonzero state 0x0001 at reset.
     - ``tile_reset`` case of ``caprx_tile_tb`` and the ``resets`` run of
       ``caprx_tb``, both with ``adc_valid`` held 0. The tile's synthesized
       netlist passes every tile run from three random starts and all ones.
       The top's gate-level runs and the four-state simulation are open.
   * - DR-3
     - The configuration bus was captured by S0, which loads only with
       ``pipe_en``. A one-cycle write during a calibration gap is lost while
       the bridge acknowledges it, and a read returns stale data. A tap write
       in the cycle of an LMS update had no stated winner.
     - high
     - The configuration boundary registers, configuration registers and
       ``cfg_rdata`` have their own clock gates, opened by the access. A tap
       write wins over that edge's update of that tap part.
     - ``tile_config`` and ``tile_stalls`` cases of ``caprx_tile_tb``
       (every register with ``pipe_en`` low and toggling, a write at an
       updating edge) and the ``stalls`` run of ``caprx_tb`` (accesses
       during long stalls).
   * - DR-4
     - The far end keeps sending while the converters calibrate, but the
       generator advanced only with ``pipe_en``. After a 3-cycle gap every
       tile compares its symbols with a reference 3 symbols late and the taps
       walk away.
     - high
     - The generator advances every clk cycle, and each tile's reference
       delay line (0 to 31 cycles) runs every cycle ahead of S0. The
       generator's state is loadable over the ring.
     - ``top_train`` case of ``caprx_tb`` with gaps of 1 and many cycles,
       bit-exact against the model, and ``tile_stalls`` of
       ``caprx_tile_tb``.
   * - DR-5
     - The output registers hold during a stall. If ``dec_valid`` held with
       them, ``adc_valid`` 1,1,0,1 would give four decisions for three
       vectors, and the MSE monitors would count a held error twice.
     - medium
     - ``dec_valid`` comes from an ungated register (``pipe_en`` with a fill
       count). The MSE monitors count only valid errors.
     - Port rules in both benches that the count of decisions equals the
       count of accepted vectors: every ``caprx_tile_tb`` case, and the
       ``stalls`` run of ``caprx_tb`` under random gaps.
   * - DR-6
     - With the DAC stages in the west and east strips each of 257 nets is
       422 to 440 um of unbuffered M6, with a 10-90% edge of about 400 ps
       against the 320 ps limit.
     - high
     - The channels hold standard-cell rows with taps placed by our own
       script. Stage 1 sits in the channel between lanes 0 and 1, stage 2 in
       the channel between lanes 2 and 3, so the longest run is about 220 um.
     - The ``dac`` run of ``caprx_tb`` and a port rule in every run
       (exactly 2 cycles), and the placed top (run ``top-place-1``) with the
       stages in those channels. The electrical check after global route and
       at sign-off is open until the top is routed.
   * - DR-7
     - Sign-off times and powers the top at TT as well as SS and FF. A tile
       view with no typical corner stops timing, power and IR at the top.
     - high
     - The tile's Liberty views are written at SS, TT and FF, each in a
       session of its own.
     - The tile's abstract target writes the three views (run
       ``tile-eq3``). The top's full sign-off run is open.
   * - DR-8
     - In shift mode at FF, band 1's clock pin 30 ps late and band 0's last
       flop 20 ps early put the scan bit about 7 ps before band 1's mean
       clock, and the derates take another 5 to 10 ps.
     - medium
     - Every tile output changes no earlier than 70 ps after the mean clock
       (a minimum output delay in the tile's constraints), and the channels'
       rows can take hold buffers.
     - The tile's constraints (``set_output_delay -min -70``), met at FF
       after placement with ideal clocks (run ``tile-eq3``). Shift-mode hold
       at FF in the top's sign-off, flat timing and the scan shift simulation
       are open.
   * - DR-9
     - Rounding the complex sum instead of each product. For u = 1+1j and
       w = 1024-1024j the two orders give 0 and 1. For u = -128-128j and
       w = -8192+8191j the real part is 512, outside 10 bits.
     - medium
     - Each real product is rounded to its upper 10 bits (half up), and the
       complex combination carries 11 bits.
     - ``tile_saturation`` case of ``caprx_tile_tb``, bit-exact against the
       model, and the model's own self-test.

Second review
-------------

A second reading of the plan against the requirements, made after the design
was written, raised three more cases. Each was run on the design as it stood.
The first failed and was fixed; the other two held, and a test now shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-10
     - After a gap in ``adc_valid`` the next symbols are computed from
       windows that hold vectors from both sides of the gap, and their
       reference belongs to neither. Their errors trained the taps and
       entered the MSE as valid, because the fill count only covered reset.
       A model written from the same plan agreed, so the benches passed.
     - high
     - Fixed. Each symbol carries a whole flag from S0 to E4, set when its
       vector and the two before it entered S0 at consecutive edges after
       reset. A symbol that is not whole updates no tap, and the new tile
       output ``err_valid``, which the MSE monitors count, is 0 for it.
       ``dec_valid`` still marks one decision per vector.
     - ``tile_gaps`` case of ``caprx_tile_tb`` (gaps of 1 to 300 cycles,
       reset in traffic, decision-directed mode) bit-exact with the model,
       with the bench's own port rule for ``err_valid``; ``top_gaps`` in the
       ``train`` run of ``caprx_tb`` (MSE count and sum under random gaps),
       which fails with the monitors fed by ``dec_valid``.
   * - DR-11
     - With resets asserted asynchronously and used synchronously, a reset
       of one domain alone could reach some registers of an access in the
       other domain before others, so a live tile could see a write to the
       wrong address. A request toggle cleared by the reset could also reach
       the far half before that half is held, and start a false access.
     - high
     - Already handled. Each reset passes a two-flop synchronizer in both
       domains on assertion as well as release, and every register behind
       them takes it synchronously, so an access is either whole or not
       started. The clk half of the bridge freezes on reset and clears 9
       cycles later, after the ring half is held, and the minimum reset
       length covers the toggles' settling.
     - ``bridge_ring`` seed 9 run of ``caprx_tb`` (``ring_rst_n`` at every
       clk offset of a tile write, then every register of three tiles read
       back), ``bridge_main`` runs (``rst_n`` alone during back-to-back
       requests, statuses and register contents after release), ``resets``
       run, and the ``crossings`` check of sign-off.
   * - DR-12
     - If the gate of the configuration boundary registers opened only
       with ``cfg_sel``, the captured select would stay at 1 after an
       access, and the tile would repeat the write in every cycle. A tap
       written once during training would then stop adapting, which a
       write and read-back test does not show.
     - medium
     - Already handled. The gate opens on ``cfg_sel`` or the captured
       select, so the captured select falls at the edge after the access.
     - ``tile_tap_write`` case of ``caprx_tile_tb`` (four tap parts written
       once while the taps adapt, then read back four times 90 cycles
       apart), which fails on a copy of the tile whose gate is opened by
       ``cfg_sel`` alone.

Top clock distribution
----------------------

The clock structure of the specification's Clocking section was reviewed in
the same way, by a reader given only the requirements and the specification,
who worked latency, slew, skew, the clock gates and scan shift through it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CLK-1
     - Every top register sits about 500 ps after ``clk`` at SS. Read
       against the clock edge at the port, decisions out (400 ps) would miss
       by 31 ps and DAC out (450 ps) by 81 ps before any wire, and the
       sample and DAC inputs would need 43 and 96 ps more hold delay.
     - high
     - No change. The port budgets count from the mean clock arrival at the
       registers (Tile port budgets, and the port budgets of the interface),
       so a latency common to every register moves the budget with it. The
       case holds only for a chip that clocks its own registers at the port.
       The integration notes give the block's clock latency for the chip's
       tree.
     - sign-off slack and port budget checks of ``top-route-3``; the
       integration notes, Clocks.
   * - CLK-2
     - The top registers spread over 31.7 ps at SS but 44.7 ps at FF at the
       clock tree stage, and the latest lies 33.5 ps after the tile
       registers at FF, over the 30 ps share. Chains of cells and taps fed
       by long wires drift apart between corners, since wire delay does not
       shrink at FF.
     - medium
     - Chains chosen at both corners at once were tried and made SS worse
       (taps -27.8 to +10.4 ps off) without helping FF, so they were not
       kept (``top-route-2``). Open: an earlier buffered feed for the
       north strip's gate taps. ``measure-skew`` judges each share as
       well as the 100 ps total.
     - ``measure-skew`` at SS and FF on ``top-route-3``.
   * - CLK-3
     - The tile's 70 ps output hold floor leaves -8.9 ps at FF on a scan hop
       between bands, if the tile pins are a full 30 ps apart and the hold
       uncertainty and OCV on both tiles' insertion are added.
     - medium
     - No change. The routed tile pins are far closer than the budget, and
       the flat timing of both levels in shift mode times every such hop.
     - ``measure-flat-timing`` shift runs at SS and FF on ``top-route-3``.
   * - CLK-4
     - The top and tile branches share only the root buffer, so about 440 ps
       (SS) and 275 ps (FF) of each branch is not common, and the 5%
       derates take about 44 ps of setup and 27 ps of hold from paths
       between the top and a tile.
     - medium
     - No change to the structure. The flow repairs hold with the derates
       in its SDC, and the hold buffer count is recorded per run.
     - sign-off slack and ``measure-flat-timing`` on ``top-route-3``.
   * - CLK-5
     - Band 1's smaller driver makes up for 78 um of wire at SS, but at FF
       the cell shrinks and the wire does not, so band 1 is about 5 ps early
       at FF.
     - low
     - No change: 7.3 ps at SS and 13.5 ps at FF between tile pins at global
       route, inside the 30 ps share.
     - tile pin arrivals in the stage reports of ``top-route-3``.
   * - CLK-6
     - The target takes the tile insertion as the mean of the Liberty's
       minimum and maximum clock tree path arcs (184.8 ps at SS), while the
       tile registers' own spread, 172.5 to 205.3 ps, has its middle at
       188.9 ps, so the target is 4 ps early.
     - low
     - No change. The arcs are read at the middle of their tables, which the
       specification now states; 4 ps is inside the 30 ps share.
     - ``measure-skew`` on ``top-route-3``.
   * - CLK-7
     - The longest unbuffered clock wires are the feeds from each register
       pair buffer to its taps (40 to 146 um, about 99 fF per buffer), whose
       far ends could see 80 to 120 ps of slew at TT.
     - medium
     - Confirmed at global route: tap chain inputs reach 296 ps at SS with
       the estimate, while every register and tile clock pin stays under
       83 ps at SS. The 60 ps limit at TT applies at clock pins, which
       sign-off judges. Open: buffer the feeds at the pair buffer.
     - the clocks check of sign-off on ``top-route-3``.

Release 1.1 stall counter
-------------------------

The stall counter of release 1.1 and its ECO were reviewed before any
implementation, by a reader with no part in them who was given only the
requirements, the specification and the interface. The cases worked were the
requests that meet on the new word, each reset alone, the scan chain and
shift, hold on the new flops at FF and the skew of their clock. Each finding
below changed the specification or the interface before the patches were
written, except SR-1, whose register definition is the requirement itself.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - A gap of three cycles costs five tap updates, because the two symbols
       after it are not whole, but the count reports 3. Firmware cannot
       correct for it, since it never learns the number of gaps, and the
       first read after reset also holds every idle cycle before training.
     - medium
     - None to the count, which is defined by the request for the change as
       the held cycles. The interface now says that the two symbols after a
       gap are not counted, that a calibration hold is one long gap, and
       that firmware clears the word with a read when training starts.
     - interface, Stall counter; ``stall_count`` checks of ``caprx_tb``
       (gaps of 1 to hundreds of cycles, count against the held cycles).
   * - SR-2
     - The routed 1.0 top is filled, so with every 1.0 cell locked the new
       cells have no free site, and the ``[frozen]`` except list named
       neither the filler cells nor the nets that the stage itself changes
       (clock leaves, scan link, nets split by hold buffers).
     - high
     - The stage takes the filler cells out before legalizing, as the 1.0
       ECO stage does, and places fill again after routing. The except list
       names the filler cells and every net whose connections the stage
       changes.
     - the ``frozen`` and ``placement`` checks of the ECO's sign-off run.
   * - SR-3
     - New clock pins on 1.0 leaves, and the rerouted leaves, change the
       latency of the 1.0 flops on them, and nothing timed them again.
     - medium
     - At most four new flops a leaf. The ECO's sign-off run times the whole
       top in both modes at SS and FF, and the run record gives setup and
       hold beside those of 1.0, with the skew through the hierarchy.
     - the ECO's sign-off run and ``measure`` on the 1.1 build.
   * - SR-4
     - The new flop that copies ``pipe_en`` joins ``adc_valid`` beside the
       top register block, far from the port, which lengthens a port net
       that feeds the four ``pipe_en`` registers, and the stage had no setup
       check.
     - medium
     - The gate that takes ``adc_valid`` starts at the port, so the branch is
       short. The stage reports setup and hold on every changed endpoint.
       The 1.1 views are held to flat timing by ``liberty-check``.
     - ``liberty-check`` on the 1.1 views and the ECO stage's endpoint
       report.
   * - SR-5
     - The hold check covered only the new flops. The sixteen ``top_rdata``
       D pins and the SI pin after the splice also get new fan-in, shift
       mode was not named, and the 10 ps margin was not defined.
     - medium
     - The stage checks every endpoint whose fan-in changed, with
       ``scan_en`` free so that shift paths are timed, at SS and FF, against
       the 10 ps margin of the 1.0 ECO stage, stated in the specification.
     - the ECO stage's endpoint report and the ECO's sign-off run.
   * - SR-6
     - The new flops' clock arrivals were not given against the 30 ps share
       between top and tile registers.
     - low
     - The new flops hang on 1.0 leaves and arrive with those registers.
       The run record gives their arrivals at SS and FF.
     - ``measure`` skew on the 1.1 build and the ECO's run record.
   * - SR-7
     - The first copy of ``pipe_en`` loaded ``top_reset | !adc_valid``, so
       it was set, not cleared, by reset, against the rule that reset
       clears every clk register of the top but the DAC bus data.
     - low
     - Fixed in the RTL patch. ``run_q`` clears on ``top_reset`` and loads
       ``adc_valid``, exactly like a ``pipe_en`` register, and the count
       advances while it is 0. The assertion is ``run_q == pipe_en``.
     - the assertion in ``caprx`` in every bench run, and ``four-state``
       on the patched RTL.
   * - SR-8
     - The cut at the old D net was right only if a read of 0x03 loaded
       ``top_rdata`` with 0 in 1.0, which the documents did not state.
     - low
     - The specification states it: the read-data gate opens on every read
       of the top registers, and the multiplexer gives 0 at 0x03.
     - the ``equiv`` check of the ECO's sign-off run.
   * - SR-9
     - A clearing read in flight at a ring reset could act with no
       response, and the cycles in which it can were not given, so a bench
       had no outcome to check.
     - low
     - The interface gives the window (request register loaded by edge e+2
       of the ring reset's sampling) and the bounds of the next read.
     - ``stall_count`` checks of ``caprx_tb`` (ring reset during a read).
   * - SR-10
     - The ECO had no targets of its own, and the chain was left as 16 or
       17 with no length.
     - low
     - The ECO's configuration bounds the added cells and area, and the run
       record names the chain with its lengths in 1.0 and 1.1.
     - the ``goals`` check of the ECO's sign-off run and ``scan-shift`` on
       the 1.1 netlist.

Settled by the specification
----------------------------

The review left these points to the specification, which settles them as
follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - point
     - decision
   * - error sign and sgn(0)
     - e = y - t, and sgn(0) = +1 (the sign bit alone).
   * - step range and the shift
     - ``step`` is 0 to 7, and the shift falls on the window sample before
       the sign, so the floor of the shift does not bias the taps.
   * - ring frame, busy rule, read return
     - Four-byte frames. A frame that starts while the node is busy is
       ignored. The response carries the read data in bytes 2 and 3.
   * - multi-word MSE results
     - A read of ``mse_low`` takes a snapshot of the other two words.
   * - stall protocol around writes
     - Tap and filter writes during traffic take effect at a stated edge, so
       the model follows them exactly. At the top they are made in a gap.
   * - first vector and reference after reset
     - History and window start from zeros, and the reference is 0 until the
       generator's first step reaches the delay line. The ``arm`` bit starts
       the generator with the first valid vector.
   * - counting in the assertions
     - Loop and alignment assertions count enabled cycles.
   * - symbols across a gap or a reset
     - The first two symbols after a gap or a reset are not whole. They
       leave with ``dec_valid`` at 1 and ``err_valid`` at 0, and train no
       tap.
