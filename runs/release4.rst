Release 1.3
===========

Release 1.3 is commit ``52fc6f8``. It adds the derivative
``scilly_icic_q2``, the block at ``Q = 2`` with release 1.2's function
(specification, Derivative at Q = 2), beside release 1.2's level
``scilly_icic_eco1`` and release 1.1's ``scilly_icic``, which rebuild from
their frozen files to their released final DEF and GDS. Against the first
passing whole run of the derivative (``q2sig2``, ``runs/q2.rst``) the
release adds the outline's goal among the locked limits, the committed
hand-off views under sign-off's ``rebuilt`` check, the case ``far_fade`` in
the derivative's bench, the derivative's hashes among the released ones, and
the row-spacing proof behind mutant 107.

The run
-------

``release4`` ran ``make signoff SIGNOFF_ARGS=--release`` once, on a clean
clone of ``52fc6f8`` with ``build/`` linked to an empty folder and an empty
``HOME``, at eight flow threads and ``-j 4`` (``SIGNOFF_JOBS`` as the
Makefile sets it). It built every level from synthesis to GDS, ran the
hand-off, the sign-off command and every own check of the three levels one
after another, and ``make check-released`` between the ECO level and the
derivative. It ended with exit status 0 after 12,894 s (3 hours 35 minutes).

``--release`` and ``--record`` cannot go in one run: the command stops with
"CI and releases compare figures with the record; write it in a run of your
own". All three layouts are byte for byte those whose figures are in
``runs/signoff.csv`` (``msig1`` for the released levels, ``q2sig2`` for the
derivative), so the run was made with the release bars alone, and its
``record`` check compared every figure with that record. Nothing was written
to the record.

Verdicts and released hashes::

    SIGNOFF PASS scilly_icic: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS scilly_icic_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS scilly_icic_q2: 30 passed; not applicable: frozen, antenna, levels, faults
    build/scilly_icic/final/scilly_icic.def: OK
    build/scilly_icic/final/scilly_icic.gds: OK
    build/scilly_icic_eco1/final/scilly_icic.def: OK
    build/scilly_icic_eco1/final/scilly_icic.gds: OK
    build/scilly_icic_q2/final/scilly_icic.def: OK
    build/scilly_icic_q2/final/scilly_icic.gds: OK

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - Memory in use at most (machine)
     - ``record``
   * - ``scilly_icic``: flow, hand-off, sign-off, own checks
     - 60.8 min (15:52 to 16:53)
     - 23.8 GB
     - 16 of 16 items, 14 figures within their bounds
   * - ``scilly_icic_eco1``: ECO steps, hand-off, sign-off, own checks
     - 62.5 min (16:53 to 17:56)
     - 22.3 GB alone, 32.1 GB while CI run ``ci22`` ran beside it
       (17:14 to 17:33)
     - 18 of 18 items, 16 figures
   * - ``make check-released``, with the derivative's flow to GDS
     - 5.2 min (17:56 to 18:01)
     - 11.4 GB
     - 
   * - ``scilly_icic_q2``: hand-off, sign-off, own checks
     - 86.5 min (18:01 to 19:27)
     - 29.3 GB
     - 16 of 16 items, 14 figures

Memory was sampled every 15 s for the whole machine, so it includes the
small model and proof jobs that ran beside the release run and, for 19
minutes of the ECO level, CI run ``ci22`` on ``fa866fe`` (31 of 31 steps in
18.6 minutes). The peak was 32.1 GB of 47, during the ECO level with CI beside it, and 29.3 GB with the release run alone.

Every own check passed at each level: SLVT share, outline and clock trunk
layers (``check-layout``), the scan flush of all 16 chains with its bad
copies failing as they must, the four-state reset simulation, the feed
points against the final grid, the abstract, the clock transition at SS and
FF in both modes, the Liberty models against flat timing, and the cell
census. The released levels' figures equal those of ``msig1`` and
``sig10``: top level setup ``func`` +26.9 / +187.0 / +229.9 ps at SS, TT and
FF, hold +12.2 / +14.7 / +5.7 ps, drop 1.77% on VDD and 1.82% on VSS,
105.2 mW; the ECO level as in the release record of 1.2
(``runs/release3.rst``).

Worst paths of the released levels in ``release4`` (sign-off's ``timing``
reports, TNS 0 everywhere), equal to those of ``sig10`` and ``msig1``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``scilly_icic`` setup / hold
     - ``scilly_icic_eco1`` setup / hold
   * - ``func`` SS
     - +26.9 ps, ``u_lane1.u_gram.soft_new[24]`` to
       ``u_lane1.u_gram.u_prior.remainder[6]`` / +12.2 ps,
       ``u_lane1.u_substitution.g_mean[1].u_divider.remainder[0]`` to
       ``u_builder.lane_column_word[49]``
     - +26.8 ps, the same path / +15.1 ps, ``u_lane1.u_substitution.cur_pass``
       to ``u_lane1.u_soft_symbol.u_demapper.weight[11]``
   * - ``func`` TT
     - +187.0 ps, ``tone_data[28]`` to ``u_ingress.port_data[28]`` /
       +14.7 ps, ``hwrite`` to ``u_regs.write_active``
     - +187.0 ps / +14.7 ps, the same paths
   * - ``func`` FF (aged capture)
     - +229.9 ps, ``tone_data[28]`` / +5.7 ps,
       ``u_lane1.u_control.soft_late_word[4]`` to
       ``u_lane1.u_gram.residual_acc_re[0][10]``
     - +228.8 ps, ``tone_data[28]`` / +5.0 ps, ``scan_in[12]`` to
       ``u_lane1.u_gram.residual_acc_re[1][12]``
   * - ``shift`` SS
     - +285.7 ps, ``u_crossing.symbols_holding[0]`` to ``u_regs.symbols[13]``
       (1.0 ns bound) / +12.2 ps, as ``func`` SS
     - +254.3 ps, ``rst_core_n`` to ``u_builder.port_valid`` / +15.1 ps
   * - ``shift`` TT
     - +520.3 ps, ``rst_core_n`` to ``u_ingress.port_valid`` / +14.7 ps
     - +485.4 ps, as ``shift`` SS / +14.7 ps
   * - ``shift`` FF (aged capture)
     - +632.2 ps, as ``shift`` TT / +5.7 ps
     - +597.5 ps, as ``shift`` SS / +5.0 ps

The released levels' final layouts are byte for byte those of releases 1.1
and 1.2, so their pictures are ``runs/release2/layout.png`` and
``runs/release3/eco_cells.png``.

The derivative
--------------

The derivative's layout is the one of ``q2sig2``, so every layout figure
equals that run's. What the release changed at this level is the bench (the
case ``far_fade`` in run ``deep_fade``), the committed views under
``rebuilt`` and the outline's goal under ``goals``
(``die_area_um2`` 67,292.6 um2 against at most 67,293).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release4``
     - ``q2sig2``
   * - Checks passed
     - 30 with the release bars (``rebuilt`` 5 of 5, ``goals`` 2 of 2,
       ``record`` 16 of 16 items)
     - 28 (``rebuilt``, ``record`` not applicable)
   * - Setup WNS ``func`` SS / TT / FF
     - +39.8 / +174.3 / +216.6 ps
     - the same
   * - Setup WNS ``shift`` SS / TT / FF
     - +249.9 / +482.9 / +595.5 ps
     - the same
   * - Hold WNS SS / TT / FF, both modes (FF with the aged capture)
     - +20.5 / +13.2 / +4.0 ps
     - the same
   * - Static drop
     - VDD 1.22%, VSS 1.80%
     - the same
   * - SLVT share, clock trunk on M6-M7
     - 16.6%; 100% for ``clk_core`` and ``hclk``
     - the same
   * - Worst data transition, worst clock pin
     - 105.1 ps at SS; clock pins 46.8 ps at SS and 26.0 ps at FF
     - the same
   * - Port register skew, ``clk_core`` at SS
     - 17.8 ps, mean arrival 408.2 ps
     - the same
   * - Die, utilization
     - 306.936 x 219.240 um (67,292.6 um2), 62.0%
     - the same
   * - Cells of synthesis, placed cells, cell area
     - 161,809; 196,144; 28,146.1 um2
     - the same
   * - Power on the workload at TT
     - 131.3 mW, 59.5 mW of it in the macros (estimate)
     - the same
   * - Symbol cycles
     - 28,035
     - the same
   * - Bench
     - 16 of 16 items, twelve runs, ``deep_fade`` with ``far_fade``
     - 16 of 16, ``deep_fade`` without it
   * - Coverage, lines and branches
     - 99.2%, 97.9%
     - the same
   * - Mutants, all and control logic
     - 27 of 30, 19 of 20 (2 more proved equivalent); survivors 1, 8, 11
       and 107
     - the same
   * - DRC, LVS
     - 0 markers beyond a stock block's on 137 of 682 windows; LVS 7 of 7
     - the same
   * - Scan flush
     - 16 of 16 chains, 26,717 flops (14 of 1,770, one of 1,769, ``hclk``
       168)
     - the same

Worst paths at every mode and corner (sign-off's ``timing`` reports, TNS 0
everywhere), the same as in ``q2sig2``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - +39.8 ps, ``u_lane1.u_gram.o_y_re[88]`` to ``o_product[382]``
     - +20.5 ps, ``u_lane1.u_control.feed_down`` to
       ``u_egress.store_entry[91]``
   * - ``func`` TT
     - +174.3 ps, ``tone_data[56]`` to ``u_ingress.port_data[56]``
     - +13.2 ps, ``hwrite`` to ``u_regs.write_active``
   * - ``func`` FF (aged capture)
     - +216.6 ps, ``tone_data[56]`` to ``u_ingress.port_data[56]``
     - +4.0 ps, ``scan_in[13]`` to
       ``u_lane1.u_gram.residual_acc_re[1][10]``
   * - ``shift`` SS
     - +249.9 ps, ``rst_core_n`` to ``u_lane1.u_factor.depth_count_q[0]``
       (the 1.0 ns bound)
     - +20.5 ps, as ``func`` SS
   * - ``shift`` TT
     - +482.9 ps, as ``shift`` SS
     - +13.2 ps, as ``func`` TT
   * - ``shift`` FF (aged capture)
     - +595.5 ps, as ``shift`` SS
     - +4.0 ps, as ``func`` FF

Mutant 107 survives as before, as its netlist change predicts: it only
differs from the design for two rows one cycle apart in the factor engine,
which ``make prove-row-spacing`` shows never happens (verification plan,
Derivative at Q = 2). No survivor was answered by a change of the design or
of the draw.

Views of the derivative
-----------------------

``make q2-handoff`` in the run wrote the nine files of
``runs/release4/views_q2.txt``. The five committed ones in
``views/scilly_icic_q2/`` equal them byte for byte (``rebuilt`` 5 of 5), and
the GDS is the final GDS of the level.

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - final DEF
     - ``378e7ac7477dcd55ea3486c84a3cd9a45c7b0bba31d56f01165a416ecc07822e``
   * - GDS
     - ``9cb14d363030b64961ee8900167d4c3ff41ebb6cc3ab52e8a28abda47cc0af4b``
   * - ``scilly_icic.lef``
     - ``a04789c7b485c946ed6de998664effad0e2f8f398b23b26b015b5e954718993b``
   * - ``scilly_icic_ss_aged.lib``
     - ``9ad88ee9a36a1cf33202706c8c2dd2edc0ffc2760849a13908036b458cf368e8``
   * - ``scilly_icic_ff_aged.lib``
     - ``653a5bd7e41e53c84d12ad08bd4497004f0ebcde6d779654ef0ea2f3f9bfd48a``
   * - ``scilly_icic_func.sdc``
     - ``dce920619d2da99fe075739ef80f464fa725480af75393fbb852d7778236c483``
   * - ``scilly_icic_shift.sdc``
     - ``24af27df20a1c312b180d88c749af11f03badbfbc8ace60e1cf09a28de097e01``
   * - ``scilly_icic.v``
     - ``5d995139bf8737629171642fc66f0bb46af24906f1d6c1a610c1839d62a5deff``
   * - ``scilly_icic_ss.spef`` and ``scilly_icic_ff.spef`` (one extraction)
     - ``5495e0747faf689f79c5f895c7943d0b9cf2732ae7f56c625f3eba8230d9c91b``

The same DEF, GDS and views came from three builds of the derivative from
empty folders: ``q2sig2`` on ``13600ac``, ``q2det1`` on ``ca529bd`` and this
run.

Before the run
--------------

- ``q2det1``: ``make q2-final`` and ``make q2-handoff`` from an empty build
  folder on ``ca529bd`` gave the final DEF and GDS of ``q2sig2`` and the same
  nine hand-off files, so the views could be committed ahead of the release
  run (``q2views1``, ``make views-q2``) and its hashes put in
  ``views/released.sha256``.
- ``q2l3bench1``, ``q2mut107s1`` and ``q2mut107s0``: the case ``far_fade``
  passes on the frozen RTL and fails on a copy whose real part of ``L`` three
  tones back wraps, in either lane (``runs/q2.rst``, Mutant 107).
- ``q2l3mut1``: sign-off's own mutants check with ``far_fade`` left mutant
  107 a survivor, which the mutated netlist explains, and ``rowprove5``
  proves that its condition never arises (verification plan, Derivative at
  Q = 2).
- ``e2reach2``: the committed search for the largest ``rho_e``.

What was not run
----------------

- No ``--record`` run was made on the release commit, for the reason above.
- The derivative's unit map (``runs/release4/unit_map.png``) was drawn by
  ``scripts/unit_map.py`` from the run's final DEF outside ``make signoff``,
  which does not draw pictures.
- No view was read into a chip.

CI
--

``ci22`` on ``fa866fe`` (the release's design files and the row-spacing
proof) passed 31 of 31 steps in 18.6 minutes beside the release run.
``ci24`` on ``116f2f1``, after the release record, passed 31 of 31 in 17.6
minutes on a clean clone with an empty ``HOME`` and the machine to itself.

Files
-----

``runs/release4/`` holds the report lines of the three levels
(``report.txt``), the view manifests of the three levels with sizes and
SHA-256 (``views_top.txt``, ``views_eco1.txt``, ``views_q2.txt``) and the
derivative's unit map.
