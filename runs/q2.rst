Derivative at Q = 2, first pass
================================

These runs took the derivative ``scilly_icic_q2`` from its formats in the
model to a routed layout and a whole sign-off run. The RTL was frozen at
``8758cab`` and changed once after, at ``927fe77``, for sign-off's RTL
comparison; the whole run on that RTL (``q2sig2``) passed. Figures of the flow are the stage reports' at SS (placement on
estimated wires, the final layout on extracted ones).

Formats
-------

The model runs ``q2fmt1`` to ``q2fmt4`` chose ``z`` at 17 bits (frac 12) and
``L`` at 9 bits (frac 6), and ``d2count2`` and ``d2count3`` counted the
largest ``|L|`` and the clipped codes (model note, Formats at Q = 2 and Range
of L; outputs in ``runs/q2/model/``). After pass 2 the fixed model is within
1.1% of the float model at every point, and better than ``Q = 1`` everywhere:

.. list-table::
   :header-rows: 1

   * - Point
     - ``Q = 1`` fixed
     - ``Q = 2`` float
     - ``Q = 2``, ``z`` 13 / ``L`` 10
     - ``Q = 2``, ``z`` 17 / ``L`` 9
   * - Doppler, 256QAM, 24 dB
     - 3.025e-2
     - 2.936e-2
     - 2.940e-2
     - 2.939e-2
   * - Doppler, 256QAM, 28 dB
     - 1.159e-2
     - 1.046e-2
     - 1.049e-2
     - 1.042e-2
   * - Doppler, 256QAM, 32 dB
     - 4.706e-3
     - 3.440e-3
     - 3.841e-3
     - 3.437e-3
   * - band, 16QAM, 14 dB
     - 8.502e-3
     - 7.631e-3
     - 7.638e-3
     - 7.714e-3
   * - band, 16QAM, 17 dB
     - 1.876e-3
     - 1.603e-3
     - 1.583e-3
     - 1.615e-3

The largest ``rho_e`` was 23,830 (band channel at 32 dB) and 23,767 in the
strong-tone case, so no tone was clipped at either ``Q``. ``L`` clipped only
beside deep fades: 110 terms at ``Q = 1`` (``|L|`` up to 33.6) and 144 at
``Q = 2`` (28.6) on the deep-fade channel, and one term in 98,280 tones on the
band channel at 32 dB, against none on the tables and the bench cases.

First synthesis and placement
-----------------------------

``q2synth1`` (``19d828f``) synthesized 152,093 cells. ``q2place1``, a
placement of the working tree just before it at six threads, read -194.0 ps
and -124.2 ns with 1,777 endpoints short. The triage grouped them by
register: the Gram unit's sums behind its one-hot phase register (-194 ps,
the register's fan-out took six buffers and about 400 ps), the substitution's
dot products behind the Booth digit registers (-147 ps), the egress's port
beat behind ``llr_ready`` (-134 ps, seven gate levels of the skid buffer), and
the factor engine's shifts and products (-90 ps).

Each unit was fixed in private placements of the whole derivative at four
threads, one unit to a folder, then merged. One text placed twice moved a
unit's worst group by about 30 ps, so each figure carries that much noise.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
     - Endpoints short
   * - ``q2place1``
     - first placement
     - -194.0
     - -124.2
     - 1,777
   * - ``gram-d``
     - Gram unit's selects decoded early, products registered (``094261a``)
     - -163.4
     - -27.6
     - 854
   * - ``subst-final``
     - substitution and egress (``6ce99f5``), on top of the Gram and factor fixes
     - -80.1
     - -6.3
     - 311
   * - ``gram2-j2``
     - Gram unit's masks at elaboration and residual finish (``b3e9894``)
     - -114.2
     - -3.1
     - 216
   * - ``q2place2``
     - the freeze (``8758cab``), eight threads
     - -73.2
     - -3.9
     - 206

``gram2-j2``'s worst path was the 1.0 ns bound on ``rst_core_n`` into the
band builder in the north row (-114.2 ps), which the other placements of the
same text did not show. Synthesis effort and a tighter synthesis period
(``sx-high`` -147.2 ps and ``sx-period`` -146.3 ps against ``sx-base``
-161.4 ps, on ``e5e5296``) gained less than the noise and were dropped.

At the freeze the derivative is 17 ps short of the goal of -56 ps. The worst
groups left are the Gram unit's off-diagonal lines (-73.2 ps), the factor
engine's mantissa products (-67.9 ps) and the Gram unit's off-diagonal start
(-56.0 ps). Synthesis at the freeze (``q2synth2``) has 162,194 cells, 10,101
more than ``q2synth1``, most of them register copies and tree registers.

Layout
------

``q2flow1`` took ``e5e5296`` to GDS at four threads in about eight minutes:
+11.7 ps and 10.5 ps of hold at SS, no slew, capacitance or fanout miss. A
partial sign-off on it (``q2try1``, ``--only slack,electrical,clocks,sdc,constrained``,
47 minutes) passed all but hold at FF in both modes:

::

   fail hold/func/FF: -0.001872 ns (at least 0), scan_in[1] to u_lane0.g_tone_bank[1].u_tone_bank.rdata[2]$_DFFE_PP_/SI; 2 of 50647 endpoints miss

``q2flow2`` is the freeze at eight threads with the frozen outline:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Note
   * - placement
     - -73.2
     - -3.9
     - 12.0
     - 175,007 placed cells
   * - clock trees
     - -90.8
     - -30.1
     - 21.1
     - 1,189 slew misses on estimated wires, repaired at global routing
   * - ECO, round 1 at SS
     - +22.9
     - 0
     - -2.7 to +23.9
     - 729 nets changed
   * - final
     - +10.9
     - 0
     - +23.9
     - 197,918 placed cells, 28,236.4 um2, 61.8%

The project's own checks on ``q2flow2`` (run ``own1-q2``) passed: SLVT 16.2%,
outline and 1.4:1 aspect, clock trunks 100% on M6 and M7 for ``clk_core`` and
``hclk``, scan flush 16 of 16 chains, feed points, abstract, clock
transition at SS and FF, the timing models against flat timing, the census
(206,484 routed cells with fill and decaps) and the four-state reset. The
timing model check first failed on the reset bound (+399.4 ps at SS against
the top level's 290 ps), because the derivative's north-row register gets its
clock 407.7 ps after the root. The derivative now has its own list of
explained differences with bounds from its latencies, and passes.

.. image:: q2/layout.png
   :width: 480

The picture is the final layout of ``q2sig2`` (below), whose floorplan is
the same.

Whole sign-off
--------------

``q2sig1`` ran ``signoff run signoff/scilly_icic_q2.toml -j 4`` on the
``q2flow2`` layout at ``88cfb4c`` (82 minutes, lines in
``runs/q2/report.txt``):

::

   SIGNOFF FAIL scilly_icic_q2 (not signed off): 26 passed; failed: rtl, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults
   fail registers: 3838 of 21502 registers' next states differ from the RTL
   fail drop/VSS: 2.5466 % (at most 2), 17.8 mV at u_lane1.g_tone_bank[0].u_tone_bank.u_macro (296.416, 22.944)
   error run: runs/signoff.csv has no row for scilly_icic_q2

Setup was met at every corner and mode (+14.3 ps at SS in ``func``), hold at
FF read +5.4 ps (the scan port miss of ``q2try1`` did not recur on this
layout), and bench, gatesim (24 of 24), mutants, coverage, equiv, LVS, DRC on
137 of 682 windows, clocks and every timing check passed. Power on the
workload at TT is 131.5 mW.

- ``rtl``: 554 registers of the factor engine's operand loads differ and
  3,284 registers stay unmatched, most of them copies that the timing fixes
  added (the substitution's Booth digit copies, the Gram unit's right-hand
  side parts). Sign-off's ``equiv`` of the same synthesis and the layout
  equivalence pass, so the netlist is proved against the RTL; why the RTL
  comparison cannot pair them is open.
- ``ir``: the worst VSS drop lies at the east edge. The feed point script
  left out the VSS bump column at x = 300 um because its pad reached 1 um past
  the 306.9 um die, which left 57 um of the east edge without a VSS feed (the
  review row Q3 expected the drop to come near 2% for other reasons). The
  script now takes every bump whose pad centre lies on the die
  (``1ecd57c``; the top level's feed points are unchanged). The rerun
  ``q2ir2`` (``--only power,ir`` on ``1ecd57c``, same layout) passed: VDD
  1.23% and VSS 1.81%, the worst now at the west edge's tone bank.
- ``record``: the level's first whole run has no row yet.

``rtl`` and ``record`` stand in ``signoff/pending``.

Worst paths of ``q2sig1`` (sign-off's ``timing/MODE/CORNER`` reports):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - +14.3 ps, ``tone_data[58]`` to ``u_ingress.port_data[58]``
     - +24.2 ps, ``u_lane0.u_gram.b_tap_im[1][1][10]`` to ``b_product[1][0][19]``
   * - ``func`` TT
     - +151.3 ps, ``tone_data[46]`` to ``u_ingress.port_data[46]``
     - +14.2 ps, ``u_lane0.u_factor.mantissa_x_q[1][0]`` to ``mantissa_x_q[1][21]``
   * - ``func`` FF
     - +200.8 ps, ``tone_first`` to ``u_ingress.port_first``
     - +5.4 ps, ``u_lane0.u_control.soft_early_word[4]`` to the soft store
   * - ``shift`` SS, TT, FF
     - +231.7 / +481.0 / +604.6 ps, ``rst_core_n`` to
       ``u_builder.entry_valid[0]`` (the 1.0 ns bound)
     - as in ``func``

The picture of this layout was ``runs/q2/layout.png`` until ``q2sig2``
replaced it.

RTL comparison after the freeze
-------------------------------

Sign-off's RTL reading and the synthesized netlist name register arrays in
different ways. We ran the reading script of ``q2sig1``'s ``rtl`` folder
again and set its register names beside the synthesis record: 21,494 of the
netlist's 26,722 registers had the same name on both sides. The reading
keeps the first index of an unpacked array and folds the others into the
bit, so ``tap[4][239]`` of the RTL is ``tap[4][1][4][47]`` of the netlist.
All 5,220 registers without a partner were in such arrays, 22 groups of them:
the Gram unit's register window, operand copies and products, the
substitution's band and ``L`` history, and the demapper's table read. The
3,284 unmatched next states were the registers that they feed. The ``Q = 1``
levels hold some of the same arrays and pair every register, so the reading
can map the names in some cases, but we did not find the rule.

The 554 differing next states were all in the factor engine's operand
registers, loaded through ``unique case (1'b1)`` on the one-hot stage
register. The RTL leaves the result open when two stages are set, which no
reachable state does, and synthesis and the reading filled that in
differently.

The fix (``927fe77``) packs the 22 arrays, with signed element types where
the elements were signed, and writes the factor engine's selects as plain
``case`` statements. Function, latency and the 26,722 registers are the same;
synthesis gives 161,821 cells against 162,194. On a working copy equal to
``927fe77`` but for the alignment of four declarations:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``q2rtl2``
     - ``signoff run --only rtl`` on the placed layout
     - PASS, 7 of 7 items, 25 minutes; 3,936 of 81,477 compare points on
       random runs
   * - ``q2bench7``
     - ``--only bench``
     - PASS, 16 of 16 items, 28,035 symbol cycles
   * - ``q2unit2``
     - unit benches of the factor engine, Gram unit and substitution at
       ``Q = 2``
     - all pass
   * - ``q2eq3``
     - ``make equivalence`` on the placed layout
     - equivalent
   * - ``q2mut6``
     - ``--only mutants,coverage`` on the assembled copy, which was made
       again while it ran (the four declarations' alignment only)
     - PASS: 27 of 30 and 19 of 20 in control logic (2 more proved
       equivalent), lines 99.2%, branches 97.9%
   * - ``q2place3``
     - placement at four threads
     - -85.5 ps, 420 endpoints short, 174,743 placed cells

The new draw has a control survivor, mutant 107: ``valid_q[11]`` stuck at 0
in the select of ``pair_kind_q`` of the factor engine's pair unit C, which
then forms ``L3``'s real part in the format of a squared magnitude. It only
changes a saturated ``L``. The factor engine's unit bench at ``Q = 2``
catches it: a hand copy with that change (``q2mut107``) gave 297 of 3,403
store words wrong, the first in the saturating rows. No case of the top
bench clips that term, so it survives there; a case for it is open.

Placement moves by about 30 ps from one run to the next at this size. With
the same logic, lane 0's mantissa products read -67.9 ps in ``q2place2`` and
lane 1's -85.5 ps in ``q2place3``. We tried one more fix on a working copy
(``q2place4``): each mantissa operand register copied once and the product
formed as four quarter products, so that each copy drives half of the partial
products. The factor engine's worst path went from -85.5 to -46.5 ps, but
the placement ended at -86.2 ps with 690 endpoints short, on the Gram unit's
right-hand-side products and the register feeding the mantissa units. The
change was not kept.

Whole sign-off after the RTL change
-----------------------------------

``q2sig2`` ran ``make signoff-q2 SIGNOFF_ARGS=--record SIGNOFF_JOBS=3`` on a
clean clone of ``13600ac`` (the RTL of ``927fe77``) with an empty build
folder and HOME: synthesis to GDS in about 5 minutes at eight threads, then
the whole ``signoff run`` and every own check, 1 hour 42 minutes in all,
exit 0, 17 GB at most (lines in ``runs/q2sig2/report.txt``):

::

   SIGNOFF PASS scilly_icic_q2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass registers: 22797 of 26722 registers' next states proved equal to the RTL
   pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - ``q2sig1`` (``88cfb4c``)
     - ``q2sig2`` (``13600ac``)
   * - Setup ``func`` SS / TT / FF
     - +14.3 / +151.3 / +200.8 ps
     - +39.8 / +174.3 / +216.6 ps
   * - Setup ``shift`` SS / TT / FF
     - +231.7 / +481.0 / +604.6 ps
     - +249.9 / +482.9 / +595.5 ps
   * - Hold SS / TT / FF, both modes
     - +24.2 / +14.2 / +5.4 ps
     - +20.5 / +13.2 / +4.0 ps
   * - Static drop VDD / VSS
     - 2.55% of VSS (feed points without the east column)
     - 1.22% / 1.80%
   * - Power on the workload at TT
     - 131.5 mW
     - 131.3 mW, 59.5 mW of it in the macros (estimate)
   * - Port register skew, ``clk_core`` at SS
     - 21.3 ps
     - 17.8 ps
   * - Synthesis, placed cells, cell area
     - 162,182; 197,918; 28,236.4 um2
     - 161,809; 196,144; 28,146.1 um2
   * - Mutants, coverage
     - 27 of 30, 20 of 20; 99.1% and 97.8%
     - 27 of 30, 19 of 20; 99.2% and 97.9%
   * - ``rtl``
     - 3,838 next states unproved
     - every register paired; 3,925 of 81,477 points on random runs

Worst paths of ``q2sig2`` (sign-off's ``slack`` items, TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - ``func`` SS
     - +39.8 ps, ``u_lane1.u_gram.o_y_re[88]`` to ``o_product[382]``
     - +20.5 ps, ``hwrite`` to ``u_regs.write_active``
   * - ``func`` TT
     - +174.3 ps, ``tone_data[56]`` to ``u_ingress.port_data[56]``
     - +13.2 ps, ``hwrite`` to ``u_regs.write_active``
   * - ``func`` FF
     - +216.6 ps, ``tone_data[56]`` to ``u_ingress.port_data[56]``
     - +4.0 ps, ``scan_in[13]`` to ``u_lane1.u_gram.residual_acc_re[1][10]``
       (scan input)
   * - ``shift`` SS, TT, FF
     - +249.9 / +482.9 / +595.5 ps, ``rst_core_n`` to
       ``u_lane1.u_factor.depth_count_q[0]`` (the 1.0 ns bound)
     - as in ``func``

The Gram unit's off-diagonal products, now packed, bound setup at SS; hold
at FF sits on a ``scan_in`` port path, as at the top level (+5.7 ps there).

The flow's own figures: placement -85.5 ps as in ``q2place3``, final +29.5 ps
and hold +20.5 ps at SS, utilization 62.0% at the end. The own checks passed:
SLVT 16.6%, clock trunks 100% on M6 and M7 for ``clk_core`` and ``hclk``,
scan flush 16 of 16 chains, the four-state reset, the feed points, the
abstract, the 60 ps clock transition, the timing models against flat timing
and the census. The DRC deck ran on 137 of the 682 windows, with no marker
beyond a stock block's. The worst slew is 105.1 ps of 120. The picture
``runs/q2/layout.png`` is now drawn from this run's final DEF.

CI ``ci20`` on a clean clone of ``13600ac`` with an empty HOME passed 30 of
30 steps in 16.2 minutes, beside this run, and ``ci21`` on ``35e2a47``, with
the records and documents of this change, 30 of 30 in 18.4 minutes.

Clean make signoff of the three levels
--------------------------------------

``msig1`` ran ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
``1518caf`` with ``build/`` linked to an empty folder and an empty HOME
(report lines in ``runs/msig1/report.txt``). The top level took 64 minutes
from synthesis to the end of its own checks, and ECO 1 another 63:

::

   SIGNOFF PASS scilly_icic: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS scilly_icic_eco1: 30 passed; not applicable: antenna, levels, faults, record
   build/scilly_icic/final/scilly_icic.def: OK
   build/scilly_icic/final/scilly_icic.gds: OK
   build/scilly_icic_eco1/final/scilly_icic.def: OK
   build/scilly_icic_eco1/final/scilly_icic.gds: OK

Both final layouts are byte for byte the released ones, so their worst paths
and pictures are those of ``sig10`` and the release records
(``runs/release3.rst``, ``runs/release3/eco_cells.png``); the slacks read
the same (top level ``func`` SS setup +26.9 ps, FF hold +5.7 ps; ECO level
+26.8 ps and +5.0 ps). Every own check of both levels passed, and ``make
check-released`` found
both levels' final DEF and GDS equal to the released ones (SHA-256
``f94b7a49...`` and ``e0614f7a...`` for release 1.1, ``0eda6270...`` and
``4716e74d...`` for release 1.2). The figures equal those of ``sig10``. The
ECO level's ``synth_cells`` in ``runs/signoff.csv`` is now 101,046, the
count of the ECO netlist that its sign-off reads since ``0ed302f``, where
``sig10`` had recorded the resynthesis.

Its derivative part ran the RTL of ``1518caf``, which ``927fe77`` had
replaced by then. We stopped it 15 minutes in, with ``equiv`` and
``coverage`` passed, because it ran beside the whole run of the new RTL
(below) and the two left under 6 GB of the 47 GB free. So ``make signoff``
has not yet run all three levels to the end in one call; the derivative's
part ran alone as ``make signoff-q2``.

Bench
-----

The bench runs are in the verification plan (Derivative at Q = 2). In short:
``q2bench1`` failed ``deep_fade`` on 17 beats, which a probe traced to the
substitution's Booth recoding of the 9-bit ``L`` (fixed in ``8e906e6``). From
``q2bench2`` on, all twelve runs pass. Their simulation took 182 s until the
Gram unit's masks were computed at elaboration (``b3e9894``), and 6.9 s after.
``q2bench6`` on ``4a14547`` measured 28,035 symbol cycles, 210 more than at
``Q = 1``. ``q2mut5`` caught 27 of 30 mutants and 20 of 20 in control logic,
with 99.1% of lines and 97.8% of branches covered.

Mutant 107 and the far-fade case
--------------------------------

Mutant 107 of the draw after ``927fe77`` survived ``q2mut6`` and ``q2sig2``.
Its text gives ``valid_q[11]`` stuck at 0 as the condition of the
``valid_q[11]`` item in the select of ``pair_kind_q`` in lane 1's factor
engine. We had read it as stage 11 falling to the default item, which
formats the real part of ``L3`` as a squared magnitude, so that a saturated
value wraps. The mutated netlist of the mutants check shows a smaller change.
The mutant's select bit reaches one gate, where ``valid_q[11]`` masks the
``valid_q[12]`` item, and the default item's enable keeps the real
``valid_q[11]`` (``_08187_`` is lane 1's ``valid_q`` and ``_00849_`` the
mutant select, in ``q2sig2`` and again in ``q2l3mut1``):

::

   assign _00801_ = _08187_[11] & ~(_00849_[107]);
   assign _09597_ = _00801_ ? 1'h0 : _08187_[12];
   assign _09549_ = _08187_[11] ? 1'h0 : _00812_;

``_09597_`` passes the masks of ``valid_q[10]`` and ``valid_q[9]`` to the
enable of the ``valid_q[12]`` item's write of ``KIND_GS``, and ``_09549_``
does the same for the default item's write.
The mutant therefore writes ``KIND_GS`` only while ``valid_q[11]`` and
``valid_q[12]`` are both set, that is for two rows one cycle apart, and the
engine takes a row every seven cycles or more. A copy with that change
passed every run of the top bench, in lane 1 and in lane 0, and the factor
unit bench. It stays a survivor, and the RTL and the draw are unchanged.

The first reading is a fault of its own, and the top bench caught it before
any new case, in the second symbol of ``band``, whose real part of ``L3``
clips three times in lane 1, all positive and in pass 1. The new case
``far_fade`` clips that term in both signs and both passes in each window,
8 times a window at ``VAR_FLOOR`` 255, and goes first in run ``deep_fade``.
Its two windows leave the later cases in their lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - Command and sources
     - Result
   * - ``q2l3bench0``
     - ``signoff run signoff/scilly_icic_q2.toml --only lock,design,bench
       --out build/q2l3bench0 -j 4`` after ``make q2-src``, on ``4f68df4``
     - PASS, 16 of 16 bench items
   * - ``q2l3bench1``
     - the same on the commit that adds ``far_fade``
     - PASS, 16 of 16 bench items
   * - ``q2mut107n1``, ``q2mut107n0``
     - ``signoff run`` of a scratch configuration and design file naming a
       copy of the assembled sources with sign-off's change in lane 1 or
       lane 0, ``--only design,bench -j 4``
     - PASS, 16 of 16 bench items
   * - ``q2mut107u``
     - ``FACTOR_Q=2 Q2_SRC=`` a copy with sign-off's change
       ``tests/unit/factor/run.sh``
     - BENCH PASS in two and four states, 0 of 3,403 store words wrong
   * - ``q2mut107s1``, ``q2mut107s0``
     - as ``q2mut107n1`` with the first reading in lane 1 or lane 0
     - FAIL, ``deep_fade`` only, 43 and 28 wrong beats
   * - ``q2mut107s1pre``
     - the first reading in lane 1, with the bench of ``4f68df4``
     - FAIL, ``deep_fade`` only, 21 wrong beats in ``band``
   * - ``q2l3mut1``
     - ``signoff run signoff/scilly_icic_q2.toml --only mutants --out
       build/q2l3mut1 -j 4`` with ``far_fade``
     - PASS in 543 s: 27 of 30 and 19 of 20 in control logic (2 more
       proved equivalent), survivors 1, 8, 11 and 107 as in ``q2sig2``

The first failing lines are in the verification plan (Derivative at Q = 2,
Mutants and coverage at Q = 2). The copy of the first reading in the unit
bench gave the 297 of 3,403 wrong store words of ``q2mut107`` again.

.. list-table:: Bench time, wall clock of each run as the simulator reports it
   :header-rows: 1

   * - Figure
     - ``q2l3bench0``
     - ``q2l3bench1``
   * - ``deep_fade`` core cycles
     - 43,810
     - 51,025
   * - ``deep_fade`` LLR beats checked
     - 3,328
     - 3,808
   * - ``deep_fade`` seconds
     - 0.71
     - 0.72
   * - all twelve runs, seconds (sign-off's ``rtl_simulation_s``)
     - 9.2
     - 10.3

The other runs' seconds moved by up to 0.5 s between the two runs with
unchanged stimulus, so the difference in the total is mostly the machine's
load. The budget is 40 s.

Other runs
----------

- ``rel-rebuild1`` (``65b4b43``): ``make eco1 check-released`` redid ECO 1's
  steps by their new content stamps on the existing top-level build, and all
  four released files matched their hashes (final DEF and GDS of releases 1.1
  and 1.2).
- ``e2reach1`` and ``e2reach2``: model searches for the largest ``rho_e``
  (specification, ECO 1, Largest precision). The scripts of ``e2reach1`` (about
  52,000 symbols) were never committed, and its search is now
  ``model/rho_search.py``. ``e2reach2`` ran ``python3 model/rho_search.py
  --workers 4`` (seed 1, its defaults) on ``409ead9`` in 14 minutes (836 s),
  26,116 symbols at each ``Q``, and exited 0. A second run with ``--workers 3``
  (``e2reach2-rep``, 1,053 s) printed the same lines. ``e2reach2-n14`` added
  ``--random 500 --climbs 600 --noise-floor 14``, which forces the model's
  ``NOISE`` floor below the ports' 16. It reached ``p`` of 3 units and the
  limit on 75,400 steps at ``Q = 1`` and 95,669 at ``Q = 2``, and exited 1.
  The outputs are not committed. Every figure below is at ``NOISE`` 16:

  .. list-table::
     :header-rows: 1

     * - Run, ``Q``, part
       - Symbols
       - Smallest ``p``
       - Largest quotient
       - Largest ``rho_e``
       - Limit hits
     * - ``e2reach1``, 1, all
       - 32,753
       - 4
       - 65,535 (directed only)
       - 65,535
       - 0
     * - ``e2reach1``, 2, all
       - 19,328
       - 4
       - 65,535 (directed only)
       - 65,535
       - 0
     * - ``e2reach2``, 1, random
       - 4,500
       - 4
       - 65,535.000
       - 65,535
       - 0
     * - ``e2reach2``, 1, climbs
       - 21,600
       - 4
       - 65,535.000
       - 65,535
       - 0
     * - ``e2reach2``, 1, directed
       - 16
       - 4
       - 65,535.000
       - 65,535
       - 0
     * - ``e2reach2``, 2, random
       - 4,500
       - 4
       - 65,535.000
       - 65,535
       - 0
     * - ``e2reach2``, 2, climbs
       - 21,600
       - 4
       - 65,535.000
       - 65,535
       - 0
     * - ``e2reach2``, 2, directed
       - 16
       - 4
       - 65,535.000
       - 65,535
       - 0

  The lowest ``p`` before rounding was 3.7930 units at ``Q = 1`` and 3.7480 at
  ``Q = 2`` (``e2reach1``: 3.794 and 3.749 in its climbs). The largest
  correction from the later steps toward a lower ``p`` was +0.0167 units at
  ``Q = 1`` and 0 at ``Q = 2``, where it moves in steps of 1/64 (``e2reach1``:
  +0.0156). The climbs are counted by symbols, not by time as in ``e2reach1``,
  so that the seed repeats them.
- ``units-q1``, ``q2synth1`` and ``q2synth2``: each unit synthesized alone
  (``runs/q2/units_*.txt``).
