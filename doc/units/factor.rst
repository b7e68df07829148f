Factor engine
=============

The factor engine (``icic_factor`` with ``icic_reciprocal``) takes the Gram
unit's rows one at a time and writes one factor store word for each. The word
holds the reciprocal pivot ``r(t) = 1/d(t)`` as mantissa and exponent, the
terms ``L(t, t-1)`` and ``L(t, t-2)``, and the forward result ``z(t)``. Each
lane has one engine. It is built for ``Q = 1`` (``P = 2``), takes a row every
7 cycles or more, and writes each word 18 cycles after its ``row_valid`` with
the row's tag. The ports are those of the Scilly-ICIC specification, Factor
engine.

For a row ``t`` the engine computes

- ``u(t, t-2) = A(t, t-2)`` and ``u(t, t-1) = A(t, t-1) - w * r(t-2)`` with
  ``w = u(t, t-2) * conj(u(t-1, t-2))``
- ``d(t) = A(t, t) - |u(t, t-2)|^2 r(t-2) - |u(t, t-1)|^2 r(t-1)`` and
  ``r(t) = 1/d(t)``
- ``L(t, t-k) = u(t, t-k) r(t-k)`` and
  ``z(t) = b(t) - L(t, t-1) z(t-1) - L(t, t-2) z(t-2)``

We form ``u(t, t-1)`` from the u terms of the row before rather than from its
stored ``L(t-1, t-2)``. The product by ``r(t-2)`` then comes last, and the
path from ``r(t-2)`` to the next pivot fits in the 7 cycles that the
recursion allows.

Pipeline
--------

A row enters stage 0 with ``row_valid``. Every value that a later row reads
is kept in registers that hold until the last reader has passed: ``M``, ``E``
and ``z`` in two copies by row parity, so that a row reads its predecessor at
the other parity and the row two back at its own. ``u(t, t-1)``, the L terms,
the partial pivot and the partial ``z`` need one register each. This holds
for any spacing of 7 cycles or more, so gaps between rows need no handling.
Rows closer than 7 cycles overwrite history that is still to be read, and the
engine does not check for them.

========  ==============================================================================
Stage     Work
========  ==============================================================================
0, 1      ``w``, real and imaginary part
2, 3      ``w`` pre-shifted by ``E(t-2)``; ``|u(t, t-2)|^2`` from stage 2
3, 4      ``u(t, t-1)``, real and imaginary part, from ``w`` and ``M(t-2)``
5         pivot less its ``r(t-2)`` term
7         ``|u(t, t-1)|^2``; L products of ``u(t, t-2)`` at 7 and 8
9         ``|u(t, t-1)|^2`` pre-shifted by ``E(t-1)``; L shifts at 9, 10, 12 and 13
10 to 16  pivot loop: 10, 11 product by ``M(t-1)``; 12 subtract; 13 normalize (``E``);
          14 table; 15, 16 interpolation (``M``)
10, 11    L products of ``u(t, t-1)``
11 to 16  forward terms with ``z(t-2)`` at 11, 12 and with ``z(t-1)`` at 14, 15
17        store word and ``store_valid``
========  ==============================================================================

The pivot recursion has seven registered steps. A row loads the ``M`` of its
predecessor at stage 9, in the cycle in which the predecessor's reciprocal
delivers it at stage 16, and multiplies by it at stages 10 and 11. At stage 2
it loads the ``M`` of the row two back in the same way. Both loads take the
new mantissa straight from the reciprocal when it arrives in that cycle. The
``E`` of a row is known at stage 14, three cycles ahead of its ``M``, so the
squared magnitudes and ``w`` are shifted by it before they meet the mantissa.

Each product unit serves one row for at most 7 consecutive stages, so two
rows never meet in a unit.

=================  ==================  ============================
Unit               Products            Stages
=================  ==================  ============================
cross term         two 20 x 20 signed  0, 1
squared magnitude  two 20-bit squares  2, 7
old terms          28 x 16             3, 4, 5
pivot loop         27 x 16             10
L products         20 x 16             7, 8, 10, 11
forward terms      two 18 x 17 signed  11, 12, 14, 15
reciprocal         10 x 11             15
=================  ==================  ============================

Every product starts from operand registers loaded a stage ahead, because each
operand bit fans out to a whole row of partial products. Partial products,
carry-save trees and prefix adders are written out in the RTL. Signed
partial products carry an inverted sign bit instead of their extension, and
the difference goes into one constant row.

A row with ``row_first``, and the first row after ``rst_n``, has no history,
so the ``M``, ``E``, ``z`` and u terms of older rows are read as zero. That
zeroes their L terms and their pivot and forward terms. ``rst_n`` clears the
valid bits and the sweep's row count only. Rows in flight then give no store
word, and the next row starts without history whatever its ``row_first``.

Arithmetic
----------

Products are exact. Each term is rounded once, half up, and a value saturates
where it can leave its range. The model ``model/icic_model/factor.py`` fixes
the order, and the RTL matches it bit for bit.

====================================  =========================  ==================================================
Value                                 Format                     Rounding
====================================  =========================  ==================================================
``A(t, t-k)``, ``u(t, t-k)``          20 bits, frac 16, signed   ``A`` saturated on entry, ``u(t, t-1)`` after the sum
``w``, ``|u|^2``                      exact, frac 32             none
pre-shifted ``w``                     24 bits, frac 18, signed   ``round(w * 2^E / 2^14)``, saturated
pre-shifted ``|u|^2``                 27 bits, frac 18           ``round(|u|^2 * 2^E / 2^14)``, saturated
term of ``u(t, t-1)``                 frac 16                    ``round(w' * M / 2^18)``
pivot ``d`` and its terms             26 bits, frac 18           ``round(g' * M / 2^16)``; a pivot below 0 is 0
``L``                                 18 bits, frac 15           ``round(u * M * 2^E / 2^17)``, saturated
partial ``z`` and its terms           26 bits, frac 16           ``round(L * z / 2^11)``
``z``                                 17 bits, frac 12           ``round(c / 2^4)``, saturated
====================================  =========================  ==================================================

The off-diagonals of the physical system stay below 2.6, since taps lie
within +-2 and ``gamma_1`` is 0.159. We therefore hold the u terms within +-8
and the pre-shifted cross term within +-32. A pre-shifted square saturates at
512, where its pivot term exceeds any diagonal and the pivot becomes 0.

The reciprocal normalizes ``d`` to ``m * 2^e`` with ``1 <= m < 2`` and sets
``E = -e``. Of the 19 fraction bits below the leading one, the top 8 address
a table of 256 seeds (18 bits) and slopes (10 bits), and the low 11 bits
interpolate: ``M = (seed - round(slope * low / 2^11) + 2) >> 2``, held within
``[2^15, 2^16 - 1]``. A segment's seed lies on its chord lowered by a quarter
of the chord's bulge at the midpoint. The RTL builds the table with a constant
function from the same integers as the model. A pivot of 0 counts as one LSB,
so ``d <= 0`` gives ``M = 0xFFFF`` and ``E = 18``, the largest ``r``. ``E``
lies between -7 and 18.

The table size follows from the 16-bit mantissa. We want the reciprocal within
one LSB of ``2^16/m``. A chord over a segment of width ``2^-K`` leaves at most
``2^-2K/4`` of relative error at ``m = 1``, and the lowered chord half of that.
With ``K = 7`` this is already half an LSB before the seed, slope and result
are rounded, so the total passes one LSB. With ``K = 8`` the worst error over
all ``2^19`` fractions is 1.000 LSB, at ``m = 1`` where ``M`` is held at
``2^16 - 1``.

Accuracy
--------

``tests/unit/factor/accuracy.py --windows 4 --seed 1`` compares the model with
a floating-point ``L D L^H`` of the same quantized rows, four windows of 256
rows a case. The channel cases build the Gram rows from a mean-and-slope
channel on two antennas with ``sigma^2 = 2^-8``. The faded case drops ten
tones by 34 dB at ``sigma^2 = 2^-12``. The random cases use ``B B^H +
2^-12 I`` for a lower-banded ``B``, with 5% of its diagonal at a quarter in the
weak case. Errors of ``L`` and ``z`` are normwise relative (rms) and the
largest in LSB of the store format. No ``L`` saturated.

==============  ============  ============  ==========  ============  ==========  ============
Case            r rms         r max         L rms       L max         z rms       z max
==============  ============  ============  ==========  ============  ==========  ============
channel         1.0e-5        5.5e-5        9.8e-5      6.2 LSB       8.6e-5      1.3 LSB
channel, faded  7.4e-5        1.4e-3        5.9e-4      151 LSB       9.2e-5      1.7 LSB
random          1.0e-5        4.6e-5        3.8e-5      1.7 LSB       7.8e-5      1.5 LSB
random, weak    3.8e-5        8.9e-4        1.3e-4      62 LSB        1.6e-4      28 LSB
==============  ============  ============  ==========  ============  ==========  ============

In the well-conditioned cases the error of ``r`` is that of the 16-bit
mantissa. The L terms take it times ``|L|``, and ``u`` adds its own rounding
times ``r`` where a pivot is small. The largest errors sit at the faded and
weak pivots, where ``d`` is a small difference of large terms. At ``Q = 2``
(``--q 2``) the model gives ``r`` within 1.2e-5 rms on the channel case. There
the 10-bit L terms and 13-bit ``z`` of the store format dominate: ``z`` is off
by up to 7 LSB on the channel case, 35 LSB on the faded one and 1,619 LSB on
the weak random one.

Unit test
---------

``tests/unit/factor/run.sh`` writes a stream of 1,966 rows and the model's
store words into ``build/unit-factor/vectors`` (``vectors.py``). It then runs
``tb_factor`` in two states and in four states. The testbench compares every
store word and tag bit for bit, checks that each word comes 18 cycles after
its row, and ends with ``BENCH PASS`` or ``BENCH FAIL``. The whole run takes
about two seconds.

The stream holds, in order:

- rows without a first marker straight after reset
- two channel windows at 7-cycle spacing, a faded window at 7 to 15 cycles
- random and weak random windows, the weak one with some gaps of 30 cycles
- a sweep of 40 rows with seven zero rows (zero pivot)
- 240 rows drawn over the whole Gram format, to reach every saturation
- 40 sweeps of 1 to 12 rows back to back, so that first markers fall
  mid-stream
- 8 sweeps at random gaps of 7 to 40 cycles
- three resets in mid-traffic, two cycles long, three cycles after a row

Over the stream the model meets 257 saturated u terms, 465 saturated cross
terms, 440 saturated squares, 511 clamped pivots, 526 saturated L terms and
260 saturated ``z``.

.. list-table::
   :header-rows: 1

   * - Run
     - Store words
     - Result
   * - ``run.sh``, two states
     - 1,957 of 1,957
     - 0 mismatches, latency 18, ``BENCH PASS``
   * - ``run.sh``, four states
     - 1,957 of 1,957
     - 0 mismatches, ``BENCH PASS``
   * - ``run.sh --corrupt 700``
     - 1,957 of 1,957
     - 1 mismatch (word 700), ``BENCH FAIL``
   * - four states, valid bits left unreset
     - 1,957 of 1,957
     - 54 mismatches, 18 unknown ``store_valid``, ``BENCH FAIL``

The resets drop nine rows, which the stream expects. The last run was made
on a copy of the RTL with the reset of ``valid_q`` removed. It shows that the
four-state run catches a valid bit that is not reset.

Timing and size
---------------

``tools/unit_timing.sh icic_factor build/unit-factor/syn rtl/icic_pkg.sv
rtl/icic_reciprocal.sv rtl/icic_factor.sv`` synthesizes the engine at SS with
a 1,000 ps clock. The last row of the table is the RTL as committed.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Synthesis estimate
     - Plain report, worst
   * - operand multiplexers inside the product stages
     - 20,890
     - 1,649
     - missed by 59 ps
     - -525 ps
   * - operands registered, no sign extension
     - 19,942
     - 1,886
     - met, 3 ps to spare
     - -116 ps
   * - each tree reduces only its live rows
     - 16,670
     - 1,895
     - met, 2 ps to spare
     - -58 ps

The cell area is 1,974 µm². The reciprocal alone, synthesized by the same
script as top ``icic_reciprocal``, takes 1,467 cells and meets the plain
report with 23 ps to spare.

The third step made the largest gain. The reduction at first ran the schedule
of a 48-row tree on every tree, so the surplus levels added half adders that
rippled the carries of the live rows, up to 8 levels of them in front of the
3-row sums before each adder.

The plain report still misses, and positive slack there is not reached.
Synthesis trades any spare time for area until its own estimate sits at the
clock. The plain report then times that netlist without the buffers that the
estimate expects on nets of high fan-out and with the smallest cells it chose.
On the worst path an operand register drives 23 loads and takes 126 ps, and
the gate behind it takes 96 ps more with the slew it gets. The worst paths by
the plain report are:

- the cross-term tree at stage 0, -58 ps
- the squared-magnitude tree, -53 ps, and the forward-term tree, -51 ps
- the cross pre-shift into the old-term operands, -46 ps
- the L shift, -41 ps

We also tried four changes that did not help, and none is in the RTL:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Plain report, worst
   * - one copy of each shift amount per 16-bit slice
     - 20,930
     - -117 ps (before the third step)
   * - two copies of every product operand
     - 19,839
     - -112 ps, the select of the copies' loads
   * - trees split 6 rows ahead of the adder, reciprocal clamp reduced
     - 17,386
     - -132 ps
   * - every tree level and adder step kept as a net, latency 20
     - 21,983
     - -114 ps

In each case synthesis gave the time won back as area until its estimate sat
at the clock again, and the plain report lost the same margin on other paths.

Open items
----------

- The plain timing report of the unit script misses by 58 ps (above).
- The RTL is built for ``Q = 1`` only. With ``Q = 2`` its elaboration stops
  at an instance of the undefined module ``icic_factor_builds_q1_only``. The
  model covers both.
- The L products could share the old-term and pivot-loop multipliers at one
  more cycle of latency, which would save a 20 x 16 multiplier.

Lane control relies on the following:

- a row comes at least ``SLOT`` cycles after the row before it
- its store word comes 18 cycles after ``row_valid``, with its tag
- the engine's clock must run until the last row's store word
- ``rst_n`` drops the rows in flight, and the next row has no history
