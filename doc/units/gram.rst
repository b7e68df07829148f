Gram unit
=========

The Gram unit (``icic_gram``) turns each feed of a sweep into one row of the
banded system. The row of step ``t`` leaves with the feed of step ``t+2Q``. It
holds the diagonal ``A(t, t)`` with its prior term, the off-diagonals
``A(t, t-k)`` for ``k = 1 .. 2Q``, and ``b(t)``. In pass 2 the unit also
rebuilds the residual ``e = y - H m`` that ``b`` is formed from.

We compute every entry as early as its taps allow and keep rounded results
rather than columns:

- ``A(n, n)`` and ``A(n, n-k)`` are formed at feed ``n``, from column ``n``
  and the older taps that these rows need. They wait ``2Q`` feeds in a short
  row line, rounded.
- The residual of row ``n-Q`` is finished at feed ``n`` with the single product
  that column ``n`` adds. The other products of the next row are started in the
  same slot and kept, exact, for the next feed.
- Row ``n-Q`` then adds its term ``conj(H(n-Q, n-j)) e(n-Q)`` to ``b(n-j)`` for
  ``j = 2Q .. 0``. ``b(n-2Q)`` is complete, and the ``2Q`` newer sums are kept
  exact.

Older columns keep only the taps that later feeds still read: column
``n-age`` keeps tap ``d`` for ``d >= age-Q``. At ``Q = 1`` that is 480 bits of
taps, against 1,200 for a window of five whole columns.

Engines
-------

Four engines share the 7 cycles of a slot. Each has ``U`` complex units, whose
products and the running sum are added in one tree with one carry-propagate
adder. The sum starts from half an output LSB or from a kept value, so that
every rounding is a plain shift.

.. list-table::
   :header-rows: 1

   * - Engine
     - Product
     - Units at ``Q = 1``, ``Q = 2``
     - Jobs a slot at ``Q = 1``
     - Sum width at ``Q = 1``
   * - residual
     - ``H m``, 20 x 12 bits
     - 1, 2
     - 6
     - 35 bits
   * - right-hand side
     - ``conj(H) e``, 20 x 18 bits
     - 1, 2
     - 6
     - 41 bits
   * - off-diagonal
     - ``conj(H) H``, 20 x 20 bits
     - 1, 4
     - 6
     - 43 bits
   * - diagonal
     - ``|H|^2``, two squares
     - 1, 2
     - 6
     - 43 bits

The sum widths follow from the largest value that each exact sum can reach,
and the RTL computes them from the formats, so ``Q = 2`` builds from the same
text. The prior term ``sigma^2/v`` has a module of its own
(``icic_gram_prior``). It divides ``round(2^24/code)`` out four quotient bits a
cycle and folds each group into ``noise * R`` as it comes, so it needs no
table and no full multiplier.

The slot at ``Q = 1`` runs as below. A job is selected in the cycle named and
multiplied in the next. The off-diagonal engine puts its taps on two buses,
and the right-hand side and diagonal engines take a tap from a bus whenever it
carries the one they need (marked x and y).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Residual
     - Right-hand side
     - Off-diagonal
     - Diagonal
   * - 0
     - finish row ``n-1``, antenna 0
     -
     -
     -
   * - 1
     - finish row ``n-1``, antenna 1
     -
     -
     -
   * - 2
     - start row ``n``, antenna 0
     - ``b(n-2)``, antenna 0
     - ``A(n, n-1)``, row ``n``, antenna 0
     - row ``n``, antenna 0 (x)
   * - 3
     - start row ``n``, antenna 0
     - ``b(n-2)``, antenna 1
     - ``A(n, n-1)``, row ``n``, antenna 1
     - row ``n``, antenna 1 (x)
   * - 4
     - start row ``n``, antenna 1
     - ``b(n-1)``, antenna 0 (y)
     - ``A(n, n-1)``, row ``n-1``, antenna 0
     - row ``n-1``, antenna 0 (x)
   * - 5
     - start row ``n``, antenna 1
     - ``b(n-1)``, antenna 1 (y)
     - ``A(n, n-1)``, row ``n-1``, antenna 1
     - row ``n-1``, antenna 1 (x)
   * - 6
     -
     - ``b(n)``, antenna 0 (x)
     - ``A(n, n-2)``, antenna 0
     - row ``n+1``, antenna 0
   * - 7
     -
     - ``b(n)``, antenna 1 (x)
     - ``A(n, n-2)``, antenna 1
     - row ``n+1``, antenna 1

The first residual job reads the feed's column and soft word directly, so
that both residuals of row ``n-1`` are held by cycle 2, when the right-hand
side needs them. Every engine reads the window for the last time in cycle 7,
in which the next feed may already arrive.

Arithmetic
----------

Every sum of products is exact, and each value is rounded once, half up, with
saturation where it can overflow. The bit-accurate model
``model/icic_model/gram.py`` fixes the order of these steps.

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Rounding
   * - residual ``e`` of a row and antenna
     - 18 bits, frac 12, signed
     - once, from ``y*2^k - sum H m``, saturated
   * - products and kept partial sums
     - exact, frac ``2*TAP_FRAC`` (Gram), ``TAP_FRAC + 10`` (residual) or ``TAP_FRAC + 12`` (``b``)
     - none
   * - prior term ``sigma^2/v``
     - 25 bits, frac 16, unsigned
     - ``round(sigma^2 * R / 2^16)``
   * - ``a_diag``, ``a_off``, ``b``
     - as in Scilly-ICIC specification, Number formats
     - once, from the exact sum

The prior term uses ``R = 2^16`` in pass 1 and ``R = round(2^24/code)`` in
pass 2, with code 0 read as code 1. ``R = 2^24`` does not fit the 24-bit
quotient, so for codes 0 and 1 the unit folds ``2^24 - 1`` and adds one more
``sigma^2``. The term joins the rounded sum of squares. That is exact, because
the term is a whole multiple of the output LSB.

Saturation is built only where a value can reach it. ``a_diag`` can only clip
at its top. ``|A(t, t-k)|`` stays within ``16(2Q+1-k)``, inside the format, so
the off-diagonals carry no saturation and the row line keeps only the bits
that they can reach (23 and 22 bits at ``Q = 1``). The residual and ``b``
saturate at both ``Q``.

Liveness
--------

A window uses only its own rows and columns. The unit keeps a live bit for
each of the ``2Q+1`` newest steps, and ``feed_first`` clears the older ones. A
tap counts when its column and its row are both live, and every operand is
zeroed unless its own tap counts. An unwritten register therefore never
reaches a sum, even in four states, and a product needs no test of its own.

The diagonal and, at ``Q = 2``, ``A(t, t-1)`` use taps on rows up to ``Q``
steps beyond the current feed. The unit counts the feeds of a sweep and takes
such a row as live when the current step is live and the row comes before step
256. That is exact for the sweeps of the specification (256 live steps, then
``2Q`` flush feeds), and for a sweep cut short, whose last emitted row needs
no later step. A sweep whose live steps end early and are followed by flush
feeds would not be handled, and lane control never issues one.

A downward sweep stores each column with its taps in reverse, so that within
the window a tap's position always counts along the sweep.

Pipeline and interface
----------------------

Cycle 0 is the cycle in which ``feed_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - window shifts, flags, tag and noise taken, first residual job selected
   * - 1, 2
     - residuals of row ``n-Q`` multiplied, rounded and held
   * - 1 to 7
     - operand selects of the four engines
   * - 4
     - ``b(n-2Q)`` summed and held, ``row_valid`` set
   * - 5
     - ``row_valid`` high
   * - 6 to 9
     - off-diagonals and the diagonal enter the row line
   * - 1 to 8
     - prior term: six division cycles, six folds lagging by one, rounding

A row therefore leaves 5 cycles after the feed that emits it, against 11
before this structure. Lane control counts rows by ``row_valid`` and holds the
unit's clock for ``GATE_HOLD`` cycles after the last row, so no constant there
depends on the latency.

- Feeds come at least 7 cycles apart, and ``feed_pass`` and ``feed_down`` stay
  constant through a sweep. A shorter spacing corrupts rows, and the unit does
  not check it.
- ``column``, ``tone`` and ``soft_word`` are read only in the feed cycle. The
  column port drives only the newest column register and, for the first
  residual job, one operand register.
- ``noise`` is taken with every feed, and the diagonal of step ``t`` uses the
  value of feed ``t``. It must be the effective ``sigma^2``, at least 16. Lane
  control holds it for a whole sweep.
- The row outputs are valid in the cycle of ``row_valid`` only. ``b`` is the
  saturated kept sum, which changes in the next cycle, and ``row_tag`` and
  ``row_first`` hold until the next feed.
- A sweep may be cut short. The next ``feed_first`` alone clears the window.
- ``rst_n`` clears the sequence, live bits and ``row_valid``. Rows in flight
  are lost, and the first feed after a reset must carry ``feed_first``.
- There is no backpressure.
- The unit's clock must run for 9 cycles after the last feed, while the line
  and kept sums are written.
- The soft store port is named ``soft_word``, because ``soft`` is a reserved
  word of SystemVerilog. The tone word holds antenna ``r`` in bits
  ``[32r+31:32r]``, I in the low half.

Verification
------------

``tests/unit/gram/run.sh [OUTPUT_FOLDER]`` runs every check below in about
four seconds, and fails unless each gives the expected outcome.

- ``check_model.py`` compares the model with dense floating-point ``A`` and
  ``b`` of 40-step windows at both ``Q``, both passes and both directions. It
  also checks that the comparison catches a model that reads the sweep the
  wrong way round.
- ``vectors.py`` builds sweeps from the model: random columns, full taps at
  the window edges, padded tails of zero columns and tones, and extreme values
  that saturate ``a_diag``, ``b`` and (at ``Q = 2``) the residual, with codes 0,
  1, 2 and 255 among the soft words. They run both passes and both directions,
  mostly 7 cycles apart with random longer gaps. Two sweeps are cut short, one
  followed by ``feed_first`` alone and one by a reset in mid-sweep. Idle cycles
  carry inverted data.
- ``icic_gram_tb.sv`` compares every row bit for bit with the model, checks
  that the latency is constant and that ``row_valid`` is never unknown after
  reset, and ends with ``BENCH PASS`` or ``BENCH FAIL``. It runs in two states
  and in four states.
- The same bench must fail on a copy of the ``Q = 1`` vectors with one wrong
  expected row.

.. list-table::
   :header-rows: 1

   * - Run
     - Rows
     - Result
   * - model against dense reference
     - 8 cases
     - Gram entries within 0.71 LSB in pass 1 and 1.04 LSB in pass 2
   * - ``Q = 1``, two and four states
     - 3,573
     - 0 mismatched, latency 5, ``BENCH PASS``
   * - ``Q = 2``, two and four states
     - 1,737
     - 0 mismatched, latency 5, ``BENCH PASS``
   * - ``Q = 1`` with row 700 wrong
     - 3,573
     - 1 mismatched, ``BENCH FAIL`` as required

The top-level bench (``signoff run signoff/scilly_icic.toml --only
design,bench``) passes all nine runs on the committed tree with this unit. The
same runs on the tree with the previous unit checked the same LLR beats, with 0
wrong in both, and ``symbol_cycles`` went from 27,930 to 27,825. The lane
bench (``tests/unit/lane/run.sh``) was not run to a result: in the committed
tree it does not build, because its stand-in soft-symbol unit and its bench
still have the soft-symbol unit's and the egress's former ports.

Timing and size
---------------

``tools/unit_timing.sh icic_gram build/area-gram/syn rtl/icic_pkg.sv
rtl/icic_gram*.sv`` synthesizes the unit at SS with a 1,000 ps clock. The
``Q = 2`` run takes a copy of the package with ``Q = 2``, as the unit test
makes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``Q = 1``
     - ``Q = 2``
     - ``Q = 1`` before
   * - cells
     - 16,772
     - 24,376
     - 26,264
   * - registers
     - 1,728
     - 2,962
     - 3,325
   * - cell area
     - 2,046 µm²
     - 3,036 µm²
     - 3,240 µm²
   * - slack by the synthesis estimate of the layout
     - 1 ps (met)
     - 2 ps (met)
     - 0 ps (met)
   * - worst slack of the script's plain timing report
     - -73 ps (off-diagonal tree into the row line)
     - -69 ps (feed count from ``feed_valid``)
     - -114 ps

Synthesis gives up any spare time for area, so its estimate ends within a few
picoseconds of the clock. The plain report times the same netlist with ideal
clocks and wire loads from the fan-out, and it stays negative. Its next paths
at ``Q = 1`` are the prior term's fold (-72 ps) and the right-hand side tree
into the kept sums.

The cell count moves by about 2% with any change of the text, as the synthesis
tool states for its seeds. Runs of the same sources with seeds 0 to 3 gave
16,590 to 16,878 cells (mean 16,756). A synthesis with the four trees and the
prior module kept as modules of their own, at the same clock and outside the
repository's scripts, splits the unit as follows (its total is 17,160):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - off-diagonal tree
     - 4,293
   * - right-hand side tree
     - 3,585
   * - residual tree
     - 2,374
   * - diagonal tree
     - 1,039
   * - prior term
     - 673
   * - window, kept sums, row line, operand selects and control
     - 5,196

The unit misses the aim of 16,000 cells by about 800. The four trees hold 84
real products a slot on 14 multiplier equivalents, and their widths and
counts follow from the model, so most of what is left is in them. We tried
these and kept none, because each came out larger or no smaller, by the mean
of four seeds or in a trial build:

- three-product complex multiplies (Gauss) for the off-diagonal and
  right-hand side engines;
- carry-save trees written out with Booth rows, resolved once a group;
- operands split at the middle, each half summed on its own;
- duplicated operand registers to halve their fan-out;
- the residual rounded a cycle after its tree rather than at its output;
- registers that hold complements, so that flop outputs need no inverters;
- the off-diagonals rounded a cycle after their tree.
