Liberty views against flat timing (liberty-views-1)
==================================================

``liberty-check`` failed in ``signoff-clean-1`` and again in
``signoff-clean-2`` on the views of both levels, for three causes traced
in ``signoff/pending``. We tried a fix for each cause, and one more for the
third, on the databases of ``signoff-clean-2`` (commit a1f0c14, the release
database), with the check of commit b2bdfec and later. Each view was checked
at SS, TT and FF unless a row says otherwise, with the tolerance of the
check (3 ps plus 0.5% of the flat figure).

What the views missed
---------------------

.. code-block:: text

   interface        kind         arcs  worst model - flat (ps)  port      (top, SS, signoff-clean-2)
   dac_out_data     output_max    512                   -15.33  dac_out_data[91]
   dac_out_data     output_min    512                   +17.10  dac_out_data[119]
   scan_in          hold           38                   -12.76  scan_in[7]
   scan_out         output_max     38                   -41.73  scan_out[0]
   scan_out         output_min     38                   +24.51  scan_out[16]

1. ``write_timing_model`` fills a clock-to-output arc with the latest
   arrival at the port (OpenSTA's MakeTimingModel takes the max of the
   port's arrivals for every clock edge). A Liberty arc has one delay, so
   the earliest clock-to-output, which decides hold in the chip, is later in
   the view than in flat timing wherever a port is reached over paths of
   different length.
2. A view lumps the port's net into a capacitance. Seventeen outputs are
   driven from 88 to 119 um inside the edge: nine of ``dac_out_data[94:84]``
   by their port buffers (BUFx2), placed beside the tile that feeds them,
   and eight ``scan_out`` by repair buffers. The net's resistance in front
   of the chip's 10 fF is lost in the view.
3. The tile's view is written on an ideal clock edge, and the top's view
   is written on the tile's view, so an arc that passes through a tile
   (``scan_in`` to the tile's first scan register) misses the tile's own
   clock tree under the top's clock slew.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 40 32 20

   * - 
     - change
     - result
     - kept
   * - A
     - min views: a second Liberty view per level and corner whose
       clock-to-output tables are moved down to the earliest arrival, read
       with ``read_liberty -min`` (``min_view.tcl``, ``min_view.py``)
     - tile: PASS at SS, TT and FF (84 misses a corner before); top: every
       earliest clock-to-output agrees but for the 17 ports of cause 2;
       149, 152 and 153 items left at SS, TT and FF
     - yes, b2bdfec
   * - B
     - tile view written at the clk slew that the top gives its clk pins
       (mean of the twelve, rise and fall: 68/60 ps at SS, 54/51 at TT, 47/46
       at FF), by ``set_input_transition`` in the tile's view SDC
     - tile: PASS. Top (SS): ``scan_in`` hold (rise arcs) moved from -12.3 to -2.8 ps to
       +5.3 to +14.5 ps, past the flat figure. The view's arcs rose by 17 ps,
       more than flat timing shows, and the misses spread by 7.5 ps across
       the four chains of one tile, so no single slew fits
     - no
   * - D
     - the top's views written by ``write_timing_model`` in a flat sta
       session (``flat_view.tcl``: the top's netlist and SPEF with the
       tile's under every instance), with the min view from the same session
     - every input arc agrees exactly (``scan_in`` 0.00 ps); 60, 64 and 68
       items left, all on the 17 ports of cause 2
     - yes, 8964460
   * - C
     - the top's ECO stage puts a BUFx4 at the pin of every output whose
       driver stands more than ``TOP_ECO_PORT_DISTANCE`` (10 um) from it
       (20 ports, the 17 above and ``scan_out[14]``, ``ring_out_data[6]``,
       ``dac_out_data[254]``), then routes as before
     - on the views of B at SS: every output arc within 4.3 ps; 0 violations
       after the detailed route; sign-off figures below
     - yes, this commit
   * - E
     - A, C and D together: the ECO'd top of C, its views from flat timing
       with their min views
     - PASS at SS, TT and FF, 3,272 arcs on 817 ports; the largest
       difference 1.2 ps (``scan_out[3]``)
     - 

With A the tile's views pass at every corner. B is not kept: a single
clock slew cannot stand for twelve tiles in one view, and the top's views
no longer read the tile's (D). C and D leave the top's views within 1.2 ps
of flat timing, so the check passes at both levels once a clean run holds
all three.

For the top, D makes the view and the check's flat figures in the same
kind of flat sta session, so there the check tests what the Liberty format
loses (one delay an arc, the port's net lumped, the min view's shift)
rather than a second extraction. The tile's views are still written by the
flow's abstract step and checked against a separate sta session.

The ECO variant of C
--------------------

C ran the top's ECO stage of this commit on the routed top of
``signoff-clean-2`` (6 threads in detailed route, where the make target
uses 8), then the finish stage and the GDS merge, in a separate build
folder. The ECO log:

.. code-block:: text

   eco: 120 hold endpoints under 10 ps
   [INFO FLW-0912] eco: 148 hold buffers inserted
   eco: dac_out_data[91] driven 111.3 um from its pin, buffer at (430.70, 91.86)
   eco: scan_out[0] driven 101.3 um from its pin, buffer at (100.19, 1.08)
   [INFO FLW-0914] eco: 20 output buffers at the pins
   eco: 24062 nets routed again from their guides
   [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/caprx.toml`` (not a release run, 4 threads) on that
variant, against the top of ``signoff-clean-2``:

.. list-table::
   :header-rows: 1

   * - 
     - ``signoff-clean-2``
     - with the port buffers (C)
   * - setup, func, SS / TT / FF
     - +13.6 / +164.8 / +205.3 ps
     - +10.2 / +164.4 / +204.9 ps
   * - hold, both modes, SS / TT / FF
     - +10.1 / +13.1 / +8.6 ps
     - +10.5 / +14.7 / +9.5 ps
   * - setup, shift, SS
     - +593.6 ps
     - +593.7 ps
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL on ``levels`` and ``record`` only

The worst setup path moved to ``u_bridge_clk.ack_rdata[0]`` to
``u_ring_node.response_data_q[0]``, away from the ports, since every wire
was routed again.

The two failed groups come from the experiment's folder, not from the
layout. It held no sign-off run of the tile, so ``levels`` found none for
the tile's GDS, and the block's power then counted only the top's own
cells (7.95 mW against 178.63 recorded), which failed ``record``. Every
other group passed, ``drc`` among them (stock classes only). The layout of
C is not the release's: it becomes the top's at the next clean run.

Through make at 807e029
-----------------------

After landing, ``make tile-views top-views liberty-check`` ran in the clean
run's worktree, moved to commit 807e029, on the databases of
``signoff-clean-2`` (the top without the output buffers, whose ECO stage
had not rerun). The tile's views were written again with their min views,
the slow one with the same md5 as in the manifest of a1f0c14. The top's
views were written from flat timing.

.. code-block:: text

   PASS: caprx_tile_slow.lib agrees with flat timing at ss: 500 arcs on 128 ports
   PASS: caprx_tile_typ.lib agrees with flat timing at tt: 500 arcs on 128 ports
   PASS: caprx_tile_fast.lib agrees with flat timing at ff: 500 arcs on 128 ports
   FAIL: caprx_ss.lib disagrees with flat timing at ss in 60 items (arcs off: output_max 30, output_min 30)
   FAIL: caprx_tt.lib disagrees with flat timing at tt in 64 items (arcs off: output_max 32, output_min 32)
   FAIL: caprx_ff.lib disagrees with flat timing at ff in 68 items (arcs off: output_max 34, output_min 34)

The top's misses are the outputs driven from inside the edge, as in D.
The output buffers of C remove them once the ECO stage runs.

Through make at 16d6895, with the new ECO stage
-----------------------------------------------

Then ``make top-handoff top-views liberty-check`` ran in the same worktree
at commit 16d6895. Only the top's stages from the ECO on ran again: the
hold endpoints (the same 120), the ECO stage with its 148 hold and 20 port
buffers (``eco detailed route: 0 violations``), finish, GDS merge with its
check, hand-off, the views from flat timing and the check.

.. code-block:: text

   PASS: caprx_tile_slow.lib agrees with flat timing at ss: 500 arcs on 128 ports
   PASS: caprx_tile_typ.lib agrees with flat timing at tt: 500 arcs on 128 ports
   PASS: caprx_tile_fast.lib agrees with flat timing at ff: 500 arcs on 128 ports
   PASS: caprx_ss.lib agrees with flat timing at ss: 3272 arcs on 817 ports
   PASS: caprx_tt.lib agrees with flat timing at tt: 3272 arcs on 817 ports
   PASS: caprx_ff.lib agrees with flat timing at ff: 3272 arcs on 817 ports

The flow's final report gives func setup +10.2 ps at SS, as in C. This is
not a clean run, and ``signoff run`` was not repeated on this build.
