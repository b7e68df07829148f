Release 1.0
===========

Release 1.0 of ``scilly_icic`` is commit ``8bd1482``. Two runs were made on
it from one clean checkout, with ``build/`` linked to an empty folder and an
empty ``HOME``:

- ``signoff6``: ``make signoff`` as one target. It built the level from
  synthesis to GDS with the flow's default eight threads, wrote the hand-off
  views, ran the whole ``signoff run`` at ``-j 4`` and then every check of the
  project's own. It took 108 minutes and ended with exit status 0.
- ``release1``: ``signoff run signoff/scilly_icic.toml --release`` at
  ``-j 4`` on the same build, after ``signoff6``. The release bars include the
  comparison with ``runs/signoff.csv``, so it ran without ``--record``. It
  took 92 minutes and ended with exit status 0.

Their verdicts were::

    signoff6   SIGNOFF PASS scilly_icic: 30 passed; not applicable: frozen, antenna, levels, faults
    release1   SIGNOFF PASS scilly_icic: 30 passed; not applicable: frozen, antenna, levels, faults

CI run ``ci10`` on ``8bd1482`` passed 18 of 18 steps in 15.7 minutes, and
``ci11`` on ``6eae972``, which adds this record, passed 18 of 18 in 16.0
minutes.
``runs/release1/`` holds the routed picture of ``signoff6`` (``layout.png``,
drawn by ``make build/scilly_icic/final/layout.png`` from its final DEF), the
report excerpt (``report.txt``), the clock layer report (``clock_layers.txt``)
and the manifest of the views that ``signoff6`` wrote (``views.txt``). The
picture is byte for byte that of ``signoff5``, because the layout is the
same.

Changes since signoff5
----------------------

The RTL, the constraints and the flow did not change, and the final DEF of
``signoff6`` is byte for byte that of ``signoff5`` (SHA-256 ``7b6b427f``).
Every figure of sign-off's report is the same apart from the mutant catch
rates and the bench's simulation time. The commits in between did three things:

- The top bench answers the surviving mutants (below): ``workload`` fails
  above 32,100 cycles a symbol, ``stalls`` and ``backpressure`` check how far
  one input stream can lead the other, and the new run ``lane_start`` makes a
  one-window symbol lane 1's first window. The bench has ten runs.
- The LEF abstract, both Liberty models and both constraint files are
  committed in ``views/``, and ``[[rebuilt]]`` lists each. The hand-off puts
  the project's own first line in place of the tool's stamp, and
  ``make signoff`` writes the views before the sign-off command.
- The cts, grt and route stamps name the clock trunk hook by its path in the
  project.

Timing
------

Both runs read the same worst paths, and so did the trial ``release0`` on the
``signoff5`` database (every figure of its report equals ``signoff5``'s apart
from the bench's simulation time).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, worst path
     - Hold WNS, worst path
   * - ``func`` SS
     - +39.9 ps, ``tone_data[13]`` to ``u_ingress.port_data[13]``
     - +23.4 ps, ``hresetn`` to ``u_regs.symbols[14]``
   * - ``func`` TT
     - +164.3 ps, ``tone_data[13]`` to ``u_ingress.port_data[13]``
     - +14.8 ps, ``hresetn`` to ``u_regs.symbols[14]``
   * - ``func`` FF (aged capture)
     - +208.9 ps, ``tone_data[13]`` to ``u_ingress.port_data[13]``
     - +5.7 ps, ``scan_in[12]`` to ``u_lane1.u_gram.residual_acc_re[1][12]``
   * - ``shift`` SS
     - +236.0 ps, ``rst_core_n`` to ``u_lane1.u_control.soft_count[4]``
     - +23.4 ps, ``hresetn`` to ``u_regs.symbols[14]``
   * - ``shift`` TT
     - +494.6 ps, ``rst_core_n`` to ``u_lane1.u_control.soft_count[4]``
     - +14.8 ps, ``hresetn`` to ``u_regs.symbols[14]``
   * - ``shift`` FF (aged capture)
     - +621.2 ps, ``rst_core_n`` to ``u_lane1.u_control.soft_count[4]``
     - +5.7 ps, ``scan_in[12]`` to ``u_lane1.u_gram.residual_acc_re[1][12]``

No path failed, so the total negative slack is 0 in every mode and corner.
The worst clock pin transition was 46.8 ps at SS and 27.0 ps at FF
(``make check-clock-transition``), against 60 ps.

Rebuilt views
-------------

Sign-off's ``rebuilt`` check compared each committed view with the one that
``make handoff`` wrote in the run. All five were equal in both runs (5 of 5).

.. list-table::
   :header-rows: 1

   * - Committed
     - Built
     - Bytes
   * - ``views/scilly_icic.lef``
     - ``build/scilly_icic/handoff/scilly_icic.lef``
     - 58,668
   * - ``views/scilly_icic_ss_aged.lib``
     - ``build/scilly_icic/handoff/scilly_icic_ss_aged.lib``
     - 931,585
   * - ``views/scilly_icic_ff_aged.lib``
     - ``build/scilly_icic/handoff/scilly_icic_ff_aged.lib``
     - 928,277
   * - ``views/scilly_icic_func.sdc``
     - ``build/scilly_icic/handoff/scilly_icic_func.sdc``
     - 167,299
   * - ``views/scilly_icic_shift.sdc``
     - ``build/scilly_icic/handoff/scilly_icic_shift.sdc``
     - 167,562

The committed files come from run ``views1``, ``make handoff`` and
``make views`` on ``ac7ad32`` from the ``signoff5`` database. A trial
``--release`` run on that database and commit ``a9479e8`` (``release0``, with
the committed views and the bench before its new checks) also passed
``rebuilt`` 5 of 5 and ended in SIGNOFF PASS with 30 checks passed.

Views handed off
----------------

The manifest of ``signoff6`` (``runs/release1/views.txt``), written from the
final database ``scilly_icic.odb`` (277,267,244 bytes, SHA-256
``a86b3afe9cb5cb9e3d214fde13aa5990ba9acdb14503e2589fc3f4a2e9ab4952``):

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
     - Where
   * - ``scilly_icic.gds``
     - 159,931,702
     - ``109ebe97209cbafc44f3e8f7531b5575c826421e2bb5cc3d13d66c092ad23b96``
     - built
   * - ``scilly_icic.lef``
     - 58,668
     - ``1922f110ef447e68e898578f836f766c78af7857f9e66bb073ff8cbc815c26e7``
     - ``views/``
   * - ``scilly_icic.v``
     - 17,681,986
     - ``4e3ff35f0e021887ed8984353b803d5824083ee21294499fc9618779e3a6f800``
     - built
   * - ``scilly_icic_ss.spef``, ``scilly_icic_ff.spef``
     - 130,725,859
     - ``6b18d86472c3fe9201289b0c1ea8c54184309fc798b4ab57d56c499aec8fe0e3``
     - built, one extraction
   * - ``scilly_icic_func.sdc``
     - 167,299
     - ``dd1cc051742b8ea17e256279f04fe0858e2bb50793a3036ac2e97f8597459dba``
     - ``views/``
   * - ``scilly_icic_shift.sdc``
     - 167,562
     - ``1bada00ecae1a6de323d52267db17e39eb2c92b62c10e80fa1e873eb18fc9ace``
     - ``views/``
   * - ``scilly_icic_ss_aged.lib``
     - 931,585
     - ``28c8ab8a70f256e74291b4aa0d9124a21ea99f39216ede2f7bfe05a575a28898``
     - ``views/``
   * - ``scilly_icic_ff_aged.lib``
     - 928,277
     - ``bde6b0f7d6e8416200632fd3ae2bfbb461e1b3a42939a54cece668cf57b388cc``
     - ``views/``

The netlist and the SPEF equal those of ``signoff5`` byte for byte. The GDS
does not, although the DEF does, because the GDS header carries the date on
which it was written. Its SHA-256 therefore changes with every build.

Mutants
-------

The draw is the same in both runs and in the run before the new checks.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (``signoff5``)
     - After (``signoff6``, ``release1``)
     - Bar
   * - General
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
     - 26
   * - Control
     - 18 of 20 (90.0%), one more replaced as proved equivalent
     - 20 of 20 (100%), the same one replaced
     - 14

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Answer
     - After
   * - 1
     - ``icic_soft_symbol`` line 411, lane 0: bit 2 of ``scaled_rounded``
       stuck at 1 in the compare with -2,048
     - none possible: it changes no output, since -2,048 is a multiple of 8
       and setting bit 2 moves a value within its own group of eight
     - survived
   * - 8
     - ``icic_sram_256x128`` line 38, lane 1 ``u_column_high``:
       ``read_returning`` stuck at 1
     - none possible: the Gram unit takes the read register only in a feed
       cycle, which always follows a read, and the two flush feeds zero what
       they take
     - survived
   * - 11
     - ``icic_sram_256x64`` line 38, lane 1 tone bank 1: hold path of
       ``rdata[1]`` stuck at 1
     - none possible, as for mutant 8
     - survived
   * - 25
     - ``icic_soft_symbol`` line 121, lane 1: bit 6 of the reset value of
       ``step`` inverted
     - new run ``lane_start``: a one-window symbol as lane 1's first window
       delivers tone 255
     - caught by ``lane_start``
   * - 103
     - ``icic_lane_control`` line 495, lane 1: ``~sub_delivered`` stuck at 0
       in ``can_sub``
     - ``workload`` fails above 32,100 cycles a symbol (37,891 with the
       mutant)
     - caught by ``workload``
   * - 105
     - ``icic_band_builder`` line 230: ``can_send`` stuck at 1 in ``send``
     - ``stalls`` and ``backpressure`` check the stream lead (453 beats with
       the mutant against 452)
     - caught by ``stalls``

The verification plan (section Mutants) gives each trace and the argument for
the three that no port shows. Coverage stayed at 98.5% of lines and 96.6% of
branches. The ten bench runs took 10.3 s of simulation in ``signoff6``.

Other figures
-------------

These equal ``signoff5``'s: slew, capacitance and fanout 0 / 0 / 0 over at
every corner; drop ``VDD`` 1.80% and ``VSS`` 1.86%; DRC 0 markers beyond a
stock block's on 103 of 513 windows; LVS 0 shorts and 0 of 162,956 nets open;
power 107.3 mW at TT on the workload (estimate, typical-only macro views);
SLVT 14.9%; clock trunk wire 100% on M6 and M7 (429 ``clk_core`` and 24
``hclk`` trunk nets); die 50,295.6 um2 at 63.7% utilization; 100,499
synthesized and 150,785 placed cells; ``symbol_cycles`` 27,825; port skew
16.5 ps at SS. The scan flush passed 16 of 16 chains, the reset simulation,
the feed points, the abstract check (0 violations), the timing models against
flat timing and the census passed as well.

Stamps
------

``make final`` from a second checkout of ``8bd1482`` in another folder, with
its ``build/`` linked to the build of ``signoff6``, ran no stage. It only
hashed the inputs, and no stamp changed.

Not run or not judged
---------------------

The DRC deck ran on 103 of the 513 windows. The kit has no antenna rules.
``faults``, ``levels`` and ``frozen`` have nothing to judge. Capture-mode
timing is not constrained. 1,950 of 46,763 compare points of the RTL
comparison rest on random runs. No view has been read into a chip. Paths,
power and drop at the fakeram views are estimates, because those views are
typical only.
