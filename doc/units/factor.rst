Factor engine
=============

The factor engine (``icic_factor`` with ``icic_reciprocal``) takes the Gram
unit's rows one at a time and writes one factor store word for each. The word
holds the reciprocal pivot ``r(t) = 1/d(t)`` as mantissa and exponent, the
terms ``L(t, t-1)`` and ``L(t, t-2)``, and the forward result ``z(t)``. Each
lane has one engine. It is built for ``Q = 1`` (``P = 2``), takes a row every
7 cycles or more, and writes each word 18 cycles after its ``row_valid`` with
the row's tag. The derivative at ``Q = 2`` has an engine of its own (see
``Q = 2``). The ports are those of the Scilly-ICIC specification, Factor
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

The derivative ``scilly_icic_q2`` has an engine of its own, a whole
replacement of ``icic_factor`` under ``q2/rtl/`` with the same ports and the
same ``icic_reciprocal``. It is written for ``P = 4`` and stops at an instance
of the undefined module ``icic_factor_builds_q2_only`` at any other ``Q``. It
takes the formats ``L_W``, ``L_FRAC``, ``Z_W`` and ``Z_FRAC`` from the package
and needs ``L_FRAC`` of 4 or more. It writes each word 26 cycles after its
``row_valid``.

A row ``t`` now forms its u terms level by level, from the farthest:

- ``u(t, t-4) = A(t, t-4)``
- ``u(t, t-m) = A(t, t-m) - sum over k > m of u(t, t-k) conj(u(t-m, t-k)) r(t-k)``
  for ``m = 3, 2, 1``
- ``d(t) = A(t, t) - sum over k of |u(t, t-k)|^2 r(t-k)``,
  ``L(t, t-k) = u(t, t-k) r(t-k)`` and ``z(t) = b(t) - sum over k of L(t, t-k) z(t-k)``

We call the cross term of level ``k`` into ``u(t, t-m)`` ``Ckm`` and its term
after the product by ``M(t-k)`` ``Tkm``. ``Qk`` is the pivot term of
``u(t, t-k)``, ``Lk`` is ``L(t, t-k)`` and ``Fk`` the forward term
``L(t, t-k) z(t-k)``. A row needs six cross terms, four squares, four L terms
and four forward terms. Each term is rounded on its own and the sums are
exact, so their order is free, and a pivot held at 0 after each of its terms
ends where the model's does, because every pivot term is positive. Only the
order of the levels is fixed: ``u(t, t-m)`` is saturated before level ``m``
uses it.

Schedule
~~~~~~~~

Seven units share the work. A pair unit forms ``x0 * y0 + h`` and ``x1 * y1``
(20 x 20 and 21 x 20) in one stage, and in the next adds them, shifts by its
code and saturates to ``ws``, ``gs`` or an L term. A mantissa unit forms
``A - x * M`` (28 x 17). The forward unit forms both parts of
``A - L * z`` at once (four 9 x 17 products). Each unit loads its operands in
the stage before its work, and a row uses a unit at stages within a span of
seven, as at ``Q = 1``.

==========  ===============================================================================
Unit        Work (stage)
==========  ===============================================================================
pair A      ``C43`` (1, 2), ``C42`` (3, 4), ``C41`` (5, 6), ``|u(t, t-4)|^2`` (7)
mantissa A  ``T43`` (3, 4), ``T42`` (5, 6), ``T41`` (7, 8), ``Q4`` (9)
pair B      ``C32`` (6, 7), ``C31`` (8, 9), ``|u(t, t-3)|^2`` (10), ``C21`` (11, 12)
mantissa B  ``T32`` (8, 9), ``T31`` (10, 11), ``Q3`` (12), ``T21`` (13, 14)
pair C      ``L4`` (10, 11), ``L3`` real (12), ``|u(t, t-2)|^2`` (13), ``L3`` imaginary (14),
            ``|u(t, t-1)|^2`` (16)
mantissa C  ``Q2`` (16), ``L2`` (17, 18), ``Q1`` (19), ``L1`` (20, 21)
forward     ``F4`` (17), ``F3`` (19), ``F2`` (21), ``F1`` (23)
==========  ===============================================================================

Pairs of stages are the real and the imaginary part. A cross term's
imaginary part takes ``-ur`` as ``x1``, negated as it is loaded, so that the
pair unit never subtracts. ``x1`` is 21 bits wide because ``-(-2^19)`` must
fit. ``u(t, t-3)``, ``u(t, t-2)`` and ``u(t, t-1)`` are saturated in the
stage after their mantissa unit, at 4 and 5, 9 and 10, and 14 and 15. The
level after each takes the imaginary part straight from the saturation in the
cycle it is formed. The reciprocal gives ``E`` at 21 and ``M`` at 24, ``z`` is
saturated at 24 and the word leaves at 25, 26 cycles after ``row_valid``.

Mantissa unit C forms ``L2`` and ``L1`` as ``h + u * M``, with ``-u`` loaded as
its operand and ``h`` the rounding half of the L shift, and a shifter behind
it saturates them. The squares that pair C forms for ``Q2`` and ``Q1`` are
registered once more (``square_q``, 15 and 18) before mantissa unit C loads
them, so that pair C's shifter and saturation end at a register and not at
the unit's operand mux. ``L2`` imaginary is written to the store field at 19
and the forward unit reads it from there. ``L4`` and ``L3`` come from pair C with ``(0, 0)`` as the
second product, as at ``Q = 1``, so pair C shifts them from its first product
alone and the adder stays off their path.

A saturation is found from the unshifted sum, beside the shifter. With the
code decoded a stage ahead into a mask of the bits that must equal the sign
after the shift (or be 0 for ``gs``), the check is an AND and an OR over the
sum. The mask holds the bits from ``W - 1 + code`` up, with ``W`` the width
of the result (``GS_W + 1`` for ``gs``), and always the top bit.

The forward unit holds two copies of each L operand, one for each product
that takes it, because of the fan-out of their Booth selects. The rounding
half of ``z`` is a multiple of ``2^TERM_SHIFT`` (this needs ``Z_FRAC`` below
16), so it is added with ``b`` at ``F4`` rather than at ``F1``, which takes an
adder out of the path from the sum back to its next operand. The sums are
exact, so every word is unchanged.

Loops
~~~~~

Rows 7 cycles apart leave exactly one slot for each loop below. Every term
of an older result is formed a slot or more before the loop needs its sum.

.. list-table::
   :header-rows: 1

   * - Loop
     - Registered steps (stage of row ``t``)
     - Cycles
   * - ``r(t-1)`` to ``r(t)``
     - ``M(t-1)`` written (17), loaded (18), ``Q1`` product (19), subtract (20),
       normalize and ``E`` (21), table (22), slope times low bits (23), ``M`` (24)
     - 7
   * - ``r(t-2)`` to ``gs(t)``
     - ``M(t-2)`` written (10), held (11), loaded (12), ``T21`` (13, 14),
       ``u(t, t-1)`` (14, 15), square (16), pre-shift by ``E(t-1)`` (17)
     - 7
   * - ``u(t-1, t-2)`` to ``u(t, t-1)``
     - written (row ``t-1`` at 15, row ``t`` at 8), loaded (10), ``C21`` (11, 12),
       pre-shift (12, 13), ``T21`` (13, 14), ``u(t, t-1)`` (14, 15)
     - 7
   * - ``z(t-1)`` to ``z(t)``
     - written (17), loaded (22), ``F1`` (23), ``z`` (24)
     - 7

A row loads ``M(t-1)`` into mantissa unit C at stage 18 from the ring, where
the row before wrote it at its stage 24. The reciprocal's output therefore
feeds the ring only. The cycle that an earlier version spent holding the
loop term after the product now registers the square ahead of it. The second loop has a cycle in the ring to
spare. The results of older rows are written before their units read them.
``E(t-4)`` is written at stage -7 and ``M(t-4)`` at -4, and pair A reads them
from 0 and mantissa A at 2. ``E(t-3)`` is written at 0 and ``M(t-3)`` at 3,
and pair B reads them at 5 and mantissa B at 7. ``E(t-2)`` is written at 7
and read by pair B at 10.

History and control
~~~~~~~~~~~~~~~~~~~

Stages 0 to 6, 7 to 13, 14 to 20 and 21 to 25 hold one row each at most. Each
group has a slot with its row's place in the rings (the row count modulo 4)
and the number of rows before it in its sweep, up to 4. A value of a row
outside the sweep is read as zero. ``rst_n`` clears the valid bits, the row
count and the sweep's count only.

==================================  ==========  ==============================================
Register                            Copies      Written, and last read by the row it serves
==================================  ==========  ==============================================
``M``, ``E``, ``z``                 4, by ring  24, 21, 24; row ``t+4`` up to stage 16
``u(t, t-1)``                       4, by ring  14 and 15; row ``t+3`` at stages 0 and 1
``u(t, t-2)``, ``u(t, t-3)``        2, parity   9 and 10, 4 and 5; row ``t+2``, row ``t+1``
row inputs                          1           ``row_valid``; up to stage 6
``u(t, t-4)``, ``b``, tag           2 to 4      copied on at 6, 13 and 18 for pair C, ``F4`` and the store
partial sums of ``u`` and ``d``     1 each      started at 6 for ``A(t, t-1)`` imaginary and ``A(t, t)``
``L4``, ``L3``                      1           written at 11 to 15, read up to 18 by ``F4``, ``F3`` and the store
squares of pair C                   1           written at 14 and 17, read at 15 and 18
store L fields, tag                 1           from 18, once the row before has left at its 25
==================================  ==========  ==============================================

The store fields are held inverted, as at ``Q = 1``. ``M``, ``E`` and ``z``
of the word come from the rings at stage 25.

Lane
~~~~

The lane does not depend on the latency. Lane control counts the rows between
a Gram issue and ``store_valid`` in a 4-bit count, writes a word in whatever
phase of the slot it arrives, and keeps the engine's clock on while that count
is not zero and for ``GATE_HOLD`` cycles after. A row is counted for about 33
cycles (issue, feed, the Gram unit's 5 and this engine's 26), so about five
rows at a time against the count's limit of 15. We ran the lane bench at
``Q = 2`` on the derivative's assembled sources in
``build/unit-factor-q2/lane``, with lane control and the lane unchanged.

.. list-table::
   :header-rows: 1

   * - Build
     - Run
     - Result
   * - stand-in engine at latency 26, stand-in units
     - ``+symbols=5``; ``+mixed +symbols=6``
     - ``BENCH PASS``, 28,081 cycles a symbol; ``BENCH PASS``
   * - real Gram unit, this engine and soft-symbol unit, stand-in substitution
     - ``+symbols=5 +depth=6``; ``+mixed +symbols=6``
     - ``BENCH PASS``, 28,135 cycles a symbol; ``BENCH PASS``

The lane's own figure for stand-ins at ``Q = 2`` and latency 14 is 28,028.

Unit test at Q = 2
~~~~~~~~~~~~~~~~~~

The second half of ``run.sh`` runs ``make q2-src``, or takes the assembled
copy that ``Q2_SRC`` names, and builds ``tb_factor`` from the derivative's
package, reciprocal and engine. ``vectors.py --q 2`` writes the stream into
``build/unit-factor-q2/vectors``. ``FACTOR_Q=2`` runs this half alone. The
testbench takes the row width from ``P`` and the latency from the vector
files. The stream holds what the ``Q = 1`` stream holds, with rows at ``P =
4``, except that the three-row sweeps are replaced by:

- the 24 three-row sweeps of ``Q = 1`` and 27 more, each placed at the six
  pairs of distances ``(k, m)`` of the band (306 sweeps). The rows between them have the
  first row's diagonal and no off-diagonals, so they add no term, and ``M``
  and ``E`` of the last row are those of the three-row sweep. The 27 put a
  tie on ``u(t, t-1)`` that moves ``M(t)``, because the 9-bit L terms do not
  show one LSB of u. A copy of the model that rounds the ties at 18 bits down
  picks them.
- 16 sweeps whose last row has one L term between one and two times its
  rail, for each distance, part and sign

``vectors.py`` counts the model's saturations and clamps by distance, from
their order in a row, and stops if a kind or a distance is not met or the
order changes. Over the stream it meets, by ``k`` from 1:

=======================  ======================
Kind                     k = 1, 2, 3, 4
=======================  ======================
saturated cross terms    -, 395, 723, 1,294 (by level)
saturated u terms        264, 250, 239, -
saturated squares        280, 276, 274, 203
clamped pivots           311, 301, 295, 257
saturated L terms        325, 317, 307, 300
=======================  ======================

and 266 saturated ``z``. A count of the model's roundings that land exactly on
a half gives 218 at a shift of 18 bits, 45 at 16, 3,090 at 2 and 263 at 4.

.. list-table::
   :header-rows: 1

   * - Run
     - Store words
     - Result
   * - ``run.sh``, two states
     - 3,403 of 3,403
     - 0 mismatches, latency 26, ``BENCH PASS``
   * - ``run.sh``, four states
     - 3,403 of 3,403
     - 0 mismatches, ``BENCH PASS``
   * - ``FACTOR_Q=2 run.sh --corrupt 700``
     - 3,403 of 3,403
     - 1 mismatch (word 700), ``BENCH FAIL``

The resets drop 12 rows, which the stream expects. The whole ``run.sh``, both
levels, takes about 2 s. The two-state run also passes with the package's
``L_FRAC`` at 4, 5, 7 and 8 and the model's ``Q2_L_FRAC`` set to match, on
copies in ``build/unit-factor-q2``.

We ran the two-state bench on 27 copies of the engine with one fault each,
in ``build/unit-factor-q2/mut``. All fail. They cover the bypasses of
``M(t-1)``, of the imaginary parts of ``u(t, t-3)``, ``u(t, t-2)`` and
``u(t, t-1)`` and of ``L1``, the rounding constants of the u terms, the pivot
terms, the loop term, the pair units' ``h``, the L terms of mantissa unit C,
the forward terms and ``z``, the saturations of ``ws``, ``gs``, u, z and of L
in pair C and in mantissa C, the subtraction of the imaginary parts in pairs A
and B, the pivot clamp, the presence of older rows, the
sweep count's limit, the start of the ``A(t, t-1)`` sum, and the stages at
which the last slot, the store fields and the late copy of ``b`` are taken.
Before the placed and rail sweeps were added, the rounding constants of the
u terms, the pivot terms and the loop term, the limit of ``gs`` and the L
saturation of mantissa C passed. Two faults that moved a copy by one stage
within its group changed nothing and were replaced by moves out of it.

Those 27 faults were drawn on the engine before the timing changes below,
and were not run again on the changed engine. For the changes, nine more
faults were run in ``build/unit-factor-timing/mut``: the negation of ``x1``
in pairs A and B, the rounding half of ``z`` at ``F4``, the copy of L that a
forward product takes, and the start of the saturation masks for ``ws``,
``gs`` and L in the pair units and for L in mantissa unit C (each one bit up),
and the top bit of the pair units' mask. Eight fail. The one that passes
drops the top bit from the pair units' mask. That bit only matters for a
negative ``gs`` sum, which a sum of squares never is, so no stream can tell
the two apart.

The registered squares and the masks written as shifts were checked with
twelve more faults in ``build/unit-factor-q2-f2m``: the forward unit taking
``L2`` imaginary from the shifter, the stage of its store field, each square
taken around ``square_q``, the stage of ``pivot_a_q``, ``M(t-2)`` in place of
``M(t-1)`` for ``Q1``, the L code of ``L2`` imaginary, the start of each of
the four masks one bit up, and the top bit of mantissa C's mask. Eleven fail.
The top bit of mantissa C's mask passes. The reciprocal's exponent lies
between -7 and 18, so an L code lies between 8 and 33 and the mask's shifted
ones always reach the top bit.

Simulation at Q = 2
~~~~~~~~~~~~~~~~~~~

The derivative's top testbench was profiled with gprof (Verilator 5.046,
``--prof-cfuncs``) on ``+test=strong``. The flat profile names two blocks of
this engine and ``VL_ASSIGNBIT_II`` as the largest items, with about 107 and
98 million calls. Both are wrong names. gprof drops the ``.constprop``
clones of Verilator's signed division and comparison helpers and charges
their samples and calls to the symbol placed before them, which is an
``icic_factor`` block in one object file and ``VL_ASSIGNBIT_II`` in others.
A second build with ``-fno-ipa-cp -fno-ipa-sra -fno-ipa-icf`` keeps the
names. There the engine takes about 3% of the sampled time, the engine's
``unique case`` check (the block that was named) is called once a cycle, and
about 670 million calls of ``VL_DIVS_III``, ``VL_LTS_III`` and ``VL_GTES_III``
come from the Gram unit's schedule block.

The engine's two per-bit loops, the saturation masks of the pair units and of
mantissa unit C, are written as a shift of all ones. The speed of
``+test=strong`` did not change measurably (4.5 to 5.7 s of wall time and
4.1 to 5.3 us a second over two runs of each build without profiling, runs
``speed_before`` and ``speed_after`` on the same sources but this engine).

Timing and size at Q = 2
~~~~~~~~~~~~~~~~~~~~~~~~

The figures of this section were taken on the engine before the changes for
placement (next section). ``tools/unit_timing.sh icic_factor build/unit-factor-q2/syn`` with the
derivative's package, reciprocal and engine, against the committed ``Q = 1``
engine by the same script. The 900 and 850 ps rows come from a copy of the
script in ``build/unit-factor-q2/cal`` with only the clock changed.

.. list-table::
   :header-rows: 1

   * - Engine, clock
     - Cells
     - Registers
     - Area (µm²)
     - Synthesis estimate
     - Plain report, worst
   * - ``Q = 1``, 1,000 ps
     - 9,535
     - 1,044
     - 1,137.1
     - met, 2 ps to spare
     - -55 ps
   * - ``Q = 2``, 1,000 ps
     - 21,816
     - 2,410
     - 2,527.8
     - met, 1 ps to spare
     - -88 ps
   * - ``Q = 1``, 900 ps
     - 10,155
     - 1,044
     - 1,190.2
     - met, 0 ps to spare
     - -45 ps
   * - ``Q = 2``, 900 ps
     - 23,481
     - 2,410
     - 2,667.2
     - met, 1 ps to spare
     - -76 ps
   * - ``Q = 2``, 850 ps
     - 24,115
     - 2,410
     - 2,712.0
     - met, 1 ps to spare
     - -92 ps

Synthesis trades any time to spare for area until its estimate is just met,
so neither engine shows positive slack at any clock, and the plain report
sits 50 to 100 ps below the estimate for the reason given for ``Q = 1``. We
therefore take the margin from the tighter clocks. The ``Q = 2`` engine meets
850 ps by the estimate with 11% more cells, so its stages hold about 150 ps to
spare at 1,000 ps. Its pair units add their two products in the stage after
them, where those of ``Q = 1`` sum them in one. The plain report's worst paths at 1,000 ps are the bypass of
``L2`` and ``L1`` from the shifter of mantissa unit C into the forward unit
(-88 ps), the pair units' ``h`` decoded into the product (-86 ps) and pair C's
shift into ``L3`` (-83 ps).

The engine is 2.3 times the ``Q = 1`` engine in cells and 2.2 times in area.
Its units hold 13 multipliers against 5, 4,440 partial-product bits against
2,036 (2.2 times), and its 2,410 registers are 2.3 times as many.

Placement at Q = 2
~~~~~~~~~~~~~~~~~~

The derivative was synthesized and placed whole, at SS with ideal clocks,
by the triage recipe in ``build/factor-timing`` (4 threads), before the
timing changes (run ``base``) and after them (run ``e5a``). Every violating
endpoint was grouped by register.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Violating endpoints
     - Of them in the factor engines
     - Worst factor group (ps)
     - Placed cells
     - Cell area (µm²)
   * - ``base``
     - -160.0
     - -102,925
     - 1,648
     - 220
     - ``l4_re_q``, -99.3
     - 164,242
     - 24,226.5
   * - ``e5a``
     - -133.1
     - -70,195
     - 1,471
     - 165
     - ``mantissa_x_q``, -87.2
     - 165,330
     - 24,441.5

In ``base`` the worst factor paths were ``L4`` and ``L3`` (-99 to -95 ps),
from the held subtract flag of pair C through an inverter of high fan-out,
the adder, the shifter and the saturation. Then came the forward sums
(-64 ps), the pair products (-58 ps) and the mantissa sums (-34 ps). In
``e5a`` the L terms, the forward operands and the L bypass of mantissa C no
longer appear. The worst path left runs from pair C's sum through its
shifter and the ``gs`` saturation into mantissa C's operand mux (-87 ps in
lane 1, -61 ps in lane 0), then the pair products (-49 ps), the forward sums
(-48 ps) and the mantissa sums (-45 ps). The WNS of the derivative is set by
the Gram unit in both runs.

Two more changes were placed and dropped. A mantissa product split into two
halves of ``x``, each with its own copy of ``M``, made the mantissa sums
worse (-118 ps). Products written out as Booth digits coded at the load made
the pair products much worse (-200 ps) and added about 3,000 cells, because
synthesis then did not build its own multipliers. The same text placed
twice differs by some 40 ps in the worst group of an engine, and lane 0 and
lane 1 swap places, so one run per change is a rough measure.

The derivative was then placed again with the assembled sources of the day
(run ``base`` in ``build/factor2``) and with the registered squares, the
``M(t-1)`` bypass removed and the saturation masks written as shifts (run
``sq``). Both runs used 4 threads and the same triage.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Violating endpoints
     - Of them in the factor engines
     - Worst factor group (ps)
     - Placed cells
   * - ``base``
     - -80.1
     - -6,313
     - 311
     - 115
     - ``mantissa_x_q``, -71.4
     - 172,334
   * - ``sq``
     - -91.6
     - -10,541
     - 537
     - 142
     - ``forward_q_re``, -48.4
     - 172,232

In ``base`` the engine's worst groups were pair C's square into mantissa C's
operand mux (``mantissa_x_q``, -71.4 ps), the pair products (``pair_p1_q``,
-63.4 ps) and the ``M(t-1)`` bypass from the reciprocal's interpolation
adder into ``mantissa_m_q`` (-61.1 ps). In ``sq`` the last of these is gone,
``square_q`` misses by 2.7 ps at worst and ``mantissa_x_q`` by 26.0 ps. The
worst groups left are the forward sum (``forward_q_re``, -48.4 ps), the
mantissa sums (-32.6 ps) and the pair products (-31.1 ps), which are all
multiplier paths from an operand register to the sum. The Gram unit sets
the WNS of the derivative in both runs. ``sq`` was placed once only.

Open items
----------

- The plain timing report of the unit script misses by 55 ps at ``Q = 1`` and
  by 88 ps at ``Q = 2`` (above).
- The ``Q = 2`` engine misses by up to 48 ps after placement in run ``sq``
  (above), against about 30 ps wanted, on a single placement. It has not
  been routed or checked for equivalence.
- The top bit of mantissa C's saturation mask survives as a fault, because
  an L shift code never exceeds 33, so the mask always reaches the top bit.
- The count of saturations by distance relies on the order of the model's
  calls in a row, which ``vectors.py`` checks but the model does not fix.
- The ``Q = 2`` stream has no sweeps built for ties of the pre-shifts, the L
  shifts of pair C and the forward terms beyond those that its other rows
  meet.

Lane control relies on the following:

- a row comes at least ``SLOT`` cycles after the row before it
- its store word comes with its tag a fixed time after ``row_valid`` (18
  cycles at ``Q = 1``, 26 at ``Q = 2``), which lane control does not count
- the engine's clock must run until the last row's store word
- ``rst_n`` drops the rows in flight, and the next row has no history
