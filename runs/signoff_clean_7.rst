Top ECO stage with hold margins at the input ports (signoff-clean-7)
===================================================================

In ``signoff-clean-6`` the top missed hold on two DAC bus inputs, by
9.8 ps at SS and 3.6 ps at FF. Neither endpoint was under the ECO stage's
10 ps margin on the routed base, and the stage's detailed route of every net
from the guides then moved them. ``u_dac_stage1.data_out[173]`` read
+12.4 ps at SS on the base route, where the port net from ``input278`` had a
detour (21.7 fF, 175.7 ps of slew at the D pin, 44.8 ps of wire). The new
route was shorter (14.1 fF, 96 ps, 21.0 ps) and took 24 ps of hold with it.
Every one of the 256 DAC bus inputs drives a register of ``u_dac_stage1``
straight from its input buffer, and their registers are clocked about
65 ps after the mean arrival that the port budgets count from, so all of
them sat within 40 ps of a miss.

Commit 1b70409 gives every register of the top that an input port reaches
a hold margin of 40 ps (``TOP_ECO_PORT_HOLD_MARGIN``), both when the stage
first places buffers and in its second look. Pins of the tiles and output
ports keep the 10 ps margin. The setup slack of these paths is 238 ps or
more at SS, so up to three BUFx2 each cost nothing.

``make top-eco`` on the base of ``signoff-clean-5`` (17:21 to 18:05 UTC):

.. code-block:: text

   eco: 482 hold endpoints under their margins (10 ps, 40 ps from input ports)
   [INFO FLW-0915] eco: 1 registers moved to their clock leaf
   [INFO FLW-0912] eco: 916 hold buffers inserted
   [INFO FLW-0916] eco: 1215 hold buffers after the second look
   [INFO FLW-0914] eco: 26 output buffers at the pins
   eco detailed route: 0 violations

``make signoff`` at 1b70409 followed on the same build (18:06 to
18:48 UTC). It found the tile and the top's base up to date by content.
The tile's run covers the cases that the generator now writes on every
machine (19c8872).

.. code-block:: text

   caprx_tile: exit 0 SIGNOFF PASS caprx_tile: 29 passed
   scan-shift, four-state, four-state-gates, handoff, liberty-check, measure: exit 0
   caprx: exit 1 SIGNOFF FAIL caprx (not signed off): 29 passed; failed: record
           fail cell_area_um2: 3142.3, recorded as 3076.6 (within 61.5)

The pending row ``caprx:slack`` was taken out before the top's run, since
a plain OpenROAD session on the ECO result already read hold at +19.2 ps
(SS) and +9.6 ps (FF). The record failed only on the cell area of the 901
new buffers. ``signoff run signoff/caprx.toml --record`` with the groups
that give the recorded figures then wrote ``runs/signoff.csv`` (51c8cb1).

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-clean-6``
     - ``signoff-clean-7``
   * - setup func SS / TT / FF
     - +5.3 / +152.4 / +209.7 ps
     - +10.1 / +153.0 / +210.5 ps
   * - hold func SS / TT / FF
     - -9.8 / +0.6 / -3.6 ps
     - +19.2 / +13.8 / +9.6 ps
   * - worst DAC bus input hold SS / TT / FF
     - -9.8 / +0.6 / -3.6 ps
     - +32.2 / +31.4 / +24.0 ps
   * - setup shift SS
     - +799 ps
     - +799.6 ps
   * - flat hold (measure) SS / FF
     - -14.8 / -13.8 ps
     - +19.2 / +7.9 ps
   * - skew through the hierarchy SS / FF
     - 89.7 / 71.0 ps
     - 95.3 / 75.6 ps
   * - port skew SS / FF, clock pin slew TT
     - 44.9 ps at FF, 43.2 ps
     - 41.9 / 45.6 ps, 40.5 ps
   * - hold buffers, port buffers
     - 314, 26
     - 1,215, 26
   * - top cell area, power at TT
     - 3,076.57 um2, 178.62 mW
     - 3,142.25 um2, 178.78 mW

The worst hold endpoints are now scan inputs inside ``u_dac_stage1``
(``data_out[173]/SI`` at SS, ``data_out[81]/SI`` at FF), which the stage
left at its ordinary margin. Skew through the hierarchy grew by 5.6 ps at
SS to 95.3 ps of its 100 ps. The stage routes the clock nets again from
their guides too. The tiles' mean arrivals lie 36.3 ps apart at SS
(``g_lane[2].g_band[1]`` at 428.5 ps to ``g_lane[0].g_band[2]`` at
464.8 ps), over the plan's 30 ps share, and the README lists it under Open.
Flat timing of both levels meets setup by +5.2 ps at SS. Hand-off views
agree with flat timing within 1.35 ps (tile) and 1.24 ps (top), and the
stand-alone hand-off SDC gives the sign-off port slacks within 0.30 ps.
