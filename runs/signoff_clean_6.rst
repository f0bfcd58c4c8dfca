Top ECO stage with its second look at hold (signoff-clean-6)
============================================================

On the build of ``signoff-clean-5``, ``make top-handoff`` at commit 867edc7
reran the top from its ECO stage, since the shift SDC (c094f23) and the
stage's script (867edc7) had changed, and ``make signoff`` at 01d746f
followed on the same folder from 16:24 UTC. The base top (synthesis to
route) is that of ``signoff-clean-5``.

The stage moved ``u_config_bus.cfg_we`` (92.2 um from its clock leaf's
driver) beside that driver, placed 196 hold buffers and then 118 more in
its second look (314 in all), and 26 output buffers, and routed every net
again from the guides with 0 violations (15:33 to 16:23 UTC, 50 minutes).

``signoff run signoff/caprx.toml --record`` with the groups that give the
recorded figures, on this layout:

.. code-block:: text

   fail hold/func/SS: -0.009834 ns (at least 0), dac_in_data[173] to u_dac_stage1.data_out[173]$_DFF_P_/D; 1 of 6976 endpoints miss
   fail hold/func/FF: -0.00359 ns (at least 0), dac_in_data[242] to u_dac_stage1.data_out[242]$_DFF_P_/D; 1 of 6976 endpoints miss
   fail pending/*: nothing fails under the pending row caprx:clocks: remove the row

The clock slew miss is gone: the worst clock pin now sees 43.2 ps at TT
(``u_config_bus.cfg_addr[0]``). The shift SDC of c094f23 holds on the new
routing, with shift setup +799 ps at SS. Hold misses on two DAC bus inputs
remain. Neither endpoint was under the stage's 10 ps margin when it judged
hold on the routed top, so neither got a buffer, and the stage's routing of
every net from the guides then moved them by 14 ps or more. The pending row
``caprx:slack`` carries them; the ``clocks`` and ``record`` rows went.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-clean-5``
     - ``signoff-clean-6``
   * - setup func SS / TT / FF
     - +7.7 / +152.3 / +209.3 ps
     - +5.3 / +152.4 / +209.7 ps
   * - hold func SS / TT / FF
     - -1.3 / +0.3 / -4.1 ps
     - -9.8 / +0.6 / -3.6 ps
   * - hold endpoints under 0, SS / FF
     - 1 / 5
     - 1 / 1
   * - setup shift SS
     - -2.181 ns
     - +799 ps
   * - clock pin slew at TT
     - 78.0 ps
     - 43.2 ps
   * - hold buffers, port buffers
     - 196, 26
     - 314, 26
   * - top cell area, power at TT
     - 3,067.97 um2, 178.59 mW
     - 3,076.57 um2, 178.62 mW

``make signoff`` on this build (01d746f, 16:24 to 17:02 UTC):

.. code-block:: text

   caprx_tile: exit 0 SIGNOFF PASS caprx_tile: 29 passed
   caprx: exit 1 SIGNOFF FAIL caprx (not signed off): 26 passed; failed: clocks, levels; open: slack, record
   scan-shift, four-state, four-state-gates, handoff, liberty-check: exit 0
   measure: exit 2

With the top already built, the top's ``signoff run`` started at once,
beside the tile's, which empties its folder first. The top's run therefore
found no tile run for ``levels`` and counted the tiles with no power
(``power_mw`` 7.88, which failed its record row), and measure's drop sum
read that run (VDD 0.666%). ``make signoff`` now starts the top's run only
after the tile's has ended. It also read the pending list of before
``signoff-clean-6`` (the ``clocks`` row that no longer fails). DRC, LVS,
equivalence, rtl, gatesim (24 of 24), mutants and routing pass. Flat timing
of both levels misses hold on the DAC bus inputs, by 14.8 ps at SS and
13.8 ps at FF, and meets setup (+5.2 ps at SS). Skew through the hierarchy
is 89.7 ps at SS and 71.0 ps at FF.

The next run should judge hold again after the stage's routing, as a
second ECO round on its routed result, or give every endpoint fed straight
from a DAC bus input a buffer whatever its slack before routing.
