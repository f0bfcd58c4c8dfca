Top hold ECO, second attempt (top-eco-2)
=========================================

Commit 26b347e, on the routed top of ``top-route-3``. ``make top-eco``, eight
threads in detailed route.

What changed from top-eco-1
---------------------------

- Hold margin of the ECO raised from 5 ps to 10 ps
  (``TOP_ECO_HOLD_MARGIN``), so that the flat misses of ``top-route-3``
  (-0.2 ps at SS, -2.7 ps at FF on the DAC bus inputs of ``u_dac_stage1``)
  are covered as well as the top's own.
- The wires of every signal net of a cell within 1 um of a new buffer in its
  row are taken out too, so that the router finds new access for the
  neighbours of each buffer.
- ``detailed_route`` runs in a loop of up to three attempts: a pin named in
  a DRT-1231 message has its net's wires taken out before the next attempt.

What it did
-----------

The endpoint lists held 294 lines under 10 ps over both modes and the SS and
FF corners: 120 endpoints, 148 BUFx2 inserted, 252 neighbour cells, 622 nets
routed again. The first attempt took about 20 minutes for its first
iteration (2,219 violations), then 590 after the second, and stopped in the
third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_dac_stage2.data_out\[60\]$_DFF_P_/SE does not have access point

The loop took out the wires of that pin's net and started again; the second
attempt began at 2,809 violations after its first iteration. The machine
stopped during that attempt, so this run has no result: no routed ECO
database, no timing and no figures beyond those above.

Diagnosis
---------

The pin lies on a net that the ECO had not touched, away from the new
buffers. The router's incremental mode recomputes pin access only in the
regions that changed, and an access point that the old routes blocked was
not found again; each attempt also ran over the whole die (about an hour at
eight threads), so chasing one pin per attempt could take three hours and
still stop. The kit's notes give the other way: take out every wire, keep
the global routes, and route in detail once.

Fix
---

``flow/caprx/eco.tcl`` (commit 1f2f170) keeps the buffer insertion and its
legalization, routes the new nets globally, then takes out the wires of
every signal and clock net and runs ``detailed_route`` once, as the flow's
own route stage does on a placement. The neighbour rule and the retry loop
are gone. The result is in the record of the clean sign-off run.
