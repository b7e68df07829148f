CI run on the reduced units
===========================

This run is ``.ci/run`` on a clean clone of commit ``02e47d6``, with CI set and an empty home, after
the Gram unit, factor engine, substitution, soft-symbol unit and egress were rebuilt on shared
hardware. The picture is ``runs/ci3/layout.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ci2 (``b656b80``)
     - ci3 (``02e47d6``)
   * - Synthesized cells at Q = 1
     - 146,037
     - 100,871 (15,058 registers)
   * - Placed cells, taps aside
     - 202,409
     - 143,546
   * - WNS / TNS at SS, func, ideal clocks
     - -23.2 / -126.4 ps
     - -25.5 / -494.0 ps
   * - Hold
     - +8.9 ps
     - +8.9 ps
   * - Utilization, SLVT share
     - 62.0%, 14.5%
     - 61.2%, 19.6%
   * - Die
     - 293.706 x 209.790 um
     - 265.356 x 189.540 um

The steps function, mutants, coverage, pytest, every unit test but the lane's, placement,
equivalence, the early sign-off and the floorplan check passed (14 passed, 2 failed). The two misses
were both caused by the new lane result ports and were fixed after the run:

- The lane bench still drove the old ``result_xe`` and ``result_rho`` ports and did not build.
  Its bench and stand-in soft-symbol unit now use the LLR ports, and it passes 27 of 27 runs.
- The four-state reset simulation found ``llr_last`` unknown after each reset, because the egress's
  port beat had moved into an unreset register. ``llr_last`` is now reset, and the simulation passes.

The placed WNS of -25.5 ps is inside the 55 ps allowed at this stage. Four pins break the slew limit
before the clock tree. Nothing after placement was run.

The next run, ``ci4`` on commit ``3bbe7fc`` with both fixes, passed all 16 steps. Its placement
gave 143,018 cells, WNS -10.3 ps and TNS -73.7 ps at SS in func, hold +9.3 ps, SLVT 19.0% and three
pins over the slew limit. Its overflow and utilization were not read into the table.
