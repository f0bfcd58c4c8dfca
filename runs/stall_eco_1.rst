Stall counter ECO, first run (stall-eco-1)
==========================================

The release 1.1 ECO stage at commit e283ec4, run by ``make stall-eco
stall-gds`` on the routed top of the 1.0 rebuild ``signoff-clean-4`` (its
hold ECO database copied into a development build, with the detailed router
at 6 threads beside that rebuild), from 00:18 to 01:33 UTC on 2026-12-25.
``signoff run signoff/caprx_stall.toml`` (8 threads) then judged it. The run
found four faults of the stage, fixed in commit d672520 and not yet run
again, so release 1.1 is not signed off.

Function checks of the patched RTL
----------------------------------

``signoff run signoff/caprx_stall.toml --only design,bench,coverage,mutants``
on the patched copies (``make stall-src``), at 4 threads: design 14 of 14,
bench 16 of 16 (the runs take 57 s in all, over the 40 s that keeps gate
simulation and mutants quick), coverage 100% of 419 lines and 182 branches,
mutants 30 of 30 and 20 of 20 caught with no survivor. The same lane from a
fresh worktree at e283ec4 with an empty build folder (``ci-stall-1``, 3
threads beside the other runs of this record) passed in 22 min 12 s. The
stall counter's own checks, written from the interface, fail on a copy of
the counter (in its first form, before the review's SR-7) whose read clears it to 0 (24 errors a run) and on one that
wraps instead of saturating (2 errors a run).

What the stage did
------------------

.. code-block:: text

   [INFO FLW-0931] stall: 137 cells added, 17 of them flops
   stall: new cells legalized at most 4.80 um from their start
   stall: 83 leaf nets of the ungated clk
   stall: chain from scan_in[16] has 1432 flops
   [INFO FLW-0932] stall: 17 flops spliced into the chain from scan_in[16] between u_prbs.state\[0\]$_SDFFE_PP1P_ and u_prbs.state\[10\]$_SDFFE_PP0P_
   [INFO FLW-0933] stall: 26 hold buffers
   [INFO FLW-0934] stall: 163 cells added, 19.493 um2
   stall: 24335 nets routed again from their guides
   stall detailed route: 0 violations

The new flops went to the leaves of two register taps (``column2_2``, eight
flops, and ``row3_1``, nine), 12 to 35 um from their drivers. The close-up
``runs/pictures/caprx_stall_eco.png`` shows the new cells in red beside the
top registers in blue, in the north strip above the channel between lanes 1
and 2.

Sign-off
--------

Passed: lock, size, structure, corners, placement, crossings, design, grid,
equiv (the ECO'd netlist against the patched synthesis, register by
register), rtl (against the patched RTL), clocks, constrained, exceptions,
sdc, macros, lvs, routing, coverage, bench and gatesim (every run on the
patched synthesis and on the ECO'd netlist, 24 of 24). Failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 46 of 24533 loaded nets have no or partial parasitics (unrouted or open?): clknet_1_0__leaf_clk_tap_column2_2_register, ...
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst stall_200/B 0.5139 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.013833 ns (at least 0), u_top_registers.addr_q[0]$_SDFF_PP0_/QN to u_top_registers.top_rdata[12]$_SDFF_PP0_/D; 3 of 7016 endpoints miss, by 0.01703 ns in all
   FAIL  frozen       6 of 8 items passed
           fail logic: 17 changes: u_prbs.state[10] (its logic differs from u_top_registers.u_stall_counter.count[6]$_SDFFE_PP0P_.QN on), u_top_registers.top_rdata[0] ...
           fail listed: 1 frozen.except names that match no change: FILLER*

Later in the same run DRC passed (nothing beyond the 16 stock classes),
mutants passed (30 of 30, 20 of 20) and goals passed, and these failed:

.. code-block:: text

   ERROR power        0 of 1 items passed, 600 s
           error run: the parasitics do not fit the layout (net u_top_registers.u_stall_counter.count\[0\]$_SDFFE_PN0P_ not found)
   ERROR ir           (the same)
   FAIL  levels       0 of 1 items passed
           fail caprx_tile: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for caprx_stall: run once with --record, and commit it
   SIGNOFF FAIL caprx_stall (not signed off): 23 passed; failed: frozen, power, ir, parasitics, slack, electrical, levels, record

Power and drop fail on the same flop names as the parasitics. ``levels``
wants the tile's own sign-off run in the same build folder, which this
development build lacked; ``make signoff-1.1`` runs on the build of
``make signoff``, which holds it. ``record`` needs the first recorded 1.1
run.

Own scripts on the 1.1 files of this run: the scan shift simulation of the
top passes, with chain 16 at 1,449 flops (1,432 in 1.0), now inverting,
and the other 18 chains as in 1.0; four-state passes on the patched RTL and
on the ECO'd netlist. Measure, views and ``liberty-check`` were not run on
1.1.

Diagnosis and fixes (commit d672520)
------------------------------------

- Parasitics. The new flops were named with plain brackets
  (``count[8]$_SDFFE_PP0P_``), while every released register name escapes
  them. The finish stage's SPEF then named pins that its own reader did not
  find (368 STA-1650 warnings), and sign-off's extraction left the 46 nets
  on those pins without parasitics, the five clock leaves among them. The
  stage now escapes the brackets, and gate names carry none.
- Slew. One BUFx4 at the ``adc_valid`` port drove the whole way north to the
  counter (about 240 um), and the gate at the end saw 0.51 ns of slew. The
  stage now lays a chain of BUFx4 about 60 um apart along that way.
- Setup. The join of the count into each read-data D net was an AO21x1,
  which cost 34 ps on ``top_rdata[12]``, whose released path had about
  20 ps to spare. The join is now an OR2x2 per bit, started at its flop. On
  the same database, before routing, that path's slack estimate rose from
  9.1 ps to 20.3 ps.
- Hold. The stage judged hold on the placement estimate for every net, which
  read up to 30 ps of false misses on released paths and put 26 buffers in
  (3 on ``top_rdata[1]``, whose extracted hold was +29 ps). Released nets
  now keep their extracted parasitics, and the same check asks for 11.
- Frozen. The except list now names the read-data registers and the flop
  after the splice, and no longer names filler cells, which the check does
  not count.

Before and after
----------------

Slack in ps from sign-off, worst over every path group of each mode and
corner. 1.1 figures rest on timing with the 46 nets above unannotated.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``signoff-clean-4``)
     - 1.1 (``stall-eco-1``)
   * - setup func SS / TT / FF
     - +10.2 / +164.4 / +204.9
     - -13.8 / +157.2 / +191.3
   * - setup shift SS / TT / FF
     - +593.7 / +711.8 / +773.9
     - +593.8 / +712.1 / +774.2
   * - hold SS / TT / FF (both modes)
     - +10.5 / +14.7 / +9.5
     - +9.9 / +13.2 / +5.0
   * - cells added, area
     - 
     - 163, 19.493 um2

What is open
------------

The fixed stage has run only as far as global routing (on the 1.0
database, without detailed routing). The next run is ``make signoff-1.1`` on
the build of a fresh ``make signoff``, with its record, the 1.1 views,
hand-off and own scripts. Flat timing, skew through the hierarchy, the drop
per rail and ``liberty-check`` have not been run on 1.1.
