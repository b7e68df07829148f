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

Structure
---------

A row needs 24 real products besides the reciprocal's interpolation. Three
product units share them over the 7-cycle slot. Each unit takes new operands
every cycle, forms its whole sum in one stage and registers it. A row uses a
unit at stages that lie within a span of seven, so two rows never meet in a
unit when they come 7 cycles or more apart, and the unit picks its work by the
stage that holds a row.

=============  ==================================  =======================================================
Unit           Sum                                 Work (stage)
=============  ==================================  =======================================================
pair           ``x0 * y0 + x1 * y1 + h``,          ``w`` real (2) and imaginary (3), ``|u(t, t-2)|^2`` (4),
               20 x 21 signed                      ``u(t, t-2) * M(t-2)`` real (5) and imaginary (6),
                                                   ``|u(t, t-1)|^2`` (8)
mantissa       ``A - x * M``, 28 x 17 signed       ``ws * M(t-2)`` real (4) and imaginary (5),
                                                   ``gs * M(t-2)`` (6), ``gs * M(t-1)`` (10)
forward        ``A + x0 * y0 + x1 * y1``,          ``L(t, t-2) z(t-2)`` real (9) and imaginary (10),
               20 x 18 signed                      ``u(t, t-1) * M(t-1)`` real (11) and imaginary (12),
                                                   ``L(t, t-1) z(t-1)`` real (14) and imaginary (15)
reciprocal     ``slope * low``, 10 x 11            interpolation (15)
=============  ==================================  =======================================================

The stage after each pair sum shifts it by its exponent and saturates it
(``ws``, ``gs`` or ``L(t, t-2)``). The stage after each forward sum either
keeps the partial ``z`` (``c``), shifts and saturates an ``L(t, t-1)``, or
saturates ``z``. The mantissa unit's sums need fixed shifts only. Every
rounding of a shift that follows a product enters that product's sum as its
half LSB (``h``, or the first term ``A``), and a rounded difference such as
``a - round(p / 2^18)`` is the single sum ``(a * 2^18 + 2^17 - 1 - p) >> 18``.
The forward terms enter negated, so that the unit always adds.

The pivot loop keeps seven registered steps:

=====  ==================================================================
Stage  Step
=====  ==================================================================
10     ``-round(gs * M(t-1) / 2^16)`` in the mantissa unit
11     the term is held
12     ``d = max(a - q, 0)``, with ``a`` the diagonal less its ``t-2`` term
13     leading-zero count and normalization, ``E``
14     table read of the slope (the seed is read a stage later)
15     slope times the low bits
16     seed less that product, ``M``
=====  ==================================================================

A row loads ``M(t-1)`` into the mantissa unit at stage 9, in the cycle in
which the reciprocal of the row before delivers it, and takes it straight from
the reciprocal then. Every other read of ``M``, ``E`` and ``z`` comes from the
history after its write.

History and control
-------------------

``M``, ``E`` and ``z`` are kept in two copies by row parity, so that a row
reads its predecessor at the other parity and the row two back at its own.
The real part of ``z`` is kept negated for the forward unit. ``u(t, t-1)``,
the L terms, ``a``, ``c`` and the row's inputs need one register each, except
``b`` and the tag, which are read after the next row has arrived and have two
copies by parity. This holds for any spacing of 7 cycles or more, so gaps
between rows need no handling. Rows closer than 7 cycles overwrite history
that is still to be read, and the engine does not check for them.

Stages 0 to 6, 7 to 13 and 14 to 17 hold one row each at most. Each group has
a slot with its row's parity and whether the rows one and two back belong to
its sweep. The slot moves on with the row at stages 6 and 13.

The store word is written field by field from stage 10 on, after the word of
the row before has been taken. The L fields, the real part of ``z`` and the
tag are held inverted, because the library's flops have an inverted output
only and the port then needs no inverters. ``M``, ``E`` and the imaginary
part of ``z`` come from the history at stage 17.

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
partial ``z`` and its terms           25 bits, frac 16           ``round(L * z / 2^11)``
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

``tests/unit/factor/run.sh`` writes a stream of rows and the model's store
words into ``build/unit-factor/vectors`` (``vectors.py``), or below the folder
that ``FACTOR_OUT`` names. It then runs ``tb_factor`` in two states and in
four states. The testbench compares every store word and tag bit for bit,
checks that each word comes 18 cycles after its row, fails a missing or empty
stream, and ends with ``BENCH PASS`` or ``BENCH FAIL``. The whole run takes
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
- 24 three-row sweeps built to meet exact rounding ties of ``u(t, t-1)``, the
  pivot terms and the forward term, and the saturation limits of the
  pre-shifted cross term and squares, with later diagonals that keep an error
  of one LSB visible in the store word
- three resets in mid-traffic, two cycles long, three cycles after a row

Over the stream the model meets 260 saturated u terms, 467 saturated cross
terms, 461 saturated squares, 542 clamped pivots, 565 saturated L terms and
260 saturated ``z``. A count of the model's roundings that land exactly on a
half gives 9 at a shift of 18 bits, 7 at 16, 6 at 11, 239 at 4, 4 at 3 and 2
at 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Store words
     - Result
   * - ``run.sh``, two states
     - 2,029 of 2,029
     - 0 mismatches, latency 18, ``BENCH PASS``
   * - ``run.sh``, four states
     - 2,029 of 2,029
     - 0 mismatches, ``BENCH PASS``
   * - ``run.sh --corrupt 700``
     - 2,029 of 2,029
     - 1 mismatch (word 700), ``BENCH FAIL``
   * - both states, no vectors in the run folder
     - none
     - ``BENCH FAIL``
   * - four states, valid bits left unreset
     - 2,029 of 2,029
     - 54 mismatches, 18 unknown ``store_valid``, ``BENCH FAIL``

The resets drop nine rows, which the stream expects. The last two runs were
made on the stream in an empty folder and on a copy of the RTL with the reset
of ``valid_q`` removed.

We also ran the two-state bench on eight copies of the RTL with one fault
each. Every one fails: the rounding constant of ``u(t, t-1)`` one higher,
real part (4 mismatches) and imaginary part (2); the same for the pivot term
(2), the loop term (2) and ``c`` (1); the square's saturation limit doubled
(2); the ``z`` rounding half halved (842); and ``M(t-1)`` read from the
history only, without the bypass from the reciprocal (1,350). Before the
three-row sweeps were added, the first and the sixth of these passed.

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
   * - written-out trees, one unit per kind of product
     - 16,670
     - 1,895
     - met, 2 ps to spare
     - -58 ps
   * - three time-shared units, product operators
     - 10,403
     - 1,234
     - met, 2 ps to spare
     - -37 ps
   * - operands and first terms read from the registers that hold them
     - 10,228
     - 1,130
     - met, 4 ps to spare
     - -58 ps
   * - row slots, inverted store fields, ``M``, ``E`` and ``z`` read from the
       history
     - 10,013
     - 1,046
     - met, 9 ps to spare
     - -70 ps
   * - saturation by the sign bits instead of comparisons with the limits
     - 9,880
     - 1,046
     - met, 2 ps to spare
     - -59 ps
   * - operand selects as unique cases on the stage bits
     - 9,535
     - 1,044
     - met, 2 ps to spare
     - -55 ps

The cell area is 1,137 µm². A register costs two to three cells here: the
flop, an inverter at its output and, where it holds, a multiplexer. That is
why removing registers gained more than narrowing sums. The count also moves
by up to about 150 cells with synthesis's own choices between builds of the
same logic, so rows that differ by less than that do not measure their step.
The reciprocal alone, synthesized by the same script as top
``icic_reciprocal``, takes 1,294 cells (101 registers) and meets the estimate
with 19 ps to spare.

The plain report misses as before, and for the reason given with the first
row: it times the netlist without the buffers that the estimate expects on
nets of high fan-out. Its worst paths are the pair unit's operand select from
the row slot (-55 ps), the pair sum (-54 ps) and the pair shift into ``L``
(-53 ps). Within the pivot loop its worst step is the interpolation product
at -39 ps.

These changes did not help, and none is in the RTL:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Against
   * - forward unit ``x`` selected after its registers instead of before
     - 10,594
     - 10,197
   * - rounding by a shift one bit short, plus one, instead of ``h``
     - 10,386
     - 10,228
   * - ``h`` of the pair unit registered as a one-hot word
     - 10,397
     - 10,228
   * - real part of ``z`` kept positive and negated at the forward loads
     - 10,029
     - 9,880

In the first and the last the forward unit, which holds the critical path,
got a longer operand path. We take it that synthesis then built its tree for
speed at a larger size.

Q = 2
-----

The RTL is built for ``Q = 1`` only. With ``Q = 2`` its elaboration stops at
an instance of the undefined module ``icic_factor_builds_q1_only``. At
``P = 4`` a row needs six cross terms, four squares, four L terms and four
forward terms, against one, two, two and two, and ``u(t, t-1)`` ends a chain
of three u levels instead of one. That work does not fit three units in one
slot. It needs a schedule of its own and about twice the product hardware,
so the time-shared engine above is not parameterized by ``Q``. The model
covers both.

Open items
----------

- The plain timing report of the unit script misses by 55 ps (above).
- ``Q = 2`` does not elaborate (above).

Lane control relies on the following:

- a row comes at least ``SLOT`` cycles after the row before it
- its store word comes 18 cycles after ``row_valid``, with its tag
- the engine's clock must run until the last row's store word
- ``rst_n`` drops the rows in flight, and the next row has no history
