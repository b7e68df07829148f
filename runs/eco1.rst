ECO 1 development
=================

ECO 1 copies the cones of the registers that its RTL change touches from a
resynthesis of the patched copy into release 1.1's final database, and repairs
and routes only around them (specification, section ECO 1). These runs took
the edit from a first try to a layout that sign-off's ``frozen``, ``slack`` and
``electrical`` checks read as intended. Each started from the final database
of the top level, rebuilt from committed files (final DEF SHA-256
``f94b7a49...`` and GDS ``e0614f7a...``, as in ``sig9``). Flow figures are the
stage report's at SS on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold at SS (ps)
     - Cells added / removed
     - Frozen cells moved
   * - ``eco1a``
     - cones copied and placed, repair on extracted parasitics only
     - -385.0 / +5.2
     - 1,900 / 494
     - not counted
   * - ``eco1b``
     - repair on placement estimates before routing
     - +8.6 / +13.2
     - 2,719 / 494
     - 575
   * - ``eco1c``
     - frozen cells locked through every repair and legalization
     - +1.5 / +13.4
     - 2,653 / 494
     - 0
   * - ``eco1d``
     - the divider's quotient bits copied too (review row E1)
     - +10.6 / +13.5
     - 2,605 / 1,441
     - 0

``eco1a``. The copied divider cones come from synthesis unrepaired, and the
remainder path of lane 1 read -384 ps at SS (30 cells from ``dividend[17]`` to
``remainder[24]``, half of them full adders). The repair on extracted wires set
the 54 worst ends apart (tools/README.rst) and closed only the other ten, also in
scratch sessions at high effort and at a higher price of area. The edit
therefore repairs on placement estimates first, where the same cones closed
and 257 cones of logic were rebuilt, and then routes.

``eco1b``. The frozen check of sign-off (run ``e1t1``) failed placement with
1,069 changes: the 494 removed cells and 575 cells of release 1.1 shifted by a
site, 152 of them by ``repair_design`` and 423 by ``repair_timing``, although
the timer held them dont-touch. The frozen cells are now locked for the length
of each repair and legalization, which fixed it. ``eco1c`` lost 7 ps of setup
against ``eco1b``, since the new cells could no longer push their neighbours.

``eco1d``. With the quotient bits' cones copied, release 1.1's iteration
logic loses its last loads and is swept: 1,441 cells removed in place of 494,
and 118,450 placed cells and 17,155.1 um2 in place of 119,445 and 17,270.4 um2.
Run ``e1t2`` (``--only frozen,slack,electrical,clocks``) on this layout:

::

    FAIL  frozen       4 of 6 items passed, 166 s
            fail placement: 1441 changes: _116920_ (removed), _118349_ (removed), ...
            fail clock_tree: 10 changes: u_lane0.u_control.result_rho[16]$_DFF_P_ (added), ...
    PASS  electrical   13 of 13 items passed, 614 s
    PASS  slack        48 of 48 items passed, 616 s

The frozen changes are exactly the removed cells and the added sinks, which
``signoff/scilly_icic_eco1.frozen.toml`` now lists, written from the edit by
``eco/eco1/frozen_table.py``. The ``clocks`` check of ``e1t1`` and ``e1t2``
was stopped after 20 minutes each, when the layout under it was replaced.

Function
--------

- ``prec1``: ``python3 -m icic_model.precision --symbols 6`` on ``f860e5e``,
  the clipping table of the specification (``runs/eco1/precision.txt``).
- ``ber1``: the model note's BER commands at both formats on ``f860e5e``
  (``runs/eco1/ber_*.txt``). No BER is worse in ECO 1's format.
- ``eco1-bench``: ``signoff run signoff/scilly_icic_eco1.toml --only
  lock,design,bench`` on the patched copy: lock, design and bench pass, 15 of
  15 items, eleven runs, 27,825 symbol cycles.
- ``strong-r11``: the patched bench on release 1.1's RTL, from a scratch
  design file. ``strong`` fails with ``1872 LLR beats checked, 1836 wrong``,
  and ``workload``, ``isolated`` and ``carrier_widths`` fail with 2,845, 204
  and 204 wrong beats, as the model predicts.
- ``eco1-mutants``: mutants 27 of 30 and 20 of 20, lines 98.5%, branches
  96.5%, the survivors of release 1.1.
- ``e1early``: ``make early-eco1`` on the resynthesized netlist: lock,
  constrained, exceptions and sdc pass (``SIGNOFF PARTIAL``).

CI
--

``ci16``: ``.ci/run`` on a clean clone of ``defc613`` with an empty ``HOME``
passed 23 of 23 steps in 19.9 minutes, the ECO's five among them (patches,
lock, design and bench, mutants and coverage, early check, LLR differences).
The placed top level reads as in ``ci15``.
