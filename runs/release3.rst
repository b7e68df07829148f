Release 1.2
===========

Release 1.2 is commit ``73ab492``: release 1.1 with ECO 1 (specification,
section ECO 1), made on release 1.1's routed layout as the level
``scilly_icic_eco1``. Release 1.1's level ``scilly_icic`` rebuilds from the
frozen files to the same final DEF and GDS (SHA-256 ``f94b7a49...`` and
``e0614f7a...``) and was judged again beside it.

Runs
----

- ``sig10``: ``make signoff SIGNOFF_ARGS=--record`` as one target on a clean
  clone of ``defc613`` with ``build/`` linked to an empty folder and an
  empty ``HOME``, on eight flow threads and ``-j 4``. It built both levels
  from synthesis to GDS in 125 minutes, the ECO level included
  (``make eco1``), and wrote ``runs/signoff.csv``.
- ``own3-eco1``: the ECO level's own checks on ``73ab492`` in the same clone,
  after ``git pull``: ``check-layout``, ``scan-flush``, ``power-sources``,
  ``check-abstract``, ``check-clock-transition``, ``check-timing-model``,
  ``census`` and the reset simulation, each with exit status 0.
- ``release3-top`` and ``release3-eco1``: ``signoff run --release -j 4`` of
  each configuration on ``73ab492``, side by side, on the build of ``sig10``
  with the ECO's netlist and hand-off views made on ``73ab492``
  (``make eco1-netlist handoff-eco1``).

``release3-top`` and ``release3-eco1`` took 52 and 53 minutes side by side and
ended with exit status 0. Their ``record`` checks found 16 and 18 figures
within their bounds of ``runs/signoff.csv``, and ``rebuilt`` passed 5 of 5 on
each level, the ECO's abstract against release 1.1's. Memory peaked at 40 GB
with both running.

Verdicts::

    sig10, scilly_icic       SIGNOFF PASS scilly_icic: 29 passed; not applicable: frozen, antenna, levels, faults, record
    sig10, scilly_icic_eco1  SIGNOFF FAIL scilly_icic_eco1 (not signed off): 28 passed; failed: equiv, rebuilt; not applicable: antenna, levels, faults, record
    release3-top             SIGNOFF PASS scilly_icic: 30 passed; not applicable: frozen, antenna, levels, faults
    release3-eco1            SIGNOFF PASS scilly_icic_eco1: 31 passed; not applicable: antenna, levels, faults

What failed in ``sig10`` on the ECO level, and what followed:

- ``equiv``: ``147 of 15162 registers' next states are undecided``, 71 in
  ``u_lane*.u_factor.pair_q`` and 76 in ``u_lane0.u_gram.rhs_part_re``. The
  check compared the layout with the resynthesis of the patched copy, whose
  flat synthesis mapped these untouched multipliers otherwise than release
  1.1's synthesis did, and the layout keeps release 1.1's. ``0ed302f`` points
  ``files.synth`` at release 1.1's netlist with the ECO's cones copied in and
  the same gates swept (``make eco1-netlist``), the netlist that the layout
  implements. ``equiv`` then passed 6 of 6 in 63 s (run ``e1equiv``). ``rtl``,
  which compares the layout with the ECO's own RTL, had passed 7 of 7 in
  ``sig10`` and reads no synthesized netlist.
- ``rebuilt`` and every own check of the ECO level: the level's checks ran
  as nested make calls with the ECO's build in place of the top's, and make
  passed the variables on but not the ``-o`` options that mark the built
  layout as made, so the nested calls tried to rebuild it with the top
  level's recipes and stopped (``No rule to make target
  build/scilly_icic_eco1/place/scan_chains.txt``), leaving no hand-off views.
  ``5eaeb04`` and ``73ab492`` pass the options on as a variable and count the
  ECO's copied cells as cells of synthesis in the census. The ECO's final
  database was not touched: it was made again on ``73ab492`` and its DEF and
  GDS are the same byte for byte (``0eda6270...`` and ``4716e74d...``).

After the fixes, ``make signoff-eco1`` (the ECO level's part of ``make
signoff``) ran as one target in the same clone on ``eb82efc``, whose design
files are the release's, with an empty ``HOME`` (run ``sig11-eco1``, 51
minutes, exit 0)::

    sig11-eco1               SIGNOFF PASS scilly_icic_eco1: 31 passed; not applicable: antenna, levels, faults

and every own check of the level passed in it. No single ``make signoff`` of
both levels from a fresh checkout passed after the fixes, for lack of time.

The ECO's frozen figures
------------------------

From sign-off's ``frozen`` check of ``sig10`` (7 of 7 items passed, with the
removed cells and the added sinks listed in
``signoff/scilly_icic_eco1.frozen.toml``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - Cells added
     - 2,605 (1,922 cone cells after repair, 10 flops, repair buffers)
     - 
   * - Cells removed
     - 1,441 (old cones that drove nothing once rewired)
     - added plus removed at most 6,000: 4,046
   * - Cells resized
     - 0
     - 
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - 5,135
     - recorded
   * - Clock sinks added
     - 10
     - listed

Cones copied, by unit (per lane, two lanes):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers whose next state changes
     - Copied with unchanged function
     - Added
   * - Substitution, ``rho_e`` divider
     - overflow 1, remainder 17, dividend 8
     - remainder 10, dividend 10, quotient bits 18
     - exponent, ``rho_e[16]``
   * - Lane control
     - none
     - none
     - ``result_rho[16]``
   * - Soft-symbol unit, demapper
     - ``out_llr`` 96
     - none
     - ``rho[16]``, ``weight_exponent``
   * - Every other unit
     - none
     - none
     - none

Timing of the ECO level
-----------------------

Worst paths of ``sig10`` at every mode and corner (TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, worst path
     - Hold WNS, worst path
   * - ``func`` SS
     - +26.8 ps (1.1: +26.9), ``u_lane1.u_gram.soft_new[24]`` to
       ``u_lane1.u_gram.u_prior.remainder[6]``
     - +15.1 ps (+12.2), ``u_lane1.u_substitution.cur_pass`` to
       ``u_lane1.u_soft_symbol.u_demapper.weight[11]``
   * - ``func`` TT
     - +187.0 ps (+187.0), ``tone_data[28]`` to ``u_ingress.port_data[28]``
     - +14.7 ps (+14.7), ``hwrite`` to ``u_regs.write_active``
   * - ``func`` FF (aged capture)
     - +228.8 ps (+229.9), ``tone_data[28]`` to ``u_ingress.port_data[28]``
     - +5.0 ps (+5.7), ``scan_in[12]`` to
       ``u_lane1.u_gram.residual_acc_re[1][12]``
   * - ``shift`` SS
     - +254.3 ps (+285.7), ``rst_core_n`` to ``u_builder.port_valid``
       (the 1.0 ns bound)
     - +15.1 ps (+12.2), as ``func`` SS
   * - ``shift`` TT
     - +485.4 ps (+520.3), as ``shift`` SS
     - +14.7 ps (+14.7), as ``func`` TT
   * - ``shift`` FF (aged capture)
     - +597.5 ps (+632.2), as ``shift`` SS
     - +5.0 ps (+5.7), as ``func`` FF

``release3-eco1`` and ``sig11-eco1`` read the same worst paths and slacks at
every mode and corner. The top level's worst paths in ``sig10`` and
``release3-top`` are those of ``sig9`` (run record Release 1.1): setup
``func`` +26.9 / +187.0 / +229.9 ps and ``shift`` +285.7 / +520.3 / +632.2 ps,
hold +12.2 / +14.7 / +5.7 ps at SS, TT and FF, on the same paths.

No path of the ECO's cones is the worst at any corner. The flow's last
estimate of the ECO's own paths was +10.6 ps at SS. Other figures of the
ECO level: worst data transition 110.9 ps at SS (the same pin as in 1.1),
clock pins at most 47.2 ps at SS and 27.0 ps at FF, trunks 100% on M6 and M7,
drop at most 1.82% a rail, power 105.5 mW at TT (59.3 mW of it in the macros,
estimate), SLVT 19.2%, port register skew 18.8 ps, DRC 0 markers beyond a
stock block's on 103 of 513 windows, LVS clean, 16 of 16 chains flushed.

Files
-----

``runs/release3/`` holds the ECO level's final layout with its cells in
green (``eco_cells.png``, ``make picture-eco1`` on the build of ``sig10``,
whose final DEF every later run of the ECO level read),
the view manifests of both levels with sizes and SHA-256 (``views_eco1.txt``
and ``views_top.txt``), the ECO level's clock layer report and its census.
The top level's final DEF equals release 1.1's, so its picture is
``runs/release2/layout.png``.

CI
--

``ci16`` on ``defc613`` passed 23 of 23 steps in 19.9 minutes. ``ci17`` on
``73ab492`` was stopped by hand after its first step, when the two release
runs beside it had left 12 GB of memory free. ``ci18`` on ``eb82efc``, which
has the release's design files and adds the records, passed 23 of 23 steps in
17.6 minutes.
