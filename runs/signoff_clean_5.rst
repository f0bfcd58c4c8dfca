New top for the mended ring node (signoff-clean-5)
==================================================

The ring node of release 1.0 took the tail of a request frame that began in
ring reset as a new request. The mend (commit ea4c196) lets the node's
frame-start register follow ``ring_in_frame`` through the reset. It changes
the top alone, so the top was synthesized, placed and routed again. The same
commit leaves ``scan_en`` free in the shift mode of both levels, so that
sign-off times it.

The tile was built first by ``make tile-handoff`` in an empty build folder
(11:27 to 12:48 UTC, 81 minutes). Its inputs are those of release 1.0. Then
``make signoff`` ran on that folder from commit cbd40b7, from 12:52 UTC. The
commits b6e9659 (bench), d3af641 (the tile's record) and ffd88af (hand-off
SDC) landed while the top was routed, and the later stages read them: the
top's ``signoff run`` the bench, and the hand-off the new SDC targets. The
layout's own inputs (RTL, flow, constraints) are those of cbd40b7. The
tile's stand-alone SDC files were made beside the top's build
(``make handoff-sdc-tile``), which the hand-off then found up to date.

Verdicts
--------

.. code-block:: text

   caprx_tile: exit 1 SIGNOFF FAIL caprx_tile (not signed off): 28 passed; failed: record
   caprx: exit 1 SIGNOFF FAIL caprx (not signed off): 26 passed; failed: slack, clocks, levels, record
   handoff: exit 0
   scan-shift: exit 0
   four-state: exit 0
   four-state-gates: exit 0
   liberty-check: exit 0
   measure: exit 2

``make signoff`` ended at 15:22:03 UTC, 2 h 30 min after it started and
3 h 55 min after the tile's build began. The tile took 81 minutes and the
top 112 from synthesis to its hand-off.

The tile's record failed only because timing ``scan_en`` adds endpoints
(7,358 against 5,872) and drops the case analysis (one exception against
two). ``signoff run signoff/caprx_tile.toml --record`` on the same build
then gave SIGNOFF PASS and wrote those figures (commit d3af641), and the
release run at that commit gave SIGNOFF PASS with 29 passed (run
``release-runs-4``). Every other tile figure equals release 1.0's.

The top misses three things.

.. code-block:: text

   fail hold/func/FF: -0.00411 ns (at least 0), dac_in_data[204] to u_dac_stage1.data_out[204]$_DFF_P_/D; 5 of 6976 endpoints miss, by 0.01592 ns in all
   fail setup/shift/SS: -2.1811 ns (at least 0), scan_en to u_bridge_ring.held_addr[0]$_SDFF_PP0_/SE; 97 of 10021 endpoints miss, by 206.4 ns in all
   fail slew/func/TT: 77.983 ps (at most 60), u_config_bus.cfg_we$_SDFF_PP0_/CLK; 1 of 2967 pins over

``levels`` failed because the tile's run in the same folder was the failed
one above, and ``record`` because the new layout's figures differ from
release 1.0's.

Causes and fixes
----------------

Shift setup. With ``scan_en`` free, its paths to the 97 scan enables of the
ring_clk registers (chain 18) start from a clk budget and so fall under the
bridge's crossing bound of 1 ns from clk to ring_clk, which the 2 ns budget
alone exceeds. The shift SDC now gives ``scan_en`` a ring_clk hold budget and
bounds its paths to ring_clk registers by a ``set_max_delay`` of 8 ns of
their own (commit c094f23). A first form with false paths between the two
clocks' arrivals failed ``constrained`` and ``exceptions``. On this layout
the fixed SDC gives setup +779 ps at SS in shift, and ``constrained``,
``exceptions`` and ``sdc`` pass (run ``shift-sdc-1``). The tile's shift mode times
``scan_en`` with no such problem: setup +7.107 ns and hold +25.9 ps at SS
from ``scan_en``.

Hold on the DAC bus inputs. The ECO stage read these endpoints at -0.75 ps
(SS) and +3.24 ps (FF) for ``u_dac_stage1.data_out[204]`` and gave each one
BUFx2, which should have brought them near +20 ps. Sign-off reads -4.1 ps at
FF after the buffer. The register's clock arrives 38.5 ps after the
reference register nearest the mean (310.9 against 272.4 ps at FF). The
stage judges hold before it routes every net again from its guides, so the
difference lies between the stage's own session and the routed result. It
has not been traced further. The next run should judge hold again after the
stage's routing, or give endpoints fed straight from input ports a larger
margin.

Clock slew. ``u_config_bus.cfg_we`` sits at x = 317 um, 74 um west of the
leaf buffer of the gated command clock (x = 391 um) that it shares with
eleven flops beside the buffer. Its clock pin sees 78.0 ps at TT. The
register drives all twelve tiles' ``cfg_we``, which pulled it west. A clock
buffer beside it, or a placement bound on it, would mend this.

The figures of the new top
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``signoff-clean-3``)
     - ``signoff-clean-5``
   * - top cells, synthesized (sign-off's count)
     - 19,153
     - 17,994
   * - top cell area
     - 3,173.67 um2
     - 3,067.97 um2
   * - hold buffers and port buffers of the ECO stage
     - 148 and 20
     - 196 and 26
   * - setup func SS / TT / FF
     - +10.2 / +164.4 / +204.9 ps
     - +7.7 / +152.3 / +209.3 ps
   * - hold func SS / TT / FF
     - +10.5 / +14.7 / +9.5 ps
     - -1.3 / +0.3 / -4.1 ps
   * - setup shift SS
     - +884.9 ps (flat)
     - -2.181 ns (constraint), +779 ps with c094f23
   * - clock pin slew at TT
     - 35.4 ps
     - 78.0 ps
   * - port skew of clk, SS / FF
     - 19.9 / 24.7 ps
     - 41.2 / 44.9 ps (limit 50)
   * - mean clk arrival SS / TT / FF
     - 468.4 / 362.5 / 300.7 ps
     - 457.4 / 352.3 / 291.2 ps
   * - top drop
     - 1.75%
     - 1.75%
   * - block power at TT
     - 178.69 mW
     - 178.59 mW
   * - DRC, LVS, routing, equiv, rtl, gatesim, mutants
     - pass
     - pass

Synthesis gave 1,159 fewer top cells than in release 1.0. The RTL differs
only in one register's reset, so the difference is taken to come from ABC
mapping a changed netlist differently; it was not traced.

The chains are those of release 1.0 (16 x 1,056, 1,432, 1,433 and 96), and
the scan shift passes on every chain. The hand-off views agree with flat
timing within 1.35 ps at the tile and 1.25 ps at the top at SS, TT and FF
(``liberty-check``). The twelve stand-alone SDC files pass their check, the
top's within 0.26 ps of the reference register's distance from the mean;
the top's shift files were written from the SDC before c094f23.

``measure`` (exit 2) fails on flat timing alone. Across both levels the
same DAC bus inputs miss hold, by 6.3 ps at SS and 14.9 ps at FF in both
modes (``u_dac_stage1.data_out[204]`` the worst), while setup holds (+5.2 ps
func at SS, +779.4 ps shift at SS). Skew through the hierarchy is 89.9 ps at
SS and 71.2 ps at FF against 100 ps (69.8 and 41.7 in release 1.0), with
``u_bridge_clk.ack_rdata[6]`` the earliest of 19,764 registers. The drop
summed per rail is 1.902% (VDD) and 2.035% (VSS), the SLVT share 9.0% at
the tile and 0.0% at the top, and the floorplan checks pass at both levels.
The routed top is drawn in ``runs/pictures/caprx_routed_clean5.png``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - minutes
   * - tile: synthesis to GDS, setup ECO, views, hand-off (``make tile-handoff``)
     - 12:48:49
     - 81
   * - tile: ``signoff run`` (4 threads), beside the top's build
     - 13:02:52
     - 11
   * - top: synthesis to route (detailed route 0 violations at 13:54)
     - 13:54
     - 62
   * - top: ECO stage (196 hold and 26 port buffers, full detailed route), finish, GDS merge, hand-off
     - 14:44:04
     - 50
   * - scan shift, four-state on RTL and on the final netlists (3 threads)
     - 14:57:21
     - 13
   * - top's Liberty views, hand-off with the stand-alone SDC and manifest (3 threads)
     - 14:57:56
     - 14
   * - liberty-check (3 threads)
     - 15:10:59
     - 13
   * - top: ``signoff run`` (8 threads)
     - 15:13:44
     - 30
   * - measure (8 threads)
     - 15:22:03
     - 8

Changes for the next run
------------------------

The ECO stage (``flow/caprx/eco.tcl``) now does two more things, both
tried on this build's routed top through placement with estimated
parasitics for the new nets and the extracted ones for the rest, and not
yet through detailed routing or sign-off.

- A register farther than 60 um from the driver of its clock leaf moves
  beside it (``TOP_ECO_CLOCK_DISTANCE``). On this layout that is
  ``u_config_bus.cfg_we`` alone (92.2 um); the next farthest sink is
  40.6 um from its driver.
- The buffered hold endpoints are timed again after the buffers are placed,
  and one still under 20 ps (``TOP_ECO_SECOND_MARGIN``) gets one more
  buffer, for two more rounds at most. The first buffer at the pin of a long
  net adds little: ``u_dac_stage1.data_out[204]`` had 21.3 ps of wire delay
  from its slow edge, which the buffer took over, while its hold time rose
  from -0.1 to +5.0 ps. The second look adds 118 buffers (314 in all) and
  reads that endpoint at +24.6 ps at FF, where the first estimate read
  +5.7 ps and sign-off -4.1 ps.

The shift SDC of c094f23 changes the stage's inputs as well, so the next
``make signoff`` reruns the top from its ECO stage.

What was not done
-----------------

The top was not taken through a second ECO round, so it is not signed off
and no release run of the top was made. The tile's record and release runs
stand. The stall counter ECO of release 1.1 was not run on this layout.
