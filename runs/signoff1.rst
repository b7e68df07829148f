First full pass to GDS and whole sign-off
=========================================

This run is ``make final`` from commit ``cf5b63f`` followed by the whole ``signoff run
signoff/scilly_icic.toml --record`` with ``-j 4``, on the machine that builds for the project. It is
the first time the level went through clock trees, global and detailed routing, the ECO stage, fill
and the GDS merge. The picture is ``runs/signoff1/layout.png``. The sign-off took 87 minutes and at
most about 25 GB.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold
     - Other
   * - Placement (SS, ideal clocks)
     - -10.3 ps
     - +9.3 ps
     - 143,018 cells
   * - Clock trees (SS, estimated wires)
     - +26.4 ps
     - +19.6 ps
     - 1,446 clk_core and 47 hclk buffers, 4,944 hold buffers, 151,010 cells
   * - Global routing (both corners)
     - +12.5 ps
     - +9.2 ps
     - no overflow
   * - Detailed routing
     - 
     - 
     - 0 router violations, 145 s on 12 threads
   * - ECO (one session, both corners)
     - +12.3 ps
     - +5.5 ps
     - 93 nets rerouted

Sign-off
--------

The verdict was SIGNOFF FAIL, with 24 checks passed and rtl, structure, ir and drc failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup WNS, SS / TT / FF
     - +20.6 / +169.4 / +218.9 ps
     - +252.9 / +503.2 / +622.6 ps
   * - Hold WNS, SS / TT / FF (FF is the aged-capture check)
     - +22.4 / +15.3 / +7.3 ps
     - +22.4 / +15.3 / +7.3 ps
   * - Slew, capacitance, fanout
     - 0 / 0 / 0 pins over (worst data slew 92.3 ps at SS)
     - 0 / 0 / 0
   * - Clock pin slew at TT
     - 30.4 ps (at most 60)
     - 30.4 ps
   * - Port register skew to the mean, clk_core SS / TT / FF
     - 14.9 / 12.8 / 12.0 ps (at most 55.6)
     - same
   * - Clock arrival at registers, clk_core SS / TT / FF
     - 360 / 252 / 198 ps
     - same

Other figures: 152,102 placed cells, 18,653 um2 of cells, utilization 63.7%, 703,422 um of signal wire,
power 106.2 mW at TT on the workload (59.3 mW of it in the macros), static drop 1.55% on ``VDD`` and
2.51% on ``VSS``, DRC 23,894 markers in two rules on 103 of 513 windows, LVS clean (no opens, shorts or
missing labels), equivalence and gate simulation passed, lines 98.5% and branches 96.6% covered,
86.7% of mutants killed.

Misses and fixes
----------------

- ``drc``: 35 markers of M7.W.2 and 23,859 of V6.S.1-2-3. The power grid joined the horizontal M6
  and M8 straps directly, and the grid generator laid an M7 shape and a via array along the whole
  length of each overlapping pair (``via6_7_261036_288_4_810``). The grid now joins them through
  vertical M7 straps at 10.8 um, with a V6 cut pitch of 0.34 by 0.08 um (``9bfa9e2``).
- ``ir``: ``VSS`` dropped 2.51% (17.6 mV) at the south-west tone bank. The assumed bumps sat in a
  checkerboard, so the south row of macros was 50 um from the nearest ``VSS`` row and 25 um from a
  ``VDD`` row, and the whole south band read 11 to 18 mV against 5 to 7 mV elsewhere. The bumps now
  sit in columns of each rail with shared rows, 50 um apart per rail as before (``2a86962``). The new
  M7 straps also run north to south beside the M9 straps.
- ``rtl``: the check could not read the RTL, because the per-axis chain registers of the soft-symbol
  unit and the egress store entries became memories with one write clock an entry, which its reading
  cannot map (``$mem_v2``). They are packed arrays now (``6b4ee61``); the bench and unit tests pass.
- ``structure``: ``hreadyout`` and ``hresp`` are constant and ``htrans[0]`` and ``hwdata[31:16]`` are
  unread, as the interface note specifies. They are listed under ``[[allow]]`` (``2a86962``).

Not run or not judged: the DRC deck ran on a sample of 103 windows; ``faults`` has no entry; ``record``
wrote ``runs/signoff.csv`` and compared nothing. The project's own layout checks and the scan flush of
the routed netlist were not part of this run.
