Release 1.1
===========

Release 1.1 of ``scilly_icic`` is commit ``d38a514``. It is release 1.0 with
the area recovered: the same RTL, synthesized netlist, constraints, outline
and locked bench, with the layout flow changed where the growth of release
1.0 arose (run record Area recovery for release 1.1). Two runs judged it,
each from a clean checkout with an empty ``HOME``:

- ``sig9``: ``make signoff SIGNOFF_ARGS=--record`` as one target on
  ``08a9081``, with ``build/`` linked to an empty folder. It built the level
  from synthesis to GDS with the flow's default eight threads, wrote the
  hand-off views, ran the whole ``signoff run`` at ``-j 4`` and then every
  check of the project's own. It took 81 minutes and ended with exit status
  0. Its figures are committed in ``runs/signoff.csv`` (``037ee40``).
  Between ``08a9081`` and the release commit ``d38a514`` only records,
  notes and the CI script changed: the run table, the polarity runs, the
  tools' README, ``runs/signoff.csv`` and the installation of pytest in
  ``.ci/run``.
- ``release2``: ``signoff run signoff/scilly_icic.toml --release`` at
  ``-j 4`` on ``d38a514``, on the build of ``sig9``. The release bars
  include the comparison with ``runs/signoff.csv``.

Their verdicts were::

    sig9       SIGNOFF PASS scilly_icic: 29 passed; not applicable: frozen, antenna, levels, faults, record
    release2   SIGNOFF PASS scilly_icic: 30 passed; not applicable: frozen, antenna, levels, faults

``release2`` took 75 minutes and ended with exit status 0. Every item of its
report equals that of ``sig9`` apart from the folders that the report names,
and its ``record`` check found the 16 figures within their bounds of
``runs/signoff.csv``. ``record`` is not applicable in ``sig9`` because
``--record`` writes the figures instead of comparing them.

CI run ``ci14`` on ``d38a514`` passed 19 of 19 steps in 15 minutes. It
installed pytest from Debian's package. ``ci15`` on ``75c7d1d``, which adds
this record, passed 18 of 18 in 13 minutes on a machine that already had it. A first try, ``sig8`` on ``08a9081``, was
stopped by hand after 36 minutes: its checkout had no copy of the locked
files beside it, so ``lock`` read not applicable. Its flow reached the same
final DEF and GDS as ``sig9``. A ``--release`` run begun on ``037ee40`` (``release2-stopped``) was
stopped after three checks, when CI on that commit (``ci13``) could not
install pytest, and began again on ``d38a514``.

``runs/release2/`` holds the routed picture of ``sig9`` (``layout.png``),
the report excerpt (``report.txt``), the clock layer report
(``clock_layers.txt``), the clock transition summary
(``clock_transition.txt``), the cell census (``census.txt``) and the
manifest of the views (``views.txt``).

Size, area and power
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``signoff6``)
     - Release 1.1 (``sig9``)
     - Target of 1.1
   * - Placed standard cells, taps, fill, decaps and macros apart
     - 150,785
     - 117,286
     - at most 130,000
   * - Standard-cell area (``cell_area_um2``)
     - 18,677.2 um2
     - 17,060.0 um2
     - at most 17,500 um2
   * - Power on the workload at TT
     - 107.3 mW
     - 105.2 mW
     - at most 107.3 mW
   * - Utilization (cells, taps and macros over the core)
     - 63.7%
     - 60.4%
     - none
   * - SLVT share of standard cells
     - 14.9%
     - 18.9% (22,112 of 117,286)
     - at most 35%
   * - Wire length
     - 701,938 um
     - 663,545 um
     - none

The power falls with the wire and the repair cells. 59.3 mW of it is in the
macros, as in release 1.0, and rests on their typical-only views. The SLVT
share rises although the count of SLVT cells does not: 22,112 against about
22,470 (14.9% of 150,785) in release 1.0, in a level of 33,499 cells fewer.

The census by kind (``make census``, ``runs/release2/census.txt``):

.. list-table::
   :header-rows: 1

   * - Kind, routed
     - Release 1.0 (``signoff6``)
     - Release 1.1 (``sig9``)
   * - Registers
     - 15,152
     - 15,152
   * - Clock gates
     - 66
     - 66
   * - Inverters of synthesis
     - 21,131
     - 22,080
   * - Other logic
     - 60,775
     - 60,653
   * - Clock tree buffers and inverters
     - 1,650
     - 1,598
   * - Hold buffers
     - 8,741
     - 2,151
   * - ``scan_en`` tree
     - 1,345
     - 1,246
   * - Port buffers
     - 273
     - 321
   * - Repair buffers and inverters
     - 39,884
     - 9,919
   * - Repair logic
     - 1,663
     - 3,995
   * - Ties
     - 105
     - 105
   * - Total
     - 150,785
     - 117,286

The specification's size section gives the same census by unit and the cause
of each change. The synthesized netlist is that of release 1.0 (100,499
cells, 15,152 registers).

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, worst path
     - Hold WNS, worst path
   * - ``func`` SS
     - +26.9 ps, ``u_lane1.u_gram.soft_new[24]`` to
       ``u_lane1.u_gram.u_prior.remainder[6]``
     - +12.2 ps, ``u_lane1.u_substitution.g_mean[1].u_divider.remainder[0]``
       to ``u_builder.lane_column_word[49]`` (scan input)
   * - ``func`` TT
     - +187.0 ps, ``tone_data[28]`` to ``u_ingress.port_data[28]``
     - +14.7 ps, ``hwrite`` to ``u_regs.write_active``
   * - ``func`` FF (aged capture)
     - +229.9 ps, ``tone_data[28]`` to ``u_ingress.port_data[28]``
     - +5.7 ps, ``u_lane1.u_control.soft_late_word[4]`` to
       ``u_lane1.u_gram.residual_acc_re[0][10]`` (scan input)
   * - ``shift`` SS
     - +285.7 ps, ``u_crossing.symbols_holding[0]`` to ``u_regs.symbols[13]``
     - +12.2 ps, as ``func`` SS
   * - ``shift`` TT
     - +520.3 ps, ``rst_core_n`` to ``u_ingress.port_valid``
     - +14.7 ps, as ``func`` TT
   * - ``shift`` FF (aged capture)
     - +632.2 ps, ``rst_core_n`` to ``u_ingress.port_valid``
     - +5.7 ps, as ``func`` FF

No path failed, so the total negative slack is 0 in every mode and corner.
Beside release 1.0, the release uses 13.0 ps more of the setup slack at SS
(+26.9 against +39.9 ps), where the worst path moved from the west port into
the Gram unit's prior, and 11.2 ps more of the hold slack at SS (+12.2
against +23.4 ps). Hold at FF, the tightest check, is unchanged at +5.7 ps,
and TT hold is +14.7 against +14.8 ps. Setup at TT and FF and in ``shift``
improved. No margin, derate or uncertainty changed.

Other figures of the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``signoff6``)
     - Release 1.1 (``sig9``)
   * - Worst data transition, SS
     - 88.9 ps
     - 110.9 ps (limit 120 ps, 0 over at every corner)
   * - Worst clock pin transition, SS and FF
     - 46.8 and 27.0 ps
     - 47.2 and 27.0 ps (limit 60 ps)
   * - Port register skew, ``clk_core`` at SS
     - 16.5 ps, mean arrival 372 ps
     - 18.9 ps, mean arrival 359 ps (limit 55.6 ps)
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.80% and 1.86%
     - 1.77% and 1.82%
   * - Clock trunk nets on M6-M7
     - 100%, 429 ``clk_core`` and 24 ``hclk`` nets
     - 100%, 372 ``clk_core`` and 36 ``hclk`` nets
   * - DRC on 103 of 513 windows, LVS
     - 0 markers beyond a stock block's; 0 of 162,956 nets open
     - 0 markers beyond a stock block's; 0 of 128,522 nets open
   * - Scan chains flushed on the routed netlist
     - 16 of 16
     - 16 of 16, the same lengths and parities
   * - Symbol cycles, bench
     - 27,825
     - 27,825
   * - Mutants, general and control draw
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20, the same survivors

The worst data transition rose to 110.9 ps at an input of a majority gate in
the datapath. Repair leaves a net unbuffered while it meets the limit, and
with 30,000 fewer repair cells more nets stand closer to it.

Rebuilt views and the GDS
-------------------------

Sign-off's ``rebuilt`` check compared the five committed views in ``views/``
(run ``views2``) with those that ``sig9`` wrote: 5 of 5 equal. The LEF
abstract is byte for byte that of release 1.0, since the outline, pins and
power straps did not move.

The final DEF of ``sig9`` equals those of ``b11`` and ``area10`` (SHA-256
``f94b7a49...``), and its GDS equals the GDS of ``b11`` byte for byte. The
two came from separate builds hours apart, the second on a new machine with
an empty build folder, so the GDS no longer carries its write date (design review, row H4). ``sig8`` wrote
the same GDS a third time.

The manifest of ``sig9`` (``runs/release2/views.txt``), written from the
final database ``scilly_icic.odb`` (245,692,547 bytes, SHA-256
``1cb753489d1a6f1c7ad0264a1d1de67dd2871430a9bce2eebdb186816f25f544``):

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
     - Where
   * - ``scilly_icic.gds``
     - 147,452,962
     - ``e0614f7ae24115dd9d422c29bdbafe7d6b1f2104ec415e2efeea94764e6710b6``
     - built
   * - ``scilly_icic.lef``
     - 58,668
     - ``1922f110ef447e68e898578f836f766c78af7857f9e66bb073ff8cbc815c26e7``
     - ``views/``
   * - ``scilly_icic.v``
     - 15,012,291
     - ``6b64bb7a6507a935f92f1158bb0ce23c2981f21764211d8bf6e6186d245d3c11``
     - built
   * - ``scilly_icic_ss.spef``, ``scilly_icic_ff.spef``
     - 118,242,573
     - ``133eab0fb03503071779de0e99b8fa80bda4e32b2d0bf2d962e2f98ffbabf1f0``
     - built, one extraction
   * - ``scilly_icic_func.sdc``
     - 164,617
     - ``b73b7f4c8c4ba1cd1af61cfa24809eaaa548360c7b5da09dd2e4979ed684cf9e``
     - ``views/``
   * - ``scilly_icic_shift.sdc``
     - 164,880
     - ``17c193b4f9df2835f248810eb28dae8e37799c11a1a14d8af9e776a9fb5a9379``
     - ``views/``
   * - ``scilly_icic_ss_aged.lib``
     - 925,483
     - ``d0d648523c24e48f0cab6f57696afcbfafe6a30b18e7bbe7b5e663b7c3ab5a35``
     - ``views/``
   * - ``scilly_icic_ff_aged.lib``
     - 920,849
     - ``258a4709db36c7d101f1f2720ee1ece386ffa8fe096fcf8221464f584b92d227``
     - ``views/``

Not run or not checked
----------------------

- The DRC deck ran on a sample of 103 of the 513 windows, as in release 1.0.
- Memory timing, power and drop rest on the typical-only fakeram views, so
  those figures are estimates.
- The views have not been read into a chip.
